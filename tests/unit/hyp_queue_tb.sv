// ----------------------------------------------------------------------------
// hyp_queue_tb.sv   hypothesis FIFO order, lane loads and refill
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module hyp_queue_tb;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;

    always #6 clk = ~clk;

    reg          sol_valid = 1'b0;
    reg  [155:0] sol_data = 156'd0;
    reg          clear = 1'b0;
    reg          load_allow = 1'b0;
    reg  [3:0]   lane_free = 4'd0;
    reg  [15:0]  llr_inlier = 16'd0;
    reg  [15:0]  llr_outlier = 16'd0;
    reg  [15:0]  llr_limit = 16'd0;
    reg  [1:0]   shadow_select = 2'd0;
    wire         sol_ready;
    wire         sol_accept;
    wire [3:0]   grant;
    wire         empty;
    wire [155:0] shadow_word;
    wire [3:0]   hyp_load;
    wire [155:0] hyp_data;
    wire [15:0]  hyp_llr_inlier;
    wire [15:0]  hyp_llr_outlier;
    wire [15:0]  hyp_llr_limit;

    pcr_hyp_queue dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .sol_valid       (sol_valid),
        .sol_ready       (sol_ready),
        .sol_data        (sol_data),
        .sol_accept      (sol_accept),
        .clear           (clear),
        .load_allow      (load_allow),
        .lane_free       (lane_free),
        .grant           (grant),
        .empty           (empty),
        .llr_inlier      (llr_inlier),
        .llr_outlier     (llr_outlier),
        .llr_limit       (llr_limit),
        .shadow_select   (shadow_select),
        .shadow_word     (shadow_word),
        .hyp_load        (hyp_load),
        .hyp_data        (hyp_data),
        .hyp_llr_inlier  (hyp_llr_inlier),
        .hyp_llr_outlier (hyp_llr_outlier),
        .hyp_llr_limit   (hyp_llr_limit)
    );

    // ------------------------------------------------------------------------
    // Scoreboard
    // ------------------------------------------------------------------------
    reg  [155:0] written [$];
    reg  [155:0] granted [$];
    reg  [47:0]  granted_llr [$];
    reg  [3:0]   granted_lane [$];
    reg  [155:0] expect_shadow [0:3];
    reg  [155:0] head;
    integer      errors = 0;
    integer      loads = 0;
    integer      writes = 0;
    integer      seed = 3;
    integer      lane;
    integer      stored_max = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            // One grant at most, to the lowest free lane
            if ((grant & (grant - 4'd1)) != 4'd0) begin
                $display("hyp_queue_tb: more than one grant");
                errors = errors + 1;
            end
            if (grant != 4'd0 && (grant & lane_free & ~(lane_free - 4'd1)) == 4'd0) begin
                $display("hyp_queue_tb: grant %b not the lowest free lane of %b", grant, lane_free);
                errors = errors + 1;
            end
            if (grant != 4'd0 && !load_allow) begin
                $display("hyp_queue_tb: grant while loads are not allowed");
                errors = errors + 1;
            end

            if (clear) begin
                written.delete();
            end else begin
                if (grant != 4'd0) begin
                    if (written.size() == 0) begin
                        $display("hyp_queue_tb: grant from an empty queue");
                        errors = errors + 1;
                    end else begin
                        head = written.pop_front();
                        granted.push_back(head);
                        granted_llr.push_back({llr_limit, llr_outlier, llr_inlier});
                        granted_lane.push_back(grant);
                        for (lane = 0; lane < 4; lane = lane + 1) begin
                            if (grant[lane]) begin
                                expect_shadow[lane] = head;
                            end
                        end
                    end
                end
                if (sol_accept) begin
                    written.push_back(sol_data);
                    writes = writes + 1;
                end
            end
            if (dut.stored > stored_max) begin
                stored_max = dut.stored;
            end
        end
    end

    // Loads reach the lane ports one edge after the grant
    reg [3:0] grant_delay = 4'd0;

    always @(posedge clk) begin
        grant_delay <= grant;
        #1;
        if (hyp_load !== grant_delay) begin
            $display("hyp_queue_tb: hyp_load %b, expected %b", hyp_load, grant_delay);
            errors = errors + 1;
        end
        if (hyp_load != 4'd0) begin
            if (granted.size() == 0) begin
                $display("hyp_queue_tb: load with nothing granted");
                errors = errors + 1;
            end else begin
                head = granted.pop_front();
                if (hyp_data !== head || granted_lane.pop_front() !== hyp_load ||
                    {hyp_llr_limit, hyp_llr_outlier, hyp_llr_inlier} !== granted_llr.pop_front()) begin
                    $display("hyp_queue_tb: load %0d carries %h, expected %h", loads, hyp_data, head);
                    errors = errors + 1;
                end
                loads = loads + 1;
            end
        end
    end

    // Shadow copies
    always @(negedge clk) begin
        if (rst_n) begin
            for (lane = 0; lane < 4; lane = lane + 1) begin
                shadow_select = lane;
                #0.1;
                if (expect_shadow[lane] !== 156'bx && shadow_word !== expect_shadow[lane]) begin
                    $display("hyp_queue_tb: shadow %0d wrong", lane);
                    errors = errors + 1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------
    integer cycle;
    integer wait_cycles;
    integer write_percent = 50;
    integer free_percent = 50;

    task new_word;
        begin
            sol_data = {$random(seed), $random(seed), $random(seed), $random(seed), $random(seed)};
        end
    endtask

    reg sol_accept_seen = 1'b0;

    always @(posedge clk) begin
        sol_accept_seen <= sol_accept;
    end

    // Solver side keeps data stable until accepted
    always @(negedge clk) begin
        if (rst_n) begin
            if (sol_valid && sol_accept_seen) begin
                sol_valid = 1'b0;
            end
            if (!sol_valid && (($random(seed) & 127) < write_percent * 128 / 100)) begin
                sol_valid = 1'b1;
                new_word;
            end
            lane_free   = 4'd0;
            for (lane = 0; lane < 4; lane = lane + 1) begin
                lane_free[lane] = (($random(seed) & 127) < free_percent * 128 / 100);
            end
            llr_inlier  = $random(seed);
            llr_outlier = $random(seed);
            llr_limit   = $random(seed);
        end
    end


    // Refill time of the head register
    integer refill_start = -1;
    integer refill_worst = 0;

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (rst_n && !dut.head_valid && dut.stored != 9'd0 && refill_start < 0) begin
            refill_start = cycle;
        end
        if (dut.head_valid && refill_start >= 0) begin
            if (cycle - refill_start > refill_worst) begin
                refill_worst = cycle - refill_start;
            end
            refill_start = -1;
        end
        if (clear) begin
            refill_start = -1;
        end
    end

    initial begin
        cycle = 0;
        for (lane = 0; lane < 4; lane = lane + 1) begin
            expect_shadow[lane] = 156'bx;
        end
        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        // Mixed traffic
        load_allow = 1'b1;
        repeat (3000) @(negedge clk);

        // Fill to the limit with no loads, then drain
        load_allow = 1'b0;
        write_percent = 100;
        repeat (400) @(negedge clk);
        if (dut.stored != 9'd256 || !dut.head_valid || sol_ready) begin
            $display("hyp_queue_tb: full queue holds %0d plus head %b, ready %b", dut.stored,
                     dut.head_valid, sol_ready);
            errors = errors + 1;
        end
        load_allow = 1'b1;
        write_percent = 0;
        free_percent = 100;
        repeat (1200) @(negedge clk);
        if (!empty) begin
            $display("hyp_queue_tb: queue not empty after draining");
            errors = errors + 1;
        end

        // Clear with entries in flight
        write_percent = 80;
        free_percent = 5;
        repeat (200) @(negedge clk);
        // The solver is flushed together with the clear
        write_percent = 0;
        #0.5;
        sol_valid = 1'b0;
        clear = 1'b1;
        load_allow = 1'b0;
        @(negedge clk);
        clear = 1'b0;
        @(negedge clk);
        if (!empty) begin
            $display("hyp_queue_tb: queue not empty after clear");
            errors = errors + 1;
        end
        load_allow = 1'b1;
        write_percent = 30;
        free_percent = 30;
        repeat (2000) @(negedge clk);
        write_percent = 0;
        free_percent = 100;
        repeat (800) @(negedge clk);

        $display("hyp_queue_tb: %0d writes, %0d loads, deepest %0d, worst head refill %0d cycles, %0d errors",
                 writes, loads, stored_max, refill_worst, errors);
        if (refill_worst > 3) begin
            $display("hyp_queue_tb: head refill over three cycles");
            errors = errors + 1;
        end
        if (errors != 0) begin
            $error("hyp_queue_tb: FAIL");
        end else begin
            $display("hyp_queue_tb: PASS");
        end
        $finish;
    end

endmodule
