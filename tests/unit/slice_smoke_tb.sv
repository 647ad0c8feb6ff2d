`timescale 1ps/1ps

module slice_smoke_tb #(
  parameter RESEQ_WINDOW = 4
);

  localparam integer PERIOD = 942;
  localparam integer CELLS  = 6;

  reg clk = 1'b0;
  reg tck = 1'b0;
  reg rst_n = 1'b0;
  reg trst_n = 1'b0;

  always #(PERIOD / 2) clk = !clk;
  always #10000 tck = !tck;

  reg  [7:0]   in_valid;
  reg  [7:0]   in_sop;
  reg  [63:0]  in_data [0:7];
  wire [7:0]   in_ready;
  wire [7:0]   out_valid;
  wire [7:0]   out_sop;
  wire [63:0]  out_data [0:7];
  reg  [7:0]   out_ready;
  wire         tdo;
  wire [55:0]  scan_out;

  xbar_slice #(
    .RESEQ_WINDOW (RESEQ_WINDOW)
  ) dut (
    .clk (clk), .rst_n (rst_n),
    .in0_valid (in_valid[0]), .in0_sop (in_sop[0]), .in0_data (in_data[0]), .in0_ready (in_ready[0]),
    .in1_valid (in_valid[1]), .in1_sop (in_sop[1]), .in1_data (in_data[1]), .in1_ready (in_ready[1]),
    .in2_valid (in_valid[2]), .in2_sop (in_sop[2]), .in2_data (in_data[2]), .in2_ready (in_ready[2]),
    .in3_valid (in_valid[3]), .in3_sop (in_sop[3]), .in3_data (in_data[3]), .in3_ready (in_ready[3]),
    .in4_valid (in_valid[4]), .in4_sop (in_sop[4]), .in4_data (in_data[4]), .in4_ready (in_ready[4]),
    .in5_valid (in_valid[5]), .in5_sop (in_sop[5]), .in5_data (in_data[5]), .in5_ready (in_ready[5]),
    .in6_valid (in_valid[6]), .in6_sop (in_sop[6]), .in6_data (in_data[6]), .in6_ready (in_ready[6]),
    .in7_valid (in_valid[7]), .in7_sop (in_sop[7]), .in7_data (in_data[7]), .in7_ready (in_ready[7]),
    .out0_valid (out_valid[0]), .out0_sop (out_sop[0]), .out0_data (out_data[0]), .out0_ready (out_ready[0]),
    .out1_valid (out_valid[1]), .out1_sop (out_sop[1]), .out1_data (out_data[1]), .out1_ready (out_ready[1]),
    .out2_valid (out_valid[2]), .out2_sop (out_sop[2]), .out2_data (out_data[2]), .out2_ready (out_ready[2]),
    .out3_valid (out_valid[3]), .out3_sop (out_sop[3]), .out3_data (out_data[3]), .out3_ready (out_ready[3]),
    .out4_valid (out_valid[4]), .out4_sop (out_sop[4]), .out4_data (out_data[4]), .out4_ready (out_ready[4]),
    .out5_valid (out_valid[5]), .out5_sop (out_sop[5]), .out5_data (out_data[5]), .out5_ready (out_ready[5]),
    .out6_valid (out_valid[6]), .out6_sop (out_sop[6]), .out6_data (out_data[6]), .out6_ready (out_ready[6]),
    .out7_valid (out_valid[7]), .out7_sop (out_sop[7]), .out7_data (out_data[7]), .out7_ready (out_ready[7]),
    .tck (tck), .tms (1'b1), .tdi (1'b0), .trst_n (trst_n), .tdo (tdo),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (56'd0), .scan_out (scan_out)
  );

  integer cycle = 0;
  integer failures = 0;
  integer checks = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // beat k of data cell n of flow (src, dst)
  function automatic [63:0] data_beat(input integer src, input integer dst, input integer n, input integer k);
    data_beat = {(k == 0) ? 4'h0 : 4'hC, src[3:0], n[15:0], k[3:0], 8'd0, 16'hA5C3 ^ n[15:0] ^ {k[7:0], 8'd0}, 8'h5A ^ src[7:0], 1'b0, dst[2:0]};
    if (k != 0) data_beat[2:0] = k[2:0] ^ n[2:0];
  endfunction

  // source queues: {sop, data}
  reg [64:0] tx_queue [0:7][$];
  reg        lane_rate [0:7];
  integer    lane_credit [0:7];
  // expected data cells per flow and responses per port
  integer    expect_cell [0:7][0:7][$];
  reg [63:0] expect_resp [0:7][$];

  task automatic queue_data(input integer src, input integer dst, input integer n);
    for (int k = 0; k < 8; k++) begin
      tx_queue[src].push_back({(k == 0) ? 1'b1 : 1'b0, data_beat(src, dst, n, k)});
    end
    expect_cell[src][dst].push_back(n);
  endtask

  task automatic queue_beat(input integer port, input bit sop, input [63:0] data);
    tx_queue[port].push_back({sop, data});
  endtask

  // configuration request from port, response expected with the given value
  task automatic queue_config(input integer port, input bit write, input [7:0] index, input [31:0] data,
                              input [31:0] value, input bit unmapped);
    reg [63:0] beat0;
    reg [63:0] beat1;
    beat0 = {4'h1, 28'h0C0FFEE, port[7:0], 21'd0, 3'd5};
    beat1 = {write, 23'd0, index, data};
    for (int k = 0; k < 8; k++) begin
      tx_queue[port].push_back({(k == 0) ? 1'b1 : 1'b0, (k == 0) ? beat0 : ((k == 1) ? beat1 : 64'hFFFF_0000_FFFF_0000)});
    end
    expect_resp[port].push_back({4'h2, beat0[59:0]});
    expect_resp[port].push_back({beat1[63], beat1[62] | unmapped, beat1[61:32], value});
  endtask

  // sources
  always @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (lane_credit[i] < 64) lane_credit[i] = lane_credit[i] + 50;
      if (!in_valid[i] || in_ready[i]) begin
        if (tx_queue[i].size() > 0 && (!lane_rate[i] || lane_credit[i] >= 64)) begin
          in_valid[i] <= 1'b1;
          in_sop[i] <= tx_queue[i][0][64];
          in_data[i] <= tx_queue[i][0][63:0];
          void'(tx_queue[i].pop_front());
          if (lane_rate[i]) lane_credit[i] = lane_credit[i] - 64;
        end else begin
          in_valid[i] <= 1'b0;
          in_sop[i] <= 1'b0;
        end
      end
    end
  end

  // sinks
  integer    rx_beat [0:7];
  integer    rx_src [0:7];
  integer    rx_n [0:7];
  reg        rx_resp [0:7];
  integer    first_in_cycle = -1;
  reg        measure = 1'b0;
  integer    sop_first [0:7];
  integer    sop_last [0:7];
  integer    sop_count [0:7];
  integer    last_out_cycle = -1;
  integer    cells_seen = 0;

  always @(posedge clk) begin
    if (in_valid[0] && in_ready[0] && in_sop[0] && first_in_cycle < 0) first_in_cycle = cycle;
    for (int i = 0; i < 8; i++) begin
      if (measure && in_valid[i] && in_ready[i] && in_sop[i]) begin
        if (sop_count[i] == 0) sop_first[i] = cycle;
        sop_last[i] = cycle;
        sop_count[i]++;
      end
    end
    for (int j = 0; j < 8; j++) begin
      if (rst_n && out_valid[j] && out_ready[j]) begin
        if (out_sop[j]) begin
          if (rx_beat[j] >= 0) begin
            $display("FAIL out%0d: sop inside a cell at beat %0d", j, rx_beat[j]);
            failures++;
          end
          rx_beat[j] = 0;
          rx_resp[j] = (out_data[j][63:60] == 4'h2);
          rx_src[j] = out_data[j][59:56];
          rx_n[j] = out_data[j][55:40];
          if (!rx_resp[j]) begin
            checks++;
            if (out_data[j][2:0] != j[2:0] || expect_cell[rx_src[j]][j].size() == 0) begin
              $display("FAIL out%0d: unexpected cell %h", j, out_data[j]);
              failures++;
            end else if (expect_cell[rx_src[j]][j][0] != rx_n[j]) begin
              $display("FAIL out%0d: flow %0d sent cell %0d, expected %0d", j, rx_src[j], rx_n[j], expect_cell[rx_src[j]][j][0]);
              failures++;
              void'(expect_cell[rx_src[j]][j].pop_front());
            end else begin
              void'(expect_cell[rx_src[j]][j].pop_front());
            end
          end
        end else if (rx_beat[j] < 0 || rx_beat[j] >= 7) begin
          $display("FAIL out%0d: beat without sop", j);
          failures++;
        end else begin
          rx_beat[j] = rx_beat[j] + 1;
        end
        if (rx_resp[j]) begin
          if (rx_beat[j] < 2) begin
            checks++;
            if (expect_resp[j].size() == 0 || expect_resp[j][0] != out_data[j]) begin
              $display("FAIL out%0d: response beat %0d %h", j, rx_beat[j], out_data[j]);
              failures++;
            end
            if (expect_resp[j].size() > 0) void'(expect_resp[j].pop_front());
          end else if (out_data[j] != 64'd0) begin
            $display("FAIL out%0d: response beat %0d not zero", j, rx_beat[j]);
            failures++;
          end
        end else if (out_data[j] != data_beat(rx_src[j], j, rx_n[j], rx_beat[j])) begin
          $display("FAIL out%0d: flow %0d cell %0d beat %0d data %h", j, rx_src[j], rx_n[j], rx_beat[j], out_data[j]);
          failures++;
        end
        if (rx_beat[j] == 7) begin
          if (!rx_resp[j]) cells_seen++;
          last_out_cycle = cycle;
          rx_beat[j] = -1;
        end
      end
    end
  end

  function automatic integer pending();
    integer total;
    total = 0;
    for (int i = 0; i < 8; i++) begin
      total += tx_queue[i].size() + expect_resp[i].size();
      for (int j = 0; j < 8; j++) total += expect_cell[i][j].size();
    end
    return total;
  endfunction

  task automatic drain(input integer limit);
    integer start;
    start = cycle;
    while (pending() != 0 && cycle - start < limit) @(posedge clk);
    if (pending() != 0) begin
      $display("FAIL drain: %0d items still pending", pending());
      failures++;
    end
    repeat (20) @(posedge clk);
  endtask

  integer latency_beat;
  integer latency_lane;
  integer sent_from0;
  real    rate;
  real    worst_rate;
  reg     stall_random;

  always @(posedge clk) begin
    if (stall_random) begin
      out_ready[2] <= ($urandom % 3) != 0;
      out_ready[6] <= ($urandom % 2) != 0;
    end
  end

  initial begin
    in_valid = 8'd0;
    in_sop = 8'd0;
    out_ready = 8'hFF;
    stall_random = 1'b0;
    for (int i = 0; i < 8; i++) begin
      in_data[i] = 64'd0;
      lane_rate[i] = 1'b0;
      lane_credit[i] = 64;
      rx_beat[i] = -1;
      rx_resp[i] = 1'b0;
      rx_src[i] = 0;
      rx_n[i] = 0;
    end
    repeat (5) @(posedge clk);
    trst_n = 1'b1;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);
    if (in_ready != 8'hFF) begin
      $display("FAIL in_ready %b after reset", in_ready);
      failures++;
    end

    // latency, idle slice, one beat a cycle
    queue_data(0, 3, 0);
    drain(500);
    latency_beat = last_out_cycle - first_in_cycle;

    // latency at the lane rate
    lane_rate[0] = 1'b1;
    lane_credit[0] = 64;
    first_in_cycle = -1;
    queue_data(0, 3, 1);
    drain(500);
    latency_lane = last_out_cycle - first_in_cycle;
    lane_rate[0] = 1'b0;

    // several port pairs at once, with collisions and configuration
    stall_random = 1'b1;
    queue_config(2, 1'b1, 8'h01, 32'hDEADBEEF, 32'hDEADBEEF, 1'b0);
    queue_config(1, 1'b0, 8'h00, 32'd0, 32'h43425801, 1'b0);
    queue_config(6, 1'b1, 8'h0C, 32'h1234, 32'd0, 1'b1);
    for (int n = 0; n < CELLS; n++) begin
      for (int i = 0; i < 8; i++) begin
        queue_data(i, (i + 1) % 8, 10 + n);
        queue_data(i, (i < 4) ? 5 : (i + 3) % 8, 100 + n);
      end
    end
    for (int i = 0; i < 8; i += 2) lane_rate[i] = 1'b1;
    drain(4000);
    stall_random = 1'b0;
    out_ready = 8'hFF;
    for (int i = 0; i < 8; i++) lane_rate[i] = 1'b0;

    // read back the scratch register and port 0's cell counter
    sent_from0 = 2 + 2 * CELLS;
    queue_config(5, 1'b0, 8'h01, 32'd0, 32'hDEADBEEF, 1'b0);
    queue_config(0, 1'b0, 8'h28, 32'd0, sent_from0, 1'b0);
    queue_config(0, 1'b1, 8'h28, 32'd0, 32'd0, 1'b0);
    drain(500);
    queue_config(0, 1'b0, 8'h28, 32'd0, 32'd0, 1'b0);
    queue_config(3, 1'b0, 8'h05, 32'd0, 32'd0, 1'b0);
    drain(500);

    // framing errors, a disabled egress port and a head-of-line discard
    for (int k = 0; k < 3; k++) queue_beat(4, k == 0, data_beat(4, 1, 999, k));
    queue_data(4, 1, 200);
    queue_beat(4, 1'b0, 64'h1);
    queue_beat(4, 1'b0, 64'h2);
    queue_config(7, 1'b1, 8'h02, 32'h0000_FF7F, 32'h7F, 1'b0);
    queue_config(7, 1'b1, 8'h04, 32'd20, 32'd20, 1'b0);
    drain(500);
    queue_data(4, 7, 998);
    void'(expect_cell[4][7].pop_back());
    queue_config(7, 1'b1, 8'h03, 32'd0, 32'd0, 1'b0);
    drain(500);
    queue_data(4, 1, 997);
    void'(expect_cell[4][1].pop_back());
    repeat (60) @(posedge clk);
    queue_config(7, 1'b1, 8'h03, 32'hF, 32'hF, 1'b0);
    queue_config(7, 1'b1, 8'h02, 32'hFF, 32'hFF, 1'b0);
    queue_config(4, 1'b0, 8'h1C, 32'd0, 32'd1, 1'b0);
    queue_config(4, 1'b0, 8'h24, 32'd0, 32'd2, 1'b0);
    queue_config(4, 1'b0, 8'h14, 32'd0, 32'd2, 1'b0);
    drain(500);
    queue_data(4, 1, 201);
    queue_data(4, 7, 202);
    drain(500);

    // back to back on every port, a permutation of destinations in each round
    for (int i = 0; i < 8; i++) sop_count[i] = 0;
    measure = 1'b1;
    for (int n = 0; n < 24; n++) begin
      for (int i = 0; i < 8; i++) queue_data(i, (i + n) % 8, 300 + n);
    end
    drain(2000);
    measure = 1'b0;
    worst_rate = 0.0;
    for (int i = 0; i < 8; i++) begin
      rate = real'(sop_last[i] - sop_first[i]) / real'(sop_count[i] - 1);
      if (rate > worst_rate) worst_rate = rate;
    end

    $display("cycles_per_cell back to back, worst port: %0.2f", worst_rate);
    $display("latency_cycles one beat a cycle: %0d", latency_beat);
    $display("latency_cycles lane rate: %0d", latency_lane);
    $display("data cells received: %0d", cells_seen);
    $display("%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

  initial begin
    #(PERIOD * 20000);
    $display("FAIL timeout");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
