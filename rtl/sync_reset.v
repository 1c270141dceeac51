module sync_reset (
    input  wire clk,
    input  wire reset_request_n,
    input  wire scan_mode,
    input  wire scan_reset_n,
    output wire reset_n
);

    reg stage1;
    reg stage2;

    // asynchronous assertion, synchronous release
    wire assert_n = scan_mode ? scan_reset_n : reset_request_n;

    always @(posedge clk or negedge assert_n) begin
        if (!assert_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // in scan mode every reset pin follows the reset port, so shifting never clears a chain
    assign reset_n = scan_mode ? scan_reset_n : stage2;

endmodule
