// ----------------------------------------------------------------------------
// pcr_top.v   Atemoya-PCR point-cloud registration engine
// ----------------------------------------------------------------------------
module pcr_top (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         reg_clk,
    input  wire         reg_rst_n,

    // Matcher
    input  wire         match_valid,
    output wire         match_ready,
    input  wire [95:0]  match_data,
    input  wire         match_last,

    // Pose fusion
    output wire         pose_valid,
    input  wire         pose_ready,
    output wire [111:0] pose_data,
    output wire [9:0]   pose_inliers,

    // Register port
    input  wire         reg_req,
    output wire         reg_ack,
    input  wire         reg_write,
    input  wire [7:0]   reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire [31:0]  reg_rdata,

    // Test
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [6:0]   scan_in,
    output wire [6:0]   scan_out
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    wire core_rst_n;
    wire control_rst_n;

    pcr_reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    pcr_reset_sync u_reg_reset_sync (
        .clk       (reg_clk),
        .rst_in_n  (reg_rst_n),
        .test_mode (test_mode),
        .rst_out_n (control_rst_n)
    );

    // ------------------------------------------------------------------------
    // Nets between units
    // ------------------------------------------------------------------------

    // Match input and store
    wire         load_enable;
    wire         store_write;
    wire [8:0]   store_write_addr;
    wire [95:0]  store_write_data;
    wire         load_start;
    wire         load_done;
    wire [9:0]   load_count;
    wire         overflow;

    // Stream and broadcast
    wire         stream_enable;
    wire         stream_read;
    wire [8:0]   stream_addr;
    wire [95:0]  stream_data;
    wire         bc_valid;
    wire [95:0]  bc_data;

    // Sampler and edge check
    wire         draw_enable;
    wire         run_start;
    wire         sample_read;
    wire [8:0]   sample_addr;
    wire [2:0]   sample_kind;
    wire         sample_context;
    wire [1:0]   sample_kill;
    wire [95:0]  sample_data;
    wire         check_valid;
    wire         check_pass;
    wire         check_context;
    wire         triple_free;
    wire         check_idle;
    wire         attempt;
    wire         edge_fail;
    wire         front_idle;

    // Triples and hypotheses
    wire         tri_valid;
    wire         tri_ready;
    wire [287:0] tri_data;
    wire         sol_valid;
    wire         sol_ready;
    wire [155:0] sol_data;
    wire         sol_saturated;
    wire         sol_accept;
    wire         solver_flush;
    wire         solver_idle;

    // Queue and lanes
    wire         queue_clear;
    wire         load_allow;
    wire [3:0]   lane_free;
    wire [3:0]   grant;
    wire         queue_empty;
    wire [1:0]   shadow_select;
    wire [155:0] shadow_word;
    wire [15:0]  llr_inlier;
    wire [15:0]  llr_outlier;
    wire [15:0]  llr_limit;
    wire [3:0]   hyp_load;
    wire [155:0] hyp_data;
    wire [15:0]  hyp_llr_inlier;
    wire [15:0]  hyp_llr_outlier;
    wire [15:0]  hyp_llr_limit;
    wire [3:0]   res_valid;
    wire [3:0]   res_rejected;
    wire [39:0]  res_inliers;
    wire [39:0]  res_tested;
    wire [3:0]   res_idle;

    // Controller, pose and registers
    wire [1:0]   phase;
    wire [2:0]   stop_code;
    wire         best_valid;
    wire [9:0]   best_count;
    wire [155:0] best_word;
    wire [9:0]   match_count;
    wire [15:0]  hyp_count;
    wire [15:0]  triple_count;
    wire [19:0]  edge_fails;
    wire [15:0]  solved_count;
    wire [31:0]  run_cycles;
    wire [31:0]  frame_count;
    wire         pose_start;
    wire         skipped;
    wire         pose_done;
    wire         control_enable;
    wire         cfg_copy;
    wire [31:0]  cfg_residual_limit;
    wire [7:0]   cfg_edge_tolerance;
    wire [31:0]  cfg_edge_min;
    wire [15:0]  cfg_area_min;
    wire [15:0]  cfg_hyp_limit;
    wire [15:0]  cfg_triple_limit;
    wire [9:0]   cfg_min_inliers;
    wire [23:0]  cfg_confidence;
    wire [15:0]  cfg_sprt_delta;
    wire [15:0]  cfg_sprt_epsilon;
    wire [15:0]  cfg_sprt_limit;
    wire [31:0]  cfg_seed;

    // Register crossing
    wire         cross_req;
    wire         held_write;
    wire [5:0]   held_addr;
    wire [31:0]  held_wdata;
    wire         held_tag;
    wire         cross_ack;
    wire         served_tag;
    wire [31:0]  served_rdata;

    // ------------------------------------------------------------------------
    // Front end
    // ------------------------------------------------------------------------
    wire store_run = (phase != 2'd0);

    pcr_match_in u_match_in (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .load_enable (load_enable),
        .match_valid (match_valid),
        .match_ready (match_ready),
        .match_data  (match_data),
        .match_last  (match_last),
        .wr_enable   (store_write),
        .wr_addr     (store_write_addr),
        .wr_data     (store_write_data),
        .load_start  (load_start),
        .load_done   (load_done),
        .match_count (load_count),
        .overflow    (overflow)
    );

    pcr_match_store u_match_store (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .run       (store_run),
        .wr_enable (store_write),
        .wr_addr   (store_write_addr),
        .wr_data   (store_write_data),
        .rd_enable (sample_read),
        .rd_addr   (sample_addr),
        .rd_data   (sample_data),
        .p1_enable (stream_read),
        .p1_addr   (stream_addr),
        .p1_data   (stream_data)
    );

    pcr_stream u_stream (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .stream_enable (stream_enable),
        .match_count   (match_count),
        .p1_enable     (stream_read),
        .p1_addr       (stream_addr),
        .p1_data       (stream_data),
        .bc_valid      (bc_valid),
        .bc_data       (bc_data)
    );

    pcr_sampler u_sampler (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .run_start      (run_start),
        .draw_enable    (draw_enable),
        .seed           (cfg_seed),
        .match_count    (match_count),
        .rd_enable      (sample_read),
        .rd_addr        (sample_addr),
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
        .run_start      (run_start),
        .edge_tolerance (cfg_edge_tolerance),
        .edge_min       (cfg_edge_min),
        .area_min       (cfg_area_min),
        .rd_enable      (sample_read),
        .rd_kind        (sample_kind),
        .rd_context     (sample_context),
        .kill           (sample_kill),
        .rd_data        (sample_data),
        .result_valid   (check_valid),
        .result_pass    (check_pass),
        .result_context (check_context),
        .triple_free    (triple_free),
        .check_idle     (check_idle),
        .tri_valid      (tri_valid),
        .tri_ready      (tri_ready),
        .tri_data       (tri_data)
    );

    // ------------------------------------------------------------------------
    // Solver and hypothesis queue
    // ------------------------------------------------------------------------
    pcr_solver u_solver (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .flush         (solver_flush),
        .idle          (solver_idle),
        .tri_valid     (tri_valid),
        .tri_ready     (tri_ready),
        .tri_data      (tri_data),
        .sol_valid     (sol_valid),
        .sol_ready     (sol_ready),
        .sol_data      (sol_data),
        .sol_saturated (sol_saturated)
    );

    pcr_hyp_queue u_hyp_queue (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .sol_valid       (sol_valid),
        .sol_ready       (sol_ready),
        .sol_data        (sol_data),
        .sol_accept      (sol_accept),
        .clear           (queue_clear),
        .load_allow      (load_allow),
        .lane_free       (lane_free),
        .grant           (grant),
        .empty           (queue_empty),
        .llr_inlier      (llr_inlier),
        .llr_outlier     (llr_outlier),
        .llr_limit       (llr_limit),
        .shadow_select   (shadow_select),
        .shadow_word     (shadow_word),
        .hyp_load        (hyp_load),
        .hyp_data        (hyp_data),
        .hyp_llr_inlier  (hyp_llr_inlier),
        .hyp_llr_outlier (hyp_llr_outlier),
        .hyp_llr_limit   (hyp_llr_limit)
    );

    // ------------------------------------------------------------------------
    // Scoring lanes
    // ------------------------------------------------------------------------
    pcr_lane u_lane0 (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (scan_in[3]),
        .scan_out           (scan_out[3]),
        .bc_valid           (bc_valid),
        .bc_data            (bc_data),
        .hyp_load           (hyp_load[0]),
        .hyp_data           (hyp_data),
        .hyp_llr_inlier     (hyp_llr_inlier),
        .hyp_llr_outlier    (hyp_llr_outlier),
        .hyp_llr_limit      (hyp_llr_limit),
        .cfg_residual_limit (cfg_residual_limit),
        .cfg_match_count    (match_count),
        .res_valid          (res_valid[0]),
        .res_rejected       (res_rejected[0]),
        .res_inliers        (res_inliers[9:0]),
        .res_tested         (res_tested[9:0]),
        .res_idle           (res_idle[0])
    );

    pcr_lane u_lane1 (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (scan_in[4]),
        .scan_out           (scan_out[4]),
        .bc_valid           (bc_valid),
        .bc_data            (bc_data),
        .hyp_load           (hyp_load[1]),
        .hyp_data           (hyp_data),
        .hyp_llr_inlier     (hyp_llr_inlier),
        .hyp_llr_outlier    (hyp_llr_outlier),
        .hyp_llr_limit      (hyp_llr_limit),
        .cfg_residual_limit (cfg_residual_limit),
        .cfg_match_count    (match_count),
        .res_valid          (res_valid[1]),
        .res_rejected       (res_rejected[1]),
        .res_inliers        (res_inliers[19:10]),
        .res_tested         (res_tested[19:10]),
        .res_idle           (res_idle[1])
    );

    pcr_lane u_lane2 (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (scan_in[5]),
        .scan_out           (scan_out[5]),
        .bc_valid           (bc_valid),
        .bc_data            (bc_data),
        .hyp_load           (hyp_load[2]),
        .hyp_data           (hyp_data),
        .hyp_llr_inlier     (hyp_llr_inlier),
        .hyp_llr_outlier    (hyp_llr_outlier),
        .hyp_llr_limit      (hyp_llr_limit),
        .cfg_residual_limit (cfg_residual_limit),
        .cfg_match_count    (match_count),
        .res_valid          (res_valid[2]),
        .res_rejected       (res_rejected[2]),
        .res_inliers        (res_inliers[29:20]),
        .res_tested         (res_tested[29:20]),
        .res_idle           (res_idle[2])
    );

    pcr_lane u_lane3 (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (scan_in[6]),
        .scan_out           (scan_out[6]),
        .bc_valid           (bc_valid),
        .bc_data            (bc_data),
        .hyp_load           (hyp_load[3]),
        .hyp_data           (hyp_data),
        .hyp_llr_inlier     (hyp_llr_inlier),
        .hyp_llr_outlier    (hyp_llr_outlier),
        .hyp_llr_limit      (hyp_llr_limit),
        .cfg_residual_limit (cfg_residual_limit),
        .cfg_match_count    (match_count),
        .res_valid          (res_valid[3]),
        .res_rejected       (res_rejected[3]),
        .res_inliers        (res_inliers[39:30]),
        .res_tested         (res_tested[39:30]),
        .res_idle           (res_idle[3])
    );

    // Own chains, stitched by the flow
    assign scan_out[2:0] = 3'b000;

    // ------------------------------------------------------------------------
    // Termination controller and pose output
    // ------------------------------------------------------------------------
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
        .queue_clear      (queue_clear),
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

    pcr_pose_out u_pose_out (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .start        (pose_start),
        .best_word    (best_word),
        .best_count   (best_count),
        .best_valid   (best_valid),
        .min_inliers  (cfg_min_inliers),
        .skipped      (skipped),
        .done         (pose_done),
        .pose_valid   (pose_valid),
        .pose_ready   (pose_ready),
        .pose_data    (pose_data),
        .pose_inliers (pose_inliers)
    );

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------
    wire saturation_seen = sol_accept & sol_saturated;

    pcr_reg_bridge u_reg_bridge (
        .reg_clk      (reg_clk),
        .reg_rst_n    (control_rst_n),
        .reg_req      (reg_req),
        .reg_write    (reg_write),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .cross_req    (cross_req),
        .held_write   (held_write),
        .held_addr    (held_addr),
        .held_wdata   (held_wdata),
        .held_tag     (held_tag),
        .cross_ack    (cross_ack),
        .served_tag   (served_tag),
        .served_rdata (served_rdata)
    );

    pcr_regs u_regs (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .cross_req          (cross_req),
        .held_write         (held_write),
        .held_addr          (held_addr),
        .held_wdata         (held_wdata),
        .held_tag           (held_tag),
        .cross_ack          (cross_ack),
        .served_tag         (served_tag),
        .served_rdata       (served_rdata),
        .phase              (phase),
        .stop_code          (stop_code),
        .best_valid         (best_valid),
        .best_word          (best_word),
        .best_count         (best_count),
        .match_count        (match_count),
        .hyp_count          (hyp_count),
        .triple_count       (triple_count),
        .edge_fails         (edge_fails),
        .solved_count       (solved_count),
        .run_cycles         (run_cycles),
        .frame_count        (frame_count),
        .overflow_set       (overflow),
        .saturated_set      (saturation_seen),
        .control_enable     (control_enable),
        .cfg_copy           (cfg_copy),
        .cfg_residual_limit (cfg_residual_limit),
        .cfg_edge_tolerance (cfg_edge_tolerance),
        .cfg_edge_min       (cfg_edge_min),
        .cfg_area_min       (cfg_area_min),
        .cfg_hyp_limit      (cfg_hyp_limit),
        .cfg_triple_limit   (cfg_triple_limit),
        .cfg_min_inliers    (cfg_min_inliers),
        .cfg_confidence     (cfg_confidence),
        .cfg_sprt_delta     (cfg_sprt_delta),
        .cfg_sprt_epsilon   (cfg_sprt_epsilon),
        .cfg_sprt_limit     (cfg_sprt_limit),
        .cfg_seed           (cfg_seed)
    );

endmodule
