// ----------------------------------------------------------------------------
// pcr_sram_512x32.v   512x32 two-port SRAM wrapper
// ----------------------------------------------------------------------------
module pcr_sram_512x32 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        p0_enable,
    input  wire        p0_write,
    input  wire [8:0]  p0_addr,
    input  wire [31:0] p0_wdata,
    output wire [31:0] p0_rdata,
    input  wire        p1_enable,
    input  wire [8:0]  p1_addr,
    output wire [31:0] p1_rdata
);

    wire port0_clk;
    wire port1_clk;
    reg  p0_enable_last;
    reg  p1_enable_last;

    // Port clocks, in access cycles and one cycle after each, so that a port
    // registers a deselect before its clock stops and never rests with a row
    // selected.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p0_enable_last <= 1'b0;
            p1_enable_last <= 1'b0;
        end else begin
            p0_enable_last <= p0_enable;
            p1_enable_last <= p1_enable;
        end
    end

    pcr_clock_gate u_port0_gate (
        .clk       (clk),
        .enable    (p0_enable | p0_enable_last),
        .scan_en   (scan_en),
        .gated_clk (port0_clk)
    );

    pcr_clock_gate u_port1_gate (
        .clk       (clk),
        .enable    (p1_enable | p1_enable_last),
        .scan_en   (scan_en),
        .gated_clk (port1_clk)
    );

    // Read data changes after the falling edge that follows the address edge.
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (port0_clk),
        .csb0   (~p0_enable),
        .web0   (~p0_write),
        .wmask0 (4'hf),
        .addr0  (p0_addr),
        .din0   (p0_wdata),
        .dout0  (p0_rdata),
        .clk1   (port1_clk),
        .csb1   (~p1_enable),
        .addr1  (p1_addr),
        .dout1  (p1_rdata)
    );

endmodule
