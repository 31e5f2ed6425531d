// Best peaks of a bin

module peak_search (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        search_started,

  // Final sums from ncs
  input  logic        sum_valid,
  input  logic [31:0] sum_value,
  input  logic [9:0]  sum_phase,
  input  logic        sum_bin_end,
  input  logic [3:0]  sum_bin,

  // Peak records to out_fmt
  output logic        peak_rec_valid,
  output logic [3:0]  peak_rec_bin,
  output logic [1:0]  peak_rec_rank,
  output logic [9:0]  peak_rec_phase,
  output logic [31:0] peak_rec_sum,
  input  logic        peak_rec_ready,
  output logic        bin_done
);

  localparam int RANKS = 4;

  logic [RANKS-1:0]       above;
  logic [RANKS-1:0][31:0] best_sum;
  logic [RANKS-1:0][9:0]  best_phase;
  logic [RANKS-1:0]       above_higher;
  logic [RANKS-1:0][31:0] higher_sum;
  logic [RANKS-1:0][9:0]  higher_phase;
  logic                   sending;
  logic [1:0]             rank;
  logic [3:0]             record_bin;
  logic                   record_taken;
  logic                   last_taken;
  logic                   rank_clk;

  // Compare with every rank
  // Ties keep the earlier phase ahead, so the compare is strict.
  for (genvar k = 0; k < RANKS; k++) begin : gen_compare
    assign above[k] = (sum_value > best_sum[k]);
  end

  // Line up each rank with the one above it
  assign above_higher = {above[RANKS-2:0], 1'b0};
  assign higher_sum = {best_sum[RANKS-2:0], 32'b0};
  assign higher_phase = {best_phase[RANKS-2:0], 10'b0};

  assign record_taken = sending && peak_rec_ready;
  assign last_taken = record_taken && (rank == 2'(RANKS - 1));

  // Gate the ranks on a sum and on their clear
  // The gate stays open while the records are sent, so that its enable comes
  // from registers and not from the ready of the output formatter. It also
  // opens while rst_n is low. The synchronized reset shows the simulator no
  // falling edge at power-up, so the ranks clear only at the clock edges
  // inside it.
  clock_gate u_rank_gate (
    .clk(clk),
    .enable(!rst_n || search_started || sending || sum_valid),
    .test_enable(scan_en),
    .gated_clk(rank_clk)
  );

  // Insert the sum and move lower ranks down
  always_ff @(posedge rank_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_sum <= '0;
      best_phase <= '0;
    end else if (search_started || last_taken) begin
      best_sum <= '0;
      best_phase <= '0;
    end else if (sum_valid) begin
      for (int k = 0; k < RANKS; k++) begin
        if (above[k] && !above_higher[k]) begin
          best_sum[k] <= sum_value;
          best_phase[k] <= sum_phase;
        end else if (above[k]) begin
          best_sum[k] <= higher_sum[k];
          best_phase[k] <= higher_phase[k];
        end
      end
    end
  end

  // Send the four records at the bin end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      rank <= '0;
      record_bin <= '0;
      bin_done <= 1'b0;
    end else if (search_started) begin
      sending <= 1'b0;
      rank <= '0;
      bin_done <= 1'b0;
    end else begin
      if (sum_bin_end) begin
        sending <= 1'b1;
        rank <= '0;
        record_bin <= sum_bin;
      end else if (record_taken) begin
        sending <= !last_taken;
        rank <= rank + 1'b1;
      end
      bin_done <= last_taken;
    end
  end

  assign peak_rec_valid = sending;
  assign peak_rec_bin = record_bin;
  assign peak_rec_rank = rank;
  assign peak_rec_phase = best_phase[rank];
  assign peak_rec_sum = best_sum[rank];

  // Check that bins do not overlap
  no_sum_while_sending: assert property (@(posedge clk) disable iff (!rst_n)
    sending |-> !sum_valid && !sum_bin_end);

endmodule
