module carry_select_adder #(
    parameter WIDTH = 24,
    parameter LOW   = 12
) (
    input  wire [WIDTH-1:0] augend,
    input  wire [WIDTH-1:0] addend,
    input  wire             carry_in,
    output wire [WIDTH-1:0] sum
);

    // both upper sums are formed while the lower carry ripples, to keep about a dozen gate levels
    wire [LOW:0]         low_sum;
    wire [WIDTH-LOW-1:0] high_sum;
    wire [WIDTH-LOW-1:0] high_sum_carry;

    assign low_sum        = {1'b0, augend[LOW-1:0]} + {1'b0, addend[LOW-1:0]} + {{LOW{1'b0}}, carry_in};
    assign high_sum       = augend[WIDTH-1:LOW] + addend[WIDTH-1:LOW];
    assign high_sum_carry = augend[WIDTH-1:LOW] + addend[WIDTH-1:LOW] + {{(WIDTH - LOW - 1){1'b0}}, 1'b1};
    assign sum            = {low_sum[LOW] ? high_sum_carry : high_sum, low_sum[LOW-1:0]};

endmodule
