module plane_output #(
    parameter OUTPUT = 0
) (
    input clk,
    input rst_n,
    input [2:0] rotation,
    input [7:0] alloc_valid,
    input [7:0] alloc_slot,
    input [23:0] alloc_start,
    input [39:0] alloc_tag,
    output [7:0] read_lane,
    input [63:0] read_data,
    output reg xout_valid,
    output reg xout_sop,
    output reg [63:0] xout_data,
    output reg [7:0] xout_tag,
    output reg xcredit_valid,
    output reg [2:0] xcredit_src,
    input scan_en
);

    localparam [2:0] INDEX = OUTPUT;

    // descriptors, entry {input, slot}
    reg [15:0] cell_valid;
    // each entry loads on a gated clock of its own
    // verilator lint_off MULTIDRIVEN
    reg [47:0] cell_start;
    reg [79:0] cell_tag;
    // verilator lint_on MULTIDRIVEN
    reg [7:0] head_slot;

    // chosen cell waiting for its start bank
    reg pick_valid;
    reg [2:0] pick_input;
    reg [7:0] serve_mask;

    // read in progress
    reg read_active;
    reg [2:0] read_beat;
    reg [2:0] read_input;
    reg read_slot;
    reg [4:0] read_tag;

    // read pipeline
    reg [2:0] pipe_valid;
    reg [2:0] pipe_sop;
    reg pipe_last;
    reg [2:0] pipe_source;

    reg [15:0] alloc_write;
    reg [15:0] start_clear;
    reg [7:0] queue_full;
    reg [7:0] queue_busy;
    reg [2:0] grant_index;
    reg [7:0] head_ready;

    wire pick_clk;
    wire read_beat_clk;
    wire start_clk;
    wire read_tag_clk;
    wire data_clk;
    wire tag_clk;

    wire read_last;
    wire can_pick;
    wire grant;
    wire any_full;
    wire [7:0] full_upper;
    wire [7:0] busy_upper;
    wire pick_slot;
    wire [3:0] pick_cell;
    wire [2:0] start_bank;
    wire start;

    integer entry;
    integer queue;
    integer head;

    genvar field;

    function [2:0] lowest;
        input [7:0] bits;
        integer n;
        begin
            lowest = 3'd0;
            for (n = 7; n >= 0; n = n - 1) begin
                if (bits[n]) begin
                    lowest = n[2:0];
                end
            end
        end
    endfunction

    function [7:0] above;
        input [2:0] index;
        integer n;
        begin
            for (n = 0; n < 8; n = n + 1) begin
                above[n] = (n > index);
            end
        end
    endfunction

    // A descriptor is valid from beat 0 until its cell starts to be read, so the
    // queue lengths seen by the arbiter leave out the cell being read.
    always @(*) begin
        for (entry = 0; entry < 16; entry = entry + 1) begin
            alloc_write[entry] = alloc_valid[entry / 2] & (alloc_slot[entry / 2] == entry[0]);
            start_clear[entry] = start & (pick_cell == entry[3:0]);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            cell_valid <= 16'd0;
        end else begin
            cell_valid <= (cell_valid & ~start_clear) | alloc_write;
        end
    end

    generate
        for (field = 0; field < 16; field = field + 1) begin : g_entry
            wire entry_clk;

            clock_gate u_cg_entry (
                .clk(clk),
                .enable(alloc_write[field]),
                .test_enable(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk) begin
                cell_start[3*field +: 3] <= alloc_start[3*(field/2) +: 3];
                cell_tag[5*field +: 5] <= alloc_tag[5*(field/2) +: 5];
            end
        end
    endgenerate

    // longest queue first, then round robin after the input served last
    always @(*) begin
        for (queue = 0; queue < 8; queue = queue + 1) begin
            queue_full[queue] = cell_valid[2*queue] & cell_valid[2*queue+1];
            queue_busy[queue] = cell_valid[2*queue] | cell_valid[2*queue+1];
        end
    end

    assign any_full = |queue_full;
    assign full_upper = queue_full & serve_mask;
    assign busy_upper = queue_busy & serve_mask;

    always @(*) begin
        if (any_full) begin
            grant_index = (|full_upper) ? lowest(full_upper) : lowest(queue_full);
        end else begin
            grant_index = (|busy_upper) ? lowest(busy_upper) : lowest(queue_busy);
        end
    end

    assign read_last = read_active & (read_beat == 3'd7);
    assign can_pick = ~pick_valid & (~read_active | read_last);
    assign grant = can_pick & (|queue_busy);

    always @(posedge clk) begin
        if (!rst_n) begin
            pick_valid <= 1'b0;
        end else if (grant) begin
            pick_valid <= 1'b1;
        end else if (start) begin
            pick_valid <= 1'b0;
        end
    end

    clock_gate u_cg_pick (
        .clk(clk),
        .enable(~rst_n | grant),
        .test_enable(scan_en),
        .gated_clk(pick_clk)
    );

    always @(posedge pick_clk) begin
        if (!rst_n) begin
            pick_input <= 3'd0;
            serve_mask <= 8'hff;
        end else begin
            pick_input <= grant_index;
            serve_mask <= above(grant_index);
        end
    end

    // Wait for the rotation to bring the start bank to this output. A cell is
    // picked one cycle after its descriptor write at the earliest, which puts
    // every bank read at least three cycles after the write of the same beat.
    assign start_bank = INDEX + rotation + 3'd1;

    always @(*) begin
        for (head = 0; head < 8; head = head + 1) begin
            head_ready[head] = (cell_start[3*(2*head+head_slot[head]) +: 3] == start_bank);
        end
    end

    assign pick_slot = head_slot[pick_input];
    assign pick_cell = {pick_input, pick_slot};
    assign start = pick_valid & head_ready[pick_input];

    clock_gate u_cg_read_beat (
        .clk(clk),
        .enable(~rst_n | start | read_active),
        .test_enable(scan_en),
        .gated_clk(read_beat_clk)
    );

    always @(posedge read_beat_clk) begin
        if (!rst_n) begin
            read_active <= 1'b0;
            read_beat <= 3'd0;
        end else if (start) begin
            read_active <= 1'b1;
            read_beat <= 3'd0;
        end else begin
            read_active <= ~read_last;
            read_beat <= read_beat + 3'd1;
        end
    end

    // head slot and read source, loaded as a cell starts
    clock_gate u_cg_start (
        .clk(clk),
        .enable(~rst_n | start),
        .test_enable(scan_en),
        .gated_clk(start_clk)
    );

    always @(posedge start_clk) begin
        if (!rst_n) begin
            head_slot <= 8'd0;
            read_input <= 3'd0;
            read_slot <= 1'b0;
        end else begin
            head_slot[pick_input] <= ~pick_slot;
            read_input <= pick_input;
            read_slot <= pick_slot;
        end
    end

    clock_gate u_cg_read_tag (
        .clk(clk),
        .enable(start),
        .test_enable(scan_en),
        .gated_clk(read_tag_clk)
    );

    always @(posedge read_tag_clk) begin
        read_tag <= cell_tag[5*pick_cell +: 5];
    end

    assign read_lane = {read_active, read_input, INDEX, read_slot};

    // Bank pin register, bank read and data register take three cycles. The
    // credit leaves in the cycle after the bank read of beat 7.
    always @(posedge clk) begin
        if (!rst_n) begin
            pipe_valid <= 3'd0;
            pipe_sop <= 3'd0;
            pipe_last <= 1'b0;
            pipe_source <= 3'd0;
            xout_valid <= 1'b0;
            xout_sop <= 1'b0;
            xcredit_valid <= 1'b0;
            xcredit_src <= 3'd0;
        end else begin
            pipe_valid <= {pipe_valid[1:0], read_active};
            pipe_sop <= {pipe_sop[1:0], read_active & (read_beat == 3'd0)};
            pipe_last <= read_last;
            pipe_source <= read_input;
            xout_valid <= pipe_valid[2];
            xout_sop <= pipe_sop[2];
            xcredit_valid <= pipe_last;
            xcredit_src <= pipe_source;
        end
    end

    // output data
    clock_gate u_cg_data (
        .clk(clk),
        .enable(pipe_valid[2]),
        .test_enable(scan_en),
        .gated_clk(data_clk)
    );

    always @(posedge data_clk) begin
        xout_data <= read_data;
    end

    // The next cell's reads start nine cycles after this cell's beat 0 request at
    // the earliest, so read_input and read_tag still hold this cell at beat 0.
    clock_gate u_cg_tag (
        .clk(clk),
        .enable(pipe_sop[2]),
        .test_enable(scan_en),
        .gated_clk(tag_clk)
    );

    always @(posedge tag_clk) begin
        xout_tag <= {read_input, read_tag};
    end

endmodule
