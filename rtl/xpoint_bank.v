module xpoint_bank (
    input clk,
    input rst_n,
    input write_enable,
    input [6:0] write_address,
    input [63:0] write_data,
    input read_enable,
    input [6:0] read_address,
    output reg [63:0] read_data,
    input bist_active,
    input bist_write_enable,
    input [6:0] bist_write_address,
    input [63:0] bist_write_data,
    input bist_read_enable,
    input [6:0] bist_read_address,
    input scan_en
);

    reg ram_write_enable;
    reg [6:0] ram_write_address;
    reg [63:0] ram_write_data;
    reg ram_read_enable;
    reg [6:0] ram_read_address;
    reg read_done;

    wire next_write_enable;
    wire next_read_enable;
    wire [63:0] ram_read_data;

    // function or test side
    assign next_write_enable = bist_active ? bist_write_enable : write_enable;
    assign next_read_enable = bist_active ? bist_read_enable : read_enable;

    // pin registers
    always @(posedge clk) begin
        if (!rst_n) begin
            ram_write_enable <= 1'b0;
            ram_read_enable <= 1'b0;
            read_done <= 1'b0;
        end else begin
            ram_write_enable <= next_write_enable;
            ram_read_enable <= next_read_enable;
            read_done <= ram_read_enable;
        end
    end

    wire write_pins_clk;
    wire read_pins_clk;

    clock_gate u_cg_write_pins (
        .clk(clk),
        .enable(next_write_enable),
        .test_enable(scan_en),
        .gated_clk(write_pins_clk)
    );

    always @(posedge write_pins_clk) begin
        ram_write_address <= bist_active ? bist_write_address : write_address;
        ram_write_data <= bist_active ? bist_write_data : write_data;
    end

    clock_gate u_cg_read_pins (
        .clk(clk),
        .enable(next_read_enable),
        .test_enable(scan_en),
        .gated_clk(read_pins_clk)
    );

    always @(posedge read_pins_clk) begin
        ram_read_address <= bist_active ? bist_read_address : read_address;
    end

    // Each port of the bank is clocked only in the cycles that use it, since the memory's clock
    // pins draw the same energy at every edge. The test pins stay low: the memory is not in the
    // scan chains, and MBIST reaches it through the same enables.
    wire read_clk;
    wire write_clk;

    clock_gate u_cg_read (
        .clk(clk),
        .enable(ram_read_enable),
        .test_enable(1'b0),
        .gated_clk(read_clk)
    );

    clock_gate u_cg_write (
        .clk(clk),
        .enable(ram_write_enable),
        .test_enable(1'b0),
        .gated_clk(write_clk)
    );

    fakeregfile_128x64 u_ram (
        .rclk(read_clk),
        .wclk(write_clk),
        .ren_in(ram_read_enable),
        .wen_in(ram_write_enable),
        .raddr_in(ram_read_address),
        .waddr_in(ram_write_address),
        .wdata_in(ram_write_data),
        .wmask_in({64{1'b1}}),
        .rdata_out(ram_read_data)
    );

    // read data register
    wire read_data_clk;

    clock_gate u_cg_read_data (
        .clk(clk),
        .enable(read_done),
        .test_enable(scan_en),
        .gated_clk(read_data_clk)
    );

    always @(posedge read_data_clk) begin
        read_data <= ram_read_data;
    end

endmodule
