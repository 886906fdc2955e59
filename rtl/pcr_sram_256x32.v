// ----------------------------------------------------------------------------
// pcr_sram_256x32.v   256x32 single-port SRAM wrapper
// ----------------------------------------------------------------------------
module pcr_sram_256x32 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        enable,
    input  wire        write,
    input  wire [7:0]  addr,
    input  wire [31:0] wdata,
    output wire [31:0] rdata
);

    wire        port0_clk;
    wire [31:0] unused_rdata;
    reg         enable_last;

    // Port 0 clock, in access cycles and one cycle after each, so that the
    // port registers a deselect before its clock stops and never rests with
    // a row selected.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_last <= 1'b0;
        end else begin
            enable_last <= enable;
        end
    end

    pcr_clock_gate u_port0_gate (
        .clk       (clk),
        .enable    (enable | enable_last),
        .scan_en   (scan_en),
        .gated_clk (port0_clk)
    );

    // The macro spends the same energy on every clock edge of a port, selected
    // or not. Port 1 is never selected and shares port 0's gated clock, which
    // keeps its pins on a clock for timing at little cost.
    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (port0_clk),
        .csb0   (~enable),
        .web0   (~write),
        .wmask0 (4'hf),
        .addr0  (addr),
        .din0   (wdata),
        .dout0  (rdata),
        .clk1   (port0_clk),
        .csb1   (1'b1),
        .addr1  (8'd0),
        .dout1  (unused_rdata)
    );

endmodule
