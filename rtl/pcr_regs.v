// ----------------------------------------------------------------------------
// pcr_regs.v   register file, core clock side
// ----------------------------------------------------------------------------
module pcr_regs (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // From the bridge
    input  wire         cross_req,
    input  wire         held_write,
    input  wire [5:0]   held_addr,
    input  wire [31:0]  held_wdata,
    input  wire         held_tag,
    output reg          cross_ack,
    output reg          served_tag,
    output reg  [31:0]  served_rdata,

    // Status and counters
    input  wire [1:0]   phase,
    input  wire [2:0]   stop_code,
    input  wire         best_valid,
    input  wire [155:0] best_word,
    input  wire [9:0]   best_count,
    input  wire [9:0]   match_count,
    input  wire [15:0]  hyp_count,
    input  wire [15:0]  triple_count,
    input  wire [19:0]  edge_fails,
    input  wire [15:0]  solved_count,
    input  wire [31:0]  run_cycles,
    input  wire [31:0]  frame_count,
    input  wire         overflow_set,
    input  wire         saturated_set,

    // Configuration, live and as copied for the run
    output reg          control_enable,
    input  wire         cfg_copy,
    output reg  [31:0]  cfg_residual_limit,
    output reg  [7:0]   cfg_edge_tolerance,
    output reg  [31:0]  cfg_edge_min,
    output reg  [15:0]  cfg_area_min,
    output reg  [15:0]  cfg_hyp_limit,
    output reg  [15:0]  cfg_triple_limit,
    output reg  [9:0]   cfg_min_inliers,
    output reg  [23:0]  cfg_confidence,
    output reg  [15:0]  cfg_sprt_delta,
    output reg  [15:0]  cfg_sprt_epsilon,
    output reg  [15:0]  cfg_sprt_limit,
    output reg  [31:0]  cfg_seed
);

    // ------------------------------------------------------------------------
    // Word addresses
    // ------------------------------------------------------------------------
    localparam [5:0] ADDR_ID             = 6'h00;
    localparam [5:0] ADDR_CONTROL        = 6'h01;
    localparam [5:0] ADDR_STATUS         = 6'h02;
    localparam [5:0] ADDR_FLAGS          = 6'h03;
    localparam [5:0] ADDR_RESIDUAL_LIMIT = 6'h04;
    localparam [5:0] ADDR_EDGE_TOLERANCE = 6'h05;
    localparam [5:0] ADDR_EDGE_MIN       = 6'h06;
    localparam [5:0] ADDR_AREA_MIN       = 6'h07;
    localparam [5:0] ADDR_HYP_LIMIT      = 6'h08;
    localparam [5:0] ADDR_TRIPLE_LIMIT   = 6'h09;
    localparam [5:0] ADDR_MIN_INLIERS    = 6'h0a;
    localparam [5:0] ADDR_CONFIDENCE     = 6'h0b;
    localparam [5:0] ADDR_SPRT_DELTA     = 6'h0c;
    localparam [5:0] ADDR_SPRT_EPSILON   = 6'h0d;
    localparam [5:0] ADDR_SPRT_LIMIT     = 6'h0e;
    localparam [5:0] ADDR_SEED           = 6'h0f;
    localparam [5:0] ADDR_BEST_HYP0      = 6'h10;
    localparam [5:0] ADDR_BEST_HYP1      = 6'h11;
    localparam [5:0] ADDR_BEST_HYP2      = 6'h12;
    localparam [5:0] ADDR_BEST_HYP3      = 6'h13;
    localparam [5:0] ADDR_BEST_HYP4      = 6'h14;
    localparam [5:0] ADDR_BEST_INLIERS   = 6'h15;
    localparam [5:0] ADDR_MATCH_COUNT    = 6'h16;
    localparam [5:0] ADDR_HYP_COUNT      = 6'h18;
    localparam [5:0] ADDR_TRIPLE_COUNT   = 6'h19;
    localparam [5:0] ADDR_EDGE_FAILS     = 6'h1a;
    localparam [5:0] ADDR_SOLVED_COUNT   = 6'h1b;
    localparam [5:0] ADDR_RUN_CYCLES     = 6'h1c;
    localparam [5:0] ADDR_FRAME_COUNT    = 6'h1d;

    // ------------------------------------------------------------------------
    // Request from the control clock
    // ------------------------------------------------------------------------
    wire request;

    pcr_sync u_req_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (cross_req),
        .data_out (request)
    );

    wire serve = request && !cross_ack;
    wire write = serve && held_write;

    // ------------------------------------------------------------------------
    // Live registers
    // ------------------------------------------------------------------------
    reg  [31:0] residual_limit;
    reg  [7:0]  edge_tolerance;
    reg  [31:0] edge_min;
    reg  [15:0] area_min;
    reg  [15:0] hyp_limit;
    reg  [15:0] triple_limit;
    reg  [9:0]  min_inliers;
    reg  [23:0] confidence;
    reg  [15:0] sprt_delta;
    reg  [15:0] sprt_epsilon;
    reg  [15:0] sprt_limit;
    reg  [31:0] seed;
    reg         flag_overflow;
    reg         flag_saturated;

    // The live registers change only on a register write, and the served
    // data only when a request is served, so both are clocked only then.
    wire write_clk;
    wire serve_clk;

    pcr_clock_gate u_write_gate (
        .clk       (clk),
        .enable    (write),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    pcr_clock_gate u_serve_gate (
        .clk       (clk),
        .enable    (serve),
        .scan_en   (scan_en),
        .gated_clk (serve_clk)
    );

    always @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            control_enable <= 1'b1;
            residual_limit <= 32'h00000400;
            edge_tolerance <= 8'h10;
            edge_min       <= 32'h00010000;
            area_min       <= 16'h0800;
            hyp_limit      <= 16'h07d0;
            triple_limit   <= 16'h4e20;
            min_inliers    <= 10'h008;
            confidence     <= 24'h028f5c;
            sprt_delta     <= 16'h0ccd;
            sprt_epsilon   <= 16'h3333;
            sprt_limit     <= 16'h0400;
            seed           <= 32'h1f2e3d4c;
        end else begin
            case (held_addr)
                ADDR_CONTROL:        control_enable <= held_wdata[0];
                ADDR_RESIDUAL_LIMIT: residual_limit <= held_wdata;
                ADDR_EDGE_TOLERANCE: edge_tolerance <= held_wdata[7:0];
                ADDR_EDGE_MIN:       edge_min       <= held_wdata;
                ADDR_AREA_MIN:       area_min       <= held_wdata[15:0];
                ADDR_HYP_LIMIT:      hyp_limit      <= held_wdata[15:0];
                ADDR_TRIPLE_LIMIT:   triple_limit   <= held_wdata[15:0];
                ADDR_MIN_INLIERS:    min_inliers    <= held_wdata[9:0];
                ADDR_CONFIDENCE:     confidence     <= held_wdata[23:0];
                ADDR_SPRT_DELTA:     sprt_delta     <= held_wdata[15:0];
                ADDR_SPRT_EPSILON:   sprt_epsilon   <= held_wdata[15:0];
                ADDR_SPRT_LIMIT:     sprt_limit     <= held_wdata[15:0];
                ADDR_SEED:           seed           <= held_wdata;
                default: begin
                end
            endcase
        end
    end

    // Sticky flags, a set wins over a clear in the same cycle
    wire clear_flags = write && (held_addr == ADDR_FLAGS);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flag_overflow  <= 1'b0;
            flag_saturated <= 1'b0;
        end else begin
            if (overflow_set) begin
                flag_overflow <= 1'b1;
            end else if (clear_flags && held_wdata[0]) begin
                flag_overflow <= 1'b0;
            end
            if (saturated_set) begin
                flag_saturated <= 1'b1;
            end else if (clear_flags && held_wdata[1]) begin
                flag_saturated <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Copies for the run, loaded through a clock gate
    // ------------------------------------------------------------------------
    wire copy_clk;

    pcr_clock_gate u_copy_gate (
        .clk       (clk),
        .enable    (cfg_copy),
        .scan_en   (scan_en),
        .gated_clk (copy_clk)
    );

    always @(posedge copy_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_residual_limit <= 32'h00000400;
            cfg_edge_tolerance <= 8'h10;
            cfg_edge_min       <= 32'h00010000;
            cfg_area_min       <= 16'h0800;
            cfg_hyp_limit      <= 16'h07d0;
            cfg_triple_limit   <= 16'h4e20;
            cfg_min_inliers    <= 10'h008;
            cfg_confidence     <= 24'h028f5c;
            cfg_sprt_delta     <= 16'h0ccd;
            cfg_sprt_epsilon   <= 16'h3333;
            cfg_sprt_limit     <= 16'h0400;
            cfg_seed           <= 32'h1f2e3d4c;
        end else begin
            cfg_residual_limit <= residual_limit;
            cfg_edge_tolerance <= edge_tolerance;
            cfg_edge_min       <= edge_min;
            cfg_area_min       <= area_min;
            cfg_hyp_limit      <= hyp_limit;
            cfg_triple_limit   <= triple_limit;
            cfg_min_inliers    <= min_inliers;
            cfg_confidence     <= confidence;
            cfg_sprt_delta     <= sprt_delta;
            cfg_sprt_epsilon   <= sprt_epsilon;
            cfg_sprt_limit     <= sprt_limit;
            cfg_seed           <= (seed == 32'd0) ? 32'd1 : seed;
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------
    wire [7:0] revision;

    pcr_revision #(
        .REVISION (8'h03)
    ) u_revision (
        .revision (revision)
    );

    reg [31:0] read_value;

    always @(*) begin
        case (held_addr)
            ADDR_ID:             read_value = {24'h504352, revision};
            ADDR_CONTROL:        read_value = {31'd0, control_enable};
            ADDR_STATUS:         read_value = {26'd0, best_valid, stop_code, phase};
            ADDR_FLAGS:          read_value = {30'd0, flag_saturated, flag_overflow};
            ADDR_RESIDUAL_LIMIT: read_value = residual_limit;
            ADDR_EDGE_TOLERANCE: read_value = {24'd0, edge_tolerance};
            ADDR_EDGE_MIN:       read_value = edge_min;
            ADDR_AREA_MIN:       read_value = {16'd0, area_min};
            ADDR_HYP_LIMIT:      read_value = {16'd0, hyp_limit};
            ADDR_TRIPLE_LIMIT:   read_value = {16'd0, triple_limit};
            ADDR_MIN_INLIERS:    read_value = {22'd0, min_inliers};
            ADDR_CONFIDENCE:     read_value = {8'd0, confidence};
            ADDR_SPRT_DELTA:     read_value = {16'd0, sprt_delta};
            ADDR_SPRT_EPSILON:   read_value = {16'd0, sprt_epsilon};
            ADDR_SPRT_LIMIT:     read_value = {16'd0, sprt_limit};
            ADDR_SEED:           read_value = seed;
            ADDR_BEST_HYP0:      read_value = best_word[31:0];
            ADDR_BEST_HYP1:      read_value = best_word[63:32];
            ADDR_BEST_HYP2:      read_value = best_word[95:64];
            ADDR_BEST_HYP3:      read_value = best_word[127:96];
            ADDR_BEST_HYP4:      read_value = {4'd0, best_word[155:128]};
            ADDR_BEST_INLIERS:   read_value = {22'd0, best_count};
            ADDR_MATCH_COUNT:    read_value = {22'd0, match_count};
            ADDR_HYP_COUNT:      read_value = {16'd0, hyp_count};
            ADDR_TRIPLE_COUNT:   read_value = {16'd0, triple_count};
            ADDR_EDGE_FAILS:     read_value = {12'd0, edge_fails};
            ADDR_SOLVED_COUNT:   read_value = {16'd0, solved_count};
            ADDR_RUN_CYCLES:     read_value = run_cycles;
            ADDR_FRAME_COUNT:    read_value = frame_count;
            default:             read_value = 32'd0;
        endcase
    end

    // Served data and tag have no reset, so that a core reset cannot change
    // them while the control side samples them.
    always @(posedge serve_clk) begin
        served_rdata <= read_value;
        served_tag   <= held_tag;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cross_ack <= 1'b0;
        end else if (serve) begin
            cross_ack <= 1'b1;
        end else if (!request) begin
            cross_ack <= 1'b0;
        end
    end

endmodule
