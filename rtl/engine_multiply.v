module engine_multiply (
    input  wire        clk,
    input  wire [31:0] data,
    input  wire [15:0] cosine,
    input  wire [15:0] sine,
    output reg  [31:0] product
);

    reg signed [15:0] data_real;
    reg signed [15:0] data_imag;
    reg signed [15:0] cosine_held;
    reg signed [15:0] sine_held;

    reg signed [31:0] real_cosine;
    reg signed [31:0] imag_sine;
    reg signed [31:0] imag_cosine;
    reg signed [31:0] real_sine;

    wire signed [32:0] real_sum;
    wire signed [32:0] imag_sum;

    // input registers
    always @(posedge clk) begin
        data_real   <= data[31:16];
        data_imag   <= data[15:0];
        cosine_held <= cosine;
        sine_held   <= sine;
    end

    // four products
    always @(posedge clk) begin
        real_cosine <= data_real * cosine_held;
        imag_sine   <= data_imag * sine_held;
        imag_cosine <= data_imag * cosine_held;
        real_sine   <= data_real * sine_held;
    end

    // sum, scale and saturate
    assign real_sum = {real_cosine[31], real_cosine} + {imag_sine[31], imag_sine};
    assign imag_sum = {imag_cosine[31], imag_cosine} - {real_sine[31], real_sine};

    always @(posedge clk) begin
        product[31:16] <= saturate(real_sum[32:15]);
        product[15:0]  <= saturate(imag_sum[32:15]);
    end

    function [15:0] saturate;
        input [17:0] value;
        begin
            if (value[17:15] == 3'b000 || value[17:15] == 3'b111)
                saturate = value[15:0];
            else if (value[17])
                saturate = 16'h8000;
            else
                saturate = 16'h7fff;
        end
    endfunction

endmodule
