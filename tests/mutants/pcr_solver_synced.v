// ----------------------------------------------------------------------------
// pcr_solver_synced.v   solver behind the core reset synchronizer
// ----------------------------------------------------------------------------
`include "pcr_defines.vh"

// The top drives the unit's rst_n from pcr_reset_sync, so a reset at the
// unit always spans two rising edges of clk while test_mode is low.
module pcr_solver_synced (
    input  wire           clk,
    input  wire           rst_n,
    input  wire           scan_en,
    input  wire           test_mode,
    input  wire           tri_valid,
    output wire           tri_ready,
    input  wire [287:0]   tri_data,
    output wire           sol_valid,
    input  wire           sol_ready,
    output wire [155:0]   sol_data,
    output wire           sol_saturated,
    input  wire           flush,
    output wire           idle
);

    wire core_rst_n;

    pcr_reset_sync u_reset_sync (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    pcr_solver u_solver (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .tri_valid     (tri_valid),
        .tri_ready     (tri_ready),
        .tri_data      (tri_data),
        .sol_valid     (sol_valid),
        .sol_ready     (sol_ready),
        .sol_data      (sol_data),
        .sol_saturated (sol_saturated),
        .flush         (flush),
        .idle          (idle)
    );

endmodule
