`timescale 1ns / 1ps

module scan_shift_tb;

    localparam integer CHAINS = 8;
    localparam integer EXTRA = 256;
    localparam integer MAX_CYCLES = 16384;

    reg clk = 1'b0;
    reg host_rx_clk = 1'b0;
    reg [CHAINS-1:0] scan_in = 0;

    wire bist_done;
    wire bist_fail;
    wire band_a_sample_clk;
    wire band_a_ctl_clk;
    wire band_a_ctl_data;
    wire band_a_ctl_load;
    wire band_b_sample_clk;
    wire band_b_ctl_clk;
    wire band_b_ctl_data;
    wire band_b_ctl_load;
    wire host_rx_ready;
    wire host_tx_clk;
    wire [3:0] host_tx_data;
    wire host_tx_valid;

    // shift mode, with every reset released
    lanesboro dut (
        .clk               (clk),
        .rst_n             (1'b1),
        .scan_mode         (1'b1),
        .scan_enable       (1'b1),
        .bist_enable       (1'b0),
        .bist_done         (bist_done),
        .bist_fail         (bist_fail),
        .band_a_sample_clk (band_a_sample_clk),
        .band_a_sample     ({9'd0, scan_in[2], scan_in[1], scan_in[0]}),
        .band_a_sample_iq  (1'b0),
        .band_a_ctl_clk    (band_a_ctl_clk),
        .band_a_ctl_data   (band_a_ctl_data),
        .band_a_ctl_load   (band_a_ctl_load),
        .band_b_sample_clk (band_b_sample_clk),
        .band_b_sample     ({9'd0, scan_in[5], scan_in[4], scan_in[3]}),
        .band_b_sample_iq  (1'b0),
        .band_b_ctl_clk    (band_b_ctl_clk),
        .band_b_ctl_data   (band_b_ctl_data),
        .band_b_ctl_load   (band_b_ctl_load),
        .host_rx_clk       (host_rx_clk),
        .host_rx_data      ({2'd0, scan_in[6], scan_in[7]}),
        .host_rx_valid     (1'b0),
        .host_rx_ready     (host_rx_ready),
        .host_tx_clk       (host_tx_clk),
        .host_tx_data      (host_tx_data),
        .host_tx_valid     (host_tx_valid)
    );

    wire [CHAINS-1:0] scan_out = {host_tx_data[0], host_tx_data[1], bist_fail, bist_done,
                                  band_b_ctl_load, band_b_ctl_data, band_a_ctl_load, band_a_ctl_data};

    // both clocks at the 40 ns shift period, in phase
    always #20 clk = ~clk;
    always #20 host_rx_clk = ~host_rx_clk;

    integer length [CHAINS];
    bit sent [CHAINS][MAX_CYCLES];
    bit received [CHAINS][MAX_CYCLES];
    reg [31:0] pattern [CHAINS];
    integer cycles;
    integer chain;
    integer cycle;
    integer delay;
    integer out_after;
    integer equal;
    integer compared;
    string polarity;
    bit failed;

    // matches of the output against the input delayed by a number of cycles
    task automatic compare(input integer k, input integer d, output integer same, output integer total);
        same = 0;
        total = 0;
        for (int t = d; t < cycles; t++) begin
            total++;
            if (received[k][t] == sent[k][t - d]) same++;
        end
    endtask

    task automatic shift;
        cycles = 0;
        for (chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
                $display("no +length%0d", chain);
                $display("SCAN FAIL");
                return;
            end
            if (length[chain] + EXTRA > cycles) cycles = length[chain] + EXTRA;
            pattern[chain] = 32'h1234_5678 + chain * 32'h9E37_79B9;
        end
        if (cycles > MAX_CYCLES) begin
            $display("chains longer than %0d flops", MAX_CYCLES - EXTRA);
            $display("SCAN FAIL");
            return;
        end

        // A new bit goes in after each falling edge, and the output is read 1 ns later, so a chain
        // of N flops shows the bit sent N cycles earlier.
        for (cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);
            for (chain = 0; chain < CHAINS; chain++) begin
                pattern[chain] = pattern[chain] ^ (pattern[chain] << 13);
                pattern[chain] = pattern[chain] ^ (pattern[chain] >> 17);
                pattern[chain] = pattern[chain] ^ (pattern[chain] << 5);
                sent[chain][cycle] = pattern[chain][0];
                scan_in[chain] = pattern[chain][0];
            end
            #1;
            for (chain = 0; chain < CHAINS; chain++) begin
                received[chain][cycle] = scan_out[chain];
            end
        end

        // each chain's delay, true or inverted
        failed = 0;
        for (chain = 0; chain < CHAINS; chain++) begin
            out_after = -1;
            polarity = "none";
            for (delay = 0; delay <= cycles - EXTRA && out_after < 0; delay++) begin
                compare(chain, delay, equal, compared);
                if (equal == compared) begin
                    out_after = delay;
                    polarity = "true";
                end else if (equal == 0) begin
                    out_after = delay;
                    polarity = "inverted";
                end
            end
            $display("CHAIN %0d length %0d out_after %0d %s", chain, length[chain], out_after, polarity);
            if (out_after != length[chain]) failed = 1;
        end
        if (failed) begin
            $display("SCAN FAIL");
        end else begin
            $display("SCAN PASS");
        end
    endtask

    initial begin
        shift();
        $finish;
    end

endmodule
