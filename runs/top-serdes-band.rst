SerDes port band
================

The top's first two sign-off runs left three items open as limits of the
checks. We tried each again with the current sign-off command. Two of them
turned out to rest on the floorplan rather than on the checks, and a band of
rows under the partitions (37b3f34) closed both.

Cause
-----

- electrical/port_buffers: 816 SerDes ports met the partitions' pins with
  no buffer at the top. Their buffers sat inside the partitions, which the
  check reads as black boxes.
- parasitics: the 840 SerDes and rx_clk nets joined a port to a partition
  pin by abutment and held no wire, so extraction had nothing to annotate.
- constrained/endpoints in shift mode: the partitions' scan outputs carry
  no arc in their functional timing views. We tried a shift-mode budget on
  the partition pins (valid at most 5.75 ns, at the earliest 0 ns after the
  partition's clock pin), which the sign-off's slack check then failed on
  output hold at scan_out[12] by 110 ps at SS: the partition's own budget
  counts from its registers' mean clock arrival, which no top constraint
  can name. That item stays open.

Fix
---

- The partitions sit 12 rows (3.24 um) above the die edge. Each SerDes data
  and lock port meets one BUFx4 (LVT) there, and each rx_clk port a wire to
  its partition pin. The ports lie on the M3 track nearest their partition
  pin, where the top's grid has no shape.
- The top's M5 straps in the band stop 0.27 um short of the partitions, as
  they do above them.
- The sign-off's placement checker (the open placer's check_placement) stopped
  with an index error on rows that end under the partitions and start again
  above them. Rows now run on under the partitions, under a hard placement
  blockage, and the floorplan check lets such rows pass only under a hard
  blockage.

=========================  ==================  ==================
figure                     abutted ports       band
=========================  ==================  ==================
die                        311.04 x 158.22 um  311.04 x 161.46 um
port_buffers               816 ports bare      pass
parasitics                 840 nets missing    pass
setup, lane 4 relock (SS)  +85.7 ps            +49.0 ps
setup, core_clk (SS)       +30.0 ps            +34.0 ps
placement legal            pass                pass (with the rows)
=========================  ==================  ==================

The first band run used RVT buffers, which cost the lane 4 relock output
50 ps and left +36.2 ps; the LVT buffer gives +49.0 ps. Figures are from the
flow's final reports and the partial sign-off runs on the same layout.
