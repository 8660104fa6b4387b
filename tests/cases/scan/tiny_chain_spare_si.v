module tiny_chain(core_clk, scan_en, test_mode, data_in, scan_in, scan_out);
  input core_clk;
  input scan_en;
  input test_mode;
  input data_in;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire q0, q1, q2, q3, q4, q5, q6, lockup_q, spare_g00_tie_net;

  // chain 0, three flops
  SDFHx1_ASAP7_75t_R a0 (.QN(q0), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .CLK(core_clk));
  SDFHx1_ASAP7_75t_R a1 (.QN(q1), .D(q0), .SE(scan_en), .SI(q0), .CLK(core_clk));
  SDFHx1_ASAP7_75t_R a2 (.QN(q2), .D(q1), .SE(scan_en), .SI(q1), .CLK(core_clk));
  AND2x2_ASAP7_75t_R scan_out_gate_0 (.A(q2), .B(test_mode), .Y(scan_out[0]));

  // chain 1, four flops with a lockup latch between the second and third
  SDFHx1_ASAP7_75t_R b0 (.QN(q3), .D(data_in), .SE(scan_en), .SI(scan_in[1]), .CLK(core_clk));
  SDFHx1_ASAP7_75t_R b1 (.QN(q4), .D(q3), .SE(scan_en), .SI(q3), .CLK(core_clk));
  DLLx1_ASAP7_75t_R scan_lockup_1_2 (.Q(lockup_q), .D(q4), .CLK(core_clk));
  SDFHx1_ASAP7_75t_R b2 (.QN(q5), .D(q4), .SE(scan_en), .SI(lockup_q), .CLK(core_clk));
  SDFHx1_ASAP7_75t_R b3 (.QN(q6), .D(q5), .SE(scan_en), .SI(q5), .CLK(core_clk));
  AND2x2_ASAP7_75t_R scan_out_gate_1 (.A(q6), .B(test_mode), .Y(scan_out[1]));

  // spare group 0, tied low and left off the chains
  TIELOx1_ASAP7_75t_R spare_g00_tie (.L(spare_g00_tie_net));
  SDFHx1_ASAP7_75t_R spare_g00_ff0 (.QN(), .D(spare_g00_tie_net), .SE(spare_g00_tie_net), .SI(q1), .CLK(core_clk));
  NAND2x1_ASAP7_75t_R spare_g00_nand0 (.Y(), .A(spare_g00_tie_net), .B(spare_g00_tie_net));
endmodule
