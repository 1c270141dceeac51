`timescale 1ns / 1ps

module front_end_model #(
    parameter string NAME = "band_a"
) (
    input  logic        clk,
    input  logic        sample_clk,
    output logic [11:0] sample,
    output logic        sample_iq,
    input  logic        ctl_clk,
    input  logic        ctl_data,
    input  logic        ctl_load
);

  localparam real VALID_DELAY_NS = 69.0;
  localparam int CAPTURE_EDGE = 12;
  localparam int STREAM_DEPTH = 65536;
  localparam int COMMIT_DEPTH = 256;

  logic [15:0] stream [0:STREAM_DEPTH-1];
  int stream_words = 0;
  bit stream_enabled = '0;
  int noise_amplitude = 0;
  int word_index = 0;
  bit restart_pending = 1'b1;

  logic [23:0] committed [0:COMMIT_DEPTH-1];
  int committed_index [0:COMMIT_DEPTH-1];
  int commit_count = 0;
  int shift_count = 0;

  bit allow_gap = 1'b1;
  int errors = 0;
  string first_error;

  // stimulus selection

  task automatic load_stream(input string file_name, input int words);
    $readmemh(file_name, stream);
    stream_words = words;
  endtask

  task automatic restart(input bit use_stream, input int noise);
    stream_enabled = use_stream;
    noise_amplitude = noise;
    restart_pending = 1'b1;
  endtask

  function automatic void report(input string message);
    if (errors == 0) first_error = $sformatf("%s: %s at %0t", NAME, message, $time);
    errors++;
  endfunction

  // sample port: invalid until 69 ns after the rising edge, then the word until the next edge

  logic [15:0] next_word = '0;

  // the multicycle self-test delays the word past the input budget here
  real valid_delay_ns = VALID_DELAY_NS;
  realtime launched_at = 0;
  realtime settled_at = 0;

  always @(posedge sample_clk) begin
    if (restart_pending) begin
      restart_pending = 1'b0;
      word_index = 0;
      commit_count = 0;
      shift_count = 0;
      burst_edges = 0;
    end else begin
      word_index++;
    end
    if (stream_enabled && word_index < stream_words) begin
      next_word = stream[word_index];
    end else begin
      next_word[15:13] = 3'b000;
      next_word[12] = (word_index % 2) == 0;
      next_word[11:0] = 12'($urandom_range(2 * noise_amplitude, 0) - noise_amplitude);
    end
    launched_at = $realtime;
    sample = 12'($urandom);
    sample_iq = 1'($urandom);
    #(valid_delay_ns);
    sample = next_word[11:0];
    sample_iq = next_word[12];
    settled_at = $realtime;
  end

  // phase from the sample clock, which rises where the divider phase becomes 0

  int phase = -1;
  int cycles_since_rise = 0;
  int high_cycles = 0;
  logic previous_sample_clk = '0;
  logic previous_ctl_clk = '0;
  logic previous_ctl_data = '0;
  logic previous_ctl_load = '0;
  int load_cycles = 0;
  int edges_since_load = 0;
  int burst_edges = 0;
  int cycles_since_edge = 0;

  always @(negedge clk) begin
    if (sample_clk && !previous_sample_clk) begin
      if (phase >= 0 && !allow_gap && cycles_since_rise != 18) begin
        report($sformatf("sample clock period of %0d clk cycles", cycles_since_rise));
      end
      phase = 0;
      cycles_since_rise = 1;
      high_cycles = 1;
    end else begin
      if (phase >= 0) phase = (phase + 1) % 18;
      cycles_since_rise++;
      if (sample_clk) high_cycles++;
      if (!sample_clk && previous_sample_clk && !allow_gap && high_cycles != 9) begin
        report($sformatf("sample clock high for %0d clk cycles", high_cycles));
      end
    end

    if (phase >= 0 && !allow_gap) begin
      if (ctl_clk !== previous_ctl_clk) begin
        if (ctl_clk && (phase % 6) != 0) report($sformatf("control clock rises at phase %0d", phase));
        if (!ctl_clk && (phase % 6) != 3) report($sformatf("control clock falls at phase %0d", phase));
      end
      if (ctl_load && ctl_clk) report("control clock high during the load pulse");
      if (!ctl_load && previous_ctl_load && load_cycles != 6) begin
        report($sformatf("load pulse of %0d clk cycles", load_cycles));
      end

      // The control port's multicycle path starts at the edge where the control phase becomes 1,
      // five clk periods before the control clock rises, so data and load may change only there.
      control_data_phase: assert (ctl_data === previous_ctl_data || (phase % 6) == 1)
        else $error("%s: control data changes at control phase %0d", NAME, phase % 6);
      control_load_phase: assert (ctl_load === previous_ctl_load || (phase % 6) == 1)
        else $error("%s: control load changes at control phase %0d", NAME, phase % 6);

      // The sample port's multicycle path ends at the twelfth clk edge after the launching sample
      // clock edge, so the word must stand from its 69 ns input delay through that edge.
      if (phase == CAPTURE_EDGE) begin
        sample_hold: assert (settled_at >= launched_at && settled_at - launched_at < VALID_DELAY_NS + 0.001)
          else $error("%s: sample word not settled within %0.1f ns of its launching edge", NAME, VALID_DELAY_NS);
      end
    end
    load_cycles = ctl_load ? load_cycles + 1 : 0;
    cycles_since_edge++;

    previous_sample_clk = sample_clk;
    previous_ctl_clk = ctl_clk;
    previous_ctl_data = ctl_data;
    previous_ctl_load = ctl_load;
  end

  // synthesizer: shift on the control clock, commit on the load edge

  logic [23:0] shift_register = '0;

  // each word is exactly 24 control clock edges, one per control period
  always @(posedge ctl_clk) begin
    if (cycles_since_edge != 6 && burst_edges != 0) begin
      if (!allow_gap && burst_edges != 24) report($sformatf("word of %0d control clock edges", burst_edges));
      burst_edges = 0;
    end
    shift_register = {shift_register[22:0], ctl_data};
    edges_since_load++;
    burst_edges++;
    if (burst_edges == 24) shift_count++;
    cycles_since_edge = 0;
  end

  always @(posedge ctl_load) begin
    if (!allow_gap && edges_since_load < 24) begin
      report($sformatf("load after %0d control clock edges", edges_since_load));
    end
    if (!allow_gap && burst_edges != 24) report($sformatf("load after a word of %0d edges", burst_edges));
    burst_edges = 0;
    if (commit_count < COMMIT_DEPTH) begin
      committed[commit_count] = shift_register;
      committed_index[commit_count] = word_index;
    end
    commit_count++;
    edges_since_load = 0;
  end

endmodule
