module engine_address #(
    parameter BUTTERFLIES = 1
) (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       start,
    input  wire [3:0] log_size,
    output reg        active,
    output reg        read_valid,
    output reg        read_pair,
    output reg  [7:0] read_address0,
    output reg  [7:0] read_address1,
    output reg        swap,
    output reg  [8:0] angle,
    output reg        fused,
    output reg        second_half,
    output reg        last_pass,
    output reg        last_pair
);

    // a pass waits for the previous pass's writes to leave the pipeline, which is
    // longer when the pass ran both butterflies
    localparam GAP       = 4'd5;
    localparam GAP_FUSED = 4'd9;

    reg  [8:0] index;
    reg  [8:0] span;
    reg  [8:0] step;
    reg  [8:0] twiddle;
    reg  [3:0] stage;
    reg  [3:0] gap;
    reg  [8:0] last_point;
    reg  [3:0] size;
    reg        pass_pair;
    reg        pass_fused;
    reg        pass_last;
    reg        half;

    wire [8:0] quarter      = span >> 1;
    wire [8:0] group_top    = pass_fused ? (index | span | quarter) : (index | span);
    wire [8:0] point_low    = (pass_fused && half) ? (index | quarter) : index;
    wire [8:0] point_high   = point_low | span;
    wire       parity       = ^point_low;
    wire       group_end    = (group_top == last_point);
    wire       pass_end     = group_end && (!pass_fused || half);
    wire       issue        = active && (gap == 4'd0);
    wire [3:0] next_stage   = stage + (pass_fused ? 4'd2 : 4'd1);
    wire       next_fused   = (BUTTERFLIES == 2) && (next_stage + 4'd2 <= size);
    wire [8:0] next_twiddle = twiddle + step;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active     <= 1'b0;
            index      <= 9'd0;
            span       <= 9'd0;
            step       <= 9'd0;
            twiddle    <= 9'd0;
            stage      <= 4'd0;
            gap        <= 4'd0;
            last_point <= 9'd0;
            size       <= 4'd0;
            pass_pair  <= 1'b0;
            pass_fused <= 1'b0;
            pass_last  <= 1'b0;
            half       <= 1'b0;
        end else if (start) begin
            active     <= 1'b1;
            index      <= 9'd0;
            span       <= 9'd256 >> (4'd9 - log_size);
            step       <= 9'd256 >> (log_size - 4'd2);
            twiddle    <= 9'd0;
            stage      <= 4'd0;
            gap        <= 4'd0;
            last_point <= 9'h1ff >> (4'd9 - log_size);
            size       <= log_size;
            pass_pair  <= 1'b0;
            pass_fused <= (BUTTERFLIES == 2) && (log_size >= 4'd2);
            pass_last  <= (BUTTERFLIES == 2) ? (log_size <= 4'd2) : (log_size == 4'd1);
            half       <= 1'b0;
        end else if (issue) begin
            if (pass_fused)
                half <= ~half;
            if (pass_end) begin
                index   <= 9'd0;
                twiddle <= 9'd0;
                half    <= 1'b0;
                if (pass_last) begin
                    active <= 1'b0;
                end else begin
                    stage      <= next_stage;
                    span       <= pass_fused ? (span >> 2) : (span >> 1);
                    step       <= pass_fused ? (step << 2) : (step << 1);
                    gap        <= pass_fused ? GAP_FUSED : GAP;
                    pass_pair  <= ~pass_pair;
                    pass_fused <= next_fused;
                    pass_last  <= (next_stage + (next_fused ? 4'd2 : 4'd1) == size);
                end
            end else if (!pass_fused) begin
                index   <= ((index | span) + 9'd1) & ~span;
                twiddle <= next_twiddle;
            end else if (half) begin
                index   <= ((index | span | quarter) + 9'd1) & ~(span | quarter);
                twiddle <= {1'b0, next_twiddle[7:0]};
            end
        end else if (gap != 4'd0) begin
            gap <= gap - 4'd1;
        end
    end

    // read side, presented to the banks in the next cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid    <= 1'b0;
            read_pair     <= 1'b0;
            read_address0 <= 8'd0;
            read_address1 <= 8'd0;
            swap          <= 1'b0;
            angle         <= 9'd0;
            fused         <= 1'b0;
            second_half   <= 1'b0;
            last_pass     <= 1'b0;
            last_pair     <= 1'b0;
        end else begin
            read_valid <= issue;
            if (issue) begin
                read_pair     <= pass_pair;
                read_address0 <= parity ? point_high[8:1] : point_low[8:1];
                read_address1 <= parity ? point_low[8:1] : point_high[8:1];
                swap          <= parity;
                angle         <= {pass_fused && half, 8'd0} | twiddle;
                fused         <= pass_fused;
                second_half   <= half;
                last_pass     <= pass_last;
                last_pair     <= pass_last && pass_end;
            end
        end
    end

endmodule
