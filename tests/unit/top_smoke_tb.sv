// ----------------------------------------------------------------------------
// top_smoke_tb.sv   three small frames through the whole engine
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module top_smoke_tb;

    reg          clk = 1'b0;
    reg          reg_clk = 1'b0;
    reg          rst_n = 1'b1;
    reg          reg_rst_n = 1'b1;

    always #6 clk = ~clk;

    initial begin
        #2.7;
        forever #10 reg_clk = ~reg_clk;
    end

    reg          match_valid = 1'b0;
    wire         match_ready;
    reg  [95:0]  match_data = 96'd0;
    reg          match_last = 1'b0;
    wire         pose_valid;
    reg          pose_ready = 1'b0;
    wire [111:0] pose_data;
    wire [9:0]   pose_inliers;
    reg          reg_req = 1'b0;
    wire         reg_ack;
    reg          reg_write = 1'b0;
    reg  [7:0]   reg_addr = 8'd0;
    reg  [31:0]  reg_wdata = 32'd0;
    wire [31:0]  reg_rdata;
    wire [6:0]   scan_out;

    pcr_top dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .reg_clk      (reg_clk),
        .reg_rst_n    (reg_rst_n),
        .match_valid  (match_valid),
        .match_ready  (match_ready),
        .match_data   (match_data),
        .match_last   (match_last),
        .pose_valid   (pose_valid),
        .pose_ready   (pose_ready),
        .pose_data    (pose_data),
        .pose_inliers (pose_inliers),
        .reg_req      (reg_req),
        .reg_ack      (reg_ack),
        .reg_write    (reg_write),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_rdata    (reg_rdata),
        .scan_en      (1'b0),
        .test_mode    (1'b0),
        .scan_in      (7'd0),
        .scan_out     (scan_out)
    );

    integer errors = 0;
    integer seed = 9;

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------
    reg [31:0] read_data;

    task register(input write, input [7:0] addr, input [31:0] data);
        begin
            @(posedge reg_clk);
            #1;
            reg_req   = 1'b1;
            reg_write = write;
            reg_addr  = addr;
            reg_wdata = data;
            @(posedge reg_clk);
            while (reg_ack !== 1'b1) begin
                @(posedge reg_clk);
            end
            read_data = reg_rdata;
            #1;
            reg_req = 1'b0;
            while (reg_ack !== 1'b0) begin
                @(posedge reg_clk);
                #1;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Frames
    // ------------------------------------------------------------------------
    reg  [95:0] frame [0:511];
    integer     frame_size;
    reg  [15:0] shift_x;
    reg  [15:0] shift_y;
    reg  [15:0] shift_z;

    function [15:0] coordinate(input integer unused);
        begin
            coordinate = ($random(seed) % 4000);
        end
    endfunction

    task make_frame(input integer count, input integer inliers);
        integer index;
        reg [47:0] model;
        reg [47:0] scene;
        begin
            frame_size = count;
            for (index = 0; index < count; index = index + 1) begin
                model = {coordinate(0), coordinate(0), coordinate(0)};
                if (index % count < inliers) begin
                    scene = {model[47:32] + shift_z, model[31:16] + shift_y, model[15:0] + shift_x};
                end else begin
                    scene = {coordinate(0), coordinate(0), coordinate(0)};
                end
                frame[index] = {scene, model};
            end
        end
    endtask

    task send_frame;
        integer index;
        begin
            for (index = 0; index < frame_size; index = index + 1) begin
                @(negedge clk);
                match_valid = 1'b1;
                match_data  = frame[index];
                match_last  = (index == frame_size - 1);
                @(posedge clk);
                while (!match_ready) begin
                    @(posedge clk);
                end
            end
            @(negedge clk);
            match_valid = 1'b0;
            match_last  = 1'b0;
        end
    endtask

    reg [111:0] pose_seen;
    reg [9:0]   inliers_seen;

    task take_pose;
        integer waited;
        begin
            waited = 0;
            @(negedge clk);
            pose_ready = 1'b1;
            @(posedge clk);
            while (!pose_valid) begin
                @(posedge clk);
                waited = waited + 1;
                if (waited > 2000000) begin
                    $display("top_smoke_tb: no pose");
                    errors = errors + 1;
                    $finish;
                end
            end
            pose_seen    = pose_data;
            inliers_seen = pose_inliers;
            @(negedge clk);
            pose_ready = 1'b0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Reload latency, lane result to the lane's hypothesis register
    // ------------------------------------------------------------------------
    integer edges;
    integer result_edge [0:3];
    integer latency_min = 99;
    integer latency_max = 0;
    integer latency_count = 0;
    integer lane;

    initial begin
        edges = 0;
        for (lane = 0; lane < 4; lane = lane + 1) begin
            result_edge[lane] = -1;
        end
    end

    always @(posedge clk) begin
        edges = edges + 1;
        #0.1;
        check_lane(0, dut.u_lane0.res_valid, dut.u_lane0.in_load);
        check_lane(1, dut.u_lane1.res_valid, dut.u_lane1.in_load);
        check_lane(2, dut.u_lane2.res_valid, dut.u_lane2.in_load);
        check_lane(3, dut.u_lane3.res_valid, dut.u_lane3.in_load);
    end

    task check_lane(input integer index, input valid, input load);
        integer latency;
        begin
            if (load && result_edge[index] >= 0) begin
                latency = edges - result_edge[index];
                if (latency < latency_min) latency_min = latency;
                if (latency > latency_max) latency_max = latency;
                latency_count = latency_count + 1;
                result_edge[index] = -1;
            end
            if (valid) begin
                result_edge[index] = edges;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    integer index;
    reg [155:0] expected_word;
    reg [159:0] expected_wide;

    initial begin
        #1;
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        repeat (6) @(negedge reg_clk);
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        repeat (4) @(negedge reg_clk);

        // No output unknown after the resets
        if ((^{match_ready, pose_valid, pose_data, pose_inliers, reg_ack, reg_rdata, scan_out}) === 1'bx) begin
            $display("top_smoke_tb: an output is unknown after reset");
            errors = errors + 1;
        end

        register(1'b0, 8'h00, 32'd0);
        if (read_data !== 32'h50435203) begin
            $display("top_smoke_tb: ID reads %h", read_data);
            errors = errors + 1;
        end

        // Frame 1: a translation, 40 inliers and 8 outliers
        shift_x = 16'd1200;
        shift_y = -16'd345;
        shift_z = 16'd77;
        make_frame(48, 40);
        send_frame;
        take_pose;
        expected_word = {shift_z, shift_y, shift_x, 12'd1024, 12'd0, 12'd0, 12'd0, 12'd1024, 12'd0,
                         12'd0, 12'd0, 12'd1024};
        register(1'b0, 8'h08, 32'd0);
        $display("top_smoke_tb: frame 1 pose %h, %0d inliers, status %h", pose_seen, inliers_seen,
                 read_data);
        if (pose_seen !== {shift_z, shift_y, shift_x, 48'd0, 16'd16384} || inliers_seen !== 10'd40 ||
            read_data[4:2] !== 3'd1) begin
            $display("top_smoke_tb: frame 1 wrong");
            errors = errors + 1;
        end
        for (index = 0; index < 5; index = index + 1) begin
            register(1'b0, 8'h40 + 4 * index, 32'd0);
            expected_wide = {4'd0, expected_word} >> (32 * index);
            if (read_data !== expected_wide[31:0]) begin
                $display("top_smoke_tb: BEST_HYP%0d reads %h", index, read_data);
                errors = errors + 1;
            end
        end
        register(1'b0, 8'h60, 32'd0);
        $display("top_smoke_tb: frame 1 took %0d results", read_data);

        // Frame 2: two matches skip the run
        make_frame(2, 2);
        send_frame;
        take_pose;
        register(1'b0, 8'h08, 32'd0);
        if (pose_seen !== {96'd0, 16'd16384} || inliers_seen !== 10'd0 || read_data[4:2] !== 3'd4) begin
            $display("top_smoke_tb: frame 2 wrong, pose %h status %h", pose_seen, read_data);
            errors = errors + 1;
        end

        // Frame 3: all outliers, ends at a low triple limit
        register(1'b1, 8'h24, 32'd60);
        make_frame(30, 0);
        send_frame;
        take_pose;
        register(1'b0, 8'h08, 32'd0);
        if (pose_seen !== {96'd0, 16'd16384} || inliers_seen !== 10'd0 || read_data[4:2] !== 3'd3) begin
            $display("top_smoke_tb: frame 3 wrong, pose %h status %h", pose_seen, read_data);
            errors = errors + 1;
        end
        register(1'b0, 8'h64, 32'd0);
        if (read_data !== 32'd60) begin
            $display("top_smoke_tb: frame 3 counted %0d triples", read_data);
            errors = errors + 1;
        end
        register(1'b0, 8'h74, 32'd0);
        if (read_data !== 32'd3) begin
            $display("top_smoke_tb: FRAME_COUNT reads %0d", read_data);
            errors = errors + 1;
        end

        // Frame 4: every match an inlier and no bound, so the queue fills while
        // the lanes score in full
        register(1'b1, 8'h2c, 32'd0);
        register(1'b1, 8'h20, 32'd16);
        register(1'b1, 8'h24, 32'd1000);
        shift_x = -16'd3000;
        shift_y = 16'd2;
        shift_z = 16'd900;
        make_frame(200, 200);
        send_frame;
        take_pose;
        register(1'b0, 8'h08, 32'd0);
        if (pose_seen !== {shift_z, shift_y, shift_x, 48'd0, 16'd16384} || inliers_seen !== 10'd200 ||
            read_data[4:2] !== 3'd2) begin
            $display("top_smoke_tb: frame 4 wrong, pose %h status %h", pose_seen, read_data);
            errors = errors + 1;
        end
        register(1'b0, 8'h60, 32'd0);
        if (read_data !== 32'd16) begin
            $display("top_smoke_tb: frame 4 counted %0d results", read_data);
            errors = errors + 1;
        end

        $display("top_smoke_tb: reload latency %0d to %0d edges over %0d loads", latency_min,
                 latency_max, latency_count);
        if (latency_count == 0 || latency_min != 3) begin
            $display("top_smoke_tb: reload latency out of range");
            errors = errors + 1;
        end
        $display("top_smoke_tb: %0d errors", errors);
        if (errors != 0) begin
            $error("top_smoke_tb: FAIL");
        end else begin
            $display("top_smoke_tb: PASS");
        end
        $finish;
    end

endmodule
