// Three gated flip-flops: one behind a wrapper gate whose test enable is tied low, one behind a gate
// that synthesis inferred outside the wrapper, and one behind a load clone of a wrapper gate, which passes.
module gated_registers (clk,
    scan_en,
    load,
    d,
    q);
 input clk;
 input scan_en;
 input [2:0] load;
 input [2:0] d;
 output [2:0] q;

 wire clk_held;
 wire clk_inferred;
 wire clk_good;
 wire clk_held_leaf;
 wire se_low;
 wire q0_n;
 wire q1_n;
 wire q2_n;
 wire scan_en_buffered;

 TIELOx1_ASAP7_75t_R \u_out3.u_cg.u_icg_tie  (.L(se_low));
 ICGx2_ASAP7_75t_R \u_out3.u_cg.u_icg  (.CLK(clk),
    .ENA(load[0]),
    .SE(se_low),
    .GCLK(clk_held));
 BUFx4_ASAP7_75t_R clkbuf_leaf_0_clk_held (.A(clk_held),
    .Y(clk_held_leaf));
 SDFHx1_ASAP7_75t_R \u_out3.xout_data[0]$_DFF_P_  (.CLK(clk_held_leaf),
    .D(d[0]),
    .SE(scan_en),
    .SI(1'b0),
    .QN(q0_n));

 BUFx2_ASAP7_75t_R rebuffer7 (.A(scan_en),
    .Y(scan_en_buffered));
 ICGx1_ASAP7_75t_R \u_out4.clkgate_xout_data  (.CLK(clk),
    .ENA(load[1]),
    .SE(scan_en_buffered),
    .GCLK(clk_inferred));
 SDFHx1_ASAP7_75t_R \u_out4.xout_data[0]$_DFF_P_  (.CLK(clk_inferred),
    .D(d[1]),
    .SE(scan_en),
    .SI(q0_n),
    .QN(q1_n));

 ICGx1_ASAP7_75t_R \u_ingress0.gen_row[2].u_cg.u_icg_clone1  (.CLK(clk),
    .ENA(load[2]),
    .SE(scan_en),
    .GCLK(clk_good));
 SDFHx1_ASAP7_75t_R \u_ingress0.gen_row[2].beat_q[0]$_DFF_P_  (.CLK(clk_good),
    .D(d[2]),
    .SE(scan_en),
    .SI(q1_n),
    .QN(q2_n));

 INVx1_ASAP7_75t_R _101_ (.A(q0_n),
    .Y(q[0]));
 INVx1_ASAP7_75t_R _102_ (.A(q1_n),
    .Y(q[1]));
 INVx1_ASAP7_75t_R _103_ (.A(q2_n),
    .Y(q[2]));
endmodule
