module clock_gate_corners (
  input  core_clk,
  input  rst_n,
  input  ctl_clk_en,
  input  test_en,
  input  data_in,
  output data_out
);

  wire clock_root;
  wire core_leaf;
  wire gate_feed_0;
  wire gate_feed_1;
  wire gate_clock;
  wire ctl_clk;
  wire core_q;
  wire ctl_q;

  // CLOCK TREE
  sg13g2_buf_8 u_clock_root (.A(core_clk), .X(clock_root));
  sg13g2_buf_8 u_core_leaf (.A(clock_root), .X(core_leaf));
  sg13g2_buf_8 u_gate_feed_0 (.A(clock_root), .X(gate_feed_0));
  sg13g2_buf_8 u_gate_feed_1 (.A(gate_feed_0), .X(gate_feed_1));
  sg13g2_buf_8 u_gate_feed_2 (.A(gate_feed_1), .X(gate_clock));
  sg13g2_slgcp_1 u_ctl_gate (.CLK(gate_clock), .GATE(ctl_clk_en), .SCE(test_en), .GCLK(ctl_clk));

  // CORE TO CTL AND BACK
  sg13g2_dfrbp_1 u_core_launch (.CLK(core_leaf), .D(data_in), .RESET_B(rst_n), .Q(core_q), .Q_N());
  sg13g2_dfrbp_1 u_ctl_register (.CLK(ctl_clk), .D(core_q), .RESET_B(rst_n), .Q(ctl_q), .Q_N());
  sg13g2_dfrbp_1 u_core_capture (.CLK(core_leaf), .D(ctl_q), .RESET_B(rst_n), .Q(data_out), .Q_N());

endmodule
