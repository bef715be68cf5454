// Gate enable case: tap_run clocked on the falling core edge
module bpp (core_clk,
    test_mode,
    scan_en,
    reset_in,
    tap_clk);
 input core_clk;
 input test_mode;
 input scan_en;
 input reset_in;
 output tap_clk;
 wire clk_leaf;
 wire phase0_n;
 wire phase1_n;
 wire half_next;
 wire quarter_next;
 wire tap_run_n;
 wire tap_run;
 wire tap_enable;
 wire tie_high;
 wire clk_leaf_n;
 wire half_clk;
 wire quarter_clk;
 wire tap_gclk;

 // core clock leaf
 BUFx4_ASAP7_75t_L clkbuf_leaf (.A(core_clk),
    .Y(clk_leaf));

 // phase counter
 DFFHQNx1_ASAP7_75t_L \u_clocks.phase[0]$_DFF_P_  (.CLK(clk_leaf),
    .D(phase0_n),
    .QN(phase0_n));
 SDFHx1_ASAP7_75t_L \u_clocks.phase[1]$_DFF_P_  (.CLK(core_clk),
    .D(half_next),
    .SE(scan_en),
    .SI(phase0_n),
    .QN(phase1_n));
 INVx1_ASAP7_75t_L _01_ (.A(phase0_n),
    .Y(half_next));
 NOR2x1_ASAP7_75t_L _02_ (.A(phase0_n),
    .B(phase1_n),
    .Y(quarter_next));

 // tap_run, its asynchronous pins tied off
 TIEHIx1_ASAP7_75t_L tie_01 (.H(tie_high));
 INVx1_ASAP7_75t_L clkinv_01 (.A(clk_leaf),
    .Y(clk_leaf_n));
 DFFASRHQNx1_ASAP7_75t_L \u_clocks.tap_run$_DFF_P_  (.CLK(clk_leaf_n),
    .D(reset_in),
    .RESETN(tie_high),
    .SETN(1'b1),
    .QN(tap_run_n));
 INVx1_ASAP7_75t_L _03_ (.A(tap_run_n),
    .Y(tap_run));
 AND2x2_ASAP7_75t_L _04_ (.A(quarter_next),
    .B(tap_run),
    .Y(tap_enable));

 // divider and tap gates
 ICGx2_ASAP7_75t_L \u_clocks.u_half_gate.u_cell  (.CLK(core_clk),
    .ENA(half_next),
    .SE(test_mode),
    .GCLK(half_clk));
 ICGx2_ASAP7_75t_L \u_clocks.u_quarter_gate.u_cell  (.CLK(core_clk),
    .ENA(quarter_next),
    .SE(test_mode),
    .GCLK(quarter_clk));
 ICGx2_ASAP7_75t_L \u_clocks.u_tap_gate.u_cell  (.CLK(core_clk),
    .ENA(tap_enable),
    .SE(test_mode),
    .GCLK(tap_gclk));
 BUFx4_ASAP7_75t_L clkbuf_tap (.A(tap_gclk),
    .Y(tap_clk));
endmodule
