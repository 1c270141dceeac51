module cond (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [4:0]  phase,
    input  wire [11:0] sample,
    input  wire        sample_iq,
    input  wire        decimation_toggle,
    input  wire        acquire,
    input  wire [3:0]  acquire_size,
    input  wire        band_empty,
    input  wire        command_valid,
    input  wire [23:0] command_end,
    input  wire [3:0]  command_size,
    input  wire        command_dechirp,
    input  wire [7:0]  command_tag,
    output wire        command_ready,
    output reg  [23:0] chip_count,
    output wire        window_valid,
    output wire [23:0] window_end,
    output wire [3:0]  window_size,
    output wire        window_dechirp,
    output wire [7:0]  window_tag,
    input  wire        window_take,
    output wire [17:0] deadline,
    input  wire        capture_read,
    input  wire [8:0]  capture_address,
    output wire        capture_grant,
    output wire [31:0] capture_data,
    input  wire [43:0] bist_control,
    output wire [31:0] bist_data
);

    reg  [11:0] sample_word;
    reg         sample_word_iq;
    reg         sample_loaded;
    reg  [4:0]  since_launch;

    reg  [11:0] held_i;
    reg         held_valid;

    reg  [23:0] accumulator_i;
    reg  [23:0] accumulator_q;
    reg  [12:0] level_i;
    reg  [12:0] level_q;
    reg         level_valid;

    reg         sample_parity;
    reg         decimation_phase;
    reg  [12:0] first_i;
    reg  [12:0] first_q;
    reg         first_valid;

    reg  [31:0] word;
    reg         word_valid;
    reg  [7:0]  chip_age;
    reg         ring_filled;

    wire        pair_complete = sample_loaded && !sample_word_iq && held_valid;
    wire [13:0] chip_i        = {first_i[12], first_i} + {level_i[12], level_i};
    wire [13:0] chip_q        = {first_q[12], first_q} + {level_q[12], level_q};

    // sample port, loaded at the edge where phase becomes 12
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_word    <= 12'd0;
            sample_word_iq <= 1'b0;
            sample_loaded  <= 1'b0;
        end else begin
            sample_loaded <= (phase == 5'd11);
            if (phase == 5'd11) begin
                sample_word    <= sample;
                sample_word_iq <= sample_iq;
            end
        end
    end

    // I and Q pairing
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_i     <= 12'd0;
            held_valid <= 1'b0;
        end else if (sample_loaded) begin
            if (sample_word_iq) begin
                held_i     <= sample_word;
                held_valid <= 1'b1;
            end else begin
                held_valid <= 1'b0;
            end
        end
    end

    // dc removal, once per complex sample
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level_i       <= 13'd0;
            level_q       <= 13'd0;
            level_valid   <= 1'b0;
            accumulator_i <= 24'd0;
            accumulator_q <= 24'd0;
        end else begin
            level_valid <= pair_complete;
            if (pair_complete) begin
                level_i <= {held_i[11], held_i} - {accumulator_i[23], accumulator_i[23:12]};
                level_q <= {sample_word[11], sample_word} - {accumulator_q[23], accumulator_q[23:12]};
            end
            if (level_valid) begin
                accumulator_i <= accumulator_i + {{11{level_i[12]}}, level_i};
                accumulator_q <= accumulator_q + {{11{level_q[12]}}, level_q};
            end
        end
    end

    // 2:1 decimation, a sample whose index parity differs from the phase closing a chip
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_parity    <= 1'b0;
            decimation_phase <= 1'b0;
            first_i          <= 13'd0;
            first_q          <= 13'd0;
            first_valid      <= 1'b0;
            word             <= 32'd0;
            word_valid       <= 1'b0;
        end else begin
            if (decimation_toggle)
                decimation_phase <= ~decimation_phase;
            word_valid <= level_valid && (sample_parity != decimation_phase) && first_valid;
            if (level_valid) begin
                sample_parity <= ~sample_parity;
                if (sample_parity == decimation_phase) begin
                    first_i     <= level_i;
                    first_q     <= level_q;
                    first_valid <= 1'b1;
                end else begin
                    first_valid <= 1'b0;
                    word        <= {chip_i, 2'b00, chip_q, 2'b00};
                end
            end
        end
    end

    // capture ring, one write per chip
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chip_count  <= 24'd0;
            chip_age    <= 8'hff;
            ring_filled <= 1'b0;
        end else if (word_valid) begin
            chip_count <= chip_count + 24'd1;
            chip_age   <= 8'd0;
            if (chip_count[8:0] == 9'h1ff)
                ring_filled <= 1'b1;
        end else if (chip_age != 8'hff) begin
            chip_age <= chip_age + 8'd1;
        end
    end

    // the write takes the port, and the engine's read waits a cycle
    assign capture_grant = !word_valid;

    sram_512x32 u_capture (
        .clk             (clk),
        .access          (word_valid || capture_read),
        .write           (word_valid),
        .address         (word_valid ? chip_count[8:0] : capture_address),
        .write_data      (word),
        .read_data       (capture_data),
        .bist_select     (bist_control[43]),
        .bist_access     (bist_control[42]),
        .bist_write      (bist_control[41]),
        .bist_address    (bist_control[40:32]),
        .bist_write_data (bist_control[31:0])
    );

    assign bist_data = capture_data;

    cond_window u_window (
        .clk             (clk),
        .rst_n           (rst_n),
        .chip_count      (chip_count),
        .chip_age        (chip_age),
        .chip_write      (word_valid),
        .ring_filled     (ring_filled),
        .acquire         (acquire),
        .acquire_size    (acquire_size),
        .band_empty      (band_empty),
        .command_valid   (command_valid),
        .command_end     (command_end),
        .command_size    (command_size),
        .command_dechirp (command_dechirp),
        .command_tag     (command_tag),
        .command_ready   (command_ready),
        .window_valid    (window_valid),
        .window_end      (window_end),
        .window_size     (window_size),
        .window_dechirp  (window_dechirp),
        .window_tag      (window_tag),
        .window_take     (window_take),
        .deadline        (deadline)
    );

    // edges since the sample clock rose, counted apart from the capture decode; the first
    // edge after reset raises the sample clock
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            since_launch <= 5'd17;
        else if (since_launch == 5'd17)
            since_launch <= 5'd0;
        else
            since_launch <= since_launch + 5'd1;
    end

    // port and capture words one edge back
    reg  [12:0] port_previous;
    reg  [12:0] capture_previous;

    always @(posedge clk) begin
        port_previous    <= {sample_iq, sample};
        capture_previous <= {sample_word_iq, sample_word};
    end

    // the sample port's multicycle path: launched where phase becomes 0, loaded 12 edges later
    always @(posedge clk) begin
        if (rst_n) begin
            capture_phase: assert ({sample_word_iq, sample_word} == ((phase == 5'd12) ? port_previous : capture_previous))
                else $error("sample capture register changed at phase %0d", phase);
            assert (since_launch == phase)
                else $error("sample clock phase %0d where %0d edges have passed since its rising edge", phase, since_launch);
            assert (sample_loaded == (phase == 5'd12))
                else $error("sample port loaded at phase %0d", phase);
            if (phase == 5'd11)
                assert (since_launch == 5'd11)
                    else $error("sample port loaded %0d edges after launch", since_launch + 5'd1);
        end
    end

endmodule
