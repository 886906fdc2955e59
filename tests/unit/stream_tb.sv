// ----------------------------------------------------------------------------
// stream_tb.sv   stream order, rate and latency against the model
// ----------------------------------------------------------------------------
`timescale 1ns/1ps
`include "pcr_defines.vh"

module stream_tb;

    localparam real PERIOD     = 12.0;
    localparam      LANE_MULTS = `PCR_LANE_MULTS;
    localparam      CASES      = 6;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         run = 1'b0;
    reg         stream_enable = 1'b0;
    reg  [9:0]  match_count = 10'd0;
    reg         wr_enable = 1'b0;
    reg  [8:0]  wr_addr = 9'd0;
    reg  [95:0] wr_data = 96'd0;

    wire        p1_enable;
    wire [8:0]  p1_addr;
    wire [95:0] p1_data;
    wire [95:0] rd_data;
    wire        bc_valid;
    wire [95:0] bc_data;

    always #(PERIOD / 2) clk = ~clk;

    pcr_match_store u_store (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (1'b0),
        .run       (run),
        .wr_enable (wr_enable),
        .wr_addr   (wr_addr),
        .wr_data   (wr_data),
        .rd_enable (1'b0),
        .rd_addr   (9'd0),
        .rd_data   (rd_data),
        .p1_enable (p1_enable),
        .p1_addr   (p1_addr),
        .p1_data   (p1_data)
    );

    pcr_stream u_dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .stream_enable (stream_enable),
        .match_count   (match_count),
        .p1_enable     (p1_enable),
        .p1_addr       (p1_addr),
        .p1_data       (p1_data),
        .bc_valid      (bc_valid),
        .bc_data       (bc_data)
    );

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------

    reg [95:0]  memory [0:511];
    reg [7:0]   timing [0:10];
    reg [11:0]  counts [0:CASES - 1];
    reg [107:0] expect_words [0:1100];

    integer step;
    integer latency;

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    integer cycle = 0;
    integer errors = 0;
    integer issued = 0;
    integer received = 0;
    integer last_issue = -1;
    integer last_receive = -1;
    integer issue_cycles [$];
    integer issue_addresses [$];
    integer total_received = 0;
    integer receive_limit = 0;
    string  label;

    task automatic fail(input string message);
        begin
            errors = errors + 1;
            if (errors <= 10) begin
                $error("%s cycle %0d: %s", label, cycle, message);
            end
        end
    endtask

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (run && rst_n) begin
            // Address register, probed as the lane latency is measured from it
            if (u_dut.stream_addr_valid) begin
                if (last_issue >= 0 && cycle - last_issue != step) begin
                    fail($sformatf("addresses %0d cycles apart, step %0d", cycle - last_issue, step));
                end
                if (u_dut.stream_addr !== expect_words[issued][104:96]) begin
                    fail($sformatf("address %0d, expected %0d", u_dut.stream_addr, expect_words[issued][104:96]));
                end
                if (!p1_enable || p1_addr !== u_dut.stream_addr) fail("port 1 does not follow stream_addr");
                issue_cycles.push_back(cycle);
                issue_addresses.push_back(u_dut.stream_addr);
                last_issue = cycle;
                issued = issued + 1;
            end else if (p1_enable) begin
                fail("port 1 read without stream_addr_valid");
            end

            // Broadcast
            if (bc_valid) begin
                if (issue_cycles.size() == 0) begin
                    fail("broadcast without a read");
                end else begin
                    if (cycle - issue_cycles[0] != latency) begin
                        fail($sformatf("broadcast %0d cycles after its address", cycle - issue_cycles[0]));
                    end
                    if (bc_data !== expect_words[received][95:0]) begin
                        fail($sformatf("broadcast %0d differs", received));
                    end
                    void'(issue_cycles.pop_front());
                    void'(issue_addresses.pop_front());
                end
                if (last_receive >= 0 && cycle - last_receive < step) fail("broadcasts closer than the step");
                last_receive = cycle;
                received = received + 1;
                total_received = total_received + 1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    integer index;
    integer count;
    integer length;

    initial begin
        $readmemh("tests/cases/stream/memory.hex", memory);
        $readmemh("tests/cases/stream/timing.hex", timing);
        $readmemh("tests/cases/stream/counts.hex", counts);
        step    = timing[LANE_MULTS];
        latency = timing[10];
        label   = "load";

        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        for (index = 0; index < 512; index = index + 1) begin
            @(negedge clk);
            wr_enable = 1'b1;
            wr_addr   = index;
            wr_data   = memory[index];
        end
        @(negedge clk);
        wr_enable = 1'b0;
        @(negedge clk);
        run = 1'b1;

        for (index = 0; index < CASES; index = index + 1) begin
            count = counts[index];
            label = $sformatf("N = %0d", count);
            case (count)
                512: $readmemh("tests/cases/stream/expect_512.hex", expect_words);
                511: $readmemh("tests/cases/stream/expect_511.hex", expect_words);
                97:  $readmemh("tests/cases/stream/expect_97.hex", expect_words);
                10:  $readmemh("tests/cases/stream/expect_10.hex", expect_words);
                3:   $readmemh("tests/cases/stream/expect_3.hex", expect_words);
                default: $readmemh("tests/cases/stream/expect_1.hex", expect_words);
            endcase
            length = 2 * count + 5;
            match_count = count;
            issued = 0;
            received = 0;
            last_issue = -1;
            last_receive = -1;

            // The first address follows stream_enable by one cycle, so this
            // many cycles of stream_enable give exactly length addresses.
            @(negedge clk);
            stream_enable = 1'b1;
            repeat ((length - 1) * step + 1) @(negedge clk);
            stream_enable = 1'b0;
            repeat (latency + step + 2) @(negedge clk);
            if (issued != length) fail($sformatf("%0d addresses, expected %0d", issued, length));
            if (received != length) fail($sformatf("%0d of %0d broadcasts", received, length));
            if (issue_cycles.size() != 0) fail("reads left without broadcast");
            $display("stream: LANE_MULTS %0d, N = %0d: %0d matches, one every %0d cycles, latency %0d",
                     LANE_MULTS, count, received, step, latency);
        end

        if (errors == 0) begin
            $display("PASS stream LANE_MULTS %0d", LANE_MULTS);
        end else begin
            $display("FAIL stream LANE_MULTS %0d: %0d errors", LANE_MULTS, errors);
        end
        $finish;
    end

    initial begin
        #(PERIOD * 100000);
        $fatal(1, "watchdog");
    end

endmodule
