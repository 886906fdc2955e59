// ----------------------------------------------------------------------------
// sky130_sram_2kbyte_1rw1r_32x512_8.v   quiet simulation model of the kit macro
// ----------------------------------------------------------------------------
// Follows the kit's behavioural model cycle for cycle, but prints nothing,
// because the kit's model reports every access and slows the testbench by an
// order of magnitude. Each output is unknown from 1 ns after every rising
// edge until read data arrives 3 ns after the falling edge, as in the kit's
// model. A port 1 read of the word that port 0 writes in the same cycle gives
// X here, where the kit's model gives old or new data by simulator order.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
    input  wire           clk0,
    input  wire           csb0,
    input  wire           web0,
    input  wire [3:0]     wmask0,
    input  wire [8:0]     addr0,
    input  wire [31:0]    din0,
    output reg  [31:0]    dout0,
    input  wire           clk1,
    input  wire           csb1,
    input  wire [8:0]     addr1,
    output reg  [31:0]    dout1
);

    reg [31:0] mem [0:511];

    reg        csb0_reg;
    reg        web0_reg;
    reg [3:0]  wmask0_reg;
    reg [8:0]  addr0_reg;
    reg [31:0] din0_reg;
    reg        csb1_reg;
    reg [8:0]  addr1_reg;

    wire write0    = !csb0_reg && !web0_reg;
    wire read0     = !csb0_reg && web0_reg;
    wire collision = write0 && !csb1_reg && (addr0_reg == addr1_reg);

    // Requests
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

    // Write
    always @(negedge clk0) begin
        if (write0) begin
            if (wmask0_reg[0]) mem[addr0_reg][7:0]   <= din0_reg[7:0];
            if (wmask0_reg[1]) mem[addr0_reg][15:8]  <= din0_reg[15:8];
            if (wmask0_reg[2]) mem[addr0_reg][23:16] <= din0_reg[23:16];
            if (wmask0_reg[3]) mem[addr0_reg][31:24] <= din0_reg[31:24];
        end
    end

    // Read data
    always @(posedge clk0 or negedge clk0) begin
        if (clk0) begin
            dout0 <= #1 32'bx;
        end else if (read0) begin
            dout0 <= #3 mem[addr0_reg];
        end
    end

    always @(posedge clk1 or negedge clk1) begin
        if (clk1) begin
            dout1 <= #1 32'bx;
        end else if (collision) begin
            dout1 <= #3 32'bx;
        end else if (!csb1_reg) begin
            dout1 <= #3 mem[addr1_reg];
        end
    end

endmodule
