// ----------------------------------------------------------------------------
// pcr_reset_x_tb.sv   four-state check of control outputs after reset
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module pcr_reset_x_tb;

    reg          clk = 1'b0;
    reg          reg_clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          reg_rst_n = 1'b0;
    reg          scan_en = 1'b0;
    reg          test_mode = 1'b0;
    reg  [6:0]   scan_in = 7'd0;
    wire [6:0]   scan_out;
    reg          match_valid = 1'b0;
    wire         match_ready;
    reg  [95:0]  match_data = 96'd0;
    reg          match_last = 1'b0;
    wire         pose_valid;
    reg          pose_ready = 1'b0;
    wire [111:0] pose_data;
    wire [9:0]   pose_inliers;
    reg          reg_req = 1'b0;
    wire         reg_ack;
    reg          reg_write = 1'b0;
    reg  [7:0]   reg_addr = 8'd0;
    reg  [31:0]  reg_wdata = 32'd0;
    wire [31:0]  reg_rdata;

    pcr_top dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .reg_clk      (reg_clk),
        .reg_rst_n    (reg_rst_n),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in),
        .scan_out     (scan_out),
        .match_valid  (match_valid),
        .match_ready  (match_ready),
        .match_data   (match_data),
        .match_last   (match_last),
        .pose_valid   (pose_valid),
        .pose_ready   (pose_ready),
        .pose_data    (pose_data),
        .pose_inliers (pose_inliers),
        .reg_req      (reg_req),
        .reg_ack      (reg_ack),
        .reg_write    (reg_write),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_rdata    (reg_rdata)
    );

    always #6  clk = ~clk;
    always #10 reg_clk = ~reg_clk;

    integer errors = 0;
    integer cycle;

    // Control outputs must be known in every cycle after the resets
    task check_known;
        input [255:0] where;
        begin
            if ((^{match_ready, pose_valid, reg_ack}) === 1'bx) begin
                $display("ERROR %0t: control output unknown %0s: match_ready %b pose_valid %b reg_ack %b",
                         $time, where, match_ready, pose_valid, reg_ack);
                errors = errors + 1;
            end
        end
    endtask

    initial begin
        // Resets at their minimum lengths, from an unknown start
        repeat (4) @(posedge reg_clk);
        rst_n     = 1'b1;
        reg_rst_n = 1'b1;

        for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
            @(negedge clk);
            check_known("after reset");
        end

        // One register read, so the bridge handshake is seen to settle
        reg_addr = 8'h00;
        reg_req  = 1'b1;
        for (cycle = 0; cycle < 100 && reg_ack !== 1'b1; cycle = cycle + 1) begin
            @(negedge clk);
            check_known("during a read");
        end
        if (reg_ack !== 1'b1 || reg_rdata !== 32'h50435203) begin
            $display("ERROR: ID read gave ack %b data %h", reg_ack, reg_rdata);
            errors = errors + 1;
        end
        reg_req = 1'b0;
        repeat (40) begin
            @(negedge clk);
            check_known("after the read");
        end

        if (errors == 0) begin
            $display("XPROP PASS");
        end else begin
            $display("XPROP FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
