// Runs against the reference model's vectors (included in tb_marlin_sle)

  logic [31:0] case_params [8];
  logic [43:0] case_regs [256];
  logic [47:0] case_tables [8192];
  logic [47:0] case_final [8192];
  logic [47:0] case_late [64];
  int late_count = 0;
  logic [31:0] case_reg_value [int];
  logic [31:0] table_image [8][512];
  bit table_present [8][512];
  int case_length = 0;
  int case_delay = 0;
  int case_taps = 0;
  int skew_floor = 0;
  int trigger_gap = 0;
  bit case_short = 0;

  function automatic bit is_hex(input byte character);
    return (character >= "0" && character <= "9") || (character >= "a" && character <= "f")
           || (character >= "A" && character <= "F");
  endfunction

  // Each line must have the file's fixed number of hex digits, so a short or malformed file fails here
  function automatic int count_lines(input string path, input int digits);
    int file;
    int count;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return -1;
    end
    count = 0;
    while ($fgets(line, file) > 0) begin
      int length;
      length = line.len();
      while (length > 0 && (line[length - 1] == "\n" || line[length - 1] == "\r")) begin
        length--;
      end
      count++;
      if (length != digits) begin
        fail($sformatf("%s line %0d has %0d characters, the format gives %0d", path, count, length, digits));
        break;
      end
      for (int i = 0; i < length; i++) begin
        if (!is_hex(line[i])) begin
          fail($sformatf("%s line %0d is not hex", path, count));
          break;
        end
      end
    end
    $fclose(file);
    return count;
  endfunction

  task automatic load_case();
    string folder;
    int sweeps;
    int lines;
    int file;
    folder = {"tests/cases/", case_name, "/"};
    if (case_name == "") begin
      fail("+case=NAME is missing");
      return;
    end

    if (count_lines({folder, "params.hex"}, 8) != 8) begin
      fail($sformatf("%sparams.hex does not have 8 lines", folder));
      return;
    end
    $readmemh({folder, "params.hex"}, case_params);
    case_length = int'(case_params[0]);
    sweeps = int'(case_params[1]);
    case_delay = int'(case_params[2]);
    case_taps = int'(case_params[4]);
    if (case_length < 1024 || case_length > 4096 || sweeps < 2 || sweeps * case_length > MAX_LINES
        || case_delay > 128 || case_params[5] > 256 || case_params[6] > 8192 || case_params[7] > 8192) begin
      fail($sformatf("%sparams.hex is out of range for the bench: L %0d, S %0d, delay %0d", folder,
                     case_length, sweeps, case_delay));
      return;
    end
    case_sweeps = sweeps;

    if (count_lines({folder, "regs.hex"}, 11) != int'(case_params[5])) begin
      fail($sformatf("%sregs.hex does not have %0d lines", folder, case_params[5]));
    end
    $readmemh({folder, "regs.hex"}, case_regs, 0, int'(case_params[5]) - 1);
    if (count_lines({folder, "tables.hex"}, 12) != int'(case_params[6])) begin
      fail($sformatf("%stables.hex does not have %0d lines", folder, case_params[6]));
    end
    if (case_params[6] > 0) begin
      $readmemh({folder, "tables.hex"}, case_tables, 0, int'(case_params[6]) - 1);
    end
    lines = sweeps * case_length;
    if (count_lines({folder, "lanes.hex"}, 16) != lines) begin
      fail($sformatf("%slanes.hex does not have %0d lines", folder, lines));
    end
    $readmemh({folder, "lanes.hex"}, lane_memory, 0, lines - 1);
    if (count_lines({folder, "dac.hex"}, 16) != lines) begin
      fail($sformatf("%sdac.hex does not have %0d lines", folder, lines));
    end
    $readmemh({folder, "dac.hex"}, dac_memory, 0, lines - 1);
    if (count_lines({folder, "final.hex"}, 12) != int'(case_params[7])) begin
      fail($sformatf("%sfinal.hex does not have %0d lines", folder, case_params[7]));
    end
    $readmemh({folder, "final.hex"}, case_final, 0, int'(case_params[7]) - 1);

    // Register writes while the engine runs, which only some cases have
    late_count = 0;
    file = $fopen({folder, "late.hex"}, "r");
    if (file != 0) begin
      $fclose(file);
      late_count = count_lines({folder, "late.hex"}, 12);
      if (late_count > 64) begin
        fail($sformatf("%slate.hex has %0d lines, the bench takes 64", folder, late_count));
        late_count = 0;
      end else if (late_count > 0) begin
        $readmemh({folder, "late.hex"}, case_late, 0, late_count - 1);
      end
    end

    case_reg_value.delete();
    for (int i = 0; i < int'(case_params[5]); i++) begin
      case_reg_value[int'(case_regs[i][43:32])] = case_regs[i][31:0];
    end
    if (!case_reg_value.exists(int'(ADDR_LENGTH)) || case_reg_value[int'(ADDR_LENGTH)] != case_length
        || (case_reg_value.exists(int'(ADDR_ADVANCE)) && case_reg_value[int'(ADDR_ADVANCE)] != case_params[3])) begin
      fail($sformatf("%sregs.hex disagrees with params.hex on LENGTH or ADVANCE", folder));
    end
    // A sweep with words that lack the valid bit ends its collection short, and its pass may end early
    case_short = 0;
    for (int k = 0; k < MAX_SWEEPS; k++) begin
      pass_partial[k] = 0;
    end
    for (int k = 0; k < sweeps; k++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_memory[k * case_length][16*lane + 14 +: 2] != 2'b11) begin
          fail($sformatf("%slanes.hex sweep %0d lane %0d does not open with a valid marker word", folder, k, lane));
        end
        for (int n = 0; n < case_length; n++) begin
          if (!lane_memory[k * case_length + n][16*lane + 15]) begin
            pass_partial[k] = 1;
          end
        end
      end
      case_short |= pass_partial[k];
    end
  endtask

  function automatic logic [31:0] case_register(input logic [11:0] address);
    return case_reg_value.exists(int'(address)) ? case_reg_value[int'(address)] : reset_value(address);
  endfunction

  task automatic write_case_registers();
    for (int i = 0; i < int'(case_params[5]); i++) begin
      reg_write(case_regs[i][43:32], case_regs[i][31:0]);
    end
    foreach (case_reg_value[address]) begin
      reg_expect(12'(address), case_reg_value[address] & field_mask(12'(address)), "read-back of regs.hex");
    end

    // A tap beyond FILTER_TAPS reads 0 whatever is written
    if (case_taps < 3 || case_taps > 9 || case_taps % 2 == 0) begin
      fail($sformatf("params.hex gives FILTER_TAPS %0d", case_taps));
    end else if (case_taps < 9) begin
      reg_write(ADDR_TAP0 + 12'(case_taps), 32'h0000_1357);
      reg_expect(ADDR_TAP0 + 12'(case_taps), 32'h0, "the case's FILTER_TAPS against the design's");
      reg_write(ADDR_TAP0 + 12'(case_taps), 32'h0);
    end
  endtask

  // Tables of the case, with every history and correction word that tables.hex leaves out set to 0
  task automatic load_case_tables();
    for (int t = 0; t < 8; t++) begin
      for (int i = 0; i < 512; i++) begin
        table_present[t][i] = (t >= TABLE_HIST_EVEN && t <= TABLE_CORR_ODD);
        table_image[t][i] = 32'h0;
      end
    end
    for (int line = 0; line < int'(case_params[6]); line++) begin
      int table_number;
      int index;
      table_number = int'(case_tables[line][47:44]);
      index = int'(case_tables[line][43:32]);
      if (table_number > 7 || index > 511) begin
        fail($sformatf("tables.hex line %0d names table %0d word %0d", line + 1, table_number, index));
        return;
      end
      table_present[table_number][index] = 1;
      table_image[table_number][index] = case_tables[line][31:0];
    end

    for (int t = 0; t < 8; t++) begin
      int next_index;
      next_index = -1;
      for (int i = 0; i < 512; i++) begin
        if (table_present[t][i]) begin
          if (next_index < 0) begin
            reg_write(ADDR_TABLE_SELECT, t);
          end
          if (next_index != i) begin
            reg_write(ADDR_TABLE_INDEX, i);
          end
          reg_write(ADDR_TABLE_DATA, table_image[t][i]);
          next_index = (i + 1) % 512;
        end
      end
    end
  endtask

  task automatic compare_final();
    int current_table;
    int next_index;
    int mismatches [8];
    int total;
    logic [31:0] data;
    current_table = -1;
    next_index = -1;
    total = 0;
    mismatches = '{8{0}};
    for (int line = 0; line < int'(case_params[7]); line++) begin
      int table_number;
      int index;
      table_number = int'(case_final[line][47:44]);
      index = int'(case_final[line][43:32]);
      if (table_number > 7 || index > 511) begin
        fail($sformatf("final.hex line %0d names table %0d word %0d", line + 1, table_number, index));
        return;
      end
      if (table_number != current_table) begin
        reg_write(ADDR_TABLE_SELECT, table_number);
        current_table = table_number;
        next_index = -1;
      end
      if (index != next_index) begin
        reg_write(ADDR_TABLE_INDEX, index);
      end
      reg_read(ADDR_TABLE_DATA, data);
      next_index = (index + 1) % 512;
      if (data !== case_final[line][31:0]) begin
        mismatches[table_number]++;
        total++;
        if (total <= 8) begin
          note($sformatf("table %0d word %0d reads 0x%08h, final.hex has 0x%08h", table_number, index, data,
                         case_final[line][31:0]));
        end
      end
    end
    if (total > 0) begin
      fail($sformatf("%0d table words differ from final.hex (by table 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d)", total,
                     mismatches[0], mismatches[1], mismatches[2], mismatches[3], mismatches[4], mismatches[5],
                     mismatches[6], mismatches[7]));
    end
  endtask

  // Shadow copies: while a collection runs and the previous pass writes its corrections, we write
  // other values to registers that the demodulator, unwrap and update copy, and put the case's
  // values back before the next pass copies them. Any unit that reads them live drifts from the
  // model.
  task automatic shadow_writes();
    logic [11:0] addresses [6];
    logic [31:0] changes [6];
    addresses = '{ADDR_TAP0, ADDR_GAMMA, ADDR_ALPHA, ADDR_GAIN0 + 12'd1, ADDR_D1, ADDR_OFFSET0 + 12'd2};
    changes = '{32'h0000_2001, 32'h0000_1234, 32'h0000_0F0F, 32'h0000_0F0F, 32'h0001_0203, 32'h0000_0101};
    for (int k = 0; k < case_sweeps; k++) begin
      int waited;
      waited = 0;
      while (marker_pulses < k + 1) begin
        @(negedge core_clk);
        waited++;
        if (waited > 2 * case_length + 400) begin
          fail($sformatf("no MARKER pulse for sweep %0d", k));
          return;
        end
      end
      while (drive_sweep == k && drive_offset < case_length - 1024 + 64) begin
        @(negedge core_clk);
      end
      if (drive_sweep != k || drive_offset > case_length - 400) begin
        fail($sformatf("shadow-copy test has no room in sweep %0d (drive cycle %0d)", k, drive_offset));
        return;
      end
      // Pass 0 copies its settings early in sweep 0, so that sweep leaves the update's registers alone
      foreach (addresses[i]) begin
        if (k > 0 || i >= 3) begin
          reg_write(addresses[i], case_register(addresses[i]) ^ changes[i]);
        end
      end
      foreach (addresses[i]) begin
        if (k > 0 || i >= 3) begin
          reg_write(addresses[i], case_register(addresses[i]));
        end
      end
      if (drive_sweep != k || drive_offset > case_length - 100) begin
        fail($sformatf("shadow-copy test overran sweep %0d (drive cycle %0d)", k, drive_offset));
        return;
      end
    end
  endtask

  // The writes of sweep k go in once its drive is past cycle 256. Pass k copies its settings near
  // the end of sweep k, so they must be done well before that.
  task automatic late_writes();
    for (int k = 1; k < case_sweeps; k++) begin
      int waited;
      int count;
      count = 0;
      for (int i = 0; i < late_count; i++) begin
        if (int'(case_late[i][47:44]) == k) begin
          count++;
        end
      end
      if (count == 0) begin
        continue;
      end
      waited = 0;
      while (!(drive_sweep == k && drive_offset >= 256)) begin
        @(negedge core_clk);
        waited++;
        if (drive_sweep > k || waited > (k + 2) * (case_length + 200)) begin
          fail($sformatf("no room for the late writes of sweep %0d", k));
          return;
        end
      end
      for (int i = 0; i < late_count; i++) begin
        if (int'(case_late[i][47:44]) == k) begin
          reg_write(case_late[i][43:32], case_late[i][31:0]);
        end
      end
      if (drive_sweep != k || drive_offset > case_length - 200) begin
        fail($sformatf("late writes overran sweep %0d (drive cycle %0d)", k, drive_offset));
      end
    end
  endtask

  task automatic start_case();
    int timeout;
    int waited;
    logic [31:0] data;
    dac_mode = DAC_CASE;
    active_length = case_length;
    start_idle_word = {4{dac_memory[0][15:0]}};
    start_idle_known = 1;
    reset_drive_tracking();
    latency_min = 1 << 30;
    latency_max = -1;
    marker_on_drive = 1;
    marker_delay = case_delay + skew_floor;
    markers_may_drop = 0;
    update_check = 1;
    update_passes = case_sweeps - 1;
    expect_no_error = !case_short;

    reg_write(ADDR_CONTROL, 32'h1);
    wait_status(READY, 1, 400, "start of the case");
    fork
      trigger_train(core_cycle + 3, case_sweeps, case_length + trigger_gap, TRIGGER_ACCEPTED);
    join_none
    if ($test$plusargs("shadow") && late_count > 0) begin
      fail("+shadow cannot run with a case that has late.hex");
    end else if ($test$plusargs("shadow")) begin
      shadow_writes();
    end else if (late_count > 0) begin
      late_writes();
    end

    // End of the run: last drive over, last pass done, last collection ended
    timeout = case_sweeps * case_length + 3000;
    waited = 0;
    while (sweeps_done < case_sweeps || in_drive || pass_done_count < case_sweeps - 1
           || marker_pulses < case_sweeps || collecting_fall_cycle <= last_marker_pulse_cycle) begin
      @(negedge core_clk);
      if (alignment_pulses > 0 && status[ALIGNED]) begin
        expect_aligned = 1;
      end
      waited++;
      if (waited > timeout) begin
        fail($sformatf("case did not finish: %0d of %0d sweeps driven, %0d passes done, %0d markers",
                       sweeps_done, case_sweeps, pass_done_count, marker_pulses));
        return;
      end
    end
    if (collecting_rises < 1) begin
      fail("status COLLECTING never rose");
    end
    for (int k = 1; k < case_sweeps; k++) begin
      if (write_count[k] != 1024 && !pass_partial[k - 1]) begin
        fail($sformatf("pass %0d made %0d correction writes", k - 1, write_count[k]));
      end
    end

    reg_read(ADDR_POINTS, data);
    for (int bank = 0; bank < 2; bank++) begin
      int collection;
      logic [15:0] record;
      collection = ((case_sweeps - 1) % 2 == bank) ? case_sweeps - 1 : case_sweeps - 2;
      record = data[16*bank +: 16];
      if (!pass_partial[collection] && record != 16'h4400) begin
        fail($sformatf("POINTS bank %0d 0x%04h after collection %0d, expected 0x4400", bank, record, collection));
      end
      if (pass_partial[collection] && (!record[15] || record[10:0] >= 1024 || record[0])) begin
        fail($sformatf("POINTS bank %0d 0x%04h after the short collection %0d", bank, record, collection));
      end
    end
    reg_expect(ADDR_SWEEP_COUNT, case_sweeps, "SWEEP_COUNT");
    if (case_short) begin
      expect_flags_bits(8'h50, 8'hAF, "FLAGS after a case with a short collection");
    end else begin
      flags_expect(8'h00, "FLAGS after the case");
    end
    reg_expect(ADDR_STATUS, 32'h0000_0057, "STATUS with the last pass pending");
    reg_write(ADDR_CONTROL, 32'h0);
    wait_status(RUNNING, 0, 200, "stop");
    expect_aligned = 0;
    core_edges(20);
    compare_final();
  endtask

  // Stop or core reset during a sweep with passes pending, so the case that follows must not see them
  task automatic stop_during_sweep(input bit by_reset);
    int waited;
    dac_mode = DAC_NONE;
    active_length = case_length;
    start_idle_known = 0;
    reset_drive_tracking();
    marker_on_drive = 1;
    marker_delay = case_delay + skew_floor;
    update_check = 0;
    update_window_check = 1;
    expect_no_error = 0;
    reg_write(ADDR_CONTROL, 32'h1);
    wait_status(READY, 1, 400, "start before the restart");
    fork
      trigger_train(core_cycle + 3, 3, case_length, TRIGGER_ACCEPTED);
    join_none
    waited = 0;
    while (!(drive_sweep == 2 && drive_offset >= case_length / 2)) begin
      @(negedge core_clk);
      waited++;
      if (waited > 4 * case_length) begin
        fail("third sweep before the restart did not come");
        return;
      end
    end
    if (write_count[1] == 0) begin
      fail("no correction writes in the second sweep before the restart");
    end
    drive_cut_ok = 1;
    if (by_reset) begin
      #(real'($urandom_range(0, 12500)) / 1000.0);
      core_rst_n = 0;
      core_edges(16);
      core_rst_n = 1;
      core_edges(4);
      write_case_registers();
    end else begin
      reg_write(ADDR_CONTROL, 32'h0);
      wait_status(RUNNING, 0, 200, "stop before the restart");
    end
    core_edges(40);
    if (in_drive) begin
      fail("drive continued after the stop");
    end
    drive_cut_ok = 0;
    update_window_check = 0;
    if (!by_reset) begin
      flags_expect(8'h10, "stop during a collection");
      flags_clear();
    end
    flags_expect(8'h00, "FLAGS before the restart");
  endtask

  task automatic run_case();
    string restart;
    load_case();
    if (failures > 0) begin
      return;
    end
    void'($value$plusargs("skew_floor=%d", skew_floor));
    void'($value$plusargs("gap=%d", trigger_gap));
    init_lanes(1);
    choose_skews(skew_floor, 6);
    power_up_reset();
    write_case_registers();
    if ($value$plusargs("restart=%s", restart)) begin
      stop_during_sweep(restart == "reset");
    end
    load_case_tables();
    wait_divider();
    start_case();
  endtask

  task automatic run_workload();
    longint active;
    if (case_name == "") begin
      case_name = "workload";
    end
    run_case();
    if (failures > 0) begin
      return;
    end
    active = drive_last_cycle - drive_first_cycle + 1;
    $display("FIGURE trigger_to_drive_cycles %0d", trigger_latency_max);
    $display("FIGURE update_cycles %0d", update_cycles_max);
    $display("FIGURE deskew_latency_spread_cycles %0d", latency_max - latency_min);
    $display("FIGURE drive_samples_per_kcycle %0d", active > 0 ? (drive_words * 4 * 1000) / active : 0);
    $display("FIGURE sweeps_start_ns %0d", longint'($floor(drive_first_time)));
    $display("FIGURE sweeps_end_ns %0d", longint'($ceil(drive_end_time)));
  endtask

  task automatic run_sched();
    run_case();
    if (failures > 0) begin
      return;
    end
    $display("FIGURE trigger_to_drive_cycles %0d", trigger_latency_max);
    $display("FIGURE update_cycles %0d", update_cycles_max);
  endtask

  function automatic real watchdog_for(input string test);
    case (test)
      "workload": return 4.0e6;
      "sched": return 4.0e6;
      "deskew": return 1.5e6;
      "resets": return 3.0e6;
      "regport": return 1.5e6;
      default: return 1.0e5;
    endcase
  endfunction
