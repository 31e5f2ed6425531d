// Carrier derotator

module derotator
  import rake_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Resampled stream in
  input  logic fo_valid,
  input  logic fo_kind,
  input  logic [1:0] fo_chan,
  input  logic fo_first,
  input  logic fo_last,
  input  cplx16_t fo_sample,

  // Carrier steps
  input  logic [31:0] search_carr_step,
  input  logic [31:0] track_carr,
  input  logic track_start,

  // Derotated stream out
  output logic do_valid,
  output logic do_kind,
  output logic [1:0] do_chan,
  output logic do_first,
  output logic do_last,
  output cplx16_t do_sample
);

  localparam int STAGES = 3;
  localparam int TAG_BITS = 5;

  logic datapath_enable;
  logic [STAGES-1:0] stage_valid;
  logic [TAG_BITS-1:0] stage_tag [STAGES];
  logic [31:0] search_phase;
  logic [31:0] search_step;
  // Each channel's phase has a clock gate of its own, which lint reports as
  // several drivers.
  /* verilator lint_off MULTIDRIVEN */
  logic [31:0] track_phase [4];
  /* verilator lint_on MULTIDRIVEN */
  logic [7:0] phase_index;
  logic step_clk;
  logic [31:0] track_next;

  // Select the carrier phase of this sample
  always_comb begin
    if (fo_kind) begin
      phase_index = track_phase[fo_chan][31:24];
    end else if (fo_first) begin
      phase_index = '0;
    end else begin
      phase_index = search_phase[31:24];
    end
  end

  // Gate the search step
  // The step gate also opens while rst_n is low. The synchronized reset
  // shows the simulator no falling edge at power-up, so the registers clear
  // only at the clock edges inside it.
  clock_gate u_step_gate (
    .clk(clk),
    .enable(!rst_n || (fo_valid && !fo_kind && fo_first)),
    .test_enable(scan_en),
    .gated_clk(step_clk)
  );

  // Advance the search phase, restarted by each pass
  // A search sample arrives in nearly every cycle of a pass, so the phase
  // takes a load enable rather than a clock gate that would stay open.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_phase <= '0;
    end else if (fo_valid && !fo_kind) begin
      if (fo_first) begin
        search_phase <= search_carr_step;
      end else begin
        search_phase <= search_phase + search_step;
      end
    end
  end

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      search_step <= '0;
    end else begin
      search_step <= search_carr_step;
    end
  end

  // Advance the tracking phase of the channel
  assign track_next = track_phase[fo_chan] + track_carr;

  for (genvar c = 0; c < 4; c++) begin : gen_track
    logic track_clk;

    clock_gate u_track_gate (
      .clk(clk),
      .enable(!rst_n || track_start || (fo_valid && fo_kind && (fo_chan == 2'(c)))),
      .test_enable(scan_en),
      .gated_clk(track_clk)
    );

    always_ff @(posedge track_clk or negedge rst_n) begin
      if (!rst_n) begin
        track_phase[c] <= '0;
      end else if (track_start) begin
        track_phase[c] <= '0;
      end else begin
        track_phase[c] <= track_next;
      end
    end
  end

  // Delay the tags alike
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      for (int s = 0; s < STAGES; s++) begin
        stage_tag[s] <= '0;
      end
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], fo_valid};
      stage_tag[0] <= {fo_kind, fo_chan, fo_first, fo_last};
      for (int s = 1; s < STAGES; s++) begin
        stage_tag[s] <= stage_tag[s-1];
      end
    end
  end

  assign do_valid = stage_valid[STAGES-1];
  assign {do_kind, do_chan, do_first, do_last} = stage_tag[STAGES-1];

  // Hold the datapath while the pipeline is empty
  // The pipeline is busy in nearly every cycle, so a clock gate here would
  // stay open. The registers take the enable as a load condition instead.
  assign datapath_enable = fo_valid | (|stage_valid[STAGES-2:0]);

  // Multiply by exp(-j * phase)
  cplx16_t sample_stage1;
  logic signed [14:0] cosine_stage1;
  logic signed [14:0] sine_stage1;
  logic signed [17:0] sum_i_stage2;
  logic signed [17:0] sum_q_stage2;
  logic signed [32:0] sum_i;
  logic signed [32:0] sum_q;

  assign sum_i = 33'(sample_stage1.i * cosine_stage1) + 33'(sample_stage1.q * sine_stage1);
  assign sum_q = 33'(sample_stage1.q * cosine_stage1) - 33'(sample_stage1.i * sine_stage1);

  // Register the sums' bits that the output reads
  // The LUT words stay within 2^14, so a sum stays within 2^30 and bit 32 always equals bit 31.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_stage1 <= '0;
      cosine_stage1 <= '0;
      sine_stage1 <= '0;
      sum_i_stage2 <= '0;
      sum_q_stage2 <= '0;
      do_sample <= '0;
    end else if (datapath_enable) begin
      sample_stage1 <= fo_sample;
      cosine_stage1 <= 15'(cos_lut(phase_index));
      sine_stage1 <= 15'(sin_lut(phase_index));
      sum_i_stage2 <= sum_i[31:14];
      sum_q_stage2 <= sum_q[31:14];
      do_sample.i <= sat16(36'(sum_i_stage2));
      do_sample.q <= sat16(36'(sum_q_stage2));
    end
  end

endmodule
