// March C- memory test

module mbist (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              bist_start,

  // Idle handshake
  input  logic              fe_idle,
  input  logic              replay_idle,
  input  logic              ncs_idle,
  input  logic              finger_idle,
  output logic              bist_request,

  // Shared request to every wrapper
  output logic              bist_en,
  output logic              bist_req,
  output logic              bist_req_small,
  output logic              bist_we,
  output logic [8:0]        bist_addr,
  output logic [63:0]       bist_wdata,

  // Read data, history index c*2+b
  input  logic [7:0][31:0]  hist_rdata,
  input  logic [1:0][63:0]  ncs_rdata,
  input  logic [63:0]       fstate_rdata,
  input  logic [63:0]       fgain_rdata,

  // Result
  output logic              bist_busy,
  output logic              bist_done,
  output logic              bist_fail,
  output logic [11:0]       bist_fail_map
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_REQUEST,
    STATE_ENTER,
    STATE_MARCH,
    STATE_DRAIN,
    STATE_EXIT
  } state_t;

  // Cycles kept between bist_en and any access, longer than the wrapper guard
  localparam logic [2:0] SWITCH_CYCLES = 3'd5;
  localparam logic [8:0] LAST_ADDRESS = 9'd511;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam int READ_LATENCY = 3;

  state_t      state;
  logic [2:0]  wait_count;
  logic [2:0]  element;
  logic [8:0]  address;
  logic        second_step;
  logic        all_idle;

  // March element decode
  logic        element_down;
  logic        two_steps;
  logic        starts_with_read;
  logic        background;
  logic        step_read;
  logic        step_value;
  logic        address_done;
  logic        element_done;
  logic        write_value;

  // Compare pipeline
  logic [READ_LATENCY-1:0] compare_valid;
  logic [READ_LATENCY-1:0] compare_small;
  logic [READ_LATENCY-1:0] compare_value;
  logic [11:0] mismatch;

  assign all_idle = fe_idle && replay_idle && ncs_idle && finger_idle;

  // Decode the March C- elements
  // up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  always_comb begin
    element_down = (element == 3'd3) || (element == 3'd4);
    two_steps = (element != 3'd0) && (element != LAST_ELEMENT);
    starts_with_read = (element != 3'd0);
    background = (element == 3'd2) || (element == 3'd4);
    step_read = starts_with_read && !second_step;
    step_value = step_read ? background : !background;
    if (element == 3'd0) begin
      step_value = 1'b0;
    end
    address_done = !two_steps || second_step;
    element_done = address_done && (element_down ? (address == 9'd0) : (address == LAST_ADDRESS));
  end

  // Sequence the test
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      wait_count <= '0;
      element <= '0;
      address <= '0;
      second_step <= 1'b0;
      bist_request <= 1'b0;
      bist_en <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (bist_start) begin
            state <= STATE_REQUEST;
            bist_request <= 1'b1;
            bist_done <= 1'b0;
            bist_fail <= 1'b0;
          end
        end
        STATE_REQUEST: begin
          if (all_idle) begin
            state <= STATE_ENTER;
            bist_en <= 1'b1;
            wait_count <= SWITCH_CYCLES;
          end
        end
        STATE_ENTER: begin
          if (wait_count == 3'd0) begin
            state <= STATE_MARCH;
            element <= '0;
            address <= '0;
            second_step <= 1'b0;
          end else begin
            wait_count <= wait_count - 3'd1;
          end
        end
        STATE_MARCH: begin
          if (element_done) begin
            if (element == LAST_ELEMENT) begin
              state <= STATE_DRAIN;
              wait_count <= SWITCH_CYCLES;
            end else begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? LAST_ADDRESS : 9'd0;
              second_step <= 1'b0;
            end
          end else if (address_done) begin
            address <= element_down ? address - 9'd1 : address + 9'd1;
            second_step <= 1'b0;
          end else begin
            second_step <= 1'b1;
          end
        end
        STATE_DRAIN: begin
          if (wait_count == 3'd0) begin
            state <= STATE_EXIT;
            bist_en <= 1'b0;
            wait_count <= SWITCH_CYCLES;
          end else begin
            wait_count <= wait_count - 3'd1;
          end
        end
        default: begin
          if (wait_count == 3'd0) begin
            state <= STATE_IDLE;
            bist_request <= 1'b0;
            bist_done <= 1'b1;
            bist_fail <= |bist_fail_map;
          end else begin
            wait_count <= wait_count - 3'd1;
          end
        end
      endcase
    end
  end

  assign bist_busy = (state != STATE_IDLE);

  // Register the request
  // The 64-word memories take part only at addresses below 64, so each
  // memory runs every element over its own size.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_req <= 1'b0;
      bist_req_small <= 1'b0;
      bist_we <= 1'b0;
      bist_addr <= '0;
      write_value <= 1'b0;
    end else begin
      bist_req <= (state == STATE_MARCH);
      bist_req_small <= (state == STATE_MARCH) && (address[8:6] == 3'd0);
      bist_we <= !step_read;
      bist_addr <= address;
      write_value <= step_value;
    end
  end

  assign bist_wdata = {64{write_value}};

  // Delay the expected value to the read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= '0;
      compare_small <= '0;
      compare_value <= '0;
    end else begin
      compare_valid <= {compare_valid[READ_LATENCY-2:0], bist_req && !bist_we};
      compare_small <= {compare_small[READ_LATENCY-2:0], bist_req_small && !bist_we};
      compare_value <= {compare_value[READ_LATENCY-2:0], write_value};
    end
  end

  // Compare every memory with the background
  for (genvar m = 0; m < 8; m++) begin : gen_history_compare
    assign mismatch[m] = (hist_rdata[m] != {32{compare_value[READ_LATENCY-1]}});
  end

  assign mismatch[8] = (ncs_rdata[0] != {64{compare_value[READ_LATENCY-1]}});
  assign mismatch[9] = (ncs_rdata[1] != {64{compare_value[READ_LATENCY-1]}});
  assign mismatch[10] = (fstate_rdata != {64{compare_value[READ_LATENCY-1]}});
  assign mismatch[11] = (fgain_rdata != {64{compare_value[READ_LATENCY-1]}});

  // Register each memory's compare result
  // The twelve memories lie across the die, so the compare and the map update
  // take one cycle each.
  logic [11:0] mismatch_held;
  logic compare_valid_held;
  logic compare_small_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch_held <= '0;
      compare_valid_held <= 1'b0;
      compare_small_held <= 1'b0;
    end else begin
      mismatch_held <= mismatch;
      compare_valid_held <= compare_valid[READ_LATENCY-1];
      compare_small_held <= compare_small[READ_LATENCY-1];
    end
  end

  // Record the failing memories
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail_map <= '0;
    end else if (state == STATE_IDLE && bist_start) begin
      bist_fail_map <= '0;
    end else begin
      if (compare_valid_held) begin
        bist_fail_map[9:0] <= bist_fail_map[9:0] | mismatch_held[9:0];
      end
      if (compare_small_held) begin
        bist_fail_map[11:10] <= bist_fail_map[11:10] | mismatch_held[11:10];
      end
    end
  end

endmodule
