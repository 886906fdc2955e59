// ----------------------------------------------------------------------------
// pcr_sprt_ctrl_synced.v   controller behind the core reset synchronizer
// ----------------------------------------------------------------------------
`include "pcr_defines.vh"

// The top drives the unit's rst_n from pcr_reset_sync, so a reset at the
// unit always spans two rising edges of clk while test_mode is low.
// queue_clear is compared only outside the reset, because its one reader,
// the queue, is held in the same reset and reads it only as a condition
// beside its cleared registers.
module pcr_sprt_ctrl_synced (
    input  wire           clk,
    input  wire           rst_n,
    input  wire           scan_en,
    input  wire           test_mode,
    input  wire           control_enable,
    output wire           cfg_copy,
    input  wire [15:0]    cfg_hyp_limit,
    input  wire [15:0]    cfg_triple_limit,
    input  wire [23:0]    cfg_confidence,
    input  wire [15:0]    cfg_sprt_delta,
    input  wire [15:0]    cfg_sprt_epsilon,
    input  wire [15:0]    cfg_sprt_limit,
    output wire [1:0]     phase,
    output wire [2:0]     stop_code,
    output wire           best_valid,
    output wire [9:0]     best_count,
    output wire [155:0]   best_word,
    output wire [9:0]     match_count,
    output wire [15:0]    hyp_count,
    output wire [15:0]    triple_count,
    output wire [19:0]    edge_fails,
    output wire [15:0]    solved_count,
    output wire [31:0]    run_cycles,
    output wire [31:0]    frame_count,
    output wire           load_enable,
    input  wire           load_start,
    input  wire           load_done,
    input  wire [9:0]     load_count,
    output wire           stream_enable,
    output wire           draw_enable,
    output wire           run_start,
    input  wire           attempt,
    input  wire           edge_fail,
    input  wire           front_idle,
    output wire           solver_flush,
    input  wire           solver_idle,
    output wire           queue_clear,
    output wire           load_allow,
    output wire [3:0]     lane_free,
    input  wire [3:0]     grant,
    input  wire           queue_empty,
    input  wire           sol_accept,
    output wire [1:0]     shadow_select,
    input  wire [155:0]   shadow_word,
    output wire [15:0]    llr_inlier,
    output wire [15:0]    llr_outlier,
    output wire [15:0]    llr_limit,
    input  wire [3:0]     res_valid,
    input  wire [3:0]     res_rejected,
    input  wire [39:0]    res_inliers,
    input  wire [39:0]    res_tested,
    input  wire [3:0]     res_idle,
    output wire           pose_start,
    output wire           skipped,
    input  wire           pose_done
);

    wire core_rst_n;
    wire unit_queue_clear;

    pcr_reset_sync u_reset_sync (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    assign queue_clear = unit_queue_clear & core_rst_n;

    pcr_sprt_ctrl u_sprt_ctrl (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .control_enable   (control_enable),
        .cfg_copy         (cfg_copy),
        .cfg_hyp_limit    (cfg_hyp_limit),
        .cfg_triple_limit (cfg_triple_limit),
        .cfg_confidence   (cfg_confidence),
        .cfg_sprt_delta   (cfg_sprt_delta),
        .cfg_sprt_epsilon (cfg_sprt_epsilon),
        .cfg_sprt_limit   (cfg_sprt_limit),
        .phase            (phase),
        .stop_code        (stop_code),
        .best_valid       (best_valid),
        .best_count       (best_count),
        .best_word        (best_word),
        .match_count      (match_count),
        .hyp_count        (hyp_count),
        .triple_count     (triple_count),
        .edge_fails       (edge_fails),
        .solved_count     (solved_count),
        .run_cycles       (run_cycles),
        .frame_count      (frame_count),
        .load_enable      (load_enable),
        .load_start       (load_start),
        .load_done        (load_done),
        .load_count       (load_count),
        .stream_enable    (stream_enable),
        .draw_enable      (draw_enable),
        .run_start        (run_start),
        .attempt          (attempt),
        .edge_fail        (edge_fail),
        .front_idle       (front_idle),
        .solver_flush     (solver_flush),
        .solver_idle      (solver_idle),
        .queue_clear      (unit_queue_clear),
        .load_allow       (load_allow),
        .lane_free        (lane_free),
        .grant            (grant),
        .queue_empty      (queue_empty),
        .sol_accept       (sol_accept),
        .shadow_select    (shadow_select),
        .shadow_word      (shadow_word),
        .llr_inlier       (llr_inlier),
        .llr_outlier      (llr_outlier),
        .llr_limit        (llr_limit),
        .res_valid        (res_valid),
        .res_rejected     (res_rejected),
        .res_inliers      (res_inliers),
        .res_tested       (res_tested),
        .res_idle         (res_idle),
        .pose_start       (pose_start),
        .skipped          (skipped),
        .pose_done        (pose_done)
    );

endmodule
