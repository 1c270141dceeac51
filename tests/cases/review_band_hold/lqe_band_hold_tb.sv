`timescale 1ns/1ps

module lqe_band_hold_tb;

  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CONTROL = 8'h01;
  localparam logic [7:0] BAND_A_RATE = 8'h10;
  localparam logic [7:0] BAND_B_RATE = 8'h18;
  localparam logic [7:0] LQE_CONFIG = 8'h20;
  localparam logic [7:0] LQE_STATUS = 8'h21;
  localparam logic [31:0] CONFIG_ENABLE = 32'h01081018;
  localparam logic [31:0] CONFIG_HOLD = 32'h03081018;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        write = 1'b0;
  logic [7:0]  address = 8'd0;
  logic [31:0] write_data = 32'd0;
  logic [31:0] read_data;
  logic        read_known;
  logic        tracking_a = 1'b1;
  logic        tracking_b = 1'b1;
  logic        symbol_valid_a = 1'b0;
  logic        symbol_valid_b = 1'b0;
  logic [15:0] symbol_peak_a = 16'd0;
  logic [15:0] symbol_peak_b = 16'd0;
  logic        packet_done_a = 1'b0;
  logic        packet_good_a = 1'b0;
  logic        packet_done_b = 1'b0;
  logic        packet_good_b = 1'b0;

  logic        run;
  logic [2:0]  rate_config_a;
  logic [2:0]  rate_config_b;
  logic [7:0]  lqe_up;
  logic [7:0]  lqe_down;
  logic [7:0]  lqe_hysteresis;
  logic        lqe_enable;
  logic        lqe_band_hold;
  logic [2:0]  rate_a;
  logic [2:0]  rate_b;
  logic        preferred_band;
  logic [7:0]  snr_average_a;
  logic [7:0]  snr_average_b;
  logic        decision_event;

  int failures = 0;
  int events = 0;
  logic [4:0] rate_a_trace [0:3];

  always #4.2735 clk = !clk;

  always @(posedge clk) begin
    if (decision_event)
      events++;
  end

  host_registers u_registers (
    .clk              (clk),
    .rst_n            (rst_n),
    .bist_active      (1'b0),
    .write            (write),
    .write_address    (address),
    .write_data       (write_data),
    .read_address     (address),
    .read_data        (read_data),
    .read_known       (read_known),
    .run              (run),
    .rate_config_a    (rate_config_a),
    .rate_config_b    (rate_config_b),
    .frame_length_a   (),
    .frame_length_b   (),
    .sync_word_a      (),
    .sync_word_b      (),
    .threshold_a      (),
    .threshold_b      (),
    .hop_step_a       (),
    .hop_step_b       (),
    .hop_offset_a     (),
    .hop_offset_b     (),
    .hop_count_a      (),
    .hop_count_b      (),
    .hop_start_a      (),
    .hop_start_b      (),
    .hop_base_a       (),
    .hop_base_b       (),
    .hop_spacing_a    (),
    .hop_spacing_b    (),
    .lqe_up           (lqe_up),
    .lqe_down         (lqe_down),
    .lqe_hysteresis   (lqe_hysteresis),
    .lqe_enable       (lqe_enable),
    .lqe_band_hold    (lqe_band_hold),
    .tracking_a       (tracking_a),
    .tracking_b       (tracking_b),
    .engine_busy      (1'b0),
    .engine_idle      (1'b1),
    .transform_cycles (12'd0),
    .retune_cycles_a  (8'd0),
    .retune_cycles_b  (8'd0),
    .rate_a           (rate_a),
    .rate_b           (rate_b),
    .preferred_band   (preferred_band),
    .snr_average_a    (snr_average_a),
    .snr_average_b    (snr_average_b),
    .packet_done_a    (packet_done_a),
    .packet_good_a    (packet_good_a),
    .packet_done_b    (packet_done_b),
    .packet_good_b    (packet_good_b),
    .buffer_drops     (2'd0),
    .table_refused    (1'b0)
  );

  lqe u_lqe (
    .clk            (clk),
    .rst_n          (rst_n),
    .run            (run),
    .enable         (lqe_enable),
    .band_hold      (lqe_band_hold),
    .up_threshold   (lqe_up),
    .down_threshold (lqe_down),
    .hysteresis     (lqe_hysteresis),
    .rate_config_a  (rate_config_a),
    .rate_config_b  (rate_config_b),
    .tracking_a     (tracking_a),
    .tracking_b     (tracking_b),
    .symbol_valid_a (symbol_valid_a),
    .symbol_peak_a  (symbol_peak_a),
    .symbol_noise_a (26'd0),
    .symbol_size_a  (4'd9),
    .symbol_valid_b (symbol_valid_b),
    .symbol_peak_b  (symbol_peak_b),
    .symbol_noise_b (26'd0),
    .symbol_size_b  (4'd9),
    .packet_done_a  (packet_done_a),
    .packet_good_a  (packet_good_a),
    .packet_done_b  (packet_done_b),
    .packet_good_b  (packet_good_b),
    .rate_a         (rate_a),
    .rate_b         (rate_b),
    .preferred_band (preferred_band),
    .snr_average_a  (snr_average_a),
    .snr_average_b  (snr_average_b),
    .decision_event (decision_event)
  );

  task automatic fail(string text);
    $display("FAIL %s", text);
    failures++;
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // one register write strobe, high for the cycle after the call's edge
  task automatic write_register(logic [7:0] target, logic [31:0] value);
    @(negedge clk);
    write = 1'b1;
    address = target;
    write_data = value;
    @(negedge clk);
    write = 1'b0;
  endtask

  task automatic read_register(logic [7:0] target, output logic [31:0] value);
    @(negedge clk);
    address = target;
    #1;
    value = read_data;
  endtask

  task automatic expect_register(logic [7:0] target, logic [31:0] expected, string text);
    logic [31:0] value;
    read_register(target, value);
    if (value !== expected)
      fail($sformatf("%s: register %02h reads %08h, expected %08h", text, target, value, expected));
    else
      $display("ok   %s: register %02h reads %08h", text, target, value);
  endtask

  // averages: band A near 0, band B near 60
  task automatic load_averages();
    @(negedge clk);
    symbol_peak_a = 16'd1;
    symbol_peak_b = 16'h8000;
    symbol_valid_a = 1'b1;
    symbol_valid_b = 1'b1;
    cycles(60);
    @(negedge clk);
    symbol_valid_a = 1'b0;
    symbol_valid_b = 1'b0;
    cycles(8);
  endtask

  // a packet end on one or both bands, in one cycle
  task automatic packet_end(logic band_a, logic good_a, logic band_b, logic good_b);
    @(negedge clk);
    packet_done_a = band_a;
    packet_good_a = good_a;
    packet_done_b = band_b;
    packet_good_b = good_b;
    @(negedge clk);
    packet_done_a = 1'b0;
    packet_done_b = 1'b0;
  endtask

  task automatic settle_and_check(string text, logic band, int event_count, logic [2:0] expected_a, logic [2:0] expected_b);
    cycles(10);
    if (preferred_band !== band || events != event_count || rate_a !== expected_a || rate_b !== expected_b)
      fail($sformatf("%s: band %0d events %0d rates %0d %0d, expected band %0d events %0d rates %0d %0d",
                     text, preferred_band, events, rate_a, rate_b, band, event_count, expected_a, expected_b));
    else
      $display("ok   %s: band %0d events %0d rates %0d %0d", text, preferred_band, events, rate_a, rate_b);
  endtask

  task automatic restart();
    @(negedge clk);
    rst_n = 1'b0;
    cycles(2);
    @(negedge clk);
    rst_n = 1'b1;
    events = 0;
    write_register(CONTROL, 32'd1);
    write_register(BAND_A_RATE, 32'd3);
    write_register(BAND_B_RATE, 32'd3);
    write_register(LQE_CONFIG, CONFIG_ENABLE);
    load_averages();
  endtask

  // band B good and held, then the hold cleared, so the next band B decision switches
  task automatic prepare_switch();
    restart();
    write_register(LQE_CONFIG, CONFIG_HOLD);
    packet_end(1'b0, 1'b0, 1'b1, 1'b1);
    cycles(10);
    write_register(LQE_CONFIG, CONFIG_ENABLE);
    cycles(10);
    if (preferred_band !== 1'b0 || events != 0)
      fail("preparation switched the band");
    events = 0;
  endtask

  // a band B packet end whose decision cycle (the one with done_delay[3] high) meets a write strobe at the given offset
  task automatic decision_with_write(int offset, logic [31:0] value);
    fork
      packet_end(1'b0, 1'b0, 1'b1, 1'b1);
      begin
        @(negedge clk);
        while (!u_lqe.u_band_b.done_delay[3])
          @(negedge clk);
        repeat (offset) @(negedge clk);
        write = 1'b1;
        address = LQE_CONFIG;
        write_data = value;
        @(negedge clk);
        write = 1'b0;
      end
    join
  endtask

  initial begin
    logic [31:0] value;

    // reset values and the new field
    cycles(3);
    @(negedge clk);
    rst_n = 1'b1;
    expect_register(ID, 32'h4C484302, "ID after rst_n");
    expect_register(LQE_CONFIG, 32'h00081018, "LQE_CONFIG after rst_n");
    write_register(LQE_CONFIG, 32'hFFFFFFFF);
    expect_register(LQE_CONFIG, 32'h03FFFFFF, "LQE_CONFIG all ones");

    // held band, no rate change: no packet
    restart();
    write_register(LQE_CONFIG, CONFIG_HOLD);
    packet_end(1'b0, 1'b0, 1'b1, 1'b1);
    settle_and_check("hold, B good, switch suppressed", 1'b0, 0, 3'd3, 3'd3);

    // held band with a rate change: rate packet only
    packet_end(1'b1, 1'b0, 1'b0, 1'b0);
    settle_and_check("hold, A fails, rate only", 1'b0, 1, 3'd2, 3'd3);
    expect_register(LQE_STATUS, {snr_average_b, snr_average_a, 5'd0, 3'd3, 1'b0, 3'd2, 3'd0, 1'b0}, "LQE_STATUS under hold");

    // clearing the hold alone
    write_register(LQE_CONFIG, CONFIG_ENABLE);
    settle_and_check("hold cleared, no decision", 1'b0, 1, 3'd2, 3'd3);

    // next decision switches, and band A's rate steps down again
    packet_end(1'b1, 1'b1, 1'b0, 1'b0);
    settle_and_check("after clear, A good, switch", 1'b1, 2, 3'd1, 3'd3);

    // both bands in one cycle under hold
    restart();
    write_register(LQE_CONFIG, CONFIG_HOLD);
    packet_end(1'b0, 1'b0, 1'b1, 1'b1);
    settle_and_check("hold, B good, switch suppressed", 1'b0, 0, 3'd3, 3'd3);
    packet_end(1'b1, 1'b0, 1'b1, 1'b1);
    settle_and_check("hold, A fails and B good in one cycle", 1'b0, 1, 3'd2, 3'd3);

    // write of the hold in the decision cycle: acts on this decision
    prepare_switch();
    decision_with_write(0, CONFIG_HOLD);
    settle_and_check("hold written in the decision cycle", 1'b0, 0, 3'd3, 3'd3);

    // write of the hold in the evaluation cycle: next decision
    prepare_switch();
    decision_with_write(1, CONFIG_HOLD);
    settle_and_check("hold written in the evaluation cycle", 1'b1, 1, 3'd3, 3'd3);

    // enable cleared in the decision cycle: no switch
    prepare_switch();
    decision_with_write(0, 32'h00081018);
    settle_and_check("enable cleared in the decision cycle", 1'b0, 0, 3'd3, 3'd3);

    // enable cleared in the decision cycle of a rate change
    restart();
    fork
      packet_end(1'b1, 1'b0, 1'b0, 1'b0);
      begin
        @(negedge clk);
        while (!u_lqe.u_band_a.done_delay[3])
          @(negedge clk);
        write = 1'b1;
        address = LQE_CONFIG;
        write_data = 32'h00081018;
        for (int k = 0; k < 4; k++) begin
          @(negedge clk);
          write = 1'b0;
          rate_a_trace[k] = {rate_a, lqe_enable, decision_event};
        end
      end
    join
    settle_and_check("enable cleared in the decision cycle of a rate change", 1'b0, 1, 3'd3, 3'd3);
    for (int k = 0; k < 4; k++)
      $display("     decision + %0d: rate A %0d, enable %0d, decision_event %0d", k + 1,
               rate_a_trace[k][4:2], rate_a_trace[k][1], rate_a_trace[k][0]);
    if (rate_a_trace[0][4:2] !== 3'd2 || rate_a_trace[1][4:2] !== 3'd3 || rate_a_trace[1][0] !== 1'b1)
      fail("enable cleared in a rate change: the decided rate does not last one cycle before the configured rate and its packet");

    // core reset clears the hold, and the first access after it
    write_register(LQE_CONFIG, CONFIG_HOLD);
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    expect_register(LQE_CONFIG, 32'h00081018, "first read after reset");
    write_register(LQE_CONFIG, CONFIG_HOLD);
    expect_register(LQE_CONFIG, CONFIG_HOLD, "write in the first cycle after reset");

    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d", failures);
    $finish;
  end

endmodule
