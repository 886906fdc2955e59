// ----------------------------------------------------------------------------
// pcr_latency_tb.sv   match read and lane reload latencies of pcr_top
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module pcr_latency_tb;

    localparam logic [7:0] ADDR_STATUS       = 8'h08;
    localparam logic [7:0] ADDR_HYP_LIMIT    = 8'h20;
    localparam logic [7:0] ADDR_CONFIDENCE   = 8'h2C;
    localparam logic [7:0] ADDR_SPRT_LIMIT   = 8'h38;
    localparam logic [7:0] ADDR_HYP_COUNT    = 8'h60;
    localparam logic [7:0] ADDR_SOLVED_COUNT = 8'h6C;

    // The architecture's limits; +match_read_limit= and +reload_limit= give
    // tighter ones, to see the bench fail.
    int MATCH_READ_LIMIT = 5;
    int RELOAD_LIMIT     = 7;

    // Results before this many have been seen may find the queue empty
    localparam int WARM_UP_RESULTS  = 16;

    // ------------------------------------------------------------------------
    // Ports and design
    // ------------------------------------------------------------------------
    logic         clk = 1'b0;
    logic         reg_clk = 1'b0;
    logic         rst_n = 1'b1;
    logic         reg_rst_n = 1'b1;
    logic         match_valid = 1'b0;
    wire          match_ready;
    logic [95:0]  match_data = '0;
    logic         match_last = 1'b0;
    wire          pose_valid;
    logic         pose_ready = 1'b0;
    wire [111:0]  pose_data;
    wire [9:0]    pose_inliers;
    logic         reg_req = 1'b0;
    wire          reg_ack;
    logic         reg_write = 1'b0;
    logic [7:0]   reg_addr = '0;
    logic [31:0]  reg_wdata = '0;
    wire [31:0]   reg_rdata;
    wire [6:0]    scan_out;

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
        .scan_in      (7'h0),
        .scan_out     (scan_out)
    );

    // ------------------------------------------------------------------------
    // Probes inside the design
    // ------------------------------------------------------------------------
    wire [8:0]  stream_addr       = dut.u_stream.stream_addr;
    wire        stream_addr_valid = dut.u_stream.stream_addr_valid;
    wire [3:0]  lane_in_valid     = {dut.u_lane3.in_valid, dut.u_lane2.in_valid,
                                     dut.u_lane1.in_valid, dut.u_lane0.in_valid};
    wire [95:0] lane_in_match [0:3];
    wire [3:0]  lane_in_load      = {dut.u_lane3.in_load, dut.u_lane2.in_load,
                                     dut.u_lane1.in_load, dut.u_lane0.in_load};
    wire [3:0]  lane_res_valid    = {dut.u_lane3.res_valid, dut.u_lane2.res_valid,
                                     dut.u_lane1.res_valid, dut.u_lane0.res_valid};
    wire [3:0]  lane_res_rejected = {dut.u_lane3.res_rejected, dut.u_lane2.res_rejected,
                                     dut.u_lane1.res_rejected, dut.u_lane0.res_rejected};

    // A lane's match register loads only while the lane is active or
    // loading, so only the edges after such a cycle are measured.
    wire [3:0]  lane_gate_enable  = {dut.u_lane3.gate_enable, dut.u_lane2.gate_enable,
                                     dut.u_lane1.gate_enable, dut.u_lane0.gate_enable};
    logic [3:0] lane_match_loaded = '0;

    always @(posedge clk) lane_match_loaded <= lane_gate_enable;

    assign lane_in_match[0] = dut.u_lane0.in_match;
    assign lane_in_match[1] = dut.u_lane1.in_match;
    assign lane_in_match[2] = dut.u_lane2.in_match;
    assign lane_in_match[3] = dut.u_lane3.in_match;

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------
    int          errors = 0;
    longint      cycle = 0;
    logic [95:0] frame_words [0:1023];
    int          frame_matches;
    int          address_of [logic [95:0]];

    // Stream issue cycle of each address, and the last word seen per lane
    longint      issue_cycle [0:511];
    bit          previous_addr_valid = 1'b0;
    logic [8:0]  previous_addr = '0;
    bit          previous_in_valid [0:3];
    logic [95:0] previous_in_match [0:3];
    int          read_latency_max = -1;
    int          read_latency_min = 1000;
    int          read_samples = 0;

    // Reload timing
    bit          measuring = 1'b0;
    longint      result_cycle [0:3];
    bit          result_pending [0:3];
    bit          result_rejected [0:3];
    longint      last_result_cycle [0:3];
    int          results_seen = 0;
    int          reload_max_clear = -1;
    int          reload_max_any = -1;
    int          reload_clear_rejected = 0;
    int          reload_clear_completed = 0;
    int          reload_samples = 0;

    task automatic fail(input string message);
        errors++;
        $display("ERROR [%0.3f ns] latency: %s", $realtime, message);
    endtask

    // ------------------------------------------------------------------------
    // Measurements, sampled after each rising edge
    // ------------------------------------------------------------------------
    always @(posedge clk) cycle <= cycle + 1;

    always @(negedge clk) begin
        if (rst_n && measuring) begin

            // Stream address registered in cycle k
            if (stream_addr_valid && !(previous_addr_valid && stream_addr == previous_addr))
                issue_cycle[stream_addr] = cycle;
            previous_addr_valid = stream_addr_valid;
            previous_addr = stream_addr;

            // The same match in a lane's input register in cycle m
            for (int lane = 0; lane < 4; lane++) begin
                if (lane_in_valid[lane] && lane_match_loaded[lane]
                        && !(previous_in_valid[lane] && lane_in_match[lane] == previous_in_match[lane])) begin
                    if (!address_of.exists(lane_in_match[lane]))
                        fail($sformatf("lane %0d took a match that is not in the frame", lane));
                    else if (issue_cycle[address_of[lane_in_match[lane]]] >= 0) begin
                        int latency;
                        latency = int'(cycle - issue_cycle[address_of[lane_in_match[lane]]]);
                        read_samples++;
                        if (latency > read_latency_max)
                            read_latency_max = latency;
                        if (latency < read_latency_min)
                            read_latency_min = latency;
                    end
                end
                previous_in_valid[lane] = lane_in_valid[lane];
                previous_in_match[lane] = lane_in_match[lane];
            end

            // Result in cycle c, next hypothesis taken in cycle m
            for (int lane = 0; lane < 4; lane++) begin
                if (lane_in_load[lane] && result_pending[lane]) begin
                    int latency;
                    bit contended;
                    latency = int'(cycle - result_cycle[lane]);
                    contended = 1'b0;
                    for (int other = 0; other < 4; other++)
                        if (other != lane && last_result_cycle[other] >= result_cycle[lane] - 7
                                && last_result_cycle[other] <= result_cycle[lane] + 7)
                            contended = 1'b1;
                    reload_samples++;
                    if (latency > reload_max_any)
                        reload_max_any = latency;
                    if (!contended && results_seen > WARM_UP_RESULTS) begin
                        if (latency > reload_max_clear)
                            reload_max_clear = latency;
                        if (result_rejected[lane])
                            reload_clear_rejected++;
                        else
                            reload_clear_completed++;
                    end
                    result_pending[lane] = 1'b0;
                end
                if (lane_res_valid[lane]) begin
                    result_cycle[lane] = cycle;
                    result_pending[lane] = 1'b1;
                    result_rejected[lane] = lane_res_rejected[lane];
                    last_result_cycle[lane] = cycle;
                    results_seen++;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------
    task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
        @(negedge reg_clk);
        reg_write = write;
        reg_addr = address;
        reg_wdata = data;
        reg_req = 1'b1;
        while (!reg_ack)
            @(negedge reg_clk);
        read_data = reg_rdata;
        reg_req = 1'b0;
        while (reg_ack)
            @(negedge reg_clk);
    endtask

    task automatic send_frame();
        for (int index = 0; index < frame_matches; index++) begin
            @(negedge clk);
            match_valid = 1'b1;
            match_data = frame_words[3 + index];
            match_last = index == frame_matches - 1;
            while (!match_ready)
                @(negedge clk);
            @(posedge clk);
        end
        @(negedge clk);
        match_valid = 1'b0;
        match_last = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------------
    initial begin
        real clk_period_ns;
        logic [31:0] value;
        logic [31:0] solved;
        logic [31:0] results;

        if (!$value$plusargs("period_ns=%f", clk_period_ns))
            clk_period_ns = 10.0;
        void'($value$plusargs("match_read_limit=%d", MATCH_READ_LIMIT));
        void'($value$plusargs("reload_limit=%d", RELOAD_LIMIT));
        for (int address = 0; address < 512; address++)
            issue_cycle[address] = -1;
        for (int lane = 0; lane < 4; lane++) begin
            result_pending[lane] = 1'b0;
            last_result_cycle[lane] = -100;
            previous_in_valid[lane] = 1'b0;
            previous_in_match[lane] = '0;
        end

        // Two populations on alternate indices: with an SPRT limit of 0 a
        // hypothesis whose first match belongs to the other population is
        // rejected at once, and the rest score in full, so the queue fills
        // and both kinds of result are reloaded from it.
        $readmemh("tests/cases/frames/two_populations.hex", frame_words);
        frame_matches = int'(frame_words[0][15:0]);
        for (int index = 0; index < frame_matches; index++)
            address_of[frame_words[3 + index]] = index;

        fork
            forever begin
                #(clk_period_ns / 2.0);
                clk = ~clk;
            end
            begin
                #7.3;
                forever begin
                    #10.0;
                    reg_clk = ~reg_clk;
                end
            end
            begin
                #2000000.0;
                fail("watchdog expired");
                $display("BENCH FAIL");
                $finish;
            end
        join_none

        #1.0;
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        #100.0;
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        repeat (10) @(negedge clk);
        reg_access(1'b1, ADDR_SPRT_LIMIT, 32'h0, value);
        reg_access(1'b1, ADDR_CONFIDENCE, 32'h100, value);
        reg_access(1'b1, ADDR_HYP_LIMIT, 32'd96, value);

        measuring = 1'b1;
        send_frame();
        while (!pose_valid)
            @(negedge clk);
        measuring = 1'b0;
        reg_access(1'b0, ADDR_SOLVED_COUNT, 32'h0, solved);
        reg_access(1'b0, ADDR_HYP_COUNT, 32'h0, results);
        @(negedge clk);
        pose_ready = 1'b1;
        @(negedge clk);
        pose_ready = 1'b0;

        $display("latency: %0d stream samples, match read latency %0d to %0d cycles", read_samples,
                 read_latency_min, read_latency_max);
        $display("latency: %0d reloads, %0d uncontended after warm-up (%0d after a rejection, %0d after completion)",
                 reload_samples, reload_clear_rejected + reload_clear_completed, reload_clear_rejected,
                 reload_clear_completed);
        $display("latency: longest reload %0d cycles with contention, %0d without; %0d solved for %0d results",
                 reload_max_any, reload_max_clear, solved, results);
        $display("FIGURE match_read_latency %0d", read_latency_max);
        $display("FIGURE reload_latency %0d", reload_max_clear);

        if (read_samples == 0)
            fail("no match reached a lane");
        else if (read_latency_max > MATCH_READ_LIMIT)
            fail($sformatf("match read latency %0d cycles, limit %0d", read_latency_max, MATCH_READ_LIMIT));
        if (reload_clear_rejected == 0 || reload_clear_completed == 0)
            fail("no uncontended reload after a rejection or after a completion");
        else if (reload_max_clear > RELOAD_LIMIT)
            fail($sformatf("reload latency %0d cycles, limit %0d", reload_max_clear, RELOAD_LIMIT));

        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
