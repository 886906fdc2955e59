// ----------------------------------------------------------------------------
// sprt_ctrl_tb.sv   SPRT steps and stopping bound against the vectors
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module sprt_ctrl_tb;

    localparam STEP_MAX  = 1024;
    localparam BOUND_MAX = 4096;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;

    always #6 clk = ~clk;

    // ------------------------------------------------------------------------
    // Step calculator
    // ------------------------------------------------------------------------
    reg         steps_start = 1'b0;
    reg  [15:0] delta_reg = 16'd0;
    reg  [15:0] epsilon_reg = 16'd0;
    reg  [24:0] sum_inliers = 25'd0;
    reg  [24:0] sum_tested = 25'd0;
    reg         best_valid = 1'b0;
    reg  [9:0]  steps_best = 10'd0;
    reg  [9:0]  steps_count = 10'd0;
    wire        steps_busy;
    wire [15:0] inlier_step;
    wire [15:0] outlier_step;

    pcr_sprt_ctrl_steps u_steps (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .start        (steps_start),
        .delta_reg    (delta_reg),
        .epsilon_reg  (epsilon_reg),
        .sum_inliers  (sum_inliers),
        .sum_tested   (sum_tested),
        .best_valid   (best_valid),
        .best_count   (steps_best),
        .match_count  (steps_count),
        .busy         (steps_busy),
        .inlier_step  (inlier_step),
        .outlier_step (outlier_step)
    );

    // ------------------------------------------------------------------------
    // Bound
    // ------------------------------------------------------------------------
    reg         bound_setup = 1'b0;
    reg         bound_best = 1'b0;
    reg         bound_step = 1'b0;
    reg  [9:0]  match_count = 10'd0;
    reg  [23:0] confidence = 24'd0;
    reg  [9:0]  best_count = 10'd0;
    reg  [15:0] result_count = 16'd0;
    wire        bound_busy;
    wire        bound_met;

    pcr_sprt_ctrl_bound u_bound (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .setup        (bound_setup),
        .match_count  (match_count),
        .confidence   (confidence),
        .best_start   (bound_best),
        .best_count   (best_count),
        .result_count (result_count),
        .step         (bound_step),
        .busy         (bound_busy),
        .met          (bound_met)
    );

    reg  [159:0] step_vectors [0:STEP_MAX-1];
    reg  [127:0] bound_vectors [0:BOUND_MAX-1];
    reg  [8*256-1:0] step_file;
    reg  [8*256-1:0] bound_file;
    integer      errors = 0;
    integer      index;
    integer      count;
    integer      cycles;
    integer      longest_steps = 0;
    integer      longest_best = 0;
    reg  [159:0] step_vector;
    reg  [127:0] bound_vector;

    task wait_idle(output integer taken);
        begin
            taken = 0;
            @(negedge clk);
            while (steps_busy || bound_busy) begin
                taken = taken + 1;
                @(negedge clk);
                if (taken > 100000) begin
                    $error("sprt_ctrl_tb: unit never finished");
                    $finish;
                end
            end
        end
    endtask

    initial begin
        for (index = 0; index < STEP_MAX; index = index + 1) begin
            step_vectors[index] = {160{1'bx}};
        end
        for (index = 0; index < BOUND_MAX; index = index + 1) begin
            bound_vectors[index] = {128{1'bx}};
        end
        if (!$value$plusargs("steps=%s", step_file)) begin
            step_file = "tests/cases/sprt_ctrl/steps.hex";
        end
        if (!$value$plusargs("bound=%s", bound_file)) begin
            bound_file = "tests/cases/sprt_ctrl/bound.hex";
        end
        $readmemh(step_file, step_vectors);
        $readmemh(bound_file, bound_vectors);

        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);

        // Steps
        count = 0;
        for (index = 0; index < STEP_MAX && step_vectors[index][0] !== 1'bx; index = index + 1) begin
            step_vector = step_vectors[index];
            delta_reg   = step_vector[159:144];
            epsilon_reg = step_vector[143:128];
            sum_inliers = step_vector[124:100];
            sum_tested  = step_vector[96:72];
            best_valid  = step_vector[68];
            steps_best  = step_vector[65:56];
            steps_count = step_vector[53:44];
            steps_start = 1'b1;
            @(negedge clk);
            steps_start = 1'b0;
            wait_idle(cycles);
            if (cycles > longest_steps) begin
                longest_steps = cycles;
            end
            if (inlier_step !== step_vector[31:16] || outlier_step !== step_vector[15:0]) begin
                $display("sprt_ctrl_tb: steps %0d got %h %h, expected %h %h", index, inlier_step,
                         outlier_step, step_vector[31:16], step_vector[15:0]);
                errors = errors + 1;
            end
            count = count + 1;
        end
        $display("sprt_ctrl_tb: %0d step vectors, longest %0d cycles", count, longest_steps);

        // Bound
        count = 0;
        for (index = 0; index < BOUND_MAX && bound_vectors[index][0] !== 1'bx; index = index + 1) begin
            bound_vector = bound_vectors[index];
            match_count  = bound_vector[121:112];
            confidence   = bound_vector[111:88];
            best_count   = bound_vector[85:76];
            result_count = bound_vector[75:60];
            case (bound_vector[127:124])
                4'd1: bound_setup = 1'b1;
                4'd2: bound_best  = 1'b1;
                default: bound_step = 1'b1;
            endcase
            @(negedge clk);
            bound_setup = 1'b0;
            bound_best  = 1'b0;
            bound_step  = 1'b0;
            wait_idle(cycles);
            if (bound_vector[127:124] == 4'd1) begin
                if (u_bound.limit_valid &&
                    (u_bound.limit_mantissa !== bound_vector[45:20] ||
                     u_bound.limit_exponent !== bound_vector[16:12])) begin
                    $display("sprt_ctrl_tb: bound %0d limit %h %0d, expected %h %0d", index,
                             u_bound.limit_mantissa, u_bound.limit_exponent, bound_vector[45:20],
                             bound_vector[19:12]);
                    errors = errors + 1;
                end
            end else begin
                if (bound_vector[127:124] == 4'd2 && cycles > longest_best) begin
                    longest_best = cycles;
                end
                if (bound_vector[127:124] == 4'd3 && cycles != 1) begin
                    $display("sprt_ctrl_tb: bound %0d step took %0d cycles", index, cycles);
                    errors = errors + 1;
                end
                // With no limit the unit does no work and P is not checked
                if (bound_met !== bound_vector[56] || (u_bound.limit_valid &&
                    (u_bound.prod_zero !== bound_vector[52] ||
                     (!bound_vector[52] && (u_bound.prod_mantissa !== bound_vector[45:20] ||
                                            u_bound.prod_exponent !== bound_vector[17:12]))))) begin
                    $display("sprt_ctrl_tb: bound %0d got met %b P %h %0d, expected met %b P %h %0d",
                             index, bound_met, u_bound.prod_mantissa, u_bound.prod_exponent,
                             bound_vector[56], bound_vector[45:20], bound_vector[17:12]);
                    errors = errors + 1;
                end
            end
            count = count + 1;
        end
        $display("sprt_ctrl_tb: %0d bound vectors, longest best update %0d cycles", count, longest_best);

        $display("sprt_ctrl_tb: %0d errors", errors);
        if (errors != 0) begin
            $error("sprt_ctrl_tb: FAIL");
        end else begin
            $display("sprt_ctrl_tb: PASS");
        end
        $finish;
    end

endmodule
