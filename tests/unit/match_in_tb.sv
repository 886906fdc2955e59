// ----------------------------------------------------------------------------
// match_in_tb.sv   matcher port and store writes against the model
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module match_in_tb;

    localparam real PERIOD     = 12.0;
    localparam      STIMULUS   = 4000;
    localparam      FRAMES     = 16;
    localparam      RESET_AT   = 7;     // frame restarted after a core reset
    localparam      RESET_TAKE = 17;    // transfers before that reset

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         load_enable = 1'b0;
    reg         match_valid = 1'b0;
    reg  [95:0] match_data = 96'd0;
    reg         match_last = 1'b0;

    wire        match_ready;
    wire        wr_enable;
    wire [8:0]  wr_addr;
    wire [95:0] wr_data;
    wire        load_start;
    wire        load_done;
    wire [9:0]  match_count;
    wire        overflow;

    always #(PERIOD / 2) clk = ~clk;

    pcr_match_in u_dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .load_enable (load_enable),
        .match_valid (match_valid),
        .match_ready (match_ready),
        .match_data  (match_data),
        .match_last  (match_last),
        .wr_enable   (wr_enable),
        .wr_addr     (wr_addr),
        .wr_data     (wr_data),
        .load_start  (load_start),
        .load_done   (load_done),
        .match_count (match_count),
        .overflow    (overflow)
    );

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------

    reg [107:0] stimulus [0:STIMULUS - 1];
    reg [123:0] writes   [0:STIMULUS - 1];
    reg [31:0]  frames   [0:FRAMES - 1];
    integer     stimulus_total;
    integer     frame_total;

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    integer cycle = 0;
    integer errors = 0;
    integer frame = 0;
    integer write_index = 0;
    integer frame_first_write = 0;
    integer frame_writes = 0;
    integer frame_starts = 0;
    integer frame_overflows = 0;
    integer transfers = 0;
    integer first_transfer = -1;
    integer full_rate_span = -1;
    reg     enable_before = 1'b0;
    reg     closed = 1'b0;

    task automatic fail(input string message);
        begin
            errors = errors + 1;
            if (errors <= 10) begin
                $error("frame %0d cycle %0d: %s", frame, cycle, message);
            end
        end
    endtask

    always @(posedge clk) begin
        cycle <= cycle + 1;

        if (!rst_n && match_ready) fail("match_ready high in reset");
        if (rst_n && !enable_before && match_ready) fail("match_ready high without load_enable");

        // Transfers counted by the matcher's own frames
        if (rst_n && match_valid && match_ready) begin
            transfers = transfers + 1;
            // The first two transfers are split by the previous frame's run.
            if (transfers == 3) first_transfer = cycle;
            if (match_last) begin
                if (transfers >= 512) begin
                    $display("frame of %0d matches: transfers 3 to %0d in %0d cycles",
                             transfers, transfers, cycle - first_transfer + 1);
                end
                if (transfers == 512 && full_rate_span < 0) full_rate_span = cycle - first_transfer + 1;
                transfers = 0;
                first_transfer = -1;
            end
        end

        if (rst_n && wr_enable) begin
            if (closed) fail("write after the last match");
            if (writes[write_index] !== {frame[15:0], 3'd0, wr_addr, wr_data}) begin
                fail($sformatf("write %0d to %0d differs", write_index, wr_addr));
            end
            write_index  = write_index + 1;
            frame_writes = frame_writes + 1;
        end
        if (rst_n && load_start) begin
            frame_starts = frame_starts + 1;
            if (!(wr_enable && wr_addr == 9'd0)) fail("load_start without the write of match 0");
        end
        if (rst_n && overflow) begin
            frame_overflows = frame_overflows + 1;
            if (frame_writes != 512) fail("overflow before the 513th match");
        end
        if (rst_n && load_done) begin
            if (frame_starts != 1) fail($sformatf("%0d load_start pulses", frame_starts));
            if (match_count !== frames[frame][31:20]) begin
                fail($sformatf("N = %0d, expected %0d", match_count, frames[frame][31:20]));
            end
            if (frame_overflows != frames[frame][19:16]) fail("overflow pulses");
            if (frame_writes != frames[frame][15:0]) fail("write count");
            if (frames[frame][15:0] >= 512) begin
                $display("frame %0d loaded: N = %0d, overflow pulses %0d", frame, match_count, frame_overflows);
            end
            frame = frame + 1;
            frame_first_write = write_index;
            frame_writes = 0;
            frame_starts = 0;
            frame_overflows = 0;
            closed = 1'b1;
        end
        if (!enable_before) closed = 1'b0;
        enable_before = load_enable;
    end

    // ------------------------------------------------------------------------
    // Controller: load phase until load_done, then a run of some cycles
    // ------------------------------------------------------------------------

    integer run_cycles;

    initial begin
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (6) @(negedge clk);
        forever begin
            load_enable = 1'b1;
            @(posedge clk iff (load_done && rst_n));
            run_cycles = 4 + (frame * 7) % 23;
            repeat (1 + frame % 3) @(negedge clk);
            load_enable = 1'b0;
            repeat (run_cycles) @(negedge clk);
        end
    end

    // A pause in the middle of frame 3 makes the skid register hold a match
    // while loading is stopped.
    initial begin
        wait (frame == 3 && frame_writes == 7);
        @(negedge clk);
        load_enable = 1'b0;
        repeat (3) @(negedge clk);
        load_enable = 1'b1;
    end

    // ------------------------------------------------------------------------
    // Matcher
    // ------------------------------------------------------------------------

    integer index;
    integer gap;
    integer frame_start;
    integer taken;
    integer sent_frame;
    reg     restarted = 1'b0;

    initial begin
        for (index = 0; index < STIMULUS; index = index + 1) begin
            stimulus[index] = 108'bx;
        end
        $readmemh("tests/cases/match_in/stimulus.hex", stimulus);
        $readmemh("tests/cases/match_in/writes.hex", writes);
        $readmemh("tests/cases/match_in/frames.hex", frames);
        stimulus_total = 0;
        while (stimulus_total < STIMULUS && stimulus[stimulus_total][0] !== 1'bx) begin
            stimulus_total = stimulus_total + 1;
        end
        frame_total = 0;
        for (index = 0; index < stimulus_total; index = index + 1) begin
            frame_total = frame_total + stimulus[index][96];
        end

        repeat (2) @(negedge clk);
        index = 0;
        sent_frame = 0;
        frame_start = 0;
        taken = 0;
        while (index < stimulus_total) begin
            gap = stimulus[index][107:100];
            repeat (gap) @(negedge clk);
            match_valid = 1'b1;
            match_data  = stimulus[index][95:0];
            match_last  = stimulus[index][96];
            @(posedge clk iff match_ready);
            @(negedge clk);
            match_valid = 1'b0;
            match_data  = 96'bx;
            match_last  = 1'bx;
            taken = taken + 1;

            // Core reset in the middle of one frame; the frame is sent again.
            if (sent_frame == RESET_AT && taken == RESET_TAKE && !restarted) begin
                restarted = 1'b1;
                $display("core reset after %0d matches of frame %0d", taken, sent_frame);
                rst_n = 1'b0;
                repeat (4) @(negedge clk);
                if (match_ready || wr_enable || load_done) fail("outputs active in reset");
                write_index  = frame_first_write;
                frame_writes = 0;
                frame_starts = 0;
                closed       = 1'b0;
                rst_n = 1'b1;
                index = frame_start;
                taken = 0;
                continue;
            end

            if (stimulus[index][96]) begin
                sent_frame = sent_frame + 1;
                frame_start = index + 1;
                taken = 0;
            end
            index = index + 1;
        end

        repeat (60) @(negedge clk);
        if (frame != frame_total) fail($sformatf("%0d frames loaded, %0d sent", frame, frame_total));
        if (full_rate_span != 510) fail($sformatf("510 matches took %0d cycles", full_rate_span));
        $display("match_in: %0d frames, %0d writes, 510 back-to-back matches in %0d cycles",
                 frame, write_index, full_rate_span);
        if (errors == 0) begin
            $display("PASS match_in");
        end else begin
            $display("FAIL match_in: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #(PERIOD * 100000);
        $fatal(1, "watchdog");
    end

endmodule
