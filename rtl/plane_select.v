module plane_select #(
  parameter W = 4
) (
  input         clk,
  input         rst_n,
  input         scan_en,
  input  [7:0]  dest_hot,
  input  [3:0]  plane_enable,
  input         take,
  input  [31:0] xp_return,
  input  [63:0] eg_return,
  output        eligible,
  output [3:0]  plane,
  output        eslot,
  output [3:0]  seq,
  output        credits_rest
);

  localparam ESLOTS = (W + 3) / 4;

  // credits returned by the planes and egress ports
  reg [31:0] xp_return_q;
  // the odd slot bits stay unused with one egress slot
  // verilator lint_off UNUSEDSIGNAL
  reg [63:0] eg_return_q;
  // verilator lint_on UNUSEDSIGNAL

  // a return register is clocked only around a return
  wire        xp_return_clk;
  wire        eg_return_clk;
  wire [63:0] eg_slot_used;

  genvar b;
  generate
    for (b = 0; b < 64; b = b + 1) begin : gen_slot_used
      assign eg_slot_used[b] = (ESLOTS == 2) || (b % 2 == 0);
    end
  endgenerate

  clock_gate u_cg_xp_return (
    .clk         (clk),
    .enable      (!rst_n | (|xp_return) | (|xp_return_q)),
    .test_enable (scan_en),
    .gated_clk   (xp_return_clk)
  );

  clock_gate u_cg_eg_return (
    .clk         (clk),
    .enable      (!rst_n | (|(eg_return & eg_slot_used)) | (|(eg_return_q & eg_slot_used))),
    .test_enable (scan_en),
    .gated_clk   (eg_return_clk)
  );

  always @(posedge xp_return_clk) begin
    if (!rst_n) begin
      xp_return_q <= 32'd0;
    end else begin
      xp_return_q <= xp_return;
    end
  end

  always @(posedge eg_return_clk) begin
    if (!rst_n) begin
      eg_return_q <= 64'd0;
    end else begin
      eg_return_q <= eg_return;
    end
  end

  // occupancy of crosspoint (p, j) at [(8p+j)*2 +: 2], 0 to 2
  wire [63:0] occupancy;
  // egress slot reservation (j, p, s) at bit (4j+p)*2+s
  wire [63:0] reserved;
  // each destination has a clock of its own
  // verilator lint_off MULTIDRIVEN
  reg  [31:0] seq_number;
  reg  [15:0] last_plane;
  // verilator lint_on MULTIDRIVEN

  wire [7:0]  limit_ok;
  wire [3:0]  low;
  wire [3:0]  allowed;
  wire [3:0]  candidates;
  wire [3:0]  free_first;
  wire [1:0]  last_for_dest;
  wire [3:0]  pick;
  wire [1:0]  pick_index;

  genvar p;
  genvar j;

  // eligibility for the head cell's destination
  generate
    for (p = 0; p < 4; p = p + 1) begin : gen_elig
      wire [1:0] occ;
      wire       slot0_free;
      wire       slot1_free;
      wire [7:0] occ_high;
      wire [7:0] occ_low;
      wire [7:0] slot0_taken;
      wire [7:0] slot1_taken;
      for (j = 0; j < 8; j = j + 1) begin : gen_dest
        assign occ_high[j] = occupancy[(p * 8 + j) * 2 + 1];
        assign occ_low[j] = occupancy[(p * 8 + j) * 2];
        assign slot0_taken[j] = reserved[(j * 4 + p) * 2];
        assign slot1_taken[j] = (ESLOTS == 2) ? reserved[(j * 4 + p) * 2 + 1] : 1'b1;
      end
      assign occ = {|(occ_high & dest_hot), |(occ_low & dest_hot)};
      assign slot0_free = !(|(slot0_taken & dest_hot));
      assign slot1_free = !(|(slot1_taken & dest_hot));
      assign free_first[p] = slot0_free;
      assign allowed[p] = plane_enable[p] & !occ[1] & (slot0_free | slot1_free) & (|(limit_ok & dest_hot));
      assign low[p] = allowed[p] & !occ[0];
    end
  endgenerate

  assign candidates = (|low) ? low : allowed;
  assign last_for_dest = select8x2(last_plane, dest_hot);
  assign pick = rotate_pick(candidates, last_for_dest);
  assign pick_index = {pick[3] | pick[2], pick[3] | pick[1]};

  assign eligible = |allowed;
  assign plane = pick;
  assign eslot = (ESLOTS == 2) ? !(|(pick & free_first)) : 1'b0;
  assign seq = select8x4(seq_number, dest_hot);

  function [1:0] select8x2;
    input [15:0] values;
    input [7:0]  onehot;
    integer n;
    begin
      select8x2 = 2'd0;
      for (n = 0; n < 8; n = n + 1) begin
        select8x2 = select8x2 | (values[n * 2 +: 2] & {2{onehot[n]}});
      end
    end
  endfunction

  function [3:0] select8x4;
    input [31:0] values;
    input [7:0]  onehot;
    integer n;
    begin
      select8x4 = 4'd0;
      for (n = 0; n < 8; n = n + 1) begin
        select8x4 = select8x4 | (values[n * 4 +: 4] & {4{onehot[n]}});
      end
    end
  endfunction

  // first candidate after the plane chosen last
  function [3:0] rotate_pick;
    input [3:0] request;
    input [1:0] last;
    reg   [1:0] index;
    reg         found;
    integer     k;
    begin
      rotate_pick = 4'd0;
      found = 1'b0;
      for (k = 1; k <= 4; k = k + 1) begin
        index = last + k[1:0];
        if (!found && request[index]) begin
          rotate_pick[index] = 1'b1;
          found = 1'b1;
        end
      end
    end
  endfunction

  // a plane's occupancy and slots change only at a commit or a return for that plane
  wire [3:0] credit_clk;

  generate
    for (p = 0; p < 4; p = p + 1) begin : gen_credit_gate
      wire [8*ESLOTS-1:0] slot_back;
      for (j = 0; j < 8 * ESLOTS; j = j + 1) begin : gen_back
        assign slot_back[j] = eg_return_q[((j / ESLOTS) * 4 + p) * 2 + (j % ESLOTS)];
      end

      clock_gate u_cg_credit (
        .clk         (clk),
        .enable      (!rst_n | take | (|xp_return_q[p * 8 +: 8]) | (|slot_back)),
        .test_enable (scan_en),
        .gated_clk   (credit_clk[p])
      );
    end
  endgenerate

  // crosspoint occupancy
  generate
    for (p = 0; p < 4; p = p + 1) begin : gen_occ_plane
      for (j = 0; j < 8; j = j + 1) begin : gen_occ_dest
        reg  [1:0] count;
        wire       up;
        wire       down;
        assign up = take & pick[p] & dest_hot[j];
        assign down = xp_return_q[p * 8 + j];
        always @(posedge credit_clk[p]) begin
          if (!rst_n) begin
            count <= 2'd0;
          end else if (up & !down) begin
            count <= count + 2'd1;
          end else if (down & !up) begin
            count <= count - 2'd1;
          end
        end
        assign occupancy[(p * 8 + j) * 2 +: 2] = count;
      end
    end
  endgenerate

  // egress slot reservations
  generate
    for (j = 0; j < 8; j = j + 1) begin : gen_res_dest
      for (p = 0; p < 4; p = p + 1) begin : gen_res_plane
        reg  slot0;
        wire take_here;
        assign take_here = take & pick[p] & dest_hot[j];
        always @(posedge credit_clk[p]) begin
          if (!rst_n) begin
            slot0 <= 1'b0;
          end else if (take_here & !eslot) begin
            slot0 <= 1'b1;
          end else if (eg_return_q[(j * 4 + p) * 2]) begin
            slot0 <= 1'b0;
          end
        end
        assign reserved[(j * 4 + p) * 2] = slot0;
        if (ESLOTS == 2) begin : gen_two
          reg slot1;
          always @(posedge credit_clk[p]) begin
            if (!rst_n) begin
              slot1 <= 1'b0;
            end else if (take_here & eslot) begin
              slot1 <= 1'b1;
            end else if (eg_return_q[(j * 4 + p) * 2 + 1]) begin
              slot1 <= 1'b0;
            end
          end
          assign reserved[(j * 4 + p) * 2 + 1] = slot1;
        end else begin : gen_one
          assign reserved[(j * 4 + p) * 2 + 1] = 1'b0;
        end
      end
    end
  endgenerate

  // sequence numbers, rotating pointers and flow limits
  generate
    for (j = 0; j < 8; j = j + 1) begin : gen_flow
      wire take_dest;
      wire flow_clk;
      assign take_dest = take & dest_hot[j];

      clock_gate u_cg_flow (
        .clk         (clk),
        .enable      (!rst_n | take_dest),
        .test_enable (scan_en),
        .gated_clk   (flow_clk)
      );

      always @(posedge flow_clk) begin
        if (!rst_n) begin
          seq_number[j * 4 +: 4] <= 4'd0;
          last_plane[j * 2 +: 2] <= 2'd3;
        end else begin
          seq_number[j * 4 +: 4] <= seq_number[j * 4 +: 4] + 4'd1;
          last_plane[j * 2 +: 2] <= pick_index;
        end
      end

      // the slots alone limit a flow to W cells when there are exactly W of them
      if (ESLOTS * 4 == W) begin : gen_no_limit
        assign limit_ok[j] = 1'b1;
      end else begin : gen_limit
        reg  [3:0] in_flight;
        wire       back;
        assign back = |eg_return_q[j * 8 +: 8];
        always @(posedge clk) begin
          if (!rst_n) begin
            in_flight <= 4'd0;
          end else if (take_dest & !back) begin
            in_flight <= in_flight + 4'd1;
          end else if (back & !take_dest) begin
            in_flight <= in_flight - 4'd1;
          end
        end
        assign limit_ok[j] = (in_flight < W[3:0]);
      end
    end
  endgenerate

  // registered, a commit is still covered by its dispatch in that cycle
  reg rest_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      rest_q <= 1'b1;
    end else begin
      rest_q <= !(|occupancy) & !(|reserved);
    end
  end

  assign credits_rest = rest_q;

endmodule
