module lanesboro (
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

    // core side of the pads
    wire        core_clk;
    wire        core_rst_n;
    wire        core_scan_mode;
    wire        core_scan_enable;
    wire        core_bist_enable;
    wire        core_bist_done;
    wire        core_bist_fail;
    wire        core_band_a_sample_clk;
    wire [11:0] core_band_a_sample;
    wire        core_band_a_sample_iq;
    wire        core_band_a_ctl_clk;
    wire        core_band_a_ctl_data;
    wire        core_band_a_ctl_load;
    wire        core_band_b_sample_clk;
    wire [11:0] core_band_b_sample;
    wire        core_band_b_sample_iq;
    wire        core_band_b_ctl_clk;
    wire        core_band_b_ctl_data;
    wire        core_band_b_ctl_load;
    wire        core_host_rx_clk;
    wire [3:0]  core_host_rx_data;
    wire        core_host_rx_valid;
    wire        core_host_rx_ready;
    wire        core_host_tx_clk;
    wire [3:0]  core_host_tx_data;
    wire        core_host_tx_valid;

    // Outputs use the 16 mA pad. Into the 5 pF board load it switches in 3.4 ns with 2 ns edges
    // at the slow corner, where the 4 mA pad needs 5.3 ns with 7 ns edges and the 30 mA pad is
    // no faster. Input pads carry keep so that a pin the core leaves unread keeps its pad.

    // north pads, band A
    sg13g2_IOPadOut16mA u_pad_band_a_sample_clk (.c2p(core_band_a_sample_clk), .pad(band_a_sample_clk));
    (* keep *) sg13g2_IOPadIn u_pad_band_a_sample_0 (.pad(band_a_sample[0]), .p2c(core_band_a_sample[0]));
    (* keep *) sg13g2_IOPadIn u_pad_band_a_sample_1 (.pad(band_a_sample[1]), .p2c(core_band_a_sample[1]));
    (* keep *) sg13g2_IOPadIn u_pad_band_a_sample_2 (.pad(band_a_sample[2]), .p2c(core_band_a_sample[2]));
    (* keep *) sg13g2_IOPadIn u_pad_band_a_sample_3 (.pad(band_a_sample[3]), .p2c(core_band_a_sample[3]));
    (* keep *) sg13g2_IOPadIn u_pad_band_a_sample_4 (.pad(band_a_sample[4]), .p2c(core_band_a_sample[4]));
    (* keep *) sg13g2_IOPadIn u_pad_band_a_sample_5 (.pad(band_a_sample[5]), .p2c(core_band_a_sample[5]));
    (* keep *) sg13g2_IOPadIn u_pad_band_a_sample_6 (.pad(band_a_sample[6]), .p2c(core_band_a_sample[6]));
    (* keep *) sg13g2_IOPadIn u_pad_band_a_sample_7 (.pad(band_a_sample[7]), .p2c(core_band_a_sample[7]));
    (* keep *) sg13g2_IOPadIn u_pad_band_a_sample_8 (.pad(band_a_sample[8]), .p2c(core_band_a_sample[8]));
    (* keep *) sg13g2_IOPadIn u_pad_band_a_sample_9 (.pad(band_a_sample[9]), .p2c(core_band_a_sample[9]));
    (* keep *) sg13g2_IOPadIn u_pad_band_a_sample_10 (.pad(band_a_sample[10]), .p2c(core_band_a_sample[10]));
    (* keep *) sg13g2_IOPadIn u_pad_band_a_sample_11 (.pad(band_a_sample[11]), .p2c(core_band_a_sample[11]));
    (* keep *) sg13g2_IOPadIn u_pad_band_a_sample_iq (.pad(band_a_sample_iq), .p2c(core_band_a_sample_iq));
    sg13g2_IOPadOut16mA u_pad_band_a_ctl_clk (.c2p(core_band_a_ctl_clk), .pad(band_a_ctl_clk));
    sg13g2_IOPadOut16mA u_pad_band_a_ctl_data (.c2p(core_band_a_ctl_data), .pad(band_a_ctl_data));
    sg13g2_IOPadOut16mA u_pad_band_a_ctl_load (.c2p(core_band_a_ctl_load), .pad(band_a_ctl_load));
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_north ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_north ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();

    // east pads, band B
    sg13g2_IOPadOut16mA u_pad_band_b_sample_clk (.c2p(core_band_b_sample_clk), .pad(band_b_sample_clk));
    (* keep *) sg13g2_IOPadIn u_pad_band_b_sample_0 (.pad(band_b_sample[0]), .p2c(core_band_b_sample[0]));
    (* keep *) sg13g2_IOPadIn u_pad_band_b_sample_1 (.pad(band_b_sample[1]), .p2c(core_band_b_sample[1]));
    (* keep *) sg13g2_IOPadIn u_pad_band_b_sample_2 (.pad(band_b_sample[2]), .p2c(core_band_b_sample[2]));
    (* keep *) sg13g2_IOPadIn u_pad_band_b_sample_3 (.pad(band_b_sample[3]), .p2c(core_band_b_sample[3]));
    (* keep *) sg13g2_IOPadIn u_pad_band_b_sample_4 (.pad(band_b_sample[4]), .p2c(core_band_b_sample[4]));
    (* keep *) sg13g2_IOPadIn u_pad_band_b_sample_5 (.pad(band_b_sample[5]), .p2c(core_band_b_sample[5]));
    (* keep *) sg13g2_IOPadIn u_pad_band_b_sample_6 (.pad(band_b_sample[6]), .p2c(core_band_b_sample[6]));
    (* keep *) sg13g2_IOPadIn u_pad_band_b_sample_7 (.pad(band_b_sample[7]), .p2c(core_band_b_sample[7]));
    (* keep *) sg13g2_IOPadIn u_pad_band_b_sample_8 (.pad(band_b_sample[8]), .p2c(core_band_b_sample[8]));
    (* keep *) sg13g2_IOPadIn u_pad_band_b_sample_9 (.pad(band_b_sample[9]), .p2c(core_band_b_sample[9]));
    (* keep *) sg13g2_IOPadIn u_pad_band_b_sample_10 (.pad(band_b_sample[10]), .p2c(core_band_b_sample[10]));
    (* keep *) sg13g2_IOPadIn u_pad_band_b_sample_11 (.pad(band_b_sample[11]), .p2c(core_band_b_sample[11]));
    (* keep *) sg13g2_IOPadIn u_pad_band_b_sample_iq (.pad(band_b_sample_iq), .p2c(core_band_b_sample_iq));
    sg13g2_IOPadOut16mA u_pad_band_b_ctl_clk (.c2p(core_band_b_ctl_clk), .pad(band_b_ctl_clk));
    sg13g2_IOPadOut16mA u_pad_band_b_ctl_data (.c2p(core_band_b_ctl_data), .pad(band_b_ctl_data));
    sg13g2_IOPadOut16mA u_pad_band_b_ctl_load (.c2p(core_band_b_ctl_load), .pad(band_b_ctl_load));
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_east ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();

    // west pads, host link
    (* keep *) sg13g2_IOPadIn u_pad_host_rx_clk (.pad(host_rx_clk), .p2c(core_host_rx_clk));
    (* keep *) sg13g2_IOPadIn u_pad_host_rx_data_0 (.pad(host_rx_data[0]), .p2c(core_host_rx_data[0]));
    (* keep *) sg13g2_IOPadIn u_pad_host_rx_data_1 (.pad(host_rx_data[1]), .p2c(core_host_rx_data[1]));
    (* keep *) sg13g2_IOPadIn u_pad_host_rx_data_2 (.pad(host_rx_data[2]), .p2c(core_host_rx_data[2]));
    (* keep *) sg13g2_IOPadIn u_pad_host_rx_data_3 (.pad(host_rx_data[3]), .p2c(core_host_rx_data[3]));
    (* keep *) sg13g2_IOPadIn u_pad_host_rx_valid (.pad(host_rx_valid), .p2c(core_host_rx_valid));
    sg13g2_IOPadOut16mA u_pad_host_rx_ready (.c2p(core_host_rx_ready), .pad(host_rx_ready));
    sg13g2_IOPadOut16mA u_pad_host_tx_clk (.c2p(core_host_tx_clk), .pad(host_tx_clk));
    sg13g2_IOPadOut16mA u_pad_host_tx_data_0 (.c2p(core_host_tx_data[0]), .pad(host_tx_data[0]));
    sg13g2_IOPadOut16mA u_pad_host_tx_data_1 (.c2p(core_host_tx_data[1]), .pad(host_tx_data[1]));
    sg13g2_IOPadOut16mA u_pad_host_tx_data_2 (.c2p(core_host_tx_data[2]), .pad(host_tx_data[2]));
    sg13g2_IOPadOut16mA u_pad_host_tx_data_3 (.c2p(core_host_tx_data[3]), .pad(host_tx_data[3]));
    sg13g2_IOPadOut16mA u_pad_host_tx_valid (.c2p(core_host_tx_valid), .pad(host_tx_valid));
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_west_0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_west_1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_west_0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_west_1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();

    // south pads, clock, reset and test
    (* keep *) sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(core_clk));
    (* keep *) sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(core_rst_n));
    (* keep *) sg13g2_IOPadIn u_pad_scan_mode (.pad(scan_mode), .p2c(core_scan_mode));
    (* keep *) sg13g2_IOPadIn u_pad_scan_enable (.pad(scan_enable), .p2c(core_scan_enable));
    (* keep *) sg13g2_IOPadIn u_pad_bist_enable (.pad(bist_enable), .p2c(core_bist_enable));
    sg13g2_IOPadOut16mA u_pad_bist_done (.c2p(core_bist_done), .pad(bist_done));
    sg13g2_IOPadOut16mA u_pad_bist_fail (.c2p(core_bist_fail), .pad(bist_fail));
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_south_0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_south_1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_1 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_1 ();

    lanesboro_core u_core (
        .clk               (core_clk),
        .rst_n             (core_rst_n),
        .scan_mode         (core_scan_mode),
        .scan_enable       (core_scan_enable),
        .bist_enable       (core_bist_enable),
        .bist_done         (core_bist_done),
        .bist_fail         (core_bist_fail),
        .band_a_sample_clk (core_band_a_sample_clk),
        .band_a_sample     (core_band_a_sample),
        .band_a_sample_iq  (core_band_a_sample_iq),
        .band_a_ctl_clk    (core_band_a_ctl_clk),
        .band_a_ctl_data   (core_band_a_ctl_data),
        .band_a_ctl_load   (core_band_a_ctl_load),
        .band_b_sample_clk (core_band_b_sample_clk),
        .band_b_sample     (core_band_b_sample),
        .band_b_sample_iq  (core_band_b_sample_iq),
        .band_b_ctl_clk    (core_band_b_ctl_clk),
        .band_b_ctl_data   (core_band_b_ctl_data),
        .band_b_ctl_load   (core_band_b_ctl_load),
        .host_rx_clk       (core_host_rx_clk),
        .host_rx_data      (core_host_rx_data),
        .host_rx_valid     (core_host_rx_valid),
        .host_rx_ready     (core_host_rx_ready),
        .host_tx_clk       (core_host_tx_clk),
        .host_tx_data      (core_host_tx_data),
        .host_tx_valid     (core_host_tx_valid)
    );

endmodule
