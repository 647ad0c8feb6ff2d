module ingress_port #(
  // verilator lint_off UNUSEDPARAM
  parameter PORT = 0,
  // verilator lint_on UNUSEDPARAM
  parameter W    = 4
) (
  input         clk,
  input         rst_n,
  input         scan_en,

  input         in_valid,
  input         in_sop,
  input  [63:0] in_data,
  output        in_ready,

  output [3:0]  bus_valid,
  output        bus_sop,
  output [63:0] bus_data,
  output [4:0]  bus_tag,

  input  [31:0] xp_return,
  input  [63:0] eg_return,

  input  [7:0]  port_enable,
  input  [3:0]  plane_enable,
  input  [15:0] hol_limit,

  output        req_valid,
  output [63:0] req_beat0,
  output [63:0] req_beat1,
  input         req_take,

  output        cnt_discard,
  output        cnt_runt,
  output        cnt_extra,
  output        cnt_cell_in,
  output [3:0]  cnt_plane,

  input         mbist_close,
  output        port_idle,
  output        credits_rest
);

  // the synchronized reset is registered once more next to this unit's flops
  reg         local_rst_n;

  always @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // framing state
  reg         ready_q;
  reg         in_cell;
  reg  [2:0]  beat_count;
  reg         fill_slot;

  // buffer slot state
  reg  [1:0]  busy;
  reg  [1:0]  pending;
  reg         head_slot;

  // dispatcher
  reg         disp_active;
  reg         disp_slot;
  reg  [2:0]  disp_beat;
  reg  [3:0]  disp_plane;
  reg  [3:0]  bus_valid_q;
  reg         bus_sop_q;
  reg  [63:0] bus_data_q;
  reg  [4:0]  bus_tag_q;

  // head timer
  reg  [16:0] hol_timer;
  reg         hol_expired;

  reg         req_valid_q;
  reg  [63:0] req_beat0_q;
  reg  [63:0] req_beat1_q;

  reg         cnt_discard_q;
  reg         cnt_runt_q;
  reg         cnt_extra_q;
  reg         cnt_cell_in_q;
  reg  [3:0]  cnt_plane_q;

  wire [1023:0] rows;

  // input register at the pins
  wire        ready_next;
  wire        beat_valid;
  wire        beat_sop;
  wire [63:0] beat_data;

  ingress_input u_input (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .ready_next (ready_next),
    .in_valid   (in_valid),
    .in_sop     (in_sop),
    .in_data    (in_data),
    .in_ready   (in_ready),
    .beat_valid (beat_valid),
    .beat_sop   (beat_sop),
    .beat_data  (beat_data)
  );

  // buffer write of the registered beat, which was accepted at the pins
  wire        tail;
  wire        complete;
  wire [15:0] row_enable;

  assign tail = in_cell & (beat_count == 3'd7);
  assign complete = beat_valid & !beat_sop & tail;

  genvar k;
  generate
    for (k = 0; k < 16; k = k + 1) begin : gen_row
      wire       row_clk;
      wire       row_on_sop;
      wire       row_on_beat;
      reg [63:0] beat_q;
      assign row_on_sop = ({fill_slot, 3'd0} == k);
      assign row_on_beat = in_cell & ({fill_slot, beat_count} == k);
      assign row_enable[k] = beat_valid & (beat_sop ? row_on_sop : row_on_beat);
      clock_gate u_cg (
        .clk         (clk),
        .enable      (row_enable[k]),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );
      always @(posedge row_clk) begin
        beat_q <= beat_data;
      end
      assign rows[k * 64 +: 64] = beat_q;
    end
  endgenerate

  // head of buffer, its header fields kept in registers
  reg  [2:0]  slot_dest0;
  reg  [2:0]  slot_dest1;
  reg         slot_config0;
  reg         slot_config1;
  reg  [7:0]  head_dest_hot;
  reg         head_config;
  reg         head_valid;

  wire [63:0] head_beat0;
  wire [63:0] head_beat1;

  assign head_beat0 = rows[{head_slot, 3'd0} * 64 +: 64];
  assign head_beat1 = rows[{head_slot, 3'd1} * 64 +: 64];

  // each slot's fields, taken with its beat 0
  wire        slot0_clk;
  wire        slot1_clk;

  clock_gate u_cg_slot0 (
    .clk         (clk),
    .enable      (!local_rst_n | (beat_valid & beat_sop & !fill_slot)),
    .test_enable (scan_en),
    .gated_clk   (slot0_clk)
  );

  clock_gate u_cg_slot1 (
    .clk         (clk),
    .enable      (!local_rst_n | (beat_valid & beat_sop & fill_slot)),
    .test_enable (scan_en),
    .gated_clk   (slot1_clk)
  );

  always @(posedge slot0_clk) begin
    if (!local_rst_n) begin
      slot_dest0 <= 3'd0;
      slot_config0 <= 1'b0;
    end else begin
      slot_dest0 <= beat_data[2:0];
      slot_config0 <= (beat_data[63:60] == 4'h1);
    end
  end

  always @(posedge slot1_clk) begin
    if (!local_rst_n) begin
      slot_dest1 <= 3'd0;
      slot_config1 <= 1'b0;
    end else begin
      slot_dest1 <= beat_data[2:0];
      slot_config1 <= (beat_data[63:60] == 4'h1);
    end
  end

  wire        eligible;
  wire [3:0]  plane;
  wire        eslot;
  wire [3:0]  seq;
  wire        move;
  wire        port_off;
  wire        commit;
  wire        waiting;
  wire        hol_discard;
  wire        discard;
  wire        advance;
  wire        release_head;

  assign move = head_valid & head_config & !req_valid_q;
  assign port_off = head_valid & !head_config & !(|(port_enable & head_dest_hot));
  assign commit = head_valid & !head_config & (|(port_enable & head_dest_hot)) & eligible & !disp_active & !mbist_close;
  assign waiting = head_valid & !move & !port_off & !commit;
  assign hol_discard = waiting & !mbist_close & hol_expired;
  assign discard = port_off | hol_discard;
  assign advance = move | commit | discard;
  assign release_head = move | discard;

  plane_select #(
    .W (W)
  ) u_select (
    .clk          (clk),
    .rst_n        (local_rst_n),
    .scan_en      (scan_en),
    .dest_hot     (head_dest_hot),
    .plane_enable (plane_enable),
    .take         (commit),
    .xp_return    (xp_return),
    .eg_return    (eg_return),
    .eligible     (eligible),
    .plane        (plane),
    .eslot        (eslot),
    .seq          (seq),
    .credits_rest (credits_rest)
  );

  // slot bookkeeping, without and with a cell completed in this cycle
  wire [1:0]  fill_mask;
  wire [1:0]  head_mask;
  wire [1:0]  disp_mask;
  wire        disp_last;
  wire [1:0]  disp_clear;
  wire [1:0]  head_clear;
  wire [1:0]  busy_held;
  wire [1:0]  busy_base;
  wire [1:0]  busy_set;
  wire [1:0]  pending_base;
  wire [1:0]  pending_set;
  wire        head_slot_next;
  wire        in_cell_next;
  wire [2:0]  count_next;
  wire        fill_next;
  wire        disp_ending;
  wire [1:0]  free_soon;
  wire        room_next;
  wire        room_after;

  assign fill_mask = fill_slot ? 2'b10 : 2'b01;
  assign head_mask = head_slot ? 2'b10 : 2'b01;
  assign disp_mask = disp_slot ? 2'b10 : 2'b01;
  assign disp_last = disp_active & (disp_beat == 3'd7);
  assign disp_clear = disp_last ? disp_mask : 2'b00;
  assign head_clear = release_head ? head_mask : 2'b00;
  assign busy_held = busy & ~disp_clear;
  assign busy_base = busy_held & ~head_clear;
  assign busy_set = fill_mask & ~disp_clear & ~head_clear;
  assign pending_base = pending & ~(advance ? head_mask : 2'b00);
  assign pending_set = fill_mask & ~(advance ? head_mask : 2'b00);
  assign head_slot_next = advance ? !head_slot : head_slot;

  // framing state after the registered beat
  assign in_cell_next = beat_valid ? (beat_sop | (in_cell & !tail)) : in_cell;
  assign count_next = !beat_valid ? beat_count : beat_sop ? 3'd1 : in_cell ? beat_count + 3'd1 : beat_count;
  assign fill_next = complete ? !fill_slot : fill_slot;

  // ready_q is set two cycles ahead of the buffer write, so it also keeps a
  // place for the beat that may be taken at the pins in this cycle. only the
  // end of a dispatch is foreseen, and a slot freed by a discard or a move
  // opens the port two cycles after it
  assign disp_ending = disp_active & (disp_beat[2:1] == 2'b11);
  assign free_soon = ~busy | (disp_ending ? disp_mask : 2'b00);
  assign room_next = in_cell_next | (free_soon[fill_next] & !mbist_close);
  assign room_after = free_soon[!fill_next] & !mbist_close;
  assign ready_next = room_next & !(ready_q & in_cell_next & (count_next == 3'd7) & !room_after);

  always @(posedge clk) begin
    if (!local_rst_n) begin
      in_cell <= 1'b0;
      beat_count <= 3'd0;
      fill_slot <= 1'b0;
      busy <= 2'b00;
      pending <= 2'b00;
      head_slot <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      in_cell <= in_cell_next;
      fill_slot <= fill_next;
      beat_count <= count_next;
      busy <= busy_base | (complete ? busy_set : 2'b00);
      pending <= pending_base | (complete ? pending_set : 2'b00);
      head_slot <= head_slot_next;
      head_valid <= pending_base[head_slot_next] | (complete & pending_set[head_slot_next]);
    end
  end

  // ready_q and its copy in u_input take the synchronized reset itself, so the
  // port opens one cycle after the reset is released, while the state above
  // leaves reset with it
  always @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // a header written in this cycle is picked up in the next, long before its cell completes
  always @(posedge clk) begin
    if (!local_rst_n) begin
      head_dest_hot <= 8'd1;
      head_config <= 1'b0;
    end else begin
      head_dest_hot <= 8'd1 << (head_slot_next ? slot_dest1 : slot_dest0);
      head_config <= head_slot_next ? slot_config1 : slot_config0;
    end
  end

  // head timer
  // The timer holds only while MBIST keeps a waiting head, when no commit can
  // happen, so the commit is left out of its enable. Outside MBIST the gate is
  // always open.
  wire        timer_clk;

  clock_gate u_cg_timer (
    .clk         (clk),
    .enable      (!local_rst_n | !head_valid | !mbist_close | move | port_off),
    .test_enable (scan_en),
    .gated_clk   (timer_clk)
  );

  always @(posedge timer_clk) begin
    if (!local_rst_n) begin
      hol_timer <= 17'd0;
      hol_expired <= 1'b0;
    end else if (advance | !head_valid) begin
      hol_timer <= 17'd0;
      hol_expired <= 1'b0;
    end else begin
      hol_timer <= hol_timer + 17'd1;
      hol_expired <= (hol_timer >= {1'b0, hol_limit});
    end
  end

  // dispatch
  wire [3:0]  read_row;
  assign read_row = disp_active ? {disp_slot, disp_beat} : {head_slot, 3'd0};

  always @(posedge clk) begin
    if (!local_rst_n) begin
      bus_valid_q <= 4'd0;
      bus_sop_q <= 1'b0;
    end else if (commit) begin
      bus_valid_q <= plane;
      bus_sop_q <= 1'b1;
    end else begin
      bus_valid_q <= disp_active ? disp_plane : 4'd0;
      bus_sop_q <= 1'b0;
    end
  end

  // slot, plane and tag of the cell, taken at its commit
  wire        commit_clk;

  clock_gate u_cg_commit (
    .clk         (clk),
    .enable      (!local_rst_n | commit),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  always @(posedge commit_clk) begin
    if (!local_rst_n) begin
      disp_slot <= 1'b0;
      disp_plane <= 4'd0;
      bus_tag_q <= 5'd0;
    end else begin
      disp_slot <= head_slot;
      disp_plane <= plane;
      bus_tag_q <= {seq, eslot};
    end
  end

  // beat count
  wire        dispatch_clk;

  clock_gate u_cg_dispatch (
    .clk         (clk),
    .enable      (!local_rst_n | commit | disp_active),
    .test_enable (scan_en),
    .gated_clk   (dispatch_clk)
  );

  always @(posedge dispatch_clk) begin
    if (!local_rst_n) begin
      disp_active <= 1'b0;
      disp_beat <= 3'd0;
    end else if (commit) begin
      disp_active <= 1'b1;
      disp_beat <= 3'd1;
    end else begin
      disp_active <= (disp_beat != 3'd7);
      disp_beat <= disp_beat + 3'd1;
    end
  end

  // bus data, read while a head waits or a cell is dispatched
  wire        bus_data_clk;

  clock_gate u_cg_bus_data (
    .clk         (clk),
    .enable      (disp_active | head_valid),
    .test_enable (scan_en),
    .gated_clk   (bus_data_clk)
  );

  always @(posedge bus_data_clk) begin
    bus_data_q <= rows[read_row * 64 +: 64];
  end

  // configuration request register
  always @(posedge clk) begin
    if (!local_rst_n) begin
      req_valid_q <= 1'b0;
    end else if (move) begin
      req_valid_q <= 1'b1;
    end else if (req_take) begin
      req_valid_q <= 1'b0;
    end
  end

  wire        request_clk;

  clock_gate u_cg_request (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always @(posedge request_clk) begin
    req_beat0_q <= head_beat0;
    req_beat1_q <= head_beat1;
  end

  // event pulses
  always @(posedge clk) begin
    if (!local_rst_n) begin
      cnt_discard_q <= 1'b0;
      cnt_runt_q <= 1'b0;
      cnt_extra_q <= 1'b0;
      cnt_cell_in_q <= 1'b0;
      cnt_plane_q <= 4'd0;
    end else begin
      cnt_discard_q <= discard;
      cnt_runt_q <= beat_valid & beat_sop & in_cell;
      cnt_extra_q <= beat_valid & !beat_sop & !in_cell;
      cnt_cell_in_q <= commit;
      cnt_plane_q <= commit ? plane : 4'd0;
    end
  end

  assign bus_valid = bus_valid_q;
  assign bus_sop = bus_sop_q;
  assign bus_data = bus_data_q;
  assign bus_tag = bus_tag_q;
  assign req_valid = req_valid_q;
  assign req_beat0 = req_beat0_q;
  assign req_beat1 = req_beat1_q;
  assign cnt_discard = cnt_discard_q;
  assign cnt_runt = cnt_runt_q;
  assign cnt_extra = cnt_extra_q;
  assign cnt_cell_in = cnt_cell_in_q;
  assign cnt_plane = cnt_plane_q;
  assign port_idle = mbist_close & !disp_active;

endmodule
