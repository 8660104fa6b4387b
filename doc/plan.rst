Threadfin-ILKN plan
===================

Threadfin-ILKN is the receive side of a 24-lane Interlaken port. Each lane is
recovered by its SerDes at 32 bits per rx_clk, block-locked, descrambled and
checked per meta-frame, and passed into core_clk through a four-entry elastic
buffer. The top deskews the enabled lanes in SRAM FIFOs, aligns them on the
sync word and sends the stream north as 8 words of 64 bits per valid core
cycle. The ports, registers and reset effects are specified in the Interface
note. This plan is the specification of what lies behind them, with the
floorplan, clocking and budgets that the layout is built to.

The block has two levels. The partition ``ilkn_lane_group`` holds six lanes
(``LANES_PER_GROUP``) and is placed four times as ``u_group_0`` to
``u_group_3``, west to east. Lane L is lane L - 6g of partition g. The top
``ilkn_rx`` holds the deskew FIFOs, the aligner, the egress and the register
port.

Per lane, in its rx_clk domain, the serdes word is registered at the pins,
cut into blocks by the gearbox, block-locked, descrambled and checked per
meta-frame, and written into the elastic buffer. The buffer is read in
core_clk and the words go north to the top.

Lane framing
------------

The framing layer follows the Interlaken Protocol Definition (Revision 1.2,
section 5, "Framing Layer"). The rules below are the ones this block checks,
restated so that they can be verified without that document.

Blocks
~~~~~~

A block is 67 bits, numbered 66 to 0, and bit 66 is sent first.

- Bit 66 is the inversion flag. When it is 1, bits 63:0 were sent inverted and
  are inverted again on receipt.
- Bits 65:64 are the sync header: 01 for a data word and 10 for a control word.
  00 and 11 are invalid.
- Bits 63:0 are the word.

The gearbox cuts the lane's bit stream (see "Bit order of serdes_data" in the
interface) into consecutive 67-bit blocks. A block is ready in 32 of every 67
rx_clk cycles, and never in two consecutive cycles.

Block lock
~~~~~~~~~~

- Unlocked, every block with an invalid sync header makes the gearbox slip:
  the block boundary moves one bit later in the stream and the count of good
  headers restarts. 64 consecutive valid headers give block lock.
- Locked, headers are counted in windows of 64 blocks. A window with 16 or
  more invalid headers loses block lock, and the gearbox slips once.
- Each invalid header while locked is a BLOCK_ERRORS event. Each loss of block
  lock is a LOCK_LOSSES event and a one-cycle pulse on serdes_relock.
- serdes_lock is high while the lane has block lock.

Meta-frame
~~~~~~~~~~

A meta-frame is MF_LENGTH words (128 to 8192), counted by position p from 0 at
the sync word.

=========  ======================  ==========================================================
position   word                    content
=========  ======================  ==========================================================
0          sync word               control, bits 63:0 = 0x78F678F678F678F6, not scrambled
1          scrambler state word    control, bits 63:58 = 001010, bits 57:0 the scrambler state, not scrambled
2          skip word               control, bits 63:58 = 000111, scrambled
3 to L-2   payload or skip words   scrambled; a control word with bits 63:58 = 000111 is a skip word
L-1        diagnostic word         control, bits 63:58 = 011001, 57:34 zero, 33:32 status, 31:0 CRC32, scrambled
=========  ======================  ==========================================================

Descrambler
~~~~~~~~~~~

The scrambler is additive and frame-synchronous, with polynomial
x^58 + x^39 + 1. Its keystream b obeys b(m) = b(m-39) xor b(m-58). The state
S[57:0] holds the last 58 keystream bits, S[k] = b(n-1-k), so the next bit is
S[38] xor S[57] and the state shifts as S = {S[56:0], next}.

- Every word but the sync word and the scrambler state word is scrambled: bit
  63-i of the word is xored with b(n+i), for i = 0 to 63, and the state then
  has advanced by 64 bits. The two unscrambled words do not advance it.
- The scrambler state word carries the state that descrambles the word that
  follows it. The receiver compares the field with its own running state, and
  then loads the field.
- Inversion is undone before descrambling.

Meta-frame lock
~~~~~~~~~~~~~~~

- Hunting, the checker looks at every block for a control word equal to the
  sync word. The first one sets p = 0 and starts verifying.
- Verifying, each block at p = 0 must be the sync word. Four consecutive good
  ones, the first included, give meta-frame lock (lane_up). A bad one returns to
  hunting. The scrambler state word at p = 1 loads the descrambler without a
  check.
- Locked, a bad sync word at p = 0 is a SYNC_ERRORS event, and four
  consecutive bad ones lose lock. A word at p = 1 whose type (bits 63:58) is
  not 001010, or whose state field differs from the running state, is a
  SCRAM_ERRORS event, and three consecutive ones lose lock. Its sync header is
  not compared, so an invalid header there counts only in BLOCK_ERRORS. Each
  loss of meta-frame lock is a LOCK_LOSSES event and a serdes_relock pulse,
  and the checker hunts again.
- Loss of block lock also ends meta-frame lock, without a second LOCK_LOSSES
  event.

Words passed on
~~~~~~~~~~~~~~~

While frame-locked the lane passes into its elastic buffer:

- the word at p = 0, with the control and sync flags set, whatever its content;
- every word at p = 2 to L-2 that is not a skip word, with the control flag set
  for a control header. A word with an invalid header goes on as data.

The scrambler state word, skip words and the diagnostic word are removed. The
first word passed on after lock is the sync word that completed the lock.

Diagnostic CRC32
~~~~~~~~~~~~~~~~

The CRC32 uses the polynomial 0x1EDC6F41, not reflected, with the register
starting at all ones and the result complemented. It covers bits 63:0 of every
word of the meta-frame from the sync word to the diagnostic word, bit 63 of
each word first, after inversion is undone and after descrambling where the
word is scrambled. The scrambler state field (bits 57:0 of position 1) and the
CRC field (bits 31:0 of position L-1) count as zeros. A mismatch while
frame-locked is a CRC_ERRORS event. Only a control word with bits 63:58 =
011001 at position L-1, received while frame-locked, updates DIAG_STATUS with
its status bits 33:32.

Elastic buffer
--------------

Each lane crosses from its rx_clk into core_clk through a buffer of four
entries of 66 bits (word, control flag, sync flag). The write side is in
rx_clk and the read side in core_clk. Each side keeps a 3-bit Gray pointer and
sees the other side's pointer through a two-stage synchronizer.

- The write side writes one entry for every word that the lane passes on. It
  cannot wait, because the line does not stop.
- The read side reads when the buffer holds a word and it did not read in the
  previous core cycle. The word goes onto ``lane_data``, ``lane_ctrl`` and
  ``lane_sync`` with ``lane_valid`` in the cycle after the read.
- The pointers are reset only by the lane's rx reset. See "Resets" below.

Rates
~~~~~

The line runs at 25.78125 Gb/s, so rx_clk is 805.664 MHz and the gearbox
gives 805.664 MHz x 32/67 = 384.795 M words/s. At +100 ppm that is
384.833 M words/s, one word every 2,598.5 ps. The read side can take one word
in two core cycles, which is 600 M words/s, so the buffer never fills over
time at any offset within +/-100 ppm. The offset only moves the rx_clk period
between 1,241.1 and 1,241.3 ps, which changes none of the counts below.

Occupancy
~~~~~~~~~

The worst occupancy is set by the time an entry stays counted on the write
side. We count it from the rx_clk edge that writes the entry:

=====================================================  ==========  ==========
step                                                   time (ps)   total (ps)
=====================================================  ==========  ==========
write pointer to the first core stage (max delay)      600         600
two core_clk stages, capture edge included             1,667       2,267
read registered, and one cycle of the one-in-two rule  1,667       3,933
read pointer to the first rx stage (max delay)         600         4,533
two rx_clk stages, capture edge included               2,482       7,015
=====================================================  ==========  ==========

A block is ready at most every second rx_clk cycle, so writes are at least
2,482 ps apart. In 7,015 ps the write side makes the counted write and at most
two more, so the worst occupancy is 3 of the 4 entries. The next write comes
at 7,446 ps, 431 ps after the first entry is freed. This margin rests on the
600 ps bound of both Gray buses, which is why that bound is a constraint and
not only a goal.

Deskew and alignment
--------------------

The top keeps a 32-word FIFO per lane, two lanes per SRAM, and the control and
sync flags of every word in flops.

- Hunting starts from reset, on an alignment error, when any enabled lane loses
  meta-frame lock and when the enable mask changes. It starts by flushing every
  enabled lane.
- While hunting, each lane discards words until a sync word is at its head.
- While hunting, a lane shows a sync word at its head to the aligner for 129
  to 160 core cycles at most (see "Hold limit"). It then flushes and hunts for
  the next sync word.
- While hunting, a word that finds the FIFO full flushes the lane and is
  dropped. Behind a held sync word it is never a sync word, because the hold
  limit ends long before the next one arrives.
- While hunting, a lane that is enabled but not up is held flushed, so that a
  sync word passed on just before it lost lock cannot be held at its head.
- When every enabled lane is up with a sync word at its head, the lanes are
  aligned and egress_aligned rises. The first decision then drops that sync row.
- Aligned, one decision a cycle either starts a row (every enabled lane holds a
  word), drops a sync row (every enabled lane's head is a sync word) or waits.
- A row in which some enabled lanes' heads are sync words and others are not
  is an alignment error, and so is a word written into a full FIFO. Either
  counts in ALIGN_ERRORS, lowers egress_aligned and starts hunting.
- At least one lane must be enabled for the lanes to align.

Lane-to-SRAM map and phases
---------------------------

Each of the twelve SRAMs (fakeregfile_64x64, 1R1W, one clock pin for each
port) holds the FIFOs of two lanes, 32 words each, with the lane as the top
address bit (``lane_bank``). Lane 8p + j leaves in phase p, word slot j, and
the two lanes of an SRAM always leave in different phases. Each SRAM is then
read at most once a cycle, and each word slot chooses between exactly two
SRAMs.

=====  ======  ======  ========  =======
SRAM   lane a  lane b  phases    cluster
=====  ======  ======  ========  =======
0      0       8       0, 1      1
1      1       9       0, 1      1
2      2       10      0, 1      1
3      3       11      0, 1      1
4      4       16      0, 2      2
5      5       17      0, 2      2
6      6       18      0, 2      2
7      7       19      0, 2      2
8      12      20      1, 2      3
9      13      21      1, 2      3
10     14      22      1, 2      3
11     15      23      1, 2      3
=====  ======  ======  ========  =======

Word slot j reads these SRAMs in the three phases:

==========  ========  ========  ========
slot j      phase 0   phase 1   phase 2
==========  ========  ========  ========
0 to 3      j         j         j + 4
4 to 7      j         j + 4     j + 4
==========  ========  ========  ========

Writes
~~~~~~

The write port of an SRAM alternates between its two lanes. Lane a writes on
even core cycles and lane b on odd ones, counted from the end of the core
reset. A word from the elastic buffer waits in a one-word staging register of
its lane until the lane's slot. It waits at most one cycle, and the next word
of the lane comes two cycles later at the earliest, so one register is
enough. The control and sync flags of the word are written into flops beside
the SRAM (24 x 32 x 2 flops in all), at the same address and in the same
cycle.

Reads
~~~~~

When the aligner starts a row in cycle d, the read enables and addresses
registered beside the SRAMs read the phase 0 lanes at the clock edge that
ends cycle d, the phase 1 lanes one cycle later and the phase 2 lanes two
cycles later. Read data (218 ps after the read clock) passes the slot mux into
the egress registers, so phase p of the row is on the egress in cycle
d + 2 + p. A slot counts as free for the write side only after its own
phase's read, through a copy of the lane's read pointer delayed by p cycles.
Without that delay a phase 1 or phase 2 lane could write the address of a
read still pending.

FIFO depth
~~~~~~~~~~

The lanes may arrive with up to 28 blocks of skew. The early lane must hold
its sync word, the words behind it and the spread of the pipeline until the
late lane's sync word is at the head of its own FIFO and the rows start.

======================================================  ========  =========
spread between lanes, beyond the skew at the pins       ps        words
======================================================  ========  =========
gearbox, block ready within a 32-bit word               1,241     0.48
elastic buffer synchronizer, one core cycle             833       0.32
one-in-two read rule                                    833       0.32
SRAM write slot (even or odd cycle)                     833       0.32
row spacing, one row in three cycles                    2,500     0.96
phase-delayed free slot, phase 2                        1,667     0.64
total                                                   7,906     3.04
======================================================  ========  =========

Words are counted at the fastest rate, 2,598.5 ps a word. The early lane
then holds 1 sync word + 28 words + about 3 words = 32 words, which is the
depth. The count is on the safe side, because the two words after a sync
word (positions 1 and 2) and the word before it are never written. At
alignment the early lane holds at most 1 + 26 + 3.04 = 30.04 words, and while
aligned at most 28 + 3.04 = 31.04. A skew beyond 28 blocks is outside the
specification and the FIFO of the early lane may fill. While hunting this
flushes the lane, and while aligned it is an alignment error.

The worst case is the earliest lane in phase 2 (lanes 16 to 23), whose slot
is freed last. A testbench run with 28 blocks of skew and the earliest lane
in phase 2 must align and run with no alignment error.

Hold limit
~~~~~~~~~~

A held sync word is of use only until the latest lane's sync word of the
same meta-frame reaches its own head. A meta-frame may pass no word but its
sync word into the FIFO, because every position from 3 to L-2 may be a skip
word, so the FIFO filling cannot bound that wait. A time limit does.

The latest sync word reaches its head at most 28 blocks (72.8 ns) plus the
spread of the hunting pipeline (gearbox 1,241 ps, elastic buffer
synchronizer, one-in-two read rule and SRAM write slot 833 ps each, 3.7 ns
in all) after the earliest, which is 76.5 ns or 92 core cycles. The aligner
sees it a cycle later through the registered cluster flags. The next sync
word of any lane comes at least one meta-frame of 128 blocks (332.6 ns, 399
cycles) less that window after the held one, so at 307 cycles or later.

The limit lies between the two. One counter in the aligner gives a tick every
32 core cycles to all lanes, and each lane counts ticks in a 3-bit age while
it hunts with a sync word at its head. At the fifth tick the lane stops
showing the sync word, and in the next cycle it flushes. A sync word is
therefore shown for 129 to 160 cycles (108 to 133 ns), 36 cycles or more
beyond the window and 147 cycles or more before the next sync word. The
lane stops showing it a cycle before the flush because the aligner decides
on flags that are a cycle old. With a payload word at every position the
FIFO fills first, about 97 cycles after the sync word.

Egress
------

A row is one word of every lane and leaves in three consecutive cycles with
egress_valid high: lanes 0 to 7 in phase 0, 8 to 15 in phase 1 and 16 to 23 in
phase 2, lane 8p + j in word slot j. A row that has started always completes,
unless a core reset cuts it. The first valid cycle after egress_aligned rises
is phase 0, so the phase follows from counting valid cycles. A disabled lane
gives a zero word with its egress_mask and egress_ctrl bits at 0. egress_data,
egress_ctrl and egress_mask are 0 when egress_valid is 0.

egress_valid is high only while egress_aligned is high. The exception is the
cycle after a core reset takes effect, in which a row that the reset cuts can
show one more phase with egress_aligned already low.

A row carries the lane enables (LANES_ENABLED) of the core cycle in which it
starts, so a row that starts before a LANE_ENABLE write is acknowledged may
carry either mask.

Throughput
----------

A row needs one word of every lane, so rows arrive at the word rate of one
lane, at most 384.833 M rows/s. The egress can carry 1,200 MHz / 3 = 400 M
rows/s, which leaves 3.8% of spare cycles. egress_valid is then high in
3 x 384.8 / 1,200 = 96.2% of cycles, less the rows that never reach the
egress. Of every L positions of a meta-frame the sync row is dropped and
three framing words are removed, so valid is high in 96.2% x (L - 4) / L of
cycles: 93.2% at L = 128, 96.0% at 2,048 and 96.2% at 8,192. Skip words that
the transmitter adds among the payload lower it further.

Sync rows are dropped in cycles between row starts, so they cost the egress
nothing. Rows start at most once in three cycles because a row fills three
egress cycles.

The sustained workload prints ``FIGURE line_rate_pct X``. X is the number of
payload words delivered on the egress, as a percentage of the payload words
sent on the enabled lanes over the same window after alignment. The window
starts with the first meta-frame whose sync row is dropped after
egress_aligned rises, and ends with the last meta-frame that the
transmitters complete, counted once the FIFOs have drained. Sign-off requires
X to be 99.5 or more.

Clocks, resets and modes
------------------------

=========================  ==============  ===========================================
clock                      period          source
=========================  ==============  ===========================================
rx_clk_0 to rx_clk_23      1,241 ps        lane CDR, 805.664 MHz +/-100 ppm, each asynchronous
core_clk                   833 ps          chip PLL, 1.2 GHz
reg_clk                    5 ns            management subsystem, asynchronous
scan_clk                   10 ns           tester, shift mode only
=========================  ==============  ===========================================

The rx_clk period is taken at +100 ppm. The 24 lanes of one link come from
one transmitter clock, so their rx_clk frequencies are equal over time while
their phases are unrelated. Lanes at different rates would drift apart in
the deskew FIFOs. The ppm offset of the link against core_clk is absorbed by
the elastic buffers and by the spare egress cycles.

Modes
~~~~~

The block has two modes. In ``func`` every clock runs from its own port. In
``shift`` (test_mode and scan_en at 1) the core_clk mux at the top selects
scan_clk, which reaches the partitions on their core_clk pins through the
balanced trunk. The reg_clk mux at the top and the rx_clk mux of each lane
select that core clock. There is one scan clock root and no scan_clk pin on
the partition. Every reset synchronizer output is forced inactive in test
mode.

Resets
~~~~~~

The three resets are asynchronous at their ports, active low, and each is
synchronized into its own domain (asynchronous assert, synchronous release).
Functional flops use synchronous reset, because no ASAP7 scan flop has an
asynchronous reset. A synchronous reset only acts on a clock edge, so every
clock gate opens while its domain is in reset (enable OR reset), and the
reset and enable synchronizers sit on the ungated branch. A minimum length
counts ungated cycles of the slowest clock involved, and that clock must run
for the whole length. A SerDes that stops its recovered clock during reset
must hold rx_rst_n low for the full length after the clock starts again.

The effect of each reset alone is given in the Interface note ("Resets").
The lengths below are derived from what each reset must clear before it is
released. Each specified length is about 16 cycles of the slowest clock
involved, which leaves at least twice the derived need.

==========  ===========  ======================================  ==========  ==========
reset       slowest      what it must clear                      needed      specified
==========  ===========  ======================================  ==========  ==========
rx_rst_n    rx_clk       rx side, core-side view, read pointer   8.6 ns      20 ns
core_rst_n  reg_clk      core pipeline and register handshake    12.6 ns     80 ns
reg_rst_n   reg_clk      reg side and the handshake in flight    30 ns       80 ns
==========  ===========  ======================================  ==========  ==========

rx_rst_n
    The lane's reset synchronizer asserts at once. The gate opens and the
    gearbox, both lock states, the descrambler, the write pointer and the
    event toggles clear within 2 rx_clk cycles (2.5 ns). The reset state
    reaches core_clk through a synchronizer (600 ps + 2 core cycles), and the
    read side then clears its read pointer in one more cycle, 3.1 ns in all.
    The cleared read pointer crosses back into rx_clk (600 ps + 2 rx_clk
    cycles, 3.1 ns). The write side must still be in reset when it arrives,
    so that both pointers and both synchronized copies read 0 on release.
    The sum is 8.6 ns, or 7 rx_clk cycles.

core_rst_n
    The top's synchronizer output is registered once as ``core_reset`` (one
    cycle) and may be registered again at the partition edge (one cycle). The
    gates open and every core flop clears on the next edge, including the
    aligner, the FIFO pointers and flags, the egress registers, the register
    block and the core side of the register handshake. That is 4 cycles, plus
    one for the core-side copies of the event toggles to follow their
    synchronizers, 5 cycles or 4.2 ns. The elastic buffer read sides keep
    draining and are not part of this count.

    The register handshake sets the length. The reg_clk side lowers its
    request once it sees done, and a core that leaves reset with the request
    still high serves again an access that the master has already seen
    acknowledged. From core_rst_n falling, the synchronizer has it within
    600 ps, core_reset rises at the next core_clk edge and done clears one
    cycle later, 2.3 ns in all. The reg_clk side may catch that done at an
    edge up to 600 ps later and lowers request two reg_clk cycles after it,
    at 12.9 ns. The fall reaches the core's request synchronizer 600 ps
    later, at 13.5 ns. After core_rst_n rises, the state machine first reads
    the request at the fourth core_clk edge, with the value that the
    synchronizer's first stage took at the second edge, more than one core
    cycle after the rise. The need is therefore 13.5 - 0.8 = 12.6 ns, two
    reg_clk cycles and 2.6 ns, and reg_clk must run through the reset. The
    80 ns are 16 reg_clk cycles.

reg_rst_n
    The reg_clk flops clear within 2 reg_clk cycles (10 ns) and the request
    level to the core falls. The core sees it after 600 ps + 2 core cycles,
    finishes an access already started (a partition access takes at most 8
    core cycles with its edge registers) and lowers its acknowledge, 9 ns
    later in all. The acknowledge crosses back (600 ps + 2 reg_clk cycles,
    10.6 ns). The reg side must still be in reset when it arrives, or it
    would take the old acknowledge for a new one. The sum is 30 ns, or 6
    reg_clk cycles.

Resets can overlap in any order. Each domain leaves reset on its own, and a
domain whose neighbour is still in reset waits for it as the Interface note
states.

Event counters across a lane reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each event of a lane toggles a flop in rx_clk, and the group register block
counts a change of its synchronized copy in core_clk. An rx reset returns the
toggle to 0, which after an odd number of events is itself a change. To
avoid counting it, the core-side copy follows the synchronized toggle without
counting:

- while the lane's rx reset, synchronized into core_clk, is asserted, and for
  the 3 core cycles after it falls, until the synchronizers have settled;
- while the lane is disabled, because a disabled lane is held in rx reset;
- during core reset.

No event is lost that way, because a lane in reset raises none.

Latencies
~~~~~~~~~

The Interface note gives the bounds below. We count each crossing at its
600 ps bound, and a synchronizer's first stage at up to one cycle after the
signal arrives, which covers a metastable first capture. Blocks are at most
3 rx_clk cycles apart, and three blocks span at most 7.

Lock outputs
    The input register takes the word with a block's last bit at an rx_clk
    edge. The gearbox registers the block at the next edge, the lock state
    and the meta-frame lock loss flag change at the one after, and the
    output flops at the third. serdes_lock and serdes_relock therefore
    change 3 rx_clk cycles after the input register takes the word.

Event counters
    The event flag is registered with its block, 2 rx_clk cycles after the
    input register takes the word, and the toggle moves with the next
    block, at most 3 cycles later. In core_clk the toggle passes two
    synchronizer stages, the change is registered as an event and the
    counter counts it at the next edge, 600 ps and 4 core cycles. That is
    at most 5 rx_clk cycles, 600 ps and 4 core_clk cycles, 10.2 ns. A CRC
    error is registered two blocks after the diagnostic word, once the CRC
    register holds the word and the comparison has been made, so its toggle
    moves three blocks after it. That is 9 rx_clk cycles, 600 ps and 4
    core_clk cycles, 15.2 ns.

End of rx reset
    The lane's reset synchronizer releases at the second rx_clk edge that
    sees rx_rst_n high, and the minimum-length hold of the lane reset keeps
    rx_reset high until the tenth edge, at which the gearbox still sees it.
    The word that the input register takes at the tenth edge is therefore
    the first that the gearbox counts. That edge comes more than 9 rx_clk
    cycles and at most 10 rx_clk cycles and 600 ps after rx_rst_n rises.

Register writes
    The partition writes a register at the core_clk edge at which it raises
    csr_ack. The value crosses in 600 ps and two rx_clk stages, so the
    gearbox uses a new BIT_ORDER 3.1 ns after that edge. The MF_LENGTH
    toggle takes one more edge to load the lane's length, 4.3 ns. A lane
    that the write disables raises rx_reset one edge after its enable has
    crossed, 4.3 ns, and its flops clear and serdes_lock falls one edge
    later, 5.6 ns. A lane that the write enables leaves rx reset after the
    8-edge hold and takes its first word 10 rx_clk cycles and 600 ps after
    the edge, 13.0 ns. done rises two core cycles after csr_ack, and the
    reg_clk side raises cfg_ack two reg_clk cycles after it catches done,
    at least 11.6 ns after the edge. Every setting but an enable is
    therefore in the lanes before cfg_ack rises, and an enabled lane can
    start up to 1.4 ns after it.

Reset values
    A core reset returns the registers to their reset values at most
    2.3 ns after core_rst_n falls. BIT_ORDER reaches the lanes 3.1 ns later,
    and a lane that the reset enables leaves rx reset 13.0 ns later, both
    well inside the 80 ns minimum. The lanes reload mf_length only when its
    toggle moves. The reset returns the toggle to 0, which moves it if it
    was 1, and it moves again at the fourth core_clk edge after core_rst_n
    rises, at most 600 ps and 4 core cycles (3.9 ns) after the rise. Every
    lane then holds 2048 at most 8.3 ns (7 rx_clk cycles) after core_rst_n
    rises.

Floorplan
---------

Outline
~~~~~~~

The outline is derived from utilization, first at the planned cell counts.
These are estimates and are derived again from the first synthesis. The
outline joins the sign-off limits at RTL freeze.

==================  ===========  ===========  ====================================
area                cells        target       core area
==================  ===========  ===========  ====================================
partition           28,000       58%          about 7,000 um2 (78 x 90 um)
top, own            15,000       52%          about 11,000 um2, with the 12 SRAMs
die core                                      4 x 7,000 + 11,000 = 39,000 um2
==================  ===========  ===========  ====================================

A lane holds about 820 flops, so a partition holds about 5,000 SDFH flops,
which set its area. The twelve SRAMs take 12 x 8.36 x 28 = 2,809 um2 of the
top's 5,720 um2 of cells and macros at 52%. At 2.5:1 the core is about
312 x 125 um. Utilization is cells, taps and macros over the core. At the
top it is the top's own cells and the SRAMs over the core less the
partitions' footprints.

Outline from the layouts
~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis gave 22,890 cells and 5,908 flops a partition and 21,292
cells and 5,886 flops at the top (partitions apart). The layouts then set
the outline:

==================  ===================  =========================================
level               size                 reason
==================  ===================  =========================================
partition           85.536 x 90.72 um    56% at floorplan, so that the tree, hold and
                                         port buffers end under 58%; 198 sites of
                                         0.432 um, on the M3, M5 and site grids
top                 342.792 x 136.89 um  four partitions side by side, two of them
                                         mirrored, 0.3 um apart where they do not
                                         abut; the height of a 2.5:1 outline
==================  ===================  =========================================

The die is 46,925 um2 and 2.504:1. The strip above the partitions is 42.93
um high. Its height follows from the outline, and the floorplan stops if
the strip would hold the top's cells, at 1.25 times their synthesized
area, and the SRAMs over 52%. Routed, the top holds 4,174 um2 of
cells, which with the taps and SRAMs is 44.5% of the core less the
partitions.

The first outlines were 311.688 x 150.12 um (2.08:1) with partitions of
77.76 x 99.36 um, because at 2.5:1 the global route after repair overflowed
with thousands of buffers that the repairs added against crosstalk. Sign-off
judges no crosstalk, and with that buffering off the 2.5:1 outline routes
(runs/top-floorplan.rst, attempts 5 and 6).

Freeze
~~~~~~

The RTL was first frozen at 6588959, which makes each lane take the
meta-frame length in every cycle of rx reset, after the bench showed that
two writes with the lane clocks stopped left the old length. From a freeze,
an RTL change needs a reason from a report, a review or a failing test,
named in its commit message and here.

The freeze moved once, to e370bb4 (release 2.0). That commit folds the
lane-loss registers (LANES_LOST and ALIGN_LOST, the change that the
Interface note specifies for release 1.2) into the top's RTL and the
matching register test into the bench. Releases 1.2 and 1.3 carried the
change as an ECO on release 1.1's signed top, and the ECO's patches apply
unchanged.

One more change followed, in the top's simulation checks alone. Gate
simulation of the partition's routed netlist under the top's RTL failed the
registers run: the bench shifts random data through the chains in test
mode, and the deskew staging check fired on the shifted state, during the
shift and at the first clock edge after test mode, before any reset. The
checks of deskew_lane, deskew_pair and lane_aligner now hold off in test
mode and wait for a reset after it, as they already waited for the first
reset. Synthesis gives the same netlist before and after the change.

Two RTL changes came after release 2.0, each with tests that failed before
it. a41d6db gives the partition's checks in the elastic buffer and the
gearbox the same test-mode gate, after a scan shift while the lanes ran
stopped the simulation (the partition's netlist is unchanged). 25fac2c
adds the hold limit on a held sync word ("Hold limit"), after lanes that
pass few words a meta-frame, or whose clock stops, aligned rows of two or
three meta-frames or never aligned. Both levels were laid out again from
RTL (runs/aligner-hold-limit.rst).

A half-word interface between the partitions and the top,
which would have halved the lane wires across the strip, was tried for the
2.5:1 outline and not adopted: it left the worst cut through an SRAM at
1.04 of its tracks (1.05 with full words), because lane words are a small
part of what crosses the SRAMs, and the full-word layout routes
(runs/top-floorplan.rst, attempt 5). The outline joined the limits at the
freeze as goals on die_area_um2: at most 7,800 um2 for the partition
(7,759.8 um2) and 47,000 um2 for the top (46,924.8 um2).

Cell counts
~~~~~~~~~~~

The requirements plan about 28,000 cells a partition and 15,000 at the top,
127,000 in all. Placed cells after the clock tree, hold repair and port
buffers, with taps, fill and spare cells apart, are (release 3.0, group 17
and top 15):

=========  =========  ========  =================================================
level      planned    placed    reason for the difference
=========  =========  ========  =================================================
partition  28,000     24,360    the lane pipeline maps to fewer, larger cells
                                than estimated; 5,896 of them are flops
top        29,000     29,517    synthesis gives 21,862 cells: every deskew word's
                                flags, the staging words and the SRAM inputs are
                                flops with enables (5,989 flops); the layout adds
                                7,655 buffers and delay cells
total      141,000    126,957   four partitions and the top
=========  =========  ========  =================================================

The top was first planned at 15,000 cells and is now planned at about
29,000, from its synthesis and the cells that the layout adds
(runs/top-repair-cells.rst). LANES_PER_GROUP stays at 6, the top of its
range. The design is neither padded nor cut to meet the counts.

Routing across the strip
~~~~~~~~~~~~~~~~~~~~~~~~

Every lane word leaves its partition's north edge and turns sideways to its
SRAM pair, and the egress mux takes each slot's word from two SRAMs four
apart. The SRAMs block M1 to M4 over their 28 um of height, so a vertical
cut through an SRAM crosses M2 and M4 only in the band under it, and M6
over the whole strip. ``scripts/cut_lines.tcl`` counts, on a placed
database, the nets whose pins lie on both sides of each cut and the free
horizontal tracks across it, less the router's adjustments. On the final
placement:

=============================  ===========  ===========  ===============
cut                            nets         tracks       demand / supply
=============================  ===========  ===========  ===============
through an SRAM (12 cuts)      629-1,314    1,059-1,110  0.57-1.18
between SRAMs (8 cuts)         1,012-1,467  2,063-2,114  0.48-0.71
partitions' north edge (4)     751-856      4,566-4,567  0.16-0.19
=============================  ===========  ===========  ===============

Six cuts through SRAMs stand at 0.99 to 1.18 of their supply, and the
layout routes with no violation all the same: global route ends 271 edges
over the adjusted capacity, every one with free tracks left. The count is
a bound, since it takes a track for every net that crosses a cut, and only
on M2, M4 and M6 after the router's reserve. At 2.5:1 the earlier layouts
failed because the repairs had added thousands of buffers against
crosstalk, not because of these cuts (runs/top-floorplan.rst). With the
partitions upright, the lanes of the middle cluster (4 to 7 and 16 to 19)
start at the far side of their partitions, so u_group_1 and u_group_2 are
mirrored.

Placement
~~~~~~~~~

- The four partitions sit side by side along the south edge, 85.536 x 90.72
  um each, u_group_0 in the west, over a band of 12 rows that holds one
  buffer for each SerDes data and lock port. u_group_1 and u_group_2 are
  mirrored (MY), so that their lanes for the middle cluster lie next to it.
  A mirrored copy keeps the partition's M5 pins on the top's tracks only at
  a west edge of 0.024 mod 0.048 um, so each copy moves east by the few nm
  its orientation needs, and copies that do not abut stand 0.3 um apart.
  The top's other cells sit in the north strip, 42.93 um high.
- Rows run on under the partitions, covered by a hard placement blockage,
  because the open placement checker fails on rows that stop and start
  again over the die's height.
- Each lane is a column about 14 um wide (85.5 / 6). Its rx logic lies in the
  south part, under its own pins, and its elastic buffer and core logic in
  the north part. The elastic buffer storage, both pointers and their
  synchronizers sit together at the rx/core boundary of the column.
- The SRAMs sit near the north edge in three clusters of four, centred on
  the gaps between the partitions. Each SRAM's best place is midway between
  its two lanes, and the mean of these places for each cluster lies near
  the partition boundaries. They stand 11.88 um above the partitions, the
  highest place that keeps the band under them within a plain channel's
  12 um, with 3 um of rows between them and the north edge. Each SRAM's
  write mask is tied high by a tie cell of its own.
- Facing SRAMs are 20.196 um apart, so that the gaps between clusters stay
  at 11.9 um.
- In each cluster two pairs of SRAMs face each other, one in MY and one in
  R0, so that both pin edges (M4) face the logic column between them. That
  column holds the staging registers, pointers, flags and input flops of the
  pair.
- The aligner's decision logic sits at cluster 2, under the core_clk pin.
  The register block sits at the west end of the strip.
- Partitions route on M1 to M5. The top routes on M1 to M7, over the
  partitions on M6 and M7, and keeps M8 and M9 for power.

Channels and placement regions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A plain channel is a gap between two hard blocks (partitions, SRAMs) with
nothing between them that holds no standard-cell rows, or rows whose logic
is sparser than the rest of the top. Such a gap carries only routing and
must be 12 um wide at most. A gap whose rows hold logic (taps, fill and
decap apart) at no less than the top's logic density, its cells over the
core less the partitions and the SRAMs, is a placement region of the top
and has no width limit. The density of the rows is the measure, because the
top's utilization counts the SRAMs as full. The band between the
partitions and the SRAMs is therefore a channel unless it holds the top's
logic at that density.

``scripts/check_floorplan.py`` finds every such gap and judges it on the
routed layout. On the final layout the top's logic density is 32.5%, and
20 gaps between the partitions and the SRAMs and between facing SRAMs hold
logic at that density or more. The widest plain channel is 11.88 um, a
band under the SRAMs that holds less, which is why the SRAMs stand no
higher. The gaps between clusters are 11.9 um.

Spare cells
~~~~~~~~~~~

Both levels carry groups of spare cells, so that a later change can be made
on metal alone. Each group holds what the lane-loss change used most
(24 flops, inverters and buffers, NOR, OR and AND-OR gates, and six delay
cells for hold), one tie cell for the group's inputs, and nothing else:

=============  =====  ============================================================  ========
group          cells  contents                                                      um2
=============  =====  ============================================================  ========
partition      11     SDFHx1, NAND2x1, NOR2x1, AOI21x1, OAI21x1, AO22x1, 2 INVx1,    1.17
                      BUFx2, HB1xp67, TIELOx1
top            13     SDFHx1, NAND2x1, 2 NOR2x1, AOI21x1, OAI21x1, AO22x1,           1.37
                      2 INVx1, BUFx2, BUFx4, HB2xp67, TIELOx1
top registers  14     the top group with a second SDFHx1                            1.74
SerDes band    6      BUFx2, BUFx4, 2 INVx1, HB2xp67, TIELOx1                        0.38
=============  =====  ============================================================  ========

The library has no 2:1 mux, so AO22x1 with one of the inverters serves as
one. The delay cells are those that hold repair uses at each level.

Sizes follow the distance target, every placed standard cell within 15 um
(partition) or 20 um (top) of a group's centre:

- The partition's core (84.5 x 89.6 um) takes one column of four groups
  for each lane, so that a lane's spare flops sit in its own column. Each
  grid cell is 14.1 x 22.4 um, whose corners lie 13.2 um from its centre,
  which leaves 1.8 um for the group's own size and its place on free sites.
  Two more groups stand at the register block. That is 26 groups, 286
  cells and 30.3 um2, within the 50 um2 that the partition's fixed outline
  leaves beside hold cells (56.8% routed in release 1.1 against 58%).
- At the top, 2% of release 1.1's 27,965 placed cells is about 560. Grid
  points stand every 24.5 um along three rows of the strip (102, 116 and
  129 um), and a point in an SRAM or its keep-out is dropped. Six groups
  of two flops stand at the register port and the top's registers, because
  a register change (such as the lane-loss change, with 25 flops) lands
  there.
- The top's 816 SerDes port buffers lie in the band under the partitions,
  90 um from the strip. Ten flop-less groups stand along the band, 34.3 um
  apart, so that a buffer is at most 17.1 um from one along the band.
- A last pass adds a group at any standard cell still more than 2 um inside
  the target from every group (1.5 um in the partition), which covers the
  rows at the north edge between SRAM clusters.

Groups are placed after detailed placement by ``flow/common/spares.tcl``,
which queries the free sites of each row and puts each cell on the free
site nearest its group's point, one site clear of its neighbours; a
legalization pass then moves a cell only where its pins would meet a
supply strap. No placed cell moves. Groups stay out of the trunk's rows
above the partitions, the SRAMs with their halo and the rows above them,
the rows at the core_clk pin where the tree's mux (top) or lane tap buffer
(partition) goes, and the decision fence.

Every input of a group is tied to its tie cell and every output is left
open. The gates are dont_touch, so that repair and the tree builder leave
them. The flops are not: a dont_touch sink stops the tree builder. They
are fixed in place once listed, and no repair sizes them, since they start
and end no timed path. A flop's clock pin joins a clock at placement, so
that the tree gives it a leaf like any other sink: in the partition, the
clock of its lane's column (the lane's clock mux output), or core_clk at
the register block; at the top, the clock of the nearest register (core_clk
or reg_clk). A tied clock pin would leave the flop unclocked, which
check_setup reports and sign-off's constrained check fails. The cost is 26
clock sinks a partition and about 50 at the top, under 1% of the sinks.
The spare flops join no scan chain, with scan enable, scan input and data
on the tie net.

The flow writes ``spares.txt`` beside each layout (name, cell, place,
group, and each flop's clock net at placement). The floorplan check
requires every listed flop off the chains with its inputs tied and its
output open, fails on any other unchained scan flop, and judges the count,
area and distance targets, the SerDes band's buffers shown apart. The
scan-shift run applies the same rule to the routed netlists and says what
it saw of the spares. The floorplan check also traces each spare flop's
clock to its root through the tree and requires at least two ungated spare
flops on every lane clock and on core_clk in the partition, and on core_clk
and reg_clk at the top. CI runs the check on the placed partition, where
the spares already stand.

The four-state runs read the synthesized netlists, which hold no spare
cell, so they say nothing about them. Scan shift and sign-off's gate
simulation and equivalence are the runs on the final netlists that see the
spare logic itself. Every run on the final layouts includes the spare cells
as placed and wired cells: timing, slew, capacitance and fanout (a group's
tie net holds 21 to 27 inputs), the clock reports, DRC, LVS and the power
and drop runs.

Pins
~~~~

=========  ======  ==========================================================
level      edge    pins
=========  ======  ==========================================================
top        south   rx_clk, serdes_data, serdes_lock, serdes_relock
top        north   core_clk (centre), egress_*
top        west    reg_clk, reg_rst_n, cfg_*, core_rst_n, rx_rst_n, scan ports
partition  south   rx_clk, serdes_data, serdes_lock, serdes_relock
partition  north   core_clk, core_reset, rx_rst_n, lane_*, csr_*, scan ports
=========  ======  ==========================================================

The SerDes pins of lane L lie under the lane's own column, on the die edge,
each on the M3 track nearest its partition pin. With two partitions
mirrored, the lanes run 0 to 5, 11 to 6, 17 to 12 and 18 to 23 from west
to east. The partition's pins are on M5 only. The egress pins of slots 0
to 3 spread over M7 between the centres of clusters 1 and 2, those of
slots 4 to 7 between clusters 2 and 3, with a free track between pins.

Clock plan
----------

core_clk
~~~~~~~~

core_clk enters at the centre of the north edge through the test mux. A
placed trunk on M6 and M7 reaches the three SRAM clusters, the top's
registers and the four partition pins.

====================================================  =============
point                                                 insertion
====================================================  =============
die pin to every partition pin (inner two padded)     about 170 ps
partition pin to its flops (timing model)             about 200 ps
top registers and SRAM clock pins                     about 370 ps
====================================================  =============

The flops of both levels land at about 370 ps, 225 ps inside the 595 ps cap.
Skew is planned at 60 ps against the 100 ps cap. The SRAMs' clock gates hang on a branch of
their own from the core clock mux, one buffer at each cluster of gates,
with delay buffers ahead of it until the SRAM clock pins lead the top's
registers by about 25 ps at SS. Every SRAM input comes from a flop beside
it and the SRAM view asks 50 ps of hold, so the lead saves most of the
delay cells those inputs took on the register tree. It stays inside the
skew cap, which counts the SRAM clock pins with the partitions' latest
registers. Releases 1.1 to 1.3 led by 40 ps; with the spare cells that
left 105.1 ps of skew, and 25 ps brought it to 75.9 ps at SS in release
2.0 for about 900 more hold cells (runs/base-2.0.rst). The current layout
has 59.4 ps, with the SRAM clock pins about 18 ps ahead of the top's
registers (runs/aligner-hold-limit.rst).
The flag, pointer and read-enable flops of the alignment decision loop hang
from one local branch at cluster 2 and its extensions to clusters 1 and 3,
balanced to about 20 ps among themselves (see "Timing budgets").

rx_clk
~~~~~~

Each rx_clk tree is local to its lane column and rooted at its south pin,
with one ICG level. We plan 120 to 170 ps insertion and 60 ps skew, against
caps of 350 and 80 ps.

- Hold at the input registers. Data reaches the D pin at about
  120 + 40 = 160 ps (minimum input delay and port buffer). With 5% OCV on the
  clock, 10 ps of hold and 8 ps of uncertainty, the clock must arrive before
  about 135 ps at SS. The input registers therefore sit at the pins on the
  ungated branch.
- Lock outputs. The lock and relock registers must see the clock before
  about 220 ps to leave time for the 805 ps output delay (see "Timing
  budgets"). They sit at the pins on the ungated branch too.
- The ungated branch (input registers, gearbox, lock outputs and
  synchronizers) is balanced within 80 ps of the gated leaves. Where hold
  still fails, one delay cell per serdes_data bit is budgeted (192 a
  partition).

Timing budgets
--------------

All budgets are at SS with 5% OCV. Setup uncertainty is 3% of the period
(25 ps for core_clk, 37 ps for rx_clk).

========================  ===========================================================================
path                      budget
========================  ===========================================================================
SerDes capture            1,241 - 37 - 805 + rx insertion - setup, about 500 ps at 120 ps insertion.
                          Hold needs 120 + path > 1.05 x insertion + hold + 8 ps.
lock, relock out          rx insertion + clock to output + wire under 1,241 - 37 - 805 = 399 ps
egress out                833 - 25 - 375 = 433 ps from the clock edge at the egress registers
alignment decision        about 775 ps of 808 (below)
SRAM inputs               registered beside the SRAM, padded for the 50 ps hold at FF
                          (about 2,000 delay cells at the top)
SRAM read to egress       218 ps (+10% derate, typical view only) + slot mux + about 40 um of wire,
                          within 808 ps less the egress register's setup
Gray pointer bus          600 ps from source to the first synchronizer stage, 250 ps spread
crossings                 every set_max_delay 600 ps at most
========================  ===========================================================================

Port budgets count from the mean clock arrival at the port registers, and
the serdes budgets from rx_clk at the pin. Sign-off holds the registers on
port paths within about 30 ps of their mean at every corner, so the egress
registers are balanced as one group, and each lane's input and lock
registers as another.

Alignment decision
~~~~~~~~~~~~~~~~~~

The decision runs from the registered head flags of all 24 lanes, 95 um to
cluster 2, through a 24-input AND tree, and 95 um back to about 150 loads
(the pointer updates, the 2:1 lookahead select and the 12 read enables and
addresses). That is about 745 ps of logic and wire. The first plan compared
it with 808 ps (833 less 25 ps of uncertainty) and left out the clock.

====================================================  =========  =========
term                                                  tree only  held
====================================================  =========  =========
logic and wire                                        745        745
skew between launch and capture flops                 60         20
5% OCV on the unshared insertion, both sides          30         10
total against 808 ps                                  835        775
====================================================  =========  =========

With the loop's flops on the ordinary tree, about 300 ps of insertion on
each side is unshared, and the path misses by 27 ps. We therefore hold the
flag, pointer and read-enable flops of the loop to about 20 ps of mutual
skew on one branch, which also cuts the unshared insertion to about 100 ps a
side. The total is then about 775 ps, 33 ps inside the period. Before clock
tree synthesis the loop is timed with 30 ps of extra setup uncertainty (the
20 ps of skew and the 10 ps of OCV), so that its logic and wire close with
the clock terms already counted. Placed and routed timing of the decision
path confirms it. The loop has no multicycle path.

Power
-----

- Both levels have M1 and M2 rails. The partition has M3 and M5 straps, with
  its power pins on M5.
- The top has an M8 and M9 mesh fed from the chip's bump array. We take the
  bumps as VDD and VSS each on a 40 um grid, offset by half a pitch, about 24
  bumps of each rail over the core. The pads are the chip's and are not
  drawn, because M9 is at most 2 um wide: each bump column has five 1.6 um
  M9 straps of its net at a 4 um pitch under its 16 um pad. The mesh reaches
  the SRAMs' M4 pins through M5 straps and the partitions' M5 pins through
  M6 and M7 via stacks.
- Every via stack lands a pad as tall as the M8 strap on M6, whose height is
  limited to 0.64 um, so the M8 straps are 0.576 um wide at a 2.5 um pitch.
  They leave about four fifths of the M6 tracks free for signals.
- We estimate 80 to 120 mW at TT, about 2.1 to 3.1 W/mm2 over the 0.039 mm2
  core. The SRAMs' own view gives 4 to 6.5 mW each, because it charges
  1.345 pJ a clock edge, and each SRAM is counted at no less than 3 mW.
  Both SRAM clock pins are gated by their enables to save that energy.
- The static IR limit is 2.5% per rail. The drops of the two levels add, so
  it is split as 0.5% inside a partition, which is fed over its whole M5
  straps, and 2.0% at the top. Static IR is run on the first floorplan's
  grid, with the SRAM load, before the grid is frozen.

Test
----

- Full scan with SDFH flops. The flops are swapped after the floorplan and
  the chains are stitched by location after global placement.
- Chains are at most 500 flops, ordered by clock tree, with a lockup latch
  where a chain passes from one tree to another. No chain ends on the first
  stage of a synchronizer.
- Each partition has 12 chains (about 420 flops each) and the top has 12,
  which gives the 60 scan ports of the Interface note. Partition chains come
  out on the north edge and reach the top's scan ports.
- Clock gates are ICGs with their test enable tied to scan_en.
- SDFH flops have only an inverted output, so each chain inverts its data an
  odd or even number of times. The integration netlist states which.

Protocol models
---------------

We check the alignment rules with two small Murphi models in murphi/, run by
``make model`` outside CI. murphi/lanes.m follows the messages: two striped
lanes with framing removal, skew, lock loss and relock, and lanes that lock a
meta-frame apart. murphi/aligner.m follows the aligner cycle by cycle: FIFO
pointers and flags, the staging register and shared write port, the one-word
lookahead, the three-phase row schedule, flushes and the phase-delayed free
check. Both check that every row holds words of one stripe in stream order,
that alignment is only declared on sync words of one meta-frame, and that
after the last lane event the lanes align within one or two meta-frames. The
pipeline model also checks that no write lands on a slot with a read pending.

=================  ============================  ===========  ===========
model              size                          states       run time
=================  ============================  ===========  ===========
lanes.m            MF 7, FIFO 2, skew 2          21,438       under 1 s
aligner.m          FIFO 4, 6 words, skew 2       22,734,798   about 190 s
=================  ============================  ===========  ===========

Findings
~~~~~~~~

- A sync word passed on just before a lane loses lock can reach the FIFO after
  lane_up falls, and hunting holds it. When the lanes relock it is taken as
  the head of a later meta-frame and the lanes align across meta-frames. A
  lane whose lane_up is low is therefore held flushed while hunting.
- Flushing a lane only when it fills behind a held sync word works only
  while a meta-frame, less the words in the skew window, carries more words
  than the FIFO holds. The meta-frame table allows fewer, so a held sync word
  is also flushed at the hold limit.
- The full check against the undelayed read pointer lets a phase 2 write land
  on a slot before its read. With the delayed pointer the early lane needs one
  more slot, which the 32-word budget includes.
- After a flush the delayed pointer still holds the old value for up to two
  cycles, so a lane can look full with no sync word held. While hunting, a
  write into a full FIFO flushes the lane and drops the word.

Modelling choices
~~~~~~~~~~~~~~~~~

- lane_up and the lane's words may reach the aligner in either order, and only
  the first word after a change may overtake it.
- The aligner acts before the next lane event, since it decides every cycle.
- SRAM addresses are registered beside the macro, so phase p is read p + 1
  edges after the decision, and a write lands one edge after it is loaded.
- Rows start at least three cycles apart, and a sync row can be dropped in
  any cycle. Lanes send at most one word in three cycles on average, never
  two in consecutive cycles.

Not covered
~~~~~~~~~~~

Enable changes, bit errors in sync words, skip words that differ between
lanes, more than two lanes, reset, and the egress mask are left out. The hold
limit is left out too: the model bounds how often a lane's words arrive but
not how seldom, while the limit rests on the fixed block rate, so the
testbench covers it (few words a meta-frame, a stopped lane clock, lanes that
lock a meta-frame apart). The
pipeline model has no Rumur liveness check, because it ran past five minutes.
Its progress check is the bounded wait after the last lane event.

Design decisions
----------------

These are the points that the requirements and the first plan left open,
and what we decided.

- **serdes_data bit order.** Bit 31 of a lane's word is the first bit in
  time when CONTROL.BIT_ORDER is 0 (the reset value), and bit 0 when it
  is 1. The order of the SerDes is not known yet, so the register allows
  either without a layout change.
- **All lanes share one rate.** The lanes of a link come from one
  transmitter clock. Lanes at different rates are outside the
  specification and end in FIFO overflow.
- **Block lock loss.** The 16th invalid header of a window loses block lock
  at once, without waiting for the end of the window. Windows of 64 blocks
  run back to back from the block after lock is gained. The invalid header
  that loses lock still counts in BLOCK_ERRORS.
- **Blocks seen by the meta-frame checker.** The checker sees every block
  from the one that gives block lock up to the one before the block that
  loses it. A sync word on the locking block can therefore start
  verifying.
- **Scrambler state word on a mismatch.** The field is loaded even when it
  mismatches, as the framing rules say. A single corrupted field therefore
  counts two SCRAM_ERRORS events (that word, and the next one, which no
  longer matches the loaded state) and a CRC error, and two corrupted fields
  in a row lose lock.
- **Egress phase rule.** A row starts at most once in three cycles and
  always completes, unless a core reset cuts it. The first valid cycle after
  egress_aligned rises is phase 0, so the phase follows from counting valid
  cycles. Sync rows are dropped in any cycle. The latency from the lanes to
  the egress is not specified and a testbench must not depend on it.
- **Alignment events.** A lane that loses meta-frame lock, or an enable
  change, starts hunting without counting in ALIGN_ERRORS. A word written
  into a full FIFO while aligned is lost with the rest of that FIFO, which
  the hunt flushes.
- **Counter clear and event.** A clear and an event in the same core cycle
  leave the counter at 1. A read in the cycle of an event returns the value
  before it.
- **MF_LENGTH writes.** A write whose 32-bit data lies outside 128 to 8192
  leaves the register unchanged. Each lane takes a new value within 3
  rx_clk cycles and 600 ps of the partition's write and uses it from its
  next position 0 (see "Latencies").
  A core reset returns MF_LENGTH to 2048 and LANE_ENABLE to 0x3F, so lanes
  that ran at another length lose lock by the normal rules, and disabled
  lanes leave rx reset.
- **Register port during resets.** A request that arrives while the core is
  in reset waits and is served once after the reset ends. A core reset
  clears done at most 2.3 ns after core_rst_n falls (see "Resets"), and the
  reg_clk side sees done only at a reg_clk edge while it is high. If it
  catches done, it raises cfg_ack two reg_clk cycles later, by the third
  reg_clk edge after core_rst_n falls (12.9 ns), and a write so
  acknowledged is undone by the reset. If it misses done, the request is
  served again after the reset. The reset has already returned every
  register to its reset value, so the repeated access gives the same
  result as an access made after the reset. The core serves a request after
  the reset at the fourth core_clk edge after core_rst_n rises at the
  earliest and raises done at the fifth, more than 3.3 ns after the rise,
  so cfg_ack rises more than 13.3 ns after it, at the third reg_clk edge
  or later.
- **Writes that meet a core reset.** The port samples cfg_req within one
  reg_clk cycle of its rise and raises its request one cycle later. The
  core then writes a top register 2.5 to 3.9 ns later and raises done with
  it, or writes a partition register 4.2 to 5.6 ns later and raises done
  1.7 ns after that. The reset clears done 0.8 to 2.3 ns after core_rst_n
  falls. The reg_clk side catches done for certain if it was high for a
  reg_clk cycle and 600 ps before the clear, and a write whose done would
  rise at or after the clear is served only after the reset. For a
  partition write, the slower case, the first holds when cfg_req rises
  more than 22.1 ns (4.5 reg_clk cycles) before core_rst_n falls, and the
  reset undoes the write. For a top write, the faster case, the second
  holds when cfg_req rises less than 5.2 ns before it, or later, and the
  register keeps the written value. Between the two, either outcome can
  occur. A register reset drops a request that the core has not yet seen.
  The top holds back partition requests while core_reset is high.
- **Event counters across a lane reset.** The core-side copy of each event
  toggle follows without counting during a lane's rx reset, while it is
  disabled and during core reset (see "Event counters across a lane
  reset").
- **Register reads of status.** STATUS and LANES_UP are read through
  synchronizers and lag the lane by up to four core cycles.

Lane-loss registers
-------------------

LANES_LOST (0x007) and ALIGN_LOST (ALIGN_STATUS bit 1) are part of the top
registers, as the Interface note gives them ("Lane-loss record"). They were
specified for release 1.2 after release 1.1's sign-off, and releases 1.2
and 1.3 made them as an ECO on release 1.1's signed top
(runs/eco-lanes-lost.rst, runs/eco-held-route.rst). Release 2.0 builds them
from the RTL. No port of the top or of a partition changes, and the
partitions' RTL is untouched. The ECO's patches, flow and sign-off
configuration left the build with release 2.0; release 1.3 is rebuilt from
its own commit (5bef90d).

Logic
~~~~~

- 25 flops in the top register block: 24 for LANES_LOST and one for
  ALIGN_LOST, all on the ungated core_clk tree with the synchronous core
  reset.
- The set terms read the inputs of the registers they watch: lane L is lost
  when the LANES_UP flop holds 1, its input from the partition (lane_up) is
  0 and the partition's lane_enable is 1. ALIGN_LOST is set when
  egress_aligned is 1 and its next value is 0. The record is therefore set
  at the same edge as the fall it records, with no extra delay flop.
- The next value of egress_aligned is the OR of the aligner's aligned flop,
  the start of a row (the armed flop ANDed with the three cluster flags)
  and the egress's started flags. Every term is a flop output one gate
  level from the OR. The set term therefore adds one gate load to each of
  those flops, the three cluster flags of the decision loop among them,
  and none to a combinational net of the loop.
- The clear is the top register write decode at 0x007 (or 0x001, bit 1),
  ANDed with the write data. The clear acts first and the set after.
- The read mux gains address 0x007 and bit 1 of 0x001, so bits 23:0 of the
  register port's core read data (24 flops) change function. No other
  register does.

Timing
~~~~~~

The new paths lie beside existing ones. lane_up and lane_enable leave the
partitions from registers and already end at the LANES_UP and LANES_ENABLED
flops of the top, within the 300 ps that the top keeps of each cycle. The set
term adds two gate levels to that path. The ALIGN_LOST set term starts at
the aligner's and the egress's flops and adds a gate load to each of them,
among them the three cluster flags of the decision loop (33 ps of margin in
the budget above, +41 ps of setup slack at SS in release 1.1). The record's
read path to the core read data is the path of LANES_UP, and the clear comes
from the register port's decode, like the counters' clears. The loop's
slack must not fall more than 10 ps below release 1.1's.

History
~~~~~~~

In releases 1.2 and 1.3 the 25 new flops and their cones were copied from
the patched RTL's synthesis into the routed top, every standing cell was
locked, and the patch was routed incrementally (release 1.2) or on held
wiring (release 1.3). Each new cell had to land in a gap of a dense row,
so the router moved neighbours: release 1.3 rerouted 1,525 nets against
the 800 that the ECO plan set, and its patch wires took the core_clk skew
from 97.5 to 98.1 ps at SS. Release 2.0 places the logic with the rest of
the top and carries spare cells, so that the next change can be made on
metal alone ("Spare cells").

Verification notes
------------------

The Python model in model/ implements the lane framing and a word-level
deskew and aligner from this specification. tests/cases/ holds the lane
vectors that it writes, with the transmitter's own choices (scrambler seed,
disparity rule, payload pattern) defined in its README. The model does not
time the elastic buffer, the SRAM phases or the FIFO depth budget. Those are
covered by the cycle-level pipeline model and the testbench runs named in
the Design review note.

Testbench plan
~~~~~~~~~~~~~~

The top-level testbench (``tb/ilkn_rx_tb.sv``) drives and checks the block
at its ports only. Twenty-four lane transmitters run from one link clock
offset and send the framing of "Lane framing", with payload words that carry
their lane, meta-frame and index, so that the egress scoreboard checks every
word of every row. A register driver follows the four-phase handshake, and
monitors check the handshake, serdes_relock pulses, lock timing and the
outputs in test mode. Every run ends with ``BENCH PASS`` or ``BENCH FAIL``.

The sign-off runs are the twelve listed in ``design.json``, each under 40 s
in Verilator from a zero start state. Runs that take minutes, or that need
another start state, have their own targets:

==============================  ===========================================================
target                          runs
==============================  ===========================================================
``make bench``                  the twelve sign-off runs
``make bench-long``             review at MF_LENGTH 8192 and saturation (runs/bench-long.rst)
``make bench-random-start``     resets and reset_sweep with every flop of the block drawn at
                                random, seeds 1 to 4, in the simulator of tools/README.rst
==============================  ===========================================================

Both extra targets fail on a run that exits non-zero, prints ``BENCH FAIL``
or prints no verdict.

Resets
^^^^^^

The cases come from the Interface note ("Resets") and the Design review
(R2, R5). The runs hold rx_rst_n for 20 ns and reg_rst_n for 80 ns, their
minimum lengths, and core_rst_n for 14 ns, which is shorter than its 80 ns
minimum and longer than its 12.6 ns need. "Minimum lengths" below means
these. "First cycle" means that cfg_req rises at the same instant as the
reset pin.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - case
     - run
     - checks
   * - reg_rst_n alone, in traffic
     - resets
     - egress stays aligned; a read of SCRATCH in the first cycle after the
       reset returns the value written before it
   * - rx_rst_n alone, 20 ns, in traffic
     - resets
     - serdes_lock low at the end of the reset; egress realigns with every
       word checked; no serdes_relock pulse and LOCK_LOSSES stays 0; a read
       of SCRATCH in the first cycle after the reset
   * - core_rst_n alone, 14 ns, in traffic
     - resets
     - egress outputs 0 at the end of the reset; a read of MF_LENGTH in the
       first cycle after it returns 2048; the writes of MF_LENGTH that follow
       reach the lanes before their next sync word, so serdes_lock never
       falls; SCRATCH and ALIGN_ERRORS read 0
   * - all three together at their minimum lengths, in traffic
     - resets
     - bring-up and alignment; SCRATCH and ALIGN_COUNT at reset values; no
       serdes_relock pulse
   * - all three together at their minimum lengths, at power-up
     - reset_sweep
     - a read of ID in the first cycle after reg_rst_n, then MF_LENGTH,
       ALIGN_COUNT and SCRATCH at reset values
   * - random start state
     - bench-random-start
     - every check of resets and reset_sweep; egress_data and cfg_rdata
       before the first clock edge show that the start is random and known
   * - reg_rst_n in each reg_clk cycle of a write
     - reset_sweep
     - SCRATCH holds the old or the new value; an acknowledged write is never
       lost, and once a reset lets the write through, every later one does
   * - reg_rst_n in each reg_clk cycle of a read
     - reset_sweep
     - cfg_ack and cfg_rdata low during the reset; a read in the first cycle
       after it is served
   * - core_rst_n in each core_clk cycle of a write
     - reset_sweep
     - the write is acknowledged, and SCRATCH holds the written value or 0
   * - core_rst_n in each core_clk cycle of a read
     - reset_sweep
     - the read of ID is acknowledged with the ID value
   * - end of rx_rst_n in each rx_clk cycle of an MF_LENGTH write
     - reset_sweep
     - group 0's lanes lock at the written length wherever the reset ends
   * - rx_rst_n in each of eight consecutive rx_clk cycles of lane 0, each
       from steady traffic at the same place in the meta-frame
     - reset_sweep
     - egress realigns after every pulse with every word checked; no
       serdes_relock pulse; LOCK_LOSSES stays 0
   * - core_rst_n in six steps of 1 1/3 core_clk cycles against lane 0's
       blocks, each from steady traffic
     - reset_sweep
     - egress realigns with every word checked; ALIGN_COUNT follows

The register crossing is swept in both directions and against both of its
resets. Lane words are swept against rx_rst_n and core_rst_n, and the
meta-frame length against the end of rx_rst_n. The event toggles and the
status synchronizers are not swept cycle by cycle. The errors run checks
that odd event counts survive an rx reset and a disable of every lane.

The random start finds faults that a zero start hides. A copy of the RTL
whose SCRATCH has no reset passes reset_sweep from zero and fails it from
every random seed, and the partition's mutant 8 (runs/bench-mutant-survivors.rst)
fails resets from seed 3. The block's own assertions are left out of these
runs, because they arm on an initial value that a random start overrides.

Counters against events
^^^^^^^^^^^^^^^^^^^^^^^

The Interface note ("Where requests meet") states that a read in the cycle
of an event returns the value before it, and that a clear in that cycle
leaves the counter at 1. We check both on every counter kind in test mode,
where one clock drives the lanes, the core and the register port, so that
an access lands in the same cycle against an event from one trial to the
next. Each trial clears the counter, plans one event and raises one access
at a chosen offset from it. Reads at rising offsets find the first one that
returns 0, which is the event's own cycle. Clears one cycle after the event,
in its cycle and one cycle before it must then read 0, 1 and 1.

=============  ===========  ====================================================
counter        run          event
=============  ===========  ====================================================
BLOCK_ERRORS   test_mode    bad header on a data block, lanes 0, 7, 14 and 21
SYNC_ERRORS    registers    one bad sync word, lane 2
SCRAM_ERRORS   registers    one scrambler state jump, lane 9
CRC_ERRORS     registers    one wrong diagnostic CRC, lane 16
LOCK_LOSSES    registers    the fourth bad sync word in a row, lane 23
ALIGN_ERRORS   registers    one extra payload word on lane 20 in one meta-frame
ALIGN_COUNT    registers    the realignment after that error
=============  ===========  ====================================================

In test mode a lane delivers a block in 32 of 67 cycles while a row takes
three, so the registers run sends a skip word at every odd position to keep
the lanes aligned. The place of the two alignment events is measured once
at egress_aligned and repeats in every meta-frame. Saturation at 0xFFFF is
run on BLOCK_ERRORS of group 0 only, in ``make bench-long``, because the
count takes about 850 us of line time.

Held sync words and test mode
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The egress scoreboard checks that every row holds words of one meta-frame.
The first three cases below hold a sync word at a lane's head for longer
than the skew allows ("Hold limit") and must align within two meta-frames
of the last lane coming up, with ALIGN_ERRORS at 0. The fourth shifts in
test mode while the lanes run. Each also runs alone outside sign-off
(``+test=NAME``).

=====================  =========  ===============================================================
case                   run        stimulus
=====================  =========  ===============================================================
lock_order             review     payload at positions 3 to 21, lanes 12 to 23 24 blocks late, half
                                  the lanes end training a meta-frame after the others
enable_held_sync       review     payload at positions 3 to 6, lanes 12 to 23 28 x 67 - 1 bits late,
                                  LANE_ENABLE of group 0 written 0x3E and then 0x3F
clock_stop_held_sync   overflow   the earliest lane loses meta-frame lock on four bad sync words,
                                  and the latest lane's rx_clk stops for three meta-frames once it
                                  holds the next sync word
shift_in_traffic       test_mode  test_mode and scan_en rise for 100 scan_clk cycles while the lanes
                                  run aligned; no check may fire, and the lanes align after the resets
=====================  =========  ===============================================================
