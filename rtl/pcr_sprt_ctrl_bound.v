// ----------------------------------------------------------------------------
// pcr_sprt_ctrl_bound.v   RANSAC stopping bound in floating point
// ----------------------------------------------------------------------------
module pcr_sprt_ctrl_bound (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        setup,
    input  wire [9:0]  match_count,
    input  wire [23:0] confidence,

    input  wire        best_start,
    input  wire [9:0]  best_count,
    input  wire [15:0] result_count,
    input  wire        step,
    input  wire        owing,

    output wire        busy,
    output wire        computing,
    output reg         met
);

    localparam [4:0] IDLE         = 5'd0;
    localparam [4:0] N_SQ_ISSUE   = 5'd1;
    localparam [4:0] N_SQ_TAKE    = 5'd2;
    localparam [4:0] N_CU_ISSUE   = 5'd3;
    localparam [4:0] N_CU_TAKE    = 5'd4;
    localparam [4:0] LIMIT_NORM   = 5'd5;
    localparam [4:0] B_SQ_ISSUE   = 5'd6;
    localparam [4:0] B_SQ_TAKE    = 5'd7;
    localparam [4:0] B_CU_ISSUE   = 5'd8;
    localparam [4:0] B_CU_TAKE    = 5'd9;
    localparam [4:0] DIVIDE       = 5'd10;
    localparam [4:0] RATIO_NORM   = 5'd11;
    localparam [4:0] POWER_BIT    = 5'd12;
    localparam [4:0] POWER_SQUARE = 5'd13;
    localparam [4:0] POWER_ISSUE  = 5'd14;
    localparam [4:0] POWER_MULT   = 5'd15;
    localparam [4:0] CHECK        = 5'd16;
    localparam [4:0] STEP_HIGH    = 5'd17;
    localparam [4:0] STEP_TAKE    = 5'd18;

    reg  [4:0]  state;
    reg         mul_second;
    reg  [4:0]  count;
    reg  [18:0] square;
    reg  [27:0] match_cube;
    reg  [9:0]  best;
    reg  [15:0] power_bits;
    reg  [28:0] remainder;
    reg  [5:0]  owed;
    reg         restart;

    // Floating values, mantissa / 2^25 * 2^-exponent
    reg  [25:0] limit_mantissa;
    reg  [4:0]  limit_exponent;
    reg         limit_valid;
    reg  [25:0] ratio_mantissa;
    reg  [5:0]  ratio_exponent;
    reg  [25:0] prod_mantissa;
    reg  [5:0]  prod_exponent;
    reg         prod_one;
    reg         prod_zero;

    // Owed steps count only until a stop by bound or hypothesis limit. No
    // result is counted after it, so the steps are dropped and the drain
    // does not wait for them.
    wire owed_live = (owed != 6'd0) && owing;

    assign busy      = (state != IDLE) || owed_live || restart;
    assign computing = (state != IDLE);

    // A new best restarts the unit in the next cycle, from the best count and
    // the hypothesis count that it left in the controller's registers.
    // Results counted while the unit works are owed as steps. The count
    // saturates, which can only delay the stop.
    wire owe       = step && limit_valid;
    wire take_step = (state == IDLE) && !setup && !restart && (owe || owed_live);

    wire work_clk;

    pcr_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (setup | (best_start & limit_valid) | owe | busy),
        .scan_en   (scan_en),
        .gated_clk (work_clk)
    );

    // ------------------------------------------------------------------------
    // Multiplier, 26 by 13 bits, one half of b per cycle
    // ------------------------------------------------------------------------
    reg  [25:0] operand_a;
    reg  [25:0] operand_b;
    reg  [6:0]  operand_exponent;

    always @(*) begin
        operand_exponent = {1'b0, prod_exponent} + {1'b0, ratio_exponent};
        case (state)
            N_SQ_ISSUE: begin
                operand_a = {16'd0, match_count};
                operand_b = {16'd0, match_count};
            end
            N_CU_ISSUE: begin
                operand_a = {7'd0, square};
                operand_b = {16'd0, match_count};
            end
            B_SQ_ISSUE: begin
                operand_a = {16'd0, best};
                operand_b = {16'd0, best};
            end
            B_CU_ISSUE: begin
                operand_a = {7'd0, square};
                operand_b = {16'd0, best};
            end
            POWER_BIT: begin
                operand_a        = prod_mantissa;
                operand_b        = prod_mantissa;
                operand_exponent = {prod_exponent, 1'b0};
            end
            default: begin
                operand_a = prod_mantissa;
                operand_b = ratio_mantissa;
            end
        endcase
    end

    reg  [38:0] part_low;
    reg  [38:0] part_high;
    reg  [6:0]  issued_exponent;

    wire        high_half = mul_second || (state == STEP_HIGH);
    wire [12:0] operand_part = high_half ? operand_b[25:13] : operand_b[12:0];
    wire [38:0] part = operand_a * operand_part;

    always @(posedge work_clk or negedge rst_n) begin
        if (!rst_n) begin
            part_low        <= 39'd0;
            part_high       <= 39'd0;
            issued_exponent <= 7'd0;
        end else begin
            if (high_half) begin
                part_high <= part;
            end else begin
                part_low <= part;
            end
            issued_exponent <= operand_exponent;
        end
    end

    wire [51:0] product = {13'd0, part_low} + {part_high, 13'd0};

    // Float product, truncated, normalized from [1, 4)
    wire [6:0]  exponent_sum  = issued_exponent - {6'd0, product[51]};
    wire [25:0] norm_mantissa = product[51] ? product[51:26] : product[50:25];
    wire [5:0]  norm_exponent = (exponent_sum > 7'd63) ? 6'd63 : exponent_sum[5:0];

    // P <= C, on the fresh product and on the held one
    wire        fresh_at_most = ({1'b0, norm_exponent} > {2'b00, limit_exponent}) ||
                                (({1'b0, norm_exponent} == {2'b00, limit_exponent}) &&
                                 (norm_mantissa <= limit_mantissa));
    wire        held_at_most  = prod_zero ||
                                ({1'b0, prod_exponent} > {2'b00, limit_exponent}) ||
                                (({1'b0, prod_exponent} == {2'b00, limit_exponent}) &&
                                 (prod_mantissa <= limit_mantissa));

    // Division step
    wire [28:0] div_shifted = {remainder[27:0], 1'b0};
    wire        div_fits    = div_shifted >= {1'b0, match_cube};
    wire [28:0] div_next    = div_fits ? div_shifted - {1'b0, match_cube} : div_shifted;

    // Next bit of k
    wire        last_bit    = (count == 5'd0);

    // An issue state holds for two cycles, one for each half of b
    wire        issue_done  = mul_second;

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------
    always @(posedge work_clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= IDLE;
            mul_second     <= 1'b0;
            count          <= 5'd0;
            square         <= 19'd0;
            match_cube     <= 28'd0;
            best           <= 10'd0;
            power_bits     <= 16'd0;
            remainder      <= 29'd0;
            limit_mantissa <= 26'd0;
            limit_exponent <= 5'd0;
            limit_valid    <= 1'b0;
            ratio_mantissa <= 26'd0;
            ratio_exponent <= 6'd0;
            prod_mantissa  <= 26'd0;
            prod_exponent  <= 6'd0;
            prod_one       <= 1'b1;
            prod_zero      <= 1'b0;
            met            <= 1'b0;
            owed           <= 6'd0;
            restart        <= 1'b0;
        end else begin
            restart <= best_start && limit_valid;

            // Owed steps
            if (setup) begin
                owed <= 6'd0;
            end else if (restart) begin
                owed <= {5'd0, owe};
            end else if (owe && !take_step && (owed != 6'h3f)) begin
                owed <= owed + 6'd1;
            end else if (!owe && take_step) begin
                owed <= owed - 6'd1;
            end

            case (state)
                IDLE: begin
                    if (setup) begin
                        limit_mantissa <= {confidence, 2'b00};
                        limit_exponent <= 5'd1;
                        limit_valid    <= (confidence != 24'd0);
                        prod_one       <= 1'b1;
                        prod_zero      <= 1'b0;
                        met            <= 1'b0;
                        state          <= N_SQ_ISSUE;
                    end else if (take_step) begin
                        state <= STEP_HIGH;
                    end
                end

                // N^3 and the normalized confidence, once per run
                N_SQ_ISSUE: begin
                    mul_second <= !mul_second;
                    if (issue_done) begin
                        state <= N_SQ_TAKE;
                    end
                end

                N_SQ_TAKE: begin
                    square <= product[18:0];
                    state  <= N_CU_ISSUE;
                end

                N_CU_ISSUE: begin
                    mul_second <= !mul_second;
                    if (issue_done) begin
                        state <= N_CU_TAKE;
                    end
                end

                N_CU_TAKE: begin
                    match_cube <= product[27:0];
                    state      <= LIMIT_NORM;
                end

                LIMIT_NORM: begin
                    if (!limit_valid || limit_mantissa[25]) begin
                        state <= IDLE;
                    end else begin
                        limit_mantissa <= {limit_mantissa[24:0], 1'b0};
                        limit_exponent <= limit_exponent + 5'd1;
                    end
                end

                // m = 1 - (b / N)^3
                B_SQ_ISSUE: begin
                    mul_second <= !mul_second;
                    if (issue_done) begin
                        state <= B_SQ_TAKE;
                    end
                end

                B_SQ_TAKE: begin
                    square <= product[18:0];
                    state  <= B_CU_ISSUE;
                end

                B_CU_ISSUE: begin
                    mul_second <= !mul_second;
                    if (issue_done) begin
                        state <= B_CU_TAKE;
                    end
                end

                B_CU_TAKE: begin
                    remainder      <= {1'b0, match_cube - product[27:0]};
                    ratio_mantissa <= 26'd0;
                    count          <= 5'd25;
                    state          <= DIVIDE;
                end

                DIVIDE: begin
                    remainder      <= div_next;
                    ratio_mantissa <= {ratio_mantissa[24:0], div_fits};
                    count          <= count - 5'd1;
                    if (count == 5'd0) begin
                        ratio_exponent <= 6'd1;
                        state          <= RATIO_NORM;
                    end
                end

                RATIO_NORM: begin
                    if (ratio_mantissa[25]) begin
                        count <= 5'd15;
                        state <= POWER_BIT;
                    end else begin
                        ratio_mantissa <= {ratio_mantissa[24:0], 1'b0};
                        ratio_exponent <= ratio_exponent + 6'd1;
                    end
                end

                // m^k from the top bit of k, squares of 1 skipped
                POWER_BIT: begin
                    if (prod_one) begin
                        if (power_bits[15]) begin
                            prod_mantissa <= ratio_mantissa;
                            prod_exponent <= ratio_exponent;
                            prod_one      <= 1'b0;
                        end
                        power_bits <= {power_bits[14:0], 1'b0};
                        count      <= count - 5'd1;
                        if (last_bit) begin
                            state <= CHECK;
                        end
                    end else begin
                        mul_second <= !mul_second;
                        if (issue_done) begin
                            state <= POWER_SQUARE;
                        end
                    end
                end

                POWER_SQUARE: begin
                    prod_mantissa <= norm_mantissa;
                    prod_exponent <= norm_exponent;
                    if (power_bits[15]) begin
                        state <= POWER_ISSUE;
                    end else begin
                        power_bits <= {power_bits[14:0], 1'b0};
                        count      <= count - 5'd1;
                        state      <= last_bit ? CHECK : POWER_BIT;
                    end
                end

                POWER_ISSUE: begin
                    mul_second <= !mul_second;
                    if (issue_done) begin
                        state <= POWER_MULT;
                    end
                end

                POWER_MULT: begin
                    prod_mantissa <= norm_mantissa;
                    prod_exponent <= norm_exponent;
                    power_bits    <= {power_bits[14:0], 1'b0};
                    count         <= count - 5'd1;
                    state         <= last_bit ? CHECK : POWER_BIT;
                end

                CHECK: begin
                    met   <= limit_valid && held_at_most;
                    state <= IDLE;
                end

                // One more result, P <= P m
                STEP_HIGH: begin
                    state <= STEP_TAKE;
                end

                STEP_TAKE: begin
                    if (!prod_zero) begin
                        prod_mantissa <= norm_mantissa;
                        prod_exponent <= norm_exponent;
                    end
                    met   <= limit_valid && (prod_zero || fresh_at_most);
                    state <= IDLE;
                end

                default: begin
                    state <= IDLE;
                end
            endcase

            // A new best restarts the unit from any state with the newest best. Only
            // the registers that it loads take it first, so that it stays off the
            // paths of the others.
            if (restart) begin
                best       <= best_count;
                power_bits <= result_count;
                count      <= 5'd15;
                mul_second <= 1'b0;
                prod_one   <= 1'b1;
                prod_zero  <= (best_count == match_count);
                state      <= (best_count == match_count) ? CHECK : B_SQ_ISSUE;
            end
        end
    end

endmodule
