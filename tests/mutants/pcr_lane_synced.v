// ----------------------------------------------------------------------------
// pcr_lane_synced.v   lane behind the core reset synchronizer
// ----------------------------------------------------------------------------
`include "pcr_defines.vh"

// The top drives every lane's rst_n from pcr_reset_sync, so a reset at the
// lane always spans two rising edges of clk while test_mode is low.
module pcr_lane_synced (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [0:0]   scan_in,
    output wire [0:0]   scan_out,
    input  wire         bc_valid,
    input  wire [95:0]  bc_data,
    input  wire         hyp_load,
    input  wire [155:0] hyp_data,
    input  wire [15:0]  hyp_llr_inlier,
    input  wire [15:0]  hyp_llr_outlier,
    input  wire [15:0]  hyp_llr_limit,
    input  wire [31:0]  cfg_residual_limit,
    input  wire [9:0]   cfg_match_count,
    output wire         res_valid,
    output wire         res_rejected,
    output wire [9:0]   res_inliers,
    output wire [9:0]   res_tested,
    output wire         res_idle
);

    wire lane_rst_n;

    pcr_reset_sync u_reset_sync (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (lane_rst_n)
    );

    pcr_lane u_lane (
        .clk                (clk),
        .rst_n              (lane_rst_n),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (scan_in),
        .scan_out           (scan_out),
        .bc_valid           (bc_valid),
        .bc_data            (bc_data),
        .hyp_load           (hyp_load),
        .hyp_data           (hyp_data),
        .hyp_llr_inlier     (hyp_llr_inlier),
        .hyp_llr_outlier    (hyp_llr_outlier),
        .hyp_llr_limit      (hyp_llr_limit),
        .cfg_residual_limit (cfg_residual_limit),
        .cfg_match_count    (cfg_match_count),
        .res_valid          (res_valid),
        .res_rejected       (res_rejected),
        .res_inliers        (res_inliers),
        .res_tested         (res_tested),
        .res_idle           (res_idle)
    );

endmodule
