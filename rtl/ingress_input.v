module ingress_input (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         ready_next,

  input         in_valid,
  input         in_sop,
  input  [63:0] in_data,
  output        in_ready,

  output        beat_valid,
  output        beat_sop,
  output [63:0] beat_data
);

  // own copy of the port's ready register, so that in_ready and the valid
  // register are driven from the pins' side and not from inside the port
  reg         ready_q;
  reg         valid_q;
  reg         sop_q;
  reg  [63:0] data_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
      valid_q <= in_valid & ready_q;
    end
  end

  // sop and data are used only with valid_q. sop is taken every cycle and the
  // data only with an accepted beat. The data gate's enable is one AND behind
  // in_valid, which fits the port budget.
  wire        data_clk;

  always @(posedge clk) begin
    sop_q <= in_sop;
  end

  clock_gate u_cg_data (
    .clk         (clk),
    .enable      (in_valid & ready_q),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always @(posedge data_clk) begin
    data_q <= in_data;
  end

  assign in_ready = ready_q & rst_n;
  assign beat_valid = valid_q;
  assign beat_sop = sop_q;
  assign beat_data = data_q;

endmodule
