// ----------------------------------------------------------------------------
// pcr_solver_mac.v   solver multiplier, registered operands and accumulator
// ----------------------------------------------------------------------------
module pcr_solver_mac (
    input  wire               clk,
    input  wire signed [17:0] operand_a,
    input  wire signed [17:0] operand_b,
    input  wire               first,
    input  wire               negate,
    input  wire signed [37:0] init,
    output wire signed [37:0] sum
);

    // Operands are registered, then the product, and the sum follows in the
    // cycle after that. first and negate travel with the operands; init is
    // given in the cycle of the sum.
    reg signed [17:0] held_a;
    reg signed [17:0] held_b;
    reg               held_first;
    reg               held_negate;
    reg signed [35:0] product;
    reg               product_first;
    reg               product_negate;
    reg signed [37:0] total;

    // Subtraction as the inverted product plus one
    wire [37:0] term = {{2{product[35]}}, product} ^ {38{product_negate}};

    assign sum = (product_first ? init : total) + term + {37'd0, product_negate};

    always @(posedge clk) begin
        held_a         <= operand_a;
        held_b         <= operand_b;
        held_first     <= first;
        held_negate    <= negate;
        product        <= held_a * held_b;
        product_first  <= held_first;
        product_negate <= held_negate;
        total          <= sum;
    end

endmodule
