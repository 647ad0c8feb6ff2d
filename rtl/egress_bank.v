module egress_bank #(
  parameter W         = 4,
  parameter ADDR_BITS = ((W + 3) / 4 == 2) ? 7 : 6
) (
  input         clk,
  input         rst_n,

  input         xout_valid,
  input         xout_sop,
  input  [63:0] xout_data,
  input  [7:0]  xout_tag,

  output        arr_valid,
  output [2:0]  arr_src,
  output [3:0]  arr_seq,
  output        arr_eslot,

  input         ren,
  input  [ADDR_BITS-1:0] raddr,
  output [63:0] rdata,

  input         bist_active,
  input         bist_wen,
  input  [ADDR_BITS-1:0] bist_waddr,
  input  [63:0] bist_wdata,
  input         bist_ren,
  input  [ADDR_BITS-1:0] bist_raddr
);

  localparam ESLOTS = (W + 3) / 4;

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
    if (!rst_n) begin
      next_beat <= 3'd0;
    end else if (xout_valid & xout_sop) begin
      next_beat <= 3'd1;
    end else if (xout_valid) begin
      next_beat <= next_beat + 3'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      cell_src <= 3'd0;
      cell_eslot <= 1'b0;
    end else if (xout_valid & xout_sop) begin
      cell_src <= tag_src;
      cell_eslot <= tag_eslot;
    end
  end

  // input register next to the bank
  reg         wr_valid;
  reg         wr_sop;
  reg  [ADDR_BITS-1:0] wr_addr;
  reg  [63:0] wr_data;
  reg  [3:0]  wr_seq;
  reg         wr_eslot;

  always @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_sop <= 1'b0;
    end else begin
      wr_valid <= xout_valid;
      wr_sop <= xout_valid & xout_sop;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      wr_addr <= {ADDR_BITS{1'b0}};
      wr_seq <= 4'd0;
      wr_eslot <= 1'b0;
    end else begin
      if (xout_valid) begin
        wr_addr <= addr_d;
      end
      if (xout_valid & xout_sop) begin
        wr_seq <= tag_seq;
        wr_eslot <= tag_eslot;
      end
    end
  end

  always @(posedge clk) begin
    if (xout_valid) begin
      wr_data <= xout_data;
    end
  end

  assign arr_valid = wr_valid & wr_sop;
  assign arr_src = wr_addr[ADDR_BITS-1:ADDR_BITS-3];
  assign arr_seq = wr_seq;
  assign arr_eslot = wr_eslot;

  // bist side of the bank
  wire        ram_wen;
  wire [ADDR_BITS-1:0] ram_waddr;
  wire [63:0] ram_wdata;
  wire        ram_ren;
  wire [ADDR_BITS-1:0] ram_raddr;

  assign ram_wen = bist_active ? bist_wen : wr_valid;
  assign ram_waddr = bist_active ? bist_waddr : wr_addr;
  assign ram_wdata = bist_active ? bist_wdata : wr_data;
  assign ram_ren = bist_active ? bist_ren : ren;
  assign ram_raddr = bist_active ? bist_raddr : raddr;

  generate
    if (ESLOTS == 2) begin : gen_ram_128
      fakeregfile_128x64 u_ram (
        .rclk      (clk),
        .wclk      (clk),
        .ren_in    (ram_ren),
        .wen_in    (ram_wen),
        .raddr_in  (ram_raddr),
        .waddr_in  (ram_waddr),
        .wdata_in  (ram_wdata),
        .wmask_in  ({64{1'b1}}),
        .rdata_out (rdata)
      );
    end else begin : gen_ram_64
      fakeregfile_64x64 u_ram (
        .rclk      (clk),
        .wclk      (clk),
        .ren_in    (ram_ren),
        .wen_in    (ram_wen),
        .raddr_in  (ram_raddr),
        .waddr_in  (ram_waddr),
        .wdata_in  (ram_wdata),
        .wmask_in  ({64{1'b1}}),
        .rdata_out (rdata)
      );
    end
  endgenerate

endmodule
