module egress_port #(
  parameter W         = 4,
  parameter ADDR_BITS = ((W + 3) / 4 == 2) ? 7 : 6
) (
  input          clk,
  input          rst_n,
  input          scan_en,

  output         out_valid,
  output         out_sop,
  output [63:0]  out_data,
  input          out_ready,

  input  [31:0]  arr_hot,
  input  [15:0]  arr_seq,
  input  [3:0]   arr_eslot,

  output [3:0]   ren,
  output [ADDR_BITS-1:0] raddr,
  output [3:0]   rsel,
  input  [63:0]  rdata_west,
  input  [63:0]  rdata_east,

  input          resp_valid,
  input  [63:0]  resp_beat0,
  input  [63:0]  resp_beat1,
  output         resp_slot_full,

  output         ret_valid,
  output [2:0]   ret_src,
  output [1:0]   ret_plane,
  output         ret_eslot,
  output         cnt_cell_out
);

  localparam ESLOTS  = (W + 3) / 4;
  localparam ENTRIES = 32 * ESLOTS;

  // the synchronized reset is registered once more next to this unit's flops
  reg         local_rst_n;

  always @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // reorder state, entry (p, i, s) at (8p+i)*ESLOTS+s
  reg  [ENTRIES-1:0]   present;
  reg  [ENTRIES*4-1:0] entry_seq;
  reg  [31:0]          expected;
  reg  [2:0]           last_flow;

  // next data cell
  reg         next_valid;
  reg  [2:0]  next_src;
  reg  [1:0]  next_plane;
  reg         next_eslot;

  reg  [ENTRIES-1:0] match;
  wire [7:0]         flow_ready;
  wire [7:0]         flow_pick;
  wire [2:0]         flow_index;
  wire [ENTRIES-1:0] entry_pick;
  wire [1:0]         pick_plane;
  wire               pick_eslot;
  wire               decide;

  genvar e;
  genvar f;
  genvar q;
  generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : gen_match
      assign entry_pick[e] = match[e] & flow_pick[(e / ESLOTS) % 8];
    end
    for (f = 0; f < 8; f = f + 1) begin : gen_flow
      wire [4*ESLOTS-1:0] flow_match;
      for (q = 0; q < 4 * ESLOTS; q = q + 1) begin : gen_gather
        assign flow_match[q] = match[((q / ESLOTS) * 8 + f) * ESLOTS + (q % ESLOTS)];
      end
      assign flow_ready[f] = |flow_match;
    end
  endgenerate

  assign decide = !next_valid & (|flow_ready);
  assign flow_pick = rotate_pick(flow_ready, last_flow);
  assign flow_index = encode8(flow_pick);
  assign pick_plane = entry_plane(entry_pick);
  assign pick_eslot = (ESLOTS == 2) ? entry_odd(entry_pick) : 1'b0;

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

  function [1:0] entry_plane;
    input [ENTRIES-1:0] onehot;
    integer n;
    begin
      entry_plane = 2'd0;
      for (n = 0; n < ENTRIES; n = n + 1) begin
        if (onehot[n]) begin
          entry_plane = entry_plane | n[ESLOTS+3:ESLOTS+2];
        end
      end
    end
  endfunction

  function entry_odd;
    input [ENTRIES-1:0] onehot;
    integer n;
    begin
      entry_odd = 1'b0;
      for (n = 1; n < ENTRIES; n = n + 2) begin
        entry_odd = entry_odd | onehot[n];
      end
    end
  endfunction

  // arrivals set an entry, a decision clears it
  // An entry matches when it holds its flow's expected sequence number. The
  // match is registered, computed from the next state for both outcomes of the
  // decision, so that the decision starts from flip-flops.
  wire [31:0] expected_step;

  generate
    for (f = 0; f < 8; f = f + 1) begin : gen_step
      assign expected_step[f * 4 +: 4] = expected[f * 4 +: 4] + 4'd1;
    end
    for (e = 0; e < ENTRIES; e = e + 1) begin : gen_entry
      localparam integer PLANE = e / (8 * ESLOTS);
      localparam integer SRC   = (e / ESLOTS) % 8;
      localparam integer SLOT  = e % ESLOTS;
      wire       arrive;
      wire [3:0] seq_next;
      wire       held;
      wire       seq_clk;
      assign arrive = arr_hot[PLANE * 8 + SRC] & (arr_eslot[PLANE] == SLOT[0]);
      assign seq_next = arrive ? arr_seq[PLANE * 4 +: 4] : entry_seq[e * 4 +: 4];
      assign held = arrive | present[e];
      always @(posedge clk) begin
        if (!local_rst_n) begin
          match[e] <= 1'b0;
        end else if (decide & flow_pick[SRC]) begin
          match[e] <= held & (seq_next == expected_step[SRC * 4 +: 4]);
        end else begin
          match[e] <= held & (seq_next == expected[SRC * 4 +: 4]);
        end
      end
      always @(posedge clk) begin
        if (!local_rst_n) begin
          present[e] <= 1'b0;
        end else if (arrive) begin
          present[e] <= 1'b1;
        end else if (decide & entry_pick[e]) begin
          present[e] <= 1'b0;
        end
      end

      clock_gate u_cg_seq (
        .clk         (clk),
        .enable      (!local_rst_n | arrive),
        .test_enable (scan_en),
        .gated_clk   (seq_clk)
      );

      always @(posedge seq_clk) begin
        if (!local_rst_n) begin
          entry_seq[e * 4 +: 4] <= 4'd0;
        end else begin
          entry_seq[e * 4 +: 4] <= arr_seq[PLANE * 4 +: 4];
        end
      end
    end
    for (f = 0; f < 8; f = f + 1) begin : gen_expected
      wire expected_clk;

      clock_gate u_cg_expected (
        .clk         (clk),
        .enable      (!local_rst_n | (decide & flow_pick[f])),
        .test_enable (scan_en),
        .gated_clk   (expected_clk)
      );

      always @(posedge expected_clk) begin
        if (!local_rst_n) begin
          expected[f * 4 +: 4] <= 4'd0;
        end else begin
          expected[f * 4 +: 4] <= expected_step[f * 4 +: 4];
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!local_rst_n) begin
      last_flow <= 3'd7;
    end else if (decide) begin
      last_flow <= flow_index;
    end
  end

  // response slot
  reg         resp_full;
  reg  [63:0] resp_data0;
  reg  [63:0] resp_data1;

  // cell being read
  reg         cur_valid;
  reg         cur_resp;
  reg  [2:0]  cur_src;
  reg  [1:0]  cur_plane;
  reg         cur_eslot;
  reg  [2:0]  cur_beat;

  // bank read data stage, read register, two-entry skid and output registers
  reg         d_valid;
  reg         d_resp;
  reg  [1:0]  d_plane;
  reg  [3:0]  d_from;
  reg  [2:0]  d_beat;
  reg  [2:0]  d_src;
  reg         d_eslot;

  reg         r_valid;
  reg         r_sop;
  reg         r_last;
  reg  [2:0]  r_src;
  reg  [1:0]  r_plane;
  reg         r_eslot;
  reg  [63:0] r_data;

  reg  [1:0]   s_valid;
  // each entry has a clock of its own
  // verilator lint_off MULTIDRIVEN
  reg  [1:0]   s_sop;
  reg  [1:0]   s_last;
  reg  [5:0]   s_src;
  reg  [3:0]   s_plane;
  reg  [1:0]   s_eslot;
  reg  [127:0] s_data;
  // verilator lint_on MULTIDRIVEN
  reg          s_head;
  wire         s_waiting;
  wire         s_full;

  reg         o_valid;
  reg         o_sop;
  reg         o_last;
  reg  [2:0]  o_src;
  reg  [1:0]  o_plane;
  reg         o_eslot;
  reg  [63:0] o_data;

  wire        launch;
  wire        cell_end;
  wire        load;
  wire        load_resp;
  wire        load_next;

  // Read credits, one for each of the data and read registers, the two skid
  // entries and the output register. A departing beat returns its credit
  // through depart_q at the pins, and the counter takes it a cycle later, so
  // launch depends on the read side's own registers. The fifth credit covers
  // that cycle of the round trip.
  reg  [2:0]  credits;
  reg         depart_q;

  assign launch = cur_valid & (credits != 3'd0);
  assign cell_end = launch & (cur_beat == 3'd7);
  assign load = !cur_valid | cell_end;
  assign load_resp = load & resp_full & !(cur_valid & cur_resp);
  assign load_next = load & !load_resp & next_valid;

  always @(posedge clk) begin
    if (!local_rst_n) begin
      credits <= 3'd5;
    end else if (launch & !depart_q) begin
      credits <= credits - 3'd1;
    end else if (depart_q & !launch) begin
      credits <= credits + 3'd1;
    end
  end

  always @(posedge clk) begin
    if (!local_rst_n) begin
      next_valid <= 1'b0;
    end else if (decide) begin
      next_valid <= 1'b1;
    end else if (load_next) begin
      next_valid <= 1'b0;
    end
  end

  wire        next_clk;

  clock_gate u_cg_next (
    .clk         (clk),
    .enable      (!local_rst_n | decide),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always @(posedge next_clk) begin
    if (!local_rst_n) begin
      next_src <= 3'd0;
      next_plane <= 2'd0;
      next_eslot <= 1'b0;
    end else begin
      next_src <= flow_index;
      next_plane <= pick_plane;
      next_eslot <= pick_eslot;
    end
  end

  // An idle read side loads a waiting response or data cell, a busy one
  // steps its beat, and the last beat may load the next cell at once.
  wire        cur_clk;
  wire        cur_cell_clk;

  clock_gate u_cg_cur (
    .clk         (clk),
    .enable      (!local_rst_n | launch | (!cur_valid & (resp_full | next_valid))),
    .test_enable (scan_en),
    .gated_clk   (cur_clk)
  );

  always @(posedge cur_clk) begin
    if (!local_rst_n) begin
      cur_valid <= 1'b0;
      cur_resp <= 1'b0;
      cur_beat <= 3'd0;
    end else if (load_resp) begin
      cur_valid <= 1'b1;
      cur_resp <= 1'b1;
      cur_beat <= 3'd0;
    end else if (load_next) begin
      cur_valid <= 1'b1;
      cur_resp <= 1'b0;
      cur_beat <= 3'd0;
    end else if (cell_end) begin
      cur_valid <= 1'b0;
      cur_resp <= 1'b0;
      cur_beat <= 3'd0;
    end else begin
      cur_beat <= cur_beat + 3'd1;
    end
  end

  clock_gate u_cg_cur_cell (
    .clk         (clk),
    .enable      (!local_rst_n | load_next),
    .test_enable (scan_en),
    .gated_clk   (cur_cell_clk)
  );

  always @(posedge cur_cell_clk) begin
    if (!local_rst_n) begin
      cur_src <= 3'd0;
      cur_plane <= 2'd0;
      cur_eslot <= 1'b0;
    end else begin
      cur_src <= next_src;
      cur_plane <= next_plane;
      cur_eslot <= next_eslot;
    end
  end

  always @(posedge clk) begin
    if (!local_rst_n) begin
      resp_full <= 1'b0;
    end else if (resp_valid) begin
      resp_full <= 1'b1;
    end else if (cell_end & cur_resp) begin
      resp_full <= 1'b0;
    end
  end

  wire        resp_clk;

  clock_gate u_cg_resp (
    .clk         (clk),
    .enable      (resp_valid),
    .test_enable (scan_en),
    .gated_clk   (resp_clk)
  );

  always @(posedge resp_clk) begin
    resp_data0 <= resp_beat0;
    resp_data1 <= resp_beat1;
  end

  // bank read
  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : gen_ren
      assign ren[p] = launch & !cur_resp & (cur_plane == p);
    end
    if (ESLOTS == 2) begin : gen_raddr_two
      assign raddr = {cur_src, cur_eslot, cur_beat};
    end else begin : gen_raddr_one
      assign raddr = {cur_src, cur_beat};
    end
  endgenerate

  // data stage, held in the bank while the read register is held
  wire        d_move;
  wire [63:0] d_data;
  wire        d_sop;
  wire        d_last;

  assign d_move = d_valid & (!r_valid | !s_full);
  assign d_sop = (d_beat == 3'd0);
  assign d_last = !d_resp & (d_beat == 3'd7);
  // The bank that was read gates its own data on, and the banks of planes 0 and 2
  // are merged in the west of the spine, so that only 64 wires a port cross it.
  assign rsel = d_from;
  assign d_data = rdata_west | rdata_east | (d_resp ? ((d_beat == 3'd0) ? resp_data0 : ((d_beat == 3'd1) ? resp_data1 : 64'd0)) : 64'd0);

  always @(posedge clk) begin
    if (!local_rst_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= launch | (d_valid & !d_move);
    end
  end

  wire        launch_clk;

  clock_gate u_cg_launch (
    .clk         (clk),
    .enable      (!local_rst_n | launch),
    .test_enable (scan_en),
    .gated_clk   (launch_clk)
  );

  always @(posedge launch_clk) begin
    if (!local_rst_n) begin
      d_resp <= 1'b0;
      d_plane <= 2'd0;
      d_from <= 4'd0;
      d_beat <= 3'd0;
      d_src <= 3'd0;
      d_eslot <= 1'b0;
    end else begin
      d_resp <= cur_resp;
      d_plane <= cur_plane;
      d_from <= cur_resp ? 4'd0 : (4'd1 << cur_plane);
      d_beat <= cur_beat;
      d_src <= cur_src;
      d_eslot <= cur_eslot;
    end
  end

  // read register, which gives the route from the banks in the spine a cycle
  // of its own. Its data is taken only with a valid beat.
  wire        r_open;
  wire        read_clk;
  wire        read_data_clk;

  assign r_open = !r_valid | !s_full;

  clock_gate u_cg_read (
    .clk         (clk),
    .enable      (!local_rst_n | r_open),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always @(posedge read_clk) begin
    if (!local_rst_n) begin
      r_valid <= 1'b0;
      r_sop <= 1'b0;
      r_last <= 1'b0;
      r_src <= 3'd0;
      r_plane <= 2'd0;
      r_eslot <= 1'b0;
    end else begin
      r_valid <= d_valid;
      r_sop <= d_sop;
      r_last <= d_last;
      r_src <= d_src;
      r_plane <= d_plane;
      r_eslot <= d_eslot;
    end
  end

  clock_gate u_cg_read_data (
    .clk         (clk),
    .enable      (r_open & d_valid),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always @(posedge read_data_clk) begin
    r_data <= d_data;
  end

  // output register and two-entry skid
  // out_ready only gates register enables and the valid and head flags. An
  // empty skid entry copies the read register in every cycle in which it may
  // fill, which is known without out_ready, so its enable comes from registers.
  // The entry at s_head holds the older beat, and the read register waits only
  // while both entries are full. An entry is read only while it is valid.
  wire        depart;
  wire        o_load;

  assign depart = o_valid & out_ready;
  assign o_load = out_ready | !o_valid;
  assign s_waiting = |s_valid;
  assign s_full = s_full_q;

  always @(posedge clk) begin
    if (!local_rst_n) begin
      o_valid <= 1'b0;
      s_head <= 1'b0;
    end else begin
      if (o_load) begin
        o_valid <= s_waiting | r_valid;
      end
      if (s_waiting & out_ready) begin
        s_head <= !s_head;
      end
    end
  end

  // The full skid is a register of its own, so that the enables of the read
  // register in the spine wait on one wire from the hub and on no logic there.
  wire [1:0]  s_valid_next;
  reg         s_full_q;

  always @(posedge clk) begin
    if (!local_rst_n) begin
      s_full_q <= 1'b0;
    end else begin
      s_full_q <= &s_valid_next;
    end
  end

  genvar n;
  generate
    for (n = 0; n < 2; n = n + 1) begin : gen_skid
      assign s_valid_next[n] = (s_head == n) ? ((s_valid[n] | (r_valid & o_valid)) & !out_ready)
                                             : (s_valid[1 - n] & (s_valid[n] | r_valid));

      always @(posedge clk) begin
        if (!local_rst_n) begin
          s_valid[n] <= 1'b0;
        end else begin
          s_valid[n] <= s_valid_next[n];
        end
      end

      wire        fill;
      wire        skid_clk;

      assign fill = !s_valid[n] & r_valid & ((s_head == n) ? o_valid : s_valid[1 - n]);

      clock_gate u_cg_skid (
        .clk         (clk),
        .enable      (!local_rst_n | fill),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
      );

      always @(posedge skid_clk) begin
        if (!local_rst_n) begin
          s_sop[n] <= 1'b0;
          s_last[n] <= 1'b0;
          s_src[n * 3 +: 3] <= 3'd0;
          s_plane[n * 2 +: 2] <= 2'd0;
          s_eslot[n] <= 1'b0;
        end else begin
          s_sop[n] <= r_sop;
          s_last[n] <= r_last;
          s_src[n * 3 +: 3] <= r_src;
          s_plane[n * 2 +: 2] <= r_plane;
          s_eslot[n] <= r_eslot;
        end
      end

      always @(posedge skid_clk) begin
        s_data[n * 64 +: 64] <= r_data;
      end
    end
  endgenerate

  // The output registers keep out_ready on their feedback mux. Its path from
  // the pin, with the hold buffers that the port needs, leaves no room for a
  // clock gate's enable setup.
  always @(posedge clk) begin
    if (!local_rst_n) begin
      o_sop <= 1'b0;
      o_last <= 1'b0;
      o_src <= 3'd0;
      o_plane <= 2'd0;
      o_eslot <= 1'b0;
    end else if (o_load) begin
      o_sop <= s_waiting ? s_sop[s_head] : r_sop;
      o_last <= s_waiting ? s_last[s_head] : r_last;
      o_src <= s_waiting ? s_src[s_head * 3 +: 3] : r_src;
      o_plane <= s_waiting ? s_plane[s_head * 2 +: 2] : r_plane;
      o_eslot <= s_waiting ? s_eslot[s_head] : r_eslot;
    end
  end

  always @(posedge clk) begin
    if (o_load) begin
      o_data <= s_waiting ? s_data[s_head * 64 +: 64] : r_data;
    end
  end

  // egress slot credit once the last beat has left
  // The credit fields are copied with each last beat in the output register,
  // so out_ready reaches only the two flags here.
  reg         ret_valid_q;
  reg  [2:0]  ret_src_q;
  reg  [1:0]  ret_plane_q;
  reg         ret_eslot_q;

  always @(posedge clk) begin
    if (!local_rst_n) begin
      depart_q <= 1'b0;
      ret_valid_q <= 1'b0;
    end else begin
      depart_q <= depart;
      ret_valid_q <= depart & o_last;
    end
  end

  wire        return_clk;

  clock_gate u_cg_return (
    .clk         (clk),
    .enable      (o_valid & o_last),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always @(posedge return_clk) begin
    ret_src_q <= o_src;
    ret_plane_q <= o_plane;
    ret_eslot_q <= o_eslot;
  end

  assign out_valid = o_valid & rst_n;
  assign out_sop = o_sop;
  assign out_data = o_data;
  assign resp_slot_full = resp_full;
  assign ret_valid = ret_valid_q;
  assign ret_src = ret_src_q;
  assign ret_plane = ret_plane_q;
  assign ret_eslot = ret_eslot_q;
  assign cnt_cell_out = ret_valid_q;

endmodule
