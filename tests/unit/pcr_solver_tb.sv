// ----------------------------------------------------------------------------
// pcr_solver_tb.sv   solver against the reference vectors
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module pcr_solver_tb;

    localparam VECTOR_MAX = 1024;
    localparam FILE_MAX = 256;
    localparam SETS = 7;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          tri_valid = 1'b0;
    reg  [287:0] tri_data = 288'd0;
    reg          sol_ready = 1'b0;
    reg          flush = 1'b0;
    wire         tri_ready;
    wire         sol_valid;
    wire [155:0] sol_data;
    wire         sol_saturated;
    wire         idle;

    always #6 clk = ~clk;

    pcr_solver dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .tri_valid     (tri_valid),
        .tri_ready     (tri_ready),
        .tri_data      (tri_data),
        .sol_valid     (sol_valid),
        .sol_ready     (sol_ready),
        .sol_data      (sol_data),
        .sol_saturated (sol_saturated),
        .flush         (flush),
        .idle          (idle)
    );

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------
    string       set_names [0:SETS-1] = '{"random", "half_turn", "flat", "identity", "saturation",
                                          "degenerate", "extreme"};
    reg  [447:0] vectors [0:VECTOR_MAX-1];
    reg  [447:0] file_vectors [0:FILE_MAX-1];
    integer      vector_count = 0;
    integer      errors = 0;
    integer      seed = 1;

    task load_set(input string name);
        integer index;
        begin
            // Every vector word is nonzero, since R is never all zero.
            for (index = 0; index < FILE_MAX; index = index + 1) begin
                file_vectors[index] = 448'd0;
            end
            $readmemh({"tests/cases/solver/", name, ".hex"}, file_vectors);
            index = 0;
            while (index < FILE_MAX && file_vectors[index] != 448'd0) begin
                vectors[vector_count] = file_vectors[index];
                vector_count = vector_count + 1;
                index = index + 1;
            end
            $display("pcr_solver_tb: %0d vectors from %s", index, name);
        end
    endtask

    // ------------------------------------------------------------------------
    // Scoreboard
    // ------------------------------------------------------------------------
    // Triples taken are remembered in order, results are checked in order.
    integer taken [0:4*VECTOR_MAX-1];
    integer taken_count = 0;
    integer checked_count = 0;
    integer current = 0;
    integer first_result_time = -1;
    integer last_result_time = -1;
    integer results_timed = 0;
    integer first_taken_time = -1;
    integer cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    always @(posedge clk) begin
        if (rst_n && tri_valid && tri_ready) begin
            taken[taken_count] = current;
            taken_count = taken_count + 1;
            if (first_taken_time < 0) begin
                first_taken_time = cycle;
            end
        end
        if (rst_n && sol_valid && sol_ready) begin
            if (checked_count >= taken_count) begin
                $display("pcr_solver_tb: result without a triple");
                errors = errors + 1;
            end else begin
                check_result(taken[checked_count]);
            end
            checked_count = checked_count + 1;
            if (first_result_time < 0) begin
                first_result_time = cycle;
            end
            last_result_time = cycle;
            results_timed = results_timed + 1;
        end
    end

    task check_result(input integer number);
        reg [155:0] expect_word;
        reg         expect_saturated;
        begin
            expect_word      = vectors[number][443:288];
            expect_saturated = vectors[number][444];
            if (sol_data !== expect_word || sol_saturated !== expect_saturated) begin
                $display("pcr_solver_tb: vector %0d got %h %b, expected %h %b", number, sol_data,
                         sol_saturated, expect_word, expect_saturated);
                errors = errors + 1;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Protocol checks
    // ------------------------------------------------------------------------
    reg [156:0] held_result;
    reg         held = 1'b0;

    always @(posedge clk) begin
        if (rst_n) begin
            if ((^{tri_ready, sol_valid, idle}) === 1'bx) begin
                $display("pcr_solver_tb: unknown control output at cycle %0d", cycle);
                errors = errors + 1;
            end
            if (sol_valid && (^{sol_data, sol_saturated}) === 1'bx) begin
                $display("pcr_solver_tb: unknown result at cycle %0d", cycle);
                errors = errors + 1;
            end
            if (held && sol_valid && {sol_saturated, sol_data} !== held_result) begin
                $display("pcr_solver_tb: result changed while stalled at cycle %0d", cycle);
                errors = errors + 1;
            end
        end
        held        <= sol_valid && !sol_ready;
        held_result <= {sol_saturated, sol_data};
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------
    // Results are taken always (mask 0), never (mask -1) or when random bits
    // under the mask are not all zero.
    function ready_value(input integer mask);
        begin
            if (mask == 0) begin
                ready_value = 1'b1;
            end else if (mask < 0) begin
                ready_value = 1'b0;
            end else begin
                ready_value = ($random(seed) & mask) != 0;
            end
        end
    endfunction

    // Offer one vector and hold it until taken; a gap first when random bits
    // under gap_mask are not all zero. Called and returning at a falling edge.
    task offer(input integer number, input integer gap_mask, input integer stall_mask);
        integer taken_before;
        integer wait_cycles;
        begin
            taken_before = taken_count;
            wait_cycles = 0;
            while (gap_mask != 0 && ($random(seed) & gap_mask) != 0) begin
                tri_valid = 1'b0;
                sol_ready = ready_value(stall_mask);
                @(negedge clk);
            end
            current   = number;
            tri_valid = 1'b1;
            tri_data  = vectors[number][287:0];
            while (taken_count == taken_before) begin
                sol_ready = ready_value(stall_mask);
                @(negedge clk);
                wait_cycles = wait_cycles + 1;
                if (wait_cycles > 2000) begin
                    $display("pcr_solver_tb: vector %0d never taken", number);
                    errors = errors + 1;
                    taken_count = taken_before + 1;
                end
            end
        end
    endtask

    task drain(input integer stall_mask);
        integer wait_cycles;
        begin
            wait_cycles = 0;
            tri_valid = 1'b0;
            while (checked_count < taken_count && wait_cycles < 5000) begin
                sol_ready = ready_value(stall_mask);
                @(negedge clk);
                wait_cycles = wait_cycles + 1;
            end
            if (checked_count < taken_count) begin
                $display("pcr_solver_tb: %0d results missing", taken_count - checked_count);
                errors = errors + 1;
                checked_count = taken_count;
            end
            @(negedge clk);
            sol_ready = 1'b1;
            repeat (2) @(negedge clk);
            if (idle !== 1'b1) begin
                $display("pcr_solver_tb: not idle after the last result");
                errors = errors + 1;
            end
        end
    endtask

    integer index;
    integer set;
    integer figure;

    initial begin
        for (set = 0; set < SETS; set = set + 1) begin
            load_set(set_names[set]);
        end

        tri_valid = 1'b1;
        tri_data  = vectors[0][287:0];
        repeat (4) @(negedge clk);
        if (tri_ready !== 1'b0) begin
            $display("pcr_solver_tb: tri_ready high in reset");
            errors = errors + 1;
        end
        rst_n = 1'b1;
        #1;
        if (tri_ready !== 1'b0) begin
            $display("pcr_solver_tb: tri_ready high in the first cycle after reset");
            errors = errors + 1;
        end
        tri_valid = 1'b0;
        repeat (2) @(negedge clk);
        if (idle !== 1'b1 || sol_valid !== 1'b0) begin
            $display("pcr_solver_tb: not idle after reset");
            errors = errors + 1;
        end

        // Sustained run: triples always offered, results always taken
        sol_ready = 1'b1;
        for (index = 0; index < vector_count; index = index + 1) begin
            offer(index, 0, 0);
            if (index == 0) begin
                if (idle !== 1'b0) begin
                    $display("pcr_solver_tb: idle with a triple in flight");
                    errors = errors + 1;
                end
            end
        end
        drain(0);
        figure = (last_result_time - first_result_time + (results_timed - 1) / 2) / (results_timed - 1);
        $display("FIGURE solver_cycles %0d", figure);
        $display("FIGURE solver_latency %0d", first_result_time - first_taken_time);

        // Gaps on the input, stalls on the output
        results_timed = 0;
        for (index = 0; index < vector_count; index = index + 1) begin
            offer(index, 3, 3);
        end
        drain(3);

        // Long output stalls
        for (index = 0; index < 40; index = index + 1) begin
            offer(index, 0, 15);
        end
        drain(15);

        // Flush with work in flight, then a clean start
        for (index = 0; index < 4; index = index + 1) begin
            offer(index, 0, -1);
        end
        tri_valid = 1'b0;
        repeat (70) @(negedge clk);
        flush = 1'b1;
        @(negedge clk);
        flush = 1'b0;
        checked_count = taken_count;
        if (idle !== 1'b1 || sol_valid !== 1'b0) begin
            $display("pcr_solver_tb: not idle after a flush");
            errors = errors + 1;
        end
        sol_ready = 1'b1;
        repeat (200) @(negedge clk);
        if (checked_count != taken_count) begin
            $display("pcr_solver_tb: a result left after the flush");
            errors = errors + 1;
        end
        for (index = 100; index < 110; index = index + 1) begin
            offer(index, 1, 0);
        end
        drain(0);

        $display("pcr_solver_tb: %0d vectors, %0d results checked, %0d errors", vector_count, checked_count,
                 errors);
        if (errors != 0) begin
            $error("pcr_solver_tb: FAIL");
        end else begin
            $display("pcr_solver_tb: PASS");
        end
        $finish;
    end

    initial begin
        #20000000;
        $error("pcr_solver_tb: watchdog");
        $finish;
    end

endmodule
