module packet_former (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        flush,

    input  wire        reply_valid,
    input  wire [7:0]  reply_address,
    input  wire [31:0] reply_data,
    output wire        reply_done,

    input  wire        lqe_event,
    input  wire        preferred_band,
    input  wire [2:0]  rate_a,
    input  wire [2:0]  rate_b,
    input  wire [7:0]  snr_average_a,
    input  wire [7:0]  snr_average_b,

    input  wire        head_valid,
    input  wire        head_keep,
    input  wire [3:0]  head_slot,
    output wire        head_release,
    output wire        read_request,
    output wire [7:0]  read_address,
    input  wire        read_grant,
    input  wire [31:0] read_data,

    output wire        fifo_write,
    output wire [7:0]  fifo_data,
    input  wire [6:0]  fifo_used
);

    localparam [3:0] IDLE        = 4'd0;
    localparam [3:0] REPLY       = 4'd1;
    localparam [3:0] QUALITY     = 4'd2;
    localparam [3:0] HEADER_READ = 4'd3;
    localparam [3:0] HEADER_WAIT = 4'd4;
    localparam [3:0] HEADER_DATA = 4'd5;
    localparam [3:0] PREFIX      = 4'd6;
    localparam [3:0] WORD_READ   = 4'd7;
    localparam [3:0] WORD_WAIT   = 4'd8;
    localparam [3:0] WORD_DATA   = 4'd9;
    localparam [3:0] PAYLOAD     = 4'd10;

    reg  [3:0]  state;
    reg  [2:0]  position;
    reg         quality_pending;
    reg         quality_band;
    reg  [2:0]  quality_rate_a;
    reg  [2:0]  quality_rate_b;
    reg  [7:0]  quality_snr_a;
    reg  [7:0]  quality_snr_b;
    reg         band;
    reg  [5:0]  length;
    reg  [7:0]  snr;
    reg  [5:0]  sent;
    reg  [31:0] word;

    reg         space;
    wire short_last = position == 3'd6;
    wire prefix_last = position == 3'd2;
    wire payload_last = sent + 6'd1 == length;

    // register reply 0x82 and link-quality packet 0xA0, five payload bytes each
    reg [7:0] short_byte;
    always @(*) begin
        case (position)
            3'd0:    short_byte = state == REPLY ? 8'h82 : 8'hA0;
            3'd1:    short_byte = 8'd5;
            3'd2:    short_byte = state == REPLY ? reply_address : {7'd0, quality_band};
            3'd3:    short_byte = state == REPLY ? reply_data[7:0] : {5'd0, quality_rate_a};
            3'd4:    short_byte = state == REPLY ? reply_data[15:8] : {5'd0, quality_rate_b};
            3'd5:    short_byte = state == REPLY ? reply_data[23:16] : quality_snr_a;
            default: short_byte = state == REPLY ? reply_data[31:24] : quality_snr_b;
        endcase
    end

    // received packet: 0x90 or 0x91, length, snr average, payload
    wire [7:0] prefix_byte = position == 3'd0 ? {7'b1001000, band} :
                             position == 3'd1 ? {2'b00, length} + 8'd1 : snr;
    wire [7:0] payload_byte = sent[1:0] == 2'd0 ? word[7:0] :
                              sent[1:0] == 2'd1 ? word[15:8] :
                              sent[1:0] == 2'd2 ? word[23:16] : word[31:24];

    assign fifo_write = space && !flush &&
                        (state == REPLY || state == QUALITY || state == PREFIX || state == PAYLOAD);
    assign fifo_data = state == PREFIX ? prefix_byte :
                       state == PAYLOAD ? payload_byte : short_byte;

    assign reply_done = state == REPLY && fifo_write && short_last;
    assign read_request = !flush && (state == HEADER_READ || state == WORD_READ);
    assign read_address = state == HEADER_READ ? {head_slot, 4'd0} : {head_slot, {1'b0, sent[4:2]} + 4'd1};
    assign head_release = state == IDLE && !flush && !reply_valid && !quality_pending && head_valid && !head_keep ||
                          state == PREFIX && fifo_write && prefix_last && length == 6'd0 ||
                          state == PAYLOAD && fifo_write && payload_last ||
                          flush && state >= HEADER_READ;

    // room for a byte in the next cycle, reads aside, so the full test is a register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            space <= 1'b1;
        else
            space <= fifo_used + {6'd0, fifo_write} < 7'd64;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            quality_pending <= 1'b0;
            quality_band <= 1'b0;
            quality_rate_a <= 3'd0;
            quality_rate_b <= 3'd0;
            quality_snr_a <= 8'd0;
            quality_snr_b <= 8'd0;
        end else if (state == IDLE && !flush && !reply_valid && quality_pending) begin
            quality_pending <= lqe_event;
            quality_band <= preferred_band;
            quality_rate_a <= rate_a;
            quality_rate_b <= rate_b;
            quality_snr_a <= snr_average_a;
            quality_snr_b <= snr_average_b;
        end else if (lqe_event) begin
            quality_pending <= 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            position <= 3'd0;
            band <= 1'b0;
            length <= 6'd0;
            snr <= 8'd0;
            sent <= 6'd0;
            word <= 32'd0;
        end else if (flush) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    position <= 3'd0;
                    sent <= 6'd0;
                    if (reply_valid)
                        state <= REPLY;
                    else if (quality_pending)
                        state <= QUALITY;
                    else if (head_valid && head_keep)
                        state <= HEADER_READ;
                end
                REPLY, QUALITY: begin
                    if (fifo_write) begin
                        position <= position + 3'd1;
                        if (short_last)
                            state <= IDLE;
                    end
                end
                HEADER_READ: begin
                    if (read_grant)
                        state <= HEADER_WAIT;
                end
                HEADER_WAIT: begin
                    state <= HEADER_DATA;
                end
                HEADER_DATA: begin
                    length <= read_data[5:0];
                    snr <= read_data[15:8];
                    band <= read_data[16];
                    state <= PREFIX;
                end
                PREFIX: begin
                    if (fifo_write) begin
                        position <= position + 3'd1;
                        if (prefix_last && length == 6'd0)
                            state <= IDLE;
                        else if (prefix_last)
                            state <= WORD_READ;
                    end
                end
                WORD_READ: begin
                    if (read_grant)
                        state <= WORD_WAIT;
                end
                WORD_WAIT: begin
                    state <= WORD_DATA;
                end
                WORD_DATA: begin
                    word <= read_data;
                    state <= PAYLOAD;
                end
                default: begin
                    if (fifo_write) begin
                        sent <= sent + 6'd1;
                        if (payload_last)
                            state <= IDLE;
                        else if (sent[1:0] == 2'd3)
                            state <= WORD_READ;
                    end
                end
            endcase
        end
    end

endmodule
