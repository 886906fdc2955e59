// ----------------------------------------------------------------------------
// sampler_tb.sv   sampler and edge check against the model
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module sampler_tb;

    localparam real PERIOD = 12.0;

    localparam READS_MAX   = 40000;
    localparam EVENTS_MAX  = 40000;
    localparam TRIPLES_MAX = 4000;

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------

    string      name;
    reg [31:0]  config_word [0:16];
    reg [95:0]  memory      [0:511];
    reg [51:0]  reads       [0:READS_MAX - 1];
    reg [31:0]  attempts    [0:EVENTS_MAX - 1];
    reg [31:0]  fails       [0:EVENTS_MAX - 1];
    reg [351:0] triples     [0:TRIPLES_MAX - 1];

    wire [31:0] count         = config_word[0];
    wire [31:0] seed_value    = config_word[1];
    wire [31:0] cycles        = config_word[5];
    wire [31:0] drop_cycle    = config_word[6];
    wire [31:0] ready_mode    = config_word[7];
    wire [31:0] read_total    = config_word[8];
    wire [31:0] triple_total  = config_word[9];
    wire [31:0] attempt_total = config_word[10];
    wire [31:0] fail_total    = config_word[11];
    wire [31:0] cluster_low   = config_word[13];
    wire [31:0] cluster_high  = config_word[14];
    wire [31:0] excluded_a    = config_word[15];
    wire [31:0] excluded_b    = config_word[16];

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         run = 1'b0;
    reg         run_start = 1'b0;
    reg         draw_enable = 1'b0;
    reg         tri_ready = 1'b0;
    reg         wr_enable = 1'b0;
    reg  [8:0]  wr_addr = 9'd0;
    reg  [95:0] wr_data = 96'd0;

    wire        rd_enable;
    wire [8:0]  rd_addr;
    wire [2:0]  rd_kind;
    wire        rd_context;
    wire [95:0] rd_data;
    wire [1:0]  kill;
    wire        result_valid;
    wire        result_pass;
    wire        result_context;
    wire        triple_free;
    wire        check_idle;
    wire        attempt;
    wire        edge_fail;
    wire        front_idle;
    wire        tri_valid;
    wire [287:0] tri_data;
    wire [95:0] p1_data;

    always #(PERIOD / 2) clk = ~clk;

    pcr_match_store u_store (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (1'b0),
        .run       (run),
        .wr_enable (wr_enable),
        .wr_addr   (wr_addr),
        .wr_data   (wr_data),
        .rd_enable (rd_enable),
        .rd_addr   (rd_addr),
        .rd_data   (rd_data),
        .p1_enable (1'b0),
        .p1_addr   (9'd0),
        .p1_data   (p1_data)
    );

    pcr_sampler u_sampler (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .run_start      (run_start),
        .draw_enable    (draw_enable),
        .seed           (seed_value),
        .match_count    (count[9:0]),
        .rd_enable      (rd_enable),
        .rd_addr        (rd_addr),
        .rd_kind        (rd_kind),
        .rd_context     (rd_context),
        .kill           (kill),
        .result_valid   (result_valid),
        .result_pass    (result_pass),
        .result_context (result_context),
        .triple_free    (triple_free),
        .check_idle     (check_idle),
        .attempt        (attempt),
        .edge_fail      (edge_fail),
        .front_idle     (front_idle)
    );

    pcr_edge_check u_edge_check (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .run_start      (run_start),
        .edge_tolerance (config_word[2][7:0]),
        .edge_min       (config_word[3]),
        .area_min       (config_word[4][15:0]),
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
    // Checks
    // ------------------------------------------------------------------------

    integer cycle           = -1;
    integer errors          = 0;
    integer read_count      = 0;
    integer attempt_count   = 0;
    integer fail_count      = 0;
    integer triple_count    = 0;
    integer idle_since      = -1;
    integer idle_delay      = -1;
    integer drop_seen       = -1;
    integer index_of [bit [95:0]];
    integer pair_table [0:7][0:7];
    integer pair_total      = 0;
    integer cluster_pairs   = 0;
    integer cluster_triples = 0;
    integer last_fresh      = -1;
    reg     tri_valid_before = 1'b0;
    reg     enable_before    = 1'b0;

    task automatic fail(input string message);
        begin
            errors = errors + 1;
            if (errors <= 10) begin
                $error("%s cycle %0d: %s", name, cycle, message);
            end
        end
    endtask

    function automatic bit ready_at(input integer at);
        reg [63:0] hash;
        begin
            hash = at * 64'd2654435761;
            ready_at = (ready_mode == 0) || (hash[31:30] != 2'd0);
        end
    endfunction

    function automatic bit clustered(input reg [95:0] word);
        integer index;
        begin
            index = index_of[word];
            clustered = index >= cluster_low && index <= cluster_high;
        end
    endfunction

    function automatic bit allowed(input reg [95:0] word);
        integer index;
        begin
            index = index_of[word];
            allowed = index != excluded_a && index != excluded_b;
        end
    endfunction

    always @(posedge clk) begin
        if (rd_enable && cycle >= 1 && !enable_before) begin
            fail("read started with draw_enable low");
        end
        if (cycle >= 1 && cycle <= cycles) begin
            // Reads, exactly as the model issues them
            if (rd_enable) begin
                if (read_count >= read_total) begin
                    fail($sformatf("read %0d beyond the model's %0d", read_count, read_total));
                end else if (reads[read_count] !== {cycle[31:0], 3'd0, rd_context, 1'b0, rd_kind, 3'd0, rd_addr}) begin
                    fail($sformatf("read %0d is %0d/%0d/%0d, expected %h",
                                   read_count, rd_context, rd_kind, rd_addr, reads[read_count]));
                end
                if (rd_addr >= count) begin
                    fail($sformatf("index %0d not below N", rd_addr));
                end
                if (rd_kind == 3'd0 || rd_kind == 3'd3 || rd_kind == 3'd4) begin
                    if (last_fresh >= 0) begin
                        pair_table[last_fresh * 8 / count][rd_addr * 8 / count] += 1;
                        pair_total = pair_total + 1;
                        if (last_fresh >= 256 && last_fresh < 320 && rd_addr >= 256 && rd_addr < 320) begin
                            cluster_pairs = cluster_pairs + 1;
                        end
                    end
                    last_fresh = rd_addr;
                end
                read_count = read_count + 1;
            end

            // Attempt and failure pulses
            if (attempt) begin
                if (attempts[attempt_count] !== cycle) begin
                    fail($sformatf("attempt %0d, expected cycle %0d", attempt_count, attempts[attempt_count]));
                end
                attempt_count = attempt_count + 1;
            end
            if (edge_fail) begin
                if (fails[fail_count] !== cycle) begin
                    fail($sformatf("edge failure %0d, expected cycle %0d", fail_count, fails[fail_count]));
                end
                fail_count = fail_count + 1;
            end

            // Triples
            if (tri_valid && !tri_valid_before) begin
                if (triples[triple_count][351:320] !== cycle) begin
                    fail($sformatf("triple %0d valid, expected cycle %0d", triple_count, triples[triple_count][351:320]));
                end
            end
            if (tri_valid && tri_ready) begin
                if (triples[triple_count] !== {triples[triple_count][351:320], cycle[31:0], tri_data}) begin
                    fail($sformatf("triple %0d differs from the model", triple_count));
                end
                if (tri_data[95:0] == tri_data[191:96] || tri_data[95:0] == tri_data[287:192]
                    || tri_data[191:96] == tri_data[287:192]) begin
                    fail("triple repeats a match");
                end
                if (!(allowed(tri_data[95:0]) && allowed(tri_data[191:96]) && allowed(tri_data[287:192]))) begin
                    fail("triple holds an outlier");
                end
                if (clustered(tri_data[95:0]) && clustered(tri_data[191:96]) && clustered(tri_data[287:192])) begin
                    cluster_triples = cluster_triples + 1;
                end
                triple_count = triple_count + 1;
            end
            tri_valid_before = tri_valid & ~tri_ready;
        end

        // Idle level
        if (cycle >= 1) begin
            if (draw_enable && front_idle) begin
                fail("front_idle high while drawing");
            end
            if (!draw_enable && enable_before) begin
                drop_seen = cycle;
                idle_since = -1;
            end
            if (!draw_enable && front_idle && idle_since < 0) begin
                idle_since = cycle;
                idle_delay = cycle - drop_seen;
            end
            if (!draw_enable && idle_since >= 0 && !front_idle) begin
                fail("front_idle fell without drawing");
            end
        end
        enable_before = draw_enable;
        cycle = cycle + 1;
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    real    chi_square;
    real    expected;
    integer row;
    integer column;

    initial begin
        if (!$value$plusargs("case=%s", name)) begin
            name = "uniform";
        end
        $readmemh({"tests/cases/sampler/", name, "_config.hex"}, config_word);
        $readmemh({"tests/cases/sampler/", name, "_memory.hex"}, memory);
        $readmemh({"tests/cases/sampler/", name, "_reads.hex"}, reads);
        $readmemh({"tests/cases/sampler/", name, "_attempts.hex"}, attempts);
        $readmemh({"tests/cases/sampler/", name, "_fails.hex"}, fails);
        $readmemh({"tests/cases/sampler/", name, "_triples.hex"}, triples);
        for (row = 0; row < 8; row = row + 1) begin
            for (column = 0; column < 8; column = column + 1) begin
                pair_table[row][column] = 0;
            end
        end
        for (row = 0; row < count; row = row + 1) begin
            index_of[memory[row]] = row;
        end

        // Load the store through port 0
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        for (row = 0; row < count; row = row + 1) begin
            @(negedge clk);
            wr_enable = 1'b1;
            wr_addr   = row;
            wr_data   = memory[row];
        end
        @(negedge clk);
        wr_enable = 1'b0;
        repeat (3) @(negedge clk);
        run = 1'b1;

        // Cycle 0 carries run_start; draw_enable is high from cycle 1
        cycle = -1;
        @(negedge clk);
        run_start = 1'b1;
        tri_ready = ready_at(0);
        while (cycle < cycles) begin
            @(negedge clk);
            run_start   = 1'b0;
            draw_enable = (cycle >= 1) && (cycle < drop_cycle);
            tri_ready   = ready_at(cycle);
        end
        @(negedge clk);
        draw_enable = 1'b0;
        tri_ready   = 1'b1;
        repeat (40) @(negedge clk);

        // Totals
        if (read_count != read_total) fail($sformatf("%0d reads, model %0d", read_count, read_total));
        if (triple_count != triple_total) fail($sformatf("%0d triples, model %0d", triple_count, triple_total));
        if (attempt_count != attempt_total) fail($sformatf("%0d attempts, model %0d", attempt_count, attempt_total));
        if (fail_count != fail_total) fail($sformatf("%0d edge failures, model %0d", fail_count, fail_total));
        if (!front_idle) fail("front_idle low at the end");
        if (cluster_high != 0 && cluster_triples == 0) fail("no triple inside the inlier cluster");
        if (ready_mode == 0 && (idle_delay < 0 || idle_delay > 28)) begin
            fail($sformatf("front_idle %0d cycles after draw_enable fell", idle_delay));
        end

        // Pairs of consecutive drawn indices
        if (count == 512) begin
            expected = pair_total / 64.0;
            chi_square = 0.0;
            for (row = 0; row < 8; row = row + 1) begin
                for (column = 0; column < 8; column = column + 1) begin
                    chi_square = chi_square + (pair_table[row][column] - expected) ** 2 / expected;
                end
            end
            $display("%s: %0d index pairs, chi-square %0.1f over 63 degrees, %0d pairs inside 256 to 319",
                     name, pair_total, chi_square, cluster_pairs);
            if (chi_square > 120.0) fail("index pairs are not uniform");
            if (cluster_pairs == 0) fail("no index pair inside 256 to 319");
        end

        $display("%s: %0d cycles, %0d reads, %0d attempts, %0d edge failures, %0d triples (%0d in the cluster), idle %0d cycles after drawing",
                 name, cycles, read_count, attempt_count, fail_count, triple_count, cluster_triples, idle_delay);
        if (errors == 0) begin
            $display("PASS sampler %s", name);
        end else begin
            $display("FAIL sampler %s: %0d errors", name, errors);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #(PERIOD * 200000);
        $fatal(1, "watchdog");
    end

endmodule
