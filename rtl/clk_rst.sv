// Clock and reset distribution

module clk_rst (
  input  logic clk,
  input  logic adc_bclk,
  input  logic spi_sck,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic rst_n,
  input  logic adc_reset,
  input  logic spi_cs_n,
  output logic core_clk,
  output logic adc_clk,
  output logic spi_clk,
  output logic core_rst_n,
  output logic adc_rst_n,
  output logic spi_clear_n
);

  logic adc_request_n;

  // Select the scan clock in test mode
  clock_mux u_core_clock_mux (
    .clock0(clk),
    .clock1(scan_clk),
    .select(test_mode),
    .clock_out(core_clk)
  );

  clock_mux u_adc_clock_mux (
    .clock0(adc_bclk),
    .clock1(scan_clk),
    .select(test_mode),
    .clock_out(adc_clk)
  );

  clock_mux u_spi_clock_mux (
    .clock0(spi_sck),
    .clock1(scan_clk),
    .select(test_mode),
    .clock_out(spi_clk)
  );

  // Synchronize the core reset
  reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(core_rst_n)
  );

  // Synchronize the ADC reset
  // The register bit adc_reset is masked in test mode, because as a scan
  // flop it would otherwise reset the ADC domain while the chains shift.
  assign adc_request_n = rst_n && (test_mode || !adc_reset);

  reset_sync u_adc_reset (
    .clk(adc_clk),
    .rst_n(adc_request_n),
    .test_mode(test_mode),
    .rst_n_sync(adc_rst_n)
  );

  // Clear the SPI frame state between frames
  // The SPI domain has no reset synchronizer because SCK only runs while
  // spi_cs_n is low, so its frame flops are cleared while spi_cs_n is high.
  // Test mode removes the spi_cs_n term so that the chains shift through them.
  assign spi_clear_n = core_rst_n && (test_mode || !spi_cs_n);

endmodule
