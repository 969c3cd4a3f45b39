// Register port, registers, tables and refused requests (included in tb_marlin_sle)

  logic [11:0] listed_registers [$] = '{
    ADDR_ID, ADDR_CONTROL, ADDR_STATUS, ADDR_FLAGS, ADDR_SWEEP_COUNT, ADDR_POINTS, ADDR_LENGTH, ADDR_ADVANCE,
    ADDR_ALPHA, ADDR_GAMMA, ADDR_D0, ADDR_D1, 12'h020, 12'h021, 12'h022, 12'h023, 12'h024, 12'h025, 12'h026,
    12'h027, 12'h028, 12'h029, 12'h02A, ADDR_TABLE_SELECT, ADDR_TABLE_INDEX, 12'h040, 12'h041, 12'h042,
    12'h043, 12'h044, 12'h045, 12'h046, 12'h047, 12'h048};

  logic [11:0] plain_registers [$] = '{
    ADDR_ALPHA, ADDR_GAMMA, ADDR_D0, ADDR_D1, 12'h020, 12'h021, 12'h022, 12'h023, 12'h024, 12'h025, 12'h026,
    12'h027, 12'h028, 12'h029, 12'h02A, ADDR_ADVANCE, ADDR_TABLE_SELECT, ADDR_TABLE_INDEX};

  logic [11:0] unlisted_registers [$] = '{
    12'h006, 12'h00F, 12'h016, 12'h01F, 12'h02B, 12'h02F, 12'h033, 12'h03F, 12'h049, 12'h04F, 12'h100,
    12'h7FF, 12'h800, 12'hFFF};

  int cfg_phase_ps = -1;
  logic [31:0] written_taps [$];
  bit start_written = 0;
  int filter_taps = 0;

  // Requests raised at one phase of cfg_clk against core_clk land in the same core cycle
  task automatic align_cfg_phase();
    int phase;
    do begin
      @(posedge cfg_clk);
      phase = int'($rtoi($realtime * 1000.0) % 100000);
      if (cfg_phase_ps < 0) begin
        cfg_phase_ps = phase;
      end
    end while (phase != cfg_phase_ps);
    #(CFG_LAUNCH);
  endtask

  function automatic logic [31:0] table_pattern(input int table_number, input int index);
    return (32'(table_number) * 32'h1111_1111) ^ (32'(index) * 32'h0001_0003) ^ 32'hA5A5_0000;
  endfunction

  task automatic check_reset_values(input string what);
    foreach (listed_registers[i]) begin
      if (listed_registers[i] == ADDR_STATUS) begin
        continue;
      end
      reg_expect(listed_registers[i], reset_value(listed_registers[i]), what);
    end
  endtask

  // Every register's reset value, read-back and masks, unlisted addresses and FILTER_TAPS
  task automatic register_map();
    logic [31:0] data;
    logic [31:0] written [$];

    check_reset_values("reset value");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after reset with no marker at the lanes");
    if (status !== 8'h00) begin
      fail($sformatf("status 0x%02h after reset", status));
    end

    foreach (unlisted_registers[i]) begin
      reg_write(unlisted_registers[i], 32'hFFFF_FFFF);
      reg_expect(unlisted_registers[i], 32'h0, "unlisted address");
    end
    reg_write(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_SWEEP_COUNT, 32'hFFFF_FFFF);
    reg_write(ADDR_POINTS, 32'hFFFF_FFFF);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after a write");
    reg_expect(ADDR_SWEEP_COUNT, 32'h0, "SWEEP_COUNT after a write");
    reg_expect(ADDR_POINTS, 32'h0, "POINTS after a write");
    flags_expect(8'h00, "FLAGS after writes to read-only and unlisted addresses");

    // Write every plain register, then read them all, so two that share storage show up. The second
    // round writes the complement, so every bit is seen at both values.
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < plain_registers.size(); i++) begin
        data = (round == 0) ? $urandom() : ~(written[i] | ~field_mask(plain_registers[i]));
        if (round == 0) begin
          written.push_back(data & field_mask(plain_registers[i]));
        end else begin
          written[i] = data & field_mask(plain_registers[i]);
        end
        reg_write(plain_registers[i], data);
      end
      foreach (plain_registers[i]) begin
        reg_expect(plain_registers[i], written[i], "read-back");
      end
    end
    data = 1024 + $urandom_range(0, 3072);
    reg_write(ADDR_LENGTH, data);
    reg_expect(ADDR_LENGTH, data, "LENGTH read-back");
    wait_divider();
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL with bit 0 clear");

    // Taps up to FILTER_TAPS hold their value, the rest read 0
    for (int round = 0; round < 2; round++) begin
      int taps;
      written = {};
      for (int i = 0; i < 9; i++) begin
        data = (round == 0) ? (($urandom() & 32'h0000_7FFF) | 32'h0000_0100) : (32'h0000_FFFF & ~written_taps[i]);
        written.push_back(data);
        reg_write(ADDR_TAP0 + 12'(i), data | 32'hABCD_0000);
      end
      written_taps = written;
      taps = 0;
      for (int i = 0; i < 9; i++) begin
        reg_read(ADDR_TAP0 + 12'(i), data);
        if (data == written[i] && taps == i) begin
          taps = i + 1;
        end else if (data != 32'h0 || i < 3) begin
          fail($sformatf("TAP%0d reads 0x%08h after writing 0x%08h", i, data, written[i]));
        end
      end
      if (round == 1 && taps != filter_taps) begin
        fail($sformatf("the taps show FILTER_TAPS %0d, then %0d", filter_taps, taps));
      end
      filter_taps = taps;
    end
    if (filter_taps % 2 == 0 || filter_taps < 3) begin
      fail($sformatf("the taps show FILTER_TAPS %0d", filter_taps));
    end
    note($sformatf("the design has FILTER_TAPS %0d", filter_taps));
  endtask

  // LENGTH limits and FLAGS write-1-to-clear
  task automatic length_and_flags();
    logic [31:0] length;
    int bad [$] = '{1023, 4097, 0, 8191, 1};
    int good [$] = '{4096, 1024};
    reg_read(ADDR_LENGTH, length);
    foreach (bad[i]) begin
      reg_write(ADDR_LENGTH, bad[i]);
      flags_expect(8'h80, $sformatf("LENGTH %0d", bad[i]));
      reg_expect(ADDR_LENGTH, length, $sformatf("LENGTH kept after %0d", bad[i]));
      flags_clear();
    end
    foreach (good[i]) begin
      reg_write(ADDR_LENGTH, good[i]);
      flags_expect(8'h00, $sformatf("LENGTH %0d", good[i]));
      reg_expect(ADDR_LENGTH, good[i], "LENGTH at its limit");
      wait_divider();
    end

    trigger_at(core_cycle + 3, TRIGGER_REFUSED);
    core_edges(30);
    if (drive_sweep >= 0) begin
      fail("a trigger while stopped started a sweep");
    end
    flags_expect(8'h01, "trigger while stopped");
    reg_write(ADDR_LENGTH, 32'd5);
    flags_expect(8'h81, "two flags");
    reg_write(ADDR_FLAGS, 32'h01);
    flags_expect(8'h80, "FLAGS after clearing bit 0");
    reg_write(ADDR_FLAGS, 32'h7E);
    flags_expect(8'h80, "FLAGS after writing 1 to clear flags");
    reg_write(ADDR_FLAGS, 32'h80);
    flags_expect(8'h00, "FLAGS after clearing bit 7");
    reg_expect(ADDR_SWEEP_COUNT, 32'h0, "SWEEP_COUNT after refused triggers");
  endtask

  // Indirect access to all eight tables, with the index wrapping from 511 to 0
  task automatic table_access();
    logic [31:0] words [$];
    for (int t = 0; t < 8; t++) begin
      words = '{table_pattern(t, 510), table_pattern(t, 511), table_pattern(t, 0)};
      table_write_words(t, 510, words);
      reg_expect(ADDR_TABLE_INDEX, 32'd1, "TABLE_INDEX after three writes from 510");
      reg_expect(ADDR_TABLE_SELECT, t, "TABLE_SELECT");
    end
    for (int t = 0; t < 8; t++) begin
      table_read_words(t, 510, 3, words);
      if (words[0] !== table_pattern(t, 510) || words[1] !== table_pattern(t, 511) || words[2] !== table_pattern(t, 0)) begin
        fail($sformatf("table %0d words 510, 511, 0 read 0x%08h 0x%08h 0x%08h", t, words[0], words[1], words[2]));
      end
      reg_expect(ADDR_TABLE_INDEX, 32'd1, "TABLE_INDEX after three reads from 510");
    end
  endtask

  // Start while the divider is busy, refused
  task automatic start_while_dividing(input int length);
    logic [31:0] data;
    reg_write(ADDR_LENGTH, length);
    reg_read(ADDR_STATUS, data);
    if (!data[5]) begin
      fail("the divider finished within one register access, so a start while it is busy cannot be reached");
      return;
    end
    wait_divider();
    reg_write(ADDR_LENGTH, length);
    reg_write(ADDR_CONTROL, 32'h1);
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after a start while the divider is busy");
    flags_expect(8'h02, "start while the divider is busy");
    if (status[RUNNING]) begin
      fail("RUNNING after a start while the divider is busy");
    end
    wait_divider();
    flags_clear();
  endtask

  // Triggers every other cycle from RUNNING until READY, so the ones before the window load are refused
  task automatic start_with_early_triggers();
    longint rise;
    longint ready;
    int first;
    int refused_early;
    int waited;
    logic [31:0] data;
    first = triggers;
    start_written = 0;
    fork
      begin
        reg_write(ADDR_CONTROL, 32'h1);
        start_written = 1;
      end
    join_none
    waited = 0;
    while (!status[RUNNING]) begin
      @(negedge core_clk);
      waited++;
      if (waited > 400) begin
        fail("RUNNING did not rise after the start");
        return;
      end
    end
    rise = core_cycle;
    trigger_at(core_cycle + 1, TRIGGER_UNKNOWN);
    while (ready_rise_cycle < rise) begin
      trigger_at(core_cycle + 2, TRIGGER_UNKNOWN);
      if (core_cycle > rise + 200) begin
        fail("READY did not rise within 200 cycles of RUNNING");
        return;
      end
    end
    ready = ready_rise_cycle;
    refused_early = 0;
    for (int t = first; t < triggers; t++) begin
      if (trigger_sample[t] <= ready - 3) begin
        trigger_expect[t] = TRIGGER_REFUSED;
        refused_early++;
      end
    end
    note($sformatf("window loaded %0d cycles after RUNNING, %0d triggers refused before it", ready - rise, refused_early));
    if (refused_early == 0) begin
      fail("no trigger could reach the core between RUNNING and READY");
    end
    while (!start_written) begin
      @(negedge core_clk);
    end
    core_edges(12);
    while (in_drive) begin
      @(negedge core_clk);
    end
    flags_expect(8'h01, "triggers before the window was loaded");
    flags_clear();
  endtask

  // Triggers inside a sweep are refused, one L cycles after the last accepted is taken
  task automatic triggers_inside_sweep();
    longint first;
    int done;
    wait_status(READY, 1, 2 * active_length, "ready before the triggers inside a sweep");
    done = sweeps_done;
    first = core_cycle + 3;
    trigger_at(first, TRIGGER_ACCEPTED);
    trigger_at(first + 100, TRIGGER_REFUSED);
    trigger_at(first + active_length - 1, TRIGGER_REFUSED);
    trigger_at(first + active_length + 1, TRIGGER_ACCEPTED);
    while (sweeps_done < done + 2 && core_cycle < first + 3 * active_length) begin
      @(negedge core_clk);
    end
    if (sweeps_done != done + 2) begin
      fail($sformatf("%0d sweeps after two accepted triggers", sweeps_done - done));
    end
    flags_expect(8'h01, "triggers inside a sweep");
    flags_clear();
  endtask

  // Table access and schedule registers while running, refused; gains accepted
  task automatic requests_while_running();
    logic [31:0] length;
    logic [31:0] advance;
    longint first;
    int done;
    first = core_cycle;
    reg_write(ADDR_TABLE_SELECT, TABLE_BASE_EVEN);
    reg_write(ADDR_TABLE_INDEX, 3);
    reg_expect(ADDR_TABLE_DATA, 32'h0, "table read while running");
    reg_expect(ADDR_TABLE_INDEX, 32'd3, "TABLE_INDEX after a refused read");
    flags_expect(8'h02, "table read while running");
    flags_clear();
    reg_write(ADDR_TABLE_DATA, 32'hDEAD_BEEF);
    reg_expect(ADDR_TABLE_INDEX, 32'd3, "TABLE_INDEX after a refused write");
    flags_expect(8'h02, "table write while running");
    flags_clear();

    reg_read(ADDR_LENGTH, length);
    reg_write(ADDR_LENGTH, 2048);
    flags_expect(8'h02, "LENGTH written while running");
    reg_expect(ADDR_LENGTH, length, "LENGTH kept while running");
    flags_clear();
    reg_read(ADDR_ADVANCE, advance);
    reg_write(ADDR_ADVANCE, advance ^ 32'h5);
    flags_expect(8'h02, "ADVANCE written while running");
    reg_expect(ADDR_ADVANCE, advance, "ADVANCE kept while running");
    flags_clear();

    reg_write(ADDR_GAIN0 + 12'd2, 32'h0000_1234);
    reg_expect(ADDR_GAIN0 + 12'd2, 32'h0000_1234, "GAIN2 written while running");
    flags_expect(8'h00, "GAIN2 written while running");

    // The next sweep still has the length from the start
    done = sweeps_done;
    trigger_at(core_cycle + 3, TRIGGER_ACCEPTED);
    while (sweeps_done < done + 1 && core_cycle < first + 2 * active_length) begin
      @(negedge core_clk);
    end
    if (sweeps_done != done + 1) begin
      fail("no sweep after the refused LENGTH");
    end
  endtask

  // Stop early in the first sweep, while the first pass waits for points: the collection is aborted
  // and the pass cancelled, so neither PASS_DONE nor PASS_ENDED_EARLY may show
  task automatic stop_in_first_sweep();
    int passes;
    reg_write(ADDR_CONTROL, 32'h0);
    wait_status(RUNNING, 0, 200, "stop before the first-sweep test");
    reg_write(ADDR_ADVANCE, 32'd127);
    flags_clear();
    reset_drive_tracking();
    start_engine("start before the first-sweep test");
    trigger_at(core_cycle + 3, TRIGGER_ACCEPTED);
    while (collecting_rises == 0 || drive_offset < 100) begin
      @(negedge core_clk);
      if (drive_offset > 400) begin
        fail("no collection early in the first sweep");
        return;
      end
    end
    passes = pass_done_count;
    drive_cut_ok = 1;
    reg_write(ADDR_CONTROL, 32'h0);
    wait_status(RUNNING, 0, 200, "stop in the first sweep");
    core_edges(40);
    drive_cut_ok = 0;
    if (pass_done_count != passes) begin
      fail("PASS_DONE after a stop in the first sweep");
    end
    flags_expect(8'h10, "stop in the first sweep");
    flags_clear();
  endtask

  // A stop raised at one cfg phase lands in a fixed core cycle, so we move a trigger across it. Cycles
  // count from a cfg edge five cycles before the request, which leaves room for the early triggers.
  task automatic trigger_against_stop();
    longint raised;
    int landing;
    int start_count;
    bit seen_accepted;
    bit seen_refused;
    logic [31:0] data;
    logic [31:0] count;
    logic [31:0] flags;

    reg_write(ADDR_CONTROL, 32'h1);
    wait_status(READY, 1, 2 * active_length, "start before the stop calibration");
    align_cfg_phase();
    raised = core_cycle;
    cfg_edges(5);
    start_count = ack_count;
    raise_request(1, ADDR_CONTROL, 32'h0);
    finish_request(start_count, ADDR_CONTROL, data);
    wait_status(RUNNING, 0, 200, "stop calibration");
    landing = int'(running_fall_cycle - raised);

    drive_cut_ok = 1;
    seen_accepted = 0;
    seen_refused = 0;
    for (int offset = landing - 10; offset <= landing + 1; offset++) begin
      flags_clear();
      wait_cycle(raised + offset + active_length + 2);
      reg_write(ADDR_CONTROL, 32'h1);
      wait_status(READY, 1, 400, "start before a trigger against the stop");
      align_cfg_phase();
      raised = core_cycle;
      fork
        trigger_at(raised + offset, TRIGGER_UNKNOWN);
      join_none
      cfg_edges(5);
      start_count = ack_count;
      raise_request(1, ADDR_CONTROL, 32'h0);
      finish_request(start_count, ADDR_CONTROL, data);
      wait_cycle(raised + offset + 2);
      wait_status(RUNNING, 0, 200, "stop against a trigger");
      core_edges(24);
      reg_read(ADDR_SWEEP_COUNT, count);
      reg_read(ADDR_FLAGS, flags);
      reg_read(ADDR_STATUS, data);
      if ((count == 1) == flags[TRIG_REFUSED] || count > 1) begin
        fail($sformatf("trigger %0d cycles from the stop: SWEEP_COUNT %0d, FLAGS 0x%02h", offset - landing, count, flags));
      end
      if ((data & 32'hBB) != 0) begin
        fail($sformatf("STATUS 0x%02h after the stop", data));
      end
      if (count == 1 && seen_refused) begin
        fail($sformatf("trigger %0d cycles from the stop accepted after an earlier one was refused", offset - landing));
      end
      seen_accepted |= (count == 1);
      seen_refused |= flags[TRIG_REFUSED];
    end
    if (!seen_accepted || !seen_refused) begin
      fail("the triggers did not straddle the stop");
    end
    drive_cut_ok = 0;
    flags_clear();
  endtask

  task automatic run_regport();
    logic [31:0] words [$];
    init_lanes(0);
    choose_skews(0, 6);
    power_up_reset();
    dac_mode = DAC_SYNTH;
    update_window_check = 1;
    markers_may_drop = 0;

    register_map();
    length_and_flags();
    table_access();

    load_synthetic_tables();
    reg_write(ADDR_GAMMA, 32'h0);
    start_while_dividing(1337);
    active_length = 1337;
    prepare_synth_words(1337);
    marker_on_drive = 1;
    marker_delay = 50;
    marker_length = 1337;
    reset_drive_tracking();
    start_with_early_triggers();
    triggers_inside_sweep();
    requests_while_running();
    if (pass_done_count == 0) begin
      fail("no PASS_DONE pulse in the sweeps so far");
    end
    stop_in_first_sweep();
    trigger_against_stop();

    // Tables kept through the refused writes and the sweeps
    table_read_words(TABLE_BASE_EVEN, 3, 1, words);
    if (words[0] !== synth_base[6]) begin
      fail($sformatf("base point 6 reads 0x%08h after a refused write, expected 0x%08h", words[0], synth_base[6]));
    end
    for (int t = TABLE_CORR_EVEN; t <= TABLE_CORR_ODD; t++) begin
      table_read_words(t, 0, 8, words);
      foreach (words[w]) begin
        if (words[w] !== synth_corr[2 * w + t - TABLE_CORR_EVEN]) begin
          fail($sformatf("correction point %0d reads 0x%08h after passes with GAMMA 0, expected 0x%08h",
                         2 * w + t - TABLE_CORR_EVEN, words[w], synth_corr[2 * w + t - TABLE_CORR_EVEN]));
        end
      end
    end
    reg_expect(ADDR_ID, ID_VALUE, "ID at the end");
  endtask
