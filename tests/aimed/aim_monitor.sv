// Aimed access monitor

module aim_monitor;

  localparam int MAX_AIMS = 256;

  // Aims from the case's aim file, one list per kind, in the order of the case's commands
  string aim_place [3][MAX_AIMS];
  int    aim_cycle [3][MAX_AIMS];
  int    aims [3] = '{0, 0, 0};
  int    seen [3] = '{0, 0, 0};
  int    named [3] = '{0, 0, 0};
  localparam int RESET = 0;
  localparam int ADC_RESET = 1;
  localparam int BIST = 2;
  localparam string KIND_NAME [3] = '{"reset", "adc_reset", "bist"};

  string test_name = "workload";
  string aim_path;
  int faults = 0;
  int landed = 0;

  // Rising core clock edges up to a time, an edge at that very time included
  // The bench's clock rises at odd multiples of its half period, exact on the 1 ps grid, so the count
  // is worked out from the time. Counting in an event process instead would order an edge against
  // another clock's edge of the same time step at random.
  longint half_ps;
  initial begin
    real period_ns = 8.51;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_ps = longint'(period_ns * 500.0);
  end

  function automatic longint edges();
    longint now_ps;
    now_ps = longint'($realtime * 1000.0);
    return (now_ps / half_ps + 1) / 2;
  endfunction

  function automatic void fault(input string message);
    $display("AIM FAIL %s at %0.1f ns", message, $realtime);
    faults++;
  endfunction

  // Read the aim file
  initial begin
    int file;
    int count;
    string line;
    string kind;
    string place;
    string cycle;
    int index;
    void'($value$plusargs("test=%s", test_name));
    aim_path = {"tests/cases/", test_name, ".aim"};
    void'($value$plusargs("aims=%s", aim_path));
    file = $fopen(aim_path, "r");
    if (file == 0) begin
      fault({"cannot open ", aim_path});
    end else begin
      while (!$feof(file)) begin
        count = $fgets(line, file);
        if (count <= 1 || line.substr(0, 0) == "#") continue;
        count = $sscanf(line, "%s %s %s", kind, place, cycle);
        index = kind == "reset" ? RESET : kind == "adc_reset" ? ADC_RESET : kind == "bist" ? BIST : -1;
        if (count != 3 || index < 0 || aims[index] >= MAX_AIMS) begin
          fault({"unreadable line ", line});
          continue;
        end
        aim_place[index][aims[index]] = place;
        if (cycle == "-") aim_cycle[index][aims[index]] = 0;
        else void'($sscanf(cycle, "%d", aim_cycle[index][aims[index]]));
        if (cycle != "-") named[index]++;
        aims[index]++;
      end
      $fclose(file);
    end
    $display("AIM monitor: %0d resets, %0d ADC resets, %0d BIST starts listed in %s, %0d of them aimed", aims[RESET],
             aims[ADC_RESET], aims[BIST], aim_path, named[RESET] + named[ADC_RESET] + named[BIST]);
  end

  // Compare one access with the next aim of its kind
  task automatic land(input int kind, input string place, input longint cycle);
    int index;
    index = seen[kind];
    seen[kind]++;
    if (index >= aims[kind]) begin
      fault($sformatf("%s number %0d, which the aim file does not list", KIND_NAME[kind], index + 1));
    end else if (aim_place[kind][index] == "-") begin
      return;
    end else if (aim_place[kind][index] != place) begin
      fault($sformatf("%s number %0d taken from %s, aimed from %s", KIND_NAME[kind], index + 1, place,
                      aim_place[kind][index]));
    end else if (cycle != aim_cycle[kind][index]) begin
      fault($sformatf("%s number %0d landed in cycle %0d after the %s, aimed at cycle %0d", KIND_NAME[kind], index + 1,
                      cycle, place, aim_cycle[kind][index]));
    end else begin
      $display("AIM %s number %0d landed in cycle %0d after the %s, as aimed", KIND_NAME[kind], index + 1, cycle, place);
      landed++;
    end
  endtask

  // Reference edges of the bench's reset places
  longint sck_edge = -1;
  longint read_edge = -1;
  longint frame_edge = -1;
  longint word_edge = -1;
  int sck_count = 0;

  always @(negedge malvern_rake_tb.spi_cs_n) sck_count = 0;
  always @(posedge malvern_rake_tb.spi_sck) begin
    sck_count++;
    if (sck_count == 8) read_edge = edges();
    if (sck_count == 24) sck_edge = edges();
  end

  // The bit clock edge that takes bit 47 of a port 0 frame, where adc_bit moves past it
  always @(malvern_rake_tb.adc_bit) begin
    if (malvern_rake_tb.adc_bit > malvern_rake_tb.adc_offset[0]
        && (malvern_rake_tb.adc_bit - malvern_rake_tb.adc_offset[0]) % 64 == 48)
      frame_edge = edges();
  end

  always @(posedge malvern_rake_tb.out_valid) word_edge = edges();

  // Chip resets after the bench's first one
  always @(negedge malvern_rake_tb.rst_n) begin
    if (malvern_rake_tb.first_reset_done) begin
      case (aim_place[RESET][seen[RESET]])
        "spi_write": land(RESET, "spi_write", edges() - sck_edge);
        "spi_read": land(RESET, "spi_read", edges() - read_edge);
        "adc_frame": land(RESET, "adc_frame", edges() - frame_edge);
        "out_word": land(RESET, "out_word", edges() - word_edge);
        default: land(RESET, "-", 0);
      endcase
    end
  end

  // CTRL.adc_reset and the BIST request as they change, sampled in mid-cycle
  // A BIST request is aimed at the first common write after track_enable rises. A request
  // in or before that cycle stops the write, so its cycle is taken from the set's last
  // decimated sample (channel 3) and the latency from a decimated sample to its common write
  // that every unblocked common write of the run has shown.
  logic adc_reset_last = 1'b0;
  logic bist_request_last = 1'b0;
  logic track_pending_last = 1'b0;
  longint decimated_edge = -1;
  longint write_latency = -1;
  longint request_edge = -1;
  longint target_edge = -1;
  bit armed = 1'b0;

  always @(negedge malvern_rake_tb.clk) begin
    logic adc_reset_now;
    logic bist_request_now;
    logic track_pending_now;
    adc_reset_now = malvern_rake_tb.dut.u_core.u_spi_regs.adc_reset;
    bist_request_now = malvern_rake_tb.dut.u_core.u_mbist.bist_request;
    track_pending_now = malvern_rake_tb.dut.u_core.u_replay.track_pending;

    if (malvern_rake_tb.first_reset_done && malvern_rake_tb.rst_n === 1'b1) begin
      if (adc_reset_now === 1'b1 && adc_reset_last !== 1'b1) land(ADC_RESET, "frame", edges() - frame_edge);

      // Write latency of unblocked sets, and the set that the aim names
      if (malvern_rake_tb.dut.u_core.u_replay.common_event) begin
        if (write_latency >= 0 && edges() - decimated_edge != write_latency)
          fault($sformatf("common write %0d cycles after the last decimated sample, %0d before", edges() - decimated_edge,
                          write_latency));
        write_latency = edges() - decimated_edge;
      end
      if (malvern_rake_tb.dut.u_core.u_front_end.decimated_valid) begin
        decimated_edge = edges();
        if (armed && target_edge < 0 && write_latency >= 0
            && malvern_rake_tb.dut.u_core.u_front_end.decimated_chan == 2'd3)
          target_edge = edges() + write_latency;
      end
      if (track_pending_now === 1'b1 && track_pending_last !== 1'b1 && bist_request_now !== 1'b1) begin
        armed = 1'b1;
        target_edge = -1;
      end
      if (bist_request_now === 1'b1 && bist_request_last !== 1'b1) begin
        if (armed) request_edge = edges();
        else land(BIST, "-", 0);
      end
      if (armed && request_edge >= 0 && write_latency < 0) begin
        fault("BIST request before any common write has shown its latency");
        armed = 1'b0;
        request_edge = -1;
      end
      if (armed && request_edge >= 0 && target_edge >= 0 && edges() >= target_edge) begin
        land(BIST, "common_write", request_edge - target_edge);
        armed = 1'b0;
        request_edge = -1;
      end
    end else begin
      armed = 1'b0;
      request_edge = -1;
    end
    adc_reset_last = adc_reset_now;
    bist_request_last = bist_request_now;
    track_pending_last = track_pending_now;
  end

  // Verdict
  final begin
    for (int kind = 0; kind < 3; kind++) begin
      if (seen[kind] != aims[kind])
        fault($sformatf("%0d of %0d listed %s events seen", seen[kind], aims[kind], KIND_NAME[kind]));
    end
    if (named[RESET] + named[ADC_RESET] + named[BIST] == 0) fault("no aimed access in the aim file");
    if (faults == 0) $display("AIM PASS %0d aimed accesses landed in their named cycles", landed);
    else $display("AIM FAIL %0d faults", faults);
  end

endmodule

bind malvern_rake_tb aim_monitor u_aim_monitor ();
