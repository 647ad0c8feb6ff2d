`timescale 1ns/1ps

module xbar_plane_tb;

  localparam int LANES = 8;
  localparam int WATCHDOG_CYCLES = 150000;
  localparam int MBIST_LIMIT = 30000;
  // 8 cycles for each of 128 words in 6 march elements, plus the plane's input register
  // of mbist_run and the edge at which the bench sees done. the engine's own start and
  // done registers are left open, so three more cycles are allowed.
  localparam int MBIST_FIRST = 6 * 128 * 8 + 2;
  localparam int MBIST_LAST = MBIST_FIRST + 3;

  real period_ns = 0.941;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [7:0] xin_valid = '0;
  logic [7:0] xin_sop = '0;
  logic [511:0] xin_data = '0;
  logic [39:0] xin_tag = '0;
  wire [7:0] xout_valid;
  wire [7:0] xout_sop;
  wire [511:0] xout_data;
  wire [63:0] xout_tag;
  wire [7:0] xcredit_valid;
  wire [23:0] xcredit_src;
  logic mbist_run = 1'b0;
  wire mbist_done;
  wire [7:0] mbist_fail;
  wire [7:0] scan_out;

  xbar_plane dut (
    .clk(clk),
    .rst_n(rst_n),
    .xin_valid(xin_valid),
    .xin_sop(xin_sop),
    .xin_data(xin_data),
    .xin_tag(xin_tag),
    .xout_valid(xout_valid),
    .xout_sop(xout_sop),
    .xout_data(xout_data),
    .xout_tag(xout_tag),
    .xcredit_valid(xcredit_valid),
    .xcredit_src(xcredit_src),
    .mbist_run(mbist_run),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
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

  // tests queue small requests; the cycle process turns them into cells. the simulator
  // inlines every task and function where it is called, so the call sites must stay small.

  typedef struct packed {
    logic [31:0] id;
    logic [2:0]  dest;
    logic [1:0]  fill;
    logic [63:0] not_before;
  } request_t;

  typedef struct packed {
    logic [31:0]  id;
    logic [4:0]   tag;
    logic [511:0] data;
  } cell_t;

  request_t request_q [LANES][$];
  cell_t    expect_q [LANES * LANES][$];
  cell_t    sending [LANES];
  int       send_beat [LANES];

  int          occupancy [LANES][LANES];
  int          started [LANES][LANES];
  int          credited [LANES][LANES];
  logic [7:0]  credit_last = '0;
  logic [23:0] credit_src_last = '0;
  logic [63:0] tag_last = '0;
  logic [511:0] data_last = '0;

  int           out_beat [LANES];
  logic [511:0] out_cell [LANES];
  logic [7:0]   out_tag [LANES];
  int           served [LANES][$];
  longint       start_cycle [int];

  int next_id = 1;
  bit in_reset = 1'b1;
  bit reset_acted = 1'b0;
  int fill_mode = 0;

  initial begin : bench_defaults
    for (int i = 0; i < LANES; i++) begin
      send_beat[i] = -1;
      out_beat[i] = 0;
      out_cell[i] = '0;
      out_tag[i] = '0;
      for (int j = 0; j < LANES; j++) begin
        occupancy[i][j] = 0;
        started[i][j] = 0;
        credited[i][j] = 0;
      end
    end
  end

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  // beat 0 [2:0] is the destination. fill_mode 1 sends all-ones words besides, and 2 sets
  // bit 0 of every word for a bank with bit 0 stuck, so it takes the odd outputs only.
  function automatic int push_cell(int source, int dest, longint not_before);
    request_t request;
    request.id = next_id++;
    request.dest = fill_mode == 2 ? 3'(dest) | 3'd1 : 3'(dest);
    request.fill = 2'(fill_mode);
    request.not_before = not_before;
    request_q[source].push_back(request);
    return request.id;
  endfunction

  function automatic void flush_all();
    for (int i = 0; i < LANES; i++) begin
      request_q[i].delete();
      send_beat[i] = -1;
      out_beat[i] = 0;
      for (int j = 0; j < LANES; j++) begin
        expect_q[i * LANES + j].delete();
        occupancy[i][j] = 0;
        started[i][j] = 0;
        credited[i][j] = 0;
      end
    end
    credit_last = '0;
  endfunction

  // outputs

  function automatic void finish_cell(int j);
    int source;
    cell_t entry;
    source = out_tag[j][7:5];
    if (expect_q[source * LANES + j].size() == 0) begin
      fail($sformatf("xout%0d: cell from input %0d that was never sent (beat 0 %h)", j, source, out_cell[j][63:0]));
      return;
    end
    entry = expect_q[source * LANES + j].pop_front();
    if (out_cell[j] !== entry.data)
      fail($sformatf("xout%0d: crosspoint (%0d, %0d) gave beat 0 %h, expected cell %0d in order with beat 0 %h",
                     j, source, j, out_cell[j][63:0], entry.id, entry.data[63:0]));
    if (out_tag[j][4:0] !== entry.tag)
      fail($sformatf("xout%0d: cell %0d tag %b, sent %b", j, entry.id, out_tag[j][4:0], entry.tag));
    served[j].push_back(source);
  endfunction

  function automatic void watch_outputs();
    int source;
    for (int j = 0; j < LANES; j++) begin
      if (xout_valid[j] === 1'b1) begin
        if (out_beat[j] == 0) begin
          if (xout_sop[j] !== 1'b1)
            fail($sformatf("xout%0d: beat without sop where a cell should start", j));
          out_tag[j] = xout_tag[8*j +: 8];
          source = out_tag[j][7:5];
          started[source][j]++;
        end else if (xout_sop[j] !== 1'b0)
          fail($sformatf("xout%0d: sop on beat %0d", j, out_beat[j]));
        out_cell[j][64*out_beat[j] +: 64] = xout_data[64*j +: 64];
        out_beat[j]++;
        if (out_beat[j] == 8) begin
          finish_cell(j);
          out_beat[j] = 0;
        end
      end else if (xout_valid[j] !== 1'b0)
        fail($sformatf("xout%0d_valid is %b", j, xout_valid[j]));
      else if (xout_tag[8*j +: 8] !== tag_last[8*j +: 8] || xout_data[64*j +: 64] !== data_last[64*j +: 64])
        fail($sformatf("xout%0d tag and data went from %h %h to %h %h with xout_valid low",
                       j, tag_last[8*j +: 8], data_last[64*j +: 64], xout_tag[8*j +: 8], xout_data[64*j +: 64]));
      else if (out_beat[j] != 0) begin
        fail($sformatf("xout%0d: gap after beat %0d", j, out_beat[j] - 1));
        out_beat[j] = 0;
      end
    end
  endfunction

  // a credit frees the crosspoint for the next cycle's decision, as the ingress register does
  function automatic void watch_credits();
    int source;
    for (int j = 0; j < LANES; j++)
      if (credit_last[j]) begin
        source = credit_src_last[3*j +: 3];
        occupancy[source][j]--;
      end
    for (int j = 0; j < LANES; j++) begin
      if (xcredit_valid[j] === 1'b1) begin
        source = xcredit_src[3*j +: 3];
        credited[source][j]++;
        if (credited[source][j] > started[source][j])
          fail($sformatf("xcredit%0d for input %0d before that cell left xout%0d", j, source, j));
      end else if (xcredit_valid[j] !== 1'b0)
        fail($sformatf("xcredit_valid[%0d] is %b", j, xcredit_valid[j]));
    end
    credit_last = xcredit_valid;
    credit_src_last = xcredit_src;
  endfunction

  // inputs: eight consecutive beats a cell, at most two cells in a crosspoint

  function automatic void drive_inputs();
    request_t request;
    for (int i = 0; i < LANES; i++) begin
      if (!in_reset && send_beat[i] < 0 && request_q[i].size() != 0) begin
        request = request_q[i][0];
        if (cycle >= longint'(request.not_before) && occupancy[i][request.dest] < 2) begin
          void'(request_q[i].pop_front());
          sending[i].id = request.id;
          sending[i].tag = 5'($urandom());
          for (int k = 0; k < 8; k++) begin
            sending[i].data[64*k +: 64] = request.fill == 2'd1 ? '1 : random_word();
            if (request.fill == 2'd2)
              sending[i].data[64*k] = 1'b1;
          end
          if (request.fill != 2'd1)
            sending[i].data[63:32] = request.id;
          sending[i].data[2:0] = request.dest;
          send_beat[i] = 0;
          occupancy[i][request.dest]++;
          expect_q[i * LANES + request.dest].push_back(sending[i]);
          start_cycle[request.id] = cycle;
        end
      end
      if (send_beat[i] >= 0) begin
        xin_valid[i] <= 1'b1;
        xin_sop[i] <= send_beat[i] == 0;
        xin_data[64*i +: 64] <= sending[i].data[64*send_beat[i] +: 64];
        xin_tag[5*i +: 5] <= send_beat[i] == 0 ? sending[i].tag : 5'($urandom());
        send_beat[i] = send_beat[i] == 7 ? -1 : send_beat[i] + 1;
      end else begin
        xin_valid[i] <= 1'b0;
        xin_sop[i] <= 1'($urandom());
        xin_data[64*i +: 64] <= random_word();
        xin_tag[5*i +: 5] <= 5'($urandom());
      end
    end
  endfunction

  // outputs are judged in reset once the reset has acted at one edge
  always @(posedge clk) begin : bench_cycle
    cycle = cycle + 1;
    if (reset_acted) begin
      if (xout_valid !== '0 || xcredit_valid !== '0 || mbist_done !== 1'b0)
        fail($sformatf("in reset: xout_valid %b xcredit_valid %b mbist_done %b", xout_valid, xcredit_valid, mbist_done));
    end else if (!in_reset) begin
      watch_outputs();
      watch_credits();
    end
    drive_inputs();
    reset_acted = in_reset && !rst_n;
    tag_last = xout_tag;
    data_last = xout_data;
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic int pending_cells();
    int count;
    count = 0;
    for (int i = 0; i < LANES; i++) begin
      count += request_q[i].size();
      if (send_beat[i] >= 0)
        count++;
    end
    for (int f = 0; f < LANES * LANES; f++)
      count += expect_q[f].size();
    return count;
  endfunction

  function automatic int open_credits();
    int count;
    count = 0;
    for (int i = 0; i < LANES; i++)
      for (int j = 0; j < LANES; j++)
        count += occupancy[i][j];
    return count;
  endfunction

  function automatic void check_credits();
    for (int i = 0; i < LANES; i++)
      for (int j = 0; j < LANES; j++)
        if (credited[i][j] != started[i][j])
          fail($sformatf("crosspoint (%0d, %0d): %0d cells left, %0d credits returned", i, j, started[i][j], credited[i][j]));
  endfunction

  // the long sequences run in one process, so that each exists once in the compiled bench

  localparam int SERVE_IDLE = 1;
  localparam int SERVE_RESET = 2;
  localparam int SERVE_MBIST = 3;
  localparam int SERVE_LONGEST = 4;

  int service_kind = 0;
  int service_value = 0;
  int service_lanes [4];

  // every cell delivered and every credit back
  task automatic run_idle(input int limit);
    int waited;
    waited = 0;
    while ((pending_cells() != 0 || open_credits() != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (pending_cells() != 0 || open_credits() != 0) begin
      fail($sformatf("%0d cells still expected and %0d credits out after %0d cycles", pending_cells(), open_credits(), limit));
      flush_all();
    end
    wait_cycles(4);
    check_credits();
  endtask

  // the synchronous reset and mbist_run change on the falling edge, clear of the flip-flops
  task automatic run_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    in_reset = 1'b1;
    flush_all();
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    in_reset = 1'b0;
    note($sformatf("reset released after %0d cycles", length));
  endtask

  // a run from the rise of mbist_run to done, held, then the fall
  task automatic run_mbist(input logic [7:0] expected);
    int waited;
    @(negedge clk);
    mbist_run = 1'b1;
    waited = 0;
    while (mbist_done !== 1'b1 && waited < MBIST_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    note($sformatf("mbist_done after %0d cycles, fail %b", waited, mbist_fail));
    if (mbist_done !== 1'b1)
      fail($sformatf("mbist_done not high %0d cycles after mbist_run rose", MBIST_LIMIT));
    else if (waited < MBIST_FIRST || waited > MBIST_LAST)
      fail($sformatf("mbist_done rose %0d cycles after mbist_run, expected %0d to %0d", waited, MBIST_FIRST, MBIST_LAST));
    else if (mbist_fail !== expected)
      fail($sformatf("mbist_fail %b, expected %b", mbist_fail, expected));
    for (int k = 0; k < 300; k++) begin
      @(posedge clk);
      if (mbist_done !== 1'b1 || mbist_fail !== expected) begin
        fail($sformatf("mbist_done %b fail %b while mbist_run stays high", mbist_done, mbist_fail));
        break;
      end
    end
    @(negedge clk);
    mbist_run = 1'b0;
    wait_cycles(8);
    if (mbist_done !== 1'b0)
      fail("mbist_done still high 8 cycles after mbist_run fell");
  endtask

  // longest queue first: q is served alone, then input c holds two cells and input a one.
  // the input served before q is q - 1, so a round robin would take a, which lies between
  // q and c. q's start bank is 5 to 8 cycles away, so both queues are complete before q's
  // read ends. with d >= 0, input d also holds two cells, after c in the order.
  task automatic run_longest(input int j, input int q, input int a, input int c, input int d);
    longint start;
    int mark;
    int first_id;
    int second_id;
    void'(push_cell((q + LANES - 1) % LANES, j, 0));
    run_idle(400);
    mark = served[j].size();
    start = cycle + 2;
    first_id = push_cell(q, j, start);
    second_id = push_cell(c, j, start);
    void'(push_cell(c, j, start));
    void'(push_cell(a, j, start + 8));
    if (d >= 0) begin
      void'(push_cell(d, j, start));
      void'(push_cell(d, j, start));
    end
    run_idle(600);
    if (start_cycle[first_id] != start || start_cycle[second_id] != start)
      fail("bench could not start the first two cells together");
    if (served[j].size() < mark + 2)
      return;
    if (served[j][mark] != q || served[j][mark + 1] != c)
      fail($sformatf("xout%0d served inputs %0d then %0d while %0d held one cell and %0d two after %0d; expected %0d then %0d",
                     j, served[j][mark], served[j][mark + 1], a, c, q, q, c));
  endtask

  initial begin : bench_service
    forever begin
      wait (service_kind != 0);
      @(posedge clk);
      case (service_kind)
        SERVE_IDLE: run_idle(service_value);
        SERVE_RESET: run_reset(service_value);
        SERVE_MBIST: run_mbist(8'(service_value));
        default: run_longest(service_value, service_lanes[0], service_lanes[1], service_lanes[2], service_lanes[3]);
      endcase
      service_kind = 0;
    end
  end

  task automatic serve(input int kind, input int value);
    service_value = value;
    service_kind = kind;
    wait (service_kind == 0);
  endtask

  task automatic wait_idle(input int limit);
    serve(SERVE_IDLE, limit);
  endtask

  task automatic reset_plane(input int length);
    serve(SERVE_RESET, length);
  endtask

  task automatic mbist_pass(input logic [7:0] expected);
    serve(SERVE_MBIST, expected);
  endtask

  // traffic: random destinations, every input to one output, and both mixed

  task automatic random_traffic(input int cells_each);
    for (int i = 0; i < LANES; i++)
      for (int k = 0; k < cells_each; k++)
        void'(push_cell(i, $urandom_range(0, LANES - 1), 0));
  endtask

  task automatic hot_spot(input int dest, input int cells_each);
    for (int i = 0; i < LANES; i++)
      for (int k = 0; k < cells_each; k++)
        void'(push_cell(i, dest, 0));
  endtask

  task automatic test_traffic();
    random_traffic(60);
    wait_idle(20000);
    for (int j = 0; j < LANES; j++)
      hot_spot(j, 4);
    wait_idle(20000);
    for (int i = 0; i < LANES; i++)
      for (int k = 0; k < 30; k++)
        void'(push_cell(i, k % 2 == 0 ? (i + 3) % LANES : $urandom_range(0, LANES - 1), 0));
    wait_idle(20000);
  endtask

  // q starts 5 to 8 cycles after its beat 0 is written, so it is j, j + 5, j + 6 or j + 7
  task automatic test_longest();
    int q;
    int distance;
    int cases;
    int j;
    int c;
    cases = 0;
    j = 0;
    c = 0;
    while (j < LANES) begin
      q = -1;
      for (int step = 0; step < 4; step++)
        if (q < 0) begin
          distance = (c - (j + (step == 0 ? 0 : step + 4)) + 2 * LANES) % LANES;
          if (distance >= 2 && distance <= 6)
            q = (j + (step == 0 ? 0 : step + 4)) % LANES;
        end
      if (q >= 0) begin
        distance = (c - q + LANES) % LANES;
        service_lanes[0] = q;
        service_lanes[1] = (q + $urandom_range(1, distance - 1)) % LANES;
        service_lanes[2] = c;
        service_lanes[3] = -1;
        serve(SERVE_LONGEST, j);
        cases++;
        if (distance <= 5 && $urandom_range(0, 1) == 1) begin
          service_lanes[3] = (c + 1) % LANES;
          serve(SERVE_LONGEST, j);
          cases++;
        end
      end
      c++;
      if (c == LANES) begin
        c = 0;
        j++;
      end
    end
    note($sformatf("%0d longest-queue cases", cases));
  endtask

  // MBIST: the banks hold data before each test, so the march must write before it reads

  task automatic fill_banks(input int mode);
    fill_mode = mode;
    for (int i = 0; i < LANES; i++)
      for (int k = 0; k < LANES; k++) begin
        void'(push_cell(i, (i + k) % LANES, 0));
        void'(push_cell(i, (i + k) % LANES, 0));
      end
    wait_idle(20000);
    fill_mode = mode == 2 ? 2 : 0;
  endtask

  task automatic test_mbist(input logic [7:0] expected);
    fill_banks(expected == '0 ? 1 : 2);
    mbist_pass(expected);

    // function returns, then a second test
    random_traffic(12);
    wait_idle(8000);
    mbist_pass(expected);

    // an abort part way, then traffic and a full test
    @(negedge clk);
    mbist_run = 1'b1;
    wait_cycles(1500);
    if (mbist_done !== 1'b0)
      fail("mbist_done high 1500 cycles into a test");
    @(negedge clk);
    mbist_run = 1'b0;
    wait_cycles(8);
    random_traffic(12);
    wait_idle(8000);
    mbist_pass(expected);
    random_traffic(12);
    wait_idle(8000);
  endtask

  // reset in mid-traffic, one-cycle resets, and a reset during MBIST; nothing stale may leave
  task automatic test_reset();
    random_traffic(40);
    for (int j = 0; j < LANES; j++)
      hot_spot(j, 1);
    wait_cycles(300 + $urandom_range(0, 7));
    reset_plane(6);
    wait_cycles(100);
    random_traffic(20);
    wait_idle(10000);

    for (int round = 0; round < 8; round++) begin
      random_traffic(10);
      hot_spot(round, 2);
      wait_cycles(150 + $urandom_range(0, 15));
      reset_plane(1);
      random_traffic(10);
      wait_idle(10000);
    end

    fill_banks(1);
    @(negedge clk);
    mbist_run = 1'b1;
    wait_cycles(2000 + $urandom_range(0, 7));
    @(negedge clk);
    mbist_run = 1'b0;
    reset_plane(3);
    random_traffic(20);
    wait_idle(10000);
    mbist_pass(8'd0);
    random_traffic(10);
    wait_idle(10000);
  endtask

  initial begin : main
    string key;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "traffic";
    note($sformatf("test %s, clk period %0.3f ns", test_name, period_ns));
    wait_cycles(3);
    reset_plane(5);
    wait_cycles(5);
    case (test_name)
      "traffic": test_traffic();
      "longest": test_longest();
      "mbist": test_mbist(8'd0);
      "mbist_fault": begin
        if (!$value$plusargs("ram_fault=%s", key) || key != "ubank5")
          fail("mbist_fault needs +ram_fault=ubank5");
        test_mbist(8'b0010_0000);
      end
      "reset": test_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
