module packet_band #(
    parameter BAND = 1'b0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        rx_write,
    input  wire        rx_start,
    input  wire [7:0]  rx_data,
    input  wire        packet_done,
    input  wire        packet_good,
    input  wire [7:0]  snr_average,
    input  wire        room,
    input  wire [3:0]  free_slot,
    output wire        allocate,
    output reg  [3:0]  slot,
    output wire        drop,
    output wire        request,
    output wire [7:0]  address,
    output wire [31:0] data,
    input  wire        granted,
    output wire        close,
    output wire        close_keep
);

    reg        write_in;
    reg        start_in;
    reg [7:0]  data_in;
    reg        done_in;
    reg        good_in;
    reg        open;
    reg        dropping;
    reg [5:0]  count;
    reg [23:0] stage;
    reg        pending;
    reg [2:0]  pending_word;
    reg [31:0] pending_data;
    reg        done_late;
    reg        good_late;
    reg        closing_partial;
    reg        closing_header;
    reg [7:0]  snr;

    wire start = write_in && start_in;
    wire closing = closing_partial || closing_header;
    wire accept = (room || open) && !closing;
    wire empty_packet = done_late && good_late && !open && !dropping && !closing;
    wire [5:0] position = start ? 6'd0 : count;
    wire take_byte = write_in && (start ? accept : open) && position != 6'd32;
    wire word_full = take_byte && position[1:0] == 2'd3;
    wire header_request = closing_header && !closing_partial && !pending;

    // a new packet takes a slot unless its band restarts one, and an empty good packet takes
    // one at its end. a packet that starts while the previous one is still being closed, a
    // few cycles after its end, is dropped like one that finds the buffer full
    assign allocate = (start && !open && !closing || empty_packet) && room;
    assign drop = done_late && good_late && (dropping || !open && closing || empty_packet && !room);

    assign request = pending || header_request;
    assign address = pending ? {slot, {1'b0, pending_word} + 4'd1} : {slot, 4'd0};
    assign data = pending ? pending_data : {15'd0, BAND, snr, 2'd0, count};

    assign close = header_request && granted || done_late && !good_late && open;
    assign close_keep = header_request;

    // demodulator inputs are registered here, far from their source. packet_done is then
    // handled a cycle late, so that a last byte in the same cycle is counted first
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_in <= 1'b0;
            start_in <= 1'b0;
            data_in <= 8'd0;
            done_in <= 1'b0;
            good_in <= 1'b0;
            done_late <= 1'b0;
            good_late <= 1'b0;
        end else begin
            write_in <= rx_write;
            start_in <= rx_start;
            data_in <= rx_data;
            done_in <= packet_done;
            good_in <= packet_good;
            done_late <= done_in;
            good_late <= good_in;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open <= 1'b0;
            dropping <= 1'b0;
            slot <= 4'd0;
            count <= 6'd0;
            stage <= 24'd0;
            snr <= 8'd0;
            closing_partial <= 1'b0;
            closing_header <= 1'b0;
        end else begin
            if (allocate)
                slot <= free_slot;

            if (start) begin
                open <= accept;
                dropping <= !accept;
            end

            if (take_byte) begin
                count <= position + 6'd1;
                case (position[1:0])
                    2'd0: stage[7:0] <= data_in;
                    2'd1: stage[15:8] <= data_in;
                    2'd2: stage[23:16] <= data_in;
                    default: begin
                    end
                endcase
            end

            // packet end
            if (done_late) begin
                open <= 1'b0;
                dropping <= 1'b0;
                if (good_late && (open || empty_packet && room)) begin
                    snr <= snr_average;
                    closing_partial <= count[1:0] != 2'd0;
                    closing_header <= 1'b1;
                end
                if (empty_packet)
                    count <= 6'd0;
            end

            // last partial word, then the header
            if (closing_partial && !pending)
                closing_partial <= 1'b0;
            if (header_request && granted)
                closing_header <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
            pending_word <= 3'd0;
            pending_data <= 32'd0;
        end else if (word_full) begin
            pending <= 1'b1;
            pending_word <= position[4:2];
            pending_data <= {data_in, stage};
        end else if (closing_partial && !pending) begin
            pending <= 1'b1;
            pending_word <= count[4:2];
            pending_data <= {8'd0, stage};
        end else if (done_late && !good_late) begin
            pending <= 1'b0;
        end else if (granted) begin
            pending <= 1'b0;
        end
    end

endmodule
