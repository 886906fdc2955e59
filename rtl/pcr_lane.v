// ----------------------------------------------------------------------------
// pcr_lane.v   scoring lane, residual and sequential test
// ----------------------------------------------------------------------------
`include "pcr_defines.vh"

module pcr_lane #(
    parameter LANE_MULTS = `PCR_LANE_MULTS
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [0:0]   scan_in,
    output wire [0:0]   scan_out,
    input  wire         bc_valid,
    input  wire [95:0]  bc_data,
    input  wire         hyp_load,
    input  wire [155:0] hyp_data,
    input  wire [15:0]  hyp_llr_inlier,
    input  wire [15:0]  hyp_llr_outlier,
    input  wire [15:0]  hyp_llr_limit,
    input  wire [31:0]  cfg_residual_limit,
    input  wire [9:0]   cfg_match_count,
    output reg          res_valid,
    output reg          res_rejected,
    output reg  [9:0]   res_inliers,
    output reg  [9:0]   res_tested,
    output reg          res_idle
);

    localparam STEP = (9 + LANE_MULTS - 1) / LANE_MULTS;

    // The chain is stitched after synthesis.
    assign scan_out = 1'b0;

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------
    reg         in_valid;
    reg         in_load;
    reg [95:0]  in_match;
    reg [155:0] in_hyp;
    reg [15:0]  in_llr_inlier;
    reg [15:0]  in_llr_outlier;
    reg [15:0]  in_llr_limit;
    reg [31:0]  in_residual_limit;
    reg [9:0]   in_match_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_load  <= 1'b0;
        end else begin
            in_valid <= bc_valid;
            in_load  <= hyp_load;
        end
    end

    always @(posedge clk) begin
        in_residual_limit <= cfg_residual_limit;
        in_match_count    <= cfg_match_count;
    end

    // The hypothesis bus changes only when a lane is loaded, so its input
    // registers are clocked only in the cycle of hyp_load. This is the one
    // lane input that reaches a clock gate before a flop.
    wire hyp_input_clk;

    pcr_clock_gate u_input_gate (
        .clk       (clk),
        .enable    (hyp_load),
        .scan_en   (scan_en),
        .gated_clk (hyp_input_clk)
    );

    always @(posedge hyp_input_clk) begin
        in_hyp         <= hyp_data;
        in_llr_inlier  <= hyp_llr_inlier;
        in_llr_outlier <= hyp_llr_outlier;
        in_llr_limit   <= hyp_llr_limit;
    end

    // ------------------------------------------------------------------------
    // Control and clock gate
    // ------------------------------------------------------------------------
    wire active = !res_idle;
    wire decide;
    wire flush = in_load | decide;
    wire report = decide & !in_load;

    // Results empty the pipeline, so it is never busy while the lane is idle.
    wire gate_enable = active | in_load;
    wire gated_clk;

    pcr_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (gate_enable),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // The match register feeds the multipliers directly, so it holds while
    // the lane is idle and the broadcast does not toggle them.
    always @(posedge gated_clk) begin
        in_match <= bc_data;
    end

    // Hypothesis, clocked only at a load
    reg [107:0]       rotation;
    reg [47:0]        translation;
    reg signed [15:0] llr_inlier;
    reg signed [15:0] llr_outlier;
    reg signed [15:0] llr_limit;
    wire              hyp_clk;

    pcr_clock_gate u_hyp_gate (
        .clk       (clk),
        .enable    (in_load),
        .scan_en   (scan_en),
        .gated_clk (hyp_clk)
    );

    always @(posedge hyp_clk) begin
        rotation    <= in_hyp[107:0];
        translation <= in_hyp[155:108];
        llr_inlier  <= in_llr_inlier;
        llr_outlier <= in_llr_outlier;
        llr_limit   <= in_llr_limit;
    end

    // ------------------------------------------------------------------------
    // Multiply, STEP cycles per match
    // ------------------------------------------------------------------------
    wire [1:0]  phase;
    wire        take = in_valid & active & (phase == 2'd0);
    wire [47:0] held_point;

    genvar axis;
    genvar product_index;
    genvar multiplier;
    genvar phase_index;

    generate
        if (STEP > 1) begin : gen_phase
            reg [1:0]  count;
            reg [47:0] point;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    count <= 2'd0;
                end else if (flush || count == STEP - 1) begin
                    count <= 2'd0;
                end else if (count != 2'd0 || take) begin
                    count <= count + 2'd1;
                end
            end

            always @(posedge gated_clk) begin
                if (count == 2'd0) begin
                    point <= in_match[47:0];
                end
            end

            assign phase      = count;
            assign held_point = point;
        end else begin : gen_single
            assign phase      = 2'd0;
            assign held_point = in_match[47:0];
        end
    endgenerate

    // t - q, taken with the first phase
    wire [50:0] offset;

    generate
        for (axis = 0; axis < 3; axis = axis + 1) begin : gen_offset
            wire signed [15:0] shift = translation[axis*16 +: 16];
            wire signed [15:0] scene = in_match[48 + axis*16 +: 16];
            wire signed [16:0] value = shift - scene;
            reg [16:0]         held;

            always @(posedge gated_clk) begin
                if (phase == 2'd0) begin
                    held <= value;
                end
            end

            assign offset[axis*17 +: 17] = held;
        end
    endgenerate

    // Multipliers
    wire [28*LANE_MULTS-1:0] multiplier_out;

    generate
        for (multiplier = 0; multiplier < LANE_MULTS; multiplier = multiplier + 1) begin : gen_multiplier
            wire [12*STEP-1:0] coefficients;
            wire [16*STEP-1:0] coordinates;

            for (phase_index = 0; phase_index < STEP; phase_index = phase_index + 1) begin : gen_phase_operands
                // A multiplier with no product in this phase repeats its first
                // operands, so that the phase mux loses an input.
                localparam PRODUCT = (phase_index * LANE_MULTS + multiplier < 9)
                                   ? phase_index * LANE_MULTS + multiplier : multiplier;

                assign coefficients[phase_index*12 +: 12] = rotation[PRODUCT*12 +: 12];

                if (phase_index == 0 || PRODUCT == multiplier) begin : gen_live
                    assign coordinates[phase_index*16 +: 16] = in_match[(PRODUCT % 3)*16 +: 16];
                end else begin : gen_held
                    assign coordinates[phase_index*16 +: 16] = held_point[(PRODUCT % 3)*16 +: 16];
                end
            end

            wire signed [11:0] coefficient = coefficients[phase*12 +: 12];
            wire signed [15:0] coordinate  = coordinates[phase*16 +: 16];
            wire signed [27:0] product     = coefficient * coordinate;

            assign multiplier_out[multiplier*28 +: 28] = product;
        end
    endgenerate

    // Products, nine registers filled one phase at a time
    wire [28*9-1:0] products;
    reg             product_valid;

    generate
        for (product_index = 0; product_index < 9; product_index = product_index + 1) begin : gen_product
            reg [27:0] value;

            always @(posedge gated_clk) begin
                if (phase == product_index / LANE_MULTS) begin
                    value <= multiplier_out[(product_index % LANE_MULTS)*28 +: 28];
                end
            end

            assign products[product_index*28 +: 28] = value;
        end
    endgenerate

    wire product_ready = (STEP == 1) ? take : (phase == STEP - 1);

    // ------------------------------------------------------------------------
    // Row sums: d = ((s + 512) >>> 10) + t - q
    // ------------------------------------------------------------------------
    wire [56:0] difference;
    reg         difference_valid;

    generate
        for (axis = 0; axis < 3; axis = axis + 1) begin : gen_row
            wire signed [27:0] first  = products[(3*axis)*28 +: 28];
            wire signed [27:0] second = products[(3*axis+1)*28 +: 28];
            wire signed [27:0] third  = products[(3*axis+2)*28 +: 28];

            // Adding (t - q) * 1024 before the shift gives the same floor, and
            // the rounding half sits in the low bits of the same operand.
            wire signed [26:0] bias  = $signed({offset[axis*17 +: 17], 10'h200});
            wire signed [28:0] total = first + second + third + bias;
            reg [18:0]         value;

            always @(posedge gated_clk) begin
                value <= total[28:10];
            end

            assign difference[axis*19 +: 19] = value;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Squares
    // ------------------------------------------------------------------------
    wire [107:0] square;
    reg          square_valid;

    generate
        for (axis = 0; axis < 3; axis = axis + 1) begin : gen_square
            wire signed [18:0] value = difference[axis*19 +: 19];
            wire signed [37:0] full  = value * value;
            reg [34:0]         result;

            // Bit 1 of a square is always 0, so it is not stored.
            always @(posedge gated_clk) begin
                result <= {full[35:2], full[0]};
            end

            assign square[axis*36 +: 36] = {result[34:1], 1'b0, result[0]};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Residual and compare
    // ------------------------------------------------------------------------
    wire [37:0] square_sum   = square[35:0] + square[71:36] + square[107:72];
    wire [31:0] residual = (|square_sum[37:32]) ? 32'hffff_ffff : square_sum[31:0];
    wire        within_limit = residual <= in_residual_limit;

    reg inlier;
    reg inlier_valid;

    always @(posedge gated_clk) begin
        inlier <= within_limit;
    end

    // ------------------------------------------------------------------------
    // Sequential test
    // ------------------------------------------------------------------------
    reg signed [25:0] accumulator;
    reg [9:0]         tested;
    reg [9:0]         inliers;

    wire signed [15:0] llr_step         = inlier ? llr_inlier : llr_outlier;
    wire signed [25:0] accumulator_next = accumulator + llr_step;
    wire               above_limit             = accumulator_next > llr_limit;
    wire [9:0]         tested_next      = tested + 10'd1;
    wire [9:0]         inliers_next     = inliers + {9'd0, inlier};

    assign decide = inlier_valid & (above_limit | (tested_next == in_match_count));

    always @(posedge gated_clk) begin
        if (in_load) begin
            accumulator <= 26'sd0;
            tested      <= 10'd0;
            inliers     <= 10'd0;
        end else if (inlier_valid) begin
            accumulator <= accumulator_next;
            tested      <= tested_next;
            inliers     <= inliers_next;
        end
    end

    // Valid bits
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            difference_valid    <= 1'b0;
            square_valid  <= 1'b0;
            inlier_valid  <= 1'b0;
        end else begin
            product_valid <= product_ready & !flush;
            difference_valid    <= product_valid & !flush;
            square_valid  <= difference_valid & !flush;
            inlier_valid  <= square_valid & !flush;
        end
    end

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_valid    <= 1'b0;
            res_rejected <= 1'b0;
            res_inliers  <= 10'd0;
            res_tested   <= 10'd0;
            res_idle     <= 1'b1;
        end else begin
            res_valid <= report;

            if (report) begin
                res_rejected <= above_limit;
                res_inliers  <= inliers_next;
                res_tested   <= tested_next;
            end

            if (in_load) begin
                res_idle <= 1'b0;
            end else if (decide) begin
                res_idle <= 1'b1;
            end
        end
    end

endmodule
