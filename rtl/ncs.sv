// Non-coherent sums

module ncs
  import rake_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [3:0]                          power_shift,

  // Shadow bundle from the lanes
  input  logic                                shadow_ready,
  input  logic [LANES-1:0]                    shadow_valid,
  input  logic [LANES-1:0][LANE_SUM_BITS-1:0] shadow_i,
  input  logic [LANES-1:0][LANE_SUM_BITS-1:0] shadow_q,
  input  logic [9:0]                          shadow_base_phase,
  input  logic [3:0]                          shadow_bin,
  input  logic [1:0]                          shadow_chan,
  input  logic                                shadow_bin_last,
  output logic                                ncs_busy,
  output logic                                ncs_idle,

  // Final sums to peak_search
  output logic                                sum_valid,
  output logic [31:0]                         sum_value,
  output logic [9:0]                          sum_phase,
  output logic                                sum_bin_end,
  output logic [3:0]                          sum_bin,

  // Memory BIST
  input  logic                                bist_en,
  input  logic                                bist_req,
  input  logic                                bist_we,
  input  logic [8:0]                          bist_addr,
  input  logic [63:0]                         bist_wdata,
  output logic [63:0]                         bist_rdata_even,
  output logic [63:0]                         bist_rdata_odd
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam logic [LANE_BITS-1:0] LAST_LANE = LANE_BITS'(LANES - 1);

  logic                           first_channel;
  logic                           final_channel;
  logic                           datapath_clk;

  logic                           running;
  logic [LANE_BITS-1:0]           lane;
  logic                           rail;
  logic [9:0]                     phase;

  logic                           select_valid;
  logic                           select_rail;
  logic                           select_final;
  logic signed [LANE_SUM_BITS-1:0] select_value;
  logic [9:0]                     select_phase;

  logic signed [LANE_SUM_BITS-1:0] scaled;
  logic                           level_valid;
  logic                           level_rail;
  logic                           level_final;
  logic signed [15:0]             level;
  logic [9:0]                     level_phase;

  logic [30:0]                    product;
  logic                           square_valid;
  logic                           square_rail;
  logic                           square_final;
  logic [30:0]                    square;
  logic [30:0]                    square_previous;
  logic [9:0]                     square_phase;

  logic                           power_valid;
  logic                           power_final;
  logic [31:0]                    power;
  logic [9:0]                     power_phase;

  logic [63:0]                    rdata_even;
  logic [63:0]                    rdata_odd;
  logic                           access_even;
  logic                           access_odd;
  logic                           read_even;
  logic                           read_odd;
  logic                           memory_access_clk;
  logic                           memory_read_clk;
  logic [32:0]                    stored;
  logic                           total_valid;
  logic                           total_final;
  logic [33:0]                    total;
  logic [9:0]                     total_phase;

  logic                           write_valid;
  logic                           write_final;

  logic                           read_request;
  logic                           write_request;
  logic                           request_even;
  logic                           request_odd;
  logic [8:0]                     address;
  logic [63:0]                    write_data;

  // Decode the channel of the pass
  assign first_channel = (shadow_chan == 2'd0);
  assign final_channel = (shadow_chan == 2'd3);

  // Walk the lanes, I then Q
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      lane <= '0;
      rail <= 1'b0;
      phase <= '0;
    end else if (shadow_ready) begin
      running <= 1'b1;
      lane <= '0;
      rail <= 1'b0;
      phase <= shadow_base_phase;
    end else if (running) begin
      rail <= !rail;
      if (rail) begin
        lane <= lane + 1'b1;
        phase <= phase + 10'd1;
        running <= (lane != LAST_LANE);
      end
    end
  end

  // Hold busy until the last lane is written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ncs_busy <= 1'b0;
    end else if (shadow_ready) begin
      ncs_busy <= 1'b1;
    end else if (write_final) begin
      ncs_busy <= 1'b0;
    end
  end

  assign ncs_idle = !ncs_busy;

  // Gate the datapath
  clock_gate u_datapath_gate (
    .clk(clk),
    .enable(ncs_busy),
    .test_enable(scan_en),
    .gated_clk(datapath_clk)
  );

  // Advance the stage tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_rail <= 1'b0;
      select_final <= 1'b0;
      level_valid <= 1'b0;
      level_rail <= 1'b0;
      level_final <= 1'b0;
      square_valid <= 1'b0;
      square_rail <= 1'b0;
      square_final <= 1'b0;
      power_valid <= 1'b0;
      power_final <= 1'b0;
      total_valid <= 1'b0;
      total_final <= 1'b0;
      write_valid <= 1'b0;
      write_final <= 1'b0;
    end else begin
      select_valid <= running && shadow_valid[lane];
      select_rail <= rail;
      select_final <= running && rail && (lane == LAST_LANE);
      level_valid <= select_valid;
      level_rail <= select_rail;
      level_final <= select_final;
      square_valid <= level_valid;
      square_rail <= level_rail;
      square_final <= level_final;
      power_valid <= square_valid && square_rail;
      power_final <= square_final;
      total_valid <= power_valid;
      total_final <= power_final;
      write_valid <= total_valid;
      write_final <= total_final;
    end
  end

  // Select one shadow word
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_value <= '0;
      select_phase <= '0;
    end else begin
      select_value <= rail ? shadow_q[lane] : shadow_i[lane];
      select_phase <= phase;
    end
  end

  // Scale and clamp to 16 bits
  assign scaled = select_value >>> power_shift;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= '0;
      level_phase <= '0;
    end else begin
      level <= sat16(36'(scaled));
      level_phase <= select_phase;
    end
  end

  // Square in the shared squarer
  assign product = 31'(level) * 31'(level);

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      square <= '0;
      square_previous <= '0;
      square_phase <= '0;
    end else begin
      square <= product;
      square_previous <= square;
      square_phase <= level_phase;
    end
  end

  // Add the I and Q powers
  // The sum reaches 2^31 when both rails clamp at -32768, so it keeps 32 bits.
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      power <= '0;
      power_phase <= '0;
    end else begin
      power <= {1'b0, square_previous} + {1'b0, square};
      power_phase <= square_phase;
    end
  end

  // Add the stored sum of the earlier channels
  assign stored = first_channel ? '0
                : power_phase[0] ? rdata_odd[32:0] : rdata_even[32:0];

  // The sum is held for two cycles, so its write falls between the reads.
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      total <= '0;
      total_phase <= '0;
    end else if (power_valid) begin
      total <= {1'b0, stored} + {2'b0, power};
      total_phase <= power_phase;
    end
  end

  // Read for Q elements, write two cycles after the sum
  assign read_request = select_valid && select_rail && !first_channel;
  assign write_request = write_valid && !final_channel;
  assign request_even = (read_request && !select_phase[0]) || (write_request && !total_phase[0]);
  assign request_odd = (read_request && select_phase[0]) || (write_request && total_phase[0]);
  assign address = write_request ? total_phase[9:1] : select_phase[9:1];
  assign write_data = {31'b0, total[32:0]};

  // Gate the registers of both sum memories together
  // The two memories take alternate phases. A register whose clock ticks
  // with the other memory's access loads a value that its macro ignores.
  clock_gate u_memory_access_gate (
    .clk(clk),
    .enable(!rst_n || access_even || access_odd),
    .test_enable(scan_en),
    .gated_clk(memory_access_clk)
  );

  clock_gate u_memory_read_gate (
    .clk(clk),
    .enable(!rst_n || read_even || read_odd),
    .test_enable(scan_en),
    .gated_clk(memory_read_clk)
  );

  // Sum memories, even and odd phase
  sram_512x64 u_ncs_even (
    .clk(clk),
    .rst_n(rst_n),
    .req(request_even),
    .we(write_request),
    .addr(address),
    .wdata(write_data),
    .rdata(rdata_even),
    .bist_en(bist_en),
    .bist_req(bist_req),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .access_clk(memory_access_clk),
    .read_clk(memory_read_clk),
    .access_strobe(access_even),
    .read_strobe(read_even)
  );

  sram_512x64 u_ncs_odd (
    .clk(clk),
    .rst_n(rst_n),
    .req(request_odd),
    .we(write_request),
    .addr(address),
    .wdata(write_data),
    .rdata(rdata_odd),
    .bist_en(bist_en),
    .bist_req(bist_req),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .access_clk(memory_access_clk),
    .read_clk(memory_read_clk),
    .access_strobe(access_odd),
    .read_strobe(read_odd)
  );

  assign bist_rdata_even = rdata_even;
  assign bist_rdata_odd = rdata_odd;

  // Feed the four-channel sums, clamped to 32 bits
  assign sum_valid = write_valid && final_channel;
  assign sum_value = (total[33:32] != 2'b00) ? 32'hffff_ffff : total[31:0];
  assign sum_phase = total_phase;
  assign sum_bin_end = write_final && shadow_bin_last;
  assign sum_bin = shadow_bin;

  // Check the schedule
  shadow_while_idle: assert property (@(posedge clk) disable iff (!rst_n)
    shadow_ready |-> !ncs_busy);
  read_write_apart: assert property (@(posedge clk) disable iff (!rst_n)
    !(read_request && write_request));
  sram_idle_in_bist: assert property (@(posedge clk) disable iff (!rst_n)
    bist_en |-> !ncs_busy);

endmodule
