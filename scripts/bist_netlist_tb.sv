`timescale 1ns / 1ps

module bist_netlist_tb;

    localparam integer LIMIT = 11000;

    reg clk = 1'b0;
    reg host_rx_clk = 1'b0;
    reg rst_n = 1'b1;
    reg bist_enable = 1'b0;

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

    lanesboro dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_mode         (1'b0),
        .scan_enable       (1'b0),
        .bist_enable       (bist_enable),
        .bist_done         (bist_done),
        .bist_fail         (bist_fail),
        .band_a_sample_clk (band_a_sample_clk),
        .band_a_sample     (12'd0),
        .band_a_sample_iq  (1'b0),
        .band_a_ctl_clk    (band_a_ctl_clk),
        .band_a_ctl_data   (band_a_ctl_data),
        .band_a_ctl_load   (band_a_ctl_load),
        .band_b_sample_clk (band_b_sample_clk),
        .band_b_sample     (12'd0),
        .band_b_sample_iq  (1'b0),
        .band_b_ctl_clk    (band_b_ctl_clk),
        .band_b_ctl_data   (band_b_ctl_data),
        .band_b_ctl_load   (band_b_ctl_load),
        .host_rx_clk       (host_rx_clk),
        .host_rx_data      (4'd0),
        .host_rx_valid     (1'b0),
        .host_rx_ready     (host_rx_ready),
        .host_tx_clk       (host_tx_clk),
        .host_tx_data      (host_tx_data),
        .host_tx_valid     (host_tx_valid)
    );

    always #4.2735 clk = ~clk;
    always #20 host_rx_clk = ~host_rx_clk;

    integer cycles;
    integer fail_before_done;
    integer hold;
    bit expect_fail;
    bit fail_at_done;

    task automatic run_bist;
        expect_fail = $test$plusargs("expect_fail");
        fail_before_done = 0;

        // Reset falls after time 0, so that the flops' asynchronous resets see an edge.
        #1;
        rst_n = 1'b0;
        repeat (10) @(negedge clk);
        if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
            $display("bist_done %b bist_fail %b during reset", bist_done, bist_fail);
            $display("BIST FAIL");
            return;
        end
        rst_n = 1'b1;
        repeat (10) @(negedge clk);

        // BIST from bist_enable to bist_done
        bist_enable = 1'b1;
        cycles = 0;
        while (bist_done !== 1'b1 && cycles < LIMIT) begin
            @(negedge clk);
            cycles = cycles + 1;
            if (bist_done !== 1'b1 && bist_fail !== 1'b0) fail_before_done = fail_before_done + 1;
        end
        if (bist_done !== 1'b1) begin
            $display("bist_done still %b after %0d cycles", bist_done, LIMIT);
            $display("BIST FAIL");
            return;
        end
        $display("FIGURE bist_cycles %0d", cycles);
        $display("RESULT done 1 fail %b", bist_fail);
        fail_at_done = bist_fail;
        if (fail_before_done) $display("bist_fail was high in %0d cycles before bist_done", fail_before_done);

        // both results hold while bist_enable stays high
        for (hold = 0; hold < 64; hold++) begin
            @(negedge clk);
            if (bist_done !== 1'b1 || bist_fail !== fail_at_done) begin
                $display("results changed %0d cycles after bist_done: done %b fail %b", hold, bist_done, bist_fail);
                $display("BIST FAIL");
                return;
            end
        end

        if (bist_fail === expect_fail && !fail_before_done) begin
            $display("BIST PASS");
        end else begin
            $display("BIST FAIL");
        end
    endtask

    initial begin
        run_bist();
        $finish;
    end

endmodule
