// Prompt combiner

module combiner
  import rake_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Dumps and gain clears from the fingers
  input  logic dump_valid,
  input  logic [4:0] dump_finger,
  input  logic signed [19:0] dump_p_i,
  input  logic signed [19:0] dump_p_q,
  input  logic dump_last,
  input  logic [CHANNELS-1:0] channel_active,
  input  logic gain_clear_valid,
  input  logic [4:0] gain_clear_finger,
  output logic combiner_busy,
  input  logic track_begin,

  // Discriminator and power sum to the Doppler loop
  output logic period_valid,
  output logic period_dump,
  output logic signed [47:0] period_disc,
  output logic [47:0] period_power,
  output logic period_referenced,
  output logic [FINGERS-1:0] finger_dumped,
  output logic [FINGERS-1:0] finger_reference,
  input  logic loop_done,
  input  logic [31:0] track_rate,

  // Tracking record to the output formatter
  output logic track_rec_valid,
  output logic [11:0] track_rec_period,
  output logic [15:0] track_rec_ci,
  output logic [15:0] track_rec_cq,
  output logic [15:0] track_rec_rate,
  input  logic track_rec_ready,
  output logic track_period,

  // Memory test
  input  logic bist_en,
  input  logic bist_req,
  input  logic bist_we,
  input  logic [5:0] bist_addr,
  input  logic [63:0] bist_wdata,
  output logic [63:0] bist_rdata
);


  logic [CHANNELS-1:0] channel_dumped;
  logic [CHANNELS-1:0] channel_done;
  logic [CHANNELS-1:0] dump_channel;
  logic period_end;

  logic [6:1] stage_valid;
  logic [6:1] stage_end;
  logic [4:0] hold_finger;
  logic signed [19:0] hold_p_i;
  logic signed [19:0] hold_p_q;
  logic hold_gain_valid;
  logic hold_reference;

  logic [FINGERS-1:0] gain_valid;

  logic signed [19:0] gain_i;
  logic signed [19:0] gain_q;
  logic signed [19:0] held_gain_i;
  logic signed [19:0] held_gain_q;
  logic signed [20:0] gain_step_i;
  logic signed [20:0] gain_step_q;
  logic signed [19:0] gain_next_i;
  logic signed [19:0] gain_next_q;

  logic signed [19:0] previous_i;
  logic signed [19:0] previous_q;
  logic signed [19:0] cross_p_i;
  logic signed [19:0] cross_p_q;
  logic cross_reference;

  logic select_power;
  logic select_gain;
  logic select_held;
  logic select_cross;
  logic signed [19:0] operand_i;
  logic signed [19:0] operand_q;
  logic signed [19:0] factor_x;
  logic signed [19:0] factor_y;
  logic signed [39:0] product_x;
  logic signed [39:0] product_y;
  logic signed [40:0] real_sum;
  logic signed [40:0] imaginary_sum;
  logic signed [24:0] real_scaled;
  logic signed [24:0] imaginary_scaled;
  logic signed [23:0] weighted_i;
  logic signed [23:0] weighted_q;

  logic signed [29:0] combined_i;
  logic signed [29:0] combined_q;
  logic signed [29:0] combined_next_i;
  logic signed [29:0] combined_next_q;
  logic signed [29:0] period_ci;
  logic signed [29:0] period_cq;

  logic signed [40:0] cross_term;
  logic signed [47:0] cross_sum;
  logic signed [47:0] cross_sum_next;

  logic [39:0] prompt_power;
  logic [4:0] power_exponent;
  logic [18:0] power_mantissa;
  logic [23:0] stored_power;
  logic [39:0] previous_power;
  logic [47:0] power_sum_next;
  logic [47:0] power_sum;
  logic referenced;
  logic power_restart;
  logic cross_restart;

  logic [11:0] period_count;

  logic hold_clk;
  logic held_clk;
  logic power_clk;
  logic pass_clk;
  logic product_clk;
  logic weighted_clk;
  logic combined_clk;
  logic cross_clk;
  logic close_clk;
  logic count_clk;
  logic record_clk;

  logic memory_req;
  logic memory_we;
  logic [5:0] memory_addr;
  logic [63:0] memory_wdata;
  logic [63:0] memory_rdata;
  logic memory_access;
  logic memory_read;
  logic memory_access_clk;
  logic memory_read_clk;

  // Decide the period end at the dump
  // A channel without assigned fingers counts as done, and only the last
  // dump of a channel's set may close the period, so no set is split.
  assign dump_channel = CHANNELS'(1) << dump_finger[4:3];
  assign channel_done = channel_dumped | dump_channel | ~channel_active;
  assign period_end = dump_valid && dump_last && (&channel_done);
  assign period_dump = period_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_dumped <= '0;
    end else if (track_begin || period_end) begin
      channel_dumped <= '0;
    end else if (dump_valid) begin
      channel_dumped <= channel_dumped | dump_channel;
    end
  end

  // Track the dump through the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_end <= '0;
    end else if (track_begin) begin
      stage_valid <= '0;
      stage_end <= '0;
    end else begin
      stage_valid <= {stage_valid[5:1], dump_valid};
      stage_end <= {stage_end[5:1], period_end};
    end
  end

  // Hold the prompt of the dump
  // Dumps come at least four cycles apart, so the hold lasts until the
  // second multiply.
  // Every gate of this unit also opens while rst_n is low. The synchronized
  // reset shows a two-state simulation no falling edge at power-up, so the
  // registers behind a gate clear only at the clock edges inside it.
  clock_gate u_hold_gate (
    .clk(clk),
    .enable(!rst_n || dump_valid),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_finger <= 5'd0;
      hold_p_i <= '0;
      hold_p_q <= '0;
      hold_gain_valid <= 1'b0;
      hold_reference <= 1'b0;
    end else begin
      hold_finger <= dump_finger;
      hold_p_i <= dump_p_i;
      hold_p_q <= dump_p_q;
      hold_gain_valid <= gain_valid[dump_finger];
      hold_reference <= finger_reference[dump_finger];
    end
  end

  // Mark the valid gain and prompt words of each finger
  // A FINGER write clears the marks at once instead of the SRAM words, so it
  // needs no SRAM cycle. The gain becomes valid with its first write, and a
  // finger's prompt becomes a reference at its second dump after a start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_valid <= '0;
      finger_dumped <= '0;
      finger_reference <= '0;
    end else begin
      if (stage_valid[3]) begin
        gain_valid[hold_finger] <= 1'b1;
      end
      if (track_begin) begin
        finger_dumped <= '0;
        finger_reference <= '0;
      end else if (dump_valid) begin
        finger_dumped[dump_finger] <= 1'b1;
        finger_reference[dump_finger] <= finger_dumped[dump_finger];
      end
      if (gain_clear_valid) begin
        gain_valid[gain_clear_finger] <= 1'b0;
        finger_dumped[gain_clear_finger] <= 1'b0;
        finger_reference[gain_clear_finger] <= 1'b0;
      end
    end
  end

  // Unpack the gain word, zero while the gain is cleared
  assign gain_i = hold_gain_valid ? memory_rdata[39:20] : 20'sd0;
  assign gain_q = hold_gain_valid ? memory_rdata[19:0] : 20'sd0;

  // Move the gain a quarter of the way to the prompt
  assign gain_step_i = (21'(hold_p_i) - 21'(gain_i)) >>> 2;
  assign gain_step_q = (21'(hold_p_q) - 21'(gain_q)) >>> 2;
  assign gain_next_i = gain_i + 20'(gain_step_i);
  assign gain_next_q = gain_q + 20'(gain_step_q);

  assign combiner_busy = |stage_valid;

  // Pack the prompt power as exponent and mantissa
  // The stored power keeps the top 19 bits of the 40-bit power, so it reads
  // back low by less than one part in 2^18.
  assign prompt_power = 40'(product_x) + 40'(product_y);

  always_comb begin
    power_exponent = 5'd0;
    for (int b = 19; b < 40; b++) begin
      if (prompt_power[b]) begin
        power_exponent = 5'(b - 18);
      end
    end
  end

  assign power_mantissa = 19'(prompt_power >> power_exponent);
  assign stored_power = {power_exponent, power_mantissa};

  // Drive the gain memory
  // A dump reads the gain and the previous prompt, then writes the new prompt
  // and the new gain, four accesses in the four cycles before the next dump.
  always_comb begin
    memory_req = 1'b0;
    memory_we = 1'b0;
    memory_addr = 6'd0;
    memory_wdata = 64'd0;
    if (dump_valid) begin
      memory_req = 1'b1;
      memory_addr = {dump_finger, 1'b0};
    end else if (stage_valid[1]) begin
      memory_req = 1'b1;
      memory_addr = {hold_finger, 1'b1};
    end else if (stage_valid[2]) begin
      memory_req = 1'b1;
      memory_we = 1'b1;
      memory_addr = {hold_finger, 1'b1};
      memory_wdata = {24'd0, hold_p_i, hold_p_q};
    end else if (stage_valid[3]) begin
      memory_req = 1'b1;
      memory_we = 1'b1;
      memory_addr = {hold_finger, 1'b0};
      memory_wdata = {stored_power, gain_next_i, gain_next_q};
    end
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

  sram_64x64 u_fgain (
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

  // Hold the gain for the second multiply
  clock_gate u_held_gate (
    .clk(clk),
    .enable(!rst_n || stage_valid[3]),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_gain_i <= '0;
      held_gain_q <= '0;
    end else begin
      held_gain_i <= gain_i;
      held_gain_q <= gain_q;
    end
  end

  // Add both powers into the period's power sum
  // The sum keeps its value until the next period's first dump, which adds
  // its powers four or more cycles after the period end and restarts it, so
  // the Doppler loop reads it in the cycle after the period end.
  assign previous_power = 40'(memory_rdata[58:40]) << memory_rdata[63:59];
  assign power_sum_next = (power_restart ? 48'd0 : power_sum) + 48'(product_x) + 48'(product_y)
    + 48'(previous_power);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      referenced <= 1'b0;
      power_restart <= 1'b1;
    end else if (track_begin || (stage_valid[6] && stage_end[6])) begin
      power_restart <= 1'b1;
    end else if (stage_valid[3]) begin
      referenced <= hold_reference || (referenced && !power_restart);
      power_restart <= 1'b0;
    end
  end

  // Gate the power sum
  clock_gate u_power_gate (
    .clk(clk),
    .enable(!rst_n || (stage_valid[3] && (hold_reference || power_restart) && !track_begin
      && !(stage_valid[6] && stage_end[6]))),
    .test_enable(scan_en),
    .gated_clk(power_clk)
  );

  always_ff @(posedge power_clk or negedge rst_n) begin
    if (!rst_n) begin
      power_sum <= '0;
    end else if (hold_reference) begin
      power_sum <= power_sum_next;
    end else begin
      power_sum <= '0;
    end
  end

  // Keep the previous prompt and a copy of the prompt for the third pass
  // The next dump may replace the held prompt at the end of the second pass.
  clock_gate u_pass_gate (
    .clk(clk),
    .enable(!rst_n || stage_valid[4]),
    .test_enable(scan_en),
    .gated_clk(pass_clk)
  );

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_i <= '0;
      previous_q <= '0;
      cross_p_i <= '0;
      cross_p_q <= '0;
      cross_reference <= 1'b0;
    end else begin
      previous_i <= memory_rdata[39:20];
      previous_q <= memory_rdata[19:0];
      cross_p_i <= hold_p_i;
      cross_p_q <= hold_p_q;
      cross_reference <= hold_reference;
    end
  end

  // Multiply in four passes
  // The power pass forms PI*PI and PQ*PQ, the first gain pass PI*gI and PQ*gQ
  // from the read data, the second PI*gQ and PQ*gI from the held gain, and the
  // cross pass PI*PQ' and PQ*PI' with the previous prompt, so two multipliers
  // serve all eight. Registered one-hot selects keep one AND-OR level ahead of
  // the 20-bit multipliers, and a cleared gain drops out of the first gain
  // pass's select.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_power <= 1'b0;
      select_gain <= 1'b0;
      select_held <= 1'b0;
      select_cross <= 1'b0;
    end else if (track_begin) begin
      select_power <= 1'b0;
      select_gain <= 1'b0;
      select_held <= 1'b0;
      select_cross <= 1'b0;
    end else begin
      select_power <= stage_valid[1];
      select_gain <= stage_valid[2] && hold_gain_valid;
      select_held <= stage_valid[3];
      select_cross <= stage_valid[4];
    end
  end

  assign factor_x = ({20{select_power}} & hold_p_i) | ({20{select_gain}} & memory_rdata[39:20])
    | ({20{select_held}} & held_gain_q) | ({20{select_cross}} & previous_q);
  assign factor_y = ({20{select_power}} & hold_p_q) | ({20{select_gain}} & memory_rdata[19:0])
    | ({20{select_held}} & held_gain_i) | ({20{select_cross}} & previous_i);
  assign operand_i = select_cross ? cross_p_i : hold_p_i;
  assign operand_q = select_cross ? cross_p_q : hold_p_q;

  // Load the products in every pass
  // A dump four cycles after the last one overwrites the products with its
  // power pass at the end of the cycle in which the last cross term is summed,
  // so that sum still sees the cross pass.
  clock_gate u_product_gate (
    .clk(clk),
    .enable(!rst_n || stage_valid[2] || stage_valid[3] || stage_valid[4] || stage_valid[5]),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_x <= '0;
      product_y <= '0;
    end else begin
      product_x <= operand_i * factor_x;
      product_y <= operand_q * factor_y;
    end
  end

  // Add the real part
  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      real_sum <= '0;
    end else begin
      real_sum <= 41'(product_x) + 41'(product_y);
    end
  end

  // Scale and saturate the weighted prompt
  assign imaginary_sum = 41'(product_y) - 41'(product_x);
  assign real_scaled = 25'(real_sum >>> 16);
  assign imaginary_scaled = 25'(imaginary_sum >>> 16);

  // Gate the weighted prompt
  clock_gate u_weighted_gate (
    .clk(clk),
    .enable(!rst_n || stage_valid[5]),
    .test_enable(scan_en),
    .gated_clk(weighted_clk)
  );

  always_ff @(posedge weighted_clk or negedge rst_n) begin
    if (!rst_n) begin
      weighted_i <= '0;
      weighted_q <= '0;
    end else begin
      weighted_i <= saturate24(real_scaled);
      weighted_q <= saturate24(imaginary_scaled);
    end
  end

  // Add the weighted prompt, the cross product and the powers into the period sums
  assign combined_next_i = combined_i + 30'(weighted_i);
  assign combined_next_q = combined_q + 30'(weighted_q);
  assign cross_term = 41'(product_y) - 41'(product_x);
  assign cross_sum_next = cross_reference ? cross_sum + 48'(cross_term) : cross_sum;

  // Gate the combined prompt
  clock_gate u_combined_gate (
    .clk(clk),
    .enable(!rst_n || track_begin || stage_valid[6]),
    .test_enable(scan_en),
    .gated_clk(combined_clk)
  );

  always_ff @(posedge combined_clk or negedge rst_n) begin
    if (!rst_n) begin
      combined_i <= '0;
      combined_q <= '0;
    end else if (track_begin || (stage_valid[6] && stage_end[6])) begin
      combined_i <= '0;
      combined_q <= '0;
    end else begin
      combined_i <= combined_next_i;
      combined_q <= combined_next_q;
    end
  end

  // Keep the discriminator until the next period's first dump
  // The Doppler loop reads it in the cycle after the period end, and the
  // next dump adds its term four or more cycles later, so it restarts there
  // instead of being copied.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_restart <= 1'b1;
    end else if (track_begin) begin
      cross_restart <= 1'b1;
    end else if (stage_valid[6]) begin
      cross_restart <= stage_end[6];
    end
  end

  // Gate the discriminator
  clock_gate u_cross_gate (
    .clk(clk),
    .enable(!rst_n || (stage_valid[6] && !track_begin)),
    .test_enable(scan_en),
    .gated_clk(cross_clk)
  );

  always_ff @(posedge cross_clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_sum <= '0;
    end else begin
      cross_sum <= cross_restart ? (cross_reference ? 48'(cross_term) : '0) : cross_sum_next;
    end
  end

  assign period_disc = cross_sum;
  assign period_power = power_sum;
  assign period_referenced = referenced;

  // Close the period
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_valid <= 1'b0;
    end else begin
      period_valid <= stage_valid[6] && stage_end[6];
    end
  end

  // Gate the period's combined prompt
  clock_gate u_close_gate (
    .clk(clk),
    .enable(!rst_n || (stage_valid[6] && stage_end[6])),
    .test_enable(scan_en),
    .gated_clk(close_clk)
  );

  always_ff @(posedge close_clk or negedge rst_n) begin
    if (!rst_n) begin
      period_ci <= '0;
      period_cq <= '0;
    end else begin
      period_ci <= combined_next_i;
      period_cq <= combined_next_q;
    end
  end

  // Count the periods since the tracking start
  clock_gate u_count_gate (
    .clk(clk),
    .enable(!rst_n || track_begin || loop_done),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      period_count <= 12'd0;
    end else if (track_begin) begin
      period_count <= 12'd0;
    end else begin
      period_count <= period_count + 12'd1;
    end
  end

  // Offer the tracking record once the loop has run
  // A record that out_fmt has not taken by the next period is replaced.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_rec_valid <= 1'b0;
      track_period <= 1'b0;
    end else begin
      track_period <= loop_done;
      if (loop_done) begin
        track_rec_valid <= 1'b1;
      end else if (track_rec_ready) begin
        track_rec_valid <= 1'b0;
      end
    end
  end

  // Gate the record fields
  clock_gate u_record_gate (
    .clk(clk),
    .enable(!rst_n || loop_done),
    .test_enable(scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      track_rec_period <= 12'd0;
      track_rec_ci <= 16'd0;
      track_rec_cq <= 16'd0;
      track_rec_rate <= 16'd0;
    end else begin
      track_rec_period <= period_count;
      track_rec_ci <= sat16(36'(period_ci >>> 8));
      track_rec_cq <= sat16(36'(period_cq >>> 8));
      track_rec_rate <= track_rate[25:10];
    end
  end

  // Check the dump spacing
  dump_spacing : assert property (
    @(posedge clk)
    dump_valid |-> !stage_valid[1] && !stage_valid[2] && !stage_valid[3]
  );

  // Check that no gain clear meets its finger's gain write in flight
  // The write would mark the cleared gain valid again.
  clear_spacing : assert property (
    @(posedge clk)
    gain_clear_valid && (|stage_valid[3:1]) |-> hold_finger != gain_clear_finger
  );

  // Clamp to 24 bits
  function automatic logic signed [23:0] saturate24(input logic signed [24:0] value);
    if (value > 25'sd8388607) return 24'sd8388607;
    if (value < -25'sd8388608) return -24'sd8388608;
    return value[23:0];
  endfunction

endmodule
