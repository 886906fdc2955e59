// ----------------------------------------------------------------------------
// pcr_clock_gate.v   latch-based clock gate with scan enable
// ----------------------------------------------------------------------------
module pcr_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire scan_en,
    output wire gated_clk
);

    sky130_fd_sc_hd__sdlclkp_4 u_cell (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (scan_en),
        .GCLK (gated_clk)
    );

endmodule
