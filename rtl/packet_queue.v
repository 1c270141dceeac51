module packet_queue (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        rx_write_a,
    input  wire        rx_start_a,
    input  wire [7:0]  rx_data_a,
    input  wire        packet_done_a,
    input  wire        packet_good_a,
    input  wire [7:0]  snr_average_a,
    input  wire        rx_write_b,
    input  wire        rx_start_b,
    input  wire [7:0]  rx_data_b,
    input  wire        packet_done_b,
    input  wire        packet_good_b,
    input  wire [7:0]  snr_average_b,
    output wire [1:0]  drops,

    output wire        head_valid,
    output wire        head_keep,
    output wire [3:0]  head_slot,
    input  wire        head_release,
    input  wire        read_request,
    input  wire [7:0]  read_address,
    output wire        read_grant,

    output wire        memory_access,
    output wire        memory_write,
    output wire [7:0]  memory_address,
    output wire [31:0] memory_data
);

    reg  [4:0]  head;
    reg  [4:0]  tail;
    reg  [15:0] slot_done;
    reg  [15:0] slot_keep;

    wire        request_a;
    wire        request_b;
    wire        close_a;
    wire        close_b;
    wire        keep_a;
    wire        keep_b;
    wire [7:0]  address_a;
    wire [7:0]  address_b;
    wire [31:0] data_a;
    wire [31:0] data_b;
    wire        allocate_a;
    wire        allocate_b;
    wire        granted_a;
    wire        granted_b;
    wire [3:0]  slot_a;
    wire [3:0]  slot_b;

    // slot ring: each packet takes 16 words, a header word and up to eight payload words
    wire [4:0] used = tail - head;
    wire       room_a = used != 5'd16;
    wire       room_b = used + {4'd0, allocate_a} != 5'd16;
    wire [3:0] band_b_slot = tail[3:0] + {3'd0, allocate_a};

    packet_band #(.BAND(1'b0)) u_band_a (
        .clk           (clk),
        .rst_n         (rst_n),
        .rx_write      (rx_write_a),
        .rx_start      (rx_start_a),
        .rx_data       (rx_data_a),
        .packet_done   (packet_done_a),
        .packet_good   (packet_good_a),
        .snr_average   (snr_average_a),
        .room          (room_a),
        .free_slot     (tail[3:0]),
        .allocate      (allocate_a),
        .slot          (slot_a),
        .drop          (drops[0]),
        .request       (request_a),
        .address       (address_a),
        .data          (data_a),
        .granted       (granted_a),
        .close         (close_a),
        .close_keep    (keep_a)
    );

    packet_band #(.BAND(1'b1)) u_band_b (
        .clk           (clk),
        .rst_n         (rst_n),
        .rx_write      (rx_write_b),
        .rx_start      (rx_start_b),
        .rx_data       (rx_data_b),
        .packet_done   (packet_done_b),
        .packet_good   (packet_good_b),
        .snr_average   (snr_average_b),
        .room          (room_b),
        .free_slot     (band_b_slot),
        .allocate      (allocate_b),
        .slot          (slot_b),
        .drop          (drops[1]),
        .request       (request_b),
        .address       (address_b),
        .data          (data_b),
        .granted       (granted_b),
        .close         (close_b),
        .close_keep    (keep_b)
    );

    // memory port: band a, then band b, then the reader
    assign granted_a = request_a;
    assign granted_b = request_b && !request_a;
    assign read_grant = read_request && !request_a && !request_b;

    assign memory_access = request_a || request_b || read_request;
    assign memory_write = request_a || request_b;
    assign memory_address = request_a ? address_a : request_b ? address_b : read_address;
    assign memory_data = request_a ? data_a : data_b;

    assign head_valid = head != tail && slot_done[head[3:0]];
    assign head_keep = slot_keep[head[3:0]];
    assign head_slot = head[3:0];

    // slot flags
    wire [15:0] allocated = (allocate_a ? 16'd1 << tail[3:0] : 16'd0) |
                            (allocate_b ? 16'd1 << band_b_slot : 16'd0);
    wire [15:0] closed_a = close_a ? 16'd1 << slot_a : 16'd0;
    wire [15:0] closed_b = close_b ? 16'd1 << slot_b : 16'd0;
    wire [15:0] kept = (keep_a ? closed_a : 16'd0) | (keep_b ? closed_b : 16'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head <= 5'd0;
            tail <= 5'd0;
            slot_done <= 16'd0;
            slot_keep <= 16'd0;
        end else begin
            tail <= tail + {4'd0, allocate_a} + {4'd0, allocate_b};
            if (head_release)
                head <= head + 5'd1;
            slot_done <= slot_done & ~allocated | closed_a | closed_b;
            slot_keep <= slot_keep & ~(closed_a | closed_b) | kept;
        end
    end

endmodule
