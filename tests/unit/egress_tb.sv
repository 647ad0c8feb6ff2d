module egress_tb;

    logic clk;
    logic rst_n;
    logic out_ready;
    logic [3:0] xout_valid;
    logic [3:0] xout_sop;
    logic [63:0] xout_data [4];
    logic [7:0] xout_tag [4];
    logic resp_valid;
    logic [63:0] resp_beat0;
    logic [63:0] resp_beat1;

    wire out_valid;
    wire out_sop;
    wire [63:0] out_data;
    wire [31:0] arr_hot;
    wire [15:0] arr_seq;
    wire [3:0] arr_eslot;
    wire [3:0] ren;
    wire [5:0] raddr;
    wire [255:0] rdata;
    wire [3:0] rsel;
    wire resp_slot_full;
    wire ret_valid;
    wire [2:0] ret_src;
    wire [1:0] ret_plane;
    wire ret_eslot;
    wire cnt_cell_out;

    genvar p;
    generate
        for (p = 0; p < 4; p++) begin : gen_bank
            wire bist_ones;
            wire bist_any;
            egress_bank #(.W(4)) u_bank (
                .clk(clk),
                .rst_n(rst_n),
                .scan_en(1'b0),
                .xout_valid(xout_valid[p]),
                .xout_sop(xout_sop[p]),
                .xout_data(xout_data[p]),
                .xout_tag(xout_tag[p]),
                .arr_hot(arr_hot[8*p +: 8]),
                .arr_seq(arr_seq[4*p +: 4]),
                .arr_eslot(arr_eslot[p]),
                .ren(ren[p]),
                .raddr(raddr),
                .rsel(rsel[p]),
                .rdata(rdata[64*p +: 64]),
                .bist_active(1'b0),
                .bist_wen(1'b0),
                .bist_waddr(6'd0),
                .bist_wdata(64'd0),
                .bist_ren(1'b0),
                .bist_raddr(6'd0),
                .bist_ones(bist_ones),
                .bist_any(bist_any)
            );
        end
    endgenerate

    egress_port #(.W(4)) dut (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
        .out_valid(out_valid),
        .out_sop(out_sop),
        .out_data(out_data),
        .out_ready(out_ready),
        .arr_hot(arr_hot),
        .arr_seq(arr_seq),
        .arr_eslot(arr_eslot),
        .ren(ren),
        .raddr(raddr),
        .rsel(rsel),
        .rdata_west(rdata[0 +: 64] | rdata[128 +: 64]),
        .rdata_east(rdata[64 +: 64] | rdata[192 +: 64]),
        .resp_valid(resp_valid),
        .resp_beat0(resp_beat0),
        .resp_beat1(resp_beat1),
        .resp_slot_full(resp_slot_full),
        .ret_valid(ret_valid),
        .ret_src(ret_src),
        .ret_plane(ret_plane),
        .ret_eslot(ret_eslot),
        .cnt_cell_out(cnt_cell_out)
    );

    initial clk = 1'b0;
    always #5 clk = ~clk;

    typedef struct {
        int src;
        int plane;
        logic [3:0] seq;
        logic [7:0][63:0] beats;
    } cell_t;

    // traffic settings
    bit commit_on;
    int commit_percent;
    bit response_on;
    int ready_low;
    int ready_high;
    int ready_percent;

    // bench state
    int cycle;
    int errors;
    logic [3:0] next_seq [8];
    int in_flight [8];
    bit slot_busy [8][4];
    cell_t plane_queue [4][$];
    cell_t sending [4];
    int send_beat [4];
    cell_t expect_flow [8][$];
    logic [63:0] expect_resp [$];
    bit resp_pending;
    int cells_sent;
    int cells_out;
    int responses_out;

    // output side
    logic [63:0] out_cell [8];
    int out_beat;
    bit held;
    logic held_sop;
    logic [63:0] held_data;
    bit ret_due;
    int ret_due_src;
    int ret_due_plane;
    int first_beat_cycle;
    int last_beat_cycle;
    int beats_out;
    int xout_sop_cycle;
    int latency;

    function automatic void fail_check(input string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR cycle %0d: %s", cycle, message);
        end
    endfunction

    function automatic int cells_waiting();
        int total;
        total = 0;
        for (int i = 0; i < 8; i++) begin
            total += expect_flow[i].size();
        end
        return total;
    endfunction

    function automatic int planes_busy();
        int total;
        total = 0;
        for (int q = 0; q < 4; q++) begin
            total += plane_queue[q].size() + (send_beat[q] >= 0);
        end
        return total;
    endfunction

    // a data cell is committed on a plane whose egress slot of that flow is free
    function automatic void commit_cell();
        int src;
        int plane;
        int tries;
        cell_t data_cell;
        src = $urandom_range(7);
        plane = $urandom_range(3);
        tries = 0;
        while ((in_flight[src] >= 4 || slot_busy[src][plane]) && tries < 16) begin
            src = $urandom_range(7);
            plane = $urandom_range(3);
            tries++;
        end
        if (in_flight[src] >= 4 || slot_busy[src][plane]) begin
            return;
        end
        data_cell.src = src;
        data_cell.plane = plane;
        data_cell.seq = next_seq[src];
        for (int k = 0; k < 8; k++) begin
            data_cell.beats[k] = {$urandom, $urandom};
        end
        data_cell.beats[0][63:56] = 8'hD0 | 8'(src);
        next_seq[src]++;
        in_flight[src]++;
        slot_busy[src][plane] = 1'b1;
        plane_queue[plane].push_back(data_cell);
        expect_flow[src].push_back(data_cell);
        cells_sent++;
    endfunction

    function automatic void finish_cell();
        int src;
        cell_t data_cell;
        if (out_cell[0][63:56] == 8'hE0) begin
            if (expect_resp.size() == 0) begin
                fail_check("response not sent");
                return;
            end
            if (out_cell[0] !== expect_resp[0] || out_cell[1] !== ~expect_resp[0]) begin
                fail_check($sformatf("response beats %h %h expected %h", out_cell[0], out_cell[1], expect_resp[0]));
            end
            for (int k = 2; k < 8; k++) begin
                if (out_cell[k] !== 64'd0) begin
                    fail_check($sformatf("response beat %0d is %h", k, out_cell[k]));
                end
            end
            void'(expect_resp.pop_front());
            responses_out++;
            return;
        end
        src = out_cell[0][58:56];
        if (out_cell[0][63:59] != 5'b11010 || expect_flow[src].size() == 0) begin
            fail_check($sformatf("cell with header %h not sent", out_cell[0]));
            return;
        end
        data_cell = expect_flow[src].pop_front();
        for (int k = 0; k < 8; k++) begin
            if (out_cell[k] !== data_cell.beats[k]) begin
                fail_check($sformatf("flow %0d seq %0d beat %0d is %h, expected %h", src, data_cell.seq, k, out_cell[k], data_cell.beats[k]));
            end
        end
        ret_due = 1'b1;
        ret_due_src = src;
        ret_due_plane = data_cell.plane;
        cells_out++;
    endfunction

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!rst_n) begin
            xout_valid <= 4'd0;
            resp_valid <= 1'b0;
            out_beat = 0;
            held = 1'b0;
            ret_due = 1'b0;
            for (int q = 0; q < 4; q++) begin
                send_beat[q] = -1;
            end
        end else begin
            // egress slot credit, one cycle after the last beat has left
            if (ret_valid !== ret_due || cnt_cell_out !== ret_due) begin
                fail_check($sformatf("ret_valid %b, cnt_cell_out %b, expected %b", ret_valid, cnt_cell_out, ret_due));
            end else if (ret_valid) begin
                if (ret_src != ret_due_src[2:0] || ret_plane != ret_due_plane[1:0] || ret_eslot !== 1'b0) begin
                    fail_check($sformatf("credit for flow %0d plane %0d, expected flow %0d plane %0d", ret_src, ret_plane, ret_due_src, ret_due_plane));
                end
                slot_busy[ret_src][ret_plane] = 1'b0;
                in_flight[ret_src]--;
            end
            ret_due = 1'b0;

            // output beats, held while out_ready is low
            if (held && !(out_valid === 1'b1 && out_sop === held_sop && out_data === held_data)) begin
                fail_check("out changed valid, sop or data while out_ready was low");
            end
            held = out_valid === 1'b1 && !out_ready;
            held_sop = out_sop;
            held_data = out_data;
            if (out_valid === 1'b1 && out_ready) begin
                if (out_sop !== (out_beat == 0)) begin
                    fail_check($sformatf("sop %b on beat %0d", out_sop, out_beat));
                end
                if (out_sop === 1'b1 && xout_sop_cycle >= 0) begin
                    latency = cycle - xout_sop_cycle;
                    xout_sop_cycle = -1;
                end
                if (beats_out == 0) begin
                    first_beat_cycle = cycle;
                end
                last_beat_cycle = cycle;
                beats_out++;
                out_cell[out_beat] = out_data;
                out_beat++;
                if (out_beat == 8) begin
                    finish_cell();
                    out_beat = 0;
                end
            end

            // configuration responses into a free slot
            resp_valid <= 1'b0;
            if (response_on && !resp_slot_full && !resp_pending && $urandom_range(99) < 5) begin
                logic [63:0] beat0;
                beat0 = {8'hE0, 24'($urandom), $urandom};
                resp_valid <= 1'b1;
                resp_beat0 <= beat0;
                resp_beat1 <= ~beat0;
                expect_resp.push_back(beat0);
                resp_pending = 1'b1;
            end else begin
                resp_pending = 1'b0;
            end

            // commits and the plane outputs, eight beats in a row
            if (commit_on && $urandom_range(99) < commit_percent) begin
                commit_cell();
            end
            for (int q = 0; q < 4; q++) begin
                if (send_beat[q] < 0 && plane_queue[q].size() > 0) begin
                    sending[q] = plane_queue[q].pop_front();
                    send_beat[q] = 0;
                end
                if (send_beat[q] >= 0) begin
                    xout_valid[q] <= 1'b1;
                    xout_sop[q] <= (send_beat[q] == 0);
                    xout_data[q] <= sending[q].beats[send_beat[q]];
                    xout_tag[q] <= (send_beat[q] == 0) ? {3'(sending[q].src), sending[q].seq, 1'b0} : 8'($urandom);
                    if (send_beat[q] == 0) begin
                        xout_sop_cycle = cycle + 1;
                    end
                    send_beat[q]++;
                    if (send_beat[q] == 8) begin
                        send_beat[q] = -1;
                    end
                end else begin
                    xout_valid[q] <= 1'b0;
                    xout_sop[q] <= 1'($urandom);
                    xout_data[q] <= {$urandom, $urandom};
                    xout_tag[q] <= 8'($urandom);
                end
            end
        end
    end

    // out_ready moves on the falling edge, low for ready_low cycles and high for
    // ready_high in turn, or at random when ready_percent is set
    int ready_count;

    always @(negedge clk) begin
        if (ready_percent > 0) begin
            out_ready = $urandom_range(99) < ready_percent;
        end else if (ready_low == 0) begin
            out_ready = 1'b1;
        end else if (ready_high == 0) begin
            out_ready = 1'b0;
        end else begin
            ready_count = (ready_count + 1) % (ready_low + ready_high);
            out_ready = ready_count >= ready_low;
        end
    end

    // every state of the skid and the credits, with out_ready low and high
    int seen_state [5][2];
    int seen_no_credit;
    int seen_all_held;

`ifndef GATE_LEVEL
    always @(posedge clk) begin
        if (rst_n && dut.local_rst_n) begin
            int state;
            case ({dut.s_valid, dut.s_head})
                3'b000, 3'b001: state = 0;
                3'b010: state = 1;
                3'b101: state = 2;
                3'b110: state = 3;
                3'b111: state = 4;
                default: begin
                    state = 0;
                    fail_check($sformatf("skid valid %b with head %b", dut.s_valid, dut.s_head));
                end
            endcase
            seen_state[state][out_ready]++;
            if (dut.credits == 3'd0) begin
                seen_no_credit++;
            end
            if (dut.d_valid && dut.r_valid && dut.s_valid == 2'b11 && dut.o_valid) begin
                seen_all_held++;
            end
        end
    end
`endif

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic drain(input string phase);
        int waited;
        commit_on = 1'b0;
        response_on = 1'b0;
        ready_percent = 0;
        ready_low = 0;
        waited = 0;
        while ((cells_waiting() != 0 || expect_resp.size() != 0) && waited < 5000) begin
            @(posedge clk);
            waited++;
        end
        wait_cycles(4);
        if (cells_waiting() != 0 || expect_resp.size() != 0) begin
            fail_check($sformatf("%s: %0d cells and %0d responses not delivered", phase, cells_waiting(), expect_resp.size()));
        end
        for (int i = 0; i < 8; i++) begin
            if (in_flight[i] != 0) begin
                fail_check($sformatf("%s: flow %0d holds %0d egress slots", phase, i, in_flight[i]));
            end
        end
        $display("%s: %0d cells in, %0d out, %0d responses", phase, cells_sent, cells_out, responses_out);
    endtask

    task automatic traffic(input string phase, input int length, input int load, input int low, input int high, input int percent);
        commit_percent = load;
        ready_low = low;
        ready_high = high;
        ready_percent = percent;
        ready_count = 0;
        response_on = 1'b1;
        commit_on = 1'b1;
        wait_cycles(length);
        drain(phase);
    endtask

    initial begin
        errors = 0;
        cycle = 0;
        cells_sent = 0;
        cells_out = 0;
        responses_out = 0;
        commit_on = 1'b0;
        response_on = 1'b0;
        resp_pending = 1'b0;
        ready_low = 0;
        ready_high = 0;
        ready_percent = 0;
        xout_sop_cycle = -1;
        beats_out = 0;
        seen_no_credit = 0;
        seen_all_held = 0;
        for (int s = 0; s < 5; s++) begin
            seen_state[s][0] = 0;
            seen_state[s][1] = 0;
        end
        for (int i = 0; i < 8; i++) begin
            next_seq[i] = 4'd0;
            in_flight[i] = 0;
            for (int q = 0; q < 4; q++) begin
                slot_busy[i][q] = 1'b0;
            end
        end
        xout_valid = 4'd0;
        xout_sop = 4'd0;
        resp_valid = 1'b0;
        out_ready = 1'b1;

        rst_n <= 1'b0;
        wait_cycles(4);
        rst_n <= 1'b1;
        wait_cycles(4);

        // one cell alone, from beat 0 on the plane output to beat 0 on out
        commit_percent = 100;
        commit_cell();
        wait_cycles(40);
        drain("single");
        if (latency != 7) begin
            fail_check($sformatf("single cell latency %0d cycles, expected 7", latency));
        end

        // cells stored with out held low, then sent back to back
        commit_percent = 100;
        ready_high = 0;
        ready_low = 1;
        commit_on = 1'b1;
        wait_cycles(300);
        commit_on = 1'b0;
        while (planes_busy() != 0) begin
            @(posedge clk);
        end
        wait_cycles(20);
        beats_out = 0;
        begin
            int stored;
            stored = cells_waiting();
            ready_low = 0;
            drain("back to back");
            if (beats_out != 8 * stored || last_beat_cycle - first_beat_cycle != beats_out - 1) begin
                fail_check($sformatf("%0d beats of %0d cells in %0d cycles", beats_out, stored, last_beat_cycle - first_beat_cycle + 1));
            end else begin
                $display("back to back: %0d cells in %0d cycles", stored, last_beat_cycle - first_beat_cycle + 1);
            end
        end

        // out_ready low for 1 to 8 cycles and high for 1 to 9, every phase
        for (int low = 1; low <= 8; low++) begin
            for (int high = 1; high <= 9; high++) begin
                traffic($sformatf("ready %0d low, %0d high", low, high), 400, 60, low, high, 0);
            end
        end

        traffic("ready at random, 65%", 4000, 40, 0, 0, 65);
        traffic("ready at random, 90%", 4000, 40, 0, 0, 90);
        traffic("ready at random, 30%", 4000, 40, 0, 0, 30);

`ifndef GATE_LEVEL
        for (int s = 0; s < 5; s++) begin
            if (seen_state[s][0] == 0 || seen_state[s][1] == 0) begin
                fail_check($sformatf("skid state %0d seen %0d times with out_ready low and %0d high", s, seen_state[s][0], seen_state[s][1]));
            end
        end
        if (seen_no_credit == 0 || seen_all_held == 0) begin
            fail_check($sformatf("read credits out %0d times, all five places held %0d times", seen_no_credit, seen_all_held));
        end
        for (int s = 0; s < 5; s++) begin
            $display("skid state %0d: %0d cycles with out_ready low, %0d high", s, seen_state[s][0], seen_state[s][1]);
        end
        $display("read credits out for %0d cycles, all five places held for %0d", seen_no_credit, seen_all_held);
`endif

        if (errors != 0) begin
            $fatal(1, "egress_tb FAILED with %0d errors", errors);
        end
        $display("egress_tb PASSED");
        $finish;
    end

endmodule
