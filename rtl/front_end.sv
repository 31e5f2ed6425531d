// Downconverter and decimator

module front_end
  import rake_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [1:0]       frame_valid,
  input  logic [1:0][15:0] frame_sample_even,
  input  logic [1:0][15:0] frame_sample_odd,
  input  logic [31:0]      nco_inc,
  input  logic             fe_enable,
  input  logic             bist_request,
  input  logic             realign_request,
  output logic             history_restart,
  output logic             fe_idle,
  output logic             wr_valid,
  output logic [1:0]       wr_chan,
  output cplx16_t          wr_data
);

  typedef logic signed [21:0] sum_t;

  logic               datapath_clk;
  logic               active;

  // Issue state
  logic [3:0]         pending;
  logic [3:0]         issue_onehot;
  logic [1:0]         issue_chan;
  logic               issue;
  // Each port's NCO has a clock gate of its own, which lint reports as
  // several drivers.
  /* verilator lint_off MULTIDRIVEN */
  logic [1:0][31:0]   theta;
  logic [1:0][3:0]    decimate_count;
  /* verilator lint_on MULTIDRIVEN */
  logic [7:0]         issue_phase;
  logic [31:0]        theta_next;
  logic [3:0]         count_next;

  // Mixer stages
  logic               mix_valid;
  logic [1:0]         mix_chan;
  logic [1:0]         mix_step;
  logic signed [15:0] mix_sample;
  logic signed [14:0] mix_cos;
  logic signed [14:0] mix_sin;
  logic               product_valid;
  logic [1:0]         product_chan;
  logic [1:0]         product_step;
  logic signed [15:0] mixed [2];

  // Decimator state, index [channel][rail], rail 0 = I
  sum_t               partial0 [4][2];
  sum_t               partial1 [4][2];
  logic signed [15:0] held_step2 [4][2];
  logic signed [15:0] tap1 [4][2];
  logic signed [15:0] tap2 [4][2];

  // Decimator sums
  sum_t               scaled [2][4];
  sum_t               term0_high [2];
  sum_t               term0_low [2];
  sum_t               term1_high [2];
  sum_t               term1_low [2];
  sum_t               sum0 [2];
  sum_t               sum1 [2];
  sum_t               restart1 [2];
  logic               decimated_valid;
  logic [1:0]         decimated_chan;
  logic signed [15:0] decimated [2];
  logic signed [20:0] filter_sum [2];
  logic signed [15:0] filter_out [2];

  // Gate the datapath clock while idle
  assign active = (|frame_valid) || (|pending) || mix_valid || product_valid
                  || decimated_valid || wr_valid;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(active),
    .test_enable(scan_en),
    .gated_clk(datapath_clk)
  );

  // Pick the lowest pending channel
  always_comb begin
    issue_onehot = '0;
    issue_chan = '0;
    for (int c = 3; c >= 0; c--) begin
      if (pending[c]) begin
        issue_onehot = 4'b0001 << c;
        issue_chan = 2'(c);
      end
    end
  end

  assign issue = |pending;
  assign issue_phase = theta[issue_chan[1]][31:24];

  // Queue frames and advance the port NCOs
  // The odd channel is the second of its port, so issuing it steps the NCO
  // and the decimation count after both channels have taken their phase.
  // The count runs over four blocks, so that the realignment check can tell
  // the two ports' frame counts apart. A port's restart frame starts both the
  // count and the NCO phase again at zero.
  logic [1:0] restart_frame;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~issue_onehot) | {{2{frame_valid[1]}}, {2{frame_valid[0]}}};
    end
  end

  assign theta_next = theta[issue_chan[1]] + nco_inc;
  assign count_next = decimate_count[issue_chan[1]] + 4'd1;

  // Gate each port's NCO and decimation count
  // A step or a restart of an NCO implies an active datapath, so the gates
  // take the core clock. They also open while rst_n is low. The synchronized
  // reset shows the simulator no falling edge at power-up, so the registers
  // clear only at the clock edges inside it.
  for (genvar p = 0; p < 2; p++) begin : gen_port
    logic port_clk;

    clock_gate u_port_gate (
      .clk(clk),
      .enable(!rst_n || (issue && (issue_chan == {1'(p), 1'b1})) || restart_frame[p]),
      .test_enable(scan_en),
      .gated_clk(port_clk)
    );

    always_ff @(posedge port_clk or negedge rst_n) begin
      if (!rst_n) begin
        theta[p] <= '0;
        decimate_count[p] <= '0;
      end else if (restart_frame[p]) begin
        theta[p] <= '0;
        decimate_count[p] <= '0;
      end else begin
        theta[p] <= theta_next;
        decimate_count[p] <= count_next;
      end
    end
  end

  // Look up the mixer phase
  // The table peak is 16382, so cosine and sine fit 15 bits.
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_valid <= 1'b0;
      mix_chan <= '0;
      mix_step <= '0;
      mix_sample <= '0;
      mix_cos <= '0;
      mix_sin <= '0;
    end else begin
      mix_valid <= issue;
      mix_chan <= issue_chan;
      mix_step <= decimate_count[issue_chan[1]][1:0];
      mix_sample <= issue_chan[0] ? frame_sample_odd[issue_chan[1]] : frame_sample_even[issue_chan[1]];
      mix_cos <= 15'(cos_lut(issue_phase));
      mix_sin <= 15'(sin_lut(issue_phase));
    end
  end

  // Multiply by the carrier
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_chan <= '0;
      product_step <= '0;
      mixed <= '{default: '0};
    end else begin
      product_valid <= mix_valid;
      product_chan <= mix_chan;
      product_step <= mix_step;
      mixed[0] <= 16'((31'(mix_sample) * 31'(mix_cos)) >>> 14);
      mixed[1] <= -16'((31'(mix_sample) * 31'(mix_sin)) >>> 14);
    end
  end

  // Decimate in polyphase form
  // The CIC of order 3 with R = 4 equals the filter 1 3 6 10 12 12 10 6 3 1
  // at the output rate. Its sums never exceed 22 bits, so two partial sums
  // and the step-2 sample give the integrator and comb result exactly.
  // An output whose last input has step s gets weights 10 6 3 1 from the
  // current block, 6 10 12 12 from the one before and 1 3 from the one
  // before that.
  for (genvar r = 0; r < 2; r++) begin : gen_rail
    assign scaled[r][0] = sum_t'(mixed[r]);
    assign scaled[r][1] = sum_t'(mixed[r]) <<< 1;
    assign scaled[r][2] = sum_t'(mixed[r]) <<< 2;
    assign scaled[r][3] = sum_t'(mixed[r]) <<< 3;

    always_comb begin
      case (product_step)
        2'd0: begin
          term0_high[r] = scaled[r][3];
          term0_low[r] = scaled[r][1];
          term1_high[r] = scaled[r][2];
          term1_low[r] = scaled[r][1];
        end
        2'd1: begin
          term0_high[r] = scaled[r][2];
          term0_low[r] = scaled[r][1];
          term1_high[r] = scaled[r][3];
          term1_low[r] = scaled[r][1];
        end
        2'd2: begin
          term0_high[r] = scaled[r][1];
          term0_low[r] = scaled[r][0];
          term1_high[r] = scaled[r][3];
          term1_low[r] = scaled[r][2];
        end
        default: begin
          term0_high[r] = scaled[r][0];
          term0_low[r] = '0;
          term1_high[r] = scaled[r][3];
          term1_low[r] = scaled[r][2];
        end
      endcase
    end

    assign sum0[r] = partial0[product_chan][r] + term0_high[r] + term0_low[r];
    assign sum1[r] = partial1[product_chan][r] + term1_high[r] + term1_low[r];
    assign restart1[r] = sum_t'(held_step2[product_chan][r]) + scaled[r][1] + scaled[r][0];

    // Apply the compensation filter
    assign filter_sum[r] = 21'(tap1[decimated_chan][r]) * 21'sd10
                           - 21'(decimated[r])
                           - 21'(tap2[decimated_chan][r]);
    assign filter_out[r] = sat16(36'(filter_sum[r] >>> 3));
  end

  // Open or close history writes only between complete sample sets
  // The search and tracking start when all four write counts are equal, so
  // fe_enable takes effect at the first write of a set and holds for the set.
  // BIST stops writes at once and the history restarts its pointers.
  logic [3:0] set_written;
  logic set_open;
  logic write_allowed;
  logic set_complete;

  assign write_allowed = !bist_request && !history_restart
                      && ((set_written == 4'd0) ? fe_enable : set_open);
  assign set_complete = decimated_valid && ((set_written | (4'd1 << decimated_chan)) == 4'hf);

  // Compare the frame counts of both ports after a sync error or an ADC reset
  // Equal counts leave everything running. Unequal counts restart the
  // decimation of both ports at their next frame and the history with it.
  // The first five blocks after the restart are not written, because the
  // decimator and the compensation filter still hold parts of the old blocks.
  localparam logic [2:0] FLUSH_SETS = 3'd5;

  logic [1:0] check_wait;
  logic [1:0] checked;
  logic [1:0][3:0] check_count;
  logic [1:0] restart_wait;
  logic [2:0] flush_count;

  assign restart_frame = frame_valid & restart_wait & {2{!realign_request}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_wait <= '0;
      checked <= '0;
      check_count <= '0;
      restart_wait <= '0;
      flush_count <= '0;
      history_restart <= 1'b0;
    end else begin
      // Arm the check, or restart again if a restart is under way
      if (realign_request) begin
        checked <= '0;
        if (history_restart) begin
          check_wait <= '0;
          restart_wait <= 2'b11;
        end else begin
          check_wait <= 2'b11;
        end
      end else begin
        for (int p = 0; p < 2; p++) begin
          if (frame_valid[p] && check_wait[p]) begin
            check_count[p] <= decimate_count[p];
            check_wait[p] <= 1'b0;
            checked[p] <= 1'b1;
          end
          if (restart_frame[p]) begin
            restart_wait[p] <= 1'b0;
          end
        end

        if (checked == 2'b11) begin
          checked <= '0;
          if (check_count[0] != check_count[1]) begin
            restart_wait <= 2'b11;
            history_restart <= 1'b1;
          end
        end
      end

      // Hold writes off until the flush is done
      if (restart_wait != 2'b00) begin
        flush_count <= FLUSH_SETS;
      end else if (set_complete && (flush_count != 3'd0)) begin
        flush_count <= flush_count - 3'd1;
      end

      if (history_restart && (restart_wait == 2'b00) && (flush_count == 3'd0)) begin
        history_restart <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_written <= '0;
      set_open <= 1'b0;
    end else if (bist_request || (restart_wait != 2'b00)) begin
      set_written <= '0;
      set_open <= 1'b0;
    end else if (decimated_valid) begin
      set_open <= write_allowed;
      if (set_complete) begin
        set_written <= '0;
      end else begin
        set_written <= set_written | (4'd1 << decimated_chan);
      end
    end
  end

  // Advance the pipeline
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      decimated_valid <= 1'b0;
      decimated_chan <= '0;
      decimated <= '{default: '0};
      wr_valid <= 1'b0;
      wr_chan <= '0;
      wr_data <= '0;
    end else begin
      decimated_valid <= product_valid && product_step == 2'd3;
      decimated_chan <= product_chan;
      for (int r = 0; r < 2; r++) begin
        decimated[r] <= sum0[r][21:6];
      end
      wr_valid <= decimated_valid && write_allowed;
      wr_chan <= decimated_chan;
      wr_data.i <= filter_out[0];
      wr_data.q <= filter_out[1];
    end
  end

  // Clock each channel's state only when its sample passes
  // Gating replaces a load enable on every state bit.
  for (genvar c = 0; c < 4; c++) begin : gen_channel
    logic partial_clk;
    logic held_clk;
    logic filter_clk;
    sum_t partial0_state [2];
    sum_t partial1_state [2];
    logic signed [15:0] held_step2_state [2];
    logic signed [15:0] tap1_state [2];
    logic signed [15:0] tap2_state [2];

    clock_gate u_partial_gate (
      .clk(clk),
      .enable(product_valid && product_chan == 2'(c)),
      .test_enable(scan_en),
      .gated_clk(partial_clk)
    );

    clock_gate u_held_gate (
      .clk(clk),
      .enable(product_valid && product_chan == 2'(c) && product_step == 2'd2),
      .test_enable(scan_en),
      .gated_clk(held_clk)
    );

    clock_gate u_filter_gate (
      .clk(clk),
      .enable(decimated_valid && decimated_chan == 2'(c)),
      .test_enable(scan_en),
      .gated_clk(filter_clk)
    );

    // Accumulate the partial sums and start the next block on step 3
    always_ff @(posedge partial_clk or negedge rst_n) begin
      if (!rst_n) begin
        partial0_state <= '{default: '0};
        partial1_state <= '{default: '0};
      end else if (product_step == 2'd3) begin
        partial0_state <= sum1;
        partial1_state <= restart1;
      end else begin
        partial0_state <= sum0;
        partial1_state <= sum1;
      end
    end

    // Keep the step-2 sample for the weight of the block after next
    always_ff @(posedge held_clk or negedge rst_n) begin
      if (!rst_n) begin
        held_step2_state <= '{default: '0};
      end else begin
        held_step2_state <= mixed;
      end
    end

    // Shift the compensation filter taps
    always_ff @(posedge filter_clk or negedge rst_n) begin
      if (!rst_n) begin
        tap1_state <= '{default: '0};
        tap2_state <= '{default: '0};
      end else begin
        tap1_state <= decimated;
        tap2_state <= tap1_state;
      end
    end

    assign partial0[c] = partial0_state;
    assign partial1[c] = partial1_state;
    assign held_step2[c] = held_step2_state;
    assign tap1[c] = tap1_state;
    assign tap2[c] = tap2_state;
  end

  // Report idle once writes have stopped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_idle <= 1'b0;
    end else begin
      fe_idle <= bist_request;
    end
  end

endmodule
