// ----------------------------------------------------------------------------
// edge_check_tb.sv   edge check arithmetic and timing against the model
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module edge_check_tb;

    localparam real PERIOD    = 12.0;
    localparam      CASES_MAX = 1000;

    localparam [2:0] KIND_FIRST      = 3'd0;
    localparam [2:0] KIND_SECOND     = 3'd1;
    localparam [2:0] KIND_TRIPLE     = 3'd2;
    localparam [2:0] KIND_CANDIDATE2 = 3'd3;
    localparam [2:0] KIND_CANDIDATE3 = 3'd4;

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          run_start = 1'b0;
    reg  [7:0]   edge_tolerance = 8'd0;
    reg  [31:0]  edge_min = 32'd0;
    reg  [15:0]  area_min = 16'd0;
    reg          rd_enable = 1'b0;
    reg  [2:0]   rd_kind = 3'd0;
    reg          rd_context = 1'b0;
    reg  [1:0]   kill = 2'b00;
    reg  [95:0]  rd_data;
    reg          tri_ready = 1'b1;

    wire         result_valid;
    wire         result_pass;
    wire         result_context;
    wire         triple_free;
    wire         check_idle;
    wire         tri_valid;
    wire [287:0] tri_data;

    always #(PERIOD / 2) clk = ~clk;

    pcr_edge_check u_dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .run_start      (run_start),
        .edge_tolerance (edge_tolerance),
        .edge_min       (edge_min),
        .area_min       (area_min),
        .rd_enable      (rd_enable),
        .rd_kind        (rd_kind),
        .rd_context     (rd_context),
        .kill           (kill),
        .rd_data        (rd_data),
        .result_valid   (result_valid),
        .result_pass    (result_pass),
        .result_context (result_context),
        .triple_free    (triple_free),
        .check_idle     (check_idle),
        .tri_valid      (tri_valid),
        .tri_ready      (tri_ready),
        .tri_data       (tri_data)
    );

    // ------------------------------------------------------------------------
    // Macro read timing
    // ------------------------------------------------------------------------

    // Read data appears 3 ns after the falling edge that follows the address
    // edge and is unknown again one cycle later, as in the macro model.
    reg [95:0] read_word;
    reg [95:0] pending_word;
    reg        pending = 1'b0;

    always @(posedge clk) begin
        pending      <= rd_enable;
        pending_word <= read_word;
    end

    always @(negedge clk) begin
        if (pending) begin
            rd_data <= #3 pending_word;
        end else begin
            rd_data <= #3 96'bx;
        end
    end

    // ------------------------------------------------------------------------
    // Expected events
    // ------------------------------------------------------------------------

    integer     cycle = 0;
    integer     errors = 0;
    integer     expect_cycle [$];
    bit         expect_pass [$];
    bit         expect_context [$];
    integer     expect_triple_cycle = -1;
    reg [287:0] expect_triple;
    integer     results_seen = 0;
    integer     triples_seen = 0;
    string      label;

    task automatic fail(input string message);
        begin
            errors = errors + 1;
            if (errors <= 10) begin
                $error("%s cycle %0d: %s", label, cycle, message);
            end
        end
    endtask

    task automatic expect_result(input integer at, input bit pass, input bit context_bit);
        begin
            expect_cycle.push_back(at);
            expect_pass.push_back(pass);
            expect_context.push_back(context_bit);
        end
    endtask

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst_n) begin
            if (result_valid) begin
                results_seen = results_seen + 1;
                if (expect_cycle.size() == 0 || expect_cycle[0] != cycle) begin
                    fail("unexpected result");
                end else begin
                    if (result_pass !== expect_pass[0]) begin
                        fail($sformatf("result %0d, expected %0d", result_pass, expect_pass[0]));
                    end
                    if (result_context !== expect_context[0]) begin
                        fail("result on the wrong context");
                    end
                    void'(expect_cycle.pop_front());
                    void'(expect_pass.pop_front());
                    void'(expect_context.pop_front());
                end
            end else if (expect_cycle.size() != 0 && expect_cycle[0] <= cycle) begin
                fail("result missing");
                void'(expect_cycle.pop_front());
                void'(expect_pass.pop_front());
                void'(expect_context.pop_front());
            end
            if (tri_valid && expect_triple_cycle < 0) begin
                fail("unexpected triple");
            end
            if (expect_triple_cycle == cycle && !tri_valid) begin
                fail("triple missing");
            end
            if (tri_valid && tri_ready) begin
                triples_seen = triples_seen + 1;
                if (tri_data !== expect_triple) begin
                    fail("triple data differs");
                end
                expect_triple_cycle = -1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    reg [347:0] cases [0:CASES_MAX - 1];
    integer     case_total;
    integer     index;
    integer     delay;
    reg [95:0]  match_a;
    reg [95:0]  match_b;
    reg [95:0]  match_c;
    reg [3:0]   flags;
    reg         side;

    // One read in the current cycle, set at its falling edge
    task automatic issue(input [2:0] kind, input bit context_bit, input [95:0] word);
        begin
            @(negedge clk);
            rd_enable  = 1'b1;
            rd_kind    = kind;
            rd_context = context_bit;
            read_word  = word;
        end
    endtask

    task automatic idle(input integer count);
        begin
            repeat (count) begin
                @(negedge clk);
                rd_enable = 1'b0;
                kill      = 2'b00;
            end
        end
    endtask

    initial begin
        for (index = 0; index < CASES_MAX; index = index + 1) begin
            cases[index] = 348'bx;
        end
        $readmemh("tests/cases/edge_check/cases.hex", cases);
        case_total = 0;
        while (case_total < CASES_MAX && cases[case_total][0] !== 1'bx) begin
            case_total = case_total + 1;
        end
        label = "reset";

        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);
        run_start = 1'b1;
        @(negedge clk);
        run_start = 1'b0;
        if (!check_idle || !triple_free) fail("not idle after run_start");

        for (index = 0; index < case_total; index = index + 1) begin
            {match_a, match_b, match_c, edge_tolerance, edge_min, area_min, flags} = cases[index];
            side  = index[0];
            label = $sformatf("case %0d", index);

            // Result of a second-point candidate 6 cycles after its read
            issue(KIND_FIRST, side, match_a);
            issue(KIND_CANDIDATE2, side, match_b);
            expect_result(cycle + 6, flags[0], side);

            // Third-point candidate 7 cycles, hand-over right after it,
            // triple 26 cycles after the hand-over read
            issue(KIND_SECOND, side, match_b);
            issue(KIND_CANDIDATE3, side, match_c);
            expect_result(cycle + 7, flags[1], side);
            issue(KIND_TRIPLE, side, match_c);
            if (!triple_free) fail("triple register busy");
            expect_triple = {match_c, match_b, match_a};
            expect_triple_cycle = flags[2] ? cycle + 26 : -1;
            idle(1);
            if (triple_free) fail("triple register free during the area test");
            idle(7);

            // A candidate is dropped by its own context's kill at any stage
            // up to the length sums, and not by the other context's.
            delay = index % 6;
            issue(KIND_FIRST, ~side, match_a);
            issue(KIND_CANDIDATE2, ~side, match_b);
            if (index % 3 == 2) begin
                expect_result(cycle + 6, flags[0], ~side);
            end
            repeat (delay) begin
                @(negedge clk);
                rd_enable = 1'b0;
            end
            kill[~side] = (index % 3 != 2);
            kill[side]  = (index % 3 == 2);
            idle(1);

            // Output stalls on every fourth case
            tri_ready = (index % 4 != 1);
            idle(24);
            tri_ready = 1'b1;
            idle(2);
            if (!check_idle) fail("not idle after the case");
            if (!triple_free) fail("triple register still busy");
        end

        $display("edge_check: %0d cases, %0d results, %0d triples", case_total, results_seen, triples_seen);
        if (errors == 0) begin
            $display("PASS edge_check");
        end else begin
            $display("FAIL edge_check: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #(PERIOD * 200000);
        $fatal(1, "watchdog");
    end

endmodule
