// ----------------------------------------------------------------------------
// pcr_edge_check_area.v   triangle area test of one cloud
// ----------------------------------------------------------------------------
module pcr_edge_check_area (
    input  wire        clk,
    input  wire [4:0]  step,
    input  wire [47:0] point1,
    input  wire [47:0] point2,
    input  wire [47:0] point3,
    input  wire [16:0] area_factor,
    output wire        pass
);

    // The test is (65536 - s) * |u|^2 * |v|^2 >= 65536 * (u.v)^2, which equals
    // 65536 * |u x v|^2 >= s * |u|^2 * |v|^2 exactly and needs fewer products.
    // Steps 0 to 19 select the operands of one 18x18 product each; the
    // product is registered and added two steps later.

    reg signed [17:0] operand_a;
    reg signed [17:0] operand_b;
    reg signed [35:0] product;
    reg signed [86:0] accumulator;
    reg        [33:0] length_u;
    reg        [33:0] length_v;
    reg signed [34:0] dot;

    // ------------------------------------------------------------------------
    // Edge components
    // ------------------------------------------------------------------------

    reg [1:0] axis;

    always @* begin
        case (step)
            5'd1, 5'd4, 5'd7: axis = 2'd1;
            5'd2, 5'd5, 5'd8: axis = 2'd2;
            default:          axis = 2'd0;
        endcase
    end

    wire [15:0] corner1 = point1[16 * axis +: 16];
    wire [15:0] corner2 = point2[16 * axis +: 16];
    wire [15:0] corner3 = point3[16 * axis +: 16];

    wire signed [17:0] edge_u = {{2{corner2[15]}}, corner2} - {{2{corner1[15]}}, corner1};
    wire signed [17:0] edge_v = {{2{corner3[15]}}, corner3} - {{2{corner1[15]}}, corner1};

    // ------------------------------------------------------------------------
    // Operand selection
    // ------------------------------------------------------------------------

    wire [67:0] length_product = {length_v, length_u};

    wire signed [17:0] length_u_high = {1'b0, length_u[33:17]};
    wire signed [17:0] length_u_low  = {1'b0, length_u[16:0]};
    wire signed [17:0] length_v_high = {1'b0, length_v[33:17]};
    wire signed [17:0] length_v_low  = {1'b0, length_v[16:0]};
    wire signed [17:0] dot_high      = dot[34:17];
    wire signed [17:0] dot_low       = {1'b0, dot[16:0]};
    wire signed [17:0] factor        = {1'b0, area_factor};

    always @(posedge clk) begin
        case (step)
            5'd0, 5'd1, 5'd2: begin
                operand_a <= edge_u;
                operand_b <= edge_u;
            end
            5'd3, 5'd4, 5'd5: begin
                operand_a <= edge_v;
                operand_b <= edge_v;
            end
            5'd6, 5'd7, 5'd8: begin
                operand_a <= edge_u;
                operand_b <= edge_v;
            end
            5'd9: begin
                operand_a <= length_u_high;
                operand_b <= length_v_high;
            end
            5'd10: begin
                operand_a <= length_u_high;
                operand_b <= length_v_low;
            end
            5'd11: begin
                operand_a <= length_u_low;
                operand_b <= length_v_high;
            end
            5'd12: begin
                operand_a <= length_u_low;
                operand_b <= length_v_low;
            end
            5'd13: begin
                operand_a <= dot_high;
                operand_b <= dot_high;
            end
            5'd14: begin
                operand_a <= dot_high;
                operand_b <= dot_low;
            end
            5'd15: begin
                operand_a <= dot_low;
                operand_b <= dot_low;
            end
            5'd16: begin
                operand_a <= factor;
                operand_b <= {1'b0, length_product[67:51]};
            end
            5'd17: begin
                operand_a <= factor;
                operand_b <= {1'b0, length_product[50:34]};
            end
            5'd18: begin
                operand_a <= factor;
                operand_b <= {1'b0, length_product[33:17]};
            end
            5'd19: begin
                operand_a <= factor;
                operand_b <= {1'b0, length_product[16:0]};
            end
            default: begin
                operand_a <= 18'sd0;
                operand_b <= 18'sd0;
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Product
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        product <= operand_a * operand_b;
    end

    // ------------------------------------------------------------------------
    // Accumulator
    // ------------------------------------------------------------------------

    // The product in hand is that of step - 2. Its controls are decoded one
    // cycle ahead, from step + 1, because the 87-bit sum fills the cycle.
    localparam [2:0] SHIFT_0  = 3'd0;
    localparam [2:0] SHIFT_16 = 3'd1;
    localparam [2:0] SHIFT_17 = 3'd2;
    localparam [2:0] SHIFT_34 = 3'd3;
    localparam [2:0] SHIFT_50 = 3'd4;
    localparam [2:0] SHIFT_51 = 3'd5;

    wire [4:0] step_next = step + 5'd1;

    reg       accumulate;
    reg       load;
    reg       negate;
    reg [2:0] shift;
    reg       store_u;
    reg       store_v;
    reg       store_dot;
    reg       store_product;

    always @(posedge clk) begin
        accumulate    <= (step_next >= 5'd2) && (step_next <= 5'd21);
        load          <= (step_next == 5'd2) || (step_next == 5'd5) || (step_next == 5'd8)
                      || (step_next == 5'd11) || (step_next == 5'd15);
        negate        <= (step_next >= 5'd15) && (step_next <= 5'd17);
        store_u       <= step_next == 5'd5;
        store_v       <= step_next == 5'd8;
        store_dot     <= step_next == 5'd11;
        store_product <= step_next == 5'd15;
        case (step_next)
            5'd11, 5'd16, 5'd19: shift <= SHIFT_34;
            5'd12, 5'd13, 5'd20: shift <= SHIFT_17;
            5'd15:               shift <= SHIFT_50;
            5'd17:               shift <= SHIFT_16;
            5'd18:               shift <= SHIFT_51;
            default:             shift <= SHIFT_0;
        endcase
    end

    wire signed [86:0] product_wide = {{51{product[35]}}, product};
    reg  signed [86:0] addend;

    always @* begin
        case (shift)
            SHIFT_16: addend = product_wide <<< 16;
            SHIFT_17: addend = product_wide <<< 17;
            SHIFT_34: addend = product_wide <<< 34;
            SHIFT_50: addend = product_wide <<< 50;
            SHIFT_51: addend = product_wide <<< 51;
            default:  addend = product_wide;
        endcase
    end

    wire signed [86:0] base = load ? 87'sd0 : accumulator;
    wire signed [86:0] sum  = base + (negate ? ~addend : addend) + {86'd0, negate};

    always @(posedge clk) begin
        if (accumulate) begin
            accumulator <= sum;
        end
        if (store_u) begin
            length_u <= accumulator[33:0];
        end
        if (store_v) begin
            length_v <= accumulator[33:0];
        end
        if (store_dot) begin
            dot <= accumulator[34:0];
        end
        if (store_product) begin
            {length_v, length_u} <= accumulator[67:0];
        end
    end

    assign pass = ~accumulator[86];

endmodule
