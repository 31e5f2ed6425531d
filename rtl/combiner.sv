// Prompt combiner

module combiner
  import rake_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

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
  input  logic track_enable,

  // Combined prompt to the Doppler loop
  output logic period_valid,
  output logic period_dump,
  output logic signed [29:0] period_ci,
  output logic signed [29:0] period_cq,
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

  logic track_enable_previous;
  logic track_start;

  logic [CHANNELS-1:0] channel_dumped;
  logic [CHANNELS-1:0] channel_done;
  logic [CHANNELS-1:0] dump_channel;
  logic period_end;

  logic [6:1] stage_valid;
  logic [6:1] stage_end;
  logic [4:0] hold_finger;
  logic signed [19:0] hold_p_i;
  logic signed [19:0] hold_p_q;

  logic signed [19:0] gain_i;
  logic signed [19:0] gain_q;
  logic signed [19:0] held_gain_i;
  logic signed [19:0] held_gain_q;
  logic signed [20:0] gain_step_i;
  logic signed [20:0] gain_step_q;
  logic signed [19:0] gain_next_i;
  logic signed [19:0] gain_next_q;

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

  logic clear_pending;
  logic [4:0] clear_finger;
  logic clear_write;

  logic [11:0] period_count;

  logic memory_req;
  logic memory_we;
  logic [5:0] memory_addr;
  logic [63:0] memory_wdata;
  logic [63:0] memory_rdata;

  // Detect the tracking start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_enable_previous <= 1'b0;
    end else begin
      track_enable_previous <= track_enable;
    end
  end

  assign track_start = track_enable && !track_enable_previous;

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
    end else if (track_start || period_end) begin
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
    end else if (track_start) begin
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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_finger <= 5'd0;
      hold_p_i <= '0;
      hold_p_q <= '0;
    end else if (dump_valid) begin
      hold_finger <= dump_finger;
      hold_p_i <= dump_p_i;
      hold_p_q <= dump_p_q;
    end
  end

  // Unpack the gain word
  assign gain_i = memory_rdata[39:20];
  assign gain_q = memory_rdata[19:0];

  // Move the gain a quarter of the way to the prompt
  assign gain_step_i = (21'(hold_p_i) - 21'(gain_i)) >>> 2;
  assign gain_step_q = (21'(hold_p_q) - 21'(gain_q)) >>> 2;
  assign gain_next_i = gain_i + 20'(gain_step_i);
  assign gain_next_q = gain_q + 20'(gain_step_q);

  // Take finger gain clears
  // The fingers send a clear only after their own pipeline drained, by
  // which time the last gain write of that finger is done.
  assign clear_write = clear_pending && !dump_valid && !stage_valid[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
      clear_finger <= 5'd0;
    end else if (gain_clear_valid) begin
      clear_pending <= 1'b1;
      clear_finger <= gain_clear_finger;
    end else if (clear_write) begin
      clear_pending <= 1'b0;
    end
  end

  assign combiner_busy = (|stage_valid) || clear_pending;

  // Drive the gain memory
  always_comb begin
    memory_req = 1'b0;
    memory_we = 1'b0;
    memory_addr = 6'd0;
    memory_wdata = 64'd0;
    if (dump_valid) begin
      memory_req = 1'b1;
      memory_addr = {dump_finger, 1'b0};
    end else if (stage_valid[3]) begin
      memory_req = 1'b1;
      memory_we = 1'b1;
      memory_addr = {hold_finger, 1'b0};
      memory_wdata = {24'd0, gain_next_i, gain_next_q};
    end else if (clear_write) begin
      memory_req = 1'b1;
      memory_we = 1'b1;
      memory_addr = {clear_finger, 1'b0};
    end
  end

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
    .bist_wdata(bist_wdata)
  );

  assign bist_rdata = memory_rdata;

  // Hold the gain for the second multiply
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_gain_i <= '0;
      held_gain_q <= '0;
    end else if (stage_valid[3]) begin
      held_gain_i <= gain_i;
      held_gain_q <= gain_q;
    end
  end

  // Multiply by the conjugate gain in two passes
  // The first cycle forms PI*gI and PQ*gQ from the read data, the second
  // PI*gQ and PQ*gI from the held gain, so two multipliers serve all four.
  // A copy of stage_valid[3] drives only these selects, which keeps its load
  // small ahead of the 20-bit multipliers.
  logic factor_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      factor_select <= 1'b0;
    end else if (track_start) begin
      factor_select <= 1'b0;
    end else begin
      factor_select <= stage_valid[2];
    end
  end

  assign factor_x = factor_select ? gain_i : held_gain_q;
  assign factor_y = factor_select ? gain_q : held_gain_i;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_x <= '0;
      product_y <= '0;
    end else if (stage_valid[3] || stage_valid[4]) begin
      product_x <= hold_p_i * factor_x;
      product_y <= hold_p_q * factor_y;
    end
  end

  // Add the real part
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      real_sum <= '0;
    end else if (stage_valid[4]) begin
      real_sum <= 41'(product_x) + 41'(product_y);
    end
  end

  // Scale and saturate the weighted prompt
  assign imaginary_sum = 41'(product_y) - 41'(product_x);
  assign real_scaled = 25'(real_sum >>> 16);
  assign imaginary_scaled = 25'(imaginary_sum >>> 16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weighted_i <= '0;
      weighted_q <= '0;
    end else if (stage_valid[5]) begin
      weighted_i <= saturate24(real_scaled);
      weighted_q <= saturate24(imaginary_scaled);
    end
  end

  // Add the weighted prompt into the period sum
  assign combined_next_i = combined_i + 30'(weighted_i);
  assign combined_next_q = combined_q + 30'(weighted_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      combined_i <= '0;
      combined_q <= '0;
    end else if (track_start || (stage_valid[6] && stage_end[6])) begin
      combined_i <= '0;
      combined_q <= '0;
    end else if (stage_valid[6]) begin
      combined_i <= combined_next_i;
      combined_q <= combined_next_q;
    end
  end

  // Close the period
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_valid <= 1'b0;
      period_ci <= '0;
      period_cq <= '0;
    end else begin
      period_valid <= stage_valid[6] && stage_end[6];
      if (stage_valid[6] && stage_end[6]) begin
        period_ci <= combined_next_i;
        period_cq <= combined_next_q;
      end
    end
  end

  // Count the periods since the tracking start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_count <= 12'd0;
    end else if (track_start) begin
      period_count <= 12'd0;
    end else if (loop_done) begin
      period_count <= period_count + 12'd1;
    end
  end

  // Offer the tracking record once the loop has run
  // A record that out_fmt has not taken by the next period is replaced.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_rec_valid <= 1'b0;
      track_rec_period <= 12'd0;
      track_rec_ci <= 16'd0;
      track_rec_cq <= 16'd0;
      track_rec_rate <= 16'd0;
      track_period <= 1'b0;
    end else begin
      track_period <= loop_done;
      if (loop_done) begin
        track_rec_valid <= 1'b1;
        track_rec_period <= period_count;
        track_rec_ci <= sat16(36'(period_ci >>> 8));
        track_rec_cq <= sat16(36'(period_cq >>> 8));
        track_rec_rate <= track_rate[25:10];
      end else if (track_rec_ready) begin
        track_rec_valid <= 1'b0;
      end
    end
  end

  // Check the dump spacing
  dump_spacing : assert property (
    @(posedge clk)
    dump_valid |-> !stage_valid[1] && !stage_valid[2] && !stage_valid[3]
  );

  // Clamp to 24 bits
  function automatic logic signed [23:0] saturate24(input logic signed [24:0] value);
    if (value > 25'sd8388607) return 24'sd8388607;
    if (value < -25'sd8388608) return -24'sd8388608;
    return value[23:0];
  endfunction

endmodule
