// ----------------------------------------------------------------------------
// pcr_solver_datapath.v   solver schedule, multipliers and registers
// ----------------------------------------------------------------------------
module pcr_solver_datapath (
    input  wire         clk,
    input  wire         scan_en,
    input  wire [5:0]   step,
    input  wire         accept,
    input  wire [287:0] tri_data,
    input  wire         result_enable,
    output wire [155:0] hypothesis,
    output reg          saturated
);

    // ------------------------------------------------------------------------
    // Schedule
    // ------------------------------------------------------------------------
    // Each triple spends four frames of 40 steps in the datapath, and every
    // step serves the four triples in flight. An operation named STEP_X puts
    // its first operands into the multipliers at step STEP_X; its sum is
    // complete two steps after its last operands. A value lives in one
    // register from the step that writes it to the last step that reads it,
    // at most 40 steps; the scene normal, the normal step and the centroids
    // live longer and have late copies.
    localparam [5:0] STEP_U      = 6'd0;    // model normal, vector lanes
    localparam [5:0] STEP_V      = 6'd2;    // scene normal, vector lanes
    localparam [5:0] STEP_CX     = 6'd3;    // turned edge against scene edge
    localparam [5:0] STEP_CK     = 6'd6;    // normals, dot and cross
    localparam [5:0] STEP_QS     = 6'd9;    // quaternion times reciprocal
    localparam [5:0] STEP_NN     = 6'd11;   // C^2 + |K|^2
    localparam [5:0] STEP_RC     = 6'd12;   // R below the diagonal
    localparam [5:0] STEP_RB     = 6'd14;   // R above the diagonal
    localparam [5:0] STEP_T      = 6'd15;   // sine X . V
    localparam [5:0] STEP_RA     = 6'd16;   // R diagonal
    localparam [5:0] STEP_QP     = 6'd18;   // composed quaternion
    localparam [5:0] STEP_RR     = 6'd22;   // C^2 + |X|^2
    localparam [5:0] STEP_TT     = 6'd22;   // translation
    localparam [5:0] STEP_LOAD_A = 6'd22;   // first model edge, normalised
    localparam [5:0] STEP_CQ     = 6'd26;   // scene centroid
    localparam [5:0] STEP_SS     = 6'd26;   // |q|^2
    localparam [5:0] STEP_CP     = 6'd27;   // model centroid
    localparam [5:0] STEP_W      = 6'd27;   // weight of the normal step
    localparam [5:0] STEP_D      = 6'd28;   // D = K . A, lane 1
    localparam [5:0] STEP_P      = 6'd29;   // P = |C| W, lane 2
    localparam [5:0] STEP_E      = 6'd31;   // E = K x A
    localparam [5:0] STEP_QA     = 6'd33;   // half turn about the scene edge
    localparam [5:0] STEP_AR     = 6'd36;   // turned model edge
    localparam [5:0] STEP_RHO    = 6'd38;   // weight of the in-plane step
    localparam [5:0] STEP_QBV    = 6'd39;   // weight times scene normal
    localparam [5:0] STEP_LOAD_B = 6'd39;   // first scene edge, normalised
    localparam [5:0] STEP_LAST   = 6'd39;

    // Steps at which results are written
    localparam [5:0] WRITE_AR    = 6'd0;
    localparam [5:0] WRITE_QB    = 6'd1;
    localparam [5:0] WRITE_U     = 6'd3;
    localparam [5:0] WRITE_V     = 6'd5;
    localparam [5:0] WRITE_CX    = 6'd7;
    localparam [5:0] WRITE_CK    = 6'd10;
    localparam [5:0] WRITE_QS    = 6'd11;
    localparam [5:0] WRITE_RC    = 6'd15;
    localparam [5:0] WRITE_NN    = 6'd16;
    localparam [5:0] WRITE_RB    = 6'd17;
    localparam [5:0] WRITE_RA    = 6'd19;
    localparam [5:0] WRITE_T     = 6'd19;
    localparam [5:0] WRITE_QP    = 6'd23;
    localparam [5:0] WRITE_TT    = 6'd26;
    localparam [5:0] WRITE_RR    = 6'd27;
    localparam [5:0] WRITE_CQ    = 6'd28;
    localparam [5:0] WRITE_CP    = 6'd29;
    localparam [5:0] WRITE_P     = 6'd31;
    localparam [5:0] WRITE_SS    = 6'd31;
    localparam [5:0] WRITE_D     = 6'd32;
    localparam [5:0] WRITE_E     = 6'd34;
    localparam [5:0] WRITE_QA    = 6'd37;

    localparam [17:0] THIRD = 18'd87381;

    localparam [37:0] HALF_18          = 38'd131072;
    localparam [37:0] HALF_21          = 38'd1048576;
    localparam [37:0] HALF_21_DIAGONAL = 38'h3f80100000;

    // ------------------------------------------------------------------------
    // Input triple and its edges
    // ------------------------------------------------------------------------
    reg [287:0] triple;
    wire        triple_clk;

    pcr_clock_gate u_triple_gate (
        .clk       (clk),
        .enable    (accept),
        .scan_en   (scan_en),
        .gated_clk (triple_clk)
    );

    always @(posedge triple_clk) begin
        triple <= tri_data;
    end

    wire [39:0] at = 40'd1 << step;

    wire scene_side = at[STEP_V] | at[STEP_V + 6'd1] | at[STEP_LOAD_B] | at[STEP_CQ];

    wire [47:0] point1 = scene_side ? triple[95:48]   : triple[47:0];
    wire [47:0] point2 = scene_side ? triple[191:144] : triple[143:96];
    wire [47:0] point3 = scene_side ? triple[287:240] : triple[239:192];

    wire [53:0] edge_first;
    wire [53:0] edge_second;
    wire [53:0] point_sum;

    genvar axis;
    generate
        for (axis = 0; axis < 3; axis = axis + 1) begin : gen_edges
            wire signed [17:0] x1 = {{2{point1[16*axis+15]}}, point1[16*axis +: 16]};
            wire signed [17:0] x2 = {{2{point2[16*axis+15]}}, point2[16*axis +: 16]};
            wire signed [17:0] x3 = {{2{point3[16*axis+15]}}, point3[16*axis +: 16]};
            assign edge_first[18*axis +: 18]  = x2 - x1;
            assign edge_second[18*axis +: 18] = x3 - x1;
            assign point_sum[18*axis +: 18]   = x1 + x2 + x3;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------
    // Vectors hold x, y, z from the low bits, quaternions w, x, y, z.
    reg [53:0]  model_normal;
    reg [53:0]  scene_normal;
    reg [53:0]  scene_normal_late;
    reg [53:0]  model_edge;
    reg [53:0]  scene_edge;

    reg [17:0]  normal_cos;
    reg [53:0]  normal_axis;
    reg [17:0]  normal_weight;
    reg         normal_flip;
    reg [53:0]  normal_axis_late;
    reg [17:0]  normal_weight_late;
    reg         normal_flip_late;

    reg [17:0]  turn_diagonal;
    reg [17:0]  turn_along;
    reg [53:0]  turn_across;

    reg [17:0]  edge_cos;
    reg [53:0]  edge_axis;
    reg [18:0]  edge_sine;
    reg [17:0]  edge_weight;
    reg [1:0]   edge_shift;
    reg         edge_flip;

    reg [71:0]  edge_quaternion;
    reg [71:0]  normal_quaternion;
    reg [71:0]  quaternion;
    reg [71:0]  scaled;
    reg         norm_wide;

    reg [47:0]  model_centroid;
    reg [47:0]  model_centroid_late;
    reg [47:0]  model_centroid_last;
    reg [47:0]  scene_centroid;
    reg [47:0]  scene_centroid_late;
    reg [47:0]  scene_centroid_last;

    reg [3:0]   degenerate;

    reg [35:0]  rotation_below;
    reg [35:0]  rotation_above;
    reg [35:0]  rotation_diagonal;
    wire [107:0] rotation;
    reg [47:0]  translation;

    wire [19:0] root;
    wire [16:0] reciprocal;

    // ------------------------------------------------------------------------
    // Multipliers
    // ------------------------------------------------------------------------
    // Lanes 0 to 2 take the x, y and z components of vector operations,
    // lane 3 the dot products, sums of squares and quaternion w. Operands are
    // picked by the step, one source at a time.
    function [17:0] pick;
        input        select;
        input [17:0] value;
        begin
            pick = {18{select}} & value;
        end
    endfunction

    function [37:0] pick_wide;
        input        select;
        input [37:0] value;
        begin
            pick_wide = {38{select}} & value;
        end
    endfunction

    wire [151:0] lane_sum;
    wire [17:0]  reciprocal_operand = {1'b0, reciprocal};

    // Accumulator start values: rounding constants of the shifts that
    // follow, the diagonal offset of R and the scene centroid of t
    wire [37:0] half_scaled = norm_wide ? 38'd262144 : 38'd65536;

    // Vector lanes
    genvar lane;

    generate
        for (lane = 0; lane < 3; lane = lane + 1) begin : gen_vector_lane
            localparam NEXT = (lane + 1) % 3;
            localparam LAST = (lane + 2) % 3;

            wire [17:0] edge_first_next        = edge_first[18*NEXT +: 18];
            wire [17:0] edge_first_last        = edge_first[18*LAST +: 18];
            wire [17:0] edge_second_next       = edge_second[18*NEXT +: 18];
            wire [17:0] edge_second_last       = edge_second[18*LAST +: 18];
            wire [17:0] point_sum_own          = point_sum[18*lane +: 18];
            wire [17:0] model_edge_own         = model_edge[18*lane +: 18];
            wire [17:0] model_edge_next        = model_edge[18*NEXT +: 18];
            wire [17:0] model_edge_last        = model_edge[18*LAST +: 18];
            wire [17:0] scene_edge_own         = scene_edge[18*lane +: 18];
            wire [17:0] scene_edge_next        = scene_edge[18*NEXT +: 18];
            wire [17:0] scene_edge_last        = scene_edge[18*LAST +: 18];
            wire [17:0] model_normal_next      = model_normal[18*NEXT +: 18];
            wire [17:0] model_normal_last      = model_normal[18*LAST +: 18];
            wire [17:0] scene_normal_next      = scene_normal[18*NEXT +: 18];
            wire [17:0] scene_normal_last      = scene_normal[18*LAST +: 18];
            wire [17:0] scene_normal_late_own  = scene_normal_late[18*lane +: 18];
            wire [17:0] axis_own               = normal_axis[18*lane +: 18];
            wire [17:0] axis_next              = normal_axis[18*NEXT +: 18];
            wire [17:0] axis_last              = normal_axis[18*LAST +: 18];
            wire [17:0] axis_late_next         = normal_axis_late[18*NEXT +: 18];
            wire [17:0] axis_late_last         = normal_axis_late[18*LAST +: 18];
            wire [17:0] turn_across_own        = turn_across[18*lane +: 18];
            wire [17:0] edge_quaternion_own    = edge_quaternion[18*(lane+1) +: 18];
            wire [17:0] edge_quaternion_next   = edge_quaternion[18*(NEXT+1) +: 18];
            wire [17:0] edge_quaternion_last   = edge_quaternion[18*(LAST+1) +: 18];
            wire [17:0] normal_quaternion_own  = normal_quaternion[18*(lane+1) +: 18];
            wire [17:0] normal_quaternion_next = normal_quaternion[18*(NEXT+1) +: 18];
            wire [17:0] normal_quaternion_last = normal_quaternion[18*(LAST+1) +: 18];
            wire [17:0] vector_own             = quaternion[18*(lane+1) +: 18];
            wire [17:0] vector_next            = quaternion[18*(NEXT+1) +: 18];
            wire [17:0] scaled_own             = scaled[18*(lane+1) +: 18];
            wire [17:0] scaled_next            = scaled[18*(NEXT+1) +: 18];
            wire [17:0] scaled_last            = scaled[18*(LAST+1) +: 18];
            wire [17:0] row_first              = {{6{rotation[36*lane+11]}}, rotation[36*lane +: 12]};
            wire [17:0] row_second             = {{6{rotation[36*lane+23]}}, rotation[36*lane+12 +: 12]};
            wire [17:0] row_third              = {{6{rotation[36*lane+35]}}, rotation[36*lane+24 +: 12]};
            wire [17:0] centroid_x             = {{2{model_centroid_last[15]}}, model_centroid_last[15:0]};
            wire [17:0] centroid_y             = {{2{model_centroid_last[31]}}, model_centroid_last[31:16]};
            wire [17:0] centroid_z             = {{2{model_centroid_last[47]}}, model_centroid_last[47:32]};

            // Lane 1 also forms D = K . A, lane 2 P = |C| W
            wire own_d0 = (lane == 1) && at[STEP_D];
            wire own_d1 = (lane == 1) && at[STEP_D + 6'd1];
            wire own_d2 = (lane == 1) && at[STEP_D + 6'd2];
            wire own_p  = (lane == 2) && at[STEP_P];

            wire [17:0] extra_a = pick(own_d0, normal_axis[17:0])
                                | pick(own_d1, normal_axis[35:18])
                                | pick(own_d2, normal_axis[53:36])
                                | pick(own_p, normal_cos);
            wire [17:0] extra_b = pick(own_d0, model_edge[17:0])
                                | pick(own_d1, model_edge[35:18])
                                | pick(own_d2, model_edge[53:36])
                                | pick(own_p, normal_weight);

            wire [17:0] choice_a = pick(at[STEP_AR]                                           , turn_diagonal)
                                 | pick(at[STEP_AR + 6'd1]                                    , turn_along)
                                 | pick(at[STEP_AR + 6'd2]                                    , normal_weight)
                                 | pick(at[STEP_QA]                                           , normal_weight_late)
                                 | pick(at[STEP_U] | at[STEP_V]                               , edge_first_next)
                                 | pick(at[STEP_U + 6'd1] | at[STEP_V + 6'd1]                 , edge_first_last)
                                 | pick(at[STEP_CX + 6'd1]                                    , model_edge_next)
                                 | pick(at[STEP_CX + 6'd2]                                    , model_edge_last)
                                 | pick(at[STEP_QA + 6'd1]                                    , axis_late_next)
                                 | pick(at[STEP_QA + 6'd2]                                    , axis_late_last)
                                 | pick(at[STEP_E]                                            , axis_next)
                                 | pick(at[STEP_E + 6'd1]                                     , axis_last)
                                 | pick(at[STEP_CK + 6'd1]                                    , model_normal_next)
                                 | pick(at[STEP_CK + 6'd2]                                    , model_normal_last)
                                 | pick(at[STEP_QS] | at[STEP_RA + 6'd1] | at[STEP_RB]        , vector_own)
                                 | pick(at[STEP_RC]                                           , vector_next)
                                 | pick(at[STEP_RC + 6'd1] | at[STEP_RA] | at[STEP_RB + 6'd1] , quaternion[17:0])
                                 | pick(at[STEP_QBV]                                          , edge_weight)
                                 | pick(at[STEP_QP]                                           , edge_quaternion[17:0])
                                 | pick(at[STEP_QP + 6'd1]                                    , normal_quaternion[17:0])
                                 | pick(at[STEP_QP + 6'd2]                                    , edge_quaternion_next)
                                 | pick(at[STEP_QP + 6'd3]                                    , edge_quaternion_last)
                                 | pick(at[STEP_TT]                                           , row_first)
                                 | pick(at[STEP_TT + 6'd1]                                    , row_second)
                                 | pick(at[STEP_TT + 6'd2]                                    , row_third)
                                 | pick(at[STEP_CQ] | at[STEP_CP]                             , point_sum_own);

            wire [17:0] choice_b = pick(at[STEP_AR]                            , model_edge_own)
                                 | pick(at[STEP_AR + 6'd1]                     , axis_own)
                                 | pick(at[STEP_AR + 6'd2]                     , turn_across_own)
                                 | pick(at[STEP_U] | at[STEP_V]                , edge_second_last)
                                 | pick(at[STEP_U + 6'd1] | at[STEP_V + 6'd1]  , edge_second_next)
                                 | pick(at[STEP_CX + 6'd1] | at[STEP_QA + 6'd1], scene_edge_last)
                                 | pick(at[STEP_CX + 6'd2] | at[STEP_QA + 6'd2], scene_edge_next)
                                 | pick(at[STEP_QA]                            , scene_edge_own)
                                 | pick(at[STEP_CK + 6'd1]                     , scene_normal_last)
                                 | pick(at[STEP_CK + 6'd2]                     , scene_normal_next)
                                 | pick(at[STEP_QS]                            , reciprocal_operand)
                                 | pick(at[STEP_RC] | at[STEP_RA + 6'd1]       , scaled_own)
                                 | pick(at[STEP_RC + 6'd1] | at[STEP_RB + 6'd1], scaled_last)
                                 | pick(at[STEP_RA]                            , scaled[17:0])
                                 | pick(at[STEP_RB]                            , scaled_next)
                                 | pick(at[STEP_QBV]                           , scene_normal_late_own)
                                 | pick(at[STEP_QP]                            , normal_quaternion_own)
                                 | pick(at[STEP_QP + 6'd1]                     , edge_quaternion_own)
                                 | pick(at[STEP_QP + 6'd2]                     , normal_quaternion_last)
                                 | pick(at[STEP_QP + 6'd3]                     , normal_quaternion_next)
                                 | pick(at[STEP_TT]                            , centroid_x)
                                 | pick(at[STEP_TT + 6'd1]                     , centroid_y)
                                 | pick(at[STEP_TT + 6'd2]                     , centroid_z)
                                 | pick(at[STEP_CQ] | at[STEP_CP]              , THIRD)
                                 | pick(at[STEP_E]                             , model_edge_last)
                                 | pick(at[STEP_E + 6'd1]                      , model_edge_next);

            wire issue_first = at[STEP_U] | at[STEP_V] | at[STEP_CX + 6'd1] | at[STEP_CK + 6'd1] | at[STEP_QS] |
                               at[STEP_RC] | at[STEP_RB] | at[STEP_RA] | at[STEP_QP] | at[STEP_TT] | at[STEP_CQ] |
                               at[STEP_CP] | at[STEP_E] | at[STEP_QA] | at[STEP_AR] | at[STEP_QBV] | own_d0 | own_p;

            // The turned edge uses the sign of the normal step twice
            wire issue_negate = at[STEP_U + 6'd1] | at[STEP_V + 6'd1] | at[STEP_CK + 6'd2] | at[STEP_RB + 6'd1] |
                                at[STEP_QP + 6'd3] | at[STEP_TT] | at[STEP_TT + 6'd1] | at[STEP_TT + 6'd2] |
                                at[STEP_E + 6'd1] | at[STEP_QA + 6'd2] |
                                (at[STEP_CX + 6'd1] & normal_flip) | (at[STEP_CX + 6'd2] & !normal_flip) |
                                (at[STEP_AR + 6'd2] & normal_flip);

            wire [15:0] centroid = scene_centroid_last[16*lane +: 16];
            wire        half_18 = at[WRITE_QB] | at[WRITE_CQ] | at[WRITE_CP] | at[STEP_D + 6'd2] | at[STEP_P + 6'd2] |
                                  at[STEP_E + 6'd2];
            wire [37:0] init = pick_wide(half_18, HALF_18)
                             | pick_wide(at[STEP_QS + 6'd2], half_scaled)
                             | pick_wide(at[STEP_RC + 6'd2] | at[STEP_RB + 6'd2], HALF_21)
                             | pick_wide(at[STEP_RA + 6'd2], HALF_21_DIAGONAL)
                             | pick_wide(at[STEP_TT + 6'd2], {{12{centroid[15]}}, centroid, 10'd511});

            wire signed [37:0] sum;

            pcr_solver_mac u_mac (
                .clk       (clk),
                .operand_a (choice_a | extra_a),
                .operand_b (choice_b | extra_b),
                .first     (issue_first),
                .negate    (issue_negate),
                .init      (init),
                .sum       (sum)
            );

            assign lane_sum[38*lane +: 38] = sum;
        end
    endgenerate

    // Lane 3
    wire [17:0] scalar_a = pick(at[STEP_CX]           , model_edge[17:0])
                         | pick(at[STEP_CX + 6'd1]    , model_edge[35:18])
                         | pick(at[STEP_CX + 6'd2]    , model_edge[53:36])
                         | pick(at[STEP_CK]           , model_normal[17:0])
                         | pick(at[STEP_CK + 6'd1]    , model_normal[35:18])
                         | pick(at[STEP_CK + 6'd2]    , model_normal[53:36])
                         | pick(at[STEP_QS] | at[STEP_SS], quaternion[17:0])
                         | pick(at[STEP_SS + 6'd1]    , quaternion[35:18])
                         | pick(at[STEP_SS + 6'd2]    , quaternion[53:36])
                         | pick(at[STEP_SS + 6'd3]    , quaternion[71:54])
                         | pick(at[STEP_NN]           , normal_cos)
                         | pick(at[STEP_NN + 6'd1]    , normal_axis[17:0])
                         | pick(at[STEP_NN + 6'd2]    , normal_axis[35:18])
                         | pick(at[STEP_NN + 6'd3]    , normal_axis[53:36])
                         | pick(at[STEP_T]            , edge_axis[17:0])
                         | pick(at[STEP_T + 6'd1]     , edge_axis[35:18])
                         | pick(at[STEP_T + 6'd2]     , edge_axis[53:36])
                         | pick(at[STEP_QP]           , edge_quaternion[17:0])
                         | pick(at[STEP_QP + 6'd1]    , edge_quaternion[35:18])
                         | pick(at[STEP_QP + 6'd2]    , edge_quaternion[53:36])
                         | pick(at[STEP_QP + 6'd3]    , edge_quaternion[71:54])
                         | pick(at[STEP_RR]           , edge_cos)
                         | pick(at[STEP_RR + 6'd1]    , edge_axis[17:0])
                         | pick(at[STEP_RR + 6'd2]    , edge_axis[35:18])
                         | pick(at[STEP_RR + 6'd3]    , edge_axis[53:36])
                         | pick(at[STEP_QA]           , scene_edge[17:0])
                         | pick(at[STEP_QA + 6'd1]    , scene_edge[35:18])
                         | pick(at[STEP_QA + 6'd2]    , scene_edge[53:36]);

    wire [17:0] scalar_b = pick(at[STEP_CX]           , scene_edge[17:0])
                         | pick(at[STEP_CX + 6'd1]    , scene_edge[35:18])
                         | pick(at[STEP_CX + 6'd2]    , scene_edge[53:36])
                         | pick(at[STEP_CK]           , scene_normal[17:0])
                         | pick(at[STEP_CK + 6'd1]    , scene_normal[35:18])
                         | pick(at[STEP_CK + 6'd2]    , scene_normal[53:36])
                         | pick(at[STEP_QS]           , reciprocal_operand)
                         | pick(at[STEP_T]            , scene_normal_late[17:0])
                         | pick(at[STEP_T + 6'd1]     , scene_normal_late[35:18])
                         | pick(at[STEP_T + 6'd2]     , scene_normal_late[53:36])
                         | pick(at[STEP_QP]           , normal_quaternion[17:0])
                         | pick(at[STEP_QP + 6'd1]    , normal_quaternion[35:18])
                         | pick(at[STEP_QP + 6'd2]    , normal_quaternion[53:36])
                         | pick(at[STEP_QP + 6'd3]    , normal_quaternion[71:54])
                         | pick(at[STEP_QA]           , normal_axis_late[17:0])
                         | pick(at[STEP_QA + 6'd1]    , normal_axis_late[35:18])
                         | pick(at[STEP_QA + 6'd2]    , normal_axis_late[53:36]);

    wire scalar_square = at[STEP_NN] | at[STEP_NN + 6'd1] | at[STEP_NN + 6'd2] | at[STEP_NN + 6'd3] |
                         at[STEP_RR] | at[STEP_RR + 6'd1] | at[STEP_RR + 6'd2] | at[STEP_RR + 6'd3] |
                         at[STEP_SS] | at[STEP_SS + 6'd1] | at[STEP_SS + 6'd2] | at[STEP_SS + 6'd3];
    wire scalar_first  = at[STEP_CX] | at[STEP_CK] | at[STEP_QS] | at[STEP_NN] | at[STEP_T] | at[STEP_QP] |
                         at[STEP_RR] | at[STEP_SS] | at[STEP_QA];
    wire scalar_negate = at[STEP_QP + 6'd1] | at[STEP_QP + 6'd2] | at[STEP_QP + 6'd3];
    wire [37:0] scalar_init = pick_wide(at[STEP_QS + 6'd2], half_scaled)
                            | pick_wide(at[STEP_T + 6'd2], HALF_18);
    wire signed [37:0] scalar_sum;

    pcr_solver_mac u_mac_scalar (
        .clk       (clk),
        .operand_a (scalar_a),
        .operand_b (scalar_square ? scalar_a : scalar_b),
        .first     (scalar_first),
        .negate    (scalar_negate),
        .init      (scalar_init),
        .sum       (scalar_sum)
    );

    assign lane_sum[151:114] = scalar_sum;

    wire signed [37:0] sum0 = lane_sum[37:0];
    wire signed [37:0] sum1 = lane_sum[75:38];
    wire signed [37:0] sum2 = lane_sum[113:76];
    wire signed [37:0] sum3 = lane_sum[151:114];

    // ------------------------------------------------------------------------
    // Block normalisation
    // ------------------------------------------------------------------------
    wire edge_load = at[STEP_LOAD_A] | at[STEP_LOAD_B];
    wire use3 = at[WRITE_CX] | at[WRITE_CK] | at[WRITE_QP] | at[WRITE_QA];

    wire [37:0] normalise_in0 = edge_load ? {{20{edge_first[17]}}, edge_first[17:0]}  : sum0;
    wire [37:0] normalise_in1 = edge_load ? {{20{edge_first[35]}}, edge_first[35:18]} : sum1;
    wire [37:0] normalise_in2 = edge_load ? {{20{edge_first[53]}}, edge_first[53:36]} : sum2;

    wire [17:0] mantissa0;
    wire [17:0] mantissa1;
    wire [17:0] mantissa2;
    wire [17:0] mantissa3;
    wire        group_zero;

    pcr_solver_normalise u_normalise (
        .value0    (normalise_in0),
        .value1    (normalise_in1),
        .value2    (normalise_in2),
        .value3    (sum3),
        .use3      (use3),
        .mantissa0 (mantissa0),
        .mantissa1 (mantissa1),
        .mantissa2 (mantissa2),
        .mantissa3 (mantissa3),
        .zero      (group_zero)
    );

    wire [53:0] mantissa_vector = {mantissa2, mantissa1, mantissa0};

    // ------------------------------------------------------------------------
    // Square root and reciprocal
    // ------------------------------------------------------------------------
    // The root serves both half-angle steps, ten steps each. The reciprocal
    // runs 17 steps and wraps past step 0.
    wire root_load = at[WRITE_NN] | at[WRITE_RR];
    wire root_run = (step > WRITE_NN && step < WRITE_RR) || (step > WRITE_RR && step < STEP_RHO);

    pcr_solver_root u_root (
        .clk      (clk),
        .load     (root_load),
        .run      (root_run),
        .radicand (sum3),
        .root     (root)
    );

    wire        divide_load = at[WRITE_SS];
    wire        divide_run = (step > WRITE_SS) || (step < STEP_QS);
    wire        sum_wide = sum3[37:34] != 4'd0;
    wire [33:0] divisor = sum_wide ? sum3[35:2] : sum3[33:0];

    pcr_solver_divide u_divide (
        .clk      (clk),
        .load     (divide_load),
        .run      (divide_run),
        .divisor  (divisor),
        .quotient (reciprocal)
    );

    // Half-angle weights: root + |C|, shifted below 2^17
    wire [17:0] normal_cos_size = normal_cos[17] ? -normal_cos : normal_cos;
    wire [19:0] normal_total = root + {2'b00, normal_cos_size};
    wire [1:0]  normal_shift = normal_total[18] ? 2'd2 : {1'b0, normal_total[17]};
    wire [19:0] normal_total_scaled = normal_total >> normal_shift;

    wire [17:0] edge_cos_size = edge_cos[17] ? -edge_cos : edge_cos;
    wire [19:0] edge_total = root + {2'b00, edge_cos_size};
    wire [1:0]  edge_total_shift = edge_total[18] ? 2'd2 : {1'b0, edge_total[17]};
    wire [19:0] edge_total_scaled = edge_total >> edge_total_shift;

    wire [53:0] axis_scaled;
    wire [53:0] edge_axis_scaled;
    wire signed [18:0] edge_sine_signed = edge_sine;
    wire signed [18:0] edge_sine_scaled = edge_sine_signed >>> edge_shift;

    generate
        for (axis = 0; axis < 3; axis = axis + 1) begin : gen_scale
            wire signed [17:0] normal_component = normal_axis[18*axis +: 18];
            wire signed [17:0] edge_component = edge_axis[18*axis +: 18];
            assign axis_scaled[18*axis +: 18]      = normal_component >>> normal_shift;
            assign edge_axis_scaled[18*axis +: 18] = edge_component >>> edge_shift;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Result registers
    // ------------------------------------------------------------------------
    wire [53:0] rounded_18 = {sum2[35:18], sum1[35:18], sum0[35:18]};
    wire [47:0] centroid_next = {sum2[33:18], sum1[33:18], sum0[33:18]};

    wire signed [37:0] scaled_shift0 = norm_wide ? (sum0 >>> 19) : (sum0 >>> 17);
    wire signed [37:0] scaled_shift1 = norm_wide ? (sum1 >>> 19) : (sum1 >>> 17);
    wire signed [37:0] scaled_shift2 = norm_wide ? (sum2 >>> 19) : (sum2 >>> 17);
    wire signed [37:0] scaled_shift3 = norm_wide ? (sum3 >>> 19) : (sum3 >>> 17);

    // Each group of registers has its own clock gate, opened at the steps
    // that write it, so that no register needs a hold multiplexer.
    localparam GROUP_MODEL_EDGE   = 0;
    localparam GROUP_LATE         = 1;
    localparam GROUP_EDGE_Q       = 2;
    localparam GROUP_MODEL_NORMAL = 3;
    localparam GROUP_SCENE_NORMAL = 4;
    localparam GROUP_EDGE_AXIS    = 5;
    localparam GROUP_NORMAL_AXIS  = 6;
    localparam GROUP_SCALED       = 7;
    localparam GROUP_SINE         = 8;
    localparam GROUP_QUATERNION   = 9;
    localparam GROUP_NORMAL_W     = 10;
    localparam GROUP_SCENE_C      = 11;
    localparam GROUP_MODEL_C      = 12;
    localparam GROUP_DIAGONAL     = 13;
    localparam GROUP_ALONG        = 14;
    localparam GROUP_ACROSS       = 15;
    localparam GROUP_NORMAL_Q     = 16;
    localparam GROUP_EDGE_W       = 17;
    localparam GROUP_SCENE_EDGE   = 18;
    localparam GROUP_BELOW        = 19;
    localparam GROUP_ABOVE        = 20;
    localparam GROUP_DIAGONAL_R   = 21;
    localparam GROUP_TRANSLATION  = 22;
    localparam GROUPS             = 23;

    wire [GROUPS-1:0] group_enable;
    wire [GROUPS-1:0] group_clk;

    assign group_enable[GROUP_MODEL_EDGE]   = at[WRITE_AR] | at[STEP_LOAD_A];
    assign group_enable[GROUP_LATE]         = at[WRITE_AR];
    assign group_enable[GROUP_EDGE_Q]       = at[WRITE_QB];
    assign group_enable[GROUP_MODEL_NORMAL] = at[WRITE_U];
    assign group_enable[GROUP_SCENE_NORMAL] = at[WRITE_V];
    assign group_enable[GROUP_EDGE_AXIS]    = at[WRITE_CX];
    assign group_enable[GROUP_NORMAL_AXIS]  = at[WRITE_CK] | at[STEP_W];
    assign group_enable[GROUP_SCALED]       = at[WRITE_QS];
    assign group_enable[GROUP_SINE]         = at[WRITE_T];
    assign group_enable[GROUP_QUATERNION]   = at[WRITE_QP];
    assign group_enable[GROUP_NORMAL_W]     = at[STEP_W];
    assign group_enable[GROUP_SCENE_C]      = at[WRITE_CQ];
    assign group_enable[GROUP_MODEL_C]      = at[WRITE_CP];
    assign group_enable[GROUP_DIAGONAL]     = at[WRITE_P];
    assign group_enable[GROUP_ALONG]        = at[WRITE_D];
    assign group_enable[GROUP_ACROSS]       = at[WRITE_E];
    assign group_enable[GROUP_NORMAL_Q]     = at[WRITE_QA];
    assign group_enable[GROUP_EDGE_W]       = at[STEP_RHO];
    assign group_enable[GROUP_SCENE_EDGE]   = at[STEP_LOAD_B];
    assign group_enable[GROUP_BELOW]        = at[WRITE_RC] & result_enable;
    assign group_enable[GROUP_ABOVE]        = at[WRITE_RB] & result_enable;
    assign group_enable[GROUP_DIAGONAL_R]   = at[WRITE_RA] & result_enable;
    assign group_enable[GROUP_TRANSLATION]  = at[WRITE_TT] & result_enable;

    genvar group;
    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : gen_group_gate
            pcr_clock_gate u_clock_gate (
                .clk       (clk),
                .enable    (group_enable[group]),
                .scan_en   (scan_en),
                .gated_clk (group_clk[group])
            );
        end
    endgenerate

    always @(posedge group_clk[GROUP_MODEL_EDGE]) begin
        model_edge <= mantissa_vector;
    end

    always @(posedge group_clk[GROUP_LATE]) begin
        scene_normal_late  <= scene_normal;
        normal_weight_late <= normal_weight;
        normal_axis_late   <= normal_axis;
        normal_flip_late   <= normal_flip;
    end

    always @(posedge group_clk[GROUP_EDGE_Q]) begin
        edge_quaternion <= edge_flip ? {rounded_18, edge_sine_scaled[17:0]} : {edge_axis_scaled, edge_weight};
    end

    always @(posedge group_clk[GROUP_MODEL_NORMAL]) begin
        model_normal <= mantissa_vector;
    end

    always @(posedge group_clk[GROUP_SCENE_NORMAL]) begin
        scene_normal <= mantissa_vector;
    end

    always @(posedge group_clk[GROUP_EDGE_AXIS]) begin
        edge_cos  <= mantissa3;
        edge_axis <= mantissa_vector;
    end

    // The weight step scales the normal axis in place
    wire normal_scale = step == STEP_W;

    always @(posedge group_clk[GROUP_NORMAL_AXIS]) begin
        normal_cos  <= normal_scale ? (normal_cos_size >> normal_shift) : mantissa3;
        normal_axis <= normal_scale ? axis_scaled : mantissa_vector;
    end

    always @(posedge group_clk[GROUP_SCALED]) begin
        scaled <= {scaled_shift2[17:0], scaled_shift1[17:0], scaled_shift0[17:0], scaled_shift3[17:0]};
    end

    always @(posedge group_clk[GROUP_SINE]) begin
        edge_sine <= sum3[36:18];
    end

    always @(posedge group_clk[GROUP_QUATERNION]) begin
        quaternion <= {mantissa_vector, mantissa3};
    end

    always @(posedge group_clk[GROUP_NORMAL_W]) begin
        normal_weight <= normal_total_scaled[17:0];
        normal_flip   <= normal_cos[17];
    end

    always @(posedge group_clk[GROUP_SCENE_C]) begin
        scene_centroid      <= centroid_next;
        scene_centroid_late <= scene_centroid;
        scene_centroid_last <= scene_centroid_late;
    end

    always @(posedge group_clk[GROUP_MODEL_C]) begin
        model_centroid      <= centroid_next;
        model_centroid_late <= model_centroid;
        model_centroid_last <= model_centroid_late;
    end

    always @(posedge group_clk[GROUP_DIAGONAL]) begin
        turn_diagonal <= sum2[35:18];
        norm_wide     <= sum_wide;
    end

    always @(posedge group_clk[GROUP_ALONG]) begin
        turn_along <= sum1[35:18];
    end

    always @(posedge group_clk[GROUP_ACROSS]) begin
        turn_across <= rounded_18;
    end

    always @(posedge group_clk[GROUP_NORMAL_Q]) begin
        normal_quaternion <= normal_flip_late ? {mantissa_vector, mantissa3} : {normal_axis_late, normal_weight_late};
    end

    always @(posedge group_clk[GROUP_EDGE_W]) begin
        edge_weight <= edge_total_scaled[17:0];
        edge_shift  <= edge_total_shift;
        edge_flip   <= edge_cos[17];
    end

    always @(posedge group_clk[GROUP_SCENE_EDGE]) begin
        scene_edge <= mantissa_vector;
    end

    // Degenerate flag, one per frame
    always @(posedge clk) begin
        if (at[WRITE_U]) begin
            degenerate[0] <= group_zero;
        end else if (at[WRITE_V]) begin
            degenerate[0] <= degenerate[0] | group_zero;
        end
        if (at[STEP_LAST]) begin
            degenerate[3:1] <= degenerate[2:0];
        end
    end

    // ------------------------------------------------------------------------
    // Output word
    // ------------------------------------------------------------------------
    // Rows of R are 36 bits apart. A degenerate triple gives the identity.
    wire [11:0] entry0 = sum0[32:21];
    wire [11:0] entry1 = sum1[32:21];
    wire [11:0] entry2 = sum2[32:21];
    wire [11:0] off_diagonal0 = degenerate[3] ? 12'd0 : entry0;
    wire [11:0] off_diagonal1 = degenerate[3] ? 12'd0 : entry1;
    wire [11:0] off_diagonal2 = degenerate[3] ? 12'd0 : entry2;

    wire [2:0]  clipped;
    wire [47:0] translation_next;

    generate
        for (axis = 0; axis < 3; axis = axis + 1) begin : gen_translation
            wire signed [37:0] total = lane_sum[38*axis +: 38];
            wire signed [27:0] shifted = total[37:10];
            wire high = shifted > 28'sd32767;
            wire low = shifted < -28'sd32768;
            assign clipped[axis] = high | low;
            assign translation_next[16*axis +: 16] = high ? 16'h7fff : (low ? 16'h8000 : shifted[15:0]);
        end
    endgenerate

    // R10, R21, R02
    always @(posedge group_clk[GROUP_BELOW]) begin
        rotation_below <= {off_diagonal2, off_diagonal1, off_diagonal0};
    end

    // R01, R12, R20
    always @(posedge group_clk[GROUP_ABOVE]) begin
        rotation_above <= {off_diagonal2, off_diagonal1, off_diagonal0};
    end

    always @(posedge group_clk[GROUP_DIAGONAL_R]) begin
        rotation_diagonal <= degenerate[3] ? {3{12'd1024}} : {entry2, entry1, entry0};
    end

    // Row by row, as in the hypothesis word
    assign rotation = {rotation_diagonal[35:24], rotation_below[23:12], rotation_above[35:24],
                       rotation_above[23:12], rotation_diagonal[23:12], rotation_below[11:0],
                       rotation_below[35:24], rotation_above[11:0], rotation_diagonal[11:0]};

    always @(posedge group_clk[GROUP_TRANSLATION]) begin
        translation <= translation_next;
        saturated   <= |clipped;
    end

    assign hypothesis = {translation, rotation};

endmodule
