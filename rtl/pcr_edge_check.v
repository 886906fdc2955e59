// ----------------------------------------------------------------------------
// pcr_edge_check.v   edge length and area tests of sampled triples
// ----------------------------------------------------------------------------
module pcr_edge_check (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         run_start,
    input  wire [7:0]   edge_tolerance,
    input  wire [31:0]  edge_min,
    input  wire [15:0]  area_min,
    input  wire         rd_enable,
    input  wire [2:0]   rd_kind,
    input  wire         rd_context,
    input  wire [1:0]   kill,
    input  wire [95:0]  rd_data,
    output wire         result_valid,
    output wire         result_pass,
    output wire         result_context,
    output wire         triple_free,
    output wire         check_idle,
    output reg          tri_valid,
    input  wire         tri_ready,
    output wire [287:0] tri_data
);

    localparam [2:0] KIND_FIRST      = 3'd0;
    localparam [2:0] KIND_SECOND     = 3'd1;
    localparam [2:0] KIND_TRIPLE     = 3'd2;
    localparam [2:0] KIND_CANDIDATE2 = 3'd3;
    localparam [2:0] KIND_CANDIDATE3 = 3'd4;

    localparam [4:0] AREA_IDLE = 5'd31;
    localparam [4:0] AREA_LAST = 5'd22;

    // Pipeline tags
    reg       read_valid;
    reg [2:0] read_kind;
    reg       read_context;
    reg       capture_valid;
    reg [2:0] capture_kind;
    reg       capture_context;
    reg       second_pending;
    reg       second_context;
    reg       vector_valid;
    reg       vector_last;
    reg       vector_second;
    reg       vector_context;
    reg       square_valid;
    reg       square_last;
    reg       square_second;
    reg       square_context;
    reg       length_valid;
    reg       length_last;
    reg       length_second;
    reg       length_context;
    reg       check_valid;
    reg       check_last;
    reg       check_pass;
    reg       check_context;

    // Area test and output
    reg         area_busy;
    reg [4:0]   area_step;
    reg [287:0] triple;

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    wire pipe_busy = read_valid | capture_valid | second_pending | vector_valid
                   | square_valid | length_valid | check_valid;
    wire gated_clk;

    pcr_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (run_start | rd_enable | pipe_busy | area_busy | tri_valid),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    assign check_idle  = ~(pipe_busy | area_busy | tri_valid);
    assign triple_free = ~(read_valid & (read_kind == KIND_TRIPLE))
                       & ~(capture_valid & (capture_kind == KIND_TRIPLE))
                       & ~area_busy & ~tri_valid;

    // ------------------------------------------------------------------------
    // Read and capture
    // ------------------------------------------------------------------------

    // Only candidates are dropped. A point load in flight still lands, and a
    // triple load has already been counted as an attempt.
    wire read_drop    = kill[rd_context] & ((rd_kind == KIND_CANDIDATE2) | (rd_kind == KIND_CANDIDATE3));
    wire held_drop    = kill[read_context] & ((read_kind == KIND_CANDIDATE2) | (read_kind == KIND_CANDIDATE3));
    wire capture_edge = (capture_kind == KIND_CANDIDATE2) | (capture_kind == KIND_CANDIDATE3);

    reg [95:0]  capture_data;
    reg [95:0]  second_data;
    reg [191:0] point1;
    reg [191:0] point2;

    // Context halves are selected by multiplexers rather than variable part
    // selects, which some simulators read with the wrong width.
    wire [95:0] capture_point1 = capture_context ? point1[191:96] : point1[95:0];
    wire [95:0] capture_point2 = capture_context ? point2[191:96] : point2[95:0];
    wire [95:0] second_point2  = second_context ? point2[191:96] : point2[95:0];

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid      <= 1'b0;
            read_kind       <= KIND_FIRST;
            read_context    <= 1'b0;
            capture_valid   <= 1'b0;
            capture_kind    <= KIND_FIRST;
            capture_context <= 1'b0;
        end else begin
            read_valid      <= rd_enable & ~run_start & ~read_drop;
            read_kind       <= rd_kind;
            read_context    <= rd_context;
            capture_valid   <= read_valid & ~run_start & ~held_drop;
            capture_kind    <= read_kind;
            capture_context <= read_context;
        end
    end

    // Read data settles about 4 ns before this edge, so the capture register
    // has no enable and no logic in front of it.
    always @(posedge gated_clk) begin
        capture_data <= rd_data;
    end

    always @(posedge gated_clk) begin
        if (capture_valid && capture_kind == KIND_FIRST && !capture_context) begin
            point1[95:0] <= capture_data;
        end
        if (capture_valid && capture_kind == KIND_FIRST && capture_context) begin
            point1[191:96] <= capture_data;
        end
        if (capture_valid && capture_kind == KIND_SECOND && !capture_context) begin
            point2[95:0] <= capture_data;
        end
        if (capture_valid && capture_kind == KIND_SECOND && capture_context) begin
            point2[191:96] <= capture_data;
        end
        if (capture_valid && capture_kind == KIND_TRIPLE) begin
            triple <= {capture_data, capture_point2, capture_point1};
        end
        if (capture_valid && capture_kind == KIND_CANDIDATE3) begin
            second_data <= capture_data;
        end
    end

    // ------------------------------------------------------------------------
    // Edge vectors
    // ------------------------------------------------------------------------

    // A third-point candidate takes two cycles: the edge to point 1, then the
    // edge to point 2 from its copy in second_data. Coordinates 0 to 2 are the
    // model point, 3 to 5 the scene point.
    wire        start_edge   = capture_valid & capture_edge & ~kill[capture_context];
    wire        later_edge   = second_pending & ~kill[second_context];
    wire        next_edge    = start_edge | later_edge;
    wire        edge_context = second_pending ? second_context : capture_context;
    wire [95:0] end_point    = second_pending ? second_data : capture_data;
    wire [95:0] base_point   = second_pending ? second_point2 : capture_point1;

    reg  [95:0] vector;
    wire [95:0] vector_next;

    genvar axis;
    generate
        for (axis = 0; axis < 6; axis = axis + 1) begin : g_vector
            wire [16:0] difference = {end_point[16 * axis + 15], end_point[16 * axis +: 16]}
                                   - {base_point[16 * axis + 15], base_point[16 * axis +: 16]};
            wire [16:0] magnitude  = difference[16] ? -difference : difference;
            assign vector_next[16 * axis +: 16] = magnitude[15:0];
        end
    endgenerate

    always @(posedge gated_clk) begin
        if (next_edge) begin
            vector <= vector_next;
        end
    end

    // ------------------------------------------------------------------------
    // Squares and lengths
    // ------------------------------------------------------------------------

    reg  [191:0] squares;
    wire [191:0] squares_next;
    reg  [33:0]  length_long;
    reg  [33:0]  length_short;

    generate
        for (axis = 0; axis < 6; axis = axis + 1) begin : g_square
            wire [15:0] component = vector[16 * axis +: 16];
            assign squares_next[32 * axis +: 32] = component * component;
        end
    endgenerate

    wire [33:0] length_p = {2'b00, squares[31:0]} + {2'b00, squares[63:32]} + {2'b00, squares[95:64]};
    wire [33:0] length_q = {2'b00, squares[127:96]} + {2'b00, squares[159:128]} + {2'b00, squares[191:160]};
    wire        p_longer = length_p >= length_q;

    always @(posedge gated_clk) begin
        if (vector_valid) begin
            squares <= squares_next;
        end
        if (square_valid) begin
            length_long  <= p_longer ? length_p : length_q;
            length_short <= p_longer ? length_q : length_p;
        end
    end

    // ------------------------------------------------------------------------
    // Length test
    // ------------------------------------------------------------------------

    // 256 * (long - short) <= t * long is the same test as both
    // (256 - t) * L_p <= 256 * L_q and (256 - t) * L_q <= 256 * L_p.
    wire [41:0] allowed   = edge_tolerance * length_long;
    wire [33:0] excess    = length_long - length_short;
    wire        agree     = {excess, 8'd0} <= allowed;
    wire        long_both = length_short >= {2'b00, edge_min};
    wire        edge_pass = agree & long_both;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            second_pending <= 1'b0;
            second_context <= 1'b0;
            vector_valid   <= 1'b0;
            vector_last    <= 1'b0;
            vector_second  <= 1'b0;
            vector_context <= 1'b0;
            square_valid   <= 1'b0;
            square_last    <= 1'b0;
            square_second  <= 1'b0;
            square_context <= 1'b0;
            length_valid   <= 1'b0;
            length_last    <= 1'b0;
            length_second  <= 1'b0;
            length_context <= 1'b0;
            check_valid    <= 1'b0;
            check_last     <= 1'b0;
            check_pass     <= 1'b0;
            check_context  <= 1'b0;
        end else begin
            second_pending <= start_edge & ~run_start & (capture_kind == KIND_CANDIDATE3);
            second_context <= capture_context;
            vector_valid   <= next_edge & ~run_start;
            vector_last    <= second_pending | (capture_kind == KIND_CANDIDATE2);
            vector_second  <= second_pending;
            vector_context <= edge_context;
            square_valid   <= vector_valid & ~kill[vector_context] & ~run_start;
            square_last    <= vector_last;
            square_second  <= vector_second;
            square_context <= vector_context;
            length_valid   <= square_valid & ~kill[square_context] & ~run_start;
            length_last    <= square_last;
            length_second  <= square_second;
            length_context <= square_context;
            check_valid    <= length_valid & ~kill[length_context] & ~run_start;
            check_last     <= length_last;
            check_pass     <= edge_pass & (~length_second | check_pass);
            check_context  <= length_context;
        end
    end

    assign result_valid   = check_valid & check_last;
    assign result_pass    = check_pass;
    assign result_context = check_context;

    // ------------------------------------------------------------------------
    // Area test, one multiply-accumulate unit per cloud
    // ------------------------------------------------------------------------

    wire [16:0] area_factor = 17'd65536 - {1'b0, area_min};
    wire        area_pass_p;
    wire        area_pass_q;

    pcr_edge_check_area u_area_p (
        .clk         (gated_clk),
        .step        (area_step),
        .point1      (triple[47:0]),
        .point2      (triple[143:96]),
        .point3      (triple[239:192]),
        .area_factor (area_factor),
        .pass        (area_pass_p)
    );

    pcr_edge_check_area u_area_q (
        .clk         (gated_clk),
        .step        (area_step),
        .point1      (triple[95:48]),
        .point2      (triple[191:144]),
        .point3      (triple[287:240]),
        .area_factor (area_factor),
        .pass        (area_pass_q)
    );

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            area_busy <= 1'b0;
            area_step <= AREA_IDLE;
            tri_valid <= 1'b0;
        end else if (run_start) begin
            area_busy <= 1'b0;
            area_step <= AREA_IDLE;
            tri_valid <= 1'b0;
        end else if (capture_valid && capture_kind == KIND_TRIPLE) begin
            area_busy <= 1'b1;
            area_step <= 5'd0;
        end else if (area_step == AREA_LAST) begin
            area_busy <= 1'b0;
            area_step <= AREA_IDLE;
            tri_valid <= area_pass_p & area_pass_q;
        end else if (area_busy) begin
            area_step <= area_step + 5'd1;
        end else if (tri_ready) begin
            tri_valid <= 1'b0;
        end
    end

    assign tri_data = triple;

endmodule
