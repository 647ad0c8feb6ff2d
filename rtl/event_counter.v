module event_counter #(
  parameter STEP_BITS = 1
) (
  input                 clk,
  input                 rst_n,
  input                 clear,
  input  [STEP_BITS-1:0] step,
  output [15:0]         count
);

  reg  [15:0] value;
  wire [15:0] sum;

  // A single event comes from across the hub, late in the cycle, so it only
  // selects between the count and its increment.
  generate
    if (STEP_BITS == 1) begin : gen_single
      wire [15:0] increment;
      assign increment = value + 16'd1;
      assign sum = step[0] ? increment : value;
    end else begin : gen_multiple
      assign sum = value + {{(16 - STEP_BITS){1'b0}}, step};
    end
  endgenerate

  always @(posedge clk) begin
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
