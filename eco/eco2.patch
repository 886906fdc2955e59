diff --git a/model/pcr_model/control.py b/model/pcr_model/control.py
index 1805402..8c2c8f4 100644
--- a/model/pcr_model/control.py
+++ b/model/pcr_model/control.py
@@ -167,7 +167,8 @@ def float_at_most(a, b):
 
 # The controller counts results while the bound unit works and owes it their
 # steps, so it stops up to this many results after the count at which Bound
-# is met. Every step is still taken, in order, so the count itself is exact.
+# is met. Every step is still taken, in order, while results count, also
+# after a triple-limit stop, so the count itself is exact.
 STOP_LATE_RESULTS = 52
 
 
diff --git a/rtl/pcr_regs.v b/rtl/pcr_regs.v
index 4b76f24..3b03830 100644
--- a/rtl/pcr_regs.v
+++ b/rtl/pcr_regs.v
@@ -239,7 +239,7 @@ module pcr_regs (
     wire [7:0] revision;
 
     pcr_revision #(
-        .REVISION (8'h02)
+        .REVISION (8'h03)
     ) u_revision (
         .revision (revision)
     );
diff --git a/rtl/pcr_sprt_ctrl.v b/rtl/pcr_sprt_ctrl.v
index 02f5c10..38e770a 100644
--- a/rtl/pcr_sprt_ctrl.v
+++ b/rtl/pcr_sprt_ctrl.v
@@ -244,6 +244,7 @@ module pcr_sprt_ctrl (
         .best_count   (best_count),
         .result_count (hyp_count),
         .step         (bound_step),
+        .owing        (load_allow),
         .busy         (bound_busy),
         .computing    (bound_computing),
         .met          (bound_met)
diff --git a/rtl/pcr_sprt_ctrl_bound.v b/rtl/pcr_sprt_ctrl_bound.v
index 6515a1e..05f0e01 100644
--- a/rtl/pcr_sprt_ctrl_bound.v
+++ b/rtl/pcr_sprt_ctrl_bound.v
@@ -14,6 +14,7 @@ module pcr_sprt_ctrl_bound (
     input  wire [9:0]  best_count,
     input  wire [15:0] result_count,
     input  wire        step,
+    input  wire        owing,
 
     output wire        busy,
     output wire        computing,
@@ -62,7 +63,12 @@ module pcr_sprt_ctrl_bound (
     reg         prod_one;
     reg         prod_zero;
 
-    assign busy      = (state != IDLE) || (owed != 6'd0) || restart;
+    // Owed steps count only until a stop by bound or hypothesis limit. No
+    // result is counted after it, so the steps are dropped and the drain
+    // does not wait for them.
+    wire owed_live = (owed != 6'd0) && owing;
+
+    assign busy      = (state != IDLE) || owed_live || restart;
     assign computing = (state != IDLE);
 
     // A new best restarts the unit in the next cycle, from the best count and
@@ -70,7 +76,7 @@ module pcr_sprt_ctrl_bound (
     // Results counted while the unit works are owed as steps. The count
     // saturates, which can only delay the stop.
     wire owe       = step && limit_valid;
-    wire take_step = (state == IDLE) && !setup && !restart && (owe || (owed != 6'd0));
+    wire take_step = (state == IDLE) && !setup && !restart && (owe || owed_live);
 
     wire work_clk;
 
diff --git a/tb/pcr_top_tb.sv b/tb/pcr_top_tb.sv
index 4b4c9be..0180ed0 100644
--- a/tb/pcr_top_tb.sv
+++ b/tb/pcr_top_tb.sv
@@ -34,7 +34,7 @@ module pcr_top_tb;
     localparam logic [7:0] ADDR_RUN_CYCLES     = 8'h70;
     localparam logic [7:0] ADDR_FRAME_COUNT    = 8'h74;
 
-    localparam logic [31:0] ID_VALUE = 32'h50435202;
+    localparam logic [31:0] ID_VALUE = 32'h50435203;
 
     // Register kinds and read masks, by word address
     localparam int KIND_UNMAPPED = 0;
@@ -266,6 +266,19 @@ module pcr_top_tb;
     int     slowest_first_access = 0;
     always @(posedge rst_n or posedge reg_rst_n) reset_release_cycle = reg_cycle;
 
+    // Last match of a frame accepted, and the pose offered
+    longint last_match_cycle = 0;
+    longint pose_offer_cycle = 0;
+    logic   pose_valid_before = 1'b0;
+
+    always @(posedge clk) begin
+        pose_valid_before <= pose_valid;
+        if (match_valid && match_ready && match_last)
+            last_match_cycle <= core_cycle;
+        if (pose_valid && !pose_valid_before)
+            pose_offer_cycle <= core_cycle;
+    end
+
     task automatic wait_core(input int cycles);
         repeat (cycles) @(negedge clk);
     endtask
@@ -536,7 +549,7 @@ module pcr_top_tb;
         logic [95:0] header;
         for (int index = 0; index < 1024; index++)
             frame_words[index] = '0;
-        path = {"build/eco1/src/tests/cases/frames/", name, ".hex"};
+        path = {"build/eco2/src/tests/cases/frames/", name, ".hex"};
         $readmemh(path, frame_words);
         header = frame_words[0];
         frame_name = name;
@@ -1777,7 +1790,7 @@ module pcr_top_tb;
         for (int number = 0; number < 6; number++) begin
             follow = number < 5 && number % 2 == 1;
             if (follow) begin
-                $readmemh($sformatf("build/eco1/src/tests/cases/frames/quick_%0d.hex", number + 1), next_words);
+                $readmemh($sformatf("build/eco2/src/tests/cases/frames/quick_%0d.hex", number + 1), next_words);
                 follow_word = next_words[3];
                 follow_enable = 1'b1;
             end
@@ -1824,15 +1837,52 @@ module pcr_top_tb;
     // with CONFIDENCE 0, where the bound unit does no work, give the
     // reference. The lanes score the same hypotheses in both until the
     // second result, so any difference is the wait behind the bound unit.
+    //
+    // The same pairs time the drain after the stop. Runs and results being
+    // equal, the pose is offered later with the bound only while the bound
+    // unit is still busy after the last of the other drain conditions. With
+    // the unit free the output phase begins 3 cycles after the last lane
+    // result, so the tail is 3 plus the difference. At HYP_LIMIT 2 the stop
+    // comes with lane 1's reject inside the computation for lane 0's new best
+    // (k = 1, 51 cycles), one step owed, and the restart and the step end
+    // some 450 cycles before lanes 0 and 1 report the hypotheses loaded
+    // just before the stop.
+    //
+    // A fourth pair, on frame owed_steps, shows the steps owed at the stop.
+    // Its 28 matches take a lane less than one solver frame and every
+    // hypothesis completes, so results come every 40 cycles in the order
+    // drawn and none is in flight at the stop. Result 767 is the one new
+    // best of the last four. Its restart (k = 1011111111b) takes 93 cycles
+    // and the steps that it starts take 95. Results 768 and 769 are counted
+    // during the restart and the second is the stop, so with the bound unit
+    // free the drain ends with the steps. Release 1.2 then takes two owed
+    // steps and ends the drain 3 cycles later, while ECO 2 drops them and its
+    // restart ends 3 cycles before the steps.
     localparam int BUSY_GAP_MIN       = 8;
     localparam int BUSY_GAP_MAX       = 48;
     localparam int FREE_RELOAD_CYCLES = 3;
     localparam int RELOAD_LIMIT       = 7;
+    localparam int FREE_DRAIN_CYCLES  = 3;
+    localparam int STOP_DRAIN_LIMIT   = 3;
+
+    // Outputs of a reload_busy pass that must not depend on the bound
+    typedef struct {
+        int           run_cycles;
+        int           drain_cycles;
+        int           status;
+        int           best;
+        int           hyps;
+        int           triples;
+        int           solved;
+        logic [155:0] hyp;
+        logic [111:0] pose;
+        logic [9:0]   pose_inliers;
+    } busy_pass_t;
 
-    task automatic reload_busy_frame(input logic [31:0] confidence, input int hyp_limit,
-                                     output int run_cycles, output int solved);
+    task automatic reload_busy_frame(input string name, input logic [31:0] confidence, input int hyp_limit,
+                                     output busy_pass_t pass);
         bit ok;
-        load_frame("reload_busy");
+        load_frame(name);
         reg_write_word(ADDR_SEED, frame_result[0][31:0]);
         reg_write_word(ADDR_RESIDUAL_LIMIT, frame_result[0][63:32]);
         reg_write_word(ADDR_EDGE_TOLERANCE, {24'h0, frame_result[0][87:80]});
@@ -1841,38 +1891,75 @@ module pcr_top_tb;
         reg_write_word(ADDR_SPRT_LIMIT, {16'h0, frame_result[1][71:56]});
         reg_write_word(ADDR_EDGE_MIN, frame_result[4][31:0]);
         reg_write_word(ADDR_AREA_MIN, {16'h0, frame_result[4][47:32]});
+        // The planted inliers are enough for the known pose
+        reg_write_word(ADDR_MIN_INLIERS, frame_planted);
         reg_write_word(ADDR_CONFIDENCE, confidence);
         reg_write_word(ADDR_HYP_LIMIT, hyp_limit);
         expect_stop = 2;
-        start_frame("reload_busy", 0);
+        start_frame(name, 0);
 
         // The expected result is the one at the frame's own HYP_LIMIT
         if (hyp_limit != int'(frame_result[0][79:64]))
             frame_expected = 1'b0;
         finish_run(EXPECT_POSE, 1'b0, ok);
+        pass.run_cycles = last_run_cycles;
+        pass.drain_cycles = int'(pose_offer_cycle - last_match_cycle) - last_run_cycles;
+        pass.status = last_status;
+        pass.best = last_best;
+        pass.hyps = last_hyps;
+        pass.triples = last_triples;
+        pass.solved = last_solved;
+        pass.hyp = last_hyp;
+        pass.pose = seen_pose;
+        pass.pose_inliers = seen_inliers;
         if (ok)
             release_pose(100, 0);
-        run_cycles = last_run_cycles;
-        solved = last_solved;
-        $display("reload_busy: CONFIDENCE 0x%06x, HYP_LIMIT %0d: RUN_CYCLES %0d, SOLVED_COUNT %0d",
-                 confidence, hyp_limit, run_cycles, solved);
+        $display("%s: CONFIDENCE 0x%06x, HYP_LIMIT %0d: RUN_CYCLES %0d, SOLVED_COUNT %0d, pose %0d cycles after the last match",
+                 name, confidence, hyp_limit, pass.run_cycles, pass.solved, pass.run_cycles + pass.drain_cycles);
+    endtask
+
+    // Both passes of a pair must agree on every output but the timing
+    task automatic compare_busy_passes(input string name, input int hyp_limit, input busy_pass_t free,
+                                       input busy_pass_t busy);
+        string tag;
+        tag = $sformatf("%s at HYP_LIMIT %0d with and without the bound", name, hyp_limit);
+        if (busy.status != free.status)
+            fail($sformatf("%s: STATUS 0x%02x and 0x%02x", tag, busy.status, free.status));
+        if (busy.best != free.best || busy.hyps != free.hyps || busy.triples != free.triples
+                || busy.solved != free.solved)
+            fail($sformatf("%s: BEST_INLIERS, HYP_COUNT, TRIPLE_COUNT, SOLVED_COUNT %0d %0d %0d %0d and %0d %0d %0d %0d",
+                           tag, busy.best, busy.hyps, busy.triples, busy.solved,
+                           free.best, free.hyps, free.triples, free.solved));
+        if (busy.hyp !== free.hyp || busy.pose !== free.pose || busy.pose_inliers !== free.pose_inliers)
+            fail($sformatf("%s: best word or pose differ", tag));
     endtask
 
     task automatic test_reload_busy();
-        int limits [0:2];
+        string names [0:3];
+        int limits [0:3];
+        busy_pass_t free [0:3];
+        busy_pass_t busy [0:3];
         int free_cycles [0:2];
         int busy_cycles [0:2];
         int free_solved [0:2];
-        int busy_solved [0:2];
         int gap;
         int wait_applied;
         int wait_reloaded;
         int reload;
+        int tail;
+        int stop_drain;
         power_on_reset();
-        limits = '{1, 2, 6};
+        load_frame("owed_steps");
+        names = '{"reload_busy", "reload_busy", "reload_busy", "owed_steps"};
+        limits = '{1, 2, 6, int'(frame_result[0][79:64])};
+        for (int run = 0; run < 4; run++) begin
+            reload_busy_frame(names[run], 32'h0, limits[run], free[run]);
+            reload_busy_frame(names[run], reset_value(ADDR_CONFIDENCE), limits[run], busy[run]);
+        end
         for (int run = 0; run < 3; run++) begin
-            reload_busy_frame(32'h0, limits[run], free_cycles[run], free_solved[run]);
-            reload_busy_frame(reset_value(ADDR_CONFIDENCE), limits[run], busy_cycles[run], busy_solved[run]);
+            free_cycles[run] = free[run].run_cycles;
+            busy_cycles[run] = busy[run].run_cycles;
+            free_solved[run] = free[run].solved;
         end
         for (int word = 0; word < 16; word++)
             if (register_kind(8'(word * 4)) == KIND_RW && word != ADDR_CONTROL[7:2])
@@ -1900,6 +1987,25 @@ module pcr_top_tb;
                            wait_reloaded, wait_applied));
         if (reload > RELOAD_LIMIT)
             fail($sformatf("reload behind the new best took %0d cycles, limit %0d", reload, RELOAD_LIMIT));
+
+        // Drain after the stop
+        stop_drain = 0;
+        if (busy[3].run_cycles != free[3].run_cycles)
+            fail($sformatf("owed_steps stops at RUN_CYCLES %0d with the bound and %0d without",
+                           busy[3].run_cycles, free[3].run_cycles));
+        for (int run = 0; run < 4; run++) begin
+            compare_busy_passes(names[run], limits[run], free[run], busy[run]);
+            tail = FREE_DRAIN_CYCLES + busy[run].drain_cycles - free[run].drain_cycles;
+            $display("%s: HYP_LIMIT %0d: drain %0d cycles with the bound and %0d without, tail %0d cycles",
+                     names[run], limits[run], busy[run].drain_cycles, free[run].drain_cycles, tail);
+            if (tail > stop_drain)
+                stop_drain = tail;
+        end
+        $display("FIGURE stop_drain_cycles %0d", stop_drain);
+        $display("LIMIT stop_drain_cycles %0d", STOP_DRAIN_LIMIT);
+        if (stop_drain > STOP_DRAIN_LIMIT)
+            fail($sformatf("the drain ended %0d cycles after its last other condition, limit %0d",
+                           stop_drain, STOP_DRAIN_LIMIT));
     endtask
 
     // ------------------------------------------------------------------------
diff --git a/tests/cases/frames/owed_steps.hex b/tests/cases/frames/owed_steps.hex
new file mode 100644
index 0000000..a7e5b22
--- /dev/null
+++ b/tests/cases/frames/owed_steps.hex
@@ -0,0 +1,38 @@
+// Generated by tests/gen/gen_frames.py, do not edit
+// new best at result 767 of 769, every hypothesis completes
+000000000000000f0004001c
+000000001e0ffa68058537f4
+00001db1000002d400000538
+1e4f068e017efdca02adfc94
+1ea703fa07c7ff5202570320
+1da8064e072e01b8ff81fe72
+1ca303290448fef800e5ff83
+1b6102310270fe1b01d2fd6f
+1ccc02780920ff5400cf0174
+1a7600020725ff3a0078fe22
+1bee015b01fcfdac00ef0387
+1b3e0729062b018a035afdc0
+1a3c027d03b9fff8003603a4
+1f4206dc08d20145032e0244
+208204670478008efed2fc60
+208f033a013dffd80072fc2b
+1bb7059e0980fde402d7fd29
+2019051f06a7fdf4017b03a7
+1c3306bb00a5fee6ff35010e
+1d4a05e50716fec300140364
+1fa4001c0809fe4a0027002e
+1e5303ea0460006c01570090
+20cf03b30485006e02bb027c
+1c72051708f9ff3bff92fea5
+1bd5ff620411fdfc0072003a
+208106d601f600cefe51027c
+1da7ff790401006ffcf6fe71
+1da202d1040f01460124fd0e
+1ce4014f0639ff63fce202aa
+1bc205f705f5ff110081ffae
+20db04a90306ff4402580108
+00ff030100000010107ba661
+0000007fff2a000001028f5c
+0460f0f1122d33afb7ca822c
+0280c04041db002d505383e1
+000000000000000000000000
diff --git a/tests/gen/gen_frames.py b/tests/gen/gen_frames.py
index 18ea594..98f6072 100755
--- a/tests/gen/gen_frames.py
+++ b/tests/gen/gen_frames.py
@@ -453,15 +453,16 @@ def sampler_triples(memory, registers, wanted, ready=None, cycles=4000):
     return None, None, None
 
 
-def steady_triples(memory, registers, wanted):
+def steady_triples(memory, registers, wanted, cycles=4000):
     """The first triples, provided that no acceptance delay of the solver up
     to one solver frame changes them."""
-    triples, taken, read = sampler_triples(memory, registers, wanted)
+    triples, taken, read = sampler_triples(memory, registers, wanted, cycles=cycles)
     if triples is None:
         return None, None, None
     for phase in range(SOLVER_FRAME_CYCLES):
         late, _, _ = sampler_triples(memory, registers, wanted,
-                                     lambda cycle, phase=phase: cycle % SOLVER_FRAME_CYCLES == phase)
+                                     lambda cycle, phase=phase: cycle % SOLVER_FRAME_CYCLES == phase,
+                                     cycles)
         if late != triples:
             return None, None, None
     return triples, taken, read
@@ -951,6 +952,87 @@ def reload_busy_frame(rng):
     return frame
 
 
+def owed_steps_frame(rng):
+    # The drain after a stop with steps owed. Every hypothesis completes, and
+    # 28 matches take a lane less than one solver frame, so results come one
+    # per solver frame in the order drawn and none is in flight at the stop.
+    # The first triple of exact inliers is drawn at result 767 (binary
+    # 1011111111), whose restart of the bound unit takes 93 cycles against
+    # 95 for the steps that the same best starts. The two results after it
+    # are counted during the restart, and the second is the stop.
+    count = 28
+    inliers = 4
+    best_result = 767
+    results = best_result + 2
+    cycles = (results + 25) * SOLVER_FRAME_CYCLES
+    while True:
+        registers = dict(REGISTER_DEFAULTS, SEED=rng.getrandbits(32) | 1, RESIDUAL_LIMIT=16,
+                         HYP_LIMIT=results, EDGE_TOLERANCE=0xFF, EDGE_MIN=0, AREA_MIN=0,
+                         SPRT_DELTA=1, SPRT_EPSILON=0x2A00, SPRT_LIMIT=0x7FFF)
+        q = random_quaternion(rng)
+        rotation = matrix(q)
+        translation = [rng.uniform(-1500, 1500), rng.uniform(-1500, 1500), rng.uniform(6000, 8000)]
+        points = [box_volume(rng, [1000, 1000, 600], [0, 0, 0]) for _ in range(count)]
+        exact = [pack_match(p, round_point(transform(rotation, p, translation))) for p in points]
+        triples, _, _ = sampler_triples(exact, registers, results, cycles=cycles)
+        if triples is None:
+            continue
+
+        # Inliers: the best triple and more points, holding no earlier triple
+        best = set(triples[best_result - 1])
+        earlier = [set(triple) for triple in triples[:best_result - 1]]
+        if best in earlier:
+            continue
+        rest = [index for index in range(count) if index not in best]
+        extra = [index for index in rest if not any(triple <= best | {index} for triple in earlier)]
+        if len(extra) < inliers - 3:
+            continue
+        good = best | set(rng.sample(extra, inliers - 3))
+        if any(triple <= good for triple in earlier):
+            continue
+        memory = [exact[index] if index in good
+                  else pack_match(points[index], box_volume(rng, [1200, 1200, 900], translation))
+                  for index in range(count)]
+        if len(set(memory)) != count:
+            continue
+        if steady_triples(memory, registers, results, cycles)[0] != triples:
+            continue
+        try:
+            words = solve_all(memory, triples)
+        except solver.RangeFault:
+            continue
+        if not no_rejection(memory, registers):
+            continue
+
+        # One new best late in the run, no earlier one within four results,
+        # and no stop by the bound
+        counts = [inlier_count(word, memory, registers["RESIDUAL_LIMIT"]) for word in words]
+        if counts[best_result - 1] != inliers or max(counts[:best_result - 1]) >= inliers:
+            continue
+        if max(counts[best_result:]) > inliers:
+            continue
+        bound = control.Bound(count, registers["CONFIDENCE"])
+        best_count = -1
+        new_best = []
+        met = False
+        for number, inlier_total in enumerate(counts, 1):
+            better = inlier_total > best_count
+            if better:
+                best_count = inlier_total
+                new_best.append(number)
+            met = met or bound.result(number, better, best_count)
+        if met or new_best[-2] > best_result - 4:
+            continue
+        break
+    frame = Frame("owed_steps", "new best at result %d of %d, every hypothesis completes" % (best_result, results))
+    frame.set_pose(q, translation)
+    frame.exact = True
+    frame.matches = memory
+    frame.inliers = inliers
+    frame.expected = Expected(registers, words[best_result - 1], inliers, results, 2, True)
+    return frame
+
+
 def main():
     directory = sys.argv[1] if len(sys.argv) > 1 else OUT_DIR
     os.makedirs(directory, exist_ok=True)
@@ -967,6 +1049,8 @@ def main():
     frames += [completion_frame(limit_rng), saturation_frame(limit_rng)]
     reload_rng = random.Random(4471)
     frames += [reload_busy_frame(reload_rng)]
+    owed_rng = random.Random(5501)
+    frames += [owed_steps_frame(owed_rng)]
     for frame in frames:
         frame.write(directory)
     print("%d frames written to %s" % (len(frames), os.path.normpath(directory)))
diff --git a/tests/unit/reg_bridge_tb.sv b/tests/unit/reg_bridge_tb.sv
index 0f0ca19..e5271e5 100644
--- a/tests/unit/reg_bridge_tb.sv
+++ b/tests/unit/reg_bridge_tb.sv
@@ -172,7 +172,7 @@ module reg_bridge_tb;
             reset_value[index] = 32'd0;
             write_mask[index]  = 32'd0;
         end
-        reset_value[6'h00] = 32'h50435202;
+        reset_value[6'h00] = 32'h50435203;
         reset_value[6'h01] = 32'h00000001;  write_mask[6'h01] = 32'h00000001;
         reset_value[6'h04] = 32'h00000400;  write_mask[6'h04] = 32'hffffffff;
         reset_value[6'h05] = 32'h00000010;  write_mask[6'h05] = 32'h000000ff;
@@ -468,7 +468,7 @@ module reg_bridge_tb;
                 join
                 hold_cycles = 0;
                 access(1'b0, 8'h00, 32'd0, 400);
-                if (read_data !== 32'h50435202) begin
+                if (read_data !== 32'h50435203) begin
                     $display("reg_bridge_tb: read after a served-again request got %h (hold %0d, offset %0d)",
                              read_data, hold, offset);
                     errors = errors + 1;
@@ -569,7 +569,7 @@ module reg_bridge_tb;
             begin
                 #15;
                 access(1'b0, 8'h00, 32'd0, 400);
-                if (read_data !== 32'h50435202) begin
+                if (read_data !== 32'h50435203) begin
                     $display("reg_bridge_tb: request during both resets got %h", read_data);
                     errors = errors + 1;
                 end
diff --git a/tests/unit/sprt_ctrl_flow_tb.sv b/tests/unit/sprt_ctrl_flow_tb.sv
index fae0459..844b99f 100644
--- a/tests/unit/sprt_ctrl_flow_tb.sv
+++ b/tests/unit/sprt_ctrl_flow_tb.sv
@@ -283,9 +283,63 @@ module sprt_ctrl_flow_tb;
         end
     end
 
+    // Steps that the bound unit starts in the drain
+    integer drain_steps = 0;
+
+    always @(posedge clk) begin
+        if (phase == 2'd2 && dut.u_bound.state == 5'd17) begin
+            drain_steps = drain_steps + 1;
+        end
+    end
+
+    // Steps that the bound unit starts after a triple-limit stop, and the
+    // cycle in which the run ends
+    integer triple_steps = 0;
+    integer cycle = 0;
+    integer bound_free_cycle = 0;
+    integer run_end_cycle = 0;
+
+    always @(posedge clk) begin
+        cycle = cycle + 1;
+        if (stop_code == 3'd3 && dut.u_bound.state == 5'd17) begin
+            triple_steps = triple_steps + 1;
+        end
+        if (stop_code == 3'd3 && phase == 2'd1 && dut.bound_busy) begin
+            bound_free_cycle = cycle + 1;
+        end
+        if (stop_code == 3'd3 && phase == 2'd1 && dut.state == 3'd3) begin
+            run_end_cycle = cycle + 1;
+        end
+    end
+
+    // Lanes report in the drain until the output phase or a cycle limit
+    task drain_lanes(input integer count);
+        begin
+            repeat (count) begin
+                @(negedge clk);
+                res_valid = lane_busy & {4{phase == 2'd2}};
+                res_rejected = 4'hf;
+            end
+            res_valid = 4'd0;
+        end
+    endtask
+
+    task wait_bound_done;
+        integer waited;
+        begin
+            waited = 0;
+            while (dut.u_bound.computing && waited < 200) begin
+                @(negedge clk);
+                waited = waited + 1;
+            end
+            check(waited < 200, "bound unit never finished");
+        end
+    endtask
+
     // ------------------------------------------------------------------------
     // Scenarios
     // ------------------------------------------------------------------------
+    integer     frames_before;
     reg [155:0] word_lane1;
     reg [155:0] word_lane3;
     reg [15:0]  count_before;
@@ -404,7 +458,9 @@ module sprt_ctrl_flow_tb;
         // Results while the bound unit works are applied at once and owed
         // as steps. With N = 10 and a best of 9 the bound is first met at the
         // fourth result, and the fifth, counted while the unit is still on
-        // the first best, is counted too.
+        // the first best, is counted too. The stop is by the bound, and the
+        // fifth result's step, still owed at the compare that met it, is
+        // dropped.
         cfg_confidence = 24'h028f5c;
         cfg_hyp_limit = 16'd100;
         cfg_triple_limit = 16'd1000;
@@ -412,6 +468,7 @@ module sprt_ctrl_flow_tb;
         wait_run;
         queued = 20;
         wait_busy(4'hf);
+        drain_steps = 0;
         report(4'b0001, 4'b0000, {30'd0, 10'd9}, {30'd0, 10'd10});
         report(4'b0010, 4'b0010, {20'd0, 10'd0, 10'd0}, {20'd0, 10'd2, 10'd0});
         @(negedge clk);
@@ -425,12 +482,15 @@ module sprt_ctrl_flow_tb;
         check(hyp_count == 16'd5 && stop_code == 3'd0, "results counted while the bound unit works");
         cycles(150);
         check(stop_code == 3'd1 && hyp_count == 16'd5 && best_count == 10'd9, "owed steps: bound at the fourth result");
+        check(dut.u_bound.owed == 6'd1 && !dut.bound_busy, "bound stop: fifth step not left owed");
         finish_frame;
+        check(drain_steps == 0, "bound stop: step taken after the compare that met it");
 
         // A new best while the unit works restarts it with the newest best
         // and its own count, here 2, so that two owed steps meet the bound
         frame_start(10'd10);
         wait_run;
+        check(dut.u_bound.owed == 6'd0, "after the bound stop: owed step not cleared by setup");
         queued = 20;
         wait_busy(4'hf);
         word_lane1 = lane_word[1];
@@ -444,15 +504,136 @@ module sprt_ctrl_flow_tb;
         check(stop_code == 3'd1 && hyp_count == 16'd4, "restart: bound at the fourth result");
         check(best_word == word_lane1 && best_count == 10'd9, "restart: newest best kept");
         finish_frame;
+
+        // Stop by the hypothesis limit with three steps owed behind a new
+        // best. The restart runs to its end and the owed steps are dropped,
+        // so the drain ends with the step unit, whose computation for the
+        // rejections outlasts the restart.
+        cfg_hyp_limit = 16'd4;
+        frame_start(10'd10);
+        wait_run;
+        queued = 20;
+        wait_busy(4'hf);
+        report(4'b0001, 4'b0000, {30'd0, 10'd5}, {30'd0, 10'd10});
+        report(4'b0010, 4'b0010, {20'd0, 10'd0, 10'd0}, {20'd0, 10'd2, 10'd0});
+        report(4'b0100, 4'b0100, {10'd0, 10'd0, 20'd0}, {10'd0, 10'd2, 20'd0});
+        report(4'b1000, 4'b1000, {10'd0, 30'd0}, {10'd2, 30'd0});
+        cycles(2);
+        check(stop_code == 3'd2 && hyp_count == 16'd4, "hypothesis limit, steps owed: no stop");
+        check(dut.u_bound.owed == 6'd3 && dut.u_bound.computing, "hypothesis limit, steps owed: not three owed");
+        drain_steps = 0;
+        drain_lanes(4);
+        wait_bound_done;
+        check(!dut.bound_busy && dut.u_bound.owed != 6'd0, "hypothesis limit, steps owed: unit busy");
+        while (dut.steps_busy) begin
+            @(negedge clk);
+        end
+        cycles(2);
+        check(phase == 2'd3, "hypothesis limit, steps owed: drain waits for them");
+        finish_frame;
+        check(drain_steps == 0, "hypothesis limit, steps owed: step taken in the drain");
+
+        // The next frame starts with steps still counted as owed. The setup
+        // in START clears them also with CONFIDENCE 0, where no limit is
+        // formed and the unit does no work.
         cfg_confidence = 24'd0;
+        cfg_hyp_limit = 16'd1;
+        frame_start(10'd10);
+        wait_run;
+        check(dut.u_bound.owed == 6'd0 && !dut.bound_busy && !dut.u_bound.limit_valid,
+              "CONFIDENCE 0 after the hypothesis limit: count not cleared");
+        queued = 1;
+        wait_busy(4'b0001);
+        report(4'b0001, 4'b0001, {30'd0, 10'd0}, {30'd0, 10'd2});
+        finish_frame;
+
+        // A frame with the bound then meets it at the fourth result as a
+        // fresh unit does.
+        cfg_confidence = 24'h028f5c;
+        cfg_hyp_limit = 16'd100;
+        frame_start(10'd10);
+        wait_run;
+        check(dut.u_bound.owed == 6'd0 && !dut.bound_busy && dut.u_bound.limit_valid,
+              "after the hypothesis limit: count not cleared or no limit");
+        queued = 20;
+        wait_busy(4'hf);
+        report(4'b0001, 4'b0000, {30'd0, 10'd9}, {30'd0, 10'd10});
+        cycles(60);
+        report(4'b0010, 4'b0010, {20'd0, 10'd0, 10'd0}, {20'd0, 10'd2, 10'd0});
+        cycles(4);
+        report(4'b0100, 4'b0100, {10'd0, 10'd0, 20'd0}, {10'd0, 10'd2, 20'd0});
+        cycles(4);
+        check(stop_code == 3'd0 && hyp_count == 16'd3, "after the hypothesis limit: bound before the fourth result");
+        report(4'b1000, 4'b1000, {10'd0, 30'd0}, {10'd2, 30'd0});
+        cycles(6);
+        check(stop_code == 3'd1 && hyp_count == 16'd4, "after the hypothesis limit: no bound at the fourth result");
+        finish_frame;
+
+        // A new best at the limit restarts the unit in the stop's cycle. The
+        // drain waits for the whole computation, and no step follows it.
+        cfg_hyp_limit = 16'd2;
+        frame_start(10'd10);
+        wait_run;
+        queued = 20;
+        wait_busy(4'hf);
+        report(4'b0001, 4'b0000, {30'd0, 10'd5}, {30'd0, 10'd10});
+        cycles(60);
+        report(4'b0010, 4'b0000, {20'd0, 10'd7, 10'd0}, {20'd0, 10'd10, 10'd0});
+        cycles(2);
+        check(stop_code == 3'd2 && best_count == 10'd7 && dut.u_bound.computing,
+              "new best at the hypothesis limit: no restart");
+        drain_steps = 0;
+        drain_lanes(6);
+        check(phase == 2'd2 && dut.u_bound.computing, "new best at the hypothesis limit: drain ended in restart");
+        wait_bound_done;
+        cycles(2);
+        check(phase == 2'd3, "new best at the hypothesis limit: no output after restart");
+        finish_frame;
+        check(drain_steps == 0, "new best at the hypothesis limit: step taken in the drain");
+
+        // Triple-limit stop with steps owed. Results still count after it,
+        // the three rejections counted during the new best's restart are
+        // owed, and every one is taken before the run ends, as in release
+        // 1.2.
+        cfg_hyp_limit = 16'd100;
         cfg_triple_limit = 16'd5;
+        frame_start(10'd10);
+        wait_run;
+        queued = 4;
+        wait_busy(4'hf);
+        repeat (5) begin
+            @(negedge clk);
+            attempt = draw_enable;
+            @(negedge clk);
+            attempt = 1'b0;
+        end
+        cycles(2);
+        check(stop_code == 3'd3 && load_allow && !draw_enable, "triple limit, steps owed: no triple stop");
+        triple_steps = 0;
+        report(4'b0001, 4'b0000, {30'd0, 10'd5}, {30'd0, 10'd10});
+        report(4'b0010, 4'b0010, {20'd0, 10'd0, 10'd0}, {20'd0, 10'd2, 10'd0});
+        report(4'b0100, 4'b0100, {10'd0, 10'd0, 20'd0}, {10'd0, 10'd2, 20'd0});
+        report(4'b1000, 4'b1000, {10'd0, 30'd0}, {10'd2, 30'd0});
+        @(negedge clk);
+        check(hyp_count == 16'd4 && best_count == 10'd5, "triple limit, steps owed: results not counted");
+        check(dut.u_bound.owed == 6'd3 && dut.u_bound.computing, "triple limit, steps owed: not three owed");
+        while (phase == 2'd1 && triple_steps < 10) begin
+            @(negedge clk);
+        end
+        check(triple_steps == 3 && dut.u_bound.owed == 6'd0, "triple limit, steps owed: steps not all taken");
+        check(run_end_cycle == bound_free_cycle + 1, "triple limit, steps owed: run end not after the last step");
+        finish_frame;
+        $display("sprt_ctrl_flow_tb: triple limit, %0d owed steps taken, unit free in cycle %0d, drain from cycle %0d",
+                 triple_steps, bound_free_cycle, run_end_cycle);
+
+        cfg_confidence = 24'd0;
 
         // Fewer than three matches
         frame_start(10'd2);
         cycles(3);
         check(stop_code == 3'd4 && skipped && phase == 2'd3, "two matches skip the run");
         finish_frame;
-        check(frame_count == 32'd6 && pose_starts == 6, "six frames, six poses");
+        check(frame_count == 32'd11 && pose_starts == 11, "eleven frames, eleven poses");
 
         // Loading stays off with ENABLE cleared until a frame starts
         control_enable = 1'b0;
diff --git a/tests/unit/top_smoke_tb.sv b/tests/unit/top_smoke_tb.sv
index a3ade70..5a8edc8 100644
--- a/tests/unit/top_smoke_tb.sv
+++ b/tests/unit/top_smoke_tb.sv
@@ -231,7 +231,7 @@ module top_smoke_tb;
         end
 
         register(1'b0, 8'h00, 32'd0);
-        if (read_data !== 32'h50435202) begin
+        if (read_data !== 32'h50435203) begin
             $display("top_smoke_tb: ID reads %h", read_data);
             errors = errors + 1;
         end
diff --git a/tests/xprop/pcr_reset_x_tb.sv b/tests/xprop/pcr_reset_x_tb.sv
index 68ba160..c4f2280 100644
--- a/tests/xprop/pcr_reset_x_tb.sv
+++ b/tests/xprop/pcr_reset_x_tb.sv
@@ -89,7 +89,7 @@ module pcr_reset_x_tb;
             @(negedge clk);
             check_known("during a read");
         end
-        if (reg_ack !== 1'b1 || reg_rdata !== 32'h50435202) begin
+        if (reg_ack !== 1'b1 || reg_rdata !== 32'h50435203) begin
             $display("ERROR: ID read gave ack %b data %h", reg_ack, reg_rdata);
             errors = errors + 1;
         end
