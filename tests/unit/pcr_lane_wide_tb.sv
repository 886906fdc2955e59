// ----------------------------------------------------------------------------
// pcr_lane_wide_tb.sv   scoring lane on vectors with wide SPRT steps
// ----------------------------------------------------------------------------
`include "pcr_defines.vh"

module pcr_lane_wide_tb;

    localparam LANE_MULTS     = `PCR_LANE_MULTS;
    localparam MATCH_ENTRIES  = 4096;
    localparam HYP_ENTRIES    = 256;
    localparam CONFIG_ENTRIES = 16;
    localparam CYCLE_ENTRIES  = 16384;
    localparam PERIOD_NS      = 12.0;
    localparam MAX_ERRORS     = 20;
    localparam DRIVE_NS       = 1.0;

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------
    reg [95:0]  match_table  [0:MATCH_ENTRIES-1];
    reg [203:0] hyp_table    [0:HYP_ENTRIES-1];
    reg [43:0]  config_table [0:CONFIG_ENTRIES-1];
    reg [67:0]  cycle_table  [0:CYCLE_ENTRIES-1];

    // ------------------------------------------------------------------------
    // Lane
    // ------------------------------------------------------------------------
    reg          clk;
    reg          rst_n;
    reg          bc_valid;
    reg  [95:0]  bc_data;
    reg          hyp_load;
    reg  [155:0] hyp_data;
    reg  [15:0]  hyp_llr_inlier;
    reg  [15:0]  hyp_llr_outlier;
    reg  [15:0]  hyp_llr_limit;
    reg  [31:0]  cfg_residual_limit;
    reg  [9:0]   cfg_match_count;
    wire [0:0]   scan_out;
    wire         res_valid;
    wire         res_rejected;
    wire [9:0]   res_inliers;
    wire [9:0]   res_tested;
    wire         res_idle;

    pcr_lane dut (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (1'b0),
        .test_mode          (1'b0),
        .scan_in            (1'b0),
        .scan_out           (scan_out),
        .bc_valid           (bc_valid),
        .bc_data            (bc_data),
        .hyp_load           (hyp_load),
        .hyp_data           (hyp_data),
        .hyp_llr_inlier     (hyp_llr_inlier),
        .hyp_llr_outlier    (hyp_llr_outlier),
        .hyp_llr_limit      (hyp_llr_limit),
        .cfg_residual_limit (cfg_residual_limit),
        .cfg_match_count    (cfg_match_count),
        .res_valid          (res_valid),
        .res_rejected       (res_rejected),
        .res_inliers        (res_inliers),
        .res_tested         (res_tested),
        .res_idle           (res_idle)
    );

    initial begin
        clk = 1'b0;
        forever #(PERIOD_NS / 2) clk = ~clk;
    end

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------
    reg [67:0] word;
    reg [22:0] expected;
    reg [22:0] observed;
    integer    cycle;
    integer    errors;
    integer    results;
    integer    rejects;
    integer    loads;
    reg        done;

    // Drive one cycle and compare its outputs
    task check_cycle;
        begin
            rst_n              = !word[65];
            bc_valid           = word[64];
            bc_data            = match_table[word[63:52]];
            hyp_load           = word[48];
            hyp_data           = hyp_table[word[47:40]][155:0];
            hyp_llr_inlier     = hyp_table[word[47:40]][171:156];
            hyp_llr_outlier    = hyp_table[word[47:40]][187:172];
            hyp_llr_limit      = hyp_table[word[47:40]][203:188];
            cfg_residual_limit = config_table[word[39:36]][31:0];
            cfg_match_count    = config_table[word[39:36]][41:32];

            @(negedge clk);
            expected = {word[32], word[28], word[25:16], word[13:4], word[0]};
            observed = {res_valid, res_rejected, res_inliers, res_tested, res_idle};
            if (observed !== expected) begin
                errors = errors + 1;
                if (errors <= MAX_ERRORS) begin
                    $display("pcr_lane_wide_tb: cycle %0d: valid %b rejected %b inliers %0d tested %0d idle %b, expected %b %b %0d %0d %b",
                             cycle, res_valid, res_rejected, res_inliers, res_tested, res_idle,
                             expected[22], expected[21], expected[20:11], expected[10:1], expected[0]);
                end
            end
            if (scan_out !== 1'b0) begin
                errors = errors + 1;
                $display("pcr_lane_wide_tb: cycle %0d: scan_out is %b", cycle, scan_out);
            end

            results = results + (res_valid === 1'b1);
            rejects = rejects + (res_valid === 1'b1 && res_rejected === 1'b1);
            loads   = loads + word[48];
            cycle   = cycle + 1;
        end
    endtask

    string vectors;

    initial begin
        $readmemh("tests/cases/lane_wide/lane_match.hex", match_table);
        $readmemh("tests/cases/lane_wide/lane_hyp.hex", hyp_table);
        $readmemh("tests/cases/lane_wide/lane_config.hex", config_table);
        // +vectors=NAME picks another cycle file, for a run by name
        if (!$value$plusargs("vectors=%s", vectors)) begin
            vectors = $sformatf("lane_m%0d", LANE_MULTS);
        end
        $readmemh({"tests/cases/lane_wide/", vectors, "_cycle.hex"}, cycle_table);

        rst_n              = 1'b0;
        bc_valid           = 1'b0;
        bc_data            = 96'd0;
        hyp_load           = 1'b0;
        hyp_data           = 156'd0;
        hyp_llr_inlier     = 16'd0;
        hyp_llr_outlier    = 16'd0;
        hyp_llr_limit      = 16'd0;
        cfg_residual_limit = 32'd0;
        cfg_match_count    = 10'd0;
        errors             = 0;
        results            = 0;
        rejects            = 0;
        loads              = 0;
        cycle              = 0;
        done               = 1'b0;

        if (cycle_table[0] === 68'bx) begin
            $fatal(1, "pcr_lane_wide_tb: no vectors for LANE_MULTS %0d", LANE_MULTS);
        end

        // Inputs change 1 ns after the edge that opens their cycle, clear of
        // the edge in any simulator, and outputs are compared at the falling
        // edge inside the cycle.
        while (!done) begin
            @(posedge clk);
            #(DRIVE_NS);
            word = cycle_table[cycle];
            done = word[67] || cycle == CYCLE_ENTRIES - 1;
            if (!done) begin
                check_cycle();
            end
        end

        $display("pcr_lane_wide_tb: LANE_MULTS %0d, %0d cycles, %0d loads, %0d results (%0d rejected), %0d mismatches",
                 LANE_MULTS, cycle, loads, results, rejects, errors);
        if (errors != 0 || cycle == 0) begin
            $error("pcr_lane_wide_tb: FAIL");
            $display("BENCH FAIL");
        end else begin
            $display("pcr_lane_wide_tb: PASS");
            $display("BENCH PASS");
        end
        $finish;
    end

    // Watchdog
    initial begin
        #(PERIOD_NS * (CYCLE_ENTRIES + 100));
        $fatal(1, "pcr_lane_wide_tb: watchdog expired at cycle %0d", cycle);
    end

endmodule
