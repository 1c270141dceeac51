module engine_multiply (
    input  wire        clk,
    input  wire [31:0] data,
    input  wire [15:0] cosine,
    input  wire [15:0] sine,
    output reg  [31:0] product
);

    // the sign extension of every partial product is replaced by an inverted sign bit
    // and this constant, -2 x sum(2^(2k + 18)) for k = 0 .. 7 modulo 2^34
    localparam [33:0] SIGN_CONSTANT = 34'h155580000;

    reg  [15:0] data_real;
    reg  [15:0] data_imag;
    reg  [15:0] cosine_held;
    reg  [15:0] sine_held;

    reg  [33:0] real_sum;
    reg  [33:0] real_carry;
    reg  [33:0] imag_sum;
    reg  [33:0] imag_carry;

    wire [33:0] real_rows [0:17];
    wire [33:0] imag_rows [0:17];
    wire [33:0] real_total;
    wire [33:0] imag_total;
    wire [7:0]  cosine_negative;
    wire [7:0]  sine_negative;
    wire [33:0] real_tree_sum;
    wire [33:0] real_tree_carry;
    wire [33:0] imag_tree_sum;
    wire [33:0] imag_tree_carry;

    // input registers
    always @(posedge clk) begin
        data_real   <= data[31:16];
        data_imag   <= data[15:0];
        cosine_held <= cosine;
        sine_held   <= sine;
    end

    // radix-4 booth rows: re x c + im x s for the real part, im x c - re x s for the imaginary part
    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : rows
            wire [2:0] cosine_bits = (k == 0) ? {cosine_held[1:0], 1'b0} : cosine_held[2 * k + 1:2 * k - 1];
            wire [2:0] sine_bits   = (k == 0) ? {sine_held[1:0], 1'b0} : sine_held[2 * k + 1:2 * k - 1];

            assign cosine_negative[k] = cosine_bits[2];
            assign sine_negative[k]   = sine_bits[2];

            assign real_rows[k]     = booth_row(data_real, cosine_bits, 1'b0) << (2 * k);
            assign real_rows[k + 8] = booth_row(data_imag, sine_bits, 1'b0) << (2 * k);
            assign imag_rows[k]     = booth_row(data_imag, cosine_bits, 1'b0) << (2 * k);
            assign imag_rows[k + 8] = booth_row(data_real, sine_bits, 1'b1) << (2 * k);
        end
    endgenerate

    assign real_rows[16] = {18'd0, spread(cosine_negative)};
    assign real_rows[17] = SIGN_CONSTANT | {18'd0, spread(sine_negative)};
    assign imag_rows[16] = {18'd0, spread(cosine_negative)};
    assign imag_rows[17] = SIGN_CONSTANT | {18'd0, spread(~sine_negative)};

    engine_multiply_tree u_real_tree (
        .rows0  (real_rows[0]),
        .rows1  (real_rows[1]),
        .rows2  (real_rows[2]),
        .rows3  (real_rows[3]),
        .rows4  (real_rows[4]),
        .rows5  (real_rows[5]),
        .rows6  (real_rows[6]),
        .rows7  (real_rows[7]),
        .rows8  (real_rows[8]),
        .rows9  (real_rows[9]),
        .rows10 (real_rows[10]),
        .rows11 (real_rows[11]),
        .rows12 (real_rows[12]),
        .rows13 (real_rows[13]),
        .rows14 (real_rows[14]),
        .rows15 (real_rows[15]),
        .rows16 (real_rows[16]),
        .rows17 (real_rows[17]),
        .sum    (real_tree_sum),
        .carry  (real_tree_carry)
    );

    engine_multiply_tree u_imag_tree (
        .rows0  (imag_rows[0]),
        .rows1  (imag_rows[1]),
        .rows2  (imag_rows[2]),
        .rows3  (imag_rows[3]),
        .rows4  (imag_rows[4]),
        .rows5  (imag_rows[5]),
        .rows6  (imag_rows[6]),
        .rows7  (imag_rows[7]),
        .rows8  (imag_rows[8]),
        .rows9  (imag_rows[9]),
        .rows10 (imag_rows[10]),
        .rows11 (imag_rows[11]),
        .rows12 (imag_rows[12]),
        .rows13 (imag_rows[13]),
        .rows14 (imag_rows[14]),
        .rows15 (imag_rows[15]),
        .rows16 (imag_rows[16]),
        .rows17 (imag_rows[17]),
        .sum    (imag_tree_sum),
        .carry  (imag_tree_carry)
    );

    // products kept in carry-save form
    always @(posedge clk) begin
        real_sum   <= real_tree_sum;
        real_carry <= real_tree_carry;
        imag_sum   <= imag_tree_sum;
        imag_carry <= imag_tree_carry;
    end

    // carry-propagate add, scale and saturate
    assign real_total = real_sum + real_carry;
    assign imag_total = imag_sum + imag_carry;

    always @(posedge clk) begin
        product[31:16] <= saturate(real_total[33:15]);
        product[15:0]  <= saturate(imag_total[33:15]);
    end

    // one partial product of 19 bits: the 18-bit multiple, then its inverted sign
    function [33:0] booth_row;
        input [15:0] multiplicand;
        input [2:0]  bits;
        input        subtract;
        reg          one;
        reg          two;
        reg          negative;
        reg   [17:0] multiple;
        reg   [17:0] row;
        begin
            one      = bits[1] ^ bits[0];
            two      = (bits == 3'b011) || (bits == 3'b100);
            negative = bits[2] ^ subtract;
            if (one)
                multiple = {{2{multiplicand[15]}}, multiplicand};
            else if (two)
                multiple = {multiplicand[15], multiplicand, 1'b0};
            else
                multiple = 18'd0;
            row       = negative ? ~multiple : multiple;
            booth_row = {15'd0, ~row[17], row};
        end
    endfunction

    // the +1 of each negated row, at bit 2k
    function [15:0] spread;
        input [7:0] negative;
        integer i;
        begin
            spread = 16'd0;
            for (i = 0; i < 8; i = i + 1)
                spread[2 * i] = negative[i];
        end
    endfunction

    function [15:0] saturate;
        input [18:0] value;
        begin
            if (value[18:15] == 4'b0000 || value[18:15] == 4'b1111)
                saturate = value[15:0];
            else if (value[18])
                saturate = 16'h8000;
            else
                saturate = 16'h7fff;
        end
    endfunction

endmodule
