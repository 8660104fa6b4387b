Interface
=========

This note gives what Threadfin-ILKN shows at its ports and registers, in enough
detail to verify the block from it. The framing rules that the lanes check are in
the plan ("Lane framing"). Times are at the pins. Every register
and counter is in core_clk unless a table says otherwise.

Top ports (ilkn_rx)
-------------------

=========================  =====  ============  ==================================================
port                       dir    clock         meaning
=========================  =====  ============  ==================================================
rx_clk[23:0]               in     own           recovered clock of lane L (bit L)
serdes_data[767:0]         in     rx_clk[L]     lane L word in bits 32L+31:32L
serdes_lock[23:0]          out    rx_clk[L]     lane L has block lock
serdes_relock[23:0]        out    rx_clk[L]     one-cycle request to the SerDes to relock lane L
core_clk                   in     own           1.2 GHz core clock
egress_valid               out    core_clk      egress_data, egress_ctrl and egress_mask carry a phase of a row, and
                                                egress_aligned is high (a core reset can lower egress_aligned one
                                                cycle before egress_valid)
egress_data[511:0]         out    core_clk      word slot j in bits 64j+63:64j
egress_ctrl[7:0]           out    core_clk      slot j holds a control word
egress_mask[7:0]           out    core_clk      slot j's lane is enabled
egress_aligned             out    core_clk      the enabled lanes are aligned
reg_clk                    in     own           200 MHz register port clock
cfg_req                    in     reg_clk       request, four-phase
cfg_write                  in     reg_clk       1 for a write
cfg_addr[11:0]             in     reg_clk       word address
cfg_wdata[31:0]            in     reg_clk       write data
cfg_ack                    out    reg_clk       acknowledge, four-phase
cfg_rdata[31:0]            out    reg_clk       read data, valid while cfg_ack is high
core_rst_n                 in     async         core domain reset, active low
rx_rst_n                   in     async         reset of every lane's rx domain, active low
reg_rst_n                  in     async         register port reset, active low
scan_clk                   in     own           scan shift clock
scan_en                    in     static        scan shift enable
test_mode                  in     static        selects scan_clk for every clock
scan_in[59:0]              in     scan_clk      chain inputs
scan_out[59:0]             out    scan_clk      chain outputs
=========================  =====  ============  ==================================================

Scan chains 0 to 11 are the top's own. Chain 12 + 12g + c is chain c of
partition u_group_g. In functional mode scan_out is 0.

Bit order of serdes_data
~~~~~~~~~~~~~~~~~~~~~~~~

With CONTROL.BIT_ORDER at its reset value 0, bit 31 of a lane's word is the
first bit received in time and bit 0 the last, so the line's bit stream is
word n bit 31, ..., word n bit 0, word n+1 bit 31, and so on. With BIT_ORDER at 1,
bit 0 is the first received. The SerDes owner must state which order it
delivers. The register allows either without a change of the layout. It sets
the order for the six lanes of its partition, and a change while traffic runs
costs those lanes their block lock.

All lanes of the link run from one transmitter clock, so they share one rate
within the +/-100 ppm of the SerDes.

Partition ports (ilkn_lane_group)
---------------------------------

=========================  =====  ============  ==================================================
port                       dir    clock         meaning
=========================  =====  ============  ==================================================
rx_clk[5:0]                in     own           lane clocks, lane index i = L - 6g
serdes_data[191:0]         in     rx_clk[i]     as at the top
serdes_lock[5:0]           out    rx_clk[i]     as at the top
serdes_relock[5:0]         out    rx_clk[i]     as at the top
core_clk                   in     own           core clock (scan_clk in shift mode)
core_reset                 in     core_clk      core reset, active high, registered at the top
rx_rst_n                   in     async         raw rx reset, synchronized per lane
lane_valid[5:0]            out    core_clk      lane i delivers a word this cycle
lane_data[383:0]           out    core_clk      lane i word in bits 64i+63:64i
lane_ctrl[5:0]             out    core_clk      the word is a control word
lane_sync[5:0]             out    core_clk      the word is the lane's sync word
lane_enable[5:0]           out    core_clk      LANE_ENABLE of the group
lane_up[5:0]               out    core_clk      lane i has meta-frame lock
csr_sel                    in     core_clk      one-cycle request
csr_write                  in     core_clk      1 for a write
csr_addr[7:0]              in     core_clk      group register address
csr_wdata[31:0]            in     core_clk      write data
csr_rdata[31:0]            out    core_clk      read data, valid with csr_ack, else 0
csr_ack                    out    core_clk      one-cycle acknowledge
scan_en                    in     static        scan shift enable
test_mode                  in     static        test mode
scan_in[11:0]              in     core_clk      chain inputs (scan_clk in shift mode)
scan_out[11:0]             out    core_clk      chain outputs, 0 in functional mode
=========================  =====  ============  ==================================================

Lane words
~~~~~~~~~~

lane_valid[i] is high for one cycle for each word, and never in two
consecutive cycles of the same lane. A word's lane_data, lane_ctrl and lane_sync
are valid only with lane_valid, and are 0 otherwise. The first word that a lane
delivers after gaining meta-frame lock is a sync word. The top must take every
word; there is no back-pressure. lane_valid is 0 from the first core_clk edge
at which core_reset is high until the reset ends, while the lane is disabled
and while its rx side is in reset. The top's own flops are in reset in the
same cycles, so a word registered in the cycle that core_reset rises is never
taken.

Register bus of a partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~

csr_sel is high for exactly one cycle per request, with csr_write, csr_addr and
csr_wdata valid in that cycle. The partition answers with csr_ack high for
exactly one cycle, two to four cycles after csr_sel, with csr_rdata valid in
that cycle (0 for a write). The top issues no request before the acknowledge of
the previous one. From the first core_clk edge at which core_reset is high
csr_ack stays 0, and the top holds requests back.

Register port
-------------

The port is a four-phase handshake in reg_clk.

1. The master sets cfg_write, cfg_addr and cfg_wdata and raises cfg_req. They
   stay stable until cfg_ack is high.
2. The block performs the access and raises cfg_ack. For a read, cfg_rdata
   holds the data while cfg_ack is high. For a write it is 0.
3. The master lowers cfg_req.
4. The block lowers cfg_ack within two reg_clk cycles after cfg_req falls, and
   cfg_rdata returns to 0. A new request may start once cfg_ack is low.

An access takes at most 40 reg_clk cycles from cfg_req to cfg_ack. Addresses are
word addresses. An address that no register uses reads 0, and a write to it is
acknowledged and has no effect. Bits outside a register's fields read 0 and
ignore writes.

======================  ======================================================
cfg_addr                target
======================  ======================================================
0x000 to 0x0FF          top registers
0x400 + 0x100g + a      register a of partition u_group_g (g = 0 to 3)
======================  ======================================================

Top registers
~~~~~~~~~~~~~

======  ==============  ====  ===========  ==========================================
addr    name            type  reset        meaning
======  ==============  ====  ===========  ==========================================
0x000   ID              RO    0x494C4B4E   constant
0x001   ALIGN_STATUS    RO    0            bit 0 aligned (egress_aligned), bit 1 W1C
0x002   LANES_UP        RO    0            bit L: lane L has meta-frame lock
0x003   LANES_ENABLED   RO    0xFFFFFF     bit L: lane L is enabled
0x004   ALIGN_ERRORS    RC    0            alignment errors, 16 bits
0x005   ALIGN_COUNT     RC    0            times egress_aligned has risen, 16 bits
0x006   SCRATCH         RW    0            32 bits, no effect
0x007   LANES_LOST      W1C   0            bit L: lane L was lost (from release 1.2)
======  ==============  ====  ===========  ==========================================

ALIGN_STATUS bit 1 is ALIGN_LOST (W1C, reset 0), added with LANES_LOST in
release 1.2. Bit 0 stays read-only, and a write to it has no effect. In
release 1.1 and earlier, bit 1 and address 0x007 read 0. Releases 1.2 and
1.3 made both registers as an ECO on release 1.1's layout, and from release
2.0 they are part of the RTL. Their behaviour is the same in every release
that has them.

Lane-loss record
~~~~~~~~~~~~~~~~

LANES_LOST and ALIGN_LOST let firmware see which lanes dropped since it
last looked, and whether alignment was lost in between, with two reads in
place of the 24 LOCK_LOSSES counters. Both are
write-1-to-clear (W1C): a write clears each bit whose write-data bit is 1
and leaves the others.

An event is judged at a core_clk edge of the top, on the registers as they
read.

- LANES_LOST bit L is set at the edge at which LANES_UP bit L changes from
  1 to 0, if LANES_ENABLED bit L is 1 after that edge and core reset is not
  asserted at that edge. For an enabled lane, LANES_UP bit L and LANES_LOST
  bit L therefore change at the same edge, and every read of LANES_LOST
  after that edge returns bit L at 1 until a write clears it.
- ALIGN_LOST is set at the edge at which egress_aligned falls, unless
  core reset is asserted at that edge.

Core reset takes precedence over set and clear. A bit stays set until a
write of 1 clears it or core reset clears the register. Firmware reads
LANES_LOST and writes the value it read back. A lane lost between the read
and the write stays set, unless its bit was already set at the read, so two
losses of one lane read as one. Firmware that must see every loss reads
LANES_UP after the write-back. LANES_UP and LANES_LOST are two addresses, so
a fall can occur between their reads.

The cycle of an event is the core cycle that ends at the edge that sets the
bit. Where an access meets an event:

- A write of 1 to a bit in the cycle of its event leaves the bit at 1. The
  clear acts first and the event sets the bit, as for the counters.
- A read in the cycle of an event returns the value before it. A read of
  LANES_UP in that cycle still returns bit L at 1. ALIGN_STATUS returns
  egress_aligned and ALIGN_LOST from one cycle, so its two bits read 1 and
  the old ALIGN_LOST in the cycle of the fall, and 0 and 1 after it.
- A write of 0 to a bit never changes it, whatever the events.

LANE_ENABLE writes:

- A write that disables an up lane sets no LANES_LOST bit. The lane's
  LANES_ENABLED bit falls one cycle after the partition takes the write, and
  its LANES_UP bit falls only after the enable has crossed into rx_clk, the
  lane's rx reset has asserted and crossed back into core_clk, several core
  cycles later. A later loss of that lane is
  recorded only once it is enabled again and has come up.
- Every write that changes the enable mask, enabling or disabling, makes the
  aligner hunt. If the lanes were aligned, egress_aligned then falls and
  ALIGN_LOST is set. Firmware that changes the mask clears ALIGN_LOST once
  egress_aligned has risen again.
- A write that leaves the mask unchanged has no effect on either register.
- A lane that is enabled but has not come up has no LANES_UP fall, so its bit
  is not set.

A lane whose rx_clk stops keeps its lock state, so LANES_UP stays 1 and no
loss is recorded. The aligner then sees its FIFO empty while the others
fill, and the loss shows only as ALIGN_LOST and ALIGN_ERRORS. The SerDes
status must name the lane.

Each reset applied alone in mid-traffic, with every enabled lane up and
aligned:

==========  ========================================================================================
reset       effect on LANES_LOST and ALIGN_LOST
==========  ========================================================================================
rx_rst_n    LANES_UP falls on every lane, each at its own edge up to a few cycles apart, so
            LANES_LOST gets the bit of every lane that was up and enabled. The aligner leaves
            alignment when the first enabled lane falls, egress_aligned falls after the last row it
            had started, and ALIGN_LOST is set. Bits already set stay set. The LOCK_LOSSES
            counters, in contrast, count nothing for the reset itself.
core_rst_n  Both registers clear at the first edge with core reset asserted and stay 0 while it
            lasts. The falls of LANES_UP and egress_aligned that the reset itself causes set
            nothing. After the reset LANES_UP rises again without a fall, so both read 0 until a
            new loss. This holds where LANE_ENABLE, MF_LENGTH and CONTROL were at their reset
            values. A lane whose setting the reset changes loses lock by the normal rules, unless
            the setting is MF_LENGTH and firmware writes it back in time (see "Resets"). A loss
            after LANES_UP has risen again sets the lane's LANES_LOST bit, and ALIGN_LOST if the
            lanes had aligned. A W1C write that meets the start of the reset takes effect before
            or after it (see "Resets"), and if after, it clears any bit set in between.
reg_rst_n   No effect on either register. A W1C write that the core had performed has cleared its
            bits; one that the core had not yet seen is dropped and clears nothing.
==========  ========================================================================================

A read raised in the first cycle after any of the resets ends is served once
both the reg_clk and core_clk sides are out of reset, and returns the values
above.

The flops of both registers are on the top's scan chains. A scan shift
leaves every flop with an arbitrary value, the lanes' lock states included.
After test mode all three resets must be applied, with rx_rst_n asserted
before core_rst_n is released. A core reset alone would let LANES_UP rise
from a lock state that the shift left, and its fall would then be recorded
as a loss.

Partition registers
~~~~~~~~~~~~~~~~~~~

Lane i of partition g is lane L = 6g + i.

============  ==============  ====  ===========  ==========================================
addr          name            type  reset        meaning
============  ==============  ====  ===========  ==========================================
0x00          LANE_ENABLE     RW    0x3F         bit i enables lane i
0x01          MF_LENGTH       RW    2048         meta-frame length in words, bits 13:0
0x02          CONTROL         RW    0            bit 0 BIT_ORDER
0x03          STATUS          RO    0            bits 5:0 block lock, 13:8 meta-frame lock, 21:16 rx side in reset
0x04          DIAG_STATUS     RO    0            bits 2i+1:2i the status bits 33:32 of lane i's last diagnostic word
0x10 + 8i     BLOCK_ERRORS    RC    0            invalid sync headers while block-locked
0x11 + 8i     SYNC_ERRORS     RC    0            sync word errors while frame-locked
0x12 + 8i     SCRAM_ERRORS    RC    0            scrambler state mismatches while frame-locked
0x13 + 8i     CRC_ERRORS      RC    0            diagnostic CRC32 mismatches while frame-locked
0x14 + 8i     LOCK_LOSSES     RC    0            losses of block lock or of meta-frame lock
============  ==============  ====  ===========  ==========================================

RC counters, here and among the top registers, are 16 bits wide and stop at
0xFFFF. A write of any value clears one. A read does not clear it. A write to
MF_LENGTH whose 32-bit data lies outside 128 to 8192 leaves it unchanged, so
its bits 31:14 are checked rather than ignored. The lanes of all four
partitions must be given the same MF_LENGTH to align. The status bits read in
core_clk, through synchronizers, so they lag the lane by up to four core
cycles.

Where requests meet
~~~~~~~~~~~~~~~~~~~

- A counter that is cleared in the same cycle as an event reads 1 afterwards.
  The clear acts first and the event is counted.
- A read of a counter in the cycle of an event returns the value before the
  event.
- The partition takes a write at the core_clk edge at which it raises
  csr_ack, and the times below count from that edge. cfg_ack rises at least
  11.6 ns after it.
- A write to LANE_ENABLE, whatever its value, enters hunting if the enable mask
  changes. A write that leaves the mask unchanged has no effect on alignment.
  A lane that the write disables stops delivering words in the next core
  cycle, and its rx side is reset, with serdes_lock falling, within 4 rx_clk
  cycles and 600 ps, before cfg_ack rises. A lane that the write enables
  takes its first word within 10 rx_clk cycles and 600 ps, which can be up to
  1.4 ns after cfg_ack rises.
- A write to MF_LENGTH reaches every lane of the partition within 3 rx_clk
  cycles and 600 ps, before cfg_ack rises, and each lane uses the new length
  from its next position 0. A position 0 within that time may take either
  length. A lane in frame lock whose sync words then fall elsewhere loses its
  lock by the normal rules.
- A write to CONTROL reaches the lanes of the partition within 2 rx_clk cycles
  and 600 ps, before cfg_ack rises, and the gearbox takes every later word in
  the new bit order.
- Only one access is in flight. The order between register accesses and
  events is the order in core_clk.

Latencies
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - event
     - latency at the pins
   * - a block that gains or loses block lock, or loses meta-frame lock
     - serdes_lock or serdes_relock changes 3 rx_clk cycles after the rx_clk
       edge that samples the word holding the block's last bit
   * - a lane event, counted in one of the partition's counters
     - the counter has counted it at most 5 rx_clk cycles, 600 ps and 4
       core_clk cycles (10.2 ns) after the rx_clk edge that samples the word
       holding the last bit of the block that raises it, and at most 9 rx_clk
       cycles, 600 ps and 4 core_clk cycles (15.2 ns) for CRC_ERRORS, whose
       block is the diagnostic word
   * - rx_rst_n rises
     - the gearbox of an enabled lane takes its first word at the tenth
       rx_clk edge from the first that sees the rise, more than 9 rx_clk
       cycles and at most 10 rx_clk cycles and 600 ps after it, and drops the
       words before it

Resets
------

Each reset is asynchronous at its port and released synchronously in its own
domain. No port takes a transfer while the logic behind it is in reset.

==========  =========================================================================================  ============
reset       effect when applied alone                                                                  minimum low
==========  =========================================================================================  ============
rx_rst_n    every lane's rx side restarts: block lock, frame lock, descrambler and the elastic         20 ns
            buffer's write pointer clear, and serdes_lock falls. The core side sees the lanes empty
            and not up, the aligner hunts, and the counters keep their values and count nothing
            for the reset itself. Registers keep their values.
core_rst_n  every register returns to its reset value, counters clear, the deskew FIFOs flush,         80 ns
            egress_valid and egress_aligned fall and the aligner hunts. The rx sides keep their lock
            unless the reset values of LANE_ENABLE, MF_LENGTH or CONTROL change their setting. Those
            of CONTROL and LANE_ENABLE reach the lanes during the reset. That of MF_LENGTH reaches
            them during the reset or at most 7 rx_clk cycles after core_rst_n rises, and a lane keeps
            its lock if the length that firmware writes back reaches it (see "Where requests meet")
            before its first position 0 after the reset's value. The elastic buffers' read sides
            drain and discard without moving a pointer backwards. A register request waits until the
            core is out of reset, and one that meets the start of the reset is served as given below.
            reg_clk must run while core_rst_n is low.
reg_rst_n   the register port's reg_clk side clears and cfg_ack falls. An access that the core had     80 ns
            performed stays done; one that it had not yet seen is dropped.
==========  =========================================================================================  ============

A request that meets the start of a core reset takes effect either before the
reset or after it, and cfg_ack shows which. If cfg_ack rises before
core_rst_n falls, or by the third reg_clk edge after it, the access was
served before the reset. A read then returns the values before the reset,
and the reset undoes a write, so the register reads its reset value.
Otherwise cfg_ack rises at the third reg_clk edge after core_rst_n rises or
later, the access was served after the reset, and a write leaves the written
value. A write whose cfg_req rises more than 4.5 reg_clk cycles before
core_rst_n falls is undone, and one whose cfg_req rises less than one reg_clk
cycle before it, or later, leaves the written value. Between the two, either
can occur, and which one is free.

A lane that is disabled is held in rx reset, as for rx_rst_n, and its counters
hold. A request raised in the first cycle after a reset ends is served once
both the reg_clk and core_clk sides are out of reset.

Test mode
---------

In test mode (test_mode = 1) every clock of the block, lane clocks and reg_clk
included, is taken from scan_clk through the core_clk mux, every reset
synchronizer output is held inactive, and scan_en = 1 shifts the chains on the
rising edge of scan_clk. Chains are at most 500 flops long. SDFH scan flops have
only an inverted output, so each chain inverts data an odd or even number of
times, as the integration netlist states.
