// ----------------------------------------------------------------------------
// pcr_solver.v   closed-form quaternion solver, triple to hypothesis
// ----------------------------------------------------------------------------
module pcr_solver (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         tri_valid,
    output wire         tri_ready,
    input  wire [287:0] tri_data,
    output reg          sol_valid,
    input  wire         sol_ready,
    output wire [155:0] sol_data,
    output wire         sol_saturated,
    input  wire         flush,
    output wire         idle
);

    localparam [5:0] STEP_LAST   = 6'd39;
    localparam [5:0] STEP_OUTPUT = 6'd15;
    localparam [5:0] STEP_DONE   = 6'd26;

    // ------------------------------------------------------------------------
    // Frames
    // ------------------------------------------------------------------------
    // A triple is taken at the last step of a frame and spends four frames
    // in the datapath. With nothing in flight a triple is taken at once and
    // starts a new frame.
    reg [5:0] step;
    reg [3:0] frame_valid;

    wire running = |frame_valid;
    wire boundary = (step == STEP_LAST) | !running;

    // Low in reset and in the first cycle after it
    reg started;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started <= 1'b0;
        end else begin
            started <= 1'b1;
        end
    end

    assign tri_ready = boundary & started & !flush;

    wire accept = tri_valid & tri_ready;

    // The first rotation entry of a result is written at STEP_OUTPUT of the
    // last frame, so the datapath waits there while the previous result has
    // not been taken.
    wire stall = frame_valid[3] & (step == STEP_OUTPUT) & sol_valid;
    wire advance = (running | accept) & !stall;
    wire gate_enable = advance | flush;

    wire result_enable = frame_valid[3] & !flush;
    wire result_done = advance & result_enable & (step == STEP_DONE);

    assign idle = !running & !sol_valid;

    wire gated_clk;

    pcr_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (gate_enable),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            step        <= STEP_LAST;
            frame_valid <= 4'd0;
        end else if (flush) begin
            step        <= STEP_LAST;
            frame_valid <= 4'd0;
        end else if (boundary) begin
            step        <= 6'd0;
            frame_valid <= {frame_valid[2:0], accept};
        end else begin
            step           <= step + 6'd1;
            frame_valid[3] <= frame_valid[3] & !result_done;
        end
    end

    // ------------------------------------------------------------------------
    // Result handshake
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sol_valid <= 1'b0;
        end else if (flush) begin
            sol_valid <= 1'b0;
        end else if (result_done) begin
            sol_valid <= 1'b1;
        end else if (sol_ready) begin
            sol_valid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Datapath
    // ------------------------------------------------------------------------
    pcr_solver_datapath u_datapath (
        .clk           (gated_clk),
        .scan_en       (scan_en),
        .step          (step),
        .accept        (accept),
        .tri_data      (tri_data),
        .result_enable (result_enable),
        .hypothesis    (sol_data),
        .saturated     (sol_saturated)
    );

endmodule
