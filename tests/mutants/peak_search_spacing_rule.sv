// Peak search against its mutant, under the bin spacing rule

module peak_search_spacing_rule #(
  parameter int SPACING = 512,
  parameter int TAKE = 128,
  parameter bit SPACING_OFF = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        search_started,
  input  logic        sum_valid,
  input  logic [31:0] sum_value,
  input  logic [9:0]  sum_phase,
  input  logic        sum_bin_end,
  input  logic [3:0]  sum_bin,
  input  logic        peak_rec_ready
);

  typedef struct packed {
    logic        valid;
    logic [3:0]  bin;
    logic [1:0]  rank;
    logic [9:0]  phase;
    logic [31:0] sum;
    logic        bin_done;
  } outputs_t;

  outputs_t design_out;
  outputs_t mutant_out;

  peak_search_design u_design (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .search_started(search_started),
    .sum_valid(sum_valid), .sum_value(sum_value), .sum_phase(sum_phase),
    .sum_bin_end(sum_bin_end), .sum_bin(sum_bin),
    .peak_rec_valid(design_out.valid), .peak_rec_bin(design_out.bin),
    .peak_rec_rank(design_out.rank), .peak_rec_phase(design_out.phase),
    .peak_rec_sum(design_out.sum), .peak_rec_ready(peak_rec_ready),
    .bin_done(design_out.bin_done)
  );

  peak_search_mutant u_mutant (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .search_started(search_started),
    .sum_valid(sum_valid), .sum_value(sum_value), .sum_phase(sum_phase),
    .sum_bin_end(sum_bin_end), .sum_bin(sum_bin),
    .peak_rec_valid(mutant_out.valid), .peak_rec_bin(mutant_out.bin),
    .peak_rec_rank(mutant_out.rank), .peak_rec_phase(mutant_out.phase),
    .peak_rec_sum(mutant_out.sum), .peak_rec_ready(peak_rec_ready),
    .bin_done(mutant_out.bin_done)
  );

  // Start from a reset, with scan_en low as in function
  reset_start u_reset_start (.clk(clk), .rst_n(rst_n));

  always_comb begin
    assume (!scan_en);
  end

  // Count the cycles since the last bin end
  // The count is 1 in the cycle after the bin end and stops at its top.
  localparam int COUNT_BITS = $clog2(SPACING + 2 * TAKE * 4) + 1;
  localparam logic [COUNT_BITS-1:0] COUNT_TOP = '1;

  logic [COUNT_BITS-1:0] since_end;
  logic [3:0]            previous_bin;

  always_ff @(posedge clk) begin
    previous_bin <= sum_bin;
    if (!rst_n) begin
      since_end <= COUNT_TOP;
    end else if (sum_bin_end) begin
      since_end <= 1;
    end else if (since_end != COUNT_TOP) begin
      since_end <= since_end + 1'b1;
    end
  end

  // Hold the bin number for SPACING cycles after a bin end
  // The bin end is in cycle 0 and the first change may come in cycle SPACING.
  // sum_bin is the lanes' shadow bin, which changes at the next pass's shadow
  // copy, about 975 cycles after a bin end. SPACING asks only for the 4 x TAKE
  // cycles that the four records may take.
  if (!SPACING_OFF) begin : spacing
    always_comb begin
      if (rst_n && since_end < SPACING) begin
        assume (sum_bin == previous_bin);
      end
    end
  end

  // Take every record within TAKE cycles of its offer
  // out_fmt_take.sby proves that out_fmt takes a peak record within 64 cycles
  // while tracking records come at least 32 cycles apart.
  localparam int WAIT_BITS = $clog2(TAKE);

  logic [WAIT_BITS-1:0] waiting;

  always_ff @(posedge clk) begin
    if (!rst_n || sum_bin_end || search_started || !design_out.valid || peak_rec_ready) begin
      waiting <= '0;
    end else begin
      waiting <= waiting + 1'b1;
    end
  end

  always_comb begin
    if (rst_n && design_out.valid && waiting == WAIT_BITS'(TAKE - 1)) begin
      assume (peak_rec_ready);
    end
  end

  // Compare the record handshake in every step, and the bin while a record is offered
  // out_fmt reads the bin only with peak_rec_valid high. The phase and sum
  // outputs do not depend on the record bin, and peak_search_miter.tcl proves
  // them equal without this rule.
  always_comb begin
    assert (mutant_out.valid == design_out.valid);
    assert (mutant_out.rank == design_out.rank);
    assert (mutant_out.bin_done == design_out.bin_done);
    if (design_out.valid) begin
      assert (mutant_out.bin == design_out.bin);
    end
  end

  // Bound the time since the bin end by the records taken
  // Each record waits at most TAKE cycles, so rank r is offered no later than
  // r * TAKE + 1 cycles after the bin end. TAKE is a power of two, so the
  // concatenation is that sum. The lemmas are proved with the rest.
  // Both bins then equal the number from the cycle before, which the rule
  // has held since the bin end.
  always_comb begin
    if (rst_n && design_out.valid) begin
      assert (since_end <= COUNT_BITS'({design_out.rank, waiting}) + 1'b1);
      assert (design_out.bin == previous_bin);
      assert (mutant_out.bin == previous_bin);
    end
  end

  // Reach the rank-3 record of a bin after a wait
  always_comb begin
    cover (rst_n && design_out.valid && design_out.rank == 2'd3 && waiting != '0);
  end

endmodule
