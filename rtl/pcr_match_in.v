// ----------------------------------------------------------------------------
// pcr_match_in.v   matcher port skid buffer and match store writes
// ----------------------------------------------------------------------------
module pcr_match_in (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        load_enable,
    input  wire        match_valid,
    output reg         match_ready,
    input  wire [95:0] match_data,
    input  wire        match_last,
    output reg         wr_enable,
    output reg  [8:0]  wr_addr,
    output reg  [95:0] wr_data,
    output reg         load_start,
    output reg         load_done,
    output reg  [9:0]  match_count,
    output reg         overflow
);

    localparam [9:0] CAPACITY = 10'd512;

    // ------------------------------------------------------------------------
    // Pin registers
    // ------------------------------------------------------------------------

    // The matcher leaves about 4 ns after its output delay, so every pin
    // goes straight into a flop and the transfer is decoded one cycle later.
    reg        in_valid;
    reg        in_ready;
    reg        in_last;
    reg [95:0] in_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_ready <= 1'b0;
            in_last  <= 1'b0;
        end else begin
            in_valid <= match_valid;
            in_ready <= match_ready;
            in_last  <= match_last;
        end
    end

    always @(posedge clk) begin
        in_data <= match_data;
    end

    // ------------------------------------------------------------------------
    // Skid entry and frame state
    // ------------------------------------------------------------------------

    reg        skid_valid;
    reg        skid_last;
    reg [95:0] skid_data;
    reg        load_enable_q;
    reg        frame_open;
    reg        frame_dropped;
    reg        waiting;

    wire        in_accepted = in_valid & in_ready;
    wire        head_valid  = skid_valid | in_accepted;
    wire        head_last   = skid_valid ? skid_last : in_last;
    wire [95:0] head_data   = skid_valid ? skid_data : in_data;

    wire        allow       = load_enable_q & ~waiting;
    wire        take        = head_valid & allow;
    wire [9:0]  base_count  = frame_open ? match_count : 10'd0;
    wire        room        = base_count < CAPACITY;

    wire        skid_next    = skid_valid ? ~take : (in_accepted & ~take);
    wire        skid_load    = !skid_valid && in_accepted && !take;
    wire        waiting_next = (take & head_last) | (waiting & load_enable_q);

    // Ready falls in the cycle after a last match is taken at the pins, so
    // that no match of the next frame enters before the pose has left. This
    // is the only gate between the pins and a flop.
    wire        last_taken   = match_valid & match_ready & match_last;

    // Ready is the next cycle's permission to load, which is known exactly,
    // so a full skid entry is always emptied before the input register is
    // needed again and never has to hold ready low.

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_valid    <= 1'b0;
            skid_last     <= 1'b0;
            load_enable_q <= 1'b0;
            waiting       <= 1'b0;
            match_ready   <= 1'b0;
        end else begin
            skid_valid    <= skid_next;
            load_enable_q <= load_enable;
            waiting       <= waiting_next;
            match_ready   <= load_enable & ~waiting_next & ~last_taken;
            if (skid_load) begin
                skid_last <= in_last;
            end
        end
    end

    // The skid entry and the write stage hold between transfers, so their
    // data registers are clocked only when they load.
    wire skid_clk;
    wire write_clk;

    pcr_clock_gate u_skid_gate (
        .clk       (clk),
        .enable    (skid_load),
        .scan_en   (scan_en),
        .gated_clk (skid_clk)
    );

    always @(posedge skid_clk) begin
        skid_data <= in_data;
    end

    // ------------------------------------------------------------------------
    // Write stage
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_enable     <= 1'b0;
            load_start    <= 1'b0;
            load_done     <= 1'b0;
            overflow      <= 1'b0;
            match_count   <= 10'd0;
            frame_open    <= 1'b0;
            frame_dropped <= 1'b0;
        end else begin
            wr_enable  <= take & room;
            load_start <= take & ~frame_open;
            load_done  <= take & head_last;
            overflow   <= take & ~room & ~(frame_open & frame_dropped);
            if (take) begin
                match_count   <= base_count + {9'd0, room};
                frame_open    <= ~head_last;
                frame_dropped <= (frame_open & frame_dropped) | ~room;
            end
        end
    end

    pcr_clock_gate u_write_gate (
        .clk       (clk),
        .enable    (take),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    always @(posedge write_clk) begin
        wr_addr <= base_count[8:0];
        wr_data <= head_data;
    end

endmodule
