`timescale 1ns / 1ps

// The ports do not show the cycle of a packet decision or of a register write, so this bench
// observes the estimator's symbol_valid and packet_done and the register file's write enable to
// place the band_hold case's LQE_CONFIG writes (+decision_writes). It drives only the host link,
// and stays out of the signoff bench, which may not reach inside the design.
module band_hold_cycle;

  lanesboro_tb u_bench ();

  localparam logic [7:0] LQE_CONFIG = 8'h20;
  localparam int WRITE_NIBBLES = 18;
  localparam real HOST_PERIOD_NS = 40.0;
  localparam int DECISION_DELAY = 12;

  wire [1:0] symbol_valid = {u_bench.dut.u_core.u_lqe.symbol_valid_b, u_bench.dut.u_core.u_lqe.symbol_valid_a};
  wire [1:0] packet_done = {u_bench.dut.u_core.u_lqe.packet_done_b, u_bench.dut.u_core.u_lqe.packet_done_a};
  wire config_write = u_bench.dut.u_core.u_host.register_write
                      && u_bench.dut.u_core.u_host.register_address == LQE_CONFIG;

  // observations, by the bench's cycle count

  realtime cycle_start = 0;
  realtime clk_period = 0;
  realtime host_rise = 0;
  longint symbol_cycle [2][$];
  longint last_symbol [2] = '{-1, -1};
  int last_count [2] = '{0, 0};
  longint done_cycle [2] = '{-1, -1};
  int packets [2] = '{0, 0};
  longint write_cycle = -1;
  realtime write_start = 0;
  int writes_seen = 0;

  always @(posedge u_bench.clk) begin
    if (cycle_start > 0) clk_period = $realtime - cycle_start;
    cycle_start = $realtime;
  end

  always @(posedge u_bench.host_rx_clk) host_rise = $realtime;

  always @(negedge u_bench.clk) begin
    for (int band = 0; band < 2; band++) begin
      if (symbol_valid[band]) symbol_cycle[band].push_back(u_bench.cycle);
      if (packet_done[band]) begin
        last_count[band] = symbol_cycle[band].size();
        last_symbol[band] = last_count[band] != 0 ? symbol_cycle[band][last_count[band] - 1] : -1;
        done_cycle[band] = u_bench.cycle;
        symbol_cycle[band].delete();
        packets[band]++;
      end
    end
    if (config_write) begin
      write_cycle = u_bench.cycle;
      write_start = cycle_start;
      writes_seen++;
    end
  end

  task automatic next_cycle();
    @(posedge u_bench.clk);
    #1;
  endtask

  task automatic wait_writes(input int count, input string what);
    int waited = 0;
    while (writes_seen < count && waited < 2000) begin
      next_cycle();
      waited++;
    end
    if (writes_seen < count) u_bench.fail({"LQE_CONFIG write not executed: ", what});
  endtask

  // The latency from the host edge that samples a write's last nibble to the start of the cycle
  // that executes it is measured on a write of the present value. The real write is then sent so
  // that its last nibble meets an edge at the same phase of clk, moved by one lengthened low phase
  // of the host clock, so it is executed in the target cycle.
  task automatic place_write(input int k, inout logic [31:0] present);
    int band = u_bench.decision_band[k];
    int ordinal = u_bench.decision_ordinal[k];
    int symbols = u_bench.decision_symbols[k];
    int offset = u_bench.decision_offset[k];
    logic [31:0] value = u_bench.decision_value[k];
    realtime latency, target_start, target_edge, next_rise, stretch;
    longint spacing, decision, target;
    int seen;

    if (u_bench.decision_address[k] != LQE_CONFIG || symbols < 3) begin
      u_bench.fail($sformatf("decision-cycle write %0d: address %h, %0d symbols", k, u_bench.decision_address[k],
                             symbols));
    end
    while (packets[band] < ordinal || symbol_cycle[band].size() < symbols - 2) next_cycle();
    if (packets[band] != ordinal) u_bench.fail($sformatf("band %0d packet %0d passed unseen", band, ordinal));

    // calibration
    seen = writes_seen;
    u_bench.u_host.write_register(LQE_CONFIG, present);
    latency = 0;
    begin
      realtime host_edge = host_rise;
      wait_writes(seen + 1, "calibration");
      latency = write_start - host_edge;
    end
    if (symbol_cycle[band].size() >= symbols - 1) begin
      u_bench.fail($sformatf("band %0d packet %0d: calibration ended after the last symbol but one", band, ordinal));
    end

    // the last symbol comes one symbol spacing after the one before, and the decision 12 cycles later
    while (symbol_cycle[band].size() < symbols - 1) next_cycle();
    spacing = symbol_cycle[band][symbols - 2] - symbol_cycle[band][symbols - 3];
    decision = symbol_cycle[band][symbols - 2] + spacing + DECISION_DELAY;
    target = decision + offset;
    target_start = cycle_start + real'(target - u_bench.cycle) * clk_period;
    target_edge = target_start - latency;

    @(posedge u_bench.host_rx_clk);
    next_rise = $realtime + HOST_PERIOD_NS;
    stretch = target_edge - next_rise;
    stretch = stretch - HOST_PERIOD_NS * $floor(stretch / HOST_PERIOD_NS);
    if (target_edge - next_rise - stretch < (WRITE_NIBBLES + 2) * HOST_PERIOD_NS) begin
      u_bench.fail($sformatf("band %0d packet %0d: too late to send the write", band, ordinal));
    end
    u_bench.u_host.stretch_ns = stretch;
    while ($realtime < target_edge - (WRITE_NIBBLES + 1) * HOST_PERIOD_NS - 0.5) @(posedge u_bench.host_rx_clk);
    seen = writes_seen;
    u_bench.u_host.write_register(LQE_CONFIG, value);
    if (host_rise - target_edge > 0.002 || target_edge - host_rise > 0.002) begin
      u_bench.fail($sformatf("last nibble sampled at %0t, not at %0t", host_rise, target_edge));
    end
    wait_writes(seen + 1, "decision cycle");
    while (packets[band] <= ordinal) next_cycle();

    decision = last_symbol[band] + DECISION_DELAY;
    $display("LQE_CONFIG written with %h in cycle %0d; band %0d packet %0d: last of %0d symbols in cycle %0d, packet_done at the estimator in cycle %0d, decision in cycle %0d",
             value, write_cycle, band, ordinal, last_count[band], last_symbol[band], done_cycle[band], decision);
    if (last_count[band] != symbols) begin
      u_bench.fail($sformatf("band %0d packet %0d had %0d symbols, %0d expected", band, ordinal, last_count[band],
                             symbols));
    end
    if (write_cycle != decision + offset) begin
      u_bench.fail($sformatf("LQE_CONFIG write in cycle %0d, not in cycle %0d (decision %0d, offset %0d)", write_cycle,
                             decision + offset, decision, offset));
    end
    present = value;
    u_bench.decisions_done++;
  endtask

  initial begin
    logic [31:0] present;
    if ($test$plusargs("decision_writes")) begin
      u_bench.decision_writes = 1'b1;
      next_cycle();
      if (u_bench.decision_band.size() == 0) u_bench.fail("the case holds no decision-cycle writes");
      present = 32'h0;
      foreach (u_bench.config_address[k]) begin
        if (u_bench.config_address[k] == LQE_CONFIG) present = u_bench.config_value[k];
      end
      for (int k = 0; k < u_bench.decision_band.size(); k++) place_write(k, present);
    end
  end

endmodule
