module host (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        host_clk,
    input  wire        host_rst_n,
    input  wire        host_power_rst_n,
    input  wire        core_hold,

    input  wire [3:0]  host_rx_data,
    input  wire        host_rx_valid,
    output wire        host_rx_ready,
    output wire [3:0]  host_tx_data,
    output wire        host_tx_valid,
    output wire        core_reset_command,
    output wire        core_release_command,
    output wire        link_reset_command,

    input  wire        bist_active,
    output wire        run,
    output wire [2:0]  rate_config_a,
    output wire [2:0]  rate_config_b,
    output wire [7:0]  frame_length_a,
    output wire [7:0]  frame_length_b,
    output wire [7:0]  sync_word_a,
    output wire [7:0]  sync_word_b,
    output wire [7:0]  threshold_a,
    output wire [7:0]  threshold_b,
    output wire [6:0]  hop_step_a,
    output wire [6:0]  hop_step_b,
    output wire [6:0]  hop_offset_a,
    output wire [6:0]  hop_offset_b,
    output wire [1:0]  hop_count_a,
    output wire [1:0]  hop_count_b,
    output wire [6:0]  hop_start_a,
    output wire [6:0]  hop_start_b,
    output wire [23:0] hop_base_a,
    output wire [23:0] hop_base_b,
    output wire [23:0] hop_spacing_a,
    output wire [23:0] hop_spacing_b,
    output wire [7:0]  lqe_up,
    output wire [7:0]  lqe_down,
    output wire [7:0]  lqe_hysteresis,
    output wire        lqe_enable,
    output wire        lqe_band_hold,

    input  wire        tracking_a,
    input  wire        tracking_b,
    input  wire        engine_busy,
    input  wire        engine_idle,
    input  wire [11:0] transform_cycles,
    input  wire [7:0]  retune_cycles_a,
    input  wire [7:0]  retune_cycles_b,
    input  wire [2:0]  rate_a,
    input  wire [2:0]  rate_b,
    input  wire        preferred_band,
    input  wire [7:0]  snr_average_a,
    input  wire [7:0]  snr_average_b,
    input  wire        lqe_event,
    input  wire        packet_done_a,
    input  wire        packet_good_a,
    input  wire        packet_done_b,
    input  wire        packet_good_b,
    input  wire        rx_write_a,
    input  wire        rx_start_a,
    input  wire [7:0]  rx_data_a,
    input  wire        rx_write_b,
    input  wire        rx_start_b,
    input  wire [7:0]  rx_data_b,

    output wire        table_valid,
    output wire [1:0]  table_select,
    output wire [7:0]  table_address,
    output wire [31:0] table_data,
    input  wire        table_ready,

    input  wire [42:0] bist_control,
    output wire [31:0] bist_data
);

    wire        core_running;
    wire        core_ready;
    wire        link_running;
    wire        bist_seen;

    wire        receive_write;
    wire [7:0]  receive_write_data;
    wire        receive_commit;
    wire        receive_discard;
    wire [6:0]  receive_used;
    wire        receive_read;
    wire [7:0]  receive_read_data;
    wire [6:0]  receive_count;

    wire        transmit_write;
    wire [7:0]  transmit_write_data;
    wire [6:0]  transmit_used;
    wire        transmit_read;
    wire [7:0]  transmit_read_data;
    wire [6:0]  transmit_count;

    wire        register_write;
    wire [7:0]  register_address;
    wire [31:0] register_data;
    wire [31:0] read_data;
    wire        read_known;
    wire        reply_valid;
    wire [7:0]  reply_address;
    wire [31:0] reply_data;
    wire        reply_done;
    wire        table_refused;

    wire [1:0]  buffer_drops;
    wire        head_valid;
    wire        head_keep;
    wire [3:0]  head_slot;
    wire        head_release;
    wire        read_request;
    wire [7:0]  read_address;
    wire        read_grant;
    wire        memory_access;
    wire        memory_write;
    wire [7:0]  memory_address;
    wire [31:0] memory_write_data;
    wire [31:0] memory_read_data;

    // Each domain's view of the other's reset. The host side takes the core reset as data and
    // flushes on the core reset request itself, so no host register waits on a reset tree.
    sync_bit u_core_state_sync (
        .clk      (host_clk),
        .reset_n  (host_power_rst_n),
        .data_in  (rst_n),
        .data_out (core_running)
    );

    sync_bit u_link_state_sync (
        .clk      (clk),
        .reset_n  (rst_n),
        .data_in  (host_rst_n),
        .data_out (link_running)
    );

    sync_bit u_bist_sync (
        .clk      (clk),
        .reset_n  (rst_n),
        .data_in  (bist_active),
        .data_out (bist_seen)
    );

    assign core_ready = core_running && !core_hold && !core_reset_command;

    // host domain
    host_receiver u_receiver (
        .clk                  (host_clk),
        .rst_n                (host_rst_n),
        .rx_data              (host_rx_data),
        .rx_valid             (host_rx_valid),
        .rx_ready             (host_rx_ready),
        .core_ready           (core_ready),
        .fifo_write           (receive_write),
        .fifo_data            (receive_write_data),
        .fifo_commit          (receive_commit),
        .fifo_discard         (receive_discard),
        .fifo_used            (receive_used),
        .core_reset_command   (core_reset_command),
        .core_release_command (core_release_command),
        .link_reset_command   (link_reset_command)
    );

    host_transmitter u_transmitter (
        .clk        (host_clk),
        .rst_n      (host_rst_n),
        .core_ready (core_ready),
        .tx_data    (host_tx_data),
        .tx_valid   (host_tx_valid),
        .fifo_read  (transmit_read),
        .fifo_data  (transmit_read_data),
        .fifo_count (transmit_count)
    );

    // receive fifo, host to core
    async_fifo u_receive_fifo (
        .write_clk   (host_clk),
        .write_rst_n (host_rst_n),
        .write_flush (!core_ready),
        .write       (receive_write),
        .write_data  (receive_write_data),
        .commit      (receive_commit),
        .discard     (receive_discard),
        .write_used  (receive_used),
        .read_clk    (clk),
        .read_rst_n  (rst_n),
        .read_flush  (!link_running),
        .read        (receive_read),
        .read_data   (receive_read_data),
        .read_count  (receive_count)
    );

    // transmit fifo, core to host, publishing every byte as it is written; the transmitter
    // waits for a whole packet
    async_fifo u_transmit_fifo (
        .write_clk   (clk),
        .write_rst_n (rst_n),
        .write_flush (!link_running),
        .write       (transmit_write),
        .write_data  (transmit_write_data),
        .commit      (1'b1),
        .discard     (1'b0),
        .write_used  (transmit_used),
        .read_clk    (host_clk),
        .read_rst_n  (host_rst_n),
        .read_flush  (!core_ready),
        .read        (transmit_read),
        .read_data   (transmit_read_data),
        .read_count  (transmit_count)
    );

    // core domain
    host_parser u_parser (
        .clk              (clk),
        .rst_n            (rst_n),
        .flush            (!link_running),
        .fifo_read        (receive_read),
        .fifo_data        (receive_read_data),
        .fifo_count       (receive_count),
        .run              (run),
        .register_write   (register_write),
        .register_address (register_address),
        .register_data    (register_data),
        .read_data        (read_data),
        .read_known       (read_known),
        .reply_valid      (reply_valid),
        .reply_address    (reply_address),
        .reply_data       (reply_data),
        .reply_done       (reply_done),
        .table_valid      (table_valid),
        .table_select     (table_select),
        .table_address    (table_address),
        .table_ready      (table_ready),
        .table_refused    (table_refused)
    );

    assign table_data = register_data;

    host_registers u_registers (
        .clk              (clk),
        .rst_n            (rst_n),
        .bist_active      (bist_seen),
        .write            (register_write),
        .write_address    (register_address),
        .write_data       (register_data),
        .read_address     (register_address),
        .read_data        (read_data),
        .read_known       (read_known),
        .run              (run),
        .rate_config_a    (rate_config_a),
        .rate_config_b    (rate_config_b),
        .frame_length_a   (frame_length_a),
        .frame_length_b   (frame_length_b),
        .sync_word_a      (sync_word_a),
        .sync_word_b      (sync_word_b),
        .threshold_a      (threshold_a),
        .threshold_b      (threshold_b),
        .hop_step_a       (hop_step_a),
        .hop_step_b       (hop_step_b),
        .hop_offset_a     (hop_offset_a),
        .hop_offset_b     (hop_offset_b),
        .hop_count_a      (hop_count_a),
        .hop_count_b      (hop_count_b),
        .hop_start_a      (hop_start_a),
        .hop_start_b      (hop_start_b),
        .hop_base_a       (hop_base_a),
        .hop_base_b       (hop_base_b),
        .hop_spacing_a    (hop_spacing_a),
        .hop_spacing_b    (hop_spacing_b),
        .lqe_up           (lqe_up),
        .lqe_down         (lqe_down),
        .lqe_hysteresis   (lqe_hysteresis),
        .lqe_enable       (lqe_enable),
        .lqe_band_hold    (lqe_band_hold),
        .tracking_a       (tracking_a),
        .tracking_b       (tracking_b),
        .engine_busy      (engine_busy),
        .engine_idle      (engine_idle),
        .transform_cycles (transform_cycles),
        .retune_cycles_a  (retune_cycles_a),
        .retune_cycles_b  (retune_cycles_b),
        .rate_a           (rate_a),
        .rate_b           (rate_b),
        .preferred_band   (preferred_band),
        .snr_average_a    (snr_average_a),
        .snr_average_b    (snr_average_b),
        .packet_done_a    (packet_done_a),
        .packet_good_a    (packet_good_a),
        .packet_done_b    (packet_done_b),
        .packet_good_b    (packet_good_b),
        .buffer_drops     (buffer_drops),
        .table_refused    (table_refused)
    );

    // packet buffer
    packet_queue u_queue (
        .clk            (clk),
        .rst_n          (rst_n),
        .rx_write_a     (rx_write_a),
        .rx_start_a     (rx_start_a),
        .rx_data_a      (rx_data_a),
        .packet_done_a  (packet_done_a),
        .packet_good_a  (packet_good_a),
        .snr_average_a  (snr_average_a),
        .rx_write_b     (rx_write_b),
        .rx_start_b     (rx_start_b),
        .rx_data_b      (rx_data_b),
        .packet_done_b  (packet_done_b),
        .packet_good_b  (packet_good_b),
        .snr_average_b  (snr_average_b),
        .drops          (buffer_drops),
        .head_valid     (head_valid),
        .head_keep      (head_keep),
        .head_slot      (head_slot),
        .head_release   (head_release),
        .read_request   (read_request),
        .read_address   (read_address),
        .read_grant     (read_grant),
        .memory_access  (memory_access),
        .memory_write   (memory_write),
        .memory_address (memory_address),
        .memory_data    (memory_write_data)
    );

    sram_256x32 u_packet_buffer (
        .clk             (clk),
        .access          (memory_access),
        .write           (memory_write),
        .address         (memory_address),
        .write_data      (memory_write_data),
        .read_data       (memory_read_data),
        .bist_select     (bist_control[42]),
        .bist_access     (bist_control[41]),
        .bist_write      (bist_control[40]),
        .bist_address    (bist_control[39:32]),
        .bist_write_data (bist_control[31:0])
    );

    assign bist_data = memory_read_data;

    packet_former u_former (
        .clk            (clk),
        .rst_n          (rst_n),
        .flush          (!link_running),
        .reply_valid    (reply_valid),
        .reply_address  (reply_address),
        .reply_data     (reply_data),
        .reply_done     (reply_done),
        .lqe_event      (lqe_event),
        .preferred_band (preferred_band),
        .rate_a         (rate_a),
        .rate_b         (rate_b),
        .snr_average_a  (snr_average_a),
        .snr_average_b  (snr_average_b),
        .head_valid     (head_valid),
        .head_keep      (head_keep),
        .head_slot      (head_slot),
        .head_release   (head_release),
        .read_request   (read_request),
        .read_address   (read_address),
        .read_grant     (read_grant),
        .read_data      (memory_read_data),
        .fifo_write     (transmit_write),
        .fifo_data      (transmit_write_data),
        .fifo_used      (transmit_used)
    );

endmodule
