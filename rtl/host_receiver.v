module host_receiver (
    input  wire       clk,
    input  wire       rst_n,
    input  wire [3:0] rx_data,
    input  wire       rx_valid,
    output reg        rx_ready,
    input  wire       core_ready,
    output wire       fifo_write,
    output wire [7:0] fifo_data,
    output wire       fifo_commit,
    output wire       fifo_discard,
    input  wire [6:0] fifo_used,
    output wire       core_reset_command,
    output wire       core_release_command,
    output wire       link_reset_command
);

    localparam [7:0] LONGEST = 8'd34;

    reg  [3:0] in_data;
    reg        in_valid;
    reg        armed;
    reg        active;
    reg  [6:0] count;
    reg  [3:0] low_nibble;
    reg [15:0] crc;
    reg        stored;
    reg        link;
    reg  [1:0] code;
    reg  [5:0] length;
    reg        bad;
    reg        dropped;

    wire [15:0] crc_next;
    wire  [7:0] byte_value = {in_data, low_nibble};
    wire  [5:0] byte_index = count[6:1];
    wire        byte_done = active && in_valid && count[0];
    wire        packet_end = active && !in_valid;

    // stored types 0x01 to 0x03, link-control types 0xF0 to 0xF2
    wire type_stored = byte_value == 8'h01 || byte_value == 8'h02 || byte_value == 8'h03;
    wire type_link = byte_value == 8'hF0 || byte_value == 8'hF1 || byte_value == 8'hF2;
    wire [1:0] type_code = type_link ? byte_value[1:0] : byte_value[1:0] - 2'd1;

    // table writes carry a select and an index byte and one to eight words
    wire table_length = byte_value[1:0] == 2'd2 && byte_value >= 8'd6 && byte_value <= LONGEST;
    wire length_good = link ? byte_value == 8'd0 :
                       code == 2'd0 ? byte_value == 8'd5 :
                       code == 2'd1 ? byte_value == 8'd1 : table_length;

    wire store_byte = byte_index == 6'd0 ? type_stored :
                      byte_index == 6'd1 ? stored : stored && byte_index < length + 6'd2;
    wire whole = count == {length, 1'b0} + 7'd8 && crc == 16'd0 && !bad;
    wire keep = whole && !dropped;

    host_crc u_crc (
        .crc  (crc),
        .data (byte_value),
        .next (crc_next)
    );

    // pad registers, without reset so that the first sample after any reset is a real one
    always @(posedge clk) begin
        in_data <= rx_data;
        in_valid <= rx_valid;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b0;
            active <= 1'b0;
            count <= 7'd0;
            low_nibble <= 4'd0;
            crc <= 16'hFFFF;
            stored <= 1'b0;
            link <= 1'b0;
            code <= 2'd0;
            length <= 6'd0;
            bad <= 1'b0;
            dropped <= 1'b0;
        end else begin
            if (!in_valid)
                armed <= 1'b1;

            if (!active) begin
                if (in_valid && armed) begin
                    active <= 1'b1;
                    count <= 7'd1;
                    low_nibble <= in_data;
                    crc <= 16'hFFFF;
                    stored <= 1'b0;
                    link <= 1'b0;
                    code <= 2'd0;
                    length <= 6'd0;
                    bad <= 1'b0;
                    // a command resets the core only between packets, so a packet that starts
                    // with the core running is never cut by a core reset
                    dropped <= !core_ready;
                end
            end else if (packet_end) begin
                active <= 1'b0;
            end else begin
                if (count != 7'd127)
                    count <= count + 7'd1;
                if (!count[0])
                    low_nibble <= in_data;
                if (byte_done)
                    crc <= crc_next;

                // packet checks
                if (byte_done && byte_index == 6'd0) begin
                    stored <= type_stored;
                    link <= type_link;
                    code <= type_code;
                    if (!type_stored && !type_link)
                        bad <= 1'b1;
                end
                if (byte_done && byte_index == 6'd1) begin
                    length <= byte_value[5:0];
                    if (!length_good)
                        bad <= 1'b1;
                end
                if (byte_done && store_byte && fifo_used[6])
                    bad <= 1'b1;
            end
        end
    end

    assign fifo_write = byte_done && store_byte && !bad && !dropped && !fifo_used[6];
    assign fifo_data = byte_value;
    assign fifo_commit = packet_end && stored && keep;
    assign fifo_discard = packet_end && stored && !keep;

    assign core_reset_command = packet_end && link && whole && code == 2'd0;
    assign core_release_command = packet_end && link && whole && code == 2'd1;
    assign link_reset_command = packet_end && link && whole && code == 2'd2;

    // ready: the free bytes, less a byte still being assembled, hold the longest packet
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            rx_ready <= 1'b0;
        else
            rx_ready <= core_ready && fifo_used + {6'd0, active & count[0]} <= 7'd28;
    end

endmodule
