module event_counter #(
  parameter STEP_BITS = 1
) (
  input                 clk,
  input                 rst_n,
  input                 clear,
  input  [STEP_BITS-1:0] step,
  output [15:0]         count
);

  reg [15:0] value;

  always @(posedge clk) begin
    if (!rst_n) begin
      value <= 16'd0;
    end else if (clear) begin
      value <= {{(16 - STEP_BITS){1'b0}}, step};
    end else begin
      value <= value + {{(16 - STEP_BITS){1'b0}}, step};
    end
  end

  assign count = value;

endmodule
