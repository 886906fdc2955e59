// ----------------------------------------------------------------------------
// pcr_pose_out.v   best rotation to quaternion, pose port
// ----------------------------------------------------------------------------
module pcr_pose_out (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         start,
    input  wire [155:0] best_word,
    input  wire [9:0]   best_count,
    input  wire         best_valid,
    input  wire [9:0]   min_inliers,
    input  wire         skipped,
    output reg          done,

    output reg          pose_valid,
    input  wire         pose_ready,
    output reg  [111:0] pose_data,
    output reg  [9:0]   pose_inliers
);

    localparam [2:0] IDLE   = 3'd0;
    localparam [2:0] SELECT = 3'd1;
    localparam [2:0] ROOT   = 3'd2;
    localparam [2:0] DIVIDE = 3'd3;
    localparam [2:0] FINISH = 3'd4;
    localparam [2:0] OFFER  = 3'd5;

    reg  [2:0] state;

    // Rotation entries
    wire signed [11:0] r00 = best_word[11:0];
    wire signed [11:0] r01 = best_word[23:12];
    wire signed [11:0] r02 = best_word[35:24];
    wire signed [11:0] r10 = best_word[47:36];
    wire signed [11:0] r11 = best_word[59:48];
    wire signed [11:0] r12 = best_word[71:60];
    wire signed [11:0] r20 = best_word[83:72];
    wire signed [11:0] r21 = best_word[95:84];
    wire signed [11:0] r22 = best_word[107:96];

    // Diagonal terms, 4 q^2 in units of 2^-10
    wire signed [14:0] term_w = 15'sd1024 + r00 + r11 + r22;
    wire signed [14:0] term_x = 15'sd1024 + r00 - r11 - r22;
    wire signed [14:0] term_y = 15'sd1024 - r00 + r11 - r22;
    wire signed [14:0] term_z = 15'sd1024 - r00 - r11 + r22;

    // Largest term, the first on a tie. The six compares run side by side,
    // since a chain of compare and select missed the 10 ns period.
    wire               x_over_w   = term_x > term_w;
    wire               y_over_w   = term_y > term_w;
    wire               y_over_x   = term_y > term_x;
    wire               z_over_w   = term_z > term_w;
    wire               z_over_x   = term_z > term_x;
    wire               z_over_y   = term_z > term_y;
    wire               pick_z     = z_over_w & z_over_x & z_over_y;
    wire               pick_y     = y_over_w & y_over_x;
    wire               pick_x     = x_over_w;
    wire signed [14:0] term_large = pick_z ? term_z : pick_y ? term_y : pick_x ? term_x : term_w;
    wire [1:0]         largest    = pick_z ? 2'd3 : pick_y ? 2'd2 : pick_x ? 2'd1 : 2'd0;

    // Off-diagonal sums and differences
    wire signed [12:0] diff_x = r21 - r12;
    wire signed [12:0] diff_y = r02 - r20;
    wire signed [12:0] diff_z = r10 - r01;
    wire signed [12:0] sum_xy = r01 + r10;
    wire signed [12:0] sum_xz = r02 + r20;
    wire signed [12:0] sum_yz = r12 + r21;

    // Numerators of the three divided components, in w, x, y, z order
    reg  signed [12:0] first_numerator;
    reg  signed [12:0] second_numerator;
    reg  signed [12:0] third_numerator;

    always @(*) begin
        case (largest)
            2'd0: begin
                first_numerator  = diff_x;
                second_numerator = diff_y;
                third_numerator  = diff_z;
            end
            2'd1: begin
                first_numerator  = diff_x;
                second_numerator = sum_xy;
                third_numerator  = sum_xz;
            end
            2'd2: begin
                first_numerator  = diff_y;
                second_numerator = sum_xy;
                third_numerator  = sum_yz;
            end
            default: begin
                first_numerator  = diff_z;
                second_numerator = sum_xz;
                third_numerator  = sum_yz;
            end
        endcase
    end

    wire identity = skipped | ~best_valid | (best_count < min_inliers);

    // Arithmetic registers on a gated clock
    wire busy = (state == SELECT) || (state == ROOT) || (state == DIVIDE);
    wire arith_clk;

    pcr_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (busy),
        .scan_en   (scan_en),
        .gated_clk (arith_clk)
    );

    reg  [1:0]         selected;
    reg  signed [12:0] numerator [0:2];
    reg  [1:0]         division;
    reg  [3:0]         count;
    reg  [14:0]        root;
    reg  [18:0]        remainder;
    reg  [15:0]        operand;
    reg  [15:0]        quotient;
    reg                flip;

    // Square root step
    wire [18:0] root_shifted = {remainder[16:0], operand[15:14]};
    wire [18:0] root_trial   = {2'b00, root, 2'b01};
    wire        root_fits    = root_shifted >= root_trial;

    // Division step, divisor 2 * root
    wire [16:0] divisor      = {1'b0, root, 1'b0};
    wire [17:0] div_shifted  = {remainder[16:0], operand[15]};
    wire        div_fits     = div_shifted >= {1'b0, divisor};
    wire [15:0] div_quotient = {quotient[14:0], div_fits};

    // Numerator under division
    reg  signed [12:0] current_numerator;

    always @(*) begin
        case (division)
            2'd0:    current_numerator = numerator[0];
            2'd1:    current_numerator = numerator[1];
            default: current_numerator = numerator[2];
        endcase
    end

    // Sign of the finished component
    wire        num_negative = current_numerator[12];
    wire        first_flip   = (selected != 2'd0) && (division == 2'd0) && num_negative &&
                               (div_quotient != 16'd0);
    wire        flip_now     = (division == 2'd0) ? first_flip : flip;
    wire [15:0] signed_quot  = (num_negative ^ flip_now) ? (16'd0 - div_quotient) : div_quotient;
    wire [15:0] signed_root  = flip ? (16'd0 - {1'b0, root}) : {1'b0, root};

    wire [12:0] num_magnitude = num_negative ? (13'd0 - current_numerator) : current_numerator;

    // Magnitude of the next numerator, for the division that follows
    reg  [12:0] next_magnitude;

    always @(*) begin
        case (division)
            2'd0:    next_magnitude = numerator[1][12] ? (13'd0 - numerator[1]) : numerator[1];
            2'd1:    next_magnitude = numerator[2][12] ? (13'd0 - numerator[2]) : numerator[2];
            default: next_magnitude = 13'd0;
        endcase
    end

    always @(posedge arith_clk or negedge rst_n) begin
        if (!rst_n) begin
            selected     <= 2'd0;
            numerator[0] <= 13'sd0;
            numerator[1] <= 13'sd0;
            numerator[2] <= 13'sd0;
            division     <= 2'd0;
            count        <= 4'd0;
            root         <= 15'd0;
            remainder    <= 19'd0;
            operand      <= 16'd0;
            quotient     <= 16'd0;
            flip         <= 1'b0;
        end else begin
            case (state)
                SELECT: begin
                    selected     <= largest;
                    numerator[0] <= first_numerator;
                    numerator[1] <= second_numerator;
                    numerator[2] <= third_numerator;
                    root         <= 15'd0;
                    remainder    <= 19'd0;
                    operand      <= {1'b0, term_large[12:0], 2'b00};
                    count        <= 4'd14;
                    division     <= 2'd0;
                    flip         <= 1'b0;
                end

                ROOT: begin
                    if (root_fits) begin
                        remainder <= root_shifted - root_trial;
                        root      <= {root[13:0], 1'b1};
                    end else begin
                        remainder <= root_shifted;
                        root      <= {root[13:0], 1'b0};
                    end
                    operand <= {operand[13:0], 2'b00};
                    count   <= count - 4'd1;
                    if (count == 4'd0) begin
                        remainder <= {5'd0, num_magnitude, 1'b0};
                        operand   <= {1'b0, root[13:0], root_fits};
                        quotient  <= 16'd0;
                        count     <= 4'd15;
                    end
                end

                DIVIDE: begin
                    if (div_fits) begin
                        remainder <= {1'b0, div_shifted - {1'b0, divisor}};
                    end else begin
                        remainder <= {1'b0, div_shifted};
                    end
                    operand  <= {operand[14:0], 1'b0};
                    quotient <= div_quotient;
                    count    <= count - 4'd1;
                    if (count == 4'd0) begin
                        flip      <= flip_now;
                        division  <= division + 2'd1;
                        remainder <= {5'd0, next_magnitude, 1'b0};
                        operand   <= {1'b0, root};
                        quotient  <= 16'd0;
                        count     <= 4'd15;
                    end
                end

                default: begin
                end
            endcase
        end
    end

    // Component fields of the pose register that take each result
    wire [1:0] target = (division < selected) ? division : division + 2'd1;

    // Pose fields, clocked only in the cycles that write one
    wire pose_write = ((state == IDLE) && start) || ((state == DIVIDE) && (count == 4'd0)) ||
                      (state == FINISH);
    wire pose_clk;

    pcr_clock_gate u_pose_gate (
        .clk       (clk),
        .enable    (pose_write),
        .scan_en   (scan_en),
        .gated_clk (pose_clk)
    );

    always @(posedge pose_clk or negedge rst_n) begin
        if (!rst_n) begin
            pose_data    <= 112'd0;
            pose_inliers <= 10'd0;
        end else begin
            case (state)
                IDLE: begin
                    pose_data[111:64] <= identity ? 48'd0 : best_word[155:108];
                    pose_inliers      <= identity ? 10'd0 : best_count;
                    if (identity) begin
                        pose_data[63:0] <= {48'd0, 16'd16384};
                    end
                end

                DIVIDE: begin
                    case (target)
                        2'd0: pose_data[15:0]  <= signed_quot;
                        2'd1: pose_data[31:16] <= signed_quot;
                        2'd2: pose_data[47:32] <= signed_quot;
                        default: pose_data[63:48] <= signed_quot;
                    endcase
                end

                FINISH: begin
                    case (selected)
                        2'd0: pose_data[15:0]  <= signed_root;
                        2'd1: pose_data[31:16] <= signed_root;
                        2'd2: pose_data[47:32] <= signed_root;
                        default: pose_data[63:48] <= signed_root;
                    endcase
                end

                default: begin
                end
            endcase
        end
    end

    // Control and pose port
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= IDLE;
            done       <= 1'b0;
            pose_valid <= 1'b0;
        end else begin
            done <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        if (identity) begin
                            pose_valid <= 1'b1;
                            state      <= OFFER;
                        end else begin
                            state <= SELECT;
                        end
                    end
                end

                SELECT: begin
                    state <= ROOT;
                end

                ROOT: begin
                    if (count == 4'd0) begin
                        state <= DIVIDE;
                    end
                end

                DIVIDE: begin
                    if (count == 4'd0) begin
                        if (division == 2'd2) begin
                            state <= FINISH;
                        end
                    end
                end

                FINISH: begin
                    pose_valid <= 1'b1;
                    state      <= OFFER;
                end

                OFFER: begin
                    if (pose_ready) begin
                        pose_valid <= 1'b0;
                        done       <= 1'b1;
                        state      <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

endmodule
