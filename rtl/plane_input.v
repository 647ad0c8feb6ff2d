module plane_input #(
    parameter INPUT = 0
) (
    input clk,
    input rst_n,
    input [2:0] rotation,
    input xin_valid,
    input xin_sop,
    input [63:0] xin_data,
    input [4:0] xin_tag,
    output [71:0] write_lane,
    output [7:0] alloc_valid,
    output alloc_slot,
    output [2:0] alloc_start,
    output [4:0] alloc_tag,
    input scan_en
);

    localparam [2:0] INDEX = INPUT;

    reg beat_valid;
    reg beat_sop;
    reg [63:0] beat_data;
    reg [4:0] beat_tag;
    reg [7:0] next_slot;
    reg [2:0] cell_output;
    reg cell_slot;

    wire beat_clk;
    wire cell_clk;
    wire cell_begin;
    wire [2:0] header_output;
    wire header_slot;
    wire [2:0] beat_output;
    wire beat_slot;

    // input register
    always @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            beat_sop <= 1'b0;
        end else begin
            beat_valid <= xin_valid;
            beat_sop <= xin_valid & xin_sop;
        end
    end

    clock_gate u_cg_beat (
        .clk(clk),
        .enable(xin_valid),
        .test_enable(scan_en),
        .gated_clk(beat_clk)
    );

    always @(posedge beat_clk) begin
        beat_data <= xin_data;
        beat_tag <= xin_tag;
    end

    // slot choice at beat 0
    assign cell_begin = beat_valid & beat_sop;
    assign header_output = beat_data[2:0];
    assign header_slot = next_slot[header_output];

    // cells of one crosspoint leave in order, so the slots are used alternately
    clock_gate u_cg_cell (
        .clk(clk),
        .enable(~rst_n | cell_begin),
        .test_enable(scan_en),
        .gated_clk(cell_clk)
    );

    always @(posedge cell_clk) begin
        if (!rst_n) begin
            next_slot <= 8'd0;
            cell_output <= 3'd0;
            cell_slot <= 1'b0;
        end else begin
            next_slot[header_output] <= ~header_slot;
            cell_output <= header_output;
            cell_slot <= header_slot;
        end
    end

    // bank write lane
    assign beat_output = beat_sop ? header_output : cell_output;
    assign beat_slot = beat_sop ? header_slot : cell_slot;
    assign write_lane = {beat_valid, INDEX, beat_output, beat_slot, beat_data};

    // descriptor write to the output
    assign alloc_valid = cell_begin ? (8'd1 << header_output) : 8'd0;
    assign alloc_slot = header_slot;
    assign alloc_start = INDEX + rotation;
    assign alloc_tag = beat_tag;

endmodule
