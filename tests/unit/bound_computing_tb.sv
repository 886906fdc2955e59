// ----------------------------------------------------------------------------
// bound_computing_tb.sv   bound unit's computing output and its timing
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module bound_computing_tb;

    // Specification's cycle limits of the bound unit
    localparam LIMIT_CYCLES_MAX = 35;
    localparam BEST_CYCLES_MIN  = 51;
    localparam BEST_CYCLES_MAX  = 141;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;

    always #6 clk = ~clk;

    reg         setup = 1'b0;
    reg         best_start = 1'b0;
    reg         step = 1'b0;
    reg  [9:0]  match_count = 10'd0;
    reg  [23:0] confidence = 24'd0;
    reg  [9:0]  best_count = 10'd0;
    reg  [15:0] result_count = 16'd0;
    wire        busy;
    wire        computing;
    wire        met;

    pcr_sprt_ctrl_bound u_bound (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .setup        (setup),
        .match_count  (match_count),
        .confidence   (confidence),
        .best_start   (best_start),
        .best_count   (best_count),
        .result_count (result_count),
        .step         (step),
        .busy         (busy),
        .computing    (computing),
        .met          (met)
    );

    integer errors = 0;
    integer cycles;
    integer index;
    integer longest_limit = 0;
    integer shortest_best = 1000;
    integer longest_best = 0;

    reg [9:0]  counts [0:3];
    reg [23:0] confidences [0:3];

    // Cycles from the pulse to the last cycle with computing high
    task measure(output integer taken);
        begin
            taken = 0;
            @(negedge clk);
            while (computing === 1'b1) begin
                taken = taken + 1;
                if (busy !== 1'b1) begin
                    $display("bound_computing_tb: computing without busy");
                    errors = errors + 1;
                end
                @(negedge clk);
                if (taken > 1000) begin
                    $error("bound_computing_tb: computing never fell");
                    $finish;
                end
            end
            if (computing !== 1'b0) begin
                $display("bound_computing_tb: computing is %b", computing);
                errors = errors + 1;
            end
        end
    endtask

    initial begin
        counts[0] = 10'd3;
        counts[1] = 10'd100;
        counts[2] = 10'd400;
        counts[3] = 10'd512;
        confidences[0] = 24'h000001;
        confidences[1] = 24'h0051ec;
        confidences[2] = 24'h800000;
        confidences[3] = 24'hffffff;

        // Idle out of reset
        repeat (3) @(negedge clk);
        if (computing !== 1'b0 || busy !== 1'b0) begin
            $display("bound_computing_tb: in reset computing %b busy %b, expected 0 0", computing, busy);
            errors = errors + 1;
        end
        rst_n = 1'b1;
        repeat (2) @(negedge clk);
        if (computing !== 1'b0 || busy !== 1'b0) begin
            $display("bound_computing_tb: after reset computing %b busy %b, expected 0 0", computing, busy);
            errors = errors + 1;
        end

        for (index = 0; index < 16; index = index + 1) begin
            match_count = counts[index % 4];
            confidence  = confidences[index / 4];

            // Limit at the start of the run
            setup = 1'b1;
            @(negedge clk);
            setup = 1'b0;
            if (computing !== 1'b1) begin
                $display("bound_computing_tb: N %0d confidence %h, computing %b after setup, expected 1",
                         match_count, confidence, computing);
                errors = errors + 1;
            end
            measure(cycles);
            cycles = cycles + 1;
            if (cycles > longest_limit) begin
                longest_limit = cycles;
            end
            if (cycles < 2 || cycles > LIMIT_CYCLES_MAX) begin
                $display("bound_computing_tb: N %0d confidence %h, limit took %0d cycles, expected 2 to %0d",
                         match_count, confidence, cycles, LIMIT_CYCLES_MAX);
                errors = errors + 1;
            end

            // New best below N, restarted from the next cycle
            best_count   = match_count / 2;
            result_count = 16'd1 + index[15:0];
            best_start   = 1'b1;
            @(negedge clk);
            best_start = 1'b0;
            @(negedge clk);
            if (computing !== 1'b1) begin
                $display("bound_computing_tb: N %0d best %0d, computing %b after the restart, expected 1",
                         match_count, best_count, computing);
                errors = errors + 1;
            end
            measure(cycles);
            cycles = cycles + 2;
            if (cycles < shortest_best) begin
                shortest_best = cycles;
            end
            if (cycles > longest_best) begin
                longest_best = cycles;
            end
            if (cycles < BEST_CYCLES_MIN || cycles > BEST_CYCLES_MAX) begin
                $display("bound_computing_tb: N %0d best %0d k %0d, new best took %0d cycles, expected %0d to %0d",
                         match_count, best_count, result_count, cycles, BEST_CYCLES_MIN, BEST_CYCLES_MAX);
                errors = errors + 1;
            end
            repeat (2) @(negedge clk);
        end

        // Without a limit a new best starts no work
        match_count = 10'd100;
        confidence  = 24'd0;
        setup = 1'b1;
        @(negedge clk);
        setup = 1'b0;
        measure(cycles);
        best_count = 10'd50;
        best_start = 1'b1;
        @(negedge clk);
        best_start = 1'b0;
        repeat (4) begin
            @(negedge clk);
            if (computing !== 1'b0 || busy !== 1'b0) begin
                $display("bound_computing_tb: confidence 0, computing %b busy %b after a new best, expected 0 0",
                         computing, busy);
                errors = errors + 1;
            end
        end

        $display("bound_computing_tb: limit at most %0d cycles, new best %0d to %0d cycles",
                 longest_limit, shortest_best, longest_best);
        $display("bound_computing_tb: %0d errors", errors);
        if (errors != 0) begin
            $error("bound_computing_tb: FAIL");
        end else begin
            $display("bound_computing_tb: PASS");
        end
        $finish;
    end

endmodule
