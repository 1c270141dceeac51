module host_registers (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        bist_active,
    input  wire        write,
    input  wire [7:0]  write_address,
    input  wire [31:0] write_data,
    input  wire [7:0]  read_address,
    output reg  [31:0] read_data,
    output reg         read_known,

    output reg         run,
    output reg  [2:0]  rate_config_a,
    output reg  [2:0]  rate_config_b,
    output reg  [7:0]  frame_length_a,
    output reg  [7:0]  frame_length_b,
    output reg  [7:0]  sync_word_a,
    output reg  [7:0]  sync_word_b,
    output reg  [7:0]  threshold_a,
    output reg  [7:0]  threshold_b,
    output reg  [6:0]  hop_step_a,
    output reg  [6:0]  hop_step_b,
    output reg  [6:0]  hop_offset_a,
    output reg  [6:0]  hop_offset_b,
    output reg  [1:0]  hop_count_a,
    output reg  [1:0]  hop_count_b,
    output reg  [6:0]  hop_start_a,
    output reg  [6:0]  hop_start_b,
    output reg  [23:0] hop_base_a,
    output reg  [23:0] hop_base_b,
    output reg  [23:0] hop_spacing_a,
    output reg  [23:0] hop_spacing_b,
    output reg  [7:0]  lqe_up,
    output reg  [7:0]  lqe_down,
    output reg  [7:0]  lqe_hysteresis,
    output reg         lqe_enable,
    output reg         lqe_band_hold,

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
    input  wire        packet_done_a,
    input  wire        packet_good_a,
    input  wire        packet_done_b,
    input  wire        packet_good_b,
    input  wire [1:0]  buffer_drops,
    input  wire        table_refused
);

    localparam [7:0] ID               = 8'h00;
    localparam [7:0] CONTROL          = 8'h01;
    localparam [7:0] STATUS           = 8'h02;
    localparam [7:0] BAND_A_RATE      = 8'h10;
    localparam [7:0] BAND_A_FRAME     = 8'h11;
    localparam [7:0] BAND_A_HOP       = 8'h12;
    localparam [7:0] BAND_A_BASE      = 8'h13;
    localparam [7:0] BAND_A_SPACING   = 8'h14;
    localparam [7:0] BAND_B_RATE      = 8'h18;
    localparam [7:0] BAND_B_FRAME     = 8'h19;
    localparam [7:0] BAND_B_HOP       = 8'h1A;
    localparam [7:0] BAND_B_BASE      = 8'h1B;
    localparam [7:0] BAND_B_SPACING   = 8'h1C;
    localparam [7:0] LQE_CONFIG       = 8'h20;
    localparam [7:0] LQE_STATUS       = 8'h21;
    localparam [7:0] PACKET_COUNT     = 8'h22;
    localparam [7:0] DROP_COUNT       = 8'h23;
    localparam [7:0] CYCLE_COUNT      = 8'h30;
    localparam [7:0] BUSY_COUNT       = 8'h31;
    localparam [7:0] TRANSFORM_CYCLES = 8'h32;
    localparam [7:0] RETUNE_CYCLES    = 8'h33;

    reg [7:0]  good_a;
    reg [7:0]  good_b;
    reg [7:0]  failed_a;
    reg [7:0]  failed_b;
    reg [7:0]  dropped;
    reg [7:0]  refused;
    reg        busy;
    reg [31:0] cycle_counter;
    reg        cycle_low_full;
    reg [31:0] busy_counter;
    reg        busy_low_full;
    reg [31:0] cycle_copy;
    reg [31:0] busy_copy;

    // configuration
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run <= 1'b0;
            rate_config_a <= 3'd0;
            rate_config_b <= 3'd0;
            frame_length_a <= 8'h40;
            frame_length_b <= 8'h40;
            sync_word_a <= 8'h08;
            sync_word_b <= 8'h08;
            threshold_a <= 8'h10;
            threshold_b <= 8'h10;
            hop_step_a <= 7'd1;
            hop_step_b <= 7'd1;
            hop_offset_a <= 7'd0;
            hop_offset_b <= 7'd0;
            hop_count_a <= 2'd2;
            hop_count_b <= 2'd2;
            hop_start_a <= 7'd0;
            hop_start_b <= 7'd0;
            hop_base_a <= 24'd0;
            hop_base_b <= 24'd0;
            hop_spacing_a <= 24'd0;
            hop_spacing_b <= 24'd0;
            lqe_up <= 8'h18;
            lqe_down <= 8'h10;
            lqe_hysteresis <= 8'h08;
            lqe_enable <= 1'b0;
            lqe_band_hold <= 1'b0;
        end else begin
            if (bist_active)
                run <= 1'b0;
            else if (write && write_address == CONTROL)
                run <= write_data[0];
            if (write) begin
                case (write_address)
                    BAND_A_RATE: begin
                        rate_config_a <= write_data[2:0];
                    end
                    BAND_A_FRAME: begin
                        frame_length_a <= write_data[7:0];
                        sync_word_a <= write_data[15:8];
                        threshold_a <= write_data[23:16];
                    end
                    BAND_A_HOP: begin
                        hop_step_a <= write_data[6:0];
                        hop_offset_a <= write_data[14:8];
                        hop_count_a <= write_data[17:16];
                        hop_start_a <= write_data[30:24];
                    end
                    BAND_A_BASE: begin
                        hop_base_a <= write_data[23:0];
                    end
                    BAND_A_SPACING: begin
                        hop_spacing_a <= write_data[23:0];
                    end
                    BAND_B_RATE: begin
                        rate_config_b <= write_data[2:0];
                    end
                    BAND_B_FRAME: begin
                        frame_length_b <= write_data[7:0];
                        sync_word_b <= write_data[15:8];
                        threshold_b <= write_data[23:16];
                    end
                    BAND_B_HOP: begin
                        hop_step_b <= write_data[6:0];
                        hop_offset_b <= write_data[14:8];
                        hop_count_b <= write_data[17:16];
                        hop_start_b <= write_data[30:24];
                    end
                    BAND_B_BASE: begin
                        hop_base_b <= write_data[23:0];
                    end
                    BAND_B_SPACING: begin
                        hop_spacing_b <= write_data[23:0];
                    end
                    LQE_CONFIG: begin
                        lqe_up <= write_data[7:0];
                        lqe_down <= write_data[15:8];
                        lqe_hysteresis <= write_data[23:16];
                        lqe_enable <= write_data[24];
                        lqe_band_hold <= write_data[25];
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

    // packet and drop counters, each wrapping
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            good_a <= 8'd0;
            good_b <= 8'd0;
            failed_a <= 8'd0;
            failed_b <= 8'd0;
            dropped <= 8'd0;
            refused <= 8'd0;
        end else begin
            if (packet_done_a && packet_good_a)
                good_a <= good_a + 8'd1;
            if (packet_done_a && !packet_good_a)
                failed_a <= failed_a + 8'd1;
            if (packet_done_b && packet_good_b)
                good_b <= good_b + 8'd1;
            if (packet_done_b && !packet_good_b)
                failed_b <= failed_b + 8'd1;
            dropped <= dropped + {7'd0, buffer_drops[0]} + {7'd0, buffer_drops[1]};
            if (table_refused)
                refused <= refused + 8'd1;
        end
    end

    // cycle and busy counters, copied together by a write to CYCLE_COUNT. the upper half
    // steps on a flag registered a cycle ahead, so no carry crosses 32 bits in one cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            cycle_counter <= 32'd0;
            cycle_low_full <= 1'b0;
            busy_counter <= 32'd0;
            busy_low_full <= 1'b0;
            cycle_copy <= 32'd0;
            busy_copy <= 32'd0;
        end else begin
            busy <= engine_busy;
            cycle_counter[15:0] <= cycle_counter[15:0] + 16'd1;
            cycle_low_full <= cycle_counter[15:0] == 16'hFFFE;
            if (cycle_low_full)
                cycle_counter[31:16] <= cycle_counter[31:16] + 16'd1;
            if (busy) begin
                busy_counter[15:0] <= busy_counter[15:0] + 16'd1;
                busy_low_full <= busy_counter[15:0] == 16'hFFFE;
            end
            if (busy && busy_low_full)
                busy_counter[31:16] <= busy_counter[31:16] + 16'd1;
            if (write && write_address == CYCLE_COUNT) begin
                cycle_copy <= cycle_counter;
                busy_copy <= busy_counter;
            end
        end
    end

    // read multiplexer
    always @(*) begin
        read_known = 1'b1;
        case (read_address)
            ID:               read_data = 32'h4C484302;
            CONTROL:          read_data = {31'd0, run};
            STATUS:           read_data = {29'd0, engine_idle, tracking_b, tracking_a};
            BAND_A_RATE:      read_data = {29'd0, rate_config_a};
            BAND_A_FRAME:     read_data = {8'd0, threshold_a, sync_word_a, frame_length_a};
            BAND_A_HOP:       read_data = {1'b0, hop_start_a, 6'd0, hop_count_a, 1'b0, hop_offset_a, 1'b0, hop_step_a};
            BAND_A_BASE:      read_data = {8'd0, hop_base_a};
            BAND_A_SPACING:   read_data = {8'd0, hop_spacing_a};
            BAND_B_RATE:      read_data = {29'd0, rate_config_b};
            BAND_B_FRAME:     read_data = {8'd0, threshold_b, sync_word_b, frame_length_b};
            BAND_B_HOP:       read_data = {1'b0, hop_start_b, 6'd0, hop_count_b, 1'b0, hop_offset_b, 1'b0, hop_step_b};
            BAND_B_BASE:      read_data = {8'd0, hop_base_b};
            BAND_B_SPACING:   read_data = {8'd0, hop_spacing_b};
            LQE_CONFIG:       read_data = {6'd0, lqe_band_hold, lqe_enable, lqe_hysteresis, lqe_down, lqe_up};
            LQE_STATUS:       read_data = {snr_average_b, snr_average_a, 5'd0, rate_b, 1'b0, rate_a, 3'd0, preferred_band};
            PACKET_COUNT:     read_data = {failed_b, failed_a, good_b, good_a};
            DROP_COUNT:       read_data = {16'd0, refused, dropped};
            CYCLE_COUNT:      read_data = cycle_copy;
            BUSY_COUNT:       read_data = busy_copy;
            TRANSFORM_CYCLES: read_data = {20'd0, transform_cycles};
            RETUNE_CYCLES:    read_data = {16'd0, retune_cycles_b, retune_cycles_a};
            default: begin
                read_data = 32'd0;
                read_known = 1'b0;
            end
        endcase
    end

endmodule
