module config_unit (
  input          clk,
  input          rst_n,
  input          scan_en,

  input  [7:0]   req_valid,
  input  [511:0] req_beat0,
  input  [511:0] req_beat1,
  output [7:0]   req_take,

  input  [7:0]   resp_slot_full,
  output [7:0]   resp_valid,
  output [63:0]  resp_beat0,
  output [63:0]  resp_beat1,

  input  [7:0]   cnt_discard,
  input  [7:0]   cnt_runt,
  input  [7:0]   cnt_extra,
  input  [7:0]   cnt_cell_in,
  input  [7:0]   cnt_cell_out,
  input  [31:0]  cnt_plane,

  input          st_running,
  input          st_done,
  input          st_fail,
  input          st_timeout,
  input          st_aborted,
  input  [31:0]  st_fail_plane,
  input  [31:0]  st_fail_egress,

  output [7:0]   port_enable,
  output [3:0]   plane_enable,
  output [15:0]  hol_limit
);

  localparam [31:0] ID_VALUE = 32'h43425801;

  // request selection, then the request taken in the next cycle
  reg  [7:0]  take_q;
  reg         pick_valid;
  reg  [2:0]  pick_port;
  reg  [59:0] pick_beat0;
  reg  [63:0] pick_beat1;
  reg  [2:0]  last_port;

  reg  [7:0]  resp_valid_q;
  reg  [63:0] resp_beat0_q;
  reg  [63:0] resp_beat1_q;

  wire [7:0]  in_service;
  wire [7:0]  candidates;
  wire [7:0]  take;
  wire [2:0]  take_index;
  wire [2:0]  taken_index;
  wire [59:0] taken_beat0;
  wire [63:0] taken_beat1;

  // The slot flags come from the egress ports across the hub and are registered
  // on arrival. A response still in the pipe, or sent in the last cycle and
  // not yet seen in those registers, counts as a full slot. resp_valid_q drives
  // the response registers of the egress ports, so a copy of it is kept here.
  reg  [7:0]  slot_full_q;
  reg  [7:0]  resp_copy_q;
  reg  [7:0]  resp_sent_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      slot_full_q <= 8'd0;
      resp_copy_q <= 8'd0;
      resp_sent_q <= 8'd0;
    end else begin
      slot_full_q <= resp_slot_full;
      resp_copy_q <= pick_valid ? (8'd1 << pick_port) : 8'd0;
      resp_sent_q <= resp_copy_q;
    end
  end

  assign in_service = take_q | (pick_valid ? (8'd1 << pick_port) : 8'd0) | resp_copy_q | resp_sent_q;
  assign candidates = req_valid & ~slot_full_q & ~in_service;
  assign take = rotate_pick(candidates, last_port);
  assign take_index = encode8(take);
  assign taken_index = encode8(take_q);
  assign taken_beat0 = req_beat0[taken_index * 64 +: 60];
  assign taken_beat1 = req_beat1[taken_index * 64 +: 64];

  // first requester after the one served last
  function [7:0] rotate_pick;
    input [7:0] request;
    input [2:0] last;
    reg   [7:0] later;
    begin
      later = request & ~((8'd2 << last) - 8'd1);
      if (|later) begin
        rotate_pick = later & (~later + 8'd1);
      end else begin
        rotate_pick = request & (~request + 8'd1);
      end
    end
  endfunction

  function [2:0] encode8;
    input [7:0] onehot;
    integer n;
    begin
      encode8 = 3'd0;
      for (n = 0; n < 8; n = n + 1) begin
        if (onehot[n]) begin
          encode8 = encode8 | n[2:0];
        end
      end
    end
  endfunction

  // The request register is released one cycle after the choice, so that the
  // choice and the wide beat mux each have a cycle. The port still holds the
  // request while it is copied.
  always @(posedge clk) begin
    if (!rst_n) begin
      take_q <= 8'd0;
      last_port <= 3'd7;
    end else begin
      take_q <= take;
      if (|take) begin
        last_port <= take_index;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_port <= 3'd0;
    end else begin
      pick_valid <= |take_q;
      if (|take_q) begin
        pick_port <= taken_index;
      end
    end
  end

  // register index decoded as it is copied: group one-hot (groups 0 to 6) and member one-hot
  reg  [6:0]  pick_group;
  reg  [7:0]  pick_member;
  wire        pick_clk;

  clock_gate u_cg_pick (
    .clk         (clk),
    .enable      (|take_q),
    .test_enable (scan_en),
    .gated_clk   (pick_clk)
  );

  always @(posedge pick_clk) begin
    pick_beat0 <= taken_beat0;
    pick_beat1 <= taken_beat1;
    pick_group <= (taken_beat1[39:35] <= 5'd6) ? (7'd1 << taken_beat1[37:35]) : 7'd0;
    pick_member <= 8'd1 << taken_beat1[34:32];
  end

  // request decode
  wire        is_write;
  wire [31:0] write_data;
  wire [2:0]  member;
  wire        mapped;
  wire        do_write;

  assign is_write = pick_beat1[63];
  assign write_data = pick_beat1[31:0];
  assign member = pick_beat1[34:32];
  assign mapped = pick_group[0] | (pick_group[1] & !member[2]) | (|pick_group[6:2]);
  assign do_write = pick_valid & is_write;

  // writable registers, members 1 to 4 of group 0
  reg  [31:0] scratch;
  reg  [7:0]  port_enable_q;
  reg  [3:0]  plane_enable_q;
  reg  [15:0] hol_limit_q;
  wire [4:1]  write_clk;

  genvar m;
  generate
    for (m = 1; m <= 4; m = m + 1) begin : gen_write
      clock_gate u_cg_write (
        .clk         (clk),
        .enable      (!rst_n | (do_write & pick_group[0] & (member == m))),
        .test_enable (scan_en),
        .gated_clk   (write_clk[m])
      );
    end
  endgenerate

  always @(posedge write_clk[1]) begin
    if (!rst_n) begin
      scratch <= 32'd0;
    end else begin
      scratch <= write_data;
    end
  end

  always @(posedge write_clk[2]) begin
    if (!rst_n) begin
      port_enable_q <= 8'hFF;
    end else begin
      port_enable_q <= write_data[7:0];
    end
  end

  always @(posedge write_clk[3]) begin
    if (!rst_n) begin
      plane_enable_q <= 4'hF;
    end else begin
      plane_enable_q <= write_data[3:0];
    end
  end

  always @(posedge write_clk[4]) begin
    if (!rst_n) begin
      hol_limit_q <= 16'd1024;
    end else begin
      hol_limit_q <= write_data[15:0];
    end
  end

  // event counters
  reg  [15:0] plane_events;
  wire [127:0] discard_count;
  wire [127:0] runt_count;
  wire [127:0] extra_count;
  wire [127:0] cells_in_count;
  wire [127:0] cells_out_count;
  wire [63:0]  plane_count;

  genvar i;
  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : gen_plane_events
      always @(posedge clk) begin
        if (!rst_n) begin
          plane_events[p * 4 +: 4] <= 4'd0;
        end else begin
          plane_events[p * 4 +: 4] <= {3'd0, cnt_plane[p]} + {3'd0, cnt_plane[4 + p]} + {3'd0, cnt_plane[8 + p]} + {3'd0, cnt_plane[12 + p]} + {3'd0, cnt_plane[16 + p]} + {3'd0, cnt_plane[20 + p]} + {3'd0, cnt_plane[24 + p]} + {3'd0, cnt_plane[28 + p]};
        end
      end
      event_counter #(
        .STEP_BITS (4)
      ) u_plane_cells (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .clear   (do_write & pick_group[1] & pick_member[p]),
        .step    (plane_events[p * 4 +: 4]),
        .count   (plane_count[p * 16 +: 16])
      );
    end
    for (i = 0; i < 8; i = i + 1) begin : gen_port_events
      event_counter #(
        .STEP_BITS (1)
      ) u_discard (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .clear   (do_write & pick_group[2] & pick_member[i]),
        .step    (cnt_discard[i]),
        .count   (discard_count[i * 16 +: 16])
      );
      event_counter #(
        .STEP_BITS (1)
      ) u_runt (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .clear   (do_write & pick_group[3] & pick_member[i]),
        .step    (cnt_runt[i]),
        .count   (runt_count[i * 16 +: 16])
      );
      event_counter #(
        .STEP_BITS (1)
      ) u_extra (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .clear   (do_write & pick_group[4] & pick_member[i]),
        .step    (cnt_extra[i]),
        .count   (extra_count[i * 16 +: 16])
      );
      event_counter #(
        .STEP_BITS (1)
      ) u_cells_in (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .clear   (do_write & pick_group[5] & pick_member[i]),
        .step    (cnt_cell_in[i]),
        .count   (cells_in_count[i * 16 +: 16])
      );
      event_counter #(
        .STEP_BITS (1)
      ) u_cells_out (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .clear   (do_write & pick_group[6] & pick_member[i]),
        .step    (cnt_cell_out[i]),
        .count   (cells_out_count[i * 16 +: 16])
      );
    end
  endgenerate

  // read value before this cycle's write, member m of group g at [(8g+m)*32 +: 32]
  wire [1791:0] values;
  reg  [31:0]   read_value;
  integer       slot;

  assign values[255:0] = {st_fail_egress, st_fail_plane, {27'd0, st_aborted, st_timeout, st_fail, st_done, st_running},
                          {16'd0, hol_limit_q}, {28'd0, plane_enable_q}, {24'd0, port_enable_q}, scratch, ID_VALUE};
  assign values[511:256] = {128'd0, 16'd0, plane_count[63:48], 16'd0, plane_count[47:32], 16'd0, plane_count[31:16],
                            16'd0, plane_count[15:0]};

  generate
    for (i = 0; i < 8; i = i + 1) begin : gen_values
      assign values[(16 + i) * 32 +: 32] = {16'd0, discard_count[i * 16 +: 16]};
      assign values[(24 + i) * 32 +: 32] = {16'd0, runt_count[i * 16 +: 16]};
      assign values[(32 + i) * 32 +: 32] = {16'd0, extra_count[i * 16 +: 16]};
      assign values[(40 + i) * 32 +: 32] = {16'd0, cells_in_count[i * 16 +: 16]};
      assign values[(48 + i) * 32 +: 32] = {16'd0, cells_out_count[i * 16 +: 16]};
    end
  endgenerate

  always @(*) begin
    read_value = 32'd0;
    for (slot = 0; slot < 56; slot = slot + 1) begin
      if (pick_group[slot / 8] & pick_member[slot % 8]) begin
        read_value = read_value | values[slot * 32 +: 32];
      end
    end
  end

  // value after the write
  reg  [31:0] result;

  always @(*) begin
    if (is_write & pick_group[0] & pick_member[1]) begin
      result = write_data;
    end else if (is_write & pick_group[0] & pick_member[2]) begin
      result = {24'd0, write_data[7:0]};
    end else if (is_write & pick_group[0] & pick_member[3]) begin
      result = {28'd0, write_data[3:0]};
    end else if (is_write & pick_group[0] & pick_member[4]) begin
      result = {16'd0, write_data[15:0]};
    end else if (is_write & mapped & !pick_group[0]) begin
      result = 32'd0;
    end else begin
      result = read_value;
    end
  end

  // response towards the egress port of the requesting ingress port
  always @(posedge clk) begin
    if (!rst_n) begin
      resp_valid_q <= 8'd0;
    end else begin
      resp_valid_q <= pick_valid ? (8'd1 << pick_port) : 8'd0;
    end
  end

  wire        response_clk;

  clock_gate u_cg_response (
    .clk         (clk),
    .enable      (pick_valid),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always @(posedge response_clk) begin
    resp_beat0_q <= {4'h2, pick_beat0[59:0]};
    resp_beat1_q <= {pick_beat1[63], pick_beat1[62] | !mapped, pick_beat1[61:32], result};
  end

  assign req_take = take_q;
  assign resp_valid = resp_valid_q;
  assign resp_beat0 = resp_beat0_q;
  assign resp_beat1 = resp_beat1_q;
  assign port_enable = port_enable_q;
  assign plane_enable = plane_enable_q;
  assign hol_limit = hol_limit_q;

endmodule
