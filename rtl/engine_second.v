module engine_second (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        valid,
    input  wire        second_half,
    input  wire        band,
    input  wire        pair,
    input  wire        parity,
    input  wire [7:0]  address0,
    input  wire [7:0]  address1,
    input  wire [7:0]  angle,
    input  wire        last_pass,
    input  wire        last_pair,
    input  wire [31:0] first,
    input  wire [31:0] product,
    input  wire        read_ahead,
    input  wire [7:0]  angle_ahead,
    output wire        chirp_read,
    output wire [7:0]  chirp_address,
    input  wire [31:0] table_word,
    output wire        write,
    output wire        write_pair,
    output wire        write_band,
    output wire [1:0]  write_enable,
    output wire [7:0]  write_address0,
    output wire [7:0]  write_address1,
    output wire [1:0]  write_select,
    output wire [31:0] out_first,
    output wire [31:0] out_product,
    output wire        peak,
    output wire        peak_last_pair,
    output wire        last_bin_a,
    output wire        last_bin_b,
    output wire        empty
);

    // a group of four points i, i + h/2, i + h, i + 3h/2 leaves the first butterfly as
    // (i, i + h) then (i + h/2, i + 3h/2); the second stage pairs the sums, then the products
    localparam VALID     = 0;
    localparam BAND      = 1;
    localparam PAIR      = 2;
    localparam ENABLE    = 3;
    localparam SELECT    = 5;
    localparam ADDRESS0  = 7;
    localparam ADDRESS1  = 15;
    localparam PEAK      = 23;
    localparam LAST_PAIR = 24;
    localparam CONTROL   = 25;

    reg  [31:0] held_first;
    reg  [31:0] held_product;
    reg  [31:0] held_product_late;
    reg  [31:0] product_second_half;
    reg  [7:0]  held_address0;
    reg  [7:0]  held_address1;
    reg         held_parity;
    reg         held_quadrant;

    reg  [CONTROL-1:0] products_control;
    reg  [CONTROL-1:0] stage1;
    reg  [CONTROL-1:0] stage2;
    reg  [CONTROL-1:0] stage3;

    wire               sums_now     = valid && second_half;
    wire               products_now = products_control[VALID];
    wire [CONTROL-1:0] sums_control;
    wire [CONTROL-1:0] next_products_control;
    wire [31:0]        point_p      = products_now ? held_product_late : held_first;
    wire [31:0]        point_q      = products_now ? product_second_half : first;

    // stage s + 1 twiddle at twice the stage s angle, from the chirp table
    assign chirp_read    = read_ahead;
    assign chirp_address = {angle_ahead[6:0], 1'b0};

    // first half of the group
    always @(posedge clk) begin
        if (valid && !second_half) begin
            held_first    <= first;
            held_product  <= product;
            held_address0 <= address0;
            held_address1 <= address1;
            held_parity   <= parity;
            held_quadrant <= angle[7];
        end
        held_product_late   <= held_product;
        product_second_half <= product;
    end

    // bank k takes the first half's address where k is the group's parity
    assign sums_control[VALID]            = sums_now;
    assign sums_control[BAND]             = band;
    assign sums_control[PAIR]             = pair;
    assign sums_control[ENABLE +: 2]      = {2{~last_pass}};
    assign sums_control[SELECT +: 2]      = {~held_parity, held_parity};
    assign sums_control[ADDRESS0 +: 8]    = held_parity ? address0 : held_address0;
    assign sums_control[ADDRESS1 +: 8]    = held_parity ? held_address1 : address1;
    assign sums_control[PEAK]             = last_pass;
    assign sums_control[LAST_PAIR]        = 1'b0;

    assign next_products_control[VALID]         = sums_now;
    assign next_products_control[BAND]          = band;
    assign next_products_control[PAIR]          = pair;
    assign next_products_control[ENABLE +: 2]   = {2{~last_pass}};
    assign next_products_control[SELECT +: 2]   = {held_parity, ~held_parity};
    assign next_products_control[ADDRESS0 +: 8] = held_parity ? held_address0 : address0;
    assign next_products_control[ADDRESS1 +: 8] = held_parity ? address1 : held_address1;
    assign next_products_control[PEAK]          = last_pass;
    assign next_products_control[LAST_PAIR]     = last_pair;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            products_control <= {CONTROL{1'b0}};
            stage1           <= {CONTROL{1'b0}};
            stage2           <= {CONTROL{1'b0}};
            stage3           <= {CONTROL{1'b0}};
        end else begin
            products_control <= next_products_control;
            stage1           <= products_now ? products_control : sums_control;
            stage2           <= stage1;
            stage3           <= stage2;
        end
    end

    engine_butterfly u_butterfly (
        .clk        (clk),
        .pass       (1'b0),
        .swap       (1'b0),
        .point_p    (point_p),
        .point_q    (point_q),
        .load_data  (32'd0),
        .table_word (table_word),
        .quadrant   ({1'b0, held_quadrant}),
        .product    (out_product),
        .first      (out_first)
    );

    assign write          = stage3[VALID] && (stage3[ENABLE +: 2] != 2'b00);
    assign write_pair     = stage3[PAIR];
    assign write_band     = stage3[BAND];
    assign write_enable   = stage3[ENABLE +: 2];
    assign write_address0 = stage3[ADDRESS0 +: 8];
    assign write_address1 = stage3[ADDRESS1 +: 8];
    assign write_select   = stage3[SELECT +: 2];
    assign peak           = stage3[VALID] && stage3[PEAK];
    assign peak_last_pair = stage3[LAST_PAIR];
    assign last_bin_a     = stage2[VALID] && stage2[LAST_PAIR] && !stage2[BAND];
    assign last_bin_b     = stage2[VALID] && stage2[LAST_PAIR] && stage2[BAND];
    assign empty          = !(products_control[VALID] || stage1[VALID] || stage2[VALID] || stage3[VALID]);

    always @(posedge clk) begin
        if (rst_n && sums_now)
            assert (products_control[VALID] == 1'b0)
                else $error("fused group started while the previous group's products were pending");
    end

endmodule
