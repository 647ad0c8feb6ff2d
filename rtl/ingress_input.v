module ingress_input (
  input         clk,
  input         rst_n,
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

  // sop and data are taken every cycle and used only with valid_q, so the
  // pins see no enable logic
  always @(posedge clk) begin
    sop_q <= in_sop;
    data_q <= in_data;
  end

  assign in_ready = ready_q & rst_n;
  assign beat_valid = valid_q;
  assign beat_sop = sop_q;
  assign beat_data = data_q;

endmodule
