`timescale 1ns/1ps

module tap_ports_tb;

  localparam int TCK_HALF_PS = 10000;
  localparam int TCK_START_PS = 5113;
  localparam int DRIVE_PS = 2000;
  localparam int SAMPLE_LEAD_PS = 500;
  localparam int EDGE_GUARD_PS = 1000;
  localparam int RANDOM_CYCLES = 5000;
  localparam int REPORT_LIMIT = 20;
  localparam int PATTERN_BITS = 200;
  localparam int KINDS = 7;

  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h1CA4D001;
  localparam int STATUS_BITS = 69;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR_SCAN, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR_SCAN, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic trst_n = 1'b1;
  logic [7:0] out_ready = '1;
  wire [7:0] in_ready;
  wire [7:0] out_valid;
  wire [7:0] out_sop;
  wire [63:0] out_data [8];
  wire tdo;
  wire [55:0] scan_out;

  xbar_slice dut (
    .clk(clk), .rst_n(rst_n),
    .in0_valid(1'b0), .in0_sop(1'b0), .in0_data(64'd0), .in0_ready(in_ready[0]),
    .in1_valid(1'b0), .in1_sop(1'b0), .in1_data(64'd0), .in1_ready(in_ready[1]),
    .in2_valid(1'b0), .in2_sop(1'b0), .in2_data(64'd0), .in2_ready(in_ready[2]),
    .in3_valid(1'b0), .in3_sop(1'b0), .in3_data(64'd0), .in3_ready(in_ready[3]),
    .in4_valid(1'b0), .in4_sop(1'b0), .in4_data(64'd0), .in4_ready(in_ready[4]),
    .in5_valid(1'b0), .in5_sop(1'b0), .in5_data(64'd0), .in5_ready(in_ready[5]),
    .in6_valid(1'b0), .in6_sop(1'b0), .in6_data(64'd0), .in6_ready(in_ready[6]),
    .in7_valid(1'b0), .in7_sop(1'b0), .in7_data(64'd0), .in7_ready(in_ready[7]),
    .out0_valid(out_valid[0]), .out0_sop(out_sop[0]), .out0_data(out_data[0]), .out0_ready(out_ready[0]),
    .out1_valid(out_valid[1]), .out1_sop(out_sop[1]), .out1_data(out_data[1]), .out1_ready(out_ready[1]),
    .out2_valid(out_valid[2]), .out2_sop(out_sop[2]), .out2_data(out_data[2]), .out2_ready(out_ready[2]),
    .out3_valid(out_valid[3]), .out3_sop(out_sop[3]), .out3_data(out_data[3]), .out3_ready(out_ready[3]),
    .out4_valid(out_valid[4]), .out4_sop(out_sop[4]), .out4_data(out_data[4]), .out4_ready(out_ready[4]),
    .out5_valid(out_valid[5]), .out5_sop(out_sop[5]), .out5_data(out_data[5]), .out5_ready(out_ready[5]),
    .out6_valid(out_valid[6]), .out6_sop(out_sop[6]), .out6_data(out_data[6]), .out6_ready(out_ready[6]),
    .out7_valid(out_valid[7]), .out7_sop(out_sop[7]), .out7_data(out_data[7]), .out7_ready(out_ready[7]),
    .tck(tck), .tms(tms), .tdi(tdi), .trst_n(trst_n), .tdo(tdo),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(56'd0), .scan_out(scan_out)
  );

  // clocks
  always begin
    #0.471 clk = 1'b1;
    #0.470 clk = 1'b0;
  end

  initial begin
    #(TCK_START_PS / 1000.0);
    forever begin
      tck = ~tck;
      #(TCK_HALF_PS / 1000.0);
    end
  end

  int tck_cycles = 0;
  always @(posedge tck) tck_cycles++;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  // random numbers
  // A generator of its own keeps one seed giving the same stimulus in every simulator.
  int unsigned seed = 1;
  logic [31:0] random_state = 32'h1;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic logic random_bit();
    logic [31:0] word = random_word();
    return word[16];
  endfunction

  function automatic logic [PATTERN_BITS-1:0] random_pattern();
    logic [PATTERN_BITS-1:0] pattern;
    for (int word = 0; word < PATTERN_BITS; word += 32)
      pattern = {random_word(), pattern[PATTERN_BITS-1:32]};
    return pattern;
  endfunction

  // state machine
  function automatic tap_state_t next_state(tap_state_t from, logic mode);
    case (from)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return mode ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   return mode ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return mode ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return mode ? UPDATE_IR : SHIFT_IR;
      default:          return mode ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  endfunction

  function automatic string state_name(tap_state_t value);
    case (value)
      TEST_LOGIC_RESET: return "Test-Logic-Reset";
      RUN_TEST_IDLE:    return "Run-Test/Idle";
      SELECT_DR_SCAN:   return "Select-DR-Scan";
      CAPTURE_DR:       return "Capture-DR";
      SHIFT_DR:         return "Shift-DR";
      EXIT1_DR:         return "Exit1-DR";
      PAUSE_DR:         return "Pause-DR";
      EXIT2_DR:         return "Exit2-DR";
      UPDATE_DR:        return "Update-DR";
      SELECT_IR_SCAN:   return "Select-IR-Scan";
      CAPTURE_IR:       return "Capture-IR";
      SHIFT_IR:         return "Shift-IR";
      EXIT1_IR:         return "Exit1-IR";
      PAUSE_IR:         return "Pause-IR";
      EXIT2_IR:         return "Exit2-IR";
      default:          return "Update-IR";
    endcase
  endfunction

  // instruction kinds
  function automatic int kind_of(logic [3:0] value);
    case (value)
      4'h0: return 0;
      4'h1: return 1;
      4'h2: return 2;
      4'h8: return 3;
      4'h9: return 4;
      4'hF: return 5;
      default: return 6;
    endcase
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      0: return "EXTEST";
      1: return "SAMPLE/PRELOAD";
      2: return "IDCODE";
      3: return "MBIST_CTRL";
      4: return "MBIST_STATUS";
      5: return "BYPASS";
      default: return "unassigned";
    endcase
  endfunction

  // shortest tms paths between states
  int distance [16][16];

  function automatic void find_distances();
    for (int from = 0; from < 16; from++)
      for (int to = 0; to < 16; to++)
        distance[from][to] = from == to ? 0 : 99;
    for (int from = 0; from < 16; from++)
      for (int mode = 0; mode < 2; mode++)
        if (next_state(tap_state_t'(from), mode[0]) != from)
          distance[from][next_state(tap_state_t'(from), mode[0])] = 1;
    for (int middle = 0; middle < 16; middle++)
      for (int from = 0; from < 16; from++)
        for (int to = 0; to < 16; to++)
          if (distance[from][middle] + distance[middle][to] < distance[from][to])
            distance[from][to] = distance[from][middle] + distance[middle][to];
  endfunction

  // reference model
  tap_state_t state = TEST_LOGIC_RESET;
  logic [3:0] instruction = 4'h2;
  logic [3:0] ir_shift = '0;
  logic [STATUS_BITS-1:0] dr_shift = '0;
  logic [STATUS_BITS-1:0] dr_known = '0;
  int dr_length = 1;
  logic start_level = 1'b0;

  // MBIST is allowed to run, and the model does not follow it. MBIST_STATUS reads 0 after the
  // reset only while the start level has never been 1, so its captured bits are compared until
  // then and left unchecked afterwards. Bits that came in from tdi are always compared.
  logic status_clear = 1'b1;

  task automatic capture_dr();
    dr_shift = '0;
    dr_known = '1;
    case (instruction)
      4'h2: begin
        dr_length = 32;
        dr_shift[31:0] = IDCODE_VALUE;
      end
      4'h8: begin
        dr_length = 1;
        dr_shift[0] = start_level;
      end
      4'h9: begin
        dr_length = STATUS_BITS;
        if (!status_clear)
          dr_known = '0;
      end
      default: dr_length = 1;
    endcase
  endtask

  task automatic shift_dr(logic data_in);
    dr_shift = dr_shift >> 1;
    dr_known = dr_known >> 1;
    dr_shift[dr_length-1] = data_in;
    dr_known[dr_length-1] = 1'b1;
  endtask

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state = TEST_LOGIC_RESET;
      instruction = 4'h2;
      start_level = 1'b0;
    end else begin
      case (state)
        TEST_LOGIC_RESET: begin
          instruction = 4'h2;
          start_level = 1'b0;
        end
        CAPTURE_IR: ir_shift = IR_CAPTURE;
        SHIFT_IR:   ir_shift = {tdi, ir_shift[3:1]};
        UPDATE_IR:  instruction = ir_shift;
        CAPTURE_DR: capture_dr();
        SHIFT_DR:   shift_dr(tdi);
        UPDATE_DR:
          if (instruction == 4'h8) begin
            start_level = dr_shift[0];
            if (dr_shift[0])
              status_clear = 1'b0;
          end
        default: ;
      endcase
      state = next_state(state, tms);
    end
  end

  // expected tdo
  logic expected_tdo = 1'b0;
  logic expected_known = 1'b0;
  tap_state_t tdo_state = TEST_LOGIC_RESET;
  longint last_fall_ps = -1;

  always @(negedge tck) last_fall_ps = now_ps();

  always @(negedge tck or negedge trst_n) begin
    expected_known = 1'b1;
    if (!trst_n) begin
      tdo_state = TEST_LOGIC_RESET;
      expected_tdo = 1'b0;
    end else begin
      tdo_state = state;
      if (state == SHIFT_IR)
        expected_tdo = ir_shift[0];
      else if (state == SHIFT_DR) begin
        expected_tdo = dr_shift[0];
        expected_known = dr_known[0];
      end else
        expected_tdo = 1'b0;
    end
  end

  // comparison
  bit checking = 1'b0;
  int passed = 0;
  int failed = 0;
  int unchecked = 0;
  int state_checks [16];
  int kind_checks [KINDS];

  task automatic report(string what);
    if (failed <= REPORT_LIMIT)
      $error("%0.3f ns: %s, tdo %b, model %b in %s", $realtime, what, tdo, expected_tdo,
             state_name(tdo_state));
    if (failed == REPORT_LIMIT)
      $display("further mismatches are counted but not printed");
  endtask

  task automatic compare(bit before_rise);
    if (!checking)
      return;
    if (!expected_known) begin
      unchecked++;
      return;
    end
    state_checks[tdo_state]++;
    if (before_rise && tdo_state == SHIFT_DR)
      kind_checks[kind_of(instruction)]++;
    if (tdo === expected_tdo)
      passed++;
    else begin
      failed++;
      report(before_rise ? "before rising tck" : "before falling tck");
    end
  endtask

  always @(negedge tck) begin
    #((TCK_HALF_PS - SAMPLE_LEAD_PS) / 1000.0);
    compare(1'b1);
    #(TCK_HALF_PS / 1000.0);
    compare(1'b0);
  end

  // tdo may change only with the falling edge of tck or an assertion of trst_n
  always @(tdo)
    if (checking && trst_n && now_ps() != last_fall_ps) begin
      failed++;
      report("tdo changed between falling edges");
    end

  // stimulus
  // The start level is held low through the first part, so that MBIST_STATUS keeps its value
  // after reset. The bit that leaves Shift-DR of MBIST_CTRL is the one Update-DR loads.
  bit hold_start_low = 1'b1;
  bit trst_busy = 1'b0;

  task automatic step(logic mode, logic data);
    @(negedge tck);
    #(DRIVE_PS / 1000.0);
    tms = mode;
    tdi = hold_start_low && mode && state == SHIFT_DR && instruction == 4'h8 ? 1'b0 : data;
    @(posedge tck);
    #0.1;
  endtask

  task automatic goto(tap_state_t target);
    tap_state_t after_low;
    while (state != target) begin
      after_low = next_state(state, 1'b0);
      step(distance[after_low][target] < distance[state][target] ? 1'b0 : 1'b1, random_bit());
    end
  endtask

  // A pause leaves Shift at bit pause_after and comes back through Pause and Exit2.
  task automatic shift_bits(int count, logic [PATTERN_BITS-1:0] bits, int pause_after, int pause_cycles);
    logic last;
    logic pause;
    for (int index = 0; index < count; index++) begin
      last = index == count - 1;
      pause = !last && index == pause_after;
      step(last || pause, bits[index]);
      if (pause) begin
        step(1'b0, random_bit());
        repeat (pause_cycles) step(1'b0, random_bit());
        step(1'b1, random_bit());
        step(1'b0, random_bit());
      end
    end
  endtask

  task automatic ir_scan(logic [3:0] value, int pause_after = -1, int pause_cycles = 0);
    goto(SHIFT_IR);
    shift_bits(4, PATTERN_BITS'(value), pause_after, pause_cycles);
    step(1'b1, random_bit());
    step(1'b0, random_bit());
  endtask

  task automatic dr_scan(int count, logic [PATTERN_BITS-1:0] bits, int pause_after = -1,
                         int pause_cycles = 0);
    goto(SHIFT_DR);
    shift_bits(count, bits, pause_after, pause_cycles);
    step(1'b1, random_bit());
    step(1'b0, random_bit());
  endtask

  task automatic reset_by_tms();
    repeat (5) step(1'b1, random_bit());
  endtask

  function automatic int clear_of_edges(longint start_ps, int delay_ps);
    longint phase;
    forever begin
      phase = (start_ps + delay_ps - TCK_START_PS) % TCK_HALF_PS;
      if (phase < 0)
        phase += TCK_HALF_PS;
      if (phase > EDGE_GUARD_PS && phase < TCK_HALF_PS - EDGE_GUARD_PS)
        return delay_ps;
      delay_ps += 250;
    end
  endfunction

  task automatic pulse_trst(int delay_ps, int width_ps);
    longint start_ps = now_ps();
    delay_ps = clear_of_edges(start_ps, delay_ps);
    #(delay_ps / 1000.0);
    trst_n = 1'b0;
    width_ps = clear_of_edges(start_ps + delay_ps, width_ps);
    #(width_ps / 1000.0);
    trst_n = 1'b1;
    trst_busy = 1'b0;
  endtask

  // The pulse runs beside the stimulus that follows.
  task automatic trst_during(int delay_ps, int width_ps);
    trst_busy = 1'b1;
    fork
      pulse_trst(delay_ps, width_ps);
    join_none
  endtask

  function automatic int register_length(logic [3:0] value);
    case (value)
      4'h2: return 32;
      4'h9: return STATUS_BITS;
      default: return 1;
    endcase
  endfunction

  // directed part
  task automatic directed_part();
    logic [3:0] values [6];
    tap_state_t from [6];
    int pause_after;
    int pause_cycles;
    logic mode;

    // after reset
    repeat (3) step(1'b1, random_bit());
    goto(RUN_TEST_IDLE);
    repeat (2) step(1'b0, random_bit());
    dr_scan(64, random_pattern());
    ir_scan(4'h9);
    dr_scan(STATUS_BITS + 31, random_pattern());

    // every state, pauses in both scans
    ir_scan(4'hF, 1, 3);
    dr_scan(40, random_pattern(), 20, 2);

    // capture and update without shifting
    // Update-IR then loads the captured 4'b0101, an unassigned instruction.
    step(1'b1, random_bit());
    step(1'b0, random_bit());
    step(1'b1, random_bit());
    step(1'b0, random_bit());
    step(1'b1, random_bit());
    step(1'b1, random_bit());
    step(1'b1, random_bit());
    step(1'b1, random_bit());
    step(1'b0, random_bit());
    step(1'b1, random_bit());
    step(1'b0, random_bit());
    step(1'b1, random_bit());
    step(1'b1, random_bit());
    step(1'b0, random_bit());
    dr_scan(8, random_pattern());

    // every instruction
    for (int value = 0; value < 16; value++) begin
      pause_after = random_below(4) - 1;
      pause_cycles = random_below(3);
      ir_scan(value, pause_after, pause_cycles);
      pause_after = random_below(30);
      pause_cycles = random_below(3);
      dr_scan(register_length(value) + 40, random_pattern(), pause_after, pause_cycles);
    end

    // long patterns
    ir_scan(4'hF);
    dr_scan(PATTERN_BITS, random_pattern());
    ir_scan(4'h2);
    dr_scan(PATTERN_BITS, random_pattern(), 100, 1);
    ir_scan(4'h1);
    dr_scan(PATTERN_BITS, random_pattern(), 3, 4);
    goto(SHIFT_IR);
    shift_bits(12, random_pattern(), 5, 1);
    step(1'b1, random_bit());
    step(1'b0, random_bit());
    dr_scan(40, random_pattern());

    // five tms-high edges from several states
    values = '{4'hF, 4'h8, 4'h0, 4'h9, 4'hF, 4'h1};
    from = '{SHIFT_DR, PAUSE_IR, EXIT2_DR, UPDATE_IR, CAPTURE_DR, SHIFT_IR};
    foreach (values[index]) begin
      ir_scan(values[index]);
      goto(from[index]);
      reset_by_tms();
      step(1'b0, random_bit());
      dr_scan(36, random_pattern());
    end

    // trst_n at odd times
    ir_scan(4'hF);
    trst_during(73217, 4400);
    dr_scan(60, random_pattern());
    dr_scan(40, random_pattern());
    trst_during(87913, 31300);
    ir_scan(4'h1);
    dr_scan(40, random_pattern());
    ir_scan(4'hF);
    goto(PAUSE_DR);
    trst_during(3700, 900);
    repeat (3) step(1'b0, random_bit());
    dr_scan(40, random_pattern());
    ir_scan(4'h9);
    trst_during(4100, 300);
    step(1'b0, random_bit());
    wait (!trst_busy);
    dr_scan(40, random_pattern());
    ir_scan(4'hE);
    trst_during(41600, 153700);
    repeat (12) begin
      mode = random_bit();
      step(mode, random_bit());
    end
    wait (!trst_busy);
    goto(RUN_TEST_IDLE);
    dr_scan(40, random_pattern());
  endtask

  // start level
  task automatic start_level_part();
    hold_start_low = 1'b0;
    ir_scan(4'h8);
    dr_scan(1, 1);
    dr_scan(1, 0);
    dr_scan(1, 1);
    ir_scan(4'h2);
    dr_scan(32, random_pattern());
    ir_scan(4'h8);
    dr_scan(8, 8'b1001_0110, 3, 2);
    dr_scan(1, 1);
    trst_during(5300, 2900);
    step(1'b0, random_bit());
    wait (!trst_busy);
    ir_scan(4'h8);
    dr_scan(3, 3'b101);
    reset_by_tms();
    step(1'b0, random_bit());
    ir_scan(4'h8);
    dr_scan(2, 2'b10);
    dr_scan(4, 4'b0001);
    ir_scan(4'h9);
    dr_scan(STATUS_BITS + 31, random_pattern());
    ir_scan(4'h8);
    dr_scan(1, 0);
  endtask

  // random part
  function automatic logic [3:0] random_instruction();
    logic [3:0] unassigned [10] = '{4'h3, 4'h4, 4'h5, 4'h6, 4'h7, 4'hA, 4'hB, 4'hC, 4'hD, 4'hE};
    case (random_below(7))
      0: return 4'h0;
      1: return 4'h1;
      2: return 4'h2;
      3: return 4'h8;
      4: return 4'h9;
      5: return 4'hF;
      default: return unassigned[random_below(10)];
    endcase
  endfunction

  function automatic int random_length();
    case (random_below(4))
      0: return 1 + random_below(4);
      1: return 30 + random_below(5);
      2: return 66 + random_below(7);
      default: return 1 + random_below(100);
    endcase
  endfunction

  task automatic random_part(int cycles);
    int stop;
    int choice;
    int count;
    int pause_after;
    int pause_cycles;
    int delay_ps;
    int width_ps;
    logic [3:0] value;
    logic mode;
    stop = tck_cycles + cycles;
    while (tck_cycles < stop) begin
      choice = random_below(100);
      if (choice < 30) begin
        count = 1 + random_below(24);
        repeat (count) begin
          mode = random_below(8) < 3;
          step(mode, random_bit());
        end
      end else if (choice < 55) begin
        value = random_instruction();
        pause_after = random_below(3) - 1;
        pause_cycles = random_below(4);
        ir_scan(value, pause_after, pause_cycles);
      end else if (choice < 88) begin
        count = random_length();
        pause_after = random_below(3) == 0 ? random_below(count) : -1;
        pause_cycles = random_below(4);
        dr_scan(count, random_pattern(), pause_after, pause_cycles);
      end else if (choice < 94) begin
        delay_ps = random_below(60000);
        width_ps = 300 + random_below(50000);
        if (!trst_busy)
          trst_during(delay_ps, width_ps);
      end else
        reset_by_tms();
    end
  endtask

  function automatic string padded(string text);
    while (text.len() < 18)
      text = {text, " "};
    return text;
  endfunction

  // main sequence
  initial begin
    bit covered;

    void'($value$plusargs("seed=%d", seed));
    $display("seed %0d", seed);
    random_state = seed * 32'h9E3779B9 ^ 32'h5BD1E995;
    if (random_state == 0)
      random_state = 32'h1;
    find_distances();
    covered = 1'b1;

    // reset sequence
    #1.3 trst_n = 1'b0;
    #0.8 rst_n = 1'b0;
    @(negedge tck);
    checking = 1'b1;
    @(negedge tck);
    #4.321 trst_n = 1'b1;
    #3.77 rst_n = 1'b1;

    directed_part();
    random_part(RANDOM_CYCLES / 2);
    wait (!trst_busy);
    goto(RUN_TEST_IDLE);
    start_level_part();
    random_part(RANDOM_CYCLES / 2);
    wait (!trst_busy);
    goto(RUN_TEST_IDLE);
    repeat (2) step(1'b0, random_bit());
    checking = 1'b0;

    // coverage
    $display("tdo samples by state");
    for (int index = 0; index < 16; index++) begin
      $display("  %s %7d", padded(state_name(tap_state_t'(index))), state_checks[index]);
      if (state_checks[index] == 0)
        covered = 1'b0;
    end
    $display("shifted bits by instruction");
    for (int kind = 0; kind < KINDS; kind++) begin
      $display("  %s %7d", padded(kind_name(kind)), kind_checks[kind]);
      if (kind_checks[kind] == 0)
        covered = 1'b0;
    end
    $display("%0d tck cycles, %0d samples left unchecked", tck_cycles, unchecked);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0)
      $fatal(1, "tdo differs from the model");
    if (!covered)
      $fatal(1, "a state or an instruction had no tdo checks");
    $finish;
  end

endmodule
