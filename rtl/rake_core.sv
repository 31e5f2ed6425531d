// Receiver core

module rake_core
  import rake_pkg::*;
(
  // Clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // ADC ports
  input  logic        adc_bclk,
  input  logic [1:0]  adc_fsync,
  input  logic [1:0]  adc_sdata,

  // Output bus
  output logic        out_clk,
  output logic        out_valid,
  output logic        out_last,
  output logic [15:0] out_data,

  // SPI and interrupt
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq,

  // Test
  input  logic        test_mode,
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  // Memory test status
  output logic        bist_done,
  output logic        bist_fail
);

  // Clocks and resets
  logic core_clk;
  logic adc_clk;
  logic spi_clk;
  logic core_rst_n;
  logic adc_rst_n;
  logic spi_clear_n;
  logic out_div_clk;

  // Control and configuration
  logic        search_start;
  logic        search_started;
  logic        search_abort;
  logic        track_enable;
  logic        fe_enable;
  logic        adc_reset;
  logic        fifo_flush;
  logic        bist_start;
  logic [31:0] nco_inc;
  logic [3:0]  bin_last;
  logic [5:0]  pass_first;
  logic [5:0]  pass_last;
  logic [3:0]  power_shift;
  logic [31:0] rate_base;
  logic [31:0] rate_step;
  logic [31:0] carr_base;
  logic [31:0] carr_step;
  logic [31:0] track_rate_nom;
  logic [31:0] track_carr_nom;
  logic [9:0]  track_len;
  logic [4:0]  dll_shift;
  logic [4:0]  kp_shift;
  logic [4:0]  ki_shift;
  logic [5:0]  level_min;
  logic [15:0] carr_ratio;

  // ADC frames
  logic [1:0]       frame_valid;
  logic [1:0][15:0] frame_sample_even;
  logic [1:0][15:0] frame_sample_odd;
  logic [1:0]       sync_error_pulse;
  logic             realign_request;
  logic             history_restart;

  // History writes
  logic            wr_valid;
  logic [1:0]      wr_chan;
  cplx16_t         wr_data;
  logic [3:0][9:0] wr_ptr;
  logic [3:0]      wr_strobe;

  // History reads
  logic    sr_req;
  logic [1:0] sr_chan;
  logic [8:0] sr_row;
  logic    sr_grant;
  logic    sr_rvalid;
  cplx16_t sr_rdata_even;
  cplx16_t sr_rdata_odd;
  logic    tr_req;
  logic [1:0] tr_chan;
  logic [8:0] tr_row;
  logic    tr_grant;
  logic    tr_rvalid;
  cplx16_t tr_rdata_even;
  cplx16_t tr_rdata_odd;

  // Search status
  logic        search_busy;
  logic        search_bin_done;
  logic        search_done;
  logic        search_aborted;
  logic [11:0] search_position;
  logic [15:0] pass_cycles;
  logic        tracking;
  logic        track_begin;
  logic        track_start;

  // Farrow input
  logic          fr_valid;
  logic          fr_kind;
  logic [1:0]    fr_chan;
  logic          fr_first;
  logic          fr_last;
  cplx16_t [3:0] fr_taps;
  logic [15:0]   fr_mu;
  logic [31:0]   search_carr_step;

  // Pass descriptor
  logic       next_pass_valid;
  logic [9:0] next_code_start;
  logic [9:0] next_base_phase;
  logic [3:0] next_bin;
  logic [1:0] next_chan;
  logic [5:0] next_pass;
  logic       next_bin_first;
  logic       next_bin_last;
  logic       code_ready;

  // Farrow and derotator outputs
  logic       fo_valid;
  logic       fo_kind;
  logic [1:0] fo_chan;
  logic       fo_first;
  logic       fo_last;
  cplx16_t    fo_sample;
  logic       do_valid;
  logic       do_kind;
  logic [1:0] do_chan;
  logic       do_first;
  logic       do_last;
  cplx16_t    do_sample;

  // Lanes
  logic [LANES-1:0]                    chip_line;
  logic [9:0]                          pass_base_phase;
  logic [3:0]                          pass_bin;
  logic [1:0]                          pass_chan;
  logic                                pass_bin_last;
  logic                                shadow_ready;
  logic [LANES-1:0]                    shadow_valid;
  logic [LANES-1:0][LANE_SUM_BITS-1:0] shadow_i;
  logic [LANES-1:0][LANE_SUM_BITS-1:0] shadow_q;
  logic [9:0]                          shadow_base_phase;
  logic [3:0]                          shadow_bin;
  logic [1:0]                          shadow_chan;
  logic                                shadow_bin_last;

  // Sums and peaks
  logic        ncs_busy;
  logic        sum_valid;
  logic [31:0] sum_value;
  logic [9:0]  sum_phase;
  logic        sum_bin_end;
  logic [3:0]  sum_bin;
  logic        peak_rec_valid;
  logic [3:0]  peak_rec_bin;
  logic [1:0]  peak_rec_rank;
  logic [9:0]  peak_rec_phase;
  logic [31:0] peak_rec_sum;
  logic        peak_rec_ready;
  logic        bin_results_done;

  // Tracking
  logic [FINGERS-1:0][9:0] finger_p;
  logic [FINGERS-1:0]      finger_assigned;
  logic                    finger_wr_valid;
  logic [4:0]              finger_wr_index;
  logic [15:0]             finger_wr_data;
  logic                    finger_overrun;
  logic                    dump_valid;
  logic [4:0]              dump_finger;
  logic signed [19:0]      dump_p_i;
  logic signed [19:0]      dump_p_q;
  logic                    dump_last;
  logic [CHANNELS-1:0]     channel_active;
  logic                    gain_clear_valid;
  logic [4:0]              gain_clear_finger;
  logic                    combiner_busy;
  logic                    period_valid;
  logic                    period_dump;
  logic signed [47:0]      period_disc;
  logic [47:0]             period_power;
  logic                    period_referenced;
  logic [FINGERS-1:0]      finger_dumped;
  logic [FINGERS-1:0]      finger_reference;
  logic                    dll_hold;
  logic                    doppler_hold;
  logic                    loop_done;
  logic [31:0]             track_rate;
  logic [31:0]             track_carr;
  logic                    track_update;
  logic                    track_rec_valid;
  logic [11:0]             track_rec_period;
  logic [15:0]             track_rec_ci;
  logic [15:0]             track_rec_cq;
  logic [15:0]             track_rec_rate;
  logic                    track_rec_ready;
  logic                    track_period;

  // Output records
  logic fifo_overflow;

  // Memory test
  logic              bist_request;
  logic              bist_busy;
  logic [11:0]       bist_fail_map;
  logic              fe_idle;
  logic              replay_idle;
  logic              ncs_idle;
  logic              finger_idle;
  logic              bist_en;
  logic              bist_req;
  logic              bist_req_small;
  logic              bist_we;
  logic [8:0]        bist_addr;
  logic [63:0]       bist_wdata;
  logic [7:0][31:0]  hist_bist_rdata;
  logic [1:0][63:0]  ncs_bist_rdata;
  logic [63:0]       fstate_bist_rdata;
  logic [63:0]       fgain_bist_rdata;

  // Clocks, resets and the SPI clear
  clk_rst u_clk_rst (
    .clk(clk),
    .adc_bclk(adc_bclk),
    .spi_sck(spi_sck),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .rst_n(rst_n),
    .adc_reset(adc_reset),
    .spi_cs_n(spi_cs_n),
    .core_clk(core_clk),
    .adc_clk(adc_clk),
    .spi_clk(spi_clk),
    .core_rst_n(core_rst_n),
    .adc_rst_n(adc_rst_n),
    .spi_clear_n(spi_clear_n)
  );

  // Registers
  spi_regs u_spi_regs (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .spi_clk(spi_clk),
    .spi_clear_n(spi_clear_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .irq(irq),
    .search_start(search_start),
    .search_abort(search_abort),
    .track_enable(track_enable),
    .fe_enable(fe_enable),
    .adc_reset(adc_reset),
    .fifo_flush(fifo_flush),
    .bist_start(bist_start),
    .nco_inc(nco_inc),
    .bin_last(bin_last),
    .pass_first(pass_first),
    .pass_last(pass_last),
    .power_shift(power_shift),
    .rate_base(rate_base),
    .rate_step(rate_step),
    .carr_base(carr_base),
    .carr_step(carr_step),
    .track_rate_nom(track_rate_nom),
    .track_carr_nom(track_carr_nom),
    .track_len(track_len),
    .dll_shift(dll_shift),
    .kp_shift(kp_shift),
    .ki_shift(ki_shift),
    .level_min(level_min),
    .carr_ratio(carr_ratio),
    .finger_wr_valid(finger_wr_valid),
    .finger_wr_index(finger_wr_index),
    .finger_wr_data(finger_wr_data),
    .finger_p(finger_p),
    .finger_assigned(finger_assigned),
    .search_busy(search_busy),
    .tracking(tracking),
    .adc_realign(history_restart),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_fail_map(bist_fail_map),
    .track_rate(track_rate),
    .track_carr(track_carr),
    .search_position(search_position),
    .pass_cycles(pass_cycles),
    .fifo_overflow(fifo_overflow),
    .finger_overrun(finger_overrun),
    .adc_sync_error(sync_error_pulse),
    .search_aborted(search_aborted),
    .bin_done(search_bin_done),
    .search_done(search_done),
    .track_period(track_period),
    .doppler_hold(doppler_hold),
    .dll_hold(dll_hold)
  );

  // ADC frames
  adc_rx u_adc_rx (
    .adc_bclk(adc_clk),
    .adc_rst_n(adc_rst_n),
    .clk(core_clk),
    .rst_n(core_rst_n),
    .adc_reset(adc_reset),
    .adc_fsync(adc_fsync),
    .adc_sdata(adc_sdata),
    .frame_valid(frame_valid),
    .frame_sample_even(frame_sample_even),
    .frame_sample_odd(frame_sample_odd),
    .sync_error_pulse(sync_error_pulse)
  );

  // Check the port alignment after every sync error and ADC reset
  assign realign_request = (|sync_error_pulse) || adc_reset;

  front_end u_front_end (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .frame_valid(frame_valid),
    .frame_sample_even(frame_sample_even),
    .frame_sample_odd(frame_sample_odd),
    .nco_inc(nco_inc),
    .fe_enable(fe_enable),
    .bist_request(bist_request),
    .realign_request(realign_request),
    .history_restart(history_restart),
    .fe_idle(fe_idle),
    .wr_valid(wr_valid),
    .wr_chan(wr_chan),
    .wr_data(wr_data)
  );

  // Sample history
  history u_history (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .wr_valid(wr_valid),
    .restart(history_restart),
    .wr_chan(wr_chan),
    .wr_data(wr_data),
    .wr_ptr(wr_ptr),
    .wr_strobe(wr_strobe),
    .sr_req(sr_req),
    .sr_chan(sr_chan),
    .sr_row(sr_row),
    .sr_grant(sr_grant),
    .sr_rvalid(sr_rvalid),
    .sr_rdata_even(sr_rdata_even),
    .sr_rdata_odd(sr_rdata_odd),
    .tr_req(tr_req),
    .tr_chan(tr_chan),
    .tr_row(tr_row),
    .tr_grant(tr_grant),
    .tr_rvalid(tr_rvalid),
    .tr_rdata_even(tr_rdata_even),
    .tr_rdata_odd(tr_rdata_odd),
    .bist_en(bist_en),
    .bist_req(bist_req),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_rdata(hist_bist_rdata)
  );

  // Search and tracking replay
  replay u_replay (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .search_start(search_start),
    .search_abort(search_abort),
    .bist_request(bist_request),
    .history_restart(history_restart),
    .cfg_bin_last(bin_last),
    .cfg_pass_first(pass_first),
    .cfg_pass_last(pass_last),
    .cfg_rate_base(rate_base),
    .cfg_rate_step(rate_step),
    .cfg_carr_base(carr_base),
    .cfg_carr_step(carr_step),
    .ncs_busy(ncs_busy),
    .shadow_ready(shadow_ready),
    .peak_rec_valid(peak_rec_valid),
    .bin_results_done(bin_results_done),
    .search_busy(search_busy),
    .search_bin_done(search_bin_done),
    .search_done(search_done),
    .search_aborted(search_aborted),
    .search_position(search_position),
    .pass_cycles(pass_cycles),
    .search_started(search_started),
    .replay_idle(replay_idle),
    .track_enable(track_enable),
    .track_rate(track_rate),
    .tracking(tracking),
    .track_begin(track_begin),
    .track_start(track_start),
    .wr_ptr(wr_ptr),
    .wr_strobe(wr_strobe),
    .sr_req(sr_req),
    .sr_chan(sr_chan),
    .sr_row(sr_row),
    .sr_grant(sr_grant),
    .sr_rvalid(sr_rvalid),
    .sr_rdata_even(sr_rdata_even),
    .sr_rdata_odd(sr_rdata_odd),
    .tr_req(tr_req),
    .tr_chan(tr_chan),
    .tr_row(tr_row),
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
    .search_carr_step(search_carr_step),
    .next_pass_valid(next_pass_valid),
    .next_code_start(next_code_start),
    .next_base_phase(next_base_phase),
    .next_bin(next_bin),
    .next_chan(next_chan),
    .next_pass(next_pass),
    .next_bin_first(next_bin_first),
    .next_bin_last(next_bin_last),
    .code_ready(code_ready)
  );

  farrow u_farrow (
    .clk(core_clk),
    .rst_n(core_rst_n),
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
    .fo_sample(fo_sample)
  );

  derotator u_derotator (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .fo_valid(fo_valid),
    .fo_kind(fo_kind),
    .fo_chan(fo_chan),
    .fo_first(fo_first),
    .fo_last(fo_last),
    .fo_sample(fo_sample),
    .search_carr_step(search_carr_step),
    .track_carr(track_carr),
    .track_start(track_start),
    .do_valid(do_valid),
    .do_kind(do_kind),
    .do_chan(do_chan),
    .do_first(do_first),
    .do_last(do_last),
    .do_sample(do_sample)
  );

  // Code and correlator lanes
  code_gen u_code_gen (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .search_started(search_started),
    .next_pass_valid(next_pass_valid),
    .next_code_start(next_code_start),
    .next_base_phase(next_base_phase),
    .next_bin(next_bin),
    .next_chan(next_chan),
    .next_bin_last(next_bin_last),
    .code_ready(code_ready),
    .do_valid(do_valid),
    .do_kind(do_kind),
    .do_first(do_first),
    .chip_line(chip_line),
    .pass_base_phase(pass_base_phase),
    .pass_bin(pass_bin),
    .pass_chan(pass_chan),
    .pass_bin_last(pass_bin_last)
  );

  lane_array u_lane_array (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .do_valid(do_valid),
    .do_kind(do_kind),
    .do_first(do_first),
    .do_last(do_last),
    .do_sample(do_sample),
    .chip_line(chip_line),
    .pass_base_phase(pass_base_phase),
    .pass_bin(pass_bin),
    .pass_chan(pass_chan),
    .pass_bin_last(pass_bin_last),
    .shadow_ready(shadow_ready),
    .shadow_valid(shadow_valid),
    .shadow_i(shadow_i),
    .shadow_q(shadow_q),
    .shadow_base_phase(shadow_base_phase),
    .shadow_bin(shadow_bin),
    .shadow_chan(shadow_chan),
    .shadow_bin_last(shadow_bin_last)
  );

  // Non-coherent sums and peaks
  ncs u_ncs (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .power_shift(power_shift),
    .shadow_ready(shadow_ready),
    .shadow_valid(shadow_valid),
    .shadow_i(shadow_i),
    .shadow_q(shadow_q),
    .shadow_base_phase(shadow_base_phase),
    .shadow_bin(shadow_bin),
    .shadow_chan(shadow_chan),
    .shadow_bin_last(shadow_bin_last),
    .ncs_busy(ncs_busy),
    .ncs_idle(ncs_idle),
    .sum_valid(sum_valid),
    .sum_value(sum_value),
    .sum_phase(sum_phase),
    .sum_bin_end(sum_bin_end),
    .sum_bin(sum_bin),
    .bist_en(bist_en),
    .bist_req(bist_req),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_rdata_even(ncs_bist_rdata[0]),
    .bist_rdata_odd(ncs_bist_rdata[1])
  );

  peak_search u_peak_search (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .search_started(search_started),
    .sum_valid(sum_valid),
    .sum_value(sum_value),
    .sum_phase(sum_phase),
    .sum_bin_end(sum_bin_end),
    .sum_bin(sum_bin),
    .peak_rec_valid(peak_rec_valid),
    .peak_rec_bin(peak_rec_bin),
    .peak_rec_rank(peak_rec_rank),
    .peak_rec_phase(peak_rec_phase),
    .peak_rec_sum(peak_rec_sum),
    .peak_rec_ready(peak_rec_ready),
    .bin_done(bin_results_done)
  );

  // Tracking fingers, combiner and Doppler loop
  finger u_finger (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .do_valid(do_valid),
    .do_kind(do_kind),
    .do_chan(do_chan),
    .do_sample(do_sample),
    .finger_wr_valid(finger_wr_valid),
    .finger_wr_index(finger_wr_index),
    .finger_wr_data(finger_wr_data),
    .finger_p(finger_p),
    .finger_assigned(finger_assigned),
    .finger_overrun(finger_overrun),
    .track_len(track_len),
    .dll_shift(dll_shift),
    .level_min(level_min),
    .finger_dumped(finger_dumped),
    .finger_reference(finger_reference),
    .dll_hold(dll_hold),
    .track_begin(track_begin),
    .dump_valid(dump_valid),
    .dump_finger(dump_finger),
    .dump_p_i(dump_p_i),
    .dump_p_q(dump_p_q),
    .dump_last(dump_last),
    .channel_active(channel_active),
    .gain_clear_valid(gain_clear_valid),
    .gain_clear_finger(gain_clear_finger),
    .combiner_busy(combiner_busy),
    .bist_request(bist_request),
    .finger_idle(finger_idle),
    .bist_en(bist_en),
    .bist_req(bist_req_small),
    .bist_we(bist_we),
    .bist_addr(bist_addr[5:0]),
    .bist_wdata(bist_wdata),
    .bist_rdata(fstate_bist_rdata)
  );

  combiner u_combiner (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .dump_valid(dump_valid),
    .dump_finger(dump_finger),
    .dump_p_i(dump_p_i),
    .dump_p_q(dump_p_q),
    .dump_last(dump_last),
    .channel_active(channel_active),
    .gain_clear_valid(gain_clear_valid),
    .gain_clear_finger(gain_clear_finger),
    .combiner_busy(combiner_busy),
    .track_begin(track_begin),
    .period_valid(period_valid),
    .period_dump(period_dump),
    .period_disc(period_disc),
    .period_power(period_power),
    .period_referenced(period_referenced),
    .finger_dumped(finger_dumped),
    .finger_reference(finger_reference),
    .loop_done(loop_done),
    .track_rate(track_rate),
    .track_rec_valid(track_rec_valid),
    .track_rec_period(track_rec_period),
    .track_rec_ci(track_rec_ci),
    .track_rec_cq(track_rec_cq),
    .track_rec_rate(track_rec_rate),
    .track_rec_ready(track_rec_ready),
    .track_period(track_period),
    .bist_en(bist_en),
    .bist_req(bist_req_small),
    .bist_we(bist_we),
    .bist_addr(bist_addr[5:0]),
    .bist_wdata(bist_wdata),
    .bist_rdata(fgain_bist_rdata)
  );

  doppler_loop u_doppler_loop (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .track_begin(track_begin),
    .track_enable(track_enable),
    .level_min(level_min),
    .kp_shift(kp_shift),
    .ki_shift(ki_shift),
    .carr_ratio(carr_ratio),
    .track_rate_nom(track_rate_nom),
    .track_carr_nom(track_carr_nom),
    .period_valid(period_valid),
    .period_dump(period_dump),
    .period_disc(period_disc),
    .period_power(period_power),
    .period_referenced(period_referenced),
    .track_rate(track_rate),
    .track_carr(track_carr),
    .track_update(track_update),
    .loop_done(loop_done),
    .doppler_hold(doppler_hold)
  );

  // Output records
  out_fmt u_out_fmt (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .fifo_flush(fifo_flush),
    .peak_rec_valid(peak_rec_valid),
    .peak_rec_bin(peak_rec_bin),
    .peak_rec_rank(peak_rec_rank),
    .peak_rec_phase(peak_rec_phase),
    .peak_rec_sum(peak_rec_sum),
    .peak_rec_ready(peak_rec_ready),
    .track_rec_valid(track_rec_valid),
    .track_rec_period(track_rec_period),
    .track_rec_ci(track_rec_ci),
    .track_rec_cq(track_rec_cq),
    .track_rec_rate(track_rec_rate),
    .track_rec_ready(track_rec_ready),
    .fifo_overflow(fifo_overflow),
    .out_div_clk(out_div_clk),
    .out_valid(out_valid),
    .out_last(out_last),
    .out_data(out_data)
  );

  // Forward the output clock
  assign out_clk = out_div_clk;

  // Memory test
  mbist u_mbist (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .bist_start(bist_start),
    .fe_idle(fe_idle),
    .replay_idle(replay_idle),
    .ncs_idle(ncs_idle),
    .finger_idle(finger_idle),
    .bist_request(bist_request),
    .bist_en(bist_en),
    .bist_req(bist_req),
    .bist_req_small(bist_req_small),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .hist_rdata(hist_bist_rdata),
    .ncs_rdata(ncs_bist_rdata),
    .fstate_rdata(fstate_bist_rdata),
    .fgain_rdata(fgain_bist_rdata),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_fail_map(bist_fail_map)
  );

  // Leave the scan outputs low until the chains are stitched
  assign scan_out = '0;

endmodule
