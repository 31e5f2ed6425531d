// Derotator fed only inputs that keep the first-sample rule

module derotator_legal
  import rake_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic fo_valid,
  input  logic fo_kind,
  input  logic [1:0] fo_chan,
  input  logic fo_first,
  input  logic fo_last,
  input  cplx16_t fo_sample,
  input  logic [31:0] search_carr_step,
  input  logic [31:0] track_carr,
  input  logic track_start,
  output logic do_valid,
  output logic do_kind,
  output logic [1:0] do_chan,
  output logic do_first,
  output logic do_last,
  output cplx16_t do_sample,
  output logic [31:0] step_in_use
);

  logic armed;
  logic legal_valid;
  logic legal_kind;

  // Drop a first flag from a tracking sample and a search sample that comes before the first
  assign legal_kind = fo_kind && !fo_first;
  assign legal_valid = fo_valid && !(armed && !legal_kind && !fo_first);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (fo_first && !legal_valid) begin
      armed <= 1'b1;
    end else if (legal_valid && !legal_kind && fo_first) begin
      armed <= 1'b0;
    end
  end

  derotator u_derotator (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .fo_valid(legal_valid), .fo_kind(legal_kind), .fo_chan(fo_chan), .fo_first(fo_first),
    .fo_last(fo_last), .fo_sample(fo_sample), .search_carr_step(search_carr_step),
    .track_carr(track_carr), .track_start(track_start),
    .do_valid(do_valid), .do_kind(do_kind), .do_chan(do_chan), .do_first(do_first),
    .do_last(do_last), .do_sample(do_sample)
  );

  // Show the search step only where a search sample can use it
  assign step_in_use = armed ? '0 : u_derotator.search_step;

endmodule
