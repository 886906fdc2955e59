// ----------------------------------------------------------------------------
// sram_model_tb.sv   SRAM macro models against the specified port timing
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module sram_model_tb;

    localparam real PERIOD  = 12.0;
    localparam      RANDOM  = 4000;
    localparam      WORDS   = 16;

    reg         clk = 1'b0;
    reg         csb0 = 1'b1;
    reg         web0 = 1'b1;
    reg  [3:0]  wmask0 = 4'hf;
    reg  [7:0]  addr0 = 8'd0;
    reg  [31:0] din0 = 32'd0;
    reg         csb1 = 1'b1;
    reg  [7:0]  addr1 = 8'd0;
    wire [31:0] wide_dout0;
    wire [31:0] wide_dout1;
    wire [31:0] narrow_dout0;
    wire [31:0] narrow_dout1;

    always #(PERIOD / 2) clk = ~clk;

    // Both macros take the same requests, below address 256
    sky130_sram_2kbyte_1rw1r_32x512_8 u_wide (
        .clk0   (clk),
        .csb0   (csb0),
        .web0   (web0),
        .wmask0 (wmask0),
        .addr0  ({1'b0, addr0}),
        .din0   (din0),
        .dout0  (wide_dout0),
        .clk1   (clk),
        .csb1   (csb1),
        .addr1  ({1'b0, addr1}),
        .dout1  (wide_dout1)
    );

    sky130_sram_1kbyte_1rw1r_32x256_8 u_narrow (
        .clk0   (clk),
        .csb0   (csb0),
        .web0   (web0),
        .wmask0 (wmask0),
        .addr0  (addr0),
        .din0   (din0),
        .dout0  (narrow_dout0),
        .clk1   (clk),
        .csb1   (csb1),
        .addr1  (addr1),
        .dout1  (narrow_dout1)
    );

    integer errors = 0;
    integer checks = 0;
    integer collisions = 0;
    integer collisions_old = 0;
    integer collisions_new = 0;
    integer collisions_unknown = 0;
    bit     collision_unknown = 1'b0;

    task automatic fail(input string message);
        begin
            errors = errors + 1;
            if (errors <= 10) begin
                $error("%s", message);
            end
        end
    endtask

    // An expected value that is all X asks for all X
    task automatic check(input string name, input [31:0] actual, input [31:0] expected);
        begin
            checks = checks + 1;
            if (actual !== expected) begin
                fail($sformatf("%s is %h at %0.1f ns, expected %h", name, actual, $realtime, expected));
            end
        end
    endtask

    task automatic check_all(input [31:0] expect0, input [31:0] expect1, input bit check1);
        begin
            check("wide dout0", wide_dout0, expect0);
            check("narrow dout0", narrow_dout0, expect0);
            if (check1) begin
                check("wide dout1", wide_dout1, expect1);
                check("narrow dout1", narrow_dout1, expect1);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Reference: the port timing of the specification
    // ------------------------------------------------------------------------

    // For requests registered at a rising edge R, each output keeps the last
    // result until R + 1 ns, is unknown until R + T/2 + 3 ns, and then holds
    // this cycle's read data, or stays unknown without a read, until the
    // next edge plus 1 ns. A port 1 read of the word that port 0 writes in
    // the same cycle is undefined and only classified.
    reg [31:0] model [0:255];
    reg [31:0] last0 = 32'bx;
    reg [31:0] last1 = 32'bx;
    bit        last1_defined = 1'b1;

    initial begin
        for (int word = 0; word < 256; word = word + 1) begin
            model[word] = 32'bx;
        end
    end

    always @(posedge clk) begin : reference
        reg        request_write0;
        reg        request_read0;
        reg        request_read1;
        reg        collision;
        reg [3:0]  request_mask;
        reg [7:0]  request_addr0;
        reg [7:0]  request_addr1;
        reg [31:0] request_data;
        reg [31:0] result0;
        reg [31:0] result1;
        reg [31:0] previous;

        request_write0 = !csb0 && !web0;
        request_read0  = !csb0 && web0;
        request_read1  = !csb1;
        request_mask   = wmask0;
        request_addr0  = addr0;
        request_addr1  = addr1;
        request_data   = din0;
        collision      = request_write0 && request_read1 && (request_addr0 == request_addr1);

        result0  = request_read0 ? model[request_addr0] : 32'bx;
        result1  = request_read1 ? model[request_addr1] : 32'bx;
        previous = model[request_addr0];

        #0.5;
        check_all(last0, last1, last1_defined);

        #1.5;
        check_all(32'bx, 32'bx, 1'b1);

        #(PERIOD / 2);
        check_all(32'bx, 32'bx, 1'b1);
        if (request_write0) begin
            for (int lane = 0; lane < 4; lane = lane + 1) begin
                if (request_mask[lane]) begin
                    model[request_addr0][lane * 8 +: 8] = request_data[lane * 8 +: 8];
                end
            end
        end

        #2.0;
        check_all(result0, result1, !collision);
        if (collision) begin
            collisions = collisions + 1;
            if (wide_dout1 === previous && narrow_dout1 === previous) begin
                collisions_old = collisions_old + 1;
            end else if (wide_dout1 === model[request_addr0] && narrow_dout1 === model[request_addr0]) begin
                collisions_new = collisions_new + 1;
            end else if (wide_dout1 === 32'bx && narrow_dout1 === 32'bx) begin
                collisions_unknown = collisions_unknown + 1;
            end else begin
                fail($sformatf("collision read gives %h and %h", wide_dout1, narrow_dout1));
            end
            if (collision_unknown && (wide_dout1 !== 32'bx || narrow_dout1 !== 32'bx)) begin
                fail("collision read is not unknown");
            end
        end

        #1.5;
        check_all(result0, result1, !collision);
        last0         = result0;
        last1         = result1;
        last1_defined = !collision;
    end

    // ------------------------------------------------------------------------
    // Requests, set at falling edges
    // ------------------------------------------------------------------------

    task automatic request(input bit enable0, input bit write0, input [3:0] mask, input [7:0] address0,
                           input [31:0] data, input bit enable1, input [7:0] address1);
        begin
            @(negedge clk);
            csb0   = !enable0;
            web0   = !write0;
            wmask0 = mask;
            addr0  = address0;
            din0   = data;
            csb1   = !enable1;
            addr1  = address1;
        end
    endtask

    reg [31:0] random_state = 32'h2545f491;

    function automatic [31:0] next_random(input [31:0] state);
        reg [31:0] value;
        begin
            value = state ^ (state << 13);
            value = value ^ (value >> 17);
            next_random = value ^ (value << 5);
        end
    endfunction

    initial begin
        collision_unknown = $test$plusargs("collision_unknown");

        // Content before any write, on both ports
        request(1, 0, 4'hf, 8'd3, 32'd0, 1, 8'd200);

        // Writes, with port 1 reading other words
        request(1, 1, 4'hf, 8'd3, 32'h11223344, 1, 8'd4);
        request(1, 1, 4'hf, 8'd4, 32'h55667788, 0, 8'd0);
        request(1, 1, 4'hf, 8'd255, 32'h99aabbcc, 1, 8'd3);

        // Reads on both ports, of one word and of two
        request(1, 0, 4'hf, 8'd3, 32'd0, 1, 8'd3);
        request(1, 0, 4'hf, 8'd4, 32'd0, 1, 8'd255);

        // Deselected cycles follow a read
        request(0, 0, 4'hf, 8'd3, 32'd0, 0, 8'd3);
        request(0, 0, 4'hf, 8'd3, 32'd0, 0, 8'd3);

        // Byte masks, then no byte at all
        request(1, 1, 4'b0101, 8'd3, 32'hddeeff00, 0, 8'd0);
        request(1, 0, 4'hf, 8'd3, 32'd0, 0, 8'd0);
        request(1, 1, 4'b0000, 8'd3, 32'hffffffff, 0, 8'd0);
        request(1, 0, 4'hf, 8'd3, 32'd0, 1, 8'd3);

        // A write follows a read of the same word, then port 1 reads it
        request(1, 1, 4'hf, 8'd3, 32'h0badf00d, 0, 8'd0);
        request(0, 0, 4'hf, 8'd0, 32'd0, 1, 8'd3);

        // Port 1 reads the word that port 0 writes
        request(1, 1, 4'hf, 8'd4, 32'hcafef00d, 1, 8'd4);
        request(1, 0, 4'hf, 8'd4, 32'd0, 1, 8'd4);

        // Random requests on a few words
        for (int cycle = 0; cycle < RANDOM; cycle = cycle + 1) begin
            random_state = next_random(random_state);
            request(random_state[0] | random_state[1], random_state[2], random_state[7:4],
                    random_state[11:8] % WORDS, next_random(random_state), random_state[3] | random_state[12],
                    random_state[19:16] % WORDS);
        end
        request(0, 0, 4'hf, 8'd0, 32'd0, 0, 8'd0);
        repeat (3) @(negedge clk);

        $display("sram_model_tb: %0d checks, %0d collisions (%0d old data, %0d new data, %0d unknown)",
                 checks, collisions, collisions_old, collisions_new, collisions_unknown);
        if (checks < 16 * RANDOM) fail("too few checks");
        if (collisions < 10) fail("too few collisions");
        if (errors == 0) begin
            $display("sram_model_tb: PASS");
        end else begin
            $display("sram_model_tb: FAIL, %0d errors", errors);
        end
        $finish;
    end

endmodule
