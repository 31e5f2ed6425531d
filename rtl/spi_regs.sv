// SPI slave and register file

module spi_regs
  import rake_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // SPI pins, the clock after its test mux
  input  logic        spi_clk,
  input  logic        spi_clear_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq,

  // Control
  output logic        search_start,
  output logic        search_abort,
  output logic        track_enable,
  output logic        fe_enable,
  output logic        adc_reset,
  output logic        fifo_flush,
  output logic        bist_start,

  // Front end and search configuration
  // Each half of a wide register has a clock gate of its own, which lint
  // reports as several drivers.
  /* verilator lint_off MULTIDRIVEN */
  output logic [31:0] nco_inc,
  output logic [3:0]  bin_last,
  output logic [5:0]  pass_first,
  output logic [5:0]  pass_last,
  output logic [3:0]  power_shift,
  output logic [31:0] rate_base,
  output logic [31:0] rate_step,
  output logic [31:0] carr_base,
  output logic [31:0] carr_step,

  // Tracking configuration
  output logic [31:0] track_rate_nom,
  output logic [31:0] track_carr_nom,
  output logic [9:0]  track_len,
  output logic [4:0]  dll_shift,
  output logic [4:0]  kp_shift,
  output logic [4:0]  ki_shift,
  output logic [5:0]  level_min,
  output logic [15:0] carr_ratio,
  /* verilator lint_on MULTIDRIVEN */

  // Finger assignment and readback
  output logic        finger_wr_valid,
  output logic [4:0]  finger_wr_index,
  output logic [15:0] finger_wr_data,
  input  logic [FINGERS-1:0][9:0] finger_p,
  input  logic [FINGERS-1:0] finger_assigned,

  // Status
  input  logic        search_busy,
  input  logic        tracking,
  input  logic        adc_realign,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [11:0] bist_fail_map,
  input  logic [31:0] track_rate,
  input  logic [31:0] track_carr,
  input  logic [11:0] search_position,
  input  logic [15:0] pass_cycles,

  // Events
  input  logic        fifo_overflow,
  input  logic        finger_overrun,
  input  logic [1:0]  adc_sync_error,
  input  logic        search_aborted,
  input  logic        bin_done,
  input  logic        search_done,
  input  logic        track_period,
  input  logic        doppler_hold,
  input  logic        dll_hold
);

  // Register addresses
  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_VERSION = 7'h01;
  localparam logic [6:0] ADDR_CTRL = 7'h02;
  localparam logic [6:0] ADDR_STATUS = 7'h03;
  localparam logic [6:0] ADDR_STATUS_CLEAR = 7'h04;
  localparam logic [6:0] ADDR_IRQ_PENDING = 7'h05;
  localparam logic [6:0] ADDR_IRQ_ENABLE = 7'h06;
  localparam logic [6:0] ADDR_NCO_INC_LO = 7'h08;
  localparam logic [6:0] ADDR_NCO_INC_HI = 7'h09;
  localparam logic [6:0] ADDR_BIN_LAST = 7'h0A;
  localparam logic [6:0] ADDR_PASS_FIRST = 7'h0B;
  localparam logic [6:0] ADDR_PASS_LAST = 7'h0C;
  localparam logic [6:0] ADDR_POWER_SHIFT = 7'h0D;
  localparam logic [6:0] ADDR_RATE_BASE_LO = 7'h10;
  localparam logic [6:0] ADDR_RATE_BASE_HI = 7'h11;
  localparam logic [6:0] ADDR_RATE_STEP_LO = 7'h12;
  localparam logic [6:0] ADDR_RATE_STEP_HI = 7'h13;
  localparam logic [6:0] ADDR_CARR_BASE_LO = 7'h14;
  localparam logic [6:0] ADDR_CARR_BASE_HI = 7'h15;
  localparam logic [6:0] ADDR_CARR_STEP_LO = 7'h16;
  localparam logic [6:0] ADDR_CARR_STEP_HI = 7'h17;
  localparam logic [6:0] ADDR_TRACK_RATE_NOM_LO = 7'h18;
  localparam logic [6:0] ADDR_TRACK_RATE_NOM_HI = 7'h19;
  localparam logic [6:0] ADDR_TRACK_CARR_NOM_LO = 7'h1A;
  localparam logic [6:0] ADDR_TRACK_CARR_NOM_HI = 7'h1B;
  localparam logic [6:0] ADDR_TRACK_RATE_LO = 7'h1C;
  localparam logic [6:0] ADDR_TRACK_RATE_HI = 7'h1D;
  localparam logic [6:0] ADDR_TRACK_CARR_LO = 7'h1E;
  localparam logic [6:0] ADDR_TRACK_CARR_HI = 7'h1F;
  localparam logic [6:0] ADDR_TRACK_LEN = 7'h20;
  localparam logic [6:0] ADDR_LOOP_CFG = 7'h21;
  localparam logic [6:0] ADDR_CARR_RATIO = 7'h22;
  localparam logic [6:0] ADDR_SEARCH_POS = 7'h23;
  localparam logic [6:0] ADDR_PASS_CYCLES = 7'h24;
  localparam logic [6:0] ADDR_LEVEL_MIN = 7'h25;
  localparam logic [6:0] ADDR_BIST_CTRL = 7'h60;
  localparam logic [6:0] ADDR_BIST_FAIL_MAP = 7'h61;

  localparam logic [15:0] CHIP_ID = 16'h4D52;
  localparam logic [15:0] CHIP_VERSION = {8'(LANES), 8'h02};
  localparam logic [5:0] LAST_PASS = 6'(PASSES - 1);

  // Frame positions, counted in SCK rising edges
  localparam logic [5:0] READ_ADDRESS_BIT = 6'd7;
  localparam logic [5:0] WRITE_DATA_BIT = 6'd23;
  localparam logic [5:0] READ_LOAD_COUNT = 6'd16;
  localparam logic [5:0] FRAME_END_COUNT = 6'd32;

  // SPI frame state
  logic [5:0]  bit_count;
  logic [21:0] shift_in;
  logic        read_frame;
  logic [15:0] shift_out;

  // SPI held transfer registers
  logic [6:0]  held_write_address;
  logic [15:0] held_write_data;
  logic        write_toggle;
  logic [6:0]  held_read_address;
  logic        read_toggle;

  // Core side of the transfers
  logic        write_toggle_sync;
  logic        write_toggle_seen;
  logic        read_toggle_sync;
  logic        read_toggle_seen;
  logic        write_apply;
  logic [6:0]  write_address;
  logic [15:0] write_data;
  logic        read_load;
  logic [6:0]  read_address;
  logic [15:0] read_value;
  logic [15:0] read_data;
  logic        write_capture;
  logic        read_capture;

  // Register state
  logic [15:0] status;
  logic [6:0]  sticky;
  logic [6:0]  sticky_event;
  logic [6:0]  sticky_clear;
  logic        locked_write;
  logic        start_ignored;
  logic [4:0]  irq_pending;
  logic [4:0]  irq_event;
  logic [4:0]  irq_enable;
  logic        bist_done_seen;
  logic        config_write;
  logic        config_clk;

  // Count bits and shift in MOSI
  always_ff @(posedge spi_clk or negedge spi_clear_n) begin
    if (!spi_clear_n) begin
      bit_count <= '0;
      shift_in <= '0;
      read_frame <= 1'b0;
    end else begin
      if (bit_count != FRAME_END_COUNT) begin
        bit_count <= bit_count + 6'd1;
      end
      shift_in <= {shift_in[20:0], spi_mosi};
      if (bit_count == 6'd0) begin
        read_frame <= spi_mosi;
      end
    end
  end

  // Hold the request for the core
  // These flops see only the core reset, never spi_cs_n, so a frame that
  // ends cannot toggle a request on its own.
  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_write_address <= '0;
      held_write_data <= '0;
      write_toggle <= 1'b0;
      held_read_address <= '0;
      read_toggle <= 1'b0;
    end else begin
      if (bit_count == WRITE_DATA_BIT && !read_frame) begin
        held_write_address <= shift_in[21:15];
        held_write_data <= {shift_in[14:0], spi_mosi};
        write_toggle <= !write_toggle;
      end
      if (bit_count == READ_ADDRESS_BIT && read_frame) begin
        held_read_address <= {shift_in[5:0], spi_mosi};
        read_toggle <= !read_toggle;
      end
    end
  end

  // Shift out the read data on the falling edge
  // read_data has been stable for several SCK periods when it is loaded,
  // because the core answers within a few cycles of the read toggle.
  always_ff @(negedge spi_clk or negedge spi_clear_n) begin
    if (!spi_clear_n) begin
      shift_out <= '0;
    end else if (read_frame && bit_count == READ_LOAD_COUNT) begin
      shift_out <= read_data;
    end else begin
      shift_out <= {shift_out[14:0], 1'b0};
    end
  end

  assign spi_miso = shift_out[15];

  // Synchronize the request toggles
  sync2 #(.RESET_VALUE(1'b0)) u_write_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(write_toggle),
    .q(write_toggle_sync)
  );

  sync2 #(.RESET_VALUE(1'b0)) u_read_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(read_toggle),
    .q(read_toggle_sync)
  );

  // Capture the held requests into the core
  assign write_capture = (write_toggle_sync != write_toggle_seen);
  assign read_capture = (read_toggle_sync != read_toggle_seen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_toggle_seen <= 1'b0;
      read_toggle_seen <= 1'b0;
      write_apply <= 1'b0;
      write_address <= '0;
      write_data <= '0;
      read_load <= 1'b0;
      read_address <= '0;
      read_data <= '0;
    end else begin
      write_toggle_seen <= write_toggle_sync;
      read_toggle_seen <= read_toggle_sync;
      write_apply <= write_capture;
      if (write_capture) begin
        write_address <= held_write_address;
        write_data <= held_write_data;
      end
      read_load <= read_capture;
      if (read_capture) begin
        read_address <= held_read_address;
      end
      if (read_load) begin
        read_data <= read_value;
      end
    end
  end

  // Flag a configuration write during a search
  assign locked_write = write_apply && search_busy
                        && write_address >= ADDR_BIN_LAST && write_address <= ADDR_CARR_STEP_HI;

  // Drop a write to a register that the running search locks
  assign config_write = write_apply && !locked_write;

  // Gate every configuration register on the configuration write
  // The gate also opens while rst_n is low. The synchronized reset shows a
  // two-state simulation no falling edge at power-up, so these registers
  // clear only at the clock edges inside it.
  clock_gate u_config_gate (
    .clk(clk),
    .enable(!rst_n || config_write),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  // Load the register at the write address
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      track_enable <= 1'b0;
      fe_enable <= 1'b1;
      adc_reset <= 1'b0;
      irq_enable <= '0;
      bin_last <= 4'd15;
      pass_first <= '0;
      pass_last <= LAST_PASS;
      power_shift <= 4'd8;
      level_min <= 6'd0;
      nco_inc <= '0;
      rate_base <= '0;
      rate_step <= '0;
      carr_base <= '0;
      carr_step <= '0;
      track_rate_nom <= '0;
      track_carr_nom <= '0;
      track_len <= 10'd1022;
      dll_shift <= 5'd0;
      kp_shift <= 5'd14;
      ki_shift <= 5'd12;
      carr_ratio <= 16'h8000;
    end else if (config_write) begin
      case (write_address)
        ADDR_CTRL: begin
          track_enable <= write_data[2];
          fe_enable <= write_data[3];
          adc_reset <= write_data[4];
        end
        ADDR_IRQ_ENABLE: irq_enable <= write_data[4:0];
        ADDR_BIN_LAST: bin_last <= write_data[3:0];
        ADDR_PASS_FIRST: pass_first <= write_data[5:0];
        ADDR_PASS_LAST: pass_last <= (write_data[5:0] > LAST_PASS) ? LAST_PASS : write_data[5:0];
        ADDR_POWER_SHIFT: power_shift <= write_data[3:0];
        ADDR_LEVEL_MIN: level_min <= write_data[5:0];
        ADDR_NCO_INC_LO: nco_inc[15:0] <= write_data;
        ADDR_NCO_INC_HI: nco_inc[31:16] <= write_data;
        ADDR_RATE_BASE_LO: rate_base[15:0] <= write_data;
        ADDR_RATE_BASE_HI: rate_base[31:16] <= write_data;
        ADDR_RATE_STEP_LO: rate_step[15:0] <= write_data;
        ADDR_RATE_STEP_HI: rate_step[31:16] <= write_data;
        ADDR_CARR_BASE_LO: carr_base[15:0] <= write_data;
        ADDR_CARR_BASE_HI: carr_base[31:16] <= write_data;
        ADDR_CARR_STEP_LO: carr_step[15:0] <= write_data;
        ADDR_CARR_STEP_HI: carr_step[31:16] <= write_data;
        ADDR_TRACK_RATE_NOM_LO: track_rate_nom[15:0] <= write_data;
        ADDR_TRACK_RATE_NOM_HI: track_rate_nom[31:16] <= write_data;
        ADDR_TRACK_CARR_NOM_LO: track_carr_nom[15:0] <= write_data;
        ADDR_TRACK_CARR_NOM_HI: track_carr_nom[31:16] <= write_data;
        ADDR_TRACK_LEN: track_len <= write_data[9:0];
        ADDR_LOOP_CFG: begin
          dll_shift <= write_data[4:0];
          kp_shift <= write_data[9:5];
          ki_shift <= write_data[14:10];
        end
        ADDR_CARR_RATIO: carr_ratio <= write_data;
        default: ;
      endcase
    end
  end

  // Pulse the write-one commands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_start <= 1'b0;
      search_abort <= 1'b0;
      fifo_flush <= 1'b0;
      bist_start <= 1'b0;
      finger_wr_valid <= 1'b0;
    end else begin
      search_start <= write_apply && write_address == ADDR_CTRL && write_data[0];
      search_abort <= write_apply && write_address == ADDR_CTRL && write_data[1];
      fifo_flush <= write_apply && write_address == ADDR_CTRL && write_data[5];
      bist_start <= write_apply && write_address == ADDR_BIST_CTRL && write_data[0];
      finger_wr_valid <= write_apply && write_address[6:5] == 2'b10;
    end
  end

  assign finger_wr_index = write_address[4:0];
  assign finger_wr_data = write_data;

  // Flag a search start that a busy search ignores
  // It is judged in the cycle in which replay takes or ignores the start. A
  // start during BIST is ignored without a flag.
  assign start_ignored = search_start && search_busy && !bist_busy;

  // Collect the sticky flags
  // An event in the same cycle as a clear of its bit leaves the bit set. The
  // two loop holds sit above adc_realign, at STATUS bits 11 and 12.
  assign sticky_event = {dll_hold, doppler_hold, search_aborted, locked_write || start_ignored, |adc_sync_error,
                         finger_overrun, fifo_overflow};
  assign sticky_clear = (write_apply && write_address == ADDR_STATUS_CLEAR)
                        ? {write_data[12:11], write_data[9:5]} : 7'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= '0;
    end else begin
      for (int k = 0; k < 7; k++) begin
        if (sticky_event[k]) begin
          sticky[k] <= 1'b1;
        end else if (sticky_clear[k]) begin
          sticky[k] <= 1'b0;
        end
      end
    end
  end

  // Raise and clear the interrupts
  // The loop holds are routine in a fade, so they raise no error.
  assign irq_event = {|sticky_event[4:0], bist_done && !bist_done_seen, track_period, search_done, bin_done};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done_seen <= 1'b0;
      irq_pending <= '0;
      irq <= 1'b0;
    end else begin
      bist_done_seen <= bist_done;
      for (int k = 0; k < 5; k++) begin
        if (irq_event[k]) begin
          irq_pending[k] <= 1'b1;
        end else if (write_apply && write_address == ADDR_IRQ_PENDING && write_data[k]) begin
          irq_pending[k] <= 1'b0;
        end
      end
      irq <= |(irq_pending & irq_enable);
    end
  end

  assign status = {3'b0, sticky[6:5], adc_realign, sticky[4:0], bist_fail, bist_done, bist_busy, tracking, search_busy};

  // Select the read data
  always_comb begin
    read_value = '0;
    case (read_address)
      ADDR_ID: read_value = CHIP_ID;
      ADDR_VERSION: read_value = CHIP_VERSION;
      ADDR_CTRL: read_value = {11'b0, adc_reset, fe_enable, track_enable, 2'b0};
      ADDR_STATUS: read_value = status;
      ADDR_IRQ_PENDING: read_value = {11'b0, irq_pending};
      ADDR_IRQ_ENABLE: read_value = {11'b0, irq_enable};
      ADDR_NCO_INC_LO: read_value = nco_inc[15:0];
      ADDR_NCO_INC_HI: read_value = nco_inc[31:16];
      ADDR_BIN_LAST: read_value = {12'b0, bin_last};
      ADDR_PASS_FIRST: read_value = {10'b0, pass_first};
      ADDR_PASS_LAST: read_value = {10'b0, pass_last};
      ADDR_POWER_SHIFT: read_value = {12'b0, power_shift};
      ADDR_RATE_BASE_LO: read_value = rate_base[15:0];
      ADDR_RATE_BASE_HI: read_value = rate_base[31:16];
      ADDR_RATE_STEP_LO: read_value = rate_step[15:0];
      ADDR_RATE_STEP_HI: read_value = rate_step[31:16];
      ADDR_CARR_BASE_LO: read_value = carr_base[15:0];
      ADDR_CARR_BASE_HI: read_value = carr_base[31:16];
      ADDR_CARR_STEP_LO: read_value = carr_step[15:0];
      ADDR_CARR_STEP_HI: read_value = carr_step[31:16];
      ADDR_TRACK_RATE_NOM_LO: read_value = track_rate_nom[15:0];
      ADDR_TRACK_RATE_NOM_HI: read_value = track_rate_nom[31:16];
      ADDR_TRACK_CARR_NOM_LO: read_value = track_carr_nom[15:0];
      ADDR_TRACK_CARR_NOM_HI: read_value = track_carr_nom[31:16];
      ADDR_TRACK_RATE_LO: read_value = track_rate[15:0];
      ADDR_TRACK_RATE_HI: read_value = track_rate[31:16];
      ADDR_TRACK_CARR_LO: read_value = track_carr[15:0];
      ADDR_TRACK_CARR_HI: read_value = track_carr[31:16];
      ADDR_TRACK_LEN: read_value = {6'b0, track_len};
      ADDR_LOOP_CFG: read_value = {1'b0, ki_shift, kp_shift, dll_shift};
      ADDR_CARR_RATIO: read_value = carr_ratio;
      ADDR_LEVEL_MIN: read_value = {10'b0, level_min};
      ADDR_SEARCH_POS: read_value = {4'b0, search_position};
      ADDR_PASS_CYCLES: read_value = pass_cycles;
      ADDR_BIST_FAIL_MAP: read_value = {4'b0, bist_fail_map};
      default: begin
        if (read_address[6:5] == 2'b10) begin
          read_value = {finger_assigned[read_address[4:0]], 5'b0, finger_p[read_address[4:0]]};
        end
      end
    endcase
  end

endmodule
