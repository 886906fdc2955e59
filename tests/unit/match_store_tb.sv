// ----------------------------------------------------------------------------
// match_store_tb.sv   match store ports against the model
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module match_store_tb;

    localparam real PERIOD = 12.0;
    localparam      WRITES = 712;
    localparam      READS  = 1500;

    reg         clk = 1'b0;
    reg         run = 1'b0;
    reg         wr_enable = 1'b0;
    reg  [8:0]  wr_addr = 9'd0;
    reg  [95:0] wr_data = 96'd0;
    reg         rd_enable = 1'b0;
    reg  [8:0]  rd_addr = 9'd0;
    reg         p1_enable = 1'b0;
    reg  [8:0]  p1_addr = 9'd0;
    wire [95:0] rd_data;
    wire [95:0] p1_data;

    always #(PERIOD / 2) clk = ~clk;

    pcr_match_store u_dut (
        .clk       (clk),
        .rst_n     (1'b1),
        .scan_en   (1'b0),
        .run       (run),
        .wr_enable (wr_enable),
        .wr_addr   (wr_addr),
        .wr_data   (wr_data),
        .rd_enable (rd_enable),
        .rd_addr   (rd_addr),
        .rd_data   (rd_data),
        .p1_enable (p1_enable),
        .p1_addr   (p1_addr),
        .p1_data   (p1_data)
    );

    reg [111:0] writes [0:WRITES - 1];
    reg [327:0] reads  [0:READS - 1];

    integer errors = 0;
    integer checked = 0;
    integer index;

    task automatic fail(input string message);
        begin
            errors = errors + 1;
            if (errors <= 10) begin
                $error("%s", message);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Read data at the second rising edge after the request cycle
    // ------------------------------------------------------------------------

    reg         read_pending = 1'b0;
    reg         stream_pending = 1'b0;
    reg [95:0]  read_expect;
    reg [95:0]  stream_expect;
    reg [327:0] current;

    always @(posedge clk) begin
        if (read_pending && rd_data !== read_expect) begin
            fail($sformatf("port 0 read %h, expected %h", rd_data, read_expect));
        end
        if (stream_pending && p1_data !== stream_expect) begin
            fail($sformatf("port 1 read %h, expected %h", p1_data, stream_expect));
        end
        checked = checked + read_pending + stream_pending;
        read_pending   <= run & rd_enable;
        stream_pending <= p1_enable;
        read_expect    <= current[191:96];
        stream_expect  <= current[95:0];
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        $readmemh("tests/cases/match_store/writes.hex", writes);
        $readmemh("tests/cases/match_store/reads.hex", reads);
        current = 328'd0;

        // Load phase, with read requests on port 0 that must be ignored
        for (index = 0; index < WRITES; index = index + 1) begin
            @(negedge clk);
            wr_enable = writes[index][108];
            wr_addr   = writes[index][104:96];
            wr_data   = writes[index][95:0];
            rd_enable = index[0];
            rd_addr   = index[8:0];
        end
        @(negedge clk);
        wr_enable = 1'b0;
        rd_enable = 1'b0;
        @(negedge clk);

        // Run phase, with write requests on port 0 that must be ignored
        run = 1'b1;
        for (index = 0; index < READS; index = index + 1) begin
            @(negedge clk);
            current   = reads[index];
            rd_enable = current[324];
            p1_enable = current[325];
            wr_enable = current[326];
            rd_addr   = current[320:312];
            p1_addr   = current[308:300];
            wr_addr   = current[296:288];
            wr_data   = current[287:192];
        end
        @(negedge clk);
        rd_enable = 1'b0;
        p1_enable = 1'b0;
        wr_enable = 1'b0;
        repeat (4) @(negedge clk);

        $display("match_store: %0d writes, %0d reads checked", WRITES, checked);
        if (checked < 2000) fail("too few reads checked");
        if (errors == 0) begin
            $display("PASS match_store");
        end else begin
            $display("FAIL match_store: %0d errors", errors);
        end
        $finish;
    end

endmodule
