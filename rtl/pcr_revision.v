// ----------------------------------------------------------------------------
// pcr_revision.v   metal-programmable revision field
// ----------------------------------------------------------------------------
module pcr_revision #(
    parameter [7:0] REVISION = 8'h01
) (
    output wire [7:0] revision
);

    // One tie cell a bit, so that a metal change moves one output
    genvar index;

    generate
        for (index = 0; index < 8; index = index + 1) begin : g_bit
            wire high;
            wire low;

            (* keep *) sky130_fd_sc_hd__conb_1 u_cell (
                .HI (high),
                .LO (low)
            );

            assign revision[index] = REVISION[index] ? high : low;
        end
    endgenerate

endmodule
