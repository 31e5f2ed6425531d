// Pulses at least SPACING cycles apart

module pulse_spacing #(
  parameter int SPACING = 32
) (
  input logic clk,
  input logic rst_n,
  input logic pulse
);

  // Count up to the spacing, which is all that the rule reads
  logic [$clog2(SPACING):0] since_pulse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_pulse <= $bits(since_pulse)'(SPACING);
    end else if (pulse) begin
      since_pulse <= 1;
    end else if (since_pulse != $bits(since_pulse)'(SPACING)) begin
      since_pulse <= since_pulse + 1'b1;
    end
  end

  always_comb begin
    if (rst_n && pulse) begin
      assume (since_pulse >= $bits(since_pulse)'(SPACING));
    end
  end

endmodule
