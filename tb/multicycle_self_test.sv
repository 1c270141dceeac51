`timescale 1ns / 1ps

// Breaks one multicycle relation in a run of the testbench, chosen by +break= (sample, capture,
// control_data or control_load), so that the run fails on the assertion of that relation. With
// +break=none the run must pass.
module multicycle_self_test;

  lanesboro_tb u_bench ();

  string broken = "";
  logic [11:0] word;
  logic value;

  // between the edges where the control phase becomes 3 and 4
  task automatic wait_off_phase();
    wait (!u_bench.u_front_a.allow_gap);
    do begin
      @(negedge u_bench.clk);
      #1;
    end while (u_bench.u_front_a.phase != 3);
  endtask

  initial begin
    void'($value$plusargs("break=%s", broken));
    wait_off_phase();
    case (broken)
      "none": ;
      "sample": u_bench.u_front_a.valid_delay_ns = 100.0;

      // the capture register keeps the forced word until its next load
      "capture": begin
        word = ~u_bench.dut.u_core.u_cond_a.sample_word;
        force u_bench.dut.u_core.u_cond_a.sample_word = word;
        #1;
        release u_bench.dut.u_core.u_cond_a.sample_word;
      end

      "control_data": begin
        value = !u_bench.band_a_ctl_data;
        force u_bench.band_a_ctl_data = value;
      end
      "control_load": begin
        value = !u_bench.band_a_ctl_load;
        force u_bench.band_a_ctl_load = value;
      end
      default: $fatal(1, "unknown +break=%s", broken);
    endcase
  end

endmodule
