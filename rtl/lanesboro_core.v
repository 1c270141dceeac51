module lanesboro_core (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_mode,
    input  wire        scan_enable,
    input  wire        bist_enable,
    output wire        bist_done,
    output wire        bist_fail,

    output wire        band_a_sample_clk,
    input  wire [11:0] band_a_sample,
    input  wire        band_a_sample_iq,
    output wire        band_a_ctl_clk,
    output wire        band_a_ctl_data,
    output wire        band_a_ctl_load,

    output wire        band_b_sample_clk,
    input  wire [11:0] band_b_sample,
    input  wire        band_b_sample_iq,
    output wire        band_b_ctl_clk,
    output wire        band_b_ctl_data,
    output wire        band_b_ctl_load,

    input  wire        host_rx_clk,
    input  wire [3:0]  host_rx_data,
    input  wire        host_rx_valid,
    output wire        host_rx_ready,
    output wire        host_tx_clk,
    output wire [3:0]  host_tx_data,
    output wire        host_tx_valid
);

    // resets and divider
    wire        core_rst_n;
    wire        host_power_rst_n;
    wire        core_hold;
    wire        host_rst_n;
    wire [4:0]  phase;
    wire [2:0]  ctl_phase;
    wire        core_reset_command;
    wire        core_release_command;
    wire        link_reset_command;
    wire        ctl_shift_a;
    wire        ctl_shift_b;

    // register file
    wire        run;
    wire [2:0]  rate_config_a;
    wire [2:0]  rate_config_b;
    wire [7:0]  frame_length_a;
    wire [7:0]  frame_length_b;
    wire [7:0]  sync_word_a;
    wire [7:0]  sync_word_b;
    wire [7:0]  threshold_a;
    wire [7:0]  threshold_b;
    wire [6:0]  hop_step_a;
    wire [6:0]  hop_step_b;
    wire [6:0]  hop_offset_a;
    wire [6:0]  hop_offset_b;
    wire [1:0]  hop_count_a;
    wire [1:0]  hop_count_b;
    wire [6:0]  hop_start_a;
    wire [6:0]  hop_start_b;
    wire [23:0] hop_base_a;
    wire [23:0] hop_base_b;
    wire [23:0] hop_spacing_a;
    wire [23:0] hop_spacing_b;
    wire [7:0]  lqe_up;
    wire [7:0]  lqe_down;
    wire [7:0]  lqe_hysteresis;
    wire        lqe_enable;
    wire        lqe_band_hold;

    // conditioning to engine
    wire        window_valid_a;
    wire [23:0] window_end_a;
    wire [3:0]  window_size_a;
    wire        window_dechirp_a;
    wire [7:0]  window_tag_a;
    wire        window_take_a;
    wire [17:0] deadline_a;
    wire        capture_read_a;
    wire [8:0]  capture_address_a;
    wire        capture_grant_a;
    wire [31:0] capture_data_a;
    wire        window_valid_b;
    wire [23:0] window_end_b;
    wire [3:0]  window_size_b;
    wire        window_dechirp_b;
    wire [7:0]  window_tag_b;
    wire        window_take_b;
    wire [17:0] deadline_b;
    wire        capture_read_b;
    wire [8:0]  capture_address_b;
    wire        capture_grant_b;
    wire [31:0] capture_data_b;
    wire        band_empty_a;
    wire        band_empty_b;
    wire [23:0] chip_count_a;
    wire [23:0] chip_count_b;

    // demodulator to conditioning
    wire        acquire_a;
    wire [3:0]  acquire_size_a;
    wire        command_valid_a;
    wire [23:0] command_end_a;
    wire [3:0]  command_size_a;
    wire        command_dechirp_a;
    wire [7:0]  command_tag_a;
    wire        command_ready_a;
    wire        decimation_toggle_a;
    wire        acquire_b;
    wire [3:0]  acquire_size_b;
    wire        command_valid_b;
    wire [23:0] command_end_b;
    wire [3:0]  command_size_b;
    wire        command_dechirp_b;
    wire [7:0]  command_tag_b;
    wire        command_ready_b;
    wire        decimation_toggle_b;

    // engine results
    wire        result_valid_a;
    wire [8:0]  result_bin_a;
    wire [15:0] result_peak_a;
    wire [25:0] result_noise_a;
    wire [23:0] result_end_a;
    wire [3:0]  result_size_a;
    wire [7:0]  result_tag_a;
    wire [1:0]  result_lean_a;
    wire        result_taken_a;
    wire        result_valid_b;
    wire [8:0]  result_bin_b;
    wire [15:0] result_peak_b;
    wire [25:0] result_noise_b;
    wire [23:0] result_end_b;
    wire [3:0]  result_size_b;
    wire [7:0]  result_tag_b;
    wire [1:0]  result_lean_b;
    wire        result_taken_b;
    wire        last_bin_a;
    wire        last_bin_b;
    wire [7:0]  last_bin_tag;
    wire        engine_busy;
    wire        engine_idle;
    wire [11:0] transform_cycles;

    // table loading
    wire        table_valid;
    wire [1:0]  table_select;
    wire [7:0]  table_address;
    wire [31:0] table_data;
    wire        table_ready;

    // demodulator to hop, lqe and host
    wire        tracking_a;
    wire        tracking_b;
    wire        sync_valid_a;
    wire [6:0]  sync_index_a;
    wire        sync_valid_b;
    wire [6:0]  sync_index_b;
    wire        symbol_valid_a;
    wire [15:0] symbol_peak_a;
    wire [25:0] symbol_noise_a;
    wire [3:0]  symbol_size_a;
    wire        symbol_valid_b;
    wire [15:0] symbol_peak_b;
    wire [25:0] symbol_noise_b;
    wire [3:0]  symbol_size_b;
    wire        packet_done_a;
    wire        packet_good_a;
    wire        packet_done_b;
    wire        packet_good_b;
    wire        rx_write_a;
    wire        rx_start_a;
    wire [7:0]  rx_data_a;
    wire        rx_write_b;
    wire        rx_start_b;
    wire [7:0]  rx_data_b;

    // link quality
    wire [2:0]  rate_a;
    wire [2:0]  rate_b;
    wire        preferred_band;
    wire [7:0]  snr_average_a;
    wire [7:0]  snr_average_b;
    wire        lqe_event;

    // hop status
    wire [7:0]  retune_cycles_a;
    wire [7:0]  retune_cycles_b;
    wire        hop_ctl_data_a;
    wire        hop_ctl_load_a;
    wire        hop_ctl_data_b;
    wire        hop_ctl_load_b;
    wire [3:0]  host_tx_data_functional;
    wire        host_tx_valid_functional;

    // memory test
    wire        bist_active;
    wire        mbist_done;
    wire        mbist_fail;
    wire [43:0] bist_capture_control_a;
    wire [43:0] bist_capture_control_b;
    wire [31:0] bist_capture_data_a;
    wire [31:0] bist_capture_data_b;
    wire [175:0] bist_work_control;
    wire [127:0] bist_work_data;
    wire [85:0] bist_sine_control;
    wire [63:0] bist_sine_data;
    wire [42:0] bist_buffer_control;
    wire [31:0] bist_buffer_data;

    clock_reset u_clock_reset (
        .clk                  (clk),
        .host_clk             (host_rx_clk),
        .rst_n                (rst_n),
        .scan_mode            (scan_mode),
        .core_reset_command   (core_reset_command),
        .core_release_command (core_release_command),
        .link_reset_command   (link_reset_command),
        .ctl_shift_a          (ctl_shift_a),
        .ctl_shift_b          (ctl_shift_b),
        .core_rst_n           (core_rst_n),
        .host_rst_n           (host_rst_n),
        .host_power_rst_n     (host_power_rst_n),
        .core_hold            (core_hold),
        .phase                (phase),
        .ctl_phase            (ctl_phase),
        .sample_clk_a         (band_a_sample_clk),
        .sample_clk_b         (band_b_sample_clk),
        .ctl_clk_a            (band_a_ctl_clk),
        .ctl_clk_b            (band_b_ctl_clk)
    );

    cond u_cond_a (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .phase             (phase),
        .sample            (band_a_sample),
        .sample_iq         (band_a_sample_iq),
        .decimation_toggle (decimation_toggle_a),
        .acquire           (acquire_a),
        .acquire_size      (acquire_size_a),
        .band_empty        (band_empty_a),
        .command_valid     (command_valid_a),
        .command_end       (command_end_a),
        .command_size      (command_size_a),
        .command_dechirp   (command_dechirp_a),
        .command_tag       (command_tag_a),
        .command_ready     (command_ready_a),
        .chip_count        (chip_count_a),
        .window_valid      (window_valid_a),
        .window_end        (window_end_a),
        .window_size       (window_size_a),
        .window_dechirp    (window_dechirp_a),
        .window_tag        (window_tag_a),
        .window_take       (window_take_a),
        .deadline          (deadline_a),
        .capture_read      (capture_read_a),
        .capture_address   (capture_address_a),
        .capture_grant     (capture_grant_a),
        .capture_data      (capture_data_a),
        .bist_control      (bist_capture_control_a),
        .bist_data         (bist_capture_data_a)
    );

    cond u_cond_b (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .phase             (phase),
        .sample            (band_b_sample),
        .sample_iq         (band_b_sample_iq),
        .decimation_toggle (decimation_toggle_b),
        .acquire           (acquire_b),
        .acquire_size      (acquire_size_b),
        .band_empty        (band_empty_b),
        .command_valid     (command_valid_b),
        .command_end       (command_end_b),
        .command_size      (command_size_b),
        .command_dechirp   (command_dechirp_b),
        .command_tag       (command_tag_b),
        .command_ready     (command_ready_b),
        .chip_count        (chip_count_b),
        .window_valid      (window_valid_b),
        .window_end        (window_end_b),
        .window_size       (window_size_b),
        .window_dechirp    (window_dechirp_b),
        .window_tag        (window_tag_b),
        .window_take       (window_take_b),
        .deadline          (deadline_b),
        .capture_read      (capture_read_b),
        .capture_address   (capture_address_b),
        .capture_grant     (capture_grant_b),
        .capture_data      (capture_data_b),
        .bist_control      (bist_capture_control_b),
        .bist_data         (bist_capture_data_b)
    );

    engine #(
        .BUTTERFLIES (1)
    ) u_engine (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .run               (run),
        .window_valid_a    (window_valid_a),
        .window_end_a      (window_end_a),
        .window_size_a     (window_size_a),
        .window_dechirp_a  (window_dechirp_a),
        .window_tag_a      (window_tag_a),
        .window_take_a     (window_take_a),
        .deadline_a        (deadline_a),
        .band_empty_a      (band_empty_a),
        .capture_read_a    (capture_read_a),
        .capture_address_a (capture_address_a),
        .capture_grant_a   (capture_grant_a),
        .capture_data_a    (capture_data_a),
        .window_valid_b    (window_valid_b),
        .window_end_b      (window_end_b),
        .window_size_b     (window_size_b),
        .window_dechirp_b  (window_dechirp_b),
        .window_tag_b      (window_tag_b),
        .window_take_b     (window_take_b),
        .deadline_b        (deadline_b),
        .band_empty_b      (band_empty_b),
        .capture_read_b    (capture_read_b),
        .capture_address_b (capture_address_b),
        .capture_grant_b   (capture_grant_b),
        .capture_data_b    (capture_data_b),
        .result_valid_a    (result_valid_a),
        .result_bin_a      (result_bin_a),
        .result_peak_a     (result_peak_a),
        .result_noise_a    (result_noise_a),
        .result_end_a      (result_end_a),
        .result_size_a     (result_size_a),
        .result_tag_a      (result_tag_a),
        .result_lean_a     (result_lean_a),
        .result_taken_a    (result_taken_a),
        .result_valid_b    (result_valid_b),
        .result_bin_b      (result_bin_b),
        .result_peak_b     (result_peak_b),
        .result_noise_b    (result_noise_b),
        .result_end_b      (result_end_b),
        .result_size_b     (result_size_b),
        .result_tag_b      (result_tag_b),
        .result_lean_b     (result_lean_b),
        .result_taken_b    (result_taken_b),
        .last_bin_a        (last_bin_a),
        .last_bin_b        (last_bin_b),
        .last_bin_tag      (last_bin_tag),
        .table_valid       (table_valid),
        .table_select      (table_select),
        .table_address     (table_address),
        .table_data        (table_data),
        .table_ready       (table_ready),
        .busy              (engine_busy),
        .idle              (engine_idle),
        .transform_cycles  (transform_cycles),
        .bist_work_control (bist_work_control),
        .bist_work_data    (bist_work_data),
        .bist_sine_control (bist_sine_control),
        .bist_sine_data    (bist_sine_data)
    );

    demod u_demod_a (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .run               (run),
        .rate              (rate_a),
        .frame_length      (frame_length_a),
        .sync_word         (sync_word_a),
        .threshold         (threshold_a),
        .chip_count        (chip_count_a),
        .acquire           (acquire_a),
        .acquire_size      (acquire_size_a),
        .command_valid     (command_valid_a),
        .command_end       (command_end_a),
        .command_size      (command_size_a),
        .command_dechirp   (command_dechirp_a),
        .command_tag       (command_tag_a),
        .command_ready     (command_ready_a),
        .decimation_toggle (decimation_toggle_a),
        .result_valid      (result_valid_a),
        .result_bin        (result_bin_a),
        .result_peak       (result_peak_a),
        .result_noise      (result_noise_a),
        .result_end        (result_end_a),
        .result_size       (result_size_a),
        .result_tag        (result_tag_a),
        .result_lean       (result_lean_a),
        .result_taken      (result_taken_a),
        .tracking          (tracking_a),
        .sync_valid        (sync_valid_a),
        .sync_index        (sync_index_a),
        .symbol_valid      (symbol_valid_a),
        .symbol_peak       (symbol_peak_a),
        .symbol_noise      (symbol_noise_a),
        .symbol_size       (symbol_size_a),
        .packet_done       (packet_done_a),
        .packet_good       (packet_good_a),
        .rx_write          (rx_write_a),
        .rx_start          (rx_start_a),
        .rx_data           (rx_data_a)
    );

    demod u_demod_b (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .run               (run),
        .rate              (rate_b),
        .frame_length      (frame_length_b),
        .sync_word         (sync_word_b),
        .threshold         (threshold_b),
        .chip_count        (chip_count_b),
        .acquire           (acquire_b),
        .acquire_size      (acquire_size_b),
        .command_valid     (command_valid_b),
        .command_end       (command_end_b),
        .command_size      (command_size_b),
        .command_dechirp   (command_dechirp_b),
        .command_tag       (command_tag_b),
        .command_ready     (command_ready_b),
        .decimation_toggle (decimation_toggle_b),
        .result_valid      (result_valid_b),
        .result_bin        (result_bin_b),
        .result_peak       (result_peak_b),
        .result_noise      (result_noise_b),
        .result_end        (result_end_b),
        .result_size       (result_size_b),
        .result_tag        (result_tag_b),
        .result_lean       (result_lean_b),
        .result_taken      (result_taken_b),
        .tracking          (tracking_b),
        .sync_valid        (sync_valid_b),
        .sync_index        (sync_index_b),
        .symbol_valid      (symbol_valid_b),
        .symbol_peak       (symbol_peak_b),
        .symbol_noise      (symbol_noise_b),
        .symbol_size       (symbol_size_b),
        .packet_done       (packet_done_b),
        .packet_good       (packet_good_b),
        .rx_write          (rx_write_b),
        .rx_start          (rx_start_b),
        .rx_data           (rx_data_b)
    );

    hop u_hop_a (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .run           (run),
        .ctl_phase     (ctl_phase),
        .step          (hop_step_a),
        .offset        (hop_offset_a),
        .count         (hop_count_a),
        .start_index   (hop_start_a),
        .base          (hop_base_a),
        .spacing       (hop_spacing_a),
        .tracking      (tracking_a),
        .sync_valid    (sync_valid_a),
        .sync_index    (sync_index_a),
        .last_bin      (last_bin_a),
        .last_bin_tag  (last_bin_tag),
        .ctl_shift     (ctl_shift_a),
        .ctl_data      (hop_ctl_data_a),
        .ctl_load      (hop_ctl_load_a),
        .retune_cycles (retune_cycles_a)
    );

    hop u_hop_b (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .run           (run),
        .ctl_phase     (ctl_phase),
        .step          (hop_step_b),
        .offset        (hop_offset_b),
        .count         (hop_count_b),
        .start_index   (hop_start_b),
        .base          (hop_base_b),
        .spacing       (hop_spacing_b),
        .tracking      (tracking_b),
        .sync_valid    (sync_valid_b),
        .sync_index    (sync_index_b),
        .last_bin      (last_bin_b),
        .last_bin_tag  (last_bin_tag),
        .ctl_shift     (ctl_shift_b),
        .ctl_data      (hop_ctl_data_b),
        .ctl_load      (hop_ctl_load_b),
        .retune_cycles (retune_cycles_b)
    );

    lqe u_lqe (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .run              (run),
        .enable           (lqe_enable),
        .band_hold        (lqe_band_hold),
        .up_threshold     (lqe_up),
        .down_threshold   (lqe_down),
        .hysteresis       (lqe_hysteresis),
        .rate_config_a    (rate_config_a),
        .rate_config_b    (rate_config_b),
        .tracking_a       (tracking_a),
        .tracking_b       (tracking_b),
        .symbol_valid_a   (symbol_valid_a),
        .symbol_peak_a    (symbol_peak_a),
        .symbol_noise_a   (symbol_noise_a),
        .symbol_size_a    (symbol_size_a),
        .symbol_valid_b   (symbol_valid_b),
        .symbol_peak_b    (symbol_peak_b),
        .symbol_noise_b   (symbol_noise_b),
        .symbol_size_b    (symbol_size_b),
        .packet_done_a    (packet_done_a),
        .packet_good_a    (packet_good_a),
        .packet_done_b    (packet_done_b),
        .packet_good_b    (packet_good_b),
        .rate_a           (rate_a),
        .rate_b           (rate_b),
        .preferred_band   (preferred_band),
        .snr_average_a    (snr_average_a),
        .snr_average_b    (snr_average_b),
        .decision_event   (lqe_event)
    );

    host u_host (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .host_clk             (host_rx_clk),
        .host_rst_n           (host_rst_n),
        .host_power_rst_n     (host_power_rst_n),
        .core_hold            (core_hold),
        .host_rx_data         (host_rx_data),
        .host_rx_valid        (host_rx_valid),
        .host_rx_ready        (host_rx_ready),
        .host_tx_data         (host_tx_data_functional),
        .host_tx_valid        (host_tx_valid_functional),
        .core_reset_command   (core_reset_command),
        .core_release_command (core_release_command),
        .link_reset_command   (link_reset_command),
        .bist_active          (bist_active),
        .run                  (run),
        .rate_config_a        (rate_config_a),
        .rate_config_b        (rate_config_b),
        .frame_length_a       (frame_length_a),
        .frame_length_b       (frame_length_b),
        .sync_word_a          (sync_word_a),
        .sync_word_b          (sync_word_b),
        .threshold_a          (threshold_a),
        .threshold_b          (threshold_b),
        .hop_step_a           (hop_step_a),
        .hop_step_b           (hop_step_b),
        .hop_offset_a         (hop_offset_a),
        .hop_offset_b         (hop_offset_b),
        .hop_count_a          (hop_count_a),
        .hop_count_b          (hop_count_b),
        .hop_start_a          (hop_start_a),
        .hop_start_b          (hop_start_b),
        .hop_base_a           (hop_base_a),
        .hop_base_b           (hop_base_b),
        .hop_spacing_a        (hop_spacing_a),
        .hop_spacing_b        (hop_spacing_b),
        .lqe_up               (lqe_up),
        .lqe_down             (lqe_down),
        .lqe_hysteresis       (lqe_hysteresis),
        .lqe_enable           (lqe_enable),
        .lqe_band_hold        (lqe_band_hold),
        .tracking_a           (tracking_a),
        .tracking_b           (tracking_b),
        .engine_busy          (engine_busy),
        .engine_idle          (engine_idle),
        .transform_cycles     (transform_cycles),
        .retune_cycles_a      (retune_cycles_a),
        .retune_cycles_b      (retune_cycles_b),
        .rate_a               (rate_a),
        .rate_b               (rate_b),
        .preferred_band       (preferred_band),
        .snr_average_a        (snr_average_a),
        .snr_average_b        (snr_average_b),
        .lqe_event            (lqe_event),
        .packet_done_a        (packet_done_a),
        .packet_good_a        (packet_good_a),
        .packet_done_b        (packet_done_b),
        .packet_good_b        (packet_good_b),
        .rx_write_a           (rx_write_a),
        .rx_start_a           (rx_start_a),
        .rx_data_a            (rx_data_a),
        .rx_write_b           (rx_write_b),
        .rx_start_b           (rx_start_b),
        .rx_data_b            (rx_data_b),
        .table_valid          (table_valid),
        .table_select         (table_select),
        .table_address        (table_address),
        .table_data           (table_data),
        .table_ready          (table_ready),
        .bist_control         (bist_buffer_control),
        .bist_data            (bist_buffer_data)
    );

    mbist u_mbist (
        .clk                     (clk),
        .rst_n                   (core_rst_n),
        .bist_enable             (bist_enable),
        .scan_mode               (scan_mode),
        .bist_active             (bist_active),
        .done                    (mbist_done),
        .fail                    (mbist_fail),
        .capture_control_a       (bist_capture_control_a),
        .capture_data_a          (bist_capture_data_a),
        .capture_control_b       (bist_capture_control_b),
        .capture_data_b          (bist_capture_data_b),
        .work_control            (bist_work_control),
        .work_data               (bist_work_data),
        .sine_control            (bist_sine_control),
        .sine_data               (bist_sine_data),
        .buffer_control          (bist_buffer_control),
        .buffer_data             (bist_buffer_data)
    );

    // scan-out multiplexers; scan insertion places each chain between its pins
    assign band_a_ctl_data = scan_mode ? band_a_sample[0] : hop_ctl_data_a;
    assign band_a_ctl_load = scan_mode ? band_a_sample[1] : hop_ctl_load_a;
    assign band_b_ctl_data = scan_mode ? band_a_sample[2] : hop_ctl_data_b;
    assign band_b_ctl_load = scan_mode ? band_b_sample[0] : hop_ctl_load_b;
    assign bist_done       = scan_mode ? band_b_sample[1] : mbist_done;
    assign bist_fail       = scan_mode ? band_b_sample[2] : mbist_fail;
    assign host_tx_data[1] = scan_mode ? host_rx_data[1] : host_tx_data_functional[1];
    assign host_tx_data[0] = scan_mode ? host_rx_data[0] : host_tx_data_functional[0];
    assign host_tx_data[3:2] = host_tx_data_functional[3:2];
    assign host_tx_valid   = host_tx_valid_functional;

    // forwarded host clock
    assign host_tx_clk = host_rx_clk;

endmodule
