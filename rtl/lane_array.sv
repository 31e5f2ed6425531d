// Correlator lane array

module lane_array
  import rake_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // Derotated stream
  input  logic                                do_valid,
  input  logic                                do_kind,
  input  logic                                do_first,
  input  logic                                do_last,
  input  cplx16_t                             do_sample,

  // Chip line and running pass from code_gen
  input  logic [LANES-1:0]                    chip_line,
  input  logic [9:0]                          pass_base_phase,
  input  logic [3:0]                          pass_bin,
  input  logic [1:0]                          pass_chan,
  input  logic                                pass_bin_last,

  // Shadow bundle to ncs
  output logic                                shadow_ready,
  output logic [LANES-1:0]                    shadow_valid,
  output logic [LANES-1:0][LANE_SUM_BITS-1:0] shadow_i,
  output logic [LANES-1:0][LANE_SUM_BITS-1:0] shadow_q,
  output logic [9:0]                          shadow_base_phase,
  output logic [3:0]                          shadow_bin,
  output logic [1:0]                          shadow_chan,
  output logic                                shadow_bin_last
);

  localparam int GROUPS = (LANES + LANE_GROUP - 1) / LANE_GROUP;

  logic [GROUPS-1:0] group_valid;
  logic [GROUPS-1:0] group_first;
  logic [GROUPS-1:0] group_last;
  cplx16_t           group_sample [GROUPS];
  logic [LANES-1:0]  lane_chip;
  logic [GROUPS-1:0] group_clk;
  logic [GROUPS-1:0] group_shadow_clk;

  // Copy the stream once per lane group
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= '0;
      group_first <= '0;
      group_last <= '0;
      lane_chip <= '0;
      for (int g = 0; g < GROUPS; g++) begin
        group_sample[g] <= '0;
      end
    end else begin
      group_valid <= {GROUPS{do_valid && !do_kind}};
      group_first <= {GROUPS{do_first}};
      group_last <= {GROUPS{do_last}};
      lane_chip <= chip_line;
      for (int g = 0; g < GROUPS; g++) begin
        group_sample[g] <= do_sample;
      end
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group

    // Gate the group's accumulators and shadows
    clock_gate u_accumulate_gate (
      .clk(clk),
      .enable(group_valid[g]),
      .test_enable(scan_en),
      .gated_clk(group_clk[g])
    );

    clock_gate u_shadow_gate (
      .clk(clk),
      .enable(group_valid[g] && group_last[g]),
      .test_enable(scan_en),
      .gated_clk(group_shadow_clk[g])
    );

  end

  // Lanes (corr_lane x LANES)
  for (genvar j = 0; j < LANES; j++) begin : gen_lane
    localparam int G = j / LANE_GROUP;

    corr_lane u_lane (
      .clk(group_clk[G]),
      .shadow_clk(group_shadow_clk[G]),
      .rst_n(rst_n),
      .first(group_first[G]),
      .chip(lane_chip[j]),
      .sample(group_sample[G]),
      .unmasked(pass_base_phase <= 10'(CODE_SAMPLES - 1 - j)),
      .shadow_i(shadow_i[j]),
      .shadow_q(shadow_q[j]),
      .shadow_valid(shadow_valid[j])
    );
  end

  // Capture the pass identity with the shadows
  always_ff @(posedge group_shadow_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_base_phase <= '0;
      shadow_bin <= '0;
      shadow_chan <= '0;
      shadow_bin_last <= 1'b0;
    end else begin
      shadow_base_phase <= pass_base_phase;
      shadow_bin <= pass_bin;
      shadow_chan <= pass_chan;
      shadow_bin_last <= pass_bin_last;
    end
  end

  // Signal new shadows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_ready <= 1'b0;
    end else begin
      shadow_ready <= group_valid[0] && group_last[0];
    end
  end

endmodule
