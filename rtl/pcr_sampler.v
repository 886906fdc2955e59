// ----------------------------------------------------------------------------
// pcr_sampler.v   random distinct match indices for triples
// ----------------------------------------------------------------------------
module pcr_sampler (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        run_start,
    input  wire        draw_enable,
    input  wire [31:0] seed,
    input  wire [9:0]  match_count,
    output reg         rd_enable,
    output reg  [8:0]  rd_addr,
    output reg  [2:0]  rd_kind,
    output reg         rd_context,
    output wire [1:0]  kill,
    input  wire        result_valid,
    input  wire        result_pass,
    input  wire        result_context,
    input  wire        triple_free,
    input  wire        check_idle,
    output wire        attempt,
    output wire        edge_fail,
    output wire        front_idle
);

    localparam [2:0] KIND_FIRST      = 3'd0;
    localparam [2:0] KIND_SECOND     = 3'd1;
    localparam [2:0] KIND_TRIPLE     = 3'd2;
    localparam [2:0] KIND_CANDIDATE2 = 3'd3;
    localparam [2:0] KIND_CANDIDATE3 = 3'd4;

    localparam [1:0] PHASE_FIRST    = 2'd0;
    localparam [1:0] PHASE_SECOND   = 2'd1;
    localparam [1:0] PHASE_THIRD    = 2'd2;
    localparam [1:0] PHASE_HANDOVER = 2'd3;

    localparam [3:0] CANDIDATE_LIMIT = 4'd8;

    // Attempt state, context 0 in the low bits
    reg  [31:0]  lfsr;
    reg  [8:0]   draw_index;
    reg          turn;
    wire [3:0]   phase;
    wire [17:0]  index1;
    wire [17:0]  index2;
    wire [17:0]  index3;
    wire [7:0]   issued;
    wire [5:0]   failed;
    wire [143:0] candidates;

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    wire quiet = (phase == 4'd0) & ~rd_enable & (issued == 8'd0) & (failed == 6'd0);
    wire gated_clk;

    pcr_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (run_start | draw_enable | ~quiet),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    assign front_idle = ~draw_enable & quiet & check_idle;

    // ------------------------------------------------------------------------
    // Index generator
    // ------------------------------------------------------------------------

    function [31:0] lfsr_advance;
        input [31:0] state;
        integer      shift;
        reg   [31:0] value;
        begin
            value = state;
            for (shift = 0; shift < 32; shift = shift + 1) begin
                value = {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
            end
            lfsr_advance = value;
        end
    endfunction

    wire [31:0] seed_state    = (seed == 32'd0) ? 32'd1 : seed;
    wire [31:0] lfsr_next     = lfsr_advance(lfsr);
    wire [31:0] draw_state    = run_start ? seed_state : lfsr_next;
    wire [41:0] index_product = draw_state * match_count;

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    wire go      = draw_enable & (match_count >= 10'd3);
    wire blocked = rd_enable & (rd_kind == KIND_CANDIDATE3);
    wire free    = triple_free & ~(rd_enable & (rd_kind == KIND_TRIPLE));

    wire [1:0] filling;
    wire [1:0] seen_pass;
    wire [1:0] seen_fail;
    wire [1:0] abandon;
    wire [1:0] close2;
    wire [1:0] close3;
    wire [1:0] wants;
    wire [1:0] duplicate;

    genvar k;
    generate
        for (k = 0; k < 2; k = k + 1) begin : g_result
            wire [1:0] context_phase = phase[2 * k +: 2];
            wire       mine          = result_valid & (result_context == k);

            assign filling[k]   = (context_phase == PHASE_SECOND) | (context_phase == PHASE_THIRD);
            assign seen_pass[k] = go & filling[k] & mine & result_pass;
            assign seen_fail[k] = go & filling[k] & mine & ~result_pass;
            assign abandon[k]   = seen_fail[k] & (failed[3 * k +: 3] == 3'd7);
            assign close2[k]    = seen_pass[k] & (context_phase == PHASE_SECOND);
            assign close3[k]    = seen_pass[k] & (context_phase == PHASE_THIRD);

            // Offer of the free read slot
            assign wants[k] = (context_phase == PHASE_FIRST)
                            | ((context_phase == PHASE_HANDOVER) & free)
                            | (filling[k] & ~seen_pass[k] & (issued[4 * k +: 4] < CANDIDATE_LIMIT) & ~blocked);

            assign duplicate[k] = (draw_index == index1[9 * k +: 9])
                                | ((context_phase == PHASE_THIRD) & (draw_index == index2[9 * k +: 9]));
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read slot
    // ------------------------------------------------------------------------

    // A result that needs a read takes the slot; otherwise it goes to the
    // context whose turn it is, else to the other one.
    wire [1:0] decision_read = close2 | (close3 & {2{free}}) | abandon;
    wire       slot_free     = go & (decision_read == 2'b00);
    wire       granted_any   = slot_free & (wants != 2'b00);
    wire       granted       = wants[turn] ? turn : ~turn;

    wire [1:0] phase_first    = {phase[3:2] == PHASE_FIRST, phase[1:0] == PHASE_FIRST};
    wire [1:0] phase_handover = {phase[3:2] == PHASE_HANDOVER, phase[1:0] == PHASE_HANDOVER};

    wire [1:0] grant      = granted_any ? (granted ? 2'b10 : 2'b01) : 2'b00;
    wire [1:0] start      = abandon | (grant & phase_first);
    wire [1:0] handover   = (close3 & {2{free}}) | (grant & phase_handover);
    wire [1:0] draw_grant = grant & filling;
    wire [1:0] candidate  = draw_grant & ~duplicate;
    wire       draw_taken = (start != 2'b00) | (draw_grant != 2'b00);

    // A passing candidate is the oldest one of its context still unresolved.
    // Context slices are selected by multiplexers rather than variable part
    // selects, which some simulators read with the wrong width.
    wire [2:0]  result_fails      = result_context ? failed[5:3] : failed[2:0];
    wire [71:0] result_candidates = result_context ? candidates[143:72] : candidates[71:0];
    reg  [8:0]  passed_index;

    always @(*) begin
        case (result_fails)
            3'd0:    passed_index = result_candidates[8:0];
            3'd1:    passed_index = result_candidates[17:9];
            3'd2:    passed_index = result_candidates[26:18];
            3'd3:    passed_index = result_candidates[35:27];
            3'd4:    passed_index = result_candidates[44:36];
            3'd5:    passed_index = result_candidates[53:45];
            3'd6:    passed_index = result_candidates[62:54];
            default: passed_index = result_candidates[71:63];
        endcase
    end

    // Context of the read issued at the next edge
    wire       read_context  = (decision_read != 2'b00) ? decision_read[1] : granted;
    wire [8:0] waiting_index = read_context ? index3[17:9] : index3[8:0];

    assign attempt   = (handover != 2'b00) | (abandon != 2'b00);
    assign edge_fail = seen_fail != 2'b00;
    assign kill      = {2{run_start | ~go}} | seen_pass | abandon;

    // ------------------------------------------------------------------------
    // Index generator registers
    // ------------------------------------------------------------------------

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            lfsr       <= 32'd1;
            draw_index <= 9'd0;
        end else if (run_start || draw_taken) begin
            lfsr       <= draw_state;
            draw_index <= index_product[40:32];
        end
    end

    // ------------------------------------------------------------------------
    // Attempt state
    // ------------------------------------------------------------------------

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            turn <= 1'b0;
        end else if (run_start) begin
            turn <= 1'b0;
        end else if (granted_any) begin
            turn <= ~granted;
        end
    end

    // Each context keeps its own registers, so that no vector is driven
    // from two processes.
    generate
        for (k = 0; k < 2; k = k + 1) begin : g_state
            reg [1:0]  phase_q;
            reg [3:0]  issued_q;
            reg [2:0]  failed_q;
            reg [8:0]  index1_q;
            reg [8:0]  index2_q;
            reg [8:0]  index3_q;
            reg [71:0] candidates_q;
            integer    slot;

            assign phase[2 * k +: 2]       = phase_q;
            assign issued[4 * k +: 4]      = issued_q;
            assign failed[3 * k +: 3]      = failed_q;
            assign index1[9 * k +: 9]      = index1_q;
            assign index2[9 * k +: 9]      = index2_q;
            assign index3[9 * k +: 9]      = index3_q;
            assign candidates[72 * k +: 72] = candidates_q;

            always @(posedge gated_clk or negedge rst_n) begin
                if (!rst_n) begin
                    phase_q  <= PHASE_FIRST;
                    issued_q <= 4'd0;
                    failed_q <= 3'd0;
                end else if (run_start || !go || handover[k]) begin
                    phase_q  <= PHASE_FIRST;
                    issued_q <= 4'd0;
                    failed_q <= 3'd0;
                end else if (start[k] || close2[k] || close3[k]) begin
                    phase_q  <= start[k] ? PHASE_SECOND
                              : close2[k] ? PHASE_THIRD : PHASE_HANDOVER;
                    issued_q <= 4'd0;
                    failed_q <= 3'd0;
                end else begin
                    if (candidate[k]) begin
                        issued_q <= issued_q + 4'd1;
                    end
                    if (seen_fail[k]) begin
                        failed_q <= failed_q + 3'd1;
                    end
                end
            end

            always @(posedge gated_clk) begin
                if (start[k]) begin
                    index1_q <= draw_index;
                end
                if (close2[k]) begin
                    index2_q <= passed_index;
                end
                if (close3[k]) begin
                    index3_q <= passed_index;
                end
                for (slot = 0; slot < 8; slot = slot + 1) begin
                    if (candidate[k] && issued_q[2:0] == slot) begin
                        candidates_q[9 * slot +: 9] <= draw_index;
                    end
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read issue
    // ------------------------------------------------------------------------

    wire issue = (start | candidate | close2 | handover) != 2'b00;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_enable <= 1'b0;
        end else begin
            rd_enable <= ~run_start & issue;
        end
    end

    always @(posedge gated_clk) begin
        rd_context <= read_context;
        if (start != 2'b00) begin
            rd_addr <= draw_index;
            rd_kind <= KIND_FIRST;
        end else if (candidate != 2'b00) begin
            rd_addr <= draw_index;
            rd_kind <= ((read_context ? phase[3:2] : phase[1:0]) == PHASE_SECOND) ? KIND_CANDIDATE2 : KIND_CANDIDATE3;
        end else if (close2 != 2'b00) begin
            rd_addr <= passed_index;
            rd_kind <= KIND_SECOND;
        end else if (handover != 2'b00) begin
            rd_addr <= (close3 != 2'b00) ? passed_index : waiting_index;
            rd_kind <= KIND_TRIPLE;
        end
    end

endmodule
