// 512x64 SRAM with a stuck data bit

`timescale 1ns/1ps

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  reg  [63:0] memory [0:511];
  reg  [63:0] read_data;
  reg  [63:0] stuck_mask;
  reg  [63:0] stuck_level;
  wire [8:0]  address;
  wire [63:0] write_data;
  wire [63:0] bit_mask;
  wire        enable;
  wire        write;
  wire        read;
  wire        clock;
  wire [63:0] written;

  // Pick the faulty instance
  // Only the instance whose path contains +stuck_instance=TEXT gets a stuck
  // bit, +stuck_bit=N at the level +stuck_level=L, so that one macro of
  // this size fails while the others behave as the kit model.
  initial begin
    string instance_text;
    string path;
    int    stuck_bit;
    int    level;
    stuck_mask = 64'b0;
    stuck_level = 64'b0;
    stuck_bit = 0;
    level = 0;
    path = $sformatf("%m");
    if ($value$plusargs("stuck_instance=%s", instance_text)) begin
      void'($value$plusargs("stuck_bit=%d", stuck_bit));
      void'($value$plusargs("stuck_level=%d", level));
      for (int start = 0; start + instance_text.len() <= path.len(); start++) begin
        if (path.substr(start, start + instance_text.len() - 1) == instance_text) begin
          stuck_mask = 64'b1 << stuck_bit;
          stuck_level = level != 0 ? stuck_mask : 64'b0;
        end
      end
      if (stuck_mask != 64'b0) begin
        $display("sram model: bit %0d stuck at %0d in %s", stuck_bit, level != 0, path);
      end
    end
  end

  // Select the BIST port
  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign write_data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign bit_mask = A_BIST_EN ? A_BIST_BM : A_BM;
  assign enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign read = A_BIST_EN ? A_BIST_REN : A_REN;
  assign clock = A_BIST_EN ? A_BIST_CLK : A_CLK;

  // Store through the stuck cell column
  assign written = (((memory[address] & ~bit_mask) | (write_data & bit_mask)) & ~stuck_mask) | stuck_level;

  // Write, read and write through
  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= written;
      if (read) begin
        read_data <= written;
      end
    end else if (enable && read) begin
      read_data <= (memory[address] & ~stuck_mask) | stuck_level;
    end
  end

  assign A_DOUT = read_data;

endmodule
