// ----------------------------------------------------------------------------
// pcr_solver_divide.v   reciprocal (2^49 - 1) / divisor, one bit per cycle
// ----------------------------------------------------------------------------
module pcr_solver_divide (
    input  wire        clk,
    input  wire        load,
    input  wire        run,
    input  wire [33:0] divisor,
    output reg  [16:0] quotient
);

    reg [33:0] held;
    reg [33:0] remainder;

    wire [34:0] trial = {remainder, 1'b1};
    wire        keep = trial >= {1'b0, held};
    wire [34:0] difference = trial - {1'b0, held};

    // The divisor is at least 2^32, so the first 32 dividend bits give
    // quotient zeros and leave 2^32 - 1 as the remainder.
    always @(posedge clk) begin
        if (load) begin
            held      <= divisor;
            remainder <= {2'b00, {32{1'b1}}};
            quotient  <= 17'd0;
        end else if (run) begin
            remainder <= keep ? difference[33:0] : trial[33:0];
            quotient  <= {quotient[15:0], keep};
        end
    end

endmodule
