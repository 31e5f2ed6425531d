// Code chip line against its mutant, under the reset rule

module code_gen_reset_rule
  import rake_pkg::*;
#(
  parameter bit SCAN_OFF = 1'b0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       search_started,
  input  logic       next_pass_valid,
  input  logic [9:0] next_code_start,
  input  logic [9:0] next_base_phase,
  input  logic [3:0] next_bin,
  input  logic [1:0] next_chan,
  input  logic       next_bin_last,
  input  logic       do_valid,
  input  logic       do_kind,
  input  logic       do_first
);

  typedef struct packed {
    logic             code_ready;
    logic [LANES-1:0] chip_line;
    logic [9:0]       pass_base_phase;
    logic [3:0]       pass_bin;
    logic [1:0]       pass_chan;
    logic             pass_bin_last;
  } outputs_t;

  outputs_t design_out;
  outputs_t mutant_out;

  code_gen_design u_design (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .search_started(search_started),
    .next_pass_valid(next_pass_valid), .next_code_start(next_code_start),
    .next_base_phase(next_base_phase), .next_bin(next_bin), .next_chan(next_chan),
    .next_bin_last(next_bin_last), .code_ready(design_out.code_ready),
    .do_valid(do_valid), .do_kind(do_kind), .do_first(do_first),
    .chip_line(design_out.chip_line), .pass_base_phase(design_out.pass_base_phase),
    .pass_bin(design_out.pass_bin), .pass_chan(design_out.pass_chan),
    .pass_bin_last(design_out.pass_bin_last)
  );

  code_gen_mutant u_mutant (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .search_started(search_started),
    .next_pass_valid(next_pass_valid), .next_code_start(next_code_start),
    .next_base_phase(next_base_phase), .next_bin(next_bin), .next_chan(next_chan),
    .next_bin_last(next_bin_last), .code_ready(mutant_out.code_ready),
    .do_valid(do_valid), .do_kind(do_kind), .do_first(do_first),
    .chip_line(mutant_out.chip_line), .pass_base_phase(mutant_out.pass_base_phase),
    .pass_bin(mutant_out.pass_bin), .pass_chan(mutant_out.pass_chan),
    .pass_bin_last(mutant_out.pass_bin_last)
  );

  // Mark a rising clock edge inside the reset
  // The flop takes !rst_n from the step before the edge, so the edge counts only
  // with rst_n low before it and at it. The mark clears while rst_n is high.
  logic edge_in_reset = 1'b0;

  always_ff @(posedge clk or posedge rst_n) begin
    if (rst_n) begin
      edge_in_reset <= 1'b0;
    end else begin
      edge_in_reset <= !rst_n;
    end
  end

  // Take the mark at each release
  // The initial 0 also makes every trace begin in reset.
  logic release_after_edge = 1'b0;

  always_ff @(posedge rst_n) begin
    release_after_edge <= edge_in_reset;
  end

  // Release only after such an edge
  // The specification's minimum reset length (Resets, Minimum lengths) asks for
  // two periods of every clock inside the reset, so one edge is the weaker rule.
  always_comb begin
    if (rst_n) begin
      assume (release_after_edge);
    end
  end

  // Compare every output at every step
  always_comb begin
    assert (mutant_out == design_out);
  end

  // Reach a pass identity out of a released reset
  // This shows that the rule leaves traces to prove. With SCAN_OFF the trace
  // must come through a fill and a swap rather than through open test enables.
  if (SCAN_OFF) begin : scan_off
    always_comb begin
      assume (!scan_en);
    end
  end

  always_comb begin
    cover (rst_n && design_out.pass_bin != '0);
  end

endmodule
