// Traces that start in reset

module reset_start (
  input logic clk,
  input logic rst_n
);

  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (!reset_seen) begin
      assume (!rst_n);
    end
  end

endmodule
