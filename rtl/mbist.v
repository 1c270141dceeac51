module mbist (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         bist_enable,
    input  wire         scan_mode,
    output wire         bist_active,
    output wire         done,
    output wire         fail,
    output wire [43:0]  capture_control_a,
    input  wire [31:0]  capture_data_a,
    output wire [43:0]  capture_control_b,
    input  wire [31:0]  capture_data_b,
    output wire [175:0] work_control,
    input  wire [127:0] work_data,
    output wire [85:0]  sine_control,
    input  wire [63:0]  sine_data,
    output wire [42:0]  buffer_control,
    input  wire [31:0]  buffer_data
);

    wire       enable;
    wire       sequencer_busy;
    wire       test_clk;
    wire       command_select;
    wire       command_valid;
    wire       command_write;
    wire       command_value;
    wire       command_first;
    wire       command_advance;
    wire       command_down;
    wire       result_done;
    wire       result_fail;
    wire [8:0] collar_busy;
    wire [8:0] collar_fail;

    assign bist_active = bist_enable;

    sync_bit u_enable_sync (
        .clk      (clk),
        .reset_n  (rst_n),
        .data_in  (bist_enable),
        .data_out (enable)
    );

    // the clock stays on after enable falls until the collars have released their memories
    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable | sequencer_busy),
        .test_enable (scan_mode),
        .gated_clk   (test_clk)
    );

    mbist_sequencer u_sequencer (
        .clk             (test_clk),
        .rst_n           (rst_n),
        .enable          (enable),
        .collar_busy     (collar_busy),
        .collar_fail     (collar_fail),
        .busy            (sequencer_busy),
        .command_select  (command_select),
        .command_valid   (command_valid),
        .command_write   (command_write),
        .command_value   (command_value),
        .command_first   (command_first),
        .command_advance (command_advance),
        .command_down    (command_down),
        .done            (result_done),
        .fail            (result_fail)
    );

    // collars: capture a, capture b, work 0 to 3, chirp, twiddle, packet buffer
    mbist_collar #(.ADDRESS_BITS(9)) u_collar_capture_a (
        .clk             (test_clk),
        .rst_n           (rst_n),
        .command_select  (command_select),
        .command_valid   (command_valid),
        .command_write   (command_write),
        .command_value   (command_value),
        .command_first   (command_first),
        .command_advance (command_advance),
        .command_down    (command_down),
        .control         (capture_control_a),
        .read_data       (capture_data_a),
        .busy            (collar_busy[0]),
        .fail            (collar_fail[0])
    );

    mbist_collar #(.ADDRESS_BITS(9)) u_collar_capture_b (
        .clk             (test_clk),
        .rst_n           (rst_n),
        .command_select  (command_select),
        .command_valid   (command_valid),
        .command_write   (command_write),
        .command_value   (command_value),
        .command_first   (command_first),
        .command_advance (command_advance),
        .command_down    (command_down),
        .control         (capture_control_b),
        .read_data       (capture_data_b),
        .busy            (collar_busy[1]),
        .fail            (collar_fail[1])
    );

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_work
            mbist_collar #(.ADDRESS_BITS(9)) u_collar_work (
                .clk             (test_clk),
                .rst_n           (rst_n),
                .command_select  (command_select),
                .command_valid   (command_valid),
                .command_write   (command_write),
                .command_value   (command_value),
                .command_first   (command_first),
                .command_advance (command_advance),
                .command_down    (command_down),
                .control         (work_control[44*bank+43:44*bank]),
                .read_data       (work_data[32*bank+31:32*bank]),
                .busy            (collar_busy[2+bank]),
                .fail            (collar_fail[2+bank])
            );
        end
    endgenerate

    mbist_collar #(.ADDRESS_BITS(8)) u_collar_chirp (
        .clk             (test_clk),
        .rst_n           (rst_n),
        .command_select  (command_select),
        .command_valid   (command_valid),
        .command_write   (command_write),
        .command_value   (command_value),
        .command_first   (command_first),
        .command_advance (command_advance),
        .command_down    (command_down),
        .control         (sine_control[42:0]),
        .read_data       (sine_data[31:0]),
        .busy            (collar_busy[6]),
        .fail            (collar_fail[6])
    );

    mbist_collar #(.ADDRESS_BITS(8)) u_collar_twiddle (
        .clk             (test_clk),
        .rst_n           (rst_n),
        .command_select  (command_select),
        .command_valid   (command_valid),
        .command_write   (command_write),
        .command_value   (command_value),
        .command_first   (command_first),
        .command_advance (command_advance),
        .command_down    (command_down),
        .control         (sine_control[85:43]),
        .read_data       (sine_data[63:32]),
        .busy            (collar_busy[7]),
        .fail            (collar_fail[7])
    );

    mbist_collar #(.ADDRESS_BITS(8)) u_collar_buffer (
        .clk             (test_clk),
        .rst_n           (rst_n),
        .command_select  (command_select),
        .command_valid   (command_valid),
        .command_write   (command_write),
        .command_value   (command_value),
        .command_first   (command_first),
        .command_advance (command_advance),
        .command_down    (command_down),
        .control         (buffer_control),
        .read_data       (buffer_data),
        .busy            (collar_busy[8]),
        .fail            (collar_fail[8])
    );

    // the result shows only while the pin is high, and clears with it at once
    assign done = result_done & bist_enable;
    assign fail = result_fail & bist_enable;

    // done and fail are timed as a two-cycle path at the pins, so each may change
    // only once while bist_enable stays high
    reg done_previous;
    reg fail_previous;
    reg enable_previous;

    always @(posedge clk) begin
        done_previous <= done;
        fail_previous <= fail;
        enable_previous <= bist_enable;
    end

    always @(posedge clk) begin
        if (rst_n && bist_enable && enable_previous) begin
            assert (done || !done_previous);
            assert (fail == fail_previous || done && !done_previous);
        end
    end

endmodule
