module engine_multiply_tree (
    input  wire [33:0] rows0,
    input  wire [33:0] rows1,
    input  wire [33:0] rows2,
    input  wire [33:0] rows3,
    input  wire [33:0] rows4,
    input  wire [33:0] rows5,
    input  wire [33:0] rows6,
    input  wire [33:0] rows7,
    input  wire [33:0] rows8,
    input  wire [33:0] rows9,
    input  wire [33:0] rows10,
    input  wire [33:0] rows11,
    input  wire [33:0] rows12,
    input  wire [33:0] rows13,
    input  wire [33:0] rows14,
    input  wire [33:0] rows15,
    input  wire [33:0] rows16,
    input  wire [33:0] rows17,
    output wire [33:0] sum,
    output wire [33:0] carry
);

    // six levels of carry-save adders: 18, 12, 8, 6, 4, 3, 2 rows
    wire [33:0] level1 [0:11];
    wire [33:0] level2 [0:7];
    wire [33:0] level3 [0:5];
    wire [33:0] level4 [0:3];
    wire [33:0] level5 [0:2];

    assign level1[0]  = add_sum(rows0, rows1, rows2);
    assign level1[1]  = add_carry(rows0, rows1, rows2);
    assign level1[2]  = add_sum(rows3, rows4, rows5);
    assign level1[3]  = add_carry(rows3, rows4, rows5);
    assign level1[4]  = add_sum(rows6, rows7, rows8);
    assign level1[5]  = add_carry(rows6, rows7, rows8);
    assign level1[6]  = add_sum(rows9, rows10, rows11);
    assign level1[7]  = add_carry(rows9, rows10, rows11);
    assign level1[8]  = add_sum(rows12, rows13, rows14);
    assign level1[9]  = add_carry(rows12, rows13, rows14);
    assign level1[10] = add_sum(rows15, rows16, rows17);
    assign level1[11] = add_carry(rows15, rows16, rows17);

    assign level2[0] = add_sum(level1[0], level1[1], level1[2]);
    assign level2[1] = add_carry(level1[0], level1[1], level1[2]);
    assign level2[2] = add_sum(level1[3], level1[4], level1[5]);
    assign level2[3] = add_carry(level1[3], level1[4], level1[5]);
    assign level2[4] = add_sum(level1[6], level1[7], level1[8]);
    assign level2[5] = add_carry(level1[6], level1[7], level1[8]);
    assign level2[6] = add_sum(level1[9], level1[10], level1[11]);
    assign level2[7] = add_carry(level1[9], level1[10], level1[11]);

    assign level3[0] = add_sum(level2[0], level2[1], level2[2]);
    assign level3[1] = add_carry(level2[0], level2[1], level2[2]);
    assign level3[2] = add_sum(level2[3], level2[4], level2[5]);
    assign level3[3] = add_carry(level2[3], level2[4], level2[5]);
    assign level3[4] = level2[6];
    assign level3[5] = level2[7];

    assign level4[0] = add_sum(level3[0], level3[1], level3[2]);
    assign level4[1] = add_carry(level3[0], level3[1], level3[2]);
    assign level4[2] = add_sum(level3[3], level3[4], level3[5]);
    assign level4[3] = add_carry(level3[3], level3[4], level3[5]);

    assign level5[0] = add_sum(level4[0], level4[1], level4[2]);
    assign level5[1] = add_carry(level4[0], level4[1], level4[2]);
    assign level5[2] = level4[3];

    assign sum   = add_sum(level5[0], level5[1], level5[2]);
    assign carry = add_carry(level5[0], level5[1], level5[2]);

    function [33:0] add_sum;
        input [33:0] a;
        input [33:0] b;
        input [33:0] c;
        begin
            add_sum = a ^ b ^ c;
        end
    endfunction

    function [33:0] add_carry;
        input [33:0] a;
        input [33:0] b;
        input [33:0] c;
        begin
            add_carry = ((a & b) | (a & c) | (b & c)) << 1;
        end
    endfunction

endmodule
