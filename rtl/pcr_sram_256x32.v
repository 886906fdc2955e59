// ----------------------------------------------------------------------------
// pcr_sram_256x32.v   256x32 single-port SRAM wrapper
// ----------------------------------------------------------------------------
module pcr_sram_256x32 (
    input  wire        clk,
    input  wire        enable,
    input  wire        write,
    input  wire [7:0]  addr,
    input  wire [31:0] wdata,
    output wire [31:0] rdata
);

    wire [31:0] unused_rdata;

    // Port 1 is not used and stays deselected.
    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (clk),
        .csb0   (~enable),
        .web0   (~write),
        .wmask0 (4'hf),
        .addr0  (addr),
        .din0   (wdata),
        .dout0  (rdata),
        .clk1   (clk),
        .csb1   (1'b1),
        .addr1  (8'd0),
        .dout1  (unused_rdata)
    );

endmodule
