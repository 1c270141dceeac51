module demod_control (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        run,
    input  wire [7:0]  sync_word,
    input  wire [7:0]  threshold,
    input  wire        result_valid,
    input  wire [8:0]  result_bin,
    input  wire [15:0] result_peak,
    input  wire [25:0] result_noise,
    input  wire [23:0] result_end,
    input  wire [3:0]  result_size,
    input  wire [7:0]  result_tag,
    output reg         result_taken,
    input  wire [3:0]  preamble_size,
    input  wire        schedule_settled,
    input  wire        schedule_late,
    input  wire        schedule_episode,
    input  wire [2:0]  corrected_serial,
    output reg         schedule_start,
    output wire [8:0]  schedule_offset,
    output reg         schedule_stop,
    output reg         schedule_adjust,
    output reg  [4:0]  schedule_delta,
    output reg         schedule_rebase,
    output reg  [2:0]  rebase_serial,
    input  wire        decoder_busy,
    input  wire        decoder_open,
    output reg         push,
    output reg         push_first,
    output wire [8:0]  push_value,
    output reg         frame_end,
    output reg         abort,
    output wire        acquire,
    output reg         tracking,
    output reg         sync_valid,
    output reg  [6:0]  sync_index,
    output reg         symbol_valid,
    input  wire        timing_step,
    input  wire        timing_earlier,
    output wire        timing_track,
    output wire        timing_measure,
    output wire        timing_vote,
    output reg         decimation_toggle
);

    localparam MODE_IDLE    = 3'd0;
    localparam MODE_ACQUIRE = 3'd1;
    localparam MODE_HUNT    = 3'd2;
    localparam MODE_INDEX   = 3'd3;
    localparam MODE_TRACK   = 3'd4;

    localparam STEP_IDLE    = 3'd0;
    localparam STEP_MEASURE = 3'd1;
    localparam STEP_DECIDE  = 3'd2;
    localparam STEP_SETTLE  = 3'd3;
    localparam STEP_WAIT    = 3'd4;
    localparam STEP_TAKEN   = 3'd5;

    reg  [2:0]  mode;
    reg  [2:0]  step;
    reg         wait_schedule;

    // measures of the result in hand
    reg  [8:0]  bin_mask;
    reg         bin_zero;
    reg         bin_one;
    reg         bin_last;
    reg         bin_near;
    reg         bin_sync;
    reg  [8:0]  residue;
    reg  [5:0]  peak_log;
    reg  [6:0]  noise_log;
    reg         pass;

    // acquisition: residue and end of the first candidate that the later ones agree with
    reg         anchored;
    reg  [8:0]  anchor_residue;
    reg  [10:0] anchor_end;
    reg         span_reached;

    // hunt for the sync word
    reg  [3:0]  hunt_count;
    reg  [2:0]  phase_step;
    reg  [15:0] first_peak;
    reg         correction_pending;

    // frames
    reg         sync_seen;
    reg         frame_synced;
    reg         payload_started;
    reg  [1:0]  syncless_count;
    reg  [7:0]  frame_sync_word;
    reg  [2:0]  preamble_count;

    wire [9:0]  size_mask;
    wire [25:0] noise_shifted;
    wire [8:0]  gray_value;
    wire [5:0]  peak_log_next;
    wire [6:0]  noise_log_next;
    wire [8:0]  snr;
    wire        accepted;
    wire        stale;
    wire        candidate;
    wire [8:0]  anchor_drift;
    wire        anchor_close;
    wire [10:0] span;
    wire        skipped;
    wire [2:0]  correction;
    wire [4:0]  track_correction;
    wire        fresh;
    wire        phase_return;
    wire [2:0]  total_delta;
    wire [1:0]  symbol_class;

    quarter_log #(
        .WIDTH  (16),
        .RESULT (6)
    ) u_peak_log (
        .value  (result_peak),
        .result (peak_log_next)
    );

    quarter_log #(
        .WIDTH  (22),
        .RESULT (7)
    ) u_noise_log (
        .value  (noise_shifted[21:0]),
        .result (noise_log_next)
    );

    genvar k;
    generate
        for (k = 0; k < 9; k = k + 1) begin : gray
            assign gray_value[k] = ^result_bin[8:k];
        end
    endgenerate

    assign acquire       = mode == MODE_ACQUIRE;
    assign size_mask     = (10'd1 << result_size) - 10'd1;
    assign noise_shifted = result_noise >> result_size;
    assign snr           = {3'b000, peak_log} - {2'b00, noise_log};

    assign stale         = result_tag[6];
    assign accepted      = result_tag[6] && (result_tag[5] == schedule_episode);
    assign candidate     = !result_tag[6] && (result_size == preamble_size) && pass;
    assign anchor_drift  = (residue - anchor_residue) & bin_mask;
    assign anchor_close  = (anchor_drift == 9'd0) || (anchor_drift == 9'd1) || (anchor_drift == bin_mask);
    assign span          = result_end[10:0] - anchor_end;

    assign skipped       = (phase_step == 3'd1) || (phase_step == 3'd3);
    // windows handed over before the last correction still show the error it removed
    assign fresh         = !correction_pending || (result_tag[2:0] == corrected_serial);
    assign correction    = (!fresh || (!bin_one && !bin_last)) ? 3'b000 : bin_one ? 3'b111 : 3'b001;
    assign phase_return  = (phase_step == 3'd2) && (first_peak > result_peak);
    // a return to the first phase moves the words a whole chip later in all, and makes the
    // correction measured in the other phase void
    assign total_delta   = phase_return ? 3'b111 : skipped ? 3'b000 : correction;
    // in tracking a preamble bin within 15 of 0 moves the window end by whole chips
    assign track_correction = (fresh && pass && bin_near) ? 5'd0 - result_bin[4:0] : 5'd0;
    assign symbol_class  = result_tag[4:3];

    // timing loop votes: tracked chirp symbols, not the hop index, whose next window may be a tone
    assign timing_track   = mode == MODE_TRACK;
    assign timing_measure = step == STEP_IDLE;
    assign timing_vote    = (step == STEP_DECIDE) && timing_track && accepted && fresh && pass &&
                            (result_size > 4'd6) && (symbol_class != 2'd2) &&
                            !((symbol_class == 2'd0) && (track_correction != 5'd0));

    // the engine holds the result until it is taken, so the offset to the first aligned end and
    // the payload value are read from it when they are used
    assign schedule_offset = (9'd0 - result_bin) & size_mask[8:0];
    assign push_value      = gray_value & size_mask[8:0];

    // result measures: bin tests, preamble residue and log ratio
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_mask  <= 9'd0;
            bin_zero  <= 1'b0;
            bin_one   <= 1'b0;
            bin_last  <= 1'b0;
            bin_near  <= 1'b0;
            bin_sync  <= 1'b0;
            residue   <= 9'd0;
            peak_log  <= 6'd0;
            noise_log <= 7'd0;
            pass      <= 1'b0;
            span_reached <= 1'b0;
        end else begin
            if (step == STEP_IDLE) begin
                bin_mask  <= size_mask[8:0];
                bin_zero  <= result_bin == 9'd0;
                bin_one   <= result_bin == 9'd1;
                bin_last  <= result_bin == size_mask[8:0];
                bin_near  <= (result_bin[8:4] == 5'd0) ||
                             (((result_bin[8:4] | ~size_mask[8:4]) == 5'h1f) && (result_bin[3:0] != 4'd0));
                bin_sync  <= result_bin == {1'b0, frame_sync_word};
                residue   <= (result_end[8:0] - result_bin) & size_mask[8:0];
                peak_log  <= peak_log_next;
                noise_log <= noise_log_next;
            end
            if (step == STEP_MEASURE) begin
                pass         <= !snr[8] && (snr >= {1'b0, threshold});
                span_reached <= span > {size_mask, 1'b1};
            end
        end
    end

    // result steps, taken within 16 cycles
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step         <= STEP_IDLE;
            result_taken <= 1'b0;
        end else begin
            result_taken <= 1'b0;
            case (step)
                STEP_IDLE: begin
                    if (result_valid && !decoder_busy) begin
                        step <= STEP_MEASURE;
                    end
                end
                STEP_MEASURE: begin
                    step <= STEP_DECIDE;
                end
                STEP_DECIDE: begin
                    step <= STEP_SETTLE;
                end
                STEP_SETTLE: begin
                    if (wait_schedule) begin
                        step <= STEP_WAIT;
                    end else begin
                        step         <= STEP_TAKEN;
                        result_taken <= 1'b1;
                    end
                end
                STEP_WAIT: begin
                    if (schedule_settled) begin
                        step         <= STEP_TAKEN;
                        result_taken <= 1'b1;
                    end
                end
                default: begin
                    step <= STEP_IDLE;
                end
            endcase
        end
    end

    // modes and their actions
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode               <= MODE_IDLE;
            wait_schedule      <= 1'b0;
            anchored           <= 1'b0;
            anchor_residue     <= 9'd0;
            anchor_end         <= 11'd0;
            hunt_count         <= 4'd0;
            phase_step         <= 3'd0;
            first_peak         <= 16'd0;
            correction_pending <= 1'b0;
            sync_seen          <= 1'b0;
            frame_synced       <= 1'b0;
            payload_started    <= 1'b0;
            syncless_count     <= 2'd0;
            frame_sync_word    <= 8'd0;
            preamble_count     <= 3'd0;
            tracking           <= 1'b0;
            sync_valid         <= 1'b0;
            sync_index         <= 7'd0;
            symbol_valid       <= 1'b0;
            decimation_toggle  <= 1'b0;
            schedule_start     <= 1'b0;
            schedule_stop      <= 1'b0;
            schedule_adjust    <= 1'b0;
            schedule_delta     <= 5'd0;
            schedule_rebase    <= 1'b0;
            rebase_serial      <= 3'd0;
            push               <= 1'b0;
            push_first         <= 1'b0;
            frame_end          <= 1'b0;
            abort              <= 1'b0;
        end else begin
            sync_valid        <= 1'b0;
            symbol_valid      <= 1'b0;
            decimation_toggle <= 1'b0;
            schedule_start    <= 1'b0;
            schedule_stop     <= 1'b0;
            schedule_adjust   <= 1'b0;
            schedule_rebase   <= 1'b0;
            push              <= 1'b0;
            push_first        <= 1'b0;
            frame_end         <= 1'b0;
            abort             <= 1'b0;

            if ((mode == MODE_IDLE) || (mode == MODE_ACQUIRE)) begin
                frame_sync_word <= sync_word;
            end

            if ((step == STEP_DECIDE) && accepted && (result_tag[2:0] == corrected_serial)) begin
                correction_pending <= 1'b0;
            end
            if (schedule_adjust) begin
                correction_pending <= 1'b1;
            end

            if (step == STEP_DECIDE) begin
                wait_schedule <= 1'b0;
                case (mode)
                    MODE_ACQUIRE: begin
                        // tracking windows left from before are ignored
                        if (!stale) begin
                            if (!candidate) begin
                                anchored <= 1'b0;
                            end else if (!anchored || !anchor_close) begin
                                anchored       <= 1'b1;
                                anchor_residue <= residue;
                                anchor_end     <= result_end[10:0];
                            end else if (span_reached) begin
                                anchored           <= 1'b0;
                                schedule_start     <= 1'b1;
                                correction_pending <= 1'b0;
                                wait_schedule      <= 1'b1;
                                hunt_count         <= 4'd0;
                                phase_step         <= 3'd0;
                                mode               <= MODE_HUNT;
                            end
                        end
                    end
                    MODE_HUNT: begin
                        if (accepted) begin
                            hunt_count <= hunt_count + 4'd1;
                            // the sync word counts only once the decimation phase is chosen
                            if (bin_sync && (phase_step == 3'd4)) begin
                                schedule_rebase <= 1'b1;
                                rebase_serial   <= result_tag[2:0];
                                wait_schedule   <= 1'b1;
                                mode            <= MODE_INDEX;
                            end else if ((!skipped && !(bin_zero || bin_one || bin_last)) || (hunt_count == 4'd8)) begin
                                schedule_stop <= 1'b1;
                                anchored      <= 1'b0;
                                mode          <= MODE_ACQUIRE;
                            end else begin
                                // decimation phase: measure, skip, measure, and skip again on a return
                                case (phase_step)
                                    3'd0: begin
                                        first_peak        <= result_peak;
                                        decimation_toggle <= 1'b1;
                                        phase_step        <= 3'd1;
                                    end
                                    3'd1: begin
                                        phase_step <= 3'd2;
                                    end
                                    3'd2: begin
                                        decimation_toggle <= phase_return;
                                        phase_step        <= phase_return ? 3'd3 : 3'd4;
                                    end
                                    default: begin
                                        phase_step <= 3'd4;
                                    end
                                endcase
                                if (total_delta != 3'b000) begin
                                    schedule_adjust <= 1'b1;
                                    schedule_delta  <= {{2{total_delta[2]}}, total_delta};
                                    wait_schedule   <= 1'b1;
                                end
                            end
                        end
                    end
                    MODE_INDEX: begin
                        if (accepted) begin
                            sync_valid      <= 1'b1;
                            sync_index      <= result_bin[6:0];
                            tracking        <= 1'b1;
                            frame_synced    <= 1'b1;
                            sync_seen       <= 1'b0;
                            payload_started <= 1'b0;
                            syncless_count  <= 2'd0;
                            mode            <= MODE_TRACK;
                        end
                    end
                    MODE_TRACK: begin
                        if (accepted) begin
                            if (timing_step) begin
                                schedule_adjust <= 1'b1;
                                schedule_delta  <= timing_earlier ? 5'b11111 : 5'b00000;
                                wait_schedule   <= 1'b1;
                            end
                            case (symbol_class)
                                2'd0: begin
                                    if ((bin_zero || bin_one || bin_last) && !preamble_count[2]) begin
                                        preamble_count <= preamble_count + 3'd1;
                                    end
                                    if (track_correction != 5'd0) begin
                                        schedule_adjust <= 1'b1;
                                        schedule_delta  <= track_correction;
                                        wait_schedule   <= 1'b1;
                                    end
                                end
                                2'd1: begin
                                    sync_seen <= bin_sync && preamble_count[2];
                                end
                                2'd2: begin
                                    if (sync_seen) begin
                                        sync_valid      <= 1'b1;
                                        sync_index      <= result_bin[6:0];
                                        frame_synced    <= 1'b1;
                                        payload_started <= 1'b0;
                                        syncless_count  <= 2'd0;
                                    end
                                end
                                default: begin
                                    if (frame_synced && (!payload_started || decoder_open)) begin
                                        push         <= 1'b1;
                                        push_first   <= !payload_started;
                                        symbol_valid <= 1'b1;
                                    end
                                    payload_started <= 1'b1;
                                end
                            endcase

                            // frame end: a packet still open fails, and four frames without sync end tracking
                            if (result_tag[7]) begin
                                frame_end       <= 1'b1;
                                sync_seen       <= 1'b0;
                                preamble_count  <= 3'd0;
                                frame_synced    <= 1'b0;
                                payload_started <= 1'b0;
                                frame_sync_word <= sync_word;
                                if (!frame_synced) begin
                                    syncless_count <= syncless_count + 2'd1;
                                    if (syncless_count == 2'd3) begin
                                        schedule_stop   <= 1'b1;
                                        abort           <= 1'b1;
                                        tracking        <= 1'b0;
                                        anchored        <= 1'b0;
                                        mode            <= MODE_ACQUIRE;
                                    end
                                end
                            end
                        end
                    end
                    default: begin
                    end
                endcase
            end

            // lost timing, run cleared
            if (schedule_late && (mode != MODE_IDLE) && (mode != MODE_ACQUIRE)) begin
                schedule_stop   <= 1'b1;
                abort           <= 1'b1;
                push            <= 1'b0;
                tracking        <= 1'b0;
                anchored        <= 1'b0;
                mode            <= MODE_ACQUIRE;
            end

            if (!run) begin
                schedule_stop   <= 1'b1;
                abort           <= 1'b1;
                push            <= 1'b0;
                tracking        <= 1'b0;
                anchored        <= 1'b0;
                mode            <= MODE_IDLE;
            end else if (mode == MODE_IDLE) begin
                mode <= MODE_ACQUIRE;
            end
        end
    end

endmodule
