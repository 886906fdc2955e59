// ----------------------------------------------------------------------------
// pcr_sprt_ctrl_steps.v   SPRT inlier and outlier steps
// ----------------------------------------------------------------------------
module pcr_sprt_ctrl_steps (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        start,
    input  wire [15:0] delta_reg,
    input  wire [15:0] epsilon_reg,
    input  wire [24:0] sum_inliers,
    input  wire [24:0] sum_tested,
    input  wire        best_valid,
    input  wire [9:0]  best_count,
    input  wire [9:0]  match_count,

    output wire        busy,
    output reg  [15:0] inlier_step,
    output reg  [15:0] outlier_step
);

    localparam [2:0] IDLE      = 3'd0;
    localparam [2:0] DELTA_DIV = 3'd1;
    localparam [2:0] EPS_DIV   = 3'd2;
    localparam [2:0] CLAMP     = 3'd3;
    localparam [2:0] LOG_LOAD  = 3'd4;
    localparam [2:0] LOG_NORM  = 3'd5;
    localparam [2:0] LOG_ITER  = 3'd6;
    localparam [2:0] STORE     = 3'd7;

    reg  [2:0]  state;
    reg  [4:0]  count;
    reg  [25:0] remainder;
    reg  [24:0] divisor;
    reg  [16:0] quotient;
    reg  [15:0] delta;
    reg  [15:0] epsilon;
    reg  [1:0]  operand_index;
    reg  [15:0] mantissa;
    reg  [3:0]  integer_part;
    reg  [11:0] fraction;
    reg  [15:0] accumulator;
    reg  [15:0] pending_inlier;

    assign busy = (state != IDLE);

    wire work_clk;

    pcr_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (start | busy),
        .scan_en   (scan_en),
        .gated_clk (work_clk)
    );

    // Restoring division, one quotient bit per cycle
    wire        div_fits   = remainder >= {1'b0, divisor};
    wire [25:0] div_next   = div_fits ? remainder - {1'b0, divisor} : remainder;
    wire [16:0] div_result = {quotient[15:0], div_fits};
    wire [15:0] div_ratio  = div_result[16] ? 16'hffff : div_result[15:0];

    // Clamped ratios
    wire [15:0] epsilon_low  = (epsilon < 16'd2) ? 16'd2 : epsilon;
    wire [15:0] delta_high   = (delta >= epsilon_low) ? epsilon_low - 16'd1 : delta;
    wire [15:0] delta_clamp  = (delta_high == 16'd0) ? 16'd1 : delta_high;

    // Operands of the four logarithms
    reg  [15:0] log_operand;

    always @(*) begin
        case (operand_index)
            2'd0:    log_operand = delta;
            2'd1:    log_operand = epsilon;
            2'd2:    log_operand = 16'd0 - delta;
            default: log_operand = 16'd0 - epsilon;
        endcase
    end

    // One squaring step of the logarithm
    wire [31:0] square      = mantissa * mantissa;
    wire        square_high = square[31];
    wire [15:0] square_next = square_high ? square[31:16] : square[30:15];

    wire [15:0] log_value   = {integer_part, fraction};
    wire [17:0] difference  = {2'b00, accumulator} - {2'b00, log_value};
    wire [17:0] rounded     = difference + 18'd8;
    wire [15:0] step_value  = {{2{rounded[17]}}, rounded[17:4]};

    always @(posedge work_clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= IDLE;
            count          <= 5'd0;
            remainder      <= 26'd0;
            divisor        <= 25'd0;
            quotient       <= 17'd0;
            delta          <= 16'd0;
            epsilon        <= 16'd0;
            operand_index  <= 2'd0;
            mantissa       <= 16'd0;
            integer_part   <= 4'd0;
            fraction       <= 12'd0;
            accumulator    <= 16'd0;
            pending_inlier <= 16'd0;
            inlier_step    <= 16'd0;
            outlier_step   <= 16'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        remainder <= {1'b0, sum_inliers};
                        divisor   <= sum_tested;
                        quotient  <= 17'd0;
                        count     <= 5'd16;
                        delta     <= delta_reg;
                        epsilon   <= epsilon_reg;
                        if (sum_tested != 25'd0) begin
                            state <= DELTA_DIV;
                        end else if (best_valid) begin
                            remainder <= {16'd0, best_count};
                            divisor   <= {15'd0, match_count};
                            state     <= EPS_DIV;
                        end else begin
                            state <= CLAMP;
                        end
                    end
                end

                // Bad-model ratio from the rejected hypotheses
                DELTA_DIV: begin
                    remainder <= {div_next[24:0], 1'b0};
                    quotient  <= div_result;
                    count     <= count - 5'd1;
                    if (count == 5'd0) begin
                        delta     <= div_ratio;
                        remainder <= {16'd0, best_count};
                        divisor   <= {15'd0, match_count};
                        quotient  <= 17'd0;
                        count     <= 5'd16;
                        state     <= best_valid ? EPS_DIV : CLAMP;
                    end
                end

                // Good-model ratio from the best count
                EPS_DIV: begin
                    remainder <= {div_next[24:0], 1'b0};
                    quotient  <= div_result;
                    count     <= count - 5'd1;
                    if (count == 5'd0) begin
                        if (div_ratio > epsilon) begin
                            epsilon <= div_ratio;
                        end
                        state <= CLAMP;
                    end
                end

                CLAMP: begin
                    epsilon       <= epsilon_low;
                    delta         <= delta_clamp;
                    operand_index <= 2'd0;
                    state         <= LOG_LOAD;
                end

                LOG_LOAD: begin
                    mantissa     <= log_operand;
                    integer_part <= 4'd15;
                    fraction     <= 12'd0;
                    count        <= 5'd11;
                    state        <= LOG_NORM;
                end

                // Leading one to bit 15
                LOG_NORM: begin
                    if (mantissa[15]) begin
                        state <= LOG_ITER;
                    end else begin
                        mantissa     <= {mantissa[14:0], 1'b0};
                        integer_part <= integer_part - 4'd1;
                    end
                end

                // Fraction bits by squaring
                LOG_ITER: begin
                    mantissa <= square_next;
                    fraction <= {fraction[10:0], square_high};
                    count    <= count - 5'd1;
                    if (count == 5'd0) begin
                        state <= STORE;
                    end
                end

                STORE: begin
                    operand_index <= operand_index + 2'd1;
                    state         <= LOG_LOAD;
                    case (operand_index)
                        2'd0: begin
                            accumulator <= log_value;
                        end
                        2'd1: begin
                            pending_inlier <= step_value;
                        end
                        2'd2: begin
                            accumulator <= log_value;
                        end
                        default: begin
                            inlier_step  <= pending_inlier;
                            outlier_step <= step_value;
                            state        <= IDLE;
                        end
                    endcase
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

endmodule
