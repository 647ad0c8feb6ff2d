module bank_rotator #(
    parameter WIDTH = 64
) (
    input [2:0] rotation,
    input [8*WIDTH-1:0] lanes,
    output [8*WIDTH-1:0] rotated
);

    wire [8*WIDTH-1:0] by_one;
    wire [8*WIDTH-1:0] by_two;

    // lane b of the result is lane (b - rotation) mod 8
    assign by_one = rotation[0] ? {lanes[7*WIDTH-1:0], lanes[8*WIDTH-1:7*WIDTH]} : lanes;
    assign by_two = rotation[1] ? {by_one[6*WIDTH-1:0], by_one[8*WIDTH-1:6*WIDTH]} : by_one;
    assign rotated = rotation[2] ? {by_two[4*WIDTH-1:0], by_two[8*WIDTH-1:4*WIDTH]} : by_two;

endmodule
