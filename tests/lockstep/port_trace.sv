// Port trace of the chip top

`timescale 1ns/1ps

module port_trace (
  input wire        clk,
  input wire        rst_n,
  input wire        out_clk,
  input wire        out_valid,
  input wire        out_last,
  input wire [15:0] out_data,
  input wire        spi_miso,
  input wire        irq,
  input wire [3:0]  scan_out,
  input wire        bist_done,
  input wire        bist_fail,
  input int         bench_errors
);

  int file = 0;
  longint cycle = 0;

  // Open the trace named by +port_trace=FILE
  initial begin
    string path;
    $timeformat(-12, 0, "", 0);
    if (!$value$plusargs("port_trace=%s", path)) $fatal(1, "port_trace: no +port_trace=FILE");
    file = $fopen(path, "w");
    if (file == 0) $fatal(1, "port_trace: cannot write %s", path);
    $fdisplay(file, "ports out_clk:1 out_valid:1 out_last:1 out_data:16 spi_miso:1 irq:1 scan_out:4 bist_done:1 bist_fail:1");
    $fdisplay(file, "inputs rst_n:1");
    write_all();
  end

  // Write every port
  task automatic write_all();
    write_value("out_clk", 16'(out_clk));
    write_value("out_valid", 16'(out_valid));
    write_value("out_last", 16'(out_last));
    write_value("out_data", out_data);
    write_value("spi_miso", 16'(spi_miso));
    write_value("irq", 16'(irq));
    write_value("scan_out", 16'(scan_out));
    write_value("bist_done", 16'(bist_done));
    write_value("bist_fail", 16'(bist_fail));
    write_value("rst_n", 16'(rst_n));
  endtask

  // Write one port with its time in ps and core cycle
  task automatic write_value(input string port, input logic [15:0] value);
    if (file != 0) $fdisplay(file, "%0t %0d %s %h", $realtime, cycle, port, value);
  endtask

  // Count core cycles
  always @(posedge clk) cycle <= cycle + 1;

  // Write every change
  always @(out_clk) write_value("out_clk", 16'(out_clk));
  always @(out_valid) write_value("out_valid", 16'(out_valid));
  always @(out_last) write_value("out_last", 16'(out_last));
  always @(out_data) write_value("out_data", out_data);
  always @(spi_miso) write_value("spi_miso", 16'(spi_miso));
  always @(irq) write_value("irq", 16'(irq));
  always @(scan_out) write_value("scan_out", 16'(scan_out));
  always @(bist_done) write_value("bist_done", 16'(bist_done));
  always @(bist_fail) write_value("bist_fail", 16'(bist_fail));
  always @(rst_n) write_value("rst_n", 16'(rst_n));

  // Close with the bench's fault count, so that a cut-off trace is seen
  final begin
    if (file != 0) begin
      $fdisplay(file, "end %0t %0d errors %0d", $realtime, cycle, bench_errors);
      $fclose(file);
    end
  end

endmodule

module port_trace_top;

  malvern_rake_tb bench ();

  port_trace monitor (
    .clk(bench.dut.clk),
    .rst_n(bench.dut.rst_n),
    .out_clk(bench.dut.out_clk),
    .out_valid(bench.dut.out_valid),
    .out_last(bench.dut.out_last),
    .out_data(bench.dut.out_data),
    .spi_miso(bench.dut.spi_miso),
    .irq(bench.dut.irq),
    .scan_out(bench.dut.scan_out),
    .bist_done(bench.dut.bist_done),
    .bist_fail(bench.dut.bist_fail),
    .bench_errors(bench.errors)
  );

endmodule
