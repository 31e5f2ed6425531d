// Clock gate cell for the proofs

module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  // Latch the enable while the clock is low
  reg enable_latch;

  always @* begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
