// Load enable duty in the workload window

// Window of the peak workload, as the bench reports it
package duty_window;

  real from_ns = -1.0;
  real to_ns = -1.0;
  bit read = 1'b0;

  function automatic bit inside_window();
    if (!read) begin
      read = 1'b1;
      if (!$value$plusargs("duty_from_ns=%f", from_ns) || !$value$plusargs("duty_to_ns=%f", to_ns)) begin
        $display("DUTY FAIL no window, give +duty_from_ns and +duty_to_ns");
      end
    end
    return from_ns >= 0.0 && $realtime >= from_ns && $realtime < to_ns;
  endfunction

  // Name an instance below the chip top, as the layout names it
  // The path is cut before the probe's own name, because simulators add the
  // scope of a block with declarations after it.
  function automatic string design_path(input string path, input string probe);
    string prefix = "malvern_rake_tb.dut.";
    string marker = {".", probe};
    if (path.substr(0, prefix.len() - 1) == prefix) begin
      path = path.substr(prefix.len(), path.len() - 1);
    end
    for (int i = 0; i + marker.len() <= path.len(); i++) begin
      if (path.substr(i, i + marker.len() - 1) == marker) begin
        return path.substr(0, i - 1);
      end
    end
    $display("DUTY FAIL cannot name the probe at %s", path);
    return path;
  endfunction

endpackage

// Count the cycles of one enable
// The enable is sampled at the falling clock edge, when a gate's latch is
// open and the enable has settled for the next rising edge.
module duty_counter #(
  parameter string KIND = "register"
) (
  input logic clk,
  input logic enable
);

  string name;
  longint high = 0;
  longint cycles = 0;

  always @(negedge clk) begin
    if (duty_window::inside_window()) begin
      cycles++;
      if (enable === 1'b1) begin
        high++;
      end
    end
  end

  final begin
    $display("DUTY %s %s %0d %0d", KIND, name, high, cycles);
  end

endmodule

// Count the cycles in which one register bit changes
module toggle_counter (
  input logic clk,
  input logic value
);

  string name;
  longint changes = 0;
  longint cycles = 0;
  logic last = 1'b0;

  always @(negedge clk) begin
    if (duty_window::inside_window()) begin
      cycles++;
      if (value !== last) begin
        changes++;
      end
    end
    last <= value;
  end

  final begin
    $display("TOGGLE %s %0d %0d", name, changes, cycles);
  end

endmodule

// Every clock gate's enable
module gate_duty_probe (
  input logic clk,
  input logic enable
);

  duty_counter #(.KIND("gate")) u_counter (.clk(clk), .enable(enable));

  initial begin
    u_counter.name = duty_window::design_path($sformatf("%m"), "u_duty_probe");
  end

endmodule

bind clock_gate gate_duty_probe u_duty_probe (.clk(clk), .enable(enable));

// SRAM wrapper registers that load every cycle
// The address register needs a new value only in an access cycle, the write
// data only in a write, and the read-data capture only in the cycle after the
// macro's read enable.
module wrapper_duty_probe (
  input logic clk,
  input logic access,
  input logic access_we,
  input logic read_enable
);

  logic read_enable_before = 1'b0;

  always @(negedge clk) begin
    read_enable_before <= read_enable;
  end

  duty_counter #(.KIND("sram")) u_address (.clk(clk), .enable(access));
  duty_counter #(.KIND("sram")) u_write_data (.clk(clk), .enable(access && access_we));
  duty_counter #(.KIND("sram")) u_read_data (.clk(clk), .enable(read_enable_before));

  initial begin
    string path;
    path = duty_window::design_path($sformatf("%m"), "u_duty_probe");
    u_address.name = {path, ".address"};
    u_write_data.name = {path, ".write_data"};
    u_read_data.name = {path, ".read_data"};
  end

endmodule

bind sram_512x32 wrapper_duty_probe u_duty_probe (.clk(clk), .access(access), .access_we(access_we), .read_enable(read_enable));
bind sram_512x64 wrapper_duty_probe u_duty_probe (.clk(clk), .access(access), .access_we(access_we), .read_enable(read_enable));
bind sram_64x64 wrapper_duty_probe u_duty_probe (.clk(clk), .access(access), .access_we(access_we), .read_enable(read_enable));

// Register groups of the core clock that load under an enable and have no gate
module register_duty_monitor;

  logic clk;
  assign clk = malvern_rake_tb.dut.u_core.core_clk;

  // Finger engine
  logic finger_p_load;
  logic finger_assigned_load;
  assign finger_p_load = malvern_rake_tb.dut.u_core.u_finger.assign_second
    || (malvern_rake_tb.dut.u_core.u_finger.phase == 2'd2 && malvern_rake_tb.dut.u_core.u_finger.w_valid);
  assign finger_assigned_load = malvern_rake_tb.dut.u_core.u_finger.bist_request
    || malvern_rake_tb.dut.u_core.u_finger.assign_second;
  duty_counter u_finger_p (.clk(clk), .enable(finger_p_load));
  duty_counter u_finger_assigned (.clk(clk), .enable(finger_assigned_load));

  // Replay row buffer
  logic row_load;
  assign row_load = malvern_rake_tb.dut.u_core.u_replay.row_arrival || malvern_rake_tb.dut.u_core.u_replay.row_shift;
  duty_counter u_row_even (.clk(clk), .enable(row_load));
  duty_counter u_row_odd (.clk(clk), .enable(row_load));

  // Peak search ranks
  logic best_load;
  assign best_load = malvern_rake_tb.dut.u_core.u_peak_search.search_started
    || malvern_rake_tb.dut.u_core.u_peak_search.last_taken || malvern_rake_tb.dut.u_core.u_peak_search.sum_valid;
  duty_counter u_best_sum (.clk(clk), .enable(best_load));
  duty_counter u_best_phase (.clk(clk), .enable(best_load));

  // History write pointers
  logic write_pointer_load;
  assign write_pointer_load = malvern_rake_tb.dut.u_core.u_history.bist_en || malvern_rake_tb.dut.u_core.u_history.restart
    || (|malvern_rake_tb.dut.u_core.u_history.write_hit);
  duty_counter u_wr_ptr (.clk(clk), .enable(write_pointer_load));

  // Combiner finger marks
  logic gain_valid_load;
  logic finger_mark_load;
  assign gain_valid_load = malvern_rake_tb.dut.u_core.u_combiner.stage_valid[3]
    || malvern_rake_tb.dut.u_core.u_combiner.gain_clear_valid;
  assign finger_mark_load = malvern_rake_tb.dut.u_core.u_combiner.track_begin
    || malvern_rake_tb.dut.u_core.u_combiner.dump_valid || malvern_rake_tb.dut.u_core.u_combiner.gain_clear_valid;
  duty_counter u_gain_valid (.clk(clk), .enable(gain_valid_load));
  duty_counter u_finger_dumped (.clk(clk), .enable(finger_mark_load));
  duty_counter u_finger_reference (.clk(clk), .enable(finger_mark_load));

  // ADC frame hand-over into the core
  logic frame_load;
  assign frame_load = !malvern_rake_tb.dut.u_core.u_adc_rx.quiet
    && (malvern_rake_tb.dut.u_core.u_adc_rx.frame_toggle_sync != malvern_rake_tb.dut.u_core.u_adc_rx.frame_toggle_seen);
  duty_counter u_frame_sample_even (.clk(clk), .enable(frame_load));
  duty_counter u_frame_sample_odd (.clk(clk), .enable(frame_load));

  // SPI register transfers
  duty_counter u_spi_write_data (.clk(clk), .enable(malvern_rake_tb.dut.u_core.u_spi_regs.write_capture));
  duty_counter u_spi_write_address (.clk(clk), .enable(malvern_rake_tb.dut.u_core.u_spi_regs.write_capture));
  duty_counter u_spi_read_address (.clk(clk), .enable(malvern_rake_tb.dut.u_core.u_spi_regs.read_capture));
  duty_counter u_spi_read_data (.clk(clk), .enable(malvern_rake_tb.dut.u_core.u_spi_regs.read_load));

  // Sum walk phase
  duty_counter u_ncs_phase (.clk(clk), .enable(malvern_rake_tb.dut.u_core.u_ncs.shadow_ready
    || (malvern_rake_tb.dut.u_core.u_ncs.running && malvern_rake_tb.dut.u_core.u_ncs.rail)));

  // Pipeline registers that load every cycle, against the valid bit that their readers qualify them with
  logic replay_output_load;
  assign replay_output_load = malvern_rake_tb.dut.u_core.u_replay.track_send || malvern_rake_tb.dut.u_core.u_replay.search_step;
  duty_counter #(.KIND("qualifier")) u_fr_taps (.clk(clk), .enable(replay_output_load));
  duty_counter #(.KIND("qualifier")) u_fr_mu (.clk(clk), .enable(replay_output_load));
  duty_counter #(.KIND("qualifier")) u_group_sample (.clk(clk), .enable(malvern_rake_tb.dut.u_core.u_lane_array.do_valid));

  // Scan chain 1's last register in release 1.3, which drives scan_out[1] in function
  toggle_counter u_farrow_mu_stage1 (.clk(clk), .value(malvern_rake_tb.dut.u_core.u_farrow.mu_stage1[1]));

  // Core clock cycles in the window
  duty_counter u_core_clock (.clk(clk), .enable(1'b1));

  initial begin
    u_finger_p.name = "u_core.u_finger.finger_p";
    u_finger_assigned.name = "u_core.u_finger.finger_assigned";
    u_row_even.name = "u_core.u_replay.row_even";
    u_row_odd.name = "u_core.u_replay.row_odd";
    u_best_sum.name = "u_core.u_peak_search.best_sum";
    u_best_phase.name = "u_core.u_peak_search.best_phase";
    u_wr_ptr.name = "u_core.u_history.wr_ptr";
    u_gain_valid.name = "u_core.u_combiner.gain_valid";
    u_finger_dumped.name = "u_core.u_combiner.finger_dumped";
    u_finger_reference.name = "u_core.u_combiner.finger_reference";
    u_frame_sample_even.name = "u_core.u_adc_rx.frame_sample_even";
    u_frame_sample_odd.name = "u_core.u_adc_rx.frame_sample_odd";
    u_spi_write_data.name = "u_core.u_spi_regs.write_data";
    u_spi_write_address.name = "u_core.u_spi_regs.write_address";
    u_spi_read_address.name = "u_core.u_spi_regs.read_address";
    u_spi_read_data.name = "u_core.u_spi_regs.read_data";
    u_ncs_phase.name = "u_core.u_ncs.phase";
    u_fr_taps.name = "u_core.u_replay.fr_taps";
    u_fr_mu.name = "u_core.u_replay.fr_mu";
    u_group_sample.name = "u_core.u_lane_array.group_sample";
    u_core_clock.name = "core_clk";
    u_farrow_mu_stage1.name = "u_core.u_farrow.mu_stage1[1]";
  end

endmodule

bind malvern_rake_tb register_duty_monitor u_register_duty_monitor ();
