module engine_address (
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
    output reg        last_stage,
    output reg        last_pair
);

    // the stage boundary waits for the previous stage's writes to leave the pipeline
    localparam GAP = 3'd5;

    reg  [8:0] index;
    reg  [8:0] span;
    reg  [8:0] step;
    reg  [8:0] twiddle;
    reg  [3:0] stage;
    reg  [2:0] gap;
    reg  [8:0] last_point;
    reg  [3:0] size;
    reg        stage_is_last;

    wire [8:0] partner   = index | span;
    wire       parity    = ^index;
    wire       stage_end = (partner == last_point);
    wire       issue     = active && (gap == 3'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active        <= 1'b0;
            index         <= 9'd0;
            span          <= 9'd0;
            step          <= 9'd0;
            twiddle       <= 9'd0;
            stage         <= 4'd0;
            gap           <= 3'd0;
            last_point    <= 9'd0;
            size          <= 4'd0;
            stage_is_last <= 1'b0;
        end else if (start) begin
            active        <= 1'b1;
            index         <= 9'd0;
            span          <= 9'd256 >> (4'd9 - log_size);
            step          <= 9'd256 >> (log_size - 4'd2);
            twiddle       <= 9'd0;
            stage         <= 4'd0;
            gap           <= 3'd0;
            last_point    <= 9'h1ff >> (4'd9 - log_size);
            size          <= log_size;
            stage_is_last <= (log_size == 4'd1);
        end else if (issue) begin
            if (stage_end) begin
                index   <= 9'd0;
                twiddle <= 9'd0;
                if (stage_is_last) begin
                    active <= 1'b0;
                end else begin
                    stage         <= stage + 4'd1;
                    span          <= span >> 1;
                    step          <= step << 1;
                    gap           <= GAP;
                    stage_is_last <= (stage + 4'd2 == size);
                end
            end else begin
                index   <= (partner + 9'd1) & ~span;
                twiddle <= twiddle + step;
            end
        end else if (gap != 3'd0) begin
            gap <= gap - 3'd1;
        end
    end

    // read side of the butterfly, presented to the banks in the next cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid    <= 1'b0;
            read_pair     <= 1'b0;
            read_address0 <= 8'd0;
            read_address1 <= 8'd0;
            swap          <= 1'b0;
            angle         <= 9'd0;
            last_stage    <= 1'b0;
            last_pair         <= 1'b0;
        end else begin
            read_valid <= issue;
            if (issue) begin
                read_pair     <= stage[0];
                read_address0 <= parity ? partner[8:1] : index[8:1];
                read_address1 <= parity ? index[8:1] : partner[8:1];
                swap          <= parity;
                angle         <= twiddle;
                last_stage    <= stage_is_last;
                last_pair         <= stage_is_last && stage_end;
            end
        end
    end

endmodule
