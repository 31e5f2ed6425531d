// Replay and Farrow under the first-sample rule

module replay_first_rule
  import rake_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic search_start,
  input  logic search_abort,
  input  logic bist_request,
  input  logic history_restart,
  input  logic [3:0] cfg_bin_last,
  input  logic [5:0] cfg_pass_first,
  input  logic [5:0] cfg_pass_last,
  input  logic [31:0] cfg_rate_base,
  input  logic [31:0] cfg_rate_step,
  input  logic [31:0] cfg_carr_base,
  input  logic [31:0] cfg_carr_step,
  input  logic ncs_busy,
  input  logic peak_rec_valid,
  input  logic bin_results_done,
  input  logic track_enable,
  input  logic [31:0] track_rate,
  input  logic [3:0][9:0] wr_ptr,
  input  logic [3:0] wr_strobe,
  input  logic sr_grant,
  input  logic sr_rvalid,
  input  cplx16_t sr_rdata_even,
  input  cplx16_t sr_rdata_odd,
  input  logic tr_grant,
  input  logic tr_rvalid,
  input  cplx16_t tr_rdata_even,
  input  cplx16_t tr_rdata_odd,
  input  logic code_ready,
  output logic fo_valid,
  output logic fo_kind,
  output logic [1:0] fo_chan,
  output logic fo_first,
  output logic fo_last
);

  logic fr_valid;
  logic fr_kind;
  logic [1:0] fr_chan;
  logic fr_first;
  logic fr_last;
  cplx16_t [3:0] fr_taps;
  logic [15:0] fr_mu;

  // Every other replay input and output is left free or open
  replay u_replay (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .search_start(search_start),
    .search_abort(search_abort),
    .bist_request(bist_request),
    .history_restart(history_restart),
    .cfg_bin_last(cfg_bin_last),
    .cfg_pass_first(cfg_pass_first),
    .cfg_pass_last(cfg_pass_last),
    .cfg_rate_base(cfg_rate_base),
    .cfg_rate_step(cfg_rate_step),
    .cfg_carr_base(cfg_carr_base),
    .cfg_carr_step(cfg_carr_step),
    .ncs_busy(ncs_busy),
    .peak_rec_valid(peak_rec_valid),
    .bin_results_done(bin_results_done),
    .search_busy(),
    .search_bin_done(),
    .search_done(),
    .search_aborted(),
    .search_position(),
    .pass_cycles(),
    .replay_idle(),
    .search_started(),
    .track_enable(track_enable),
    .track_rate(track_rate),
    .tracking(),
    .track_begin(),
    .track_start(),
    .wr_ptr(wr_ptr),
    .wr_strobe(wr_strobe),
    .sr_req(),
    .sr_chan(),
    .sr_row(),
    .sr_grant(sr_grant),
    .sr_rvalid(sr_rvalid),
    .sr_rdata_even(sr_rdata_even),
    .sr_rdata_odd(sr_rdata_odd),
    .tr_req(),
    .tr_chan(),
    .tr_row(),
    .tr_grant(tr_grant),
    .tr_rvalid(tr_rvalid),
    .tr_rdata_even(tr_rdata_even),
    .tr_rdata_odd(tr_rdata_odd),
    .fr_valid(fr_valid),
    .fr_kind(fr_kind),
    .fr_chan(fr_chan),
    .fr_first(fr_first),
    .fr_last(fr_last),
    .fr_taps(fr_taps),
    .fr_mu(fr_mu),
    .search_carr_step(),
    .next_pass_valid(),
    .next_code_start(),
    .next_base_phase(),
    .next_bin(),
    .next_chan(),
    .next_pass(),
    .next_bin_first(),
    .next_bin_last(),
    .code_ready(code_ready)
  );

  farrow u_farrow (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .fr_valid(fr_valid),
    .fr_kind(fr_kind),
    .fr_chan(fr_chan),
    .fr_first(fr_first),
    .fr_last(fr_last),
    .fr_taps(fr_taps),
    .fr_mu(fr_mu),
    .fo_valid(fo_valid),
    .fo_kind(fo_kind),
    .fo_chan(fo_chan),
    .fo_first(fo_first),
    .fo_last(fo_last),
    .fo_sample()
  );

  first_monitor u_rule (
    .clk(clk),
    .rst_n(rst_n),
    .fo_valid(fo_valid),
    .fo_kind(fo_kind),
    .fo_first(fo_first)
  );

  // Hold scan_en low, as in function
  always_comb assume (!scan_en);

endmodule
