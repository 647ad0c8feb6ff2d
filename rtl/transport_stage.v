module transport_stage (
  input         clk,
  input         rst_n,
  input         scan_en,
  input  [3:0]  in_valid,
  input         in_sop,
  input  [63:0] in_data,
  input  [4:0]  in_tag,
  output [3:0]  out_valid,
  output        out_sop,
  output [63:0] out_data,
  output [4:0]  out_tag
);

  // the synchronized reset is registered once more next to this unit's flops
  reg         local_rst_n;

  always @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  reg  [3:0]  valid_q;
  reg         sop_q;
  reg  [63:0] data_q;
  reg  [4:0]  tag_q;

  always @(posedge clk) begin
    if (!local_rst_n) begin
      valid_q <= 4'd0;
      sop_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
      sop_q <= in_sop;
    end
  end

  // payload, taken only with a valid beat for some plane
  wire        payload_clk;

  clock_gate u_cg_payload (
    .clk         (clk),
    .enable      (|in_valid),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always @(posedge payload_clk) begin
    data_q <= in_data;
    tag_q <= in_tag;
  end

  assign out_valid = valid_q;
  assign out_sop = sop_q;
  assign out_data = data_q;
  assign out_tag = tag_q;

endmodule
