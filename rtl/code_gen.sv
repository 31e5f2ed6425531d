// Code chip line

module code_gen
  import rake_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             search_started,

  // Pass descriptor from replay
  input  logic             next_pass_valid,
  input  logic [9:0]       next_code_start,
  input  logic [9:0]       next_base_phase,
  input  logic [3:0]       next_bin,
  input  logic [1:0]       next_chan,
  input  logic             next_bin_last,
  output logic             code_ready,

  // Search stream
  input  logic             do_valid,
  input  logic             do_kind,
  input  logic             do_first,

  // Chip line and running pass
  output logic [LANES-1:0] chip_line,
  output logic [9:0]       pass_base_phase,
  output logic [3:0]       pass_bin,
  output logic [1:0]       pass_chan,
  output logic             pass_bin_last
);

  localparam int COUNT_BITS = $clog2(LANES + 1);
  localparam logic [9:0] LAST_SAMPLE = 10'(CODE_SAMPLES - 1);
  localparam logic [9:0] FILL_OFFSET = 10'(LANES - 1);
  localparam logic [9:0] FILL_WRAP = 10'(CODE_SAMPLES - LANES + 1);

  // Pad the code table to 512 entries
  // Sample indices 1022 and 1023 then read chip bit 0 rather than past the table's end.
  // The pointers never reach them, but the read stays defined in every state.
  localparam logic [511:0] CODE_TABLE = {1'b0, MSEQ};

  // Pass identity carried with a line
  typedef struct packed {
    logic [9:0] base_phase;
    logic [3:0] bin;
    logic [1:0] chan;
    logic       bin_last;
  } pass_info_t;

  function automatic logic [9:0] next_sample(input logic [9:0] index);
    return (index == LAST_SAMPLE) ? 10'd0 : index + 10'd1;
  endfunction

  logic                  search_output;
  logic                  swap;
  logic                  fill_start;
  logic                  filling;
  logic [9:0]            fill_begin;

  logic                  pending_valid;
  logic [9:0]            pending_begin;
  pass_info_t            pending_info;

  logic [COUNT_BITS-1:0] fill_remaining;
  logic [9:0]            fill_pointer;
  logic [LANES-1:0]      lookahead_line;
  logic                  lookahead_full;
  pass_info_t            lookahead_info;

  logic [LANES-1:0]      active_line;
  logic [9:0]            active_pointer;
  pass_info_t            active_info;

  logic [LANES-1:0]      line_now;
  logic [9:0]            pointer_now;

  logic                  pending_clk;
  logic                  pointer_clk;
  logic                  line_clk;
  logic                  lookahead_clk;
  logic                  info_clk;

  assign search_output = do_valid && !do_kind;
  assign swap = search_output && do_first;
  assign filling = (fill_remaining != '0);
  assign fill_start = pending_valid && !lookahead_full && !filling;

  // Start the fill LANES - 1 samples before the code start
  assign fill_begin = (next_code_start >= FILL_OFFSET) ? next_code_start - FILL_OFFSET
                                                       : next_code_start + FILL_WRAP;

  // Hold the latched pass until the look-ahead line is free
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (next_pass_valid) begin
      pending_valid <= 1'b1;
    end else if (fill_start || search_started) begin
      pending_valid <= 1'b0;
    end
  end

  // Gate the latched pass
  // Every gate of this unit also opens while rst_n is low. The synchronized
  // reset shows a two-state simulation no falling edge at power-up, so the
  // registers behind a gate clear only at the clock edges inside it.
  clock_gate u_pending_gate (
    .clk(clk),
    .enable(!rst_n || next_pass_valid),
    .test_enable(scan_en),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_begin <= '0;
      pending_info <= '0;
    end else begin
      pending_begin <= fill_begin;
      pending_info <= '{base_phase: next_base_phase,
                         bin: next_bin,
                         chan: next_chan,
                         bin_last: next_bin_last};
    end
  end

  // Fill the look-ahead line, one chip a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_remaining <= '0;
      lookahead_full <= 1'b0;
    end else if (search_started) begin
      fill_remaining <= '0;
      lookahead_full <= 1'b0;
    end else if (fill_start) begin
      fill_remaining <= COUNT_BITS'(LANES);
    end else if (filling) begin
      fill_remaining <= fill_remaining - 1'b1;
      lookahead_full <= (fill_remaining == COUNT_BITS'(1));
    end else if (swap) begin
      lookahead_full <= 1'b0;
    end
  end

  // Gate the fill pointer, the look-ahead line and its pass
  clock_gate u_pointer_gate (
    .clk(clk),
    .enable(!rst_n || (!search_started && (fill_start || filling))),
    .test_enable(scan_en),
    .gated_clk(pointer_clk)
  );

  clock_gate u_line_gate (
    .clk(clk),
    .enable(!rst_n || (!search_started && filling)),
    .test_enable(scan_en),
    .gated_clk(line_clk)
  );

  clock_gate u_lookahead_gate (
    .clk(clk),
    .enable(!rst_n || (!search_started && fill_start)),
    .test_enable(scan_en),
    .gated_clk(lookahead_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_pointer <= '0;
    end else if (fill_start) begin
      fill_pointer <= pending_begin;
    end else begin
      fill_pointer <= next_sample(fill_pointer);
    end
  end

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      lookahead_line <= '0;
    end else begin
      lookahead_line <= {lookahead_line[LANES-2:0], CODE_TABLE[fill_pointer[9:1]]};
    end
  end

  always_ff @(posedge lookahead_clk or negedge rst_n) begin
    if (!rst_n) begin
      lookahead_info <= '0;
    end else begin
      lookahead_info <= pending_info;
    end
  end

  // Swap lines on the first output of a pass
  assign line_now = do_first ? lookahead_line : active_line;
  assign pointer_now = do_first ? fill_pointer : active_pointer;

  // Shift the next chip into the running line
  // The line shifts in nearly every cycle of a search, so it takes a load
  // enable rather than a clock gate that would stay open.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_line <= '0;
      active_pointer <= '0;
    end else if (search_output) begin
      active_line <= {line_now[LANES-2:0], CODE_TABLE[pointer_now[9:1]]};
      active_pointer <= next_sample(pointer_now);
    end
  end

  // Take over the pass identity at the swap
  clock_gate u_info_gate (
    .clk(clk),
    .enable(!rst_n || swap),
    .test_enable(scan_en),
    .gated_clk(info_clk)
  );

  always_ff @(posedge info_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_info <= '0;
    end else begin
      active_info <= lookahead_info;
    end
  end

  // Report the line of the latched pass
  assign code_ready = lookahead_full && !pending_valid && !next_pass_valid;

  assign chip_line = line_now;
  assign pass_base_phase = active_info.base_phase;
  assign pass_bin = active_info.bin;
  assign pass_chan = active_info.chan;
  assign pass_bin_last = active_info.bin_last;

  // Check the replay handshake
  swap_with_full_line: assert property (@(posedge clk) disable iff (!rst_n)
    swap |-> lookahead_full);
  one_pass_pending: assert property (@(posedge clk) disable iff (!rst_n)
    next_pass_valid |-> !pending_valid);
  code_start_in_range: assert property (@(posedge clk) disable iff (!rst_n)
    next_pass_valid |-> (next_code_start <= LAST_SAMPLE));

endmodule
