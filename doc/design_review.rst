Design review
=============

The plan was reviewed against the requirements before design work started.
Each finding below was shown with a concrete failing case, and the plan was
changed to remove it. No requirement was eased. R1 to R13 come from the
first review. S1 to S3 were found on a second reading of the plan, when it
was written out as the specification, and S4 by the lane protocol model.

The last column names the test or run that must cover each finding. What
has run is listed under "Status" below the table.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - id
     - failing case
     - severity
     - fix in the plan
     - covered by
   * - R1
     - Two lanes at length 128 with 28 blocks of skew, hunting from between
       their sync words. The late lane holds an old sync word while its FIFO
       fills, and the aligner later pairs sync words from two different
       meta-frames, sending corrupt rows as aligned.
     - high
     - Hunting flushes every enabled lane first. A lane whose FIFO fills
       behind a held sync word is flushed and hunts again. Losing frame
       lock on any enabled lane leaves the aligned state.
     - Testbench: one lane locking a meta-frame late at 128 and 8,192 words,
       and a hunt starting inside the skew window. Pipeline model.
   * - R2
     - A disabled lane's root clock gate is closed, so rx_rst_n never clocks
       its synchronous reset. The lane comes back with a stale write
       pointer, and flops behind the block-ready gate stay unknown.
     - high
     - Gate enable is enable OR reset. A disabled lane is held in reset.
       Reset and enable synchronizers sit on the ungated branch.
     - Testbench: reset with a lane disabled, then enable it. Four-state
       simulation from unknown.
   * - R3
     - serdes_data reaches the capture flop at about 160 ps, which needs the
       clock before about 135 ps for hold at SS. Input flops at the gated
       leaves (about 235 ps) fail hold on all 768 inputs.
     - high
     - One ICG level. Input registers on the ungated branch within 80 ps of
       the gated leaves. One delay cell per input bit budgeted.
     - Placed and routed hold at SS and FF on serdes_data, with the clock
       tree report.
   * - R4
     - With each rail's bumps on a 50 um alternating grid and 1.5% for the
       top, the top's static drop scales to about 3.6%, over the 2.5%
       total.
     - high
     - Bumps of each rail on 40 um, pad-sized M9 feeds, the limit split as
       0.5% in a partition and 2.0% at the top, SRAM clocks gated.
     - Static IR on the first floorplan's grid with the SRAM load, then
       sign-off IR at both levels.
   * - R5
     - A core reset alone clears the elastic buffer's read pointer but not
       its write pointer. The core side then sees five words in a
       four-entry buffer and sends old entries again.
     - medium
     - Both pointers are reset only by the lane's rx reset. The read side
       keeps draining during a core reset.
     - Testbench: each reset alone in mid-traffic, with an access in the
       first cycle after it.
   * - R6
     - A lane is disabled and enabled again while aligned at 8,192 words.
       Its FIFO still holds old words, which pair with current words until
       the next sync row.
     - medium
     - Every change of the enable mask starts hunting and flushes.
     - Testbench: enable change while aligned.
   * - R7
     - The top saw lane_up but no enable. It either aligns the first locked
       subset of lanes, or waits forever for a disabled lane.
     - medium
     - lane_enable added to the partition's north ports.
     - Testbench: bring-up with one lane disabled and one locking late.
   * - R8
     - In shift mode each partition took scan_clk from a plain net. About
       1,760 paths from partition to top missed hold.
     - medium
     - One scan clock root at the top's core_clk mux. The partition has no
       scan_clk pin.
     - Shift-mode sign-off at both corners on both levels.
   * - R9
     - 250 ps at the top and 250 ps inside a partition put the partition
       pin at 0 ps, while the trunk to it takes about 165 ps. The levels
       would differ by about 165 ps of skew.
     - medium
     - Planned insertion of 170 ps to the partition pins, 200 ps inside and
       about 370 ps at the top.
     - Clock tree report and flat timing across the levels.
   * - R10
     - After a sync row is dropped with the next row present, the next
       flags came from a 32:1 mux and an empty compare, about 895 ps
       against 808 ps.
     - medium
     - One-word lookahead per lane, so the next flags come from a 2:1
       select.
     - Placed timing of the decision path at SS.
   * - R11
     - The SRAM view's 50 ps hold at FF fails by about 25 ps on each input
       pin, and padding ren_in lands on the decision path.
     - medium
     - Every SRAM input is driven from a flop beside the SRAM, padded
       there. wmask tied high. Delay cells counted in the top's cells.
     - Routed hold at FF, with the delay-cell count.
   * - R12
     - The decision advances all read pointers at the start of a row, but
       phase 1 and 2 lanes are read one and two cycles later. At 28 blocks
       of skew the early lane can write the address of a pending read.
     - medium
     - The write side's full check uses a copy of the read pointer
       delayed by the lane's phase. The FIFO budget is derived in the
       specification.
     - Testbench: 28 blocks of skew with the earliest lane in phase 2.
   * - R13
     - A partition of 6,200 um2 at 58% leaves about 0.05 um2 for each cell
       other than flops and datapath, below the smallest NAND2.
     - medium
     - About 7,000 um2 a partition, outline about 312 x 125 um, derived
       again from the first synthesis.
     - First synthesis and placement.
   * - S1
     - The time order of the bits in a serdes_data word was not defined.
       A SerDes that delivers bit 0 first would never gain block lock.
     - high
     - Bit 31 is first with CONTROL.BIT_ORDER at 0 and bit 0 with it at 1,
       with no layout change.
     - Testbench: a run with each bit order.
   * - S2
     - A lane reset after an odd number of error events returns the event
       toggle to 0, and the core side counts that change as a false event.
     - medium
     - The core-side copy follows the toggle without counting while the
       lane's rx reset is seen in core_clk and until the synchronizers
       settle, and during a core reset.
     - Testbench: odd event counts, then a lane reset, and then a lane
       disable.
   * - S3
     - The one-cycle alignment budget left out the clock. 745 ps of logic
       and wire, 60 ps of skew and 5% OCV on about 300 ps of unshared
       insertion each side give 835 ps against 808 ps.
     - high
     - The loop's flag, pointer and read-enable flops are held to about
       20 ps of mutual skew, about 775 ps in total, and the loop is timed
       before clock tree synthesis with 30 ps of extra uncertainty.
     - Placed and routed timing of the decision path.
   * - S4
     - A lane loses lock just after passing on a sync word. The word reaches
       the deskew FIFO after lane_up falls and is held while hunting, and
       after relock the lanes align on sync words of two meta-frames.
     - high
     - While hunting, a lane that is enabled but not up is held flushed and
       drops arriving words.
     - Lane protocol model; testbench lock-loss and relock runs.

Lane-loss ECO
-------------

The registers of the lane-loss ECO (release 1.2) were reviewed as
specified, before their RTL patch was written, by a reviewer who had no
part in them and read only the requirements, the Interface note and the
plan. E1 to E9 are its findings. Each was fixed in the specification
before the patch was written. None changed the set rule that the change
asked for.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Lane 5 falls, firmware reads 0x20, lane 5 relocks and falls again,
       and firmware writes 0x20 back. LANES_LOST reads 0 while LOCK_LOSSES
       reads 2, against "a lane lost between the read and the write stays
       set".
     - medium
     - The note says that a loss whose bit was already set at the read is
       cleared by the write-back, so two losses of one lane read as one,
       and that firmware which must see every loss reads LANES_UP after
       the write-back.
     - Testbench lane_loss: the repeated loss, and a second lane lost
       between the read and the write-back.
   * - E2
     - A lane is disabled and LANES_UP falls with LANES_LOST at 0. The
       sentence "a read that first returns LANES_UP bit L at 0 returns
       LANES_LOST bit L at 1" fails, and the two are separate addresses.
     - medium
     - The note says that the two bits change at the same edge for an
       enabled lane, that a fall can occur between their reads, and that
       ALIGN_STATUS gives both of its bits from one cycle.
     - Testbench lane_loss: reads and W1C writes at offsets -1, 0 and +1
       from a fall, on both registers.
   * - E3
     - Traffic runs at MF_LENGTH 1000 and a core reset returns it to 2048.
       The lanes come up again and lose lock later, which sets every
       LANES_LOST bit, while the note said both read 0 until a new loss.
     - medium
     - The core reset row says that this holds only where LANE_ENABLE,
       MF_LENGTH and CONTROL were at their reset values, and that the
       later loss is recorded. CONTROL joins the core reset row of
       "Resets".
     - Testbench loss_resets: a core reset at MF_LENGTH 1000, with and
       without the length written back before position 0.
   * - E4
     - A scan shift leaves a lane's lock flops at 1. A core reset alone
       lets LANES_UP rise from that state and fall again, which is
       recorded as a loss.
     - medium
     - After test mode all three resets must be applied, with rx_rst_n
       asserted before core_rst_n is released.
     - Testbench loss_resets: test mode, then all three resets, and both
       registers read 0.
   * - E5
     - The ALIGN_LOST set term reads the next value of egress_aligned. If
       that value came from the 24-lane reduction, the path would add
       wire and two gates to a loop with 33 ps of margin.
     - medium
     - The plan states that the next value is one gate level from flops
       (aligned, armed and the cluster flags, started), so the term taps
       flop outputs only, and that the ECO lists its worst paths and keeps
       the loop's slack.
     - The ECO's path reports at placement, global route and routing,
       and the ECO's sign-off slack.
   * - E6
     - Copying the cones of the 24 changed read data flops copies their
       whole read mux, more cells than the added-cell goal allowed.
     - medium
     - The read path is patched by hand with one OR term a flop, and the
       goals are set from the counts of the patch before sign-off.
     - The ECO's goals in its sign-off run.
   * - E7
     - Lane 5's rx_clk stops. Its lock state cannot change, LANES_UP stays
       1, the aligner loses alignment, and no register names the lane.
     - medium
     - The note states the limit: the loss shows only as ALIGN_LOST and
       ALIGN_ERRORS, and the SerDes status must name the lane.
     - Testbench loss_clock_stop: rx_clk of one lane stopped while
       aligned.
   * - E8
     - At the first core reset edge LANES_UP falls with LANES_ENABLED at 1,
       which the set rule as written would record.
     - low
     - The set rule excludes an edge with core reset asserted, and core
       reset takes precedence over set and clear.
     - Testbench loss_resets: every read after a core reset returns 0.
   * - E9
     - Only bits 23:0 of the read data change (bit 1 holds both registers),
       not 25. ALIGN_STATUS was typed RO while bit 1 is W1C.
     - low
     - The plan says 24 read data flops. The register table gives bit 1
       as W1C.
     - Equivalence of the ECO'd top against the patched RTL; testbench
       lane_loss writes 0xFFFFFFFF to 0x001 and reads 0x1 back.

Status
------

- Testbench runs cover R1 at MF_LENGTH 128, R2, R5, R6, R7, R12, S1, S2
  and S4, and all pass. R1 at 8,192 words takes about 140 s, so it runs
  outside the sign-off runs under make bench-long, and passes
  (runs/bench-long.rst).
- The protocol models cover R1, R12 and S4 and pass.
- R3 and R11: routed hold of the partition passes at SS, TT and FF in both
  modes at sign-off; the top's routed hold passes in its slack run.
- S3: the routed top meets the decision path by 96.6 ps at SS, with the
  loop's 340 registers within 14.2 ps of each other (the top flow's report).
- R4: the partition's sign-off IR drop is 0.443%; the top's sign-off drop
  on its redrawn grid is given in the README, with the partitions' power
  counted.
- Flat timing across both levels passes at SS and FF in both modes; hold
  inside the partitions is no worse flat than in their own runs.
- The registers run found that two MF_LENGTH writes with the lane clocks
  stopped in rx reset left the old length. The lanes now load the length
  in every cycle of rx reset (6588959).
- R13: the first synthesis set the partition at 77.76 x 99.36 um.

- E1 to E4 and E7 to E9: the ECO's bench (the locked bench with
  eco/lanes_lost/bench.patch) runs lane_loss, loss_resets and
  loss_clock_stop inside its register run, and passes on the patched RTL and
  in gate simulation of the ECO'd netlist (runs/eco-lanes-lost.rst). E4 is
  checked at RTL without chains; the scan-shift simulation covers the
  chains of the routed netlist.
- E5 and E6: the ECO's path reports at placement, global route and routing,
  and its sign-off, in runs/eco-lanes-lost.rst.

The reference model's tests (``tests/test_model.py``) decode the lane vectors
with both bit orders and check the lock, scrambler and CRC32 rules. They
check the rules, not the RTL, so they cover none of the rows above on their
own.
