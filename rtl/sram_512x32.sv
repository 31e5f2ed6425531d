// History SRAM wrapper

module sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  input  logic        bist_en,
  input  logic        bist_req,
  input  logic        bist_we,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_wdata,
  input  logic        access_clk,
  input  logic        read_clk,
  output logic        access_strobe,
  output logic        read_strobe
);

  logic        bist_select;
  logic        bist_pin;
  logic        switch_guard;
  logic        access;
  logic        access_we;
  logic [8:0]  access_addr;
  logic [31:0] access_wdata;
  logic        memory_enable;
  logic        write_enable;
  logic        read_enable;
  logic        macro_read;
  logic [8:0]  address;
  logic [31:0] write_data;
  logic [31:0] macro_dout;
  logic [31:0] read_data;

  // Register the BIST select and the macro BIST pin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_select <= 1'b0;
      bist_pin <= 1'b0;
    end else begin
      bist_select <= bist_en;
      bist_pin <= bist_select;
    end
  end

  // Block accesses around a BIST switch
  // The macro allows no access one cycle before and after A_BIST_EN changes,
  // so requests are dropped while bist_en, bist_select and bist_pin disagree.
  assign switch_guard = (bist_en != bist_select) || (bist_select != bist_pin);

  // Select the request source
  assign access = (bist_select ? bist_req : req) && !switch_guard;
  assign access_we = bist_select ? bist_we : we;
  assign access_addr = bist_select ? bist_addr : addr;
  assign access_wdata = bist_select ? bist_wdata : wdata;

  // Register the macro controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      write_enable <= 1'b0;
      read_enable <= 1'b0;
      macro_read <= 1'b0;
    end else begin
      memory_enable <= access;
      write_enable <= access && access_we;
      read_enable <= access && !access_we;
      macro_read <= read_enable;
    end
  end

  // Register the address and write data of each access
  // The macro takes A_ADDR and A_DIN only with A_MEN high, one cycle after
  // the access, so their gated clock needs to tick only with access_strobe.
  assign access_strobe = access;

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= '0;
      write_data <= '0;
    end else begin
      address <= access_addr;
      write_data <= access_wdata;
    end
  end

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(memory_enable),
    .A_WEN(write_enable),
    .A_REN(read_enable),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(macro_dout),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_pin),
    .A_BIST_MEN(memory_enable),
    .A_BIST_WEN(write_enable),
    .A_BIST_REN(read_enable),
    .A_BIST_ADDR(address),
    .A_BIST_DIN(write_data),
    .A_BIST_BM({32{1'b1}})
  );

  // Capture the read data at the macro pins
  // These flops have no reset and no enable, so nothing stands between
  // A_DOUT and their D pins. A_DOUT changes only at an edge that reads, so
  // their gated clock needs to tick only in the cycle after, with read_strobe.
  assign read_strobe = macro_read;

  always_ff @(posedge read_clk) begin
    read_data <= macro_dout;
  end

  assign rdata = read_data;

  // Check the quiet cycles around a BIST switch
  bist_switch_quiet : assert property (
    @(posedge clk) disable iff (!rst_n)
    $changed(bist_pin) |-> !memory_enable && !$past(memory_enable)
  );

  // Check that the read capture holds what A_DOUT showed one edge before
  read_data_current : assert property (
    @(posedge clk) disable iff (!rst_n)
    read_data === $past(macro_dout)
  );

endmodule
