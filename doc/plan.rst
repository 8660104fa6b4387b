Threadfin-ILKN plan
===================

Threadfin-ILKN is the receive side of a 24-lane Interlaken port. Each lane is
recovered by its SerDes at 32 bits per rx_clk, block-locked, descrambled and
checked per meta-frame, and passed into core_clk through a four-entry elastic
buffer. The top deskews the enabled lanes in SRAM FIFOs, aligns them on the
sync word and sends the stream north as 8 words of 64 bits per valid core
cycle. The ports and registers are in doc/interface.rst.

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
  consecutive bad ones lose lock. A scrambler state word at p = 1 whose type or
  state field differs from the running state is a SCRAM_ERRORS event, and three
  consecutive ones lose lock. Each loss of meta-frame lock is a LOCK_LOSSES
  event and a serdes_relock pulse, and the checker hunts again.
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
frame-locked is a CRC_ERRORS event. The status bits 33:32 of every diagnostic
word received while frame-locked go to DIAG_STATUS.

Deskew and alignment
--------------------

The top keeps a 32-word FIFO per lane, two lanes per SRAM, and the control and
sync flags of every word in flops.

- Hunting starts from reset, on an alignment error, when any enabled lane loses
  meta-frame lock and when the enable mask changes. It starts by flushing every
  enabled lane.
- While hunting, each lane discards words until a sync word is at its head. A
  lane whose FIFO fills behind a held sync word is flushed and hunts for the
  next sync word.
- When every enabled lane is up with a sync word at its head, the lanes are
  aligned and egress_aligned rises. The first decision then drops that sync row.
- Aligned, one decision a cycle either starts a row (every enabled lane holds a
  word), drops a sync row (every enabled lane's head is a sync word) or waits.
- A row in which some enabled lanes' heads are sync words and others are not
  is an alignment error, and so is a word written into a full FIFO. Either
  counts in ALIGN_ERRORS, lowers egress_aligned and starts hunting.
- At least one lane must be enabled for the lanes to align.

Egress
------

A row is one word of every lane and leaves in three consecutive cycles with
egress_valid high: lanes 0 to 7 in phase 0, 8 to 15 in phase 1 and 16 to 23 in
phase 2, lane 8p + j in word slot j. A row that has started always completes.
The first valid cycle after egress_aligned rises is phase 0, so the phase
follows from counting valid cycles. A disabled lane gives a zero word with its
egress_mask and egress_ctrl bits at 0. egress_data, egress_ctrl and egress_mask
are 0 when egress_valid is 0.
