module hop (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        run,
    input  wire [2:0]  ctl_phase,
    input  wire [6:0]  step,
    input  wire [6:0]  offset,
    input  wire [1:0]  count,
    input  wire [6:0]  start_index,
    input  wire [23:0] base,
    input  wire [23:0] spacing,
    input  wire        tracking,
    input  wire        sync_valid,
    input  wire [6:0]  sync_index,
    input  wire        last_bin,
    input  wire [7:0]  last_bin_tag,
    output reg         ctl_shift,
    output reg         ctl_data,
    output reg         ctl_load,
    output reg  [7:0]  retune_cycles
);

    localparam PORT_IDLE  = 2'd0;
    localparam PORT_SHIFT = 2'd1;
    localparam PORT_LOAD  = 2'd2;

    wire        retune;
    wire        compute_start;
    wire [6:0]  compute_index;
    wire        sync_start;
    wire        shift_start;
    wire        shift_end;
    wire [6:0]  channel_mask;
    wire [6:0]  channel;
    wire [23:0] word_sum;

    // ctl_phase shows the present control phase, so the port registers load at the end of a cycle
    // with ctl_phase 0, the edge where the control phase becomes 1. The flag is registered here to
    // keep the long wire from the divider out of the port logic.
    reg         tick;

    reg  [1:0]  port_state;
    reg  [4:0]  bits_left;
    reg  [23:0] word;
    reg         word_ready;
    reg         computing;
    reg         adding_base;
    reg  [3:0]  compute_step;
    reg  [6:0]  multiplier;
    reg  [6:0]  product;
    reg         started;
    reg  [6:0]  shadow_index;
    reg         shift_request;
    reg         load_request;
    reg         load_after_shift;
    reg         sync_pending;
    reg  [6:0]  sync_target;
    reg         counting;
    reg  [7:0]  retune_count;

    assign retune        = run && tracking && last_bin && last_bin_tag[7] && last_bin_tag[6];
    assign shift_start   = tick && run && shift_request && word_ready &&
                           ((port_state == PORT_LOAD) || ((port_state == PORT_IDLE) && !load_request));
    assign shift_end     = tick && (port_state == PORT_SHIFT) && (bits_left == 5'd0);
    assign sync_start    = run && started && sync_pending && !sync_valid && (port_state != PORT_SHIFT) && !shift_start;
    assign compute_start = (run && !started) || sync_start || (run && shift_end);
    assign compute_index = !started   ? start_index :
                           sync_start ? sync_target : shadow_index + 7'd1;
    assign channel_mask  = {count == 2'd3, count >= 2'd2, count != 2'd0, 4'hf};
    assign channel       = (product + offset) & channel_mask;

    carry_select_adder #(
        .WIDTH (24),
        .LOW   (12)
    ) u_word_adder (
        .augend   (adding_base ? word : {word[22:0], 1'b0}),
        .addend   (adding_base ? base : multiplier[6] ? spacing : 24'd0),
        .carry_in (1'b0),
        .sum      (word_sum)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tick <= 1'b0;
        end else begin
            tick <= ctl_phase == 3'd5;
        end
    end

    // hop word: channel from index, step and offset, then channel times spacing msb first, then base
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            computing    <= 1'b0;
            adding_base  <= 1'b0;
            compute_step <= 4'd0;
            multiplier   <= 7'd0;
            product      <= 7'd0;
            word         <= 24'd0;
            word_ready   <= 1'b0;
        end else if (!run) begin
            computing   <= 1'b0;
            adding_base <= 1'b0;
            word_ready  <= 1'b0;
        end else if (compute_start) begin
            computing    <= 1'b1;
            adding_base  <= 1'b0;
            compute_step <= 4'd0;
            multiplier   <= compute_index;
            word_ready   <= 1'b0;
        end else if (computing) begin
            compute_step <= compute_step + 4'd1;
            adding_base  <= compute_step == 4'd8;
            if (compute_step == 4'd0) begin
                product <= multiplier * step;
            end else if (compute_step == 4'd1) begin
                multiplier <= channel;
                word       <= 24'd0;
            end else begin
                multiplier <= {multiplier[5:0], 1'b0};
                word       <= word_sum;
                if (adding_base) begin
                    computing  <= 1'b0;
                    word_ready <= 1'b1;
                end
            end
        end else if (shift_start || ((port_state == PORT_SHIFT) && tick)) begin
            word <= {word[22:0], 1'b0};
            if (shift_start) begin
                word_ready <= 1'b0;
            end
        end
    end

    // requests
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started          <= 1'b0;
            shadow_index     <= 7'd0;
            shift_request    <= 1'b0;
            load_request     <= 1'b0;
            load_after_shift <= 1'b0;
            sync_pending     <= 1'b0;
            sync_target      <= 7'd0;
        end else if (!run) begin
            started          <= 1'b0;
            shift_request    <= 1'b0;
            load_request     <= 1'b0;
            load_after_shift <= 1'b0;
            sync_pending     <= 1'b0;
        end else begin
            if (!started) begin
                started          <= 1'b1;
                shadow_index     <= start_index;
                shift_request    <= 1'b1;
                load_after_shift <= 1'b1;
            end

            if (sync_valid) begin
                sync_pending <= 1'b1;
                sync_target  <= sync_index + 7'd1;
            end else if (sync_start) begin
                sync_pending  <= 1'b0;
                shadow_index  <= sync_target;
                shift_request <= 1'b1;
            end

            if (retune) begin
                load_request <= 1'b1;
            end

            if (tick && (port_state == PORT_IDLE) && load_request) begin
                load_request  <= 1'b0;
                shadow_index  <= shadow_index + 7'd1;
                shift_request <= 1'b1;
            end

            if (shift_start) begin
                shift_request <= 1'b0;
            end

            if (shift_end && load_after_shift) begin
                load_after_shift <= 1'b0;
                load_request     <= 1'b1;
            end
        end
    end

    // control port registers, changed only where the control phase becomes 1
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_state <= PORT_IDLE;
            bits_left  <= 5'd0;
            ctl_shift  <= 1'b0;
            ctl_data   <= 1'b0;
            ctl_load   <= 1'b0;
        end else if (tick) begin
            if (!run) begin
                port_state <= PORT_IDLE;
                ctl_shift  <= 1'b0;
                ctl_data   <= 1'b0;
                ctl_load   <= 1'b0;
            end else if (shift_start) begin
                port_state <= PORT_SHIFT;
                bits_left  <= 5'd23;
                ctl_shift  <= 1'b1;
                ctl_data   <= word[23];
                ctl_load   <= 1'b0;
            end else begin
                case (port_state)
                    PORT_IDLE: begin
                        if (load_request) begin
                            port_state <= PORT_LOAD;
                            ctl_load   <= 1'b1;
                        end
                    end
                    PORT_LOAD: begin
                        port_state <= PORT_IDLE;
                        ctl_load   <= 1'b0;
                    end
                    default: begin
                        if (bits_left == 5'd0) begin
                            port_state <= PORT_IDLE;
                            ctl_shift  <= 1'b0;
                            ctl_data   <= 1'b0;
                        end else begin
                            bits_left <= bits_left - 5'd1;
                            ctl_data  <= word[23];
                        end
                    end
                endcase
            end
        end
    end

    // retune count, last bin to the load register rising
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            counting      <= 1'b0;
            retune_count  <= 8'd0;
            retune_cycles <= 8'd0;
        end else if (!run) begin
            counting <= 1'b0;
        end else if (retune && !counting) begin
            counting     <= 1'b1;
            retune_count <= 8'd1;
        end else if (counting) begin
            if (ctl_load) begin
                counting <= 1'b0;
                if (retune_count > retune_cycles) begin
                    retune_cycles <= retune_count;
                end
            end else if (retune_count != 8'hff) begin
                retune_count <= retune_count + 8'd1;
            end
        end
    end

    // port checks
    reg       previous_shift;
    reg       previous_data;
    reg       previous_load;
    reg [2:0] previous_phase;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            previous_shift <= 1'b0;
            previous_data  <= 1'b0;
            previous_load  <= 1'b0;
            previous_phase <= 3'd0;
        end else begin
            previous_shift <= ctl_shift;
            previous_data  <= ctl_data;
            previous_load  <= ctl_load;
            previous_phase <= ctl_phase;
            if ((ctl_shift != previous_shift) || (ctl_data != previous_data) || (ctl_load != previous_load)) begin
                assert (previous_phase == 3'd0);
            end
            if (counting && ctl_load) begin
                assert (retune_count <= 8'd32);
            end
        end
    end

endmodule
