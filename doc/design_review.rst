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

Release 2.0: the lane-loss registers in the RTL and spare cells
--------------------------------------------------------------

The plan for release 2.0 was reviewed by reading, against the requirements
and the plan as it stood, before the spare cells were placed (B1 to B5).
The spare plan and the lane-loss logic as the plan places it in the design
were then reviewed by a reviewer who had no part in them and read only the
requirements and the plan (P1 to P9).

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - Spare scan flops stay off the chains, and the floorplan check and
       the scan-shift run fail on any scan flop on no chain, so every
       layout with spares fails both.
     - high
     - The flow lists every spare (spares.txt). Both checks accept a
       listed flop off the chains only with scan enable, scan input and
       data on its group's tie net and its output open, and still fail on
       any other unchained scan flop.
     - Floorplan cases stray_flop, spare_si and no_spares; scan-shift
       cases tiny_stray, tiny_spare_si and a missing list (make
       test-floorplan, make test-scan-shift).
   * - B2
     - The top's 816 SerDes port buffers stand in a band 90 um from the
       strip. With groups kept out of the band, each of them misses the
       20 um distance target.
     - high
     - Ten flop-less groups stand along the band, 34.3 um apart.
     - The floorplan check's spare distance item, which shows the band's
       buffers apart (15.7 um on the routed top).
   * - B3
     - The bench of release 1.1 differs from the merged bench, so the lock
       check and the release run fail from the merge on.
     - high
     - The locked bench is the frozen bench with the lane-loss bench patch
       applied, and the first commit of release 2.0 applies both patches.
     - Sign-off's lock, design and bench checks (CI and make signoff).
   * - B4
     - The partition stood at 56.8% of a fixed core against 58%, about
       90 um2. Five hundred spare cells take 62 to 78 um2 and leave little
       for hold cells.
     - medium
     - Partition spares are sized from the distance target, one flop a
       group, at most 50 um2, and utilization is measured at placement.
     - The floorplan check's utilization and spares items at placement
       (CI) and on the routed partition (make signoff).
   * - B5
     - The four-state runs read the synthesized netlists, which hold no
       spare cell, so a statement of what they saw of the spares would
       claim coverage that never ran.
     - low
     - The plan says so and names scan shift, gate simulation and
       equivalence as the runs on the final netlists that see the spares.
     - Plan, "Spare cells"; scan shift prints what it saw of the spares.
   * - P1
     - A spare flop took the clock of its nearest register. A grid column
       on the boundary of two lanes gave one lane's flops to the other,
       and 12 of 27 flops took core_clk from wherever they stood.
     - medium
     - One column of groups for each lane, whose flops take that lane's
       clock, and the register-block groups on core_clk.
     - The floorplan check's spare clocks item: at least two ungated
       spare flops on every lane clock and core_clk (partition), core_clk
       and reg_clk (top); cases spare_clock_short and spare_clock_gated.
   * - P2
     - A register change of the lane-loss kind needs about 25 flops at the
       register port, and three two-flop groups stood there.
     - low
     - Six two-flop groups stand at the top's registers. A larger change
       takes flops from the grid groups around them.
     - Integration notes, "Spare cells"; the spare table.
   * - P3
     - Spare cells give cells, not tracks. A change with wires across the
       SRAM cuts can still move many nets, as release 1.3 did.
     - medium
     - None in this release. A metal-only rehearsal on a copy of the
       routed top was not run.
     - Open item in the README.
   * - P4
     - One tie cell drives 21 to 27 inputs of its group. A fanout limit
       under that would fail every group.
     - low
     - None needed: the tie nets are constant, and sign-off judges their
       slew, capacitance and fanout with the rest.
     - Sign-off's electrical check on both levels.
   * - P5
     - A used spare flop becomes a functional flop off the chains, which
       breaks full scan and the spare list, and joining it to a chain
       flips that chain's inversion.
     - medium
     - The integration notes give the steps: update the spare list, and
       either join the flop to a chain with its new inversion or list it
       as a functional flop off the chains.
     - Scan-shift run on the changed netlist with the updated chain and
       spare lists.
   * - P6
     - The plan named only scan shift, gate simulation and equivalence as
       runs that see the spares, though timing, slew, the clock reports,
       DRC and LVS all judge them as placed.
     - low
     - The plan lists every run on the final layouts. The floorplan check
       runs in CI on the placed partition, where the spares stand, and
       the spares are fixed once listed.
     - Plan, "Spare cells"; CI's floorplan check.
   * - P7
     - The plan said the ALIGN_LOST set term taps no net of the decision
       loop, and also that it loads the three cluster flags.
     - medium
     - The plan now says that the set term adds one gate load to each of
       those flops and none to a combinational net of the loop. The
       loop's slack must stay within 10 ps of release 1.1's.
     - The flow's decision path report (6_final_decision.rpt) and
       sign-off's slack check; runs/base-2.0.rst.
   * - P8
     - The effect of resets and enable changes on LANES_LOST and
       ALIGN_LOST was not in the plan.
     - low
     - None needed in the plan: the Interface note ("Lane-loss record")
       gives the rule for each reset and for enable changes.
     - Testbench registers run: lane_loss and the loss resets, checked on
       every ALIGN_STATUS read; E1 to E9 above.
   * - P9
     - The Freeze section said the ECO's patches apply unchanged, while
       the registers are now in the RTL, so a rebuild of the ECO from
       this tree would add them twice.
     - low
     - The ECO left the build with release 2.0; release 1.3 is rebuilt
       from its own commit (5bef90d).
     - Plan, "Lane-loss registers"; make signoff from a clean checkout.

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

- E1 to E4 and E7 to E9: the bench runs lane_loss, loss_resets and
  loss_clock_stop inside its register run. Releases 1.2 and 1.3 ran them as
  the ECO's bench on the patched RTL; from release 2.0 they are part of the
  bench and pass on the RTL and in gate simulation of both levels
  (runs/release-2.0.rst). E4 is checked at RTL without chains; the
  scan-shift simulation covers the chains of the routed netlists.
- E5 and E6: the ECO's path reports in runs/eco-lanes-lost.rst; from
  release 2.0 the logic is timed with the rest of the top.
- B1 to B5 and P1, P4, P6, P7: make test-floorplan and make test-scan-shift
  pass with every new failure case, and the floorplan check, scan shift
  and sign-off pass on the release layouts (runs/release-2.0.rst). P7: the
  decision path from the cluster flags to the read pointers keeps +102.9
  ps at SS in the flow's final report (release 1.1: +96.6 ps).
- P3 stays open: no metal-only rehearsal was run.

The reference model's tests (``tests/test_model.py``) decode the lane vectors
with both bit orders and check the lock, scrambler and CRC32 rules. They
check the rules, not the RTL, so they cover none of the rows above on their
own.
