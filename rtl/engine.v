module engine #(
    parameter BUTTERFLIES = 1
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         run,

    input  wire         window_valid_a,
    input  wire [23:0]  window_end_a,
    input  wire [3:0]   window_size_a,
    input  wire         window_dechirp_a,
    input  wire [7:0]   window_tag_a,
    output wire         window_take_a,
    input  wire [17:0]  deadline_a,
    output wire         band_empty_a,
    output wire         capture_read_a,
    output wire [8:0]   capture_address_a,
    input  wire         capture_grant_a,
    input  wire [31:0]  capture_data_a,

    input  wire         window_valid_b,
    input  wire [23:0]  window_end_b,
    input  wire [3:0]   window_size_b,
    input  wire         window_dechirp_b,
    input  wire [7:0]   window_tag_b,
    output wire         window_take_b,
    input  wire [17:0]  deadline_b,
    output wire         band_empty_b,
    output wire         capture_read_b,
    output wire [8:0]   capture_address_b,
    input  wire         capture_grant_b,
    input  wire [31:0]  capture_data_b,

    output wire         result_valid_a,
    output wire [8:0]   result_bin_a,
    output wire [15:0]  result_peak_a,
    output wire [25:0]  result_noise_a,
    output wire [23:0]  result_end_a,
    output wire [3:0]   result_size_a,
    output wire [7:0]   result_tag_a,
    output wire [1:0]   result_lean_a,
    input  wire         result_taken_a,

    output wire         result_valid_b,
    output wire [8:0]   result_bin_b,
    output wire [15:0]  result_peak_b,
    output wire [25:0]  result_noise_b,
    output wire [23:0]  result_end_b,
    output wire [3:0]   result_size_b,
    output wire [7:0]   result_tag_b,
    output wire [1:0]   result_lean_b,
    input  wire         result_taken_b,

    output reg          last_bin_a,
    output reg          last_bin_b,
    output wire [7:0]   last_bin_tag,

    input  wire         table_valid,
    input  wire [1:0]   table_select,
    input  wire [7:0]   table_address,
    input  wire [31:0]  table_data,
    output wire         table_ready,

    output wire         busy,
    output wire         idle,
    output wire [11:0]  transform_cycles,

    input  wire [175:0] bist_work_control,
    output wire [127:0] bist_work_data,
    input  wire [85:0]  bist_sine_control,
    output wire [63:0]  bist_sine_data
);

    // control word carried beside each item, one register per cycle after the read
    localparam VALID      = 0;
    localparam LOAD       = 1;
    localparam BAND       = 2;
    localparam READ_PAIR  = 3;
    localparam SWAP       = 4;
    localparam QUADRANT   = 5;
    localparam SELECT     = 7;
    localparam ENABLE     = 9;
    localparam WRITE_PAIR = 11;
    localparam ADDRESS0   = 12;
    localparam ADDRESS1   = 20;
    localparam PEAK       = 28;
    localparam LAST_PAIR  = 29;
    localparam FUSED      = 30;
    localparam HALF       = 31;
    localparam ANGLE      = 32;
    localparam LAST_PASS  = 40;
    localparam CONTROL    = 41;

    // scheduler
    wire        transform_start;
    wire        transform_band;
    wire [3:0]  transform_size;
    reg         transform_begin;
    wire [23:0] end_a;
    wire [3:0]  size_a;
    wire [7:0]  tag_a;
    wire        dechirp_a;
    wire [23:0] end_b;
    wire [3:0]  size_b;
    wire [7:0]  tag_b;
    wire        dechirp_b;
    wire        load_done_a;
    wire        load_done_b;
    wire        generator_active;
    wire        pipeline_empty;
    wire        peak_done;

    // loads
    wire        load_active_a;
    wire [8:0]  load_address_a;
    wire [8:0]  load_point_a;
    wire [9:0]  load_angle_a;
    wire        load_last_a;
    wire        load_active_b;
    wire [8:0]  load_address_b;
    wire [8:0]  load_point_b;
    wire [9:0]  load_angle_b;
    wire        load_last_b;
    reg         turn;

    // butterfly reads
    wire        read_valid;
    wire        read_pair;
    wire [7:0]  read_address0;
    wire [7:0]  read_address1;
    wire        read_swap;
    wire [8:0]  read_angle;
    wire        read_fused;
    wire        read_second_half;
    wire        read_last_pass;
    wire        read_last_pair;

    reg  [CONTROL-1:0] stage1;
    reg  [CONTROL-1:0] stage2;
    reg  [CONTROL-1:0] stage3;
    reg  [CONTROL-1:0] stage4;
    reg  [CONTROL-1:0] stage5;
    wire [CONTROL-1:0] read_control;
    wire [CONTROL-1:0] load_control;

    // memories
    wire [31:0] work_data0;
    wire [31:0] work_data1;
    wire [31:0] work_data2;
    wire [31:0] work_data3;
    wire [31:0] chirp_data;
    wire [31:0] twiddle_data;

    // first butterfly
    wire [31:0] bank_data0;
    wire [31:0] bank_data1;
    wire [31:0] load_data;
    wire [31:0] table_word;
    wire [31:0] product;
    wire [31:0] first;

    // second butterfly, fused stage pairs only
    wire        second_write;
    wire        second_pair;
    wire        second_band;
    wire [1:0]  second_enable;
    wire [7:0]  second_address0;
    wire [7:0]  second_address1;
    wire [1:0]  second_select;
    wire [31:0] second_first;
    wire [31:0] second_product;
    wire        second_peak;
    wire        second_last_pair;
    wire        second_last_bin_a;
    wire        second_last_bin_b;
    wire        second_empty;
    wire        second_chirp_read;
    wire [7:0]  second_chirp_address;
    wire        second_read_ahead;

    // bank writes
    wire        bank_write_valid;
    wire        bank_write_pair;
    wire [1:0]  bank_write_enable;
    wire [8:0]  bank_write_word0;
    wire [8:0]  bank_write_word1;
    wire [31:0] bank_write_data0;
    wire [31:0] bank_write_data1;

    // peak search input
    wire        peak_valid;
    wire        peak_last_pair;
    wire [31:0] peak_even;
    wire [31:0] peak_odd;

    // The second butterfly reads its twiddle from the chirp table when a fused first-half item
    // reaches stage 4, after the generator has gone idle, so a load waits until no such item is
    // left from the read to stage 3.
    assign second_read_ahead = (read_valid && read_fused && !read_second_half)
                            || (stage1[VALID] && stage1[FUSED] && !stage1[HALF])
                            || (stage2[VALID] && stage2[FUSED] && !stage2[HALF])
                            || (stage3[VALID] && stage3[FUSED] && !stage3[HALF]);

    engine_scheduler u_scheduler (
        .clk              (clk),
        .rst_n            (rst_n),
        .run              (run),
        .window_valid_a   (window_valid_a),
        .window_end_a     (window_end_a),
        .window_size_a    (window_size_a),
        .window_dechirp_a (window_dechirp_a),
        .window_tag_a     (window_tag_a),
        .window_take_a    (window_take_a),
        .deadline_a       (deadline_a),
        .band_empty_a     (band_empty_a),
        .window_valid_b   (window_valid_b),
        .window_end_b     (window_end_b),
        .window_size_b    (window_size_b),
        .window_dechirp_b (window_dechirp_b),
        .window_tag_b     (window_tag_b),
        .window_take_b    (window_take_b),
        .deadline_b       (deadline_b),
        .band_empty_b     (band_empty_b),
        .load_done_a      (load_done_a),
        .load_done_b      (load_done_b),
        .generator_active (generator_active || transform_begin || second_read_ahead),
        .read_valid       (read_valid),
        .pipeline_empty   (pipeline_empty),
        .peak_done        (peak_done),
        .transform_start  (transform_start),
        .transform_band   (transform_band),
        .transform_size   (transform_size),
        .result_valid_a   (result_valid_a),
        .end_a            (end_a),
        .size_a           (size_a),
        .tag_a            (tag_a),
        .dechirp_a        (dechirp_a),
        .result_taken_a   (result_taken_a),
        .result_valid_b   (result_valid_b),
        .end_b            (end_b),
        .size_b           (size_b),
        .tag_b            (tag_b),
        .dechirp_b        (dechirp_b),
        .result_taken_b   (result_taken_b),
        .busy             (busy),
        .idle             (idle),
        .table_ready      (table_ready),
        .transform_cycles (transform_cycles)
    );

    // loads, interleaved cycle by cycle when both run
    wire issue_a  = load_active_a && (!load_active_b || !turn);
    wire issue_b  = load_active_b && (!load_active_a || turn);
    wire accept_a = issue_a && capture_grant_a;
    wire accept_b = issue_b && capture_grant_b;

    assign load_done_a = accept_a && load_last_a;
    assign load_done_b = accept_b && load_last_b;

    assign capture_read_a    = issue_a;
    assign capture_address_a = load_address_a;
    assign capture_read_b    = issue_b;
    assign capture_address_b = load_address_b;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            turn <= 1'b0;
        else if (load_active_a && load_active_b)
            turn <= ~turn;
        else
            turn <= 1'b0;
    end

    engine_load u_load_a (
        .clk        (clk),
        .rst_n      (rst_n),
        .start      (window_take_a),
        .window_end (window_end_a[8:0]),
        .log_size   (window_size_a),
        .advance    (accept_a),
        .active     (load_active_a),
        .address    (load_address_a),
        .point      (load_point_a),
        .angle      (load_angle_a),
        .last       (load_last_a)
    );

    engine_load u_load_b (
        .clk        (clk),
        .rst_n      (rst_n),
        .start      (window_take_b),
        .window_end (window_end_b[8:0]),
        .log_size   (window_size_b),
        .advance    (accept_b),
        .active     (load_active_b),
        .address    (load_address_b),
        .point      (load_point_b),
        .angle      (load_angle_b),
        .last       (load_last_b)
    );

    wire [8:0] issue_point   = issue_b ? load_point_b : load_point_a;
    wire [9:0] issue_angle   = issue_b ? load_angle_b : load_angle_a;
    wire       issue_dechirp = issue_b ? dechirp_b : dechirp_a;
    wire       issue_parity  = ^issue_point;
    wire       load_read     = issue_a || issue_b;

    // the start fans out widely, so the transform begins a cycle after the decision
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            transform_begin <= 1'b0;
        else
            transform_begin <= transform_start;
    end

    // butterfly addresses
    engine_address #(
        .BUTTERFLIES (BUTTERFLIES)
    ) u_address (
        .clk           (clk),
        .rst_n         (rst_n),
        .start         (transform_begin),
        .log_size      (transform_size),
        .active        (generator_active),
        .read_valid    (read_valid),
        .read_pair     (read_pair),
        .read_address0 (read_address0),
        .read_address1 (read_address1),
        .swap          (read_swap),
        .angle         (read_angle),
        .fused         (read_fused),
        .second_half   (read_second_half),
        .last_pass     (read_last_pass),
        .last_pair     (read_last_pair)
    );

    // a fused item writes nothing from the first butterfly, its results go on to the second
    assign read_control[VALID]                = 1'b1;
    assign read_control[LOAD]                 = 1'b0;
    assign read_control[BAND]                 = transform_band;
    assign read_control[READ_PAIR]            = read_pair;
    assign read_control[SWAP]                 = read_swap;
    assign read_control[QUADRANT +: 2]        = {1'b0, read_angle[8]};
    assign read_control[SELECT +: 2]          = {~read_swap, read_swap};
    assign read_control[ENABLE +: 2]          = {2{~read_last_pass && ~read_fused}};
    assign read_control[WRITE_PAIR]           = ~read_pair;
    assign read_control[ADDRESS0 +: 8]        = read_address0;
    assign read_control[ADDRESS1 +: 8]        = read_address1;
    assign read_control[PEAK]                 = read_last_pass && ~read_fused;
    assign read_control[LAST_PAIR]            = read_last_pair;
    assign read_control[FUSED]                = read_fused;
    assign read_control[HALF]                 = read_second_half;
    assign read_control[ANGLE +: 8]           = read_angle[7:0];
    assign read_control[LAST_PASS]            = read_last_pass;

    assign load_control[VALID]                = accept_a || accept_b;
    assign load_control[LOAD]                 = 1'b1;
    assign load_control[BAND]                 = issue_b;
    assign load_control[READ_PAIR]            = 1'b0;
    assign load_control[SWAP]                 = 1'b0;
    assign load_control[QUADRANT +: 2]        = issue_angle[9:8];
    assign load_control[SELECT +: 2]          = {2{issue_dechirp}};
    assign load_control[ENABLE +: 2]          = {issue_parity, ~issue_parity};
    assign load_control[WRITE_PAIR]           = 1'b0;
    assign load_control[ADDRESS0 +: 8]        = issue_point[8:1];
    assign load_control[ADDRESS1 +: 8]        = issue_point[8:1];
    assign load_control[PEAK]                 = 1'b0;
    assign load_control[LAST_PAIR]            = 1'b0;
    assign load_control[FUSED]                = 1'b0;
    assign load_control[HALF]                 = 1'b0;
    assign load_control[ANGLE +: 8]           = 8'd0;
    assign load_control[LAST_PASS]            = 1'b0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1     <= {CONTROL{1'b0}};
            stage2     <= {CONTROL{1'b0}};
            stage3     <= {CONTROL{1'b0}};
            stage4     <= {CONTROL{1'b0}};
            stage5     <= {CONTROL{1'b0}};
            last_bin_a <= 1'b0;
            last_bin_b <= 1'b0;
        end else begin
            stage1     <= read_valid ? read_control : load_control;
            stage2     <= stage1;
            stage3     <= stage2;
            stage4     <= stage3;
            stage5     <= stage4;
            last_bin_a <= (stage4[VALID] && stage4[LAST_PAIR] && !stage4[FUSED] && !stage4[BAND]) || second_last_bin_a;
            last_bin_b <= (stage4[VALID] && stage4[LAST_PAIR] && !stage4[FUSED] && stage4[BAND]) || second_last_bin_b;
        end
    end

    assign pipeline_empty = !(read_valid || stage1[VALID] || stage2[VALID] || stage3[VALID] || stage4[VALID] || stage5[VALID]) && second_empty;
    assign last_bin_tag   = transform_band ? tag_b : tag_a;

    // first butterfly, which also dechirps the loads
    assign bank_data0 = stage2[READ_PAIR] ? work_data2 : work_data0;
    assign bank_data1 = stage2[READ_PAIR] ? work_data3 : work_data1;
    assign load_data  = stage2[BAND] ? capture_data_b : capture_data_a;
    assign table_word = stage2[LOAD] ? chirp_data : twiddle_data;

    engine_butterfly u_butterfly (
        .clk        (clk),
        .pass       (stage2[LOAD]),
        .swap       (stage2[SWAP]),
        .point_p    (bank_data0),
        .point_q    (bank_data1),
        .load_data  (load_data),
        .table_word (table_word),
        .quadrant   (stage2[QUADRANT +: 2]),
        .product    (product),
        .first      (first)
    );

    // second butterfly
    generate
        if (BUTTERFLIES == 2) begin : fused
            engine_second u_second (
                .clk            (clk),
                .rst_n          (rst_n),
                .valid          (stage5[VALID] && stage5[FUSED]),
                .second_half    (stage5[HALF]),
                .band           (stage5[BAND]),
                .pair           (stage5[WRITE_PAIR]),
                .parity         (stage5[SWAP]),
                .address0       (stage5[ADDRESS0 +: 8]),
                .address1       (stage5[ADDRESS1 +: 8]),
                .angle          (stage5[ANGLE +: 8]),
                .last_pass      (stage5[LAST_PASS]),
                .last_pair      (stage5[LAST_PAIR]),
                .first          (first),
                .product        (product),
                .chirp_read     (second_chirp_read),
                .chirp_address  (second_chirp_address),
                .angle_ahead    (stage4[ANGLE +: 8]),
                .read_ahead     (stage4[VALID] && stage4[FUSED] && !stage4[HALF]),
                .table_word     (chirp_data),
                .write          (second_write),
                .write_pair     (second_pair),
                .write_band     (second_band),
                .write_enable   (second_enable),
                .write_address0 (second_address0),
                .write_address1 (second_address1),
                .write_select   (second_select),
                .out_first      (second_first),
                .out_product    (second_product),
                .peak           (second_peak),
                .peak_last_pair (second_last_pair),
                .last_bin_a     (second_last_bin_a),
                .last_bin_b     (second_last_bin_b),
                .empty          (second_empty)
            );
        end else begin : single
            assign second_write         = 1'b0;
            assign second_pair          = 1'b0;
            assign second_band          = 1'b0;
            assign second_enable        = 2'd0;
            assign second_address0      = 8'd0;
            assign second_address1      = 8'd0;
            assign second_select        = 2'd0;
            assign second_first         = 32'd0;
            assign second_product       = 32'd0;
            assign second_peak          = 1'b0;
            assign second_last_pair     = 1'b0;
            assign second_last_bin_a    = 1'b0;
            assign second_last_bin_b    = 1'b0;
            assign second_empty         = 1'b1;
            assign second_chirp_read    = 1'b0;
            assign second_chirp_address = 8'd0;
        end
    endgenerate

    // bank writes from either butterfly, which never meet
    wire first_write = stage5[VALID] && (stage5[ENABLE +: 2] != 2'b00);

    assign bank_write_valid  = first_write || second_write;
    assign bank_write_pair   = second_write ? second_pair : stage5[WRITE_PAIR];
    assign bank_write_enable = second_write ? second_enable : stage5[ENABLE +: 2];
    assign bank_write_word0  = second_write ? {second_band, second_address0} : {stage5[BAND], stage5[ADDRESS0 +: 8]};
    assign bank_write_word1  = second_write ? {second_band, second_address1} : {stage5[BAND], stage5[ADDRESS1 +: 8]};
    assign bank_write_data0  = second_write ? (second_select[0] ? second_product : second_first) : (stage5[SELECT] ? product : first);
    assign bank_write_data1  = second_write ? (second_select[1] ? second_product : second_first) : (stage5[SELECT + 1] ? product : first);

    // peak search
    assign peak_valid     = (stage5[VALID] && stage5[PEAK]) || second_peak;
    assign peak_last_pair = second_peak ? second_last_pair : stage5[LAST_PAIR];
    assign peak_even      = second_peak ? second_first : first;
    assign peak_odd       = second_peak ? second_product : product;

    engine_peak u_peak (
        .clk        (clk),
        .rst_n      (rst_n),
        .start      (transform_begin),
        .log_size   (transform_size),
        .valid      (peak_valid),
        .last_pair  (peak_last_pair),
        .point_even (peak_even),
        .point_odd  (peak_odd),
        .done       (peak_done),
        .bin        (result_bin_a),
        .peak       (result_peak_a),
        .noise      (result_noise_a),
        .lean       (result_lean_a)
    );

    assign result_bin_b   = result_bin_a;
    assign result_peak_b  = result_peak_a;
    assign result_noise_b = result_noise_a;
    assign result_lean_b  = result_lean_a;
    assign result_end_a   = end_a;
    assign result_size_a  = size_a;
    assign result_tag_a   = tag_a;
    assign result_end_b   = end_b;
    assign result_size_b  = size_b;
    assign result_tag_b   = tag_b;

    // working banks: pair 0 is banks 0 and 1, pair 1 banks 2 and 3
    wire read_bank0  = read_valid && !read_pair;
    wire read_bank1  = read_valid && !read_pair;
    wire read_bank2  = read_valid && read_pair;
    wire read_bank3  = read_valid && read_pair;
    wire write_bank0 = bank_write_valid && !bank_write_pair && bank_write_enable[0];
    wire write_bank1 = bank_write_valid && !bank_write_pair && bank_write_enable[1];
    wire write_bank2 = bank_write_valid && bank_write_pair && bank_write_enable[0];
    wire write_bank3 = bank_write_valid && bank_write_pair && bank_write_enable[1];

    wire [8:0] read_word0 = {transform_band, read_address0};
    wire [8:0] read_word1 = {transform_band, read_address1};

    sram_512x32 u_work0 (
        .clk             (clk),
        .access          (read_bank0 || write_bank0),
        .write           (write_bank0),
        .address         (write_bank0 ? bank_write_word0 : read_word0),
        .write_data      (bank_write_data0),
        .read_data       (work_data0),
        .bist_select     (bist_work_control[43]),
        .bist_access     (bist_work_control[42]),
        .bist_write      (bist_work_control[41]),
        .bist_address    (bist_work_control[40:32]),
        .bist_write_data (bist_work_control[31:0])
    );

    sram_512x32 u_work1 (
        .clk             (clk),
        .access          (read_bank1 || write_bank1),
        .write           (write_bank1),
        .address         (write_bank1 ? bank_write_word1 : read_word1),
        .write_data      (bank_write_data1),
        .read_data       (work_data1),
        .bist_select     (bist_work_control[87]),
        .bist_access     (bist_work_control[86]),
        .bist_write      (bist_work_control[85]),
        .bist_address    (bist_work_control[84:76]),
        .bist_write_data (bist_work_control[75:44])
    );

    sram_512x32 u_work2 (
        .clk             (clk),
        .access          (read_bank2 || write_bank2),
        .write           (write_bank2),
        .address         (write_bank2 ? bank_write_word0 : read_word0),
        .write_data      (bank_write_data0),
        .read_data       (work_data2),
        .bist_select     (bist_work_control[131]),
        .bist_access     (bist_work_control[130]),
        .bist_write      (bist_work_control[129]),
        .bist_address    (bist_work_control[128:120]),
        .bist_write_data (bist_work_control[119:88])
    );

    sram_512x32 u_work3 (
        .clk             (clk),
        .access          (read_bank3 || write_bank3),
        .write           (write_bank3),
        .address         (write_bank3 ? bank_write_word1 : read_word1),
        .write_data      (bank_write_data1),
        .read_data       (work_data3),
        .bist_select     (bist_work_control[175]),
        .bist_access     (bist_work_control[174]),
        .bist_write      (bist_work_control[173]),
        .bist_address    (bist_work_control[172:164]),
        .bist_write_data (bist_work_control[163:132])
    );

    assign bist_work_data = {work_data3, work_data2, work_data1, work_data0};

    // sine tables, written by the host only while the engine is idle
    wire table_write   = table_valid && table_ready;
    wire chirp_write   = table_write && table_select[0];
    wire chirp_read    = load_read || second_chirp_read;
    wire twiddle_write = table_write && table_select[1];

    sram_256x32 u_sine_chirp (
        .clk             (clk),
        .access          (chirp_write || chirp_read),
        .write           (chirp_write),
        .address         (chirp_write ? table_address : (load_read ? issue_angle[7:0] : second_chirp_address)),
        .write_data      (table_data),
        .read_data       (chirp_data),
        .bist_select     (bist_sine_control[42]),
        .bist_access     (bist_sine_control[41]),
        .bist_write      (bist_sine_control[40]),
        .bist_address    (bist_sine_control[39:32]),
        .bist_write_data (bist_sine_control[31:0])
    );

    sram_256x32 u_sine_twiddle (
        .clk             (clk),
        .access          (twiddle_write || read_valid),
        .write           (twiddle_write),
        .address         (twiddle_write ? table_address : read_angle[7:0]),
        .write_data      (table_data),
        .read_data       (twiddle_data),
        .bist_select     (bist_sine_control[85]),
        .bist_access     (bist_sine_control[84]),
        .bist_write      (bist_sine_control[83]),
        .bist_address    (bist_sine_control[82:75]),
        .bist_write_data (bist_sine_control[74:43])
    );

    assign bist_sine_data = {twiddle_data, chirp_data};

    always @(posedge clk) begin
        if (rst_n) begin
            assert (!((read_bank0 && write_bank0) || (read_bank1 && write_bank1) || (read_bank2 && write_bank2) || (read_bank3 && write_bank3)))
                else $error("working bank read and written in one cycle");
            assert (!(read_valid && (accept_a || accept_b)))
                else $error("load issued beside a butterfly read");
            assert (!(first_write && second_write))
                else $error("both butterflies wrote in one cycle");
            assert (!(load_read && second_chirp_read))
                else $error("load and second butterfly met on the chirp table");
            assert (!(table_write && (chirp_read || read_valid)))
                else $error("table write met an engine read");
        end
    end

endmodule
