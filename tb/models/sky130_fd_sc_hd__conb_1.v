// ----------------------------------------------------------------------------
// sky130_fd_sc_hd__conb_1.v   tie cell model for RTL simulation
// ----------------------------------------------------------------------------
module sky130_fd_sc_hd__conb_1 (
    output wire HI,
    output wire LO
);

    assign HI = 1'b1;
    assign LO = 1'b0;

endmodule
