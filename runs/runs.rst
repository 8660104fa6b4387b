Runs
====

One row for each run that reached a stage we judged. Times are at SS with the
functional constraints unless a row says otherwise; hold is the worst over
SS and FF. Setup and hold are in ps, area in um2 of standard cells (SRAMs
apart), overflow in global-route edges, DRC in markers that sign-off judges.

============================  =========  ===============  ==========  =========  ==========  ========  =====  ======  ==============================
run                           commit     stage reached    setup WNS   setup TNS  hold WNS    overflow  DRC    area    note
============================  =========  ===============  ==========  =========  ==========  ========  =====  ======  ==============================
group synthesis               e1f1d95    netlist          +1 (est.)   0          n/a         n/a       n/a    3,659   22,890 cells, 5,908 flops
top synthesis                 e1f1d95    netlist          +1 (est.)   0          n/a         n/a       n/a    3,143   21,190 cells, 5,886 flops
group first placement         e0f918f    detailed place   +97.8       0          -9.4        0         n/a    4,164   58.3% (over 58%), ideal clocks
top first placement           a1876ec    detailed place   +54.9       0          +12.5       n/a       n/a    3,570   development netlist, 54.0%
top first-grid IR             a1876ec    floorplan grid   n/a         n/a        n/a         n/a       n/a    n/a     1.88% VDD, 0.49% VSS (estimate)
top routing at 52/45/40%      e43159c    global route     n/a         n/a        n/a         overflow  n/a    n/a     strip resized to 35%
top flow, real views          e43159c    routed           -388.8      -16,136    n/a         0         n/a    n/a     scan_out timed rx to core; fixed
group sign-off 1              32fd1cb    routed, GDS      n/a         n/a        n/a         0         0      4,313   19 unbuffered ports, rx_clk_4 port skew
group sign-off 2              32fd1cb    routed, GDS      +13.9       0          -26.9       0         0      4,313   shift hold on scan_in[9]
group sign-off 3              cda2f76    routed, GDS      +74.1       0          +4.0        0         0      4,281   gatesim, mutants 24/30, record
group sign-off 4 (recorded)   b6f3b84    routed, GDS      +74.1       0          +4.0        0         0      4,281   mutants 24/30 only
group sign-off 5 (recorded)   f73dab6    routed, GDS      +74.1       0          +4.0        0         0      4,281   SIGNOFF PASS; mutants 26/30, 18/20
top sign-off 1 (recorded)     f73dab6    routed, GDS      +31.9       0          +7.7        0         1,994  3,143   FAIL on one sdc item; DRC on grid open
top final (flow report)       b6f3b84    routed, GDS      +30.0       0          +7.6        0         n/a    n/a     core_clk at SS; strip at 35%
top grid, ir only             0cf72a1    routed, GDS      n/a         n/a        n/a         0         n/a    5,061   1.09% VSS without partition power
top strip 52%/45%, new grid   0cf72a1    global route     n/a         n/a        n/a         failed    n/a    n/a     overflow at the partitions' edge
top sign-off 2                0cf72a1    routed, GDS      +28.5       0          +8.5        0         0      5,061   FAIL: levels, record; 3 tool rows
group sign-off 6              2ca7924    routed, GDS      +74.1       0          +4.0        0         0      4,281   SIGNOFF PASS; deterministic GDS
top IR with partition power   2ca7924    routed, GDS      n/a         n/a        n/a         0         n/a    5,061   1.786% VSS, 104.4 mW
flat timing, both levels      f793a92    routed           +33.7       0          +4.9        n/a       n/a    n/a     0cf72a1 top, 2ca7924 partition
top SerDes band, partial      37b3f34    routed, GDS      +32.7       0          +7.2        0         n/a    5,424   port_buffers and parasitics pass
top sign-off 3                37b3f34    routed, GDS      +32.7       0          +7.2        0         0      5,424   FAIL: ir feed point, record
group sign-off 7 (recorded)   6588959    routed, GDS      +51.5       0          +9.5        0         0      4,298   SIGNOFF PASS; MF_LENGTH fix
flat timing, both levels      6588959    routed           +36.1       0          +8.3        n/a       n/a    n/a     current layouts
top sign-off 4 (recorded)     6588959    routed, GDS      +35.5       0          +8.5        0         0      5,424   SIGNOFF OPEN; one tool row
top constrained, partial      595afc9    routed, GDS      +35.5       0          +8.5        0         n/a    5,402   shift scan outputs timed
flat timing, both levels      595afc9    routed           +36.1       0          +8.8        n/a       n/a    n/a     top rebuilt on merged views
top sign-off 5 (recorded)     81a70bf    routed, GDS      +35.5       0          +8.5        0         0      5,402   SIGNOFF PASS
top 52% strip, upright        trial      global route     n/a         n/a        n/a         1,311     n/a    n/a     first pass; SRAM cuts 1.04-1.07
top 52%, mirrored (a)         trial      global route     -34.8 GRT   -257       +10.3       342       n/a    5,791   detailed: 860 pins no access
top 52%, mirrored, M5 pins    trial      detailed route   -116 GRT    -6,241     -3.7        2,592     173    n/a     router at 52-173 after 18 passes
top reshaped partitions (b)   trial      global route     -109.6 GRT  -30,876    +3.6        6,324     n/a    n/a     2.61:1; SRAM cuts 0.99-1.10
top turned SRAM row (d)       trial      detailed route   -36.5 GRT   -92.5      +9.0        752       5,832  5,641   router: M4 pads at SRAM pins
top SRAMs lowered (d)         trial      global route     n/a         n/a        n/a         failed    n/a    n/a     GRT-0232 after repair
top egress pins spread        trial      detailed route   -32.3 GRT   -119.8     +10.6       106       19     n/a     router: V6 at pins, partition gap
group hold at cause           cc0ea6d    routed, GDS      +48.2       0          +8.4        0         0      n/a     265 hold cells (was 755)
top final floorplan, flow     8b2b8d7    routed, GDS      +22.6       0          +9.3        514       0      5,764   46,790 um2; 54.0% after routing
flat timing, both levels      8b2b8d7    routed           +22.9       0          +5.5        n/a       n/a    n/a     FF shift hold in partitions
group sign-off 8, first       8b2b8d7    routed, GDS      +93.8       0          +6.7        0         0      4,269   FAIL: record only (figures moved)
group sign-off 8 (recorded)   8b2b8d7    routed, GDS      +93.8       0          +6.7        0         0      4,269   SIGNOFF PASS; lock compared
top sign-off 6, first         8b2b8d7    routed, GDS      +24.4       0          +8.8        0         fail   5,679   LVS, DRC: mirrored blocks misplaced in GDS
top sign-off 6 (recorded)     9bb08cf    routed, GDS      +24.4       0          +8.8        0         0      5,679   SIGNOFF PASS; die 46,791 um2
group sign-off 9, release     313766c    routed, GDS      +93.8       0          +6.7        0         0      4,269   SIGNOFF PASS; record 16/16; --release PASS
top sign-off 7, release       313766c    routed, GDS      +24.4       0          +8.8        0         0      5,679   SIGNOFF PASS; record 16/16
top, no crosstalk buffering   54451be    routed, GDS      +90.9       0          +11.3       341       0      4,250   flow; 28,803 cells, 45.0% routed
top ECO stage, 15 ps hold     a1f0053    routed, GDS      +90.9       0          +18.1       n/a       0      n/a     demonstration: 1,140 cells added
top SRAM clock branch         f748ffc    global route     +32.1 GRT   0          +10.1       n/a       n/a    4,229   SRAM-input hold cells 1,200 to 160
top 2.5:1, full words         a631c31    routed, GDS      +76.8       0          +9.5        1,058     0      4,235   trial; SRAM cuts up to 1.05
top 2.5:1, wire model rules   trial      routed, GDS      +68.3       0          +10.4       305       0      4,268   not kept
top half words, low halves    trial      global place     n/a         n/a        n/a         n/a       n/a    n/a     6,722 flops over 12 chains of 500
top half words, turn reads    trial      routed, GDS      +47.5       0          +8.5        414       0      4,319   SRAM cuts up to 1.04; not adopted
top 2.5:1, per-SRAM ties      f1a0d93    routed, GDS      +35.8       0          +12.2       911       0      4,252   channel 14.04 um under SRAM 6
top 2.5:1, SRAMs lowered      f3b9815    routed, GDS      +32.5       0          +10.3       271       0      4,174   flow; floorplan check 8/8
group sign-off 10 (recorded)  f1a0d93    routed, GDS      +80.3       0          +6.9        0         0      4,268   SIGNOFF PASS; 85.536 x 90.72 um
top sign-off 8 (recorded)     943230d    routed, GDS      +41.4       0          +8.3        0         0      4,174   SIGNOFF PASS; 2.504:1, 46,925 um2
group sign-off 11, release    cde262c    routed, GDS      +80.3       0          +6.9        0         0      4,268   SIGNOFF PASS; record 16/16; --release PASS
top sign-off 9, release       cde262c    routed, GDS      +41.4       0          +8.3        0         0      4,174   SIGNOFF PASS; record 16/16; --release PASS
ECO trial, nearest leaves     91ea8f6    routed, GDS      +10.1      0          +7.7        0         n/a    n/a     ECO paths; skew 110.3, clock slew
ECO sign-off trial 1          91ea8f6    routed, GDS      +10.1      0          +7.7        0         0      n/a     FAIL: equiv, rtl, clock slew, frozen
ECO trial, leaves in reach    91ea8f6+   routed, GDS      +23.6      0          +7.1        0         n/a    n/a     uncommitted step to 24d6d35; skew 101.2
ECO sign-off trial 2          91ea8f6+   routed, GDS      +23.6      0          +7.1        0         0      n/a     frozen, equiv, rtl pass; locked bench
ECO sign-off 1 (recorded)     24d6d35    routed, GDS      +15.3      0          +5.5        0         0      4,216   FAIL: gatesim (bench), goals
group sign-off 12, release    27df694    routed, GDS      +80.3      0          +6.9        0         0      4,268   SIGNOFF PASS; --release PASS
top sign-off 10, release      27df694    routed, GDS      +41.4      0          +8.3        0         0      4,174   SIGNOFF PASS; --release PASS
ECO sign-off 2, release       27df694    routed, GDS      +15.3      0          +5.5        0         0      4,216   OPEN: nets rerouted; --release FAIL
ECO held route, all held      trial      global route     n/a         n/a        n/a         793 gc    n/a    n/a     release 1.2 patch; no room left
ECO held, lower nets free     trial      routed, GDS      +40.0      0          +8.2        n/a       n/a    n/a     routed round moved 921 upper nets
ECO held, free nets M2-M5     trial      routed, GDS      +13.2      0          +9.9        n/a       n/a    n/a     standing setup -0.5 ps
ECO held, close paths held    trial      routed, GDS      +11.4      0          +9.1        n/a       n/a    n/a     standing setup +21.1 ps (flow)
ECO held, M2-M5 only          149104f    routed, GDS      -34.7      n/a        +8.3        n/a       n/a    n/a     write-data net 200 um round held wires
ECO held, M6-M7, keep-out     002269d    routed, GDS      +9.9       0          +7.3        n/a       n/a    4,211   release layout before the slew swap
ECO sign-off 3, release       b0e6709    routed, GDS      +32.6      0          +5.6        0         0      4,211   FAIL: record (figures moved); goals open
ECO sign-off 4, release       5bef90d    routed, GDS      +32.6      0          +5.6        0         0      4,211   OPEN: nets rerouted 1,525; --release FAIL
group sign-off 13, release    a25e23b    routed, GDS      +80.3      0          +6.9        0         0      4,268   SIGNOFF PASS; --release PASS
top sign-off 11, release      a25e23b    routed, GDS      +41.4      0          +8.3        0         0      4,174   SIGNOFF PASS; --release PASS
top with spares, lead 40      603413d    routed, GDS      +24.8      0          +10.3       0         n/a    n/a     skew 105.1 ps SS; 1,798 hold cells
top spares, lead 25           trial      routed, GDS      +32.0      0          +12.1       0         n/a    n/a     skew 87.7 ps; 2,688 hold cells
top spares, partitions -12    trial      routed, GDS      +39.2      0          +10.1       0         n/a    n/a     lead 40; skew 86.0 ps; 3,379 cells
top spares, lead 30, -10      trial      routed, GDS      +27.0      0          +10.5       0         n/a    n/a     skew 68.0 ps; 3,912 hold cells
top spares, lead 25, -25      trial      routed, GDS      +18.6      0          n/a         0         n/a    n/a     skew 58.7 ps; 4,693 hold cells
flat timing, both levels      d987b92    routed           +38.0      0          +7.2        n/a       n/a    n/a     lane-column partition, lead 25
group sign-off 14             7bed3ab    routed, GDS      +92.6      0          +6.9        0         0      4,301   FAIL: gatesim registers (test mode)
top sign-off 12               7bed3ab    routed, GDS      +36.5      0          +8.6        0         0      4,411   FAIL: levels, record; skew 75.9 ps
group sign-off 15, release    63a6bba    routed, GDS      +92.6      0          +6.9        0         0      4,301   SIGNOFF PASS; --release PASS
top sign-off 13, release      63a6bba    routed, GDS      +36.5      0          +8.6        0         0      4,411   SIGNOFF PASS; --release PASS
top flow, hold limit          25fac2c    routed, GDS      +40.1      0          +8.9        0         n/a    4,414   flow; skew 59.4 ps SS; 862 setup cells
flat timing, both levels      25fac2c    routed           +41.9      0          +6.4        n/a       n/a    n/a     hold limit top, same partition
top sign-off, timing, logic   25fac2c    routed, GDS      +40.8      0          +8.9        0         n/a    4,414   PARTIAL: 13 passed before the bench
top sign-off, layout, decks   25fac2c    routed, GDS      n/a        n/a        n/a         0         0      4,414   PARTIAL: all passed; IR without partitions
group sign-off 16 (recorded)  cf12458    routed, GDS      +92.6      0          +6.9        0         0      4,301   SIGNOFF PASS; new bench cases
top sign-off 14 (recorded)    cf12458    routed, GDS      +40.8      0          +8.9        0         0      4,414   SIGNOFF PASS; hold limit
group sign-off 17, release    11a41bc    routed, GDS      +92.6      0          +6.9        0         0      4,301   SIGNOFF PASS; --release PASS
top sign-off 15, release      11a41bc    routed, GDS      +40.8      0          +8.9        0         0      4,414   SIGNOFF PASS; --release PASS
group bench checks, CI set    11a41bc    bench, mutants   n/a        n/a        n/a         n/a       n/a    n/a     PARTIAL: 5 passed in 958 s
top bench checks, CI set      11a41bc    bench, mutants   n/a        n/a        n/a         n/a       n/a    n/a     PARTIAL: 5 passed in 1,034 s
============================  =========  ===============  ==========  =========  ==========  ========  =====  ======  ==============================

Records of the runs that decided something are in this folder, with the
summary lines of the sign-off runs (``*-signoff-*.txt``).
