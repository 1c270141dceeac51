module demod_schedule (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [2:0]  rate,
    input  wire [7:0]  frame_length,
    input  wire [23:0] chip_count,
    input  wire        start,
    input  wire [23:0] start_end,
    input  wire [8:0]  start_offset,
    input  wire        stop,
    input  wire        adjust,
    input  wire [4:0]  adjust_delta,
    input  wire        rebase,
    input  wire [2:0]  rebase_serial,
    output wire [3:0]  preamble_size,
    output reg         command_valid,
    output reg  [23:0] command_end,
    output reg  [3:0]  command_size,
    output reg         command_dechirp,
    output reg  [7:0]  command_tag,
    input  wire        command_ready,
    output wire        settled,
    output reg         late,
    output reg         episode,
    output reg  [2:0]  corrected_serial
);

    localparam IDLE    = 3'd0;
    localparam ANCHOR  = 3'd1;
    localparam FORM    = 3'd2;
    localparam ADD     = 3'd3;
    localparam DIFF    = 3'd4;
    localparam TEST    = 3'd5;
    localparam PRESENT = 3'd6;

    reg  [2:0]  state;
    reg  [2:0]  frame_rate;
    reg  [7:0]  frame_symbols;
    reg         known;
    reg  [7:0]  position;
    reg  [23:0] base_end;
    reg  [4:0]  adjust_total;
    reg  [9:0]  offset;
    reg  [2:0]  serial;
    reg  [2:0]  handed_serial;
    reg  [21:0] difference;
    reg         future;
    reg         pending_action;

    wire        transfer;
    wire        payload;
    wire [3:0]  payload_size;
    wire [3:0]  size;
    wire [1:0]  symbol_class;
    wire        last_symbol;
    wire        in_future;
    wire        rebase_ok;
    wire [5:0]  adjust_sum;
    wire [4:0]  adjust_saturated;
    wire [23:0] offset_end;
    wire [23:0] distance;

    assign transfer      = command_valid && command_ready;
    assign preamble_size = (frame_rate == 3'd0) ? 4'd9 :
                           (frame_rate == 3'd1) ? 4'd8 : 4'd7;
    assign payload_size  = (frame_rate == 3'd0) ? 4'd9 :
                           (frame_rate == 3'd1) ? 4'd8 :
                           (frame_rate == 3'd2) ? 4'd7 :
                           (frame_rate == 3'd3) ? 4'd5 : 4'd4;
    assign payload       = known && (position >= 8'd10);
    assign size          = payload ? payload_size : preamble_size;
    assign symbol_class  = !known               ? 2'd0 :
                           (position < 8'd8)    ? 2'd0 :
                           (position == 8'd8)   ? 2'd1 :
                           (position == 8'd9)   ? 2'd2 : 2'd3;
    assign last_symbol   = known && (position == frame_symbols - 8'd1);

    // a window must end at least four chips after the present count when it is handed over
    assign in_future     = !difference[21] && (difference[20:0] != 21'd0);
    assign rebase_ok     = (handed_serial == rebase_serial + 3'd1) && !transfer;
    assign adjust_sum    = {transfer ? 1'b0 : adjust_total[4], transfer ? 5'd0 : adjust_total} +
                           {adjust_delta[4], adjust_delta};
    assign adjust_saturated = (adjust_sum[5] && !adjust_sum[4]) ? 5'b10000 :
                              (!adjust_sum[5] && adjust_sum[4]) ? 5'b01111 : adjust_sum[4:0];
    assign settled       = !pending_action;

    carry_select_adder #(
        .WIDTH (24),
        .LOW   (12)
    ) u_end_adder (
        .augend   (base_end),
        .addend   ({14'd0, offset}),
        .carry_in (1'b0),
        .sum      (offset_end)
    );

    carry_select_adder #(
        .WIDTH (24),
        .LOW   (12)
    ) u_distance (
        .augend   (command_end),
        .addend   (~chip_count),
        .carry_in (1'b1),
        .sum      (distance)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            difference <= 22'd0;
            future     <= 1'b0;
        end else begin
            difference <= distance[23:2];
            future     <= in_future;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state            <= IDLE;
            frame_rate       <= 3'd0;
            frame_symbols    <= 8'd0;
            known            <= 1'b0;
            position         <= 8'd0;
            base_end         <= 24'd0;
            adjust_total     <= 5'd0;
            offset           <= 10'd0;
            serial           <= 3'd0;
            handed_serial    <= 3'd0;
            pending_action   <= 1'b0;
            late             <= 1'b0;
            episode          <= 1'b0;
            corrected_serial <= 3'd0;
            command_valid    <= 1'b0;
            command_end      <= 24'd0;
            command_size     <= 4'd0;
            command_dechirp  <= 1'b0;
            command_tag      <= 8'd0;
        end else begin
            late <= 1'b0;

            // window handed over
            if (transfer) begin
                command_valid <= 1'b0;
                base_end      <= command_end;
                adjust_total  <= 5'd0;
                handed_serial <= serial;
                serial        <= serial + 3'd1;
                state         <= FORM;
                if (known) begin
                    if (last_symbol) begin
                        position      <= 8'd0;
                        frame_rate    <= rate;
                        frame_symbols <= frame_length;
                    end else begin
                        position <= position + 8'd1;
                    end
                end
            end

            case (state)
                IDLE: begin
                    frame_rate    <= rate;
                    frame_symbols <= frame_length;
                end
                ANCHOR: begin
                    base_end <= offset_end;
                    state    <= FORM;
                end
                FORM: begin
                    offset          <= (10'd1 << size) + {{5{adjust_total[4]}}, adjust_total};
                    command_size    <= size;
                    command_dechirp <= !payload || (frame_rate < 3'd3);
                    command_tag     <= {last_symbol, 1'b1, episode, symbol_class, serial};
                    state           <= ADD;
                end
                ADD: begin
                    command_end <= offset_end;
                    state       <= DIFF;
                end
                DIFF: begin
                    state <= TEST;
                end
                TEST: begin
                    if (in_future) begin
                        command_valid  <= 1'b1;
                        pending_action <= 1'b0;
                        state          <= PRESENT;
                    end else if (known) begin
                        late           <= 1'b1;
                        pending_action <= 1'b0;
                        state          <= IDLE;
                    end else begin
                        // before the first sync a window that is already late is skipped
                        base_end     <= command_end;
                        adjust_total <= 5'd0;
                        state        <= FORM;
                    end
                end
                PRESENT: begin
                    if (!transfer && !future) begin
                        command_valid <= 1'b0;
                        late          <= 1'b1;
                        state         <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase

            // a frame takes the rate and length in force when its first window is handed over
            if (known && (position == 8'd0) && (state != IDLE) && !transfer &&
                ((rate != frame_rate) || (frame_length != frame_symbols))) begin
                frame_rate    <= rate;
                frame_symbols <= frame_length;
                command_valid <= 1'b0;
                state         <= FORM;
            end

            // timing correction
            if (adjust && (state != IDLE) && (state != ANCHOR)) begin
                adjust_total     <= adjust_saturated;
                corrected_serial <= transfer ? serial + 3'd1 : serial;
                command_valid    <= 1'b0;
                pending_action   <= 1'b1;
                state            <= FORM;
            end

            // sync found before the positions were known
            if (rebase && (state != IDLE) && (state != ANCHOR)) begin
                command_valid <= 1'b0;
                if (rebase_ok) begin
                    known          <= 1'b1;
                    position       <= 8'd10;
                    pending_action <= 1'b1;
                    state          <= FORM;
                end else begin
                    late           <= 1'b1;
                    pending_action <= 1'b0;
                    state          <= IDLE;
                end
            end

            // first aligned end: the detecting window's end moved on to the preamble's symbol grid
            if (start) begin
                corrected_serial <= serial;
                base_end         <= start_end;
                offset           <= {1'b0, start_offset};
                known            <= 1'b0;
                position         <= 8'd0;
                adjust_total     <= 5'd0;
                episode          <= !episode;
                command_valid    <= 1'b0;
                pending_action   <= 1'b1;
                state            <= ANCHOR;
            end

            if (stop) begin
                command_valid  <= 1'b0;
                pending_action <= 1'b0;
                state          <= IDLE;
            end
        end
    end

endmodule
