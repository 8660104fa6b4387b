Bench: counter clears against events, and the reset cases
=========================================================

The Interface note ("Where requests meet") states that a counter cleared in
the cycle of an event reads 1 afterwards, and that a read in that cycle
returns the value before the event. The test_mode run checked this on
BLOCK_ERRORS only. The registers run now checks it on the other six counter
kinds, and resets and reset_sweep cover the reset cases of the Interface
note ("Resets"). The cases and their runs are listed in the testbench plan
(plan, "Verification notes").

Counter kinds
-------------

The registers run ends in test mode, where one clock drives the lanes, the
core and the register port, so that an access meets an event in the same
cycle from one trial to the next. Reads at rising offsets find the event's
own cycle, and clears then go into that cycle and one cycle to either side.
The RTL agrees with the Interface note on every kind::

  269966.900 ns registers: ALIGN_ERRORS meets the access raised at offset 7 from the change of egress_aligned
  484816.900 ns registers: ALIGN_COUNT meets the access raised at offset 7 from the change of egress_aligned
  527091.900 ns registers: SYNC_ERRORS of lane 2 meets the access raised at offset -1 from the event's serdes word
  569981.900 ns registers: SCRAM_ERRORS of lane 9 meets the access raised at offset -1 from the event's serdes word
  605411.900 ns registers: CRC_ERRORS of lane 16 meets the access raised at offset -5 from the event's serdes word
  776531.900 ns registers: LOCK_LOSSES of lane 23 meets the access raised at offset -1 from the event's serdes word

An offset is counted in scan_clk cycles from the access to the serdes word
that carries the event, or to the change of egress_aligned for the two
alignment counters, and is negative when the access comes after it.

Two things had to be arranged. In test mode a lane delivers a block in 32
of 67 cycles while a row takes three, so without help the deskew FIFOs
fill and the aligner never holds. The transmitters therefore send a skip
word at every odd position in this part of the run. Second, two bad sync
words or scrambler state words in consecutive meta-frames count towards a
loss of lock, so a clean meta-frame is left between two trials.

Reset cases
-----------

- reset_sweep: reg_rst_n in each reg_clk cycle of a read; core_rst_n in
  each core_clk cycle of a write and of a read (the run stepped reg_clk
  cycles before); the end of rx_rst_n in each rx_clk cycle of an MF_LENGTH
  write, after which group 0's lanes must lock at the written length. Only
  group 0's transmitters run in that part; the others are held and then
  pass over the words they missed, so that the drawn skew is kept.
- reset_sweep: the eight rx_rst_n pulses now each start from steady traffic
  at the same place in the meta-frame, one rx_clk cycle of lane 0 apart.
  Before, all eight came 150 ns apart, so only the first met words in
  flight. The core_rst_n pulses step by 1 1/3 core_clk cycles, six of them,
  each from steady traffic, where three landed in one cycle before.
- resets: the first access after core_rst_n alone is a read of MF_LENGTH,
  which must return 2048.
- ``make bench-random-start`` runs resets and reset_sweep with every flop of
  the block drawn at random, seeds 1 to 4, in the simulator of
  tools/README.rst. The sign-off runs start from zero in Verilator and
  cannot give that start state. CI runs the target among the project's
  own checks.

No reset case found a fault in the RTL. All eight random-start runs pass.

Results
-------

``make bench THREADS=4``, with the testbench of this record and the RTL as
frozen at 6588959. The build took 2,168 s, against 1,544 s before: the
testbench becomes one large coroutine in Verilator's output, and the
compile of that one file grew with it. Times are each run's wall time as
Verilator reports it. The run before shared the machine with other jobs
(load average about 6 on 15 cores), the run after mostly did not, so small
differences between the two columns mean little. The times before are the
gaps between that run's log files.

===================  ==============  ==============  =========
run                  before (s)      after (s)       result
===================  ==============  ==============  =========
workload_plus100     1.7             2.2             PASS, line_rate_pct 100.000
workload_minus100    2.4             2.3             PASS, line_rate_pct 100.000
resets               1.9             2.0             PASS
reset_sweep          1.4             14.6            PASS
errors               7.9             7.2             PASS
registers            1.4             5.0             PASS
review               1.9             2.5             PASS
bit_order            0.9             1.1             PASS
lock_losses          6.2             9.1             PASS
mf_length            4.6             6.3             PASS
overflow             1.5             1.3             PASS
test_mode            1.0             1.2             PASS
===================  ==============  ==============  =========

The longest run, reset_sweep, takes 14.6 s of the 40 s allowed. Built at
-O0 it took 63 s, so a bench built without optimization would not fit.

``make bench-random-start``: 8 of 8 runs pass (resets and reset_sweep,
seeds 1 to 4), 20 s in all.

Checks seen failing
-------------------

Each new check was run once on a bad input: a scratch copy of the testbench
with one wrong expectation, switched on by a plusarg, or a scratch copy of
the RTL. These runs were made in the simulator of tools/README.rst, which
compiles and runs a bench in seconds.

==========================================  ======================================  ==========================================
check                                       bad input                               seen
==========================================  ======================================  ==========================================
a clear in the event's cycle leaves 1       RTL copy in which the clear wins        registers: 6 of 6 kinds read 0; test_mode: 4
                                            (error counter and top counters)        lanes of BLOCK_ERRORS read 0
the same, in the bench                      expected 0                              6 of 6 kinds fail
a clear in the cycle after reads 0          expected 1                              6 of 6 kinds fail
a clear in the cycle before reads 1         expected 0                              6 of 6 kinds fail
one event reads at most 1                   bound 0                                 6 of 6 kinds fail
reads miss the event from one offset on     expectation inverted                    6 of 6 kinds fail
the event word goes out at the offset       event word one later than planned       7 trials fail
the sweep finds the event within 12         event 60 words later than planned       6 of 6 kinds: "even a read raised 12
cycles                                                                              cycles before the event sees it"
a sweep restarted down to 36 cycles         probe without the extra word            "a read raised 36 cycles after the event
                                                                                    still misses it"
egress_aligned falls and rises in the       no extra word on lane 20                "egress_aligned fell at word -1 and rose
probe                                                                               at word -1"
the lane relocks after a LOCK_LOSSES trial  waits for the wrong lane                "lane 23 not up again within 12
                                                                                    meta-frames"
alignment holds two meta-frames in test     no skip words                           "egress not aligned for two meta-frames
mode                                                                                in a row within 30", 4 times
a read served after reg_rst_n in a read     SCRATCH + 1 expected                    7 of 7 cycles fail
core_rst_n into a write: new value or 0     1 instead of 0                          25 steps fail, run stopped
core_rst_n into a read: ID returned         inverted ID expected                    25 steps fail, run stopped
lanes lock after rx_rst_n ends against an   132 written instead of 128              21 of 21 steps fail, LANES_UP 0x000000
MF_LENGTH write
first read after core_rst_n returns 2048    128 expected                            fails
the start state is random and known         run from X; run from zero               both fail at 0.050 ns
bench-random-start                          RTL copy whose SCRATCH has no reset     8 of 8 runs fail; reset_sweep from zero
                                                                                    passes on the same copy
bench-long                                  LONG_SIM=/bin/true; a run with a        "no verdict", exit 2; "BENCH FAIL",
                                            3 us watchdog                           exit 2
==========================================  ======================================  ==========================================

Not checked here: the rx_rst_n and core_rst_n pulses in traffic reuse the
existing alignment, scoreboard, relock and counter checks, which were not
made to fail again. The event toggles and the status synchronizers are not
swept cycle by cycle against rx_rst_n.
