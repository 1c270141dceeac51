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
    input  wire         result_taken_a,

    output wire         result_valid_b,
    output wire [8:0]   result_bin_b,
    output wire [15:0]  result_peak_b,
    output wire [25:0]  result_noise_b,
    output wire [23:0]  result_end_b,
    output wire [3:0]   result_size_b,
    output wire [7:0]   result_tag_b,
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
    wire        read_last_stage;
    wire        read_last_pair;

    // pipeline control, one register set per cycle after the read
    reg         stage1_valid;
    reg         stage1_load;
    reg         stage1_band;
    reg         stage1_read_pair;
    reg         stage1_swap;
    reg  [1:0]  stage1_quadrant;
    reg  [1:0]  stage1_select;
    reg  [1:0]  stage1_write_enable;
    reg         stage1_write_pair;
    reg  [7:0]  stage1_write_address0;
    reg  [7:0]  stage1_write_address1;
    reg         stage1_peak;
    reg         stage1_last_pair;

    reg         stage2_valid;
    reg         stage2_load;
    reg         stage2_band;
    reg         stage2_read_pair;
    reg         stage2_swap;
    reg  [1:0]  stage2_quadrant;
    reg  [1:0]  stage2_select;
    reg  [1:0]  stage2_write_enable;
    reg         stage2_write_pair;
    reg  [7:0]  stage2_write_address0;
    reg  [7:0]  stage2_write_address1;
    reg         stage2_peak;
    reg         stage2_last_pair;

    reg         stage3_valid;
    reg         stage3_band;
    reg  [1:0]  stage3_select;
    reg  [1:0]  stage3_write_enable;
    reg         stage3_write_pair;
    reg  [7:0]  stage3_write_address0;
    reg  [7:0]  stage3_write_address1;
    reg         stage3_peak;
    reg         stage3_last_pair;

    reg         stage4_valid;
    reg         stage4_band;
    reg  [1:0]  stage4_select;
    reg  [1:0]  stage4_write_enable;
    reg         stage4_write_pair;
    reg  [7:0]  stage4_write_address0;
    reg  [7:0]  stage4_write_address1;
    reg         stage4_peak;
    reg         stage4_last_pair;

    reg         write_valid;
    reg         write_band;
    reg  [1:0]  write_select;
    reg  [1:0]  write_enable;
    reg         write_pair;
    reg  [7:0]  write_address0;
    reg  [7:0]  write_address1;
    reg         write_peak;
    reg         write_last_pair;

    // memories
    wire [31:0] work_data0;
    wire [31:0] work_data1;
    wire [31:0] work_data2;
    wire [31:0] work_data3;
    wire [31:0] chirp_data;
    wire [31:0] twiddle_data;

    // datapath
    wire [31:0] bank_data0;
    wire [31:0] bank_data1;
    wire [31:0] load_data;
    wire [31:0] table_word;
    wire [31:0] product;
    wire [31:0] first;
    wire [31:0] write_data0;
    wire [31:0] write_data1;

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
        .generator_active (generator_active || transform_begin),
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
    wire       chirp_read    = issue_a || issue_b;

    // the start fans out widely, so the transform begins a cycle after the decision
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            transform_begin <= 1'b0;
        else
            transform_begin <= transform_start;
    end

    // butterfly addresses
    engine_address u_address (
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
        .last_stage    (read_last_stage),
        .last_pair         (read_last_pair)
    );

    assign pipeline_empty = !(read_valid || stage1_valid || stage2_valid || stage3_valid || stage4_valid || write_valid);

    // pipeline control
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid          <= 1'b0;
            stage1_load           <= 1'b0;
            stage1_band           <= 1'b0;
            stage1_read_pair      <= 1'b0;
            stage1_swap           <= 1'b0;
            stage1_quadrant       <= 2'd0;
            stage1_select         <= 2'd0;
            stage1_write_enable   <= 2'd0;
            stage1_write_pair     <= 1'b0;
            stage1_write_address0 <= 8'd0;
            stage1_write_address1 <= 8'd0;
            stage1_peak           <= 1'b0;
            stage1_last_pair          <= 1'b0;
        end else if (read_valid) begin
            stage1_valid          <= 1'b1;
            stage1_load           <= 1'b0;
            stage1_band           <= transform_band;
            stage1_read_pair      <= read_pair;
            stage1_swap           <= read_swap;
            stage1_quadrant       <= {1'b0, read_angle[8]};
            stage1_select         <= {~read_swap, read_swap};
            stage1_write_enable   <= {2{~read_last_stage}};
            stage1_write_pair     <= ~read_pair;
            stage1_write_address0 <= read_address0;
            stage1_write_address1 <= read_address1;
            stage1_peak           <= read_last_stage;
            stage1_last_pair          <= read_last_pair;
        end else begin
            stage1_valid          <= accept_a || accept_b;
            stage1_load           <= 1'b1;
            stage1_band           <= issue_b;
            stage1_read_pair      <= 1'b0;
            stage1_swap           <= 1'b0;
            stage1_quadrant       <= issue_angle[9:8];
            stage1_select         <= {2{issue_dechirp}};
            stage1_write_enable   <= {issue_parity, ~issue_parity};
            stage1_write_pair     <= 1'b0;
            stage1_write_address0 <= issue_point[8:1];
            stage1_write_address1 <= issue_point[8:1];
            stage1_peak           <= 1'b0;
            stage1_last_pair          <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_valid          <= 1'b0;
            stage2_load           <= 1'b0;
            stage2_band           <= 1'b0;
            stage2_read_pair      <= 1'b0;
            stage2_swap           <= 1'b0;
            stage2_quadrant       <= 2'd0;
            stage2_select         <= 2'd0;
            stage2_write_enable   <= 2'd0;
            stage2_write_pair     <= 1'b0;
            stage2_write_address0 <= 8'd0;
            stage2_write_address1 <= 8'd0;
            stage2_peak           <= 1'b0;
            stage2_last_pair          <= 1'b0;
            stage3_valid          <= 1'b0;
            stage3_band           <= 1'b0;
            stage3_select         <= 2'd0;
            stage3_write_enable   <= 2'd0;
            stage3_write_pair     <= 1'b0;
            stage3_write_address0 <= 8'd0;
            stage3_write_address1 <= 8'd0;
            stage3_peak           <= 1'b0;
            stage3_last_pair          <= 1'b0;
            stage4_valid          <= 1'b0;
            stage4_band           <= 1'b0;
            stage4_select         <= 2'd0;
            stage4_write_enable   <= 2'd0;
            stage4_write_pair     <= 1'b0;
            stage4_write_address0 <= 8'd0;
            stage4_write_address1 <= 8'd0;
            stage4_peak           <= 1'b0;
            stage4_last_pair          <= 1'b0;
            write_valid           <= 1'b0;
            write_band            <= 1'b0;
            write_select          <= 2'd0;
            write_enable          <= 2'd0;
            write_pair            <= 1'b0;
            write_address0        <= 8'd0;
            write_address1        <= 8'd0;
            write_peak            <= 1'b0;
            write_last_pair           <= 1'b0;
            last_bin_a            <= 1'b0;
            last_bin_b            <= 1'b0;
        end else begin
            stage2_valid          <= stage1_valid;
            stage2_load           <= stage1_load;
            stage2_band           <= stage1_band;
            stage2_read_pair      <= stage1_read_pair;
            stage2_swap           <= stage1_swap;
            stage2_quadrant       <= stage1_quadrant;
            stage2_select         <= stage1_select;
            stage2_write_enable   <= stage1_write_enable;
            stage2_write_pair     <= stage1_write_pair;
            stage2_write_address0 <= stage1_write_address0;
            stage2_write_address1 <= stage1_write_address1;
            stage2_peak           <= stage1_peak;
            stage2_last_pair          <= stage1_last_pair;

            stage3_valid          <= stage2_valid;
            stage3_band           <= stage2_band;
            stage3_select         <= stage2_select;
            stage3_write_enable   <= stage2_write_enable;
            stage3_write_pair     <= stage2_write_pair;
            stage3_write_address0 <= stage2_write_address0;
            stage3_write_address1 <= stage2_write_address1;
            stage3_peak           <= stage2_peak;
            stage3_last_pair          <= stage2_last_pair;

            stage4_valid          <= stage3_valid;
            stage4_band           <= stage3_band;
            stage4_select         <= stage3_select;
            stage4_write_enable   <= stage3_write_enable;
            stage4_write_pair     <= stage3_write_pair;
            stage4_write_address0 <= stage3_write_address0;
            stage4_write_address1 <= stage3_write_address1;
            stage4_peak           <= stage3_peak;
            stage4_last_pair          <= stage3_last_pair;

            write_valid           <= stage4_valid;
            write_band            <= stage4_band;
            write_select          <= stage4_select;
            write_enable          <= stage4_write_enable;
            write_pair            <= stage4_write_pair;
            write_address0        <= stage4_write_address0;
            write_address1        <= stage4_write_address1;
            write_peak            <= stage4_peak;
            write_last_pair           <= stage4_last_pair;

            last_bin_a            <= stage4_valid && stage4_last_pair && !stage4_band;
            last_bin_b            <= stage4_valid && stage4_last_pair && stage4_band;
        end
    end

    assign last_bin_tag = transform_band ? tag_b : tag_a;

    // butterfly and dechirp datapath
    assign bank_data0 = stage2_read_pair ? work_data2 : work_data0;
    assign bank_data1 = stage2_read_pair ? work_data3 : work_data1;

    assign load_data  = stage2_band ? capture_data_b : capture_data_a;
    assign table_word = stage2_load ? chirp_data : twiddle_data;

    engine_butterfly u_butterfly (
        .clk        (clk),
        .pass       (stage2_load),
        .swap       (stage2_swap),
        .point_p    (bank_data0),
        .point_q    (bank_data1),
        .load_data  (load_data),
        .table_word (table_word),
        .quadrant   (stage2_quadrant),
        .product    (product),
        .first      (first)
    );

    assign write_data0 = write_select[0] ? product : first;
    assign write_data1 = write_select[1] ? product : first;

    // peak search
    engine_peak u_peak (
        .clk        (clk),
        .rst_n      (rst_n),
        .start      (transform_begin),
        .log_size   (transform_size),
        .valid      (write_valid && write_peak),
        .last_pair      (write_last_pair),
        .point_even (first),
        .point_odd  (product),
        .done       (peak_done),
        .bin        (result_bin_a),
        .peak       (result_peak_a),
        .noise      (result_noise_a)
    );

    assign result_bin_b   = result_bin_a;
    assign result_peak_b  = result_peak_a;
    assign result_noise_b = result_noise_a;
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
    wire write_bank0 = write_valid && !write_pair && write_enable[0];
    wire write_bank1 = write_valid && !write_pair && write_enable[1];
    wire write_bank2 = write_valid && write_pair && write_enable[0];
    wire write_bank3 = write_valid && write_pair && write_enable[1];

    wire [8:0] read_word0  = {transform_band, read_address0};
    wire [8:0] read_word1  = {transform_band, read_address1};
    wire [8:0] write_word0 = {write_band, write_address0};
    wire [8:0] write_word1 = {write_band, write_address1};

    sram_512x32 u_work0 (
        .clk             (clk),
        .access          (read_bank0 || write_bank0),
        .write           (write_bank0),
        .address         (write_bank0 ? write_word0 : read_word0),
        .write_data      (write_data0),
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
        .address         (write_bank1 ? write_word1 : read_word1),
        .write_data      (write_data1),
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
        .address         (write_bank2 ? write_word0 : read_word0),
        .write_data      (write_data0),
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
        .address         (write_bank3 ? write_word1 : read_word1),
        .write_data      (write_data1),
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
    wire twiddle_write = table_write && table_select[1];

    sram_256x32 u_sine_chirp (
        .clk             (clk),
        .access          (chirp_write || chirp_read),
        .write           (chirp_write),
        .address         (chirp_write ? table_address : issue_angle[7:0]),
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
            assert (!(table_write && (chirp_read || read_valid)))
                else $error("table write met an engine read");
        end
    end

endmodule
