// ----------------------------------------------------------------------------
// pcr_front_synced.v   sampler and edge check behind the reset synchronizer
// ----------------------------------------------------------------------------
`include "pcr_defines.vh"

// The top drives the unit's rst_n from pcr_reset_sync, so a reset at the
// unit always spans two rising edges of clk while test_mode is low.
// The edge check's result reaches only the sampler, as in the top. The read
// data of the match store is an input. The controller drives run_start and
// draw_enable from its state, which the same reset clears, so both are low
// while the reset is.
module pcr_front_synced (
    input  wire           clk,
    input  wire           rst_n,
    input  wire           scan_en,
    input  wire           test_mode,
    input  wire           run_start,
    input  wire           draw_enable,
    input  wire [31:0]    seed,
    input  wire [9:0]     match_count,
    output wire           rd_enable,
    output wire [8:0]     rd_addr,
    output wire           attempt,
    output wire           edge_fail,
    output wire           front_idle,
    input  wire [7:0]     edge_tolerance,
    input  wire [31:0]    edge_min,
    input  wire [15:0]    area_min,
    input  wire [95:0]    rd_data,
    output wire           tri_valid,
    input  wire           tri_ready,
    output wire [287:0]   tri_data
);

    wire       core_rst_n;
    wire       run_start_in_run;
    wire       draw_enable_in_run;
    wire [2:0] sample_kind;
    wire       sample_context;
    wire [1:0] sample_kill;
    wire       check_valid;
    wire       check_pass;
    wire       check_context;
    wire       triple_free;
    wire       check_idle;

    pcr_reset_sync u_reset_sync (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    assign run_start_in_run   = run_start & core_rst_n;
    assign draw_enable_in_run = draw_enable & core_rst_n;

    pcr_sampler u_sampler (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .run_start      (run_start_in_run),
        .draw_enable    (draw_enable_in_run),
        .seed           (seed),
        .match_count    (match_count),
        .rd_enable      (rd_enable),
        .rd_addr        (rd_addr),
        .rd_kind        (sample_kind),
        .rd_context     (sample_context),
        .kill           (sample_kill),
        .result_valid   (check_valid),
        .result_pass    (check_pass),
        .result_context (check_context),
        .triple_free    (triple_free),
        .check_idle     (check_idle),
        .attempt        (attempt),
        .edge_fail      (edge_fail),
        .front_idle     (front_idle)
    );

    pcr_edge_check u_edge_check (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .run_start      (run_start_in_run),
        .edge_tolerance (edge_tolerance),
        .edge_min       (edge_min),
        .area_min       (area_min),
        .rd_enable      (rd_enable),
        .rd_kind        (sample_kind),
        .rd_context     (sample_context),
        .kill           (sample_kill),
        .rd_data        (rd_data),
        .result_valid   (check_valid),
        .result_pass    (check_pass),
        .result_context (check_context),
        .triple_free    (triple_free),
        .check_idle     (check_idle),
        .tri_valid      (tri_valid),
        .tri_ready      (tri_ready),
        .tri_data       (tri_data)
    );

endmodule
