// Clock gating case: 27 of 30 registers behind a functional gate
module gated (core_clk,
    hclk,
    core_rst_n,
    scan_en,
    scan_in,
    test_mode,
    fft_enable,
    acc_enable,
    d,
    q);
 input core_clk;
 input hclk;
 input core_rst_n;
 input scan_en;
 input scan_in;
 input test_mode;
 input fft_enable;
 input acc_enable;
 input [3:0] d;
 output q;
 wire clk_root;
 wire clk_trunk;
 wire clk_trunk_n;
 wire clk_core_leaf;
 wire half_clk;
 wire half_leaf;
 wire fft_gclk;
 wire fft_leaf_a;
 wire fft_leaf_b;
 wire \u_correlator.gclk ;
 wire phase;
 wire phase_next;
 wire sync_q;
 wire reset_q;
 wire [15:0] fft_q;
 wire [10:0] acc_q;
 wire [63:0] ram_q;

 // clock trunk and core leaf
 BUFx12f_ASAP7_75t_L clock_root_buffer (.A(core_clk),
    .Y(clk_root));
 assign clk_trunk = clk_root;
 INVx4_ASAP7_75t_L clkbuf_trunk_a (.A(clk_trunk),
    .Y(clk_trunk_n));
 INVx4_ASAP7_75t_L clkbuf_trunk_b (.A(clk_trunk_n),
    .Y(clk_core_leaf));

 // divider
 SDFHx1_ASAP7_75t_L \u_clocks.phase$_DFF_P_  (.CLK(clk_core_leaf),
    .D(phase_next),
    .SE(scan_en),
    .SI(scan_in),
    .QN(phase));
 INVx1_ASAP7_75t_L _001_ (.A(phase),
    .Y(phase_next));
 ICGx2_ASAP7_75t_L \u_clocks.u_half_gate.u_cell  (.CLK(clk_core_leaf),
    .ENA(phase),
    .SE(test_mode),
    .GCLK(half_clk));
 BUFx4_ASAP7_75t_L clkbuf_half (.A(half_clk),
    .Y(half_leaf));

 // engine gate on core
 ICGx3_ASAP7_75t_L \u_fft.u_clock_gate.u_cell  (.CLK(clk_core_leaf),
    .ENA(fft_enable),
    .SE(test_mode),
    .GCLK(fft_gclk));
 BUFx4_ASAP7_75t_L clkbuf_fft_a (.A(fft_gclk),
    .Y(fft_leaf_a));
 BUFx4_ASAP7_75t_L clkbuf_fft_b (.A(fft_gclk),
    .Y(fft_leaf_b));
 SDFHx1_ASAP7_75t_L \u_fft.delay[0]$_DFF_P_  (.CLK(fft_leaf_a),
    .D(d[0]),
    .SE(scan_en),
    .SI(scan_in),
    .QN(fft_q[0]));
 SDFHx1_ASAP7_75t_L \u_fft.delay[1]$_DFF_P_  (.CLK(fft_leaf_a),
    .D(d[1]),
    .SE(scan_en),
    .SI(scan_in),
    .QN(fft_q[1]));
 SDFHx1_ASAP7_75t_L \u_fft.delay[2]$_DFF_P_  (.CLK(fft_leaf_a),
    .D(d[2]),
    .SE(scan_en),
    .SI(scan_in),
    .QN(fft_q[2]));
 SDFHx1_ASAP7_75t_L \u_fft.delay[3]$_DFF_P_  (.CLK(fft_leaf_a),
    .D(d[3]),
    .SE(scan_en),
    .SI(scan_in),
    .QN(fft_q[3]));
 SDFHx1_ASAP7_75t_L \u_fft.delay[4]$_DFF_P_  (.CLK(fft_leaf_a),
    .D(d[0]),
    .SE(scan_en),
    .SI(scan_in),
    .QN(fft_q[4]));
 SDFHx1_ASAP7_75t_L \u_fft.delay[5]$_DFF_P_  (.CLK(fft_leaf_a),
    .D(d[1]),
    .SE(scan_en),
    .SI(scan_in),
    .QN(fft_q[5]));
 SDFHx1_ASAP7_75t_L \u_fft.delay[6]$_DFF_P_  (.CLK(fft_leaf_a),
    .D(d[2]),
    .SE(scan_en),
    .SI(scan_in),
    .QN(fft_q[6]));
 SDFHx1_ASAP7_75t_L \u_fft.delay[7]$_DFF_P_  (.CLK(fft_leaf_a),
    .D(d[3]),
    .SE(scan_en),
    .SI(scan_in),
    .QN(fft_q[7]));
 SDFHx1_ASAP7_75t_L \u_fft.delay[8]$_DFF_P_  (.CLK(fft_leaf_b),
    .D(d[0]),
    .SE(scan_en),
    .SI(scan_in),
    .QN(fft_q[8]));
 SDFHx1_ASAP7_75t_L \u_fft.delay[9]$_DFF_P_  (.CLK(fft_leaf_b),
    .D(d[1]),
    .SE(scan_en),
    .SI(scan_in),
    .QN(fft_q[9]));
 SDFHx1_ASAP7_75t_L \u_fft.delay[10]$_DFF_P_  (.CLK(fft_leaf_b),
    .D(d[2]),
    .SE(scan_en),
    .SI(scan_in),
    .QN(fft_q[10]));
 SDFHx1_ASAP7_75t_L \u_fft.delay[11]$_DFF_P_  (.CLK(fft_leaf_b),
    .D(d[3]),
    .SE(scan_en),
    .SI(scan_in),
    .QN(fft_q[11]));
 SDFHx1_ASAP7_75t_L \u_fft.delay[12]$_DFF_P_  (.CLK(fft_leaf_b),
    .D(d[0]),
    .SE(scan_en),
    .SI(scan_in),
    .QN(fft_q[12]));
 SDFHx1_ASAP7_75t_L \u_fft.delay[13]$_DFF_P_  (.CLK(fft_leaf_b),
    .D(d[1]),
    .SE(scan_en),
    .SI(scan_in),
    .QN(fft_q[13]));
 SDFHx1_ASAP7_75t_L \u_fft.delay[14]$_DFF_P_  (.CLK(fft_leaf_b),
    .D(d[2]),
    .SE(scan_en),
    .SI(scan_in),
    .QN(fft_q[14]));
 SDFHx1_ASAP7_75t_L \u_fft.delay[15]$_DFF_P_  (.CLK(fft_leaf_b),
    .D(d[3]),
    .SE(scan_en),
    .SI(scan_in),
    .QN(fft_q[15]));

 // correlator gate below the half gate
 ICGx2_ASAP7_75t_L \u_correlator.u_clock_gate.u_cell  (.CLK(half_leaf),
    .ENA(acc_enable),
    .SE(test_mode),
    .GCLK(\u_correlator.gclk ));
 SDFHx1_ASAP7_75t_L \u_correlator.acc[0]$_DFFE_PP_  (.CLK(\u_correlator.gclk ),
    .D(d[0]),
    .SE(scan_en),
    .SI(scan_in),
    .QN(acc_q[0]));
 SDFHx1_ASAP7_75t_L \u_correlator.acc[1]$_DFFE_PP_  (.CLK(\u_correlator.gclk ),
    .D(d[1]),
    .SE(scan_en),
    .SI(scan_in),
    .QN(acc_q[1]));
 SDFHx1_ASAP7_75t_L \u_correlator.acc[2]$_DFFE_PP_  (.CLK(\u_correlator.gclk ),
    .D(d[2]),
    .SE(scan_en),
    .SI(scan_in),
    .QN(acc_q[2]));
 SDFHx1_ASAP7_75t_L \u_correlator.acc[3]$_DFFE_PP_  (.CLK(\u_correlator.gclk ),
    .D(d[3]),
    .SE(scan_en),
    .SI(scan_in),
    .QN(acc_q[3]));
 SDFHx1_ASAP7_75t_L \u_correlator.acc[4]$_DFFE_PP_  (.CLK(\u_correlator.gclk ),
    .D(d[0]),
    .SE(scan_en),
    .SI(scan_in),
    .QN(acc_q[4]));
 SDFHx1_ASAP7_75t_L \u_correlator.acc[5]$_DFFE_PP_  (.CLK(\u_correlator.gclk ),
    .D(d[1]),
    .SE(scan_en),
    .SI(scan_in),
    .QN(acc_q[5]));
 SDFHx1_ASAP7_75t_L \u_correlator.acc[6]$_DFFE_PP_  (.CLK(\u_correlator.gclk ),
    .D(d[2]),
    .SE(scan_en),
    .SI(scan_in),
    .QN(acc_q[6]));
 SDFHx1_ASAP7_75t_L \u_correlator.acc[7]$_DFFE_PP_  (.CLK(\u_correlator.gclk ),
    .D(d[3]),
    .SE(scan_en),
    .SI(scan_in),
    .QN(acc_q[7]));
 SDFHx1_ASAP7_75t_L \u_correlator.acc[8]$_DFFE_PP_  (.CLK(\u_correlator.gclk ),
    .D(d[0]),
    .SE(scan_en),
    .SI(scan_in),
    .QN(acc_q[8]));
 SDFHx1_ASAP7_75t_L \u_correlator.acc[9]$_DFFE_PP_  (.CLK(\u_correlator.gclk ),
    .D(d[1]),
    .SE(scan_en),
    .SI(scan_in),
    .QN(acc_q[9]));
 SDFHx1_ASAP7_75t_L \u_correlator.acc[10]$_DFFE_PP_  (.CLK(\u_correlator.gclk ),
    .D(d[2]),
    .SE(scan_en),
    .SI(scan_in),
    .QN(acc_q[10]));

 // synchronizer and reset registers, on no gate
 SDFHx1_ASAP7_75t_L \u_bridge.u_req_sync.stage[0]$_DFF_P_  (.CLK(hclk),
    .D(d[0]),
    .SE(scan_en),
    .SI(scan_in),
    .QN(sync_q));
 DFFASRHQNx1_ASAP7_75t_L \u_resets.reset_block_n$_DFF_PN0_  (.CLK(clk_core_leaf),
    .D(sync_q),
    .RESETN(core_rst_n),
    .SETN(1'b1),
    .QN(reset_q));

 // macro on the half clock, listed but not counted
 fakeram_256x64 \u_tap_buffer.g_macro[0].u_sram.u_macro  (.clk(half_leaf),
    .ce_in(reset_q),
    .we_in(1'b0),
    .addr_in({d[3], d[2], d[1], d[0], 4'b0000}),
    .wd_in(64'h0),
    .w_mask_in(64'h0),
    .rd_out(ram_q));
 BUFx2_ASAP7_75t_L _002_ (.A(ram_q[0]),
    .Y(q));
endmodule
