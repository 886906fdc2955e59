diff --git a/model/pcr_model/control.py b/model/pcr_model/control.py
index 524ae47..1805402 100644
--- a/model/pcr_model/control.py
+++ b/model/pcr_model/control.py
@@ -165,6 +165,12 @@ def float_at_most(a, b):
     return a.mantissa <= b.mantissa
 
 
+# The controller counts results while the bound unit works and owes it their
+# steps, so it stops up to this many results after the count at which Bound
+# is met. Every step is still taken, in order, so the count itself is exact.
+STOP_LATE_RESULTS = 52
+
+
 class Bound:
     """Stopping bound of the controller, updated once per counted result."""
 
diff --git a/model/pcr_model/frame.py b/model/pcr_model/frame.py
index 9f5e176..8f95277 100644
--- a/model/pcr_model/frame.py
+++ b/model/pcr_model/frame.py
@@ -7,10 +7,11 @@ Triples come from the cycle model of the sampler and edge check with the
 solver always ready. Each hypothesis is solved, then scored alone from stream
 position 0, and its result is applied before the next hypothesis is scored,
 with the steps recomputed at once. The design scores four hypotheses at a
-time, joins the stream wherever it stands and refreshes its steps some tens of
-cycles late, so a frame is compared with the design by its properties (the
-pose against the best word, the stop rules and the counters), not result by
-result.
+time, joins the stream wherever it stands, refreshes its steps some tens of
+cycles late and counts results while its bound unit works, so that it can
+stop up to control.STOP_LATE_RESULTS results after the model. A frame is
+therefore compared with the design by its properties (the pose against the
+best word, the stop rules and the counters), not result by result.
 """
 
 from . import control
diff --git a/rtl/pcr_regs.v b/rtl/pcr_regs.v
index bb390f3..4b76f24 100644
--- a/rtl/pcr_regs.v
+++ b/rtl/pcr_regs.v
@@ -239,7 +239,7 @@ module pcr_regs (
     wire [7:0] revision;
 
     pcr_revision #(
-        .REVISION (8'h01)
+        .REVISION (8'h02)
     ) u_revision (
         .revision (revision)
     );
diff --git a/rtl/pcr_sprt_ctrl.v b/rtl/pcr_sprt_ctrl.v
index 441a3a5..02f5c10 100644
--- a/rtl/pcr_sprt_ctrl.v
+++ b/rtl/pcr_sprt_ctrl.v
@@ -89,6 +89,7 @@ module pcr_sprt_ctrl (
 
     wire        steps_busy;
     wire        bound_busy;
+    wire        bound_computing;
     wire        bound_met;
 
     // ------------------------------------------------------------------------
@@ -101,7 +102,8 @@ module pcr_sprt_ctrl (
     assign stream_enable = (state == RUN) || (state == DRAIN_FRONT) || (state == DRAIN_SETTLE);
     assign draw_enable   = (state == RUN) && !discard && !triple_stop;
     assign load_allow    = (state == RUN) && !discard;
-    assign run_start     = (state == SETUP) && !steps_busy && !bound_busy;
+    // No step is owed before the run, so the run waits only for the limit
+    assign run_start     = (state == SETUP) && !steps_busy && !bound_computing;
     assign llr_limit     = cfg_sprt_limit;
 
     // ------------------------------------------------------------------------
@@ -123,9 +125,10 @@ module pcr_sprt_ctrl (
     assign candidate[2] = pending[2] && !(|(older[2] & pending));
     assign candidate[3] = pending[3] && !(|(older[3] & pending));
 
+    // A result is applied in the cycle after it arrives, also while the
+    // bound unit works, since the bound unit owes itself the steps it misses.
     wire       counting  = (state == RUN) && !discard;
-    wire       apply_ok  = !counting || !bound_busy;
-    wire [3:0] apply_now = apply_ok ? candidate : 4'd0;
+    wire [3:0] apply_now = candidate;
     wire       applying  = |apply_now;
 
     assign shadow_select = candidate[1] ? 2'd1 : candidate[2] ? 2'd2 : candidate[3] ? 2'd3 : 2'd0;
@@ -238,10 +241,11 @@ module pcr_sprt_ctrl (
         .match_count  (match_count),
         .confidence   (cfg_confidence),
         .best_start   (bound_best),
-        .best_count   (apply_inliers),
-        .result_count (count_next),
+        .best_count   (best_count),
+        .result_count (hyp_count),
         .step         (bound_step),
         .busy         (bound_busy),
+        .computing    (bound_computing),
         .met          (bound_met)
     );
 
diff --git a/rtl/pcr_sprt_ctrl_bound.v b/rtl/pcr_sprt_ctrl_bound.v
index 40e73b8..6515a1e 100644
--- a/rtl/pcr_sprt_ctrl_bound.v
+++ b/rtl/pcr_sprt_ctrl_bound.v
@@ -16,6 +16,7 @@ module pcr_sprt_ctrl_bound (
     input  wire        step,
 
     output wire        busy,
+    output wire        computing,
     output reg         met
 );
 
@@ -47,6 +48,8 @@ module pcr_sprt_ctrl_bound (
     reg  [9:0]  best;
     reg  [15:0] power_bits;
     reg  [28:0] remainder;
+    reg  [5:0]  owed;
+    reg         restart;
 
     // Floating values, mantissa / 2^25 * 2^-exponent
     reg  [25:0] limit_mantissa;
@@ -59,13 +62,21 @@ module pcr_sprt_ctrl_bound (
     reg         prod_one;
     reg         prod_zero;
 
-    assign busy = (state != IDLE);
+    assign busy      = (state != IDLE) || (owed != 6'd0) || restart;
+    assign computing = (state != IDLE);
+
+    // A new best restarts the unit in the next cycle, from the best count and
+    // the hypothesis count that it left in the controller's registers.
+    // Results counted while the unit works are owed as steps. The count
+    // saturates, which can only delay the stop.
+    wire owe       = step && limit_valid;
+    wire take_step = (state == IDLE) && !setup && !restart && (owe || (owed != 6'd0));
 
     wire work_clk;
 
     pcr_clock_gate u_clock_gate (
         .clk       (clk),
-        .enable    (setup | ((best_start | step) & limit_valid) | busy),
+        .enable    (setup | (best_start & limit_valid) | owe | busy),
         .scan_en   (scan_en),
         .gated_clk (work_clk)
     );
@@ -181,7 +192,22 @@ module pcr_sprt_ctrl_bound (
             prod_one       <= 1'b1;
             prod_zero      <= 1'b0;
             met            <= 1'b0;
+            owed           <= 6'd0;
+            restart        <= 1'b0;
         end else begin
+            restart <= best_start && limit_valid;
+
+            // Owed steps
+            if (setup) begin
+                owed <= 6'd0;
+            end else if (restart) begin
+                owed <= {5'd0, owe};
+            end else if (owe && !take_step && (owed != 6'h3f)) begin
+                owed <= owed + 6'd1;
+            end else if (!owe && take_step) begin
+                owed <= owed - 6'd1;
+            end
+
             case (state)
                 IDLE: begin
                     if (setup) begin
@@ -192,14 +218,7 @@ module pcr_sprt_ctrl_bound (
                         prod_zero      <= 1'b0;
                         met            <= 1'b0;
                         state          <= N_SQ_ISSUE;
-                    end else if (best_start && limit_valid) begin
-                        best       <= best_count;
-                        power_bits <= result_count;
-                        count      <= 5'd15;
-                        prod_one   <= 1'b1;
-                        prod_zero  <= (best_count == match_count);
-                        state      <= (best_count == match_count) ? CHECK : B_SQ_ISSUE;
-                    end else if (step && limit_valid) begin
+                    end else if (take_step) begin
                         state <= STEP_HIGH;
                     end
                 end
@@ -356,6 +375,19 @@ module pcr_sprt_ctrl_bound (
                     state <= IDLE;
                 end
             endcase
+
+            // A new best restarts the unit from any state with the newest best. Only
+            // the registers that it loads take it first, so that it stays off the
+            // paths of the others.
+            if (restart) begin
+                best       <= best_count;
+                power_bits <= result_count;
+                count      <= 5'd15;
+                mul_second <= 1'b0;
+                prod_one   <= 1'b1;
+                prod_zero  <= (best_count == match_count);
+                state      <= (best_count == match_count) ? CHECK : B_SQ_ISSUE;
+            end
         end
     end
 
diff --git a/tb/pcr_top_tb.sv b/tb/pcr_top_tb.sv
index e0da5b2..4b4c9be 100644
--- a/tb/pcr_top_tb.sv
+++ b/tb/pcr_top_tb.sv
@@ -34,7 +34,7 @@ module pcr_top_tb;
     localparam logic [7:0] ADDR_RUN_CYCLES     = 8'h70;
     localparam logic [7:0] ADDR_FRAME_COUNT    = 8'h74;
 
-    localparam logic [31:0] ID_VALUE = 32'h50435201;
+    localparam logic [31:0] ID_VALUE = 32'h50435202;
 
     // Register kinds and read masks, by word address
     localparam int KIND_UNMAPPED = 0;
@@ -59,6 +59,7 @@ module pcr_top_tb;
     localparam int  QUEUE_TRIPLES        = 300 + 120 / STREAM_STEP;
     localparam int  SOLVER_CYCLES_LIMIT  = 40;
     localparam int  ACCESS_CYCLES_LIMIT  = 12;
+    localparam int  STOP_LATE_RESULTS    = 52;
     localparam real UNIT_TOLERANCE       = 1.0 / 512.0;
     localparam real ROTATION_TOLERANCE   = 4.0 / 1024.0;
 
@@ -535,7 +536,7 @@ module pcr_top_tb;
         logic [95:0] header;
         for (int index = 0; index < 1024; index++)
             frame_words[index] = '0;
-        path = {"tests/cases/frames/", name, ".hex"};
+        path = {"build/eco1/src/tests/cases/frames/", name, ".hex"};
         $readmemh(path, frame_words);
         header = frame_words[0];
         frame_name = name;
@@ -1020,9 +1021,11 @@ module pcr_top_tb;
                 fail($sformatf("%s: %0d results, above HYP_LIMIT %0d", tag, hyps, run_hyp_limit));
 
             // Once the final best was seen, the bound must stop the search
-            // no later than k_max or that sample, whichever is later.
+            // no later than k_max or that sample, whichever is later, plus
+            // the results counted while the bound unit catches up.
             if ((stop == 1 || stop == 2) && required >= 0 && first_seen >= 0
-                    && int'(hyps) > ((first_seen > required + tolerance) ? first_seen : required + tolerance))
+                    && int'(hyps) > ((first_seen > required + tolerance) ? first_seen : required + tolerance)
+                                    + STOP_LATE_RESULTS)
                 fail($sformatf("%s: %0d results, but the best count %0d was reached by result %0d and k_max is %0d",
                                tag, hyps, best_inliers, first_seen, required));
         end
@@ -1774,7 +1777,7 @@ module pcr_top_tb;
         for (int number = 0; number < 6; number++) begin
             follow = number < 5 && number % 2 == 1;
             if (follow) begin
-                $readmemh($sformatf("tests/cases/frames/quick_%0d.hex", number + 1), next_words);
+                $readmemh($sformatf("build/eco1/src/tests/cases/frames/quick_%0d.hex", number + 1), next_words);
                 follow_word = next_words[3];
                 follow_enable = 1'b1;
             end
@@ -1808,6 +1811,97 @@ module pcr_top_tb;
             fail($sformatf("%0d poses for 6 frames", monitor_poses));
     endtask
 
+    // ------------------------------------------------------------------------
+    // Run: reload behind a busy bound unit
+    // ------------------------------------------------------------------------
+    // In frame reload_busy the first hypothesis (lane 0) completes as the
+    // first best, and the second (lane 1) is rejected a few tens of cycles
+    // later, after the same number of matches from wherever it joins. Every later hypothesis
+    // up to the sixth also completes or is rejected after a fixed count,
+    // and the queue is full by then. RUN_CYCLES ends at the stop, so runs
+    // with HYP_LIMIT 1, 2 and 6 time the application of the first, the
+    // second and the sixth result, which is lane 1's next one. The same runs
+    // with CONFIDENCE 0, where the bound unit does no work, give the
+    // reference. The lanes score the same hypotheses in both until the
+    // second result, so any difference is the wait behind the bound unit.
+    localparam int BUSY_GAP_MIN       = 8;
+    localparam int BUSY_GAP_MAX       = 48;
+    localparam int FREE_RELOAD_CYCLES = 3;
+    localparam int RELOAD_LIMIT       = 7;
+
+    task automatic reload_busy_frame(input logic [31:0] confidence, input int hyp_limit,
+                                     output int run_cycles, output int solved);
+        bit ok;
+        load_frame("reload_busy");
+        reg_write_word(ADDR_SEED, frame_result[0][31:0]);
+        reg_write_word(ADDR_RESIDUAL_LIMIT, frame_result[0][63:32]);
+        reg_write_word(ADDR_EDGE_TOLERANCE, {24'h0, frame_result[0][87:80]});
+        reg_write_word(ADDR_SPRT_DELTA, {16'h0, frame_result[1][39:24]});
+        reg_write_word(ADDR_SPRT_EPSILON, {16'h0, frame_result[1][55:40]});
+        reg_write_word(ADDR_SPRT_LIMIT, {16'h0, frame_result[1][71:56]});
+        reg_write_word(ADDR_EDGE_MIN, frame_result[4][31:0]);
+        reg_write_word(ADDR_AREA_MIN, {16'h0, frame_result[4][47:32]});
+        reg_write_word(ADDR_CONFIDENCE, confidence);
+        reg_write_word(ADDR_HYP_LIMIT, hyp_limit);
+        expect_stop = 2;
+        start_frame("reload_busy", 0);
+
+        // The expected result is the one at the frame's own HYP_LIMIT
+        if (hyp_limit != int'(frame_result[0][79:64]))
+            frame_expected = 1'b0;
+        finish_run(EXPECT_POSE, 1'b0, ok);
+        if (ok)
+            release_pose(100, 0);
+        run_cycles = last_run_cycles;
+        solved = last_solved;
+        $display("reload_busy: CONFIDENCE 0x%06x, HYP_LIMIT %0d: RUN_CYCLES %0d, SOLVED_COUNT %0d",
+                 confidence, hyp_limit, run_cycles, solved);
+    endtask
+
+    task automatic test_reload_busy();
+        int limits [0:2];
+        int free_cycles [0:2];
+        int busy_cycles [0:2];
+        int free_solved [0:2];
+        int busy_solved [0:2];
+        int gap;
+        int wait_applied;
+        int wait_reloaded;
+        int reload;
+        power_on_reset();
+        limits = '{1, 2, 6};
+        for (int run = 0; run < 3; run++) begin
+            reload_busy_frame(32'h0, limits[run], free_cycles[run], free_solved[run]);
+            reload_busy_frame(reset_value(ADDR_CONFIDENCE), limits[run], busy_cycles[run], busy_solved[run]);
+        end
+        for (int word = 0; word < 16; word++)
+            if (register_kind(8'(word * 4)) == KIND_RW && word != ADDR_CONTROL[7:2])
+                reg_write_word(8'(word * 4), reset_value(8'(word * 4)));
+
+        gap = free_cycles[1] - free_cycles[0];
+        wait_applied = busy_cycles[1] - free_cycles[1];
+        wait_reloaded = busy_cycles[2] - free_cycles[2];
+        reload = FREE_RELOAD_CYCLES + wait_reloaded;
+        $display("reload_busy: lane 1 rejects %0d cycles after lane 0's new best; behind the bound unit its result is applied %0d cycles and its next hypothesis loaded %0d cycles later than with no bound",
+                 gap, wait_applied, wait_reloaded);
+        $display("FIGURE reload_busy_cycles %0d", reload);
+
+        // The situation must have arisen as planned
+        if (busy_cycles[0] != free_cycles[0])
+            fail($sformatf("the first result is applied at RUN_CYCLES %0d with a bound and %0d without",
+                           busy_cycles[0], free_cycles[0]));
+        if (gap < BUSY_GAP_MIN || gap > BUSY_GAP_MAX)
+            fail($sformatf("the reject came %0d cycles after the new best, outside %0d to %0d",
+                           gap, BUSY_GAP_MIN, BUSY_GAP_MAX));
+        if (free_solved[0] < 9)
+            fail($sformatf("only %0d hypotheses solved by the first result, the queue may be empty", free_solved[0]));
+        if (wait_reloaded != wait_applied)
+            fail($sformatf("lane 1's next result moved by %0d cycles, its reject by %0d",
+                           wait_reloaded, wait_applied));
+        if (reload > RELOAD_LIMIT)
+            fail($sformatf("reload behind the new best took %0d cycles, limit %0d", reload, RELOAD_LIMIT));
+    endtask
+
     // ------------------------------------------------------------------------
     // Run: fewer than four matches and frames without a good triple
     // ------------------------------------------------------------------------
@@ -1967,6 +2061,7 @@ module pcr_top_tb;
             "small":       test_small();
             "counts":      test_counts();
             "geometry":    test_geometry();
+            "reload_busy": test_reload_busy();
             default:       fail($sformatf("unknown test %s", test_name));
         endcase
         wait_core(20);
diff --git a/tests/cases/frames/reload_busy.hex b/tests/cases/frames/reload_busy.hex
new file mode 100644
index 0000000..790ff8e
--- /dev/null
+++ b/tests/cases/frames/reload_busy.hex
@@ -0,0 +1,522 @@
+// Generated by tests/gen/gen_frames.py, do not edit
+// first best in lane 0, then a rejection in lane 1 after 497 matches
+000000000000000f00400200
+00000000dc8d16fcdf342326
+00001819fffffbdd000004bc
+19a0fc9b01bffe95fe76fe4b
+159dfc80017dfe77fd89ff90
+16d8ffd8084e01bd01aefed8
+16e1fbfb011c01dffd8902ef
+195af80d05f3ffeafd9ffdae
+1ad3f88b0479002afe7e01b6
+149cfa9f048aff7b027501e5
+1b33f91803cbff800035fdae
+1a42fc430809fdbdff24ffb5
+15d2f85f07db009f02d4031a
+15fffb37071e01bb02ae0093
+1aedfa0801e7ffb502a1ff98
+18b7f8c700f5022efcfb0233
+190dfc03019bffe401ec00f3
+14ecfad402c30082fd2dffdf
+1907faa2049601a8feb902a1
+1b68fd8b0500fdebfc94fdd2
+16bbf9cd0825fe8dffa3fc48
+1808fea0049b02460009fe05
+17e6ff4202a5fdbcfca9fe15
+18d8fc9c0812ff29fe960086
+19fff8fb007c01b6fce603b9
+153bff4c04d3ff62021afcb6
+1905fe010505022701f7fd50
+14b3fe6f08d700d80246fc4b
+1559f90600b6ff2802adfff4
+1739fc5800ecff0cfc41fff0
+182ff7ee0084005c015efc8b
+1892ff6c00baff0803200285
+1966fa9e027efead00f80327
+1805fecb0175ff990237016f
+1b9bfca603f6ff5ffdb600be
+1ab0ff9e0107fdb9026b0229
+161bf995090101f9ff480014
+15e3fa3105e60042fe2a008c
+1659ff1100a2fdc7fdecfe93
+15aeff5e030c00dc034f020c
+1574f7a800bcffa9fd3b02e1
+193efa4b0924ff4a0386fedf
+166ffacf0863fde9fe050363
+15c1fe9b04bbff6b01df02e0
+19f1f98d08c5fe75fdbefc4c
+1af2ff9703d900250102021c
+17430080023401de00430359
+192ff760021500da004c00e4
+187cfcad040b010a0052fd4d
+14b5fe9c026000effc69ff2c
+1679fe95085c019cfe46011d
+14ae003d039900b80055025e
+187bfe860275fe0dfcbe029e
+17bcf76005cb014d005e03aa
+18dafdec0584fdb603c50374
+19db0055051dff4cfc9bff10
+169ffc710804017ffe44fd57
+1540f879027bff0403230192
+1501fb9700c1ff62fc2bfebd
+16a0f8df0356ff91fc77fdaf
+18c9fd280836feb5ffc70100
+1b4effa300f80238fc24014d
+1543f9e80803ffddfdc0009c
+16c2fc5b0363ffdefe50ff0b
+1b24fc7200f4fe82ff8cff9f
+14a4fcd20741010afdb80380
+195bf8f501e3feaf000400c8
+164efd67071502200213fe7d
+155af9bc08f3fe31fd21fd65
+1834f90d0468ffccfcabffb0
+156bfcd405d5024100b8032c
+1943f7ac023b023b02720309
+15bffba20497ff32fd260240
+16a9fe94019300b20076fd3f
+1b4ef9ea0832fe9ffe0afdba
+18a1fadf033800b900e3fd15
+182bffe900250177ff030224
+1b70fa92037cff4ffcab01ae
+14b8fc3602ea0103ffa7fe90
+19cafa0202fdfe62fe3601e1
+1545fd5a0590fec20040fee4
+1a33fd400533fdf9fe99fc21
+17b5fdaa056a00de004afe43
+1a4cfbd10837fed702cefe43
+183b002e02f3fdfe0212ffe8
+19fbff51094300700152ff78
+18d0fc95078a0153011dfe7b
+19cdfbfb08c80054018d027f
+1b2af9ac088dff23fc400190
+1b70fdc80054013103e20077
+1877f8440744feaf000a031b
+1b75f8ef026cff7003cd0173
+1a4df9cc07f4fecdfe2dff3c
+1b8dfc6a06b1ff3700620096
+14f0f959037f0238fd62fd16
+19e2ff7a05e10216fe0ffced
+14bafa7b005a01db00f0020b
+197bf7d20470fe6102ce03b0
+1925f80500bd00f001f1025a
+1965fa4608cafe42fd3803c4
+1592f97d023aff92026701ed
+15bc000404d9fe19fedd0184
+19f9fad2047ffe5a013602b1
+1672f9d0025e00c70315fd2c
+1b20f80105b1ffc8ff2f01ea
+17f0fbc10133005d0373fde4
+1830fed50460002aff6afd12
+1a51f9de068a01e4fe940290
+14fdfb52090dfefafcd8fc56
+18bdfbb20094fe3dfe360173
+1ab8ff5f000effb703abffeb
+1b660033020a0044fc7afeba
+1803f8e2019cffb00091ff63
+18ebff5002470009ff17fcef
+1730fffc077200e903410006
+1b18fdbb0506013dfceefebb
+187dff3f08ed01920361fd5f
+1834fe690902023cfc840060
+15abfd87069f00c0ff0cff6d
+1947f8910606fddcfe84ff59
+156effb904d1fe6103c3011a
+197af8cc0030ffb803cc0322
+1a6efb1d068f0206ffb4032c
+16f9fb22013affbcffa8fe06
+180cf8fa0272016ffdc80240
+1b09fd8f01ff0257fe8bfc8c
+189df9b208eefe850319006d
+190ff86d00120079fd01007c
+1706fd1c07f601dffdbf0159
+169ffe7d0736fed000f5fe6a
+1b28f8740694ff69009c00f5
+1aceffb302a70186fd5afd8a
+1657fa7905d1ffdffed803ce
+1902f88a0877ffa103dc0253
+1964f8dd04b7ff50019cff0a
+1a58fe500616fdd9011a0264
+1805f98706fa01c100f0028e
+14dffe6e0888005c017afc9e
+1716f95b05c5ff8cfea9024a
+1630fcd60622fed3fd10fe2f
+19affdb704d5ff8303aefd79
+1777fc9f04870023fcbdff25
+17d1f970047f0004febe03c1
+16d6f759092dfeb8fce0fe7f
+164eff8b04bffeaa0259ff91
+1644fc91090c0247fc9301fe
+1b47fe9207bc00ba0365fdcc
+1826feaf04aa0069ff8bfd3f
+18c8fc850720022b0390014c
+1576ff4f0147fe6b00a20164
+1a5bfb20074100dcffa103cf
+1634fbdc02c50133fcdb029f
+161cfdf904c401e8fff702b4
+17cdf94201d2fe0a01a90069
+186cfd950368ff14ff21fe35
+1637fb04011afe32ff8901cb
+18c8f8df057e0059ffd8017f
+195bff86088a0220010efddd
+198fff6300fdff48fe050062
+1916fb3e02a1fe16fea10082
+1a6eff7d049600f6fd38fcd8
+1a9cfb9305f4fec001190127
+1a79fdd701fbfe31fcc8fe20
+1730fe9d023c01c9fe11fcdc
+18c8fb44009000fd024cfef3
+1991fa6f005a010000befdb4
+1a47f77501be01befd2903dd
+1b95ff120576fec90167fce2
+19d4f9f80877fe1effdf027f
+1628fc480365ffd2024b0398
+15fbfb3105ba0063025d006a
+155ff76d0639012a0310fc43
+19c3f8ce03ac002203be02fa
+1919ff430117fdccfcd0fdc8
+14fff8f2069c0233039203b9
+19e4ff440266ff3e03c6013b
+1b8efbeb0475ff70032bfee2
+15bdf80e05c1ff56ff7301b5
+1a72fa52013c00c9ffe2027c
+1a5affb807ecfdde005d00c0
+19ecf74e042900b9ff340189
+1b67fbbd03800159feeffcdc
+1ad2fd1c02c6fee9fcbdff00
+1571f80a01defefb0017fe3a
+15f6facb02eb010100340280
+1ac90043060401d40359fd26
+1ad6007d031f01d7024b01d4
+14e4f73b079b00d301c1fc99
+198dfbae06edfde5fe7500b4
+159ef95e07dffee3ff6a0323
+19fdff6a0928025400650086
+1538f99a081a00c80021fcf0
+197bfb7a0695fed2ffd50000
+1aac004908f4ff33029cfe5c
+1755fcfb03730068008403a3
+1afef7cf00a5ff3cffe3026a
+1585fbbc074c00dafe010134
+195efa6000a3fdbfffd901d5
+17f7fd6d028cfe20ff62fe2b
+17c7f961034cfe23004e022f
+182ffc6d038dff29fc7d012e
+1a88003c04f7006ffc1c0242
+1ac3f95c0186fe79037dffeb
+1a9fff72078b00cd035301f8
+154dfe450458ff840306ff76
+173bf75e04a1fef5fc47fd1e
+160ffa580326fdc801ca00ed
+19fdfa9404fc0070fe6c019d
+165c006c03970158fc56ffbc
+1853ff70045a01d0002700ce
+1b84fbbc03a00017ffb30308
+17aa007202e5018f031fffe9
+15cbfb9f07f701d10304033f
+1a6affb6087fffeb0361fc24
+1639f8c002e1fe9302edfc9b
+1a7bfa4d06c60239fe6b0233
+1b11fbc803a0ff68016d029e
+19d1fe3203cbffdafdccfde6
+14bff8f60595ff9c03d3025c
+15c5fe8c0020fe2f0167ffaf
+1aa5fada05a20140fde8018b
+15930081034bff9503ae0072
+15c6fd7700b70250fddf03c8
+161bf88202210050025ffe25
+1849ff7002b90171fe71fc9a
+1710ffee0869ffa3fd75fe36
+1a95f9320502005dfe0c0312
+184ffecb05b7005dfe4b02bf
+1748fb2502bfff51fe170141
+1830f7d30058ff99035ffcf0
+1953f94a02f6ff2202fc0207
+1864fde101b300cf00c0fda9
+174ffb4f06720019fe54ff09
+14dafc20046200260355ff41
+15b5f8760663014500a0036d
+15e8f7d3073601ef003cffb0
+163df81606f0011802d703a6
+1afafd80074701d1012b023d
+1569fd4403d00160016403d9
+19a0f90e050200dd033b01bf
+1715f8e4096902430248fe18
+1648f907036800b102350282
+1774ff2b037dfdf9fd0bfe4f
+199cfa4402b5fe1dfe48018f
+193bf79f016d00d30171fd6e
+1b29f8e80486ff64fdcc0310
+16fbf7c80162fde7fee50295
+1a81f866087c010901dffd44
+149dfcff0799ffcc03d9fd64
+1adcffb0079c00aefca5035f
+1be0f94704a5004efcb5032b
+1a26fe3d06d5ffbd0221039d
+15d6fde10397ff3cfe4703d4
+1907fd8402d8007403beff8a
+19bdf9f202ce001203cc00a2
+1903fc630131ffb5ffb3ff5e
+179afbb3058900a300b1002d
+1b17f76206a0023cffbc00bb
+1ae600800562fe6afdc8fe99
+1997fba906f1fe9d00f0ffc6
+18c3fb6002befe93fe4afc91
+19d3f9590391fed6fe69029b
+1ac2fde4031000e0ff22ffed
+1725fd2f058afec3feaa0344
+19ac004d0160019e0109fc49
+14a30076016601fcfeeafd12
+14f0f84f0042ff50fe96ff77
+196bf9430328fecf0263036a
+17d6f8ea0332ff75fc92fe53
+1996fb1108acfe68007202ce
+1909fa9f067901acffb00199
+15b5fc060697feb2fff0ffe3
+156bfbdf0830fee5fec7fef3
+14e0f8880871ff9cfee8fc76
+182cf9ba0146006bfc640258
+177bfe73087c014c02c5fd2b
+14f3f7e403edfde20361033b
+1681fb7e03ca00150126fd55
+1851ffc00161feeb01380063
+154ff8e603a2fdd902d30245
+17fff7ab0634ff0c001dfcf9
+1761f8bf0339fe9b025301c7
+1864fce90324021802e8034d
+17ecf737077301300177030f
+1a71ff5a023e012a007601b0
+1a3aff75091a0019fe6dfd00
+14b0fc0807c801cb0302039a
+16a0fd0c0277fdb100b4fe4c
+1900fc75037eff19fec0ff6a
+18f0f9f4026efe57013b00fc
+1700fe8402c0fe4a0035fcf7
+1b41f9d6015900c1feaaff3b
+18e5fe9a0750fdadfcdb03d4
+17f4fb15005cff09fdaafd8f
+1a4ff88802c0017b033ffea2
+1559faae0238fe34013a0117
+15affab403e6021bfc89fd62
+1b72fdcf0652fdacfcf80258
+1973fd6c001dfffe0228fdba
+1958f773033cffdb01b8fdde
+15b6fa170819013dff460351
+179cfea50133fe2301930123
+1af4f91e065d01af021d0174
+170f00120250fdc000400165
+1649f823062cfdbeffbafd04
+17f6fa2807650240010201fc
+18eefc150541ffaefcf201d2
+1a14fe350229fe170365ff5e
+1859ff2c050400b90148fed8
+1932fb040816014bfe19ff48
+1530f7da08b8fe90fe8dfedf
+1b2dfc9a0232fe59fc54ff7c
+14c50081043efdc9fc7700fb
+166cfce9062e013301cffedf
+1a4ffd0d016601e3feae0261
+1952007c01d5fe3cfe74fe81
+165cfbce03d0feba0174ffa3
+197cf9e10493fe1202f3ff5a
+1602f8ac029cff05fdd90053
+157bfaa808a800bbfcb700e2
+15c8fb650320004bfccd004f
+158afba20096fec600a40112
+14bef9c00806ffb4fd46029a
+18fffdc9027c00d3ff1dffd0
+184afff80358fe71fe78fdfb
+155ef9e408c80048fd6f00b0
+14dcfac0065affdcfd60fc92
+1894fb31050500a7038bfdfb
+1512fcec001200d8fc39fe9d
+18b1fb5403abfe99ff0dfebf
+164dfbd20839ff250060ff2b
+1b79f7c3046bfe21ff5702bf
+1ae3ffe103c70186fdc4fcc7
+1977ffca02f700e9fdf3fc50
+1848f93c038a008f0293000a
+1681fcf20727022901f6fefa
+14e7fc62057900ef0225fd79
+1a28feef024eff64fce702fe
+1507fea60317fe36022bfc89
+15c6fdb2041dff3301d4fdba
+1a39fe8d08440169017f027f
+1765fac202e601fcfe48feda
+150cfbac050aff9a0308ffb2
+1a42fa2e08defed3feb9fcaa
+16afff4e095aff7b0243011c
+1996f96a04c90197fde3fd69
+1a4cf9c506c8ff91fe1e0082
+18f8f9e40321002a00d1fe7f
+15fbf926081b01fffd9b0022
+16dffef50395ff230079fc9e
+1599ffa90955fdcafda1ffb7
+1808f8de0082ff0d00c903cd
+1704fcb90260fe9cff58fc21
+19d7fa3a0899006cff6dfe5f
+16aefb16091601030284ffad
+1a48fe520253fe8ffcfbfdab
+1acefad303aafe0cfcb2008f
+1b73fbfe0764ffc80187ff84
+15c5f9df032501c3ffdffd8b
+15baf95905faffa8fd45fd7a
+19fffbf90579fff200a8027a
+1a20f85604dafe02fcec0323
+182cf8d9007cfee600180183
+1836f8dd026f0207fef1fe3c
+1afbfdfb013401eafcb90224
+1752005303e8feae0160fee3
+1716fa88062800ee017f014f
+17dfff24013efeb1fd10fd56
+17e1ff6a088aff27ff1afedd
+16fb0007084f01ee0173fdff
+1834fc24038dffc9fc7c030e
+1a8dfa1307e1ff2402d2013d
+1ae2f86b034a01aa011f0074
+15fdfe7c0785014a016ffca1
+185c0089053cffdefe290052
+1a0efbf703830032ff320195
+1794fce3084f0022fce6ff88
+162afeb202a1fe0600f5fca1
+177e005c0309ff2ffd540065
+160ef93a07f60220fde3ff33
+14d1fb6504b901cc01200003
+1921f90605b3003b0142fd8d
+162ef75e0696ffff00a0ff2f
+161ffdfb06eafe9fff4aff7a
+1648fe33055bff0902c80110
+13ddfc13033ffdaf03aefede
+158cfeee05e30137ffc7febc
+1954f9970381ffe300ffff21
+1b1efdab01f2ff0fff460041
+1b52ffa800a6fefa00eaff73
+1a1afb5502da023ffd2301dd
+1808ff59065900aa022302cf
+176dfcfb0551009900a1fede
+1524f84806a5009b03cc033b
+1574fb30008b01b1fd6d02ae
+1a05fa3506eb01afff96fc3d
+197ef7f20709fdebfc28ff7a
+1626000f02d101b401f0fff9
+1854f87f08c7fdd5fc74fc42
+15cef9160537ffca00120032
+1ac1fdf500a6fefffe8ffd8d
+1aa7f8ac026001f20350fd7c
+1492fb62044dfebd0359ffcd
+1adbff6301b8fe47fc23fca6
+1aa3fa3307850092fc8ffd23
+19c3f7a205cd013dff91fd77
+1b1afc6f032dfe62fe9ffc69
+198cfa7308fe0250ff6b0385
+175af821046c006503dc00c5
+1afdff110573fdf102bbfe72
+1a9900200807fdf8fcb8feb8
+1a5af96b02eb01da02abffe0
+15fff7b4036a01ef030dfcdd
+1b8bf8a90519fe99fc7b020b
+1771fdfe044cffca003bfdc0
+178cff5a00bf0127fde40252
+19d5fb0f07dbff2ffe35023b
+1a6cfaeb0261002e0038ff2b
+1a95fc6403350191fccbff45
+1780f73f051efdfb01050271
+15fdff6d089100a0fd52fcf1
+1bfafabe051d0105fc8501d0
+1856fc34093701a9fe210209
+1653fe940053fea7fcccfcca
+1719fbe701dd009701e7ff2d
+18a9fc1f0448000d02660229
+15d7ff1402a900b302dafd58
+151cfa1f0257fe8302a9fc7e
+1942fe20028f006e0269fd3b
+159df7ab08b800b8007e008b
+19c3fea50940fede0133034e
+1731f980043601f003aa02f4
+1872fcae07c3ff5c0169fd97
+192afbd306ff009400c2fc9c
+18f9f81f070affc400630086
+17cefe650890fe3bfe110063
+1540002a0686fdc4006a0017
+15a3fb7305aefec9fd83fd08
+18b8fdee053efdf3032dff10
+1a91fa3405ab0057fe62fdc6
+172df8070839004afd7dfefc
+1676f8e202b70114fe5a005e
+1591f8fa0614ff84033502d6
+1782006704cdffc0fd6ffde5
+197bf803030200a0ff13ff5b
+17cffd7c0391ff15ffc5fe37
+1b40f7ae02df00e6fe75ff3c
+15fcfec30794025400e002a0
+1aa5fe6a051fff31ff80fd0a
+166bfacc08580147038cfde8
+1b35fd1a06aafed3036fffbd
+174ffc12034b0220026002a4
+14caf96d01cafddbffb7fca1
+1b0ffa5406300059023e010d
+1770f7ea06f4006dffed0333
+1891f7e0011000b3007d0003
+16a5fe3800f601c4fd54011f
+14fffb4f0429fe1e0325ff56
+1920fb36049b01c1fef9ff40
+15c4fb7002cf011cfe7e0118
+199dfa6102bffe2cfe450175
+1873fa98092dfee7ff9502d2
+16d0fdc5033b001c019cfd84
+1a60f7b602260051fe0ffd7a
+1731f893069efe10fcefffc5
+167cf8ee043efeb201d60285
+17f2f72f01c0fff100db0062
+1b49fcc408bf00db03e6fd0f
+14dff89505760088fede0184
+1b49f8f402d30244028103a0
+1879fe350362022402b2fe89
+1857fd9d06e60159030e0279
+176df7970460013502dafcbe
+1b43fc970699fe4d0213fef0
+1517fad201d200710038fceb
+18fdfd4001ea003bff620362
+1628fb8a05920126fd7800eb
+166ef848063bffbd0250fd7f
+1737f78308de012100290274
+181afdca0877fe8a0337fc65
+15a4005302a0fe120140001c
+1527fd940388ff3effd403dc
+15c0fd500120006403280348
+14a3fb6c07ea01e20388fffe
+16a3fa0a0377fe29015a015d
+17defddf043100d801870154
+1b84fa4d078bff47ffd8fcd4
+16eef98405d00004ff76019f
+1a72fc3806ed00e8005401d5
+14c2f7b7017ffe04fc2901fc
+1ae0007807cdff41fd67fd26
+1aa8fa73087dfdbffcedfe14
+1909fd6700d300e000eefca8
+1611f93c030cffaaff7afe2d
+1b95fc4c0410fda8012001ee
+1b4cf870064afe3efd84fc86
+1794fc8f060a014200b7ff66
+1a4dff9a03b9019aff3303bc
+150afd06033c00e0034efd33
+1b9cfbe1083200e1fdac0181
+14d3fd540067fe4103a7031a
+1a67005e07370077fe1603a9
+17defa8108d9ff03009e01f3
+1a36ffa7025cfecdfcdffc5c
+1975ff3707c5ffbb0065008a
+16edf74d038eff5c0191feb4
+18fbfb1500b00141016600c4
+1a3cfa9d08a5ff5103db00b3
+1736fda80792fe47fdaaff22
+1b43fe410196ffb90052fda7
+13fcff4c062e011103d2fc1f
+18bdf94803f4fef6ff8e0288
+182afaca06cafe90fd88fe61
+1a06fe3b004cff69fd46fce2
+1593f8d30299ff3f0139fd1e
+00ff000600000010ea814247
+0000007fff2a000001028f5c
+c280b10a9f73c183d90f6083
+0280018401819fbdd04bb0de
+000000000000000000000000
diff --git a/tests/gen/gen_frames.py b/tests/gen/gen_frames.py
index 6506b66..18ea594 100755
--- a/tests/gen/gen_frames.py
+++ b/tests/gen/gen_frames.py
@@ -886,6 +886,71 @@ def saturation_frame(rng):
     return frame
 
 
+def reload_busy_frame(rng):
+    # With the edge check opened up every triple passes, so the first six
+    # triples follow from the seed alone. Their points decide the kinds:
+    # hypotheses 1, 3 and 4 from exact inliers complete with equal counts,
+    # and 2, 5 and 6 each hold a random point and have no inlier at all. With
+    # SPRT_DELTA at 1 the steps never change, and the rejections come after
+    # the same number of matches from any start.
+    inliers = 64
+    while True:
+        registers = dict(REGISTER_DEFAULTS, SEED=rng.getrandbits(32) | 1, RESIDUAL_LIMIT=16,
+                         HYP_LIMIT=6, EDGE_TOLERANCE=0xFF, EDGE_MIN=0, AREA_MIN=0,
+                         SPRT_DELTA=1, SPRT_EPSILON=0x2A00, SPRT_LIMIT=0x7FFF)
+        q = random_quaternion(rng)
+        rotation = matrix(q)
+        translation = [rng.uniform(-1500, 1500), rng.uniform(-1500, 1500), rng.uniform(6000, 8000)]
+        points = [box_volume(rng, [1000, 1000, 600], [0, 0, 0]) for _ in range(512)]
+        exact = [pack_match(p, round_point(transform(rotation, p, translation))) for p in points]
+        triples, _, _ = steady_triples(exact, registers, 6)
+        if triples is None:
+            continue
+        good = set(triples[0]) | set(triples[2]) | set(triples[3])
+        bad = [set(triples[number]) - good for number in (1, 4, 5)]
+        if not all(bad):
+            continue
+        rest = [index for index in range(512) if index not in good and not any(index in b for b in bad)]
+        good |= set(rng.sample(rest, inliers - len(good)))
+        memory = [exact[index] if index in good
+                  else pack_match(points[index], box_volume(rng, [1200, 1200, 900], translation))
+                  for index in range(512)]
+        if len(set(memory)) != 512 or steady_triples(memory, registers, 6)[0] != triples:
+            continue
+        try:
+            words = solve_all(memory, triples)
+        except solver.RangeFault:
+            continue
+
+        # Steps from the registers, and the same after a best and a rejection
+        delta, epsilon = control.sprt_ratios(1, registers["SPRT_EPSILON"], 0, 0, False, 0, 512)
+        counts = [inlier_count(word, memory, registers["RESIDUAL_LIMIT"]) for word in words]
+        if control.sprt_ratios(1, registers["SPRT_EPSILON"], 0, 512, True, max(counts), 512) != (delta, epsilon):
+            continue
+        inlier_step, outlier_step = control.sprt_steps(delta, epsilon)
+        outcomes = []
+        for word in words:
+            outcomes.append(set(lane.score(word, memory, start, 512, inlier_step & 0xFFFF, outlier_step & 0xFFFF,
+                                           registers["SPRT_LIMIT"], registers["RESIDUAL_LIMIT"])
+                                for start in range(512)))
+        if any(len(outcome) != 1 for outcome in outcomes):
+            continue
+        kinds = [next(iter(outcome)) for outcome in outcomes]
+        if [kind[0] for kind in kinds] != [False, True, False, False, True, True]:
+            continue
+        if kinds[2][1] > kinds[0][1] or kinds[3][1] > kinds[0][1]:
+            continue
+        break
+    frame = Frame("reload_busy", "first best in lane 0, then a rejection in lane 1 after %d matches"
+                  % kinds[1][2])
+    frame.set_pose(q, translation)
+    frame.exact = True
+    frame.matches = memory
+    frame.inliers = inliers
+    frame.expected = Expected(registers, words[0], kinds[0][1], 6, 2, True)
+    return frame
+
+
 def main():
     directory = sys.argv[1] if len(sys.argv) > 1 else OUT_DIR
     os.makedirs(directory, exist_ok=True)
@@ -900,6 +965,8 @@ def main():
                + [mixed_rejection_frame(more_rng)])
     limit_rng = random.Random(20261229)
     frames += [completion_frame(limit_rng), saturation_frame(limit_rng)]
+    reload_rng = random.Random(4471)
+    frames += [reload_busy_frame(reload_rng)]
     for frame in frames:
         frame.write(directory)
     print("%d frames written to %s" % (len(frames), os.path.normpath(directory)))
diff --git a/tests/unit/reg_bridge_tb.sv b/tests/unit/reg_bridge_tb.sv
index 4548c71..0f0ca19 100644
--- a/tests/unit/reg_bridge_tb.sv
+++ b/tests/unit/reg_bridge_tb.sv
@@ -172,7 +172,7 @@ module reg_bridge_tb;
             reset_value[index] = 32'd0;
             write_mask[index]  = 32'd0;
         end
-        reset_value[6'h00] = 32'h50435201;
+        reset_value[6'h00] = 32'h50435202;
         reset_value[6'h01] = 32'h00000001;  write_mask[6'h01] = 32'h00000001;
         reset_value[6'h04] = 32'h00000400;  write_mask[6'h04] = 32'hffffffff;
         reset_value[6'h05] = 32'h00000010;  write_mask[6'h05] = 32'h000000ff;
@@ -468,7 +468,7 @@ module reg_bridge_tb;
                 join
                 hold_cycles = 0;
                 access(1'b0, 8'h00, 32'd0, 400);
-                if (read_data !== 32'h50435201) begin
+                if (read_data !== 32'h50435202) begin
                     $display("reg_bridge_tb: read after a served-again request got %h (hold %0d, offset %0d)",
                              read_data, hold, offset);
                     errors = errors + 1;
@@ -569,7 +569,7 @@ module reg_bridge_tb;
             begin
                 #15;
                 access(1'b0, 8'h00, 32'd0, 400);
-                if (read_data !== 32'h50435201) begin
+                if (read_data !== 32'h50435202) begin
                     $display("reg_bridge_tb: request during both resets got %h", read_data);
                     errors = errors + 1;
                 end
diff --git a/tests/unit/sprt_ctrl_flow_tb.sv b/tests/unit/sprt_ctrl_flow_tb.sv
index 195dfed..fae0459 100644
--- a/tests/unit/sprt_ctrl_flow_tb.sv
+++ b/tests/unit/sprt_ctrl_flow_tb.sv
@@ -401,12 +401,58 @@ module sprt_ctrl_flow_tb;
         check(!skipped, "skipped set");
         finish_frame;
 
+        // Results while the bound unit works are applied at once and owed
+        // as steps. With N = 10 and a best of 9 the bound is first met at the
+        // fourth result, and the fifth, counted while the unit is still on
+        // the first best, is counted too.
+        cfg_confidence = 24'h028f5c;
+        cfg_hyp_limit = 16'd100;
+        cfg_triple_limit = 16'd1000;
+        frame_start(10'd10);
+        wait_run;
+        queued = 20;
+        wait_busy(4'hf);
+        report(4'b0001, 4'b0000, {30'd0, 10'd9}, {30'd0, 10'd10});
+        report(4'b0010, 4'b0010, {20'd0, 10'd0, 10'd0}, {20'd0, 10'd2, 10'd0});
+        @(negedge clk);
+        check(hyp_count == 16'd2, "reject behind a new best not applied at once");
+        @(negedge clk);
+        check(lane_busy[1], "lane behind a new best not reloaded within 3 cycles");
+        report(4'b0100, 4'b0100, {10'd0, 10'd0, 20'd0}, {10'd0, 10'd2, 20'd0});
+        report(4'b1000, 4'b1000, {10'd0, 30'd0}, {10'd2, 30'd0});
+        report(4'b0010, 4'b0010, {20'd0, 10'd0, 10'd0}, {20'd0, 10'd2, 10'd0});
+        @(negedge clk);
+        check(hyp_count == 16'd5 && stop_code == 3'd0, "results counted while the bound unit works");
+        cycles(150);
+        check(stop_code == 3'd1 && hyp_count == 16'd5 && best_count == 10'd9, "owed steps: bound at the fourth result");
+        finish_frame;
+
+        // A new best while the unit works restarts it with the newest best
+        // and its own count, here 2, so that two owed steps meet the bound
+        frame_start(10'd10);
+        wait_run;
+        queued = 20;
+        wait_busy(4'hf);
+        word_lane1 = lane_word[1];
+        report(4'b0001, 4'b0000, {30'd0, 10'd5}, {30'd0, 10'd10});
+        report(4'b0010, 4'b0000, {20'd0, 10'd9, 10'd0}, {20'd0, 10'd10, 10'd0});
+        cycles(2);
+        report(4'b0100, 4'b0100, {10'd0, 10'd0, 20'd0}, {10'd0, 10'd2, 20'd0});
+        cycles(2);
+        report(4'b1000, 4'b1000, {10'd0, 30'd0}, {10'd2, 30'd0});
+        cycles(150);
+        check(stop_code == 3'd1 && hyp_count == 16'd4, "restart: bound at the fourth result");
+        check(best_word == word_lane1 && best_count == 10'd9, "restart: newest best kept");
+        finish_frame;
+        cfg_confidence = 24'd0;
+        cfg_triple_limit = 16'd5;
+
         // Fewer than three matches
         frame_start(10'd2);
         cycles(3);
         check(stop_code == 3'd4 && skipped && phase == 2'd3, "two matches skip the run");
         finish_frame;
-        check(frame_count == 32'd4 && pose_starts == 4, "four frames, four poses");
+        check(frame_count == 32'd6 && pose_starts == 6, "six frames, six poses");
 
         // Loading stays off with ENABLE cleared until a frame starts
         control_enable = 1'b0;
diff --git a/tests/unit/top_smoke_tb.sv b/tests/unit/top_smoke_tb.sv
index a853221..a3ade70 100644
--- a/tests/unit/top_smoke_tb.sv
+++ b/tests/unit/top_smoke_tb.sv
@@ -231,7 +231,7 @@ module top_smoke_tb;
         end
 
         register(1'b0, 8'h00, 32'd0);
-        if (read_data !== 32'h50435201) begin
+        if (read_data !== 32'h50435202) begin
             $display("top_smoke_tb: ID reads %h", read_data);
             errors = errors + 1;
         end
diff --git a/tests/xprop/pcr_reset_x_tb.sv b/tests/xprop/pcr_reset_x_tb.sv
index be04081..68ba160 100644
--- a/tests/xprop/pcr_reset_x_tb.sv
+++ b/tests/xprop/pcr_reset_x_tb.sv
@@ -89,7 +89,7 @@ module pcr_reset_x_tb;
             @(negedge clk);
             check_known("during a read");
         end
-        if (reg_ack !== 1'b1 || reg_rdata !== 32'h50435201) begin
+        if (reg_ack !== 1'b1 || reg_rdata !== 32'h50435202) begin
             $display("ERROR: ID read gave ack %b data %h", reg_ack, reg_rdata);
             errors = errors + 1;
         end
