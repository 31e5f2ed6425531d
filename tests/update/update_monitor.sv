// Update window monitor

module update_monitor;

  localparam int UPDATE_CYCLES = 12;
  localparam int MID_MARGIN = 16;
  localparam int MAX_LANDINGS = 512;

  // Expected landings from the case file
  logic [6:0]  landing_address [MAX_LANDINGS];
  logic [15:0] landing_data [MAX_LANDINGS];
  int          landing_cycle [MAX_LANDINGS];
  int landings = 0;
  int landing_next = 0;
  int dump_count_expected = 0;
  int dump_spacing_expected = 0;

  string test_name = "workload";
  string landing_path;
  int faults = 0;
  int updates_checked = 0;
  int periods_checked = 0;
  int dump_periods_checked = 0;
  int mid_checked = 0;

  // Core cycle count and the events of the update window
  longint cycle = 0;
  longint last_period_dump = -1000;
  longint last_dump = -1000;
  longint mid_landing = -1000;
  longint start_cycle = -1000;
  int period_dumps = 0;
  bit spacing_ok = 1'b1;
  logic [15:0] previous [8];
  logic [15:0] current [8];
  bit tracking = 1'b0;

  localparam logic [6:0] WATCHED [8] = '{7'h18, 7'h19, 7'h1A, 7'h1B, 7'h20, 7'h21, 7'h22, 7'h25};

  function automatic void fault(input string message);
    $display("LANDING FAIL %s at cycle %0d (%0.1f ns)", message, cycle, $realtime);
    faults++;
  endfunction

  // Read the landing lines of the case
  initial begin
    int file;
    int count;
    string line;
    string word;
    string place;
    logic [31:0] address;
    logic [31:0] data;
    int value;
    void'($value$plusargs("test=%s", test_name));
    landing_path = {"tests/cases/", test_name, ".cmd"};
    void'($value$plusargs("landings=%s", landing_path));
    file = $fopen(landing_path, "r");
    if (file == 0) begin
      fault({"cannot open ", landing_path});
    end else begin
      while (!$feof(file)) begin
        count = $fgets(line, file);
        if (count <= 1) continue;
        count = $sscanf(line, "# %s", word);
        if (count != 1) continue;
        if (word == "landing") begin
          count = $sscanf(line, "# landing %h %h %s", address, data, place);
          if (count != 3) begin
            fault({"unreadable line ", line});
          end else if (landings < MAX_LANDINGS) begin
            landing_address[landings] = address[6:0];
            landing_data[landings] = data[15:0];
            landing_cycle[landings] = place == "mid" ? -1 : place.atoi();
            landings++;
          end
        end else if (word == "dumps") begin
          count = $sscanf(line, "# dumps %d %d", dump_count_expected, dump_spacing_expected);
          if (count != 2) fault({"unreadable line ", line});
        end
      end
      $fclose(file);
    end
    $display("LANDING monitor: %0d landings expected in %s", landings, landing_path);
  end

  // Watched fields as register words
  always_comb begin
    current[0] = malvern_rake_tb.dut.u_core.track_rate_nom[15:0];
    current[1] = malvern_rake_tb.dut.u_core.track_rate_nom[31:16];
    current[2] = malvern_rake_tb.dut.u_core.track_carr_nom[15:0];
    current[3] = malvern_rake_tb.dut.u_core.track_carr_nom[31:16];
    current[4] = {6'd0, malvern_rake_tb.dut.u_core.track_len};
    current[5] = {1'b0, malvern_rake_tb.dut.u_core.ki_shift, malvern_rake_tb.dut.u_core.kp_shift,
                  malvern_rake_tb.dut.u_core.dll_shift};
    current[6] = malvern_rake_tb.dut.u_core.carr_ratio;
    current[7] = {10'd0, malvern_rake_tb.dut.u_core.level_min};
  end

  // Check one register change against the next expected landing
  task automatic check_landing(input int index);
    int offset;
    bit idle;
    offset = int'(cycle - last_period_dump);
    idle = malvern_rake_tb.dut.u_core.u_finger.queue_count == 0 && !malvern_rake_tb.dut.u_core.u_finger.run
      && !malvern_rake_tb.dut.u_core.u_finger.t0_valid && !malvern_rake_tb.dut.u_core.u_finger.a_valid
      && !malvern_rake_tb.dut.u_core.u_finger.w_valid;
    if (landing_next >= landings) begin
      fault($sformatf("register %02h changed to %04h with no landing expected", WATCHED[index], current[index]));
      return;
    end
    if (landing_address[landing_next] != WATCHED[index] || landing_data[landing_next] != current[index]) begin
      fault($sformatf("register %02h changed to %04h, expected %02h to %04h next", WATCHED[index],
                      current[index], landing_address[landing_next], landing_data[landing_next]));
    end else if (landing_cycle[landing_next] < 0) begin
      if (offset <= UPDATE_CYCLES || cycle - last_dump < MID_MARGIN || !idle)
        fault($sformatf("register %02h changed to %04h %0d cycles after the period end, %0d after a dump%s",
                        WATCHED[index], current[index], offset, cycle - last_dump,
                        idle ? "" : ", with the fingers busy"));
      else $display("LANDING register %02h = %04h in mid-period, %0d cycles after the period end",
                    WATCHED[index], current[index], offset);
      mid_landing = cycle;
      mid_checked++;
    end else if (offset != landing_cycle[landing_next]) begin
      fault($sformatf("register %02h changed to %04h %0d cycles after the period's last dump, expected %0d",
                      WATCHED[index], current[index], offset, landing_cycle[landing_next]));
    end else begin
      $display("LANDING register %02h = %04h %0d cycles after the period's last dump", WATCHED[index],
               current[index], offset);
    end
    landing_next++;
  endtask

  // Sample every core cycle in its middle
  always @(negedge malvern_rake_tb.clk) begin
    if (malvern_rake_tb.dut.u_core.u_doppler_loop.track_begin) start_cycle = cycle;
    tracking = malvern_rake_tb.dut.u_core.tracking;

    // Dumps and their spacing
    if (malvern_rake_tb.dut.u_core.u_combiner.dump_valid) begin
      if (mid_landing >= 0 && cycle - mid_landing < MID_MARGIN)
        fault($sformatf("dump %0d cycles after a mid-period landing", cycle - mid_landing));
      if (period_dumps > 0 && cycle - last_dump != dump_spacing_expected) spacing_ok = 1'b0;
      period_dumps++;
      last_dump = cycle;
    end
    if (malvern_rake_tb.dut.u_core.u_combiner.period_dump) begin
      last_period_dump = cycle;
      periods_checked++;
      if (dump_count_expected > 0) begin
        if (period_dumps != dump_count_expected || !spacing_ok)
          fault($sformatf("period end after %0d dumps, %s spaced; expected %0d dumps %0d cycles apart",
                          period_dumps, spacing_ok ? "evenly" : "unevenly", dump_count_expected,
                          dump_spacing_expected));
        else dump_periods_checked++;
      end
      period_dumps = 0;
      spacing_ok = 1'b1;
    end

    // Changes of the watched registers while tracking
    for (int index = 0; index < 8; index++) begin
      if (tracking && malvern_rake_tb.rst_n && current[index] !== previous[index]) check_landing(index);
      previous[index] = current[index];
    end

    // The loop ends every period exactly 12 cycles after its last dump
    if (malvern_rake_tb.dut.u_core.u_doppler_loop.loop_done) begin
      if (cycle - last_period_dump != UPDATE_CYCLES)
        fault($sformatf("loop done %0d cycles after the period's last dump", cycle - last_period_dump));
      else updates_checked++;
    end
    if (malvern_rake_tb.dut.u_core.u_doppler_loop.track_update && cycle - start_cycle != 1
        && cycle - last_period_dump != UPDATE_CYCLES)
      fault($sformatf("rate word written %0d cycles after the period's last dump", cycle - last_period_dump));
    cycle++;
  end

  // Verdict
  final begin
    if (landing_next != landings)
      fault($sformatf("%0d of %0d expected landings seen", landing_next, landings));
    if (dump_count_expected > 0 && dump_periods_checked == 0) fault("no period with the expected dumps");
    if (periods_checked == 0) fault("no period end");
    if (faults == 0)
      $display("LANDING PASS %0d landings (%0d mid-period), %0d updates 12 cycles after the period end%s",
               landings, mid_checked, updates_checked,
               dump_count_expected > 0 ? $sformatf(", %0d periods of %0d dumps %0d cycles apart", dump_periods_checked,
                                                  dump_count_expected, dump_spacing_expected) : "");
    else
      $display("LANDING FAIL %0d faults", faults);
  end

endmodule

bind malvern_rake_tb update_monitor u_update_monitor ();
