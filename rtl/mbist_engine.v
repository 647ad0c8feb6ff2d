module mbist_engine #(
    parameter BANKS = 8,
    parameter ADDR_BITS = 7
) (
    input clk,
    input rst_n,
    input run,
    output reg active,
    output reg done,
    output reg [BANKS-1:0] fail,
    output reg bist_wen,
    output reg [ADDR_BITS-1:0] bist_waddr,
    output [63:0] bist_wdata,
    output reg bist_ren,
    output reg [ADDR_BITS-1:0] bist_raddr,
    input [BANKS*64-1:0] bist_rdata,
    input scan_en
);

    localparam [ADDR_BITS-1:0] LAST_ADDRESS = {ADDR_BITS{1'b1}};
    localparam [ADDR_BITS-1:0] FIRST_ADDRESS = {ADDR_BITS{1'b0}};

    reg run_seen;
    reg running;
    reg [2:0] element;
    reg [2:0] phase;
    reg [ADDR_BITS-1:0] address;
    reg write_value;

    reg has_read;
    reg has_write;
    reg read_value;
    reg written_value;
    reg descending;
    reg [BANKS-1:0] mismatch;
    reg [BANKS-1:0] mismatch_q;
    reg [BANKS-1:0] expect_ones;

    wire element_end;
    wire [ADDR_BITS-1:0] next_address;

    integer bank;

    // March C-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, down r0
    always @(*) begin
        has_read = 1'b1;
        has_write = 1'b1;
        read_value = 1'b0;
        written_value = 1'b0;
        descending = 1'b0;
        case (element)
            3'd0: begin
                has_read = 1'b0;
            end
            3'd1: begin
                written_value = 1'b1;
            end
            3'd2: begin
                read_value = 1'b1;
            end
            3'd3: begin
                written_value = 1'b1;
                descending = 1'b1;
            end
            3'd4: begin
                read_value = 1'b1;
                descending = 1'b1;
            end
            default: begin
                has_write = 1'b0;
                descending = 1'b1;
            end
        endcase
    end

    assign element_end = descending ? (address == FIRST_ADDRESS) : (address == LAST_ADDRESS);
    assign next_address = descending ? address - 1'b1 : address + 1'b1;

    // Each address takes eight cycles: read in phase 0, write in phase 1, compare
    // in phase 7 on the mismatch registered in phase 6, against an expected value
    // registered in phase 0. Any bank whose read data arrives within five cycles
    // of bist_ren and holds until the next read is therefore tested without a
    // latency setting. Each bank's compare has its own copy of the expected
    // value, so that the copy can stand next to the bank's read flags.
    always @(*) begin
        for (bank = 0; bank < BANKS; bank = bank + 1) begin
            if (expect_ones[bank]) begin
                mismatch[bank] = ~&bist_rdata[64*bank +: 64];
            end else begin
                mismatch[bank] = |bist_rdata[64*bank +: 64];
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            run_seen <= run;
            running <= 1'b0;
            active <= 1'b0;
            done <= 1'b0;
            element <= 3'd0;
            phase <= 3'd0;
            bist_wen <= 1'b0;
            bist_ren <= 1'b0;
            write_value <= 1'b0;
        end else begin
            run_seen <= run;
            bist_wen <= 1'b0;
            bist_ren <= 1'b0;
            if (!run) begin
                running <= 1'b0;
                active <= 1'b0;
                done <= 1'b0;
            end else if (!run_seen) begin
                running <= 1'b1;
                active <= 1'b1;
                done <= 1'b0;
                element <= 3'd0;
                phase <= 3'd0;
            end else if (running) begin
                phase <= phase + 3'd1;
                bist_ren <= has_read & (phase == 3'd0);
                bist_wen <= has_write & (phase == 3'd1);
                write_value <= written_value;
                if (phase == 3'd7 && element_end) begin
                    if (element == 3'd5) begin
                        running <= 1'b0;
                        active <= 1'b0;
                        done <= 1'b1;
                    end else begin
                        element <= element + 3'd1;
                    end
                end
            end
        end
    end

    // address and fail flags, each on a gated clock
    wire step_end;
    wire address_clk;
    wire fail_clk;

    assign step_end = run & run_seen & running & (phase == 3'd7);

    clock_gate u_cg_address (
        .clk(clk),
        .enable(!rst_n | (run & !run_seen) | (step_end & !(element_end & (element == 3'd5)))),
        .test_enable(scan_en),
        .gated_clk(address_clk)
    );

    always @(posedge address_clk) begin
        if (!rst_n || !run_seen) begin
            address <= FIRST_ADDRESS;
        end else if (!element_end) begin
            address <= next_address;
        end else begin
            address <= (element >= 3'd2) ? LAST_ADDRESS : FIRST_ADDRESS;
        end
    end

    clock_gate u_cg_fail (
        .clk(clk),
        .enable(!rst_n | !run | !run_seen | (step_end & has_read)),
        .test_enable(scan_en),
        .gated_clk(fail_clk)
    );

    always @(posedge fail_clk) begin
        if (!rst_n || !run || !run_seen) begin
            fail <= {BANKS{1'b0}};
        end else begin
            fail <= fail | mismatch_q;
        end
    end

    always @(posedge clk) begin
        expect_ones <= {BANKS{read_value}};
        mismatch_q <= mismatch;
    end

    always @(posedge clk) begin
        bist_raddr <= address;
        bist_waddr <= address;
    end

    assign bist_wdata = {64{write_value}};

endmodule
