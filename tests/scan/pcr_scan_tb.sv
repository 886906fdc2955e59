// ----------------------------------------------------------------------------
// pcr_scan_tb.sv   scan shift through every chain of the netlist
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module pcr_scan_tb;

    localparam CHAINS  = 7;
    localparam PATTERN = 256;
    localparam LONGEST = 5000;

    reg                 clk = 1'b0;
    reg                 reg_clk = 1'b0;
    reg                 scan_en = 1'b1;
    reg                 test_mode = 1'b1;
    reg  [CHAINS-1:0]   scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0]   scan_out;
    wire                match_ready;
    wire                pose_valid;
    wire [111:0]        pose_data;
    wire [9:0]          pose_inliers;
    wire                reg_ack;
    wire [31:0]         reg_rdata;

    pcr_top dut (
        .clk          (clk),
        .rst_n        (1'b1),
        .reg_clk      (reg_clk),
        .reg_rst_n    (1'b1),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in),
        .scan_out     (scan_out),
        .match_valid  (1'b0),
        .match_ready  (match_ready),
        .match_data   (96'd0),
        .match_last   (1'b0),
        .pose_valid   (pose_valid),
        .pose_ready   (1'b0),
        .pose_data    (pose_data),
        .pose_inliers (pose_inliers),
        .reg_req      (1'b0),
        .reg_ack      (reg_ack),
        .reg_write    (1'b0),
        .reg_addr     (8'd0),
        .reg_wdata    (32'd0),
        .reg_rdata    (reg_rdata)
    );

    // Both clocks shift together at 25 MHz
    always #20 clk = ~clk;
    always #20 reg_clk = ~reg_clk;

    reg     [PATTERN-1:0] pattern [0:CHAINS-1];
    integer               expected [0:CHAINS-1];
    integer               measured [0:CHAINS-1];
    integer               errors = 0;
    integer               chain;
    integer               cycle;
    integer               bit_index;
    reg     [31:0]        state = 32'h1234_5678;

    task shift_once;
        input [CHAINS-1:0] value;
        begin
            scan_in = value;
            @(posedge clk);
            #1;
        end
    endtask

    initial begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            measured[chain] = -1;
            if (!$value$plusargs($sformatf("chain%0d=%%d", chain), expected[chain])) begin
                $display("ERROR: expected length of chain %0d not given", chain);
                errors = errors + 1;
            end
            for (bit_index = 0; bit_index < PATTERN; bit_index = bit_index + 1) begin
                state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
                pattern[chain][bit_index] = state[0];
            end
        end

        // Flush with zeros, then one marker bit measures each length
        repeat (LONGEST) shift_once({CHAINS{1'b0}});
        shift_once({CHAINS{1'b1}});
        for (cycle = 1; cycle <= LONGEST; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (scan_out[chain] === 1'b1 && measured[chain] < 0) begin
                    measured[chain] = cycle;
                end
            end
            shift_once({CHAINS{1'b0}});
        end

        // A pattern must come out unchanged after exactly the chain length
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (measured[chain] != expected[chain]) begin
                $display("ERROR: chain %0d is %0d flops long, expected %0d", chain, measured[chain], expected[chain]);
                errors = errors + 1;
            end
        end
        for (cycle = 0; cycle < PATTERN + LONGEST; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (measured[chain] > 0 && cycle >= measured[chain] && cycle - measured[chain] < PATTERN) begin
                    if (scan_out[chain] !== pattern[chain][cycle - measured[chain]]) begin
                        if (errors < 20) begin
                            $display("ERROR: chain %0d bit %0d came out as %b", chain, cycle - measured[chain], scan_out[chain]);
                        end
                        errors = errors + 1;
                    end
                end
            end
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                scan_in[chain] = (cycle < PATTERN) ? pattern[chain][cycle] : 1'b0;
            end
            @(posedge clk);
            #1;
        end

        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("chain %0d: %0d flops", chain, measured[chain]);
        end
        if (errors == 0) begin
            $display("SCAN PASS");
        end else begin
            $display("SCAN FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
