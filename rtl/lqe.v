module lqe (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        run,
    input  wire        enable,
    input  wire        band_hold,
    input  wire [7:0]  up_threshold,
    input  wire [7:0]  down_threshold,
    input  wire [7:0]  hysteresis,
    input  wire [2:0]  rate_config_a,
    input  wire [2:0]  rate_config_b,
    input  wire        tracking_a,
    input  wire        tracking_b,
    input  wire        symbol_valid_a,
    input  wire [15:0] symbol_peak_a,
    input  wire [25:0] symbol_noise_a,
    input  wire [3:0]  symbol_size_a,
    input  wire        symbol_valid_b,
    input  wire [15:0] symbol_peak_b,
    input  wire [25:0] symbol_noise_b,
    input  wire [3:0]  symbol_size_b,
    input  wire        packet_done_a,
    input  wire        packet_good_a,
    input  wire        packet_done_b,
    input  wire        packet_good_b,
    output wire [2:0]  rate_a,
    output wire [2:0]  rate_b,
    output reg         preferred_band,
    output wire [7:0]  snr_average_a,
    output wire [7:0]  snr_average_b,
    output reg         decision_event
);

    wire       last_good_a;
    wire       last_good_b;
    wire       decided_a;
    wire       decided_b;
    wire       rate_changed_a;
    wire       rate_changed_b;
    wire [7:0] other_average;
    wire [7:0] present_average;
    wire       other_good;
    wire [9:0] advantage;
    wire       switch_band;
    wire       band_change;

    lqe_band u_band_a (
        .clk            (clk),
        .rst_n          (rst_n),
        .run            (run),
        .enable         (enable),
        .up_threshold   (up_threshold),
        .down_threshold (down_threshold),
        .rate_config    (rate_config_a),
        .tracking       (tracking_a),
        .symbol_valid   (symbol_valid_a),
        .symbol_peak    (symbol_peak_a),
        .symbol_noise   (symbol_noise_a),
        .symbol_size    (symbol_size_a),
        .packet_done    (packet_done_a),
        .packet_good    (packet_good_a),
        .rate           (rate_a),
        .snr_average    (snr_average_a),
        .last_good      (last_good_a),
        .decided        (decided_a),
        .rate_changed   (rate_changed_a)
    );

    lqe_band u_band_b (
        .clk            (clk),
        .rst_n          (rst_n),
        .run            (run),
        .enable         (enable),
        .up_threshold   (up_threshold),
        .down_threshold (down_threshold),
        .rate_config    (rate_config_b),
        .tracking       (tracking_b),
        .symbol_valid   (symbol_valid_b),
        .symbol_peak    (symbol_peak_b),
        .symbol_noise   (symbol_noise_b),
        .symbol_size    (symbol_size_b),
        .packet_done    (packet_done_b),
        .packet_good    (packet_good_b),
        .rate           (rate_b),
        .snr_average    (snr_average_b),
        .last_good      (last_good_b),
        .decided        (decided_b),
        .rate_changed   (rate_changed_b)
    );

    // preferred band, one cycle after either band's decision
    assign other_average   = preferred_band ? snr_average_a : snr_average_b;
    assign present_average = preferred_band ? snr_average_b : snr_average_a;
    assign other_good      = preferred_band ? last_good_a : last_good_b;
    assign advantage       = {{2{other_average[7]}}, other_average} - {{2{present_average[7]}}, present_average};
    assign switch_band     = enable && run && (decided_a || decided_b) && other_good &&
                             ($signed(advantage) > $signed({2'b00, hysteresis}));

    // a held band still lets a rate change through
    assign band_change     = switch_band && !band_hold;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            preferred_band <= 1'b0;
            decision_event <= 1'b0;
        end else begin
            decision_event <= band_change || rate_changed_a || rate_changed_b;
            if (band_change) begin
                preferred_band <= !preferred_band;
            end
        end
    end

endmodule
