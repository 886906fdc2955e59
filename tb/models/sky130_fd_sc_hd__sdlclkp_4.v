// ----------------------------------------------------------------------------
// sky130_fd_sc_hd__sdlclkp_4.v   simulation model of the kit clock gate
// ----------------------------------------------------------------------------
module sky130_fd_sc_hd__sdlclkp_4 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable_latched;

    // Transparent while the clock is low
    always @(CLK or GATE or SCE) begin
        if (!CLK) begin
            enable_latched <= GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
