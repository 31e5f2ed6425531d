// Chip top with pad ring

module malvern_rake (
  // North side
  input  wire         clk,
  input  wire         rst_n,

  // West side
  input  wire         adc_bclk,
  input  wire  [1:0]  adc_fsync,
  input  wire  [1:0]  adc_sdata,

  // East side
  output wire         out_clk,
  output wire         out_valid,
  output wire         out_last,
  output wire  [15:0] out_data,

  // South side
  input  wire         spi_sck,
  input  wire         spi_cs_n,
  input  wire         spi_mosi,
  output wire         spi_miso,
  output wire         irq,
  input  wire         test_mode,
  input  wire         scan_clk,
  input  wire         scan_en,
  input  wire  [3:0]  scan_in,
  output wire  [3:0]  scan_out,
  output wire         bist_done,
  output wire         bist_fail
);

  // Core side of the pads
  logic        clk_core;
  logic        rst_n_core;
  logic        adc_bclk_core;
  logic [1:0]  adc_fsync_core;
  logic [1:0]  adc_sdata_core;
  logic        out_clk_core;
  logic        out_valid_core;
  logic        out_last_core;
  logic [15:0] out_data_core;
  logic        spi_sck_core;
  logic        spi_cs_n_core;
  logic        spi_mosi_core;
  logic        spi_miso_core;
  logic        irq_core;
  logic        test_mode_core;
  logic        scan_clk_core;
  logic        scan_en_core;
  logic [3:0]  scan_in_core;
  logic [3:0]  scan_out_core;
  logic        bist_done_core;
  logic        bist_fail_core;

  // The supply pins of every pad cell are joined by the power grid, so the
  // netlist leaves them open. The pad pin of an input cell is bidirectional
  // in the kit model, which lint takes for a drive onto an input port.
  /* verilator lint_off PINMISSING */
  /* verilator lint_off ASSIGNIN */

  // North signal pads
  sg13g2_IOPadIn u_pad_clk (
    .pad(clk),
    .p2c(clk_core)
  );
  sg13g2_IOPadIn u_pad_rst_n (
    .pad(rst_n),
    .p2c(rst_n_core)
  );

  // North supply pads
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();

  // West signal pads
  sg13g2_IOPadIn u_pad_adc_bclk (
    .pad(adc_bclk),
    .p2c(adc_bclk_core)
  );
  sg13g2_IOPadIn u_pad_adc_fsync_0 (
    .pad(adc_fsync[0]),
    .p2c(adc_fsync_core[0])
  );
  sg13g2_IOPadIn u_pad_adc_fsync_1 (
    .pad(adc_fsync[1]),
    .p2c(adc_fsync_core[1])
  );
  sg13g2_IOPadIn u_pad_adc_sdata_0 (
    .pad(adc_sdata[0]),
    .p2c(adc_sdata_core[0])
  );
  sg13g2_IOPadIn u_pad_adc_sdata_1 (
    .pad(adc_sdata[1]),
    .p2c(adc_sdata_core[1])
  );

  // West supply pads
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();

  // East signal pads
  sg13g2_IOPadOut16mA u_pad_out_clk (
    .pad(out_clk),
    .c2p(out_clk_core)
  );
  sg13g2_IOPadOut16mA u_pad_out_valid (
    .pad(out_valid),
    .c2p(out_valid_core)
  );
  sg13g2_IOPadOut16mA u_pad_out_last (
    .pad(out_last),
    .c2p(out_last_core)
  );
  sg13g2_IOPadOut16mA u_pad_out_data_0 (
    .pad(out_data[0]),
    .c2p(out_data_core[0])
  );
  sg13g2_IOPadOut16mA u_pad_out_data_1 (
    .pad(out_data[1]),
    .c2p(out_data_core[1])
  );
  sg13g2_IOPadOut16mA u_pad_out_data_2 (
    .pad(out_data[2]),
    .c2p(out_data_core[2])
  );
  sg13g2_IOPadOut16mA u_pad_out_data_3 (
    .pad(out_data[3]),
    .c2p(out_data_core[3])
  );
  sg13g2_IOPadOut16mA u_pad_out_data_4 (
    .pad(out_data[4]),
    .c2p(out_data_core[4])
  );
  sg13g2_IOPadOut16mA u_pad_out_data_5 (
    .pad(out_data[5]),
    .c2p(out_data_core[5])
  );
  sg13g2_IOPadOut16mA u_pad_out_data_6 (
    .pad(out_data[6]),
    .c2p(out_data_core[6])
  );
  sg13g2_IOPadOut16mA u_pad_out_data_7 (
    .pad(out_data[7]),
    .c2p(out_data_core[7])
  );
  sg13g2_IOPadOut16mA u_pad_out_data_8 (
    .pad(out_data[8]),
    .c2p(out_data_core[8])
  );
  sg13g2_IOPadOut16mA u_pad_out_data_9 (
    .pad(out_data[9]),
    .c2p(out_data_core[9])
  );
  sg13g2_IOPadOut16mA u_pad_out_data_10 (
    .pad(out_data[10]),
    .c2p(out_data_core[10])
  );
  sg13g2_IOPadOut16mA u_pad_out_data_11 (
    .pad(out_data[11]),
    .c2p(out_data_core[11])
  );
  sg13g2_IOPadOut16mA u_pad_out_data_12 (
    .pad(out_data[12]),
    .c2p(out_data_core[12])
  );
  sg13g2_IOPadOut16mA u_pad_out_data_13 (
    .pad(out_data[13]),
    .c2p(out_data_core[13])
  );
  sg13g2_IOPadOut16mA u_pad_out_data_14 (
    .pad(out_data[14]),
    .c2p(out_data_core[14])
  );
  sg13g2_IOPadOut16mA u_pad_out_data_15 (
    .pad(out_data[15]),
    .c2p(out_data_core[15])
  );

  // East supply pads
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();

  // South signal pads
  sg13g2_IOPadIn u_pad_spi_sck (
    .pad(spi_sck),
    .p2c(spi_sck_core)
  );
  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad(spi_cs_n),
    .p2c(spi_cs_n_core)
  );
  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad(spi_mosi),
    .p2c(spi_mosi_core)
  );
  sg13g2_IOPadOut16mA u_pad_spi_miso (
    .pad(spi_miso),
    .c2p(spi_miso_core)
  );
  sg13g2_IOPadOut16mA u_pad_irq (
    .pad(irq),
    .c2p(irq_core)
  );
  sg13g2_IOPadIn u_pad_test_mode (
    .pad(test_mode),
    .p2c(test_mode_core)
  );
  sg13g2_IOPadIn u_pad_scan_clk (
    .pad(scan_clk),
    .p2c(scan_clk_core)
  );
  sg13g2_IOPadIn u_pad_scan_en (
    .pad(scan_en),
    .p2c(scan_en_core)
  );
  sg13g2_IOPadIn u_pad_scan_in_0 (
    .pad(scan_in[0]),
    .p2c(scan_in_core[0])
  );
  sg13g2_IOPadIn u_pad_scan_in_1 (
    .pad(scan_in[1]),
    .p2c(scan_in_core[1])
  );
  sg13g2_IOPadIn u_pad_scan_in_2 (
    .pad(scan_in[2]),
    .p2c(scan_in_core[2])
  );
  sg13g2_IOPadIn u_pad_scan_in_3 (
    .pad(scan_in[3]),
    .p2c(scan_in_core[3])
  );
  sg13g2_IOPadOut16mA u_pad_scan_out_0 (
    .pad(scan_out[0]),
    .c2p(scan_out_core[0])
  );
  sg13g2_IOPadOut16mA u_pad_scan_out_1 (
    .pad(scan_out[1]),
    .c2p(scan_out_core[1])
  );
  sg13g2_IOPadOut16mA u_pad_scan_out_2 (
    .pad(scan_out[2]),
    .c2p(scan_out_core[2])
  );
  sg13g2_IOPadOut16mA u_pad_scan_out_3 (
    .pad(scan_out[3]),
    .c2p(scan_out_core[3])
  );
  sg13g2_IOPadOut16mA u_pad_bist_done (
    .pad(bist_done),
    .c2p(bist_done_core)
  );
  sg13g2_IOPadOut16mA u_pad_bist_fail (
    .pad(bist_fail),
    .c2p(bist_fail_core)
  );

  // South supply pads
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();
  /* verilator lint_on ASSIGNIN */
  /* verilator lint_on PINMISSING */

  rake_core u_core (
    .clk(clk_core),
    .rst_n(rst_n_core),
    .adc_bclk(adc_bclk_core),
    .adc_fsync(adc_fsync_core),
    .adc_sdata(adc_sdata_core),
    .out_clk(out_clk_core),
    .out_valid(out_valid_core),
    .out_last(out_last_core),
    .out_data(out_data_core),
    .spi_sck(spi_sck_core),
    .spi_cs_n(spi_cs_n_core),
    .spi_mosi(spi_mosi_core),
    .spi_miso(spi_miso_core),
    .irq(irq_core),
    .test_mode(test_mode_core),
    .scan_clk(scan_clk_core),
    .scan_en(scan_en_core),
    .scan_in(scan_in_core),
    .scan_out(scan_out_core),
    .bist_done(bist_done_core),
    .bist_fail(bist_fail_core)
  );

endmodule
