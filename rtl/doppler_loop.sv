// Doppler loop

module doppler_loop (
  input  logic clk,
  input  logic rst_n,

  // Loop settings
  input  logic track_enable,
  input  logic [5:0] disc_shift,
  input  logic [4:0] kp_shift,
  input  logic [4:0] ki_shift,
  input  logic [15:0] carr_ratio,
  input  logic [31:0] track_rate_nom,
  input  logic [31:0] track_carr_nom,

  // Discriminator from the combiner
  input  logic period_valid,
  input  logic period_dump,
  input  logic signed [47:0] period_disc,

  // Working words
  output logic [31:0] track_rate,
  output logic [31:0] track_carr,
  output logic track_update,
  output logic loop_done
);

  logic track_enable_previous;
  logic track_start;
  logic primed;

  logic [3:1] stage_valid;
  logic [3:1] stage_update;

  logic signed [47:0] discriminator_shifted;
  logic signed [31:0] loop_error;

  logic signed [31:0] integral;
  logic signed [31:0] integral_next;
  logic signed [31:0] control;
  logic [29:0] low_product;
  logic signed [34:0] rate_high;
  logic [15:0] rate_low;

  // Detect the tracking start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_enable_previous <= 1'b0;
    end else begin
      track_enable_previous <= track_enable;
    end
  end

  assign track_start = track_enable && !track_enable_previous;

  // Track the period through the pipeline
  // The first period after the start only stores its prompt.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primed <= 1'b0;
      stage_valid <= '0;
      stage_update <= '0;
    end else if (track_start) begin
      primed <= 1'b0;
      stage_valid <= '0;
      stage_update <= '0;
    end else begin
      if (period_valid) begin
        primed <= 1'b1;
      end
      stage_valid <= {stage_valid[2:1], period_valid};
      stage_update <= {stage_update[2:1], period_valid && primed};
    end
  end

  // Scale and clamp the phase error
  assign discriminator_shifted = period_disc >>> disc_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_error <= '0;
    end else if (period_valid) begin
      if (discriminator_shifted > 48'sd2147483647) begin
        loop_error <= 32'sh7fffffff;
      end else if (discriminator_shifted < -48'sd2147483648) begin
        loop_error <= 32'sh80000000;
      end else begin
        loop_error <= discriminator_shifted[31:0];
      end
    end
  end

  // Run the proportional-integral filter
  assign integral_next = integral + (loop_error >>> ki_shift);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integral <= '0;
      control <= '0;
    end else if (track_start) begin
      integral <= '0;
    end else if (stage_update[1]) begin
      integral <= integral_next;
      control <= integral_next + (loop_error >>> kp_shift);
    end
  end

  // Scale the control by the carrier ratio
  // The ratio has 14 fraction bits. The product is split at bit 14 of the
  // control, so the high part is already shifted down by 14 and the low
  // part adds its top 16 bits.
  assign low_product = control[13:0] * carr_ratio;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_high <= '0;
      rate_low <= 16'd0;
    end else if (stage_update[2]) begin
      rate_high <= $signed(control[31:14]) * $signed({1'b0, carr_ratio});
      rate_low <= low_product[29:14];
    end
  end

  // Write both working words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_rate <= 32'd0;
      track_carr <= 32'd0;
      track_update <= 1'b0;
      loop_done <= 1'b0;
    end else if (track_start) begin
      track_rate <= track_rate_nom;
      track_carr <= track_carr_nom;
      track_update <= 1'b1;
      loop_done <= 1'b0;
    end else begin
      track_update <= stage_update[3];
      loop_done <= stage_valid[3];
      if (stage_update[3]) begin
        track_rate <= track_rate_nom - 32'(rate_high) - {16'd0, rate_low};
        track_carr <= track_carr_nom + control;
      end
    end
  end

  // Check the rate word latency
  // Fourteen cycles after a period-end dump that was not the first after the
  // start, the update strobe must have come in one of those cycles. A reset
  // or a tracking start in the window clears primed, so it never counts.
  rate_word_latency : assert property (
    @(posedge clk)
    $past(period_dump && primed, 14) && primed |->
      track_update || $past(track_update, 1) || $past(track_update, 2)
      || $past(track_update, 3) || $past(track_update, 4) || $past(track_update, 5)
      || $past(track_update, 6) || $past(track_update, 7) || $past(track_update, 8)
      || $past(track_update, 9) || $past(track_update, 10) || $past(track_update, 11)
      || $past(track_update, 12) || $past(track_update, 13)
  );

endmodule
