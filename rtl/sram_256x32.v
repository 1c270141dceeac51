module sram_256x32 (
    input  wire        clk,
    input  wire        access,
    input  wire        write,
    input  wire [7:0]  address,
    input  wire [31:0] write_data,
    output reg  [31:0] read_data,
    input  wire        bist_select,
    input  wire        bist_access,
    input  wire        bist_write,
    input  wire [7:0]  bist_address,
    input  wire [31:0] bist_write_data
);

    wire [31:0] macro_data;

    RM_IHPSG13_1P_256x32_c2_bm_bist u_sram (
        .A_CLK       (clk),
        .A_MEN       (access),
        .A_WEN       (write),
        .A_REN       (access & ~write),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_data),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_select),
        .A_BIST_MEN  (bist_access),
        .A_BIST_WEN  (bist_write),
        .A_BIST_REN  (bist_access & ~bist_write),
        .A_BIST_ADDR (bist_address),
        .A_BIST_DIN  (bist_write_data),
        .A_BIST_BM   ({32{1'b1}})
    );

    // read data is registered with no logic ahead of the register, because the macro's
    // access time leaves too little of the period for anything else
    always @(posedge clk)
        read_data <= macro_data;

endmodule
