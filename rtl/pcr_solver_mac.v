// ----------------------------------------------------------------------------
// pcr_solver_mac.v   solver multiplier with registered product and accumulator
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

    // first and negate are given with the operands and travel with the
    // product; init is given one cycle later, with the product registered.
    reg signed [35:0] product;
    reg               product_first;
    reg               product_negate;
    reg signed [37:0] total;

    // Subtraction as the inverted product plus one
    wire [37:0] term = {{2{product[35]}}, product} ^ {38{product_negate}};

    assign sum = (product_first ? init : total) + term + {37'd0, product_negate};

    always @(posedge clk) begin
        product        <= operand_a * operand_b;
        product_first  <= first;
        product_negate <= negate;
        total          <= sum;
    end

endmodule
