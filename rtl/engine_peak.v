module engine_peak (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [3:0]  log_size,
    input  wire        valid,
    input  wire        last_pair,
    input  wire [31:0] point_even,
    input  wire [31:0] point_odd,
    output reg         done,
    output reg  [8:0]  bin,
    output reg  [15:0] peak,
    output reg  [25:0] noise,
    output reg  [1:0]  lean
);

    reg  [7:0]  pair_count;
    reg  [3:0]  valid_delay;
    reg  [3:0]  last_pair_delay;
    reg         first;

    reg  [15:0] even_real;
    reg  [15:0] even_imag;
    reg  [15:0] odd_real;
    reg  [15:0] odd_imag;
    reg  [8:0]  bin1;
    reg  [8:0]  bin2;
    reg  [8:0]  bin3;

    reg  [15:0] even_large;
    reg  [15:0] even_small;
    reg  [15:0] odd_large;
    reg  [15:0] odd_small;

    reg  [15:0] even_magnitude;
    reg  [15:0] odd_magnitude;

    reg  [15:0] candidate_peak;
    reg  [8:0]  candidate_bin;
    reg  [16:0] pair_sum;

    reg  [15:0] second;
    reg  [8:0]  second_bin;

    wire [7:0]  reversed_count;
    wire [8:0]  even_bin;
    wire        odd_larger;
    wire        candidate_wins;
    wire        candidate_second;
    wire [8:0]  size_mask;
    wire [8:0]  second_offset;
    wire [20:0] second_scaled;
    wire [20:0] peak_scaled;
    wire        second_strong;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : reverse
            assign reversed_count[k] = pair_count[7 - k];
        end
    endgenerate

    // point 2k is bin bitreverse(k) over log2 N - 1 bits, point 2k + 1 that plus N / 2
    assign even_bin = {1'b0, reversed_count} >> (4'd9 - log_size);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_count  <= 8'd0;
            valid_delay <= 4'd0;
            last_pair_delay <= 4'd0;
        end else begin
            valid_delay <= {valid_delay[2:0], valid};
            last_pair_delay <= {last_pair_delay[2:0], valid && last_pair};
            if (start)
                pair_count <= 8'd0;
            else if (valid)
                pair_count <= pair_count + 8'd1;
        end
    end

    // absolute values
    always @(posedge clk) begin
        even_real <= point_even[31] ? -point_even[31:16] : point_even[31:16];
        even_imag <= point_even[15] ? -point_even[15:0] : point_even[15:0];
        odd_real  <= point_odd[31] ? -point_odd[31:16] : point_odd[31:16];
        odd_imag  <= point_odd[15] ? -point_odd[15:0] : point_odd[15:0];
        bin1      <= even_bin;
    end

    // larger and smaller part
    always @(posedge clk) begin
        even_large <= (even_real > even_imag) ? even_real : even_imag;
        even_small <= (even_real > even_imag) ? even_imag : even_real;
        odd_large  <= (odd_real > odd_imag) ? odd_real : odd_imag;
        odd_small  <= (odd_real > odd_imag) ? odd_imag : odd_real;
        bin2       <= bin1;
    end

    // magnitudes
    always @(posedge clk) begin
        even_magnitude <= even_large + {1'b0, even_small[15:1]};
        odd_magnitude  <= odd_large + {1'b0, odd_small[15:1]};
        bin3           <= bin2;
    end

    // pair comparison, the even point holding the lower bin
    assign odd_larger = (odd_magnitude > even_magnitude);

    always @(posedge clk) begin
        candidate_peak <= odd_larger ? odd_magnitude : even_magnitude;
        candidate_bin  <= odd_larger ? (bin3 | (9'd256 >> (4'd9 - log_size))) : bin3;
        pair_sum       <= {1'b0, even_magnitude} + {1'b0, odd_magnitude};
    end

    // timing lean: the second magnitude in the bin above or below the peak, at 7/16 of it or more
    assign size_mask     = 9'h1ff >> (4'd9 - log_size);
    assign second_offset = (second_bin - bin) & size_mask;
    assign second_scaled = {1'b0, second, 4'd0} + {5'd0, peak};
    assign peak_scaled   = {2'b00, peak, 3'd0};
    assign second_strong = second_scaled >= peak_scaled;

    // running maximum and the largest outside its pair, lower bin on equal magnitudes
    assign candidate_wins = (candidate_peak > peak) || (candidate_peak == peak && candidate_bin < bin);
    assign candidate_second = (candidate_peak > second) || (candidate_peak == second && candidate_bin < second_bin);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first      <= 1'b1;
            done       <= 1'b0;
            bin        <= 9'd0;
            peak       <= 16'd0;
            noise      <= 26'd0;
            second     <= 16'd0;
            second_bin <= 9'd0;
            lean       <= 2'b00;
        end else begin
            done <= last_pair_delay[3];
            if (start) begin
                first <= 1'b1;
            end else if (valid_delay[3]) begin
                first <= 1'b0;
                if (first || candidate_wins) begin
                    bin  <= candidate_bin;
                    peak <= candidate_peak;
                end
                if (first) begin
                    second     <= 16'd0;
                    second_bin <= 9'h1ff;
                end else if (candidate_wins) begin
                    second     <= peak;
                    second_bin <= bin;
                end else if (candidate_second) begin
                    second     <= candidate_peak;
                    second_bin <= candidate_bin;
                end
                if (first)
                    noise <= {9'd0, pair_sum};
                else
                    noise <= noise + {9'd0, pair_sum};
            end
            lean <= {second_strong && (second_offset == 9'd1), second_strong && (second_offset == size_mask)};
        end
    end

endmodule
