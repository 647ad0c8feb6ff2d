module tap_controller (
  input             tck,
  input             trst_n,
  input             tms,
  input             tdi,
  input             rst_n,
  input             st_running,
  input             st_done,
  input             st_fail,
  input             st_timeout,
  input      [31:0] st_fail_plane,
  input      [31:0] st_fail_egress,
  output reg        tdo,
  output reg        mbist_start
);

  // tap states, ieee 1149.1 encoding
  localparam [3:0] EXIT2_DR   = 4'h0;
  localparam [3:0] EXIT1_DR   = 4'h1;
  localparam [3:0] SHIFT_DR   = 4'h2;
  localparam [3:0] PAUSE_DR   = 4'h3;
  localparam [3:0] SELECT_IR  = 4'h4;
  localparam [3:0] UPDATE_DR  = 4'h5;
  localparam [3:0] CAPTURE_DR = 4'h6;
  localparam [3:0] SELECT_DR  = 4'h7;
  localparam [3:0] EXIT2_IR   = 4'h8;
  localparam [3:0] EXIT1_IR   = 4'h9;
  localparam [3:0] SHIFT_IR   = 4'hA;
  localparam [3:0] PAUSE_IR   = 4'hB;
  localparam [3:0] IDLE       = 4'hC;
  localparam [3:0] UPDATE_IR  = 4'hD;
  localparam [3:0] CAPTURE_IR = 4'hE;
  localparam [3:0] RESET      = 4'hF;

  // instructions
  localparam [3:0] IR_IDCODE       = 4'h2;
  localparam [3:0] IR_MBIST_CTRL   = 4'h8;
  localparam [3:0] IR_MBIST_STATUS = 4'h9;
  localparam [3:0] IR_CAPTURE      = 4'b0101;

  localparam [31:0] IDCODE_VALUE = 32'h1CA4D001;

  reg  [3:0]  state;
  reg  [3:0]  state_next;
  reg  [3:0]  ir;
  reg  [3:0]  ir_shift;
  reg  [68:0] dr_shift;
  reg  [68:0] dr_capture;
  reg  [68:0] dr_shifted;

  wire        core_release;
  wire        core_reset_seen;
  reg         abort_hold;
  wire        abort_quiet;
  wire        running_quiet;
  wire        running_sync;
  wire        done_sync;
  reg         running_last;
  reg         done_last;
  reg         running_fell;
  reg         running_seen;
  wire        done_seen;
  reg         aborted;
  reg         held_fail;
  reg         held_timeout;
  reg  [31:0] held_fail_plane;
  reg  [31:0] held_fail_egress;
  wire [68:0] status;

  wire        select_idcode;
  wire        select_ctrl;
  wire        select_status;

  // state machine
  always @(*) begin
    case (state)
      RESET:      state_next = tms ? RESET : IDLE;
      IDLE:       state_next = tms ? SELECT_DR : IDLE;
      SELECT_DR:  state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:   state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:   state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:   state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:   state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:  state_next = tms ? SELECT_DR : IDLE;
      SELECT_IR:  state_next = tms ? RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:   state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:   state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:   state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:   state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:  state_next = tms ? SELECT_DR : IDLE;
      default:    state_next = RESET;
    endcase
  end

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= 4'b0;
      ir <= IR_IDCODE;
    end else begin
      if (state == CAPTURE_IR) begin
        ir_shift <= IR_CAPTURE;
      end
      if (state == SHIFT_IR) begin
        ir_shift <= {tdi, ir_shift[3:1]};
      end
      if (state == RESET) begin
        ir <= IR_IDCODE;
      end else if (state == UPDATE_IR) begin
        ir <= ir_shift;
      end
    end
  end

  // every code not decoded here, EXTEST and SAMPLE/PRELOAD included, selects bypass
  assign select_idcode = (ir == IR_IDCODE);
  assign select_ctrl = (ir == IR_MBIST_CTRL);
  assign select_status = (ir == IR_MBIST_STATUS);

  // core reset as tck sees it, never bypassed, since the TAP is not scanned
  reset_sync u_core_reset (
    .clk        (tck),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (core_release)
  );

  assign core_reset_seen = !core_release;

  // status from the clk domain
  sync_cell u_sync_running (
    .clk (tck),
    .d   (st_running),
    .q   (running_sync)
  );

  sync_cell u_sync_done (
    .clk (tck),
    .d   (st_done),
    .q   (done_sync)
  );

  // The clk side holds the results while st_done is high, so they are sampled
  // once, on the synchronized rise of done. Sampling them for as long as the
  // synchronized done stays high would catch them changing after a new start.
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      done_last <= 1'b0;
      held_fail <= 1'b0;
      held_timeout <= 1'b0;
      held_fail_plane <= 32'b0;
      held_fail_egress <= 32'b0;
    end else begin
      done_last <= done_sync;
      if (done_sync && !done_last) begin
        held_fail <= st_fail;
        held_timeout <= st_timeout;
        held_fail_plane <= st_fail_plane;
        held_fail_egress <= st_fail_egress;
      end
    end
  end

  // sticky abort
  // The fall of running is judged one tck later, because done rises in the
  // same clk cycle and its synchronizer may resolve one tck edge after.
  // Running is reported with the same delay, so it reads 0 only once done or
  // aborted is valid.
  // A TAP reset during a core reset holds the bit at 0 until the synchronizer has
  // passed on the cleared running. Until that reset, running and its synchronizer
  // hold power-up values, and a stale 1 would be seen to fall.
  assign running_quiet = !running_sync && !running_last && !running_fell;
  assign abort_quiet = abort_hold || (state == RESET && core_reset_seen);

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      running_last <= 1'b0;
      running_fell <= 1'b0;
      running_seen <= 1'b0;
      abort_hold <= 1'b0;
      aborted <= 1'b0;
    end else begin
      running_last <= running_sync;
      running_fell <= running_last && !running_sync;
      running_seen <= running_last;
      abort_hold <= abort_quiet && (core_reset_seen || !running_quiet);
      if (abort_quiet) begin
        aborted <= 1'b0;
      end else if (running_fell && !done_sync) begin
        aborted <= 1'b1;
      end else if (state_next == RESET && state != RESET) begin
        aborted <= 1'b0;
      end else if (state == UPDATE_DR && select_ctrl && dr_shift[0] && !mbist_start) begin
        aborted <= 1'b0;
      end
    end
  end

  assign done_seen = done_last && !running_seen;

  assign status = {
    held_fail_egress & {32{done_seen}},
    held_fail_plane & {32{done_seen}},
    aborted,
    held_timeout & done_seen,
    held_fail & done_seen,
    done_seen,
    running_seen
  };

  // data registers
  always @(*) begin
    if (select_idcode) begin
      dr_capture = {37'b0, IDCODE_VALUE};
      dr_shifted = {37'b0, tdi, dr_shift[31:1]};
    end else if (select_status) begin
      dr_capture = status;
      dr_shifted = {tdi, dr_shift[68:1]};
    end else if (select_ctrl) begin
      dr_capture = {68'b0, mbist_start};
      dr_shifted = {68'b0, tdi};
    end else begin
      dr_capture = 69'b0;
      dr_shifted = {68'b0, tdi};
    end
  end

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= 69'b0;
    end else if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end
  end

  // mbist start level
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_start <= 1'b0;
    end else if (state == RESET) begin
      mbist_start <= 1'b0;
    end else if (state == UPDATE_DR && select_ctrl) begin
      mbist_start <= dr_shift[0];
    end
  end

  // tdo on the falling edge
  always @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
