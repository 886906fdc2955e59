// ----------------------------------------------------------------------------
// reg_bridge_tb.sv   register port across both clocks and resets
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module reg_bridge_tb;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------
    reg  clk = 1'b0;
    reg  reg_clk = 1'b0;
    reg  rst_pin_n = 1'b1;
    reg  reg_rst_pin_n = 1'b1;

    initial begin
        #1;
        rst_pin_n = 1'b0;
        reg_rst_pin_n = 1'b0;
    end

    always #6 clk = ~clk;

    initial begin
        #3.3;
        forever #10 reg_clk = ~reg_clk;
    end

    wire core_rst_n;
    wire ctrl_rst_n;

    pcr_reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_in_n  (rst_pin_n),
        .test_mode (1'b0),
        .rst_out_n (core_rst_n)
    );

    pcr_reset_sync u_reg_reset_sync (
        .clk       (reg_clk),
        .rst_in_n  (reg_rst_pin_n),
        .test_mode (1'b0),
        .rst_out_n (ctrl_rst_n)
    );

    // ------------------------------------------------------------------------
    // Bridge and register file
    // ------------------------------------------------------------------------
    reg         reg_req = 1'b0;
    reg         reg_write = 1'b0;
    reg  [7:0]  reg_addr = 8'd0;
    reg  [31:0] reg_wdata = 32'd0;
    wire        reg_ack;
    wire [31:0] reg_rdata;

    wire        cross_req;
    wire        held_write;
    wire [5:0]  held_addr;
    wire [31:0] held_wdata;
    wire        held_tag;
    wire        cross_ack;
    wire        served_tag;
    wire [31:0] served_rdata;

    pcr_reg_bridge u_reg_bridge (
        .reg_clk      (reg_clk),
        .reg_rst_n    (ctrl_rst_n),
        .reg_req      (reg_req),
        .reg_write    (reg_write),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .cross_req    (cross_req),
        .held_write   (held_write),
        .held_addr    (held_addr),
        .held_wdata   (held_wdata),
        .held_tag     (held_tag),
        .cross_ack    (cross_ack),
        .served_tag   (served_tag),
        .served_rdata (served_rdata)
    );

    reg  [1:0]   phase = 2'd0;
    reg  [2:0]   stop_code = 3'd0;
    reg          best_valid = 1'b0;
    reg  [155:0] best_word = 156'd0;
    reg  [9:0]   best_count = 10'd0;
    reg  [9:0]   match_count = 10'd0;
    reg  [15:0]  hyp_count = 16'd0;
    reg  [15:0]  triple_count = 16'd0;
    reg  [19:0]  edge_fails = 20'd0;
    reg  [15:0]  solved_count = 16'd0;
    reg  [31:0]  run_cycles = 32'd0;
    reg  [31:0]  frame_count = 32'd0;
    reg          overflow_set = 1'b0;
    reg          saturated_set = 1'b0;
    reg          cfg_copy = 1'b0;

    wire         control_enable;
    wire [31:0]  cfg_residual_limit;
    wire [7:0]   cfg_edge_tolerance;
    wire [31:0]  cfg_edge_min;
    wire [15:0]  cfg_area_min;
    wire [15:0]  cfg_hyp_limit;
    wire [15:0]  cfg_triple_limit;
    wire [9:0]   cfg_min_inliers;
    wire [23:0]  cfg_confidence;
    wire [15:0]  cfg_sprt_delta;
    wire [15:0]  cfg_sprt_epsilon;
    wire [15:0]  cfg_sprt_limit;
    wire [31:0]  cfg_seed;

    pcr_regs u_regs (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (1'b0),
        .cross_req          (cross_req),
        .held_write         (held_write),
        .held_addr          (held_addr),
        .held_wdata         (held_wdata),
        .held_tag           (held_tag),
        .cross_ack          (cross_ack),
        .served_tag         (served_tag),
        .served_rdata       (served_rdata),
        .phase              (phase),
        .stop_code          (stop_code),
        .best_valid         (best_valid),
        .best_word          (best_word),
        .best_count         (best_count),
        .match_count        (match_count),
        .hyp_count          (hyp_count),
        .triple_count       (triple_count),
        .edge_fails         (edge_fails),
        .solved_count       (solved_count),
        .run_cycles         (run_cycles),
        .frame_count        (frame_count),
        .overflow_set       (overflow_set),
        .saturated_set      (saturated_set),
        .control_enable     (control_enable),
        .cfg_copy           (cfg_copy),
        .cfg_residual_limit (cfg_residual_limit),
        .cfg_edge_tolerance (cfg_edge_tolerance),
        .cfg_edge_min       (cfg_edge_min),
        .cfg_area_min       (cfg_area_min),
        .cfg_hyp_limit      (cfg_hyp_limit),
        .cfg_triple_limit   (cfg_triple_limit),
        .cfg_min_inliers    (cfg_min_inliers),
        .cfg_confidence     (cfg_confidence),
        .cfg_sprt_delta     (cfg_sprt_delta),
        .cfg_sprt_epsilon   (cfg_sprt_epsilon),
        .cfg_sprt_limit     (cfg_sprt_limit),
        .cfg_seed           (cfg_seed)
    );

    // ------------------------------------------------------------------------
    // Expected register contents
    // ------------------------------------------------------------------------
    reg  [31:0] reset_value [0:63];
    reg  [31:0] write_mask [0:63];
    reg  [31:0] model [0:63];
    integer     errors = 0;
    integer     accesses = 0;
    integer     longest = 0;
    integer     index;
    integer     offset;
    integer     hold;
    integer     seed = 5;

    initial begin
        for (index = 0; index < 64; index = index + 1) begin
            reset_value[index] = 32'd0;
            write_mask[index]  = 32'd0;
        end
        reset_value[6'h00] = 32'h50435203;
        reset_value[6'h01] = 32'h00000001;  write_mask[6'h01] = 32'h00000001;
        reset_value[6'h04] = 32'h00000400;  write_mask[6'h04] = 32'hffffffff;
        reset_value[6'h05] = 32'h00000010;  write_mask[6'h05] = 32'h000000ff;
        reset_value[6'h06] = 32'h00010000;  write_mask[6'h06] = 32'hffffffff;
        reset_value[6'h07] = 32'h00000800;  write_mask[6'h07] = 32'h0000ffff;
        reset_value[6'h08] = 32'h000007d0;  write_mask[6'h08] = 32'h0000ffff;
        reset_value[6'h09] = 32'h00004e20;  write_mask[6'h09] = 32'h0000ffff;
        reset_value[6'h0a] = 32'h00000008;  write_mask[6'h0a] = 32'h000003ff;
        reset_value[6'h0b] = 32'h00028f5c;  write_mask[6'h0b] = 32'h00ffffff;
        reset_value[6'h0c] = 32'h00000ccd;  write_mask[6'h0c] = 32'h0000ffff;
        reset_value[6'h0d] = 32'h00003333;  write_mask[6'h0d] = 32'h0000ffff;
        reset_value[6'h0e] = 32'h00000400;  write_mask[6'h0e] = 32'h0000ffff;
        reset_value[6'h0f] = 32'h1f2e3d4c;  write_mask[6'h0f] = 32'hffffffff;
    end

    task model_reset;
        begin
            for (index = 0; index < 64; index = index + 1) begin
                model[index] = reset_value[index];
            end
        end
    endtask

    // Read-only values driven by the testbench
    function [31:0] status_value(input [5:0] word);
        begin
            case (word)
                6'h02:   status_value = {26'd0, best_valid, stop_code, phase};
                6'h10:   status_value = best_word[31:0];
                6'h11:   status_value = best_word[63:32];
                6'h12:   status_value = best_word[95:64];
                6'h13:   status_value = best_word[127:96];
                6'h14:   status_value = {4'd0, best_word[155:128]};
                6'h15:   status_value = {22'd0, best_count};
                6'h16:   status_value = {22'd0, match_count};
                6'h18:   status_value = {16'd0, hyp_count};
                6'h19:   status_value = {16'd0, triple_count};
                6'h1a:   status_value = {12'd0, edge_fails};
                6'h1b:   status_value = {16'd0, solved_count};
                6'h1c:   status_value = run_cycles;
                6'h1d:   status_value = frame_count;
                default: status_value = 32'd0;
            endcase
        end
    endfunction

    function [31:0] expected(input [5:0] word);
        begin
            if (word == 6'h00 || write_mask[word] != 32'd0 || word == 6'h03) begin
                expected = model[word];
            end else begin
                expected = status_value(word);
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Requester on the control clock
    // ------------------------------------------------------------------------
    reg [31:0] read_data;
    reg        access_done;
    integer    hold_cycles = 0;

    task access(input write, input [7:0] addr, input [31:0] data, input integer limit);
        integer waited;
        begin
            @(posedge reg_clk);
            #1;
            reg_req   = 1'b1;
            reg_write = write;
            reg_addr  = addr;
            reg_wdata = data;
            waited    = 0;
            access_done = 1'b0;
            while (!access_done) begin
                @(posedge reg_clk);
                waited = waited + 1;
                if (reg_ack === 1'b1) begin
                    access_done = 1'b1;
                end else if (waited > 400) begin
                    $display("reg_bridge_tb: access to %h never acknowledged", addr);
                    errors = errors + 1;
                    access_done = 1'b1;
                end
            end
            read_data = reg_rdata;
            if (waited > limit) begin
                $display("reg_bridge_tb: access to %h took %0d cycles", addr, waited);
                errors = errors + 1;
            end
            if (waited > longest && limit == 12) begin
                longest = waited;
            end
            repeat (hold_cycles) @(posedge reg_clk);
            #1;
            reg_req   = 1'b0;
            reg_write = 1'b0;
            reg_addr  = $random(seed);
            reg_wdata = $random(seed);
            while (reg_ack !== 1'b0) begin
                @(posedge reg_clk);
                #1;
            end
            accesses = accesses + 1;
        end
    endtask

    task write_register(input [5:0] word, input [31:0] data);
        begin
            access(1'b1, {word, 2'b00}, data, 12);
            if (word == 6'h03) begin
                model[word] = model[word] & ~data;
            end else begin
                model[word] = (model[word] & ~write_mask[word]) | (data & write_mask[word]);
            end
        end
    endtask

    task check_read(input [5:0] word, input [1:0] low_bits);
        begin
            access(1'b0, {word, low_bits}, $random(seed), 12);
            if (read_data !== expected(word)) begin
                $display("reg_bridge_tb: read %h got %h, expected %h", word, read_data, expected(word));
                errors = errors + 1;
            end
        end
    endtask

    task check_all;
        integer word;
        begin
            for (word = 0; word < 32; word = word + 1) begin
                check_read(word, $random(seed));
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Reset controls
    // ------------------------------------------------------------------------
    task core_reset(input integer cycles);
        begin
            @(negedge clk);
            rst_pin_n = 1'b0;
            repeat (cycles) @(negedge clk);
            rst_pin_n = 1'b1;
        end
    endtask

    task control_reset(input integer cycles);
        begin
            @(negedge reg_clk);
            reg_rst_pin_n = 1'b0;
            repeat (cycles) @(negedge reg_clk);
            reg_rst_pin_n = 1'b1;
        end
    endtask

    // reg_ack low while the control reset is asserted, and no acknowledge while
    // the core is in reset
    always @(posedge reg_clk) begin
        if (!reg_rst_pin_n && reg_ack !== 1'b0) begin
            $display("reg_bridge_tb: reg_ack high during the control reset");
            errors = errors + 1;
        end
    end

    reg core_in_reset = 1'b1;

    always @(posedge clk) begin
        core_in_reset <= !core_rst_n;
        if (!core_rst_n && cross_ack !== 1'b0) begin
            $display("reg_bridge_tb: acknowledge while the core is in reset");
            errors = errors + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    reg [31:0] before_value;

    initial begin
        repeat (5) @(negedge reg_clk);
        model_reset;
        rst_pin_n = 1'b1;
        reg_rst_pin_n = 1'b1;
        repeat (4) @(negedge reg_clk);

        // Reset values, with the low address bits ignored
        check_all;

        // Register writes and read-only addresses
        for (index = 0; index < 32; index = index + 1) begin
            write_register(index, $random(seed));
        end
        check_all;

        // Status inputs read through
        best_word    = {$random(seed), $random(seed), $random(seed), $random(seed), $random(seed)};
        best_count   = $random(seed);
        match_count  = $random(seed);
        hyp_count    = $random(seed);
        triple_count = $random(seed);
        edge_fails   = $random(seed);
        solved_count = $random(seed);
        run_cycles   = $random(seed);
        frame_count  = $random(seed);
        phase        = 2'd3;
        stop_code    = 3'd4;
        best_valid   = 1'b1;
        check_all;
        check_read(6'h3f, 2'd0);

        // Flags, a set wins over a clear
        @(negedge clk);
        overflow_set = 1'b1;
        saturated_set = 1'b1;
        @(negedge clk);
        overflow_set = 1'b0;
        saturated_set = 1'b0;
        model[6'h03] = 32'd3;
        check_read(6'h03, 2'd0);
        write_register(6'h03, 32'd1);
        check_read(6'h03, 2'd0);
        fork
            write_register(6'h03, 32'd2);
            begin
                while (!u_regs.clear_flags) begin
                    @(negedge clk);
                end
                saturated_set = 1'b1;
                @(negedge clk);
                saturated_set = 1'b0;
            end
        join
        model[6'h03] = 32'd2;
        check_read(6'h03, 2'd0);

        // Copies for the run
        write_register(6'h0f, 32'd0);
        write_register(6'h04, 32'h12345678);
        @(negedge clk);
        cfg_copy = 1'b1;
        @(negedge clk);
        cfg_copy = 1'b0;
        if (cfg_seed !== 32'd1 || cfg_residual_limit !== 32'h12345678 ||
            cfg_sprt_limit !== model[6'h0e][15:0] || cfg_confidence !== model[6'h0b][23:0]) begin
            $display("reg_bridge_tb: configuration copy wrong");
            errors = errors + 1;
        end
        write_register(6'h04, 32'h0badf00d);
        if (cfg_residual_limit !== 32'h12345678) begin
            $display("reg_bridge_tb: copy changed by a write");
            errors = errors + 1;
        end

        // Core reset alone at every offset in a read, then a read right after
        for (offset = 0; offset < 240; offset = offset + 3) begin
            write_register(6'h04, 32'h0f0f0000 + offset);
            before_value = model[6'h04];
            fork
                access(1'b0, 8'h10, 32'd0, 400);
                begin
                    #(offset);
                    core_reset(4);
                end
            join
            model_reset;
            if (read_data !== before_value && read_data !== reset_value[6'h04]) begin
                $display("reg_bridge_tb: read across a core reset at %0d got %h", offset, read_data);
                errors = errors + 1;
            end
            while (core_in_reset) begin
                @(negedge clk);
            end
            check_read(6'h00, 2'd0);
            check_read(6'h04, 2'd0);
        end

        // Core reset while the requester holds an acknowledged request, so that
        // the core serves it again; the next request must not take that
        // acknowledge as its own
        for (hold = 3; hold < 9; hold = hold + 2) begin
            for (offset = 60; offset < 300; offset = offset + 2) begin
                hold_cycles = hold;
                fork
                    access(1'b0, 8'h10, 32'd0, 400);
                    begin
                        #(offset);
                        core_reset(4);
                    end
                join
                hold_cycles = 0;
                access(1'b0, 8'h00, 32'd0, 400);
                if (read_data !== 32'h50435203) begin
                    $display("reg_bridge_tb: read after a served-again request got %h (hold %0d, offset %0d)",
                             read_data, hold, offset);
                    errors = errors + 1;
                end
                while (core_in_reset) begin
                    @(negedge clk);
                end
            end
        end
        hold_cycles = 0;
        model_reset;

        // Core reset alone at every offset in a write
        for (offset = 0; offset < 240; offset = offset + 3) begin
            fork
                access(1'b1, 8'h14, 32'h000000a5, 400);
                begin
                    #(offset);
                    core_reset(4);
                end
            join
            while (core_in_reset) begin
                @(negedge clk);
            end
            model_reset;
            check_read(6'h00, 2'd0);
            access(1'b0, 8'h14, 32'd0, 12);
            if (read_data !== 32'h000000a5 && read_data !== 32'h00000010) begin
                $display("reg_bridge_tb: write across a core reset at %0d left %h", offset, read_data);
                errors = errors + 1;
            end
            model[6'h05] = read_data;
            check_read(6'h04, 2'd0);
        end

        // Control reset alone at every offset; core registers keep their values
        write_register(6'h06, 32'h00c0ffee);
        for (offset = 0; offset < 240; offset = offset + 3) begin
            fork
                access(1'b0, 8'h18, 32'd0, 400);
                begin
                    #(offset);
                    control_reset(4);
                end
            join
            if (read_data !== model[6'h06]) begin
                $display("reg_bridge_tb: read across a control reset at %0d got %h", offset, read_data);
                errors = errors + 1;
            end
            check_read(6'h00, 2'd0);
            check_read(6'h06, 2'd0);
        end

        // Write across a control reset
        for (offset = 0; offset < 240; offset = offset + 5) begin
            fork
                access(1'b1, 8'h1c, offset, 400);
                begin
                    #(offset);
                    control_reset(4);
                end
            join
            model[6'h07] = offset;
            check_read(6'h07, 2'd0);
            check_read(6'h06, 2'd0);
        end

        // Both resets together, and an access right after
        for (offset = 0; offset < 120; offset = offset + 7) begin
            fork
                access(1'b0, 8'h04, 32'd0, 400);
                begin
                    #(offset);
                    fork
                        core_reset(4);
                        control_reset(4);
                    join
                end
            join
            model_reset;
            while (core_in_reset) begin
                @(negedge clk);
            end
            check_read(6'h01, 2'd0);
        end

        // A request raised during each reset is served after it
        fork
            begin
                @(negedge reg_clk);
                reg_rst_pin_n = 1'b0;
                rst_pin_n = 1'b0;
                repeat (4) @(negedge reg_clk);
                reg_rst_pin_n = 1'b1;
                repeat (6) @(negedge reg_clk);
                rst_pin_n = 1'b1;
            end
            begin
                #15;
                access(1'b0, 8'h00, 32'd0, 400);
                if (read_data !== 32'h50435203) begin
                    $display("reg_bridge_tb: request during both resets got %h", read_data);
                    errors = errors + 1;
                end
            end
        join
        model_reset;
        check_all;

        $display("reg_bridge_tb: %0d accesses, longest %0d reg_clk cycles, %0d errors", accesses,
                 longest, errors);
        if (errors != 0) begin
            $error("reg_bridge_tb: FAIL");
        end else begin
            $display("reg_bridge_tb: PASS");
        end
        $finish;
    end

    initial begin
        #20000000;
        $error("reg_bridge_tb: watchdog");
        $finish;
    end

endmodule
