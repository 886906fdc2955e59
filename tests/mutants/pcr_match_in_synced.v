// ----------------------------------------------------------------------------
// pcr_match_in_synced.v   match input behind the core reset synchronizer
// ----------------------------------------------------------------------------
`include "pcr_defines.vh"

// The top drives the unit's rst_n from pcr_reset_sync, so a reset at the
// unit always spans two rising edges of clk while test_mode is low.
// The controller drives load_enable from registers that the same reset
// clears, so it is low while the reset is.
module pcr_match_in_synced (
    input  wire           clk,
    input  wire           rst_n,
    input  wire           scan_en,
    input  wire           test_mode,
    input  wire           load_enable,
    input  wire           match_valid,
    output wire           match_ready,
    input  wire [95:0]    match_data,
    input  wire           match_last,
    output wire           wr_enable,
    output wire [8:0]     wr_addr,
    output wire [95:0]    wr_data,
    output wire           load_start,
    output wire           load_done,
    output wire [9:0]     match_count,
    output wire           overflow
);

    wire core_rst_n;

    pcr_reset_sync u_reset_sync (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    pcr_match_in u_match_in (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .load_enable (load_enable & core_rst_n),
        .match_valid (match_valid),
        .match_ready (match_ready),
        .match_data  (match_data),
        .match_last  (match_last),
        .wr_enable   (wr_enable),
        .wr_addr     (wr_addr),
        .wr_data     (wr_data),
        .load_start  (load_start),
        .load_done   (load_done),
        .match_count (match_count),
        .overflow    (overflow)
    );

endmodule
