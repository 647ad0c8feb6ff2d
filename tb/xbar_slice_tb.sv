`timescale 1ns/1ps

module xbar_slice_tb;

  localparam int PORTS = 8;
  localparam int PLANES = 4;
  localparam int FLOWS = PORTS * PORTS;

  localparam logic [31:0] ID_VALUE = 32'h43425801;
  localparam logic [31:0] IDCODE_VALUE = 32'h1CA4D001;

  localparam int REG_ID = 'h00;
  localparam int REG_SCRATCH = 'h01;
  localparam int REG_PORT_ENABLE = 'h02;
  localparam int REG_PLANE_ENABLE = 'h03;
  localparam int REG_HOL_LIMIT = 'h04;
  localparam int REG_MBIST_STATUS = 'h05;
  localparam int REG_MBIST_FAIL_PLANE = 'h06;
  localparam int REG_MBIST_FAIL_EGRESS = 'h07;
  localparam int REG_PLANE_CELLS = 'h08;
  localparam int REG_DISCARD_COUNT = 'h10;
  localparam int REG_RUNT_COUNT = 'h18;
  localparam int REG_EXTRA_BEAT_COUNT = 'h20;
  localparam int REG_CELLS_IN = 'h28;
  localparam int REG_CELLS_OUT = 'h30;

  localparam logic [3:0] IR_EXTEST = 4'h0;
  localparam logic [3:0] IR_SAMPLE = 4'h1;
  localparam logic [3:0] IR_IDCODE = 4'h2;
  localparam logic [3:0] IR_MBIST_CTRL = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
  localparam logic [3:0] IR_BYPASS = 4'hF;

  localparam int HOL_DEFAULT = 1024;
  localparam int DRAIN_LIMIT = 8192;
  localparam int LATENCY_LIMIT = 42;
  localparam real CELL_CYCLES_LIMIT = 10.24;
  localparam int LANE_BITS = 50;
  localparam int LANE_CAP = 113;
  localparam int WINDOW = 4;
  localparam int WATCHDOG_CYCLES = 250000;

  // clocks, resets and pins

  real period_ns = 0.941;
  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic trst_n = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire tdo;

  logic [PORTS-1:0] in_valid = '0;
  logic [PORTS-1:0] in_sop = '0;
  logic [PORTS-1:0][63:0] in_data = '0;
  wire [PORTS-1:0] in_ready;
  wire [PORTS-1:0] out_valid;
  wire [PORTS-1:0] out_sop;
  wire [PORTS-1:0][63:0] out_data;
  logic [PORTS-1:0] out_ready = '1;
  wire [55:0] scan_out;

  xbar_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .in0_valid(in_valid[0]), .in0_sop(in_sop[0]), .in0_data(in_data[0]), .in0_ready(in_ready[0]),
    .in1_valid(in_valid[1]), .in1_sop(in_sop[1]), .in1_data(in_data[1]), .in1_ready(in_ready[1]),
    .in2_valid(in_valid[2]), .in2_sop(in_sop[2]), .in2_data(in_data[2]), .in2_ready(in_ready[2]),
    .in3_valid(in_valid[3]), .in3_sop(in_sop[3]), .in3_data(in_data[3]), .in3_ready(in_ready[3]),
    .in4_valid(in_valid[4]), .in4_sop(in_sop[4]), .in4_data(in_data[4]), .in4_ready(in_ready[4]),
    .in5_valid(in_valid[5]), .in5_sop(in_sop[5]), .in5_data(in_data[5]), .in5_ready(in_ready[5]),
    .in6_valid(in_valid[6]), .in6_sop(in_sop[6]), .in6_data(in_data[6]), .in6_ready(in_ready[6]),
    .in7_valid(in_valid[7]), .in7_sop(in_sop[7]), .in7_data(in_data[7]), .in7_ready(in_ready[7]),
    .out0_valid(out_valid[0]), .out0_sop(out_sop[0]), .out0_data(out_data[0]), .out0_ready(out_ready[0]),
    .out1_valid(out_valid[1]), .out1_sop(out_sop[1]), .out1_data(out_data[1]), .out1_ready(out_ready[1]),
    .out2_valid(out_valid[2]), .out2_sop(out_sop[2]), .out2_data(out_data[2]), .out2_ready(out_ready[2]),
    .out3_valid(out_valid[3]), .out3_sop(out_sop[3]), .out3_data(out_data[3]), .out3_ready(out_ready[3]),
    .out4_valid(out_valid[4]), .out4_sop(out_sop[4]), .out4_data(out_data[4]), .out4_ready(out_ready[4]),
    .out5_valid(out_valid[5]), .out5_sop(out_sop[5]), .out5_data(out_data[5]), .out5_ready(out_ready[5]),
    .out6_valid(out_valid[6]), .out6_sop(out_sop[6]), .out6_data(out_data[6]), .out6_ready(out_ready[6]),
    .out7_valid(out_valid[7]), .out7_sop(out_sop[7]), .out7_data(out_data[7]), .out7_ready(out_ready[7]),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .trst_n(trst_n),
    .tdo(tdo),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(56'd0),
    .scan_out(scan_out)
  );

  // clock generation

  initial begin : clock_source
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // tck runs from an unrelated phase so that it drifts against clk
  initial begin : tap_clock_source
    #7.3;
    forever #10 tck = ~tck;
  end

  // both resets assert with a real falling edge. reset_status applies its own sequence to
  // the power-up state, so the resets stay high for it
  initial begin : power_on_reset
    #0.1;
    if (!$test$plusargs("test=reset_status") && !$test$plusargs("power_up_status")) begin
      rst_n = 1'b0;
      trst_n = 1'b0;
    end
  end

  // reporting

  longint cycle = 0;
  int errors = 0;
  string test_name = "";

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= 25) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns, cycle %0d] %s", $realtime, cycle, message);
  endfunction

  initial begin : watchdog
    #1;
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    fail($sformatf("watchdog expired in test %s", test_name));
    $display("BENCH FAIL");
    $finish;
  end

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  // beats waiting at each ingress, cells expected on each flow

  typedef struct packed {
    logic [31:0] id;
    logic        first;
    logic        last;
    logic        sop;
    logic [63:0] data;
  } beat_t;

  typedef struct packed {
    logic [31:0]  id;
    logic [511:0] data;
  } cell_t;

  beat_t beat_q [PORTS][$];
  cell_t flow_q [FLOWS][$];

  int next_id = 1;
  int next_tag = 1;

  longint first_in_cycle [int];
  longint accept_cycle [int];
  longint deliver_cycle [int];
  bit     may_drop [int];
  int     cell_dest [int];

  logic [127:0] request_of [int];
  int           request_port [int];
  longint       request_accept_cycle [int];
  logic [127:0] response_of [int];
  longint       response_cycle [int];
  int           snap_at_accept [int];
  int           snap_at_response [int];

  // running totals

  int accepted_cells [PORTS];
  int delivered_to [PORTS];
  int delivered_from [PORTS];
  int dropped_from [PORTS];
  longint latency_max = 0;
  longint delay_max_from [PORTS];

  // values the counters must hold
  int expect_cells_in [PORTS];
  int expect_cells_out [PORTS];
  int expect_discard [PORTS];
  int expect_runt [PORTS];
  int expect_extra [PORTS];
  int expect_plane_total = 0;
  int discard_base = 0;
  int plane_cells [PLANES];
  int plane_sum = 0;
  int framing_tags [PORTS];
  int framing_runt_tags [PORTS];
  int reset_base [PORTS];
  longint reset_release_cycle = 0;

  // traffic controls

  bit               generate_on [PORTS];
  logic [PORTS-1:0] dest_mask [PORTS];
  bit               lane_rate [PORTS];
  int               lane_bits [PORTS];
  int               ready_mode [PORTS];
  bit               pause_now [PORTS];
  int               pause_left [PORTS];
  bit               word_bit_zero_set = 1'b0;

  bit               drop_all = 1'b0;
  logic [PORTS-1:0] drop_dest = '0;
  longint           forbid_from [PORTS];
  longint           forbid_to [PORTS];

  // observation state

  bit               checks_on = 1'b0;
  logic             last_rst_n = 1'b0;
  int               out_beat [PORTS];
  logic [511:0]     out_cell [PORTS];
  bit               stalled [PORTS];
  logic             held_sop [PORTS];
  logic [63:0]      held_data [PORTS];
  int               ready_wait [PORTS];
  int               ready_wait_max [PORTS];
  int               hold_run [PORTS];
  int               long_holds = 0;

  bit               close_watch = 1'b0;
  int               all_closed_run = 0;
  longint           closed_cycle = -1;
  longint           open_cycle = -1;

  initial begin : bench_defaults
    for (int i = 0; i < PORTS; i++) begin
      generate_on[i] = 1'b0;
      dest_mask[i] = '1;
      lane_rate[i] = 1'b0;
      lane_bits[i] = 0;
      ready_mode[i] = 1;
      pause_now[i] = 1'b0;
      pause_left[i] = 0;
      hold_run[i] = 0;
      forbid_from[i] = -1;
      forbid_to[i] = -1;
      accepted_cells[i] = 0;
      delivered_to[i] = 0;
      delivered_from[i] = 0;
      dropped_from[i] = 0;
      delay_max_from[i] = 0;
      expect_cells_in[i] = 0;
      expect_cells_out[i] = 0;
      expect_discard[i] = 0;
      expect_runt[i] = 0;
      expect_extra[i] = 0;
      out_beat[i] = 0;
      out_cell[i] = '0;
      stalled[i] = 1'b0;
      held_sop[i] = 1'b0;
      held_data[i] = '0;
      ready_wait[i] = 0;
      ready_wait_max[i] = 0;
    end
  end

  // cell construction

  // tests only queue items, and the cycle process turns them into beats. the simulator
  // inlines every task and function where it is called, so the call sites must stay small.

  localparam int ITEM_DATA = 0;
  localparam int ITEM_RUNT = 1;
  localparam int ITEM_EXTRA = 2;
  localparam int ITEM_REQUEST = 3;

  typedef struct packed {
    logic [1:0]  kind;
    logic [3:0]  port;
    logic [3:0]  dest;
    logic [3:0]  length;
    logic [3:0]  extra;
    logic [3:0]  header_type;
    logic [31:0] key;
  } item_t;

  item_t item_q [$];

  function automatic void push_beat(int port, logic [31:0] id, bit first, bit last, bit sop, logic [63:0] data);
    beat_t b;
    b.id = id;
    b.first = first;
    b.last = last;
    b.sop = sop;
    b.data = data;
    beat_q[port].push_back(b);
  endfunction

  function automatic void push_item(int kind, int port, int dest, int length, int extra, logic [3:0] header_type, int key);
    item_t item;
    item.kind = 2'(kind);
    item.port = 4'(port);
    item.dest = 4'(dest);
    item.length = 4'(length);
    item.extra = 4'(extra);
    item.header_type = header_type;
    item.key = key;
    item_q.push_back(item);
  endfunction

  function automatic int push_data_cell(int port, int dest, logic [3:0] header_type);
    int id;
    id = next_id++;
    push_item(ITEM_DATA, port, dest, 8, 0, header_type, id);
    return id;
  endfunction

  // a cell cut short by the next sop: the scoreboard never expects it
  function automatic void push_runt(int port, int dest, int length);
    push_item(ITEM_RUNT, port, dest, length, 0, 4'h0, 0);
  endfunction

  function automatic void push_extra(int port, int count);
    push_item(ITEM_EXTRA, port, 0, 0, count, 4'h0, 0);
  endfunction

  // request beat 0: type 1, bench mark 4'h5, port, tag; beat 1: write, index, data
  function automatic int push_request(int port, bit write, int index, logic [31:0] data, int length, int extra);
    int tag;
    tag = next_tag++;
    request_of[tag] = {write, 1'b0, 22'($urandom()), 8'(index), data,
                       4'h1, 4'h5, 3'(port), 21'(tag), 29'($urandom()), 3'($urandom())};
    request_port[tag] = port;
    push_item(ITEM_REQUEST, port, 0, length, extra, 4'h1, tag);
    return tag;
  endfunction

  // beat 0 of a data cell: type, bench mark 4'hA, source, id, random, destination
  function automatic void add_data_cell(int port, int dest, logic [3:0] header_type, int id);
    cell_t entry;
    entry.id = id;
    entry.data[63:0] = {header_type, 4'hA, 3'(port), 21'(id), 29'($urandom()), 3'(dest)};
    for (int k = 1; k < 8; k++) begin
      entry.data[64*k +: 64] = random_word();
      if (word_bit_zero_set)
        entry.data[64*k] = 1'b1;
    end
    flow_q[port * PORTS + dest].push_back(entry);
    cell_dest[id] = dest;
    for (int k = 0; k < 8; k++)
      push_beat(port, id, k == 0, k == 7, k == 0, entry.data[64*k +: 64]);
  endfunction

  function automatic void expand_items();
    item_t item;
    logic [127:0] words;
    while (item_q.size() != 0) begin
      item = item_q.pop_front();
      case (item.kind)
        ITEM_DATA:
          add_data_cell(item.port, item.dest, item.header_type, item.key);
        ITEM_RUNT:
          for (int k = 0; k < item.length; k++)
            push_beat(item.port, 0, 1'b0, 1'b0, k == 0,
                      k == 0 ? {4'h0, 4'hA, 3'(item.port), 21'h1FFFFF, 29'($urandom()), 3'(item.dest)} : random_word());
        ITEM_EXTRA:
          for (int k = 0; k < item.extra; k++)
            push_beat(item.port, 0, 1'b0, 1'b0, 1'b0, random_word());
        default: begin
          words = request_of[item.key];
          for (int k = 0; k < item.length; k++)
            push_beat(item.port, item.length == 8 ? (32'h8000_0000 | item.key) : 32'd0, k == 0, k == 7, k == 0,
                      k == 0 ? words[63:0] : k == 1 ? words[127:64] : random_word());
          for (int k = 0; k < item.extra; k++)
            push_beat(item.port, 0, 1'b0, 1'b0, 1'b0, random_word());
        end
      endcase
    end
  endfunction

  function automatic int pick_dest(int port);
    int choices [$];
    for (int j = 0; j < PORTS; j++)
      if (dest_mask[port][j])
        choices.push_back(j);
    if (choices.size() == 0)
      return -1;
    return choices[$urandom_range(0, choices.size() - 1)];
  endfunction

  // scoreboard

  // totals at a request's acceptance or at its response, keyed tag * 32 + k
  function automatic void take_snapshot(bit at_response, int tag);
    for (int k = 0; k < PORTS; k++)
      if (at_response) begin
        snap_at_response[tag * 32 + k] = delivered_to[k];
        snap_at_response[tag * 32 + 8 + k] = delivered_from[k];
        snap_at_response[tag * 32 + 16 + k] = accepted_cells[k];
      end else begin
        snap_at_accept[tag * 32 + k] = delivered_to[k];
        snap_at_accept[tag * 32 + 8 + k] = delivered_from[k];
        snap_at_accept[tag * 32 + 16 + k] = accepted_cells[k];
      end
  endfunction

  function automatic void match_cell(int port, logic [511:0] received);
    logic [63:0] head;
    int source;
    int dest;
    int id;
    int flow;
    int position;
    cell_t entry;
    head = received[63:0];
    source = head[55:53];
    dest = head[2:0];
    id = head[52:32];
    flow = source * PORTS + dest;
    if (dest != port)
      fail($sformatf("cell %0d for port %0d left on out%0d", id, dest, port));
    position = -1;
    for (int k = 0; k < flow_q[flow].size(); k++)
      if (flow_q[flow][k].id == id) begin
        position = k;
        break;
      end
    if (position < 0) begin
      fail($sformatf("out%0d: unexpected or repeated cell id %0d (flow %0d->%0d), head %h", port, id, source, dest, head));
      return;
    end
    for (int k = 0; k < position; k++) begin
      entry = flow_q[flow].pop_front();
      if (may_drop.exists(entry.id) && may_drop[entry.id]) begin
        dropped_from[source]++;
        expect_discard[source]++;
        expect_cells_in[source]--;
      end else
        fail($sformatf("flow %0d->%0d: cell %0d overtaken by cell %0d (lost or out of order)", source, dest, entry.id, id));
    end
    entry = flow_q[flow].pop_front();
    if (entry.data !== received)
      for (int k = 0; k < 8; k++)
        if (entry.data[64*k +: 64] !== received[64*k +: 64])
          fail($sformatf("flow %0d->%0d cell %0d beat %0d: got %h, sent %h", source, dest, id, k, received[64*k +: 64], entry.data[64*k +: 64]));
    if (accept_cycle.exists(id) && forbid_from[dest] >= 0 &&
        accept_cycle[id] >= forbid_from[dest] && accept_cycle[id] <= forbid_to[dest])
      fail($sformatf("cell %0d to port %0d accepted at cycle %0d, while it could not be committed, was delivered",
                     id, dest, accept_cycle[id]));
    deliver_cycle[id] = cycle;
    delivered_to[port]++;
    delivered_from[source]++;
    expect_cells_out[port]++;
    if (first_in_cycle.exists(id) && cycle - first_in_cycle[id] > latency_max)
      latency_max = cycle - first_in_cycle[id];
    if (accept_cycle.exists(id) && cycle - accept_cycle[id] > delay_max_from[source])
      delay_max_from[source] = cycle - accept_cycle[id];
  endfunction

  function automatic void finish_cell(int port);
    logic [511:0] received;
    logic [63:0] head;
    int tag;
    received = out_cell[port];
    head = received[63:0];
    if (head[63:60] == 4'h2 && head[59:56] == 4'h5) begin
      tag = head[52:32];
      if (head[55:53] != port)
        fail($sformatf("response tag %0d for port %0d left on out%0d", tag, head[55:53], port));
      if (received[511:128] != '0)
        fail($sformatf("response tag %0d: beats 2 to 7 are not zero", tag));
      if (response_of.exists(tag))
        fail($sformatf("response tag %0d delivered twice", tag));
      response_of[tag] = received[127:0];
      response_cycle[tag] = cycle;
      take_snapshot(1'b1, tag);
    end else if (head[59:56] == 4'hA)
      match_cell(port, received);
    else
      fail($sformatf("out%0d: cell with unknown header %h", port, head));
  endfunction

  // per-cycle bench work: outputs first, then inputs, all on values from before the edge

  function automatic void watch_outputs();
    for (int j = 0; j < PORTS; j++) begin
      if (!rst_n) begin
        if (checks_on && !last_rst_n && out_valid[j] !== 1'b0)
          fail($sformatf("out%0d_valid high while in reset", j));
        out_beat[j] = 0;
        stalled[j] = 1'b0;
        continue;
      end
      if (!checks_on)
        continue;
      if (stalled[j] && !(out_valid[j] === 1'b1 && out_sop[j] === held_sop[j] && out_data[j] === held_data[j]))
        fail($sformatf("out%0d changed valid, sop or data while out%0d_ready was low", j, j));
      stalled[j] = out_valid[j] === 1'b1 && !out_ready[j];
      hold_run[j] = stalled[j] ? hold_run[j] + 1 : 0;
      if (hold_run[j] == 3)
        long_holds++;
      held_sop[j] = out_sop[j];
      held_data[j] = out_data[j];
      if (out_valid[j] === 1'b1 && out_ready[j]) begin
        if (out_sop[j] !== (out_beat[j] == 0)) begin
          fail($sformatf("out%0d: sop=%b on beat %0d", j, out_sop[j], out_beat[j]));
          if (out_sop[j] === 1'b1)
            out_beat[j] = 0;
        end
        out_cell[j][64*out_beat[j] +: 64] = out_data[j];
        out_beat[j]++;
        if (out_beat[j] == 8) begin
          finish_cell(j);
          out_beat[j] = 0;
        end
      end
    end
  endfunction

  function automatic void accept_beat(int port);
    beat_t b;
    int tag;
    if (beat_q[port].size() == 0)
      return;
    b = beat_q[port].pop_front();
    if (lane_rate[port])
      lane_bits[port] -= 64;
    if (b.id == 0)
      return;
    if (b.id[31]) begin
      tag = b.id[30:0];
      if (b.last) begin
        request_accept_cycle[tag] = cycle;
        take_snapshot(1'b0, tag);
      end
      return;
    end
    if (b.first)
      first_in_cycle[b.id] = cycle;
    if (b.last) begin
      accept_cycle[b.id] = cycle;
      may_drop[b.id] = drop_all || drop_dest[cell_dest[b.id]];
      accepted_cells[port]++;
      expect_cells_in[port]++;
      expect_plane_total++;
    end
  endfunction

  function automatic void drive_inputs();
    int dest;
    expand_items();
    for (int i = 0; i < PORTS; i++) begin
      if (in_valid[i] && in_ready[i] === 1'b1)
        accept_beat(i);
      if (rst_n && checks_on) begin
        if (in_valid[i] && in_ready[i] !== 1'b1)
          ready_wait[i]++;
        else
          ready_wait[i] = 0;
        if (ready_wait[i] > ready_wait_max[i])
          ready_wait_max[i] = ready_wait[i];
      end
      if (lane_rate[i])
        lane_bits[i] = lane_bits[i] + LANE_BITS > LANE_CAP ? LANE_CAP : lane_bits[i] + LANE_BITS;
      if (generate_on[i] && beat_q[i].size() < 8) begin
        dest = pick_dest(i);
        if (dest >= 0)
          add_data_cell(i, dest, 4'h0, next_id++);
      end
      if (beat_q[i].size() > 0 && (!lane_rate[i] || lane_bits[i] >= 64)) begin
        in_valid[i] <= 1'b1;
        in_sop[i] <= beat_q[i][0].sop;
        in_data[i] <= beat_q[i][0].data;
      end else begin
        in_valid[i] <= 1'b0;
        in_sop[i] <= 1'($urandom());
        in_data[i] <= random_word();
      end
    end
  endfunction

  function automatic void watch_close();
    if (!close_watch || !rst_n)
      return;
    if (in_ready === '0) begin
      all_closed_run++;
      if (all_closed_run == 20 && closed_cycle < 0)
        closed_cycle = cycle - 19;
    end else begin
      all_closed_run = 0;
      if (closed_cycle >= 0 && open_cycle < 0)
        open_cycle = cycle;
    end
  endfunction

  // the synchronized reset ends at the second rising edge after rst_n goes high, and
  // in_ready rises at the third, so the fourth edge is the first to see it high
  longint release_edge = -1;

  function automatic void watch_release();
    if (rst_n && !last_rst_n)
      release_edge = cycle;
    if (release_edge < 0)
      return;
    if (!rst_n)
      release_edge = -1;
    else if (cycle - release_edge < 3 && in_ready !== '0)
      fail($sformatf("in_ready %b at rising edge %0d after rst_n went high, before the third", in_ready, cycle - release_edge));
    else if (cycle - release_edge == 3) begin
      if (in_ready !== '1)
        fail($sformatf("in_ready %b after the third rising edge after rst_n went high", in_ready));
      release_edge = -1;
    end
  endfunction

  always @(posedge clk) begin : bench_cycle
    cycle = cycle + 1;
    if (checks_on && !rst_n && in_ready !== '0)
      fail($sformatf("in_ready %b while in reset", in_ready));
    watch_release();
    watch_outputs();
    drive_inputs();
    watch_close();
    last_rst_n = rst_n;
  end

  // out_ready moves on the falling edge, so a combinational path to out_valid shows up
  always @(negedge clk) begin : ready_source
    logic [PORTS-1:0] valid_before;
    logic reset_before;
    valid_before = out_valid;
    reset_before = rst_n;
    for (int j = 0; j < PORTS; j++)
      case (ready_mode[j])
        0: out_ready[j] = 1'b0;
        1: out_ready[j] = 1'b1;
        2: out_ready[j] = $urandom_range(0, 99) < 65;
        default: begin
          // pauses of 3 to 10 cycles between runs of 1 to 12
          if (pause_left[j] == 0) begin
            pause_now[j] = !pause_now[j];
            pause_left[j] = pause_now[j] ? $urandom_range(3, 10) : $urandom_range(1, 12);
          end
          pause_left[j]--;
          out_ready[j] = !pause_now[j];
        end
      endcase
    #(period_ns / 4.0);
    if (checks_on && reset_before && rst_n && out_valid !== valid_before)
      fail($sformatf("out_valid changed from %b to %b with out_ready between clock edges", valid_before, out_valid));
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // register access through configuration cells

  logic [31:0] shadow_scratch = 32'd0;
  logic [7:0]  shadow_port_enable = 8'hFF;
  logic [3:0]  shadow_plane_enable = 4'hF;
  logic [15:0] shadow_hol = 16'd1024;

  function automatic bit is_mapped(int index);
    return index <= 'h0B || (index >= 'h10 && index <= 'h37);
  endfunction

  function automatic bit is_counter(int index);
    return (index >= 'h08 && index <= 'h0B) || (index >= 'h10 && index <= 'h37);
  endfunction

  // value the bench knows a register must hold, when it knows it
  function automatic bit known_value(int index, output logic [31:0] value);
    value = 32'd0;
    case (index)
      REG_ID: value = ID_VALUE;
      REG_SCRATCH: value = shadow_scratch;
      REG_PORT_ENABLE: value = {24'd0, shadow_port_enable};
      REG_PLANE_ENABLE: value = {28'd0, shadow_plane_enable};
      REG_HOL_LIMIT: value = {16'd0, shadow_hol};
      default: return !is_mapped(index);
    endcase
    return 1'b1;
  endfunction

  function automatic void reset_shadow();
    shadow_scratch = 32'd0;
    shadow_port_enable = 8'hFF;
    shadow_plane_enable = 4'hF;
    shadow_hol = 16'd1024;
  endfunction

  function automatic string request_text(int tag);
    logic [127:0] request;
    request = request_of[tag];
    return $sformatf("tag %0d port %0d %s index 0x%02h", tag, request_port[tag],
                     request[127] ? "write" : "read", request[103:96]);
  endfunction

  function automatic void check_response(int tag, output logic [31:0] value);
    logic [127:0] request;
    logic [127:0] response;
    int index;
    request = request_of[tag];
    response = response_of[tag];
    index = request[103:96];
    if (response[63:0] !== {4'h2, request[59:0]})
      fail($sformatf("response beat 0 %h, expected %h (%s)", response[63:0], {4'h2, request[59:0]}, request_text(tag)));
    if (response[127:96] !== {request[127], !is_mapped(index), request[125:96]})
      fail($sformatf("response beat 1 [63:32] %h, expected %h (%s)", response[127:96],
                     {request[127], !is_mapped(index), request[125:96]}, request_text(tag)));
    value = response[95:64];
  endfunction

  task automatic cfg_wait(input int tag, input int limit, output logic [31:0] value, output bit answered);
    int waited;
    waited = 0;
    while (!response_of.exists(tag) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    answered = response_of.exists(tag);
    value = 32'd0;
    if (!answered)
      fail($sformatf("no response within %0d cycles (%s)", limit, request_text(tag)));
    else
      check_response(tag, value);
  endtask

  task automatic cfg_read(input int port, input int index, output logic [31:0] value);
    int tag;
    bit answered;
    tag = push_request(port, 1'b0, index, random_word(), 8, 0);
    cfg_wait(tag, 6000, value, answered);
  endtask

  task automatic cfg_write(input int port, input int index, input logic [31:0] data, output logic [31:0] value);
    int tag;
    bit answered;
    tag = push_request(port, 1'b1, index, data, 8, 0);
    cfg_wait(tag, 6000, value, answered);
  endtask

  // compare a read against the value the bench knows
  function automatic void check_read(int index, logic [31:0] value);
    logic [31:0] known;
    if (known_value(index, known) && value !== known)
      fail($sformatf("register 0x%02h read %h, expected %h", index, value, known));
  endfunction

  task automatic read_check(input int port, input int index);
    logic [31:0] value;
    cfg_read(port, index, value);
    check_read(index, value);
  endtask

  // write and check the returned value against the register's kind
  task automatic write_check(input int port, input int index, input logic [31:0] data);
    logic [31:0] value;
    logic [31:0] known;
    cfg_write(port, index, data, value);
    case (index)
      REG_SCRATCH: shadow_scratch = data;
      REG_PORT_ENABLE: shadow_port_enable = data[7:0];
      REG_PLANE_ENABLE: shadow_plane_enable = data[3:0];
      REG_HOL_LIMIT: shadow_hol = data[15:0];
      default: ;
    endcase
    if (is_counter(index)) begin
      if (value > 1)
        fail($sformatf("write (clear) of counter 0x%02h returned %0d", index, value));
    end else if (known_value(index, known) && value !== known)
      fail($sformatf("write of %h to register 0x%02h returned %h, expected %h", data, index, value, known));
  endtask

  // TAP driver

  // one player owns the pins and runs jobs from Run-Test/Idle back to Run-Test/Idle.
  // tms and tdi change on the falling edge of tck, tdo is taken on the rising edge.

  localparam int TAP_IDLE = 0;
  localparam int TAP_RESET = 1;
  localparam int TAP_IR = 2;
  localparam int TAP_DR = 3;

  typedef struct packed {
    logic [15:0]  job;
    logic [1:0]   kind;
    logic [7:0]   length;
    logic [127:0] data;
  } tap_job_t;

  tap_job_t tap_jobs [$];

  typedef struct packed {
    logic        tms;
    logic        tdi;
    logic        keep;
    logic        last;
    logic [15:0] job;
  } tap_step_t;

  tap_step_t    tap_steps [$];
  tap_step_t    tap_current = '0;
  bit           tap_busy = 1'b0;
  int           tap_kept = 0;
  logic [127:0] tap_bits = '0;
  logic [127:0] tap_result [int];
  int           tap_next_job = 1;
  int           tap_done_job = 0;
  logic [3:0]   tap_ir_now = IR_IDCODE;
  bit           tap_park = 1'b0;

  always @(negedge tck) begin : tap_player
    if (tap_steps.size() == 0 && tap_jobs.size() != 0)
      tap_expand(tap_jobs.pop_front());
    if (tap_steps.size() != 0) begin
      tap_current = tap_steps.pop_front();
      tap_busy = 1'b1;
      tms = tap_current.tms;
      tdi = tap_current.tdi;
    end else begin
      tap_busy = 1'b0;
      tms = tap_park;
      tdi = 1'b0;
    end
  end

  always @(posedge tck) begin : tap_sampler
    logic sampled;
    sampled = tdo;
    if (tap_busy) begin
      if (tap_current.keep) begin
        tap_bits[tap_kept] = sampled;
        tap_kept++;
      end
      if (tap_current.last) begin
        tap_result[tap_current.job] = tap_bits;
        tap_done_job = tap_current.job;
        tap_bits = '0;
        tap_kept = 0;
      end
    end
    #1;
    if (trst_n && tdo !== sampled)
      fail("tdo changed after the rising edge of tck");
  end

  function automatic void tap_push(int job, bit tms_value, bit tdi_value, bit keep, bit last);
    tap_step_t step;
    step.tms = tms_value;
    step.tdi = tdi_value;
    step.keep = keep;
    step.last = last;
    step.job = 16'(job);
    tap_steps.push_back(step);
  endfunction

  // five ones reach Test-Logic-Reset; scans go select, capture, shift, exit, update, idle
  function automatic void tap_expand(tap_job_t job);
    case (job.kind)
      TAP_IDLE:
        for (int k = 0; k < job.length; k++)
          tap_push(job.job, 1'b0, 1'b0, 1'b0, k == job.length - 1);
      TAP_RESET: begin
        for (int k = 0; k < 5; k++)
          tap_push(job.job, 1'b1, 1'b0, 1'b0, 1'b0);
        tap_push(job.job, 1'b0, 1'b0, 1'b0, 1'b1);
      end
      default: begin
        tap_push(job.job, 1'b1, 1'b0, 1'b0, 1'b0);
        if (job.kind == TAP_IR)
          tap_push(job.job, 1'b1, 1'b0, 1'b0, 1'b0);
        tap_push(job.job, 1'b0, 1'b0, 1'b0, 1'b0);
        tap_push(job.job, 1'b0, 1'b0, 1'b0, 1'b0);
        for (int k = 0; k < job.length; k++)
          tap_push(job.job, k == job.length - 1, job.data[k], 1'b1, 1'b0);
        tap_push(job.job, 1'b1, 1'b0, 1'b0, 1'b0);
        tap_push(job.job, 1'b0, 1'b0, 1'b0, 1'b1);
      end
    endcase
  endfunction

  task automatic tap_run(input int kind, input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    tap_job_t job;
    job.job = 16'(tap_next_job++);
    job.kind = 2'(kind);
    job.length = 8'(length);
    job.data = data_in;
    tap_jobs.push_back(job);
    while (tap_done_job < job.job)
      @(posedge tck);
    data_out = tap_result[job.job];
  endtask

  task automatic tap_idle(input int count);
    logic [127:0] unused;
    tap_run(TAP_IDLE, count, '0, unused);
  endtask

  task automatic tap_logic_reset();
    logic [127:0] unused;
    tap_run(TAP_RESET, 0, '0, unused);
    tap_ir_now = IR_IDCODE;
  endtask

  task automatic tap_ir(input logic [3:0] value);
    logic [127:0] captured;
    tap_ir_now = value;
    tap_run(TAP_IR, 4, {124'd0, value}, captured);
    if (captured[3:0] !== 4'b0101)
      fail($sformatf("IR capture %b, expected 0101", captured[3:0]));
  endtask

  task automatic tap_dr(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    tap_run(TAP_DR, length, data_in, data_out);
  endtask

  task automatic tap_check_idcode();
    logic [127:0] captured;
    if (tap_ir_now != IR_IDCODE)
      tap_ir(IR_IDCODE);
    tap_dr(32, 128'd0, captured);
    if (captured[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE read %h, expected %h", captured[31:0], IDCODE_VALUE));
  endtask

  // one-bit bypass: the first bit out is the captured 0, then the input one cycle late
  task automatic tap_check_bypass(input logic [3:0] instruction);
    logic [127:0] pattern;
    logic [127:0] captured;
    pattern = {$urandom(), $urandom(), $urandom(), $urandom()};
    if (tap_ir_now != instruction)
      tap_ir(instruction);
    tap_dr(40, pattern, captured);
    if (captured[39:0] !== {pattern[38:0], 1'b0})
      fail($sformatf("instruction %h: bypass shifted %h for %h", instruction, captured[39:0], pattern[39:0]));
  endtask

  // MBIST control and status

  task automatic mbist_set(input bit level);
    logic [127:0] captured;
    if (tap_ir_now != IR_MBIST_CTRL)
      tap_ir(IR_MBIST_CTRL);
    tap_dr(1, {127'd0, level}, captured);
  endtask

  // the start bit is read by shifting the expected level back in, so the update leaves it as it was
  task automatic mbist_check_start(input bit level);
    logic [127:0] captured;
    if (tap_ir_now != IR_MBIST_CTRL)
      tap_ir(IR_MBIST_CTRL);
    tap_dr(1, {127'd0, level}, captured);
    if (captured[0] !== level)
      fail($sformatf("MBIST_CTRL start bit reads %b, expected %b", captured[0], level));
  endtask

  task automatic mbist_status(output logic [68:0] status);
    logic [127:0] captured;
    if (tap_ir_now != IR_MBIST_STATUS)
      tap_ir(IR_MBIST_STATUS);
    tap_dr(69, 128'd0, captured);
    status = captured[68:0];
  endtask

  function automatic string status_text(logic [68:0] status);
    return $sformatf("running %b done %b fail %b timeout %b aborted %b plane map %h egress map %h",
                     status[0], status[1], status[2], status[3], status[4], status[36:5], status[68:37]);
  endfunction

  task automatic mbist_wait_done(input int limit, output logic [68:0] status);
    longint start;
    start = cycle;
    while (cycle - start < limit) begin
      mbist_status(status);
      note($sformatf("TAP MBIST status: %s", status_text(status)));
      if (status[1] === 1'b1)
        return;
    end
    fail($sformatf("MBIST not done %0d cycles after the request", limit));
  endtask

  task automatic arm_close_watch();
    closed_cycle = -1;
    open_cycle = -1;
    all_closed_run = 0;
    close_watch = 1'b1;
  endtask

  task automatic wait_closed(input int limit);
    int waited;
    waited = 0;
    while (closed_cycle < 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (closed_cycle < 0)
      fail($sformatf("ingress ports did not close for MBIST within %0d cycles", limit));
  endtask

  task automatic wait_open(input int limit);
    int waited;
    waited = 0;
    while (open_cycle < 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (open_cycle < 0)
      fail($sformatf("ingress ports did not reopen within %0d cycles", limit));
  endtask

  // common sequences

  task automatic set_traffic(input bit on, input bit lane);
    for (int i = 0; i < PORTS; i++) begin
      lane_rate[i] = lane;
      lane_bits[i] = $urandom_range(0, 63);
      generate_on[i] = on;
    end
  endtask

  task automatic reset_wait_max();
    for (int i = 0; i < PORTS; i++) begin
      ready_wait_max[i] = 0;
      ready_wait[i] = 0;
    end
  endtask

  task automatic wait_ports_ready(input int limit);
    int waited;
    waited = 0;
    while (in_ready !== '1 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (in_ready !== '1)
      fail($sformatf("in_ready %b, not all high %0d cycles after reset", in_ready, limit));
  endtask

  task automatic start_bench();
    wait_cycles(6);
    #(period_ns * 0.3) trst_n = 1'b1;
    wait_cycles(3);
    #(period_ns * 0.37) rst_n = 1'b1;
    checks_on = 1'b1;
    wait_ports_ready(32);
    tap_idle(1);
    tap_ir_now = IR_IDCODE;
    tap_check_idcode();
  endtask

  function automatic int required_pending();
    int count;
    count = 0;
    for (int f = 0; f < FLOWS; f++)
      for (int k = 0; k < flow_q[f].size(); k++)
        if (!(may_drop.exists(flow_q[f][k].id) && may_drop[flow_q[f][k].id]))
          count++;
    return count;
  endfunction

  function automatic int all_pending();
    int count;
    count = 0;
    for (int f = 0; f < FLOWS; f++)
      count += flow_q[f].size();
    return count;
  endfunction

  function automatic bit inputs_empty();
    if (item_q.size() != 0)
      return 1'b0;
    for (int i = 0; i < PORTS; i++)
      if (beat_q[i].size() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // stop the sources, wait for every cell that must arrive, then count the rest as discarded
  task automatic run_quiesce(input int limit);
    int waited;
    int settle;
    cell_t entry;
    for (int i = 0; i < PORTS; i++)
      generate_on[i] = 1'b0;
    waited = 0;
    while (!inputs_empty() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!inputs_empty())
      fail("ingress beats still waiting at the end of the traffic");
    while (required_pending() != 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (required_pending() != 0)
      fail($sformatf("%0d cells not delivered after %0d cycles", required_pending(), limit));
    settle = all_pending() != 0 ? 3 * shadow_hol + 300 : 40;
    wait_cycles(settle);
    for (int f = 0; f < FLOWS; f++)
      while (flow_q[f].size() != 0) begin
        entry = flow_q[f].pop_front();
        if (may_drop.exists(entry.id) && may_drop[entry.id] && accept_cycle.exists(entry.id)) begin
          dropped_from[f / PORTS]++;
          expect_discard[f / PORTS]++;
          expect_cells_in[f / PORTS]--;
        end else
          fail($sformatf("cell %0d of flow %0d->%0d never delivered", entry.id, f / PORTS, f % PORTS));
      end
  endtask

  // read every counter in parallel over all ports and compare
  task automatic run_check_counters();
    int tags [$];
    int index;
    int port;
    logic [31:0] value;
    logic [31:0] expected;
    bit answered;
    for (int i = 0; i < PORTS; i++) begin
      tags.push_back(push_request(i, 1'b0, REG_DISCARD_COUNT + i, 32'd0, 8, 0));
      tags.push_back(push_request(i, 1'b0, REG_RUNT_COUNT + i, 32'd0, 8, 0));
      tags.push_back(push_request(i, 1'b0, REG_EXTRA_BEAT_COUNT + i, 32'd0, 8, 0));
      tags.push_back(push_request(i, 1'b0, REG_CELLS_IN + i, 32'd0, 8, 0));
      tags.push_back(push_request(i, 1'b0, REG_CELLS_OUT + i, 32'd0, 8, 0));
    end
    for (int p = 0; p < PLANES; p++)
      tags.push_back(push_request(p, 1'b0, REG_PLANE_CELLS + p, 32'd0, 8, 0));
    plane_sum = 0;
    foreach (tags[k]) begin
      cfg_wait(tags[k], 6000, value, answered);
      if (!answered)
        continue;
      index = request_of[tags[k]][103:96];
      port = index % 8;
      case (index & 'hF8)
        REG_DISCARD_COUNT: expected = expect_discard[port];
        REG_RUNT_COUNT: expected = expect_runt[port];
        REG_EXTRA_BEAT_COUNT: expected = expect_extra[port];
        REG_CELLS_IN: expected = expect_cells_in[port];
        REG_CELLS_OUT: expected = expect_cells_out[port];
        default: begin
          plane_cells[port] = value;
          plane_sum += value;
          continue;
        end
      endcase
      if (value !== (expected & 32'hFFFF))
        fail($sformatf("counter 0x%02h reads %0d, expected %0d", index, value, expected & 32'hFFFF));
    end
    if (plane_sum !== (expect_plane_total - total_discarded()))
      fail($sformatf("PLANE_CELLS add up to %0d, expected %0d committed cells", plane_sum,
                     expect_plane_total - total_discarded()));
  endtask

  // data cells discarded since the plane counters were last cleared
  function automatic int total_discarded();
    int total;
    total = 0;
    for (int i = 0; i < PORTS; i++)
      total += dropped_from[i];
    return total - discard_base;
  endfunction

  task automatic run_clear_counters();
    int tags [$];
    logic [31:0] value;
    bit answered;
    for (int i = 0; i < PORTS; i++) begin
      tags.push_back(push_request(i, 1'b1, REG_DISCARD_COUNT + i, 32'd0, 8, 0));
      tags.push_back(push_request(i, 1'b1, REG_RUNT_COUNT + i, 32'd0, 8, 0));
      tags.push_back(push_request(i, 1'b1, REG_EXTRA_BEAT_COUNT + i, 32'd0, 8, 0));
      tags.push_back(push_request(i, 1'b1, REG_CELLS_IN + i, 32'd0, 8, 0));
      tags.push_back(push_request(i, 1'b1, REG_CELLS_OUT + i, 32'd0, 8, 0));
    end
    for (int p = 0; p < PLANES; p++)
      tags.push_back(push_request(p, 1'b1, REG_PLANE_CELLS + p, 32'd0, 8, 0));
    foreach (tags[k]) begin
      cfg_wait(tags[k], 6000, value, answered);
      if (answered && value !== 32'd0)
        fail($sformatf("clear of an idle counter returned %0d", value));
    end
    for (int i = 0; i < PORTS; i++) begin
      expect_discard[i] = 0;
      expect_runt[i] = 0;
      expect_extra[i] = 0;
      expect_cells_in[i] = 0;
      expect_cells_out[i] = 0;
    end
    expect_plane_total = 0;
    discard_base = 0;
    for (int i = 0; i < PORTS; i++)
      discard_base += dropped_from[i];
  endtask

  // a core reset empties the slice: forget every cell and beat in flight
  function automatic void flush_all();
    item_q.delete();
    for (int i = 0; i < PORTS; i++)
      reset_base[i] = delivered_from[i];
    for (int i = 0; i < PORTS; i++) begin
      beat_q[i].delete();
      expect_discard[i] = 0;
      expect_runt[i] = 0;
      expect_extra[i] = 0;
      expect_cells_in[i] = 0;
      expect_cells_out[i] = 0;
    end
    for (int f = 0; f < FLOWS; f++)
      flow_q[f].delete();
    expect_plane_total = 0;
    discard_base = 0;
    for (int i = 0; i < PORTS; i++)
      discard_base += dropped_from[i];
    reset_shadow();
  endfunction

  function automatic void mark_pending_droppable(int dest);
    for (int i = 0; i < PORTS; i++)
      for (int k = 0; k < flow_q[i * PORTS + dest].size(); k++)
        may_drop[flow_q[i * PORTS + dest][k].id] = 1'b1;
  endfunction

  // the long sequences run in one process, so that each exists once in the compiled bench
  localparam int SERVE_QUIESCE = 1;
  localparam int SERVE_CHECK = 2;
  localparam int SERVE_CLEAR = 3;

  int service_kind = 0;
  int service_limit = 0;

  initial begin : bench_service
    forever begin
      wait (service_kind != 0);
      case (service_kind)
        SERVE_QUIESCE: run_quiesce(service_limit);
        SERVE_CHECK: run_check_counters();
        default: run_clear_counters();
      endcase
      service_kind = 0;
    end
  end

  task automatic serve(input int kind, input int limit);
    service_limit = limit;
    service_kind = kind;
    wait (service_kind == 0);
  endtask

  task automatic quiesce(input int limit);
    serve(SERVE_QUIESCE, limit);
  endtask

  task automatic check_counters();
    serve(SERVE_CHECK, 0);
  endtask

  task automatic clear_counters();
    serve(SERVE_CLEAR, 0);
  endtask

  task automatic finish_bench();
    quiesce(20000);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // with every output held, each flow commits its window and the ingress buffer
  // takes two more cells, so a slot credit that was lost or went to another flow
  // changes the count. eight rounds of one flow a port cover all 64 flows.
  task automatic check_windows();
    int start_count [PORTS];
    int taken;
    quiesce(20000);
    for (int shift = 0; shift < PORTS; shift++) begin
      for (int j = 0; j < PORTS; j++)
        ready_mode[j] = 0;
      for (int i = 0; i < PORTS; i++) begin
        lane_rate[i] = 1'b0;
        start_count[i] = accepted_cells[i];
        for (int k = 0; k < WINDOW + 4; k++)
          void'(push_data_cell(i, (i + shift) % PORTS, 4'h0));
      end
      wait_cycles(200);
      for (int i = 0; i < PORTS; i++) begin
        taken = accepted_cells[i] - start_count[i];
        if (taken != WINDOW + 2)
          fail($sformatf("flow %0d->%0d: %0d cells taken with out%0d held, expected %0d (window %0d and two buffered)",
                         i, (i + shift) % PORTS, taken, (i + shift) % PORTS, WINDOW + 2, WINDOW));
      end
      for (int j = 0; j < PORTS; j++)
        ready_mode[j] = 1;
      quiesce(5000);
    end
  endtask

  // mixed sources on every output, each output paused for 3 to 10 cycles at a time
  task automatic pause_outputs(input int length);
    int holds;
    holds = long_holds;
    for (int j = 0; j < PORTS; j++)
      ready_mode[j] = 3;
    for (int i = 0; i < PORTS; i++)
      dest_mask[i] = '1;
    set_traffic(1'b1, 1'b0);
    wait_cycles(length);
    quiesce(20000);
    for (int j = 0; j < PORTS; j++)
      ready_mode[j] = 1;
    note($sformatf("%0d beats held three cycles or more in %0d cycles of paused outputs", long_holds - holds, length));
    if (long_holds - holds < length / 10)
      fail($sformatf("only %0d beats held three cycles or more while the outputs paused", long_holds - holds));
    check_counters();
    check_windows();
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // workload: lane rate for the power window, then back to back

  task automatic test_workload();
    int base [PORTS];
    real worst;
    real cycles_per_cell;
    int window;
    real share;

    set_traffic(1'b1, 1'b1);
    wait_cycles(300);
    $display("FIGURE peak_start_ns %0.3f", $realtime);
    wait_cycles(2200);
    $display("FIGURE peak_end_ns %0.3f", $realtime);

    set_traffic(1'b1, 1'b0);
    wait_cycles(300);
    for (int i = 0; i < PORTS; i++)
      base[i] = accepted_cells[i];
    window = 12000;
    wait_cycles(window);
    worst = 0.0;
    for (int i = 0; i < PORTS; i++) begin
      cycles_per_cell = window / real'(accepted_cells[i] - base[i] > 0 ? accepted_cells[i] - base[i] : 1);
      note($sformatf("port %0d: %0d cells in %0d cycles back to back", i, accepted_cells[i] - base[i], window));
      if (cycles_per_cell > worst)
        worst = cycles_per_cell;
    end
    $display("FIGURE cycles_per_cell %0.3f", worst);
    if (worst > CELL_CYCLES_LIMIT)
      fail($sformatf("worst port takes %0.3f cycles a cell back to back, limit %0.2f", worst, CELL_CYCLES_LIMIT));

    // the counters of every port pass 2048, so their bit 11 is read as well
    wait_cycles(5000);
    quiesce(20000);
    check_counters();
    for (int i = 0; i < PORTS; i++)
      if (expect_cells_in[i] < 2048 || expect_cells_out[i] < 2048)
        fail($sformatf("port %0d counted only %0d cells in and %0d out", i, expect_cells_in[i], expect_cells_out[i]));
    for (int p = 0; p < PLANES; p++) begin
      share = plane_sum > 0 ? 100.0 * plane_cells[p] / plane_sum : 0.0;
      $display("FIGURE plane%0d_share_pct %0.2f", p, share);
      if (share < 21.0 || share > 29.0)
        fail($sformatf("plane %0d carried %0.2f%% of %0d cells, outside 25 +- 4", p, share, plane_sum));
    end
    check_windows();
  endtask

  // latency: one cell at a time through an idle slice, every flow four times

  task automatic test_latency();
    int waited;
    int id;
    for (int i = 0; i < PORTS; i++)
      lane_rate[i] = 1'b1;
    for (int round = 0; round < 4; round++)
      for (int source = 0; source < PORTS; source++)
        for (int dest = 0; dest < PORTS; dest++) begin
          wait_cycles($urandom_range(1, 8));
          lane_bits[source] = $urandom_range(64, LANE_CAP);
          id = push_data_cell(source, dest, 4'h0);
          waited = 0;
          while (!deliver_cycle.exists(id) && waited < 400) begin
            @(posedge clk);
            waited++;
          end
          if (!deliver_cycle.exists(id))
            fail($sformatf("single cell %0d->%0d not delivered in 400 cycles", source, dest));
        end
    $display("FIGURE latency_cycles %0d", latency_max);
    if (latency_max > LATENCY_LIMIT)
      fail($sformatf("latency %0d cycles, limit %0d", latency_max, LATENCY_LIMIT));
    check_counters();
    // an idle slice always ties, so the rotating pointer spreads four cells of a flow over four planes
    for (int p = 0; p < PLANES; p++)
      if (plane_cells[p] != FLOWS)
        fail($sformatf("plane %0d took %0d of %0d single cells, expected %0d", p, plane_cells[p], 4 * FLOWS, FLOWS));
  endtask

  // config: register map, counters, collisions, enables

  task automatic config_tap_checks();
    tap_check_idcode();
    tap_check_bypass(IR_BYPASS);
    tap_check_bypass(IR_EXTEST);
    tap_check_bypass(IR_SAMPLE);
    tap_check_bypass(4'h3);
    tap_check_bypass(4'h7);
    tap_check_bypass(4'hA);
    tap_check_bypass(4'hE);
    mbist_check_start(1'b0);
    tap_logic_reset();
    tap_check_idcode();
  endtask

  task automatic config_reset_values();
    int tags [$];
    logic [31:0] value;
    bit answered;
    int index;
    for (int index_all = 0; index_all < 256; index_all++)
      tags.push_back(push_request(index_all % PORTS, 1'b0, index_all, random_word(), 8, 0));
    foreach (tags[k]) begin
      cfg_wait(tags[k], 8000, value, answered);
      if (!answered)
        continue;
      index = request_of[tags[k]][103:96];
      if (is_counter(index) || index == REG_MBIST_STATUS || index == REG_MBIST_FAIL_PLANE ||
          index == REG_MBIST_FAIL_EGRESS) begin
        if (value !== 32'd0)
          fail($sformatf("register 0x%02h resets to %h, expected 0", index, value));
      end else
        check_read(index, value);
    end
  endtask

  task automatic config_read_write();
    logic [31:0] value;
    write_check(1, REG_SCRATCH, 32'hFFFF_FFFF);
    read_check(6, REG_SCRATCH);
    write_check(2, REG_SCRATCH, 32'hA5C3_0F96);
    read_check(3, REG_SCRATCH);
    write_check(7, REG_SCRATCH, 32'h0000_0000);
    read_check(0, REG_SCRATCH);
    write_check(4, REG_PORT_ENABLE, 32'hFFFF_FF5A);
    read_check(5, REG_PORT_ENABLE);
    write_check(4, REG_PORT_ENABLE, 32'h0000_00FF);
    write_check(3, REG_PLANE_ENABLE, 32'hFFFF_FFF6);
    read_check(2, REG_PLANE_ENABLE);
    write_check(3, REG_PLANE_ENABLE, 32'h0000_000F);
    write_check(5, REG_HOL_LIMIT, 32'hABCD_1234);
    read_check(1, REG_HOL_LIMIT);
    write_check(5, REG_HOL_LIMIT, 32'd1024);

    // read-only and unmapped indices ignore writes
    write_check(0, REG_ID, 32'h0000_0000);
    read_check(1, REG_ID);
    for (int index = REG_MBIST_STATUS; index <= REG_MBIST_FAIL_EGRESS; index++) begin
      cfg_write(index % 8, index, 32'hFFFF_FFFF, value);
      if (value !== 32'd0)
        fail($sformatf("write to read-only register 0x%02h returned %h", index, value));
      cfg_read((index + 3) % 8, index, value);
      if (value !== 32'd0)
        fail($sformatf("read-only register 0x%02h reads %h after a write", index, value));
    end
    for (int k = 0; k < 5; k++) begin
      int index;
      index = k == 0 ? 'h0C : k == 1 ? 'h0F : k == 2 ? 'h38 : k == 3 ? 'h80 : 'hFF;
      write_check(k, index, 32'hDEAD_BEEF);
      read_check(k + 1, index);
    end
    read_check(2, REG_SCRATCH);
  endtask

  // counting while reading, clearing while counting
  task automatic config_counters();
    logic [31:0] value;
    logic [31:0] last_value;
    int tag;
    bit answered;
    int lower;
    int upper;
    int base_accepted;
    int base_from;
    int base_to;

    clear_counters();
    base_accepted = accepted_cells[1];
    base_from = delivered_from[1];
    base_to = delivered_to[2];
    dest_mask[1] = 8'b0000_0100;
    lane_rate[1] = 1'b0;
    generate_on[1] = 1'b1;
    last_value = 0;
    for (int k = 0; k < 12; k++) begin
      tag = push_request(3, 1'b0, REG_CELLS_IN + 1, 32'd0, 8, 0);
      cfg_wait(tag, 2000, value, answered);
      if (!answered)
        continue;
      lower = snap_at_accept[tag * 32 + 8 + 1] - base_from;
      upper = snap_at_response[tag * 32 + 16 + 1] - base_accepted;
      if (value < lower || value > upper)
        fail($sformatf("CELLS_IN[1] read %0d while counting, expected %0d to %0d", value, lower, upper));
      if (value < last_value)
        fail($sformatf("CELLS_IN[1] went back from %0d to %0d", last_value, value));
      last_value = value;
      tag = push_request(4, 1'b0, REG_CELLS_OUT + 2, 32'd0, 8, 0);
      cfg_wait(tag, 2000, value, answered);
      if (!answered)
        continue;
      lower = snap_at_accept[tag * 32 + 2] - base_to;
      upper = snap_at_response[tag * 32 + 2] - base_to;
      if (value < lower || value > upper)
        fail($sformatf("CELLS_OUT[2] read %0d while counting, expected %0d to %0d", value, lower, upper));
    end

    // clear while the flow runs
    tag = push_request(5, 1'b1, REG_CELLS_IN + 1, 32'd0, 8, 0);
    cfg_wait(tag, 2000, value, answered);
    if (answered && value > 1)
      fail($sformatf("clear of CELLS_IN[1] while counting returned %0d", value));
    wait_cycles(200);
    quiesce(5000);
    cfg_read(6, REG_CELLS_IN + 1, value);
    if (answered) begin
      lower = accepted_cells[1] - snap_at_response[tag * 32 + 16 + 1];
      upper = accepted_cells[1] - snap_at_accept[tag * 32 + 8 + 1];
      if (value < lower || value > upper)
        fail($sformatf("CELLS_IN[1] after a clear while counting reads %0d, expected %0d to %0d", value, lower, upper));
    end
    cfg_read(6, REG_CELLS_IN + 1, last_value);
    if (last_value !== value)
      fail($sformatf("CELLS_IN[1] changed from %0d to %0d on a read without traffic", value, last_value));
    dest_mask[1] = '1;
    clear_counters();
  endtask

  // two writes to SCRATCH complete in the same cycle on two ports
  task automatic config_same_cycle(input int prime_port, input int port_a, input int port_b, input int winner);
    logic [31:0] value;
    logic [31:0] data_a;
    logic [31:0] data_b;
    int tag_a;
    int tag_b;
    bit answered_a;
    bit answered_b;
    int later;

    read_check(prime_port, REG_ID);
    lane_rate[port_a] = 1'b0;
    lane_rate[port_b] = 1'b0;
    data_a = $urandom();
    data_b = ~data_a;
    @(posedge clk);
    tag_a = push_request(port_a, 1'b1, REG_SCRATCH, data_a, 8, 0);
    tag_b = push_request(port_b, 1'b1, REG_SCRATCH, data_b, 8, 0);
    cfg_wait(tag_a, 2000, value, answered_a);
    if (answered_a && value !== data_a)
      fail($sformatf("same-cycle write on port %0d returned %h, expected %h", port_a, value, data_a));
    cfg_wait(tag_b, 2000, value, answered_b);
    if (answered_b && value !== data_b)
      fail($sformatf("same-cycle write on port %0d returned %h, expected %h", port_b, value, data_b));
    if (!answered_a || !answered_b)
      return;
    if (request_accept_cycle[tag_a] != request_accept_cycle[tag_b])
      fail("bench could not complete the two requests in one cycle");
    if (response_cycle[tag_a] == response_cycle[tag_b])
      fail("two requests of one cycle were answered in the same cycle");
    later = response_cycle[tag_a] > response_cycle[tag_b] ? port_a : port_b;
    if (later != winner)
      fail($sformatf("round robin after port %0d served port %0d last, expected port %0d", prime_port, later, winner));
    cfg_read(0, REG_SCRATCH, value);
    if (value !== (later == port_a ? data_a : data_b))
      fail($sformatf("SCRATCH holds %h after two writes in one cycle; the last one served (port %0d) wrote %h",
                     value, later, later == port_a ? data_a : data_b));
    shadow_scratch = value;
  endtask

  task automatic config_all_ports_same_cycle();
    int tags [PORTS];
    logic [31:0] value;
    bit answered;
    @(posedge clk);
    for (int i = 0; i < PORTS; i++)
      tags[i] = push_request(i, 1'b0, i == 0 ? REG_ID : i == 1 ? REG_SCRATCH : i == 2 ? REG_PORT_ENABLE :
                             i == 3 ? REG_PLANE_ENABLE : i == 4 ? REG_HOL_LIMIT : 'h40 + i, 32'd0, 8, 0);
    for (int i = 0; i < PORTS; i++) begin
      cfg_wait(tags[i], 2000, value, answered);
      if (answered)
        check_read(request_of[tags[i]][103:96], value);
    end
  endtask

  // out4 stalled: its response slot fills, other ports are still served
  task automatic config_slot_full();
    int tag_first;
    int tag_second;
    int tag_other;
    logic [31:0] value;
    bit answered;
    ready_mode[4] = 0;
    wait_cycles(2);
    tag_first = push_request(4, 1'b0, REG_SCRATCH, 32'd0, 8, 0);
    tag_second = push_request(4, 1'b0, REG_ID, 32'd0, 8, 0);
    wait_cycles(60);
    for (int i = 0; i < PORTS; i++)
      if (i != 4) begin
        tag_other = push_request(i, 1'b0, REG_HOL_LIMIT, 32'd0, 8, 0);
        cfg_wait(tag_other, 200, value, answered);
        if (answered)
          check_read(REG_HOL_LIMIT, value);
      end
    wait_cycles(300);
    if (response_of.exists(tag_first) || response_of.exists(tag_second))
      fail("a response left out4 while out4_ready was low");
    ready_mode[4] = 1;
    cfg_wait(tag_first, 500, value, answered);
    if (answered)
      check_read(REG_SCRATCH, value);
    cfg_wait(tag_second, 500, value, answered);
    if (answered)
      check_read(REG_ID, value);
    if (response_of.exists(tag_first) && response_of.exists(tag_second) &&
        response_cycle[tag_first] >= response_cycle[tag_second])
      fail("port 4 responses left out of order");
  endtask

  // egress port 3 disabled and enabled again under traffic; the enable request comes in on port 3
  task automatic config_port_disable();
    logic [31:0] value;
    int tag;
    bit answered;

    write_check(0, REG_HOL_LIMIT, 32'd300);
    clear_counters();
    set_traffic(1'b1, 1'b1);
    wait_cycles(300);
    drop_dest[3] = 1'b1;
    tag = push_request(0, 1'b1, REG_PORT_ENABLE, 32'h0000_00F7, 8, 0);
    cfg_wait(tag, 3000, value, answered);
    if (answered && value !== 32'h0000_00F7)
      fail($sformatf("PORT_ENABLE write returned %h", value));
    shadow_port_enable = 8'hF7;
    mark_pending_droppable(3);
    forbid_from[3] = response_cycle[tag];
    forbid_to[3] = 64'h7FFF_FFFF_FFFF_FFFF;
    wait_cycles(1500);
    tag = push_request(3, 1'b1, REG_PORT_ENABLE, 32'h0000_00FF, 8, 0);
    cfg_wait(tag, 3000, value, answered);
    if (answered && value !== 32'h0000_00FF)
      fail($sformatf("PORT_ENABLE write from the disabled port returned %h", value));
    shadow_port_enable = 8'hFF;
    if (answered)
      forbid_to[3] = request_accept_cycle[tag] - 2 * shadow_hol - 50;
    drop_dest[3] = 1'b0;
    wait_cycles(600);
    quiesce(20000);
    note($sformatf("port disable: %0d cells for port 3 discarded", total_discarded()));
    if (total_discarded() == 0)
      fail("no cell for the disabled port was discarded");
    check_counters();
    forbid_from[3] = -1;
  endtask

  // plane 1 disabled under traffic: its counter stops, nothing is lost
  task automatic config_plane_disable();
    logic [31:0] value;
    logic [31:0] frozen;
    int tag;
    bit answered;
    clear_counters();
    set_traffic(1'b1, 1'b1);
    wait_cycles(300);
    tag = push_request(2, 1'b1, REG_PLANE_ENABLE, 32'h0000_000D, 8, 0);
    cfg_wait(tag, 3000, value, answered);
    shadow_plane_enable = 4'hD;
    cfg_read(2, REG_PLANE_CELLS + 1, frozen);
    wait_cycles(800);
    cfg_read(6, REG_PLANE_CELLS + 1, value);
    if (value !== frozen)
      fail($sformatf("PLANE_CELLS[1] went from %0d to %0d with plane 1 disabled", frozen, value));
    write_check(2, REG_PLANE_ENABLE, 32'h0000_000F);
    wait_cycles(400);
    cfg_read(6, REG_PLANE_CELLS + 1, value);
    if (value == frozen)
      fail("plane 1 took no cells after it was enabled again");
    quiesce(20000);
    check_counters();
  endtask

  task automatic test_config();
    fork
      config_tap_checks();
      config_reset_values();
    join
    config_read_write();
    config_all_ports_same_cycle();
    config_same_cycle(3, 1, 5, 1);
    config_same_cycle(6, 1, 5, 5);
    config_same_cycle(5, 4, 6, 4);
    config_same_cycle(6, 3, 7, 3);
    config_same_cycle(7, 2, 6, 6);
    config_counters();
    config_slot_full();
    config_port_disable();
    config_plane_disable();
    write_check(0, REG_HOL_LIMIT, 32'd1024);
  endtask

  // core reset alone in mid-traffic

  task automatic offer_one_cell_each();
    for (int i = 0; i < PORTS; i++) begin
      lane_rate[i] = 1'b0;
      void'(push_data_cell(i, (i + 5) % PORTS, 4'h0));
    end
  endtask

  task automatic core_reset(input int length);
    #(period_ns * 0.41);
    rst_n = 1'b0;
    note("core reset asserted");
    set_traffic(1'b0, 1'b0);
    wait_cycles(2);
    flush_all();
    offer_one_cell_each();
    wait_cycles(length);
    #(period_ns * 0.23);
    rst_n = 1'b1;
    reset_release_cycle = cycle;
    note("core reset released");
    check_first_beats();
  endtask

  // every port takes its waiting beat in the first cycle in_ready is high
  task automatic check_first_beats();
    int waited;
    waited = 0;
    while (in_ready !== '1 && waited < 32) begin
      @(posedge clk);
      waited++;
    end
    if (in_ready !== '1)
      fail($sformatf("in_ready %b 32 cycles after the reset ended", in_ready));
    note($sformatf("in_ready high %0d cycles after the reset ended", cycle - reset_release_cycle));
  endtask

  task automatic test_reset_core();
    logic [31:0] value;
    logic [127:0] captured;
    logic [127:0] pattern;

    write_check(0, REG_SCRATCH, 32'h1234_5678);
    write_check(1, REG_HOL_LIMIT, 32'd700);
    write_check(2, REG_PLANE_ENABLE, 32'h0000_0007);
    tap_ir(IR_BYPASS);
    for (int j = 0; j < PORTS; j++)
      ready_mode[j] = 2;
    set_traffic(1'b1, 1'b0);
    wait_cycles(500 + $urandom_range(0, 7));
    pattern = {$urandom(), $urandom()};
    fork
      core_reset(60);
      begin
        // a scan that runs through the reset, then one queued as the reset ends
        wait_cycles(4);
        tap_check_bypass(IR_BYPASS);
      end
      begin
        wait (rst_n === 1'b1);
        tap_dr(40, pattern, captured);
        if (captured[39:0] !== {pattern[38:0], 1'b0})
          fail("TAP lost its BYPASS instruction across the core reset");
      end
    join
    for (int j = 0; j < PORTS; j++)
      ready_mode[j] = 1;
    wait_cycles(200);
    quiesce(5000);
    for (int i = 0; i < PORTS; i++)
      if (delivered_from[i] == reset_base[i])
        fail($sformatf("no cell from port %0d after the reset", i));
    read_check(0, REG_SCRATCH);
    read_check(1, REG_HOL_LIMIT);
    read_check(2, REG_PLANE_ENABLE);
    cfg_read(3, REG_MBIST_STATUS, value);
    if (value !== 32'd0)
      fail($sformatf("MBIST_STATUS %h after a core reset", value));
    check_counters();
    check_windows();
    check_counters();
    set_traffic(1'b1, 1'b1);
    wait_cycles(500);
  endtask

  // TAP reset alone in mid-traffic, then after a finished MBIST test

  task automatic tap_reset_pulse(input real length_ns);
    #(3.1);
    trst_n = 1'b0;
    #(length_ns);
    trst_n = 1'b1;
    tap_ir_now = IR_IDCODE;
    tap_idle(1);
  endtask

  task automatic test_reset_tap();
    logic [31:0] value;
    logic [68:0] status;
    int tag;
    bit answered;

    tap_ir(IR_MBIST_STATUS);
    set_traffic(1'b1, 1'b1);
    wait_cycles(300);
    tap_reset_pulse(47.0);
    fork
      begin
        tag = push_request(2, 1'b0, REG_SCRATCH, 32'd0, 8, 0);
        cfg_wait(tag, 3000, value, answered);
        if (answered)
          check_read(REG_SCRATCH, value);
      end
      tap_check_idcode();
    join
    tap_ir(IR_BYPASS);
    tap_check_bypass(IR_BYPASS);
    wait_cycles(300);
    quiesce(10000);
    check_counters();

    // a finished test, then a TAP reset: nothing starts again
    set_traffic(1'b1, 1'b1);
    wait_cycles(200);
    mbist_set(1'b1);
    arm_close_watch();
    mbist_wait_done(20000, status);
    if (status[4:0] !== 5'b00010 || status[68:5] !== '0)
      fail($sformatf("MBIST status after a clean test: %s", status_text(status)));
    wait_open(5000);
    wait_cycles(100);
    reset_wait_max();
    close_watch = 1'b0;
    tap_reset_pulse(55.0);
    tap_idle(2);
    arm_close_watch();
    wait_cycles(4000);
    if (closed_cycle >= 0)
      fail("ingress ports closed after a TAP reset that followed a finished test");
    for (int i = 0; i < PORTS; i++)
      if (ready_wait_max[i] > 200)
        fail($sformatf("in%0d_ready low for %0d cycles after the TAP reset", i, ready_wait_max[i]));
    close_watch = 1'b0;
    cfg_read(1, REG_MBIST_STATUS, value);
    if (value[0] !== 1'b0 || value[4] !== 1'b0)
      fail($sformatf("MBIST_STATUS %h after a TAP reset that followed a finished test", value));
    mbist_status(status);
    if (status[0] !== 1'b0)
      fail($sformatf("TAP status after the TAP reset: %s", status_text(status)));
    mbist_check_start(1'b0);
  endtask

  // reset sequence from the power-up state, then the MBIST status through the TAP

  function automatic real draw_phase();
    return $urandom_range(50, 950) / 1000.0;
  endfunction

  // trst_n and rst_n in either order, the second up to two clk cycles after the first,
  // rst_n low for 2 to 31 rising clk edges, trst_n released within one tck cycle of rst_n
  // falling. times count from a rising clk edge.
  task automatic reset_by_trst(input int lead);
    real period;
    real first_ns;
    real second_ns;
    real rst_fall_ns;
    real rst_rise_ns;
    real trst_fall_ns;
    real trst_rise_ns;
    real earliest_ns;
    int rst_edges;
    bit trst_first;

    period = $floor(period_ns * 1000.0 + 0.5) / 1000.0;
    trst_first = 1'($urandom_range(0, 1));
    rst_edges = $urandom_range(2, 31);

    tap_park = 1'b1;
    if (!tms)
      @(negedge tck);
    repeat (lead) @(posedge tck);
    #(0.5 + $urandom_range(0, 70) / 10.0);
    @(posedge clk);

    first_ns = draw_phase() * period;
    second_ns = first_ns + 2.0 * period * $urandom_range(0, 1000) / 1000.0;
    if (trst_first) begin
      trst_fall_ns = first_ns;
      rst_fall_ns = second_ns;
    end else
      rst_fall_ns = first_ns;

    // rst_n is never asserted right at a clk edge, so that the count of edges is exact
    if (rst_fall_ns / period - $floor(rst_fall_ns / period) < 0.02 ||
        rst_fall_ns / period - $floor(rst_fall_ns / period) > 0.98)
      rst_fall_ns += 0.04 * period;
    rst_rise_ns = ($floor(rst_fall_ns / period) + rst_edges + draw_phase()) * period;
    if (!trst_first)
      trst_fall_ns = second_ns < rst_rise_ns - 0.1 ? second_ns : rst_rise_ns - 0.1;

    // trst_n stays low for 1 ns at least, so that it covers the check of tdo after a tck edge
    earliest_ns = trst_fall_ns + 1.0 > rst_fall_ns + 0.1 ? trst_fall_ns + 1.0 : rst_fall_ns + 0.1;
    trst_rise_ns = earliest_ns + (rst_fall_ns + 20.0 - earliest_ns) * $urandom_range(0, 1000) / 1000.0;

    note($sformatf("reset by trst_n: %s first, rst_n low for %0d clk edges, trst_n %0.2f ns and rst_n %0.2f ns after rst_n fell",
                   trst_first ? "trst_n" : "rst_n", rst_edges, trst_rise_ns - rst_fall_ns, rst_rise_ns - rst_fall_ns));
    fork
      #(rst_fall_ns) rst_n = 1'b0;
      #(trst_fall_ns) trst_n = 1'b0;
      #(trst_rise_ns) trst_n = 1'b1;
      #(rst_rise_ns) rst_n = 1'b1;
    join

    tap_park = 1'b0;
    tap_ir_now = IR_IDCODE;
    tap_idle(1);
  endtask

  // tms high from the start, rst_n low across six rising tck edges, then Run-Test/Idle
  task automatic reset_by_tms(input int lead);
    tap_park = 1'b1;
    if (!tms)
      @(negedge tck);
    repeat (lead) @(posedge tck);
    #(0.55 + $urandom_range(0, 180) / 10.0);
    note($sformatf("reset by tms: rst_n low from %0d rising tck edges after tms went high", lead));
    rst_n = 1'b0;
    repeat (6) @(posedge tck);
    #(0.5 + $urandom_range(0, 180) / 10.0);
    rst_n = 1'b1;

    tap_park = 1'b0;
    tap_ir_now = IR_IDCODE;
    tap_idle(1);
  endtask

  // no run has started, so all 69 bits and the register read 0
  task automatic check_idle_status(input string method);
    logic [68:0] status;
    logic [31:0] value;
    mbist_status(status);
    note($sformatf("TAP MBIST status after the reset by %s: %s", method, status_text(status)));
    if (status !== '0)
      fail($sformatf("TAP MBIST status after the reset by %s: %s", method, status_text(status)));
    cfg_read(0, REG_MBIST_STATUS, value);
    if (value !== 32'd0)
      fail($sformatf("MBIST_STATUS %h after the reset by %s", value, method));
  endtask

  // only the first sequence meets the power-up values. the second starts from the reset
  // state that the first one left, so it checks the sequence alone, and the seed (or
  // +power_up=trst or +power_up=tms) picks which of the two runs from power-up.
  task automatic test_reset_status();
    string power_up;
    bit tms_first;

    // rst_n is high from power-up, which the release check must not take for a release
    last_rst_n = 1'b1;
    if ($value$plusargs("power_up=%s", power_up))
      tms_first = power_up == "tms";
    else
      tms_first = 1'($urandom_range(0, 1));

    if (tms_first)
      reset_by_tms($urandom_range(0, 3));
    else
      reset_by_trst($urandom_range(0, 2));
    checks_on = 1'b1;
    check_idle_status(tms_first ? "tms from power-up" : "trst_n from power-up");

    if (tms_first)
      reset_by_trst($urandom_range(1, 3));
    else
      reset_by_tms($urandom_range(5, 8));
    check_idle_status(tms_first ? "trst_n" : "tms");
  endtask

  // MBIST through the TAP with traffic around it

  // cells committed before the ports closed and delivered during the drain, and cells that waited out the test
  task automatic check_mbist_cells(input int hol);
    int drained;
    int waited_out;
    drained = 0;
    waited_out = 0;
    foreach (deliver_cycle[id]) begin
      if (!accept_cycle.exists(id))
        continue;
      if (accept_cycle[id] < closed_cycle && deliver_cycle[id] > closed_cycle && deliver_cycle[id] < open_cycle)
        drained++;
      if (accept_cycle[id] < open_cycle && deliver_cycle[id] > open_cycle && open_cycle - accept_cycle[id] > hol)
        waited_out++;
    end
    note($sformatf("ports closed at cycle %0d, open at %0d: %0d cells drained, %0d waited out the test",
                   closed_cycle, open_cycle, drained, waited_out));
    if (drained == 0)
      fail("no committed cell was delivered while the ports were closed");
    if (waited_out == 0)
      fail("no complete cell waited at an ingress head through the test");
  endtask

  // one source for each output keeps every head wait far below the short limit;
  // with the bit 0 fault only the odd outputs are used, so ports 4 to 7 stay idle
  function automatic void set_mbist_destinations();
    for (int i = 0; i < PORTS; i++)
      if (word_bit_zero_set)
        dest_mask[i] = i < 4 ? 8'b1 << (2 * i + 1) : 8'b0;
      else
        dest_mask[i] = 8'b1 << ((i + 3) % PORTS);
  endfunction

  task automatic run_mbist(input bit expect_fail, input logic [31:0] plane_map);
    logic [68:0] status;
    logic [31:0] value;

    write_check(0, REG_HOL_LIMIT, 32'd100);
    set_mbist_destinations();
    set_traffic(1'b1, 1'b1);
    wait_cycles(300);
    arm_close_watch();
    mbist_set(1'b1);
    mbist_check_start(1'b1);
    wait_closed(3000);
    mbist_wait_done(20000, status);
    if (status[0] !== 1'b0 || status[1] !== 1'b1 || status[2] !== expect_fail || status[3] !== 1'b0 ||
        status[4] !== 1'b0 || status[36:5] !== plane_map || status[68:37] !== 32'd0)
      fail($sformatf("MBIST status %s, expected fail %b plane map %h", status_text(status), expect_fail, plane_map));
    wait_open(3000);
    wait_cycles(300);
    cfg_read(1, REG_MBIST_STATUS, value);
    if (value !== {29'd0, expect_fail, 2'b10})
      fail($sformatf("MBIST_STATUS register %h after the test", value));
    cfg_read(2, REG_MBIST_FAIL_PLANE, value);
    if (value !== plane_map)
      fail($sformatf("MBIST_FAIL_PLANE register %h, expected %h", value, plane_map));
    cfg_read(3, REG_MBIST_FAIL_EGRESS, value);
    if (value !== 32'd0)
      fail($sformatf("MBIST_FAIL_EGRESS register %h, expected 0", value));
    close_watch = 1'b0;
    quiesce(10000);
    check_mbist_cells(100);
    check_counters();
    mbist_set(1'b0);
    write_check(0, REG_HOL_LIMIT, 32'd1024);
    set_traffic(1'b1, 1'b1);
    wait_cycles(400);
  endtask

  // an idle slice drains at once, so a start level lowered after a status scan falls in the test
  task automatic abort_mbist_test();
    logic [68:0] status;
    logic [31:0] value;

    quiesce(10000);
    arm_close_watch();
    mbist_set(1'b1);
    wait_closed(3000);
    mbist_status(status);
    if (status[4:0] !== 5'b00001 || status[68:5] !== '0)
      fail($sformatf("TAP status during the test: %s", status_text(status)));
    mbist_set(1'b0);
    wait_open(1000);
    close_watch = 1'b0;
    note($sformatf("test aborted %0d cycles after the ports closed", open_cycle - closed_cycle));
    if (open_cycle - closed_cycle < 1000)
      fail("the abort came too early to fall in the test");
    cfg_read(5, REG_MBIST_STATUS, value);
    if (value !== 32'h0000_0010)
      fail($sformatf("MBIST_STATUS %h after an abort in the test, expected aborted alone", value));
    mbist_status(status);
    if (status[4:0] !== 5'b10000 || status[68:5] !== '0)
      fail($sformatf("TAP status after an abort in the test: %s", status_text(status)));
  endtask

  task automatic test_mbist();
    run_mbist(1'b0, 32'd0);
    // a second test after the start level went low
    run_mbist(1'b0, 32'd0);
    abort_mbist_test();
  endtask

  // a stuck-at bit 0 in plane 2 bank 5: data words carry bit 0 set, so traffic stays intact
  task automatic test_mbist_fault();
    string key;
    logic [31:0] plane_map;
    plane_map = 32'd1 << 21;
    if ($value$plusargs("ram_fault=%s", key))
      note($sformatf("memory fault key %s", key));
    else
      fail("mbist_fault needs +ram_fault");
    word_bit_zero_set = 1'b1;
    run_mbist(1'b1, plane_map);
  endtask

  // MBIST with out2 stalled and cells stuck for it: the drain limit releases the ports
  task automatic test_mbist_stall();
    logic [68:0] status;
    logic [31:0] value;
    int delivered_before;

    for (int i = 1; i < PORTS; i++)
      dest_mask[i] = 8'b1111_1011;
    ready_mode[2] = 0;
    drop_dest[2] = 1'b1;
    set_traffic(1'b1, 1'b1);
    wait_cycles(500);
    arm_close_watch();
    mbist_set(1'b1);
    wait_closed(3000);
    wait_open(DRAIN_LIMIT + 2000);
    if (open_cycle >= 0 && (open_cycle - closed_cycle < DRAIN_LIMIT - 60 || open_cycle - closed_cycle > DRAIN_LIMIT + 200))
      fail($sformatf("ports held closed %0d cycles, drain limit %0d", open_cycle - closed_cycle, DRAIN_LIMIT));
    close_watch = 1'b0;
    delivered_before = 0;
    for (int j = 0; j < PORTS; j++)
      delivered_before += delivered_to[j];
    wait_cycles(600);
    for (int j = 0; j < PORTS; j++)
      delivered_before -= delivered_to[j];
    if (delivered_before > -20)
      fail($sformatf("only %0d cells delivered in 600 cycles after the drain timeout", -delivered_before));
    cfg_read(1, REG_MBIST_STATUS, value);
    if (value[0] !== 1'b0 || value[3] !== 1'b1 || value[4] !== 1'b0 || value[2] !== 1'b0)
      fail($sformatf("MBIST_STATUS %h after a drain timeout, expected timeout set", value));
    mbist_status(status);
    note($sformatf("TAP status after the drain timeout: %s", status_text(status)));
    if (status[0] !== 1'b0)
      fail($sformatf("TAP status after the drain timeout: %s", status_text(status)));
    // the level stays high: no second attempt without a new rise
    arm_close_watch();
    wait_cycles(1500);
    if (closed_cycle >= 0)
      fail("ports closed again while the start level stayed high");
    close_watch = 1'b0;
    mbist_set(1'b0);
    ready_mode[2] = 1;
    quiesce(20000);
    drop_dest[2] = 1'b0;
    check_counters();

    // out6 low with nothing for it: the test runs and passes
    for (int i = 0; i < PORTS; i++)
      dest_mask[i] = 8'b1011_1111;
    ready_mode[6] = 0;
    set_traffic(1'b1, 1'b1);
    wait_cycles(300);
    arm_close_watch();
    mbist_set(1'b1);
    wait_closed(3000);
    mbist_wait_done(20000, status);
    if (status[4:0] !== 5'b00010 || status[68:5] !== '0)
      fail($sformatf("MBIST with out6 low and idle: %s", status_text(status)));
    wait_open(3000);
    close_watch = 1'b0;
    mbist_set(1'b0);
    ready_mode[6] = 1;
    quiesce(10000);
    check_counters();
  endtask

  // core reset during MBIST, then a TAP reset during a second test
  task automatic test_mbist_reset();
    logic [68:0] status;
    logic [31:0] value;

    set_traffic(1'b1, 1'b1);
    wait_cycles(300);
    arm_close_watch();
    mbist_set(1'b1);
    wait_closed(3000);
    fork
      begin
        mbist_status(status);
        if (status[0] !== 1'b1)
          fail($sformatf("MBIST not running before the core reset: %s", status_text(status)));
      end
      begin
        wait_cycles(300);
        core_reset(25);
      end
    join
    close_watch = 1'b0;
    wait_cycles(200);
    quiesce(5000);
    for (int i = 0; i < PORTS; i++)
      if (delivered_from[i] == reset_base[i])
        fail($sformatf("no cell from port %0d after the reset", i));
    mbist_status(status);
    if (status[0] !== 1'b0 || status[1] !== 1'b0 || status[4] !== 1'b1)
      fail($sformatf("TAP status after a core reset during MBIST: %s (expected aborted)", status_text(status)));
    cfg_read(2, REG_MBIST_STATUS, value);
    if (value !== 32'd0)
      fail($sformatf("MBIST_STATUS %h after a core reset", value));

    // the start level is still high: no test may start by itself
    set_traffic(1'b1, 1'b1);
    arm_close_watch();
    reset_wait_max();
    wait_cycles(3000);
    if (closed_cycle >= 0)
      fail("MBIST started again after the core reset with the start level held");
    for (int i = 0; i < PORTS; i++)
      if (ready_wait_max[i] > 200)
        fail($sformatf("in%0d_ready low for %0d cycles after the core reset", i, ready_wait_max[i]));
    close_watch = 1'b0;
    mbist_check_start(1'b1);
    mbist_status(status);
    if (status[0] !== 1'b0)
      fail($sformatf("TAP status shows a test after the core reset: %s", status_text(status)));

    // a second test, aborted by a TAP reset
    mbist_set(1'b0);
    wait_cycles(50);
    arm_close_watch();
    mbist_set(1'b1);
    wait_closed(3000);
    wait_cycles(100);
    tap_reset_pulse(41.0);
    wait_open(300);
    close_watch = 1'b0;
    wait_cycles(300);
    cfg_read(4, REG_MBIST_STATUS, value);
    if (value[0] !== 1'b0 || value[1] !== 1'b0 || value[4] !== 1'b1)
      fail($sformatf("MBIST_STATUS %h after a TAP reset during the test, expected aborted", value));
    tap_idle(1);
    tap_check_idcode();
    mbist_check_start(1'b0);
    mbist_status(status);
    note($sformatf("TAP status after the TAP reset during the test: %s", status_text(status)));
    if (status[0] !== 1'b0 || status[1] !== 1'b0)
      fail($sformatf("TAP status after the TAP reset during the test: %s", status_text(status)));
    quiesce(10000);
    check_counters();
  endtask

  // framing: runts, extra beats, sop mid-cell, then ordinary cells on the same flows

  task automatic framing_script(input int port);
    int dest;
    int tag;
    dest = (port + 1) % PORTS;
    push_extra(port, 2);
    void'(push_data_cell(port, dest, 4'h0));
    for (int length = 1; length < 8; length++) begin
      push_runt(port, dest, length);
      void'(push_data_cell(port, dest, 4'h0));
    end
    for (int extra = 1; extra <= 3; extra++) begin
      void'(push_data_cell(port, dest, 4'h0));
      push_extra(port, extra);
    end
    push_runt(port, dest, 3);
    push_runt(port, dest, 5);
    void'(push_data_cell(port, dest, 4'h2));
    framing_runt_tags[port] = push_request(port, 1'b0, REG_SCRATCH, 32'd0, 4, 0);
    void'(push_data_cell(port, dest, 4'h7));
    tag = push_request(port, 1'b0, REG_ID, 32'd0, 8, 2);
    framing_tags[port] = tag;
    void'(push_data_cell(port, dest, 4'hF));
    push_runt(port, (port + 3) % PORTS, 6);
    for (int k = 0; k < 30; k++)
      void'(push_data_cell(port, k % 3 == 0 ? dest : $urandom_range(0, PORTS - 1), 4'h0));
    expect_runt[port] += 11;
    expect_extra[port] += 10;
  endtask

  task automatic test_framing();
    logic [31:0] value;
    bit answered;
    for (int j = 0; j < PORTS; j++)
      ready_mode[j] = 2;
    for (int i = 0; i < PORTS; i++) begin
      lane_rate[i] = i % 2;
      framing_script(i);
    end
    for (int i = 0; i < PORTS; i++) begin
      cfg_wait(framing_tags[i], 4000, value, answered);
      if (answered)
        check_read(REG_ID, value);
    end
    quiesce(10000);
    for (int i = 0; i < PORTS; i++)
      if (response_of.exists(framing_runt_tags[i]))
        fail($sformatf("port %0d answered a request cut short after four beats", i));
    for (int j = 0; j < PORTS; j++)
      ready_mode[j] = 1;
    check_counters();
    set_traffic(1'b1, 1'b1);
    wait_cycles(600);
    quiesce(10000);
    check_counters();
  endtask

  // every plane disabled with traffic offered, then enabled again

  task automatic test_planes_off();
    logic [31:0] value;
    int tags [PORTS];
    int tag;
    bit answered;
    int hol;

    hol = 200;
    write_check(0, REG_HOL_LIMIT, hol);
    set_traffic(1'b1, 1'b1);
    wait_cycles(500);
    quiesce(10000);
    check_counters();

    write_check(0, REG_PLANE_ENABLE, 32'd0);
    for (int i = 0; i < PORTS; i++) begin
      forbid_from[i] = cycle;
      forbid_to[i] = 64'h7FFF_FFFF_FFFF_FFFF;
    end
    drop_all = 1'b1;
    reset_wait_max();
    set_traffic(1'b1, 1'b1);
    wait_cycles(400);
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < PORTS; i++)
        tags[i] = push_request(i, 1'b0, REG_DISCARD_COUNT + i, 32'd0, 8, 0);
      for (int i = 0; i < PORTS; i++) begin
        cfg_wait(tags[i], 6 * hol + 300, value, answered);
        if (answered && round > 0 && value == 0)
          fail($sformatf("DISCARD_COUNT[%0d] still 0 with every plane disabled", i));
      end
    end
    for (int i = 0; i < PORTS; i++)
      if (ready_wait_max[i] > 2 * hol + 100)
        fail($sformatf("in%0d_ready low for %0d cycles with every plane disabled", i, ready_wait_max[i]));

    tag = push_request(0, 1'b1, REG_PLANE_ENABLE, 32'h0000_000F, 8, 0);
    cfg_wait(tag, 6 * hol + 300, value, answered);
    shadow_plane_enable = 4'hF;
    if (answered) begin
      for (int i = 0; i < PORTS; i++)
        forbid_to[i] = request_accept_cycle[tag] - 2 * hol - 50;
      if (value !== 32'hF)
        fail($sformatf("PLANE_ENABLE write returned %h", value));
    end
    drop_all = 1'b0;
    wait_cycles(1000);
    quiesce(20000);
    note($sformatf("%0d data cells discarded with every plane disabled", total_discarded()));
    check_counters();
    for (int i = 0; i < PORTS; i++)
      forbid_from[i] = -1;
    // traffic after the enable must flow without loss
    set_traffic(1'b1, 1'b1);
    wait_cycles(600);
    write_check(0, REG_HOL_LIMIT, 32'd1024);
  endtask

  // out5 stalled for a long time while port 5 sends four requests in a row

  task automatic test_egress_stall();
    logic [31:0] value;
    int tags [4];
    int other [PORTS];
    bit answered;
    int hol;
    longint stall_start;

    hol = 300;
    write_check(0, REG_HOL_LIMIT, hol);
    clear_counters();
    dest_mask[5] = 8'b1101_1111;
    drop_dest[5] = 1'b1;
    set_traffic(1'b1, 1'b1);
    wait_cycles(200);

    // stall out5 in the middle of a data cell so that a response cannot merge
    while (!(out_valid[5] === 1'b1 && out_ready[5] && out_sop[5] === 1'b1))
      @(posedge clk);
    ready_mode[5] = 0;
    stall_start = cycle;
    generate_on[5] = 1'b0;
    while (beat_q[5].size() != 0)
      @(posedge clk);
    for (int k = 0; k < 4; k++)
      tags[k] = push_request(5, 1'b0, k == 0 ? REG_ID : k == 1 ? REG_SCRATCH : REG_HOL_LIMIT, 32'd0, 8, 0);
    generate_on[5] = 1'b1;
    reset_wait_max();
    for (int round = 0; round < 4; round++) begin
      wait_cycles(400);
      for (int i = 0; i < PORTS; i++)
        if (i != 5)
          other[i] = push_request(i, 1'b0, REG_SCRATCH, 32'd0, 8, 0);
      for (int i = 0; i < PORTS; i++)
        if (i != 5) begin
          cfg_wait(other[i], 3 * hol + 300, value, answered);
          if (answered)
            check_read(REG_SCRATCH, value);
        end
    end
    wait_cycles(800);
    if (ready_wait_max[5] > 2 * hol + 100)
      fail($sformatf("in5_ready low for %0d cycles while out5 was stalled", ready_wait_max[5]));
    note($sformatf("port 5: worst acceptance to delivery %0d cycles while out5 was stalled", delay_max_from[5]));
    if (delay_max_from[5] > 2 * hol + 200)
      fail($sformatf("port 5 data to other outputs took up to %0d cycles", delay_max_from[5]));
    if (response_of.exists(tags[0]) || response_of.exists(tags[1]))
      fail("a response left out5 while out5_ready was low");
    note($sformatf("out5 held low for %0d cycles", cycle - stall_start));
    ready_mode[5] = 1;
    cfg_wait(tags[0], 1000, value, answered);
    if (answered)
      check_read(REG_ID, value);
    cfg_wait(tags[1], 1000, value, answered);
    if (answered)
      check_read(REG_SCRATCH, value);
    quiesce(20000);
    if (response_of.exists(tags[2]) || response_of.exists(tags[3]))
      fail("the third or fourth request of port 5 was answered; both should have been discarded");
    expect_discard[5] += 2;
    check_counters();
    drop_dest[5] = 1'b0;
    dest_mask[5] = '1;
    write_check(0, REG_HOL_LIMIT, 32'd1024);
    pause_outputs(6000);
    set_traffic(1'b1, 1'b1);
    wait_cycles(500);
  endtask

  // test selection

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    note($sformatf("test %s, clk period %0.3f ns", test_name, period_ns));
    // +power_up_status starts a run with the reset sequences of reset_status instead of the
    // bench's own reset, since the sign-off takes twelve runs at most
    if (test_name == "reset_status" || $test$plusargs("power_up_status"))
      test_reset_status();
    else
      start_bench();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "config": test_config();
      "reset_core": test_reset_core();
      "reset_tap": test_reset_tap();
      "mbist": test_mbist();
      "mbist_fault": test_mbist_fault();
      "mbist_stall": test_mbist_stall();
      "mbist_reset": test_mbist_reset();
      "framing": test_framing();
      "planes_off": test_planes_off();
      "egress_stall": test_egress_stall();
      "reset_status": ;
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
