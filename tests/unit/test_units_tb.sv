module test_units_tb;

  localparam [3:0] IR_EXTEST       = 4'h0;
  localparam [3:0] IR_SAMPLE       = 4'h1;
  localparam [3:0] IR_IDCODE       = 4'h2;
  localparam [3:0] IR_MBIST_CTRL   = 4'h8;
  localparam [3:0] IR_MBIST_STATUS = 4'h9;
  localparam [3:0] IR_BYPASS       = 4'hF;

  localparam [23:0] BYPASS_CODES = {4'hA, 4'h7, 4'h3, IR_BYPASS, IR_SAMPLE, IR_EXTEST};
  localparam [31:0] IDCODE_VALUE = 32'h1CA4D001;
  localparam int    DRAIN_LIMIT  = 8192;

  // clocks and resets
  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;

  // clk is 941 ps with a phase unrelated to tck
  initial begin
    #313;
    forever begin
      #470 clk = 1'b1;
      #471 clk = 1'b0;
    end
  end

  always #10000 tck = ~tck;

  // units under test
  wire        tdo;
  wire        mbist_start;
  wire        mbist_close;
  wire        bist_run;
  wire        st_running;
  wire        st_done;
  wire        st_fail;
  wire        st_timeout;
  wire        st_aborted;
  wire [31:0] st_fail_plane;
  wire [31:0] st_fail_egress;
  wire [7:0]  port_idle;
  wire [7:0]  credits_rest;
  logic [3:0] plane_done;
  logic       egress_done;
  wire [31:0] plane_fail;
  wire [31:0] egress_fail;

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
    .rst_n          (rst_n),
    .scan_en        (1'b0),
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

  // ingress ports: idle and at rest a set time after they are closed
  int         drain_cycles = 30;
  int         drain_left = 0;
  logic [7:0] stuck_rest = 8'h00;
  wire        ports_empty = mbist_close && (drain_left == 0);

  always @(posedge clk) begin
    if (!mbist_close) begin
      drain_left <= drain_cycles;
    end else if (drain_left > 0) begin
      drain_left <= drain_left - 1;
    end
  end

  assign port_idle = ports_empty ? 8'hFF : 8'h6E;
  assign credits_rest = (ports_empty ? 8'hFF : 8'hB7) & ~stuck_rest;

  // memory engines: done a set time after run rises, results valid with done
  int          run_cycles = 400;
  int          run_count = 0;
  logic [31:0] plane_result = 32'h0;
  logic [31:0] egress_result = 32'h0;

  always @(posedge clk) begin
    if (!bist_run) begin
      run_count <= 0;
      plane_done <= 4'b0;
      egress_done <= 1'b0;
    end else begin
      run_count <= run_count + 1;
      for (int p = 0; p < 4; p++) begin
        plane_done[p] <= (run_count >= run_cycles + 5 * p);
      end
      egress_done <= (run_count >= run_cycles + 37);
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_plane_fail
    assign plane_fail[8*p +: 8] = plane_done[p] ? plane_result[8*p +: 8] : 8'hA5;
  end
  assign egress_fail = egress_done ? egress_result : 32'h5A5A5A5A;

  // checks
  int errors = 0;

  task automatic fail(input string what);
    errors++;
    $display("FAIL %0t ps: %s", $time, what);
  endtask

  logic close_last = 1'b0;
  logic run_last = 1'b0;
  logic drained_last = 1'b0;
  int   close_rises = 0;
  int   run_rises = 0;
  int   close_length = 0;

  always @(posedge clk) begin
    close_last <= mbist_close;
    run_last <= bist_run;
    drained_last <= (&port_idle) && (&credits_rest);
    if (mbist_close && !close_last) begin
      close_rises <= close_rises + 1;
      close_length <= 1;
    end else if (mbist_close) begin
      close_length <= close_length + 1;
    end
    if (bist_run && !run_last) begin
      run_rises <= run_rises + 1;
      if (!drained_last) begin
        fail("engines started before the ports drained");
      end
    end
    if (bist_run && !mbist_close) begin
      fail("bist_run high with the ports open");
    end
    if (rst_n && st_running == (mbist_close == 1'b0)) begin
      fail("st_running differs from mbist_close");
    end
  end

  // status seen by the tap: running falls together with done or aborted rising
  logic tap_running_last = 1'b0;

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_running_last <= 1'b0;
    end else begin
      tap_running_last <= u_tap.status[0];
      if (tap_running_last && !u_tap.status[0] && !u_tap.status[1] && !u_tap.status[4]) begin
        fail("tap status: running fell with neither done nor aborted");
      end
      if (u_tap.status[0] && u_tap.status[1]) begin
        fail("tap status: running and done together");
      end
    end
  end

  // tdo is driven only in the shift states and changes only on a falling edge
  always @(posedge tck) begin
    if (trst_n && u_tap.state != 4'hA && u_tap.state != 4'h2 && tdo !== 1'b0) begin
      fail("tdo not 0 outside Shift-IR and Shift-DR");
    end
  end

  always @(tdo) begin
    if (trst_n && tck !== 1'b0) begin
      fail("tdo changed while tck was high");
    end
  end

  // tap driver, tms and tdi set after the falling edge, tdo taken at the rising edge
  logic        tap_with_ir = 1'b0;
  logic [3:0]  tap_code = 4'h0;
  logic [3:0]  tap_ir_out = 4'h0;
  int          tap_length = 0;
  logic [68:0] tap_in = 69'b0;
  logic [68:0] tap_out = 69'b0;
  event        tap_go;
  event        tap_finished;

  task automatic tap_step(input logic mode, input logic data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  // From Run-Test/Idle: an IR scan (10 tck) if asked, then a DR scan of
  // tap_length bits (tap_length + 5 tck), back in Run-Test/Idle.
  // Bit 0 goes in and comes out first.
  always begin
    logic out;
    @(tap_go);
    tap_ir_out = 4'h0;
    tap_out = 69'b0;
    if (tap_with_ir) begin
      tap_step(1'b1, 1'b0, out);
      tap_step(1'b1, 1'b0, out);
      tap_step(1'b0, 1'b0, out);
      tap_step(1'b0, 1'b0, out);
      for (int i = 0; i < 4; i++) begin
        tap_step(i == 3, tap_code[i], out);
        tap_ir_out[i] = out;
      end
      tap_step(1'b1, 1'b0, out);
      tap_step(1'b0, 1'b0, out);
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < tap_length; i++) begin
      tap_step(i == tap_length - 1, tap_in[i], out);
      tap_out[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    ->tap_finished;
  end

  task automatic tap_idle(input int count);
    logic out;
    for (int i = 0; i < count; i++) begin
      tap_step(1'b0, 1'b0, out);
    end
  endtask

  task automatic tap_reset_tms();
    logic out;
    for (int i = 0; i < 6; i++) begin
      tap_step(i < 5, 1'b0, out);
    end
  endtask

  task automatic tap_reset_trst();
    @(negedge tck);
    trst_n = 1'b0;
    tms = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    tap_idle(1);
  endtask

  task automatic tap_scan(input logic with_ir, input logic [3:0] code, input int length,
                          input logic [68:0] data_in, output logic [68:0] data_out);
    tap_with_ir = with_ir;
    tap_code = code;
    tap_length = length;
    tap_in = data_in;
    ->tap_go;
    @(tap_finished);
    if (with_ir && tap_ir_out !== 4'b0101) begin
      fail($sformatf("IR capture %b, expected 0101", tap_ir_out));
    end
    data_out = tap_out;
  endtask

  task automatic tap_access(input logic [3:0] code, input int length, input logic [68:0] data_in,
                            output logic [68:0] data_out);
    tap_scan(1'b1, code, length, data_in, data_out);
  endtask

  task automatic scan_dr(input int length, input logic [68:0] data_in, output logic [68:0] data_out);
    tap_scan(1'b0, 4'h0, length, data_in, data_out);
  endtask

  task automatic write_start(input logic level);
    logic [68:0] unused;
    tap_access(IR_MBIST_CTRL, 1, {68'b0, level}, unused);
  endtask

  task automatic check_start(input logic level);
    logic [68:0] data;
    tap_access(IR_MBIST_CTRL, 1, {68'b0, level}, data);
    if (data[0] !== level) begin
      fail($sformatf("MBIST_CTRL reads %b, expected %b", data[0], level));
    end
  endtask

  task automatic read_status(output logic [68:0] status);
    tap_access(IR_MBIST_STATUS, 69, 69'b0, status);
  endtask

  task automatic check_status(input string name, input logic [68:0] status, input logic running,
                              input logic done, input logic failed, input logic timeout,
                              input logic aborted, input logic [31:0] plane_map,
                              input logic [31:0] egress_map);
    logic [68:0] expected;
    expected = {egress_map, plane_map, aborted, timeout, failed, done, running};
    if (status !== expected) begin
      fail($sformatf("%s: MBIST_STATUS %h, expected %h", name, status, expected));
    end
  endtask

  task automatic poll_finished(output logic [68:0] status);
    int reads = 0;
    do begin
      read_status(status);
      reads++;
    end while (!(status[0] == 1'b0 && (status[1] || status[4])) && reads < 200);
    if (reads >= 200) begin
      fail("test did not finish");
    end
  endtask

  task automatic wait_run(input logic level, input int limit, input string what);
    int cycles = 0;
    while (bist_run !== level && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    if (bist_run !== level) begin
      fail(what);
    end
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // scenarios
  initial begin
    logic [68:0] data;
    logic [68:0] status;
    int          starts;
    int          runs;

    repeat (3) @(posedge tck);
    trst_n = 1'b1;
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    tap_idle(2);

    // identification and bypass
    scan_dr(32, 69'b0, data);
    if (data[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE after trst_n %h", data[31:0]));
    end
    tap_access(IR_IDCODE, 40, {61'b0, 8'hC5}, data);
    if (data[39:0] !== {8'hC5, IDCODE_VALUE}) begin
      fail($sformatf("IDCODE register length or value %h", data[39:0]));
    end
    for (int k = 0; k < 6; k++) begin
      logic [3:0] code;
      code = BYPASS_CODES[4*k +: 4];
      tap_access(code, 8, {61'b0, 8'b10110011}, data);
      if (data[7:0] !== 8'b01100110) begin
        fail($sformatf("IR %h does not select BYPASS (%b)", code, data[7:0]));
      end
    end
    tap_reset_tms();
    scan_dr(32, 69'b0, data);
    if (data[31:0] !== IDCODE_VALUE) begin
      fail("Test-Logic-Reset does not select IDCODE");
    end
    check_start(1'b0);
    read_status(status);
    check_status("after reset", status, 0, 0, 0, 0, 0, 32'h0, 32'h0);
    $display("done identification and bypass");

    // passing test
    write_start(1'b1);
    poll_finished(status);
    check_status("pass", status, 0, 1, 0, 0, 0, 32'h0, 32'h0);
    check_start(1'b1);
    if (close_rises != 1 || run_rises != 1) begin
      fail($sformatf("pass: %0d closes, %0d runs", close_rises, run_rises));
    end
    $display("done passing test");

    // failing test, results held after start falls
    plane_result = 32'h00108001;
    egress_result = 32'h80000400;
    write_start(1'b0);
    write_start(1'b1);
    poll_finished(status);
    check_status("fail", status, 0, 1, 1, 0, 0, 32'h00108001, 32'h80000400);
    if (st_fail_plane !== 32'h00108001 || st_fail_egress !== 32'h80000400 || !st_fail) begin
      fail("fail: clk side results");
    end
    write_start(1'b0);
    read_status(status);
    check_status("fail held", status, 0, 1, 1, 0, 0, 32'h00108001, 32'h80000400);
    plane_result = 32'h0;
    egress_result = 32'h0;
    $display("done failing test");

    // abort by start low while the engines run
    run_cycles = 20000;
    write_start(1'b1);
    wait_run(1'b1, 2000, "start: engines did not run");
    read_status(status);
    check_status("running", status, 1, 0, 0, 0, 0, 32'h0, 32'h0);
    write_start(1'b0);
    wait_run(1'b0, 500, "start low: engines still run");
    @(posedge clk);
    if (mbist_close || !st_aborted || st_done) begin
      fail("start low: ports closed or status wrong");
    end
    read_status(status);
    check_status("abort by start low", status, 0, 0, 0, 0, 1, 32'h0, 32'h0);
    $display("done abort by start low");

    // abort by start low during the drain
    drain_cycles = 6000;
    runs = run_rises;
    write_start(1'b1);
    read_status(status);
    check_status("draining", status, 1, 0, 0, 0, 0, 32'h0, 32'h0);
    if (!mbist_close) begin
      fail("drain: ports not closed");
    end
    write_start(1'b0);
    repeat (100) @(posedge clk);
    read_status(status);
    check_status("abort in drain", status, 0, 0, 0, 0, 1, 32'h0, 32'h0);
    if (run_rises != runs || mbist_close) begin
      fail("abort in drain: engines ran or ports stay closed");
    end
    drain_cycles = 30;
    $display("done abort during drain");

    // abort by core reset, start held high through the reset
    write_start(1'b1);
    wait_run(1'b1, 2000, "start: engines did not run");
    core_reset(16);
    if (bist_run || mbist_close || st_running) begin
      fail("core reset: test not stopped");
    end
    starts = close_rises;
    read_status(status);
    check_status("abort by core reset", status, 0, 0, 0, 0, 1, 32'h0, 32'h0);
    check_start(1'b1);
    repeat (3000) @(posedge clk);
    read_status(status);
    check_status("after core reset", status, 0, 0, 0, 0, 1, 32'h0, 32'h0);
    if (close_rises != starts) begin
      fail("core reset: a held start restarted the test");
    end
    $display("done abort by core reset");

    // Test-Logic-Reset by tms while the engines run
    write_start(1'b0);
    write_start(1'b1);
    read_status(status);
    check_status("aborted cleared by start", status, 1, 0, 0, 0, 0, 32'h0, 32'h0);
    wait_run(1'b1, 2000, "start: engines did not run");
    tap_reset_tms();
    if (mbist_start) begin
      fail("Test-Logic-Reset does not clear the start bit");
    end
    wait_run(1'b0, 500, "tms reset: engines still run");
    scan_dr(32, 69'b0, data);
    if (data[31:0] !== IDCODE_VALUE) begin
      fail("tms reset: IDCODE not selected");
    end
    read_status(status);
    check_status("abort by tms reset", status, 0, 0, 0, 0, 1, 32'h0, 32'h0);
    $display("done abort by Test-Logic-Reset");

    // trst_n while the engines run
    write_start(1'b1);
    wait_run(1'b1, 2000, "start: engines did not run");
    tap_reset_trst();
    wait_run(1'b0, 500, "trst_n: engines still run");
    read_status(status);
    check_status("abort by trst_n", status, 0, 0, 0, 0, 1, 32'h0, 32'h0);
    check_start(1'b0);
    $display("done abort by trst_n");

    // tap resets with no test running start nothing
    run_cycles = 400;
    starts = close_rises;
    tap_reset_trst();
    tap_reset_tms();
    repeat (2000) @(posedge clk);
    if (close_rises != starts) begin
      fail("tap reset in idle started a test");
    end
    write_start(1'b1);
    poll_finished(status);
    check_status("pass before tap reset", status, 0, 1, 0, 0, 0, 32'h0, 32'h0);
    starts = close_rises;
    tap_reset_tms();
    tap_reset_trst();
    repeat (2000) @(posedge clk);
    read_status(status);
    check_status("done kept over tap reset", status, 0, 1, 0, 0, 0, 32'h0, 32'h0);
    if (close_rises != starts) begin
      fail("tap reset after a test started a test");
    end
    write_start(1'b1);
    poll_finished(status);
    check_status("start after tap reset", status, 0, 1, 0, 0, 0, 32'h0, 32'h0);
    if (close_rises != starts + 1) begin
      fail("start after tap reset did not run once");
    end
    $display("done tap reset in idle");

    // drain timeout
    stuck_rest = 8'h20;
    runs = run_rises;
    write_start(1'b0);
    write_start(1'b1);
    poll_finished(status);
    check_status("drain timeout", status, 0, 1, 0, 1, 0, 32'h0, 32'h0);
    if (close_length != DRAIN_LIMIT || run_rises != runs) begin
      fail($sformatf("drain timeout: ports closed %0d cycles, %0d runs", close_length, run_rises - runs));
    end
    stuck_rest = 8'h00;
    write_start(1'b0);
    write_start(1'b1);
    poll_finished(status);
    check_status("pass after timeout", status, 0, 1, 0, 0, 0, 32'h0, 32'h0);
    $display("done drain timeout");

    if (errors == 0) begin
      $display("PASS test_units");
    end else begin
      $fatal(1, "FAIL test_units: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #10ms;
    $fatal(1, "FAIL test_units: time limit");
  end

endmodule
