// ----------------------------------------------------------------------------
// pcr_solver_datapath.v   solver schedule, multipliers and registers
// ----------------------------------------------------------------------------
module pcr_solver_datapath (
    input  wire         clk,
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
    // Each iteration spends three frames of 40 steps in the datapath, and
    // every step serves the three iterations in flight at once. A value
    // lives in one register from the step that writes it to the last step
    // that reads it, never more than 40 steps, except the centroids and the
    // scene normal, which have a late copy. The step names give the first
    // multiply of an operation, or the step that writes its result.
    localparam [5:0] STEP_AR_ALONG   = 6'd0;
    localparam [5:0] STEP_AR_ACROSS  = 6'd1;
    localparam [5:0] STEP_U          = 6'd2;
    localparam [5:0] STEP_CX         = 6'd3;
    localparam [5:0] STEP_V          = 6'd6;
    localparam [5:0] STEP_RR         = 6'd7;
    localparam [5:0] STEP_T          = 6'd8;
    localparam [5:0] STEP_QA         = 6'd11;
    localparam [5:0] STEP_CK         = 6'd14;
    localparam [5:0] STEP_LOAD_B     = 6'd16;
    localparam [5:0] STEP_QS         = 6'd17;
    localparam [5:0] STEP_NN         = 6'd18;
    localparam [5:0] STEP_RC         = 6'd19;
    localparam [5:0] STEP_RA         = 6'd21;
    localparam [5:0] STEP_RHO        = 6'd22;
    localparam [5:0] STEP_QBV        = 6'd23;
    localparam [5:0] STEP_RB         = 6'd24;
    localparam [5:0] STEP_QP         = 6'd26;
    localparam [5:0] STEP_TT         = 6'd30;
    localparam [5:0] STEP_SS         = 6'd31;
    localparam [5:0] STEP_LOAD_A     = 6'd31;
    localparam [5:0] STEP_CQ         = 6'd33;
    localparam [5:0] STEP_W          = 6'd33;
    localparam [5:0] STEP_P          = 6'd34;
    localparam [5:0] STEP_E          = 6'd35;
    localparam [5:0] STEP_D          = 6'd35;
    localparam [5:0] STEP_CP         = 6'd37;
    localparam [5:0] STEP_AR         = 6'd39;
    localparam [5:0] STEP_LAST       = 6'd39;

    localparam signed [17:0] THIRD = 18'sd87381;

    localparam signed [37:0] HALF_18 = 38'sd131072;
    localparam signed [37:0] HALF_21 = 38'sd1048576;
    localparam signed [37:0] HALF_21_DIAGONAL = 38'sd1048576 - 38'sd2147483648;

    // ------------------------------------------------------------------------
    // Input triple and its edges
    // ------------------------------------------------------------------------
    reg [287:0] triple;

    always @(posedge clk) begin
        if (accept) begin
            triple <= tri_data;
        end
    end

    wire scene_side = (step == STEP_V) || (step == STEP_V + 6'd1) || (step == STEP_LOAD_B) || (step == STEP_CQ);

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
    // Vectors hold x, y, z from the low bits; quaternions hold w, x, y, z.
    reg [53:0] model_normal;
    reg [53:0] scene_normal;
    reg [53:0] scene_normal_late;
    reg [53:0] model_edge;
    reg [53:0] scene_edge;

    reg [17:0] normal_cos;
    reg [53:0] normal_axis;
    reg [17:0] normal_weight;
    reg        normal_flip;

    reg [17:0] turn_diagonal;
    reg [17:0] turn_along;
    reg [53:0] turn_across;

    reg [17:0] edge_cos;
    reg [53:0] edge_axis;
    reg [18:0] edge_sine;
    reg [17:0] edge_weight;
    reg [1:0]  edge_shift;
    reg        edge_flip;

    reg [71:0] edge_quaternion;
    reg [71:0] normal_quaternion;
    reg [71:0] quaternion;
    reg [71:0] scaled;
    reg        norm_wide;

    reg [47:0] model_centroid;
    reg [47:0] model_centroid_late;
    reg [47:0] scene_centroid;
    reg [47:0] scene_centroid_late;

    reg [2:0]  degenerate;

    reg [107:0] rotation;
    reg [47:0]  translation;

    wire [19:0] root;
    wire [16:0] reciprocal;

    // ------------------------------------------------------------------------
    // Multipliers
    // ------------------------------------------------------------------------
    // Lanes 0 to 2 take the x, y and z components of vector operations,
    // lane 3 takes dot products, sums of squares and quaternion w.
    wire [151:0] lane_sum;

    // Scaled-down values for the half-angle quaternions
    wire [53:0] axis_scaled;
    wire [53:0] edge_axis_scaled;
    wire [17:0] edge_sine_scaled;

    // Rounding constants of the shifts that follow, the diagonal offset of
    // the rotation and the scene centroid of the translation go in as the
    // accumulator start values.
    wire signed [37:0] half_scaled = norm_wide ? 38'sd262144 : 38'sd65536;

    // Operands are picked by the step, one source at a time
    wire [39:0] at = 40'd1 << step;
    wire [17:0] reciprocal_operand = {1'b0, reciprocal};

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

    // Vector lanes
    genvar lane;

    generate
        for (lane = 0; lane < 3; lane = lane + 1) begin : gen_vector_lane
            localparam NEXT = (lane + 1) % 3;
            localparam LAST = (lane + 2) % 3;

            wire [17:0] edge_first_next         = edge_first[18*NEXT +: 18];
            wire [17:0] edge_first_last         = edge_first[18*LAST +: 18];
            wire [17:0] edge_second_next        = edge_second[18*NEXT +: 18];
            wire [17:0] edge_second_last        = edge_second[18*LAST +: 18];
            wire [17:0] point_sum_own           = point_sum[18*lane +: 18];
            wire [17:0] model_edge_own          = model_edge[18*lane +: 18];
            wire [17:0] model_edge_next         = model_edge[18*NEXT +: 18];
            wire [17:0] model_edge_last         = model_edge[18*LAST +: 18];
            wire [17:0] scene_edge_own          = scene_edge[18*lane +: 18];
            wire [17:0] scene_edge_next         = scene_edge[18*NEXT +: 18];
            wire [17:0] scene_edge_last         = scene_edge[18*LAST +: 18];
            wire [17:0] model_normal_next       = model_normal[18*NEXT +: 18];
            wire [17:0] model_normal_last       = model_normal[18*LAST +: 18];
            wire [17:0] scene_normal_next       = scene_normal[18*NEXT +: 18];
            wire [17:0] scene_normal_last       = scene_normal[18*LAST +: 18];
            wire [17:0] scene_normal_late_own   = scene_normal_late[18*lane +: 18];
            wire [17:0] axis_own                = normal_axis[18*lane +: 18];
            wire [17:0] axis_next               = normal_axis[18*NEXT +: 18];
            wire [17:0] axis_last               = normal_axis[18*LAST +: 18];
            wire [17:0] turn_across_own         = turn_across[18*lane +: 18];
            wire [17:0] edge_quaternion_own     = edge_quaternion[18*(lane+1) +: 18];
            wire [17:0] edge_quaternion_next    = edge_quaternion[18*(NEXT+1) +: 18];
            wire [17:0] edge_quaternion_last    = edge_quaternion[18*(LAST+1) +: 18];
            wire [17:0] normal_quaternion_own   = normal_quaternion[18*(lane+1) +: 18];
            wire [17:0] normal_quaternion_next  = normal_quaternion[18*(NEXT+1) +: 18];
            wire [17:0] normal_quaternion_last  = normal_quaternion[18*(LAST+1) +: 18];
            wire [17:0] vector_own              = quaternion[18*(lane+1) +: 18];
            wire [17:0] vector_next             = quaternion[18*(NEXT+1) +: 18];
            wire [17:0] scaled_own              = scaled[18*(lane+1) +: 18];
            wire [17:0] scaled_next             = scaled[18*(NEXT+1) +: 18];
            wire [17:0] scaled_last             = scaled[18*(LAST+1) +: 18];
            wire [17:0] row_first               = {{6{rotation[36*lane+11]}}, rotation[36*lane +: 12]};
            wire [17:0] row_second              = {{6{rotation[36*lane+23]}}, rotation[36*lane+12 +: 12]};
            wire [17:0] row_third               = {{6{rotation[36*lane+35]}}, rotation[36*lane+24 +: 12]};
            wire [17:0] centroid_x              = {{2{model_centroid_late[15]}}, model_centroid_late[15:0]};
            wire [17:0] centroid_y              = {{2{model_centroid_late[31]}}, model_centroid_late[31:16]};
            wire [17:0] centroid_z              = {{2{model_centroid_late[47]}}, model_centroid_late[47:32]};

            // Lane 1 also forms P = |C| W, lane 2 the sine X . V
            wire own_p    = (lane == 1) && at[STEP_P];
            wire own_sine = (lane == 2) && (at[STEP_T] | at[STEP_T + 6'd1] | at[STEP_T + 6'd2]);

            wire [17:0] extra_a = pick(own_p, normal_cos)
                                | pick(own_sine & at[STEP_T], edge_axis[17:0])
                                | pick(own_sine & at[STEP_T + 6'd1], edge_axis[35:18])
                                | pick(own_sine & at[STEP_T + 6'd2], edge_axis[53:36]);
            wire [17:0] extra_b = pick(own_p, normal_weight)
                                | pick(own_sine & at[STEP_T], scene_normal_late[17:0])
                                | pick(own_sine & at[STEP_T + 6'd1], scene_normal_late[35:18])
                                | pick(own_sine & at[STEP_T + 6'd2], scene_normal_late[53:36]);

            wire [17:0] choice_a;
            wire [17:0] choice_b;
            wire        first_plain;
            wire        negate_plain;

            assign choice_a = pick(at[STEP_AR]                                          , turn_diagonal)
                            | pick(at[STEP_AR_ALONG]                                    , turn_along)
                            | pick(at[STEP_AR_ACROSS] | at[STEP_QA]                     , normal_weight)
                            | pick(at[STEP_U] | at[STEP_V]                              , edge_first_next)
                            | pick(at[STEP_U + 6'd1] | at[STEP_V + 6'd1]                , edge_first_last)
                            | pick(at[STEP_CX + 6'd1]                                   , model_edge_next)
                            | pick(at[STEP_CX + 6'd2]                                   , model_edge_last)
                            | pick(at[STEP_QA + 6'd1] | at[STEP_E]                      , axis_next)
                            | pick(at[STEP_QA + 6'd2] | at[STEP_E + 6'd1]               , axis_last)
                            | pick(at[STEP_CK + 6'd1]                                   , model_normal_next)
                            | pick(at[STEP_CK + 6'd2]                                   , model_normal_last)
                            | pick(at[STEP_QS] | at[STEP_RA + 6'd1] | at[STEP_RB]       , vector_own)
                            | pick(at[STEP_RC]                                          , vector_next)
                            | pick(at[STEP_RC + 6'd1] | at[STEP_RA] | at[STEP_RB + 6'd1], quaternion[17:0])
                            | pick(at[STEP_QBV]                                         , edge_weight)
                            | pick(at[STEP_QP]                                          , edge_quaternion[17:0])
                            | pick(at[STEP_QP + 6'd1]                                   , normal_quaternion[17:0])
                            | pick(at[STEP_QP + 6'd2]                                   , edge_quaternion_next)
                            | pick(at[STEP_QP + 6'd3]                                   , edge_quaternion_last)
                            | pick(at[STEP_TT]                                          , row_first)
                            | pick(at[STEP_TT + 6'd1]                                   , row_second)
                            | pick(at[STEP_TT + 6'd2]                                   , row_third)
                            | pick(at[STEP_CQ] | at[STEP_CP]                            , point_sum_own);

            assign choice_b = pick(at[STEP_AR]                            , model_edge_own)
                            | pick(at[STEP_AR_ALONG]                      , axis_own)
                            | pick(at[STEP_AR_ACROSS]                     , turn_across_own)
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
                            | pick(at[STEP_QBV]                           , scene_normal_late_own)
                            | pick(at[STEP_RB]                            , scaled_next)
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

            assign first_plain = at[STEP_AR] | at[STEP_U] | at[STEP_CX + 6'd1] | at[STEP_V] | at[STEP_QA] |
                                 at[STEP_CK + 6'd1] | at[STEP_QS] | at[STEP_RC] | at[STEP_RA] | at[STEP_QBV] |
                                 at[STEP_RB] | at[STEP_QP] | at[STEP_TT] | at[STEP_CQ] | at[STEP_E] |
                                 at[STEP_CP];
            assign negate_plain = at[STEP_U + 6'd1] | at[STEP_V + 6'd1] | at[STEP_QA + 6'd2] |
                                  at[STEP_CK + 6'd2] | at[STEP_RB + 6'd1] | at[STEP_QP + 6'd3] | at[STEP_TT] |
                                  at[STEP_TT + 6'd1] | at[STEP_TT + 6'd2] | at[STEP_E + 6'd1];

            wire issue_first = first_plain | own_p | (own_sine & at[STEP_T]);
            wire issue_negate = negate_plain | (at[STEP_AR_ACROSS] & normal_flip) | (at[STEP_CX + 6'd1] & normal_flip) |
                                (at[STEP_CX + 6'd2] & !normal_flip);

            // Start values
            wire signed [15:0] centroid = scene_centroid_late[16*lane +: 16];
            wire        half_18 = at[STEP_QBV + 6'd1] | at[STEP_CQ + 6'd1] | at[STEP_E + 6'd1] | at[STEP_CP + 6'd1] |
                                  at[STEP_P + 6'd1] | at[STEP_T + 6'd1];
            wire [37:0] init = pick_wide(half_18, HALF_18)
                             | pick_wide(at[STEP_QS + 6'd1], half_scaled)
                             | pick_wide(at[STEP_RC + 6'd1] | at[STEP_RB + 6'd1], HALF_21)
                             | pick_wide(at[STEP_RA + 6'd1], HALF_21_DIAGONAL)
                             | pick_wide(at[STEP_TT + 6'd1], {{12{centroid[15]}}, centroid, 10'd511});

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
    wire [17:0] scalar_choice_a;
    wire [17:0] scalar_choice_b;

    assign scalar_choice_a = pick(at[STEP_CX]                           , model_edge[17:0])
                           | pick(at[STEP_CX + 6'd1]                    , model_edge[35:18])
                           | pick(at[STEP_CX + 6'd2]                    , model_edge[53:36])
                           | pick(at[STEP_RR]                           , edge_cos)
                           | pick(at[STEP_RR + 6'd1]                    , edge_axis[17:0])
                           | pick(at[STEP_RR + 6'd2]                    , edge_axis[35:18])
                           | pick(at[STEP_RR + 6'd3]                    , edge_axis[53:36])
                           | pick(at[STEP_QA]                           , scene_edge[17:0])
                           | pick(at[STEP_QA + 6'd1]                    , scene_edge[35:18])
                           | pick(at[STEP_QA + 6'd2]                    , scene_edge[53:36])
                           | pick(at[STEP_CK]                           , model_normal[17:0])
                           | pick(at[STEP_CK + 6'd1]                    , model_normal[35:18])
                           | pick(at[STEP_CK + 6'd2]                    , model_normal[53:36])
                           | pick(at[STEP_QS] | at[STEP_SS]             , quaternion[17:0])
                           | pick(at[STEP_NN]                           , normal_cos)
                           | pick(at[STEP_NN + 6'd1] | at[STEP_D]       , normal_axis[17:0])
                           | pick(at[STEP_NN + 6'd2] | at[STEP_D + 6'd1], normal_axis[35:18])
                           | pick(at[STEP_NN + 6'd3] | at[STEP_D + 6'd2], normal_axis[53:36])
                           | pick(at[STEP_QP]                           , edge_quaternion[17:0])
                           | pick(at[STEP_QP + 6'd1]                    , edge_quaternion[35:18])
                           | pick(at[STEP_QP + 6'd2]                    , edge_quaternion[53:36])
                           | pick(at[STEP_QP + 6'd3]                    , edge_quaternion[71:54])
                           | pick(at[STEP_SS + 6'd1]                    , quaternion[35:18])
                           | pick(at[STEP_SS + 6'd2]                    , quaternion[53:36])
                           | pick(at[STEP_SS + 6'd3]                    , quaternion[71:54]);

    assign scalar_choice_b = pick(at[STEP_CX]       , scene_edge[17:0])
                           | pick(at[STEP_CX + 6'd1], scene_edge[35:18])
                           | pick(at[STEP_CX + 6'd2], scene_edge[53:36])
                           | pick(at[STEP_QA]       , normal_axis[17:0])
                           | pick(at[STEP_QA + 6'd1], normal_axis[35:18])
                           | pick(at[STEP_QA + 6'd2], normal_axis[53:36])
                           | pick(at[STEP_CK]       , scene_normal[17:0])
                           | pick(at[STEP_CK + 6'd1], scene_normal[35:18])
                           | pick(at[STEP_CK + 6'd2], scene_normal[53:36])
                           | pick(at[STEP_QS]       , reciprocal_operand)
                           | pick(at[STEP_QP]       , normal_quaternion[17:0])
                           | pick(at[STEP_QP + 6'd1], normal_quaternion[35:18])
                           | pick(at[STEP_QP + 6'd2], normal_quaternion[53:36])
                           | pick(at[STEP_QP + 6'd3], normal_quaternion[71:54])
                           | pick(at[STEP_D]        , model_edge[17:0])
                           | pick(at[STEP_D + 6'd1] , model_edge[35:18])
                           | pick(at[STEP_D + 6'd2] , model_edge[53:36]);

    wire scalar_square = at[STEP_RR] | at[STEP_RR + 6'd1] | at[STEP_RR + 6'd2] | at[STEP_RR + 6'd3] |
                         at[STEP_NN] | at[STEP_NN + 6'd1] | at[STEP_NN + 6'd2] | at[STEP_NN + 6'd3] |
                         at[STEP_SS] | at[STEP_SS + 6'd1] | at[STEP_SS + 6'd2] | at[STEP_SS + 6'd3];
    wire scalar_first = at[STEP_CX] | at[STEP_RR] | at[STEP_QA] | at[STEP_CK] | at[STEP_QS] | at[STEP_NN] |
                          at[STEP_QP] | at[STEP_SS] | at[STEP_D];
    wire scalar_negate = at[STEP_QP + 6'd1] | at[STEP_QP + 6'd2] | at[STEP_QP + 6'd3];
    wire [37:0] scalar_init = pick_wide(at[STEP_QS + 6'd1], half_scaled)
                            | pick_wide(at[STEP_D + 6'd1], HALF_18);
    wire signed [37:0] scalar_sum;

    pcr_solver_mac u_mac_scalar (
        .clk       (clk),
        .operand_a (scalar_choice_a),
        .operand_b (scalar_square ? scalar_choice_a : scalar_choice_b),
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
    wire edge_load = (step == STEP_LOAD_A) || (step == STEP_LOAD_B);
    wire use3 = (step == STEP_CX + 6'd3) || (step == STEP_QA + 6'd3) || (step == STEP_CK + 6'd3) ||
                (step == STEP_QP + 6'd4);

    wire [37:0] normalise_in0 = edge_load ? {{20{edge_first[17]}}, edge_first[17:0]}  : sum0;
    wire [37:0] normalise_in1 = edge_load ? {{20{edge_first[35]}}, edge_first[35:18]} : sum1;
    wire [37:0] normalise_in2 = edge_load ? {{20{edge_first[53]}}, edge_first[53:36]} : sum2;

    wire [17:0] mantissa [0:3];
    wire        group_zero;

    pcr_solver_normalise u_normalise (
        .value0    (normalise_in0),
        .value1    (normalise_in1),
        .value2    (normalise_in2),
        .value3    (sum3),
        .use3      (use3),
        .mantissa0 (mantissa[0]),
        .mantissa1 (mantissa[1]),
        .mantissa2 (mantissa[2]),
        .mantissa3 (mantissa[3]),
        .zero      (group_zero)
    );

    wire [53:0] mantissa_vector = {mantissa[2], mantissa[1], mantissa[0]};

    // ------------------------------------------------------------------------
    // Square root and reciprocal
    // ------------------------------------------------------------------------
    wire root_load = (step == STEP_RR + 6'd4) || (step == STEP_NN + 6'd4);
    wire root_run = (step > STEP_RR + 6'd4 && step < STEP_NN + 6'd4) ||
                    (step > STEP_NN + 6'd4 && step < STEP_W);

    pcr_solver_root u_root (
        .clk      (clk),
        .load     (root_load),
        .run      (root_run),
        .radicand (sum3),
        .root     (root)
    );

    // The reciprocal runs 17 steps from the load and wraps past step 0.
    wire        divide_load = (step == STEP_SS + 6'd4);
    wire        divide_run = (step > STEP_SS + 6'd4) || (step < STEP_QA + 6'd2);
    wire        sum_wide = sum3[37:34] != 4'd0;
    wire [33:0] divisor = sum_wide ? sum3[35:2] : sum3[33:0];

    pcr_solver_divide u_divide (
        .clk      (clk),
        .load     (divide_load),
        .run      (divide_run),
        .divisor  (divisor),
        .quotient (reciprocal)
    );

    // Half-angle weights: root + |C|, brought below 2^17
    wire [17:0] normal_cos_size = normal_cos[17] ? -normal_cos : normal_cos;
    wire [19:0] normal_total = root + {2'b00, normal_cos_size};
    wire [1:0]  normal_shift = normal_total[18] ? 2'd2 : (normal_total[17] ? 2'd1 : 2'd0);
    wire [19:0] normal_total_scaled = normal_total >> normal_shift;

    wire [17:0] edge_cos_size = edge_cos[17] ? -edge_cos : edge_cos;
    wire [19:0] edge_total = root + {2'b00, edge_cos_size};
    wire [1:0]  edge_total_shift = edge_total[18] ? 2'd2 : (edge_total[17] ? 2'd1 : 2'd0);
    wire [19:0] edge_total_scaled = edge_total >> edge_total_shift;

    // ------------------------------------------------------------------------
    // Result registers
    // ------------------------------------------------------------------------

    wire [53:0] rounded_18 = {sum2[35:18], sum1[35:18], sum0[35:18]};
    wire signed [37:0] scaled_shift0 = norm_wide ? (sum0 >>> 19) : (sum0 >>> 17);
    wire signed [37:0] scaled_shift1 = norm_wide ? (sum1 >>> 19) : (sum1 >>> 17);
    wire signed [37:0] scaled_shift2 = norm_wide ? (sum2 >>> 19) : (sum2 >>> 17);
    wire signed [37:0] scaled_shift3 = norm_wide ? (sum3 >>> 19) : (sum3 >>> 17);

    always @(posedge clk) begin
        case (step)
            STEP_AR_ACROSS + 6'd1: begin
                model_edge <= mantissa_vector;
            end
            STEP_U + 6'd2: begin
                model_normal  <= mantissa_vector;
                degenerate[0] <= group_zero;
            end
            STEP_CX + 6'd3: begin
                edge_cos  <= mantissa[3];
                edge_axis <= mantissa_vector;
            end
            STEP_V + 6'd2: begin
                scene_normal  <= mantissa_vector;
                degenerate[0] <= degenerate[0] | group_zero;
            end
            STEP_T + 6'd3: begin
                edge_sine <= sum2[36:18];
            end
            STEP_QA + 6'd3: begin
                if (normal_flip) begin
                    normal_quaternion <= {mantissa_vector, mantissa[3]};
                end else begin
                    normal_quaternion <= {normal_axis, normal_weight};
                end
            end
            STEP_LOAD_B: begin
                scene_edge <= mantissa_vector;
            end
            STEP_CK + 6'd3: begin
                normal_cos  <= mantissa[3];
                normal_axis <= mantissa_vector;
            end
            STEP_QS + 6'd1: begin
                scaled <= {scaled_shift2[17:0], scaled_shift1[17:0], scaled_shift0[17:0], scaled_shift3[17:0]};
            end
            STEP_RHO: begin
                edge_weight <= edge_total_scaled[17:0];
                edge_shift  <= edge_total_shift;
                edge_flip   <= edge_cos[17];
            end
            STEP_QBV + 6'd1: begin
                if (edge_flip) begin
                    edge_quaternion <= {rounded_18, edge_sine_scaled};
                end else begin
                    edge_quaternion <= {edge_axis_scaled, edge_weight};
                end
            end
            STEP_QP + 6'd4: begin
                quaternion <= {mantissa_vector, mantissa[3]};
            end
            STEP_LOAD_A: begin
                model_edge <= mantissa_vector;
            end
            STEP_W: begin
                normal_weight <= normal_total_scaled[17:0];
                normal_cos    <= normal_cos_size >> normal_shift;
                normal_axis   <= axis_scaled;
                normal_flip   <= normal_cos[17];
            end
            STEP_CQ + 6'd1: begin
                scene_centroid      <= {sum2[33:18], sum1[33:18], sum0[33:18]};
                scene_centroid_late <= scene_centroid;
            end
            STEP_P + 6'd1: begin
                turn_diagonal <= sum1[35:18];
                norm_wide     <= sum_wide;
            end
            STEP_E + 6'd2: begin
                turn_across <= rounded_18;
            end
            STEP_D + 6'd3: begin
                turn_along          <= sum3[35:18];
                model_centroid      <= {sum2[33:18], sum1[33:18], sum0[33:18]};
                model_centroid_late <= model_centroid;
            end
            STEP_LAST: begin
                degenerate[2:1] <= degenerate[1:0];
            end
            6'd0: begin
                scene_normal_late <= scene_normal;
            end
            default: begin
            end
        endcase
    end

    // Scaled-down axis, edge axis and sine
    wire signed [18:0] edge_sine_signed = edge_sine;

    assign edge_sine_scaled = edge_sine_signed >>> edge_shift;

    generate
        for (axis = 0; axis < 3; axis = axis + 1) begin : gen_scale
            wire signed [17:0] normal_component = normal_axis[18*axis +: 18];
            wire signed [17:0] edge_component = edge_axis[18*axis +: 18];
            assign axis_scaled[18*axis +: 18]      = normal_component >>> normal_shift;
            assign edge_axis_scaled[18*axis +: 18] = edge_component >>> edge_shift;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Output word
    // ------------------------------------------------------------------------
    // Rows of R are 36 bits apart. A degenerate triple gives the identity.
    wire [11:0] rounded_21 [0:2];
    wire [2:0]  clipped;
    wire [47:0] translation_next;

    generate
        for (axis = 0; axis < 3; axis = axis + 1) begin : gen_result
            wire signed [37:0] total = lane_sum[38*axis +: 38];
            wire signed [27:0] shifted = total >>> 10;
            assign rounded_21[axis] = total[32:21];
            assign clipped[axis] = (shifted > 28'sd32767) || (shifted < -28'sd32768);
            assign translation_next[16*axis +: 16] = (shifted > 28'sd32767) ? 16'h7fff :
                                                     (shifted < -28'sd32768) ? 16'h8000 : shifted[15:0];
        end
    endgenerate

    wire [11:0] off_diagonal0 = degenerate[2] ? 12'd0 : rounded_21[0];
    wire [11:0] off_diagonal1 = degenerate[2] ? 12'd0 : rounded_21[1];
    wire [11:0] off_diagonal2 = degenerate[2] ? 12'd0 : rounded_21[2];

    always @(posedge clk) begin
        if (result_enable) begin
            case (step)
                STEP_RC + 6'd2: begin
                    rotation[47:36]  <= off_diagonal0;
                    rotation[95:84]  <= off_diagonal1;
                    rotation[35:24]  <= off_diagonal2;
                end
                STEP_RA + 6'd2: begin
                    rotation[11:0]   <= degenerate[2] ? 12'd1024 : rounded_21[0];
                    rotation[59:48]  <= degenerate[2] ? 12'd1024 : rounded_21[1];
                    rotation[107:96] <= degenerate[2] ? 12'd1024 : rounded_21[2];
                end
                STEP_RB + 6'd2: begin
                    rotation[23:12]  <= off_diagonal0;
                    rotation[71:60]  <= off_diagonal1;
                    rotation[83:72]  <= off_diagonal2;
                end
                STEP_TT + 6'd3: begin
                    translation <= translation_next;
                    saturated   <= |clipped;
                end
                default: begin
                end
            endcase
        end
    end

    assign hypothesis = {translation, rotation};

endmodule
