module mbist_sequencer (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       enable,
    input  wire [8:0] collar_busy,
    input  wire [8:0] collar_fail,
    output wire       busy,
    output reg        command_select,
    output reg        command_valid,
    output reg        command_write,
    output reg        command_value,
    output reg        command_first,
    output reg        command_advance,
    output reg        command_down,
    output reg        done,
    output reg        fail
);

    localparam [2:0] IDLE  = 3'd0;
    localparam [2:0] RUN   = 3'd1;
    localparam [2:0] DRAIN = 3'd2;
    localparam [2:0] HOLD  = 3'd3;
    localparam [2:0] CLEAR = 3'd4;

    reg [2:0] state;
    reg       background;
    reg [2:0] element;
    reg       operation;
    reg [8:0] count;

    // march c-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
    wire two_operations = element != 3'd0 && element != 3'd5;
    wire operation_write = element == 3'd0 || operation;
    wire operation_datum = operation ? element[0] : element == 3'd2 || element == 3'd4;
    wire last_operation = !two_operations || operation;
    wire last_address = count == 9'd511;
    wire last_element = element == 3'd5;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            background <= 1'b0;
            element <= 3'd0;
            operation <= 1'b0;
            count <= 9'd0;
            command_select <= 1'b0;
            command_valid <= 1'b0;
            command_write <= 1'b0;
            command_value <= 1'b0;
            command_first <= 1'b0;
            command_advance <= 1'b0;
            command_down <= 1'b0;
            done <= 1'b0;
            fail <= 1'b0;
        end else begin
            command_valid <= 1'b0;
            command_first <= 1'b0;
            command_advance <= 1'b0;
            case (state)
                IDLE: begin
                    if (enable) begin
                        state <= RUN;
                        background <= 1'b0;
                        element <= 3'd0;
                        operation <= 1'b0;
                        count <= 9'd0;
                        command_select <= 1'b1;
                    end
                end
                RUN: begin
                    command_valid <= 1'b1;
                    command_write <= operation_write;
                    command_value <= operation_datum ^ background;
                    command_first <= count == 9'd0 && !operation;
                    command_advance <= count != 9'd0 && !operation;
                    command_down <= element == 3'd3 || element == 3'd4;
                    if (!last_operation) begin
                        operation <= 1'b1;
                    end else begin
                        operation <= 1'b0;
                        count <= count + 9'd1;
                        if (last_address && last_element) begin
                            element <= 3'd0;
                            background <= 1'b1;
                            if (background)
                                state <= DRAIN;
                        end else if (last_address) begin
                            element <= element + 3'd1;
                        end
                    end
                    if (!enable) begin
                        state <= CLEAR;
                        command_select <= 1'b0;
                        command_valid <= 1'b0;
                    end
                end
                DRAIN: begin
                    if (!enable) begin
                        state <= CLEAR;
                        command_select <= 1'b0;
                    end else if (collar_busy == 9'd0 && !command_valid) begin
                        state <= HOLD;
                        command_select <= 1'b0;
                        done <= 1'b1;
                        fail <= |collar_fail;
                    end
                end
                HOLD: begin
                    if (!enable)
                        state <= CLEAR;
                end
                default: begin
                    state <= IDLE;
                    done <= 1'b0;
                    fail <= 1'b0;
                end
            endcase
        end
    end

    assign busy = state != IDLE;

endmodule
