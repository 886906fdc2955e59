// ----------------------------------------------------------------------------
// pcr_solver_root.v   integer square root, two result bits per cycle
// ----------------------------------------------------------------------------
module pcr_solver_root (
    input  wire        clk,
    input  wire        load,
    input  wire        run,
    input  wire [37:0] radicand,
    output reg  [19:0] root
);

    reg [39:0] pending;
    reg [20:0] remainder;

    // Two restoring steps; a remainder never exceeds twice the root, so
    // 21 bits hold it.
    wire [22:0] trial_high = {remainder, pending[39:38]};
    wire [22:0] guess_high = {1'b0, root, 2'b01};
    wire        keep_high = trial_high >= guess_high;
    wire [22:0] less_high = trial_high - guess_high;
    wire [20:0] remainder_high = keep_high ? less_high[20:0] : trial_high[20:0];
    wire [19:0] root_high = {root[18:0], keep_high};

    wire [22:0] trial_low = {remainder_high, pending[37:36]};
    wire [22:0] guess_low = {1'b0, root_high, 2'b01};
    wire        keep_low = trial_low >= guess_low;
    wire [22:0] less_low = trial_low - guess_low;
    wire [20:0] remainder_low = keep_low ? less_low[20:0] : trial_low[20:0];
    wire [19:0] root_low = {root_high[18:0], keep_low};

    always @(posedge clk) begin
        if (load) begin
            pending   <= {2'b00, radicand};
            remainder <= 21'd0;
            root      <= 20'd0;
        end else if (run) begin
            pending   <= {pending[35:0], 4'd0};
            remainder <= remainder_low;
            root      <= root_low;
        end
    end

endmodule
