module mbist_sequencer (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             start_async,
  input      [7:0]  port_idle,
  input      [7:0]  credits_rest,
  input      [3:0]  plane_done,
  input      [31:0] plane_fail,
  input             egress_done,
  input      [31:0] egress_fail,
  output reg        mbist_close,
  output reg        bist_run,
  output reg        st_running,
  output reg        st_done,
  output reg        st_fail,
  output reg        st_timeout,
  output reg        st_aborted,
  output reg [31:0] st_fail_plane,
  output reg [31:0] st_fail_egress
);

  localparam [1:0] IDLE  = 2'd0;
  localparam [1:0] DRAIN = 2'd1;
  localparam [1:0] RUN   = 2'd2;

  // The ports' idle and rest flags may come through up to two register stages,
  // so they are trusted only from the fourth cycle of the drain.
  localparam [12:0] DRAIN_SETTLE = 13'd3;
  localparam [12:0] DRAIN_LAST   = 13'd8191;

  wire        start_sync;
  reg         start_last;
  wire        start_rise;
  reg  [1:0]  state;
  reg  [12:0] drain_count;
  wire        drained;
  wire        engines_done;

  sync_cell u_sync_start (
    .clk (clk),
    .d   (start_async),
    .q   (start_sync)
  );

  // No reset on purpose: the copy follows the synchronizer through a core
  // reset, so a start level held across the reset is never seen as a rise.
  always @(posedge clk) begin
    start_last <= start_sync;
  end

  assign start_rise = start_sync && !start_last;
  assign drained = (&port_idle) && (&credits_rest) && (drain_count >= DRAIN_SETTLE);
  assign engines_done = (&plane_done) && egress_done;

  // drain counter, cleared at a start and stepped through the drain
  wire        drain_clk;

  clock_gate u_cg_drain (
    .clk         (clk),
    .enable      (!rst_n || (state == IDLE && start_rise)
                  || (state == DRAIN && start_sync && !drained && drain_count != DRAIN_LAST)),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  always @(posedge drain_clk) begin
    if (!rst_n || state == IDLE) begin
      drain_count <= 13'd0;
    end else begin
      drain_count <= drain_count + 13'd1;
    end
  end

  // failing banks, cleared at a start and taken when the engines are done
  wire        result_clk;

  clock_gate u_cg_result (
    .clk         (clk),
    .enable      (!rst_n || (state == IDLE && start_rise) || (state == RUN && start_sync && engines_done)),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always @(posedge result_clk) begin
    if (!rst_n || state == IDLE) begin
      st_fail_plane <= 32'b0;
      st_fail_egress <= 32'b0;
    end else begin
      st_fail_plane <= plane_fail;
      st_fail_egress <= egress_fail;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      mbist_close <= 1'b0;
      bist_run <= 1'b0;
      st_running <= 1'b0;
      st_done <= 1'b0;
      st_fail <= 1'b0;
      st_timeout <= 1'b0;
      st_aborted <= 1'b0;
    end else begin
      case (state)

        // wait for a start request
        IDLE: begin
          if (start_rise) begin
            state <= DRAIN;
            mbist_close <= 1'b1;
            st_running <= 1'b1;
            st_done <= 1'b0;
            st_fail <= 1'b0;
            st_timeout <= 1'b0;
            st_aborted <= 1'b0;
          end
        end

        // ports closed, wait for planes and egress to empty
        DRAIN: begin
          if (!start_sync) begin
            state <= IDLE;
            mbist_close <= 1'b0;
            st_running <= 1'b0;
            st_aborted <= 1'b1;
          end else if (drained) begin
            state <= RUN;
            bist_run <= 1'b1;
          end else if (drain_count == DRAIN_LAST) begin
            state <= IDLE;
            mbist_close <= 1'b0;
            st_running <= 1'b0;
            st_done <= 1'b1;
            st_timeout <= 1'b1;
          end
        end

        // engines running
        RUN: begin
          if (!start_sync) begin
            state <= IDLE;
            bist_run <= 1'b0;
            mbist_close <= 1'b0;
            st_running <= 1'b0;
            st_aborted <= 1'b1;
          end else if (engines_done) begin
            state <= IDLE;
            bist_run <= 1'b0;
            mbist_close <= 1'b0;
            st_running <= 1'b0;
            st_done <= 1'b1;
            st_fail <= (|plane_fail) || (|egress_fail);
          end
        end

        default: begin
          state <= IDLE;
          bist_run <= 1'b0;
          mbist_close <= 1'b0;
          st_running <= 1'b0;
        end

      endcase
    end
  end

endmodule
