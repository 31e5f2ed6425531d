// Sample history

module history
  import rake_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Front-end write
  input  logic wr_valid,
  input  logic restart,
  input  logic [1:0] wr_chan,
  input  cplx16_t wr_data,
  output logic [3:0][9:0] wr_ptr,
  output logic [3:0] wr_strobe,

  // Search read
  input  logic sr_req,
  input  logic [1:0] sr_chan,
  input  logic [8:0] sr_row,
  output logic sr_grant,
  output logic sr_rvalid,
  output cplx16_t sr_rdata_even,
  output cplx16_t sr_rdata_odd,

  // Tracking read
  input  logic tr_req,
  input  logic [1:0] tr_chan,
  input  logic [8:0] tr_row,
  output logic tr_grant,
  output logic tr_rvalid,
  output cplx16_t tr_rdata_even,
  output cplx16_t tr_rdata_odd,

  // Memory test, index c*2+b
  input  logic bist_en,
  input  logic bist_req,
  input  logic bist_we,
  input  logic [8:0] bist_addr,
  input  logic [63:0] bist_wdata,
  output logic [7:0][31:0] bist_rdata
);


  localparam int READ_LATENCY = 3;

  logic [3:0] write_hit;
  logic [8:0] write_row;
  logic write_bank;
  logic [3:0][1:0] bank_req;
  logic [3:0] bank_we;
  logic [3:0][8:0] bank_addr;
  logic [7:0][31:0] bank_rdata;
  logic [7:0] bank_access;
  logic [7:0] bank_read;
  logic [3:0] access_clk;
  logic [3:0] read_clk;

  // Decode the front-end write
  assign write_row = wr_ptr[wr_chan][9:1];
  assign write_bank = wr_ptr[wr_chan][0];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      write_hit[c] = wr_valid && !bist_en && (wr_chan == 2'(c));
    end
  end

  // Grant reads behind the write, tracking ahead of search
  assign tr_grant = tr_req && !bist_en && !write_hit[tr_chan];
  assign sr_grant = sr_req && !bist_en && !write_hit[sr_chan] && !(tr_req && (tr_chan == sr_chan));

  // Steer requests to the banks of each channel
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      bank_we[c] = write_hit[c];
      if (write_hit[c]) begin
        bank_req[c] = {write_bank, !write_bank};
        bank_addr[c] = write_row;
      end else if (tr_grant && (tr_chan == 2'(c))) begin
        bank_req[c] = 2'b11;
        bank_addr[c] = tr_row;
      end else if (sr_grant && (sr_chan == 2'(c))) begin
        bank_req[c] = 2'b11;
        bank_addr[c] = sr_row;
      end else begin
        bank_req[c] = 2'b00;
        bank_addr[c] = sr_row;
      end
    end
  end

  // Advance the write pointers
  // BIST overwrites every word, so the pointers restart at zero together.
  // A realignment of the ADC ports restarts them in the same way.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      wr_strobe <= '0;
    end else begin
      wr_strobe <= write_hit;
      for (int c = 0; c < 4; c++) begin
        if (bist_en || restart) begin
          wr_ptr[c] <= 10'd0;
        end else if (write_hit[c]) begin
          wr_ptr[c] <= wr_ptr[c] + 10'd1;
        end
      end
    end
  end

  // Carry read tags to the data
  logic [READ_LATENCY-1:0] sr_tag_valid;
  logic [READ_LATENCY-1:0][1:0] sr_tag_chan;
  logic [READ_LATENCY-1:0] tr_tag_valid;
  logic [READ_LATENCY-1:0][1:0] tr_tag_chan;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sr_tag_valid <= '0;
      sr_tag_chan <= '0;
      tr_tag_valid <= '0;
      tr_tag_chan <= '0;
    end else begin
      sr_tag_valid <= {sr_tag_valid[READ_LATENCY-2:0], sr_grant};
      sr_tag_chan <= {sr_tag_chan[READ_LATENCY-2:0], sr_chan};
      tr_tag_valid <= {tr_tag_valid[READ_LATENCY-2:0], tr_grant};
      tr_tag_chan <= {tr_tag_chan[READ_LATENCY-2:0], tr_chan};
    end
  end

  // Return the rows of the tagged channel
  assign sr_rvalid = sr_tag_valid[READ_LATENCY-1];
  assign sr_rdata_even = bank_rdata[{sr_tag_chan[READ_LATENCY-1], 1'b0}];
  assign sr_rdata_odd = bank_rdata[{sr_tag_chan[READ_LATENCY-1], 1'b1}];
  assign tr_rvalid = tr_tag_valid[READ_LATENCY-1];
  assign tr_rdata_even = bank_rdata[{tr_tag_chan[READ_LATENCY-1], 1'b0}];
  assign tr_rdata_odd = bank_rdata[{tr_tag_chan[READ_LATENCY-1], 1'b1}];
  assign bist_rdata = bank_rdata;

  // The memory test uses the low word of the shared data
  logic unused_bist_wdata;
  assign unused_bist_wdata = ^bist_wdata[63:32];

  // Gate the registers of both banks of a channel together
  // Both banks read together, so the first bank's read strobe serves both.
  // Only a write reaches one bank alone, and writes are rare beside the
  // search and tracking reads, so one address gate serves both banks.
  for (genvar c = 0; c < 4; c++) begin : gen_channel_gate
    clock_gate u_access_gate (
      .clk(clk),
      .enable(!rst_n || bank_access[2*c] || bank_access[2*c+1]),
      .test_enable(scan_en),
      .gated_clk(access_clk[c])
    );

    clock_gate u_read_gate (
      .clk(clk),
      .enable(!rst_n || bank_read[2*c]),
      .test_enable(scan_en),
      .gated_clk(read_clk[c])
    );
  end

  // History memories, channel c and bank b
  sram_512x32 u_hist_c0_b0 (
    .clk(clk),
    .rst_n(rst_n),
    .req(bank_req[0][0]),
    .we(bank_we[0]),
    .addr(bank_addr[0]),
    .wdata(wr_data),
    .rdata(bank_rdata[0]),
    .bist_en(bist_en),
    .bist_req(bist_req),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata[31:0]),
    .access_clk(access_clk[0]),
    .read_clk(read_clk[0]),
    .access_strobe(bank_access[0]),
    .read_strobe(bank_read[0])
  );

  sram_512x32 u_hist_c0_b1 (
    .clk(clk),
    .rst_n(rst_n),
    .req(bank_req[0][1]),
    .we(bank_we[0]),
    .addr(bank_addr[0]),
    .wdata(wr_data),
    .rdata(bank_rdata[1]),
    .bist_en(bist_en),
    .bist_req(bist_req),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata[31:0]),
    .access_clk(access_clk[0]),
    .read_clk(read_clk[0]),
    .access_strobe(bank_access[1]),
    .read_strobe(bank_read[1])
  );

  sram_512x32 u_hist_c1_b0 (
    .clk(clk),
    .rst_n(rst_n),
    .req(bank_req[1][0]),
    .we(bank_we[1]),
    .addr(bank_addr[1]),
    .wdata(wr_data),
    .rdata(bank_rdata[2]),
    .bist_en(bist_en),
    .bist_req(bist_req),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata[31:0]),
    .access_clk(access_clk[1]),
    .read_clk(read_clk[1]),
    .access_strobe(bank_access[2]),
    .read_strobe(bank_read[2])
  );

  sram_512x32 u_hist_c1_b1 (
    .clk(clk),
    .rst_n(rst_n),
    .req(bank_req[1][1]),
    .we(bank_we[1]),
    .addr(bank_addr[1]),
    .wdata(wr_data),
    .rdata(bank_rdata[3]),
    .bist_en(bist_en),
    .bist_req(bist_req),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata[31:0]),
    .access_clk(access_clk[1]),
    .read_clk(read_clk[1]),
    .access_strobe(bank_access[3]),
    .read_strobe(bank_read[3])
  );

  sram_512x32 u_hist_c2_b0 (
    .clk(clk),
    .rst_n(rst_n),
    .req(bank_req[2][0]),
    .we(bank_we[2]),
    .addr(bank_addr[2]),
    .wdata(wr_data),
    .rdata(bank_rdata[4]),
    .bist_en(bist_en),
    .bist_req(bist_req),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata[31:0]),
    .access_clk(access_clk[2]),
    .read_clk(read_clk[2]),
    .access_strobe(bank_access[4]),
    .read_strobe(bank_read[4])
  );

  sram_512x32 u_hist_c2_b1 (
    .clk(clk),
    .rst_n(rst_n),
    .req(bank_req[2][1]),
    .we(bank_we[2]),
    .addr(bank_addr[2]),
    .wdata(wr_data),
    .rdata(bank_rdata[5]),
    .bist_en(bist_en),
    .bist_req(bist_req),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata[31:0]),
    .access_clk(access_clk[2]),
    .read_clk(read_clk[2]),
    .access_strobe(bank_access[5]),
    .read_strobe(bank_read[5])
  );

  sram_512x32 u_hist_c3_b0 (
    .clk(clk),
    .rst_n(rst_n),
    .req(bank_req[3][0]),
    .we(bank_we[3]),
    .addr(bank_addr[3]),
    .wdata(wr_data),
    .rdata(bank_rdata[6]),
    .bist_en(bist_en),
    .bist_req(bist_req),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata[31:0]),
    .access_clk(access_clk[3]),
    .read_clk(read_clk[3]),
    .access_strobe(bank_access[6]),
    .read_strobe(bank_read[6])
  );

  sram_512x32 u_hist_c3_b1 (
    .clk(clk),
    .rst_n(rst_n),
    .req(bank_req[3][1]),
    .we(bank_we[3]),
    .addr(bank_addr[3]),
    .wdata(wr_data),
    .rdata(bank_rdata[7]),
    .bist_en(bist_en),
    .bist_req(bist_req),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata[31:0]),
    .access_clk(access_clk[3]),
    .read_clk(read_clk[3]),
    .access_strobe(bank_access[7]),
    .read_strobe(bank_read[7])
  );

endmodule
