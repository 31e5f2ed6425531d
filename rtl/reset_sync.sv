// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Bypass the flops in test mode
  // Scan must control the domain reset from the pad, so test_mode passes
  // rst_n straight through. The bypass is a multiplexer cell of its own:
  // left to synthesis it became three gates with a consensus term
  // rst_n & stage2, through which rst_n reached every flop of the domain
  // past the synchronizer even with test_mode held at 0.
  sg13g2_mux2_1 u_bypass (
    .X(rst_n_sync),
    .A0(stage2),
    .A1(rst_n),
    .S(test_mode)
  );

endmodule
