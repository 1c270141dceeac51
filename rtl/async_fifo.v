module async_fifo (
    input  wire       write_clk,
    input  wire       write_rst_n,
    input  wire       write_flush,
    input  wire       write,
    input  wire [7:0] write_data,
    input  wire       commit,
    input  wire       discard,
    output wire [6:0] write_used,
    input  wire       read_clk,
    input  wire       read_rst_n,
    input  wire       read_flush,
    input  wire       read,
    output wire [7:0] read_data,
    output wire [6:0] read_count
);

    reg  [7:0] memory [0:63];

    reg  [6:0] write_pointer;
    reg  [6:0] commit_pointer;
    reg  [6:0] publish_pointer;
    reg  [6:0] publish_gray;
    wire [6:0] read_gray_sync;
    reg  [6:0] read_gray_seen;

    reg  [6:0] read_pointer;
    reg  [6:0] read_gray;
    wire [6:0] publish_gray_sync;
    reg  [6:0] publish_gray_seen;

    function [6:0] gray_to_binary;
        input [6:0] gray;
        integer i;
        begin
            gray_to_binary[6] = gray[6];
            for (i = 5; i >= 0; i = i - 1)
                gray_to_binary[i] = gray_to_binary[i + 1] ^ gray[i];
        end
    endfunction

    // write side
    wire [6:0] read_pointer_seen = gray_to_binary(read_gray_seen);
    // the writer checks write_used itself, keeping the full test out of the write-enable path
    wire       accept_write = write && !write_flush;
    wire [6:0] write_pointer_next = write_pointer + {6'd0, accept_write};
    wire [6:0] publish_next = publish_pointer + 7'd1;

    assign write_used = write_pointer - read_pointer_seen;

    // a write during a flush lands in storage that the flush has already given up
    always @(posedge write_clk) begin
        if (write)
            memory[write_pointer[5:0]] <= write_data;
    end

    // bytes are published one a cycle, so the gray pointer never moves by more than one
    always @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_pointer <= 7'd0;
            commit_pointer <= 7'd0;
            publish_pointer <= 7'd0;
            publish_gray <= 7'd0;
        end else if (write_flush) begin
            write_pointer <= 7'd0;
            commit_pointer <= 7'd0;
            publish_pointer <= 7'd0;
            publish_gray <= 7'd0;
        end else begin
            if (discard)
                write_pointer <= commit_pointer;
            else
                write_pointer <= write_pointer_next;
            if (commit)
                commit_pointer <= write_pointer_next;
            if (publish_pointer != commit_pointer) begin
                publish_pointer <= publish_next;
                publish_gray <= publish_next ^ {1'b0, publish_next[6:1]};
            end
        end
    end

    // read side
    wire [6:0] publish_seen = gray_to_binary(publish_gray_seen);
    wire       accept_read = read && read_count != 7'd0 && !read_flush;
    wire [6:0] read_next = read_pointer + 7'd1;

    assign read_count = publish_seen - read_pointer;
    assign read_data = memory[read_pointer[5:0]];

    always @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_pointer <= 7'd0;
            read_gray <= 7'd0;
        end else if (read_flush) begin
            read_pointer <= 7'd0;
            read_gray <= 7'd0;
        end else if (accept_read) begin
            read_pointer <= read_next;
            read_gray <= read_next ^ {1'b0, read_next[6:1]};
        end
    end

    // pointer crossings. the extra register makes a flush event, which crosses in two
    // stages, arrive no later than the pointer jump of the side being reset
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 7; bit_index = bit_index + 1) begin : g_sync
            sync_bit u_read_sync (
                .clk      (write_clk),
                .reset_n  (write_rst_n),
                .data_in  (read_gray[bit_index]),
                .data_out (read_gray_sync[bit_index])
            );

            sync_bit u_publish_sync (
                .clk      (read_clk),
                .reset_n  (read_rst_n),
                .data_in  (publish_gray[bit_index]),
                .data_out (publish_gray_sync[bit_index])
            );
        end
    endgenerate

    always @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n)
            read_gray_seen <= 7'd0;
        else
            read_gray_seen <= read_gray_sync;
    end

    always @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n)
            publish_gray_seen <= 7'd0;
        else
            publish_gray_seen <= publish_gray_sync;
    end

endmodule
