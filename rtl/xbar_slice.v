module xbar_slice #(
  parameter RESEQ_WINDOW = 4
) (
  input          clk,
  input          rst_n,

  input          in0_valid,
  input          in0_sop,
  input  [63:0]  in0_data,
  output         in0_ready,

  input          in1_valid,
  input          in1_sop,
  input  [63:0]  in1_data,
  output         in1_ready,

  input          in2_valid,
  input          in2_sop,
  input  [63:0]  in2_data,
  output         in2_ready,

  input          in3_valid,
  input          in3_sop,
  input  [63:0]  in3_data,
  output         in3_ready,

  input          in4_valid,
  input          in4_sop,
  input  [63:0]  in4_data,
  output         in4_ready,

  input          in5_valid,
  input          in5_sop,
  input  [63:0]  in5_data,
  output         in5_ready,

  input          in6_valid,
  input          in6_sop,
  input  [63:0]  in6_data,
  output         in6_ready,

  input          in7_valid,
  input          in7_sop,
  input  [63:0]  in7_data,
  output         in7_ready,

  output         out0_valid,
  output         out0_sop,
  output [63:0]  out0_data,
  input          out0_ready,

  output         out1_valid,
  output         out1_sop,
  output [63:0]  out1_data,
  input          out1_ready,

  output         out2_valid,
  output         out2_sop,
  output [63:0]  out2_data,
  input          out2_ready,

  output         out3_valid,
  output         out3_sop,
  output [63:0]  out3_data,
  input          out3_ready,

  output         out4_valid,
  output         out4_sop,
  output [63:0]  out4_data,
  input          out4_ready,

  output         out5_valid,
  output         out5_sop,
  output [63:0]  out5_data,
  input          out5_ready,

  output         out6_valid,
  output         out6_sop,
  output [63:0]  out6_data,
  input          out6_ready,

  output         out7_valid,
  output         out7_sop,
  output [63:0]  out7_data,
  input          out7_ready,

  input          tck,
  input          tms,
  input          tdi,
  input          trst_n,
  output         tdo,

  input          scan_en,
  input          test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  [55:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output [55:0]  scan_out
);

  localparam W         = RESEQ_WINDOW;
  localparam ADDR_BITS = ((W + 3) / 4 == 2) ? 7 : 6;

  wire rst_sync_n;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  // port buses
  wire [7:0]   in_valid;
  wire [7:0]   in_sop;
  wire [511:0] in_data;
  wire [7:0]   in_ready;
  wire [7:0]   out_valid;
  wire [7:0]   out_sop;
  wire [511:0] out_data;
  wire [7:0]   out_ready;

  assign in_valid = {in7_valid, in6_valid, in5_valid, in4_valid, in3_valid, in2_valid, in1_valid, in0_valid};
  assign in_sop = {in7_sop, in6_sop, in5_sop, in4_sop, in3_sop, in2_sop, in1_sop, in0_sop};
  assign in_data = {in7_data, in6_data, in5_data, in4_data, in3_data, in2_data, in1_data, in0_data};
  assign out_ready = {out7_ready, out6_ready, out5_ready, out4_ready, out3_ready, out2_ready, out1_ready, out0_ready};
  assign in0_ready = in_ready[0];
  assign in1_ready = in_ready[1];
  assign in2_ready = in_ready[2];
  assign in3_ready = in_ready[3];
  assign in4_ready = in_ready[4];
  assign in5_ready = in_ready[5];
  assign in6_ready = in_ready[6];
  assign in7_ready = in_ready[7];
  assign out0_valid = out_valid[0];
  assign out0_sop = out_sop[0];
  assign out0_data = out_data[0 +: 64];
  assign out1_valid = out_valid[1];
  assign out1_sop = out_sop[1];
  assign out1_data = out_data[64 +: 64];
  assign out2_valid = out_valid[2];
  assign out2_sop = out_sop[2];
  assign out2_data = out_data[128 +: 64];
  assign out3_valid = out_valid[3];
  assign out3_sop = out_sop[3];
  assign out3_data = out_data[192 +: 64];
  assign out4_valid = out_valid[4];
  assign out4_sop = out_sop[4];
  assign out4_data = out_data[256 +: 64];
  assign out5_valid = out_valid[5];
  assign out5_sop = out_sop[5];
  assign out5_data = out_data[320 +: 64];
  assign out6_valid = out_valid[6];
  assign out6_sop = out_sop[6];
  assign out6_data = out_data[384 +: 64];
  assign out7_valid = out_valid[7];
  assign out7_sop = out_sop[7];
  assign out7_data = out_data[448 +: 64];

  // ingress broadcast buses, plane p valid of port i at bit 4i+p, as the
  // dispatch registers drive them and after the transport registers
  wire [31:0]  disp_valid;
  wire [7:0]   disp_sop;
  wire [511:0] disp_data;
  wire [39:0]  disp_tag;
  wire [31:0]  bus_valid;
  wire [7:0]   bus_sop;
  wire [511:0] bus_data;
  wire [39:0]  bus_tag;

  // plane outputs, output j of plane p at index 8p+j
  wire [31:0]   xout_valid;
  wire [31:0]   xout_sop;
  wire [2047:0] xout_data;
  wire [255:0]  xout_tag;
  wire [31:0]   plane_credit_valid;
  wire [95:0]   plane_credit_src;
  wire [31:0]   xcredit_valid;
  wire [95:0]   xcredit_src;

  // egress banks, bank (p, j) at index 8p+j
  wire [255:0]  arr_hot;
  wire [127:0]  arr_seq;
  wire [31:0]   arr_eslot;
  wire [2047:0] bank_rdata;
  wire [31:0]   bank_rsel;

  // egress read data of planes 0 and 2, and of planes 1 and 3, merged next to their banks
  // The nets are kept, so that synthesis does not fold the merge of one side into the
  // other's and send both sides' data across the spine.
  (* keep *) wire [511:0] read_west;
  (* keep *) wire [511:0] read_east;

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : gen_read_merge
      assign read_west[lane * 64 +: 64] = bank_rdata[lane * 64 +: 64] | bank_rdata[(16 + lane) * 64 +: 64];
      assign read_east[lane * 64 +: 64] = bank_rdata[(8 + lane) * 64 +: 64] | bank_rdata[(24 + lane) * 64 +: 64];
    end
  endgenerate
  wire [31:0]   bist_ones;
  wire [31:0]   bist_any;
  wire [2047:0] bist_rdata;

  // egress read side, port j plane p at index 4j+p
  // Kept, so that synthesis leaves each bank's test select beside the bank and does not
  // fold it into the read enable logic of the egress port across the spine.
  (* keep *) wire [31:0] egress_ren;
  wire [8*ADDR_BITS-1:0] egress_raddr;

  // egress slot credits
  wire [7:0]    ret_valid;
  wire [23:0]   ret_src;
  wire [15:0]   ret_plane;
  wire [7:0]    ret_eslot;

  // configuration
  wire [7:0]    port_enable;
  wire [3:0]    plane_enable;
  wire [15:0]   hol_limit;
  wire [7:0]    req_valid;
  wire [511:0]  req_beat0;
  wire [511:0]  req_beat1;
  wire [7:0]    req_take;
  wire [7:0]    resp_valid;
  wire [63:0]   resp_beat0;
  wire [63:0]   resp_beat1;
  wire [7:0]    resp_slot_full;
  wire [7:0]    cnt_discard;
  wire [7:0]    cnt_runt;
  wire [7:0]    cnt_extra;
  wire [7:0]    cnt_cell_in;
  wire [7:0]    cnt_cell_out;
  wire [31:0]   cnt_plane;

  // test
  wire          mbist_start;
  wire          mbist_close;
  wire          bist_run;
  wire [7:0]    port_idle;
  wire [7:0]    credits_rest;
  wire [3:0]    plane_mbist_done;
  wire [31:0]   plane_mbist_fail;
  reg  [3:0]    plane_done;
  // each plane's flags have a clock of their own
  // verilator lint_off MULTIDRIVEN
  reg  [31:0]   plane_fail;
  // verilator lint_on MULTIDRIVEN
  wire          egress_done;
  wire [31:0]   egress_fail;
  wire          st_running;
  wire          st_done;
  wire          st_fail;
  wire          st_timeout;
  wire          st_aborted;
  wire [31:0]   st_fail_plane;
  wire [31:0]   st_fail_egress;
  wire          bist_active;
  wire          bist_wen;
  wire [ADDR_BITS-1:0] bist_waddr;
  wire [63:0]   bist_wdata;
  wire          bist_ren;
  wire [ADDR_BITS-1:0] bist_raddr;

  // credit returns decoded per ingress port
  wire [255:0]  xp_return;
  wire [511:0]  eg_return;

  genvar i;
  genvar b;
  generate
    for (i = 0; i < 8; i = i + 1) begin : gen_return
      localparam integer SRC = i;
      for (b = 0; b < 32; b = b + 1) begin : gen_xp
        assign xp_return[i * 32 + b] = xcredit_valid[b] & (xcredit_src[b * 3 +: 3] == SRC[2:0]);
      end
      for (b = 0; b < 64; b = b + 1) begin : gen_eg
        localparam integer PLANE = (b / 2) % 4;
        localparam integer SLOT  = b % 2;
        assign eg_return[i * 64 + b] = ret_valid[b / 8] & (ret_src[(b / 8) * 3 +: 3] == SRC[2:0]) & (ret_plane[(b / 8) * 2 +: 2] == PLANE[1:0]) & (ret_eslot[b / 8] == SLOT[0]);
      end
    end
  endgenerate

  // ingress ports
  ingress_port #(
    .PORT (0),
    .W    (W)
  ) u_ingress0 (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .in_valid     (in_valid[0]),
    .in_sop       (in_sop[0]),
    .in_data      (in_data[0 +: 64]),
    .in_ready     (in_ready[0]),
    .bus_valid    (disp_valid[0 +: 4]),
    .bus_sop      (disp_sop[0]),
    .bus_data     (disp_data[0 +: 64]),
    .bus_tag      (disp_tag[0 +: 5]),
    .xp_return    (xp_return[0 +: 32]),
    .eg_return    (eg_return[0 +: 64]),
    .port_enable  (port_enable),
    .plane_enable (plane_enable),
    .hol_limit    (hol_limit),
    .req_valid    (req_valid[0]),
    .req_beat0    (req_beat0[0 +: 64]),
    .req_beat1    (req_beat1[0 +: 64]),
    .req_take     (req_take[0]),
    .cnt_discard  (cnt_discard[0]),
    .cnt_runt     (cnt_runt[0]),
    .cnt_extra    (cnt_extra[0]),
    .cnt_cell_in  (cnt_cell_in[0]),
    .cnt_plane    (cnt_plane[0 +: 4]),
    .mbist_close  (mbist_close),
    .port_idle    (port_idle[0]),
    .credits_rest (credits_rest[0])
  );

  ingress_port #(
    .PORT (1),
    .W    (W)
  ) u_ingress1 (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .in_valid     (in_valid[1]),
    .in_sop       (in_sop[1]),
    .in_data      (in_data[64 +: 64]),
    .in_ready     (in_ready[1]),
    .bus_valid    (disp_valid[4 +: 4]),
    .bus_sop      (disp_sop[1]),
    .bus_data     (disp_data[64 +: 64]),
    .bus_tag      (disp_tag[5 +: 5]),
    .xp_return    (xp_return[32 +: 32]),
    .eg_return    (eg_return[64 +: 64]),
    .port_enable  (port_enable),
    .plane_enable (plane_enable),
    .hol_limit    (hol_limit),
    .req_valid    (req_valid[1]),
    .req_beat0    (req_beat0[64 +: 64]),
    .req_beat1    (req_beat1[64 +: 64]),
    .req_take     (req_take[1]),
    .cnt_discard  (cnt_discard[1]),
    .cnt_runt     (cnt_runt[1]),
    .cnt_extra    (cnt_extra[1]),
    .cnt_cell_in  (cnt_cell_in[1]),
    .cnt_plane    (cnt_plane[4 +: 4]),
    .mbist_close  (mbist_close),
    .port_idle    (port_idle[1]),
    .credits_rest (credits_rest[1])
  );

  ingress_port #(
    .PORT (2),
    .W    (W)
  ) u_ingress2 (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .in_valid     (in_valid[2]),
    .in_sop       (in_sop[2]),
    .in_data      (in_data[128 +: 64]),
    .in_ready     (in_ready[2]),
    .bus_valid    (disp_valid[8 +: 4]),
    .bus_sop      (disp_sop[2]),
    .bus_data     (disp_data[128 +: 64]),
    .bus_tag      (disp_tag[10 +: 5]),
    .xp_return    (xp_return[64 +: 32]),
    .eg_return    (eg_return[128 +: 64]),
    .port_enable  (port_enable),
    .plane_enable (plane_enable),
    .hol_limit    (hol_limit),
    .req_valid    (req_valid[2]),
    .req_beat0    (req_beat0[128 +: 64]),
    .req_beat1    (req_beat1[128 +: 64]),
    .req_take     (req_take[2]),
    .cnt_discard  (cnt_discard[2]),
    .cnt_runt     (cnt_runt[2]),
    .cnt_extra    (cnt_extra[2]),
    .cnt_cell_in  (cnt_cell_in[2]),
    .cnt_plane    (cnt_plane[8 +: 4]),
    .mbist_close  (mbist_close),
    .port_idle    (port_idle[2]),
    .credits_rest (credits_rest[2])
  );

  ingress_port #(
    .PORT (3),
    .W    (W)
  ) u_ingress3 (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .in_valid     (in_valid[3]),
    .in_sop       (in_sop[3]),
    .in_data      (in_data[192 +: 64]),
    .in_ready     (in_ready[3]),
    .bus_valid    (disp_valid[12 +: 4]),
    .bus_sop      (disp_sop[3]),
    .bus_data     (disp_data[192 +: 64]),
    .bus_tag      (disp_tag[15 +: 5]),
    .xp_return    (xp_return[96 +: 32]),
    .eg_return    (eg_return[192 +: 64]),
    .port_enable  (port_enable),
    .plane_enable (plane_enable),
    .hol_limit    (hol_limit),
    .req_valid    (req_valid[3]),
    .req_beat0    (req_beat0[192 +: 64]),
    .req_beat1    (req_beat1[192 +: 64]),
    .req_take     (req_take[3]),
    .cnt_discard  (cnt_discard[3]),
    .cnt_runt     (cnt_runt[3]),
    .cnt_extra    (cnt_extra[3]),
    .cnt_cell_in  (cnt_cell_in[3]),
    .cnt_plane    (cnt_plane[12 +: 4]),
    .mbist_close  (mbist_close),
    .port_idle    (port_idle[3]),
    .credits_rest (credits_rest[3])
  );

  ingress_port #(
    .PORT (4),
    .W    (W)
  ) u_ingress4 (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .in_valid     (in_valid[4]),
    .in_sop       (in_sop[4]),
    .in_data      (in_data[256 +: 64]),
    .in_ready     (in_ready[4]),
    .bus_valid    (disp_valid[16 +: 4]),
    .bus_sop      (disp_sop[4]),
    .bus_data     (disp_data[256 +: 64]),
    .bus_tag      (disp_tag[20 +: 5]),
    .xp_return    (xp_return[128 +: 32]),
    .eg_return    (eg_return[256 +: 64]),
    .port_enable  (port_enable),
    .plane_enable (plane_enable),
    .hol_limit    (hol_limit),
    .req_valid    (req_valid[4]),
    .req_beat0    (req_beat0[256 +: 64]),
    .req_beat1    (req_beat1[256 +: 64]),
    .req_take     (req_take[4]),
    .cnt_discard  (cnt_discard[4]),
    .cnt_runt     (cnt_runt[4]),
    .cnt_extra    (cnt_extra[4]),
    .cnt_cell_in  (cnt_cell_in[4]),
    .cnt_plane    (cnt_plane[16 +: 4]),
    .mbist_close  (mbist_close),
    .port_idle    (port_idle[4]),
    .credits_rest (credits_rest[4])
  );

  ingress_port #(
    .PORT (5),
    .W    (W)
  ) u_ingress5 (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .in_valid     (in_valid[5]),
    .in_sop       (in_sop[5]),
    .in_data      (in_data[320 +: 64]),
    .in_ready     (in_ready[5]),
    .bus_valid    (disp_valid[20 +: 4]),
    .bus_sop      (disp_sop[5]),
    .bus_data     (disp_data[320 +: 64]),
    .bus_tag      (disp_tag[25 +: 5]),
    .xp_return    (xp_return[160 +: 32]),
    .eg_return    (eg_return[320 +: 64]),
    .port_enable  (port_enable),
    .plane_enable (plane_enable),
    .hol_limit    (hol_limit),
    .req_valid    (req_valid[5]),
    .req_beat0    (req_beat0[320 +: 64]),
    .req_beat1    (req_beat1[320 +: 64]),
    .req_take     (req_take[5]),
    .cnt_discard  (cnt_discard[5]),
    .cnt_runt     (cnt_runt[5]),
    .cnt_extra    (cnt_extra[5]),
    .cnt_cell_in  (cnt_cell_in[5]),
    .cnt_plane    (cnt_plane[20 +: 4]),
    .mbist_close  (mbist_close),
    .port_idle    (port_idle[5]),
    .credits_rest (credits_rest[5])
  );

  ingress_port #(
    .PORT (6),
    .W    (W)
  ) u_ingress6 (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .in_valid     (in_valid[6]),
    .in_sop       (in_sop[6]),
    .in_data      (in_data[384 +: 64]),
    .in_ready     (in_ready[6]),
    .bus_valid    (disp_valid[24 +: 4]),
    .bus_sop      (disp_sop[6]),
    .bus_data     (disp_data[384 +: 64]),
    .bus_tag      (disp_tag[30 +: 5]),
    .xp_return    (xp_return[192 +: 32]),
    .eg_return    (eg_return[384 +: 64]),
    .port_enable  (port_enable),
    .plane_enable (plane_enable),
    .hol_limit    (hol_limit),
    .req_valid    (req_valid[6]),
    .req_beat0    (req_beat0[384 +: 64]),
    .req_beat1    (req_beat1[384 +: 64]),
    .req_take     (req_take[6]),
    .cnt_discard  (cnt_discard[6]),
    .cnt_runt     (cnt_runt[6]),
    .cnt_extra    (cnt_extra[6]),
    .cnt_cell_in  (cnt_cell_in[6]),
    .cnt_plane    (cnt_plane[24 +: 4]),
    .mbist_close  (mbist_close),
    .port_idle    (port_idle[6]),
    .credits_rest (credits_rest[6])
  );

  ingress_port #(
    .PORT (7),
    .W    (W)
  ) u_ingress7 (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .in_valid     (in_valid[7]),
    .in_sop       (in_sop[7]),
    .in_data      (in_data[448 +: 64]),
    .in_ready     (in_ready[7]),
    .bus_valid    (disp_valid[28 +: 4]),
    .bus_sop      (disp_sop[7]),
    .bus_data     (disp_data[448 +: 64]),
    .bus_tag      (disp_tag[35 +: 5]),
    .xp_return    (xp_return[224 +: 32]),
    .eg_return    (eg_return[448 +: 64]),
    .port_enable  (port_enable),
    .plane_enable (plane_enable),
    .hol_limit    (hol_limit),
    .req_valid    (req_valid[7]),
    .req_beat0    (req_beat0[448 +: 64]),
    .req_beat1    (req_beat1[448 +: 64]),
    .req_take     (req_take[7]),
    .cnt_discard  (cnt_discard[7]),
    .cnt_runt     (cnt_runt[7]),
    .cnt_extra    (cnt_extra[7]),
    .cnt_cell_in  (cnt_cell_in[7]),
    .cnt_plane    (cnt_plane[28 +: 4]),
    .mbist_close  (mbist_close),
    .port_idle    (port_idle[7]),
    .credits_rest (credits_rest[7])
  );

  // transport registers, placed midway between the hub and the planes
  transport_stage u_xport0 (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .scan_en   (scan_en),
    .in_valid  (disp_valid[0 +: 4]),
    .in_sop    (disp_sop[0]),
    .in_data   (disp_data[0 +: 64]),
    .in_tag    (disp_tag[0 +: 5]),
    .out_valid (bus_valid[0 +: 4]),
    .out_sop   (bus_sop[0]),
    .out_data  (bus_data[0 +: 64]),
    .out_tag   (bus_tag[0 +: 5])
  );

  transport_stage u_xport1 (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .scan_en   (scan_en),
    .in_valid  (disp_valid[4 +: 4]),
    .in_sop    (disp_sop[1]),
    .in_data   (disp_data[64 +: 64]),
    .in_tag    (disp_tag[5 +: 5]),
    .out_valid (bus_valid[4 +: 4]),
    .out_sop   (bus_sop[1]),
    .out_data  (bus_data[64 +: 64]),
    .out_tag   (bus_tag[5 +: 5])
  );

  transport_stage u_xport2 (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .scan_en   (scan_en),
    .in_valid  (disp_valid[8 +: 4]),
    .in_sop    (disp_sop[2]),
    .in_data   (disp_data[128 +: 64]),
    .in_tag    (disp_tag[10 +: 5]),
    .out_valid (bus_valid[8 +: 4]),
    .out_sop   (bus_sop[2]),
    .out_data  (bus_data[128 +: 64]),
    .out_tag   (bus_tag[10 +: 5])
  );

  transport_stage u_xport3 (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .scan_en   (scan_en),
    .in_valid  (disp_valid[12 +: 4]),
    .in_sop    (disp_sop[3]),
    .in_data   (disp_data[192 +: 64]),
    .in_tag    (disp_tag[15 +: 5]),
    .out_valid (bus_valid[12 +: 4]),
    .out_sop   (bus_sop[3]),
    .out_data  (bus_data[192 +: 64]),
    .out_tag   (bus_tag[15 +: 5])
  );

  transport_stage u_xport4 (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .scan_en   (scan_en),
    .in_valid  (disp_valid[16 +: 4]),
    .in_sop    (disp_sop[4]),
    .in_data   (disp_data[256 +: 64]),
    .in_tag    (disp_tag[20 +: 5]),
    .out_valid (bus_valid[16 +: 4]),
    .out_sop   (bus_sop[4]),
    .out_data  (bus_data[256 +: 64]),
    .out_tag   (bus_tag[20 +: 5])
  );

  transport_stage u_xport5 (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .scan_en   (scan_en),
    .in_valid  (disp_valid[20 +: 4]),
    .in_sop    (disp_sop[5]),
    .in_data   (disp_data[320 +: 64]),
    .in_tag    (disp_tag[25 +: 5]),
    .out_valid (bus_valid[20 +: 4]),
    .out_sop   (bus_sop[5]),
    .out_data  (bus_data[320 +: 64]),
    .out_tag   (bus_tag[25 +: 5])
  );

  transport_stage u_xport6 (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .scan_en   (scan_en),
    .in_valid  (disp_valid[24 +: 4]),
    .in_sop    (disp_sop[6]),
    .in_data   (disp_data[384 +: 64]),
    .in_tag    (disp_tag[30 +: 5]),
    .out_valid (bus_valid[24 +: 4]),
    .out_sop   (bus_sop[6]),
    .out_data  (bus_data[384 +: 64]),
    .out_tag   (bus_tag[30 +: 5])
  );

  transport_stage u_xport7 (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .scan_en   (scan_en),
    .in_valid  (disp_valid[28 +: 4]),
    .in_sop    (disp_sop[7]),
    .in_data   (disp_data[448 +: 64]),
    .in_tag    (disp_tag[35 +: 5]),
    .out_valid (bus_valid[28 +: 4]),
    .out_sop   (bus_sop[7]),
    .out_data  (bus_data[448 +: 64]),
    .out_tag   (bus_tag[35 +: 5])
  );

  // reset and MBIST run, registered on their way to each plane
  reg  [3:0] plane_rst_n;
  reg  [3:0] plane_run;

  always @(posedge clk) begin
    plane_rst_n <= {4{rst_sync_n}};
  end

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      plane_run <= 4'd0;
    end else begin
      plane_run <= {4{bist_run}};
    end
  end

  // crosspoint credits, registered on their way back from each plane
  credit_stage u_xcredit0 (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .scan_en   (scan_en),
    .in_valid  (plane_credit_valid[0 +: 8]),
    .in_src    (plane_credit_src[0 +: 24]),
    .out_valid (xcredit_valid[0 +: 8]),
    .out_src   (xcredit_src[0 +: 24])
  );

  credit_stage u_xcredit1 (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .scan_en   (scan_en),
    .in_valid  (plane_credit_valid[8 +: 8]),
    .in_src    (plane_credit_src[24 +: 24]),
    .out_valid (xcredit_valid[8 +: 8]),
    .out_src   (xcredit_src[24 +: 24])
  );

  credit_stage u_xcredit2 (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .scan_en   (scan_en),
    .in_valid  (plane_credit_valid[16 +: 8]),
    .in_src    (plane_credit_src[48 +: 24]),
    .out_valid (xcredit_valid[16 +: 8]),
    .out_src   (xcredit_src[48 +: 24])
  );

  credit_stage u_xcredit3 (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .scan_en   (scan_en),
    .in_valid  (plane_credit_valid[24 +: 8]),
    .in_src    (plane_credit_src[72 +: 24]),
    .out_valid (xcredit_valid[24 +: 8]),
    .out_src   (xcredit_src[72 +: 24])
  );

  // MBIST results, registered twice on their way back from the planes
  // The first stage can then be placed by the planes and the second by the
  // sequencer in the hub. Done and fail take the same two cycles.
  reg  [3:0]  plane_done_relay;
  // verilator lint_off MULTIDRIVEN
  reg  [31:0] plane_fail_relay;
  // verilator lint_on MULTIDRIVEN

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      plane_done_relay <= 4'd0;
      plane_done <= 4'd0;
    end else begin
      plane_done_relay <= plane_mbist_done;
      plane_done <= plane_done_relay;
    end
  end

  // A plane's fail flags are read only with its done, so each stage takes them
  // only while the done beside it is high.
  generate
    for (i = 0; i < 4; i = i + 1) begin : gen_fail
      wire relay_clk;
      wire fail_clk;

      clock_gate u_cg_relay (
        .clk         (clk),
        .enable      (plane_mbist_done[i]),
        .test_enable (scan_en),
        .gated_clk   (relay_clk)
      );

      clock_gate u_cg_fail (
        .clk         (clk),
        .enable      (plane_done_relay[i]),
        .test_enable (scan_en),
        .gated_clk   (fail_clk)
      );

      always @(posedge relay_clk) begin
        plane_fail_relay[i * 8 +: 8] <= plane_mbist_fail[i * 8 +: 8];
      end

      always @(posedge fail_clk) begin
        plane_fail[i * 8 +: 8] <= plane_fail_relay[i * 8 +: 8];
      end
    end
  endgenerate

  // planes
  wire [7:0] plane0_xin_valid;
  wire [7:0] plane0_xin_sop;

  assign plane0_xin_valid = {bus_valid[28], bus_valid[24], bus_valid[20], bus_valid[16], bus_valid[12], bus_valid[8], bus_valid[4], bus_valid[0]};
  assign plane0_xin_sop = plane0_xin_valid & bus_sop;

  xbar_plane u_plane0 (
    .clk           (clk),
    .rst_n         (plane_rst_n[0]),
    .xin_valid     (plane0_xin_valid),
    .xin_sop       (plane0_xin_sop),
    .xin_data      (bus_data),
    .xin_tag       (bus_tag),
    .xout_valid    (xout_valid[0 +: 8]),
    .xout_sop      (xout_sop[0 +: 8]),
    .xout_data     (xout_data[0 +: 512]),
    .xout_tag      (xout_tag[0 +: 64]),
    .xcredit_valid (plane_credit_valid[0 +: 8]),
    .xcredit_src   (plane_credit_src[0 +: 24]),
    .mbist_run     (plane_run[0]),
    .mbist_done    (plane_mbist_done[0]),
    .mbist_fail    (plane_mbist_fail[0 +: 8]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[0 +: 8]),
    .scan_out      (scan_out[0 +: 8])
  );

  wire [7:0] plane1_xin_valid;
  wire [7:0] plane1_xin_sop;

  assign plane1_xin_valid = {bus_valid[29], bus_valid[25], bus_valid[21], bus_valid[17], bus_valid[13], bus_valid[9], bus_valid[5], bus_valid[1]};
  assign plane1_xin_sop = plane1_xin_valid & bus_sop;

  xbar_plane u_plane1 (
    .clk           (clk),
    .rst_n         (plane_rst_n[1]),
    .xin_valid     (plane1_xin_valid),
    .xin_sop       (plane1_xin_sop),
    .xin_data      (bus_data),
    .xin_tag       (bus_tag),
    .xout_valid    (xout_valid[8 +: 8]),
    .xout_sop      (xout_sop[8 +: 8]),
    .xout_data     (xout_data[512 +: 512]),
    .xout_tag      (xout_tag[64 +: 64]),
    .xcredit_valid (plane_credit_valid[8 +: 8]),
    .xcredit_src   (plane_credit_src[24 +: 24]),
    .mbist_run     (plane_run[1]),
    .mbist_done    (plane_mbist_done[1]),
    .mbist_fail    (plane_mbist_fail[8 +: 8]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[8 +: 8]),
    .scan_out      (scan_out[8 +: 8])
  );

  wire [7:0] plane2_xin_valid;
  wire [7:0] plane2_xin_sop;

  assign plane2_xin_valid = {bus_valid[30], bus_valid[26], bus_valid[22], bus_valid[18], bus_valid[14], bus_valid[10], bus_valid[6], bus_valid[2]};
  assign plane2_xin_sop = plane2_xin_valid & bus_sop;

  xbar_plane u_plane2 (
    .clk           (clk),
    .rst_n         (plane_rst_n[2]),
    .xin_valid     (plane2_xin_valid),
    .xin_sop       (plane2_xin_sop),
    .xin_data      (bus_data),
    .xin_tag       (bus_tag),
    .xout_valid    (xout_valid[16 +: 8]),
    .xout_sop      (xout_sop[16 +: 8]),
    .xout_data     (xout_data[1024 +: 512]),
    .xout_tag      (xout_tag[128 +: 64]),
    .xcredit_valid (plane_credit_valid[16 +: 8]),
    .xcredit_src   (plane_credit_src[48 +: 24]),
    .mbist_run     (plane_run[2]),
    .mbist_done    (plane_mbist_done[2]),
    .mbist_fail    (plane_mbist_fail[16 +: 8]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[16 +: 8]),
    .scan_out      (scan_out[16 +: 8])
  );

  wire [7:0] plane3_xin_valid;
  wire [7:0] plane3_xin_sop;

  assign plane3_xin_valid = {bus_valid[31], bus_valid[27], bus_valid[23], bus_valid[19], bus_valid[15], bus_valid[11], bus_valid[7], bus_valid[3]};
  assign plane3_xin_sop = plane3_xin_valid & bus_sop;

  xbar_plane u_plane3 (
    .clk           (clk),
    .rst_n         (plane_rst_n[3]),
    .xin_valid     (plane3_xin_valid),
    .xin_sop       (plane3_xin_sop),
    .xin_data      (bus_data),
    .xin_tag       (bus_tag),
    .xout_valid    (xout_valid[24 +: 8]),
    .xout_sop      (xout_sop[24 +: 8]),
    .xout_data     (xout_data[1536 +: 512]),
    .xout_tag      (xout_tag[192 +: 64]),
    .xcredit_valid (plane_credit_valid[24 +: 8]),
    .xcredit_src   (plane_credit_src[72 +: 24]),
    .mbist_run     (plane_run[3]),
    .mbist_done    (plane_mbist_done[3]),
    .mbist_fail    (plane_mbist_fail[24 +: 8]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[24 +: 8]),
    .scan_out      (scan_out[24 +: 8])
  );

  // the top's own chains are stitched in layout
  assign scan_out[55:32] = 24'd0;

  // egress banks
  egress_bank #(
    .W (W)
  ) u_ebank_p0_o0 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .xout_valid  (xout_valid[0]),
    .xout_sop    (xout_sop[0]),
    .xout_data   (xout_data[0 +: 64]),
    .xout_tag    (xout_tag[0 +: 8]),
    .arr_hot     (arr_hot[0 +: 8]),
    .arr_seq     (arr_seq[0 +: 4]),
    .arr_eslot   (arr_eslot[0]),
    .ren         (egress_ren[0]),
    .raddr       (egress_raddr[0 * ADDR_BITS +: ADDR_BITS]),
    .rsel        (bank_rsel[0]),
    .rdata       (bank_rdata[0 +: 64]),
    .bist_active (bist_active),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_ones   (bist_ones[0]),
    .bist_any    (bist_any[0])
  );

  egress_bank #(
    .W (W)
  ) u_ebank_p0_o1 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .xout_valid  (xout_valid[1]),
    .xout_sop    (xout_sop[1]),
    .xout_data   (xout_data[64 +: 64]),
    .xout_tag    (xout_tag[8 +: 8]),
    .arr_hot     (arr_hot[8 +: 8]),
    .arr_seq     (arr_seq[4 +: 4]),
    .arr_eslot   (arr_eslot[1]),
    .ren         (egress_ren[4]),
    .raddr       (egress_raddr[1 * ADDR_BITS +: ADDR_BITS]),
    .rsel        (bank_rsel[1]),
    .rdata       (bank_rdata[64 +: 64]),
    .bist_active (bist_active),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_ones   (bist_ones[1]),
    .bist_any    (bist_any[1])
  );

  egress_bank #(
    .W (W)
  ) u_ebank_p0_o2 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .xout_valid  (xout_valid[2]),
    .xout_sop    (xout_sop[2]),
    .xout_data   (xout_data[128 +: 64]),
    .xout_tag    (xout_tag[16 +: 8]),
    .arr_hot     (arr_hot[16 +: 8]),
    .arr_seq     (arr_seq[8 +: 4]),
    .arr_eslot   (arr_eslot[2]),
    .ren         (egress_ren[8]),
    .raddr       (egress_raddr[2 * ADDR_BITS +: ADDR_BITS]),
    .rsel        (bank_rsel[2]),
    .rdata       (bank_rdata[128 +: 64]),
    .bist_active (bist_active),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_ones   (bist_ones[2]),
    .bist_any    (bist_any[2])
  );

  egress_bank #(
    .W (W)
  ) u_ebank_p0_o3 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .xout_valid  (xout_valid[3]),
    .xout_sop    (xout_sop[3]),
    .xout_data   (xout_data[192 +: 64]),
    .xout_tag    (xout_tag[24 +: 8]),
    .arr_hot     (arr_hot[24 +: 8]),
    .arr_seq     (arr_seq[12 +: 4]),
    .arr_eslot   (arr_eslot[3]),
    .ren         (egress_ren[12]),
    .raddr       (egress_raddr[3 * ADDR_BITS +: ADDR_BITS]),
    .rsel        (bank_rsel[3]),
    .rdata       (bank_rdata[192 +: 64]),
    .bist_active (bist_active),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_ones   (bist_ones[3]),
    .bist_any    (bist_any[3])
  );

  egress_bank #(
    .W (W)
  ) u_ebank_p0_o4 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .xout_valid  (xout_valid[4]),
    .xout_sop    (xout_sop[4]),
    .xout_data   (xout_data[256 +: 64]),
    .xout_tag    (xout_tag[32 +: 8]),
    .arr_hot     (arr_hot[32 +: 8]),
    .arr_seq     (arr_seq[16 +: 4]),
    .arr_eslot   (arr_eslot[4]),
    .ren         (egress_ren[16]),
    .raddr       (egress_raddr[4 * ADDR_BITS +: ADDR_BITS]),
    .rsel        (bank_rsel[4]),
    .rdata       (bank_rdata[256 +: 64]),
    .bist_active (bist_active),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_ones   (bist_ones[4]),
    .bist_any    (bist_any[4])
  );

  egress_bank #(
    .W (W)
  ) u_ebank_p0_o5 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .xout_valid  (xout_valid[5]),
    .xout_sop    (xout_sop[5]),
    .xout_data   (xout_data[320 +: 64]),
    .xout_tag    (xout_tag[40 +: 8]),
    .arr_hot     (arr_hot[40 +: 8]),
    .arr_seq     (arr_seq[20 +: 4]),
    .arr_eslot   (arr_eslot[5]),
    .ren         (egress_ren[20]),
    .raddr       (egress_raddr[5 * ADDR_BITS +: ADDR_BITS]),
    .rsel        (bank_rsel[5]),
    .rdata       (bank_rdata[320 +: 64]),
    .bist_active (bist_active),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_ones   (bist_ones[5]),
    .bist_any    (bist_any[5])
  );

  egress_bank #(
    .W (W)
  ) u_ebank_p0_o6 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .xout_valid  (xout_valid[6]),
    .xout_sop    (xout_sop[6]),
    .xout_data   (xout_data[384 +: 64]),
    .xout_tag    (xout_tag[48 +: 8]),
    .arr_hot     (arr_hot[48 +: 8]),
    .arr_seq     (arr_seq[24 +: 4]),
    .arr_eslot   (arr_eslot[6]),
    .ren         (egress_ren[24]),
    .raddr       (egress_raddr[6 * ADDR_BITS +: ADDR_BITS]),
    .rsel        (bank_rsel[6]),
    .rdata       (bank_rdata[384 +: 64]),
    .bist_active (bist_active),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_ones   (bist_ones[6]),
    .bist_any    (bist_any[6])
  );

  egress_bank #(
    .W (W)
  ) u_ebank_p0_o7 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .xout_valid  (xout_valid[7]),
    .xout_sop    (xout_sop[7]),
    .xout_data   (xout_data[448 +: 64]),
    .xout_tag    (xout_tag[56 +: 8]),
    .arr_hot     (arr_hot[56 +: 8]),
    .arr_seq     (arr_seq[28 +: 4]),
    .arr_eslot   (arr_eslot[7]),
    .ren         (egress_ren[28]),
    .raddr       (egress_raddr[7 * ADDR_BITS +: ADDR_BITS]),
    .rsel        (bank_rsel[7]),
    .rdata       (bank_rdata[448 +: 64]),
    .bist_active (bist_active),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_ones   (bist_ones[7]),
    .bist_any    (bist_any[7])
  );

  egress_bank #(
    .W (W)
  ) u_ebank_p1_o0 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .xout_valid  (xout_valid[8]),
    .xout_sop    (xout_sop[8]),
    .xout_data   (xout_data[512 +: 64]),
    .xout_tag    (xout_tag[64 +: 8]),
    .arr_hot     (arr_hot[64 +: 8]),
    .arr_seq     (arr_seq[32 +: 4]),
    .arr_eslot   (arr_eslot[8]),
    .ren         (egress_ren[1]),
    .raddr       (egress_raddr[0 * ADDR_BITS +: ADDR_BITS]),
    .rsel        (bank_rsel[8]),
    .rdata       (bank_rdata[512 +: 64]),
    .bist_active (bist_active),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_ones   (bist_ones[8]),
    .bist_any    (bist_any[8])
  );

  egress_bank #(
    .W (W)
  ) u_ebank_p1_o1 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .xout_valid  (xout_valid[9]),
    .xout_sop    (xout_sop[9]),
    .xout_data   (xout_data[576 +: 64]),
    .xout_tag    (xout_tag[72 +: 8]),
    .arr_hot     (arr_hot[72 +: 8]),
    .arr_seq     (arr_seq[36 +: 4]),
    .arr_eslot   (arr_eslot[9]),
    .ren         (egress_ren[5]),
    .raddr       (egress_raddr[1 * ADDR_BITS +: ADDR_BITS]),
    .rsel        (bank_rsel[9]),
    .rdata       (bank_rdata[576 +: 64]),
    .bist_active (bist_active),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_ones   (bist_ones[9]),
    .bist_any    (bist_any[9])
  );

  egress_bank #(
    .W (W)
  ) u_ebank_p1_o2 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .xout_valid  (xout_valid[10]),
    .xout_sop    (xout_sop[10]),
    .xout_data   (xout_data[640 +: 64]),
    .xout_tag    (xout_tag[80 +: 8]),
    .arr_hot     (arr_hot[80 +: 8]),
    .arr_seq     (arr_seq[40 +: 4]),
    .arr_eslot   (arr_eslot[10]),
    .ren         (egress_ren[9]),
    .raddr       (egress_raddr[2 * ADDR_BITS +: ADDR_BITS]),
    .rsel        (bank_rsel[10]),
    .rdata       (bank_rdata[640 +: 64]),
    .bist_active (bist_active),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_ones   (bist_ones[10]),
    .bist_any    (bist_any[10])
  );

  egress_bank #(
    .W (W)
  ) u_ebank_p1_o3 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .xout_valid  (xout_valid[11]),
    .xout_sop    (xout_sop[11]),
    .xout_data   (xout_data[704 +: 64]),
    .xout_tag    (xout_tag[88 +: 8]),
    .arr_hot     (arr_hot[88 +: 8]),
    .arr_seq     (arr_seq[44 +: 4]),
    .arr_eslot   (arr_eslot[11]),
    .ren         (egress_ren[13]),
    .raddr       (egress_raddr[3 * ADDR_BITS +: ADDR_BITS]),
    .rsel        (bank_rsel[11]),
    .rdata       (bank_rdata[704 +: 64]),
    .bist_active (bist_active),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_ones   (bist_ones[11]),
    .bist_any    (bist_any[11])
  );

  egress_bank #(
    .W (W)
  ) u_ebank_p1_o4 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .xout_valid  (xout_valid[12]),
    .xout_sop    (xout_sop[12]),
    .xout_data   (xout_data[768 +: 64]),
    .xout_tag    (xout_tag[96 +: 8]),
    .arr_hot     (arr_hot[96 +: 8]),
    .arr_seq     (arr_seq[48 +: 4]),
    .arr_eslot   (arr_eslot[12]),
    .ren         (egress_ren[17]),
    .raddr       (egress_raddr[4 * ADDR_BITS +: ADDR_BITS]),
    .rsel        (bank_rsel[12]),
    .rdata       (bank_rdata[768 +: 64]),
    .bist_active (bist_active),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_ones   (bist_ones[12]),
    .bist_any    (bist_any[12])
  );

  egress_bank #(
    .W (W)
  ) u_ebank_p1_o5 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .xout_valid  (xout_valid[13]),
    .xout_sop    (xout_sop[13]),
    .xout_data   (xout_data[832 +: 64]),
    .xout_tag    (xout_tag[104 +: 8]),
    .arr_hot     (arr_hot[104 +: 8]),
    .arr_seq     (arr_seq[52 +: 4]),
    .arr_eslot   (arr_eslot[13]),
    .ren         (egress_ren[21]),
    .raddr       (egress_raddr[5 * ADDR_BITS +: ADDR_BITS]),
    .rsel        (bank_rsel[13]),
    .rdata       (bank_rdata[832 +: 64]),
    .bist_active (bist_active),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_ones   (bist_ones[13]),
    .bist_any    (bist_any[13])
  );

  egress_bank #(
    .W (W)
  ) u_ebank_p1_o6 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .xout_valid  (xout_valid[14]),
    .xout_sop    (xout_sop[14]),
    .xout_data   (xout_data[896 +: 64]),
    .xout_tag    (xout_tag[112 +: 8]),
    .arr_hot     (arr_hot[112 +: 8]),
    .arr_seq     (arr_seq[56 +: 4]),
    .arr_eslot   (arr_eslot[14]),
    .ren         (egress_ren[25]),
    .raddr       (egress_raddr[6 * ADDR_BITS +: ADDR_BITS]),
    .rsel        (bank_rsel[14]),
    .rdata       (bank_rdata[896 +: 64]),
    .bist_active (bist_active),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_ones   (bist_ones[14]),
    .bist_any    (bist_any[14])
  );

  egress_bank #(
    .W (W)
  ) u_ebank_p1_o7 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .xout_valid  (xout_valid[15]),
    .xout_sop    (xout_sop[15]),
    .xout_data   (xout_data[960 +: 64]),
    .xout_tag    (xout_tag[120 +: 8]),
    .arr_hot     (arr_hot[120 +: 8]),
    .arr_seq     (arr_seq[60 +: 4]),
    .arr_eslot   (arr_eslot[15]),
    .ren         (egress_ren[29]),
    .raddr       (egress_raddr[7 * ADDR_BITS +: ADDR_BITS]),
    .rsel        (bank_rsel[15]),
    .rdata       (bank_rdata[960 +: 64]),
    .bist_active (bist_active),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_ones   (bist_ones[15]),
    .bist_any    (bist_any[15])
  );

  egress_bank #(
    .W (W)
  ) u_ebank_p2_o0 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .xout_valid  (xout_valid[16]),
    .xout_sop    (xout_sop[16]),
    .xout_data   (xout_data[1024 +: 64]),
    .xout_tag    (xout_tag[128 +: 8]),
    .arr_hot     (arr_hot[128 +: 8]),
    .arr_seq     (arr_seq[64 +: 4]),
    .arr_eslot   (arr_eslot[16]),
    .ren         (egress_ren[2]),
    .raddr       (egress_raddr[0 * ADDR_BITS +: ADDR_BITS]),
    .rsel        (bank_rsel[16]),
    .rdata       (bank_rdata[1024 +: 64]),
    .bist_active (bist_active),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_ones   (bist_ones[16]),
    .bist_any    (bist_any[16])
  );

  egress_bank #(
    .W (W)
  ) u_ebank_p2_o1 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .xout_valid  (xout_valid[17]),
    .xout_sop    (xout_sop[17]),
    .xout_data   (xout_data[1088 +: 64]),
    .xout_tag    (xout_tag[136 +: 8]),
    .arr_hot     (arr_hot[136 +: 8]),
    .arr_seq     (arr_seq[68 +: 4]),
    .arr_eslot   (arr_eslot[17]),
    .ren         (egress_ren[6]),
    .raddr       (egress_raddr[1 * ADDR_BITS +: ADDR_BITS]),
    .rsel        (bank_rsel[17]),
    .rdata       (bank_rdata[1088 +: 64]),
    .bist_active (bist_active),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_ones   (bist_ones[17]),
    .bist_any    (bist_any[17])
  );

  egress_bank #(
    .W (W)
  ) u_ebank_p2_o2 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .xout_valid  (xout_valid[18]),
    .xout_sop    (xout_sop[18]),
    .xout_data   (xout_data[1152 +: 64]),
    .xout_tag    (xout_tag[144 +: 8]),
    .arr_hot     (arr_hot[144 +: 8]),
    .arr_seq     (arr_seq[72 +: 4]),
    .arr_eslot   (arr_eslot[18]),
    .ren         (egress_ren[10]),
    .raddr       (egress_raddr[2 * ADDR_BITS +: ADDR_BITS]),
    .rsel        (bank_rsel[18]),
    .rdata       (bank_rdata[1152 +: 64]),
    .bist_active (bist_active),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_ones   (bist_ones[18]),
    .bist_any    (bist_any[18])
  );

  egress_bank #(
    .W (W)
  ) u_ebank_p2_o3 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .xout_valid  (xout_valid[19]),
    .xout_sop    (xout_sop[19]),
    .xout_data   (xout_data[1216 +: 64]),
    .xout_tag    (xout_tag[152 +: 8]),
    .arr_hot     (arr_hot[152 +: 8]),
    .arr_seq     (arr_seq[76 +: 4]),
    .arr_eslot   (arr_eslot[19]),
    .ren         (egress_ren[14]),
    .raddr       (egress_raddr[3 * ADDR_BITS +: ADDR_BITS]),
    .rsel        (bank_rsel[19]),
    .rdata       (bank_rdata[1216 +: 64]),
    .bist_active (bist_active),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_ones   (bist_ones[19]),
    .bist_any    (bist_any[19])
  );

  egress_bank #(
    .W (W)
  ) u_ebank_p2_o4 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .xout_valid  (xout_valid[20]),
    .xout_sop    (xout_sop[20]),
    .xout_data   (xout_data[1280 +: 64]),
    .xout_tag    (xout_tag[160 +: 8]),
    .arr_hot     (arr_hot[160 +: 8]),
    .arr_seq     (arr_seq[80 +: 4]),
    .arr_eslot   (arr_eslot[20]),
    .ren         (egress_ren[18]),
    .raddr       (egress_raddr[4 * ADDR_BITS +: ADDR_BITS]),
    .rsel        (bank_rsel[20]),
    .rdata       (bank_rdata[1280 +: 64]),
    .bist_active (bist_active),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_ones   (bist_ones[20]),
    .bist_any    (bist_any[20])
  );

  egress_bank #(
    .W (W)
  ) u_ebank_p2_o5 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .xout_valid  (xout_valid[21]),
    .xout_sop    (xout_sop[21]),
    .xout_data   (xout_data[1344 +: 64]),
    .xout_tag    (xout_tag[168 +: 8]),
    .arr_hot     (arr_hot[168 +: 8]),
    .arr_seq     (arr_seq[84 +: 4]),
    .arr_eslot   (arr_eslot[21]),
    .ren         (egress_ren[22]),
    .raddr       (egress_raddr[5 * ADDR_BITS +: ADDR_BITS]),
    .rsel        (bank_rsel[21]),
    .rdata       (bank_rdata[1344 +: 64]),
    .bist_active (bist_active),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_ones   (bist_ones[21]),
    .bist_any    (bist_any[21])
  );

  egress_bank #(
    .W (W)
  ) u_ebank_p2_o6 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .xout_valid  (xout_valid[22]),
    .xout_sop    (xout_sop[22]),
    .xout_data   (xout_data[1408 +: 64]),
    .xout_tag    (xout_tag[176 +: 8]),
    .arr_hot     (arr_hot[176 +: 8]),
    .arr_seq     (arr_seq[88 +: 4]),
    .arr_eslot   (arr_eslot[22]),
    .ren         (egress_ren[26]),
    .raddr       (egress_raddr[6 * ADDR_BITS +: ADDR_BITS]),
    .rsel        (bank_rsel[22]),
    .rdata       (bank_rdata[1408 +: 64]),
    .bist_active (bist_active),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_ones   (bist_ones[22]),
    .bist_any    (bist_any[22])
  );

  egress_bank #(
    .W (W)
  ) u_ebank_p2_o7 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .xout_valid  (xout_valid[23]),
    .xout_sop    (xout_sop[23]),
    .xout_data   (xout_data[1472 +: 64]),
    .xout_tag    (xout_tag[184 +: 8]),
    .arr_hot     (arr_hot[184 +: 8]),
    .arr_seq     (arr_seq[92 +: 4]),
    .arr_eslot   (arr_eslot[23]),
    .ren         (egress_ren[30]),
    .raddr       (egress_raddr[7 * ADDR_BITS +: ADDR_BITS]),
    .rsel        (bank_rsel[23]),
    .rdata       (bank_rdata[1472 +: 64]),
    .bist_active (bist_active),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_ones   (bist_ones[23]),
    .bist_any    (bist_any[23])
  );

  egress_bank #(
    .W (W)
  ) u_ebank_p3_o0 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .xout_valid  (xout_valid[24]),
    .xout_sop    (xout_sop[24]),
    .xout_data   (xout_data[1536 +: 64]),
    .xout_tag    (xout_tag[192 +: 8]),
    .arr_hot     (arr_hot[192 +: 8]),
    .arr_seq     (arr_seq[96 +: 4]),
    .arr_eslot   (arr_eslot[24]),
    .ren         (egress_ren[3]),
    .raddr       (egress_raddr[0 * ADDR_BITS +: ADDR_BITS]),
    .rsel        (bank_rsel[24]),
    .rdata       (bank_rdata[1536 +: 64]),
    .bist_active (bist_active),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_ones   (bist_ones[24]),
    .bist_any    (bist_any[24])
  );

  egress_bank #(
    .W (W)
  ) u_ebank_p3_o1 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .xout_valid  (xout_valid[25]),
    .xout_sop    (xout_sop[25]),
    .xout_data   (xout_data[1600 +: 64]),
    .xout_tag    (xout_tag[200 +: 8]),
    .arr_hot     (arr_hot[200 +: 8]),
    .arr_seq     (arr_seq[100 +: 4]),
    .arr_eslot   (arr_eslot[25]),
    .ren         (egress_ren[7]),
    .raddr       (egress_raddr[1 * ADDR_BITS +: ADDR_BITS]),
    .rsel        (bank_rsel[25]),
    .rdata       (bank_rdata[1600 +: 64]),
    .bist_active (bist_active),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_ones   (bist_ones[25]),
    .bist_any    (bist_any[25])
  );

  egress_bank #(
    .W (W)
  ) u_ebank_p3_o2 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .xout_valid  (xout_valid[26]),
    .xout_sop    (xout_sop[26]),
    .xout_data   (xout_data[1664 +: 64]),
    .xout_tag    (xout_tag[208 +: 8]),
    .arr_hot     (arr_hot[208 +: 8]),
    .arr_seq     (arr_seq[104 +: 4]),
    .arr_eslot   (arr_eslot[26]),
    .ren         (egress_ren[11]),
    .raddr       (egress_raddr[2 * ADDR_BITS +: ADDR_BITS]),
    .rsel        (bank_rsel[26]),
    .rdata       (bank_rdata[1664 +: 64]),
    .bist_active (bist_active),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_ones   (bist_ones[26]),
    .bist_any    (bist_any[26])
  );

  egress_bank #(
    .W (W)
  ) u_ebank_p3_o3 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .xout_valid  (xout_valid[27]),
    .xout_sop    (xout_sop[27]),
    .xout_data   (xout_data[1728 +: 64]),
    .xout_tag    (xout_tag[216 +: 8]),
    .arr_hot     (arr_hot[216 +: 8]),
    .arr_seq     (arr_seq[108 +: 4]),
    .arr_eslot   (arr_eslot[27]),
    .ren         (egress_ren[15]),
    .raddr       (egress_raddr[3 * ADDR_BITS +: ADDR_BITS]),
    .rsel        (bank_rsel[27]),
    .rdata       (bank_rdata[1728 +: 64]),
    .bist_active (bist_active),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_ones   (bist_ones[27]),
    .bist_any    (bist_any[27])
  );

  egress_bank #(
    .W (W)
  ) u_ebank_p3_o4 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .xout_valid  (xout_valid[28]),
    .xout_sop    (xout_sop[28]),
    .xout_data   (xout_data[1792 +: 64]),
    .xout_tag    (xout_tag[224 +: 8]),
    .arr_hot     (arr_hot[224 +: 8]),
    .arr_seq     (arr_seq[112 +: 4]),
    .arr_eslot   (arr_eslot[28]),
    .ren         (egress_ren[19]),
    .raddr       (egress_raddr[4 * ADDR_BITS +: ADDR_BITS]),
    .rsel        (bank_rsel[28]),
    .rdata       (bank_rdata[1792 +: 64]),
    .bist_active (bist_active),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_ones   (bist_ones[28]),
    .bist_any    (bist_any[28])
  );

  egress_bank #(
    .W (W)
  ) u_ebank_p3_o5 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .xout_valid  (xout_valid[29]),
    .xout_sop    (xout_sop[29]),
    .xout_data   (xout_data[1856 +: 64]),
    .xout_tag    (xout_tag[232 +: 8]),
    .arr_hot     (arr_hot[232 +: 8]),
    .arr_seq     (arr_seq[116 +: 4]),
    .arr_eslot   (arr_eslot[29]),
    .ren         (egress_ren[23]),
    .raddr       (egress_raddr[5 * ADDR_BITS +: ADDR_BITS]),
    .rsel        (bank_rsel[29]),
    .rdata       (bank_rdata[1856 +: 64]),
    .bist_active (bist_active),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_ones   (bist_ones[29]),
    .bist_any    (bist_any[29])
  );

  egress_bank #(
    .W (W)
  ) u_ebank_p3_o6 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .xout_valid  (xout_valid[30]),
    .xout_sop    (xout_sop[30]),
    .xout_data   (xout_data[1920 +: 64]),
    .xout_tag    (xout_tag[240 +: 8]),
    .arr_hot     (arr_hot[240 +: 8]),
    .arr_seq     (arr_seq[120 +: 4]),
    .arr_eslot   (arr_eslot[30]),
    .ren         (egress_ren[27]),
    .raddr       (egress_raddr[6 * ADDR_BITS +: ADDR_BITS]),
    .rsel        (bank_rsel[30]),
    .rdata       (bank_rdata[1920 +: 64]),
    .bist_active (bist_active),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_ones   (bist_ones[30]),
    .bist_any    (bist_any[30])
  );

  egress_bank #(
    .W (W)
  ) u_ebank_p3_o7 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .xout_valid  (xout_valid[31]),
    .xout_sop    (xout_sop[31]),
    .xout_data   (xout_data[1984 +: 64]),
    .xout_tag    (xout_tag[248 +: 8]),
    .arr_hot     (arr_hot[248 +: 8]),
    .arr_seq     (arr_seq[124 +: 4]),
    .arr_eslot   (arr_eslot[31]),
    .ren         (egress_ren[31]),
    .raddr       (egress_raddr[7 * ADDR_BITS +: ADDR_BITS]),
    .rsel        (bank_rsel[31]),
    .rdata       (bank_rdata[1984 +: 64]),
    .bist_active (bist_active),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_ones   (bist_ones[31]),
    .bist_any    (bist_any[31])
  );

  // egress ports
  egress_port #(
    .W (W)
  ) u_egress0 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .out_valid      (out_valid[0]),
    .out_sop        (out_sop[0]),
    .out_data       (out_data[0 +: 64]),
    .out_ready      (out_ready[0]),
    .arr_hot        ({arr_hot[192 +: 8], arr_hot[128 +: 8], arr_hot[64 +: 8], arr_hot[0 +: 8]}),
    .arr_seq        ({arr_seq[96 +: 4], arr_seq[64 +: 4], arr_seq[32 +: 4], arr_seq[0 +: 4]}),
    .arr_eslot      ({arr_eslot[24], arr_eslot[16], arr_eslot[8], arr_eslot[0]}),
    .ren            (egress_ren[0 +: 4]),
    .raddr          (egress_raddr[0 * ADDR_BITS +: ADDR_BITS]),
    .rsel           ({bank_rsel[24], bank_rsel[16], bank_rsel[8], bank_rsel[0]}),
    .rdata_west     (read_west[0 +: 64]),
    .rdata_east     (read_east[0 +: 64]),
    .resp_valid     (resp_valid[0]),
    .resp_beat0     (resp_beat0),
    .resp_beat1     (resp_beat1),
    .resp_slot_full (resp_slot_full[0]),
    .ret_valid      (ret_valid[0]),
    .ret_src        (ret_src[0 +: 3]),
    .ret_plane      (ret_plane[0 +: 2]),
    .ret_eslot      (ret_eslot[0]),
    .cnt_cell_out   (cnt_cell_out[0])
  );

  egress_port #(
    .W (W)
  ) u_egress1 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .out_valid      (out_valid[1]),
    .out_sop        (out_sop[1]),
    .out_data       (out_data[64 +: 64]),
    .out_ready      (out_ready[1]),
    .arr_hot        ({arr_hot[200 +: 8], arr_hot[136 +: 8], arr_hot[72 +: 8], arr_hot[8 +: 8]}),
    .arr_seq        ({arr_seq[100 +: 4], arr_seq[68 +: 4], arr_seq[36 +: 4], arr_seq[4 +: 4]}),
    .arr_eslot      ({arr_eslot[25], arr_eslot[17], arr_eslot[9], arr_eslot[1]}),
    .ren            (egress_ren[4 +: 4]),
    .raddr          (egress_raddr[1 * ADDR_BITS +: ADDR_BITS]),
    .rsel           ({bank_rsel[25], bank_rsel[17], bank_rsel[9], bank_rsel[1]}),
    .rdata_west     (read_west[64 +: 64]),
    .rdata_east     (read_east[64 +: 64]),
    .resp_valid     (resp_valid[1]),
    .resp_beat0     (resp_beat0),
    .resp_beat1     (resp_beat1),
    .resp_slot_full (resp_slot_full[1]),
    .ret_valid      (ret_valid[1]),
    .ret_src        (ret_src[3 +: 3]),
    .ret_plane      (ret_plane[2 +: 2]),
    .ret_eslot      (ret_eslot[1]),
    .cnt_cell_out   (cnt_cell_out[1])
  );

  egress_port #(
    .W (W)
  ) u_egress2 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .out_valid      (out_valid[2]),
    .out_sop        (out_sop[2]),
    .out_data       (out_data[128 +: 64]),
    .out_ready      (out_ready[2]),
    .arr_hot        ({arr_hot[208 +: 8], arr_hot[144 +: 8], arr_hot[80 +: 8], arr_hot[16 +: 8]}),
    .arr_seq        ({arr_seq[104 +: 4], arr_seq[72 +: 4], arr_seq[40 +: 4], arr_seq[8 +: 4]}),
    .arr_eslot      ({arr_eslot[26], arr_eslot[18], arr_eslot[10], arr_eslot[2]}),
    .ren            (egress_ren[8 +: 4]),
    .raddr          (egress_raddr[2 * ADDR_BITS +: ADDR_BITS]),
    .rsel           ({bank_rsel[26], bank_rsel[18], bank_rsel[10], bank_rsel[2]}),
    .rdata_west     (read_west[128 +: 64]),
    .rdata_east     (read_east[128 +: 64]),
    .resp_valid     (resp_valid[2]),
    .resp_beat0     (resp_beat0),
    .resp_beat1     (resp_beat1),
    .resp_slot_full (resp_slot_full[2]),
    .ret_valid      (ret_valid[2]),
    .ret_src        (ret_src[6 +: 3]),
    .ret_plane      (ret_plane[4 +: 2]),
    .ret_eslot      (ret_eslot[2]),
    .cnt_cell_out   (cnt_cell_out[2])
  );

  egress_port #(
    .W (W)
  ) u_egress3 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .out_valid      (out_valid[3]),
    .out_sop        (out_sop[3]),
    .out_data       (out_data[192 +: 64]),
    .out_ready      (out_ready[3]),
    .arr_hot        ({arr_hot[216 +: 8], arr_hot[152 +: 8], arr_hot[88 +: 8], arr_hot[24 +: 8]}),
    .arr_seq        ({arr_seq[108 +: 4], arr_seq[76 +: 4], arr_seq[44 +: 4], arr_seq[12 +: 4]}),
    .arr_eslot      ({arr_eslot[27], arr_eslot[19], arr_eslot[11], arr_eslot[3]}),
    .ren            (egress_ren[12 +: 4]),
    .raddr          (egress_raddr[3 * ADDR_BITS +: ADDR_BITS]),
    .rsel           ({bank_rsel[27], bank_rsel[19], bank_rsel[11], bank_rsel[3]}),
    .rdata_west     (read_west[192 +: 64]),
    .rdata_east     (read_east[192 +: 64]),
    .resp_valid     (resp_valid[3]),
    .resp_beat0     (resp_beat0),
    .resp_beat1     (resp_beat1),
    .resp_slot_full (resp_slot_full[3]),
    .ret_valid      (ret_valid[3]),
    .ret_src        (ret_src[9 +: 3]),
    .ret_plane      (ret_plane[6 +: 2]),
    .ret_eslot      (ret_eslot[3]),
    .cnt_cell_out   (cnt_cell_out[3])
  );

  egress_port #(
    .W (W)
  ) u_egress4 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .out_valid      (out_valid[4]),
    .out_sop        (out_sop[4]),
    .out_data       (out_data[256 +: 64]),
    .out_ready      (out_ready[4]),
    .arr_hot        ({arr_hot[224 +: 8], arr_hot[160 +: 8], arr_hot[96 +: 8], arr_hot[32 +: 8]}),
    .arr_seq        ({arr_seq[112 +: 4], arr_seq[80 +: 4], arr_seq[48 +: 4], arr_seq[16 +: 4]}),
    .arr_eslot      ({arr_eslot[28], arr_eslot[20], arr_eslot[12], arr_eslot[4]}),
    .ren            (egress_ren[16 +: 4]),
    .raddr          (egress_raddr[4 * ADDR_BITS +: ADDR_BITS]),
    .rsel           ({bank_rsel[28], bank_rsel[20], bank_rsel[12], bank_rsel[4]}),
    .rdata_west     (read_west[256 +: 64]),
    .rdata_east     (read_east[256 +: 64]),
    .resp_valid     (resp_valid[4]),
    .resp_beat0     (resp_beat0),
    .resp_beat1     (resp_beat1),
    .resp_slot_full (resp_slot_full[4]),
    .ret_valid      (ret_valid[4]),
    .ret_src        (ret_src[12 +: 3]),
    .ret_plane      (ret_plane[8 +: 2]),
    .ret_eslot      (ret_eslot[4]),
    .cnt_cell_out   (cnt_cell_out[4])
  );

  egress_port #(
    .W (W)
  ) u_egress5 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .out_valid      (out_valid[5]),
    .out_sop        (out_sop[5]),
    .out_data       (out_data[320 +: 64]),
    .out_ready      (out_ready[5]),
    .arr_hot        ({arr_hot[232 +: 8], arr_hot[168 +: 8], arr_hot[104 +: 8], arr_hot[40 +: 8]}),
    .arr_seq        ({arr_seq[116 +: 4], arr_seq[84 +: 4], arr_seq[52 +: 4], arr_seq[20 +: 4]}),
    .arr_eslot      ({arr_eslot[29], arr_eslot[21], arr_eslot[13], arr_eslot[5]}),
    .ren            (egress_ren[20 +: 4]),
    .raddr          (egress_raddr[5 * ADDR_BITS +: ADDR_BITS]),
    .rsel           ({bank_rsel[29], bank_rsel[21], bank_rsel[13], bank_rsel[5]}),
    .rdata_west     (read_west[320 +: 64]),
    .rdata_east     (read_east[320 +: 64]),
    .resp_valid     (resp_valid[5]),
    .resp_beat0     (resp_beat0),
    .resp_beat1     (resp_beat1),
    .resp_slot_full (resp_slot_full[5]),
    .ret_valid      (ret_valid[5]),
    .ret_src        (ret_src[15 +: 3]),
    .ret_plane      (ret_plane[10 +: 2]),
    .ret_eslot      (ret_eslot[5]),
    .cnt_cell_out   (cnt_cell_out[5])
  );

  egress_port #(
    .W (W)
  ) u_egress6 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .out_valid      (out_valid[6]),
    .out_sop        (out_sop[6]),
    .out_data       (out_data[384 +: 64]),
    .out_ready      (out_ready[6]),
    .arr_hot        ({arr_hot[240 +: 8], arr_hot[176 +: 8], arr_hot[112 +: 8], arr_hot[48 +: 8]}),
    .arr_seq        ({arr_seq[120 +: 4], arr_seq[88 +: 4], arr_seq[56 +: 4], arr_seq[24 +: 4]}),
    .arr_eslot      ({arr_eslot[30], arr_eslot[22], arr_eslot[14], arr_eslot[6]}),
    .ren            (egress_ren[24 +: 4]),
    .raddr          (egress_raddr[6 * ADDR_BITS +: ADDR_BITS]),
    .rsel           ({bank_rsel[30], bank_rsel[22], bank_rsel[14], bank_rsel[6]}),
    .rdata_west     (read_west[384 +: 64]),
    .rdata_east     (read_east[384 +: 64]),
    .resp_valid     (resp_valid[6]),
    .resp_beat0     (resp_beat0),
    .resp_beat1     (resp_beat1),
    .resp_slot_full (resp_slot_full[6]),
    .ret_valid      (ret_valid[6]),
    .ret_src        (ret_src[18 +: 3]),
    .ret_plane      (ret_plane[12 +: 2]),
    .ret_eslot      (ret_eslot[6]),
    .cnt_cell_out   (cnt_cell_out[6])
  );

  egress_port #(
    .W (W)
  ) u_egress7 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .out_valid      (out_valid[7]),
    .out_sop        (out_sop[7]),
    .out_data       (out_data[448 +: 64]),
    .out_ready      (out_ready[7]),
    .arr_hot        ({arr_hot[248 +: 8], arr_hot[184 +: 8], arr_hot[120 +: 8], arr_hot[56 +: 8]}),
    .arr_seq        ({arr_seq[124 +: 4], arr_seq[92 +: 4], arr_seq[60 +: 4], arr_seq[28 +: 4]}),
    .arr_eslot      ({arr_eslot[31], arr_eslot[23], arr_eslot[15], arr_eslot[7]}),
    .ren            (egress_ren[28 +: 4]),
    .raddr          (egress_raddr[7 * ADDR_BITS +: ADDR_BITS]),
    .rsel           ({bank_rsel[31], bank_rsel[23], bank_rsel[15], bank_rsel[7]}),
    .rdata_west     (read_west[448 +: 64]),
    .rdata_east     (read_east[448 +: 64]),
    .resp_valid     (resp_valid[7]),
    .resp_beat0     (resp_beat0),
    .resp_beat1     (resp_beat1),
    .resp_slot_full (resp_slot_full[7]),
    .ret_valid      (ret_valid[7]),
    .ret_src        (ret_src[21 +: 3]),
    .ret_plane      (ret_plane[14 +: 2]),
    .ret_eslot      (ret_eslot[7]),
    .cnt_cell_out   (cnt_cell_out[7])
  );

  config_unit u_config (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .req_valid      (req_valid),
    .req_beat0      (req_beat0),
    .req_beat1      (req_beat1),
    .req_take       (req_take),
    .resp_slot_full (resp_slot_full),
    .resp_valid     (resp_valid),
    .resp_beat0     (resp_beat0),
    .resp_beat1     (resp_beat1),
    .cnt_discard    (cnt_discard),
    .cnt_runt       (cnt_runt),
    .cnt_extra      (cnt_extra),
    .cnt_cell_in    (cnt_cell_in),
    .cnt_cell_out   (cnt_cell_out),
    .cnt_plane      (cnt_plane),
    .st_running     (st_running),
    .st_done        (st_done),
    .st_fail        (st_fail),
    .st_timeout     (st_timeout),
    .st_aborted     (st_aborted),
    .st_fail_plane  (st_fail_plane),
    .st_fail_egress (st_fail_egress),
    .port_enable    (port_enable),
    .plane_enable   (plane_enable),
    .hol_limit      (hol_limit)
  );

  // test access and memory test
  tap_controller u_tap (
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .rst_n          (rst_n),
    .st_running     (st_running),
    .st_done        (st_done),
    .st_fail        (st_fail),
    .st_timeout     (st_timeout),
    .st_fail_plane  (st_fail_plane),
    .st_fail_egress (st_fail_egress),
    .tdo            (tdo),
    .mbist_start    (mbist_start)
  );

  mbist_sequencer u_mbist_seq (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .start_async    (mbist_start),
    .port_idle      (port_idle),
    .credits_rest   (credits_rest),
    .plane_done     (plane_done),
    .plane_fail     (plane_fail),
    .egress_done    (egress_done),
    .egress_fail    (egress_fail),
    .mbist_close    (mbist_close),
    .bist_run       (bist_run),
    .st_running     (st_running),
    .st_done        (st_done),
    .st_fail        (st_fail),
    .st_timeout     (st_timeout),
    .st_aborted     (st_aborted),
    .st_fail_plane  (st_fail_plane),
    .st_fail_egress (st_fail_egress)
  );

  // Each egress bank reduces its own test read data, and the engine sees a word
  // that compares the same way: all ones only if the bank read all ones.
  generate
    for (b = 0; b < 32; b = b + 1) begin : gen_bist_rdata
      assign bist_rdata[b * 64 +: 64] = {bist_any[b], {63{bist_ones[b]}}};
    end
  endgenerate

  mbist_engine #(
    .BANKS     (32),
    .ADDR_BITS (ADDR_BITS)
  ) u_mbist_egress (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .run        (bist_run),
    .active     (bist_active),
    .done       (egress_done),
    .fail       (egress_fail),
    .bist_wen   (bist_wen),
    .bist_waddr (bist_waddr),
    .bist_wdata (bist_wdata),
    .bist_ren   (bist_ren),
    .bist_raddr (bist_raddr),
    .bist_rdata (bist_rdata),
    .scan_en    (scan_en)
  );

endmodule
