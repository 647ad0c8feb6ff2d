module xbar_plane (
    input clk,
    input rst_n,
    input [7:0] xin_valid,
    input [7:0] xin_sop,
    input [511:0] xin_data,
    input [39:0] xin_tag,
    output [7:0] xout_valid,
    output [7:0] xout_sop,
    output [511:0] xout_data,
    output [63:0] xout_tag,
    output [7:0] xcredit_valid,
    output [23:0] xcredit_src,
    input mbist_run,
    output mbist_done,
    output [7:0] mbist_fail,
    input scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input test_mode,
    input [7:0] scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output [7:0] scan_out
);

    reg [2:0] rotation;
    reg [2:0] read_rotation;

    wire [575:0] write_lanes;
    wire [575:0] bank_write_lanes;
    wire [63:0] read_lanes;
    wire [63:0] bank_read_lanes;
    wire [511:0] bank_read_data;
    wire [511:0] output_read_data;

    wire [63:0] alloc_by_input;
    wire [63:0] alloc_by_output;
    wire [7:0] alloc_slot;
    wire [23:0] alloc_start;
    wire [39:0] alloc_tag;

    wire bist_active;
    wire bist_wen;
    wire [6:0] bist_waddr;
    wire [63:0] bist_wdata;
    wire bist_ren;
    wire [6:0] bist_raddr;

    genvar source;
    genvar target;

    // Input i writes bank (i + rotation) and output j reads bank (j + rotation)
    // in the cycle after its request. The read data reaches the rotator three
    // cycles after the request, so that rotator runs three steps behind.
    always @(posedge clk) begin
        if (!rst_n) begin
            rotation <= 3'd0;
            read_rotation <= 3'd3;
        end else begin
            rotation <= rotation + 3'd1;
            read_rotation <= read_rotation - 3'd1;
        end
    end

    // inputs
    plane_input #(
        .INPUT(0)
    ) u_in0 (
        .clk(clk),
        .rst_n(rst_n),
        .rotation(rotation),
        .xin_valid(xin_valid[0]),
        .xin_sop(xin_sop[0]),
        .xin_data(xin_data[63:0]),
        .xin_tag(xin_tag[4:0]),
        .write_lane(write_lanes[71:0]),
        .alloc_valid(alloc_by_input[7:0]),
        .alloc_slot(alloc_slot[0]),
        .alloc_start(alloc_start[2:0]),
        .alloc_tag(alloc_tag[4:0]),
        .scan_en(scan_en)
    );

    plane_input #(
        .INPUT(1)
    ) u_in1 (
        .clk(clk),
        .rst_n(rst_n),
        .rotation(rotation),
        .xin_valid(xin_valid[1]),
        .xin_sop(xin_sop[1]),
        .xin_data(xin_data[127:64]),
        .xin_tag(xin_tag[9:5]),
        .write_lane(write_lanes[143:72]),
        .alloc_valid(alloc_by_input[15:8]),
        .alloc_slot(alloc_slot[1]),
        .alloc_start(alloc_start[5:3]),
        .alloc_tag(alloc_tag[9:5]),
        .scan_en(scan_en)
    );

    plane_input #(
        .INPUT(2)
    ) u_in2 (
        .clk(clk),
        .rst_n(rst_n),
        .rotation(rotation),
        .xin_valid(xin_valid[2]),
        .xin_sop(xin_sop[2]),
        .xin_data(xin_data[191:128]),
        .xin_tag(xin_tag[14:10]),
        .write_lane(write_lanes[215:144]),
        .alloc_valid(alloc_by_input[23:16]),
        .alloc_slot(alloc_slot[2]),
        .alloc_start(alloc_start[8:6]),
        .alloc_tag(alloc_tag[14:10]),
        .scan_en(scan_en)
    );

    plane_input #(
        .INPUT(3)
    ) u_in3 (
        .clk(clk),
        .rst_n(rst_n),
        .rotation(rotation),
        .xin_valid(xin_valid[3]),
        .xin_sop(xin_sop[3]),
        .xin_data(xin_data[255:192]),
        .xin_tag(xin_tag[19:15]),
        .write_lane(write_lanes[287:216]),
        .alloc_valid(alloc_by_input[31:24]),
        .alloc_slot(alloc_slot[3]),
        .alloc_start(alloc_start[11:9]),
        .alloc_tag(alloc_tag[19:15]),
        .scan_en(scan_en)
    );

    plane_input #(
        .INPUT(4)
    ) u_in4 (
        .clk(clk),
        .rst_n(rst_n),
        .rotation(rotation),
        .xin_valid(xin_valid[4]),
        .xin_sop(xin_sop[4]),
        .xin_data(xin_data[319:256]),
        .xin_tag(xin_tag[24:20]),
        .write_lane(write_lanes[359:288]),
        .alloc_valid(alloc_by_input[39:32]),
        .alloc_slot(alloc_slot[4]),
        .alloc_start(alloc_start[14:12]),
        .alloc_tag(alloc_tag[24:20]),
        .scan_en(scan_en)
    );

    plane_input #(
        .INPUT(5)
    ) u_in5 (
        .clk(clk),
        .rst_n(rst_n),
        .rotation(rotation),
        .xin_valid(xin_valid[5]),
        .xin_sop(xin_sop[5]),
        .xin_data(xin_data[383:320]),
        .xin_tag(xin_tag[29:25]),
        .write_lane(write_lanes[431:360]),
        .alloc_valid(alloc_by_input[47:40]),
        .alloc_slot(alloc_slot[5]),
        .alloc_start(alloc_start[17:15]),
        .alloc_tag(alloc_tag[29:25]),
        .scan_en(scan_en)
    );

    plane_input #(
        .INPUT(6)
    ) u_in6 (
        .clk(clk),
        .rst_n(rst_n),
        .rotation(rotation),
        .xin_valid(xin_valid[6]),
        .xin_sop(xin_sop[6]),
        .xin_data(xin_data[447:384]),
        .xin_tag(xin_tag[34:30]),
        .write_lane(write_lanes[503:432]),
        .alloc_valid(alloc_by_input[55:48]),
        .alloc_slot(alloc_slot[6]),
        .alloc_start(alloc_start[20:18]),
        .alloc_tag(alloc_tag[34:30]),
        .scan_en(scan_en)
    );

    plane_input #(
        .INPUT(7)
    ) u_in7 (
        .clk(clk),
        .rst_n(rst_n),
        .rotation(rotation),
        .xin_valid(xin_valid[7]),
        .xin_sop(xin_sop[7]),
        .xin_data(xin_data[511:448]),
        .xin_tag(xin_tag[39:35]),
        .write_lane(write_lanes[575:504]),
        .alloc_valid(alloc_by_input[63:56]),
        .alloc_slot(alloc_slot[7]),
        .alloc_start(alloc_start[23:21]),
        .alloc_tag(alloc_tag[39:35]),
        .scan_en(scan_en)
    );

    generate
        for (source = 0; source < 8; source = source + 1) begin : g_alloc
            for (target = 0; target < 8; target = target + 1) begin : g_output
                assign alloc_by_output[8*target+source] = alloc_by_input[8*source+target];
            end
        end
    endgenerate

    // rotators
    bank_rotator #(
        .WIDTH(72)
    ) u_write_rotator (
        .rotation(rotation),
        .lanes(write_lanes),
        .rotated(bank_write_lanes)
    );

    bank_rotator #(
        .WIDTH(8)
    ) u_read_rotator (
        .rotation(rotation),
        .lanes(read_lanes),
        .rotated(bank_read_lanes)
    );

    bank_rotator #(
        .WIDTH(64)
    ) u_data_rotator (
        .rotation(read_rotation),
        .lanes(bank_read_data),
        .rotated(output_read_data)
    );

    // banks
    xpoint_bank u_bank0 (
        .clk(clk),
        .rst_n(rst_n),
        .write_enable(bank_write_lanes[71]),
        .write_address(bank_write_lanes[70:64]),
        .write_data(bank_write_lanes[63:0]),
        .read_enable(bank_read_lanes[7]),
        .read_address(bank_read_lanes[6:0]),
        .read_data(bank_read_data[63:0]),
        .bist_active(bist_active),
        .bist_write_enable(bist_wen),
        .bist_write_address(bist_waddr),
        .bist_write_data(bist_wdata),
        .bist_read_enable(bist_ren),
        .bist_read_address(bist_raddr),
        .scan_en(scan_en)
    );

    xpoint_bank u_bank1 (
        .clk(clk),
        .rst_n(rst_n),
        .write_enable(bank_write_lanes[143]),
        .write_address(bank_write_lanes[142:136]),
        .write_data(bank_write_lanes[135:72]),
        .read_enable(bank_read_lanes[15]),
        .read_address(bank_read_lanes[14:8]),
        .read_data(bank_read_data[127:64]),
        .bist_active(bist_active),
        .bist_write_enable(bist_wen),
        .bist_write_address(bist_waddr),
        .bist_write_data(bist_wdata),
        .bist_read_enable(bist_ren),
        .bist_read_address(bist_raddr),
        .scan_en(scan_en)
    );

    xpoint_bank u_bank2 (
        .clk(clk),
        .rst_n(rst_n),
        .write_enable(bank_write_lanes[215]),
        .write_address(bank_write_lanes[214:208]),
        .write_data(bank_write_lanes[207:144]),
        .read_enable(bank_read_lanes[23]),
        .read_address(bank_read_lanes[22:16]),
        .read_data(bank_read_data[191:128]),
        .bist_active(bist_active),
        .bist_write_enable(bist_wen),
        .bist_write_address(bist_waddr),
        .bist_write_data(bist_wdata),
        .bist_read_enable(bist_ren),
        .bist_read_address(bist_raddr),
        .scan_en(scan_en)
    );

    xpoint_bank u_bank3 (
        .clk(clk),
        .rst_n(rst_n),
        .write_enable(bank_write_lanes[287]),
        .write_address(bank_write_lanes[286:280]),
        .write_data(bank_write_lanes[279:216]),
        .read_enable(bank_read_lanes[31]),
        .read_address(bank_read_lanes[30:24]),
        .read_data(bank_read_data[255:192]),
        .bist_active(bist_active),
        .bist_write_enable(bist_wen),
        .bist_write_address(bist_waddr),
        .bist_write_data(bist_wdata),
        .bist_read_enable(bist_ren),
        .bist_read_address(bist_raddr),
        .scan_en(scan_en)
    );

    xpoint_bank u_bank4 (
        .clk(clk),
        .rst_n(rst_n),
        .write_enable(bank_write_lanes[359]),
        .write_address(bank_write_lanes[358:352]),
        .write_data(bank_write_lanes[351:288]),
        .read_enable(bank_read_lanes[39]),
        .read_address(bank_read_lanes[38:32]),
        .read_data(bank_read_data[319:256]),
        .bist_active(bist_active),
        .bist_write_enable(bist_wen),
        .bist_write_address(bist_waddr),
        .bist_write_data(bist_wdata),
        .bist_read_enable(bist_ren),
        .bist_read_address(bist_raddr),
        .scan_en(scan_en)
    );

    xpoint_bank u_bank5 (
        .clk(clk),
        .rst_n(rst_n),
        .write_enable(bank_write_lanes[431]),
        .write_address(bank_write_lanes[430:424]),
        .write_data(bank_write_lanes[423:360]),
        .read_enable(bank_read_lanes[47]),
        .read_address(bank_read_lanes[46:40]),
        .read_data(bank_read_data[383:320]),
        .bist_active(bist_active),
        .bist_write_enable(bist_wen),
        .bist_write_address(bist_waddr),
        .bist_write_data(bist_wdata),
        .bist_read_enable(bist_ren),
        .bist_read_address(bist_raddr),
        .scan_en(scan_en)
    );

    xpoint_bank u_bank6 (
        .clk(clk),
        .rst_n(rst_n),
        .write_enable(bank_write_lanes[503]),
        .write_address(bank_write_lanes[502:496]),
        .write_data(bank_write_lanes[495:432]),
        .read_enable(bank_read_lanes[55]),
        .read_address(bank_read_lanes[54:48]),
        .read_data(bank_read_data[447:384]),
        .bist_active(bist_active),
        .bist_write_enable(bist_wen),
        .bist_write_address(bist_waddr),
        .bist_write_data(bist_wdata),
        .bist_read_enable(bist_ren),
        .bist_read_address(bist_raddr),
        .scan_en(scan_en)
    );

    xpoint_bank u_bank7 (
        .clk(clk),
        .rst_n(rst_n),
        .write_enable(bank_write_lanes[575]),
        .write_address(bank_write_lanes[574:568]),
        .write_data(bank_write_lanes[567:504]),
        .read_enable(bank_read_lanes[63]),
        .read_address(bank_read_lanes[62:56]),
        .read_data(bank_read_data[511:448]),
        .bist_active(bist_active),
        .bist_write_enable(bist_wen),
        .bist_write_address(bist_waddr),
        .bist_write_data(bist_wdata),
        .bist_read_enable(bist_ren),
        .bist_read_address(bist_raddr),
        .scan_en(scan_en)
    );

    // mbist_run feeds the engine's whole next state, which is more than the input
    // budget allows, so it is registered first. Like the engine's own copy it has
    // no reset, so a level held through reset starts nothing.
    reg mbist_run_q;

    always @(posedge clk) begin
        mbist_run_q <= mbist_run;
    end

    mbist_engine #(
        .BANKS(8),
        .ADDR_BITS(7)
    ) u_mbist (
        .clk(clk),
        .rst_n(rst_n),
        .run(mbist_run_q),
        .active(bist_active),
        .done(mbist_done),
        .fail(mbist_fail),
        .bist_wen(bist_wen),
        .bist_waddr(bist_waddr),
        .bist_wdata(bist_wdata),
        .bist_ren(bist_ren),
        .bist_raddr(bist_raddr),
        .bist_rdata(bank_read_data),
        .scan_en(scan_en)
    );

    // outputs
    plane_output #(
        .OUTPUT(0)
    ) u_out0 (
        .clk(clk),
        .rst_n(rst_n),
        .rotation(rotation),
        .alloc_valid(alloc_by_output[7:0]),
        .alloc_slot(alloc_slot),
        .alloc_start(alloc_start),
        .alloc_tag(alloc_tag),
        .read_lane(read_lanes[7:0]),
        .read_data(output_read_data[63:0]),
        .xout_valid(xout_valid[0]),
        .xout_sop(xout_sop[0]),
        .xout_data(xout_data[63:0]),
        .xout_tag(xout_tag[7:0]),
        .xcredit_valid(xcredit_valid[0]),
        .xcredit_src(xcredit_src[2:0]),
        .scan_en(scan_en)
    );

    plane_output #(
        .OUTPUT(1)
    ) u_out1 (
        .clk(clk),
        .rst_n(rst_n),
        .rotation(rotation),
        .alloc_valid(alloc_by_output[15:8]),
        .alloc_slot(alloc_slot),
        .alloc_start(alloc_start),
        .alloc_tag(alloc_tag),
        .read_lane(read_lanes[15:8]),
        .read_data(output_read_data[127:64]),
        .xout_valid(xout_valid[1]),
        .xout_sop(xout_sop[1]),
        .xout_data(xout_data[127:64]),
        .xout_tag(xout_tag[15:8]),
        .xcredit_valid(xcredit_valid[1]),
        .xcredit_src(xcredit_src[5:3]),
        .scan_en(scan_en)
    );

    plane_output #(
        .OUTPUT(2)
    ) u_out2 (
        .clk(clk),
        .rst_n(rst_n),
        .rotation(rotation),
        .alloc_valid(alloc_by_output[23:16]),
        .alloc_slot(alloc_slot),
        .alloc_start(alloc_start),
        .alloc_tag(alloc_tag),
        .read_lane(read_lanes[23:16]),
        .read_data(output_read_data[191:128]),
        .xout_valid(xout_valid[2]),
        .xout_sop(xout_sop[2]),
        .xout_data(xout_data[191:128]),
        .xout_tag(xout_tag[23:16]),
        .xcredit_valid(xcredit_valid[2]),
        .xcredit_src(xcredit_src[8:6]),
        .scan_en(scan_en)
    );

    plane_output #(
        .OUTPUT(3)
    ) u_out3 (
        .clk(clk),
        .rst_n(rst_n),
        .rotation(rotation),
        .alloc_valid(alloc_by_output[31:24]),
        .alloc_slot(alloc_slot),
        .alloc_start(alloc_start),
        .alloc_tag(alloc_tag),
        .read_lane(read_lanes[31:24]),
        .read_data(output_read_data[255:192]),
        .xout_valid(xout_valid[3]),
        .xout_sop(xout_sop[3]),
        .xout_data(xout_data[255:192]),
        .xout_tag(xout_tag[31:24]),
        .xcredit_valid(xcredit_valid[3]),
        .xcredit_src(xcredit_src[11:9]),
        .scan_en(scan_en)
    );

    plane_output #(
        .OUTPUT(4)
    ) u_out4 (
        .clk(clk),
        .rst_n(rst_n),
        .rotation(rotation),
        .alloc_valid(alloc_by_output[39:32]),
        .alloc_slot(alloc_slot),
        .alloc_start(alloc_start),
        .alloc_tag(alloc_tag),
        .read_lane(read_lanes[39:32]),
        .read_data(output_read_data[319:256]),
        .xout_valid(xout_valid[4]),
        .xout_sop(xout_sop[4]),
        .xout_data(xout_data[319:256]),
        .xout_tag(xout_tag[39:32]),
        .xcredit_valid(xcredit_valid[4]),
        .xcredit_src(xcredit_src[14:12]),
        .scan_en(scan_en)
    );

    plane_output #(
        .OUTPUT(5)
    ) u_out5 (
        .clk(clk),
        .rst_n(rst_n),
        .rotation(rotation),
        .alloc_valid(alloc_by_output[47:40]),
        .alloc_slot(alloc_slot),
        .alloc_start(alloc_start),
        .alloc_tag(alloc_tag),
        .read_lane(read_lanes[47:40]),
        .read_data(output_read_data[383:320]),
        .xout_valid(xout_valid[5]),
        .xout_sop(xout_sop[5]),
        .xout_data(xout_data[383:320]),
        .xout_tag(xout_tag[47:40]),
        .xcredit_valid(xcredit_valid[5]),
        .xcredit_src(xcredit_src[17:15]),
        .scan_en(scan_en)
    );

    plane_output #(
        .OUTPUT(6)
    ) u_out6 (
        .clk(clk),
        .rst_n(rst_n),
        .rotation(rotation),
        .alloc_valid(alloc_by_output[55:48]),
        .alloc_slot(alloc_slot),
        .alloc_start(alloc_start),
        .alloc_tag(alloc_tag),
        .read_lane(read_lanes[55:48]),
        .read_data(output_read_data[447:384]),
        .xout_valid(xout_valid[6]),
        .xout_sop(xout_sop[6]),
        .xout_data(xout_data[447:384]),
        .xout_tag(xout_tag[55:48]),
        .xcredit_valid(xcredit_valid[6]),
        .xcredit_src(xcredit_src[20:18]),
        .scan_en(scan_en)
    );

    plane_output #(
        .OUTPUT(7)
    ) u_out7 (
        .clk(clk),
        .rst_n(rst_n),
        .rotation(rotation),
        .alloc_valid(alloc_by_output[63:56]),
        .alloc_slot(alloc_slot),
        .alloc_start(alloc_start),
        .alloc_tag(alloc_tag),
        .read_lane(read_lanes[63:56]),
        .read_data(output_read_data[511:448]),
        .xout_valid(xout_valid[7]),
        .xout_sop(xout_sop[7]),
        .xout_data(xout_data[511:448]),
        .xout_tag(xout_tag[63:56]),
        .xcredit_valid(xcredit_valid[7]),
        .xcredit_src(xcredit_src[23:21]),
        .scan_en(scan_en)
    );

    // chains are stitched in layout
    assign scan_out = 8'd0;

endmodule
