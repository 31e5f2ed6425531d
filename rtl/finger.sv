// Tracking fingers

module finger
  import rake_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Tracking outputs of the derotator
  input  logic do_valid,
  input  logic do_kind,
  input  logic [1:0] do_chan,
  input  cplx16_t do_sample,

  // Finger registers
  input  logic finger_wr_valid,
  input  logic [4:0] finger_wr_index,
  input  logic [15:0] finger_wr_data,
  output logic [FINGERS-1:0][9:0] finger_p,
  output logic [FINGERS-1:0] finger_assigned,
  output logic finger_overrun,

  // Loop settings
  input  logic [9:0] track_len,
  input  logic [4:0] dll_shift,
  input  logic [5:0] level_min,
  input  logic track_begin,

  // Dumps and gain clears to the combiner
  output logic dump_valid,
  output logic [4:0] dump_finger,
  output logic signed [19:0] dump_p_i,
  output logic signed [19:0] dump_p_q,
  output logic dump_last,
  output logic [CHANNELS-1:0] channel_active,
  output logic gain_clear_valid,
  output logic [4:0] gain_clear_finger,
  input  logic combiner_busy,
  input  logic [FINGERS-1:0] finger_dumped,
  input  logic [FINGERS-1:0] finger_reference,
  output logic dll_hold,

  // Memory test
  input  logic bist_request,
  output logic finger_idle,
  input  logic bist_en,
  input  logic bist_req,
  input  logic bist_we,
  input  logic [5:0] bist_addr,
  input  logic [63:0] bist_wdata,
  output logic [63:0] bist_rdata
);

  localparam int QUEUE_DEPTH = 8;

  // Chip tables by chip number
  // The top entry pads the tables to a power of two and is never addressed
  // by a valid code phase.
  localparam logic [511:0] CHIP_NOW = {1'b0, MSEQ};
  localparam logic [511:0] CHIP_NEXT = {1'b0, MSEQ[0], MSEQ[510:1]};
  localparam logic [511:0] CHIP_PREVIOUS = {1'b0, MSEQ[509:0], MSEQ[510]};

  logic [1:0] phase;
  logic [3:0] phase_clk;
  logic [3:0] phase_enable;


  logic [1:0] queue_chan [QUEUE_DEPTH];
  cplx16_t queue_sample [QUEUE_DEPTH];
  logic [2:0] queue_write_pointer;
  logic [2:0] queue_read_pointer;
  logic [3:0] queue_count;
  logic [QUEUE_DEPTH-1:0] queue_clk;
  logic queue_full;
  logic queue_push;
  logic [1:0] head_chan;
  cplx16_t head_sample;
  logic head_valid;
  logic head_active;
  logic slot_end;
  logic start;
  logic skip;
  logic pop;

  cplx16_t previous_sample [CHANNELS];
  logic [CHANNELS-1:0] channel_clk;

  logic run;
  logic [2:0] finger_slot;
  logic context_clk;
  logic [1:0] context_chan;
  cplx16_t context_previous;
  logic signed [16:0] context_difference_i;
  logic signed [16:0] context_difference_q;

  logic [9:0] period_count [CHANNELS];
  logic period_last;
  logic context_dump;
  logic assign_pending;
  logic assign_second;
  logic [4:0] assign_finger;
  logic assign_bit;
  logic [9:0] assign_p;
  logic assign_go;
  logic assign_clk;
  logic table_clk;

  logic [4:0] issue_finger;
  logic [9:0] issue_p;
  logic [8:0] issue_chip;
  logic issue_valid;

  logic t0_valid;
  logic [4:0] t0_finger;
  logic [9:0] t0_p;
  logic t0_chip_prompt;
  logic t0_chip_early;
  logic t0_chip_late;
  logic t0_dump;

  logic [15:0] word_a_frac;
  logic signed [19:0] word_a_prompt_i;
  logic [6:0] word_a_level;
  logic signed [19:0] word_b_prompt_q;
  logic signed [19:0] word_b_early_late_i;
  logic signed [19:0] word_b_early_late_q;
  logic signed [33:0] previous_scaled_i;
  logic signed [33:0] previous_scaled_q;
  logic signed [33:0] blend_i;
  logic signed [33:0] blend_q;

  logic signed [9:0] m_sample_i;
  logic signed [9:0] m_sample_q;
  logic [15:0] m_frac;
  logic signed [19:0] m_prompt_i;
  logic [6:0] m_level;

  logic signed [10:0] prompt_step_i;
  logic signed [10:0] prompt_step_q;
  logic signed [10:0] early_late_step_i;
  logic signed [10:0] early_late_step_q;
  logic [7:0] channel_dump_flags;
  logic [7:0] later_fingers;

  logic a_valid;
  logic [4:0] a_finger;
  logic [9:0] a_p;
  logic a_dump;
  logic a_last;
  logic [15:0] a_frac;
  logic signed [19:0] a_prompt_i;
  logic signed [19:0] a_prompt_q;
  logic signed [19:0] a_early_late_i;
  logic signed [19:0] a_early_late_q;
  logic [6:0] a_level;

  logic signed [19:0] factor_i;
  logic signed [19:0] factor_q;
  logic signed [39:0] x1_product_i;
  logic signed [39:0] x1_product_q;
  logic x1_has_previous;
  logic x1_has_reference;

  logic [39:0] power;
  logic [39:0] power_scaled;
  logic [5:0] power_length;
  logic [5:0] scaled_length;
  logic [6:0] shift_sum;
  logic level_ok;
  logic signed [6:0] level_change;
  logic level_steady;
  logic x2_update;
  logic [5:0] x2_shift;
  logic [6:0] x2_level;

  logic signed [40:0] error_sum;
  logic signed [40:0] error_shifted;
  logic signed [14:0] error;

  logic w_valid;
  logic [4:0] w_finger;
  logic [9:0] w_p;
  logic [15:0] w_frac;
  logic w_move;
  logic signed [14:0] w_error;
  logic signed [19:0] w_prompt_i;
  logic [6:0] w_level;

  logic signed [17:0] frac_moved;
  logic [15:0] frac_next;
  logic [1:0] p_step;
  logic [10:0] p_sum;
  logic [9:0] p_next;

  logic memory_req;
  logic memory_we;
  logic [5:0] memory_addr;
  logic [63:0] memory_wdata;
  logic [63:0] memory_rdata;
  logic memory_access;
  logic memory_read;
  logic memory_access_clk;
  logic memory_read_clk;

  // Count the slot phase
  // Every finger takes one four-cycle slot: read word A, read word B, write
  // word A of the finger two slots back, write word B of the previous finger.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // Queue the tracking outputs
  assign queue_full = queue_count == 4'(QUEUE_DEPTH);
  assign queue_push = do_valid && do_kind && !queue_full;
  assign head_valid = queue_count != 4'd0;
  assign head_chan = queue_chan[queue_read_pointer];
  assign head_sample = queue_sample[queue_read_pointer];

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue

    // Gate the queue entry
    // Every gate of this unit but the phase gates also opens while rst_n is
    // low. The synchronized reset shows a two-state simulation no falling edge
    // at power-up, so the registers behind a gate clear only at the clock
    // edges inside it.
    clock_gate u_gate (
      .clk(clk),
      .enable(!rst_n || (queue_push && queue_write_pointer == 3'(entry))),
      .test_enable(scan_en),
      .gated_clk(queue_clk[entry])
    );

    always_ff @(posedge queue_clk[entry] or negedge rst_n) begin
      if (!rst_n) begin
        queue_chan[entry] <= 2'd0;
        queue_sample[entry] <= '0;
      end else begin
        queue_chan[entry] <= do_chan;
        queue_sample[entry] <= do_sample;
      end
    end

  end

  // Move the queue pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_pointer <= 3'd0;
      queue_read_pointer <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (queue_push) begin
        queue_write_pointer <= queue_write_pointer + 3'd1;
      end
      if (pop) begin
        queue_read_pointer <= queue_read_pointer + 3'd1;
      end
      queue_count <= queue_count + 4'(queue_push) - 4'(pop);
    end
  end

  // Flag a dropped output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finger_overrun <= 1'b0;
    end else begin
      finger_overrun <= do_valid && do_kind && queue_full;
    end
  end

  // Start a channel update at a slot boundary
  // An output of a channel without assigned fingers only moves its previous
  // sample, so it leaves the queue at once.
  assign head_active = channel_active[head_chan];
  assign slot_end = (phase == 2'd3) && (!run || finger_slot == 3'd7);
  assign start = slot_end && head_valid && head_active && !assign_pending;
  assign skip = head_valid && !head_active;
  assign pop = start || skip;

  // Count the outputs of each channel's period
  // Every finger of a channel dumps at the end of the channel's period, and
  // every channel takes the same outputs, so all dumps of a period cover the
  // same stretch of signal. Outputs of a channel without fingers count too.
  assign period_last = {1'b0, period_count[head_chan]} + 11'd1 >= {1'b0, track_len};

  for (genvar chan = 0; chan < CHANNELS; chan++) begin : g_channel

    // Gate the channel's previous output and period count
    clock_gate u_gate (
      .clk(clk),
      .enable(!rst_n || (track_begin || (pop && head_chan == 2'(chan)))),
      .test_enable(scan_en),
      .gated_clk(channel_clk[chan])
    );

    // Keep the previous output and count the period
    always_ff @(posedge channel_clk[chan] or negedge rst_n) begin
      if (!rst_n) begin
        previous_sample[chan] <= '0;
        period_count[chan] <= 10'd0;
      end else if (track_begin) begin
        previous_sample[chan] <= '0;
        period_count[chan] <= 10'd0;
      end else begin
        previous_sample[chan] <= head_sample;
        period_count[chan] <= period_last ? 10'd0 : period_count[chan] + 10'd1;
      end
    end

  end

  // Step through the eight fingers of the channel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      finger_slot <= 3'd0;
    end else if (phase == 2'd3) begin
      if (run && finger_slot != 3'd7) begin
        finger_slot <= finger_slot + 3'd1;
      end else begin
        run <= start;
        finger_slot <= 3'd0;
      end
    end
  end

  // Gate each pipeline stage to its phase
  // Each stage register loads once per slot, so one gate per phase replaces
  // the hold multiplexers. Stages 1 and 2 only serve the loop update, and the
  // products of stage 1 load twice, the prompt power at phase 1 and the
  // discriminator at phase 2.
  assign phase_enable[0] = (phase == 2'd0) && (run || t0_valid || a_valid);
  assign phase_enable[1] = (phase == 2'd1 || phase == 2'd2) && a_valid && a_dump;
  assign phase_enable[2] = (phase == 2'd2) && a_valid && a_dump;
  assign phase_enable[3] = (phase == 2'd3) && (start || run || t0_valid || a_valid || w_valid);

  for (genvar stage = 0; stage < 4; stage++) begin : g_phase
    clock_gate u_gate (
      .clk(clk),
      .enable(phase_enable[stage]),
      .test_enable(scan_en),
      .gated_clk(phase_clk[stage])
    );
  end

  // Latch the channel context
  clock_gate u_context_gate (
    .clk(clk),
    .enable(!rst_n || start),
    .test_enable(scan_en),
    .gated_clk(context_clk)
  );

  always_ff @(posedge context_clk or negedge rst_n) begin
    if (!rst_n) begin
      context_chan <= 2'd0;
      context_previous <= '0;
      context_difference_i <= '0;
      context_difference_q <= '0;
      context_dump <= 1'b0;
    end else begin
      context_chan <= head_chan;
      context_dump <= period_last;
      context_previous <= previous_sample[head_chan];
      context_difference_i <= 17'(head_sample.i) - 17'(previous_sample[head_chan].i);
      context_difference_q <= 17'(head_sample.q) - 17'(previous_sample[head_chan].q);
    end
  end

  // Look up the finger and its chips
  assign issue_finger = {context_chan, finger_slot};
  assign issue_p = finger_p[issue_finger];
  assign issue_chip = issue_p[9:1];
  assign issue_valid = run && finger_assigned[issue_finger];

  always_ff @(posedge phase_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      t0_valid <= 1'b0;
      t0_finger <= 5'd0;
      t0_p <= 10'd0;
      t0_chip_prompt <= 1'b0;
      t0_chip_early <= 1'b0;
      t0_chip_late <= 1'b0;
      t0_dump <= 1'b0;
    end else begin
      t0_valid <= issue_valid;
      t0_dump <= context_dump;
      t0_finger <= issue_finger;
      t0_p <= issue_p;
      t0_chip_prompt <= CHIP_NOW[issue_chip];
      t0_chip_early <= issue_p[0] ? CHIP_NEXT[issue_chip] : CHIP_NOW[issue_chip];
      t0_chip_late <= issue_p[0] ? CHIP_NOW[issue_chip] : CHIP_PREVIOUS[issue_chip];
    end
  end

  // Unpack the state words
  assign word_a_frac = memory_rdata[45:30];
  assign word_a_level = memory_rdata[26:20];
  assign word_a_prompt_i = memory_rdata[19:0];
  assign word_b_prompt_q = memory_rdata[59:40];
  assign word_b_early_late_i = memory_rdata[39:20];
  assign word_b_early_late_q = memory_rdata[19:0];

  // Interpolate between the previous and the current output
  // The previous sample enters the product as an addend, so the stage holds
  // one multiply-add and needs no context beyond this slot.
  assign previous_scaled_i = {{2{context_previous.i[15]}}, context_previous.i, 16'h0000};
  assign previous_scaled_q = {{2{context_previous.q[15]}}, context_previous.q, 16'h0000};
  assign blend_i = previous_scaled_i + $signed({1'b0, word_a_frac}) * context_difference_i;
  assign blend_q = previous_scaled_q + $signed({1'b0, word_a_frac}) * context_difference_q;

  always_ff @(posedge phase_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      m_sample_i <= '0;
      m_sample_q <= '0;
      m_frac <= 16'd0;
      m_prompt_i <= '0;
      m_level <= 7'd0;
    end else begin
      m_sample_i <= blend_i[31:22];
      m_sample_q <= blend_q[31:22];
      m_frac <= word_a_frac;
      m_prompt_i <= word_a_prompt_i;
      m_level <= word_a_level;
    end
  end

  // Despread prompt, early and late
  assign prompt_step_i = t0_chip_prompt ? -11'(m_sample_i) : 11'(m_sample_i);
  assign prompt_step_q = t0_chip_prompt ? -11'(m_sample_q) : 11'(m_sample_q);

  always_comb begin
    if (t0_chip_early == t0_chip_late) begin
      early_late_step_i = 11'sd0;
      early_late_step_q = 11'sd0;
    end else if (t0_chip_early) begin
      early_late_step_i = -11'(m_sample_i);
      early_late_step_q = -11'(m_sample_q);
    end else begin
      early_late_step_i = 11'(m_sample_i);
      early_late_step_q = 11'(m_sample_q);
    end
  end

  // Find the last dumping finger of the channel
  // All assigned fingers of the channel dump in a dumping update, so the set's
  // last dump is known when it leaves and the combiner can close the period.
  assign channel_dump_flags = finger_assigned[t0_finger[4:3]*8 +: 8];
  assign later_fingers = channel_dump_flags >> ({1'b0, t0_finger[2:0]} + 4'd1);

  // Accumulate the finger sums
  always_ff @(posedge phase_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_finger <= 5'd0;
      a_p <= 10'd0;
      a_dump <= 1'b0;
      a_last <= 1'b0;
      a_frac <= 16'd0;
      a_prompt_i <= '0;
      a_prompt_q <= '0;
      a_early_late_i <= '0;
      a_early_late_q <= '0;
      a_level <= 7'd0;
    end else begin
      a_valid <= t0_valid;
      a_finger <= t0_finger;
      a_p <= t0_p;
      a_dump <= t0_dump;
      a_last <= t0_dump && (later_fingers == 8'd0);
      a_frac <= m_frac;
      a_prompt_i <= m_prompt_i + 20'(prompt_step_i);
      a_prompt_q <= word_b_prompt_q + 20'(prompt_step_q);
      a_early_late_i <= word_b_early_late_i + 20'(early_late_step_i);
      a_early_late_q <= word_b_early_late_q + 20'(early_late_step_q);
      a_level <= m_level;
    end
  end

  // Send the dump to the combiner
  assign dump_valid = (phase == 2'd1) && a_valid && a_dump;
  assign dump_finger = a_finger;
  assign dump_p_i = a_prompt_i;
  assign dump_p_q = a_prompt_q;
  assign dump_last = a_last;

  // Multiply the prompt by itself, then by early-late
  assign factor_i = phase[1] ? a_early_late_i : a_prompt_i;
  assign factor_q = phase[1] ? a_early_late_q : a_prompt_q;

  always_ff @(posedge phase_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      x1_product_i <= '0;
      x1_product_q <= '0;
    end else begin
      x1_product_i <= factor_i * a_prompt_i;
      x1_product_q <= factor_q * a_prompt_q;
    end
  end

  // Take the combiner's marks before this dump sets them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x1_has_previous <= 1'b0;
      x1_has_reference <= 1'b0;
    end else if (dump_valid) begin
      x1_has_previous <= finger_dumped[a_finger];
      x1_has_reference <= finger_reference[a_finger];
    end
  end

  // Measure the prompt power
  assign power = 40'(x1_product_i) + 40'(x1_product_q);
  assign power_scaled = power + (power >> 3) + (power >> 4);

  always_comb begin
    power_length = 6'd0;
    scaled_length = 6'd0;
    for (int index = 0; index < 40; index++) begin
      if (power[index]) begin
        power_length = 6'(index + 1);
      end
      if (power_scaled[index]) begin
        scaled_length = 6'(index);
      end
    end
  end

  // Decide the loop update against the previous dump's level
  // The second dump after a start or a write is judged on its own level,
  // because the first sum may be short.
  assign level_ok = (power_length != 6'd0) && (power_length >= level_min);
  assign level_change = 7'(power_length) - 7'(a_level[5:0]);
  assign level_steady = (level_change <= 7'sd3) && (level_change >= -7'sd3);
  assign shift_sum = 7'(scaled_length) + 7'(dll_shift);

  always_ff @(posedge phase_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      x2_update <= 1'b0;
      x2_shift <= 6'd0;
      x2_level <= 7'd0;
    end else begin
      x2_update <= x1_has_reference ? level_ok && a_level[6] && level_steady
        : x1_has_previous && level_ok;
      x2_shift <= (shift_sum >= 7'd16) ? 6'(shift_sum - 7'd16) : 6'd0;
      x2_level <= {level_ok, power_length};
    end
  end

  // Normalize and clamp the delay error
  assign error_sum = 41'(x1_product_i) + 41'(x1_product_q);
  assign error_shifted = error_sum >>> x2_shift;

  always_comb begin
    if (error_shifted > 41'sd16383) begin
      error = 15'sd16383;
    end else if (error_shifted < -41'sd16384) begin
      error = -15'sd16384;
    end else begin
      error = error_shifted[14:0];
    end
  end

  // Flag a dump that holds the loop
  assign dll_hold = (phase == 2'd3) && a_valid && a_dump && x1_has_previous && !x2_update;

  // Hold the finger for its write-back
  // The delay error waits here with the fraction, so the fraction and code
  // phase move in the next slot, ahead of the word A write at phase 2.
  always_ff @(posedge phase_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
      w_finger <= 5'd0;
      w_p <= 10'd0;
      w_frac <= 16'd0;
      w_move <= 1'b0;
      w_error <= '0;
      w_prompt_i <= '0;
      w_level <= 7'd0;
    end else begin
      w_valid <= a_valid;
      w_finger <= a_finger;
      w_p <= a_p;
      w_frac <= a_frac;
      w_move <= a_dump && x2_update;
      w_error <= error;
      w_prompt_i <= a_dump ? 20'sd0 : a_prompt_i;
      w_level <= a_dump ? x2_level : a_level;
    end
  end

  // Move the fractional delay and the code phase
  // A fraction that leaves 0..65535 moves the code by one extra sample, and
  // the low 16 bits are then already the wrapped fraction.
  assign frac_moved = $signed({2'b00, w_frac}) - 18'(w_error);
  assign frac_next = w_move ? frac_moved[15:0] : w_frac;

  always_comb begin
    if (w_move && frac_moved < 18'sd0) begin
      p_step = 2'd2;
    end else if (w_move && frac_moved > 18'sd65535) begin
      p_step = 2'd0;
    end else begin
      p_step = 2'd1;
    end
  end

  assign p_sum = {1'b0, w_p} + {9'd0, p_step};
  assign p_next = (p_sum >= 11'(CODE_SAMPLES)) ? 10'(p_sum - 11'(CODE_SAMPLES)) : p_sum[9:0];

  // Take finger register writes
  // A write waits for the engine to drain, so it never meets a finger in
  // flight. A BIST request unassigns every finger and drops new writes.
  assign assign_go = assign_pending && !run && !t0_valid && !a_valid && !w_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assign_pending <= 1'b0;
      assign_second <= 1'b0;
    end else if (bist_request) begin
      assign_pending <= 1'b0;
      assign_second <= 1'b0;
    end else if (finger_wr_valid) begin
      assign_pending <= 1'b1;
      assign_second <= 1'b0;
    end else if (phase == 2'd2 && assign_go) begin
      assign_second <= 1'b1;
    end else if (assign_second) begin
      assign_pending <= 1'b0;
      assign_second <= 1'b0;
    end
  end

  // Latch the finger write
  clock_gate u_assign_gate (
    .clk(clk),
    .enable(!rst_n || (finger_wr_valid && !bist_request)),
    .test_enable(scan_en),
    .gated_clk(assign_clk)
  );

  always_ff @(posedge assign_clk or negedge rst_n) begin
    if (!rst_n) begin
      assign_finger <= 5'd0;
      assign_bit <= 1'b0;
      assign_p <= 10'd0;
    end else begin
      assign_finger <= finger_wr_index;
      assign_bit <= finger_wr_data[15];
      assign_p <= finger_wr_data[9:0];
    end
  end

  // Gate the finger table on its writes
  // The assigned bits and the positions share one gate. The assigned bits
  // then also clock at a position write-back, which holds them.
  clock_gate u_table_gate (
    .clk(clk),
    .enable(!rst_n || bist_request || assign_second || (phase == 2'd2 && w_valid)),
    .test_enable(scan_en),
    .gated_clk(table_clk)
  );

  // Update the finger registers
  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      finger_assigned <= '0;
    end else if (bist_request) begin
      finger_assigned <= '0;
    end else if (assign_second) begin
      finger_assigned[assign_finger] <= assign_bit;
    end
  end

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      finger_p <= '0;
    end else if (assign_second) begin
      finger_p[assign_finger] <= assign_p;
    end else if (phase == 2'd2 && w_valid) begin
      finger_p[w_finger] <= p_next;
    end
  end

  for (genvar chan = 0; chan < CHANNELS; chan++) begin : g_active
    assign channel_active[chan] = |finger_assigned[chan*FINGERS_PER_CHANNEL +: FINGERS_PER_CHANNEL];
  end

  // Clear the path gain of a newly written finger
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_clear_valid <= 1'b0;
      gain_clear_finger <= 5'd0;
    end else begin
      gain_clear_valid <= assign_second && !bist_request;
      gain_clear_finger <= assign_finger;
    end
  end

  // Report idle to the memory test
  assign finger_idle = !(|finger_assigned) && !run && !t0_valid && !a_valid && !w_valid
    && !assign_pending && !combiner_busy;

  // Drive the state memory by phase
  always_comb begin
    memory_req = 1'b0;
    memory_we = 1'b0;
    memory_addr = 6'd0;
    memory_wdata = 64'd0;
    case (phase)
      2'd0: begin
        memory_req = issue_valid;
        memory_addr = {issue_finger, 1'b0};
      end
      2'd1: begin
        memory_req = t0_valid;
        memory_addr = {t0_finger, 1'b1};
      end
      2'd2: begin
        memory_req = w_valid || assign_go;
        memory_we = 1'b1;
        if (w_valid) begin
          memory_addr = {w_finger, 1'b0};
          memory_wdata = {18'd0, frac_next, 3'd0, w_level, w_prompt_i};
        end else begin
          memory_addr = {assign_finger, 1'b0};
        end
      end
      default: begin
        memory_req = a_valid || assign_second;
        memory_we = 1'b1;
        if (a_valid) begin
          memory_addr = {a_finger, 1'b1};
          if (!a_dump) begin
            memory_wdata = {4'd0, a_prompt_q, a_early_late_i, a_early_late_q};
          end
        end else begin
          memory_addr = {assign_finger, 1'b1};
        end
      end
    endcase
  end

  // Gate the memory's address, write data and read capture
  clock_gate u_memory_access_gate (
    .clk(clk),
    .enable(!rst_n || memory_access),
    .test_enable(scan_en),
    .gated_clk(memory_access_clk)
  );

  clock_gate u_memory_read_gate (
    .clk(clk),
    .enable(!rst_n || memory_read),
    .test_enable(scan_en),
    .gated_clk(memory_read_clk)
  );

  sram_64x64 u_fstate (
    .clk(clk),
    .rst_n(rst_n),
    .req(memory_req),
    .we(memory_we),
    .addr(memory_addr),
    .wdata(memory_wdata),
    .rdata(memory_rdata),
    .bist_en(bist_en),
    .bist_req(bist_req),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .access_clk(memory_access_clk),
    .read_clk(memory_read_clk),
    .access_strobe(memory_access),
    .read_strobe(memory_read)
  );

  assign bist_rdata = memory_rdata;

endmodule
