// Farrow resampler

module farrow
  import rake_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Taps in, index 0..3 = x[-1], x[0], x[1], x[2]
  input  logic fr_valid,
  input  logic fr_kind,
  input  logic [1:0] fr_chan,
  input  logic fr_first,
  input  logic fr_last,
  input  cplx16_t [3:0] fr_taps,
  input  logic [15:0] fr_mu,

  // Interpolated sample out
  output logic fo_valid,
  output logic fo_kind,
  output logic [1:0] fo_chan,
  output logic fo_first,
  output logic fo_last,
  output cplx16_t fo_sample
);

  localparam int STAGES = 5;
  localparam int TAG_BITS = 5;

  logic datapath_clk;
  logic datapath_enable;
  logic [STAGES-1:0] stage_valid;
  logic [TAG_BITS-1:0] stage_tag [STAGES];

  // Split taps into rails, 0 = I, 1 = Q
  logic signed [15:0] tap [2][4];

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      tap[0][t] = fr_taps[t].i;
      tap[1][t] = fr_taps[t].q;
    end
  end

  // Gate the datapath while the pipeline is empty
  assign datapath_enable = fr_valid | (|stage_valid[STAGES-2:0]);

  clock_gate u_datapath_gate (
    .clk(clk),
    .enable(datapath_enable),
    .test_enable(scan_en),
    .gated_clk(datapath_clk)
  );

  // Delay the tags alike
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      for (int s = 0; s < STAGES; s++) begin
        stage_tag[s] <= '0;
      end
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], fr_valid};
      stage_tag[0] <= {fr_kind, fr_chan, fr_first, fr_last};
      for (int s = 1; s < STAGES; s++) begin
        stage_tag[s] <= stage_tag[s-1];
      end
    end
  end

  assign fo_valid = stage_valid[STAGES-1];
  assign {fo_kind, fo_chan, fo_first, fo_last} = stage_tag[STAGES-1];

  // Stage 1 to 5 registers, per rail
  logic [15:0] mu_stage1;
  logic [15:0] mu_stage2;
  logic [15:0] mu_stage3;
  logic signed [15:0] x0_stage1 [2];
  logic signed [15:0] x0_stage2 [2];
  logic signed [15:0] x0_stage3 [2];
  logic signed [15:0] x0_stage4 [2];
  logic signed [16:0] d1_stage1 [2];
  logic signed [16:0] d1_stage2 [2];
  logic signed [16:0] d1_stage3 [2];
  logic signed [19:0] d2_stage1 [2];
  logic signed [19:0] d2_stage2 [2];
  logic signed [18:0] d3_stage1 [2];
  logic signed [18:0] h3_stage2 [2];
  logic signed [20:0] h2_stage3 [2];
  logic signed [20:0] h1_stage4 [2];
  logic signed [15:0] y_stage5 [2];

  // Stage arithmetic, per rail
  logic signed [16:0] d1 [2];
  logic signed [19:0] d2 [2];
  logic signed [18:0] d3 [2];
  logic signed [35:0] product3 [2];
  logic signed [20:0] sum2 [2];
  logic signed [37:0] product2 [2];
  logic signed [20:0] sum1 [2];
  logic signed [37:0] product1 [2];
  logic signed [21:0] output_sum [2];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      // Form the cubic coefficients
      d1[r] = 17'(tap[r][2]) - 17'(tap[r][0]);
      d2[r] = (20'(tap[r][0]) <<< 1) - 20'(tap[r][1]) * 20'sd5 + (20'(tap[r][2]) <<< 2) - 20'(tap[r][3]);
      d3[r] = 19'sd3 * (19'(tap[r][1]) - 19'(tap[r][2])) + 19'(tap[r][3]) - 19'(tap[r][0]);

      // Evaluate by Horner steps
      product3[r] = 36'(d3_stage1[r]) * 36'($signed({1'b0, mu_stage1}));
      sum2[r] = 21'(d2_stage2[r]) + 21'(h3_stage2[r]);
      product2[r] = 38'(sum2[r]) * 38'($signed({1'b0, mu_stage2}));
      sum1[r] = 21'(d1_stage3[r]) + h2_stage3[r];
      product1[r] = 38'(sum1[r]) * 38'($signed({1'b0, mu_stage3}));

      // Add the centre tap
      output_sum[r] = 22'(x0_stage4[r]) + 22'(h1_stage4[r] >>> 1);
    end
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      mu_stage1 <= '0;
      mu_stage2 <= '0;
      mu_stage3 <= '0;
      for (int r = 0; r < 2; r++) begin
        x0_stage1[r] <= '0;
        x0_stage2[r] <= '0;
        x0_stage3[r] <= '0;
        x0_stage4[r] <= '0;
        d1_stage1[r] <= '0;
        d1_stage2[r] <= '0;
        d1_stage3[r] <= '0;
        d2_stage1[r] <= '0;
        d2_stage2[r] <= '0;
        d3_stage1[r] <= '0;
        h3_stage2[r] <= '0;
        h2_stage3[r] <= '0;
        h1_stage4[r] <= '0;
        y_stage5[r] <= '0;
      end
    end else begin
      mu_stage1 <= fr_mu;
      mu_stage2 <= mu_stage1;
      mu_stage3 <= mu_stage2;
      for (int r = 0; r < 2; r++) begin
        x0_stage1[r] <= tap[r][1];
        x0_stage2[r] <= x0_stage1[r];
        x0_stage3[r] <= x0_stage2[r];
        x0_stage4[r] <= x0_stage3[r];
        d1_stage1[r] <= d1[r];
        d1_stage2[r] <= d1_stage1[r];
        d1_stage3[r] <= d1_stage2[r];
        d2_stage1[r] <= d2[r];
        d2_stage2[r] <= d2_stage1[r];
        d3_stage1[r] <= d3[r];
        h3_stage2[r] <= product3[r][34:16];
        h2_stage3[r] <= product2[r][36:16];
        h1_stage4[r] <= product1[r][36:16];
        y_stage5[r] <= sat16(36'(output_sum[r]));
      end
    end
  end

  assign fo_sample.i = y_stage5[0];
  assign fo_sample.q = y_stage5[1];

endmodule
