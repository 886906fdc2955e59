// ----------------------------------------------------------------------------
// pcr_solver_normalise.v   block normalisation of up to four values
// ----------------------------------------------------------------------------
module pcr_solver_normalise (
    input  wire [37:0] value0,
    input  wire [37:0] value1,
    input  wire [37:0] value2,
    input  wire [37:0] value3,
    input  wire        use3,
    output wire [17:0] mantissa0,
    output wire [17:0] mantissa1,
    output wire [17:0] mantissa2,
    output wire [17:0] mantissa3,
    output wire        zero
);

    // Magnitude bits of the group: each value with its sign bits cleared
    wire [36:0] magnitude0 = value0[36:0] ^ {37{value0[37]}};
    wire [36:0] magnitude1 = value1[36:0] ^ {37{value1[37]}};
    wire [36:0] magnitude2 = value2[36:0] ^ {37{value2[37]}};
    wire [36:0] magnitude3 = use3 ? (value3[36:0] ^ {37{value3[37]}}) : 37'd0;
    wire [36:0] group = magnitude0 | magnitude1 | magnitude2 | magnitude3;

    // Length of the longest magnitude
    reg [5:0] length;
    integer   bit_index;

    always @* begin
        length = 6'd0;
        for (bit_index = 0; bit_index < 37; bit_index = bit_index + 1) begin
            if (group[bit_index]) begin
                length = bit_index[5:0] + 6'd1;
            end
        end
    end

    // Each value times 2^(17 - length), rounded down
    wire signed [54:0] wide0 = {value0, 17'd0};
    wire signed [54:0] wide1 = {value1, 17'd0};
    wire signed [54:0] wide2 = {value2, 17'd0};
    wire signed [54:0] wide3 = {value3, 17'd0};
    wire signed [54:0] shifted0 = wide0 >>> length;
    wire signed [54:0] shifted1 = wide1 >>> length;
    wire signed [54:0] shifted2 = wide2 >>> length;
    wire signed [54:0] shifted3 = wide3 >>> length;

    // The top bits of each shifted value repeat the sign
    assign mantissa0 = shifted0[17:0];
    assign mantissa1 = shifted1[17:0];
    assign mantissa2 = shifted2[17:0];
    assign mantissa3 = shifted3[17:0];

    assign zero = ~|{value0, value1, value2};

endmodule
