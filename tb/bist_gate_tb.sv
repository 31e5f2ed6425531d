// Memory BIST testbench

`timescale 1ns/1ps

module bist_gate_tb;

  localparam real CORE_PERIOD_NS = 8.51;
  localparam real ADC_PERIOD_NS = 81.38;
  localparam real SPI_HALF_NS = 20.0;
  localparam real RESET_LOW_NS = 163.0;
  localparam real RESET_TO_SPI_NS = 100.0;
  localparam real BIST_TIMEOUT_US = 400.0;

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_STATUS = 7'h03;
  localparam logic [6:0] ADDR_BIST_CTRL = 7'h60;
  localparam logic [6:0] ADDR_BIST_FAIL_MAP = 7'h61;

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

  // Core and ADC bit clocks
  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2.0) clk = ~clk;
    end
  end

  initial begin
    forever begin
      #(ADC_PERIOD_NS / 2.0) adc_bclk = ~adc_bclk;
    end
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("bist: mismatch: %s at %0.1f ns", message, $realtime);
  endtask

  // SPI host, mode 0, MSB first
  // MISO is read just before each rising edge, which is where the host samples it.
  task automatic spi_frame(input logic [31:0] data_out, input int bits, output logic [31:0] data_in);
    data_in = '0;
    spi_cs_n = 1'b0;
    for (int index = 0; index < bits; index++) begin
      spi_mosi = data_out[bits - 1 - index];
      #(SPI_HALF_NS);
      data_in = {data_in[30:0], spi_miso};
      spi_sck = 1'b1;
      #(SPI_HALF_NS);
      spi_sck = 1'b0;
    end
    #(SPI_HALF_NS);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(2.0 * SPI_HALF_NS);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [31:0] ignored;
    spi_frame({8'h00, 1'b0, address, data}, 24, ignored);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    logic [31:0] frame_in;
    spi_frame({1'b1, address, 24'h000000}, 32, frame_in);
    data = frame_in[15:0];
  endtask

  // Run one BIST and check its results
  initial begin
    logic [15:0] value;
    logic [15:0] expected_map;
    logic [15:0] status;
    real start_ns;
    real report_ns;
    string text;

    expected_map = 16'h0000;
    if ($value$plusargs("expect_fail_map=%s", text)) begin
      expected_map = 16'(text.atohex());
    end
    $display("bist: expecting bist_fail %b and BIST_FAIL_MAP 0x%04h", expected_map != 0, expected_map);

    // Reset
    rst_n = 1'b0;
    #(RESET_LOW_NS);
    rst_n = 1'b1;
    #(RESET_TO_SPI_NS);
    $display("bist: reset released at %0.1f ns", $realtime);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
      fail($sformatf("after reset bist_done %b, bist_fail %b", bist_done, bist_fail));
    end

    // Check the SPI port
    spi_read(ADDR_ID, value);
    $display("bist: ID reads 0x%04h", value);
    if (value !== 16'h4D52) begin
      fail($sformatf("ID 0x%04h", value));
    end

    // Start and wait for bist_done
    spi_write(ADDR_BIST_CTRL, 16'h0001);
    start_ns = $realtime;
    $display("bist: BIST_CTRL.start written at %0.1f ns", start_ns);
    report_ns = start_ns + 20000.0;
    while (bist_done !== 1'b1 && $realtime - start_ns < BIST_TIMEOUT_US * 1000.0) begin
      #(100.0);
      if ($realtime >= report_ns) begin
        spi_read(ADDR_STATUS, status);
        $display("bist: %0.1f us after start, STATUS 0x%04h", ($realtime - start_ns) / 1000.0, status);
        report_ns += 20000.0;
      end
    end
    if (bist_done !== 1'b1) begin
      fail($sformatf("bist_done %b %0.1f us after start", bist_done, BIST_TIMEOUT_US));
    end else begin
      $display("bist: bist_done rose within %0.1f us", ($realtime - start_ns) / 1000.0);
    end

    // Compare the pins and registers
    if (bist_fail !== (expected_map != 0)) begin
      fail($sformatf("bist_fail pin %b", bist_fail));
    end
    spi_read(ADDR_STATUS, status);
    $display("bist: STATUS 0x%04h, bist_done pin %b, bist_fail pin %b", status, bist_done, bist_fail);
    if (status[2] !== 1'b0 || status[3] !== 1'b1 || status[4] !== (expected_map != 0)) begin
      fail($sformatf("STATUS 0x%04h: bist_busy %b, bist_done %b, bist_fail %b", status, status[2], status[3], status[4]));
    end
    spi_read(ADDR_BIST_FAIL_MAP, value);
    $display("bist: BIST_FAIL_MAP 0x%04h", value);
    if (value !== expected_map) begin
      fail($sformatf("BIST_FAIL_MAP 0x%04h, expected 0x%04h", value, expected_map));
    end

    // Verdict
    if (errors == 0) begin
      $display("BIST PASS bist_fail %b, BIST_FAIL_MAP 0x%04h", bist_fail, value);
    end else begin
      $display("BIST FAIL %0d mismatches", errors);
      $error("bist mismatches");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #((BIST_TIMEOUT_US + 50.0) * 1000.0);
    $display("BIST FAIL watchdog at %0.1f us", $realtime / 1000.0);
    $error("watchdog");
    $finish;
  end

endmodule
