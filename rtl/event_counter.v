module event_counter #(
  parameter STEP_BITS = 1
) (
  input                 clk,
  input                 rst_n,
  input                 scan_en,
  input                 clear,
  input  [STEP_BITS-1:0] step,
  output [15:0]         count
);

  reg  [15:0] value;
  wire [15:0] sum;
  wire        count_clk;

  // A single event comes from across the hub, late in the cycle, so it only
  // opens the gate, and a clocked count without reset or clear adds one.
  generate
    if (STEP_BITS == 1) begin : gen_single
      assign sum = value + 16'd1;
    end else begin : gen_multiple
      assign sum = value + {{(16 - STEP_BITS){1'b0}}, step};
    end
  endgenerate

  clock_gate u_cg_count (
    .clk         (clk),
    .enable      (!rst_n | clear | (|step)),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always @(posedge count_clk) begin
    if (!rst_n) begin
      value <= 16'd0;
    end else if (clear) begin
      value <= {{(16 - STEP_BITS){1'b0}}, step};
    end else begin
      value <= sum;
    end
  end

  assign count = value;

endmodule
