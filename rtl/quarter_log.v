module quarter_log #(
    parameter WIDTH  = 16,
    parameter RESULT = 6
) (
    input  wire [WIDTH-1:0]  value,
    output reg  [RESULT-1:0] result
);

    // 4m plus the two bits below the leading one at bit m
    integer m;

    always @(*) begin
        result = {RESULT{1'b0}};
        if (value[1]) begin
            result = {{(RESULT - 3){1'b0}}, 1'b1, value[0], 1'b0};
        end
        for (m = 2; m < WIDTH; m = m + 1) begin
            if (value[m]) begin
                result = m[RESULT-3:0] * 4 + {{(RESULT - 2){1'b0}}, value[m - 1], value[m - 2]};
            end
        end
    end

endmodule
