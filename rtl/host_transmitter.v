module host_transmitter (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       core_ready,
    output reg  [3:0] tx_data,
    output reg        tx_valid,
    output wire       fifo_read,
    input  wire [7:0] fifo_data,
    input  wire [6:0] fifo_count
);

    localparam [1:0] IDLE   = 2'd0;
    localparam [1:0] LENGTH = 2'd1;
    localparam [1:0] WAIT   = 2'd2;
    localparam [1:0] SEND   = 2'd3;

    reg  [1:0] state;
    reg  [7:0] packet_type;
    reg  [5:0] length;
    reg  [5:0] position;
    reg        high;
    reg [15:0] crc;

    wire [15:0] crc_next;
    wire        have_byte = fifo_count != 7'd0;
    wire        from_fifo = position >= 6'd2 && position < length + 6'd2;
    wire        crc_high = position == length + 6'd2;
    wire        last_byte = position == length + 6'd3;

    // byte on the wire: type and length from the packet head, payload, then the crc high byte first
    wire [7:0] byte_value = position == 6'd0 ? packet_type :
                            position == 6'd1 ? {2'b00, length} :
                            from_fifo        ? fifo_data :
                            crc_high         ? crc[15:8] : crc[7:0];

    host_crc u_crc (
        .crc  (crc),
        .data (byte_value),
        .next (crc_next)
    );

    // a packet starts only once all of it is in the fifo, so valid never drops inside it
    assign fifo_read = core_ready && (state == IDLE && have_byte ||
                                      state == LENGTH && have_byte ||
                                      state == SEND && high && from_fifo);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            packet_type <= 8'd0;
            length <= 6'd0;
            position <= 6'd0;
            high <= 1'b0;
            crc <= 16'hFFFF;
            tx_data <= 4'd0;
            tx_valid <= 1'b0;
        end else if (!core_ready) begin
            state <= IDLE;
            tx_data <= 4'd0;
            tx_valid <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    tx_data <= 4'd0;
                    tx_valid <= 1'b0;
                    if (have_byte) begin
                        packet_type <= fifo_data;
                        state <= LENGTH;
                    end
                end
                LENGTH: begin
                    if (have_byte) begin
                        length <= fifo_data[5:0];
                        state <= WAIT;
                    end
                end
                WAIT: begin
                    position <= 6'd0;
                    high <= 1'b0;
                    crc <= 16'hFFFF;
                    if (fifo_count >= {1'b0, length})
                        state <= SEND;
                end
                default: begin
                    tx_valid <= 1'b1;
                    high <= !high;
                    if (!high) begin
                        tx_data <= byte_value[3:0];
                        if (position < length + 6'd2)
                            crc <= crc_next;
                    end else begin
                        tx_data <= byte_value[7:4];
                        position <= position + 6'd1;
                        if (last_byte)
                            state <= IDLE;
                    end
                end
            endcase
        end
    end

endmodule
