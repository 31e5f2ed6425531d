// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam real SCAN_PERIOD_NS = 40.0;
  localparam int EXTRA_BITS = 256;
  localparam int REPORT_LIMIT = 8;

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
  logic        test_mode = 1'b1;
  logic        scan_clk = 1'b0;
  logic        scan_en = 1'b1;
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

  // Scan clock at 25 MHz
  initial begin
    forever begin
      #(SCAN_PERIOD_NS / 2.0) scan_clk = ~scan_clk;
    end
  end

  // Chain description from the netlist
  int chain_length [CHAINS];
  int chain_latency [CHAINS];
  int chain_inverted [CHAINS];
  int longest;

  task automatic read_chains();
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), chain_length[chain]) ||
          !$value$plusargs($sformatf("chain_latency_%0d=%%d", chain), chain_latency[chain]) ||
          !$value$plusargs($sformatf("chain_inverted_%0d=%%d", chain), chain_inverted[chain])) begin
        $display("SCAN SHIFT FAIL no description of chain %0d (plusargs chain_length_N, chain_latency_N, chain_inverted_N)", chain);
        $error("missing chain description");
        $finish;
      end
      if (chain_latency[chain] < 1 || chain_latency[chain] > chain_length[chain]) begin
        $display("SCAN SHIFT FAIL chain %0d: latency %0d does not fit %0d flops", chain, chain_latency[chain], chain_length[chain]);
        $error("bad chain description");
        $finish;
      end
      if (chain_latency[chain] > longest) begin
        longest = chain_latency[chain];
      end
      $display("scan shift: chain %0d has %0d flops, expected latency %0d cycles%s", chain, chain_length[chain],
               chain_latency[chain], chain_inverted[chain] != 0 ? ", inverting" : "");
    end
  endtask

  // Pseudo-random bits, a 16-bit LFSR of x^16 + x^14 + x^13 + x^11 + 1 each chain
  logic [15:0] lfsr [CHAINS];

  function automatic logic lfsr_step(input int chain);
    logic feedback;
    feedback = lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10];
    lfsr[chain] = {lfsr[chain][14:0], feedback};
    return feedback;
  endfunction

  // Shift and compare
  int errors = 0;
  int compared [CHAINS];
  logic sent [CHAINS][$];

  initial begin
    int pattern_bits;
    int cycles;

    read_chains();
    pattern_bits = longest + EXTRA_BITS;
    cycles = pattern_bits + longest;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hACE1 + 16'(chain * 16'h1357);
      compared[chain] = 0;
    end
    $display("scan shift: %0d pattern bits a chain, %0d cycles at %0.1f ns", pattern_bits, cycles, SCAN_PERIOD_NS);

    // Reset through the test-mode bypass
    rst_n = 1'b0;
    repeat (4) @(posedge scan_clk);
    #(SCAN_PERIOD_NS / 4.0);
    rst_n = 1'b1;

    // Read scan_out and drive scan_in a quarter period after each rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge scan_clk);
      #(SCAN_PERIOD_NS / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        logic expected;
        index = cycle - chain_latency[chain];
        if (index >= 0 && index < pattern_bits) begin
          expected = sent[chain][index] ^ (chain_inverted[chain] != 0);
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= REPORT_LIMIT) begin
              $display("scan shift: chain %0d bit %0d: scan_out %b at cycle %0d, expected %b", chain, index,
                       scan_out[chain], cycle, expected);
            end
          end
        end
        if (cycle < pattern_bits) begin
          sent[chain].push_back(lfsr_step(chain));
          scan_in[chain] = sent[chain][cycle];
        end else begin
          scan_in[chain] = 1'b0;
        end
      end
      if (cycle % 1000 == 999) begin
        $display("scan shift: %0d of %0d cycles, %0d mismatches", cycle + 1, cycles, errors);
      end
    end

    // Verdict
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d compared %0d bits", chain, compared[chain]);
      if (compared[chain] != pattern_bits) begin
        errors++;
      end
    end
    if (errors == 0) begin
      $display("SCAN SHIFT PASS %0d chains, %0d bits each, at %0.1f ns", CHAINS, pattern_bits, SCAN_PERIOD_NS);
    end else begin
      $display("SCAN SHIFT FAIL %0d mismatches", errors);
      $error("scan shift mismatches");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(SCAN_PERIOD_NS * 20000.0);
    $display("SCAN SHIFT FAIL watchdog at %0.1f us", $realtime / 1000.0);
    $error("watchdog");
    $finish;
  end

endmodule
