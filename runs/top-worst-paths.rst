Worst setup paths of the top at 2.5:1
=====================================

The top of commit cde262c (sign-off run top 8) was timed at SS in its
functional mode on its final database, with the wires extracted by the
flow's rules and the partition timing views it was built with (``make
worst-paths``). The flow's extraction reads the core_clk paths about 9 ps
worse than sign-off, whose worst setup at SS is +41.4 ps. Shift mode is
taken from sign-off (+595.9 ps at SS, the scan ports' 4.5 ns budgets).

======  ==============================================  ==============================  =======  ==============================================
clock   start                                           end                             slack    limit
======  ==============================================  ==============================  =======  ==============================================
core    pair 4 lane a write_pointer[2]                  pair 4 lane a ctrl_flags[23]    +32.5    logic depth (11 cells from a pointer with a
                                                                                                 fanout of 21) and a capture clock 26 ps early
core    pair 2 lane a write_pointer[3]                  pair 2 lane a sync_flags[31]    +37.4    the same decode of the write slot, 10 cells
core    pair 7 lane a write_pointer[2]                  pair 7 lane a head_is_sync      +38.6    the same, into the head lookahead
rx 16   u_group_2 rx_clk[4] (model)                     serdes_relock[16]               +43.7    port budget: 805 ps outside, 305 ps model
                                                                                                 clock to output, 42 ps band buffer
rx 10   u_group_1 rx_clk[4] (model)                     serdes_relock[10]               +43.9    the same for lane 4 of the next partition
rx 4    u_group_0 rx_clk[4] (model)                     serdes_relock[4]                +44.0    the same
reg     u_register_port.cfg_rdata[16]                   cfg_rdata[16]                   +2023.8  port budget (2.5 ns outside)
reg     u_register_port.cfg_rdata[5]                    cfg_rdata[5]                    +2029.6  the same
reg     u_register_port.cfg_rdata[2]                    cfg_rdata[2]                    +2032.0  the same
======  ==============================================  ==============================  =======  ==============================================

The two worst paths of every rx clock are its lane's lock and relock
outputs through the partition's model, from +43.7 to +81.3 ps, and the
third is the rx_rst_n bound into the partition. Lane 4 of each partition
(rx_clk 4, 10, 16 and 22) is the latest by about 6 to 10 ps, as its
clock arrives last inside the partition (181.7 ps at SS in sign-off run
group 10). The crossings from core_clk into reg_clk are bounded at 600 ps
and have at least +378.7 ps.

The core_clk paths all run from a lane's write pointer through the decode
of the write slot to the deskew flags or the head lookahead, with the
pointer's clock arriving up to 60 ps after the flag register's (389.7
against 329.2 ps on the worst). The alignment decision, from the cluster
flags to the read pointers, meets by 88.0 ps in the same timing
(``reports/6_final_decision.rpt``).
