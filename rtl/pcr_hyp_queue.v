// ----------------------------------------------------------------------------
// pcr_hyp_queue.v   hypothesis FIFO, lane loads and shadow copies
// ----------------------------------------------------------------------------
module pcr_hyp_queue (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // Solver side
    input  wire         sol_valid,
    output wire         sol_ready,
    input  wire [155:0] sol_data,
    output wire         sol_accept,

    // Controller side
    input  wire         clear,
    input  wire         load_allow,
    input  wire [3:0]   lane_free,
    output wire [3:0]   grant,
    output wire         empty,
    input  wire [15:0]  llr_inlier,
    input  wire [15:0]  llr_outlier,
    input  wire [15:0]  llr_limit,
    input  wire [1:0]   shadow_select,
    output reg  [155:0] shadow_word,

    // Hypothesis bus to the lanes, from the repeater stage
    output reg  [3:0]   hyp_load,
    output reg  [155:0] hyp_data,
    output reg  [15:0]  hyp_llr_inlier,
    output reg  [15:0]  hyp_llr_outlier,
    output reg  [15:0]  hyp_llr_limit
);

    // ------------------------------------------------------------------------
    // FIFO state
    // ------------------------------------------------------------------------
    reg  [7:0]   write_pointer;
    reg  [7:0]   read_pointer;
    reg  [8:0]   stored;
    reg          read_pending;
    reg          head_valid;
    reg  [155:0] head_data;

    // The port reads whenever the head is empty, so that a refill never waits
    // behind a write. The solver sees ready only from these registers.
    wire refill_due   = !head_valid && (stored != 9'd0) && !read_pending;

    assign sol_ready  = !clear && !refill_due && (stored != 9'd256);
    assign sol_accept = sol_valid && sol_ready;

    wire write_now    = sol_accept;
    wire read_now     = refill_due && !clear;

    assign empty      = !head_valid && (stored == 9'd0) && !read_pending;

    // ------------------------------------------------------------------------
    // Macros, one 32-bit slice each
    // ------------------------------------------------------------------------
    wire [159:0] write_word = {4'd0, sol_data};
    wire [159:0] read_word;
    wire [7:0]   macro_addr = write_now ? write_pointer : read_pointer;

    pcr_sram_256x32 u_bank0 (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (write_now | read_now),
        .write   (write_now),
        .addr    (macro_addr),
        .wdata   (write_word[31:0]),
        .rdata   (read_word[31:0])
    );

    pcr_sram_256x32 u_bank1 (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (write_now | read_now),
        .write   (write_now),
        .addr    (macro_addr),
        .wdata   (write_word[63:32]),
        .rdata   (read_word[63:32])
    );

    pcr_sram_256x32 u_bank2 (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (write_now | read_now),
        .write   (write_now),
        .addr    (macro_addr),
        .wdata   (write_word[95:64]),
        .rdata   (read_word[95:64])
    );

    pcr_sram_256x32 u_bank3 (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (write_now | read_now),
        .write   (write_now),
        .addr    (macro_addr),
        .wdata   (write_word[127:96]),
        .rdata   (read_word[127:96])
    );

    pcr_sram_256x32 u_bank4 (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (write_now | read_now),
        .write   (write_now),
        .addr    (macro_addr),
        .wdata   (write_word[159:128]),
        .rdata   (read_word[159:128])
    );

    // ------------------------------------------------------------------------
    // Lane load arbiter, lowest free lane first
    // ------------------------------------------------------------------------
    wire [3:0] request = (head_valid && load_allow) ? lane_free : 4'd0;

    assign grant[0] = request[0];
    assign grant[1] = request[1] && !request[0];
    assign grant[2] = request[2] && !request[1] && !request[0];
    assign grant[3] = request[3] && !request[2] && !request[1] && !request[0];

    wire consume = |request;

    // ------------------------------------------------------------------------
    // Pointers, count and head register
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 8'd0;
            read_pointer  <= 8'd0;
            stored        <= 9'd0;
            read_pending  <= 1'b0;
            head_valid    <= 1'b0;
        end else if (clear) begin
            write_pointer <= 8'd0;
            read_pointer  <= 8'd0;
            stored        <= 9'd0;
            read_pending  <= 1'b0;
            head_valid    <= 1'b0;
        end else begin
            if (write_now) begin
                write_pointer <= write_pointer + 8'd1;
            end
            if (read_now) begin
                read_pointer <= read_pointer + 8'd1;
            end
            if (write_now && !read_now) begin
                stored <= stored + 9'd1;
            end else if (read_now && !write_now) begin
                stored <= stored - 9'd1;
            end
            read_pending <= read_now;

            if (read_pending) begin
                head_valid <= 1'b1;
            end else if (consume) begin
                head_valid <= 1'b0;
            end
        end
    end

    // Wide registers load through clock gates rather than enable muxes
    wire head_clk;
    wire load_clk;
    wire [3:0] shadow_clk;

    pcr_clock_gate u_head_gate (
        .clk       (clk),
        .enable    (read_pending),
        .scan_en   (scan_en),
        .gated_clk (head_clk)
    );

    // Read data, valid after the falling edge
    always @(posedge head_clk or negedge rst_n) begin
        if (!rst_n) begin
            head_data <= 156'd0;
        end else begin
            head_data <= read_word[155:0];
        end
    end

    // ------------------------------------------------------------------------
    // Shadow copies of the lanes' hypotheses
    // ------------------------------------------------------------------------
    genvar lane;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_shadow
            reg [155:0] word;

            pcr_clock_gate u_shadow_gate (
                .clk       (clk),
                .enable    (grant[lane]),
                .scan_en   (scan_en),
                .gated_clk (shadow_clk[lane])
            );

            always @(posedge shadow_clk[lane] or negedge rst_n) begin
                if (!rst_n) begin
                    word <= 156'd0;
                end else begin
                    word <= head_data;
                end
            end
        end
    endgenerate

    always @(*) begin
        case (shadow_select)
            2'd0:    shadow_word = g_shadow[0].word;
            2'd1:    shadow_word = g_shadow[1].word;
            2'd2:    shadow_word = g_shadow[2].word;
            default: shadow_word = g_shadow[3].word;
        endcase
    end

    // ------------------------------------------------------------------------
    // Repeater stage to the lanes, loaded from the head at the grant
    // ------------------------------------------------------------------------
    pcr_clock_gate u_load_gate (
        .clk       (clk),
        .enable    (consume),
        .scan_en   (scan_en),
        .gated_clk (load_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hyp_load <= 4'd0;
        end else begin
            hyp_load <= grant;
        end
    end

    always @(posedge load_clk or negedge rst_n) begin
        if (!rst_n) begin
            hyp_data        <= 156'd0;
            hyp_llr_inlier  <= 16'd0;
            hyp_llr_outlier <= 16'd0;
            hyp_llr_limit   <= 16'd0;
        end else begin
            hyp_data        <= head_data;
            hyp_llr_inlier  <= llr_inlier;
            hyp_llr_outlier <= llr_outlier;
            hyp_llr_limit   <= llr_limit;
        end
    end

endmodule
