// ----------------------------------------------------------------------------
// pose_out_tb.sv   pose conversion against the reference vectors
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module pose_out_tb;

    localparam VECTOR_MAX = 1024;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          start = 1'b0;
    reg  [155:0] best_word = 156'd0;
    reg  [9:0]   best_count = 10'd0;
    reg          best_valid = 1'b0;
    reg  [9:0]   min_inliers = 10'd0;
    reg          skipped = 1'b0;
    reg          pose_ready = 1'b0;
    wire         done;
    wire         pose_valid;
    wire [111:0] pose_data;
    wire [9:0]   pose_inliers;

    reg  [311:0] vectors [0:VECTOR_MAX-1];
    integer      vector_count;
    integer      errors = 0;
    integer      index;
    integer      wait_cycles;
    integer      seed = 1;
    reg  [8*256-1:0] vector_file;

    always #6 clk = ~clk;

    pcr_pose_out dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .start        (start),
        .best_word    (best_word),
        .best_count   (best_count),
        .best_valid   (best_valid),
        .min_inliers  (min_inliers),
        .skipped      (skipped),
        .done         (done),
        .pose_valid   (pose_valid),
        .pose_ready   (pose_ready),
        .pose_data    (pose_data),
        .pose_inliers (pose_inliers)
    );

    // Held data while stalled
    reg [111:0] held_data;
    reg         held = 1'b0;

    always @(posedge clk) begin
        if (held && pose_valid && pose_data !== held_data) begin
            $display("pose_out_tb: pose changed while stalled");
            errors = errors + 1;
        end
        held      <= pose_valid && !pose_ready;
        held_data <= pose_data;
    end

    task run_vector(input [311:0] vector, input integer number);
        reg [111:0] expect_pose;
        reg [9:0]   expect_inliers;
        reg         taken;
        begin
            best_valid  = vector[308];
            skipped     = vector[309];
            min_inliers = vector[305:296];
            best_count  = vector[293:284];
            best_word   = vector[279:124];
            expect_inliers = vector[121:112];
            expect_pose    = vector[111:0];

            @(negedge clk);
            start = 1'b1;
            @(negedge clk);
            start = 1'b0;

            // Offer with random stalls
            taken = 1'b0;
            wait_cycles = 0;
            while (!taken) begin
                pose_ready = ($random(seed) & 3) == 0;
                @(posedge clk);
                #1;
                wait_cycles = wait_cycles + 1;
                if (wait_cycles > 2000) begin
                    $display("pose_out_tb: vector %0d never offered", number);
                    errors = errors + 1;
                    taken = 1'b1;
                end
                if (done) begin
                    taken = 1'b1;
                end
            end
            pose_ready = 1'b0;
            if (pose_valid) begin
                $display("pose_out_tb: pose_valid high after the transfer");
                errors = errors + 1;
            end
        end
    endtask

    // Data at the transfer
    always @(posedge clk) begin
        if (rst_n && pose_valid && pose_ready) begin
            if (pose_data !== vectors[index][111:0] || pose_inliers !== vectors[index][121:112]) begin
                $display("pose_out_tb: vector %0d got %h %0d, expected %h %0d", index, pose_data,
                         pose_inliers, vectors[index][111:0], vectors[index][121:112]);
                errors = errors + 1;
            end
        end
    end

    initial begin
        for (index = 0; index < VECTOR_MAX; index = index + 1) begin
            vectors[index] = {312{1'bx}};
        end
        if (!$value$plusargs("vectors=%s", vector_file)) begin
            vector_file = "tests/cases/pose_out/vectors.hex";
        end
        $readmemh(vector_file, vectors);
        vector_count = 0;
        while (vector_count < VECTOR_MAX && vectors[vector_count][0] !== 1'bx) begin
            vector_count = vector_count + 1;
        end

        repeat (4) @(posedge clk);
        if (pose_valid !== 1'b0) begin
            $display("pose_out_tb: pose_valid not low in reset");
            errors = errors + 1;
        end
        rst_n = 1'b1;

        for (index = 0; index < vector_count; index = index + 1) begin
            run_vector(vectors[index], index);
        end

        // Reset in the middle of a conversion
        index = 0;
        while (index < vector_count && (vectors[index][308] == 1'b0 || vectors[index][309] == 1'b1)) begin
            index = index + 1;
        end
        best_valid  = 1'b1;
        skipped     = 1'b0;
        min_inliers = 10'd0;
        best_word   = vectors[index][279:124];
        @(negedge clk);
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        repeat (20) @(negedge clk);
        rst_n = 1'b0;
        #1;
        if (pose_valid !== 1'b0) begin
            $display("pose_out_tb: pose_valid not low after a reset in a conversion");
            errors = errors + 1;
        end
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (100) @(negedge clk);
        if (pose_valid !== 1'b0) begin
            $display("pose_out_tb: a pose left after the reset");
            errors = errors + 1;
        end
        run_vector(vectors[index], index);

        $display("pose_out_tb: %0d vectors, %0d errors", vector_count, errors);
        if (errors != 0) begin
            $error("pose_out_tb: FAIL");
        end else begin
            $display("pose_out_tb: PASS");
        end
        $finish;
    end

    initial begin
        #20000000;
        $error("pose_out_tb: watchdog");
        $finish;
    end

endmodule
