module demod (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        run,
    input  wire [2:0]  rate,
    input  wire [7:0]  frame_length,
    input  wire [7:0]  sync_word,
    input  wire [7:0]  threshold,
    input  wire [23:0] chip_count,
    output wire        acquire,
    output wire [3:0]  acquire_size,
    output wire        command_valid,
    output wire [23:0] command_end,
    output wire [3:0]  command_size,
    output wire        command_dechirp,
    output wire [7:0]  command_tag,
    input  wire        command_ready,
    output wire        decimation_toggle,
    input  wire        result_valid,
    input  wire [8:0]  result_bin,
    input  wire [15:0] result_peak,
    input  wire [25:0] result_noise,
    input  wire [23:0] result_end,
    input  wire [3:0]  result_size,
    input  wire [7:0]  result_tag,
    input  wire [1:0]  result_lean,
    output wire        result_taken,
    output wire        tracking,
    output wire        sync_valid,
    output wire [6:0]  sync_index,
    output wire        symbol_valid,
    output wire [15:0] symbol_peak,
    output wire [25:0] symbol_noise,
    output wire [3:0]  symbol_size,
    output wire        packet_done,
    output wire        packet_good,
    output wire        rx_write,
    output wire        rx_start,
    output wire [7:0]  rx_data
);

    wire        schedule_start;
    wire [8:0]  schedule_offset;
    wire        schedule_stop;
    wire        schedule_adjust;
    wire [4:0]  schedule_delta;
    wire        schedule_rebase;
    wire [2:0]  rebase_serial;
    wire        schedule_settled;
    wire        schedule_late;
    wire        schedule_episode;
    wire [2:0]  corrected_serial;
    wire        decoder_busy;
    wire        decoder_open;
    wire        push;
    wire        push_first;
    wire [8:0]  push_value;
    wire        frame_end;
    wire        abort;
    wire        hunt_toggle;
    wire        timing_track;
    wire        timing_measure;
    wire        timing_vote;
    wire        timing_step;
    wire        timing_earlier;
    wire        timing_toggle;

    demod_schedule u_schedule (
        .clk             (clk),
        .rst_n           (rst_n),
        .rate            (rate),
        .frame_length    (frame_length),
        .chip_count      (chip_count),
        .start           (schedule_start),
        .start_end       (result_end),
        .start_offset    (schedule_offset),
        .stop            (schedule_stop),
        .adjust          (schedule_adjust),
        .adjust_delta    (schedule_delta),
        .rebase          (schedule_rebase),
        .rebase_serial (rebase_serial),
        .preamble_size   (acquire_size),
        .command_valid   (command_valid),
        .command_end     (command_end),
        .command_size    (command_size),
        .command_dechirp (command_dechirp),
        .command_tag     (command_tag),
        .command_ready   (command_ready),
        .settled         (schedule_settled),
        .late            (schedule_late),
        .episode         (schedule_episode),
        .corrected_serial (corrected_serial)
    );

    demod_control u_control (
        .clk               (clk),
        .rst_n             (rst_n),
        .run               (run),
        .sync_word         (sync_word),
        .threshold         (threshold),
        .result_valid      (result_valid),
        .result_bin        (result_bin),
        .result_peak       (result_peak),
        .result_noise      (result_noise),
        .result_end        (result_end),
        .result_size       (result_size),
        .result_tag        (result_tag),
        .result_taken      (result_taken),
        .preamble_size     (acquire_size),
        .schedule_settled  (schedule_settled),
        .schedule_late     (schedule_late),
        .schedule_episode  (schedule_episode),
        .corrected_serial  (corrected_serial),
        .schedule_start    (schedule_start),
        .schedule_offset   (schedule_offset),
        .schedule_stop     (schedule_stop),
        .schedule_adjust   (schedule_adjust),
        .schedule_delta    (schedule_delta),
        .schedule_rebase   (schedule_rebase),
        .rebase_serial   (rebase_serial),
        .decoder_busy      (decoder_busy),
        .decoder_open      (decoder_open),
        .push              (push),
        .push_first        (push_first),
        .push_value        (push_value),
        .frame_end         (frame_end),
        .abort             (abort),
        .acquire           (acquire),
        .tracking          (tracking),
        .sync_valid        (sync_valid),
        .sync_index        (sync_index),
        .symbol_valid      (symbol_valid),
        .timing_step       (timing_step),
        .timing_earlier    (timing_earlier),
        .timing_track      (timing_track),
        .timing_measure    (timing_measure),
        .timing_vote       (timing_vote),
        .decimation_toggle (hunt_toggle)
    );

    demod_timing u_timing (
        .clk          (clk),
        .rst_n        (rst_n),
        .track        (timing_track),
        .measure      (timing_measure),
        .result_lean  (result_lean),
        .vote         (timing_vote),
        .transfer     (command_valid && command_ready),
        .step         (timing_step),
        .step_earlier (timing_earlier),
        .toggle       (timing_toggle)
    );

    assign decimation_toggle = hunt_toggle || timing_toggle;

    demod_decode u_decode (
        .clk         (clk),
        .rst_n       (rst_n),
        .push        (push),
        .push_first  (push_first),
        .push_value  (push_value),
        .push_size   (result_size),
        .frame_end   (frame_end),
        .abort       (abort),
        .busy        (decoder_busy),
        .open        (decoder_open),
        .packet_done (packet_done),
        .packet_good (packet_good),
        .rx_write    (rx_write),
        .rx_start    (rx_start),
        .rx_data     (rx_data)
    );

    // the engine holds its result until result_taken, which comes after symbol_valid
    assign symbol_peak  = result_peak;
    assign symbol_noise = result_noise;
    assign symbol_size  = result_size;

endmodule
