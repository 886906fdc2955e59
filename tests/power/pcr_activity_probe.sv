// ----------------------------------------------------------------------------
// pcr_activity_probe.sv   use of units, register banks and SRAM ports
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module pcr_activity_probe (
    input wire clk
);

    localparam int ITEMS = 68;

    typedef struct {
        string section;
        string name;
        int    bits;
        string clock;
        string condition;
    } item_t;

    item_t      items [ITEMS];
    longint     counts [ITEMS];
    longint     cycles = 0;
    logic [ITEMS-1:0] active;

    // ------------------------------------------------------------------------
    // What is counted
    // ------------------------------------------------------------------------
    // Names resolve upward into the pcr_top that the probe is bound to. Each
    // value is taken just before the rising edge, as the registers, clock
    // gates and macros sample it.
    always @(*) begin

        // Frame phases
        active[0]  = u_sprt_ctrl.phase == 2'd0;
        active[1]  = u_sprt_ctrl.phase == 2'd1;
        active[2]  = u_sprt_ctrl.phase == 2'd2;
        active[3]  = u_sprt_ctrl.phase == 2'd3;

        // SRAM ports, selected while csb is low
        active[4]  = !u_match_store.u_bank0.u_macro.csb0;
        active[5]  = !u_match_store.u_bank0.u_macro.csb1;
        active[6]  = !u_match_store.u_bank1.u_macro.csb0;
        active[7]  = !u_match_store.u_bank1.u_macro.csb1;
        active[8]  = !u_match_store.u_bank2.u_macro.csb0;
        active[9]  = !u_match_store.u_bank2.u_macro.csb1;
        active[10] = !u_hyp_queue.u_bank0.u_macro.csb0;
        active[11] = !u_hyp_queue.u_bank0.u_macro.csb1;
        active[12] = !u_hyp_queue.u_bank1.u_macro.csb0;
        active[13] = !u_hyp_queue.u_bank1.u_macro.csb1;
        active[14] = !u_hyp_queue.u_bank2.u_macro.csb0;
        active[15] = !u_hyp_queue.u_bank2.u_macro.csb1;
        active[16] = !u_hyp_queue.u_bank3.u_macro.csb0;
        active[17] = !u_hyp_queue.u_bank3.u_macro.csb1;
        active[18] = !u_hyp_queue.u_bank4.u_macro.csb0;
        active[19] = !u_hyp_queue.u_bank4.u_macro.csb1;
        active[20] = !u_match_store.u_bank0.u_macro.csb0 & !u_match_store.u_bank0.u_macro.web0;
        active[21] = !u_hyp_queue.u_bank0.u_macro.csb0 & !u_hyp_queue.u_bank0.u_macro.web0;

        // Lanes
        active[22] = !u_lane0.res_idle;
        active[23] = !u_lane1.res_idle;
        active[24] = !u_lane2.res_idle;
        active[25] = !u_lane3.res_idle;
        active[26] = u_lane0.u_clock_gate.enable;
        active[27] = u_lane1.u_clock_gate.enable;
        active[28] = u_lane2.u_clock_gate.enable;
        active[29] = u_lane3.u_clock_gate.enable;
        active[30] = u_lane0.take;
        active[31] = u_lane1.take;
        active[32] = u_lane2.take;
        active[33] = u_lane3.take;
        active[34] = u_lane0.in_load;
        active[35] = u_lane1.in_load;
        active[36] = u_lane2.in_load;
        active[37] = u_lane3.in_load;
        active[38] = u_lane0.in_valid;

        // Match input and store
        active[39] = u_match_in.in_accepted;
        active[40] = u_match_in.take;
        active[41] = !u_match_in.skid_valid & u_match_in.in_accepted & !u_match_in.take;
        active[42] = u_match_store.p0_enable | u_match_store.p1_enable;

        // Stream
        active[43] = u_stream.issue;
        active[44] = u_stream.read_pending;
        active[45] = u_stream.capture_valid;

        // Sampler and edge check
        active[46] = u_sampler.u_clock_gate.enable;
        active[47] = u_edge_check.u_clock_gate.enable;
        active[48] = u_edge_check.read_valid;

        // Solver
        active[49] = u_solver.u_clock_gate.enable;
        active[50] = u_solver.u_datapath.u_triple_gate.enable;
        active[51] = u_solver.u_clock_gate.enable & (|u_solver.u_datapath.group_enable);

        // Termination controller
        active[52] = |u_sprt_ctrl.res_valid;
        active[53] = u_sprt_ctrl.u_best_gate.enable;
        active[54] = u_sprt_ctrl.u_bound.u_clock_gate.enable;
        active[55] = u_sprt_ctrl.u_steps.u_clock_gate.enable;

        // Hypothesis queue
        active[56] = u_hyp_queue.u_head_gate.enable;
        active[57] = u_hyp_queue.u_load_gate.enable;
        active[58] = u_hyp_queue.g_shadow[0].u_shadow_gate.enable;
        active[59] = u_hyp_queue.g_shadow[1].u_shadow_gate.enable;
        active[60] = u_hyp_queue.g_shadow[2].u_shadow_gate.enable;
        active[61] = u_hyp_queue.g_shadow[3].u_shadow_gate.enable;

        // Pose output
        active[62] = u_pose_out.u_clock_gate.enable;
        active[63] = (u_pose_out.state == 3'd0 & u_pose_out.start) |
                     (u_pose_out.state == 3'd3 & u_pose_out.count == 4'd0) | (u_pose_out.state == 3'd4);

        // Register file
        active[64] = u_regs.write;
        active[65] = u_regs.u_copy_gate.enable;
        active[66] = u_regs.serve;
        active[67] = u_reg_bridge.cross_req;
    end

    // ------------------------------------------------------------------------
    // Descriptions
    // ------------------------------------------------------------------------
    function automatic item_t describe(input string section, input string name, input int bits,
                                       input string clock, input string condition);
        describe.section   = section;
        describe.name      = name;
        describe.bits      = bits;
        describe.clock     = clock;
        describe.condition = condition;
    endfunction

    localparam int LIVE_BITS = 235;

    initial begin
        items[0]  = describe("phase", "load", 0, "", "phase 0");
        items[1]  = describe("phase", "run", 0, "", "phase 1");
        items[2]  = describe("phase", "drain", 0, "", "phase 2");
        items[3]  = describe("phase", "output", 0, "", "phase 3");

        for (int bank = 0; bank < 3; bank++) begin
            items[4 + 2 * bank] = describe("sram", $sformatf("u_match_store.u_bank%0d port 0", bank), 32, "clk",
                                           "csb0 low");
            items[5 + 2 * bank] = describe("sram", $sformatf("u_match_store.u_bank%0d port 1", bank), 32, "clk",
                                           "csb1 low");
        end
        for (int bank = 0; bank < 5; bank++) begin
            items[10 + 2 * bank] = describe("sram", $sformatf("u_hyp_queue.u_bank%0d port 0", bank), 32, "clk",
                                            "csb0 low");
            items[11 + 2 * bank] = describe("sram", $sformatf("u_hyp_queue.u_bank%0d port 1", bank), 32, "clk",
                                            "csb1 low");
        end
        items[20] = describe("sram", "u_match_store writes", 96, "clk", "csb0 and web0 low");
        items[21] = describe("sram", "u_hyp_queue writes", 160, "clk", "csb0 and web0 low");

        for (int lane = 0; lane < 4; lane++) begin
            items[22 + lane] = describe("lane", $sformatf("u_lane%0d busy", lane), 0, "", "res_idle low");
            items[26 + lane] = describe("lane", $sformatf("u_lane%0d gated registers", lane), 716, "gate",
                                        "active or in_load");
            items[30 + lane] = describe("lane", $sformatf("u_lane%0d match taken", lane), 0, "", "take");
            items[34 + lane] = describe("lane", $sformatf("u_lane%0d in_hyp, in_llr", lane), 204, "none",
                                        "in_load");
        end
        items[38] = describe("lane", "in_match of every lane", 96, "none", "in_valid");

        items[39] = describe("unit", "u_match_in in_data", $bits(u_match_in.in_data), "none", "in_accepted");
        items[40] = describe("unit", "u_match_in wr_data, wr_addr",
                             $bits(u_match_in.wr_data) + $bits(u_match_in.wr_addr), "enable", "take");
        items[41] = describe("unit", "u_match_in skid_data", $bits(u_match_in.skid_data), "enable", "skid load");
        items[42] = describe("unit", "u_match_store ports", 0, "", "port 0 or port 1 selected");
        items[43] = describe("unit", "u_stream stream_addr", $bits(u_stream.stream_addr), "enable", "issue");
        items[44] = describe("unit", "u_stream capture_data", $bits(u_stream.capture_data), "none",
                             "read_pending");
        items[45] = describe("unit", "u_stream bc_data", $bits(u_stream.bc_data), "enable", "capture_valid");
        items[46] = describe("unit", "u_sampler all", 0, "gate", "gate enable");
        items[47] = describe("unit", "u_edge_check all", 0, "gate", "gate enable");
        items[48] = describe("unit", "u_edge_check capture_data", $bits(u_edge_check.capture_data), "gate",
                             "read_valid");
        items[49] = describe("unit", "u_solver all", 0, "gate", "gate enable");
        items[50] = describe("unit", "u_solver triple", $bits(u_solver.u_datapath.triple), "gate", "accept");
        items[51] = describe("unit", "u_solver group registers", 0, "gate", "any group enable");
        items[52] = describe("unit", "u_sprt_ctrl lane results", 0, "enable", "any res_valid");
        items[53] = describe("unit", "u_sprt_ctrl best_word", $bits(u_sprt_ctrl.best_word), "gate", "gate enable");
        items[54] = describe("unit", "u_sprt_ctrl u_bound", 0, "gate", "gate enable");
        items[55] = describe("unit", "u_sprt_ctrl u_steps", 0, "gate", "gate enable");
        items[56] = describe("unit", "u_hyp_queue head_data", $bits(u_hyp_queue.head_data), "gate", "read_pending");
        items[57] = describe("unit", "u_hyp_queue hyp_data, hyp_llr",
                             $bits(u_hyp_queue.hyp_data) + 3 * $bits(u_hyp_queue.hyp_llr_limit), "gate",
                             "consume");
        for (int lane = 0; lane < 4; lane++)
            items[58 + lane] = describe("unit", $sformatf("u_hyp_queue shadow %0d", lane), 156, "gate",
                                        $sformatf("grant[%0d]", lane));
        items[62] = describe("unit", "u_pose_out arithmetic", 0, "gate", "busy");
        items[63] = describe("unit", "u_pose_out pose_data", $bits(u_pose_out.pose_data), "enable",
                             "a field is written");
        items[64] = describe("unit", "u_regs live registers", LIVE_BITS, "enable", "write");
        items[65] = describe("unit", "u_regs run copies", LIVE_BITS - 1, "gate", "cfg_copy");
        items[66] = describe("unit", "u_regs served_rdata", $bits(u_regs.served_rdata), "enable", "serve");
        items[67] = describe("unit", "u_reg_bridge request", 0, "", "cross_req seen in clk");
        foreach (counts[index]) counts[index] = 0;
    end

    // ------------------------------------------------------------------------
    // Counting
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        cycles <= cycles + 1;
        for (int index = 0; index < ITEMS; index++)
            if (active[index]) counts[index] <= counts[index] + 1;
    end

    // ------------------------------------------------------------------------
    // Report
    // ------------------------------------------------------------------------
    function automatic string left(input string text, input int width);
        left = text;
        while (left.len() < width) left = {left, " "};
    endfunction

    function automatic string right(input string text, input int width);
        right = text;
        while (right.len() < width) right = {" ", right};
    endfunction

    function automatic string row(input string section, input string name, input string bits,
                                  input string clock, input string condition, input string count,
                                  input string fraction);
        row = {"ACTIVITY ", left(section, 8), left(name, 32), right(bits, 5), "  ", left(clock, 7),
               left(condition, 27), right(count, 8), right(fraction, 10)};
    endfunction

    function automatic bit same_counts(input int first, input int last);
        same_counts = 1'b1;
        for (int index = first + 2; index <= last; index += 2)
            if (counts[index] != counts[first]) same_counts = 1'b0;
    endfunction

    final begin
        int faults;

        $display("%s", row("section", "item", "bits", "clock", "counted when", "cycles", "fraction"));
        for (int index = 0; index < ITEMS; index++)
            $display("%s", row(items[index].section, items[index].name,
                               items[index].bits > 0 ? $sformatf("%0d", items[index].bits) : "-",
                               items[index].clock == "" ? "-" : items[index].clock, items[index].condition,
                               $sformatf("%0d", counts[index]),
                               $sformatf("%0.4f", cycles > 0 ? real'(counts[index]) / real'(cycles) : 0.0)));
        $display("%s", row("total", "clk cycles", "-", "clk", "every rising edge", $sformatf("%0d", cycles),
                           "1.0000"));

        // Banks that share one select agree, and the phases cover every cycle
        faults = 0;
        if (cycles == 0) begin
            $display("ACTIVITY ERROR no clock edge was counted");
            faults++;
        end
        if (!same_counts(4, 8) || !same_counts(5, 9)) begin
            $display("ACTIVITY ERROR the match banks disagree on their selects");
            faults++;
        end
        if (!same_counts(10, 18) || !same_counts(11, 19)) begin
            $display("ACTIVITY ERROR the queue banks disagree on their selects");
            faults++;
        end
        if (counts[0] + counts[1] + counts[2] + counts[3] != cycles) begin
            $display("ACTIVITY ERROR the phases cover %0d of %0d cycles", counts[0] + counts[1] + counts[2] + counts[3],
                     cycles);
            faults++;
        end
        $display("ACTIVITY %s", faults == 0 ? "PASS" : "FAIL");
    end

endmodule

bind pcr_top pcr_activity_probe u_activity_probe (
    .clk (clk)
);
