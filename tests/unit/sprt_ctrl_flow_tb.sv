// ----------------------------------------------------------------------------
// sprt_ctrl_flow_tb.sv   controller phases, result order and stops
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module sprt_ctrl_flow_tb;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;

    always #6 clk = ~clk;

    // ------------------------------------------------------------------------
    // Controller
    // ------------------------------------------------------------------------
    reg          control_enable = 1'b1;
    reg  [15:0]  cfg_hyp_limit = 16'd100;
    reg  [15:0]  cfg_triple_limit = 16'd1000;
    reg  [23:0]  cfg_confidence = 24'd1;
    reg  [15:0]  cfg_sprt_delta = 16'h0ccd;
    reg  [15:0]  cfg_sprt_epsilon = 16'h3333;
    reg  [15:0]  cfg_sprt_limit = 16'h0400;
    reg          load_start = 1'b0;
    reg          load_done = 1'b0;
    reg  [9:0]   load_count = 10'd0;
    reg          attempt = 1'b0;
    reg          edge_fail = 1'b0;
    reg          front_idle = 1'b1;
    reg          solver_idle = 1'b1;
    reg  [3:0]   grant = 4'd0;
    reg          sol_accept = 1'b0;
    reg  [155:0] shadow_word;
    reg  [3:0]   res_valid = 4'd0;
    reg  [3:0]   res_rejected = 4'd0;
    reg  [39:0]  res_inliers = 40'd0;
    reg  [39:0]  res_tested = 40'd0;
    reg  [3:0]   res_idle = 4'hf;
    reg          pose_done = 1'b0;

    wire         cfg_copy;
    wire [1:0]   phase;
    wire [2:0]   stop_code;
    wire         best_valid;
    wire [9:0]   best_count;
    wire [155:0] best_word;
    wire [9:0]   match_count;
    wire [15:0]  hyp_count;
    wire [15:0]  triple_count;
    wire [19:0]  edge_fails;
    wire [15:0]  solved_count;
    wire [31:0]  run_cycles;
    wire [31:0]  frame_count;
    wire         load_enable;
    wire         stream_enable;
    wire         draw_enable;
    wire         run_start;
    wire         solver_flush;
    wire         queue_clear;
    wire         load_allow;
    wire [3:0]   lane_free;
    wire [1:0]   shadow_select;
    wire [15:0]  llr_inlier;
    wire [15:0]  llr_outlier;
    wire [15:0]  llr_limit;
    wire         pose_start;
    wire         skipped;

    reg          queue_empty;

    pcr_sprt_ctrl dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .control_enable   (control_enable),
        .cfg_copy         (cfg_copy),
        .cfg_hyp_limit    (cfg_hyp_limit),
        .cfg_triple_limit (cfg_triple_limit),
        .cfg_confidence   (cfg_confidence),
        .cfg_sprt_delta   (cfg_sprt_delta),
        .cfg_sprt_epsilon (cfg_sprt_epsilon),
        .cfg_sprt_limit   (cfg_sprt_limit),
        .phase            (phase),
        .stop_code        (stop_code),
        .best_valid       (best_valid),
        .best_count       (best_count),
        .best_word        (best_word),
        .match_count      (match_count),
        .hyp_count        (hyp_count),
        .triple_count     (triple_count),
        .edge_fails       (edge_fails),
        .solved_count     (solved_count),
        .run_cycles       (run_cycles),
        .frame_count      (frame_count),
        .load_enable      (load_enable),
        .load_start       (load_start),
        .load_done        (load_done),
        .load_count       (load_count),
        .stream_enable    (stream_enable),
        .draw_enable      (draw_enable),
        .run_start        (run_start),
        .attempt          (attempt),
        .edge_fail        (edge_fail),
        .front_idle       (front_idle),
        .solver_flush     (solver_flush),
        .solver_idle      (solver_idle),
        .queue_clear      (queue_clear),
        .load_allow       (load_allow),
        .lane_free        (lane_free),
        .grant            (grant),
        .queue_empty      (queue_empty),
        .sol_accept       (sol_accept),
        .shadow_select    (shadow_select),
        .shadow_word      (shadow_word),
        .llr_inlier       (llr_inlier),
        .llr_outlier      (llr_outlier),
        .llr_limit        (llr_limit),
        .res_valid        (res_valid),
        .res_rejected     (res_rejected),
        .res_inliers      (res_inliers),
        .res_tested       (res_tested),
        .res_idle         (res_idle),
        .pose_start       (pose_start),
        .skipped          (skipped),
        .pose_done        (pose_done)
    );

    // ------------------------------------------------------------------------
    // Queue and lanes seen by the controller
    // ------------------------------------------------------------------------
    integer      queued = 0;
    integer      next_word = 0;
    reg  [155:0] lane_word [0:3];
    reg  [3:0]   lane_busy = 4'd0;
    integer      lane;
    integer      errors = 0;

    function [155:0] word_number(input integer number);
        begin
            word_number = {number[15:0], 140'd0} | number;
        end
    endfunction

    always @(*) begin
        queue_empty = (queued == 0);
        shadow_word = lane_word[shadow_select];
        grant = 4'd0;
        if (load_allow && queued > 0) begin
            if (lane_free[0]) grant = 4'b0001;
            else if (lane_free[1]) grant = 4'b0010;
            else if (lane_free[2]) grant = 4'b0100;
            else if (lane_free[3]) grant = 4'b1000;
        end
    end

    always @(posedge clk) begin
        if (queue_clear) begin
            queued <= 0;
        end
        for (lane = 0; lane < 4; lane = lane + 1) begin
            if (grant[lane]) begin
                if (lane_busy[lane]) begin
                    $display("sprt_ctrl_flow_tb: lane %0d loaded while busy", lane);
                    errors = errors + 1;
                end
                lane_word[lane] <= word_number(next_word);
                next_word = next_word + 1;
                queued <= queued - 1;
                lane_busy[lane] <= 1'b1;
            end
            if (res_valid[lane]) begin
                lane_busy[lane] <= 1'b0;
            end
        end
        res_idle <= ~lane_busy;
    end

    // ------------------------------------------------------------------------
    // Scenario helpers
    // ------------------------------------------------------------------------
    task check(input condition, input [8*64-1:0] what);
        begin
            if (!condition) begin
                $display("sprt_ctrl_flow_tb: %0s", what);
                errors = errors + 1;
            end
        end
    endtask

    task cycles(input integer count);
        begin
            repeat (count) @(negedge clk);
        end
    endtask

    task frame_start(input [9:0] count);
        begin
            @(negedge clk);
            load_start = 1'b1;
            @(negedge clk);
            load_start = 1'b0;
            cycles(3);
            load_count = count;
            load_done = 1'b1;
            @(negedge clk);
            load_done = 1'b0;
        end
    endtask

    task wait_run;
        integer waited;
        begin
            waited = 0;
            while (!(phase == 2'd1 && load_allow) && waited < 1000) begin
                @(negedge clk);
                waited = waited + 1;
            end
            check(waited < 1000, "run phase never began");
        end
    endtask

    task wait_busy(input [3:0] lanes);
        integer waited;
        begin
            waited = 0;
            while ((lane_busy & lanes) != lanes && waited < 200) begin
                @(negedge clk);
                waited = waited + 1;
            end
            check(waited < 200, "lanes never loaded");
        end
    endtask

    // Results of several lanes in one cycle
    task report(input [3:0] lanes, input [3:0] rejected, input [39:0] inliers, input [39:0] tested);
        begin
            @(negedge clk);
            res_valid    = lanes;
            res_rejected = rejected;
            res_inliers  = inliers;
            res_tested   = tested;
            @(negedge clk);
            res_valid    = 4'd0;
        end
    endtask

    // In the drain every loaded lane finishes its hypothesis
    task finish_frame;
        integer waited;
        begin
            waited = 0;
            while (phase != 2'd3 && waited < 2000) begin
                @(negedge clk);
                res_valid = lane_busy & {4{phase == 2'd2}};
                res_rejected = 4'hf;
                waited = waited + 1;
            end
            res_valid = 4'd0;
            check(waited < 2000, "no output phase");
            cycles(2);
            check(phase == 2'd3, "not in the output phase");
            pose_done = 1'b1;
            @(negedge clk);
            pose_done = 1'b0;
            @(negedge clk);
            check(phase == 2'd0, "not back in the load phase");
        end
    endtask

    // Flush and clear only once the front end is idle, and only in the drain
    integer pose_starts = 0;

    always @(posedge clk) begin
        if (pose_start) begin
            pose_starts = pose_starts + 1;
        end
        if (rst_n && (solver_flush || queue_clear) && (phase != 2'd2 || !front_idle)) begin
            $display("sprt_ctrl_flow_tb: flush outside the drain");
            errors = errors + 1;
        end
        if (rst_n && draw_enable && triple_count >= cfg_triple_limit) begin
            $display("sprt_ctrl_flow_tb: drawing at the triple limit");
            errors = errors + 1;
        end
    end

    // Steps that the bound unit starts in the drain
    integer drain_steps = 0;

    always @(posedge clk) begin
        if (phase == 2'd2 && dut.u_bound.state == 5'd17) begin
            drain_steps = drain_steps + 1;
        end
    end

    // Steps that the bound unit starts after a triple-limit stop, and the
    // cycle in which the run ends
    integer triple_steps = 0;
    integer cycle = 0;
    integer bound_free_cycle = 0;
    integer run_end_cycle = 0;

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (stop_code == 3'd3 && dut.u_bound.state == 5'd17) begin
            triple_steps = triple_steps + 1;
        end
        if (stop_code == 3'd3 && phase == 2'd1 && dut.bound_busy) begin
            bound_free_cycle = cycle + 1;
        end
        if (stop_code == 3'd3 && phase == 2'd1 && dut.state == 3'd3) begin
            run_end_cycle = cycle + 1;
        end
    end

    // Lanes report in the drain until the output phase or a cycle limit
    task drain_lanes(input integer count);
        begin
            repeat (count) begin
                @(negedge clk);
                res_valid = lane_busy & {4{phase == 2'd2}};
                res_rejected = 4'hf;
            end
            res_valid = 4'd0;
        end
    endtask

    task wait_bound_done;
        integer waited;
        begin
            waited = 0;
            while (dut.u_bound.computing && waited < 200) begin
                @(negedge clk);
                waited = waited + 1;
            end
            check(waited < 200, "bound unit never finished");
        end
    endtask

    // ------------------------------------------------------------------------
    // Scenarios
    // ------------------------------------------------------------------------
    integer     frames_before;
    reg [155:0] word_lane1;
    reg [155:0] word_lane3;
    reg [15:0]  count_before;

    initial begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            lane_word[lane] = 156'd0;
        end
        cycles(3);
        check(load_enable == 1'b0, "load_enable in reset");
        rst_n = 1'b1;
        @(negedge clk);
        check(load_enable == 1'b0, "load_enable in the first cycle after reset");
        cycles(3);
        check(load_enable == 1'b1, "load_enable not raised");

        // Order of results, no bound
        frame_start(10'd100);
        check(match_count == 10'd100 && hyp_count == 16'd0, "frame start");
        wait_run;
        check(stream_enable && draw_enable, "run enables");
        queued = 20;
        wait_busy(4'hf);
        word_lane1 = lane_word[1];
        report(4'b0110, 4'b0000, {10'd0, 10'd50, 10'd50, 10'd0}, {10'd0, 10'd100, 10'd100, 10'd0});
        cycles(150);
        check(best_word == word_lane1 && best_count == 10'd50, "equal counts in one cycle: lower lane");
        check(hyp_count == 16'd2 && best_valid, "two results counted");

        wait_busy(4'hf);
        word_lane3 = lane_word[3];
        // Lane 2 changes the best, so that lane 3 and then lane 0 wait
        // behind the bound; lane 3's result is older and is applied first
        report(4'b0100, 4'b0000, {10'd0, 10'd55, 20'd0}, {10'd0, 10'd100, 20'd0});
        report(4'b1000, 4'b0000, {10'd60, 30'd0}, {10'd100, 30'd0});
        report(4'b0001, 4'b0000, {30'd0, 10'd60}, {30'd0, 10'd100});
        cycles(300);
        check(best_word == word_lane3 && best_count == 10'd60, "equal counts later: earlier result");

        wait_busy(4'hf);
        word_lane1 = lane_word[1];
        report(4'b0110, 4'b0000, {10'd0, 10'd70, 10'd80, 10'd0}, {10'd0, 10'd100, 10'd100, 10'd0});
        cycles(150);
        check(best_word == word_lane1 && best_count == 10'd80, "higher count kept over a later lower");

        // Rejections are counted but never become the best
        wait_busy(4'hf);
        report(4'b0001, 4'b0001, {30'd0, 10'd99}, {30'd0, 10'd99});
        cycles(150);
        check(hyp_count == 16'd8 && best_count == 10'd80, "rejection counted, not best");

        // Hypothesis limit with four results in one cycle
        cfg_confidence = 24'd0;
        cfg_hyp_limit = 16'd9;
        cycles(2);
        check(hyp_count == 16'd8, "count before the limit");
        wait_busy(4'hf);
        report(4'b1111, 4'b1111, 40'd0, {10'd3, 10'd3, 10'd3, 10'd3});
        cycles(8);
        check(hyp_count == 16'd9 && stop_code == 3'd2, "hypothesis limit in one cycle");
        check(!load_allow && !draw_enable && phase == 2'd2, "drain after the limit");

        // Drain waits for the front end and the lanes
        front_idle = 1'b0;
        cycles(5);
        check(phase == 2'd2, "left the drain with the front end busy");
        front_idle = 1'b1;
        cycles(20);
        check(queued == 0, "queue not cleared");
        finish_frame;
        check(frame_count == 32'd1, "frame count");

        // Bound met at once when every match is an inlier
        cfg_hyp_limit = 16'd100;
        cfg_confidence = 24'h028f5c;
        frame_start(10'd10);
        check(hyp_count == 16'd0 && best_valid == 1'b0 && stop_code == 3'd0, "counters cleared");
        wait_run;
        queued = 4;
        wait_busy(4'hf);
        report(4'b0001, 4'b0000, {30'd0, 10'd10}, {30'd0, 10'd10});
        cycles(20);
        count_before = hyp_count;
        check(stop_code == 3'd1 && hyp_count == 16'd1, "bound at once");
        report(4'b0010, 4'b0000, {20'd0, 10'd10, 10'd0}, {20'd0, 10'd10, 10'd0});
        cycles(4);
        check(hyp_count == count_before, "result after the bound counted");
        report(4'b1100, 4'b0000, {10'd5, 10'd5, 20'd0}, {10'd10, 10'd10, 20'd0});
        finish_frame;

        // Triple limit: drawing ends, results still count
        cfg_confidence = 24'd0;
        cfg_triple_limit = 16'd5;
        frame_start(10'd50);
        wait_run;
        queued = 2;
        wait_busy(4'b0011);
        repeat (7) begin
            @(negedge clk);
            attempt = draw_enable;
            edge_fail = 1'b1;
            @(negedge clk);
            attempt = 1'b0;
            edge_fail = 1'b0;
        end
        check(triple_count == 16'd5 && !draw_enable, "triple limit");
        check(edge_fails == 20'd7, "edge failures counted");
        cycles(2);
        check(stop_code == 3'd3 && load_allow && phase == 2'd1, "triple stop keeps loads");
        report(4'b0011, 4'b0000, {20'd0, 10'd20, 10'd30}, {20'd0, 10'd50, 10'd50});
        cycles(6);
        check(hyp_count == 16'd2 && best_count == 10'd30, "results after the triple limit");
        check(!skipped, "skipped set");
        finish_frame;

        // Results while the bound unit works are applied at once and owed
        // as steps. With N = 10 and a best of 9 the bound is first met at the
        // fourth result, and the fifth, counted while the unit is still on
        // the first best, is counted too. The stop is by the bound, and the
        // fifth result's step, still owed at the compare that met it, is
        // dropped.
        cfg_confidence = 24'h028f5c;
        cfg_hyp_limit = 16'd100;
        cfg_triple_limit = 16'd1000;
        frame_start(10'd10);
        wait_run;
        queued = 20;
        wait_busy(4'hf);
        drain_steps = 0;
        report(4'b0001, 4'b0000, {30'd0, 10'd9}, {30'd0, 10'd10});
        report(4'b0010, 4'b0010, {20'd0, 10'd0, 10'd0}, {20'd0, 10'd2, 10'd0});
        @(negedge clk);
        check(hyp_count == 16'd2, "reject behind a new best not applied at once");
        @(negedge clk);
        check(lane_busy[1], "lane behind a new best not reloaded within 3 cycles");
        report(4'b0100, 4'b0100, {10'd0, 10'd0, 20'd0}, {10'd0, 10'd2, 20'd0});
        report(4'b1000, 4'b1000, {10'd0, 30'd0}, {10'd2, 30'd0});
        report(4'b0010, 4'b0010, {20'd0, 10'd0, 10'd0}, {20'd0, 10'd2, 10'd0});
        @(negedge clk);
        check(hyp_count == 16'd5 && stop_code == 3'd0, "results counted while the bound unit works");
        cycles(150);
        check(stop_code == 3'd1 && hyp_count == 16'd5 && best_count == 10'd9, "owed steps: bound at the fourth result");
        check(dut.u_bound.owed == 6'd1 && !dut.bound_busy, "bound stop: fifth step not left owed");
        finish_frame;
        check(drain_steps == 0, "bound stop: step taken after the compare that met it");

        // A new best while the unit works restarts it with the newest best
        // and its own count, here 2, so that two owed steps meet the bound
        frame_start(10'd10);
        wait_run;
        check(dut.u_bound.owed == 6'd0, "after the bound stop: owed step not cleared by setup");
        queued = 20;
        wait_busy(4'hf);
        word_lane1 = lane_word[1];
        report(4'b0001, 4'b0000, {30'd0, 10'd5}, {30'd0, 10'd10});
        report(4'b0010, 4'b0000, {20'd0, 10'd9, 10'd0}, {20'd0, 10'd10, 10'd0});
        cycles(2);
        report(4'b0100, 4'b0100, {10'd0, 10'd0, 20'd0}, {10'd0, 10'd2, 20'd0});
        cycles(2);
        report(4'b1000, 4'b1000, {10'd0, 30'd0}, {10'd2, 30'd0});
        cycles(150);
        check(stop_code == 3'd1 && hyp_count == 16'd4, "restart: bound at the fourth result");
        check(best_word == word_lane1 && best_count == 10'd9, "restart: newest best kept");
        finish_frame;

        // Stop by the hypothesis limit with three steps owed behind a new
        // best. The restart runs to its end and the owed steps are dropped,
        // so the drain ends with the step unit, whose computation for the
        // rejections outlasts the restart.
        cfg_hyp_limit = 16'd4;
        frame_start(10'd10);
        wait_run;
        queued = 20;
        wait_busy(4'hf);
        report(4'b0001, 4'b0000, {30'd0, 10'd5}, {30'd0, 10'd10});
        report(4'b0010, 4'b0010, {20'd0, 10'd0, 10'd0}, {20'd0, 10'd2, 10'd0});
        report(4'b0100, 4'b0100, {10'd0, 10'd0, 20'd0}, {10'd0, 10'd2, 20'd0});
        report(4'b1000, 4'b1000, {10'd0, 30'd0}, {10'd2, 30'd0});
        cycles(2);
        check(stop_code == 3'd2 && hyp_count == 16'd4, "hypothesis limit, steps owed: no stop");
        check(dut.u_bound.owed == 6'd3 && dut.u_bound.computing, "hypothesis limit, steps owed: not three owed");
        drain_steps = 0;
        drain_lanes(4);
        wait_bound_done;
        check(!dut.bound_busy && dut.u_bound.owed != 6'd0, "hypothesis limit, steps owed: unit busy");
        while (dut.steps_busy) begin
            @(negedge clk);
        end
        cycles(2);
        check(phase == 2'd3, "hypothesis limit, steps owed: drain waits for them");
        finish_frame;
        check(drain_steps == 0, "hypothesis limit, steps owed: step taken in the drain");

        // The next frame starts with steps still counted as owed. The setup
        // in START clears them also with CONFIDENCE 0, where no limit is
        // formed and the unit does no work.
        cfg_confidence = 24'd0;
        cfg_hyp_limit = 16'd1;
        frame_start(10'd10);
        wait_run;
        check(dut.u_bound.owed == 6'd0 && !dut.bound_busy && !dut.u_bound.limit_valid,
              "CONFIDENCE 0 after the hypothesis limit: count not cleared");
        queued = 1;
        wait_busy(4'b0001);
        report(4'b0001, 4'b0001, {30'd0, 10'd0}, {30'd0, 10'd2});
        finish_frame;

        // A frame with the bound then meets it at the fourth result as a
        // fresh unit does.
        cfg_confidence = 24'h028f5c;
        cfg_hyp_limit = 16'd100;
        frame_start(10'd10);
        wait_run;
        check(dut.u_bound.owed == 6'd0 && !dut.bound_busy && dut.u_bound.limit_valid,
              "after the hypothesis limit: count not cleared or no limit");
        queued = 20;
        wait_busy(4'hf);
        report(4'b0001, 4'b0000, {30'd0, 10'd9}, {30'd0, 10'd10});
        cycles(60);
        report(4'b0010, 4'b0010, {20'd0, 10'd0, 10'd0}, {20'd0, 10'd2, 10'd0});
        cycles(4);
        report(4'b0100, 4'b0100, {10'd0, 10'd0, 20'd0}, {10'd0, 10'd2, 20'd0});
        cycles(4);
        check(stop_code == 3'd0 && hyp_count == 16'd3, "after the hypothesis limit: bound before the fourth result");
        report(4'b1000, 4'b1000, {10'd0, 30'd0}, {10'd2, 30'd0});
        cycles(6);
        check(stop_code == 3'd1 && hyp_count == 16'd4, "after the hypothesis limit: no bound at the fourth result");
        finish_frame;

        // A new best at the limit restarts the unit in the stop's cycle. The
        // drain waits for the whole computation, and no step follows it.
        cfg_hyp_limit = 16'd2;
        frame_start(10'd10);
        wait_run;
        queued = 20;
        wait_busy(4'hf);
        report(4'b0001, 4'b0000, {30'd0, 10'd5}, {30'd0, 10'd10});
        cycles(60);
        report(4'b0010, 4'b0000, {20'd0, 10'd7, 10'd0}, {20'd0, 10'd10, 10'd0});
        cycles(2);
        check(stop_code == 3'd2 && best_count == 10'd7 && dut.u_bound.computing,
              "new best at the hypothesis limit: no restart");
        drain_steps = 0;
        drain_lanes(6);
        check(phase == 2'd2 && dut.u_bound.computing, "new best at the hypothesis limit: drain ended in restart");
        wait_bound_done;
        cycles(2);
        check(phase == 2'd3, "new best at the hypothesis limit: no output after restart");
        finish_frame;
        check(drain_steps == 0, "new best at the hypothesis limit: step taken in the drain");

        // Triple-limit stop with steps owed. Results still count after it,
        // the three rejections counted during the new best's restart are
        // owed, and every one is taken before the run ends, as in release
        // 1.2.
        cfg_hyp_limit = 16'd100;
        cfg_triple_limit = 16'd5;
        frame_start(10'd10);
        wait_run;
        queued = 4;
        wait_busy(4'hf);
        repeat (5) begin
            @(negedge clk);
            attempt = draw_enable;
            @(negedge clk);
            attempt = 1'b0;
        end
        cycles(2);
        check(stop_code == 3'd3 && load_allow && !draw_enable, "triple limit, steps owed: no triple stop");
        triple_steps = 0;
        report(4'b0001, 4'b0000, {30'd0, 10'd5}, {30'd0, 10'd10});
        report(4'b0010, 4'b0010, {20'd0, 10'd0, 10'd0}, {20'd0, 10'd2, 10'd0});
        report(4'b0100, 4'b0100, {10'd0, 10'd0, 20'd0}, {10'd0, 10'd2, 20'd0});
        report(4'b1000, 4'b1000, {10'd0, 30'd0}, {10'd2, 30'd0});
        @(negedge clk);
        check(hyp_count == 16'd4 && best_count == 10'd5, "triple limit, steps owed: results not counted");
        check(dut.u_bound.owed == 6'd3 && dut.u_bound.computing, "triple limit, steps owed: not three owed");
        while (phase == 2'd1 && triple_steps < 10) begin
            @(negedge clk);
        end
        check(triple_steps == 3 && dut.u_bound.owed == 6'd0, "triple limit, steps owed: steps not all taken");
        check(run_end_cycle == bound_free_cycle + 1, "triple limit, steps owed: run end not after the last step");
        finish_frame;
        $display("sprt_ctrl_flow_tb: triple limit, %0d owed steps taken, unit free in cycle %0d, drain from cycle %0d",
                 triple_steps, bound_free_cycle, run_end_cycle);

        cfg_confidence = 24'd0;

        // Fewer than three matches
        frame_start(10'd2);
        cycles(3);
        check(stop_code == 3'd4 && skipped && phase == 2'd3, "two matches skip the run");
        finish_frame;
        check(frame_count == 32'd11 && pose_starts == 11, "eleven frames, eleven poses");

        // Loading stays off with ENABLE cleared until a frame starts
        control_enable = 1'b0;
        cycles(2);
        check(!load_enable, "load_enable with ENABLE cleared");
        @(negedge clk);
        load_start = 1'b1;
        @(negedge clk);
        load_start = 1'b0;
        @(negedge clk);
        check(load_enable, "a started load stops with ENABLE cleared");

        $display("sprt_ctrl_flow_tb: %0d errors", errors);
        if (errors != 0) begin
            $error("sprt_ctrl_flow_tb: FAIL");
        end else begin
            $display("sprt_ctrl_flow_tb: PASS");
        end
        $finish;
    end

    initial begin
        #2000000;
        $error("sprt_ctrl_flow_tb: watchdog");
        $finish;
    end

endmodule
