module engine_butterfly (
    input  wire        clk,
    input  wire        pass,
    input  wire        swap,
    input  wire [31:0] point_p,
    input  wire [31:0] point_q,
    input  wire [31:0] load_data,
    input  wire [31:0] table_word,
    input  wire [1:0]  quadrant,
    output wire [31:0] product,
    output reg  [31:0] first
);

    // both differences are formed, so the swap selects after the subtractors
    wire [16:0] sum_real      = {point_p[31], point_p[31:16]} + {point_q[31], point_q[31:16]};
    wire [16:0] sum_imag      = {point_p[15], point_p[15:0]} + {point_q[15], point_q[15:0]};
    wire [16:0] diff_real     = {point_p[31], point_p[31:16]} - {point_q[31], point_q[31:16]};
    wire [16:0] diff_imag     = {point_p[15], point_p[15:0]} - {point_q[15], point_q[15:0]};
    wire [16:0] reverse_real  = {point_q[31], point_q[31:16]} - {point_p[31], point_p[31:16]};
    wire [16:0] reverse_imag  = {point_q[15], point_q[15:0]} - {point_p[15], point_p[15:0]};

    wire [31:0] half_sum      = {sum_real[16:1], sum_imag[16:1]};
    wire [31:0] half_diff     = swap ? {reverse_real[16:1], reverse_imag[16:1]} : {diff_real[16:1], diff_imag[16:1]};

    wire [15:0] table_cosine = table_word[31:16];
    wire [15:0] table_sine   = table_word[15:0];

    reg  [15:0] cosine;
    reg  [15:0] sine;
    reg  [31:0] first_delay1;
    reg  [31:0] first_delay2;

    // quarter-wave table turned by quadrant
    always @(*) begin
        case (quadrant)
            2'd0: begin
                cosine = table_cosine;
                sine   = table_sine;
            end
            2'd1: begin
                cosine = -table_sine;
                sine   = table_cosine;
            end
            2'd2: begin
                cosine = -table_cosine;
                sine   = -table_sine;
            end
            default: begin
                cosine = table_sine;
                sine   = -table_cosine;
            end
        endcase
    end

    engine_multiply u_multiply (
        .clk     (clk),
        .data    (pass ? load_data : half_diff),
        .cosine  (cosine),
        .sine    (sine),
        .product (product)
    );

    // sum path, aligned with the product
    always @(posedge clk) begin
        first_delay1 <= pass ? load_data : half_sum;
        first_delay2 <= first_delay1;
        first        <= first_delay2;
    end

endmodule
