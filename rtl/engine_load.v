module engine_load (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       start,
    input  wire [8:0] window_end,
    input  wire [3:0] log_size,
    input  wire       advance,
    output reg        active,
    output reg  [8:0] address,
    output reg  [8:0] point,
    output wire [9:0] angle,
    output wire       last
);

    // chirp angle n * n * 512 / N kept as a running sum of odd steps
    reg  [9:0] square;
    reg  [9:0] slope;
    reg  [9:0] slope_step;
    reg  [8:0] last_point;

    wire [9:0] size_words = 10'd1 << log_size;

    assign angle = {square[9] ^ point[0], square[8:0]};
    assign last  = (point == last_point);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active     <= 1'b0;
            address    <= 9'd0;
            point      <= 9'd0;
            square     <= 10'd0;
            slope      <= 10'd0;
            slope_step <= 10'd0;
            last_point <= 9'd0;
        end else if (start) begin
            active     <= 1'b1;
            address    <= window_end - size_words[8:0];
            point      <= 9'd0;
            square     <= 10'd0;
            slope      <= 10'd512 >> log_size;
            slope_step <= 10'd512 >> (log_size - 4'd1);
            last_point <= size_words[8:0] - 9'd1;
        end else if (advance) begin
            address <= address + 9'd1;
            point   <= point + 9'd1;
            square  <= square + slope;
            slope   <= slope + slope_step;
            if (last)
                active <= 1'b0;
        end
    end

endmodule
