module demod_decode (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       push,
    input  wire       push_first,
    input  wire [8:0] push_value,
    input  wire [3:0] push_size,
    input  wire       frame_end,
    input  wire       abort,
    output wire       busy,
    output reg        open,
    output reg        packet_done,
    output reg        packet_good,
    output reg        rx_write,
    output reg        rx_start,
    output reg  [7:0] rx_data
);

    // codeword j of a block is bits 8j+7 .. 8j, bit i taken from symbol i
    reg  [71:0] codewords;
    reg  [2:0]  column;
    reg  [3:0]  block_bits;
    reg  [3:0]  remaining;
    reg         nibble_valid;
    reg  [3:0]  nibble;
    reg         half;
    reg  [3:0]  low_nibble;
    reg         raw_valid;
    reg  [7:0]  raw_byte;
    reg  [8:0]  whitening;
    reg         byte_valid;
    reg  [7:0]  data_byte;
    reg  [5:0]  byte_count;
    reg  [5:0]  length;
    reg  [15:0] crc;
    reg  [7:0]  crc_high;
    reg         end_pending;

    wire [2:0]  write_column;
    wire [7:0]  codeword;
    wire [2:0]  syndrome;
    wire        parity;
    wire [3:0]  corrected;
    wire [8:0]  whitening_next;
    wire [15:0] crc_next;
    wire        drained;
    wire        finishing;
    wire        decode_step;

    wire [71:0] codewords_written;

    genvar row;
    genvar bit_index;
    generate
        for (row = 0; row < 9; row = row + 1) begin : rows
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : columns
                assign codewords_written[8 * row + bit_index] = (write_column == bit_index) ? push_value[row] :
                                                                codewords[8 * row + bit_index];
            end
        end
    endgenerate

    // extended hamming (8,4): syndrome 3, 5, 6, 7 is data bit 0 to 3, odd parity marks a single error
    assign codeword  = codewords[7:0];
    assign syndrome  = {codeword[6] ^ codeword[1] ^ codeword[2] ^ codeword[3],
                        codeword[5] ^ codeword[0] ^ codeword[2] ^ codeword[3],
                        codeword[4] ^ codeword[0] ^ codeword[1] ^ codeword[3]};
    assign parity    = ^codeword;
    assign corrected = codeword[3:0] ^ {4{parity}} & {syndrome == 3'd7, syndrome == 3'd6,
                                                      syndrome == 3'd5, syndrome == 3'd3};

    assign whitening_next = advance_whitening(whitening);
    assign crc_next       = update_crc(crc, data_byte);
    assign write_column   = push_first ? 3'd0 : column;
    assign drained        = (remaining == 4'd0) && !nibble_valid && !raw_valid && !byte_valid;
    assign finishing      = byte_valid && open && (byte_count != 6'd0) && (byte_count == length + 6'd2);
    assign busy           = !drained || end_pending;
    assign decode_step    = (remaining != 4'd0) && open && !abort && !(push && (open || push_first));

    function [8:0] advance_whitening;
        input [8:0] state;
        integer k;
        begin
            advance_whitening = state;
            for (k = 0; k < 8; k = k + 1) begin
                advance_whitening = {advance_whitening[0] ^ advance_whitening[5], advance_whitening[8:1]};
            end
        end
    endfunction

    function [15:0] update_crc;
        input [15:0] state;
        input [7:0]  data;
        integer k;
        begin
            update_crc = state ^ {data, 8'd0};
            for (k = 0; k < 8; k = k + 1) begin
                update_crc = {update_crc[14:0], 1'b0} ^ (update_crc[15] ? 16'h1021 : 16'h0000);
            end
        end
    endfunction

    // symbol columns and codeword rows
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            codewords  <= 72'd0;
            column     <= 3'd0;
            block_bits <= 4'd0;
            remaining  <= 4'd0;
        end else if (abort || (end_pending && drained)) begin
            column    <= 3'd0;
            remaining <= 4'd0;
        end else if (push && (open || push_first)) begin
            codewords <= codewords_written;
            column    <= write_column + 3'd1;
            if (write_column == 3'd0) begin
                block_bits <= push_size;
            end
            if (write_column == 3'd7) begin
                remaining <= block_bits;
            end
        end else if (decode_step) begin
            codewords <= {8'd0, codewords[71:8]};
            remaining <= remaining - 4'd1;
        end else if (!open) begin
            remaining <= 4'd0;
        end
    end

    // nibbles paired into bytes, low nibble first, then dewhitened
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            nibble_valid <= 1'b0;
            nibble       <= 4'd0;
            half         <= 1'b0;
            low_nibble   <= 4'd0;
            raw_valid    <= 1'b0;
            raw_byte     <= 8'd0;
            whitening    <= 9'h1ff;
            byte_valid   <= 1'b0;
            data_byte    <= 8'd0;
        end else begin
            nibble_valid <= decode_step;
            nibble       <= corrected;

            raw_valid <= 1'b0;
            if (nibble_valid) begin
                if (half) begin
                    raw_byte  <= {nibble, low_nibble};
                    raw_valid <= 1'b1;
                end else begin
                    low_nibble <= nibble;
                end
                half <= !half;
            end

            byte_valid <= raw_valid;
            if (raw_valid) begin
                data_byte <= raw_byte ^ whitening[7:0];
                whitening <= whitening_next;
            end

            if (abort || !open || finishing) begin
                nibble_valid <= 1'b0;
                raw_valid    <= 1'b0;
                byte_valid   <= 1'b0;
            end

            if (push && push_first) begin
                half      <= 1'b0;
                whitening <= 9'h1ff;
            end
        end
    end

    // length, payload and crc
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open       <= 1'b0;
            byte_count <= 6'd0;
            length     <= 6'd0;
            crc        <= 16'hffff;
            crc_high   <= 8'd0;
            end_pending <= 1'b0;
            packet_done <= 1'b0;
            packet_good <= 1'b0;
            rx_write    <= 1'b0;
            rx_start    <= 1'b0;
            rx_data     <= 8'd0;
        end else begin
            packet_done <= 1'b0;
            packet_good <= 1'b0;
            rx_write    <= 1'b0;
            rx_start    <= 1'b0;

            if (byte_valid && open) begin
                byte_count <= byte_count + 6'd1;
                if (byte_count == 6'd0) begin
                    length <= data_byte[5:0];
                    crc    <= crc_next;
                    if (data_byte > 8'd32) begin
                        open        <= 1'b0;
                        packet_done <= 1'b1;
                    end
                end else if (byte_count <= length) begin
                    crc      <= crc_next;
                    rx_write <= 1'b1;
                    rx_start <= byte_count == 6'd1;
                    rx_data  <= data_byte;
                end else if (byte_count == length + 6'd1) begin
                    crc_high <= data_byte;
                end else begin
                    open        <= 1'b0;
                    packet_done <= 1'b1;
                    packet_good <= {crc_high, data_byte} == crc;
                end
            end

            if (frame_end) begin
                end_pending <= 1'b1;
            end else if (end_pending && drained) begin
                end_pending <= 1'b0;
                if (open) begin
                    open        <= 1'b0;
                    packet_done <= 1'b1;
                end
            end

            if (push && push_first) begin
                open       <= 1'b1;
                byte_count <= 6'd0;
                crc        <= 16'hffff;
                end_pending <= 1'b0;
            end

            if (abort) begin
                open <= 1'b0;
                end_pending <= 1'b0;
                if (open && !finishing) begin
                    packet_done <= 1'b1;
                    packet_good <= 1'b0;
                end
            end
        end
    end

endmodule
