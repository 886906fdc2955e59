// ----------------------------------------------------------------------------
// pcr_sram_port_check.sv   SRAM port clock discipline at the macro pins
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module pcr_sram_port_check #(
    parameter string PORT = "port"
) (
    input wire clk,
    input wire csb
);

    real period_ns = 10.0;
    real last_edge = -1.0e9;
    bit  last_selected = 1'b0;
    bit  started = 1'b0;
    int  edges = 0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
    end

    // A port is clocked in its access cycles and in the one cycle after each,
    // so a deselected edge always follows a selected edge one period earlier,
    // and a selected edge is always followed by another edge.
    always @(posedge clk) begin
        if (csb === 1'b0) begin
            started = 1'b1;
        end
        if (started && csb === 1'b1) begin
            if (!last_selected || ($realtime - last_edge) > 1.5 * period_ns) begin
                $fatal(1, "%m: %s clocked at %0t while idle, last access %0t", PORT, $realtime, last_edge);
            end
        end
        last_selected = (csb === 1'b0);
        last_edge = $realtime;
        edges = edges + 1;
        if (csb === 1'b0) begin
            fork
                begin
                    #(1.5 * period_ns);
                    if ($realtime - last_edge >= 1.5 * period_ns - 0.001 && last_selected) begin
                        $fatal(1, "%m: %s stopped at %0t with its chip select registered low", PORT, last_edge);
                    end
                end
            join_none
        end
    end

endmodule

bind sky130_sram_2kbyte_1rw1r_32x512_8 pcr_sram_port_check #(.PORT("port 0")) u_port0_check (
    .clk (clk0),
    .csb (csb0)
);

bind sky130_sram_2kbyte_1rw1r_32x512_8 pcr_sram_port_check #(.PORT("port 1")) u_port1_check (
    .clk (clk1),
    .csb (csb1)
);

// Port 1 of the queue macros shares port 0's clock and is never selected.
bind sky130_sram_1kbyte_1rw1r_32x256_8 pcr_sram_port_check #(.PORT("port 0")) u_port0_check (
    .clk (clk0),
    .csb (csb0)
);
