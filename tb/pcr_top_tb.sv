// ----------------------------------------------------------------------------
// pcr_top_tb.sv   self-checking top-level testbench of pcr_top
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module pcr_top_tb;

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------
    localparam logic [7:0] ADDR_ID             = 8'h00;
    localparam logic [7:0] ADDR_CONTROL        = 8'h04;
    localparam logic [7:0] ADDR_STATUS         = 8'h08;
    localparam logic [7:0] ADDR_FLAGS          = 8'h0C;
    localparam logic [7:0] ADDR_RESIDUAL_LIMIT = 8'h10;
    localparam logic [7:0] ADDR_EDGE_TOLERANCE = 8'h14;
    localparam logic [7:0] ADDR_EDGE_MIN       = 8'h18;
    localparam logic [7:0] ADDR_AREA_MIN       = 8'h1C;
    localparam logic [7:0] ADDR_HYP_LIMIT      = 8'h20;
    localparam logic [7:0] ADDR_TRIPLE_LIMIT   = 8'h24;
    localparam logic [7:0] ADDR_MIN_INLIERS    = 8'h28;
    localparam logic [7:0] ADDR_CONFIDENCE     = 8'h2C;
    localparam logic [7:0] ADDR_SPRT_DELTA     = 8'h30;
    localparam logic [7:0] ADDR_SPRT_EPSILON   = 8'h34;
    localparam logic [7:0] ADDR_SPRT_LIMIT     = 8'h38;
    localparam logic [7:0] ADDR_SEED           = 8'h3C;
    localparam logic [7:0] ADDR_BEST_HYP0      = 8'h40;
    localparam logic [7:0] ADDR_BEST_INLIERS   = 8'h54;
    localparam logic [7:0] ADDR_MATCH_COUNT    = 8'h58;
    localparam logic [7:0] ADDR_HYP_COUNT      = 8'h60;
    localparam logic [7:0] ADDR_TRIPLE_COUNT   = 8'h64;
    localparam logic [7:0] ADDR_EDGE_FAILS     = 8'h68;
    localparam logic [7:0] ADDR_SOLVED_COUNT   = 8'h6C;
    localparam logic [7:0] ADDR_RUN_CYCLES     = 8'h70;
    localparam logic [7:0] ADDR_FRAME_COUNT    = 8'h74;

    localparam logic [31:0] ID_VALUE = 32'h50435203;

    // Register kinds and read masks, by word address
    localparam int KIND_UNMAPPED = 0;
    localparam int KIND_RO       = 1;
    localparam int KIND_RW       = 2;
    localparam int KIND_W1C      = 3;

    // ------------------------------------------------------------------------
    // Limits and tolerances
    // ------------------------------------------------------------------------
`ifdef PCR_LANE_MULTS
    localparam int LANE_MULTS = `PCR_LANE_MULTS;
`else
    localparam int LANE_MULTS = 9;
`endif
    localparam int STREAM_STEP = (9 + LANE_MULTS - 1) / LANE_MULTS;

    // Scoring is 512 matches plus 32 cycles of fill at one match per cycle;
    // at fewer multipliers the stream step stretches the 512.
    localparam int  SCORE_CYCLES_LIMIT   = 512 * STREAM_STEP + 32;
    localparam int  QUEUE_DEPTH          = 256;
    localparam int  QUEUE_TRIPLES        = 300 + 120 / STREAM_STEP;
    localparam int  SOLVER_CYCLES_LIMIT  = 40;
    localparam int  ACCESS_CYCLES_LIMIT  = 12;
    localparam int  STOP_LATE_RESULTS    = 52;
    localparam real UNIT_TOLERANCE       = 1.0 / 512.0;
    localparam real ROTATION_TOLERANCE   = 4.0 / 1024.0;

    // Synthetic frames: distance from the known pose
    localparam real KNOWN_ROTATION_DEGREES = 2.0;
    localparam real KNOWN_TRANSLATION_LSB  = 24.0;

    localparam int EXPECT_ANY      = 0;
    localparam int EXPECT_POSE     = 1;
    localparam int EXPECT_IDENTITY = 2;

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
    logic         scan_en = 1'b0;
    logic         test_mode = 1'b0;
    logic [6:0]   scan_in = '0;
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
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    int monitor_errors;
    int monitor_matches;
    int monitor_frames;
    int monitor_poses;

    pcr_tb_monitor u_monitor (
        .clk           (clk),
        .reg_clk       (reg_clk),
        .rst_n         (rst_n),
        .reg_rst_n     (reg_rst_n),
        .match_valid   (match_valid),
        .match_ready   (match_ready),
        .match_data    (match_data),
        .match_last    (match_last),
        .pose_valid    (pose_valid),
        .pose_ready    (pose_ready),
        .pose_data     (pose_data),
        .pose_inliers  (pose_inliers),
        .reg_req       (reg_req),
        .reg_ack       (reg_ack),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_rdata     (reg_rdata),
        .errors        (monitor_errors),
        .matches_taken (monitor_matches),
        .frames_loaded (monitor_frames),
        .poses_taken   (monitor_poses)
    );

    // ------------------------------------------------------------------------
    // Testbench state
    // ------------------------------------------------------------------------
    string       test_name;
    int          errors = 0;
    int unsigned random_state = 32'h1;
    real         clk_period_ns = 12.0;
    real         reg_clk_period_ns = 20.0;
    longint      core_cycle = 0;
    longint      reg_cycle = 0;
    int          core_resets = 0;
    int          reg_resets = 0;
    bit          reg_lock = 1'b0;

    // Current frame, as read from its file
    logic [95:0] frame_words [0:1023];
    string       frame_name;
    int          frame_matches;
    int          frame_stored;
    int          frame_planted;
    bit          frame_known;
    bit          frame_exact;
    bit          frame_expected;
    logic [95:0] frame_result [0:4];
    bit          frame_edge_registers;
    real         true_quaternion [0:3];
    real         true_translation [0:2];

    // Register shadows and the configuration the current run was given
    logic [31:0] shadow [0:63];
    logic [31:0] run_residual_limit;
    logic [31:0] run_min_inliers;
    logic [31:0] run_hyp_limit;
    logic [31:0] run_triple_limit;
    logic [31:0] run_confidence;
    logic [1:0]  flags_expected = 2'b00;
    int          frames_since_reset = 0;

    // Driver handshakes
    bit          sender_busy = 1'b0;
    int          sender_gap_percent = 0;
    int          sender_first_index = 0;
    bit          follow_enable = 1'b0;
    logic [95:0] follow_word;
    bit          poll_stop = 1'b0;
    bit          pose_seen = 1'b0;
    logic [111:0] seen_pose;
    logic [9:0]  seen_inliers;

    // Run-time samples of BEST_INLIERS and HYP_COUNT
    int          poll_count;
    int          poll_best [0:4095];
    int          poll_hyps [0:4095];
    bit          watch_queue = 1'b0;
    int          queue_backlog;

    // Extra expectations for the next frame
    int          expect_stop = -1;
    bit          expect_no_hypotheses = 1'b0;

    // Results of the last checked frame
    logic [155:0] last_hyp;
    int          last_status;
    int          last_best;
    int          last_hyps;
    int          last_triples;
    int          last_edge_fails;
    int          last_solved;
    int          last_run_cycles;
    int          last_pose_inliers;
    real         last_rotation_error;
    real         last_translation_error;

    // ------------------------------------------------------------------------
    // Reporting and random numbers
    // ------------------------------------------------------------------------
    // Stops the run once the errors can no longer be told apart
    task automatic fail(input string message);
        errors++;
        $display("ERROR [%0.3f ns] %s: %s", $realtime, test_name, message);
        if (errors >= 40) begin
            $display("test %s: stopped after %0d errors", test_name, errors);
            $display("BENCH FAIL");
            $finish;
        end
    endtask

    function automatic int unsigned next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int random_range(input int low, input int high);
        return low + int'(next_random() % (high - low + 1));
    endfunction

    function automatic real random_fraction();
        return real'(next_random() % 1000) / 1000.0;
    endfunction

    // ------------------------------------------------------------------------
    // Clocks and cycle counters
    // ------------------------------------------------------------------------
    always @(posedge clk) core_cycle <= core_cycle + 1;
    always @(posedge reg_clk) reg_cycle <= reg_cycle + 1;
    always @(negedge rst_n) core_resets++;
    always @(negedge reg_rst_n) reg_resets++;

    longint reset_release_cycle = -1000;
    int     slowest_first_access = 0;
    always @(posedge rst_n or posedge reg_rst_n) reset_release_cycle = reg_cycle;

    // Last match of a frame accepted, and the pose offered
    longint last_match_cycle = 0;
    longint pose_offer_cycle = 0;
    logic   pose_valid_before = 1'b0;

    always @(posedge clk) begin
        pose_valid_before <= pose_valid;
        if (match_valid && match_ready && match_last)
            last_match_cycle <= core_cycle;
        if (pose_valid && !pose_valid_before)
            pose_offer_cycle <= core_cycle;
    end

    task automatic wait_core(input int cycles);
        repeat (cycles) @(negedge clk);
    endtask

    task automatic wait_reg(input int cycles);
        repeat (cycles) @(negedge reg_clk);
    endtask

    // ------------------------------------------------------------------------
    // Register description
    // ------------------------------------------------------------------------
    function automatic int register_kind(input logic [7:0] address);
        case (address)
            ADDR_ID, ADDR_STATUS, ADDR_BEST_INLIERS, ADDR_MATCH_COUNT, ADDR_HYP_COUNT,
            ADDR_TRIPLE_COUNT, ADDR_EDGE_FAILS, ADDR_SOLVED_COUNT, ADDR_RUN_CYCLES,
            ADDR_FRAME_COUNT:
                return KIND_RO;
            8'h40, 8'h44, 8'h48, 8'h4C, 8'h50:
                return KIND_RO;
            ADDR_FLAGS:
                return KIND_W1C;
            ADDR_CONTROL, ADDR_RESIDUAL_LIMIT, ADDR_EDGE_TOLERANCE, ADDR_EDGE_MIN, ADDR_AREA_MIN,
            ADDR_HYP_LIMIT, ADDR_TRIPLE_LIMIT, ADDR_MIN_INLIERS, ADDR_CONFIDENCE, ADDR_SPRT_DELTA,
            ADDR_SPRT_EPSILON, ADDR_SPRT_LIMIT, ADDR_SEED:
                return KIND_RW;
            default:
                return KIND_UNMAPPED;
        endcase
    endfunction

    // The widths of SPRT_DELTA, SPRT_EPSILON and SPRT_LIMIT follow from their
    // 16-bit fixed-point formats.
    function automatic logic [31:0] register_mask(input logic [7:0] address);
        case (address)
            ADDR_CONTROL:        return 32'h0000_0001;
            ADDR_STATUS:         return 32'h0000_003F;
            ADDR_FLAGS:          return 32'h0000_0003;
            ADDR_EDGE_TOLERANCE: return 32'h0000_00FF;
            ADDR_AREA_MIN:       return 32'h0000_FFFF;
            ADDR_HYP_LIMIT:      return 32'h0000_FFFF;
            ADDR_TRIPLE_LIMIT:   return 32'h0000_FFFF;
            ADDR_MIN_INLIERS:    return 32'h0000_03FF;
            ADDR_CONFIDENCE:     return 32'h00FF_FFFF;
            ADDR_SPRT_DELTA:     return 32'h0000_FFFF;
            ADDR_SPRT_EPSILON:   return 32'h0000_FFFF;
            ADDR_SPRT_LIMIT:     return 32'h0000_FFFF;
            8'h50:               return 32'h0FFF_FFFF;
            ADDR_BEST_INLIERS:   return 32'h0000_03FF;
            ADDR_MATCH_COUNT:    return 32'h0000_03FF;
            default:             return 32'hFFFF_FFFF;
        endcase
    endfunction

    function automatic logic [31:0] reset_value(input logic [7:0] address);
        case (address)
            ADDR_ID:             return ID_VALUE;
            ADDR_CONTROL:        return 32'h0000_0001;
            ADDR_RESIDUAL_LIMIT: return 32'h0000_0400;
            ADDR_EDGE_TOLERANCE: return 32'h0000_0010;
            ADDR_EDGE_MIN:       return 32'h0001_0000;
            ADDR_AREA_MIN:       return 32'h0000_0800;
            ADDR_HYP_LIMIT:      return 32'h0000_07D0;
            ADDR_TRIPLE_LIMIT:   return 32'h0000_4E20;
            ADDR_MIN_INLIERS:    return 32'h0000_0008;
            ADDR_CONFIDENCE:     return 32'h0002_8F5C;
            ADDR_SPRT_DELTA:     return 32'h0000_0CCD;
            ADDR_SPRT_EPSILON:   return 32'h0000_3333;
            ADDR_SPRT_LIMIT:     return 32'h0000_0400;
            ADDR_SEED:           return 32'h1F2E_3D4C;
            default:             return 32'h0000_0000;
        endcase
    endfunction

    task automatic reset_shadows();
        for (int word = 0; word < 64; word++)
            shadow[word] = reset_value(8'(word * 4));
        flags_expected = 2'b00;
        frames_since_reset = 0;
    endtask

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------
    // One four-phase transfer, raised at once. It ends early, with done low,
    // when reg_rst_n is asserted, since the requester shares that reset.
    task automatic reg_transfer_body(input bit write, input logic [7:0] address, input logic [31:0] data,
                                     output logic [31:0] read_data, output bit done);
        longint start_cycle;
        int     core_resets_at_start;
        int     reg_resets_at_start;
        longint latency;

        done = 1'b0;
        read_data = '0;
        if (!reg_rst_n)
            return;
        reg_write = write;
        reg_addr = address;
        reg_wdata = data;
        reg_req = 1'b1;
        start_cycle = reg_cycle;
        core_resets_at_start = core_resets;
        reg_resets_at_start = reg_resets;

        while (!reg_ack) begin
            @(negedge reg_clk);
            if (!reg_rst_n || reg_resets != reg_resets_at_start)
                return;
            if (reg_cycle - start_cycle > 5000) begin
                fail($sformatf("no reg_ack for the access to 0x%02x", address));
                reg_req = 1'b0;
                return;
            end
        end
        // The first access after a reset may wait for the other side of the
        // bridge to finish the transfer that the reset cut.
        latency = reg_cycle - start_cycle;
        if (start_cycle - reset_release_cycle < 16) begin
            if (latency > slowest_first_access)
                slowest_first_access = int'(latency);
            if (latency > 2 * ACCESS_CYCLES_LIMIT && core_resets == core_resets_at_start)
                fail($sformatf("first access after a reset, to 0x%02x, took %0d reg_clk cycles",
                               address, latency));
        end else if (latency > ACCESS_CYCLES_LIMIT && core_resets == core_resets_at_start && rst_n)
            fail($sformatf("access to 0x%02x took %0d reg_clk cycles, limit %0d",
                           address, latency, ACCESS_CYCLES_LIMIT));
        read_data = reg_rdata;

        // The requester may hold its request for a few cycles after reg_ack
        repeat (random_range(0, 2)) begin
            @(negedge reg_clk);
            if (!reg_rst_n || reg_resets != reg_resets_at_start)
                return;
        end
        reg_req = 1'b0;

        while (reg_ack) begin
            @(negedge reg_clk);
            if (!reg_rst_n || reg_resets != reg_resets_at_start)
                return;
            if (reg_cycle - start_cycle > 10000) begin
                fail($sformatf("reg_ack stayed high after the access to 0x%02x", address));
                return;
            end
        end
        done = 1'b1;
    endtask

    // Transfers and frame checks each run in one process of their own, which
    // keeps the simulator from copying their code into every caller.
    bit          transfer_request = 1'b0;
    bit          transfer_write;
    logic [7:0]  transfer_address;
    logic [31:0] transfer_data;
    logic [31:0] transfer_read_data;
    bit          transfer_done;

    task automatic reg_transfer(input bit write, input logic [7:0] address, input logic [31:0] data,
                                output logic [31:0] read_data, output bit done);
        transfer_write = write;
        transfer_address = address;
        transfer_data = data;
        transfer_request = 1'b1;
        wait (!transfer_request);
        read_data = transfer_read_data;
        done = transfer_done;
    endtask

    initial forever begin
        wait (transfer_request);
        reg_transfer_body(transfer_write, transfer_address, transfer_data, transfer_read_data, transfer_done);
        transfer_request = 1'b0;
    end

    task automatic reg_lock_take();
        while (reg_lock)
            @(negedge reg_clk);
        reg_lock = 1'b1;
    endtask

    task automatic reg_lock_give();
        reg_lock = 1'b0;
    endtask

    task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
        bit done;
        reg_lock_take();
        @(negedge reg_clk);
        reg_transfer(1'b0, address, '0, data, done);
        reg_lock_give();
        if (!done)
            fail($sformatf("read of 0x%02x did not complete", address));
    endtask

    // Raises the request at once, for an access in the first cycle after a reset
    task automatic reg_read_now(input logic [7:0] address, output logic [31:0] data);
        bit done;
        reg_lock_take();
        reg_transfer(1'b0, address, '0, data, done);
        reg_lock_give();
        if (!done)
            fail($sformatf("read of 0x%02x did not complete", address));
    endtask

    task automatic reg_write_word(input logic [7:0] address, input logic [31:0] data);
        logic [31:0] unused;
        bit done;
        reg_lock_take();
        @(negedge reg_clk);
        reg_transfer(1'b1, address, data, unused, done);
        reg_lock_give();
        if (!done)
            fail($sformatf("write of 0x%02x did not complete", address));
        if (register_kind(address) == KIND_RW)
            shadow[address[7:2]] = data & register_mask(address);
    endtask

    task automatic expect_register(input logic [7:0] address, input logic [31:0] expected,
                                   input string what);
        logic [31:0] value;
        reg_read(address, value);
        if (value !== expected)
            fail($sformatf("%s: register 0x%02x reads 0x%08x, expected 0x%08x",
                           what, address, value, expected));
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    // From a random start a reset synchronizer may already hold 0, so its
    // output never falls and registers on gated clocks keep their start
    // values. A first pulse sets the synchronizers and the second gives the
    // falling edge.
    task automatic power_on_reset();
        match_valid = 1'b0;
        match_last = 1'b0;
        pose_ready = 1'b0;
        reg_req = 1'b0;
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        #1.0;
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        wait_core(8);
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        wait_core(8);
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        wait_core(8);
        #(random_fraction() * clk_period_ns);
        rst_n = 1'b1;
        #(random_fraction() * reg_clk_period_ns);
        reg_rst_n = 1'b1;
        reset_shadows();
        wait_core(8);
    endtask

    // ------------------------------------------------------------------------
    // Frames
    // ------------------------------------------------------------------------
    function automatic real q14(input logic [15:0] value);
        return real'($signed(value)) / 16384.0;
    endfunction

    task automatic load_frame(input string name);
        string path;
        logic [95:0] header;
        for (int index = 0; index < 1024; index++)
            frame_words[index] = '0;
        path = {"tests/cases/frames/", name, ".hex"};
        $readmemh(path, frame_words);
        header = frame_words[0];
        frame_name = name;
        frame_matches = int'(header[15:0]);
        frame_planted = int'(header[31:16]);
        frame_known = header[32];
        frame_exact = header[33];
        frame_expected = header[34];
        frame_edge_registers = header[34] && header[35];
        frame_stored = frame_matches > 512 ? 512 : frame_matches;
        if (frame_matches == 0)
            fail($sformatf("frame %s could not be read from %s", name, path));
        for (int axis = 0; axis < 4; axis++)
            true_quaternion[axis] = q14(frame_words[1][16 * axis +: 16]);
        for (int axis = 0; axis < 3; axis++)
            true_translation[axis] = real'($signed(frame_words[2][32 * axis +: 32]));
        for (int part = 0; part < 5; part++)
            frame_result[part] = frame_expected ? frame_words[3 + frame_matches + part] : '0;
        if (!frame_edge_registers)
            frame_result[4] = {48'h0, 16'(reset_value(ADDR_AREA_MIN)), reset_value(ADDR_EDGE_MIN)};
    endtask

    // Sends the current frame. The first match is offered at once, later
    // ones on falling edges; a core reset abandons the frame.
    task automatic send_frame();
        int resets_at_start;
        int waited;
        bit aborted;

        resets_at_start = core_resets;
        sender_busy = 1'b1;
        aborted = 1'b0;
        for (int index = sender_first_index; index < frame_matches && !aborted; index++) begin
            if (index > sender_first_index && random_range(0, 99) < sender_gap_percent) begin
                match_valid = 1'b0;
                match_last = 1'b0;
                wait_core(random_range(1, 3));
            end
            match_valid = 1'b1;
            match_data = frame_words[3 + index];
            match_last = (index == frame_matches - 1);
            waited = 0;
            while (!match_ready && !aborted) begin
                @(negedge clk);
                waited++;
                if (waited > 400000) begin
                    fail($sformatf("frame %s: match %0d not accepted", frame_name, index));
                    aborted = 1'b1;
                end
                if (core_resets != resets_at_start)
                    aborted = 1'b1;
            end

            // Accepted at the next rising edge
            if (!aborted) begin
                @(posedge clk);
                @(negedge clk);
            end
            if (core_resets != resets_at_start)
                aborted = 1'b1;
        end
        match_last = 1'b0;

        // A matcher streaming frames back to back offers the next frame's
        // first match at once and holds it.
        if (follow_enable && !aborted) begin
            match_valid = 1'b1;
            match_data = follow_word;
            while (!match_ready && !aborted) begin
                @(negedge clk);
                if (core_resets != resets_at_start)
                    aborted = 1'b1;
            end
            if (!aborted) begin
                @(posedge clk);
                @(negedge clk);
            end
        end
        match_valid = 1'b0;
        sender_busy = 1'b0;
    endtask

    // Loads a frame, takes the configuration it will run with and starts the
    // matcher side in the background.
    task automatic start_frame(input string name, input int gap_percent);
        load_frame(name);
        run_residual_limit = shadow[ADDR_RESIDUAL_LIMIT[7:2]];
        run_min_inliers = shadow[ADDR_MIN_INLIERS[7:2]];
        run_hyp_limit = shadow[ADDR_HYP_LIMIT[7:2]];
        run_triple_limit = shadow[ADDR_TRIPLE_LIMIT[7:2]];
        run_confidence = shadow[ADDR_CONFIDENCE[7:2]];
        if (frame_matches > 512)
            flags_expected[0] = 1'b1;
        sender_gap_percent = gap_percent;
        sender_busy = 1'b1;
        fork
            send_frame();
        join_none
        #0;
    endtask

    task automatic wait_pose(output bit ok);
        int resets_at_start;
        longint start_cycle;
        resets_at_start = core_resets;
        start_cycle = core_cycle;
        ok = 1'b0;
        while (!pose_valid) begin
            @(negedge clk);
            if (core_resets != resets_at_start)
                return;
            if (core_cycle - start_cycle > 2000000) begin
                fail($sformatf("frame %s: no pose", frame_name));
                return;
            end
        end
        seen_pose = pose_data;
        seen_inliers = pose_inliers;
        ok = 1'b1;
    endtask

    // Takes the pose with pose_ready high in ready_percent of the cycles,
    // after stall_cycles with it low.
    task automatic release_pose(input int ready_percent, input int stall_cycles);
        int resets_at_start;
        bit taken;
        resets_at_start = core_resets;
        pose_ready = 1'b0;
        @(negedge clk);
        wait_core(stall_cycles);
        taken = 1'b0;
        while (!taken) begin
            if (core_resets != resets_at_start) begin
                pose_ready = 1'b0;
                return;
            end
            pose_ready = random_range(0, 99) < ready_percent;
            if (pose_valid && pose_ready) begin
                if (pose_data !== seen_pose || pose_inliers !== seen_inliers)
                    fail($sformatf("frame %s: pose changed before it was taken", frame_name));
                taken = 1'b1;
            end
            @(negedge clk);
        end
        pose_ready = 1'b0;
        frames_since_reset++;
    endtask

    // ------------------------------------------------------------------------
    // Run-time polling
    // ------------------------------------------------------------------------
    task automatic poll_run();
        logic [31:0] status;
        logic [31:0] best;
        logic [31:0] hyps;
        logic [31:0] solved;
        int previous_phase;
        int previous_best;
        int previous_hyps;
        previous_phase = 0;
        previous_best = 0;
        previous_hyps = 0;
        poll_count = 0;
        while (!poll_stop) begin
            reg_read(ADDR_STATUS, status);
            if (poll_stop)
                break;
            if (int'(status[1:0]) < previous_phase && !pose_valid)
                fail($sformatf("frame %s: STATUS.PHASE went from %0d to %0d", frame_name,
                               previous_phase, status[1:0]));
            previous_phase = int'(status[1:0]);
            if (status[1:0] == 2'd1 || status[1:0] == 2'd2) begin
                reg_read(ADDR_BEST_INLIERS, best);
                reg_read(ADDR_HYP_COUNT, hyps);
                if (int'(best) < previous_best || int'(hyps) < previous_hyps)
                    fail($sformatf("frame %s: BEST_INLIERS or HYP_COUNT fell during the run", frame_name));
                previous_best = int'(best);
                previous_hyps = int'(hyps);
                if (watch_queue) begin
                    reg_read(ADDR_SOLVED_COUNT, solved);
                    if (int'(solved) - int'(hyps) > queue_backlog)
                        queue_backlog = int'(solved) - int'(hyps);
                end
                if (poll_count < 4096) begin
                    poll_best[poll_count] = int'(best);
                    poll_hyps[poll_count] = int'(hyps);
                    poll_count++;
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Scoring by the residual rule
    // ------------------------------------------------------------------------
    function automatic longint residual(input logic [155:0] hyp, input logic [95:0] match);
        longint rotation [0:8];
        longint point [0:2];
        longint scene [0:2];
        longint translation [0:2];
        longint sum;
        longint difference;
        longint error;
        for (int entry = 0; entry < 9; entry++)
            rotation[entry] = longint'($signed(hyp[12 * entry +: 12]));
        for (int axis = 0; axis < 3; axis++) begin
            translation[axis] = longint'($signed(hyp[108 + 16 * axis +: 16]));
            point[axis] = longint'($signed(match[16 * axis +: 16]));
            scene[axis] = longint'($signed(match[48 + 16 * axis +: 16]));
        end
        error = 0;
        for (int row = 0; row < 3; row++) begin
            sum = rotation[3 * row] * point[0] + rotation[3 * row + 1] * point[1]
                + rotation[3 * row + 2] * point[2];
            difference = ((sum + 512) >>> 10) + translation[row] - scene[row];
            error += difference * difference;
        end
        if (error > 64'sh0000_0000_FFFF_FFFF)
            error = 64'sh0000_0000_FFFF_FFFF;
        return error;
    endfunction

    function automatic int recount(input logic [155:0] hyp, input logic [31:0] limit);
        int count;
        count = 0;
        for (int index = 0; index < frame_stored; index++)
            if (residual(hyp, frame_words[3 + index]) <= longint'({32'h0, limit}))
                count++;
        return count;
    endfunction

    // ------------------------------------------------------------------------
    // Stopping bound
    // ------------------------------------------------------------------------
    // Real-valued k_max for the best count, or -1 where there is no bound.
    function automatic real bound_real(input int best, input int match_total, input logic [31:0] confidence);
        real ratio;
        real miss;
        if (best <= 0 || confidence == 0)
            return -1.0;
        ratio = real'(best) / real'(match_total);
        miss = 1.0 - ratio * ratio * ratio;
        if (miss <= 0.0)
            return 0.0;
        return $ln(real'(confidence) / 16777216.0) / $ln(miss);
    endfunction

    // ------------------------------------------------------------------------
    // Frame check
    // ------------------------------------------------------------------------
    // Reads the results while the pose is held, recounts the inliers of the
    // best hypothesis word and holds the pose, the counters and the stop to
    // the rules.
    task automatic check_frame(input int expect_kind, input bit polled);
        logic [31:0] status;
        logic [31:0] flags;
        logic [31:0] word;
        logic [155:0] hyp;
        logic [31:0] best_inliers;
        logic [31:0] match_count;
        logic [31:0] hyps;
        logic [31:0] triples;
        logic [31:0] edge_fails;
        logic [31:0] solved;
        logic [31:0] run_cycles;
        logic [31:0] frame_count;
        int stop;
        bit best_valid;
        bit identity;
        int counted;
        real quaternion [0:3];
        real norm;
        real rotation [0:8];
        real hyp_rotation [0:8];
        real worst;
        real dot;
        real angle;
        real distance;
        real bound;
        int required;
        int tolerance;
        int first_seen;
        string tag;

        tag = $sformatf("frame %s", frame_name);

        // Registers
        reg_read(ADDR_STATUS, status);
        reg_read(ADDR_FLAGS, flags);
        for (int part = 0; part < 5; part++) begin
            reg_read(8'(ADDR_BEST_HYP0 + 4 * part), word);
            if (part < 4)
                hyp[32 * part +: 32] = word;
            else
                hyp[155:128] = word[27:0];
            if (part == 4 && word[31:28] != 4'd0)
                fail($sformatf("%s: BEST_HYP4 bits 31:28 are not 0", tag));
        end
        reg_read(ADDR_BEST_INLIERS, best_inliers);
        reg_read(ADDR_MATCH_COUNT, match_count);
        reg_read(ADDR_HYP_COUNT, hyps);
        reg_read(ADDR_TRIPLE_COUNT, triples);
        reg_read(ADDR_EDGE_FAILS, edge_fails);
        reg_read(ADDR_SOLVED_COUNT, solved);
        reg_read(ADDR_RUN_CYCLES, run_cycles);
        reg_read(ADDR_FRAME_COUNT, frame_count);

        stop = int'(status[4:2]);
        best_valid = status[5];
        last_hyp = hyp;
        last_status = int'(status);
        last_best = int'(best_inliers);
        last_hyps = int'(hyps);
        last_triples = int'(triples);
        last_edge_fails = int'(edge_fails);
        last_solved = int'(solved);
        last_run_cycles = int'(run_cycles);
        last_pose_inliers = int'(seen_inliers);
        last_rotation_error = -1.0;
        last_translation_error = -1.0;

        // Status, flags and counts
        if (status[1:0] != 2'd3)
            fail($sformatf("%s: STATUS.PHASE is %0d while the pose waits, expected 3", tag, status[1:0]));
        if (status[31:6] != 0)
            fail($sformatf("%s: STATUS has unused bits set (0x%08x)", tag, status));
        if (flags[1:0] !== flags_expected)
            fail($sformatf("%s: FLAGS reads %0b, expected %0b", tag, flags[1:0], flags_expected));
        if (flags[31:2] != 0)
            fail($sformatf("%s: FLAGS has unused bits set", tag));
        if (int'(match_count) != frame_stored)
            fail($sformatf("%s: MATCH_COUNT %0d, expected %0d", tag, match_count, frame_stored));
        if (int'(frame_count) != frames_since_reset)
            fail($sformatf("%s: FRAME_COUNT %0d, expected %0d", tag, frame_count, frames_since_reset));
        if (best_inliers[31:10] != 0)
            fail($sformatf("%s: BEST_INLIERS has unused bits set", tag));

        // The best hypothesis word, recounted
        identity = frame_stored < 3 || !best_valid || best_inliers < run_min_inliers;
        counted = -1;
        if (frame_stored >= 3 && best_valid) begin
            counted = recount(hyp, run_residual_limit);
            if (counted != int'(best_inliers))
                fail($sformatf("%s: best hypothesis recounts to %0d inliers, BEST_INLIERS is %0d",
                               tag, counted, best_inliers));
        end

        if (identity) begin
            if (seen_pose !== {48'h0, 16'h0, 16'h0, 16'h0, 16'h4000} || seen_inliers !== 10'd0)
                fail($sformatf("%s: expected the identity pose with 0 inliers, got %028x with %0d",
                               tag, seen_pose, seen_inliers));
        end else begin
            if (int'(seen_inliers) != int'(best_inliers))
                fail($sformatf("%s: pose_inliers %0d, BEST_INLIERS %0d", tag, seen_inliers, best_inliers));
            if (int'(seen_inliers) != counted)
                fail($sformatf("%s: pose_inliers %0d, recount of the best word %0d", tag, seen_inliers, counted));
            if (seen_pose[111:64] !== hyp[155:108])
                fail($sformatf("%s: pose translation %012x differs from the best word's %012x",
                               tag, seen_pose[111:64], hyp[155:108]));
            if (seen_pose[15])
                fail($sformatf("%s: qw is negative", tag));

            // Unit quaternion, and its rotation against the word's
            norm = 0.0;
            for (int axis = 0; axis < 4; axis++) begin
                quaternion[axis] = q14(seen_pose[16 * axis +: 16]);
                norm += quaternion[axis] * quaternion[axis];
            end
            if ((norm - 1.0 > UNIT_TOLERANCE) || (1.0 - norm > UNIT_TOLERANCE))
                fail($sformatf("%s: |q|^2 = %f, not within 2^-9 of 1", tag, norm));
            if (norm > 0.0) begin
                quaternion_matrix(quaternion, rotation);
                worst = 0.0;
                for (int entry = 0; entry < 9; entry++) begin
                    hyp_rotation[entry] = real'($signed(hyp[12 * entry +: 12])) / 1024.0;
                    if (rotation[entry] - hyp_rotation[entry] > worst)
                        worst = rotation[entry] - hyp_rotation[entry];
                    if (hyp_rotation[entry] - rotation[entry] > worst)
                        worst = hyp_rotation[entry] - rotation[entry];
                end
                if (worst > ROTATION_TOLERANCE)
                    fail($sformatf("%s: quaternion's rotation is %0.5f from the best word's, limit %0.5f",
                                   tag, worst, ROTATION_TOLERANCE));
            end

            // Distance from the known pose
            if (frame_known && norm > 0.0) begin
                dot = 0.0;
                for (int axis = 0; axis < 4; axis++)
                    dot += quaternion[axis] * true_quaternion[axis];
                dot = dot / $sqrt(norm);
                if (dot < 0.0)
                    dot = -dot;
                if (dot > 1.0)
                    dot = 1.0;
                angle = 2.0 * $acos(dot) * 180.0 / 3.14159265358979;
                distance = 0.0;
                for (int axis = 0; axis < 3; axis++)
                    distance += (real'($signed(seen_pose[64 + 16 * axis +: 16])) - true_translation[axis])
                              * (real'($signed(seen_pose[64 + 16 * axis +: 16])) - true_translation[axis]);
                distance = $sqrt(distance);
                last_rotation_error = angle;
                last_translation_error = distance;
            end
        end

        if (expect_kind == EXPECT_IDENTITY && !identity)
            fail($sformatf("%s: expected the identity pose, got %0d inliers", tag, seen_inliers));
        if (expect_kind == EXPECT_POSE) begin
            if (identity)
                fail($sformatf("%s: expected the known pose, got the identity (best %0d, valid %0d)",
                               tag, best_inliers, best_valid));
            else if (frame_known) begin
                if (last_rotation_error > KNOWN_ROTATION_DEGREES)
                    fail($sformatf("%s: rotation %0.2f degrees from the known pose, limit %0.1f",
                                   tag, last_rotation_error, KNOWN_ROTATION_DEGREES));
                if (last_translation_error > KNOWN_TRANSLATION_LSB)
                    fail($sformatf("%s: translation %0.1f LSB from the known pose, limit %0.1f",
                                   tag, last_translation_error, KNOWN_TRANSLATION_LSB));
                required = frame_exact ? frame_planted : frame_planted * 9 / 10;
                if (int'(seen_inliers) < required)
                    fail($sformatf("%s: %0d inliers, at least %0d of the %0d planted expected",
                                   tag, seen_inliers, required, frame_planted));
            end
        end

        // Counters against each other and the limits
        if (frame_stored >= 3) begin
            if (hyps > solved)
                fail($sformatf("%s: HYP_COUNT %0d above SOLVED_COUNT %0d", tag, hyps, solved));
            if (solved > triples)
                fail($sformatf("%s: SOLVED_COUNT %0d above TRIPLE_COUNT %0d", tag, solved, triples));
            if (triples > run_triple_limit)
                fail($sformatf("%s: TRIPLE_COUNT %0d above TRIPLE_LIMIT %0d", tag, triples, run_triple_limit));
            if (run_cycles == 0)
                fail($sformatf("%s: RUN_CYCLES is 0 after a run", tag));
        end

        // At the triple limit every hypothesis already solved is scored
        if (frame_stored >= 3 && stop == 3 && hyps != solved)
            fail($sformatf("%s: triple limit stop with HYP_COUNT %0d, SOLVED_COUNT %0d", tag, hyps, solved));

        // Stop taken
        bound = bound_real(best_valid ? int'(best_inliers) : 0, frame_stored, run_confidence);
        if (frame_stored < 3) begin
            if (stop != 4)
                fail($sformatf("%s: STATUS.STOP %0d with %0d matches, expected 4", tag, stop, frame_stored));
            if (hyps != 0 || triples != 0 || solved != 0 || edge_fails != 0 || best_valid)
                fail($sformatf("%s: counters or BEST_VALID not cleared for a frame without a run", tag));
        end else begin
            required = bound < 0.0 ? -1 : int'($ceil(bound));
            if (required == 0)
                required = 1;
            tolerance = required < 100 ? 1 : int'($ceil(0.01 * real'(required)));
            first_seen = -1;
            if (polled)
                for (int sample = 0; sample < poll_count; sample++)
                    if (poll_best[sample] == int'(best_inliers) && first_seen < 0)
                        first_seen = poll_hyps[sample];
            case (stop)
                1: begin
                    if (required < 0)
                        fail($sformatf("%s: bound stop with a best count of 0", tag));
                    else if (int'(hyps) < required - tolerance)
                        fail($sformatf("%s: bound stop at %0d results, k_max is %0d (tolerance %0d)",
                                       tag, hyps, required, tolerance));
                end
                2: begin
                    if (hyps != run_hyp_limit)
                        fail($sformatf("%s: hypothesis limit stop at %0d results, HYP_LIMIT %0d",
                                       tag, hyps, run_hyp_limit));
                end
                3: begin
                    if (triples != run_triple_limit)
                        fail($sformatf("%s: triple limit stop with TRIPLE_COUNT %0d, TRIPLE_LIMIT %0d",
                                       tag, triples, run_triple_limit));
                end
                default:
                    fail($sformatf("%s: STATUS.STOP is %0d after a run", tag, stop));
            endcase
            if (hyps > run_hyp_limit)
                fail($sformatf("%s: %0d results, above HYP_LIMIT %0d", tag, hyps, run_hyp_limit));

            // Once the final best was seen, the bound must stop the search
            // no later than k_max or that sample, whichever is later, plus
            // the results counted while the bound unit catches up.
            if ((stop == 1 || stop == 2) && required >= 0 && first_seen >= 0
                    && int'(hyps) > ((first_seen > required + tolerance) ? first_seen : required + tolerance)
                                    + STOP_LATE_RESULTS)
                fail($sformatf("%s: %0d results, but the best count %0d was reached by result %0d and k_max is %0d",
                               tag, hyps, best_inliers, first_seen, required));
        end

        if (expect_stop >= 0 && stop != expect_stop)
            fail($sformatf("%s: STATUS.STOP %0d, expected %0d", tag, stop, expect_stop));

        // Exact result of the reference model
        if (frame_expected) begin
            if (hyp !== {frame_result[3][59:0], frame_result[2]})
                fail($sformatf("%s: BEST_HYP %039x, expected %039x", tag, hyp,
                               {frame_result[3][59:0], frame_result[2]}));
            if (best_inliers !== {22'h0, frame_result[3][69:60]})
                fail($sformatf("%s: BEST_INLIERS %0d, expected %0d", tag, best_inliers, frame_result[3][69:60]));
            if (hyps !== {16'h0, frame_result[3][85:70]})
                fail($sformatf("%s: HYP_COUNT %0d, expected %0d", tag, hyps, frame_result[3][85:70]));
            if (stop != int'(frame_result[3][88:86]))
                fail($sformatf("%s: STATUS.STOP %0d, expected %0d", tag, stop, frame_result[3][88:86]));
            if (best_valid !== frame_result[3][89])
                fail($sformatf("%s: STATUS.BEST_VALID %0d, expected %0d", tag, best_valid, frame_result[3][89]));
        end
        if (expect_no_hypotheses && (solved != 0 || hyps != 0 || best_valid))
            fail($sformatf("%s: expected no hypothesis, SOLVED_COUNT %0d, HYP_COUNT %0d", tag, solved, hyps));
        expect_stop = -1;
        expect_no_hypotheses = 1'b0;

        $display("frame %s  N %3d  pose inliers %3d (planted %3d, best %3d)  results %4d  triples %5d  solved %4d  edge fails %6d  stop %0d  run cycles %6d  rotation error %6.3f deg  translation error %5.1f LSB",
                 frame_name, frame_stored, seen_inliers, frame_planted, best_inliers, hyps, triples,
                 solved, edge_fails, stop, run_cycles, last_rotation_error, last_translation_error);
    endtask

    task automatic quaternion_matrix(input real quaternion [0:3], output real rotation [0:8]);
        real w;
        real x;
        real y;
        real z;
        real norm;
        norm = $sqrt(quaternion[0] * quaternion[0] + quaternion[1] * quaternion[1]
                   + quaternion[2] * quaternion[2] + quaternion[3] * quaternion[3]);
        w = quaternion[0] / norm;
        x = quaternion[1] / norm;
        y = quaternion[2] / norm;
        z = quaternion[3] / norm;
        rotation[0] = 1.0 - 2.0 * (y * y + z * z);
        rotation[1] = 2.0 * (x * y - w * z);
        rotation[2] = 2.0 * (x * z + w * y);
        rotation[3] = 2.0 * (x * y + w * z);
        rotation[4] = 1.0 - 2.0 * (x * x + z * z);
        rotation[5] = 2.0 * (y * z - w * x);
        rotation[6] = 2.0 * (x * z - w * y);
        rotation[7] = 2.0 * (y * z + w * x);
        rotation[8] = 1.0 - 2.0 * (x * x + y * y);
    endtask

    // Waits for the pose, polling the run if asked, checks it while it is
    // held and does not take it.
    task automatic finish_run_body(input int expect_kind, input bit poll, output bit ok);
        poll_stop = 1'b0;
        poll_count = 0;
        ok = 1'b0;
        fork
            begin
                if (poll)
                    poll_run();
            end
            begin
                wait_pose(ok);
                poll_stop = 1'b1;
            end
        join
        if (ok)
            check_frame(expect_kind, poll);
    endtask

    bit check_request = 1'b0;
    int check_expect;
    bit check_poll;
    bit check_ok;

    task automatic finish_run(input int expect_kind, input bit poll, output bit ok);
        check_expect = expect_kind;
        check_poll = poll;
        check_request = 1'b1;
        wait (!check_request);
        ok = check_ok;
    endtask

    initial forever begin
        wait (check_request);
        finish_run_body(check_expect, check_poll, check_ok);
        check_request = 1'b0;
    end

    bit    frame_request = 1'b0;
    string frame_request_name;
    int    frame_request_expect;
    bit    frame_request_poll;
    int    frame_request_ready;
    int    frame_request_stall;

    task automatic run_frame(input string name, input int expect_kind, input bit poll,
                             input int ready_percent, input int stall_cycles);
        frame_request_name = name;
        frame_request_expect = expect_kind;
        frame_request_poll = poll;
        frame_request_ready = ready_percent;
        frame_request_stall = stall_cycles;
        frame_request = 1'b1;
        wait (!frame_request);
    endtask

    initial forever begin
        bit ok;
        wait (frame_request);
        start_frame(frame_request_name, 10);
        finish_run(frame_request_expect, frame_request_poll, ok);
        if (ok)
            release_pose(frame_request_ready, frame_request_stall);
        frame_request = 1'b0;
    end

    // Runs a frame with the registers its expected result was made for
    task automatic run_expected_frame(input string name);
        load_frame(name);
        if (!frame_expected) begin
            fail($sformatf("frame %s has no expected result", name));
            return;
        end
        reg_write_word(ADDR_SEED, frame_result[0][31:0]);
        reg_write_word(ADDR_RESIDUAL_LIMIT, frame_result[0][63:32]);
        reg_write_word(ADDR_HYP_LIMIT, {16'h0, frame_result[0][79:64]});
        reg_write_word(ADDR_EDGE_TOLERANCE, {24'h0, frame_result[0][87:80]});
        reg_write_word(ADDR_CONFIDENCE, {8'h0, frame_result[1][23:0]});
        reg_write_word(ADDR_SPRT_DELTA, {16'h0, frame_result[1][39:24]});
        reg_write_word(ADDR_SPRT_EPSILON, {16'h0, frame_result[1][55:40]});
        reg_write_word(ADDR_SPRT_LIMIT, {16'h0, frame_result[1][71:56]});
        reg_write_word(ADDR_EDGE_MIN, frame_result[4][31:0]);
        reg_write_word(ADDR_AREA_MIN, {16'h0, frame_result[4][47:32]});
        reg_write_word(ADDR_MIN_INLIERS, 3);
        reg_write_word(ADDR_TRIPLE_LIMIT, 400);
        run_frame(name, EXPECT_ANY, 1'b0, 100, 0);
        for (int word = 0; word < 16; word++)
            if (register_kind(8'(word * 4)) == KIND_RW && word != ADDR_CONTROL[7:2])
                reg_write_word(8'(word * 4), reset_value(8'(word * 4)));
    endtask

    // ------------------------------------------------------------------------
    // Run: sustained workload
    // ------------------------------------------------------------------------
    task automatic test_workload();
        int total_hyps;
        int total_triples;
        int total_solved;
        int total_fails;
        longint start_cycle;
        power_on_reset();
        start_cycle = core_cycle;
        total_hyps = 0;
        total_triples = 0;
        total_solved = 0;
        total_fails = 0;
        for (int number = 0; number < 6; number++) begin
            run_frame($sformatf("wl_%0d", number), EXPECT_POSE, 1'b1, 60, random_range(0, 40));
            total_hyps += last_hyps;
            total_triples += last_triples;
            total_solved += last_solved;
            total_fails += last_edge_fails;
        end
        // Every solved triple passed three edges, which gives the edge pass rate
        $display("workload: 6 frames of 512 matches, inlier ratio 0.50, inlier noise 1.5 LSB");
        $display("workload: %0.1f hypotheses and %0.1f lane results per frame", real'(total_solved) / 6.0,
                 real'(total_hyps) / 6.0);
        $display("workload: edge pass rate %0.3f (%0d failed edges), %0.3f of triple attempts passed",
                 real'(3 * total_solved) / real'(3 * total_solved + total_fails), total_fails,
                 real'(total_solved) / real'(total_triples));
        $display("FIGURE cycles %0d", core_cycle - start_cycle);
    endtask

    // ------------------------------------------------------------------------
    // Run: scoring throughput
    // ------------------------------------------------------------------------
    // Two populations of equal size on alternate indices keep every
    // hypothesis at exactly half inliers, so none is rejected and the bound
    // stays far away. The difference of two frames cancels the start and the
    // drain.
    task automatic test_throughput();
        int run_first;
        int hyps_first;
        real score;
        power_on_reset();
        reg_write_word(ADDR_SPRT_LIMIT, 32'h7FFF);
        reg_write_word(ADDR_CONFIDENCE, 32'h100);
        reg_write_word(ADDR_HYP_LIMIT, 8);
        expect_stop = 2;
        run_frame("two_populations", EXPECT_ANY, 1'b0, 100, 0);
        run_first = last_run_cycles;
        hyps_first = last_hyps;
        reg_write_word(ADDR_HYP_LIMIT, 32);
        expect_stop = 2;
        run_frame("two_populations", EXPECT_ANY, 1'b0, 100, 0);
        if (last_solved < last_hyps + 4)
            fail($sformatf("the queue ran dry: SOLVED_COUNT %0d, HYP_COUNT %0d", last_solved, last_hyps));
        if (last_best != 256)
            fail($sformatf("best count %0d, every full hypothesis should have 256", last_best));
        if (last_hyps == hyps_first) begin
            fail("no difference in results between the two frames");
            return;
        end
        score = 4.0 * real'(last_run_cycles - run_first) / real'(last_hyps - hyps_first);
        $display("throughput: %0d and %0d results in %0d and %0d run cycles, stream step %0d",
                 hyps_first, last_hyps, run_first, last_run_cycles, STREAM_STEP);
        $display("FIGURE score_cycles %0d", int'($ceil(score)));
        if (score > real'(SCORE_CYCLES_LIMIT))
            fail($sformatf("score_cycles %0.1f above the limit of %0d", score, SCORE_CYCLES_LIMIT));

        // Full queue. With the edge and area tests opened up every triple of
        // this frame is solved, and the solver must hold each result until
        // the queue has room. The triple limit fills the queue at every
        // LANE_MULTS.
        reg_write_word(ADDR_CONFIDENCE, 32'h0);
        reg_write_word(ADDR_HYP_LIMIT, 32'hFFFF);
        reg_write_word(ADDR_TRIPLE_LIMIT, QUEUE_TRIPLES);
        reg_write_word(ADDR_EDGE_TOLERANCE, 32'hFF);
        reg_write_word(ADDR_EDGE_MIN, 32'h0);
        reg_write_word(ADDR_AREA_MIN, 32'h0);
        watch_queue = 1'b1;
        queue_backlog = 0;
        expect_stop = 3;
        run_frame("queue_fill", EXPECT_POSE, 1'b1, 100, 0);
        watch_queue = 1'b0;
        $display("queue: %0d hypotheses solved and not yet scored at most", queue_backlog);
        if (last_edge_fails != 0)
            fail($sformatf("frame queue_fill: %0d edge failures with the edge check opened up", last_edge_fails));
        if (last_solved != last_triples)
            fail($sformatf("frame queue_fill: SOLVED_COUNT %0d, TRIPLE_COUNT %0d", last_solved, last_triples));
        if (queue_backlog < QUEUE_DEPTH)
            fail($sformatf("frame queue_fill: the queue never filled, backlog %0d", queue_backlog));
    endtask

    // ------------------------------------------------------------------------
    // Run: solver rate
    // ------------------------------------------------------------------------
    // A residual limit of 0 makes every match an outlier and an SPRT limit of
    // 0 rejects after one match, so the lanes take hypotheses far faster than
    // the solver gives them. Every triple of the frame passes the edge check.
    task automatic test_solver();
        int run_first;
        int hyps_first;
        int solved_first;
        real rate;
        power_on_reset();
        reg_write_word(ADDR_RESIDUAL_LIMIT, 0);
        reg_write_word(ADDR_SPRT_LIMIT, 0);
        reg_write_word(ADDR_HYP_LIMIT, 16);
        run_frame("all_inliers", EXPECT_ANY, 1'b0, 100, 0);
        run_first = last_run_cycles;
        hyps_first = last_hyps;
        solved_first = last_solved;
        reg_write_word(ADDR_HYP_LIMIT, 64);
        run_frame("all_inliers", EXPECT_ANY, 1'b0, 100, 0);
        if (last_hyps == hyps_first) begin
            fail("no difference in results between the two frames");
            return;
        end
        rate = real'(last_run_cycles - run_first) / real'(last_hyps - hyps_first);
        $display("solver: %0d and %0d results, %0d and %0d solved, in %0d and %0d run cycles (%0.1f cycles per solved)",
                 hyps_first, last_hyps, solved_first, last_solved, run_first, last_run_cycles,
                 real'(last_run_cycles - run_first) / real'(last_solved - solved_first));
        $display("FIGURE solver_cycles %0d", int'($ceil(rate)));
        if (rate > real'(SOLVER_CYCLES_LIMIT))
            fail($sformatf("solver_cycles %0.1f above the limit of %0d", rate, SOLVER_CYCLES_LIMIT));
    endtask

    // ------------------------------------------------------------------------
    // Run: core reset alone
    // ------------------------------------------------------------------------
    // The reset is placed in the load, run and output phases. A register
    // read is either in flight across the reset or raised, with a match, in
    // the first cycle after it.
    logic [31:0] background_value;
    bit          background_done;

    task automatic background_read(input logic [7:0] address);
        background_done = 1'b0;
        reg_read(address, background_value);
        background_done = 1'b1;
    endtask

    task automatic test_reset_core();
        int place;
        bit in_flight;
        int target;
        logic [31:0] value;
        bit ok;
        power_on_reset();
        for (int repeat_number = 0; repeat_number < 6; repeat_number++) begin
            place = repeat_number % 3;
            in_flight = repeat_number < 3;
            reg_write_word(ADDR_RESIDUAL_LIMIT, 32'h500);
            reg_write_word(ADDR_SEED, next_random() | 1);
            start_frame($sformatf("quick_%0d", repeat_number), 0);
            case (place)
                0: begin
                    target = monitor_matches + random_range(5, 30);
                    while (monitor_matches < target)
                        @(negedge clk);
                end
                1: begin
                    while (sender_busy)
                        @(negedge clk);
                    wait_core(random_range(0, 40));
                end
                default: begin
                    while (!pose_valid)
                        @(negedge clk);
                    wait_core(random_range(1, 20));
                end
            endcase
            if (in_flight) begin
                fork
                    background_read(ADDR_ID);
                join_none
                wait_reg(random_range(1, 4));
            end
            #(random_fraction() * clk_period_ns + 0.01);
            $display("reset_core: rst_n asserted in the %s phase at %0.3f ns, access %s",
                     place == 0 ? "load" : (place == 1 ? "run" : "output"), $realtime,
                     in_flight ? "in flight" : "in the first cycle after");
            rst_n = 1'b0;
            #(4.0 * clk_period_ns);
            reset_shadows();

            // First cycle after the reset: a match is offered, and a read
            // unless one is still pending
            start_frame($sformatf("quick_%0d", repeat_number + 1), 0);
            rst_n = 1'b1;
            if (!in_flight) begin
                reg_read_now(ADDR_RESIDUAL_LIMIT, value);
                if (value !== reset_value(ADDR_RESIDUAL_LIMIT))
                    fail($sformatf("first read after rst_n: RESIDUAL_LIMIT 0x%08x, expected its reset value", value));
            end else begin
                while (!background_done)
                    @(negedge reg_clk);
                if (background_value !== ID_VALUE)
                    fail($sformatf("read in flight across rst_n returned 0x%08x", background_value));
            end
            expect_register(ADDR_CONTROL, 32'h1, "after rst_n");
            expect_register(ADDR_FLAGS, 32'h0, "after rst_n");
            expect_register(ADDR_SEED, reset_value(ADDR_SEED), "after rst_n");
            for (int part = 0; part < 5; part++)
                expect_register(8'(ADDR_BEST_HYP0 + 4 * part), 32'h0, "after rst_n");
            finish_run(EXPECT_POSE, 1'b0, ok);
            if (ok)
                release_pose(100, 0);
        end
    endtask

    // ------------------------------------------------------------------------
    // Run: control reset alone
    // ------------------------------------------------------------------------
    bit reset_sequence_done;

    task automatic reg_reset_sequence();
        logic [31:0] value;
        logic [31:0] old_seed;
        logic [31:0] new_seed;
        bit write;
        bit done;
        bit first_done;
        real start_time;
        real reset_time;
        for (int pass = 0; pass < 28; pass++) begin
            int offset_cycles;
            offset_cycles = pass % 14;
            wait_reg(random_range(10, 40));
            reg_lock_take();
            write = (pass + pass / 14) % 2 == 0;
            old_seed = shadow[ADDR_SEED[7:2]];
            new_seed = next_random() | 1;
            @(negedge reg_clk);
            start_time = $realtime;
            fork
                reg_transfer(write, write ? ADDR_SEED : ADDR_RESIDUAL_LIMIT, new_seed, value, done);
                begin
                    #(real'(offset_cycles) * reg_clk_period_ns + 0.5 + random_fraction() * (reg_clk_period_ns - 1.0));
                    reg_rst_n = 1'b0;
                    reg_req = 1'b0;
                    reset_time = $realtime;
                end
            join
            $display("reset_reg: reg_rst_n asserted %0.3f ns after a %s request, transfer %s",
                     reset_time - start_time, write ? "write" : "read", done ? "complete" : "cut");
            #(4.0 * reg_clk_period_ns);

            // First cycle after: read back the register written
            reg_rst_n = 1'b1;
            reg_transfer(1'b0, ADDR_SEED, '0, value, first_done);
            if (!first_done)
                fail("first access after reg_rst_n did not complete");
            if (write && done && value !== new_seed)
                fail($sformatf("write completed before reg_rst_n but SEED reads 0x%08x", value));
            if (write && !done && value !== new_seed && value !== old_seed)
                fail($sformatf("SEED reads 0x%08x, neither the old nor the written value", value));
            if (!write && value !== old_seed)
                fail($sformatf("SEED changed to 0x%08x across reg_rst_n", value));
            shadow[ADDR_SEED[7:2]] = value;
            reg_lock_give();
            expect_register(ADDR_RESIDUAL_LIMIT, shadow[ADDR_RESIDUAL_LIMIT[7:2]], "after reg_rst_n");
            expect_register(ADDR_EDGE_TOLERANCE, shadow[ADDR_EDGE_TOLERANCE[7:2]], "after reg_rst_n");
        end
        reset_sequence_done = 1'b1;
    endtask

    task automatic test_reset_reg();
        int number;
        power_on_reset();
        reg_write_word(ADDR_RESIDUAL_LIMIT, 32'h600);
        reg_write_word(ADDR_EDGE_TOLERANCE, 32'h14);
        reset_sequence_done = 1'b0;
        number = 0;
        fork
            reg_reset_sequence();
            while (!reset_sequence_done) begin
                run_frame($sformatf("quick_%0d", number % 8), EXPECT_POSE, 1'b0, 70, 0);
                number++;
            end
        join
        if (monitor_poses != number)
            fail($sformatf("%0d poses for %0d frames", monitor_poses, number));
        reset_reg_test_mode();
    endtask

    // In test mode reg_rst_n reaches the bridge straight from its pin, so
    // reg_ack falls at once even while the request is still held.
    task automatic reset_reg_test_mode();
        logic [31:0] value;
        longint start_cycle;
        reg_lock_take();
        test_mode = 1'b1;
        @(negedge reg_clk);
        reg_write = 1'b0;
        reg_addr = ADDR_ID;
        reg_req = 1'b1;
        start_cycle = reg_cycle;
        while (!reg_ack && reg_cycle - start_cycle < 100)
            @(negedge reg_clk);
        if (!reg_ack)
            fail("no reg_ack for a read in test mode");
        #(reg_clk_period_ns / 4.0);
        reg_rst_n = 1'b0;
        #1.0;
        if (reg_ack)
            fail("reg_ack stayed high after reg_rst_n was asserted in test mode");
        reg_req = 1'b0;
        wait_reg(4);
        reg_rst_n = 1'b1;
        wait_reg(2);
        reg_lock_give();
        expect_register(ADDR_ID, ID_VALUE, "first read after reg_rst_n in test mode");
        test_mode = 1'b0;
        expect_register(ADDR_SEED, shadow[ADDR_SEED[7:2]], "after reg_rst_n in test mode");
    endtask

    // ------------------------------------------------------------------------
    // Run: both resets together
    // ------------------------------------------------------------------------
    task automatic test_reset_both();
        logic [31:0] value;
        logic [31:0] new_seed;
        bit write;
        bit done;
        bit ok;
        real start_time;
        real reset_time;
        power_on_reset();
        for (int pass = 0; pass < 28; pass++) begin
            int offset_cycles;
            offset_cycles = pass % 14;
            reg_write_word(ADDR_RESIDUAL_LIMIT, 32'h480);
            reg_write_word(ADDR_HYP_LIMIT, 32'h100);

            // Random start: a frame somewhere between its load and its pose
            start_frame($sformatf("quick_%0d", pass % 8), 20);
            pose_ready = 1'b0;
            wait_core(random_range(0, 500));
            pose_ready = random_range(0, 1) == 1;

            write = (pass + pass / 14) % 2 == 1;
            new_seed = next_random() | 1;
            reg_lock_take();
            @(negedge reg_clk);
            #(random_fraction() * 2.0);
            start_time = $realtime;
            fork
                reg_transfer(write, write ? ADDR_SEED : ADDR_STATUS, new_seed, value, done);
                begin
                    #(real'(offset_cycles) * reg_clk_period_ns + 0.5 + random_fraction() * (reg_clk_period_ns - 1.0));
                    rst_n = 1'b0;
                    reg_rst_n = 1'b0;
                    reg_req = 1'b0;
                    match_valid = 1'b0;
                    pose_ready = 1'b0;
                    reset_time = $realtime;
                end
            join
            $display("reset_both: both resets asserted %0.3f ns after a %s request, transfer %s",
                     reset_time - start_time, write ? "write" : "read", done ? "complete" : "cut");
            reset_shadows();
            #(4.0 * clk_period_ns);
            rst_n = 1'b1;
            #(4.0 * reg_clk_period_ns - 4.0 * clk_period_ns);
            reg_rst_n = 1'b1;
            reg_transfer(1'b0, ADDR_CONTROL, '0, value, ok);
            if (!ok || value !== 32'h1)
                fail($sformatf("first access after both resets: CONTROL 0x%08x", value));
            reg_lock_give();

            // Whole block at its reset values; the cut write may have landed
            reg_read(ADDR_SEED, value);
            if (value !== reset_value(ADDR_SEED) && !(write && value === new_seed))
                fail($sformatf("SEED 0x%08x after both resets", value));
            shadow[ADDR_SEED[7:2]] = value;
            expect_register(ADDR_RESIDUAL_LIMIT, reset_value(ADDR_RESIDUAL_LIMIT), "after both resets");
            expect_register(ADDR_HYP_LIMIT, reset_value(ADDR_HYP_LIMIT), "after both resets");
            expect_register(ADDR_STATUS, 32'h0, "after both resets");
            expect_register(ADDR_FLAGS, 32'h0, "after both resets");
            expect_register(ADDR_FRAME_COUNT, 32'h0, "after both resets");
            expect_register(ADDR_HYP_COUNT, 32'h0, "after both resets");
            expect_register(ADDR_BEST_INLIERS, 32'h0, "after both resets");
            expect_register(ADDR_BEST_HYP0, 32'h0, "after both resets");
            expect_register(8'(ADDR_BEST_HYP0 + 16), 32'h0, "after both resets");
            expect_register(ADDR_MATCH_COUNT, 32'h0, "after both resets");
            while (sender_busy)
                @(negedge clk);
            run_frame($sformatf("quick_%0d", (pass + 3) % 8), EXPECT_POSE, 1'b0, 100, 0);
        end
    endtask

    // ------------------------------------------------------------------------
    // Run: register access
    // ------------------------------------------------------------------------
    task automatic check_all_registers(input string what, input bit read_only_at_reset);
        logic [31:0] value;
        logic [31:0] expected;
        for (int word = 0; word < 64; word++) begin
            reg_read(8'(word * 4), value);
            case (register_kind(8'(word * 4)))
                KIND_RW:       expected = shadow[word];
                KIND_UNMAPPED: expected = 32'h0;
                default:       expected = read_only_at_reset ? reset_value(8'(word * 4)) : value;
            endcase
            if (value !== expected)
                fail($sformatf("%s: 0x%02x reads 0x%08x, expected 0x%08x", what, word * 4, value, expected));
            if ((value & ~register_mask(8'(word * 4))) != 0)
                fail($sformatf("%s: 0x%02x has unused bits set (0x%08x)", what, word * 4, value));
        end
    endtask

    task automatic test_registers();
        logic [31:0] value;
        logic [31:0] pattern;
        logic [7:0]  address;
        bit ok;
        int accepted;
        int residual_first;
        power_on_reset();

        // Reset values of the whole map
        for (int word = 0; word < 64; word++) begin
            address = 8'(word * 4);
            reg_read(address, value);
            if (value !== reset_value(address))
                fail($sformatf("reset value of 0x%02x is 0x%08x, expected 0x%08x", address, value,
                               reset_value(address)));
        end

        // Read and write registers, then their defaults again
        for (int word = 0; word < 16; word++) begin
            address = 8'(word * 4);
            if (register_kind(address) != KIND_RW || address == ADDR_CONTROL)
                continue;
            for (int step = 0; step < 3; step++) begin
                pattern = step == 0 ? 32'hFFFF_FFFF : (step == 1 ? 32'hA5A5_5A5A : 32'h5A5A_A5A6);
                reg_write_word(address, pattern);
                reg_read(address, value);
                if (value !== (pattern & register_mask(address)))
                    fail($sformatf("0x%02x reads 0x%08x after writing 0x%08x", address, value, pattern));
            end
            reg_write_word(address, reset_value(address));
        end
        reg_write_word(ADDR_SEED, 32'h0);
        reg_read(ADDR_SEED, value);
        if (value !== 32'h0 && value !== 32'h1)
            fail($sformatf("SEED reads 0x%08x after writing 0", value));
        reg_write_word(ADDR_SEED, reset_value(ADDR_SEED));
        reg_byte_offsets();

        // Read-only, flag and unmapped addresses ignore writes
        for (int word = 0; word < 64; word++) begin
            address = 8'(word * 4);
            if (register_kind(address) == KIND_RW)
                continue;
            reg_write_word(address, 32'hFFFF_FFFF);
        end
        check_all_registers("after writes to RO, W1C and unmapped addresses", 1'b1);
        expect_register(ADDR_ID, ID_VALUE, "ID after a write");
        expect_register(ADDR_STATUS, 32'h0, "STATUS after a write");
        expect_register(ADDR_FLAGS, 32'h0, "FLAGS after writing ones");

        // CONTROL.ENABLE low holds the matcher off, and takes effect at once
        reg_write_word(ADDR_CONTROL, 32'h0);
        expect_register(ADDR_CONTROL, 32'h0, "CONTROL after clearing ENABLE");
        accepted = monitor_matches;
        start_frame("quick_0", 0);
        wait_core(300);
        if (monitor_matches != accepted)
            fail("a match was accepted while CONTROL.ENABLE was 0");
        reg_write_word(ADDR_CONTROL, 32'h1);
        finish_run(EXPECT_POSE, 1'b1, ok);
        if (ok)
            release_pose(100, 0);

        // Clearing ENABLE during a load does not stop it
        start_frame("quick_1", 30);
        while (monitor_matches < accepted + 48 + 10)
            @(negedge clk);
        reg_write_word(ADDR_CONTROL, 32'h0);
        finish_run(EXPECT_POSE, 1'b0, ok);
        if (ok)
            release_pose(100, 0);
        accepted = monitor_matches;
        start_frame("quick_2", 0);
        wait_core(200);
        if (monitor_matches != accepted)
            fail("a match was accepted after the load with CONTROL.ENABLE 0");
        reg_write_word(ADDR_CONTROL, 32'h1);
        finish_run(EXPECT_POSE, 1'b0, ok);
        if (ok)
            release_pose(100, 0);

        // ENABLE cleared in the cycles around the first transfer of a frame.
        // A match taken at the pins as loading stops waits in the skid buffer
        // and must be stored unchanged once the frame goes on.
        reg_write_word(ADDR_MIN_INLIERS, 3);
        reg_write_word(ADDR_TRIPLE_LIMIT, 100);
        for (int offset = 0; offset < 12; offset++) begin
            bit done;
            logic [31:0] unused;
            reg_lock_take();
            @(negedge reg_clk);
            fork
                reg_transfer(1'b1, ADDR_CONTROL, 32'h0, unused, done);
                begin
                    wait_core(offset);
                    start_frame("count_3", 0);
                end
            join
            reg_lock_give();
            if (!done)
                fail("write of CONTROL did not complete");
            shadow[ADDR_CONTROL[7:2]] = 32'h0;
            wait_core(20);
            reg_write_word(ADDR_CONTROL, 32'h1);
            finish_run(EXPECT_POSE, 1'b0, ok);
            if (ok)
                release_pose(100, 0);
        end
        reg_write_word(ADDR_MIN_INLIERS, reset_value(ADDR_MIN_INLIERS));
        reg_write_word(ADDR_TRIPLE_LIMIT, reset_value(ADDR_TRIPLE_LIMIT));

        // A seed of 0 runs as 1, and a bad-model ratio above the good-model
        // ratio is clamped below it
        reg_write_word(ADDR_SEED, 32'h0);
        run_frame("quick_4", EXPECT_POSE, 1'b0, 100, 0);
        reg_write_word(ADDR_SEED, reset_value(ADDR_SEED));
        reg_write_word(ADDR_SPRT_DELTA, 32'h4000);
        reg_write_word(ADDR_SPRT_EPSILON, 32'h1000);
        run_frame("quick_5", EXPECT_POSE, 1'b0, 100, 0);
        reg_write_word(ADDR_SPRT_DELTA, reset_value(ADDR_SPRT_DELTA));
        reg_write_word(ADDR_SPRT_EPSILON, reset_value(ADDR_SPRT_EPSILON));

        // Writes during a run take effect with the next frame
        reg_write_word(ADDR_HYP_LIMIT, 20);
        start_frame("wl_1", 0);
        do
            reg_read(ADDR_STATUS, value);
        while (value[1:0] != 2'd1 && !pose_valid);
        if (pose_valid)
            fail("the run ended before the write could be placed in it");
        reg_write_word(ADDR_RESIDUAL_LIMIT, 32'h40);
        reg_write_word(ADDR_HYP_LIMIT, 12);
        reg_read(ADDR_STATUS, value);
        if (value[1:0] != 2'd1)
            fail($sformatf("the run ended while the writes were made (PHASE %0d)", value[1:0]));
        finish_run(EXPECT_POSE, 1'b0, ok);
        residual_first = recount(last_hyp, 32'h40);
        if (residual_first == last_pose_inliers)
            $display("registers: note, the new residual limit gives the same count for this frame");
        if (last_hyps > 20 || (last_hyps < 20 && ((last_status >> 2) & 7) == 2))
            fail($sformatf("%0d results with HYP_LIMIT written to 12 during a run started with 20", last_hyps));
        if (ok)
            release_pose(100, 0);
        run_frame("wl_2", EXPECT_ANY, 1'b0, 100, 0);
        if (last_hyps > 12)
            fail($sformatf("%0d results in the frame after HYP_LIMIT was written to 12", last_hyps));
        reg_write_word(ADDR_RESIDUAL_LIMIT, reset_value(ADDR_RESIDUAL_LIMIT));
        reg_write_word(ADDR_HYP_LIMIT, reset_value(ADDR_HYP_LIMIT));

        // Counters read during a run return the current count
        start_frame("wl_3", 0);
        finish_run(EXPECT_POSE, 1'b1, ok);
        if (poll_count < 2)
            fail("too few samples of the counters during the run");
        else if (poll_hyps[poll_count - 1] == poll_hyps[0])
            fail("HYP_COUNT did not move during the run");
        if (ok)
            release_pose(100, 0);
        expect_register(ADDR_STATUS, last_status & 32'h3C, "STATUS after the pose was taken");
        check_all_registers("after the runs", 1'b0);
    endtask

    // Byte address bits 1:0 are ignored
    task automatic reg_byte_offsets();
        logic [31:0] value;
        reg_write_word(8'(ADDR_EDGE_MIN + 2), 32'h0002_0000);
        shadow[ADDR_EDGE_MIN[7:2]] = 32'h0002_0000;
        reg_read(ADDR_EDGE_MIN, value);
        if (value !== 32'h0002_0000)
            fail($sformatf("EDGE_MIN reads 0x%08x after a write at byte offset 2", value));
        reg_read(8'(ADDR_ID + 3), value);
        if (value !== ID_VALUE)
            fail($sformatf("ID at byte offset 3 reads 0x%08x", value));
        reg_write_word(ADDR_EDGE_MIN, reset_value(ADDR_EDGE_MIN));
    endtask

    // ------------------------------------------------------------------------
    // Run: pose backpressure
    // ------------------------------------------------------------------------
    // Odd frames are followed back to back: the next frame's first match is
    // offered in the cycle after the last match and held until it is taken.
    task automatic test_backpressure();
        bit ok;
        bit follow;
        int stall;
        int ready_percent;
        logic [95:0] next_words [0:1023];
        power_on_reset();
        start_frame("quick_0", 20);
        for (int number = 0; number < 6; number++) begin
            follow = number < 5 && number % 2 == 1;
            if (follow) begin
                $readmemh($sformatf("tests/cases/frames/quick_%0d.hex", number + 1), next_words);
                follow_word = next_words[3];
                follow_enable = 1'b1;
            end
            finish_run(EXPECT_POSE, 1'b0, ok);
            follow_enable = 1'b0;
            if (!ok)
                return;
            case (number % 3)
                0:       begin stall = 1000; ready_percent = 100; end
                1:       begin stall = 50; ready_percent = 10; end
                default: begin stall = 5; ready_percent = 50; end
            endcase

            // The next frame waits on the matcher port behind this pose
            if (follow) begin
                release_pose(ready_percent, stall);
                while (sender_busy)
                    @(negedge clk);
                sender_first_index = 1;
                start_frame($sformatf("quick_%0d", number + 1), 0);
                sender_first_index = 0;
            end else begin
                while (sender_busy)
                    @(negedge clk);
                if (number < 5)
                    start_frame($sformatf("quick_%0d", number + 1), 0);
                release_pose(ready_percent, stall);
            end
        end
        if (monitor_poses != 6)
            fail($sformatf("%0d poses for 6 frames", monitor_poses));
    endtask

    // ------------------------------------------------------------------------
    // Run: reload behind a busy bound unit
    // ------------------------------------------------------------------------
    // In frame reload_busy the first hypothesis (lane 0) completes as the
    // first best, and the second (lane 1) is rejected a few tens of cycles
    // later, after the same number of matches from wherever it joins. Every later hypothesis
    // up to the sixth also completes or is rejected after a fixed count,
    // and the queue is full by then. RUN_CYCLES ends at the stop, so runs
    // with HYP_LIMIT 1, 2 and 6 time the application of the first, the
    // second and the sixth result, which is lane 1's next one. The same runs
    // with CONFIDENCE 0, where the bound unit does no work, give the
    // reference. The lanes score the same hypotheses in both until the
    // second result, so any difference is the wait behind the bound unit.
    //
    // The same pairs time the drain after the stop. Runs and results being
    // equal, the pose is offered later with the bound only while the bound
    // unit is still busy after the last of the other drain conditions. With
    // the unit free the output phase begins 3 cycles after the last lane
    // result, so the tail is 3 plus the difference. At HYP_LIMIT 2 the stop
    // comes with lane 1's reject inside the computation for lane 0's new best
    // (k = 1, 51 cycles), one step owed, and the restart and the step end
    // some 450 cycles before lanes 0 and 1 report the hypotheses loaded
    // just before the stop.
    //
    // A fourth pair, on frame owed_steps, shows the steps owed at the stop.
    // Its 28 matches take a lane less than one solver frame and every
    // hypothesis completes, so results come every 40 cycles in the order
    // drawn and none is in flight at the stop. Result 767 is the one new
    // best of the last four. Its restart (k = 1011111111b) takes 93 cycles
    // and the steps that it starts take 95. Results 768 and 769 are counted
    // during the restart and the second is the stop, so with the bound unit
    // free the drain ends with the steps. Release 1.2 then takes two owed
    // steps and ends the drain 3 cycles later, while ECO 2 drops them and its
    // restart ends 3 cycles before the steps.
    localparam int BUSY_GAP_MIN       = 8;
    localparam int BUSY_GAP_MAX       = 48;
    localparam int FREE_RELOAD_CYCLES = 3;
    localparam int RELOAD_LIMIT       = 7;
    localparam int FREE_DRAIN_CYCLES  = 3;
    localparam int STOP_DRAIN_LIMIT   = 3;

    // Outputs of a reload_busy pass that must not depend on the bound
    typedef struct {
        int           run_cycles;
        int           drain_cycles;
        int           status;
        int           best;
        int           hyps;
        int           triples;
        int           solved;
        logic [155:0] hyp;
        logic [111:0] pose;
        logic [9:0]   pose_inliers;
    } busy_pass_t;

    task automatic reload_busy_frame(input string name, input logic [31:0] confidence, input int hyp_limit,
                                     output busy_pass_t pass);
        bit ok;
        load_frame(name);
        reg_write_word(ADDR_SEED, frame_result[0][31:0]);
        reg_write_word(ADDR_RESIDUAL_LIMIT, frame_result[0][63:32]);
        reg_write_word(ADDR_EDGE_TOLERANCE, {24'h0, frame_result[0][87:80]});
        reg_write_word(ADDR_SPRT_DELTA, {16'h0, frame_result[1][39:24]});
        reg_write_word(ADDR_SPRT_EPSILON, {16'h0, frame_result[1][55:40]});
        reg_write_word(ADDR_SPRT_LIMIT, {16'h0, frame_result[1][71:56]});
        reg_write_word(ADDR_EDGE_MIN, frame_result[4][31:0]);
        reg_write_word(ADDR_AREA_MIN, {16'h0, frame_result[4][47:32]});
        // The planted inliers are enough for the known pose
        reg_write_word(ADDR_MIN_INLIERS, frame_planted);
        reg_write_word(ADDR_CONFIDENCE, confidence);
        reg_write_word(ADDR_HYP_LIMIT, hyp_limit);
        expect_stop = 2;
        start_frame(name, 0);

        // The expected result is the one at the frame's own HYP_LIMIT
        if (hyp_limit != int'(frame_result[0][79:64]))
            frame_expected = 1'b0;
        finish_run(EXPECT_POSE, 1'b0, ok);
        pass.run_cycles = last_run_cycles;
        pass.drain_cycles = int'(pose_offer_cycle - last_match_cycle) - last_run_cycles;
        pass.status = last_status;
        pass.best = last_best;
        pass.hyps = last_hyps;
        pass.triples = last_triples;
        pass.solved = last_solved;
        pass.hyp = last_hyp;
        pass.pose = seen_pose;
        pass.pose_inliers = seen_inliers;
        if (ok)
            release_pose(100, 0);
        $display("%s: CONFIDENCE 0x%06x, HYP_LIMIT %0d: RUN_CYCLES %0d, SOLVED_COUNT %0d, pose %0d cycles after the last match",
                 name, confidence, hyp_limit, pass.run_cycles, pass.solved, pass.run_cycles + pass.drain_cycles);
    endtask

    // Both passes of a pair must agree on every output but the timing
    task automatic compare_busy_passes(input string name, input int hyp_limit, input busy_pass_t free,
                                       input busy_pass_t busy);
        string tag;
        tag = $sformatf("%s at HYP_LIMIT %0d with and without the bound", name, hyp_limit);
        if (busy.status != free.status)
            fail($sformatf("%s: STATUS 0x%02x and 0x%02x", tag, busy.status, free.status));
        if (busy.best != free.best || busy.hyps != free.hyps || busy.triples != free.triples
                || busy.solved != free.solved)
            fail($sformatf("%s: BEST_INLIERS, HYP_COUNT, TRIPLE_COUNT, SOLVED_COUNT %0d %0d %0d %0d and %0d %0d %0d %0d",
                           tag, busy.best, busy.hyps, busy.triples, busy.solved,
                           free.best, free.hyps, free.triples, free.solved));
        if (busy.hyp !== free.hyp || busy.pose !== free.pose || busy.pose_inliers !== free.pose_inliers)
            fail($sformatf("%s: best word or pose differ", tag));
    endtask

    task automatic test_reload_busy();
        string names [0:3];
        int limits [0:3];
        busy_pass_t free [0:3];
        busy_pass_t busy [0:3];
        int free_cycles [0:2];
        int busy_cycles [0:2];
        int free_solved [0:2];
        int gap;
        int wait_applied;
        int wait_reloaded;
        int reload;
        int tail;
        int stop_drain;
        power_on_reset();
        load_frame("owed_steps");
        names = '{"reload_busy", "reload_busy", "reload_busy", "owed_steps"};
        limits = '{1, 2, 6, int'(frame_result[0][79:64])};
        for (int run = 0; run < 4; run++) begin
            reload_busy_frame(names[run], 32'h0, limits[run], free[run]);
            reload_busy_frame(names[run], reset_value(ADDR_CONFIDENCE), limits[run], busy[run]);
        end
        for (int run = 0; run < 3; run++) begin
            free_cycles[run] = free[run].run_cycles;
            busy_cycles[run] = busy[run].run_cycles;
            free_solved[run] = free[run].solved;
        end
        for (int word = 0; word < 16; word++)
            if (register_kind(8'(word * 4)) == KIND_RW && word != ADDR_CONTROL[7:2])
                reg_write_word(8'(word * 4), reset_value(8'(word * 4)));

        gap = free_cycles[1] - free_cycles[0];
        wait_applied = busy_cycles[1] - free_cycles[1];
        wait_reloaded = busy_cycles[2] - free_cycles[2];
        reload = FREE_RELOAD_CYCLES + wait_reloaded;
        $display("reload_busy: lane 1 rejects %0d cycles after lane 0's new best; behind the bound unit its result is applied %0d cycles and its next hypothesis loaded %0d cycles later than with no bound",
                 gap, wait_applied, wait_reloaded);
        $display("FIGURE reload_busy_cycles %0d", reload);

        // The situation must have arisen as planned
        if (busy_cycles[0] != free_cycles[0])
            fail($sformatf("the first result is applied at RUN_CYCLES %0d with a bound and %0d without",
                           busy_cycles[0], free_cycles[0]));
        if (gap < BUSY_GAP_MIN || gap > BUSY_GAP_MAX)
            fail($sformatf("the reject came %0d cycles after the new best, outside %0d to %0d",
                           gap, BUSY_GAP_MIN, BUSY_GAP_MAX));
        if (free_solved[0] < 9)
            fail($sformatf("only %0d hypotheses solved by the first result, the queue may be empty", free_solved[0]));
        if (wait_reloaded != wait_applied)
            fail($sformatf("lane 1's next result moved by %0d cycles, its reject by %0d",
                           wait_reloaded, wait_applied));
        if (reload > RELOAD_LIMIT)
            fail($sformatf("reload behind the new best took %0d cycles, limit %0d", reload, RELOAD_LIMIT));

        // Drain after the stop
        stop_drain = 0;
        if (busy[3].run_cycles != free[3].run_cycles)
            fail($sformatf("owed_steps stops at RUN_CYCLES %0d with the bound and %0d without",
                           busy[3].run_cycles, free[3].run_cycles));
        for (int run = 0; run < 4; run++) begin
            compare_busy_passes(names[run], limits[run], free[run], busy[run]);
            tail = FREE_DRAIN_CYCLES + busy[run].drain_cycles - free[run].drain_cycles;
            $display("%s: HYP_LIMIT %0d: drain %0d cycles with the bound and %0d without, tail %0d cycles",
                     names[run], limits[run], busy[run].drain_cycles, free[run].drain_cycles, tail);
            if (tail > stop_drain)
                stop_drain = tail;
        end
        $display("FIGURE stop_drain_cycles %0d", stop_drain);
        $display("LIMIT stop_drain_cycles %0d", STOP_DRAIN_LIMIT);
        if (stop_drain > STOP_DRAIN_LIMIT)
            fail($sformatf("the drain ended %0d cycles after its last other condition, limit %0d",
                           stop_drain, STOP_DRAIN_LIMIT));
    endtask

    // ------------------------------------------------------------------------
    // Run: fewer than four matches and frames without a good triple
    // ------------------------------------------------------------------------
    task automatic test_small();
        power_on_reset();
        expect_stop = 4;
        run_frame("count_1", EXPECT_IDENTITY, 1'b0, 100, 0);
        expect_stop = 4;
        run_frame("count_2", EXPECT_IDENTITY, 1'b0, 100, 0);
        run_frame("count_3", EXPECT_IDENTITY, 1'b0, 100, 0);
        reg_write_word(ADDR_MIN_INLIERS, 3);
        run_frame("count_3", EXPECT_POSE, 1'b0, 100, 0);
        reg_write_word(ADDR_MIN_INLIERS, 8);

        reg_write_word(ADDR_HYP_LIMIT, 100);
        reg_write_word(ADDR_TRIPLE_LIMIT, 400);
        run_frame("all_outliers", EXPECT_IDENTITY, 1'b1, 100, 0);

        reg_write_word(ADDR_TRIPLE_LIMIT, 64);
        expect_stop = 3;
        expect_no_hypotheses = 1'b1;
        run_frame("edges_fail", EXPECT_IDENTITY, 1'b0, 100, 0);
        if (last_edge_fails < 8 * last_triples)
            fail($sformatf("%0d edge failures for %0d abandoned triples", last_edge_fails, last_triples));

        reg_write_word(ADDR_TRIPLE_LIMIT, 200);
        expect_stop = 3;
        expect_no_hypotheses = 1'b1;
        run_frame("collinear", EXPECT_IDENTITY, 1'b0, 100, 0);
        reg_write_word(ADDR_TRIPLE_LIMIT, reset_value(ADDR_TRIPLE_LIMIT));
        reg_write_word(ADDR_HYP_LIMIT, reset_value(ADDR_HYP_LIMIT));

        // Three matches with the first hypothesis known bit for bit, among
        // them triangles of a few LSB and triples near a rounding step of
        // the solver, then an exact quarter turn at EDGE_TOLERANCE 0, a
        // frame whose every hypothesis is rejected at its third match, and
        // one whose rejections set the bad-model ratio well above 0
        for (int number = 0; number < 8; number++)
            run_expected_frame($sformatf("exact_triangle_%0d", number));
        for (int number = 0; number < 2; number++)
            run_expected_frame($sformatf("exact_small_%0d", number));
        for (int number = 0; number < 2; number++)
            run_expected_frame($sformatf("exact_rounding_%0d", number));
        run_expected_frame("exact_rigid");
        run_expected_frame("exact_rejects");
        run_expected_frame("exact_rejects_mixed");

        // Every hypothesis completes 64 below SPRT_LIMIT, and one match is
        // an outlier only by the saturation of its residual
        run_expected_frame("exact_completes");
        run_expected_frame("exact_saturated");
    endtask

    // ------------------------------------------------------------------------
    // Run: match count limits
    // ------------------------------------------------------------------------
    task automatic test_counts();
        logic [31:0] value;
        power_on_reset();
        run_frame("over_600", EXPECT_POSE, 1'b0, 100, 0);
        run_frame("quick_3", EXPECT_POSE, 1'b0, 100, 0);
        reg_write_word(ADDR_FLAGS, 32'h2);
        expect_register(ADDR_FLAGS, 32'h1, "FLAGS after writing 1 to the clear bit");
        reg_write_word(ADDR_FLAGS, 32'h1);
        flags_expected[0] = 1'b0;
        expect_register(ADDR_FLAGS, 32'h0, "FLAGS after clearing OVERFLOW");
        run_frame("exact_512", EXPECT_POSE, 1'b1, 100, 0);

        // The best of the first four hypotheses lands in lane 0, 1, 2 and 3
        // in turn, with most matches at exactly the residual limit
        for (int number = 0; number < 4; number++)
            run_expected_frame($sformatf("exact_lane_%0d", number));
    endtask

    // ------------------------------------------------------------------------
    // Run: geometry
    // ------------------------------------------------------------------------
    task automatic test_geometry();
        power_on_reset();
        run_frame("flip_x", EXPECT_POSE, 1'b1, 100, 0);
        run_frame("flip_diagonal", EXPECT_POSE, 1'b0, 100, 0);
        run_frame("flip_z", EXPECT_POSE, 1'b0, 100, 0);
        run_frame("line_mixed", EXPECT_POSE, 1'b0, 100, 0);
        run_frame("nine_one", EXPECT_POSE, 1'b0, 100, 0);
        run_frame("clustered", EXPECT_POSE, 1'b1, 100, 0);
        run_frame("range_near", EXPECT_POSE, 1'b0, 100, 0);

        reg_write_word(ADDR_HYP_LIMIT, 32);
        reg_write_word(ADDR_TRIPLE_LIMIT, 400);
        flags_expected[1] = 1'b1;
        run_frame("range_over", EXPECT_IDENTITY, 1'b0, 100, 0);
        reg_write_word(ADDR_FLAGS, 32'h2);
        flags_expected[1] = 1'b0;
        expect_register(ADDR_FLAGS, 32'h0, "FLAGS after clearing TRANSLATION_SATURATED");
    endtask

    // ------------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------------
    initial begin
        real watchdog_us;
        int seed;

        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("period_ns=%f", clk_period_ns))
            clk_period_ns = 12.0;
        seed = 1;
        for (int index = 0; index < test_name.len(); index++)
            seed = seed * 31 + int'(test_name[index]);
        if ($value$plusargs("seed=%d", seed))
            seed = seed * 7919 + 1;
        random_state = seed == 0 ? 32'h1 : seed;
        reset_shadows();
        for (int index = 0; index < 1024; index++)
            frame_words[index] = '0;

        // Clocks, with the control clock at a random phase
        fork
            forever begin
                #(clk_period_ns / 2.0);
                clk = ~clk;
            end
            begin
                #(1.0 + random_fraction() * reg_clk_period_ns);
                forever begin
                    #(reg_clk_period_ns / 2.0);
                    reg_clk = ~reg_clk;
                end
            end
        join_none

        // Watchdog
        watchdog_us = 3000.0;
        fork
            begin
                #(watchdog_us * 1000.0);
                fail($sformatf("watchdog expired: match_valid %b match_ready %b pose_valid %b pose_ready %b reg_req %b reg_ack %b, %0d matches, %0d frames, %0d poses",
                               match_valid, match_ready, pose_valid, pose_ready, reg_req, reg_ack,
                               monitor_matches, monitor_frames, monitor_poses));
                $display("BENCH FAIL");
                $finish;
            end
        join_none

        $display("test %s: clk %0.2f ns, reg_clk %0.2f ns, LANE_MULTS %0d", test_name, clk_period_ns,
                 reg_clk_period_ns, LANE_MULTS);
        case (test_name)
            "workload":    test_workload();
            "throughput":  test_throughput();
            "solver":      test_solver();
            "reset_core":  test_reset_core();
            "reset_reg":   test_reset_reg();
            "reset_both":  test_reset_both();
            "registers":   test_registers();
            "backpressure": test_backpressure();
            "small":       test_small();
            "counts":      test_counts();
            "geometry":    test_geometry();
            "reload_busy": test_reload_busy();
            default:       fail($sformatf("unknown test %s", test_name));
        endcase
        wait_core(20);

        errors += monitor_errors;
        $display("test %s: %0d core cycles, %0d matches, %0d frames, %0d poses, %0d errors", test_name,
                 core_cycle, monitor_matches, monitor_frames, monitor_poses, errors);
        if (slowest_first_access > 0)
            $display("test %s: slowest first access after a reset took %0d reg_clk cycles", test_name,
                     slowest_first_access);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
