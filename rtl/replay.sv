// History replay sequencer

module replay
  import rake_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Search control and working configuration
  input  logic search_start,
  input  logic search_abort,
  input  logic bist_request,
  input  logic history_restart,
  input  logic [3:0] cfg_bin_last,
  input  logic [5:0] cfg_pass_first,
  input  logic [5:0] cfg_pass_last,
  input  logic [31:0] cfg_rate_base,
  input  logic [31:0] cfg_rate_step,
  input  logic [31:0] cfg_carr_base,
  input  logic [31:0] cfg_carr_step,
  input  logic ncs_busy,
  input  logic shadow_ready,
  input  logic peak_rec_valid,
  input  logic bin_results_done,

  // Search status
  output logic search_busy,
  output logic search_bin_done,
  output logic search_done,
  output logic search_aborted,
  output logic [11:0] search_position,
  output logic [15:0] pass_cycles,
  output logic replay_idle,
  output logic search_started,

  // Tracking control
  input  logic track_enable,
  input  logic [31:0] track_rate,
  output logic tracking,
  output logic track_begin,
  output logic track_start,

  // History writes
  input  logic [3:0][9:0] wr_ptr,
  input  logic [3:0] wr_strobe,

  // History search read
  output logic sr_req,
  output logic [1:0] sr_chan,
  output logic [8:0] sr_row,
  input  logic sr_grant,
  input  logic sr_rvalid,
  input  cplx16_t sr_rdata_even,
  input  cplx16_t sr_rdata_odd,

  // History tracking read
  output logic tr_req,
  output logic [1:0] tr_chan,
  output logic [8:0] tr_row,
  input  logic tr_grant,
  input  logic tr_rvalid,
  input  cplx16_t tr_rdata_even,
  input  cplx16_t tr_rdata_odd,

  // Farrow input, tap index 0..3 = x[-1], x[0], x[1], x[2]
  output logic fr_valid,
  output logic fr_kind,
  output logic [1:0] fr_chan,
  output logic fr_first,
  output logic fr_last,
  output cplx16_t [3:0] fr_taps,
  output logic [15:0] fr_mu,
  output logic [31:0] search_carr_step,

  // Next pass descriptor
  output logic next_pass_valid,
  output logic [9:0] next_code_start,
  output logic [9:0] next_base_phase,
  output logic [3:0] next_bin,
  output logic [1:0] next_chan,
  output logic [5:0] next_pass,
  output logic next_bin_first,
  output logic next_bin_last,
  input  logic code_ready
);


  localparam int ROWS = 5;
  localparam logic [9:0] LAST_OUTPUT = 10'(PASS_OUTPUTS - 1);
  localparam logic [5:0] LAST_PASS = 6'(PASSES - 1);
  localparam int MULTIPLIER_BITS = 13;

  typedef enum logic [1:0] {
    LATCH_IDLE,
    LATCH_RATIO,
    LATCH_PHASE,
    LATCH_READY
  } latch_state_t;

  typedef enum logic [1:0] {
    SLOT_IDLE,
    SLOT_FETCH,
    SLOT_SEND
  } slot_state_t;

  // Count writes per channel, low bits from the write pointer
  logic [3:0] write_event;
  logic [3:0][1:0] write_wrap;
  logic [3:0][11:0] write_count;
  logic counts_equal;
  logic common_event;

  // The pointer has already moved in the strobe cycle, so its wrap is added here
  // to give one consistent count for every channel in that cycle.
  assign write_event = wr_strobe;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      write_count[c] = {write_wrap[c] + 2'(wr_strobe[c] && (wr_ptr[c] == 10'd0)), wr_ptr[c]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_wrap <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (bist_request || history_restart) begin
          write_wrap[c] <= 2'd0;
        end else if (wr_strobe[c] && (wr_ptr[c] == 10'd0)) begin
          write_wrap[c] <= write_wrap[c] + 2'd1;
        end
      end
    end
  end

  // Detect equal write counts after a write
  assign counts_equal = (write_count[0] == write_count[1])
                     && (write_count[1] == write_count[2])
                     && (write_count[2] == write_count[3]);
  assign common_event = (|write_event) && counts_equal;

  // Search state
  logic search_pending;
  logic search_running;
  logic results_wait;
  logic abort_pending;
  logic abort_request;
  logic pass_in_flight;
  logic search_begin;
  logic search_finish;
  logic search_stop;
  logic [9:0] reference_position;
  // Each channel's count has a clock gate of its own, which lint reports as
  // several drivers.
  /* verilator lint_off MULTIDRIVEN */
  logic [3:0][11:0] samples_since_start;
  /* verilator lint_on MULTIDRIVEN */
  logic [3:0] bins_reported;
  logic reference_clk;

  // Pass state, declared here for the search control
  logic pass_running;
  logic pass_load;
  logic search_step;
  logic first_output;
  logic last_output;
  logic first_sent;
  logic last_sent;
  logic seq_end;
  latch_state_t latch_state;

  assign abort_request = search_abort || bist_request || history_restart;
  // A search begins only once the last pass sent has reached ncs as the lanes'
  // shadow, ncs has summed it and peak_search has offered any records that it
  // completes, since the start clears the ranks and the bin count.
  assign search_begin = search_pending && common_event && !pass_in_flight && !ncs_busy && !peak_rec_valid;
  assign search_started = search_begin && !abort_request;
  assign search_finish = bin_results_done && (search_running || results_wait) && (bins_reported == cfg_bin_last);
  assign search_stop = search_running && abort_pending && !pass_running;

  // Run the search from request to the last bin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_pending <= 1'b0;
      search_running <= 1'b0;
      results_wait <= 1'b0;
      abort_pending <= 1'b0;
      pass_in_flight <= 1'b0;
      bins_reported <= '0;
    end else begin
      if (search_start && !search_busy && !bist_request) begin
        search_pending <= 1'b1;
      end else if (search_begin || abort_request) begin
        search_pending <= 1'b0;
      end

      if (search_begin && !abort_request) begin
        search_running <= 1'b1;
      end else if (search_stop || search_finish || (last_sent && seq_end && !abort_pending && !abort_request)) begin
        search_running <= 1'b0;
      end

      if (search_running && last_sent && seq_end && !abort_pending && !abort_request) begin
        results_wait <= 1'b1;
      end else if (search_finish || abort_request) begin
        results_wait <= 1'b0;
      end

      // From a pass's last output to the lanes' shadow of it
      if (last_sent) begin
        pass_in_flight <= 1'b1;
      end else if (shadow_ready) begin
        pass_in_flight <= 1'b0;
      end

      if (search_running && abort_request) begin
        abort_pending <= 1'b1;
      end else if (!search_running) begin
        abort_pending <= 1'b0;
      end

      if (search_begin) begin
        bins_reported <= '0;
      end else if (bin_results_done && (search_running || results_wait)) begin
        bins_reported <= bins_reported + 4'd1;
      end
    end
  end

  // Gate the reference position
  // Every gate of this unit also opens while rst_n is low. The synchronized
  // reset shows the simulator no falling edge at power-up, so the registers
  // clear only at the clock edges inside it.
  clock_gate u_reference_gate (
    .clk(clk),
    .enable(!rst_n || search_started),
    .test_enable(scan_en),
    .gated_clk(reference_clk)
  );

  // X_ref = n_s - 1021 with n_s = count - 1, which is count + 2 modulo 1024
  always_ff @(posedge reference_clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_position <= '0;
    end else begin
      reference_position <= write_count[0][9:0] + 10'd2;
    end
  end

  // Report search status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_bin_done <= 1'b0;
      search_done <= 1'b0;
      search_aborted <= 1'b0;
    end else begin
      search_bin_done <= bin_results_done;
      search_done <= search_finish;
      search_aborted <= search_stop || (abort_request && (search_pending || results_wait));
    end
  end

  assign search_busy = search_pending || search_running || results_wait;

  // Count writes since the search start, saturating
  for (genvar c = 0; c < 4; c++) begin : gen_samples
    logic samples_clk;

    clock_gate u_samples_gate (
      .clk(clk),
      .enable(!rst_n || search_begin || (write_event[c] && (samples_since_start[c] != 12'hfff))),
      .test_enable(scan_en),
      .gated_clk(samples_clk)
    );

    always_ff @(posedge samples_clk or negedge rst_n) begin
      if (!rst_n) begin
        samples_since_start[c] <= '0;
      end else if (search_begin) begin
        samples_since_start[c] <= '0;
      end else begin
        samples_since_start[c] <= samples_since_start[c] + 12'd1;
      end
    end
  end

  // Sequence bins, channels and passes of the next pass
  logic [3:0] seq_bin;
  logic [1:0] seq_chan;
  logic [5:0] seq_pass;
  logic [31:0] seq_rate;
  logic [31:0] seq_carr;
  logic [5:0] pass_last_limit;
  logic [5:0] pass_first_limit;
  logic [9:0] seq_base_phase;
  logic bin_advance;
  logic bin_clk;

  assign pass_last_limit = (cfg_pass_last > LAST_PASS) ? LAST_PASS : cfg_pass_last;
  assign pass_first_limit = (cfg_pass_first > pass_last_limit) ? pass_last_limit : cfg_pass_first;
  assign seq_base_phase = 10'(seq_pass * LANES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_chan <= '0;
      seq_pass <= '0;
      seq_end <= 1'b0;
    end else if (search_begin) begin
      seq_chan <= '0;
      seq_pass <= pass_first_limit;
      seq_end <= 1'b0;
    end else if (pass_load) begin
      if (seq_pass != pass_last_limit) begin
        seq_pass <= seq_pass + 6'd1;
      end else begin
        seq_pass <= pass_first_limit;
        if (seq_chan != 2'd3) begin
          seq_chan <= seq_chan + 2'd1;
        end else begin
          seq_chan <= 2'd0;
          if (seq_bin == cfg_bin_last) begin
            seq_end <= 1'b1;
          end
        end
      end
    end
  end

  // Gate the bin, rate and carrier steps
  assign bin_advance = pass_load && (seq_pass == pass_last_limit) && (seq_chan == 2'd3)
                    && (seq_bin != cfg_bin_last);

  clock_gate u_bin_gate (
    .clk(clk),
    .enable(!rst_n || search_begin || bin_advance),
    .test_enable(scan_en),
    .gated_clk(bin_clk)
  );

  always_ff @(posedge bin_clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_bin <= '0;
      seq_rate <= '0;
      seq_carr <= '0;
    end else if (search_begin) begin
      seq_bin <= '0;
      seq_rate <= cfg_rate_base;
      seq_carr <= cfg_carr_base;
    end else begin
      seq_bin <= seq_bin + 4'd1;
      seq_rate <= seq_rate + cfg_rate_step;
      seq_carr <= seq_carr + cfg_carr_step;
    end
  end

  // Latch the next pass by serial multiplies
  // latch_value holds k during the first multiply, then M - q * LANES
  // while it is reduced to U.
  logic latch_request;
  logic [32:0] product_high;
  logic [MULTIPLIER_BITS-1:0] product_low;
  logic [3:0] multiply_count;
  logic [32:0] multiply_addend;
  logic [33:0] multiply_partial;
  logic signed [13:0] output_offset_full;
  logic [9:0] output_offset;
  logic signed [13:0] latch_value;
  logic [9:0] next_start;
  logic [31:0] next_fraction;
  logic multiply_enable;
  logic offset_enable;
  logic reduce_enable;
  logic publish_enable;
  logic multiply_clk;
  logic offset_clk;
  logic reduce_clk;
  logic publish_clk;

  assign multiply_addend = product_low[0] ? {seq_rate[31], seq_rate} : '0;
  assign multiply_partial = {product_high[32], product_high} + {multiply_addend[32], multiply_addend};
  assign output_offset_full = latch_value + 14'sd2 - $signed(multiply_partial[33:20]);
  assign next_fraction = {product_high[18:0], product_low};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latch_request <= 1'b0;
    end else if (search_begin || (first_sent && !seq_end)) begin
      latch_request <= 1'b1;
    end else if ((latch_state == LATCH_IDLE) || !search_running) begin
      latch_request <= 1'b0;
    end
  end

  // Step through the two multiplies
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latch_state <= LATCH_IDLE;
      next_pass_valid <= 1'b0;
    end else begin
      next_pass_valid <= publish_enable;
      if (!search_running) begin
        latch_state <= LATCH_IDLE;
      end else begin
        case (latch_state)
          LATCH_IDLE: begin
            if (latch_request) begin
              latch_state <= LATCH_RATIO;
            end
          end

          LATCH_RATIO: begin
            if (multiply_count == 4'd0) begin
              latch_state <= LATCH_PHASE;
            end
          end

          LATCH_PHASE: begin
            if (multiply_count == 4'd0) begin
              latch_state <= LATCH_READY;
            end
          end

          // Hold the published pass until loaded
          default: begin
            if (pass_load) begin
              latch_state <= LATCH_IDLE;
            end
          end
        endcase
      end
    end
  end

  // Gate the multiplier, the offset, the reduction and the published pass
  assign multiply_enable = search_running
                        && (((latch_state == LATCH_IDLE) && latch_request)
                            || (latch_state == LATCH_RATIO) || (latch_state == LATCH_PHASE));
  assign offset_enable = search_running && (latch_state == LATCH_RATIO) && (multiply_count == 4'd0);
  assign reduce_enable = search_running
                      && (((latch_state == LATCH_IDLE) && latch_request)
                          || ((latch_state == LATCH_RATIO) && (multiply_count == 4'd0))
                          || ((latch_state == LATCH_PHASE) && ((latch_value < 0) || (latch_value >= 14'sd1022))));
  assign publish_enable = (latch_state == LATCH_PHASE) && (multiply_count == 4'd0);

  clock_gate u_multiply_gate (
    .clk(clk),
    .enable(!rst_n || multiply_enable),
    .test_enable(scan_en),
    .gated_clk(multiply_clk)
  );

  clock_gate u_offset_gate (
    .clk(clk),
    .enable(!rst_n || offset_enable),
    .test_enable(scan_en),
    .gated_clk(offset_clk)
  );

  clock_gate u_reduce_gate (
    .clk(clk),
    .enable(!rst_n || reduce_enable),
    .test_enable(scan_en),
    .gated_clk(reduce_clk)
  );

  clock_gate u_publish_gate (
    .clk(clk),
    .enable(!rst_n || publish_enable),
    .test_enable(scan_en),
    .gated_clk(publish_clk)
  );

  // Multiply k by R_b, then M by R_b
  always_ff @(posedge multiply_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_high <= '0;
      product_low <= '0;
      multiply_count <= '0;
    end else if (latch_state == LATCH_IDLE) begin
      product_high <= '0;
      product_low <= MULTIPLIER_BITS'(samples_since_start[seq_chan]);
      multiply_count <= 4'(MULTIPLIER_BITS - 1);
    end else if ((latch_state == LATCH_RATIO) && (multiply_count == 4'd0)) begin
      product_high <= '0;
      product_low <= output_offset_full[MULTIPLIER_BITS-1:0];
      multiply_count <= 4'(MULTIPLIER_BITS - 1);
    end else begin
      multiply_count <= multiply_count - 4'd1;
      product_high <= multiply_partial[33:1];
      product_low <= {multiply_partial[0], product_low[MULTIPLIER_BITS-1:1]};
    end
  end

  // Form M from the last partial product of the first multiply
  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_offset <= '0;
    end else begin
      output_offset <= output_offset_full[9:0];
    end
  end

  // Reduce U modulo 1022 during the second multiply
  always_ff @(posedge reduce_clk or negedge rst_n) begin
    if (!rst_n) begin
      latch_value <= '0;
    end else if (latch_state == LATCH_IDLE) begin
      latch_value <= 14'(samples_since_start[seq_chan]);
    end else if (latch_state == LATCH_RATIO) begin
      latch_value <= output_offset_full - $signed({4'd0, seq_base_phase});
    end else if (latch_value < 0) begin
      latch_value <= latch_value + 14'sd1022;
    end else begin
      latch_value <= latch_value - 14'sd1022;
    end
  end

  // Publish the pass
  always_ff @(posedge publish_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_start <= '0;
      next_code_start <= '0;
      next_base_phase <= '0;
      next_bin <= '0;
      next_chan <= '0;
      next_pass <= '0;
      next_bin_first <= 1'b0;
      next_bin_last <= 1'b0;
    end else begin
      next_start <= reference_position + output_offset + multiply_partial[29:20];
      next_code_start <= latch_value[9:0];
      next_base_phase <= seq_base_phase;
      next_bin <= seq_bin;
      next_chan <= seq_chan;
      next_pass <= seq_pass;
      next_bin_first <= (seq_chan == 2'd0) && (seq_pass == pass_first_limit);
      next_bin_last <= (seq_chan == 2'd3) && (seq_pass == pass_last_limit);
    end
  end

  // Load a latched pass once the previous one has sent its last output
  logic [31:0] pass_rate;
  logic [9:0] output_count;
  logic [9:0] first_tap;
  slot_state_t slot_state;
  logic track_send;
  logic pass_clk;

  assign track_send = (slot_state == SLOT_SEND);
  assign pass_load = search_running && (latch_state == LATCH_READY) && !pass_running
                  && !abort_pending && !abort_request;
  assign first_tap = next_start - 10'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_running <= 1'b0;
    end else if (pass_load) begin
      pass_running <= 1'b1;
    end else if (search_step && last_output) begin
      pass_running <= 1'b0;
    end
  end

  // Gate the pass registers
  clock_gate u_pass_gate (
    .clk(clk),
    .enable(!rst_n || pass_load),
    .test_enable(scan_en),
    .gated_clk(pass_clk)
  );

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_rate <= '0;
      search_carr_step <= '0;
      search_position <= '0;
      sr_chan <= '0;
    end else begin
      pass_rate <= seq_rate;
      search_carr_step <= seq_carr;
      search_position <= {next_bin, next_chan, next_pass};
      sr_chan <= next_chan;
    end
  end

  // Count the outputs of the pass
  // The count steps in nearly every cycle, so it takes a load enable rather
  // than a clock gate that would stay open.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_count <= '0;
    end else if (pass_load) begin
      output_count <= '0;
    end else if (search_step) begin
      output_count <= output_count + 10'd1;
    end
  end

  // Accumulate the phase; only this add and the start select close the loop
  logic [31:0] phase_fraction;
  logic [31:0] rate_operand;
  logic [33:0] phase_sum;
  logic [1:0] advance;

  assign rate_operand = search_step ? pass_rate : '0;
  assign phase_sum = {2'b00, phase_fraction} + {{2{rate_operand[31]}}, rate_operand};
  assign advance = 2'd1 + phase_sum[33:32];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_fraction <= '0;
    end else begin
      phase_fraction <= pass_load ? next_fraction : phase_sum[31:0];
    end
  end

  // Row buffer in front of the 4-tap window
  cplx16_t row_even [ROWS];
  cplx16_t row_odd [ROWS];
  logic [2:0] rows_valid;
  logic sample_offset;
  logic [1:0] window_position;
  logic window_ready;
  logic row_shift;
  logic row_arrival;
  logic row_clk;
  logic [2:0] arrival_index;
  cplx16_t window_sample [6];
  cplx16_t [3:0] window_taps;

  assign window_ready = (rows_valid >= 3'd3) || ((rows_valid == 3'd2) && !sample_offset);
  assign first_output = (output_count == 10'd0);
  assign last_output = (output_count == LAST_OUTPUT);
  assign search_step = pass_running && window_ready && !track_send
                    && (!first_output || code_ready) && (!last_output || !ncs_busy);
  assign first_sent = search_step && first_output;
  assign last_sent = search_step && last_output;

  assign window_position = {1'b0, sample_offset} + advance;
  assign row_shift = search_step && window_position[1];
  assign arrival_index = rows_valid - {2'b00, row_shift};

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      window_sample[2*r] = row_even[r];
      window_sample[2*r+1] = row_odd[r];
    end
    for (int t = 0; t < 4; t++) begin
      window_taps[t] = sample_offset ? window_sample[t+1] : window_sample[t];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_valid <= '0;
      sample_offset <= 1'b0;
    end else if (pass_load) begin
      rows_valid <= '0;
      sample_offset <= first_tap[0];
    end else begin
      rows_valid <= rows_valid - {2'b00, row_shift} + {2'b00, row_arrival};
      if (search_step) begin
        sample_offset <= window_position[0];
      end
    end
  end

  // Shift rows out and place arriving rows behind the valid ones
  clock_gate u_row_gate (
    .clk(clk),
    .enable(!rst_n || row_arrival || row_shift),
    .test_enable(scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < ROWS; r++) begin
        row_even[r] <= '0;
        row_odd[r] <= '0;
      end
    end else begin
      for (int r = 0; r < ROWS; r++) begin
        if (row_arrival && (arrival_index == 3'(r))) begin
          row_even[r] <= sr_rdata_even;
          row_odd[r] <= sr_rdata_odd;
        end else if (row_shift && (r < ROWS - 1)) begin
          row_even[r] <= row_even[(r + 1) % ROWS];
          row_odd[r] <= row_odd[(r + 1) % ROWS];
        end
      end
    end
  end

  // Read rows ahead while the buffer has room for them
  logic [1:0] reads_in_flight;
  logic [1:0] reads_discard;
  logic [1:0] reads_in_flight_next;
  logic [2:0] rows_valid_next;
  logic [3:0] occupancy_next;
  logic read_granted;
  logic pass_running_next;
  logic read_row_clk;

  assign read_granted = sr_req && sr_grant;
  assign row_arrival = sr_rvalid && (reads_discard == 2'd0) && !pass_load;
  assign reads_in_flight_next = reads_in_flight + {1'b0, read_granted} - {1'b0, sr_rvalid};
  assign rows_valid_next = pass_load ? 3'd0 : rows_valid - {2'b00, row_shift} + {2'b00, row_arrival};
  assign occupancy_next = {1'b0, rows_valid_next} + {2'b00, reads_in_flight_next};
  assign pass_running_next = pass_load || (pass_running && !last_sent);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sr_req <= 1'b0;
      reads_in_flight <= '0;
      reads_discard <= '0;
    end else begin
      sr_req <= pass_running_next && ((sr_req && !sr_grant) || (occupancy_next < 4'(ROWS)));
      reads_in_flight <= reads_in_flight_next;
      if (pass_load) begin
        reads_discard <= reads_in_flight_next;
      end else if (sr_rvalid && (reads_discard != 2'd0)) begin
        reads_discard <= reads_discard - 2'd1;
      end
    end
  end

  // Gate the search read row
  clock_gate u_read_row_gate (
    .clk(clk),
    .enable(!rst_n || pass_load || read_granted),
    .test_enable(scan_en),
    .gated_clk(read_row_clk)
  );

  always_ff @(posedge read_row_clk or negedge rst_n) begin
    if (!rst_n) begin
      sr_row <= '0;
    end else if (pass_load) begin
      sr_row <= first_tap[9:1];
    end else begin
      sr_row <= sr_row + 9'd1;
    end
  end

  // Drive the Farrow input, tracking slots ahead of search outputs
  // Each tap has a clock gate of its own, which lint reports as several
  // drivers.
  /* verilator lint_off MULTIDRIVEN */
  cplx16_t [3:0] slot_taps;
  /* verilator lint_on MULTIDRIVEN */
  logic [1:0] slot_chan;
  logic [15:0] slot_mu;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fr_valid <= 1'b0;
      fr_kind <= 1'b0;
      fr_chan <= '0;
      fr_first <= 1'b0;
      fr_last <= 1'b0;
      fr_taps <= '0;
      fr_mu <= '0;
    end else begin
      fr_valid <= track_send || search_step;
      fr_kind <= track_send;
      fr_chan <= track_send ? slot_chan : sr_chan;
      fr_first <= !track_send && first_output;
      fr_last <= !track_send && last_output;
      fr_taps <= track_send ? slot_taps : window_taps;
      fr_mu <= track_send ? slot_mu : phase_fraction[31:16];
    end
  end

  // Measure cycles from one pass start to the next
  logic [15:0] pass_cycle_count;
  logic pass_timing_valid;
  logic pass_cycles_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_timing_valid <= 1'b0;
    end else if (search_begin) begin
      pass_timing_valid <= 1'b0;
    end else if (first_sent) begin
      pass_timing_valid <= 1'b1;
    end
  end

  // Gate the pass cycle result
  clock_gate u_pass_cycles_gate (
    .clk(clk),
    .enable(!rst_n || (first_sent && pass_timing_valid)),
    .test_enable(scan_en),
    .gated_clk(pass_cycles_clk)
  );

  // Count the cycles of a pass, held at its top value
  // The count runs in every cycle of a search, so it takes a load enable
  // rather than a clock gate that would stay open.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_cycle_count <= '0;
    end else if (first_sent) begin
      pass_cycle_count <= 16'd1;
    end else if (pass_cycle_count != 16'hffff) begin
      pass_cycle_count <= pass_cycle_count + 16'd1;
    end
  end

  always_ff @(posedge pass_cycles_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_cycles <= '0;
    end else begin
      pass_cycles <= pass_cycle_count;
    end
  end

  // Start tracking at the first common write after the enable rises
  // BIST and a history restart stop tracking until the enable rises again.
  logic track_enable_delayed;
  logic track_pending;
  logic track_stop;

  assign track_stop = bist_request || history_restart;
  assign track_begin = track_pending && common_event && track_enable && !track_stop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_enable_delayed <= 1'b0;
      track_pending <= 1'b0;
      tracking <= 1'b0;
      track_start <= 1'b0;
    end else begin
      track_enable_delayed <= track_enable;
      track_start <= track_begin;

      if (track_enable && !track_enable_delayed && !track_stop) begin
        track_pending <= 1'b1;
      end else if (track_begin || !track_enable || track_stop) begin
        track_pending <= 1'b0;
      end

      if (track_begin) begin
        tracking <= 1'b1;
      end else if (!track_enable || track_stop) begin
        tracking <= 1'b0;
      end
    end
  end

  // Schedule tracking slots from each channel's position
  // Each channel's position has a clock gate of its own, which lint reports
  // as several drivers.
  /* verilator lint_off MULTIDRIVEN */
  logic [11:0] track_position [4];
  logic [31:0] track_fraction [4];
  /* verilator lint_on MULTIDRIVEN */
  logic [3:0] slot_due;
  logic [1:0] due_chan;
  logic [11:0] due_margin [4];
  logic [33:0] track_sum;
  logic [1:0] track_advance;
  logic [11:0] position_next;
  logic [9:0] slot_first_tap;
  logic slot_parity;
  logic [1:0] slot_reads_left;
  logic [1:0] slot_arrivals;
  logic [2:0] slot_even_index;
  logic [2:0] slot_odd_index;
  logic slot_last_arrival;
  logic slot_load;
  logic slot_clk;
  logic track_row_clk;

  // A slot is due while T + 2 is at most the newest sample number
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      due_margin[c] = write_count[c] - track_position[c] - 12'd3;
      slot_due[c] = tracking && !due_margin[c][11];
    end
    due_chan = 2'd0;
    for (int c = 3; c >= 0; c--) begin
      if (slot_due[c]) begin
        due_chan = 2'(c);
      end
    end
  end

  assign track_sum = {2'b00, track_fraction[due_chan]} + {{2{track_rate[31]}}, track_rate};
  assign track_advance = 2'd1 + track_sum[33:32];
  assign position_next = track_position[due_chan] + {10'd0, track_advance};
  assign slot_first_tap = track_position[due_chan][9:0] - 10'd1;

  // Gate each channel's position
  for (genvar c = 0; c < 4; c++) begin : gen_track
    logic track_clk;

    clock_gate u_track_gate (
      .clk(clk),
      .enable(!rst_n || track_begin || ((slot_state == SLOT_IDLE) && slot_due[c] && (due_chan == 2'(c)))),
      .test_enable(scan_en),
      .gated_clk(track_clk)
    );

    always_ff @(posedge track_clk or negedge rst_n) begin
      if (!rst_n) begin
        track_position[c] <= '0;
        track_fraction[c] <= '0;
      end else if (track_begin) begin
        track_position[c] <= write_count[0] - 12'd3;
        track_fraction[c] <= '0;
      end else begin
        track_position[c] <= position_next;
        track_fraction[c] <= track_sum[31:0];
      end
    end
  end

  // Fetch two or three rows per slot, by the parity of the first tap
  assign slot_even_index = {slot_arrivals, 1'b0} - {2'b00, slot_parity};
  assign slot_odd_index = slot_even_index + 3'd1;
  assign slot_last_arrival = tr_rvalid && (slot_arrivals == (slot_parity ? 2'd2 : 2'd1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_state <= SLOT_IDLE;
      slot_reads_left <= '0;
      slot_arrivals <= '0;
      tr_req <= 1'b0;
    end else begin
      case (slot_state)
        SLOT_IDLE: begin
          if (|slot_due) begin
            slot_reads_left <= slot_first_tap[0] ? 2'd2 : 2'd1;
            slot_arrivals <= '0;
            tr_req <= 1'b1;
            slot_state <= SLOT_FETCH;
          end
        end

        SLOT_FETCH: begin
          if (tr_req && tr_grant) begin
            slot_reads_left <= slot_reads_left - 2'd1;
            if (slot_reads_left == 2'd0) begin
              tr_req <= 1'b0;
            end
          end
          if (tr_rvalid) begin
            slot_arrivals <= slot_arrivals + 2'd1;
          end
          if (slot_last_arrival) begin
            slot_state <= SLOT_SEND;
          end
        end

        default: begin
          slot_state <= SLOT_IDLE;
        end
      endcase
    end
  end

  // Gate the slot registers and the tracking read row
  assign slot_load = (slot_state == SLOT_IDLE) && (|slot_due);

  clock_gate u_slot_gate (
    .clk(clk),
    .enable(!rst_n || slot_load),
    .test_enable(scan_en),
    .gated_clk(slot_clk)
  );

  clock_gate u_track_row_gate (
    .clk(clk),
    .enable(!rst_n || slot_load || ((slot_state == SLOT_FETCH) && tr_req && tr_grant)),
    .test_enable(scan_en),
    .gated_clk(track_row_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_chan <= '0;
      slot_mu <= '0;
      slot_parity <= 1'b0;
      tr_chan <= '0;
    end else begin
      slot_chan <= due_chan;
      slot_mu <= track_fraction[due_chan][31:16];
      slot_parity <= slot_first_tap[0];
      tr_chan <= due_chan;
    end
  end

  always_ff @(posedge track_row_clk or negedge rst_n) begin
    if (!rst_n) begin
      tr_row <= '0;
    end else if (slot_state == SLOT_IDLE) begin
      tr_row <= slot_first_tap[9:1];
    end else begin
      tr_row <= tr_row + 9'd1;
    end
  end

  // Place the arriving samples into the slot taps
  for (genvar t = 0; t < 4; t++) begin : gen_slot_tap
    logic tap_clk;

    clock_gate u_tap_gate (
      .clk(clk),
      .enable(!rst_n || (tr_rvalid && ((slot_even_index == 3'(t)) || (slot_odd_index == 3'(t))))),
      .test_enable(scan_en),
      .gated_clk(tap_clk)
    );

    always_ff @(posedge tap_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_taps[t] <= '0;
      end else if (slot_even_index == 3'(t)) begin
        slot_taps[t] <= tr_rdata_even;
      end else begin
        slot_taps[t] <= tr_rdata_odd;
      end
    end
  end

  // Count down the stream still in the Farrow, derotator and lanes
  // The last pass reaches the lane shadows about 11 cycles after it leaves
  // here, and ncs only turns busy then, so idle waits 16 cycles.
  logic [3:0] drain_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= '0;
    end else if (fr_valid) begin
      drain_count <= 4'd15;
    end else if (drain_count != 4'd0) begin
      drain_count <= drain_count - 4'd1;
    end
  end

  // Answer the memory test once no read or output is outstanding
  assign replay_idle = !search_pending && !search_running && (slot_state == SLOT_IDLE)
                    && !sr_req && !tr_req && (reads_in_flight == 2'd0)
                    && (drain_count == 4'd0) && !fr_valid;

  // Check the write and buffer rules
  // The reset disables these checks synchronously, which lint reports as a
  // mixed use of rst_n; the flops themselves use it asynchronously only.
  /* verilator lint_off SYNCASYNCNET */
  for (genvar c = 0; c < 4; c++) begin : gen_write_check
    // The wrap counter needs a free cycle between writes of a channel.
    assert property (@(posedge clk) disable iff (!rst_n) wr_strobe[c] |=> !wr_strobe[c]);
  end

  assert property (@(posedge clk) disable iff (!rst_n) rows_valid_next <= 3'(ROWS));
  // Each pass's last output reaches the lanes' shadow eleven cycles later
  assert property (@(posedge clk) disable iff (!rst_n) $past(last_sent, 11) |-> shadow_ready);
  assert property (@(posedge clk) disable iff (!rst_n) shadow_ready |-> pass_in_flight);
  assert property (@(posedge clk) disable iff (!rst_n) !(tr_rvalid && (slot_state != SLOT_FETCH)));
  /* verilator lint_on SYNCASYNCNET */

endmodule
