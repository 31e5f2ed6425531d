// Known control outputs after reset

`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD_NS = 8.51;
  localparam real ADC_PERIOD_NS = 81.38;
  localparam real SPI_HALF_NS = 20.0;
  localparam real RESET_LOW_NS = 163.0;
  localparam real RESET_TO_SPI_NS = 100.0;
  localparam real IDLE_NS = 2000.0;
  localparam int REPORT_LIMIT = 8;

  // Chip ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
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

  // Watch the control outputs every nanosecond once rst_n has risen
  bit watching = 1'b0;
  int unknown = 0;
  int samples = 0;
  logic [10:0] controls;
  logic [10:0] seen_zero = '0;
  logic [10:0] seen_one = '0;
  string names [11] = '{"out_valid", "out_last", "out_clk", "spi_miso", "irq", "bist_done", "bist_fail",
                        "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]"};

  assign controls = {scan_out[3], scan_out[2], scan_out[1], scan_out[0], bist_fail, bist_done, irq, spi_miso,
                     out_clk, out_last, out_valid};

  initial begin
    forever begin
      #(1.0);
      if (watching) begin
        samples++;
        for (int index = 0; index < 11; index++) begin
          if (controls[index] === 1'b0) begin
            seen_zero[index] = 1'b1;
          end else if (controls[index] === 1'b1) begin
            seen_one[index] = 1'b1;
          end else begin
            unknown++;
            if (unknown <= REPORT_LIMIT) begin
              $display("four state: %s is %b at %0.1f ns", names[index], controls[index], $realtime);
            end
          end
        end
      end
    end
  end

  // SPI host, mode 0, MSB first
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

  // Reset, then idle and a few register accesses
  initial begin
    logic [31:0] frame_in;

    #(RESET_LOW_NS);
    rst_n = 1'b1;
    watching = 1'b1;
    $display("four state: rst_n released at %0.1f ns, watching the control outputs", $realtime);
    #(RESET_TO_SPI_NS);

    spi_frame({1'b1, 7'h00, 24'h000000}, 32, frame_in);
    $display("four state: ID reads 0x%04h", frame_in[15:0]);
    spi_frame({8'h00, 1'b0, 7'h06, 16'h001F}, 24, frame_in);
    $display("four state: IRQ_ENABLE written 0x001f");
    spi_frame({1'b1, 7'h03, 24'h000000}, 32, frame_in);
    $display("four state: STATUS reads 0x%04h", frame_in[15:0]);
    #(IDLE_NS);

    // Verdict
    for (int index = 0; index < 11; index++) begin
      $display("four state: %s seen 0 %b, seen 1 %b", names[index], seen_zero[index], seen_one[index]);
    end
    if (unknown == 0 && samples > 0) begin
      $display("FOUR STATE PASS %0d samples of 11 control outputs, none unknown", samples);
    end else begin
      $display("FOUR STATE FAIL %0d unknown values in %0d samples", unknown, samples);
      $error("unknown control outputs");
    end
    $finish;
  end

endmodule
