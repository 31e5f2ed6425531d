// Despreading lane

module corr_lane
  import rake_pkg::*;
(
  // Clocks gated per lane group
  input  logic                            clk,
  input  logic                            shadow_clk,
  input  logic                            rst_n,

  // Copied search output
  input  logic                            first,
  input  logic                            chip,
  input  cplx16_t                         sample,
  input  logic                            unmasked,

  // Shadow for ncs
  output logic signed [LANE_SUM_BITS-1:0] shadow_i,
  output logic signed [LANE_SUM_BITS-1:0] shadow_q,
  output logic                            shadow_valid
);

  logic signed [LANE_SUM_BITS-1:0] term_i;
  logic signed [LANE_SUM_BITS-1:0] term_q;
  logic signed [LANE_SUM_BITS-1:0] base_i;
  logic signed [LANE_SUM_BITS-1:0] base_q;
  logic signed [LANE_SUM_BITS-1:0] acc_i;
  logic signed [LANE_SUM_BITS-1:0] acc_q;
  logic signed [LANE_SUM_BITS-1:0] sum_i;
  logic signed [LANE_SUM_BITS-1:0] sum_q;

  assign term_i = LANE_SUM_BITS'(sample.i);
  assign term_q = LANE_SUM_BITS'(sample.q);

  // Restart the sum on the first output of a pass
  assign base_i = first ? '0 : acc_i;
  assign base_q = first ? '0 : acc_q;

  // Add or subtract by the chip
  assign sum_i = chip ? base_i - term_i : base_i + term_i;
  assign sum_q = chip ? base_q - term_q : base_q + term_q;

  // Accumulate
  // The clock only ticks on search outputs, so the registers need no enable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i <= '0;
      acc_q <= '0;
    end else begin
      acc_i <= sum_i;
      acc_q <= sum_q;
    end
  end

  // Load the shadow on the last output
  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_i <= '0;
      shadow_q <= '0;
      shadow_valid <= 1'b0;
    end else begin
      shadow_i <= sum_i;
      shadow_q <= sum_q;
      shadow_valid <= unmasked;
    end
  end

endmodule
