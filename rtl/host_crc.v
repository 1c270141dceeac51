module host_crc (
    input  wire [15:0] crc,
    input  wire [7:0]  data,
    output reg  [15:0] next
);

    integer i;

    // polynomial 0x1021, most significant bit first
    always @(*) begin
        next = crc;
        for (i = 7; i >= 0; i = i - 1)
            next = {next[14:0], 1'b0} ^ ({16{next[15] ^ data[i]}} & 16'h1021);
    end

endmodule
