// First-sample rule of the derotator input

module first_monitor (
  input logic clk,
  input logic rst_n,
  input logic fo_valid,
  input logic fo_kind,
  input logic fo_first
);

  // Start from a reset
  reset_start u_reset_start (.clk(clk), .rst_n(rst_n));

  // Set by a first flag without a sample, cleared by the first search sample
  logic armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (fo_first && !fo_valid) begin
      armed <= 1'b1;
    end else if (fo_valid && !fo_kind && fo_first) begin
      armed <= 1'b0;
    end
  end

  // A first flag is never a tracking sample, and no later search sample comes before the first
  always_comb begin
    if (rst_n) begin
      assert (!(fo_first && fo_kind));
      assert (!(armed && fo_valid && !fo_kind && !fo_first));
    end
  end

endmodule
