// ----------------------------------------------------------------------------
// pcr_scan_capture_tb.sv   scan capture of a netlist against its reference
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module pcr_scan_capture_tb;

    // Random source
    function automatic bit [31:0] next_random(ref bit [63:0] random);
        random ^= random << 13;
        random ^= random >> 7;
        random ^= random << 17;
        return random[63:32];
    endfunction

    `include "scan_capture_map.svh"

    localparam int SHIFT_PERIOD   = 40;
    localparam int CLK_PERIOD     = 10;
    localparam int REG_CLK_PERIOD = 20;
    localparam int REPORTED       = 20;

    // Kinds of comparison
    localparam int STUCK_AT        = 0;
    localparam int LAUNCH_CAPTURE  = 1;
    localparam int OUTPUTS_LOADED  = 2;
    localparam int OUTPUTS_CAPTURE = 3;
    localparam int KINDS           = 4;

    // One pattern in REG_CLK_SHARE captures on reg_clk where the level has it
    localparam int REG_CLK_SHARE = 4;

    int        patterns = 64;
    bit [63:0] random = 64'h2545_f491_4f6c_dd1d;
    int        seed;

    logic load_bits [CHAINS][LONGEST];
    logic next_bits [CHAINS][LONGEST];

    int     unload_pattern;
    int     unload_kind;
    longint chain_bits = 0;
    longint chain_unknown = 0;
    longint changed_bits [CHAINS];
    longint output_bits = 0;
    longint output_unknown = 0;
    int     loads = 0;
    int     reg_clk_patterns = 0;
    int     mismatches = 0;
    int     chain_mismatches [CHAINS][2];
    int     kind_mismatches [KINDS];

    string kind_name [KINDS] = '{"stuck-at", "launch-off-capture", "outputs after load", "outputs after capture"};

    task automatic mismatch(input int kind, input int pattern, input string place, input logic routed,
                            input logic expected);
        mismatches++;
        kind_mismatches[kind]++;
        if (mismatches <= REPORTED) begin
            $display("ERROR: pattern %0d %s, %s: routed %b, reference %b", pattern, kind_name[kind], place,
                     routed, expected);
        end
    endtask

    // Unload compares each bit as it reaches scan_out
    task automatic shift_chains(input bit unload);
        int position;
        logic expected;

        for (int cycle = 0; cycle < LONGEST; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (unload && cycle < LENGTH[chain]) begin
                    position = LENGTH[chain] - 1 - cycle;
                    expected = next_bits[chain][position];
                    chain_bits++;
                    if (expected === 1'bx) begin
                        chain_unknown++;
                    end
                    if (scan_out[chain] !== expected) begin
                        chain_mismatches[chain][unload_kind]++;
                        mismatch(unload_kind, unload_pattern,
                                 $sformatf("chain %0d position %0d %s", chain, position, flop_name[chain][position]),
                                 scan_out[chain], expected);
                    end
                end
                position = LONGEST - 1 - cycle;
                scan_in[chain] = (position < LENGTH[chain]) ? load_bits[chain][position] : 1'b0;
            end
            #(SHIFT_PERIOD / 4);
            clk = 1'b1;
            reg_clk = 1'b1;
            #(SHIFT_PERIOD / 2);
            clk = 1'b0;
            reg_clk = 1'b0;
            #(SHIFT_PERIOD / 4);
        end
    endtask

    task automatic compare_outputs(input int kind, input int pattern);
        for (int index = 0; index < OUTPUT_BITS; index++) begin
            output_bits++;
            if (reference_outputs[index] === 1'bx) begin
                output_unknown++;
            end
            if (dut_outputs[index] !== reference_outputs[index]) begin
                mismatch(kind, pattern, output_name(index), dut_outputs[index], reference_outputs[index]);
            end
        end
    endtask

    task automatic pulse(input bit on_reg_clk, input logic level);
        if (on_reg_clk) begin
            reg_clk = level;
            reference_reg_clk = level;
        end else begin
            clk = level;
            reference_clk = level;
        end
    endtask

    // The reference takes the state shifted in, and the memories of the
    // routed side, which the shift has clocked, just before the capture.
    task automatic capture(input bit launch, input bit on_reg_clk, input int pattern);
        int half_period = on_reg_clk ? REG_CLK_PERIOD / 2 : CLK_PERIOD / 2;

        loads++;
        #10;
        scan_en = 1'b0;
        #10;
        load_reference(load_bits);
        copy_memories();
        #5;
        compare_outputs(OUTPUTS_LOADED, pattern);
        #5;

        repeat (launch ? 2 : 1) begin
            pulse(on_reg_clk, 1'b1);
            #(half_period);
            pulse(on_reg_clk, 1'b0);
            #(half_period);
        end

        #10;
        compare_outputs(OUTPUTS_CAPTURE, pattern);
        read_reference(next_bits);
        for (int chain = 0; chain < CHAINS; chain++) begin
            for (int position = 0; position < LENGTH[chain]; position++) begin
                changed_bits[chain] += (next_bits[chain][position] !== load_bits[chain][position]);
            end
        end
        unload_pattern = pattern;
        unload_kind = launch ? LAUNCH_CAPTURE : STUCK_AT;
        scan_en = 1'b1;
        #10;
    endtask

    initial begin
        bit on_reg_clk;
        bit [31:0] word;

        void'($value$plusargs("patterns=%d", patterns));
        if ($value$plusargs("seed=%d", seed)) begin
            random = {32'h2545_f491, seed[31:0]} | 64'd1;
        end
        report_flops();
        fill_memories(random);

        for (int pattern = 0; pattern < patterns; pattern++) begin
            on_reg_clk = TWO_CLOCKS && (pattern % REG_CLK_SHARE == REG_CLK_SHARE - 1);
            reg_clk_patterns += on_reg_clk;
            drive_inputs(random);
            for (int chain = 0; chain < CHAINS; chain++) begin
                for (int position = 0; position < LONGEST; position++) begin
                    if (position % 32 == 0) begin
                        word = next_random(random);
                    end
                    load_bits[chain][position] = word[position % 32];
                end
            end

            $display("pattern %0d: capture on %s", pattern, on_reg_clk ? "reg_clk" : "clk");

            // The same load for both captures
            shift_chains(pattern > 0);
            capture(1'b0, on_reg_clk, pattern);
            shift_chains(1'b1);
            capture(1'b1, on_reg_clk, pattern);
        end
        shift_chains(1'b1);

        // Summary
        $display("patterns: %0d, %0d of them captured on reg_clk", patterns, reg_clk_patterns);
        $display("loads: %0d, each of %0d shift cycles", loads, LONGEST);
        $display("chain bits compared: %0d, %0d unknown on both sides", chain_bits, chain_unknown);
        $display("output bits compared: %0d, %0d unknown on both sides", output_bits, output_unknown);
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d: %0d flops, %0d bits changed by the captures, mismatches %0d stuck-at, %0d launch-off-capture",
                     chain, LENGTH[chain], changed_bits[chain], chain_mismatches[chain][STUCK_AT],
                     chain_mismatches[chain][LAUNCH_CAPTURE]);
        end
        for (int kind = 0; kind < KINDS; kind++) begin
            $display("mismatches %s: %0d", kind_name[kind], kind_mismatches[kind]);
        end
        $display("registers outside the chains or the reference: %0d, %0d unexplained", FOUND_FLOPS,
                 UNEXPLAINED_FLOPS);
        if (mismatches == 0 && UNEXPLAINED_FLOPS == 0 && chain_bits > 0 && patterns > 0) begin
            $display("SCAN CAPTURE PASS");
        end else begin
            $display("SCAN CAPTURE FAIL");
        end
        $finish;
    end

endmodule
