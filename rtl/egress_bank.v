module egress_bank #(
  parameter W         = 4,
  parameter ADDR_BITS = ((W + 3) / 4 == 2) ? 7 : 6
) (
  input         clk,
  input         rst_n,
  input         scan_en,

  input         xout_valid,
  input         xout_sop,
  input  [63:0] xout_data,
  input  [7:0]  xout_tag,

  output [7:0]  arr_hot,
  output [3:0]  arr_seq,
  output        arr_eslot,

  input         ren,
  input  [ADDR_BITS-1:0] raddr,
  input         rsel,
  output [63:0] rdata,

  input         bist_active,
  input         bist_wen,
  input  [ADDR_BITS-1:0] bist_waddr,
  input  [63:0] bist_wdata,
  input         bist_ren,
  input  [ADDR_BITS-1:0] bist_raddr,
  output        bist_ones,
  output        bist_any
);

  localparam ESLOTS = (W + 3) / 4;

  // the synchronized reset is registered once more next to this unit's flops
  reg         local_rst_n;

  always @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // cell in progress
  reg  [2:0]  cell_src;
  // verilator lint_off UNUSEDSIGNAL
  reg         cell_eslot;
  // verilator lint_on UNUSEDSIGNAL
  reg  [2:0]  next_beat;

  wire [2:0]  tag_src;
  wire [3:0]  tag_seq;
  wire        tag_eslot;
  wire [ADDR_BITS-1:0] addr_d;

  assign tag_src = xout_tag[7:5];
  assign tag_seq = xout_tag[4:1];
  assign tag_eslot = xout_tag[0];

  generate
    if (ESLOTS == 2) begin : gen_addr_two
      assign addr_d = xout_sop ? {tag_src, tag_eslot, 3'd0} : {cell_src, cell_eslot, next_beat};
    end else begin : gen_addr_one
      assign addr_d = xout_sop ? {tag_src, 3'd0} : {cell_src, next_beat};
    end
  endgenerate

  always @(posedge clk) begin
    if (!local_rst_n) begin
      next_beat <= 3'd0;
    end else if (xout_valid & xout_sop) begin
      next_beat <= 3'd1;
    end else if (xout_valid) begin
      next_beat <= next_beat + 3'd1;
    end
  end

  // tag fields of beat 0
  wire        header_clk;

  clock_gate u_cg_header (
    .clk         (clk),
    .enable      (!local_rst_n | (xout_valid & xout_sop)),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always @(posedge header_clk) begin
    if (!local_rst_n) begin
      cell_src <= 3'd0;
      cell_eslot <= 1'b0;
    end else begin
      cell_src <= tag_src;
      cell_eslot <= tag_eslot;
    end
  end

  // test flag, copied next to the bank
  reg         test_q;

  always @(posedge clk) begin
    if (!local_rst_n) begin
      test_q <= 1'b0;
    end else begin
      test_q <= bist_active;
    end
  end

  // input register next to the bank, which also takes the test writes
  reg         wr_valid;
  reg  [7:0]  wr_hot;
  reg  [ADDR_BITS-1:0] wr_addr;
  reg  [63:0] wr_data;
  reg  [3:0]  wr_seq;
  reg         wr_eslot;

  always @(posedge clk) begin
    if (!local_rst_n) begin
      wr_valid <= 1'b0;
      wr_hot <= 8'd0;
    end else if (test_q) begin
      wr_valid <= bist_wen;
      wr_hot <= 8'd0;
    end else begin
      wr_valid <= xout_valid;
      wr_hot <= (xout_valid & xout_sop) ? (8'd1 << tag_src) : 8'd0;
    end
  end

  // sequence number and slot of beat 0 for the egress port
  always @(posedge header_clk) begin
    if (!local_rst_n) begin
      wr_seq <= 4'd0;
      wr_eslot <= 1'b0;
    end else begin
      wr_seq <= tag_seq;
      wr_eslot <= tag_eslot;
    end
  end

  // address and data, taken with each test cycle and each beat
  // The data has no reset. It is also clocked during the reset, so that it
  // shares the address's gate.
  wire        input_clk;

  clock_gate u_cg_input (
    .clk         (clk),
    .enable      (!local_rst_n | test_q | xout_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always @(posedge input_clk) begin
    if (!local_rst_n) begin
      wr_addr <= {ADDR_BITS{1'b0}};
    end else if (test_q) begin
      wr_addr <= bist_waddr;
    end else begin
      wr_addr <= addr_d;
    end
  end

  always @(posedge input_clk) begin
    if (test_q) begin
      wr_data <= bist_wdata;
    end else begin
      wr_data <= xout_data;
    end
  end

  // arrival of beat 0, its source one-hot
  assign arr_hot = wr_hot;
  assign arr_seq = wr_seq;
  assign arr_eslot = wr_eslot;

  // test side of the read port
  wire        ram_ren;
  wire [ADDR_BITS-1:0] ram_raddr;

  assign ram_ren = test_q ? bist_ren : ren;
  assign ram_raddr = test_q ? bist_raddr : raddr;

  // read data, driven only while this bank holds the egress port's data stage
  wire [63:0] ram_rdata;

  assign rdata = ram_rdata & {64{rsel}};

  // test read data reduced next to the bank, all ones and any one
  reg         bist_ones_q;
  reg         bist_any_q;

  always @(posedge clk) begin
    if (test_q) begin
      bist_ones_q <= &ram_rdata;
      bist_any_q <= |ram_rdata;
    end
  end

  assign bist_ones = bist_ones_q;
  assign bist_any = bist_any_q;

  // Each port of the bank is clocked only in the cycles that use it. The memory's clock pins draw
  // the same energy at every edge, whether it reads or writes or not: at the workload's peak an
  // ungated bank drew 5.7 mW of the 7 mW counted for it, and the 32 banks set the slice's IR drop
  // over its 2% share. The enables stay on the memory's pins as well. The test pins stay low: the
  // memories are not in the scan chains, and MBIST runs through the same enables.
  wire        rclk_gated;
  wire        wclk_gated;

  clock_gate u_cg_read (
    .clk         (clk),
    .enable      (ram_ren),
    .test_enable (1'b0),
    .gated_clk   (rclk_gated)
  );

  clock_gate u_cg_write (
    .clk         (clk),
    .enable      (wr_valid),
    .test_enable (1'b0),
    .gated_clk   (wclk_gated)
  );

  generate
    if (ESLOTS == 2) begin : gen_ram_128
      fakeregfile_128x64 u_ram (
        .rclk      (rclk_gated),
        .wclk      (wclk_gated),
        .ren_in    (ram_ren),
        .wen_in    (wr_valid),
        .raddr_in  (ram_raddr),
        .waddr_in  (wr_addr),
        .wdata_in  (wr_data),
        .wmask_in  ({64{1'b1}}),
        .rdata_out (ram_rdata)
      );
    end else begin : gen_ram_64
      fakeregfile_64x64 u_ram (
        .rclk      (rclk_gated),
        .wclk      (wclk_gated),
        .ren_in    (ram_ren),
        .wen_in    (wr_valid),
        .raddr_in  (ram_raddr),
        .waddr_in  (wr_addr),
        .wdata_in  (wr_data),
        .wmask_in  ({64{1'b1}}),
        .rdata_out (ram_rdata)
      );
    end
  endgenerate

endmodule
