module credit_stage (
  input         clk,
  input         rst_n,
  input         scan_en,
  input  [7:0]  in_valid,
  input  [23:0] in_src,
  output [7:0]  out_valid,
  output [23:0] out_src
);

  // the synchronized reset is registered once more next to this unit's flops
  reg         local_rst_n;

  always @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  reg  [7:0]  valid_q;
  reg  [23:0] src_q;

  always @(posedge clk) begin
    if (!local_rst_n) begin
      valid_q <= 8'd0;
    end else begin
      valid_q <= in_valid;
    end
  end

  // sources, taken only with a credit from some output
  wire        source_clk;

  clock_gate u_cg_source (
    .clk         (clk),
    .enable      (|in_valid),
    .test_enable (scan_en),
    .gated_clk   (source_clk)
  );

  always @(posedge source_clk) begin
    src_q <= in_src;
  end

  assign out_valid = valid_q;
  assign out_src = src_q;

endmodule
