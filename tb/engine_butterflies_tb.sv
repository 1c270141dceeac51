`timescale 1ns/1ps

// Two engines side by side, one butterfly and two, each offered the same windows of both bands at
// random times of its own. Every result must agree bit for bit, band by band and in order.
module engine_butterflies_tb;

  localparam int WINDOWS = 100;
  localparam int RESULT_BITS = 9 + 16 + 26 + 24 + 4 + 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic run = 1'b0;
  longint cycle = 0;
  int seed = 1;

  always #4.2735 clk = ~clk;

  always @(posedge clk) begin
    cycle++;
    if (cycle > 2_000_000) begin
      $display("check failed: watchdog after %0d cycles, windows taken %0d %0d and %0d %0d, results %0d %0d and %0d %0d",
               cycle, unit[0].taken[0], unit[0].taken[1], unit[1].taken[0], unit[1].taken[1],
               unit[0].received[0], unit[0].received[1], unit[1].received[0], unit[1].received[1]);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // capture rings, one per band, never written
  logic [31:0] ring [2][512];

  // windows of each band: end, size code, dechirp, tag
  logic [23:0] window_end [2][WINDOWS];
  logic [3:0]  window_size [2][WINDOWS];
  logic        window_dechirp [2][WINDOWS];
  logic [7:0]  window_tag [2][WINDOWS];

  // sine table
  logic [31:0] table_word [256];
  logic        table_valid = 1'b0;
  logic [7:0]  table_address = 8'd0;
  logic [31:0] table_data = 32'd0;

  logic [RESULT_BITS-1:0] results [2][2][$];

  function automatic logic [3:0] random_size();
    case ($urandom_range(4))
      0: return 4'd4;
      1: return 4'd5;
      2: return 4'd7;
      3: return 4'd8;
      default: return 4'd9;
    endcase
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int band = 0; band < 2; band++) begin
      for (int k = 0; k < 512; k++) ring[band][k] = $urandom();
      for (int k = 0; k < WINDOWS; k++) begin
        window_size[band][k] = random_size();
        window_end[band][k] = 24'($urandom());
        window_dechirp[band][k] = window_size[band][k] > 4'd5 || $urandom_range(1) == 1;
        window_tag[band][k] = {1'b0, 1'($urandom_range(1)), 6'(k)};
      end
    end
    for (int k = 0; k < 256; k++) begin
      int c = int'($floor(32767.0 * $cos(2.0 * 3.14159265358979 * k / 1024.0) + 0.5));
      int s = int'($floor(32767.0 * $sin(2.0 * 3.14159265358979 * k / 1024.0) + 0.5));
      table_word[k] = {16'(c), 16'(s)};
    end
  end

  genvar e;
  generate
    for (e = 0; e < 2; e++) begin : unit
      logic        window_valid [2];
      logic [23:0] offered_end [2];
      logic [3:0]  offered_size [2];
      logic        offered_dechirp [2];
      logic [7:0]  offered_tag [2];
      wire         window_take [2];
      wire         band_empty [2];
      wire         capture_read [2];
      wire  [8:0]  capture_address [2];
      logic        capture_grant [2];
      logic [31:0] macro_data [2];
      logic [31:0] capture_data [2];
      wire         result_valid [2];
      wire  [8:0]  result_bin [2];
      wire  [15:0] result_peak [2];
      wire  [25:0] result_noise [2];
      wire  [23:0] result_end [2];
      wire  [3:0]  result_size [2];
      wire  [7:0]  result_tag [2];
      logic        result_taken [2];
      wire         table_ready;
      wire         busy;
      wire         idle;
      int          taken [2];
      int          received [2];

      engine #(
          .BUTTERFLIES (e + 1)
      ) u_engine (
          .clk               (clk),
          .rst_n             (rst_n),
          .run               (run),
          .window_valid_a    (window_valid[0]),
          .window_end_a      (offered_end[0]),
          .window_size_a     (offered_size[0]),
          .window_dechirp_a  (offered_dechirp[0]),
          .window_tag_a      (offered_tag[0]),
          .window_take_a     (window_take[0]),
          .deadline_a        (18'h3ffff),
          .band_empty_a      (band_empty[0]),
          .capture_read_a    (capture_read[0]),
          .capture_address_a (capture_address[0]),
          .capture_grant_a   (capture_grant[0]),
          .capture_data_a    (capture_data[0]),
          .window_valid_b    (window_valid[1]),
          .window_end_b      (offered_end[1]),
          .window_size_b     (offered_size[1]),
          .window_dechirp_b  (offered_dechirp[1]),
          .window_tag_b      (offered_tag[1]),
          .window_take_b     (window_take[1]),
          .deadline_b        (18'h3ffff),
          .band_empty_b      (band_empty[1]),
          .capture_read_b    (capture_read[1]),
          .capture_address_b (capture_address[1]),
          .capture_grant_b   (capture_grant[1]),
          .capture_data_b    (capture_data[1]),
          .result_valid_a    (result_valid[0]),
          .result_bin_a      (result_bin[0]),
          .result_peak_a     (result_peak[0]),
          .result_noise_a    (result_noise[0]),
          .result_end_a      (result_end[0]),
          .result_size_a     (result_size[0]),
          .result_tag_a      (result_tag[0]),
          .result_taken_a    (result_taken[0]),
          .result_valid_b    (result_valid[1]),
          .result_bin_b      (result_bin[1]),
          .result_peak_b     (result_peak[1]),
          .result_noise_b    (result_noise[1]),
          .result_end_b      (result_end[1]),
          .result_size_b     (result_size[1]),
          .result_tag_b      (result_tag[1]),
          .result_taken_b    (result_taken[1]),
          .last_bin_a        (),
          .last_bin_b        (),
          .last_bin_tag      (),
          .table_valid       (table_valid),
          .table_select      (2'b11),
          .table_address     (table_address),
          .table_data        (table_data),
          .table_ready       (table_ready),
          .busy              (busy),
          .idle              (idle),
          .transform_cycles  (),
          .bist_work_control (176'd0),
          .bist_work_data    (),
          .bist_sine_control (86'd0),
          .bist_sine_data    ()
      );

      // ring reads as the capture unit gives them: a write takes the port one cycle in 72,
      // and read data comes two cycles after the read
      for (genvar band = 0; band < 2; band++) begin : port
        always @(posedge clk) begin
          capture_grant[band] <= (cycle + band * 31 + e * 17) % 72 != 0;
          if (capture_read[band] && capture_grant[band]) macro_data[band] <= ring[band][capture_address[band]];
          capture_data[band] <= macro_data[band];
        end

        // windows offered after a random pause, most of them short so that they wait on a transform
        initial begin
          window_valid[band] = 1'b0;
          taken[band] = 0;
          wait (run);
          while (taken[band] < WINDOWS) begin
            repeat ($urandom_range(9) < 6 ? $urandom_range(40) : $urandom_range(3000)) @(negedge clk);
            @(negedge clk);
            offered_end[band] = window_end[band][taken[band]];
            offered_size[band] = window_size[band][taken[band]];
            offered_dechirp[band] = window_dechirp[band][taken[band]];
            offered_tag[band] = window_tag[band][taken[band]];
            window_valid[band] = 1'b1;
            #1;
            while (!window_take[band]) begin
              @(negedge clk);
              #1;
            end
            @(posedge clk);
            #1 window_valid[band] = 1'b0;
            taken[band]++;
          end
        end

        // results taken a few cycles after they appear, as a demodulator does
        initial begin
          result_taken[band] = 1'b0;
          received[band] = 0;
          forever begin
            do @(negedge clk); while (!result_valid[band]);
            repeat ($urandom_range(6)) @(negedge clk);
            results[e][band].push_back({result_bin[band], result_peak[band], result_noise[band], result_end[band],
                                        result_size[band], result_tag[band]});
            result_taken[band] = 1'b1;
            @(posedge clk);
            #1 result_taken[band] = 1'b0;
            received[band]++;
          end
        end
      end
    end
  endgenerate

  initial begin
    int errors = 0;
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (4) @(posedge clk);
    for (int k = 0; k < 256; k++) begin
      @(negedge clk);
      if (!(unit[0].table_ready && unit[1].table_ready)) begin
        $display("check failed: table not ready at boot");
        errors++;
      end
      table_valid = 1'b1;
      table_address = 8'(k);
      table_data = table_word[k];
    end
    @(negedge clk);
    table_valid = 1'b0;
    run = 1'b1;
    wait (unit[0].received[0] == WINDOWS && unit[0].received[1] == WINDOWS
          && unit[1].received[0] == WINDOWS && unit[1].received[1] == WINDOWS);
    for (int band = 0; band < 2; band++) begin
      for (int k = 0; k < WINDOWS; k++) begin
        if (results[0][band][k] != results[1][band][k]) begin
          $display("check failed: band %0d window %0d (size %0d): bin %0d peak %0d noise %0d with one butterfly, bin %0d peak %0d noise %0d with two",
                   band, k, 1 << window_size[band][k],
                   results[0][band][k][RESULT_BITS-1 -: 9], results[0][band][k][RESULT_BITS-10 -: 16],
                   results[0][band][k][RESULT_BITS-26 -: 26],
                   results[1][band][k][RESULT_BITS-1 -: 9], results[1][band][k][RESULT_BITS-10 -: 16],
                   results[1][band][k][RESULT_BITS-26 -: 26]);
          errors++;
        end
      end
    end
    $display("%0d windows of each band in %0d cycles, %0d results differ", WINDOWS, cycle, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
