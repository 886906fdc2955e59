// ----------------------------------------------------------------------------
// pcr_match_store.v   three 512x32 macros as one match word
// ----------------------------------------------------------------------------
module pcr_match_store (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        run,
    input  wire        wr_enable,
    input  wire [8:0]  wr_addr,
    input  wire [95:0] wr_data,
    input  wire        rd_enable,
    input  wire [8:0]  rd_addr,
    output wire [95:0] rd_data,
    input  wire        p1_enable,
    input  wire [8:0]  p1_addr,
    output wire [95:0] p1_data
);

    // Port 0 selection
    wire       p0_enable = run ? rd_enable : wr_enable;
    wire       p0_write  = ~run;
    wire [8:0] p0_addr   = run ? rd_addr : wr_addr;

    // Banks
    pcr_sram_512x32 u_bank0 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .p0_enable (p0_enable),
        .p0_write  (p0_write),
        .p0_addr   (p0_addr),
        .p0_wdata  (wr_data[31:0]),
        .p0_rdata  (rd_data[31:0]),
        .p1_enable (p1_enable),
        .p1_addr   (p1_addr),
        .p1_rdata  (p1_data[31:0])
    );

    pcr_sram_512x32 u_bank1 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .p0_enable (p0_enable),
        .p0_write  (p0_write),
        .p0_addr   (p0_addr),
        .p0_wdata  (wr_data[63:32]),
        .p0_rdata  (rd_data[63:32]),
        .p1_enable (p1_enable),
        .p1_addr   (p1_addr),
        .p1_rdata  (p1_data[63:32])
    );

    pcr_sram_512x32 u_bank2 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .p0_enable (p0_enable),
        .p0_write  (p0_write),
        .p0_addr   (p0_addr),
        .p0_wdata  (wr_data[95:64]),
        .p0_rdata  (rd_data[95:64]),
        .p1_enable (p1_enable),
        .p1_addr   (p1_addr),
        .p1_rdata  (p1_data[95:64])
    );

endmodule
