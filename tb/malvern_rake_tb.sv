// Receiver testbench

module malvern_rake_tb;

  import rake_pkg::*;

  // Chip ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        adc_bclk = 1'b0;
  logic [1:0]  adc_fsync = 2'b00;
  logic [1:0]  adc_sdata = 2'b00;
  wire         out_clk;
  wire         out_valid;
  wire         out_last;
  wire  [15:0] out_data;
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  wire         irq;
  logic        test_mode = 1'b0;
  logic        scan_clk = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = 4'h0;
  wire  [3:0]  scan_out;
  wire         bist_done;
  wire         bist_fail;

  malvern_rake dut (
    .clk(clk),
    .rst_n(rst_n),
    .adc_bclk(adc_bclk),
    .adc_fsync(adc_fsync),
    .adc_sdata(adc_sdata),
    .out_clk(out_clk),
    .out_valid(out_valid),
    .out_last(out_last),
    .out_data(out_data),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .irq(irq),
    .test_mode(test_mode),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // Register addresses
  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_VERSION = 7'h01;
  localparam logic [6:0] ADDR_CTRL = 7'h02;
  localparam logic [6:0] ADDR_STATUS = 7'h03;
  localparam logic [6:0] ADDR_SEARCH_POS = 7'h23;
  localparam logic [6:0] ADDR_PASS_CYCLES = 7'h24;

  // Run state
  string test_name = "workload";
  real period_ns = 8.51;
  int errors = 0;
  int fault_limit = 8;

  // Core clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // Stop on a fault
  task automatic fail(input string message);
    $display("BENCH FAIL %s at %0.1f ns", message, $realtime);
    errors++;
    if (errors >= fault_limit) begin
      $display("BENCH FAIL too many faults");
      $finish;
    end
  endtask

  // Watchdog, moved on by the watchdog command
  real deadline_ns = 2000000.0;
  initial begin
    forever begin
      #(1000.0);
      if ($realtime > deadline_ns) begin
        $display("BENCH FAIL watchdog at %0.1f us in %s", $realtime / 1000.0, test_name);
        $finish;
      end
    end
  end

  //--------------------------------------------------------------------------
  // ADC ports
  //--------------------------------------------------------------------------

  localparam int ADC_FRAMES = 65536;
  localparam int SAMPLE_BIT = 47;
  logic [63:0] adc_frames [ADC_FRAMES];

  // Frames of the loaded file, after which a stream starts again from its top
  int adc_file_frames = 8192;
  longint adc_bit = 0;
  longint adc_target = 0;
  longint adc_offset [2] = '{0, 0};
  int adc_base = 0;
  real adc_period_ns = 81.38;
  real adc_data_delay_ns = 33.0;
  bit adc_fsync_off = 1'b0;

  // One extra fsync on one port, at a global bit index
  int adc_stray_port = 0;
  longint adc_stray_bit = -1;

  // Serial bit of a port at a global bit index
  function automatic logic [1:0] adc_port_bits(input int port, input longint global_bit);
    longint local_bit;
    int frame;
    int position;
    logic [15:0] sample;
    logic [1:0] result;
    local_bit = global_bit - adc_offset[port];
    if (local_bit < 0) return 2'b00;
    frame = (adc_base + int'(local_bit / 64)) % adc_file_frames;
    position = int'(local_bit % 64);
    sample = position < 32 ? adc_frames[frame][63 - 32 * port -: 16] : adc_frames[frame][47 - 32 * port -: 16];
    result[1] = (position == 0) && !adc_fsync_off;
    if (position % 32 < 16) result[0] = sample[15 - position % 32];
    else result[0] = ~sample[31 - position % 32];
    return result;
  endfunction

  // Drive the ports for the next bit
  task automatic adc_drive();
    logic [1:0] port0;
    logic [1:0] port1;
    port0 = adc_port_bits(0, adc_bit);
    port1 = adc_port_bits(1, adc_bit);
    adc_fsync = {port1[1], port0[1]};
    adc_sdata = {port1[0], port0[0]};
    if (adc_bit == adc_stray_bit) adc_fsync[adc_stray_port] = 1'b1;
  endtask

  // Bit clock, running while bits are owed
  initial begin
    real delay;
    adc_drive();
    forever begin
      wait (adc_bit < adc_target);
      adc_bclk = 1'b1;
      adc_bit++;
      delay = adc_data_delay_ns < adc_period_ns / 2.0 ? adc_data_delay_ns : adc_period_ns / 2.0;
      #(delay);
      adc_drive();
      // A zero delay here would resume in the inactive region, where the simulator
      // misses the falling edge in clocks derived from adc_bclk.
      if (delay < adc_period_ns / 2.0) #(adc_period_ns / 2.0 - delay);
      adc_bclk = 1'b0;
      #(adc_period_ns / 2.0);
    end
  end

  //--------------------------------------------------------------------------
  // SPI host, mode 0
  //--------------------------------------------------------------------------

  real spi_half_ns = 20.0;

  // Shift one frame; lag_mode 0 ends after the last falling edge, 1 raises cs_n with SCK high
  task automatic spi_frame(input logic [31:0] data_out, input int bits, output logic [31:0] data_in,
                           input real lag_ns, input int lag_mode, input int extra_clocks);
    data_in = 32'h0;
    spi_cs_n = 1'b0;
    #(spi_half_ns);
    for (int i = 0; i < bits + extra_clocks; i++) begin
      spi_mosi = i < bits ? data_out[bits - 1 - i] : 1'b0;
      #(spi_half_ns);
      spi_sck = 1'b1;
      data_in = {data_in[30:0], spi_miso};
      if (i == bits + extra_clocks - 1 && lag_mode == 1) begin
        #(lag_ns);
        spi_cs_n = 1'b1;
        spi_sck = 1'b0;
      end else begin
        #(spi_half_ns);
        spi_sck = 1'b0;
      end
    end
    if (lag_mode != 1) begin
      #(lag_ns);
      spi_cs_n = 1'b1;
    end
    spi_mosi = 1'b0;
    #(2.0 * spi_half_ns);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [31:0] ignored;
    spi_frame({8'h0, 1'b0, address, data}, 24, ignored, spi_half_ns, 0, 0);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    logic [31:0] frame_in;
    spi_frame({1'b1, address, 24'h0}, 32, frame_in, spi_half_ns, 0, 0);
    if (frame_in[23:16] !== 8'h00) fail($sformatf("MISO not low in the turnaround of a read of %02h", address));
    data = frame_in[15:0];
  endtask

  task automatic spi_check(input logic [6:0] address, input logic [15:0] expected, input logic [15:0] mask);
    logic [15:0] data;
    spi_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %02h read %04h, expected %04h under mask %04h", address, data, expected, mask));
  endtask

  //--------------------------------------------------------------------------
  // Output bus, sampled on the rising edge of out_clk
  //--------------------------------------------------------------------------

  typedef struct {
    logic [15:0] word [4];
    logic [31:0] low;
    logic [31:0] high;
    int mode;
  } record_t;

  // Expectation modes
  localparam int EXACT = 0;
  localparam int BOUND = 1;
  localparam int ANY = 2;

  record_t expect_peak [$];
  record_t expect_track [$];
  int peaks_seen = 0;
  int tracks_seen = 0;
  int partial_words = 0;
  logic [15:0] words [4];
  bit monitor_strict = 1'b1;

  task automatic check_record(input logic [15:0] got [4]);
    record_t expected;
    logic [31:0] total;
    string text;
    text = $sformatf("%04h %04h %04h %04h", got[0], got[1], got[2], got[3]);
    if (got[0][15:12] == 4'h1) begin
      peaks_seen++;
      if (expect_peak.size() == 0) begin
        if (monitor_strict) fail({"unexpected peak record ", text});
        return;
      end
      expected = expect_peak.pop_front();
    end else if (got[0][15:12] == 4'h2) begin
      tracks_seen++;
      if (expect_track.size() == 0) begin
        if (monitor_strict) fail({"unexpected tracking record ", text});
        return;
      end
      expected = expect_track.pop_front();
    end else begin
      fail({"record of unknown kind ", text});
      return;
    end
    $display("record %s", text);
    total = {got[2], got[3]};
    case (expected.mode)
      EXACT: begin
        if (got[0] !== expected.word[0] || got[1] !== expected.word[1] || got[2] !== expected.word[2]
            || got[3] !== expected.word[3])
          fail($sformatf("record %s, expected %04h %04h %04h %04h", text, expected.word[0],
                         expected.word[1], expected.word[2], expected.word[3]));
      end
      BOUND: begin
        if (got[0] !== expected.word[0] || got[1] !== expected.word[1] || total < expected.low || total > expected.high)
          fail($sformatf("record %s, expected %04h %04h with a sum in %08h..%08h", text, expected.word[0],
                         expected.word[1], expected.low, expected.high));
      end
      default: begin
        if (got[0] !== expected.word[0])
          fail($sformatf("record %s, expected first word %04h", text, expected.word[0]));
      end
    endcase
  endtask

  // Read the bus only once the first reset has acted, because a random start can
  // hold out_valid high before it.
  always @(posedge out_clk) begin
    if (!first_reset_done) begin
      partial_words = 0;
    end else if (out_valid === 1'b1) begin
      words[partial_words] = out_data;
      partial_words++;
      if (out_last) begin
        if (partial_words != 4) fail($sformatf("out_last on word %0d of a record", partial_words - 1));
        else check_record(words);
        partial_words = 0;
      end else if (partial_words == 4) begin
        fail("record of four words without out_last");
        partial_words = 0;
      end
    end else if (out_last) begin
      fail("out_last without out_valid");
    end
  end

  // Peak records of a bin, in rank order and close together
  // A bin's number in the lanes changes only at the end of the next pass, at least 980
  // core cycles after the bin's last sum, so a group that leaves within PEAK_GROUP_CYCLES
  // is always sent under its own bin. A flush or reset that drops a record starts a new group.
  localparam int PEAK_GROUP_CYCLES = 160;
  int group_words = 0;
  logic [15:0] group_head;
  real group_head_ns = 0.0;
  real peak_group_ns = 0.0;
  int peak_group_rank = -1;
  logic [3:0] peak_group_bin;
  int peak_group_widest = 0;

  task automatic check_peak_group(input logic [15:0] head, input real head_ns);
    int rank;
    int span;
    rank = int'(head[7:6]);
    if (rank == 0 || rank != peak_group_rank + 1) begin
      peak_group_ns = head_ns;
      peak_group_bin = head[11:8];
      peak_group_rank = rank == 0 ? 0 : -1;
      return;
    end
    span = int'(($realtime - peak_group_ns) / period_ns);
    if (span > peak_group_widest) peak_group_widest = span;
    if (head[11:8] !== peak_group_bin)
      fail($sformatf("peak record of rank %0d in bin %0d, the group began in bin %0d", rank, head[11:8],
                     peak_group_bin));
    if (span > PEAK_GROUP_CYCLES)
      fail($sformatf("peak record of rank %0d ends %0d core cycles after its group began", rank, span));
    peak_group_rank = rank;
  endtask

  always @(posedge out_clk) begin
    if (!first_reset_done || rst_n !== 1'b1) begin
      group_words = 0;
      peak_group_rank = -1;
    end else if (out_valid === 1'b1) begin
      if (group_words == 0) begin
        group_head = out_data;
        group_head_ns = $realtime;
      end
      group_words++;
      if (out_last || group_words == 4) begin
        if (out_last && group_words == 4 && group_head[15:12] == 4'h1) check_peak_group(group_head, group_head_ns);
        group_words = 0;
      end
    end
  end

  // Outputs held while in reset, after the first reset has given them a value
  bit first_reset_done = 1'b0;
  always @(negedge rst_n) begin
    partial_words = 0;
    #1;
    if (first_reset_done && !rst_n && (out_valid !== 1'b0 || out_last !== 1'b0 || out_data !== 16'h0))
      fail("output bus not cleared by reset");
  end

  // Wait until every expected record has arrived
  task automatic wait_records(input real timeout_us);
    real limit;
    limit = $realtime + timeout_us * 1000.0;
    while ((expect_peak.size() != 0 || expect_track.size() != 0) && $realtime < limit) begin
      #(100.0);
    end
    if (expect_peak.size() != 0 || expect_track.size() != 0)
      fail($sformatf("%0d peak and %0d tracking records missing after %0.1f us", expect_peak.size(),
                     expect_track.size(), timeout_us));
  endtask

  //--------------------------------------------------------------------------
  // Resets
  //--------------------------------------------------------------------------

  // Specification minimum of rst_n low, two adc_bclk periods, and release to first SPI frame
  localparam real RESET_LOW_NS = 163.0;
  localparam real RESET_TO_SPI_NS = 100.0;

  // Half period of the bit clock edges given inside the first reset
  real reset_bclk_half_ns = RESET_LOW_NS / 8.0;

  // Chip reset, asserted now, released after low_ns
  task automatic chip_reset(input real low_ns);
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
  endtask

  // Reset values of the registers
  task automatic check_reset_values();
    spi_check(ADDR_ID, 16'h4D52, 16'hFFFF);
    spi_check(ADDR_VERSION, {8'(LANES), 8'h02}, 16'hFFFF);
    spi_check(ADDR_CTRL, 16'h0008, 16'hFFFF);
    spi_check(ADDR_STATUS, 16'h0000, 16'h1BFF);
    spi_check(7'h05, 16'h0000, 16'h001F);
    spi_check(7'h06, 16'h0000, 16'hFFFF);
    spi_check(7'h0A, 16'd15, 16'hFFFF);
    spi_check(7'h0C, 16'(PASSES - 1), 16'hFFFF);
    spi_check(7'h0D, 16'd8, 16'hFFFF);
    spi_check(7'h20, 16'd1022, 16'hFFFF);
    spi_check(7'h21, 16'h31C0, 16'hFFFF);
    spi_check(7'h22, 16'h8000, 16'hFFFF);
    spi_check(7'h25, 16'h0000, 16'hFFFF);
  endtask

  // Reset at a chosen moment of a transfer between clocks
  task automatic reset_at(input string place, input int offset, input real low_ns);
    case (place)
      "spi_write": begin
        fork
          spi_write(7'h06, 16'h001F);
          begin
            repeat (24) @(posedge spi_sck);
            #(offset * period_ns + 1.0);
            chip_reset(low_ns);
          end
        join
      end
      "spi_read": begin
        logic [15:0] ignored;
        fork
          spi_read(ADDR_ID, ignored);
          begin
            repeat (8) @(posedge spi_sck);
            #(offset * period_ns + 1.0);
            chip_reset(low_ns);
          end
        join
      end
      "spi_bit": begin
        fork
          spi_write(7'h06, 16'h001F);
          begin
            repeat (offset) @(posedge spi_sck);
            #(1.0);
            chip_reset(low_ns);
          end
        join
      end
      "adc_frame": begin
        while (adc_port_bit(0) != SAMPLE_BIT) @(adc_bit);
        @(posedge adc_bclk);
        #(offset * period_ns + 1.0);
        chip_reset(low_ns);
      end
      "out_word": begin
        @(posedge out_valid);
        #(offset * period_ns + 1.0);
        chip_reset(low_ns);
      end
      default: fail({"unknown reset place ", place});
    endcase
  endtask

  // One bit clock period driven by the bench, with the ADC stream stopped
  task automatic adc_bclk_period();
    #(adc_period_ns / 2.0);
    adc_bclk = 1'b1;
    #(adc_period_ns / 2.0);
    adc_bclk = 1'b0;
  endtask

  // One scan clock period at 25 MHz
  task automatic scan_clk_period();
    #(20.0);
    scan_clk = 1'b1;
    #(20.0);
    scan_clk = 1'b0;
  endtask

  // Chip reset in test mode, where rst_n must clear every domain without its synchronizer
  // The ADC receiver is first aligned with its bit count at 0. A receiver that the reset
  // missed would stay aligned and take the next fsync for a misplaced one.
  task automatic test_mode_reset();
    wait (adc_bit == adc_target);
    adc_sdata = 2'b00;
    adc_fsync = 2'b11;
    adc_bclk_period();
    adc_fsync = 2'b00;
    repeat (63) adc_bclk_period();
    adc_fsync = 2'b11;
    adc_bclk_period();
    adc_fsync = 2'b00;
    #(200.0);
    spi_write(7'h04, 16'h0080);
    spi_check(ADDR_STATUS, 16'h0000, 16'h0080);

    // Reset with the scan clock running, then leave test mode
    test_mode = 1'b1;
    #(100.0);
    rst_n = 1'b0;
    repeat (3) scan_clk_period();
    rst_n = 1'b1;
    repeat (10) scan_clk_period();
    #(100.0);
    test_mode = 1'b0;
    #(RESET_TO_SPI_NS);

    // One fsync, which only aligns a receiver that was reset
    adc_fsync = 2'b11;
    adc_bclk_period();
    adc_fsync = 2'b00;
    repeat (4) adc_bclk_period();
    #(200.0);
    spi_check(ADDR_STATUS, 16'h0000, 16'h0080);
    check_reset_values();
  endtask

  // SPI write whose 24th rising SCK edge falls offset core cycles after the bit clock edge
  // that takes bit 47 of a port 0 frame; the write starts lead bits before that edge
  task automatic write_at_frame(input int offset, input logic [6:0] address, input logic [15:0] data);
    int lead;
    real delay;
    lead = int'($ceil(48.0 * spi_half_ns / adc_period_ns)) + 1;
    while (adc_port_bit(0) != (SAMPLE_BIT - lead + 64) % 64) @(adc_bit);
    @(posedge adc_bclk);
    delay = lead * adc_period_ns + offset * period_ns + 1.0 - 48.0 * spi_half_ns;
    #(delay);
    spi_write(address, data);
  endtask

  // Bit position of a port within its frame
  function automatic int adc_port_bit(input int port);
    longint local_bit;
    local_bit = adc_bit - adc_offset[port];
    return local_bit < 0 ? -1 : int'(local_bit % 64);
  endfunction

  // Wait for a pin with a time limit
  task automatic wait_pin(input string name, input logic value, input real timeout_us);
    real limit;
    logic level;
    limit = $realtime + timeout_us * 1000.0;
    forever begin
      case (name)
        "irq": level = irq;
        "bist_done": level = bist_done;
        "bist_fail": level = bist_fail;
        default: begin
          fail({"unknown pin ", name});
          return;
        end
      endcase
      if (level === value) return;
      if ($realtime > limit) begin
        fail($sformatf("%s not %b after %0.1f us", name, value, timeout_us));
        return;
      end
      #(50.0);
    end
  endtask

  //--------------------------------------------------------------------------
  // Throughput figure
  //--------------------------------------------------------------------------

  // Read PASS_CYCLES once per pass while the search runs
  // The pass that ends at the first change seen may have begun before the first read,
  // so it is left out; each pass from that change to the last one is counted.
  task automatic measure_passes(input int passes, input real timeout_us);
    logic [15:0] position;
    logic [15:0] last_position;
    logic [15:0] cycles;
    longint total = 0;
    int samples = 0;
    int changes = 0;
    real first_change = 0.0;
    real last_change = 0.0;
    real limit;
    bit pending = 1'b0;
    limit = $realtime + timeout_us * 1000.0;
    spi_read(ADDR_SEARCH_POS, last_position);
    while ((changes < passes || pending) && $realtime < limit) begin
      if (pending) begin
        spi_read(ADDR_PASS_CYCLES, cycles);
        total += cycles;
        samples++;
        $display("pass_cycles sample %0d: %0d", samples, cycles);
        pending = 1'b0;
      end
      spi_read(ADDR_SEARCH_POS, position);
      if (position != last_position) begin
        changes++;
        if (changes == 1) first_change = $realtime;
        last_change = $realtime;
        pending = changes > 1;
        last_position = position;
      end
    end
    if (samples < passes - 1) begin
      fail($sformatf("%0d of %0d passes measured", samples, passes - 1));
      return;
    end
    $display("FIGURE pass_cycles %0d", (total + samples / 2) / samples);

    // Mark the measured passes as the window of the peak workload's activity
    $display("FIGURE peak_from_ns %0.0f", first_change);
    $display("FIGURE peak_to_ns %0.0f", last_change);
    if (changes > 2)
      $display("pass interval from SEARCH_POS: %0.1f cycles",
               (last_change - first_change) / period_ns / (changes - 1));
  endtask

  //--------------------------------------------------------------------------
  // Event times from a core clock edge
  //--------------------------------------------------------------------------

  real mark_ns = 0.0;
  real bist_done_ns = 0.0;
  real bist_span_ns = -1.0;

  always @(posedge bist_done) bist_done_ns = $realtime;

  // Compare the time from the mark to bist_done with the one saved before
  task automatic bist_span(input string action);
    real span;
    span = bist_done_ns - mark_ns;
    $display("bist_done %0.2f ns after the mark", span);
    if (action == "save") begin
      bist_span_ns = span;
    end else if (bist_span_ns < 0.0 || span - bist_span_ns > 1.0 || bist_span_ns - span > 1.0) begin
      fail($sformatf("bist_done %0.2f ns after the mark, %0.2f ns in the run saved", span, bist_span_ns));
    end
  endtask

  //--------------------------------------------------------------------------
  // Doppler loop
  //--------------------------------------------------------------------------

  localparam logic [6:0] ADDR_TRACK_RATE_LO = 7'h1C;
  localparam logic [6:0] ADDR_TRACK_RATE_HI = 7'h1D;

  // Check the working rate word against the true rate, read with the bit clock stopped
  task automatic rate_within(input logic [31:0] truth, input logic [31:0] limit);
    logic [15:0] low;
    logic [15:0] high;
    int error;
    spi_read(ADDR_TRACK_RATE_LO, low);
    spi_read(ADDR_TRACK_RATE_HI, high);
    error = int'({high, low} - truth);
    $display("doppler rate error %0d, limit %0d", error, limit);
    if (error > int'(limit) || error < -int'(limit))
      fail($sformatf("TRACK_RATE %04h%04h is %0d from %08h, limit %0d", high, low, error, truth, limit));
  endtask

  //--------------------------------------------------------------------------
  // Command interpreter
  //--------------------------------------------------------------------------

  task automatic run_commands(input string path);
    int file;
    int count;
    string line;
    string command;
    string text;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    real value;
    record_t entry;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot open ", path});
      return;
    end
    while (!$feof(file)) begin
      count = $fgets(line, file);
      if (count <= 1 || line.substr(0, 0) == "#") continue;
      count = $sscanf(line, "%s", command);
      case (command)
        "adc_file": begin
          count = $sscanf(line, "%s %s %d", command, text, a);
          adc_file_frames = count == 3 ? int'(a) : 8192;
          if (adc_file_frames < 1 || adc_file_frames > ADC_FRAMES)
            fail($sformatf("%0d frames in %s, the bench holds 1 to %0d", adc_file_frames, text, ADC_FRAMES));
          else $readmemh(text, adc_frames);
          adc_drive();
        end
        "note": begin
          $display("%s", line.substr(5, line.len() - 2));
        end
        "adc_offset": begin
          count = $sscanf(line, "%s %d %d", command, a, b);
          adc_offset[0] = longint'(a);
          adc_offset[1] = longint'(b);
        end
        "adc_period_ps": begin
          count = $sscanf(line, "%s %d", command, a);
          adc_period_ns = real'(a) / 1000.0;
        end
        "bits": begin
          count = $sscanf(line, "%s %d", command, a);
          adc_target += longint'(a);
        end
        "adc_wait": begin
          wait (adc_bit == adc_target);
          #(adc_period_ns);
        end
        "adc_wait_bit": begin
          count = $sscanf(line, "%s %d", command, a);
          wait (adc_bit >= longint'(a));
        end
        "wait_ns": begin
          count = $sscanf(line, "%s %d", command, a);
          #(real'(a));
        end
        "write": begin
          count = $sscanf(line, "%s %h %h", command, a, b);
          spi_write(a[6:0], b[15:0]);
        end
        "read": begin
          count = $sscanf(line, "%s %h %h %h", command, a, b, c);
          spi_check(a[6:0], b[15:0], c[15:0]);
        end
        "peak", "track": begin
          count = $sscanf(line, "%s %h %h %h %h", command, a, b, c, d);
          entry.word[0] = a[15:0];
          entry.word[1] = b[15:0];
          entry.word[2] = c[15:0];
          entry.word[3] = d[15:0];
          entry.mode = EXACT;
          if (command == "peak") expect_peak.push_back(entry);
          else expect_track.push_back(entry);
        end
        "peak_bound": begin
          count = $sscanf(line, "%s %h %h %h %h", command, a, b, c, d);
          entry.word[0] = a[15:0];
          entry.word[1] = b[15:0];
          entry.low = c;
          entry.high = d;
          entry.mode = BOUND;
          expect_peak.push_back(entry);
        end
        "peak_any", "track_any": begin
          count = $sscanf(line, "%s %h", command, a);
          entry.word[0] = a[15:0];
          entry.mode = ANY;
          if (command == "peak_any") expect_peak.push_back(entry);
          else expect_track.push_back(entry);
        end
        "records": begin
          count = $sscanf(line, "%s %d", command, a);
          wait_records(real'(a));
        end
        "reset": begin
          count = $sscanf(line, "%s %d", command, a);
          chip_reset(real'(a));
        end
        "reset_values": check_reset_values();
        "test_mode_reset": test_mode_reset();
        "pin": begin
          count = $sscanf(line, "%s %s %d", command, text, a);
          case (text)
            "irq": if (irq !== a[0]) fail($sformatf("irq is %b", irq));
            "bist_done": if (bist_done !== a[0]) fail($sformatf("bist_done is %b", bist_done));
            "bist_fail": if (bist_fail !== a[0]) fail($sformatf("bist_fail is %b", bist_fail));
            default: fail({"unknown pin ", text});
          endcase
        end
        "measure_passes": begin
          count = $sscanf(line, "%s %d %d", command, a, b);
          measure_passes(int'(a), real'(b));
        end
        "adc_restart": begin
          count = $sscanf(line, "%s %d %d %d", command, a, b, c);
          wait (adc_bit == adc_target);
          adc_base = int'(a);
          adc_offset[0] = longint'(b);
          adc_offset[1] = longint'(c);
          adc_bit = 0;
          adc_target = 0;
          adc_fsync_off = 1'b0;
          adc_drive();
        end
        "adc_fsync": begin
          count = $sscanf(line, "%s %d", command, a);
          adc_fsync_off = !a[0];
        end
        "adc_stop": adc_target = adc_bit;
        "adc_stray": begin
          count = $sscanf(line, "%s %d %d", command, a, b);
          adc_stray_port = int'(a[0]);
          adc_stray_bit = longint'(b);
        end
        "write_lag": begin
          logic [31:0] ignored;
          count = $sscanf(line, "%s %h %h %d %d", command, a, b, c, d);
          spi_frame({8'h0, 1'b0, a[6:0], b[15:0]}, 24, ignored, real'(d), int'(c), 0);
        end
        "write_extra": begin
          logic [31:0] ignored;
          count = $sscanf(line, "%s %h %h %d", command, a, b, c);
          spi_frame({8'h0, 1'b0, a[6:0], b[15:0]}, 24, ignored, spi_half_ns, 0, int'(c));
        end
        "spi_abort": begin
          logic [31:0] ignored;
          count = $sscanf(line, "%s %h %h %d", command, a, b, c);
          spi_frame({8'h0, 1'b0, a[6:0], b[15:0]} >> (24 - int'(c)), int'(c), ignored, spi_half_ns, 0, 0);
        end
        "spi_half_ps": begin
          count = $sscanf(line, "%s %d", command, a);
          spi_half_ns = real'(a) / 1000.0;
        end
        "reset_at": begin
          count = $sscanf(line, "%s %s %d %d", command, text, a, b);
          reset_at(text, int'(a), real'(b));
        end
        "write_at_frame": begin
          count = $sscanf(line, "%s %d %h %h", command, a, b, c);
          write_at_frame(int'(a), b[6:0], c[15:0]);
        end
        "reset_quiet": begin
          count = $sscanf(line, "%s %d", command, a);
          adc_fsync_off = 1'b1;
          chip_reset(real'(a));
        end
        "strict": begin
          count = $sscanf(line, "%s %d", command, a);
          monitor_strict = a[0];
        end
        "clear_expected": begin
          expect_peak.delete();
          expect_track.delete();
        end
        "wait_pin": begin
          count = $sscanf(line, "%s %s %d %d", command, text, a, b);
          wait_pin(text, a[0], real'(b));
        end
        "count_records": begin
          count = $sscanf(line, "%s %d %d", command, a, b);
          if (peaks_seen != int'(a) || tracks_seen != int'(b))
            fail($sformatf("%0d peak and %0d tracking records seen, expected %0d and %0d", peaks_seen,
                           tracks_seen, a, b));
        end
        "reset_counts": begin
          peaks_seen = 0;
          tracks_seen = 0;
        end
        "rate_within": begin
          count = $sscanf(line, "%s %h %h", command, a, b);
          if (count != 3) fail({"unreadable line ", line});
          else rate_within(a, b);
        end
        "watchdog": begin
          count = $sscanf(line, "%s %d", command, a);
          deadline_ns = $realtime + real'(a) * 1000.0;
        end
        "mark": begin
          @(posedge clk);
          mark_ns = $realtime;
        end
        "bist_span": begin
          count = $sscanf(line, "%s %s", command, text);
          bist_span(text);
        end
        "end": break;
        default: fail({"unknown command ", command});
      endcase
    end
    $fclose(file);
  endtask

  // Run
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("fault_limit=%d", fault_limit));
    $display("BENCH run %s, core period %0.3f ns, LANES %0d", test_name, period_ns, LANES);
    // The workload's activity gives the power figure, where no clock may run faster than
    // its constraint, so its bit clock edges inside reset keep the nominal period
    if (test_name == "workload") reset_bclk_half_ns = adc_period_ns / 2.0;
    // Assert rst_n with an edge and clock the ADC and SPI domains inside it
    // From a random start an asynchronous clear that is already low gives no edge,
    // so the ADC flops are cleared by bit clock edges under reset and the SPI flops
    // by a rising spi_cs_n after the core reset has been released.
    spi_cs_n = 1'b0;
    #(1.0);
    rst_n = 1'b0;
    repeat (3) begin
      #(reset_bclk_half_ns);
      adc_bclk = 1'b1;
      #(reset_bclk_half_ns);
      adc_bclk = 1'b0;
    end
    #(RESET_LOW_NS / 4.0 - 10.0);
    if (irq !== 1'b0 || bist_done !== 1'b0 || bist_fail !== 1'b0)
      fail("irq or BIST status not at the reset value while rst_n is low");
    #(10.0);
    rst_n = 1'b1;
    #(RESET_TO_SPI_NS / 2.0);
    spi_cs_n = 1'b1;
    #(RESET_TO_SPI_NS / 2.0);
    first_reset_done = 1'b1;
    run_commands({"tests/cases/", test_name, ".cmd"});
    if (peak_group_widest > 0) $display("peak groups within %0d core cycles", peak_group_widest);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d faults", errors);
    $finish;
  end

endmodule
