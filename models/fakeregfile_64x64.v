module fakeregfile_64x64 (
    input rclk,
    input wclk,
    input ren_in,
    input wen_in,
    input [5:0] raddr_in,
    input [5:0] waddr_in,
    input [63:0] wdata_in,
    input [63:0] wmask_in,
    output reg [63:0] rdata_out
);

    reg [63:0] memory [0:63];
    reg stuck_bit0;

    reg [8*64-1:0] fault_key;
    reg [8*512-1:0] instance_path;
    reg [7:0] key_text [0:63];
    reg [7:0] path_text [0:511];
    reg [7:0] character;
    integer key_length;
    integer path_length;
    integer position;
    integer offset;
    integer matched;

    // Fault hook: +ram_fault=KEY makes bit 0 of every word read back as 1 in each
    // instance whose path contains KEY, both reduced to letters and digits without
    // the letter u. Netlist writers prefix escaped instance names with u_, and
    // dropping every u keeps the key valid in the RTL and in any netlist.
    initial begin
        stuck_bit0 = 1'b0;
        if ($value$plusargs("ram_fault=%s", fault_key)) begin
            $sformat(instance_path, "%m");
            key_length = 0;
            for (position = 63; position >= 0; position = position - 1) begin
                character = fault_key[8*position +: 8];
                if (((character >= "0" && character <= "9") || (character >= "A" && character <= "Z") || (character >= "a" && character <= "z")) && character != "u" && character != "U") begin
                    key_text[key_length] = character;
                    key_length = key_length + 1;
                end
            end
            path_length = 0;
            for (position = 511; position >= 0; position = position - 1) begin
                character = instance_path[8*position +: 8];
                if (((character >= "0" && character <= "9") || (character >= "A" && character <= "Z") || (character >= "a" && character <= "z")) && character != "u" && character != "U") begin
                    path_text[path_length] = character;
                    path_length = path_length + 1;
                end
            end
            if (key_length > 0) begin
                for (offset = 0; offset + key_length <= path_length; offset = offset + 1) begin
                    matched = 1;
                    for (position = 0; position < key_length; position = position + 1) begin
                        if (path_text[offset + position] != key_text[position]) begin
                            matched = 0;
                        end
                    end
                    if (matched == 1) begin
                        stuck_bit0 = 1'b1;
                    end
                end
            end
            if (stuck_bit0) begin
                $display("%m: bit 0 stuck at 1");
            end
        end
    end

    // Each port's clock is gated by its enable (the specification, section Memories), so an edge
    // on an idle port is a design fault.
    always @(posedge wclk) begin
        if (wen_in === 1'b0) begin
            $fatal(1, "%m: write clock edge with wen_in low");
        end
    end

    always @(posedge rclk) begin
        if (ren_in === 1'b0) begin
            $fatal(1, "%m: read clock edge with ren_in low");
        end
    end

    always @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // a read of the word written at the same edge is undefined
    always @(posedge rclk) begin
        if (ren_in) begin
            if (wen_in && (waddr_in == raddr_in)) begin
                rdata_out <= {64{1'bx}};
            end else begin
                rdata_out <= memory[raddr_in] | {63'd0, stuck_bit0};
            end
        end
    end

endmodule
