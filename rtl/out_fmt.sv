// Output record formatter

module out_fmt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        fifo_flush,

  // Peak records
  input  logic        peak_rec_valid,
  input  logic [3:0]  peak_rec_bin,
  input  logic [1:0]  peak_rec_rank,
  input  logic [9:0]  peak_rec_phase,
  input  logic [31:0] peak_rec_sum,
  output logic        peak_rec_ready,

  // Tracking records
  input  logic        track_rec_valid,
  input  logic [11:0] track_rec_period,
  input  logic [15:0] track_rec_ci,
  input  logic [15:0] track_rec_cq,
  input  logic [15:0] track_rec_rate,
  output logic        track_rec_ready,
  output logic        fifo_overflow,

  // Output bus
  output logic        out_div_clk,
  output logic        out_valid,
  output logic        out_last,
  output logic [15:0] out_data
);

  localparam int SLOTS = 4;

  logic [1:0]             divide_count;
  logic                   divided_clk;
  logic                   root_clk;
  logic                   word_load;

  // Each slot has a clock gate of its own, which lint reports as several
  // drivers.
  /* verilator lint_off MULTIDRIVEN */
  logic [SLOTS-1:0][63:0] slot;
  /* verilator lint_on MULTIDRIVEN */
  logic [1:0]             write_slot;
  logic [1:0]             read_slot;
  logic [2:0]             count;
  logic [1:0]             word_index;
  logic                   take_track;
  logic                   take_peak;
  logic [63:0]            record;
  logic                   write_record;
  logic                   keep_current;
  logic                   available;
  logic                   free_record;
  logic                   room;
  logic                   track_waiting;
  logic [11:0]            waiting_period;

  logic [15:0]            word_data;
  logic                   word_valid;
  logic                   word_last;
  logic                   word_clk;

  // Divide the core clock by four
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_count <= '0;
    end else begin
      divide_count <= divide_count + 2'd1;
    end
  end

  assign divided_clk = divide_count[1];

  // Take the core clock in test mode
  // The divider flop shifts scan data in test mode, so the port registers
  // would otherwise be clocked by the chain contents.
  clock_mux u_test_mux (
    .clock0(divided_clk),
    .clock1(clk),
    .select(test_mode),
    .clock_out(root_clk)
  );

  // Drive the output clock from a clock cell
  // The generated clock out_div_clk is defined at this gate output, which
  // also drives the out_clk pad.
  clock_gate u_clock_gate (
    .clk(root_clk),
    .enable(1'b1),
    .test_enable(scan_en),
    .gated_clk(out_div_clk)
  );

  // Format and accept one record a cycle
  // Both sources hold their record until there is a free slot, and a
  // tracking record goes first. No record is taken in the cycle of a flush.
  assign room = !fifo_flush && (count != 3'(SLOTS));
  assign take_track = track_rec_valid && room;
  assign take_peak = peak_rec_valid && !track_rec_valid && room;
  assign track_rec_ready = room;
  assign peak_rec_ready = room && !track_rec_valid;

  assign record = take_track
                  ? {4'h2, track_rec_period, track_rec_ci, track_rec_cq, track_rec_rate}
                  : {4'h1, peak_rec_bin, peak_rec_rank, 6'b0, 6'b0, peak_rec_phase, peak_rec_sum};

  assign write_record = take_track || take_peak;

  // Load a word at the rising edge of the divided clock
  // The port registers take it two core cycles later, at the falling edge.
  assign word_load = (divide_count == 2'd1);
  assign keep_current = (count != 3'd0) && (word_index != 2'd0);
  assign available = (count != 3'd0) && !(fifo_flush && word_index == 2'd0);
  assign free_record = word_load && available && (word_index == 2'd3);

  // Store the records
  // Every gate of this unit but the output clock cell also opens while rst_n
  // is low. The synchronized reset shows the simulator no falling edge at
  // power-up, so the registers clear only at the clock edges inside it.
  for (genvar s = 0; s < SLOTS; s++) begin : gen_slot
    logic slot_clk;

    clock_gate u_slot_gate (
      .clk(clk),
      .enable(!rst_n || (write_record && (write_slot == 2'(s)))),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot[s] <= '0;
      end else begin
        slot[s] <= record;
      end
    end
  end

  // Flag a tracking record replaced while it waited
  // The combiner offers the next period's record in place of one that
  // found no slot, and the period number tells the two apart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_waiting <= 1'b0;
      waiting_period <= '0;
      fifo_overflow <= 1'b0;
    end else begin
      track_waiting <= track_rec_valid && !room;
      waiting_period <= track_rec_period;
      fifo_overflow <= track_waiting && track_rec_valid && (track_rec_period != waiting_period);
    end
  end

  // Track the occupied slots
  // A flush drops every record in the FIFO, and a record already on the bus
  // finishes so that the receiver never sees one without out_last.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot <= '0;
      count <= '0;
    end else begin
      if (free_record) begin
        read_slot <= read_slot + 2'd1;
      end
      if (fifo_flush) begin
        write_slot <= keep_current ? read_slot + 2'd1 : read_slot;
        count <= {2'b0, keep_current && !free_record};
      end else begin
        if (write_record) begin
          write_slot <= write_slot + 2'd1;
        end
        count <= count + {2'b0, write_record} - {2'b0, free_record};
      end
    end
  end

  // Step through the words of a record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= '0;
    end else if (word_load && available) begin
      word_index <= word_index + 2'd1;
    end
  end

  // Gate the word register
  clock_gate u_word_gate (
    .clk(clk),
    .enable(!rst_n || word_load),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_data <= '0;
      word_valid <= 1'b0;
      word_last <= 1'b0;
    end else if (available) begin
      word_data <= slot[read_slot][63 - 16 * word_index -: 16];
      word_valid <= 1'b1;
      word_last <= (word_index == 2'd3);
    end else begin
      word_data <= '0;
      word_valid <= 1'b0;
      word_last <= 1'b0;
    end
  end

  // Launch the port registers on the falling edge
  always_ff @(negedge out_div_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= word_valid;
      out_last <= word_last;
      out_data <= word_data;
    end
  end

endmodule
