// ----------------------------------------------------------------------------
// pcr_reg_bridge.v   register port handshake, control clock side
// ----------------------------------------------------------------------------
module pcr_reg_bridge (
    input  wire        reg_clk,
    input  wire        reg_rst_n,

    // Register port
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,

    // To the core domain
    output reg         cross_req,
    output reg         held_write,
    output reg  [5:0]  held_addr,
    output reg  [31:0] held_wdata,
    output reg         held_tag,

    // From the core domain
    input  wire        cross_ack,
    input  wire        served_tag,
    input  wire [31:0] served_rdata
);

    localparam [1:0] IDLE      = 2'd0;
    localparam [1:0] WAIT_ACK  = 2'd1;
    localparam [1:0] WAIT_DROP = 2'd2;

    reg  [1:0] state;
    reg        tag_known;
    wire       ack_sync;

    // Resets to 1, so that after a reset the core is seen idle first
    pcr_sync #(
        .RESET_VALUE (1'b1)
    ) u_ack_sync (
        .clk      (reg_clk),
        .rst_n    (reg_rst_n),
        .data_in  (cross_ack),
        .data_out (ack_sync)
    );

    // The served tag changes with the served data, so once its synchronized
    // copy matches, the data has been stable for two cycles.
    wire tag_sync;

    pcr_sync u_tag_sync (
        .clk      (reg_clk),
        .rst_n    (reg_rst_n),
        .data_in  (served_tag),
        .data_out (tag_sync)
    );

    wire take = (state == IDLE) && reg_req && !ack_sync;

    // Held request, without reset so that neither reset disturbs the core's
    // sampling. The tag alternates from one request to the next and starts
    // at 0 after a control reset.
    always @(posedge reg_clk) begin
        if (take) begin
            held_write <= reg_write;
            held_addr  <= reg_addr[7:2];
            held_wdata <= reg_wdata;
            held_tag   <= tag_known & ~held_tag;
        end
    end

    always @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            state     <= IDLE;
            tag_known <= 1'b0;
            cross_req <= 1'b0;
            reg_ack   <= 1'b0;
            reg_rdata <= 32'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (take) begin
                        tag_known <= 1'b1;
                        cross_req <= 1'b1;
                        state     <= WAIT_ACK;
                    end
                end

                // An acknowledge that carries another tag belongs to an
                // abandoned request and is not taken.
                WAIT_ACK: begin
                    if (ack_sync && (tag_sync == held_tag)) begin
                        reg_rdata <= served_rdata;
                        reg_ack   <= 1'b1;
                        state     <= WAIT_DROP;
                    end
                end

                WAIT_DROP: begin
                    if (!reg_req) begin
                        cross_req <= 1'b0;
                        reg_ack   <= 1'b0;
                        state     <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

endmodule
