// ----------------------------------------------------------------------------
// pcr_sprt_ctrl.v   frame phases, lane results and stopping
// ----------------------------------------------------------------------------
module pcr_sprt_ctrl (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // Registers
    input  wire         control_enable,
    output wire         cfg_copy,
    input  wire [15:0]  cfg_hyp_limit,
    input  wire [15:0]  cfg_triple_limit,
    input  wire [23:0]  cfg_confidence,
    input  wire [15:0]  cfg_sprt_delta,
    input  wire [15:0]  cfg_sprt_epsilon,
    input  wire [15:0]  cfg_sprt_limit,
    output reg  [1:0]   phase,
    output reg  [2:0]   stop_code,
    output reg          best_valid,
    output reg  [9:0]   best_count,
    output reg  [155:0] best_word,
    output reg  [9:0]   match_count,
    output reg  [15:0]  hyp_count,
    output reg  [15:0]  triple_count,
    output reg  [19:0]  edge_fails,
    output reg  [15:0]  solved_count,
    output reg  [31:0]  run_cycles,
    output reg  [31:0]  frame_count,

    // Front end
    output wire         load_enable,
    input  wire         load_start,
    input  wire         load_done,
    input  wire [9:0]   load_count,
    output wire         stream_enable,
    output wire         draw_enable,
    output wire         run_start,
    input  wire         attempt,
    input  wire         edge_fail,
    input  wire         front_idle,

    // Solver
    output reg          solver_flush,
    input  wire         solver_idle,

    // Queue
    output reg          queue_clear,
    output wire         load_allow,
    output wire [3:0]   lane_free,
    input  wire [3:0]   grant,
    input  wire         queue_empty,
    input  wire         sol_accept,
    output wire [1:0]   shadow_select,
    input  wire [155:0] shadow_word,
    output wire [15:0]  llr_inlier,
    output wire [15:0]  llr_outlier,
    output wire [15:0]  llr_limit,

    // Lane results
    input  wire [3:0]   res_valid,
    input  wire [3:0]   res_rejected,
    input  wire [39:0]  res_inliers,
    input  wire [39:0]  res_tested,
    input  wire [3:0]   res_idle,

    // Pose
    output reg          pose_start,
    output reg          skipped,
    input  wire         pose_done
);

    localparam [2:0] LOAD         = 3'd0;
    localparam [2:0] START        = 3'd1;
    localparam [2:0] SETUP        = 3'd2;
    localparam [2:0] RUN          = 3'd3;
    localparam [2:0] DRAIN_FRONT  = 3'd4;
    localparam [2:0] DRAIN_SETTLE = 3'd5;
    localparam [2:0] OUTPUT       = 3'd6;

    reg  [2:0]  state;
    reg  [1:0]  awake;
    reg         loading;
    reg         hyp_stop;
    reg         triple_stop;
    reg         steps_dirty;
    reg  [24:0] sum_inliers;
    reg  [24:0] sum_tested;

    wire        steps_busy;
    wire        bound_busy;
    wire        bound_computing;
    wire        bound_met;

    // ------------------------------------------------------------------------
    // Phase controls
    // ------------------------------------------------------------------------
    wire discard = hyp_stop || bound_met;

    assign cfg_copy      = (state == LOAD) && load_done;
    assign load_enable   = (state == LOAD) && awake[1] && (control_enable || loading);
    assign stream_enable = (state == RUN) || (state == DRAIN_FRONT) || (state == DRAIN_SETTLE);
    assign draw_enable   = (state == RUN) && !discard && !triple_stop;
    assign load_allow    = (state == RUN) && !discard;
    // No step is owed before the run, so the run waits only for the limit
    assign run_start     = (state == SETUP) && !steps_busy && !bound_computing;
    assign llr_limit     = cfg_sprt_limit;

    // ------------------------------------------------------------------------
    // Lane results, held until applied in order of arrival
    // ------------------------------------------------------------------------
    reg  [3:0]  pending;
    reg  [3:0]  active;
    reg  [3:0]  rejected;
    reg  [9:0]  inliers [0:3];
    reg  [9:0]  tested [0:3];
    reg  [3:0]  older [0:3];
    reg  [3:0]  idle_seen;

    // The oldest pending result, lower lane first among equals
    wire [3:0] candidate;

    assign candidate[0] = pending[0] && !(|(older[0] & pending));
    assign candidate[1] = pending[1] && !(|(older[1] & pending));
    assign candidate[2] = pending[2] && !(|(older[2] & pending));
    assign candidate[3] = pending[3] && !(|(older[3] & pending));

    // A result is applied in the cycle after it arrives, also while the
    // bound unit works, since the bound unit owes itself the steps it misses.
    wire       counting  = (state == RUN) && !discard;
    wire [3:0] apply_now = candidate;
    wire       applying  = |apply_now;

    assign shadow_select = candidate[1] ? 2'd1 : candidate[2] ? 2'd2 : candidate[3] ? 2'd3 : 2'd0;
    assign lane_free     = ~active & (~pending | apply_now);

    wire       apply_rejected = rejected[shadow_select];
    wire [9:0] apply_inliers  = inliers[shadow_select];
    wire [9:0] apply_tested   = tested[shadow_select];

    wire        counted      = applying && counting;
    wire [15:0] count_next   = hyp_count + 16'd1;
    wire        better       = !best_valid || (apply_inliers > best_count);
    wire        bound_best   = counted && !apply_rejected && better;
    wire        bound_step   = counted && best_valid && !bound_best;

    wire lanes_idle = (active == 4'd0) && (pending == 4'd0) && (&idle_seen);

    integer lane;
    integer other;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending   <= 4'd0;
            active    <= 4'd0;
            rejected  <= 4'd0;
            idle_seen <= 4'hf;
            for (lane = 0; lane < 4; lane = lane + 1) begin
                older[lane] <= 4'd0;
            end
        end else begin
            idle_seen <= res_idle;
            for (lane = 0; lane < 4; lane = lane + 1) begin
                if (res_valid[lane]) begin
                    pending[lane]  <= 1'b1;
                    active[lane]   <= 1'b0;
                    rejected[lane] <= res_rejected[lane];
                    // Older: results still held, and lower lanes of this cycle
                    for (other = 0; other < 4; other = other + 1) begin
                        older[lane][other] <= (pending[other] && !apply_now[other]) ||
                                              (res_valid[other] && (other < lane));
                    end
                end else begin
                    if (apply_now[lane]) begin
                        pending[lane] <= 1'b0;
                    end
                    if (grant[lane]) begin
                        active[lane] <= 1'b1;
                    end
                    older[lane] <= older[lane] & ~res_valid;
                end
            end
        end
    end

    // Result counts, clocked only when a lane reports
    wire result_clk;

    pcr_clock_gate u_result_gate (
        .clk       (clk),
        .enable    (|res_valid),
        .scan_en   (scan_en),
        .gated_clk (result_clk)
    );

    always @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (lane = 0; lane < 4; lane = lane + 1) begin
                inliers[lane] <= 10'd0;
                tested[lane]  <= 10'd0;
            end
        end else begin
            for (lane = 0; lane < 4; lane = lane + 1) begin
                if (res_valid[lane]) begin
                    inliers[lane] <= res_inliers[10*lane +: 10];
                    tested[lane]  <= res_tested[10*lane +: 10];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Arithmetic units
    // ------------------------------------------------------------------------
    wire steps_start = ((state == START) && (match_count >= 10'd3)) ||
                       ((state == RUN) && steps_dirty && !steps_busy);
    wire bound_setup = (state == START) && (match_count >= 10'd3);

    pcr_sprt_ctrl_steps u_steps (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .start        (steps_start),
        .delta_reg    (cfg_sprt_delta),
        .epsilon_reg  (cfg_sprt_epsilon),
        .sum_inliers  (sum_inliers),
        .sum_tested   (sum_tested),
        .best_valid   (best_valid),
        .best_count   (best_count),
        .match_count  (match_count),
        .busy         (steps_busy),
        .inlier_step  (llr_inlier),
        .outlier_step (llr_outlier)
    );

    pcr_sprt_ctrl_bound u_bound (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .setup        (bound_setup),
        .match_count  (match_count),
        .confidence   (cfg_confidence),
        .best_start   (bound_best),
        .best_count   (best_count),
        .result_count (hyp_count),
        .step         (bound_step),
        .owing        (load_allow),
        .busy         (bound_busy),
        .computing    (bound_computing),
        .met          (bound_met)
    );

    // ------------------------------------------------------------------------
    // Phase sequence
    // ------------------------------------------------------------------------
    wire run_done = triple_stop && front_idle && solver_idle && queue_empty && lanes_idle &&
                    !bound_busy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= LOAD;
            awake        <= 2'b00;
            loading      <= 1'b0;
            solver_flush <= 1'b0;
            queue_clear  <= 1'b0;
            pose_start   <= 1'b0;
            skipped      <= 1'b0;
            frame_count  <= 32'd0;
            match_count  <= 10'd0;
        end else begin
            awake        <= {awake[0], 1'b1};
            solver_flush <= 1'b0;
            queue_clear  <= 1'b0;
            pose_start   <= 1'b0;

            case (state)
                LOAD: begin
                    if (load_start) begin
                        loading     <= 1'b1;
                        match_count <= 10'd0;
                    end
                    if (load_done) begin
                        loading     <= 1'b0;
                        match_count <= load_count;
                        state       <= START;
                    end
                end

                START: begin
                    skipped <= (match_count < 10'd3);
                    if (match_count < 10'd3) begin
                        pose_start <= 1'b1;
                        state      <= OUTPUT;
                    end else begin
                        state <= SETUP;
                    end
                end

                SETUP: begin
                    if (run_start) begin
                        state <= RUN;
                    end
                end

                RUN: begin
                    if (discard || run_done) begin
                        state <= DRAIN_FRONT;
                    end
                end

                // Last triple, then flush and clear
                DRAIN_FRONT: begin
                    if (front_idle) begin
                        solver_flush <= 1'b1;
                        queue_clear  <= 1'b1;
                        state        <= DRAIN_SETTLE;
                    end
                end

                DRAIN_SETTLE: begin
                    if (!solver_flush && solver_idle && queue_empty && front_idle && lanes_idle &&
                        !bound_busy && !steps_busy) begin
                        pose_start <= 1'b1;
                        state      <= OUTPUT;
                    end
                end

                OUTPUT: begin
                    if (pose_done) begin
                        frame_count <= frame_count + 32'd1;
                        state       <= LOAD;
                    end
                end

                default: begin
                    state <= LOAD;
                end
            endcase
        end
    end

    always @(*) begin
        case (state)
            LOAD:         phase = 2'd0;
            DRAIN_FRONT:  phase = 2'd2;
            DRAIN_SETTLE: phase = 2'd2;
            OUTPUT:       phase = 2'd3;
            default:      phase = 2'd1;
        endcase
    end

    // ------------------------------------------------------------------------
    // Best hypothesis word, loaded through a clock gate
    // ------------------------------------------------------------------------
    wire best_clk;

    pcr_clock_gate u_best_gate (
        .clk       (clk),
        .enable    (cfg_copy | bound_best),
        .scan_en   (scan_en),
        .gated_clk (best_clk)
    );

    always @(posedge best_clk or negedge rst_n) begin
        if (!rst_n) begin
            best_word <= 156'd0;
        end else begin
            best_word <= cfg_copy ? 156'd0 : shadow_word;
        end
    end

    // ------------------------------------------------------------------------
    // Counters, best hypothesis and stops
    // ------------------------------------------------------------------------
    wire [15:0] triple_next = triple_count + {15'd0, attempt};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stop_code    <= 3'd0;
            best_valid   <= 1'b0;
            best_count   <= 10'd0;
            hyp_count    <= 16'd0;
            triple_count <= 16'd0;
            edge_fails   <= 20'd0;
            solved_count <= 16'd0;
            run_cycles   <= 32'd0;
            hyp_stop     <= 1'b0;
            triple_stop  <= 1'b0;
            steps_dirty  <= 1'b0;
            sum_inliers  <= 25'd0;
            sum_tested   <= 25'd0;
        end else if (cfg_copy) begin
            stop_code    <= 3'd0;
            best_valid   <= 1'b0;
            best_count   <= 10'd0;
            hyp_count    <= 16'd0;
            triple_count <= 16'd0;
            edge_fails   <= 20'd0;
            solved_count <= 16'd0;
            run_cycles   <= 32'd0;
            hyp_stop     <= 1'b0;
            triple_stop  <= 1'b0;
            steps_dirty  <= 1'b0;
            sum_inliers  <= 25'd0;
            sum_tested   <= 25'd0;
        end else begin
            if (state == START) begin
                hyp_stop    <= (cfg_hyp_limit == 16'd0);
                triple_stop <= (cfg_triple_limit == 16'd0);
                if (match_count < 10'd3) begin
                    stop_code <= 3'd4;
                end
            end

            if ((state == START) || (state == SETUP) || (state == RUN)) begin
                run_cycles <= run_cycles + 32'd1;
            end

            if (attempt) begin
                triple_count <= triple_next;
                if ((state == RUN) && (triple_next >= cfg_triple_limit)) begin
                    triple_stop <= 1'b1;
                end
            end

            if (edge_fail && (edge_fails != 20'hfffff)) begin
                edge_fails <= edge_fails + 20'd1;
            end

            if (sol_accept) begin
                solved_count <= solved_count + 16'd1;
            end

            // First stop of the run
            if ((state == RUN) && (stop_code == 3'd0)) begin
                if (bound_met) begin
                    stop_code <= 3'd1;
                end else if (hyp_stop) begin
                    stop_code <= 3'd2;
                end else if (triple_stop) begin
                    stop_code <= 3'd3;
                end
            end

            // One counted result
            if (steps_start) begin
                steps_dirty <= 1'b0;
            end
            if (counted) begin
                hyp_count <= count_next;
                if (count_next >= cfg_hyp_limit) begin
                    hyp_stop <= 1'b1;
                end
                if (apply_rejected) begin
                    sum_inliers <= sum_inliers + {15'd0, apply_inliers};
                    sum_tested  <= sum_tested + {15'd0, apply_tested};
                    steps_dirty <= 1'b1;
                end else begin
                    best_valid <= 1'b1;
                    if (better) begin
                        best_count  <= apply_inliers;
                        steps_dirty <= 1'b1;
                    end
                end
            end
        end
    end

endmodule
