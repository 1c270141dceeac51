module host_parser (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        flush,
    output wire        fifo_read,
    input  wire [7:0]  fifo_data,
    input  wire [6:0]  fifo_count,
    input  wire        run,
    output reg         register_write,
    output reg  [7:0]  register_address,
    output reg  [31:0] register_data,
    input  wire [31:0] read_data,
    input  wire        read_known,
    output reg         reply_valid,
    output reg  [7:0]  reply_address,
    output reg  [31:0] reply_data,
    input  wire        reply_done,
    output wire        table_valid,
    output reg  [1:0]  table_select,
    output reg  [7:0]  table_address,
    input  wire        table_ready,
    output wire        table_refused
);

    localparam [2:0] TYPE    = 3'd0;
    localparam [2:0] LENGTH  = 3'd1;
    localparam [2:0] PAYLOAD = 3'd2;
    localparam [2:0] WRITE   = 3'd3;
    localparam [2:0] READ    = 3'd4;
    localparam [2:0] TABLE   = 3'd5;
    localparam [2:0] SKIP    = 3'd6;

    reg [2:0] state;
    reg [1:0] code;
    reg [5:0] remaining;
    reg [5:0] position;

    wire have_byte = fifo_count != 7'd0;
    wire taking = state == TYPE || state == LENGTH || state == PAYLOAD || state == SKIP;
    wire last_payload = remaining == 6'd1;
    wire word_done = position >= 6'd2 && position[1:0] == 2'd1;

    assign fifo_read = taking && have_byte && !flush;
    assign table_valid = state == TABLE;
    assign table_refused = state == LENGTH && have_byte && !flush && code == 2'd3 && run;

    // table words arrive least significant byte first and leave through register_data
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= TYPE;
            code <= 2'd0;
            remaining <= 6'd0;
            position <= 6'd0;
            register_write <= 1'b0;
            register_address <= 8'd0;
            register_data <= 32'd0;
            table_select <= 2'd0;
            table_address <= 8'd0;
        end else if (flush) begin
            state <= TYPE;
            register_write <= 1'b0;
        end else begin
            register_write <= 1'b0;
            case (state)
                TYPE: begin
                    if (have_byte) begin
                        code <= fifo_data[1:0];
                        state <= LENGTH;
                    end
                end
                LENGTH: begin
                    if (have_byte) begin
                        remaining <= fifo_data[5:0];
                        position <= 6'd0;
                        if (table_refused)
                            state <= SKIP;
                        else
                            state <= PAYLOAD;
                    end
                end
                PAYLOAD: begin
                    if (have_byte) begin
                        remaining <= remaining - 6'd1;
                        position <= position + 6'd1;
                        if (position == 6'd0 && code == 2'd3)
                            table_select <= fifo_data[1:0];
                        else if (position == 6'd0)
                            register_address <= fifo_data;
                        else if (position == 6'd1 && code == 2'd3)
                            table_address <= fifo_data;
                        else
                            register_data <= {fifo_data, register_data[31:8]};

                        if (code == 2'd1 && last_payload)
                            state <= WRITE;
                        else if (code == 2'd2)
                            state <= READ;
                        else if (code == 2'd3 && word_done)
                            state <= TABLE;
                    end
                end
                WRITE: begin
                    register_write <= 1'b1;
                    state <= TYPE;
                end
                READ: begin
                    if (!reply_valid)
                        state <= TYPE;
                end
                TABLE: begin
                    if (table_ready) begin
                        table_address <= table_address + 8'd1;
                        if (remaining == 6'd0)
                            state <= TYPE;
                        else
                            state <= PAYLOAD;
                    end
                end
                default: begin
                    if (have_byte) begin
                        remaining <= remaining - 6'd1;
                        if (last_payload)
                            state <= TYPE;
                    end
                end
            endcase
        end
    end

    // one register reply waits at a time, and a link reset drops it with the link's other traffic
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reply_valid <= 1'b0;
            reply_address <= 8'd0;
            reply_data <= 32'd0;
        end else if (flush) begin
            reply_valid <= 1'b0;
        end else if (reply_done) begin
            reply_valid <= 1'b0;
        end else if (state == READ && !reply_valid) begin
            reply_valid <= read_known;
            reply_address <= register_address;
            reply_data <= read_data;
        end
    end

endmodule
