module engine_scheduler (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        run,

    input  wire        window_valid_a,
    input  wire [23:0] window_end_a,
    input  wire [3:0]  window_size_a,
    input  wire        window_dechirp_a,
    input  wire [7:0]  window_tag_a,
    output wire        window_take_a,
    input  wire [17:0] deadline_a,
    output wire        band_empty_a,
    input  wire        window_valid_b,
    input  wire [23:0] window_end_b,
    input  wire [3:0]  window_size_b,
    input  wire        window_dechirp_b,
    input  wire [7:0]  window_tag_b,
    output wire        window_take_b,
    input  wire [17:0] deadline_b,
    output wire        band_empty_b,

    input  wire        load_done_a,
    input  wire        load_done_b,
    input  wire        generator_active,
    input  wire        read_valid,
    input  wire        pipeline_empty,
    input  wire        peak_done,

    output wire        transform_start,
    output reg         transform_band,
    output wire [3:0]  transform_size,

    output wire        result_valid_a,
    output reg  [23:0] end_a,
    output reg  [3:0]  size_a,
    output reg  [7:0]  tag_a,
    output reg         dechirp_a,
    input  wire        result_taken_a,
    output wire        result_valid_b,
    output reg  [23:0] end_b,
    output reg  [3:0]  size_b,
    output reg  [7:0]  tag_b,
    output reg         dechirp_b,
    input  wire        result_taken_b,

    output wire        busy,
    output wire        idle,
    output wire        table_ready,
    output reg  [11:0] transform_cycles
);

    localparam EMPTY     = 2'd0;
    localparam LOADING   = 2'd1;
    localparam LOADED    = 2'd2;
    localparam TRANSFORM = 2'd3;

    reg  [1:0]  slot_a;
    reg  [1:0]  slot_b;
    reg         older_b;
    reg         first_b;
    reg         result_ready;
    reg  [11:0] cycle_count;
    reg         counting;

    wire        ready_a = (slot_a == LOADED);
    wire        ready_b = (slot_b == LOADED);

    // A tracking window goes ahead of the other band's acquisition window. In completion order
    // a 512-point acquisition transform would run ahead of every tracking window of the other band.
    wire        tracking_a = tag_a[6];
    wire        tracking_b = tag_b[6];
    wire        pick_b     = ready_b && (!ready_a || (tracking_b && !tracking_a) || (first_b && (tracking_a == tracking_b)));

    wire        other_empty    = pick_b ? (slot_a == EMPTY) : (slot_b == EMPTY);
    wire [17:0] other_deadline = pick_b ? deadline_a : deadline_b;
    wire [3:0]  pick_size      = pick_b ? size_b : size_a;
    wire [11:0] pick_bound     = transform_bound(pick_size);
    wire [11:0] current_bound  = transform_bound(transform_size);

    wire        transforming = (slot_a == TRANSFORM) || (slot_b == TRANSFORM);
    wire        loading      = (slot_a == LOADING) || (slot_b == LOADING);

    // loads go ahead of any transform, and never meet a transform's reads
    assign window_take_a = window_valid_a && (slot_a == EMPTY) && !generator_active;
    assign window_take_b = window_valid_b && (slot_b == EMPTY) && !generator_active;

    // the other band's window must survive this transform, or it is loaded first
    assign transform_start = (ready_a || ready_b)
                          && (!other_empty || other_deadline >= {6'd0, pick_bound})
                          && !transforming
                          && !loading
                          && !window_take_a
                          && !window_take_b
                          && pipeline_empty;

    assign transform_size = transform_band ? size_b : size_a;

    assign result_valid_a = result_ready && !transform_band && (slot_a == TRANSFORM);
    assign result_valid_b = result_ready && transform_band && (slot_b == TRANSFORM);

    assign band_empty_a = (slot_a == EMPTY);
    assign band_empty_b = (slot_b == EMPTY);

    assign busy        = loading || (transforming && !result_ready);
    assign idle        = (slot_a == EMPTY) && (slot_b == EMPTY) && !window_valid_a && !window_valid_b;
    assign table_ready = !run && idle;

    // slots
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_a <= EMPTY;
            slot_b <= EMPTY;
        end else begin
            case (slot_a)
                EMPTY:     if (window_take_a) slot_a <= LOADING;
                LOADING:   if (load_done_a) slot_a <= LOADED;
                LOADED:    if (transform_start && !pick_b) slot_a <= TRANSFORM;
                default:   if (result_valid_a && result_taken_a) slot_a <= EMPTY;
            endcase
            case (slot_b)
                EMPTY:     if (window_take_b) slot_b <= LOADING;
                LOADING:   if (load_done_b) slot_b <= LOADED;
                LOADED:    if (transform_start && pick_b) slot_b <= TRANSFORM;
                default:   if (result_valid_b && result_taken_b) slot_b <= EMPTY;
            endcase
        end
    end

    // window details
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            end_a     <= 24'd0;
            size_a    <= 4'd0;
            tag_a     <= 8'd0;
            dechirp_a <= 1'b0;
            end_b     <= 24'd0;
            size_b    <= 4'd0;
            tag_b     <= 8'd0;
            dechirp_b <= 1'b0;
        end else begin
            if (window_take_a) begin
                end_a     <= window_end_a;
                size_a    <= window_size_a;
                tag_a     <= window_tag_a;
                dechirp_a <= window_dechirp_a;
            end
            if (window_take_b) begin
                end_b     <= window_end_b;
                size_b    <= window_size_b;
                tag_b     <= window_tag_b;
                dechirp_b <= window_dechirp_b;
            end
        end
    end

    // completion order between windows of one kind, band A first on a tie
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            older_b <= 1'b0;
            first_b <= 1'b0;
        end else begin
            if (!window_valid_b)
                older_b <= 1'b0;
            else if (!window_valid_a)
                older_b <= 1'b1;
            if (window_take_a && window_take_b)
                first_b <= older_b;
            else if (window_take_a)
                first_b <= (slot_b == LOADING) || (slot_b == LOADED);
            else if (window_take_b)
                first_b <= !((slot_a == LOADING) || (slot_a == LOADED));
        end
    end

    // transform in progress and its result
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            transform_band <= 1'b0;
            result_ready   <= 1'b0;
        end else begin
            if (transform_start) begin
                transform_band <= pick_b;
                result_ready   <= 1'b0;
            end else if (peak_done) begin
                result_ready <= 1'b1;
            end else if ((result_valid_a && result_taken_a) || (result_valid_b && result_taken_b)) begin
                result_ready <= 1'b0;
            end
        end
    end

    // cycles from the first butterfly read to the result
    wire [11:0] measured = cycle_count + 12'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle_count      <= 12'd0;
            counting         <= 1'b0;
            transform_cycles <= 12'd0;
        end else begin
            if (transform_start) begin
                cycle_count <= 12'd0;
                counting    <= 1'b0;
            end else begin
                if (read_valid)
                    counting <= 1'b1;
                if ((counting || read_valid) && !result_ready && cycle_count != 12'hffe)
                    cycle_count <= cycle_count + 12'd1;
            end
            if (peak_done && transform_size == 4'd9 && measured > transform_cycles)
                transform_cycles <= measured;
        end
    end

    always @(posedge clk) begin
        if (rst_n && peak_done)
            assert (measured <= current_bound)
                else $error("transform of %0d points took %0d cycles, over its bound of %0d", 1 << transform_size, measured, current_bound);
        if (rst_n && window_take_a)
            assert (window_size_a >= 4'd4 && window_size_a <= 4'd9)
                else $error("band A window of size code %0d", window_size_a);
        if (rst_n && window_take_b)
            assert (window_size_b >= 4'd4 && window_size_b <= 4'd9)
                else $error("band B window of size code %0d", window_size_b);
        if (rst_n && result_taken_a)
            assert (result_valid_a)
                else $error("band A result taken while none was valid");
        if (rst_n && result_taken_b)
            assert (result_valid_b)
                else $error("band B result taken while none was valid");
    end

    function [11:0] transform_bound;
        input [3:0] log_size;
        begin
            case (log_size)
                4'd4:    transform_bound = 12'd80;
                4'd5:    transform_bound = 12'd136;
                4'd6:    transform_bound = 12'd256;
                4'd7:    transform_bound = 12'd520;
                4'd8:    transform_bound = 12'd1104;
                default: transform_bound = 12'd2392;
            endcase
        end
    endfunction

endmodule
