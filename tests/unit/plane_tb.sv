module plane_tb;

    logic clk;
    logic rst_n;
    logic [7:0] xin_valid;
    logic [7:0] xin_sop;
    logic [511:0] xin_data;
    logic [39:0] xin_tag;
    logic mbist_run;

    wire [7:0] xout_valid;
    wire [7:0] xout_sop;
    wire [511:0] xout_data;
    wire [63:0] xout_tag;
    wire [7:0] xcredit_valid;
    wire [23:0] xcredit_src;
    wire mbist_done;
    wire [7:0] mbist_fail;
    wire [7:0] scan_out;

    xbar_plane dut (
        .clk(clk),
        .rst_n(rst_n),
        .xin_valid(xin_valid),
        .xin_sop(xin_sop),
        .xin_data(xin_data),
        .xin_tag(xin_tag),
        .xout_valid(xout_valid),
        .xout_sop(xout_sop),
        .xout_data(xout_data),
        .xout_tag(xout_tag),
        .xcredit_valid(xcredit_valid),
        .xcredit_src(xcredit_src),
        .mbist_run(mbist_run),
        .mbist_done(mbist_done),
        .mbist_fail(mbist_fail),
        .scan_en(1'b0),
        .test_mode(1'b0),
        .scan_in(8'd0),
        .scan_out(scan_out)
    );

    initial clk = 1'b0;
    always #5 clk = ~clk;

    // traffic settings
    int load_percent;
    int hotspot;
    bit traffic_on;
    bit single_mode;
    int single_pair;

    // bench state, crosspoint index 8 * input + output
    int cycle;
    int errors;
    int credits [8][8];
    logic [3:0] sequence_number [8][8];
    logic [63:0] expect_beats [64][$];
    logic [4:0] expect_tags [64][$];
    int expect_time [64][$];
    logic [63:0] cell_beats [8][8];
    int in_beat [8];
    int in_output [8];
    int out_beat [8];
    int out_source [8];
    int cells_in;
    int cells_out;
    int credits_back;
    int latency_min;
    int latency_max;
    int outstanding;

    function automatic void fail_check(input string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR cycle %0d: %s", cycle, message);
        end
    endfunction

    function automatic int queued_cells();
        int total;
        total = 0;
        for (int xp = 0; xp < 64; xp++) begin
            total += expect_tags[xp].size();
        end
        return total;
    endfunction

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!rst_n) begin
            xin_valid <= 8'd0;
            xin_sop <= 8'd0;
            for (int i = 0; i < 8; i++) begin
                in_beat[i] = -1;
                out_beat[i] = 0;
            end
        end else begin
            // returned credits, usable at once
            for (int j = 0; j < 8; j++) begin
                if (xcredit_valid[j]) begin
                    int source;
                    source = xcredit_src[3*j +: 3];
                    if (credits[source][j] == 0) begin
                        fail_check($sformatf("credit from output %0d for input %0d not held", j, source));
                    end else begin
                        credits[source][j]--;
                    end
                    credits_back++;
                end
            end

            // delivered cells
            for (int j = 0; j < 8; j++) begin
                if (xout_valid[j]) begin
                    int xp;
                    if (xout_sop[j]) begin
                        if (out_beat[j] != 0) begin
                            fail_check($sformatf("output %0d sop inside a cell", j));
                        end
                        out_source[j] = xout_tag[8*j+5 +: 3];
                        out_beat[j] = 0;
                        xp = 8 * out_source[j] + j;
                        if (expect_tags[xp].size() == 0) begin
                            fail_check($sformatf("output %0d cell from input %0d not sent", j, out_source[j]));
                        end else begin
                            int latency;
                            if (expect_tags[xp][0] !== xout_tag[8*j +: 5]) begin
                                fail_check($sformatf("output %0d tag %h expected %h", j, xout_tag[8*j +: 5], expect_tags[xp][0]));
                            end
                            latency = cycle - 1 - expect_time[xp][0];
                            if (latency < latency_min) begin
                                latency_min = latency;
                            end
                            if (latency > latency_max) begin
                                latency_max = latency;
                            end
                        end
                    end else if (out_beat[j] == 0) begin
                        fail_check($sformatf("output %0d beat without sop", j));
                    end
                    xp = 8 * out_source[j] + j;
                    if (expect_beats[xp].size() > 0) begin
                        if (expect_beats[xp][0] !== xout_data[64*j +: 64]) begin
                            fail_check($sformatf("output %0d beat %0d data %h expected %h", j, out_beat[j], xout_data[64*j +: 64], expect_beats[xp][0]));
                        end
                        void'(expect_beats[xp].pop_front());
                    end
                    out_beat[j]++;
                    if (out_beat[j] == 8) begin
                        out_beat[j] = 0;
                        if (expect_tags[xp].size() > 0) begin
                            void'(expect_tags[xp].pop_front());
                            void'(expect_time[xp].pop_front());
                        end
                        cells_out++;
                        outstanding--;
                    end
                end else if (out_beat[j] != 0) begin
                    fail_check($sformatf("output %0d gap inside a cell", j));
                end
            end

            // ingress: eight consecutive beats, at most two cells per crosspoint
            for (int i = 0; i < 8; i++) begin
                bit start;
                int target;
                start = 1'b0;
                target = 0;
                if (in_beat[i] < 0 && traffic_on) begin
                    if (single_mode) begin
                        if (outstanding == 0 && single_pair < 64 && single_pair / 8 == i) begin
                            target = single_pair % 8;
                            start = 1'b1;
                            single_pair++;
                        end
                    end else if ($urandom_range(99) < load_percent) begin
                        target = (hotspot >= 0) ? hotspot : $urandom_range(7);
                        start = (credits[i][target] < 2);
                    end
                end
                if (start) begin
                    int xp;
                    xp = 8 * i + target;
                    credits[i][target]++;
                    in_output[i] = target;
                    for (int k = 0; k < 8; k++) begin
                        cell_beats[i][k] = {$urandom, $urandom};
                    end
                    cell_beats[i][0][63:60] = 4'h0;
                    cell_beats[i][0][2:0] = target[2:0];
                    for (int k = 0; k < 8; k++) begin
                        expect_beats[xp].push_back(cell_beats[i][k]);
                    end
                    expect_tags[xp].push_back({sequence_number[i][target], 1'($urandom_range(1))});
                    expect_time[xp].push_back(cycle);
                    sequence_number[i][target]++;
                    cells_in++;
                    outstanding++;
                    in_beat[i] = 0;
                end
                if (in_beat[i] >= 0) begin
                    xin_valid[i] <= 1'b1;
                    xin_sop[i] <= (in_beat[i] == 0);
                    xin_data[64*i +: 64] <= cell_beats[i][in_beat[i]];
                    if (in_beat[i] == 0) begin
                        xin_tag[5*i +: 5] <= expect_tags[8*i+in_output[i]][expect_tags[8*i+in_output[i]].size()-1];
                    end else begin
                        xin_tag[5*i +: 5] <= 5'($urandom);
                    end
                    in_beat[i]++;
                    if (in_beat[i] == 8) begin
                        in_beat[i] = -1;
                    end
                end else begin
                    xin_valid[i] <= 1'b0;
                    xin_sop[i] <= 1'($urandom);
                    xin_data[64*i +: 64] <= {$urandom, $urandom};
                end
            end
        end
    end

    // service order: longest queue, then the first input after the one served last
    int last_served [8];

    function automatic void check_pick(input int j, input logic [15:0] waiting, input logic [2:0] granted);
        int longest;
        int expected;
        int length;
        int candidate;
        longest = 0;
        for (int i = 0; i < 8; i++) begin
            length = waiting[2*i] + waiting[2*i+1];
            if (length > longest) begin
                longest = length;
            end
        end
        expected = -1;
        for (int step = 1; step <= 8; step++) begin
            candidate = (last_served[j] + step) % 8;
            if (expected < 0 && waiting[2*candidate] + waiting[2*candidate+1] == longest) begin
                expected = candidate;
            end
        end
        if (granted != expected[2:0]) begin
            fail_check($sformatf("output %0d served input %0d, expected %0d (queues %b)", j, granted, expected, waiting));
        end
        last_served[j] = granted;
    endfunction

`ifndef GATE_LEVEL
    always @(posedge clk) begin
        if (rst_n) begin
            if (dut.u_out0.can_pick && dut.u_out0.cell_valid != 16'd0) check_pick(0, dut.u_out0.cell_valid, dut.u_out0.grant_index);
            if (dut.u_out1.can_pick && dut.u_out1.cell_valid != 16'd0) check_pick(1, dut.u_out1.cell_valid, dut.u_out1.grant_index);
            if (dut.u_out2.can_pick && dut.u_out2.cell_valid != 16'd0) check_pick(2, dut.u_out2.cell_valid, dut.u_out2.grant_index);
            if (dut.u_out3.can_pick && dut.u_out3.cell_valid != 16'd0) check_pick(3, dut.u_out3.cell_valid, dut.u_out3.grant_index);
            if (dut.u_out4.can_pick && dut.u_out4.cell_valid != 16'd0) check_pick(4, dut.u_out4.cell_valid, dut.u_out4.grant_index);
            if (dut.u_out5.can_pick && dut.u_out5.cell_valid != 16'd0) check_pick(5, dut.u_out5.cell_valid, dut.u_out5.grant_index);
            if (dut.u_out6.can_pick && dut.u_out6.cell_valid != 16'd0) check_pick(6, dut.u_out6.cell_valid, dut.u_out6.grant_index);
            if (dut.u_out7.can_pick && dut.u_out7.cell_valid != 16'd0) check_pick(7, dut.u_out7.cell_valid, dut.u_out7.grant_index);
        end
    end
`endif

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic drain(input string phase);
        int waited;
        traffic_on = 1'b0;
        waited = 0;
        while ((outstanding != 0 || queued_cells() != 0) && waited < 2000) begin
            @(posedge clk);
            waited++;
        end
        wait_cycles(8);
        if (outstanding != 0) begin
            fail_check($sformatf("%s: %0d cells not delivered", phase, outstanding));
        end
        for (int i = 0; i < 8; i++) begin
            for (int j = 0; j < 8; j++) begin
                if (credits[i][j] != 0) begin
                    fail_check($sformatf("%s: crosspoint %0d,%0d holds %0d credits", phase, i, j, credits[i][j]));
                end
            end
        end
        $display("%s: %0d cells in, %0d out, %0d credits back, latency %0d..%0d", phase, cells_in, cells_out, credits_back, latency_min, latency_max);
    endtask

    task automatic traffic(input string phase, input int length, input int load, input int spot);
        latency_min = 1000000;
        latency_max = 0;
        load_percent = load;
        hotspot = spot;
        single_mode = 1'b0;
        traffic_on = 1'b1;
        wait_cycles(length);
        drain(phase);
    endtask

    task automatic run_mbist(input logic [7:0] expected);
        int waited;
        mbist_run <= 1'b1;
        waited = 0;
        while (!mbist_done && waited < 20000) begin
            @(posedge clk);
            waited++;
        end
        if (!mbist_done) begin
            fail_check("mbist: no done");
        end else if (mbist_fail !== expected) begin
            fail_check($sformatf("mbist: fail %b expected %b", mbist_fail, expected));
        end
        wait_cycles(5);
        if (!mbist_done) begin
            fail_check("mbist: done not held");
        end
        mbist_run <= 1'b0;
        wait_cycles(2);
        if (mbist_done || mbist_fail != 8'd0) begin
            fail_check("mbist: done or fail held after run fell");
        end
        $display("mbist: done after %0d cycles, fail %b", waited, expected);
    endtask

    task automatic abort_mbist();
        mbist_run <= 1'b1;
        wait_cycles(700);
`ifndef GATE_LEVEL
        if (!dut.u_mbist.active) begin
            fail_check("mbist abort: engine not active");
        end
`endif
        mbist_run <= 1'b0;
        wait_cycles(2);
`ifndef GATE_LEVEL
        if (dut.u_mbist.active) begin
            fail_check("mbist abort: still active");
        end
`endif
        if (mbist_done) begin
            fail_check("mbist abort: done without a full test");
        end
        $display("mbist abort: banks returned");
    endtask

    logic [7:0] expected_fail;
    string fault_key;
    string bank_path;

    initial begin
        errors = 0;
        cycle = 0;
        cells_in = 0;
        cells_out = 0;
        credits_back = 0;
        outstanding = 0;
        traffic_on = 1'b0;
        single_mode = 1'b0;
        single_pair = 0;
        load_percent = 0;
        hotspot = -1;
        mbist_run <= 1'b0;
        xin_valid = 8'd0;
        xin_sop = 8'd0;
        xin_data = 512'd0;
        xin_tag = 40'd0;
        for (int i = 0; i < 8; i++) begin
            last_served[i] = 7;
            for (int j = 0; j < 8; j++) begin
                credits[i][j] = 0;
                sequence_number[i][j] = 4'd0;
            end
        end

        // fault expected where the model's rule matches
        expected_fail = 8'd0;
        if ($value$plusargs("ram_fault=%s", fault_key)) begin
            for (int b = 0; b < 8; b++) begin
                bank_path = $sformatf("planetbdutubank%0duram", b);
                for (int p = 0; p + fault_key.len() <= bank_path.len(); p++) begin
                    if (bank_path.substr(p, p + fault_key.len() - 1) == fault_key) begin
                        expected_fail[b] = 1'b1;
                    end
                end
            end
        end

        // Release the reset on a falling edge. Verilator shows the registers a write made just
        // after a rising edge at that same edge, while the clock gates still pulse on the enables
        // they latched with the reset, so gated registers would leave reset with their enables low.
        rst_n <= 1'b0;
        wait_cycles(4);
        @(negedge clk);
        rst_n <= 1'b1;
        wait_cycles(4);

        // a stuck bit corrupts traffic, so the fault run tests MBIST alone
        if (expected_fail == 8'd0) begin
            // one cell at a time, every crosspoint
            latency_min = 1000000;
            latency_max = 0;
            single_mode = 1'b1;
            traffic_on = 1'b1;
            while (single_pair < 64 || outstanding != 0) begin
                @(posedge clk);
            end
            drain("single");
            if (latency_min != 8 || latency_max != 15) begin
                fail_check($sformatf("single cell latency %0d..%0d, expected 8..15", latency_min, latency_max));
            end

            traffic("uniform", 4000, 90, -1);
            traffic("hotspot", 2000, 100, 5);
            traffic("light", 2000, 5, -1);
        end

        run_mbist(expected_fail);
        if (expected_fail == 8'd0) begin
            traffic("after mbist", 1000, 60, -1);
            abort_mbist();
            traffic("after abort", 1000, 60, -1);
        end

        if (scan_out != 8'd0) begin
            fail_check("scan_out not tied low");
        end
        if (errors != 0) begin
            $fatal(1, "plane_tb FAILED with %0d errors", errors);
        end
        $display("plane_tb PASSED");
        $finish;
    end

endmodule
