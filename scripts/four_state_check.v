`timescale 1ns / 1ps

module four_state_check;

  reg clk = 1'b0;
  reg host_rx_clk = 1'b0;
  reg rst_n = 1'b0;
  reg scan_mode = 1'b0;
  reg scan_enable = 1'b0;
  reg bist_enable = 1'b0;
  reg [11:0] band_a_sample = 12'h0;
  reg band_a_sample_iq = 1'b0;
  reg [11:0] band_b_sample = 12'h0;
  reg band_b_sample_iq = 1'b0;
  reg [3:0] host_rx_data = 4'h0;
  reg host_rx_valid = 1'b0;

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
      .clk(clk),
      .rst_n(rst_n),
      .scan_mode(scan_mode),
      .scan_enable(scan_enable),
      .bist_enable(bist_enable),
      .bist_done(bist_done),
      .bist_fail(bist_fail),
      .band_a_sample_clk(band_a_sample_clk),
      .band_a_sample(band_a_sample),
      .band_a_sample_iq(band_a_sample_iq),
      .band_a_ctl_clk(band_a_ctl_clk),
      .band_a_ctl_data(band_a_ctl_data),
      .band_a_ctl_load(band_a_ctl_load),
      .band_b_sample_clk(band_b_sample_clk),
      .band_b_sample(band_b_sample),
      .band_b_sample_iq(band_b_sample_iq),
      .band_b_ctl_clk(band_b_ctl_clk),
      .band_b_ctl_data(band_b_ctl_data),
      .band_b_ctl_load(band_b_ctl_load),
      .host_rx_clk(host_rx_clk),
      .host_rx_data(host_rx_data),
      .host_rx_valid(host_rx_valid),
      .host_rx_ready(host_rx_ready),
      .host_tx_clk(host_tx_clk),
      .host_tx_data(host_tx_data),
      .host_tx_valid(host_tx_valid)
  );

  always #4.2735 clk = ~clk;
  always #20 host_rx_clk = ~host_rx_clk;

  // control outputs

  wire [15:0] control = {
      band_a_ctl_clk, band_a_ctl_data, band_a_ctl_load, band_a_sample_clk,
      band_b_ctl_clk, band_b_ctl_data, band_b_ctl_load, band_b_sample_clk,
      host_rx_ready, host_tx_valid, host_tx_data, bist_done, bist_fail};

  function [8 * 18 - 1:0] control_name(input integer index);
    case (index)
      15: control_name = "band_a_ctl_clk";
      14: control_name = "band_a_ctl_data";
      13: control_name = "band_a_ctl_load";
      12: control_name = "band_a_sample_clk";
      11: control_name = "band_b_ctl_clk";
      10: control_name = "band_b_ctl_data";
      9: control_name = "band_b_ctl_load";
      8: control_name = "band_b_sample_clk";
      7: control_name = "host_rx_ready";
      6: control_name = "host_tx_valid";
      5: control_name = "host_tx_data[3]";
      4: control_name = "host_tx_data[2]";
      3: control_name = "host_tx_data[1]";
      2: control_name = "host_tx_data[0]";
      1: control_name = "bist_done";
      default: control_name = "bist_fail";
    endcase
  endfunction

  reg checking = 1'b0;
  reg [15:0] reported = 16'h0;
  integer unknown = 0;
  integer k;

  always @(negedge clk) begin
    if (checking) begin
      for (k = 0; k < 16; k = k + 1) begin
        if (control[k] !== 1'b0 && control[k] !== 1'b1) begin
          unknown = unknown + 1;
          if (!reported[k]) begin
            $display("unknown: %0s is %b at %0.1f ns", control_name(k), control[k], $realtime);
            reported[k] = 1'b1;
          end
        end
      end
    end
  end

  initial begin
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    checking = 1'b1;
    repeat (400) @(posedge clk);
    if (unknown == 0) $display("FOUR-STATE PASS: control outputs known for 400 cycles after reset");
    else $display("FOUR-STATE FAIL: %0d unknown control output samples after reset", unknown);
    $finish;
  end

endmodule
