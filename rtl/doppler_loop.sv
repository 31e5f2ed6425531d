// Doppler loop

module doppler_loop (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Tracking start, and the enable that the checks read
  input  logic track_begin,
  input  logic track_enable,

  // Loop settings
  input  logic [5:0] level_min,
  input  logic [4:0] kp_shift,
  input  logic [4:0] ki_shift,
  input  logic [15:0] carr_ratio,
  input  logic [31:0] track_rate_nom,
  input  logic [31:0] track_carr_nom,

  // Discriminator and power sum from the combiner
  input  logic period_valid,
  input  logic period_dump,
  input  logic signed [47:0] period_disc,
  input  logic [47:0] period_power,
  input  logic period_referenced,

  // Working words
  output logic [31:0] track_rate,
  output logic [31:0] track_carr,
  output logic track_update,
  output logic loop_done,
  output logic doppler_hold
);

  // Reciprocal of the power mantissa, indexed by its four bits below the leading one
  localparam logic [15:0][13:0] RECIPROCAL = {
    14'd8322, 14'd8595, 14'd8886, 14'd9198, 14'd9533, 14'd9892, 14'd10280, 14'd10700,
    14'd11155, 14'd11651, 14'd12193, 14'd12788, 14'd13443, 14'd14170, 14'd14980, 14'd15888
  };

  logic [4:1] stage_valid;
  logic [4:1] stage_update;

  logic [5:0] level;
  logic level_ok;
  logic level_close;
  logic level_pass;
  logic update_due;
  logic skipped;
  logic first_reference;
  logic previous_ok;
  logic [5:0] previous_level;
  logic [31:0] disc_scaled;
  logic [3:0] power_scaled;

  logic signed [31:0] normalized;
  logic [32:0] disc_window;
  logic [13:0] reciprocal;

  logic [31:0] factor_wide;
  logic [15:0] factor_narrow;
  logic [29:0] low_product;
  logic signed [34:0] rate_high;
  logic [15:0] rate_low;

  logic signed [31:0] loop_error;
  logic signed [31:0] integral;
  logic signed [31:0] integral_next;
  logic signed [31:0] control;

  logic normalize_clk;
  logic product_clk;
  logic integral_clk;
  logic control_clk;
  logic word_clk;

  // Find the level of the power sum
  always_comb begin
    level = 6'd0;
    for (int b = 1; b < 48; b++) begin
      if (period_power[b]) begin
        level = 6'(b);
      end
    end
  end

  // Test the level against the minimum and the last referenced period
  assign level_ok = (period_power != 48'd0) && (level >= level_min);
  assign level_close = (level >= previous_level) ? (level - previous_level <= 6'd3)
                                                 : (previous_level - level <= 6'd3);
  assign level_pass = level_ok && (first_reference || (previous_ok && level_close));
  assign update_due = period_referenced && level_pass;
  assign skipped = period_valid && !update_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_reference <= 1'b1;
      previous_ok <= 1'b0;
      previous_level <= 6'd0;
      doppler_hold <= 1'b0;
    end else if (track_begin) begin
      first_reference <= 1'b1;
      previous_ok <= 1'b0;
      previous_level <= 6'd0;
      doppler_hold <= 1'b0;
    end else begin
      doppler_hold <= period_valid && period_referenced && !level_pass;
      if (period_valid && period_referenced) begin
        first_reference <= 1'b0;
        previous_ok <= level_ok;
        previous_level <= level;
      end
    end
  end

  // Track the period through the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_update <= '0;
    end else if (track_begin) begin
      stage_valid <= '0;
      stage_update <= '0;
    end else begin
      stage_valid <= {stage_valid[3:1], period_valid};
      stage_update <= {stage_update[3:1], period_valid && update_due};
    end
  end

  // Normalize the discriminator by the power level
  // One right shift of X * 2^31 by the level gives X << (31 - L) below level
  // 31 and X >> (L - 31) above it. The stored powers are rounded down, so X
  // can pass 2^L by a hair and is clamped, but never 2^(L + 1): bit 32 + L
  // is still the sign, and a logical shift serves. The four bits of the power
  // below its leading one select the reciprocal of its mantissa.
  assign disc_window = 33'({period_disc, 31'd0} >> level);
  assign disc_scaled = (disc_window[32] != disc_window[31])
    ? {disc_window[32], {31{!disc_window[32]}}} : disc_window[31:0];
  assign power_scaled = 4'({period_power, 4'd0} >> level);

  // Gate the normalized discriminator
  // Every gate of this unit also opens while rst_n is low. The synchronized
  // reset shows a two-state simulation no falling edge at power-up, so the
  // registers behind a gate clear only at the clock edges inside it.
  clock_gate u_normalize_gate (
    .clk(clk),
    .enable(!rst_n || period_valid),
    .test_enable(scan_en),
    .gated_clk(normalize_clk)
  );

  always_ff @(posedge normalize_clk or negedge rst_n) begin
    if (!rst_n) begin
      normalized <= '0;
      reciprocal <= '0;
    end else begin
      normalized <= disc_scaled;
      reciprocal <= RECIPROCAL[power_scaled];
    end
  end

  // Share the split multiplier between the error and the carrier ratio
  // The ratio and the reciprocal have 14 fraction bits. The product is split
  // at bit 14 of the wide factor, so the high part is already shifted down by
  // 14 and the low part adds its top 16 bits. The update flags of the two
  // products are one-hot registers and select the factors. A period ends at
  // least one tracking output after the last, far more than the four cycles
  // between the two products, so no other period meets them.
  assign factor_wide = ({32{stage_update[1]}} & normalized) | ({32{stage_update[3]}} & control);
  assign factor_narrow = ({16{stage_update[1]}} & {2'b0, reciprocal}) | ({16{stage_update[3]}} & carr_ratio);
  assign low_product = factor_wide[13:0] * factor_narrow;

  // Gate the split products
  clock_gate u_product_gate (
    .clk(clk),
    .enable(!rst_n || stage_update[1] || stage_update[3]),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_high <= '0;
      rate_low <= 16'd0;
    end else begin
      rate_high <= $signed(factor_wide[31:14]) * $signed({1'b0, factor_narrow});
      rate_low <= low_product[29:14];
    end
  end

  // Run the proportional-integral filter
  assign loop_error = 32'(rate_high) + 32'(rate_low);
  assign integral_next = integral + (loop_error >>> ki_shift);

  // Gate the filter state
  clock_gate u_integral_gate (
    .clk(clk),
    .enable(!rst_n || track_begin || stage_update[2]),
    .test_enable(scan_en),
    .gated_clk(integral_clk)
  );

  clock_gate u_control_gate (
    .clk(clk),
    .enable(!rst_n || (stage_update[2] && !track_begin)),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge integral_clk or negedge rst_n) begin
    if (!rst_n) begin
      integral <= '0;
    end else if (track_begin) begin
      integral <= '0;
    end else begin
      integral <= integral_next;
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= '0;
    end else begin
      control <= integral_next + (loop_error >>> kp_shift);
    end
  end

  // Write both working words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_update <= 1'b0;
      loop_done <= 1'b0;
    end else if (track_begin) begin
      track_update <= 1'b1;
      loop_done <= 1'b0;
    end else begin
      track_update <= stage_update[4];
      loop_done <= stage_valid[4];
    end
  end

  // Gate the working words
  clock_gate u_word_gate (
    .clk(clk),
    .enable(!rst_n || track_begin || stage_update[4]),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      track_rate <= 32'd0;
      track_carr <= 32'd0;
    end else if (track_begin) begin
      track_rate <= track_rate_nom;
      track_carr <= track_carr_nom;
    end else begin
      track_rate <= track_rate_nom - 32'(rate_high) - {16'd0, rate_low};
      track_carr <= track_carr_nom + control;
    end
  end

  // Check the rate word latency
  // Fourteen cycles after a period-end dump, the period must have ended in an
  // update strobe or in a decision not to update. A reset in the window clears
  // track_enable, which takes far more than 14 cycles to set again, and a
  // tracking start in the window strobes the update itself.
  rate_word_latency : assert property (
    @(posedge clk)
    $past(period_dump, 14) && $past(track_enable) |->
      track_update || skipped || $past(track_update || skipped, 1)
      || $past(track_update || skipped, 2) || $past(track_update || skipped, 3)
      || $past(track_update || skipped, 4) || $past(track_update || skipped, 5)
      || $past(track_update || skipped, 6) || $past(track_update || skipped, 7)
      || $past(track_update || skipped, 8) || $past(track_update || skipped, 9)
      || $past(track_update || skipped, 10) || $past(track_update || skipped, 11)
      || $past(track_update || skipped, 12) || $past(track_update || skipped, 13)
  );

  // Check the exact update cycle
  // The loop ends every period, in an update or a hold, exactly 12 cycles after
  // the period's last dump, and in no other cycle.
  loop_done_cycle : assert property (
    @(posedge clk) disable iff (!rst_n)
    loop_done |-> $past(period_dump, 12)
  );
  period_end_loop_done : assert property (
    @(posedge clk) disable iff (!rst_n)
    $past(period_dump, 12) && $past(track_enable, 13) && $past(track_enable) |-> loop_done
  );

endmodule
