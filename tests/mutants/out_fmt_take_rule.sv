// Output formatter takes every peak record within TAKE cycles

module out_fmt_take_rule #(
  parameter int TAKE = 64,
  parameter int TRACK_SPACING = 32,
  parameter int FLUSH_SPACING = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        fifo_flush,
  input  logic        peak_rec_valid,
  input  logic [3:0]  peak_rec_bin,
  input  logic [1:0]  peak_rec_rank,
  input  logic [9:0]  peak_rec_phase,
  input  logic [31:0] peak_rec_sum,
  input  logic        track_rec_valid,
  input  logic [11:0] track_rec_period,
  input  logic [15:0] track_rec_ci,
  input  logic [15:0] track_rec_cq,
  input  logic [15:0] track_rec_rate
);

  logic peak_rec_ready;
  logic track_rec_ready;

  out_fmt u_out_fmt (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .test_mode(test_mode),
    .fifo_flush(fifo_flush),
    .peak_rec_valid(peak_rec_valid), .peak_rec_bin(peak_rec_bin),
    .peak_rec_rank(peak_rec_rank), .peak_rec_phase(peak_rec_phase),
    .peak_rec_sum(peak_rec_sum), .peak_rec_ready(peak_rec_ready),
    .track_rec_valid(track_rec_valid), .track_rec_period(track_rec_period),
    .track_rec_ci(track_rec_ci), .track_rec_cq(track_rec_cq),
    .track_rec_rate(track_rec_rate), .track_rec_ready(track_rec_ready),
    .fifo_overflow(), .out_div_clk(), .out_valid(), .out_last(), .out_data()
  );

  // Start from a reset, in function mode
  reset_start u_reset_start (.clk(clk), .rst_n(rst_n));

  always_comb begin
    assume (!scan_en);
    assume (!test_mode);
  end

  // Offer a new tracking record at most once a tracking period
  // A record is new when it follows none or a taken one. A waiting record
  // that the next period's replaces takes no further slot, so the rule leaves
  // replacements free.
  logic track_before;
  logic track_taken_before;
  logic track_new;

  assign track_new = track_rec_valid && (!track_before || track_taken_before);

  always_ff @(posedge clk) begin
    track_before <= track_rec_valid;
    track_taken_before <= track_rec_valid && track_rec_ready;
  end

  pulse_spacing #(.SPACING(TRACK_SPACING)) u_track_spacing (.clk(clk), .rst_n(rst_n), .pulse(track_new));

  // Flush in single cycles far apart
  // A flush is a register write, and an SPI frame takes far longer than this.
  pulse_spacing #(.SPACING(FLUSH_SPACING)) u_flush_spacing (.clk(clk), .rst_n(rst_n), .pulse(fifo_flush));

  // Count the cycles a peak record has waited
  localparam int WAIT_BITS = $clog2(TAKE);

  logic [WAIT_BITS-1:0] waiting;

  always_ff @(posedge clk) begin
    if (!rst_n || !peak_rec_valid || peak_rec_ready) begin
      waiting <= '0;
    end else begin
      waiting <= waiting + 1'b1;
    end
  end

  // Take the record by its TAKE-th cycle
  always_comb begin
    if (rst_n && peak_rec_valid && waiting == WAIT_BITS'(TAKE - 1)) begin
      assert (peak_rec_ready);
    end
  end

endmodule
