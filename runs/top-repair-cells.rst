Cells added to the top after synthesis
======================================

The top ``ilkn_rx`` is a strip of twelve deskew SRAMs under the north edge,
with the staging, flag and pointer logic of the 24 lanes between them and
the four partitions, the aligner at the centre and the egress mux that
carries each row to the north pins. Synthesis leaves 21,276 standard cells
(3,147.7 um2, or 3,576.5 um2 once the floorplan has swapped in the scan
flops) beside the 12 SRAMs and 4 partitions. The routed top holds 43,171
placed cells, taps and fill apart (5,678.9 um2, or 5,764.2 um2 with the
taps). We traced where the extra cells come from.

Every figure here comes from the release 1.0 top layout (commit 313766c,
top run 7): its synthesized netlist, the DEF after each stage, the routed
SPEF and the stage logs. ``make repair-cells`` runs
``scripts/repair_cells.py`` on them and writes the tables below, with one
CSV line per added cell.

Method
------

- A cell counts as added when it is a buffer, inverter or delay cell
  (BUF*, INV*, HB*) of ``final.def`` whose instance name is not in the
  synthesized netlist. Cells that a later stage removed are not counted.
- Its stage is the first stage DEF that holds the name. Placement covers
  ``2_gplace.def`` and ``3_place.def`` and is split into the flow's own
  insertions, design repair and timing repair. Routed covers
  ``5_2_route.def`` and ``final.def``.
- Its reason comes from the instance-name prefix that the repair or the
  flow script gives it.
- Its net class comes from its synthesized net. We trace back through added
  cells to the synthesized driver and forward through added cells to the
  loads. Logic is followed on both sides up to registers, ports and macro
  pins, whose RTL names decide the class (rules below).
- Its wire length is the routed length in ``final.def`` of the synthesized
  net and of every net in its tree of added cells.

Every added cell has exactly one stage, one reason and one class. The
script checks that the sums agree with the placed-cell count and stops with
an error on a missing DEF, log or LEF size, a line it cannot parse, a net
without a single driver or a prefix without a reason.

Totals
------

================================================  =====  ==========
cells                                             count  area (um2)
================================================  =====  ==========
synthesized standard cells                        21276      3147.7
  the same with scan flops, in the floorplan DEF  21276      3576.5
  of these, placed at routing (resized or not)    21012      3658.3
  taken out by repair or remapping                  264
added buffers, inverters and delay cells          21855      1984.7
added logic (remapped cones, scan gates, lockup)    304        35.9
placed cells at routing, taps and fill apart      43171      5678.9
taps                                               2928        85.4
placed cells and taps                             46099      5764.2
================================================  =====  ==========

The 264 synthesized cells that are gone are mostly logic that setup repair
rebuilt (291 ``remap`` gates stand in the layout), with the 12 buffers and
12 of the inverters of synthesis. The other added logic is the 12 scan
output gates and the lockup latch.

Stage and reason
----------------

=====================  =================  =============  =============  ====  ============  ======  =====  ==========
reason                 place, flow's own  place, design  place, timing  tree  global route  routed  total  area (um2)
=====================  =================  =============  =============  ====  ============  ======  =====  ==========
slew                                   0           1856              0    44             0       0   1900       197.3
capacitance                            0            268              0     0             0       0    268        23.5
wire length                            0            507              0    35          2924       0   3466       403.5
noise/edge sharpening                  0              0              0     0          6989       0   6989       583.4
setup                                  0              0           3011   977           151       0   4139       366.9
hold                                   0              0              0  1545          1715       0   3260       218.4
port buffer                            0              0              0   679             0       0    679        49.6
SerDes port buffer                   816              0              0     0             0       0    816        83.3
scan enable driver                     1              0              0     0             0       0      1         0.1
clock tree                             0              0              0   337             0       0    337        58.7
total                                817           2631           3011  3617         11779       0  21855      1984.7
=====================  =================  =============  =============  ====  ============  ======  =====  ==========

Prefixes and the reasons we gave them:

=====================  ===================================================================
reason                 instance-name prefixes (cells)
=====================  ===================================================================
slew                   load_slew (1900)
capacitance            max_cap (268)
wire length            max_length (3157), wire (309)
noise/edge sharpening  load_slew (6989)
setup                  rebuffer (4121), remap (18)
hold                   hold (3260)
port buffer            input (56), output (623)
SerDes port buffer     serdes_buffer (816)
scan enable driver     scan_enable_driver (1)
clock tree             clkbuf (324), core_tree_delay (5), core_trunk (7), register_tap (1)
=====================  ===================================================================

- ``load_slew`` buffers are inserted both for slew limits and for nets
  into or over blocks that the design repair sharpens. The names do not
  tell the two apart, so the stage log decides. At global route the
  repair found 1 slew violation and 5,685 nets that need sharper edges, so
  its 6,989 ``load_slew`` cells count as edge sharpening. At placement it
  found 550 slew violations and 20 such nets, so its 1,856 count as slew
  (tools/README.rst, "Repair log messages").
- ``wire`` and ``max_length`` are repeaters on long wires, ``rebuffer``
  and ``remap`` come from setup repair (rebuffering and rebuilt cones), and
  ``hold`` from hold repair. The hold cells are HB1 to HB4 (2,614) and
  BUFx2 or BUFx4 (646).
- ``input`` and ``output`` are the tree stage's port buffers
  (``buffer_ports``). 24 of the 56 input buffers were later resized to
  delay cells by hold repair and keep their prefix.
- ``serdes_buffer`` and ``scan_enable_driver`` are inserted by the
  placement script on purpose, and the tree cells by the tree builder and
  the trunk script.
- No prefix was left without a reason, and no ``split``, ``fanout`` or
  ``clone`` cell is in the layout.

Each stage's log gives the counts below, beside the names that first appear
in the stage's DEF and those of them still in ``final.def``. Where the two
can be compared they agree: 816 SerDes buffers, 679 port buffers, 324 tree
buffers (the trunk script adds the other 13 tree cells) and 1,545 hold cells
at the tree stage. Placement and the tree stage also removed buffers of
earlier stages, so their other counts do not subtract directly.

=========  ======  ======  ====  =====  ====  ======  =======  ====  ===  ====  =====  ==========  ========
stage      design  timing  hold  ports  tree  serdes  removed  slew  cap  long  edges  new in DEF  in final
=========  ======  ======  ====  =====  ====  ======  =======  ====  ===  ====  =====  ==========  ========
2_gplace        0       0     0      0     0     816        0     0    0     0      0         817       817
3_place      3888    4009     0      0     0       0      701   550   63  1485     20        7045      5642
4_cts          83    1156  1545    679   324       0      996     6    0    52      0        3699      3617
5_1_grt     10652     142  1714      0     0       0     1159     1    0  3470   5685       11779     11779
5_2_route       0       0     0      0     0       0        0     0    0     0      0           0         0
final           0       0     0      0     0       0        0     0    0     0      0           0         0
=========  ======  ======  ====  =====  ====  ======  =======  ====  ===  ====  =====  ==========  ========

Global route reports 1,714 hold cells and its DEF has 1,715 new ones. We
did not trace the extra cell. Routed repair added nothing, because the
first round after detailed routing found no failing ends.

Where they come from
--------------------

- Global route adds over half of the cells (11,779). Most are edge
  sharpening (6,989) on the partition outputs, the staging path to the
  SRAMs, the tie-off net, the scan chains and the flags, and wire-length
  repeaters (2,924), of which 2,159 are on the SRAM read data.
- Detailed placement keeps 5,642 of the 7,045 cells it inserted: 2,631
  from design repair (slew, capacitance, wire length) and 3,011 from setup
  repair. Global placement adds the 816 SerDes port buffers and the scan
  enable driver.
- The tree stage adds the tree (337), the port buffers (679), 1,545 hold
  cells, 977 setup cells and 79 cells of design repair.
- Hold costs 3,260 cells, of which 1,307 pad the staging flops and the
  SRAM write pins and 1,068 the partition outputs.
- The partition outputs take the most cells (5,842) on short nets (median
  18.5 um over the net and its tree): edge sharpening, setup and hold, not
  length. The 768 SRAM read-data nets take 2,307 cells, almost all
  wire-length repeaters on the way to the egress registers (median 93.2 um
  over the net and its tree).
- One tie cell drives the 768 write-mask pins of the SRAMs and the set
  pins of a reset synchronizer. Its net is 2,057 um long and takes 819
  cells (63.0 um2), all edge sharpening at global route. From placement
  on, the repair reports that 812 pins share tie cells because the rows
  near them are full. A tie cell beside each SRAM would remove them. That
  was not tried.
- ``scan_en`` alone takes 872 of the 1,038 cells of the reset class, as a
  single net of 8,488 um with its tree.

Net classes
-----------

=======================================  ====  =====  ==========  ================  ===============
class                                    nets  cells  area (um2)  wire median (um)  wire worst (um)
=======================================  ====  =====  ==========  ================  ===============
partition outputs to the first top flop  2142   5842       446.8              18.5            380.5
staging flops to SRAM inputs             2092   4552       410.1              44.3            534.6
SRAM read data to the egress mux          799   2433       306.1              93.2            419.8
egress mux to the north pins              534    594        43.0               6.7            137.3
alignment decision fan-out                354    866        74.5              60.0            561.8
deskew flag writes and read selects       875   1537       139.5              57.7            561.8
resets, scan enable and test_mode          10   1038        98.5             493.5           8488.3
tie-off constants                           1    819        63.0            2057.2           2057.2
scan shift data                           712   1673       139.8               9.0            456.5
SerDes ports to the partitions            816    992        93.5               3.5              5.1
other                                     357   1172       111.2              26.9            570.1
clock tree (separate)                      29    337        58.7               3.6           9426.4
total                                    8411  21855      1984.7
=======================================  ====  =====  ==========  ================  ===============

The nets column counts synthesized nets with at least one cell of the
class. Some nets carry cells of more than one class (a register output
that feeds logic and the next scan input, for example), so the column adds
up to 8,721 against 8,411 distinct nets. Cells add up exactly.

Reason within each class:

=======================================  =================  =====  =====  ====  ============  ====  =====
class                                    slew, cap, length  edges  setup  hold  port buffers  tree  total
=======================================  =================  =====  =====  ====  ============  ====  =====
partition outputs to the first top flop               1176   2094   1504  1068             0     0   5842
staging flops to SRAM inputs                           652   1564   1029  1307             0     0   4552
SRAM read data to the egress mux                      2180     89    164     0             0     0   2433
egress mux to the north pins                             2     30      1    31           530     0    594
alignment decision fan-out                             182    385    128   171             0     0    866
deskew flag writes and read selects                    321    757    459     0             0     0   1537
resets, scan enable and test_mode                      354    189    490     1             4     0   1038
tie-off constants                                        0    819      0     0             0     0    819
scan shift data                                        422    813    204   167            67     0   1673
SerDes ports to the partitions                           0      0      0   176           816     0    992
other                                                  345    249    160   339            79     0   1172
clock tree (separate)                                    0      0      0     0             0   337    337
=======================================  =================  =====  =====  ====  ============  ====  =====

The class of a cell is the first rule that it meets, in this order.
"Driver" is the synthesized driver behind any buffers and inverters,
"fan-in" and "fan-out" reach through logic to the nearest registers, ports
and macro pins, and "loads" are the pins behind the cell's own tree of
added cells.

=====  =======================================  ==================================================================
order  class                                    rule
=====  =======================================  ==================================================================
1      clock tree (separate)                    tree cells by name (``clkbuf_*``, ``core_trunk*``,
                                                ``core_tree_delay*``, ``register_tap``), or all loads are clock pins
2      resets, scan enable and test_mode        driver is ``core_reset``, ``u_core_reset_sync.stage``,
                                                ``u_reg_reset_sync.stage`` or the port ``core_rst_n``,
                                                ``rx_rst_n``, ``reg_rst_n``, ``scan_en`` or ``test_mode``
3      tie-off constants                        driver is a tie cell
4      SerDes ports to the partitions           driver is a ``serdes_data`` port, or a load is a ``serdes_lock``
                                                or ``serdes_relock`` port
5      scan shift data                          every load is a scan input (SI), the lockup latch, a scan output
                                                gate or a ``scan_out`` port
6      egress mux to the north pins             a load is an ``egress_*`` port, or the driver is a
                                                ``u_egress.egress_*`` register
7      SRAM read data to the egress mux         fan-in holds an SRAM ``rdata_out`` pin
8      partition outputs to the first top flop  fan-in holds a partition output (``lane_*``, ``csr_rdata``,
                                                ``csr_ack``)
9      alignment decision fan-out               driver is a ``u_aligner`` register
10     SRAM read data to the egress mux         fan-out holds a ``u_egress`` register (the mux selects,
                                                ``member`` and their logic)
11     staging flops to SRAM inputs             fan-out holds an SRAM write pin (``wdata_in``, ``waddr_in``,
                                                ``wen_in``, ``wmask_in``), a ``staged_*`` register or a
                                                ``u_ram.write_*_q`` register
12     deskew flag writes and read selects      fan-out holds ``ctrl_flags``, ``sync_flags``, ``head_is_*``,
                                                ``behind_is_*``, ``ctrl_stage`` or ``ctrl_aligned``, or the
                                                driver is one of them
13     alignment decision fan-out               fan-in holds a ``u_aligner`` register, or fan-out holds
                                                ``read_pointer``, ``read_delay``, ``member``, ``advanced_last``,
                                                ``u_ram.read_*_q`` or an SRAM read pin
14     other                                    the rest, mostly the register port and the top registers
=====  =======================================  ==================================================================

Biggest contributors
--------------------

The three largest signal groups of each of the five largest classes.
"logic to" names the registers that the cell's loads reach first.

=======================================  ===============================================================================================  ====  =====  ==========
class                                    signal (source > loads)                                                                          nets  cells  area (um2)
=======================================  ===============================================================================================  ====  =====  ==========
partition outputs to the first top flop  u_group_1/lane_data[*] > logic to g_pair[*].u_pair.u_lane_b.staged_data[*]/D                      256    949        74.2
partition outputs to the first top flop  u_group_2/lane_data[*] > logic to g_pair[*].u_pair.u_lane_a.staged_data[*]/D                      256    941        73.4
partition outputs to the first top flop  logic > g_pair[*].u_pair.u_lane_b.staged_data[*]/D                                                320    635        38.3
staging flops to SRAM inputs             g_pair[*].u_pair.u_ram.write_data_q[*] > g_pair[*].u_pair.u_ram.u_sram/wdata_in[*]                897   1737       135.5
staging flops to SRAM inputs             g_pair[*].u_pair.u_lane_a.staged_data[*] > logic to g_pair[*].u_pair.u_ram.write_data_q[*]/D      228    579        50.1
staging flops to SRAM inputs             g_pair[*].u_pair.u_lane_b.staged_data[*] > logic to g_pair[*].u_pair.u_ram.write_data_q[*]/D      238    542        46.4
SRAM read data to the egress mux         g_pair[*].u_pair.u_ram.u_sram/rdata_out[*] > logic to u_egress.egress_data[*]/D                   768   2307       294.5
SRAM read data to the egress mux         logic > logic to u_egress.egress_data[*]/D                                                          8     42         4.0
SRAM read data to the egress mux         g_pair[*].u_pair.u_lane_b.member[*] > logic to u_egress.egress_data[*]/D                            8     34         3.0
scan shift data                          u_group_3/scan_out[*] > scan_out[*]                                                                12    214        19.4
scan shift data                          u_group_2/scan_out[*] > scan_out[*]                                                                12    171        15.4
scan shift data                          u_group_1/scan_out[*] > scan_out[*]                                                                12    121        10.5
deskew flag writes and read selects      logic > logic to g_pair[*].u_pair.u_lane_b.ctrl_stage/D                                            86    189        17.9
deskew flag writes and read selects      logic > logic to g_pair[*].u_pair.u_lane_a.ctrl_stage/D                                            71    134        12.7
deskew flag writes and read selects      g_pair[*].u_pair.u_lane_a.write_pointer[*] > logic to g_pair[*].u_pair.u_lane_a.sync_flags[*]/D    53     88         7.8
=======================================  ===============================================================================================  ====  =====  ==========

The register port's write data to the partitions (``core_write_data`` to
``csr_wdata``, 336 cells) leads the class "other", which is sixth.

Estimated against extracted wire RC
-----------------------------------

Placement estimates every wire with the platform's single signal value,
0.0323 kOhm/um and 0.173 fF/um. We compared that with the extraction in
``final.spef`` on the 50 longest routed signal nets, clock nets apart. Each
is one segment of a repeater chain, 105.8 to 122.9 um long, and 46 of them
run 90% or more on M7. "Layer" multiplies each layer's own value from the
platform's RC script by the routed length on that layer, vias apart.
Extracted R is the sum of the net's resistors, vias included. The
extraction holds no coupling capacitance. The class column gives the net
class of the cells on the net, by the short names of the script's CSV.

========  =========  =========  ======================  ===========  =======  =====  =======  ==========  =======  =====  =======
net       class      wire (um)  layers (5% or more)     R est (ohm)  R layer  R ext  ext/est  C est (fF)  C layer  C ext  ext/est
========  =========  =========  ======================  ===========  =======  =====  =======  ==========  =======  =====  =======
_12143_   flags          122.9  M7 73%, M6 25%                 3972     1543   2011     0.51        21.3     19.0   20.3     0.95
net37648  other          113.7  M7 90%, M6 7%                  3674     1463   1744     0.47        19.7     17.0   15.5     0.79
net40132  partition      113.6  M7 88%, M6 11%                 3670     1430   1671     0.46        19.7     17.1   13.6     0.69
net37595  other          112.0  M7 90%, M6 7%                  3619     1503   1655     0.46        19.4     16.8   19.5     1.00
net49958  scan           110.8  M7 90%, M4 7%                  3580     1479   1698     0.47        19.2     16.7   13.4     0.70
net42672  partition      110.7  M7 91%, M6 7%                  3576     1416   1630     0.46        19.2     16.6   14.8     0.77
net37606  other          110.4  M7 91%                         3569     1469   1657     0.46        19.1     16.6   15.9     0.83
net38837  other          110.3  M7 93%                         3565     1524   2000     0.56        19.1     16.5   16.3     0.85
net37599  other          110.0  M7 93%, M6 6%                  3556     1384   1645     0.46        19.1     16.4   18.2     0.95
net36021  scan           110.0  M7 99%                         3556     1393   1553     0.44        19.1     16.2   10.9     0.57
net45131  staging        110.0  M7 93%, M6 6%                  3553     1406   1637     0.46        19.1     16.4   15.1     0.79
net37052  partition      109.9  M7 93%                         3551     1495   1908     0.54        19.0     16.4   13.5     0.71
net44448  staging        109.6  M7 94%                         3543     1398   1632     0.46        19.0     16.3   13.7     0.72
net38184  staging        109.4  M7 58%, M6 40%                 3536     1369   1803     0.51        19.0     17.4   17.3     0.91
net38197  staging        109.3  M7 92%, M6 8%                  3533     1380   1588     0.45        18.9     16.3   13.8     0.73
net37969  other          109.2  M7 94%                         3528     1391   1660     0.47        18.9     16.2   16.0     0.85
net37586  other          109.1  M7 92%, M6 7%                  3526     1378   1603     0.45        18.9     16.3   12.9     0.68
net37623  other          109.1  M7 92%                         3526     1411   1678     0.48        18.9     16.3   15.0     0.79
net37604  other          109.0  M7 93%                         3523     1432   1638     0.46        18.9     16.3   13.1     0.69
net55594  other          108.9  M7 94%, M6 5%                  3518     1373   1614     0.46        18.9     16.2   13.5     0.72
net38232  staging        108.2  M7 94%, M6 5%                  3498     1374   1548     0.44        18.8     16.1   12.5     0.67
net43077  other          107.9  M7 94%                         3488     1429   1673     0.48        18.7     16.0   15.5     0.83
net40117  partition      107.7  M7 94%                         3481     1385   1620     0.47        18.7     16.0   13.2     0.71
net42677  partition      107.6  M7 93%, M6 6%                  3476     1353   1597     0.46        18.6     16.0   12.4     0.66
net42705  partition      107.6  M7 94%                         3476     1383   1624     0.47        18.6     16.0   13.1     0.70
net42681  partition      107.5  M7 94%                         3475     1372   1611     0.46        18.6     16.0   13.0     0.70
net53672  scan           107.4  M7 94%                         3470     1380   1567     0.45        18.6     16.0   12.1     0.65
net54217  staging        107.4  M7 96%                         3469     1371   1574     0.45        18.6     15.9   15.0     0.81
net37612  other          107.3  M7 94%                         3466     1397   1548     0.45        18.6     15.9   14.3     0.77
net37637  other          107.3  M7 93%                         3466     1453   1615     0.47        18.6     16.0   12.2     0.66
net38263  staging        107.2  M7 94%                         3463     1377   1578     0.46        18.6     15.9   12.6     0.68
net38230  staging        107.1  M7 95%                         3462     1372   1577     0.46        18.6     15.9   12.0     0.65
net40435  partition      107.0  M7 94%                         3457     1346   1622     0.47        18.5     15.9   18.9     1.02
net38282  staging        106.7  M7 96%                         3449     1382   1612     0.47        18.5     15.9   14.7     0.79
net45074  other          106.7  M7 94%                         3447     1385   1632     0.47        18.5     15.9   19.0     1.03
net37654  other          106.7  M7 95%                         3447     1355   1626     0.47        18.5     15.8   14.2     0.77
net45045  other          106.5  M7 96%                         3441     1373   1553     0.45        18.5     15.8   14.0     0.76
net37609  other          106.4  M7 95%                         3438     1361   1518     0.44        18.4     15.8   12.7     0.69
net38042  other          106.4  M7 98%                         3438     1339   1581     0.46        18.4     15.7   12.4     0.67
net37616  other          106.2  M7 95%                         3431     1362   1566     0.46        18.4     15.8   14.5     0.79
net37624  other          106.2  M7 95%                         3430     1359   1547     0.45        18.4     15.8   14.4     0.78
net44712  other          106.2  M7 96%                         3430     1336   1561     0.46        18.4     15.7   12.0     0.65
net39327  reset          106.1  M7 98%                         3428     1342   1536     0.45        18.4     15.7   12.4     0.68
net45163  partition      106.1  M7 95%                         3428     1356   1515     0.44        18.4     15.8   13.0     0.71
net37655  other          106.1  M7 95%                         3427     1392   1651     0.48        18.4     15.7   12.6     0.68
net39164  reset          106.0  M7 54%, M6 30%, M4 10%         3426     1515   2629     0.77        18.4     17.1   22.0     1.20
net42216  partition      106.0  M7 96%                         3424     1338   1531     0.45        18.4     15.7   13.6     0.74
net44872  other          105.9  M7 96%                         3423     1368   1569     0.46        18.4     15.7   11.6     0.63
net38272  staging        105.8  M7 98%                         3420     1340   1549     0.45        18.3     15.6   11.9     0.65
net44849  other          105.8  M7 97%                         3420     1354   1542     0.45        18.3     15.6   18.6     1.01
========  =========  =========  ======================  ===========  =======  =====  =======  ==========  =======  =====  =======

============================  ======  ============
extracted over                median  range
============================  ======  ============
R, single signal value        0.46    0.44 to 0.77
C, single signal value        0.72    0.57 to 1.20
R, per-layer values           1.16    1.10 to 1.74
C, per-layer values           0.84    0.67 to 1.28
============================  ======  ============

On these nets the placement estimate takes the wires at about twice their
extracted resistance (2.2 times) and at 1.4 times their capacitance. Against
the per-layer values, extracted R is 16% higher (the per-layer figure
leaves out the vias) and extracted C 16% lower. 24 of the 50 nets belong
to the class "other", mostly the register port's nets to the partitions.

Not checked
-----------

- The split of ``load_slew`` cells between slew and edge sharpening rests
  on each stage's counts, not on the cell. At placement the 20 nets that
  needed sharper edges are counted as slew. A geometric test that we ran
  once beside the script (a net that ends at or passes over a partition or
  an SRAM) found only 3,045 of the 6,989 global-route cells on such nets,
  so the repair's sense of a net into or over blocks is wider than ours,
  and we kept to its log.
- The class rules are ours. A net whose logic reaches several of the named
  registers goes to the first rule it meets.
- The one hold cell of global route that its log does not count.
- No timing was run for this record, and no figure here rests on the
  SRAMs' timing view.
- The placement estimate itself uses Steiner trees of the placed pins. We
  multiplied by the routed length instead, so the comparison is per um.

Checks of the script
--------------------

``make test-repair-cells`` (in CI) runs the script on a hand-written case
of two cells in ``tests/cases/repair_cells`` and expects one slew buffer at
placement and one hold cell at the tree stage. The same case without
``3_place.def`` and with a component line cut short must fail, and both
do::

  repair_cells: FAIL: no DEF <layout>/3_place.def
  repair_cells: FAIL: <layout>/4_cts.def:10: cannot parse component '- load_slew1 ;'

On the release layout, a copy without ``4_cts.def`` stopped with
``repair_cells: FAIL: no DEF <layout>/4_cts.def`` (exit 1), and a run
without the partition's LEF stopped on ``no LEF size for ilkn_lane_group``.

Causes and fixes
----------------

The record above led to five changes, each judged on a run of the top's
flow. The figures are the flow's own (utilization by the top's measure,
cells and taps and SRAMs over the core less the partitions; slack at the
final stage, SS setup and FF hold; overflow as global-route edges over the
adjusted capacity after repair, every one with free tracks).

- Crosstalk buffering (54451be). Sign-off judges no crosstalk, so the
  repairs no longer buffer nets into or over the partitions and SRAMs.
  This took out the 6,989 edge-sharpening and most of the 3,466 wire-length
  buffers. Repair now works to the Liberty slew limit of 320 ps on data
  pins and the 60 ps clock-pin slew that sign-off sets, with no wire-length
  limit of its own: a long net gets a buffer only where its slew, its load
  or its timing asks for one.
- SRAM input hold (f748ffc, f1a0d93, f3b9815). The SRAMs' clock gates
  hang on a branch of their own that reaches the SRAM clock pins about 40
  ps before the top's registers at SS (306.0 against 348.3 ps on the final
  layout). The delay cells that reach the SRAM inputs fell from about
  1,200 to 573 (cells counted once for each SRAM pin behind them). A lead
  of 52 ps cut them to about 160 on a trial, but with the partitions'
  latest registers about 40 ps after the top's mean it would leave the
  core_clk skew within a few ps of its 100 ps cap, so the lead is 40 ps.
- Partition output drive (4a5a0bc). The partitions' lane outputs were
  budgeted at 5 fF. The 2.5:1 top measured a median of 2.4 fF and a 99th
  percentile of 12.8 fF on those nets, so the budget is now 13 fF and the
  partition sizes its port buffers for it. The slew buffers that the top
  put on those nets fell from 624 to 313.
- Write-mask ties (f1a0d93). One tie cell had fed all 768 SRAM write-mask
  pins over 1,702 um of wire through 523 buffers. Each SRAM now has its
  own tie cell, and the class is gone.
- Wire model. Extracted over estimated R and C on the 50 longest nets
  were 0.46 and 0.72 (table above). A run that estimated wires from the
  extraction rules instead (runs/top-floorplan.rst, attempt 6) ended with
  more cells (4,268.1 against 4,235.2 um2) and its global-route slack no
  closer to the routed one (24.5 against 18.2 ps pessimistic), so the flow
  keeps the platform's values.

=============================  ============  ============  ============  ============
figure                         release 1.0   no crosstalk  2.5:1 trial   2.5:1 final
                               313766c       54451be       a631c31       f3b9815
=============================  ============  ============  ============  ============
outline                        2.08:1        2.08:1        2.50:1        2.50:1
placed cells, routed           43,171        28,803        28,233        27,965
cell area, routed (um2)        5,678.9       4,249.5       4,235.2       4,174.3
added buffers and delay cells  21,855        n/a           6,895         6,669
their area (um2)               1,984.7       n/a           580.6         555.3
hold cells                     3,260         2,812         1,959         1,646
utilization, placement         46.7%         42.7%         42.8%         42.5%
utilization, routed            54.0%         45.0%         44.9%         44.5%
setup SS, flow (ps)            +22.5         +90.9         +76.8         +32.5
hold FF, flow (ps)             +9.3          +11.3         +9.5          +10.3
overflow after repair          514           341           1,058         271
router violations              0             0             0             0
=============================  ============  ============  ============  ============

The 2.5:1 trial ran before the per-SRAM ties, with a 52 ps SRAM lead,
SRAMs 2.16 um higher and a sparser pin band. "n/a" marks a layout that was
not kept for the count. The final column's sign-off figures are in the
README.

Classes on the final layout, against release 1.0:

=======================================  ===========  ===========
class                                    release 1.0  2.5:1 final
=======================================  ===========  ===========
partition outputs to the first top flop  5,842        1,281
staging flops to SRAM inputs             4,552        1,176
SRAM read data to the egress mux         2,433        37
egress mux to the north pins             594          531
alignment decision fan-out               866          317
deskew flag writes and read selects      1,537        380
resets, scan enable and test_mode        1,038        576
tie-off constants                        819          0
scan shift data                          1,673        541
SerDes ports to the partitions           992          1,024
other                                    1,172        473
clock tree                               337          333
total                                    21,855       6,669
=======================================  ===========  ===========

Placed cells against the plan
-----------------------------

The plan had put the top at about 15,000 placed cells. Synthesis alone
gives 21,276, because the deskew flags, pointers and staging registers
make 5,886 flops with their muxes, and the final layout adds 6,669
buffers and delay cells and 229 other cells (27,965 placed). Of the added
cells, 816 are the SerDes port buffers that the plan asks for, 698 the
tree stage's port buffers, 1,646 hold cells, 1,765 setup buffers, 1,410
slew and load buffers and 333 clock buffers. The planned size is corrected to about
29,000 placed cells in the plan's "Cell counts".
