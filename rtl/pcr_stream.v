// ----------------------------------------------------------------------------
// pcr_stream.v   circular match stream to the lanes
// ----------------------------------------------------------------------------
`include "pcr_defines.vh"

module pcr_stream (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        stream_enable,
    input  wire [9:0]  match_count,
    output wire        p1_enable,
    output wire [8:0]  p1_addr,
    input  wire [95:0] p1_data,
    output reg         bc_valid,
    output reg  [95:0] bc_data
);

    localparam       LANE_MULTS = `PCR_LANE_MULTS;
    localparam       STEP       = (LANE_MULTS + 8) / LANE_MULTS;
    localparam [1:0] STEP_LAST  = STEP - 1;

    // ------------------------------------------------------------------------
    // Address register
    // ------------------------------------------------------------------------

    reg [1:0] step_count;
    reg       stream_addr_valid;
    reg [8:0] stream_addr;

    wire       issue        = stream_enable & (step_count == 2'd0);
    wire [9:0] address_plus = {1'b0, stream_addr} + 10'd1;
    wire [9:0] last_address = match_count - 10'd1;

    // While idle the register holds N - 1, so that the first address is 0.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_count        <= 2'd0;
            stream_addr_valid <= 1'b0;
            stream_addr       <= 9'd0;
        end else begin
            stream_addr_valid <= issue;
            if (!stream_enable || step_count == STEP_LAST) begin
                step_count <= 2'd0;
            end else begin
                step_count <= step_count + 2'd1;
            end
            if (!stream_enable) begin
                stream_addr <= last_address[8:0];
            end else if (issue) begin
                stream_addr <= (address_plus >= match_count) ? 9'd0 : address_plus[8:0];
            end
        end
    end

    assign p1_enable = stream_addr_valid;
    assign p1_addr   = stream_addr;

    // ------------------------------------------------------------------------
    // Capture beside the macros, repeater toward the lanes
    // ------------------------------------------------------------------------

    reg        read_pending;
    reg        capture_valid;
    reg [95:0] capture_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending  <= 1'b0;
            capture_valid <= 1'b0;
            bc_valid      <= 1'b0;
        end else begin
            read_pending  <= stream_addr_valid;
            capture_valid <= read_pending;
            bc_valid      <= capture_valid;
        end
    end

    // Read data settles about 4 ns before the edge, so the capture register
    // has no enable and no logic in front of it.
    always @(posedge clk) begin
        capture_data <= p1_data;
    end

    always @(posedge clk) begin
        if (capture_valid) begin
            bc_data <= capture_data;
        end
    end

endmodule
