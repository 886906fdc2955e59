// ----------------------------------------------------------------------------
// sky130_sram_1kbyte_1rw1r_32x256_8.v   quiet simulation model of the kit macro
// ----------------------------------------------------------------------------
// Same pins and cycle behaviour as the kit's model: inputs are registered on
// the rising edge, writes and reads happen on the falling edge, and read data
// appears 3 ns after it. The kit's model prints every access, which slows the
// testbench by an order of magnitude.
module sky130_sram_1kbyte_1rw1r_32x256_8 (
    input  wire           clk0,
    input  wire           csb0,
    input  wire           web0,
    input  wire [3:0]     wmask0,
    input  wire [7:0]     addr0,
    input  wire [31:0]    din0,
    output reg  [31:0]    dout0,
    input  wire           clk1,
    input  wire           csb1,
    input  wire [7:0]     addr1,
    output reg  [31:0]    dout1
);

    reg [31:0] mem [0:255];

    reg        csb0_reg;
    reg        web0_reg;
    reg [3:0]  wmask0_reg;
    reg [7:0]  addr0_reg;
    reg [31:0] din0_reg;
    reg        csb1_reg;
    reg [7:0]  addr1_reg;

    always @(posedge clk0) begin
        csb0_reg   <= csb0;
        web0_reg   <= web0;
        wmask0_reg <= wmask0;
        addr0_reg  <= addr0;
        din0_reg   <= din0;
    end

    always @(posedge clk1) begin
        csb1_reg  <= csb1;
        addr1_reg <= addr1;
    end

    always @(negedge clk0) begin
        if (!csb0_reg && !web0_reg) begin
            if (wmask0_reg[0]) mem[addr0_reg][7:0]   <= din0_reg[7:0];
            if (wmask0_reg[1]) mem[addr0_reg][15:8]  <= din0_reg[15:8];
            if (wmask0_reg[2]) mem[addr0_reg][23:16] <= din0_reg[23:16];
            if (wmask0_reg[3]) mem[addr0_reg][31:24] <= din0_reg[31:24];
        end
        if (!csb0_reg && web0_reg) begin
            dout0 <= #3 mem[addr0_reg];
        end
    end

    always @(negedge clk1) begin
        if (!csb1_reg) begin
            dout1 <= #3 mem[addr1_reg];
        end
    end

endmodule
