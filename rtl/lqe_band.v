module lqe_band (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        run,
    input  wire        enable,
    input  wire [7:0]  up_threshold,
    input  wire [7:0]  down_threshold,
    input  wire [2:0]  rate_config,
    input  wire        tracking,
    input  wire        symbol_valid,
    input  wire [15:0] symbol_peak,
    input  wire [25:0] symbol_noise,
    input  wire [3:0]  symbol_size,
    input  wire        packet_done,
    input  wire        packet_good,
    output reg  [2:0]  rate,
    output reg  [7:0]  snr_average,
    output wire        last_good,
    output reg         decided,
    output reg         rate_changed
);

    reg         peak_valid;
    reg  [5:0]  peak_log;
    reg  [21:0] noise_mean;
    reg         log_valid;
    reg  [5:0]  peak_log_delayed;
    reg  [6:0]  noise_log;
    reg         snr_valid;
    reg  [7:0]  snr;
    reg  [3:0]  done_delay;
    reg  [3:0]  good_delay;
    reg  [2:0]  history;

    wire [5:0]  peak_log_next;
    wire [6:0]  noise_log_next;
    wire [25:0] noise_shifted;
    wire [8:0]  snr_step;
    wire [8:0]  average_next;
    wire        slower;
    wire        faster;
    wire [2:0]  rate_limit;
    wire [2:0]  rate_decided;

    quarter_log #(
        .WIDTH  (16),
        .RESULT (6)
    ) u_peak_log (
        .value  (symbol_peak),
        .result (peak_log_next)
    );

    quarter_log #(
        .WIDTH  (22),
        .RESULT (7)
    ) u_noise_log (
        .value  (noise_mean),
        .result (noise_log_next)
    );

    assign noise_shifted = symbol_noise >> symbol_size;

    // snr average, one symbol through four stages
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            peak_valid       <= 1'b0;
            peak_log         <= 6'd0;
            noise_mean       <= 22'd0;
            log_valid        <= 1'b0;
            peak_log_delayed <= 6'd0;
            noise_log        <= 7'd0;
            snr_valid        <= 1'b0;
            snr              <= 8'd0;
            snr_average      <= 8'd0;
        end else begin
            peak_valid <= symbol_valid && run;
            if (symbol_valid) begin
                peak_log   <= peak_log_next;
                noise_mean <= noise_shifted[21:0];
            end

            log_valid <= peak_valid;
            if (peak_valid) begin
                peak_log_delayed <= peak_log;
                noise_log        <= noise_log_next;
            end

            snr_valid <= log_valid;
            if (log_valid) begin
                snr <= {2'b00, peak_log_delayed} - {1'b0, noise_log};
            end

            if (snr_valid) begin
                snr_average <= average_next[7:0];
            end
        end
    end

    assign snr_step     = {snr[7], snr} - {snr_average[7], snr_average};
    assign average_next = {snr_average[7], snr_average} + {{3{snr_step[8]}}, snr_step[8:3]};

    // rate decision once the last symbol has reached the average
    assign slower       = !good_delay[3] || ($signed(snr_average) < $signed(down_threshold));
    assign faster       = !snr_average[7] && (snr_average >= up_threshold) && good_delay[3] && (history[2:0] == 3'b111);
    assign rate_limit   = (rate_config > 3'd4) ? 3'd4 : rate_config;
    assign rate_decided = slower ? ((rate == 3'd0) ? 3'd0 : rate - 3'd1) :
                          faster ? ((rate >= 3'd4) ? 3'd4 : rate + 3'd1) : rate;
    assign last_good    = history[0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_delay   <= 4'd0;
            good_delay   <= 4'd0;
            history      <= 3'd0;
            rate         <= 3'd0;
            decided      <= 1'b0;
            rate_changed <= 1'b0;
        end else begin
            done_delay   <= {done_delay[2:0], packet_done && run};
            good_delay   <= {good_delay[2:0], packet_good};
            decided      <= 1'b0;
            rate_changed <= 1'b0;

            if (done_delay[3]) begin
                history <= {history[1:0], good_delay[3]};
                decided <= 1'b1;
            end

            if (!run || !enable || !tracking) begin
                rate <= rate_limit;
            end else if (done_delay[3]) begin
                rate         <= rate_decided;
                rate_changed <= rate_decided != rate;
            end
        end
    end

endmodule
