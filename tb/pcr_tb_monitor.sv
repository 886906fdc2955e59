// ----------------------------------------------------------------------------
// pcr_tb_monitor.sv   protocol checks on the ports of pcr_top
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module pcr_tb_monitor (
    input  logic         clk,
    input  logic         reg_clk,
    input  logic         rst_n,
    input  logic         reg_rst_n,
    input  logic         match_valid,
    input  logic         match_ready,
    input  logic [95:0]  match_data,
    input  logic         match_last,
    input  logic         pose_valid,
    input  logic         pose_ready,
    input  logic [111:0] pose_data,
    input  logic [9:0]   pose_inliers,
    input  logic         reg_req,
    input  logic         reg_ack,
    input  logic         reg_write,
    input  logic [7:0]   reg_addr,
    input  logic [31:0]  reg_wdata,
    input  logic [31:0]  reg_rdata,
    output int           errors,
    output int           matches_taken,
    output int           frames_loaded,
    output int           poses_taken
);

    // The testbench drives on falling edges, so every port is sampled here at
    // the rising edge exactly as the design samples it.

    int  core_cycles_since_reset;
    bit  core_reset_seen;
    bit  reg_reset_seen;
    bit  frame_waiting;
    bit  pose_waiting;
    bit  pose_just_taken;
    logic [111:0] held_pose;
    logic [9:0]   held_inliers;
    bit  match_waiting;
    logic [96:0]  held_match;
    bit  previous_ack;
    bit  previous_req;
    logic [31:0]  previous_rdata;
    bit  request_in_core_reset;
    int  core_edges;
    int  reg_edges;

    initial begin
        errors = 0;
        matches_taken = 0;
        frames_loaded = 0;
        poses_taken = 0;
        core_cycles_since_reset = 0;
        core_reset_seen = 1;
        reg_reset_seen = 1;
        frame_waiting = 0;
        pose_waiting = 0;
        pose_just_taken = 0;
        match_waiting = 0;
        previous_ack = 0;
        previous_req = 0;
        previous_rdata = 0;
        request_in_core_reset = 0;
        core_edges = 0;
        reg_edges = 0;
    end

    task automatic report(input string message);
        errors++;
        if (errors <= 40)
            $display("ERROR [%0.3f ns] protocol: %s", $realtime, message);
    endtask

    // Reset bookkeeping
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            core_cycles_since_reset <= 0;
        else if (core_cycles_since_reset < 1000)
            core_cycles_since_reset <= core_cycles_since_reset + 1;
    end

    always @(negedge rst_n) core_reset_seen = 1;
    always @(negedge reg_rst_n) reg_reset_seen = 1;

    // ------------------------------------------------------------------------
    // Match and pose ports
    // ------------------------------------------------------------------------
    // A reset held from time 0 has no falling edge, so the design's registers
    // start at random values and only take their reset state at the first
    // clock edges. Checks start at the third edge.
    always @(posedge clk) begin
        if (core_edges < 3)
            core_edges++;
        else if (!rst_n) begin
            if (match_ready)
                report("match_ready high while rst_n is asserted");
            if (pose_valid)
                report("pose_valid high while rst_n is asserted");
        end else begin
            if (core_reset_seen) begin
                frame_waiting = 0;
                pose_waiting = 0;
                pose_just_taken = 0;
                match_waiting = 0;
                core_reset_seen = 0;
            end
            if (core_cycles_since_reset < 3 && match_ready)
                report($sformatf("match_ready high %0d cycles after rst_n rose", core_cycles_since_reset));

            // Matcher side holds, a check on the driver
            if (match_waiting && !(match_valid && {match_last, match_data} == held_match))
                report("match request changed before it was accepted");
            match_waiting = match_valid && !match_ready;
            held_match = {match_last, match_data};

            if (match_valid && match_ready) begin
                matches_taken++;
                if (frame_waiting)
                    report("match accepted before the previous frame's pose left");
                if (match_last) begin
                    frames_loaded++;
                    frame_waiting = 1;
                end
            end

            // Pose side holds until taken, then drops for a cycle
            if (pose_just_taken && pose_valid)
                report("pose_valid high in the cycle after a transfer");
            pose_just_taken = 0;
            if (pose_waiting && !pose_valid)
                report("pose_valid fell before the pose was taken");
            if (pose_waiting && pose_valid && (pose_data != held_pose || pose_inliers != held_inliers))
                report("pose_data or pose_inliers changed under backpressure");
            if (pose_valid && !frame_waiting)
                report("pose_valid without a loaded frame");
            pose_waiting = pose_valid && !pose_ready;
            held_pose = pose_data;
            held_inliers = pose_inliers;
            if (pose_valid && pose_ready) begin
                poses_taken++;
                frame_waiting = 0;
                pose_just_taken = 1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------
    always @(posedge reg_clk) begin
        if (reg_edges < 3)
            reg_edges++;
        else if (!reg_rst_n) begin
            if (reg_ack)
                report("reg_ack high while reg_rst_n is asserted");
            request_in_core_reset = 0;
        end else begin
            // The design answered what it sampled at the previous edge
            if (reg_ack && !previous_ack && !previous_req && !reg_reset_seen)
                report("reg_ack rose without a request");
            if (!reg_ack && previous_ack && previous_req && !reg_reset_seen)
                report("reg_ack fell while reg_req was high");
            if (reg_ack && previous_ack && reg_rdata != previous_rdata)
                report("reg_rdata changed while reg_ack was high");

            // A request raised in core reset waits for the reset to end
            if (reg_req && !previous_req && !rst_n)
                request_in_core_reset = 1;
            if (!reg_req || rst_n)
                request_in_core_reset = 0;
            if (reg_ack && !previous_ack && request_in_core_reset)
                report("request acknowledged while rst_n is asserted");
        end
        reg_reset_seen = !reg_rst_n;
        previous_ack = reg_ack;
        previous_req = reg_req;
        previous_rdata = reg_rdata;
    end

endmodule
