`timescale 1ns / 1ps

module lanesboro_tb;

  localparam string CASES = "tests/cases";

  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CONTROL = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] BAND_A_RATE = 8'h10;
  localparam logic [7:0] BAND_A_FRAME = 8'h11;
  localparam logic [7:0] BAND_A_BASE = 8'h13;
  localparam logic [7:0] LQE_CONFIG = 8'h20;
  localparam logic [7:0] LQE_STATUS = 8'h21;
  localparam logic [7:0] PACKET_COUNT = 8'h22;
  localparam logic [7:0] DROP_COUNT = 8'h23;
  localparam logic [7:0] CYCLE_COUNT = 8'h30;
  localparam logic [7:0] BUSY_COUNT = 8'h31;
  localparam logic [7:0] TRANSFORM_CYCLES = 8'h32;
  localparam logic [7:0] RETUNE_CYCLES = 8'h33;

  localparam logic [7:0] CORE_RESET = 8'hF0;
  localparam logic [7:0] CORE_RELEASE = 8'hF1;
  localparam logic [7:0] LINK_RESET = 8'hF2;

  localparam logic [31:0] ID_VALUE = 32'h4C484302;
  localparam logic [31:0] LQE_CONFIG_RESET = 32'h00081018;
  localparam logic [31:0] BAND_HOLD = 32'h02000000;

  // pins

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_enable = 1'b0;
  logic bist_enable = 1'b0;
  wire bist_done;
  wire bist_fail;
  wire band_a_sample_clk;
  wire [11:0] band_a_sample;
  wire band_a_sample_iq;
  wire band_a_ctl_clk;
  wire band_a_ctl_data;
  wire band_a_ctl_load;
  wire band_b_sample_clk;
  wire [11:0] band_b_sample;
  wire band_b_sample_iq;
  wire band_b_ctl_clk;
  wire band_b_ctl_data;
  wire band_b_ctl_load;
  wire host_rx_clk;
  wire [3:0] host_rx_data;
  wire host_rx_valid;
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

  front_end_model #(.NAME("band A")) u_front_a (
      .clk(clk),
      .sample_clk(band_a_sample_clk),
      .sample(band_a_sample),
      .sample_iq(band_a_sample_iq),
      .ctl_clk(band_a_ctl_clk),
      .ctl_data(band_a_ctl_data),
      .ctl_load(band_a_ctl_load)
  );

  front_end_model #(.NAME("band B")) u_front_b (
      .clk(clk),
      .sample_clk(band_b_sample_clk),
      .sample(band_b_sample),
      .sample_iq(band_b_sample_iq),
      .ctl_clk(band_b_ctl_clk),
      .ctl_data(band_b_ctl_data),
      .ctl_load(band_b_ctl_load)
  );

  host_link_model u_host (
      .rx_clk(host_rx_clk),
      .rx_data(host_rx_data),
      .rx_valid(host_rx_valid),
      .rx_ready(host_rx_ready),
      .tx_clk(host_tx_clk),
      .tx_data(host_tx_data),
      .tx_valid(host_tx_valid)
  );

  // clock and run control

  real period_ns = 8.547;
  string test_name = "";
  longint cycle = 0;
  longint watchdog_cycles = 2_000_000;
  bit finished = '0;
  bit failed = '0;
  bit passed = '0;
  bit allow_damaged = '0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle++;
    if (cycle > watchdog_cycles && !finished) fail($sformatf("watchdog after %0d clk cycles", cycle));
  end

  function automatic void fail(input string message);
    $display("check failed: %s (at %0t, cycle %0d)", message, $time, cycle);
    failed = 1'b1;
    if (!finished) begin
      finished = 1'b1;
      $finish;
    end
  endfunction

  task automatic pass();
    check_monitors();
    if (!finished) begin
      finished = 1'b1;
      passed = 1'b1;
      $display("test %s: %0d clk cycles", test_name, cycle);
      $finish;
    end
  endtask

  final begin
    if (passed && !failed) $display("BENCH PASS");
    else $display("BENCH FAIL");
  end

  task automatic check_monitors();
    if (u_front_a.errors != 0) fail(u_front_a.first_error);
    if (u_front_b.errors != 0) fail(u_front_b.first_error);
    if (u_host.unknown_packets != 0) fail("packet of unknown type or length from the chip");
    if (u_host.damaged_packets != 0 && !allow_damaged) fail("damaged packet from the chip");
    if (u_host.short_gaps != 0) fail("fewer than three idle cycles between packets from the chip");
  endtask

  task automatic wait_cycles(input longint count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_host_cycles(input int count);
    repeat (count) @(posedge host_rx_clk);
  endtask

  // test pins: bist_done and bist_fail change once per BIST run and then hold

  int bist_done_changes = 0;
  int bist_fail_changes = 0;
  logic previous_bist_done = '0;
  logic previous_bist_fail = '0;

  always @(negedge clk) begin
    if (bist_enable && rst_n) begin
      if (bist_done !== previous_bist_done) bist_done_changes++;
      if (bist_fail !== previous_bist_fail) bist_fail_changes++;
      if (bist_done_changes > 1 || bist_fail_changes > 1) fail("BIST result changed more than once");
      if (previous_bist_done && bist_fail !== previous_bist_fail) fail("bist_fail changed after bist_done");
    end else begin
      bist_done_changes = 0;
      bist_fail_changes = 0;
    end
    previous_bist_done = bist_done;
    previous_bist_fail = bist_fail;
  end

  // expected results from the reference model

  logic [31:0] expect_memory [0:65535];
  logic [7:0] table_bytes [0:32 * 38 - 1];
  logic [31:0] register_file [0:3 * 64];
  int register_count = 0;
  logic [7:0] register_address [$];
  logic [31:0] register_reset [$];
  logic [31:0] register_mask [$];
  logic [7:0] config_address [$];
  logic [31:0] config_value [$];
  bit timed_read [$];
  int timed_band [$];
  int timed_word [$];
  logic [7:0] timed_address [$];
  logic [31:0] timed_value [$];
  logic [31:0] timed_mask [$];
  int decision_band [$];
  int decision_ordinal [$];
  int decision_symbols [$];
  int decision_offset [$];
  logic [7:0] decision_address [$];
  logic [31:0] decision_value [$];
  int stream_words [2] = '{0, 0};
  int signal_word [2] = '{0, 0};
  logic [8:0] expected_bytes [2][$];
  int expected_lengths [2][$];
  logic [23:0] commit_word [2][$];
  int commit_earliest [2][$];
  int commit_latest [2][$];
  int minimum_commits [2] = '{0, 0};
  int expected_shifts [2] = '{-1, -1};
  int run_band = -1;
  int run_word = 0;
  int hold_word [2] = '{0, 0};
  int extra_start_commits [2] = '{0, 0};
  logic [39:0] expected_link_quality [$];
  logic [7:0] check_address [$];
  logic [31:0] check_value [$];
  logic [31:0] check_mask [$];

  // register table of the interface specification: address, reset value, writable bits
  task automatic load_model_tables();
    $readmemh({CASES, "/table_packets.hex"}, table_bytes);
    $readmemh({CASES, "/registers.hex"}, register_file);
    register_count = int'(register_file[0]);
    for (int k = 0; k < register_count; k++) begin
      register_address.push_back(8'(register_file[1 + 3 * k]));
      register_reset.push_back(register_file[2 + 3 * k]);
      register_mask.push_back(register_file[3 + 3 * k]);
    end
  endtask

  task automatic clear_case();
    config_address.delete();
    config_value.delete();
    timed_read.delete();
    timed_band.delete();
    timed_word.delete();
    timed_address.delete();
    timed_value.delete();
    timed_mask.delete();
    decision_band.delete();
    decision_ordinal.delete();
    decision_symbols.delete();
    decision_offset.delete();
    decision_address.delete();
    decision_value.delete();
    for (int band = 0; band < 2; band++) begin
      expected_bytes[band].delete();
      expected_lengths[band].delete();
      commit_word[band].delete();
      commit_earliest[band].delete();
      commit_latest[band].delete();
      minimum_commits[band] = 0;
      expected_shifts[band] = -1;
      hold_word[band] = 0;
      extra_start_commits[band] = 0;
    end
    run_band = -1;
    expected_link_quality.delete();
    check_address.delete();
    check_value.delete();
    check_mask.delete();
  endtask

  task automatic load_case(input string name);
    int position = 0;
    int count;
    logic [7:0] kind;
    for (int k = 0; k < 65536; k++) expect_memory[k] = 32'hFFFFFFFF;
    $readmemh({CASES, "/", name, "/expect.hex"}, expect_memory);
    while (1) begin
      kind = expect_memory[position][31:24];
      count = int'(expect_memory[position][23:0]);
      position++;
      case (kind)
        8'h01: for (int k = 0; k < count; k += 2) begin
          config_address.push_back(8'(expect_memory[position + k]));
          config_value.push_back(expect_memory[position + k + 1]);
        end
        8'h02: begin
          stream_words[expect_memory[position]] = int'(expect_memory[position + 1]);
          signal_word[expect_memory[position]] = int'(expect_memory[position + 2]);
        end
        8'h03, 8'h04: begin
          timed_read.push_back(kind[2]);
          timed_band.push_back(int'(expect_memory[position]));
          timed_word.push_back(int'(expect_memory[position + 1]));
          timed_address.push_back(8'(expect_memory[position + 2]));
          timed_value.push_back(expect_memory[position + 3]);
          timed_mask.push_back(kind[2] ? expect_memory[position + 4] : 32'h0);
        end
        8'h05: begin
          decision_band.push_back(int'(expect_memory[position]));
          decision_ordinal.push_back(int'(expect_memory[position + 1]));
          decision_symbols.push_back(int'(expect_memory[position + 2]));
          decision_offset.push_back(int'(expect_memory[position + 3]));
          decision_address.push_back(8'(expect_memory[position + 4]));
          decision_value.push_back(expect_memory[position + 5]);
        end
        8'h10, 8'h11: begin
          for (int k = 0; k < count; k++) expected_bytes[kind[0]].push_back(9'(expect_memory[position + k]));
          expected_lengths[kind[0]].push_back(count);
        end
        8'h20, 8'h21: begin
          commit_word[kind[0]].push_back(24'(expect_memory[position]));
          commit_earliest[kind[0]].push_back(int'(expect_memory[position + 1]));
          commit_latest[kind[0]].push_back(int'(expect_memory[position + 2]));
        end
        8'h06: begin
          run_band = int'(expect_memory[position]);
          run_word = int'(expect_memory[position + 1]);
        end
        8'h07: hold_word[expect_memory[position]] = int'(expect_memory[position + 1]);
        8'h22: minimum_commits[expect_memory[position]] = int'(expect_memory[position + 1]);
        8'h23: expected_shifts[expect_memory[position]] = int'(expect_memory[position + 1]);
        8'h30: expected_link_quality.push_back({expect_memory[position][7:0], expect_memory[position + 1][7:0],
                                                expect_memory[position + 2][7:0], expect_memory[position + 3][7:0],
                                                expect_memory[position + 4][7:0]});
        8'h40: begin
          check_address.push_back(8'(expect_memory[position]));
          check_value.push_back(expect_memory[position + 1]);
          check_mask.push_back(expect_memory[position + 2]);
        end
        8'hFF: break;
        default: begin
          fail($sformatf("case %s: record %h at %0d", name, kind, position - 1));
          break;
        end
      endcase
      position += count;
    end
    u_front_a.load_stream({CASES, "/", name, "/band_a.hex"}, stream_words[0]);
    u_front_b.load_stream({CASES, "/", name, "/band_b.hex"}, stream_words[1]);
  endtask

  // register access

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    u_host.write_register(address, value);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    logic [7:0] reply;
    bit ok;
    u_host.request_register(address);
    u_host.wait_reply(reply, value, ok);
    if (!ok) fail($sformatf("no reply to the read of register %h", address));
    if (reply != address) fail($sformatf("reply for register %h to the read of %h", reply, address));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] value,
                                 input logic [31:0] mask = 32'hFFFFFFFF);
    logic [31:0] seen;
    read_register(address, seen);
    if ((seen & mask) !== (value & mask)) begin
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, seen, value, mask));
    end
  endtask

  task automatic expect_no_reply(input logic [7:0] address);
    logic [7:0] reply;
    logic [31:0] value;
    bit ok;
    u_host.request_register(address);
    u_host.wait_reply(reply, value, ok, 400);
    if (ok) fail($sformatf("reply %h from register %h, which has none", value, address));
  endtask

  task automatic set_run(input bit run);
    write_register(CONTROL, {31'b0, run});
  endtask

  // boot

  // port checks stop before a reset reaches the sample clocks
  task automatic hold_checks();
    u_front_a.allow_gap = 1'b1;
    u_front_b.allow_gap = 1'b1;
  endtask

  // the streams restart at the first sample clock edge, so this waits until the clocks have stopped
  task automatic restart_fronts(input bit use_stream, input int noise);
    hold_checks();
    if (band_a_sample_clk || band_b_sample_clk) @(negedge band_a_sample_clk);
    repeat (10) @(negedge clk);
    if (band_a_sample_clk || band_b_sample_clk) fail("sample clocks running when the streams restart");
    u_front_a.restart(use_stream, noise);
    u_front_b.restart(use_stream, noise);
  endtask

  task automatic expect_core_ports_low(input string during);
    if (band_a_sample_clk || band_b_sample_clk) fail({"sample clock running during ", during});
    if (band_a_ctl_clk || band_b_ctl_clk) fail({"control clock running during ", during});
    if (band_a_ctl_data || band_b_ctl_data || band_a_ctl_load || band_b_ctl_load) begin
      fail({"control data or load high during ", during});
    end
    if (host_rx_ready) fail({"host_rx_ready high during ", during});
    if (bist_done || bist_fail) fail({"BIST result high during ", during});
  endtask

  task automatic expect_host_ports_low(input string during);
    if (host_tx_valid || host_tx_data != 4'h0) fail({"transmitter active during ", during});
    if (host_rx_ready) fail({"host_rx_ready high during ", during});
  endtask

  task automatic expect_tx_clock_follows(input string during);
    repeat (4) begin
      @(posedge host_rx_clk);
      #1;
      if (host_tx_clk !== 1'b1) fail({"host_tx_clk does not follow host_rx_clk during ", during});
      @(negedge host_rx_clk);
      #1;
      if (host_tx_clk !== 1'b0) fail({"host_tx_clk does not follow host_rx_clk during ", during});
    end
  endtask

  // the sample clocks start with a rising edge in the first cycle after the core reset ends
  task automatic expect_core_restart(input int bound_cycles, input string after);
    int waited = 0;
    while (!band_a_sample_clk && waited < bound_cycles) begin
      @(negedge clk);
      waited++;
    end
    if (!band_a_sample_clk || !band_b_sample_clk) begin
      fail($sformatf("sample clocks not running %0d clk cycles after %s", bound_cycles, after));
    end
    @(negedge clk);
    u_front_a.allow_gap = 1'b0;
    u_front_b.allow_gap = 1'b0;
  endtask

  // the negative edge inside host cycle k, cycle 0 being that of the latest packet's last nibble
  task automatic at_host_cycle(input int k);
    wait_host_cycle(u_host.last_nibble_cycle + k - 1);
    @(negedge host_rx_clk);
  endtask

  task automatic wait_host_cycle(input longint target);
    while (u_host.rx_cycle < target) begin
      @(posedge host_rx_clk);
      #1;
    end
  endtask

  // core reset acts at the end of cycle 2: transmitter and host_rx_ready low from cycle 3
  task automatic send_core_reset();
    u_host.link_control(CORE_RESET);
    at_host_cycle(3);
    expect_host_ports_low("core reset, cycle 3");
    at_host_cycle(4);
    expect_core_ports_low("core reset, cycle 4");
  endtask

  // the core leaves reset two clk edges after the end of cycle 2, host_rx_ready is high from cycle 6
  task automatic send_core_release(input int idle_cycles = 1);
    u_host.link_control(CORE_RELEASE, idle_cycles);
    wait_host_cycle(u_host.last_nibble_cycle + 2);
    expect_core_restart(5, "the end of cycle 2 after core release");
    at_host_cycle(6);
    if (!host_rx_ready) fail("host_rx_ready low in cycle 6 after core release");
  endtask

  task automatic wait_ready(input int bound_cycles, input string after);
    int waited = 0;
    while (!u_host.ready_seen && waited < bound_cycles) begin
      @(posedge host_rx_clk);
      waited++;
    end
    if (!u_host.ready_seen) fail($sformatf("host_rx_ready low %0d cycles after %s", bound_cycles, after));
  endtask

  // From a random start a reset net can begin low and never fall. In a zero-delay simulation an
  // asynchronous reset acts on its falling edge or at a clock edge, so a register whose clock is
  // gated off during reset (the memory collars, the flat netlist's clock-gated registers) then
  // keeps its random start, where the silicon's level-sensitive reset clears it. A first reset
  // and release bring the core, host and host power-on resets high, so that the reset that
  // follows reaches every register through a falling edge.
  task automatic power_on(input bit use_stream, input int noise = 40);
    hold_checks();
    rst_n = 1'b0;
    wait_host_cycles(3);
    rst_n = 1'b1;
    wait_host_cycles(4);
    rst_n = 1'b0;
    u_front_a.restart(use_stream, noise);
    u_front_b.restart(use_stream, noise);
    wait_cycles(24);
    expect_core_ports_low("rst_n low");
    expect_host_ports_low("rst_n low");
    expect_tx_clock_follows("rst_n low");
    @(negedge clk);
    rst_n = 1'b1;
    expect_core_restart(6, "rst_n");
    wait_ready(12, "rst_n");
  endtask

  // both tables from the model's packets, or wrong words where a test wants them rewritten later
  task automatic load_tables(input bit damaged = 1'b0, input int damaged_packet = 0);
    logic [31:0] words [8];
    for (int start = 0; start < 256; start += 8) begin
      if (damaged && (damaged_packet < 0 || start / 8 == damaged_packet)) begin
        for (int k = 0; k < 8; k++) words[k] = 32'h1234_5678 ^ (32'(start + k) * 32'h0101_0101);
        u_host.table_write(8'h03, 8'(start), words);
      end else begin
        table_packet(start);
      end
    end
  endtask

  task automatic table_packet(input int start);
    logic [7:0] data [$];
    for (int k = 0; k < 38; k++) data.push_back(table_bytes[(start / 8) * 38 + k]);
    u_host.send(data);
  endtask

  task automatic configure();
    foreach (config_address[k]) write_register(config_address[k], config_value[k]);
  endtask

  task automatic start_run(input string after);
    set_run(1'b1);
    foreach (signal_word[band]) begin
      int index = band == 0 ? u_front_a.word_index : u_front_b.word_index;
      if (index + 400 > signal_word[band]) begin
        fail($sformatf("run set at word %0d of band %0d, too late for the signal at %0d (%s)", index, band,
                       signal_word[band], after));
      end
    end
  endtask

  // results

  task automatic compare_received();
    for (int band = 0; band < 2; band++) begin
      while (u_host.received_lengths[band].size() != 0) begin
        int length = u_host.received_lengths[band].pop_front();
        int expected;
        if (expected_lengths[band].size() == 0) begin
          fail($sformatf("unexpected packet from band %0d", band));
          break;
        end
        expected = expected_lengths[band].pop_front();
        if (length != expected) begin
          fail($sformatf("band %0d packet of %0d bytes, expected %0d", band, length, expected));
        end
        for (int k = 0; k < length; k++) begin
          logic [7:0] seen = u_host.received_bytes[band].pop_front();
          logic [8:0] wanted = expected_bytes[band].pop_front();
          if (!wanted[8] && seen != wanted[7:0]) begin
            fail($sformatf("band %0d packet byte %0d is %h, expected %h", band, k, seen, wanted[7:0]));
          end
        end
        $display("band %0d packet of %0d bytes received at %0t", band, length, $time);
      end
    end
    while (u_host.link_quality.size() != 0) begin
      logic [39:0] seen = u_host.link_quality.pop_front();
      if (expected_link_quality.size() == 0) begin
        fail($sformatf("unexpected link-quality packet %h", seen));
        break;
      end
      if (seen != expected_link_quality[0]) begin
        fail($sformatf("link-quality packet %h, expected %h", seen, expected_link_quality[0]));
      end
      void'(expected_link_quality.pop_front());
      $display("link-quality packet %h received at %0t", seen, $time);
    end
  endtask

  function automatic int commits(input int band);
    return band == 0 ? u_front_a.commit_count : u_front_b.commit_count;
  endfunction

  function automatic bit finished_expected();
    return expected_lengths[0].size() == 0 && expected_lengths[1].size() == 0
           && expected_link_quality.size() == 0
           && commits(0) >= minimum_commits[0] + extra_start_commits[0]
           && commits(1) >= minimum_commits[1] + extra_start_commits[1];
  endfunction

  task automatic report_state();
    logic [31:0] value;
    foreach (register_address[k]) begin
      if (register_address[k] >= STATUS && register_mask[k] == 0) begin
        read_register(register_address[k], value);
        $display("register %h reads %h", register_address[k], value);
      end
    end
    for (int band = 0; band < 2; band++) begin
      for (int k = 0; k < commits(band); k++) begin
        int model = k - extra_start_commits[band];
        $display("band %0d commit %0d: %h at sample word %0d, model %h from %0d to %0d", band, k,
                 band == 0 ? u_front_a.committed[k] : u_front_b.committed[k],
                 band == 0 ? u_front_a.committed_index[k] : u_front_b.committed_index[k],
                 model < 0 ? commit_word[band][0]
                           : model < commit_word[band].size() ? commit_word[band][model] : 24'h0,
                 model < 0 || model >= commit_word[band].size() ? 0 : commit_earliest[band][model],
                 model < 0 || model >= commit_word[band].size() ? 0 : commit_latest[band][model]);
      end
    end
  endtask

  task automatic wait_expected(input longint bound_cycles);
    longint start = cycle;
    while (!finished_expected()) begin
      wait_cycles(500);
      compare_received();
      if (cycle - start > bound_cycles) begin
        report_state();
        fail($sformatf("expected results missing: packets %0d/%0d, link quality %0d, commits %0d/%0d and %0d/%0d",
                       expected_lengths[0].size(), expected_lengths[1].size(), expected_link_quality.size(),
                       commits(0), minimum_commits[0] + extra_start_commits[0],
                       commits(1), minimum_commits[1] + extra_start_commits[1]));
      end
    end
    wait_cycles(3000);
    compare_received();
  endtask

  task automatic check_commits();
    for (int band = 0; band < 2; band++) begin
      int count = commits(band);
      int expected_count = commit_word[band].size() + extra_start_commits[band];
      if (count > expected_count) fail($sformatf("band %0d committed %0d words, at most %0d expected", band, count,
                                                 expected_count));
      for (int k = 0; k < count; k++) begin
        int model = k < extra_start_commits[band] ? 0 : k - extra_start_commits[band];
        logic [23:0] word = band == 0 ? u_front_a.committed[k] : u_front_b.committed[k];
        int index = band == 0 ? u_front_a.committed_index[k] : u_front_b.committed_index[k];
        if (word != commit_word[band][model]) begin
          fail($sformatf("band %0d commit %0d is %h, expected %h", band, k, word, commit_word[band][model]));
        end
        if (index < commit_earliest[band][model] || index > commit_latest[band][model]) begin
          fail($sformatf("band %0d commit %0d at sample word %0d, expected %0d to %0d", band, k, index,
                         commit_earliest[band][model], commit_latest[band][model]));
        end
      end
      if (expected_shifts[band] >= 0) begin
        int shifted = band == 0 ? u_front_a.shift_count : u_front_b.shift_count;
        if (shifted != expected_shifts[band]) begin
          fail($sformatf("band %0d shifted %0d control words, expected %0d", band, shifted, expected_shifts[band]));
        end
      end
      $display("band %0d: %0d control words committed as the model expects", band, count);
      for (int k = extra_start_commits[band] + 1; k < count; k++) begin
        int model = k - extra_start_commits[band];
        int index = band == 0 ? u_front_a.committed_index[k] : u_front_b.committed_index[k];
        $display("band %0d retune %0d: %0d sample words after the frame's last word", band, model,
                 index - commit_earliest[band][model]);
      end
    end
  endtask

  task automatic check_registers();
    foreach (check_address[k]) begin
      expect_register(check_address[k], check_value[k], check_mask[k]);
      if (!failed) $display("register %h reads %h under mask %h as the model expects", check_address[k], check_value[k],
               check_mask[k]);
    end
  endtask

  task automatic report_figures(input bit transform);
    logic [31:0] value;
    if (transform) begin
      read_register(TRANSFORM_CYCLES, value);
      if (value == 0) fail("no 512-point transform recorded in TRANSFORM_CYCLES");
      $display("FIGURE transform_cycles %0d", value);
    end
    if (commit_word[0].size() > 1 || commit_word[1].size() > 1) begin
      read_register(RETUNE_CYCLES, value);
      if ((commit_word[0].size() > 1 && value[7:0] == 0) || (commit_word[1].size() > 1 && value[15:8] == 0)) begin
        fail($sformatf("RETUNE_CYCLES %h misses a band that retuned", value));
      end
      $display("FIGURE retune_cycles %0d", value[7:0] > value[15:8] ? value[7:0] : value[15:8]);
    end
  endtask

  // runs

  // registers written or read in the middle of a frame, at sample words the model chose
  bit decision_writes = '0;
  int decisions_done = 0;
  int timed_done = 0;

  task automatic timed_accesses();
    timed_done = 0;
    if (decision_writes) return;
    foreach (timed_band[k]) begin
      while ((timed_band[k] == 0 ? u_front_a.word_index : u_front_b.word_index) < timed_word[k]) begin
        @(posedge host_rx_clk);
      end
      if (timed_read[k]) begin
        expect_register(timed_address[k], timed_value[k], timed_mask[k]);
        $display("register %h read as %h under mask %h at sample word %0d of band %0d", timed_address[k],
                 timed_value[k], timed_mask[k], timed_band[k] == 0 ? u_front_a.word_index : u_front_b.word_index,
                 timed_band[k]);
      end else begin
        write_register(timed_address[k], timed_value[k]);
        $display("register %h written with %h at sample word %0d of band %0d", timed_address[k], timed_value[k],
                 timed_band[k] == 0 ? u_front_a.word_index : u_front_b.word_index, timed_band[k]);
      end
      timed_done++;
    end
  endtask

  task automatic run_stream_case(input bit transform, input longint bound_cycles, input bit figures = 1'b1);
    power_on(1'b1, 0);
    load_tables();
    configure();
    if (run_band >= 0) begin
      while ((run_band == 0 ? u_front_a.word_index : u_front_b.word_index) < run_word) @(posedge host_rx_clk);
    end
    start_run("boot");
    fork
      timed_accesses();
    join_none
    wait_expected(bound_cycles);
    while (u_front_a.word_index < hold_word[0] || u_front_b.word_index < hold_word[1]) begin
      wait_cycles(500);
      compare_received();
    end
    if (!decision_writes && timed_done != timed_band.size()) begin
      fail($sformatf("%0d of %0d timed register accesses made", timed_done, timed_band.size()));
    end
    if (decision_writes && decisions_done != decision_band.size()) begin
      fail($sformatf("%0d of %0d decision-cycle writes made", decisions_done, decision_band.size()));
    end
    check_commits();
    check_registers();
    if (figures) report_figures(transform);
  endtask

  // synchronisation only on a preamble: run set inside a frame's payload, chirps without a preamble
  task automatic run_frame_cases();
    clear_case();
    load_case("mid_frame");
    run_stream_case(1'b0, 450_000, 1'b0);
    clear_case();
    load_case("no_preamble");
    run_stream_case(1'b0, 200_000, 1'b0);
  endtask

  // Band hold set while band B qualifies for the preferred band and cleared later (the model's
  // band_hold case). A wrapper bench can place the writes at packet decisions instead.
  task automatic test_band_hold();
    clear_case();
    load_case("band_hold");
    run_stream_case(1'b0, 500_000);
  endtask

  // further stream cases in one run, since the bench is limited to twelve runs
  task automatic test_stream_case(input string name, input bit transform, input longint bound_cycles);
    clear_case();
    load_case(name);
    run_stream_case(transform, bound_cycles, 1'b0);
  endtask

  task automatic test_workload();
    logic [31:0] cycles_before, busy_before, cycles_after, busy_after;
    realtime window_start, window_end;
    power_on(1'b1, 0);
    load_tables();
    configure();
    start_run("boot");
    wait_cycles(20_000);
    window_start = $realtime;
    write_register(CYCLE_COUNT, 0);
    read_register(CYCLE_COUNT, cycles_before);
    read_register(BUSY_COUNT, busy_before);
    wait_cycles(100_000);
    write_register(CYCLE_COUNT, 0);
    window_end = $realtime;
    read_register(CYCLE_COUNT, cycles_after);
    read_register(BUSY_COUNT, busy_after);
    if (cycles_after - cycles_before < 100_000 || cycles_after - cycles_before > 101_000) begin
      fail($sformatf("CYCLE_COUNT advanced by %0d over a window of about 100200 cycles",
                     cycles_after - cycles_before));
    end
    if (busy_after - busy_before > cycles_after - cycles_before) begin
      fail("BUSY_COUNT advanced faster than CYCLE_COUNT");
    end
    $display("FIGURE engine_busy_pct %0d",
             64'(busy_after - busy_before) * 100 / 64'(cycles_after - cycles_before));
    $display("FIGURE workload_start_ns %0d", longint'(window_start));
    $display("FIGURE workload_end_ns %0d", longint'(window_end));
    expect_register(STATUS, 32'h0, 32'h3);
    check_commits();
    check_registers();
    report_figures(1'b1);
  endtask

  // the transform under way when run is cleared still reads the old table, and the table write waits for it
  task automatic test_review();
    logic [31:0] value;
    longint held;
    int polls = 0;
    power_on(1'b1, 0);
    load_tables(1'b1, 0);
    configure();
    start_run("boot");
    do begin
      read_register(STATUS, value);
      polls++;
    end while (value[2] && polls < 400);
    if (value[2]) fail("engine idle with both bands acquiring");
    wait_cycles(1100);
    set_run(1'b0);
    read_register(STATUS, value);
    if (value[2]) fail("engine idle just after run was cleared, no transform to wait for");

    // the read behind the table write is answered only once the write has waited for the engine
    table_packet(0);
    held = cycle;
    read_register(STATUS, value);
    held = cycle - held;
    $display("reply behind the table write after %0d cycles, STATUS %h", held, value);
    if (!value[2]) fail("table write executed while the engine was busy");
    if (held < 500) fail("table write not held behind the transform");
    expect_register(DROP_COUNT, 32'h0, 32'h0000FF00);
    extra_start_commits = '{1, 1};
    start_run("table rewrite");
    wait_expected(900_000);
    check_commits();
    check_registers();
    report_figures(1'b1);
  endtask

  task automatic test_boot();
    logic [31:0] value, first, second;
    power_on(1'b0);
    for (int k = 0; k < register_count; k++) expect_register(register_address[k], register_reset[k]);
    write_register(ID, 32'h0);
    expect_register(ID, ID_VALUE);
    expect_no_reply(8'h05);
    expect_no_reply(8'hFF);
    write_register(8'h05, 32'hFFFFFFFF);
    for (int k = 0; k < register_count; k++) begin
      if (register_mask[k] == 0 || register_address[k] == CONTROL) continue;
      write_register(register_address[k], 32'hFFFFFFFF);
      expect_register(register_address[k], register_mask[k]);
      write_register(register_address[k], 32'hA5A5A5A5 ^ 32'(k));
      expect_register(register_address[k], (32'hA5A5A5A5 ^ 32'(k)) & register_mask[k]);
      write_register(register_address[k], register_reset[k]);
    end
    write_register(CONTROL, 32'hFFFFFFFE);
    expect_register(CONTROL, 32'h0);
    expect_register(STATUS, 32'h4);
    load_tables();
    configure();
    foreach (config_address[k]) expect_register(config_address[k], config_value[k]);
    start_run("boot");
    expect_register(CONTROL, 32'h1);
    table_packet(8);
    expect_register(DROP_COUNT, 32'h0000_0100);
    table_packet(16);
    expect_register(DROP_COUNT, 32'h0000_0200);
    write_register(CYCLE_COUNT, 32'hFFFF_FFFF);
    read_register(CYCLE_COUNT, first);
    if (first == 0 || first == 32'hFFFF_FFFF) fail($sformatf("CYCLE_COUNT copy reads %h", first));
    wait_cycles(5000);
    write_register(CYCLE_COUNT, 0);
    read_register(CYCLE_COUNT, second);
    if (second - first < 5000 || second - first > 8000) begin
      fail($sformatf("CYCLE_COUNT advanced by %0d over about 5600 cycles", second - first));
    end
    read_register(BUSY_COUNT, value);
    if (value > second) fail("BUSY_COUNT above CYCLE_COUNT");
    wait_cycles(2000);
    check_commits();
  endtask

  // damaged packets aimed at BAND_A_BASE, each to be discarded whole
  task automatic send_damaged_packets();
    logic [7:0] data [$];
    data = u_host.packet(8'h01, '{BAND_A_BASE, 8'h11, 8'h22, 8'h33, 8'h00});
    data[data.size() - 1] ^= 8'h01;
    u_host.send(data);
    expect_register(BAND_A_BASE, 32'h0);
    data = u_host.packet(8'h01, '{BAND_A_BASE, 8'h44, 8'h55, 8'h66, 8'h00});
    u_host.send(data, 1'b1, 11);
    expect_register(BAND_A_BASE, 32'h0);
    u_host.send(data, 1'b1, 2 * data.size() - 2);
    expect_register(BAND_A_BASE, 32'h0);
    u_host.send(data, 1'b1, 2 * data.size() + 1);
    expect_register(BAND_A_BASE, 32'h0);
    data = u_host.packet(8'h01, '{BAND_A_BASE, 8'h77, 8'h88, 8'h99, 8'h00});
    data[1] = 8'h04;
    u_host.send(data);
    expect_register(BAND_A_BASE, 32'h0);
    data.delete();
    for (int k = 0; k < 35; k++) data.push_back(k == 0 ? BAND_A_BASE : 8'h5A);
    u_host.send(u_host.packet(8'h01, data));
    expect_register(BAND_A_BASE, 32'h0);
    u_host.send(u_host.packet(8'h05, '{BAND_A_BASE, 8'hAA, 8'hBB, 8'hCC, 8'h00}));
    expect_register(BAND_A_BASE, 32'h0);
    data = u_host.packet(8'h01, '{BAND_A_BASE, 8'h01, 8'h02, 8'h03, 8'h00});
    data[3] ^= 8'h80;
    u_host.send(data);
    write_register(BAND_A_BASE, 32'h00C0FFEE);
    expect_register(BAND_A_BASE, 32'h00C0FFEE);
  endtask

  task automatic test_host_link();
    logic [31:0] value;
    int low_cycles = 0;
    power_on(1'b0);
    load_tables(1'b1, -1);
    write_register(BAND_A_RATE, 0);
    write_register(8'h18, 0);
    start_run("boot");
    wait_cycles(1500);
    set_run(1'b0);
    fork
      for (int start = 0; start < 64; start += 8) table_packet(start);
      repeat (1200) begin
        @(posedge host_rx_clk);
        if (!u_host.ready_seen) low_cycles++;
      end
    join
    if (low_cycles < 100) begin
      fail($sformatf("host_rx_ready low for only %0d cycles behind held table writes", low_cycles));
    end

    // link control while host_rx_ready is low
    hold_checks();
    table_packet(64);
    send_core_reset();
    if (u_host.ready_at_start) fail("host_rx_ready high when the core reset packet started");
    restart_fronts(1'b1, 0);
    send_core_release();
    expect_register(CONTROL, 32'h0);
    expect_register(BAND_A_RATE, 32'h0);
    expect_register(DROP_COUNT, 32'h0);

    send_damaged_packets();
    write_register(BAND_A_BASE, 32'h0);
    load_tables();
    configure();
    start_run("reload after core reset");
    wait_expected(600_000);
    check_commits();
    check_registers();
    report_figures(1'b0);
  endtask

  // replies keep the transmitter busy so a reset lands inside a packet
  task automatic reads_until_transmitting(input int limit);
    int count = 0;
    while (!u_host.tx_active && count < limit) begin
      u_host.request_register(BAND_A_FRAME);
      count++;
    end
    if (!u_host.tx_active) fail("transmitter idle behind register reads");
  endtask

  task automatic boot_quiet();
    load_tables();
    configure();
    set_run(1'b1);
  endtask

  // rst_n inside a packet whose tail is a whole register write; the host domain leaves reset two
  // edges after rst_n rises, so with an offset of 2 the tail starts at the receiver's first edge
  task automatic rst_n_inside_packet(input int release_offset);
    logic [7:0] burst [$];
    logic [7:0] tail [$];
    int started = u_host.packets_started;
    for (int k = 0; k < 20; k++) burst.push_back(8'hA0 + 8'(k));
    tail = u_host.packet(8'h01, '{BAND_A_BASE, 8'hAD, 8'h0B, 8'h00, 8'h00});
    foreach (tail[k]) burst.push_back(tail[k]);
    fork
      u_host.send(burst);
      begin
        while (u_host.packets_started == started) @(posedge host_rx_clk);
        wait_host_cycle(u_host.first_nibble_cycle + 6);
        hold_checks();
        #2;
        rst_n = 1'b0;
        u_front_a.restart(1'b0, 40);
        u_front_b.restart(1'b0, 40);
        wait_cycles(30);
        expect_core_ports_low("rst_n low");
        expect_host_ports_low("rst_n low");
        wait_host_cycle(u_host.first_nibble_cycle + 40 - release_offset);
        #2;
        rst_n = 1'b1;
        expect_core_restart(6, "rst_n");
      end
    join
    wait_ready(12, "rst_n");
    expect_register(ID, ID_VALUE);
    expect_register(BAND_A_BASE, 32'h0);
    expect_register(CONTROL, 32'h0);
  endtask

  task automatic test_reset_core();
    allow_damaged = 1'b1;
    power_on(1'b0);
    boot_quiet();

    rst_n_inside_packet(2);
    rst_n_inside_packet(3);
    configure();
    set_run(1'b1);
    write_register(LQE_CONFIG, LQE_CONFIG_RESET | BAND_HOLD);
    expect_register(LQE_CONFIG, LQE_CONFIG_RESET | BAND_HOLD);

    // core reset alone, with replies in flight and band hold set
    reads_until_transmitting(20);
    hold_checks();
    send_core_reset();
    restart_fronts(1'b1, 0);
    expect_tx_clock_follows("core reset");
    wait_cycles(300);
    expect_core_ports_low("core reset");
    expect_host_ports_low("core reset");
    u_host.reply_address.delete();
    u_host.reply_data.delete();
    send_core_release();

    // the first access starts in cycle 7, the first in which the host may start a packet
    begin
      longint start = u_host.last_nibble_cycle;
      expect_register(LQE_CONFIG, LQE_CONFIG_RESET);
      if (u_host.first_nibble_cycle != start + 6) begin
        fail($sformatf("read after core release started in cycle %0d, not 7", u_host.first_nibble_cycle - start + 1));
      end
    end
    for (int k = 0; k < register_count; k++) expect_register(register_address[k], register_reset[k]);

    // tables are reloaded before run is set again
    load_tables();
    configure();
    start_run("core release");
    wait_expected(500_000);
    check_commits();
    check_registers();
    report_figures(1'b0);
  endtask

  task automatic test_reset_link();
    logic [31:0] value;
    longint start;
    int words;
    allow_damaged = 1'b1;
    power_on(1'b0);
    boot_quiet();

    // link reset inside a transmitted packet
    // the host domain is in reset in cycles 3 to 8 and host_rx_ready is high from cycle 10
    reads_until_transmitting(20);
    u_host.link_control(LINK_RESET);
    start = u_host.last_nibble_cycle;
    words = u_front_a.word_index;
    for (int k = 3; k <= 8; k++) begin
      at_host_cycle(k);
      if (host_tx_valid || host_tx_data != 4'h0) fail($sformatf("transmitter active in cycle %0d of link reset", k));
      if (host_rx_ready) fail($sformatf("host_rx_ready high in cycle %0d of link reset", k));
    end
    if (u_front_a.word_index == words) fail("sample clock stopped during link reset");
    u_host.reply_address.delete();
    u_host.reply_data.delete();
    at_host_cycle(10);
    if (!host_rx_ready) fail("host_rx_ready low in cycle 10 after link reset");
    u_host.send_packet(8'h02, '{CONTROL}, 1'b1, 1);
    if (u_host.first_nibble_cycle != start + 10) fail("read after link reset not started in cycle 11");
    begin
      logic [7:0] reply;
      bit ok;
      u_host.wait_reply(reply, value, ok);
      if (!ok || reply != CONTROL || value != 32'h1) fail("register read after link reset");
    end
    foreach (config_address[k]) expect_register(config_address[k], config_value[k]);

    // core reset, link reset and core release at the minimum spacing
    hold_checks();
    u_host.link_control(CORE_RESET);
    fork
      u_host.link_control(LINK_RESET, 1);
      restart_fronts(1'b1, 0);
    join
    start = u_host.last_nibble_cycle;
    send_core_release(8);
    if (u_host.first_nibble_cycle != start + 8) fail("core release not started in cycle 9 after link reset");
    expect_register(CONTROL, 32'h0);
    u_host.reply_address.delete();
    u_host.reply_data.delete();

    // tables are reloaded before run is set again
    load_tables();
    configure();
    start_run("core release");
    wait_expected(500_000);
    check_commits();
    check_registers();
    report_figures(1'b0);
  endtask

  // BIST of all memories, with the result expected from the fault plusargs
  task automatic bist_phase(input bit fault);
    int waited = 0;
    u_front_a.allow_gap = 1'b1;
    u_front_b.allow_gap = 1'b1;
    @(negedge clk);
    bist_enable = 1'b1;
    while (!bist_done && waited < 40_000) begin
      @(negedge clk);
      waited++;
    end
    if (!bist_done) fail("bist_done not raised in 40000 cycles");
    $display("BIST done after %0d cycles, bist_fail %b", waited, bist_fail);
    if (bist_fail !== fault) fail($sformatf("bist_fail is %b, expected %b", bist_fail, fault));
    wait_cycles(3000);
    if (!bist_done || bist_fail !== fault) fail("BIST result did not hold");
    @(negedge clk);
    bist_enable = 1'b0;
    wait_cycles(4);
    if (bist_done || bist_fail) fail("BIST result pins high after bist_enable fell");
    expect_register(CONTROL, 32'h0);
  endtask

  task automatic test_bist();
    if (test_name == "bist_fault" && !$test$plusargs("sram_fault=")) fail("bist_fault needs +sram_fault=");
    power_on(1'b0);
    if (bist_done || bist_fail) fail("BIST result pins high outside BIST");
    set_run(1'b1);
    expect_register(CONTROL, 32'h1);
    bist_phase($test$plusargs("sram_fault="));
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    case (test_name)
      "workload": watchdog_cycles = 400_000;
      "chirp_both": watchdog_cycles = 2_000_000;
      "review": watchdog_cycles = 1_800_000;
      "fsk_sf9": watchdog_cycles = 1_600_000;
      "fsk16_search", "fsk32_search": watchdog_cycles = 400_000;
      "foreign_frame", "drift": watchdog_cycles = 1_300_000;
      "frames": watchdog_cycles = 2_200_000;
      "mid_frame": watchdog_cycles = 700_000;
      "no_preamble": watchdog_cycles = 300_000;
      "boot": watchdog_cycles = 150_000;
      "host_link": watchdog_cycles = 1_000_000;
      "run_cleared": watchdog_cycles = 300_000;
      "lqe": watchdog_cycles = 1_500_000;
      "band_hold": watchdog_cycles = 600_000;
      "reset_core", "reset_link": watchdog_cycles = 600_000;
      "bist", "bist_fault": watchdog_cycles = 120_000;
      default: watchdog_cycles = 1000;
    endcase
    load_model_tables();
    case (test_name)
      "bist", "bist_fault", "band_hold", "": ;
      default: load_case(test_name);
    endcase
    case (test_name)
      "workload": test_workload();
      "chirp_both": begin
        run_stream_case(1'b1, 1_000_000);
        test_stream_case("foreign_frame", 1'b1, 800_000);
      end
      "fsk_sf9": begin
        run_stream_case(1'b1, 1_000_000);
        test_stream_case("fsk16_search", 1'b1, 300_000);
        test_stream_case("fsk32_search", 1'b1, 300_000);
      end
      "fsk16_search", "fsk32_search": run_stream_case(1'b1, 300_000);
      "foreign_frame": run_stream_case(1'b1, 800_000);
      "drift": run_stream_case(1'b0, 1_200_000);
      "frames": begin
        run_stream_case(1'b0, 800_000);
        test_stream_case("drift", 1'b0, 1_200_000);
      end
      "mid_frame": run_stream_case(1'b0, 450_000);
      "no_preamble": run_stream_case(1'b0, 200_000);
      "lqe": begin
        run_stream_case(1'b0, 900_000);
        test_band_hold();
      end
      "band_hold": test_band_hold();
      "review": begin
        test_review();
        run_frame_cases();
      end
      "boot": test_boot();
      "host_link": begin
        test_host_link();
        test_stream_case("run_cleared", 1'b0, 250_000);
      end
      "run_cleared": run_stream_case(1'b0, 250_000, 1'b0);
      "reset_core": test_reset_core();
      "reset_link": test_reset_link();
      "bist", "bist_fault": test_bist();
      default: fail({"unknown test '", test_name, "'"});
    endcase
    if ($test$plusargs("sram_fault_bist")) bist_phase(1'b1);
    pass();
  end

endmodule
