module sg13g2_lgcp_1 (
    input  wire CLK,
    input  wire GATE,
    output wire GCLK
);

    reg enable;

    // the Liberty's statetable: the enable latch is open while CLK is low
    always @(CLK or GATE) begin
        if (!CLK) begin
            enable = GATE;
        end
    end

    assign GCLK = CLK & enable;

endmodule
