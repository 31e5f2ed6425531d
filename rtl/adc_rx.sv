// TDM ADC receiver

module adc_rx (
  input  logic             adc_bclk,
  input  logic             adc_rst_n,
  input  logic             clk,
  input  logic             rst_n,
  input  logic             adc_reset,
  input  logic [1:0]       adc_fsync,
  input  logic [1:0]       adc_sdata,
  output logic [1:0]       frame_valid,
  output logic [1:0][15:0] frame_sample_even,
  output logic [1:0][15:0] frame_sample_odd,
  output logic [1:0]       sync_error_pulse
);

  localparam logic [5:0] LAST_BIT = 6'd63;
  localparam logic [5:0] EVEN_DONE = 6'd15;
  localparam logic [5:0] ODD_DONE = 6'd47;
  localparam logic [2:0] QUIET_CYCLES = 3'd4;

  logic [1:0][5:0]  bit_count;
  logic [1:0][5:0]  bit_index;
  logic [1:0]       aligned;
  logic [1:0][15:0] shift;
  logic [1:0][15:0] shift_next;
  logic [1:0][15:0] even_sample;
  logic [1:0][15:0] held_even;
  logic [1:0][15:0] held_odd;
  logic [1:0]       frame_toggle;
  logic [1:0]       error_toggle;

  logic [1:0]       frame_toggle_sync;
  logic [1:0]       error_toggle_sync;
  logic [1:0]       frame_toggle_seen;
  logic [1:0]       error_toggle_seen;
  logic [2:0]       quiet_count;
  logic             quiet;

  // Deserialize each port
  for (genvar p = 0; p < 2; p++) begin : gen_port

    // Restart the bit count on fsync
    assign bit_index[p] = adc_fsync[p] ? 6'd0 : bit_count[p] + 6'd1;
    assign shift_next[p] = {shift[p][14:0], adc_sdata[p]};

    always_ff @(posedge adc_bclk or negedge adc_rst_n) begin
      if (!adc_rst_n) begin
        bit_count[p] <= LAST_BIT;
        aligned[p] <= 1'b0;
        shift[p] <= '0;
        even_sample[p] <= '0;
        held_even[p] <= '0;
        held_odd[p] <= '0;
        frame_toggle[p] <= 1'b0;
        error_toggle[p] <= 1'b0;
      end else begin
        bit_count[p] <= bit_index[p];
        shift[p] <= shift_next[p];

        // Realign on an early or late fsync
        if (adc_fsync[p]) begin
          aligned[p] <= 1'b1;
          if (aligned[p] && bit_count[p] != LAST_BIT) begin
            error_toggle[p] <= !error_toggle[p];
          end
        end

        // Keep slot 0 until slot 1 is complete
        if (bit_index[p] == EVEN_DONE) begin
          even_sample[p] <= shift_next[p];
        end

        // Hand over the completed frame
        if (bit_index[p] == ODD_DONE && aligned[p]) begin
          held_even[p] <= even_sample[p];
          held_odd[p] <= shift_next[p];
          frame_toggle[p] <= !frame_toggle[p];
        end
      end
    end

    // Synchronize the toggles into the core
    sync2 #(.RESET_VALUE(1'b0)) u_frame_sync (
      .clk(clk),
      .rst_n(rst_n),
      .d(frame_toggle[p]),
      .q(frame_toggle_sync[p])
    );

    sync2 #(.RESET_VALUE(1'b0)) u_error_sync (
      .clk(clk),
      .rst_n(rst_n),
      .d(error_toggle[p]),
      .q(error_toggle_sync[p])
    );

  end

  // Ignore the toggles during and after a reset of either side
  // A reset of the ADC domain alone clears its toggles and held samples at
  // any time, which the core side would otherwise take for a new frame.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_count <= QUIET_CYCLES;
    end else if (adc_reset) begin
      quiet_count <= QUIET_CYCLES;
    end else if (quiet_count != 3'd0) begin
      quiet_count <= quiet_count - 3'd1;
    end
  end

  assign quiet = adc_reset || (quiet_count != 3'd0);

  // Capture a new frame into the core
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_toggle_seen <= '0;
      error_toggle_seen <= '0;
      frame_valid <= '0;
      sync_error_pulse <= '0;
      frame_sample_even <= '0;
      frame_sample_odd <= '0;
    end else begin
      frame_toggle_seen <= frame_toggle_sync;
      error_toggle_seen <= error_toggle_sync;
      for (int p = 0; p < 2; p++) begin
        frame_valid[p] <= !quiet && (frame_toggle_sync[p] != frame_toggle_seen[p]);
        sync_error_pulse[p] <= !quiet && (error_toggle_sync[p] != error_toggle_seen[p]);
        if (!quiet && frame_toggle_sync[p] != frame_toggle_seen[p]) begin
          frame_sample_even[p] <= held_even[p];
          frame_sample_odd[p] <= held_odd[p];
        end
      end
    end
  end

endmodule
