`timescale 1ns/1ps

// Top-level testbench of marlin_sle
//
// Finding  Run
// R1       test=workload, test=sched
// R2       test=deskew, test=resets
// R3       test=resets
// R4       test=resets, test=deskew
// R5       test=regport, test=sched case=sched_1500_a127, test=sched case=power
// R6       test=sched case=sched_1024_a127
// R10      test=deskew, test=workload
// R11      test=regport, every case run
// R13      test=workload, test=sched
// R14      test=deskew
//
// Second plan review             Run
// Update reads a bank in writing  test=sched, markers at both cycle parities
// Flush while lanes write         test=deskew, test=resets
// Core reset in an access         test=resets
// Alignment lost near a boundary  test=resets

module tb_marlin_sle;

  import tb_marlin_sle_pkg::*;

  // Run selection
  string test_name = "";
  string case_name = "";
  bit keep_going = 0;
  bit trace = 0;
  real core_period = 12.5;
  real watchdog_ns = 0.0;
  int failures = 0;

  // Clocks, resets and pins
  bit clocks_on = 0;
  logic core_clk = 0;
  logic cfg_clk = 0;
  logic lane_clk [4] = '{4{1'b0}};
  logic core_rst_n = 0;
  logic cfg_rst_n = 0;
  logic lane_rst_n [4] = '{4{1'b0}};
  logic [15:0] lane_data [4] = '{4{16'h0000}};
  logic cfg_req = 0;
  logic cfg_we = 0;
  logic [11:0] cfg_addr = 0;
  logic [31:0] cfg_wdata = 0;
  logic sweep_trig = 0;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [12:0] scan_in = 0;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire [7:0] status;
  wire [63:0] dac_data;
  wire dac_valid;
  wire [12:0] scan_out;

  marlin_sle dut (
    .lane0_clk   (lane_clk[0]),
    .lane0_rst_n (lane_rst_n[0]),
    .lane0_data  (lane_data[0]),
    .lane1_clk   (lane_clk[1]),
    .lane1_rst_n (lane_rst_n[1]),
    .lane1_data  (lane_data[1]),
    .lane2_clk   (lane_clk[2]),
    .lane2_rst_n (lane_rst_n[2]),
    .lane2_data  (lane_data[2]),
    .lane3_clk   (lane_clk[3]),
    .lane3_rst_n (lane_rst_n[3]),
    .lane3_data  (lane_data[3]),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .sweep_trig  (sweep_trig),
    .status      (status),
    .dac_data    (dac_data),
    .dac_valid   (dac_valid),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Failure report
  function automatic void fail(string reason);
    $display("BENCH FAIL %s (core cycle %0d, %0.1f ns)", reason, core_cycle, $realtime);
    failures++;
    if (!keep_going || failures > 20) begin
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("note: %s", text);
  endfunction

  // Core and register clocks
  longint core_cycle = 0;

  initial begin : core_clock
    wait (clocks_on);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin : cfg_clock
    wait (clocks_on);
    #(3.1);
    forever begin
      #(CFG_PERIOD / 2.0);
      cfg_clk = ~cfg_clk;
    end
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  task automatic core_edges(input int count);
    repeat (count) @(posedge core_clk);
    #(core_period * 0.2);
  endtask

  task automatic cfg_edges(input int count);
    repeat (count) @(posedge cfg_clk);
    #(CFG_LAUNCH);
  endtask

  // Lane clocks and streams
  //
  // Every lane sends the same stream of words, indexed from 0, and a lane's skew is how far its
  // index lags. Segments are stretches of the stream that start with a marker word. Between
  // segments the lanes send filler words without a marker.
  real lane_phase [4];
  real lane_target [4];
  real lane_wander [4];
  real lane_drift [4];
  real lane_slew = 0.004;
  realtime lane_edge_time [4];
  longint lane_edges [4];
  int lane_index [4];
  int lane_skew [4];
  int lane_cursor [4];
  int lane_blank [4];
  int lane_word_segment [4];
  logic [15:0] lane_word [4];
  int invalid_rate = 0;
  bit case_lanes = 0;

  int segments = 0;
  int segment_start [MAX_SEGMENTS];
  int segment_length [MAX_SEGMENTS];
  int segment_source [MAX_SEGMENTS];
  logic [3:0] segment_drop [MAX_SEGMENTS];
  bit segment_sparse [MAX_SEGMENTS];
  int segment_sparse_period [MAX_SEGMENTS];
  int segment_dense_from [MAX_SEGMENTS];
  int segment_dense_period [MAX_SEGMENTS];
  bit sparse_next = 0;
  int sparse_period_next = 20;
  int dense_from_next = -1;
  int dense_period_next = 2;
  bit segment_seen [MAX_SEGMENTS];
  longint segment_pin_cycle [MAX_SEGMENTS];
  int marker_queue [$];

  logic [63:0] lane_memory [MAX_LINES];
  logic [63:0] dac_memory [MAX_LINES];

  function automatic logic [13:0] synthetic_sample(input int lane, input int index);
    logic [31:0] hash;
    hash = (index * 32'h9E37_79B1) ^ (lane * 32'h85EB_CA6B);
    hash = hash ^ (hash >> 15);
    return hash[20:7];
  endfunction

  function automatic logic [15:0] segment_word(input int lane, input int segment, input int offset);
    logic [15:0] word;
    if (segment_source[segment] >= 0) begin
      word = lane_memory[segment_source[segment] + offset][16*lane +: 16];
    end else begin
      word = {1'b1, offset == 0, synthetic_sample(lane, segment_start[segment] + offset)};
    end
    if (segment_drop[segment][lane]) begin
      word[14] = 1'b0;
    end
    // A sparse segment sends one valid word in each period, and from its dense offset on one in each
    // dense period
    if (segment_sparse[segment] && segment_dense_from[segment] >= 0 && offset >= segment_dense_from[segment]) begin
      word[15] = (offset - segment_dense_from[segment]) % segment_dense_period[segment] == 0;
    end else if (segment_sparse[segment] && offset % segment_sparse_period[segment] != 0) begin
      word[15] = 1'b0;
    end
    return word;
  endfunction

  function automatic logic [15:0] filler_word(input int lane, input int previous, input int index);
    logic [15:0] word;
    if (!case_lanes) begin
      return {1'b1, 1'b0, synthetic_sample(lane, index)};
    end
    if (previous < 0 || segment_source[previous] < 0) begin
      word = lane_memory[0][16*lane +: 16];
    end else begin
      word = lane_memory[segment_source[previous] + segment_length[previous] - 1][16*lane +: 16];
    end
    word[14] = 1'b0;
    return word;
  endfunction

  function automatic logic [15:0] lane_next_word(input int lane);
    int index;
    int cursor;
    logic [15:0] word;
    lane_word_segment[lane] = -1;
    if (lane_blank[lane] > 0) begin
      lane_blank[lane]--;
      lane_index[lane]++;
      return {2'b00, synthetic_sample(lane, ~lane_index[lane])};
    end
    if (invalid_rate > 0 && $urandom_range(invalid_rate - 1) == 0) begin
      return {2'b00, synthetic_sample(lane, ~lane_index[lane])};
    end
    index = lane_index[lane];
    lane_index[lane]++;
    cursor = lane_cursor[lane];
    while (cursor < segments && index >= segment_start[cursor] + segment_length[cursor]) begin
      cursor++;
    end
    lane_cursor[lane] = cursor;
    if (cursor < segments && index >= segment_start[cursor]) begin
      word = segment_word(lane, cursor, index - segment_start[cursor]);
      if (index == segment_start[cursor] && word[15] && word[14]) begin
        lane_word_segment[lane] = cursor;
      end
    end else begin
      word = filler_word(lane, cursor - 1, index);
    end
    return word;
  endfunction

  // Phase wander is a slow drift of up to 2 ps a cycle, turned back at its limit.
  function automatic real lane_step(input int lane);
    real step;
    if (lane_edges[lane] % 64 == 0) begin
      lane_drift[lane] = (real'($urandom_range(0, 4)) - 2.0) * 0.001;
    end
    lane_wander[lane] += lane_drift[lane];
    if (lane_wander[lane] > WANDER_LIMIT) begin
      lane_wander[lane] = WANDER_LIMIT;
      lane_drift[lane] = -lane_drift[lane];
    end
    if (lane_wander[lane] < -WANDER_LIMIT) begin
      lane_wander[lane] = -WANDER_LIMIT;
      lane_drift[lane] = -lane_drift[lane];
    end
    step = lane_target[lane] + lane_wander[lane] - lane_phase[lane];
    if (step > lane_slew) begin
      step = lane_slew;
    end
    if (step < -lane_slew) begin
      step = -lane_slew;
    end
    lane_phase[lane] += step;
    return step;
  endfunction

  function automatic void note_marker(input int segment);
    if (!segment_seen[segment]) begin
      segment_seen[segment] = 1;
      segment_pin_cycle[segment] = core_cycle;
      marker_queue.push_back(segment);
    end
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : lane_side
    initial begin
      real step;
      wait (clocks_on);
      #(lane_phase[lane]);
      forever begin
        lane_clk[lane] = 1'b1;
        lane_edges[lane]++;
        lane_edge_time[lane] = $realtime;
        lane_word[lane] = lane_next_word(lane);
        #(LANE_LAUNCH);
        lane_data[lane] = lane_word[lane];
        if (lane_word_segment[lane] >= 0) begin
          note_marker(lane_word_segment[lane]);
          if (trace) begin
            $display("trace: lane %0d marker of segment %0d at the pin at %0.3f ns, core edge %0d, phase %0.3f ns",
                     lane, lane_word_segment[lane], $realtime, core_cycle, lane_phase[lane]);
          end
        end
        #(core_period / 2.0 - LANE_LAUNCH);
        lane_clk[lane] = 1'b0;
        step = lane_step(lane);
        #(core_period / 2.0 + step);
      end
    end
  end

  // The earliest lane sends the marker at the first of its edges whose launch lands at or after
  // pin_time. Segments never overlap, so a late request moves the marker back.
  function automatic int schedule_segment(input realtime pin_time, input int length, input int source,
                                          input logic [3:0] drop);
    int earliest;
    int edges_ahead;
    int start;
    earliest = 0;
    for (int lane = 1; lane < 4; lane++) begin
      if (lane_index[lane] > lane_index[earliest]) begin
        earliest = lane;
      end
    end
    edges_ahead = $rtoi($ceil((pin_time - LANE_LAUNCH - lane_edge_time[earliest]) / core_period));
    if (edges_ahead < 1) begin
      edges_ahead = 1;
    end
    start = lane_index[earliest] + edges_ahead - 1;
    if (segments > 0 && start < segment_start[segments - 1] + segment_length[segments - 1]) begin
      start = segment_start[segments - 1] + segment_length[segments - 1];
    end
    if (segments >= MAX_SEGMENTS) begin
      fail("too many lane segments for the bench's tables");
      return 0;
    end
    segment_start[segments] = start;
    segment_length[segments] = length;
    segment_source[segments] = source;
    segment_drop[segments] = drop;
    segment_sparse[segments] = sparse_next;
    segment_sparse_period[segments] = sparse_period_next;
    segment_dense_from[segments] = dense_from_next;
    segment_dense_period[segments] = dense_period_next;
    sparse_next = 0;
    sparse_period_next = 20;
    dense_from_next = -1;
    dense_period_next = 2;
    segment_seen[segments] = 0;
    segment_pin_cycle[segments] = -1;
    segments++;
    return segments - 1;
  endfunction

  // Random skews, the smallest at skew_floor. A lane's time skew is its word skew plus its clock phase,
  // and the spread of time skews between lanes is held to spread lane cycles.
  task automatic choose_skews(input int skew_floor, input int spread);
    int anchor;
    int wanted [4];
    real early;
    real late;
    int latest;
    anchor = $urandom_range(0, 3);
    for (int lane = 0; lane < 4; lane++) begin
      wanted[lane] = (lane == anchor) ? skew_floor : skew_floor + $urandom_range(0, spread);
    end
    forever begin
      early = 1.0e9;
      late = -1.0e9;
      latest = 0;
      for (int lane = 0; lane < 4; lane++) begin
        real time_skew;
        time_skew = wanted[lane] * core_period + lane_target[lane];
        if (time_skew < early) begin
          early = time_skew;
        end
        if (time_skew > late) begin
          late = time_skew;
          latest = lane;
        end
      end
      if (late - early <= spread * core_period || wanted[latest] == skew_floor) begin
        break;
      end
      wanted[latest]--;
    end
    for (int lane = 0; lane < 4; lane++) begin
      lane_index[lane] += lane_skew[lane] - wanted[lane];
      lane_skew[lane] = wanted[lane];
    end
  endtask

  // New random lane clock phases, at most spread ns apart
  task automatic move_phases(input real spread);
    real common;
    common = real'($urandom_range(0, 1000)) / 1000.0 * (core_period - spread);
    for (int lane = 0; lane < 4; lane++) begin
      lane_target[lane] = common + real'($urandom_range(0, 1000)) / 1000.0 * spread;
    end
  endtask

  task automatic wait_phases();
    for (int lane = 0; lane < 4; lane++) begin
      while (lane_phase[lane] - lane_target[lane] - lane_wander[lane] > 0.01
             || lane_phase[lane] - lane_target[lane] - lane_wander[lane] < -0.01) begin
        @(negedge core_clk);
      end
    end
  endtask

  task automatic set_skews(input int skew0, input int skew1, input int skew2, input int skew3);
    int wanted [4];
    wanted = '{skew0, skew1, skew2, skew3};
    for (int lane = 0; lane < 4; lane++) begin
      lane_index[lane] += lane_skew[lane] - wanted[lane];
      lane_skew[lane] = wanted[lane];
    end
  endtask

  function automatic void init_lanes(input bit from_case);
    case_lanes = from_case;
    for (int lane = 0; lane < 4; lane++) begin
      lane_phase[lane] = real'($urandom_range(0, 12000)) / 1000.0 * core_period / 12.5;
      lane_target[lane] = lane_phase[lane];
      lane_wander[lane] = 0.0;
      lane_drift[lane] = 0.0;
      lane_edges[lane] = 0;
      lane_edge_time[lane] = 0;
      lane_index[lane] = 0;
      lane_skew[lane] = 0;
      lane_cursor[lane] = 0;
      lane_blank[lane] = 0;
      lane_word_segment[lane] = -1;
    end
  endfunction

  // Register port
  bit access_open = 0;
  bit access_write = 0;
  int ack_count = 0;
  logic [31:0] ack_data = 0;
  realtime ack_time = 0;
  bit cfg_ack_previous = 0;
  bit cfg_monitor_on = 0;

  always @(negedge cfg_clk) begin
    if (cfg_monitor_on) begin
      if (!cfg_rst_n) begin
        if (cfg_ack || cfg_rdata != 0) begin
          fail($sformatf("cfg_ack %0b, cfg_rdata 0x%08h while cfg_rst_n is low", cfg_ack, cfg_rdata));
        end
      end else if (cfg_ack) begin
        if (cfg_ack_previous) begin
          fail("cfg_ack high for two cycles");
        end else if (!access_open) begin
          fail($sformatf("cfg_ack with no request outstanding (cfg_rdata 0x%08h)", cfg_rdata));
        end else begin
          if (access_write && cfg_rdata != 0) begin
            fail($sformatf("cfg_rdata 0x%08h with the acknowledge of a write", cfg_rdata));
          end
          ack_data = cfg_rdata;
          ack_time = $realtime;
          access_open = 0;
          ack_count++;
        end
      end else if (cfg_rdata != 0) begin
        fail($sformatf("cfg_rdata 0x%08h without cfg_ack", cfg_rdata));
      end
    end
    cfg_ack_previous = cfg_ack;
  end

  task automatic raise_request(input bit write, input logic [11:0] address, input logic [31:0] data);
    cfg_req = 1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    access_open = 1;
    access_write = write;
  endtask

  task automatic drop_request();
    cfg_req = 0;
    cfg_we = 0;
    cfg_addr = 0;
    cfg_wdata = 0;
  endtask

  // Waits for the acknowledge of the raised request and drops it after the acknowledge cycle
  task automatic finish_request(input int start_count, input logic [11:0] address, output logic [31:0] rdata);
    int waited;
    waited = 0;
    while (ack_count == start_count) begin
      @(posedge cfg_clk);
      waited++;
      if (waited > ACCESS_TIMEOUT) begin
        fail($sformatf("register access to 0x%03h not acknowledged in %0d cfg cycles", address, ACCESS_TIMEOUT));
        access_open = 0;
        break;
      end
    end
    rdata = ack_data;
    #(CFG_LAUNCH);
    drop_request();
  endtask

  task automatic cfg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    int start_count;
    @(posedge cfg_clk);
    #(CFG_LAUNCH);
    start_count = ack_count;
    raise_request(write, address, data);
    finish_request(start_count, address, rdata);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    cfg_access(1, address, data, ignored);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    cfg_access(0, address, 32'h0, data);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
    end
  endtask

  task automatic flags_expect(input logic [7:0] expected, input string what);
    logic [31:0] data;
    reg_read(ADDR_FLAGS, data);
    if (data !== {24'h0, expected}) begin
      fail($sformatf("%s: FLAGS 0x%02h, expected 0x%02h", what, data, expected));
    end
    core_edges(2);
    if (status[ERROR] !== (data != 0)) begin
      fail($sformatf("%s: status ERROR %0b with FLAGS 0x%02h", what, status[ERROR], data));
    end
  endtask

  task automatic flags_clear();
    reg_write(ADDR_FLAGS, 32'hFF);
  endtask

  task automatic wait_divider();
    logic [31:0] data;
    for (int poll = 0; poll < 50; poll++) begin
      reg_read(ADDR_STATUS, data);
      if (!data[5]) begin
        return;
      end
    end
    fail("STATUS reports the divider busy after 50 reads");
  endtask

  task automatic table_write_words(input int table_number, input int index, input logic [31:0] words [$]);
    reg_write(ADDR_TABLE_SELECT, table_number);
    reg_write(ADDR_TABLE_INDEX, index);
    foreach (words[i]) begin
      reg_write(ADDR_TABLE_DATA, words[i]);
    end
  endtask

  task automatic table_read_words(input int table_number, input int index, input int count,
                                  output logic [31:0] words [$]);
    logic [31:0] data;
    words = {};
    reg_write(ADDR_TABLE_SELECT, table_number);
    reg_write(ADDR_TABLE_INDEX, index);
    for (int i = 0; i < count; i++) begin
      reg_read(ADDR_TABLE_DATA, data);
      words.push_back(data);
    end
  endtask

  // Trigger driver
  longint trigger_sample [MAX_TRIGGERS];
  int trigger_expect [MAX_TRIGGERS];
  bit trigger_taken [MAX_TRIGGERS];
  int triggers = 0;
  int triggers_checked = 0;

  // Raises sweep_trig for one cycle so that the core samples it high at edge sample_cycle
  task automatic trigger_at(input longint sample_cycle, input int outcome);
    while (core_cycle < sample_cycle - 1) begin
      @(posedge core_clk);
      #(core_period * 0.2);
    end
    if (core_cycle != sample_cycle - 1) begin
      fail($sformatf("bench late for the trigger at core edge %0d", sample_cycle));
      return;
    end
    sweep_trig = 1;
    if (trace) begin
      $display("trace: trigger sampled at core edge %0d", sample_cycle);
    end
    trigger_sample[triggers] = sample_cycle;
    trigger_expect[triggers] = outcome;
    trigger_taken[triggers] = 0;
    triggers++;
    @(posedge core_clk);
    #(core_period * 0.2);
    sweep_trig = 0;
  endtask

  task automatic trigger_train(input longint first, input int count, input int spacing, input int outcome);
    for (int k = 0; k < count; k++) begin
      trigger_at(first + longint'(k) * spacing, outcome);
    end
  endtask

  // Monitor state
  bit monitor_on = 0;
  logic [7:0] status_previous = 0;
  bit dac_valid_previous = 0;
  longint running_fall_cycle = -100;
  longint running_rise_cycle = -100;
  longint ready_rise_cycle = -100;
  longint aligned_rise_cycle = -100;
  longint aligned_fall_cycle = -100;

  int active_length = 1024;
  int dac_mode = DAC_NONE;
  int case_sweeps = 0;
  bit in_drive = 0;
  int drive_sweep = -1;
  int drive_offset = 0;
  bit drive_cut_ok = 0;
  longint drive_first_cycle = -1;
  longint drive_last_cycle = -1;
  longint drive_words = 0;

  // Launch edge of the first drive word and the edge that ends the last one, for the power window
  realtime drive_first_time = 0;
  realtime drive_end_time = 0;

  int sweeps_done = 0;
  logic [63:0] idle_word = 0;
  bit idle_known = 0;
  logic [63:0] start_idle_word = 0;
  bit start_idle_known = 0;
  logic [63:0] synth_words [SYNTH_WORDS];
  int trigger_latency_max = 0;

  bit marker_on_drive = 0;
  int marker_delay = 100;
  int marker_length = 0;
  bit markers_may_drop = 0;
  int marker_pulses = 0;
  int alignment_pulses = 0;
  bit unaligned_since_pulse = 1;
  int last_alignment_latency = -1;
  int latency_min = 1 << 30;
  int latency_max = -1;
  int alignment_latency_min = 1 << 30;
  int alignment_latency_max = -1;
  longint last_marker_pulse_cycle = -100;
  bit expect_aligned = 0;
  bit expect_no_error = 0;

  bit update_check = 0;
  int update_passes = 0;
  bit update_window_check = 0;
  longint write_first [MAX_SWEEPS];
  int write_count [MAX_SWEEPS];
  longint pass_end_cycle = -100;
  int status_lag = -1;
  int sweep_previous = -1;
  int offset_previous = 0;
  bit window_previous = 0;
  bit window_before = 0;
  int pass_done_count = 0;
  int update_cycles_max = 0;
  bit pass_partial [MAX_SWEEPS];
  bit pass_stopped [MAX_SWEEPS];
  int collecting_rises = 0;
  longint collecting_fall_cycle = -100;

  function automatic void reset_drive_tracking();
    in_drive = 0;
    drive_sweep = -1;
    drive_offset = 0;
    drive_first_cycle = -1;
    drive_last_cycle = -1;
    drive_first_time = 0;
    drive_end_time = 0;
    drive_words = 0;
    sweeps_done = 0;
    pass_done_count = 0;
    marker_pulses = 0;
    collecting_rises = 0;
    for (int k = 0; k < MAX_SWEEPS; k++) begin
      pass_stopped[k] = 0;
      write_first[k] = -1;
      write_count[k] = 0;
    end
  endfunction

  // Trigger to first drive word
  function automatic void start_of_sweep();
    longint sample;
    int found;
    int latency;
    sample = core_cycle - (TRIGGER_TO_DRIVE - 1);
    if (trace) begin
      $display("trace: sweep %0d starts at core edge %0d", drive_sweep, core_cycle);
    end
    found = -1;
    for (int t = triggers - 1; t >= 0 && trigger_sample[t] >= sample - 2; t--) begin
      if (trigger_sample[t] == sample) begin
        found = t;
      end
    end
    if (found >= 0) begin
      latency = TRIGGER_TO_DRIVE;
      if (trigger_expect[found] == TRIGGER_REFUSED) begin
        fail($sformatf("sweep started from the trigger sampled at core edge %0d, which must be refused", sample));
      end
      trigger_taken[found] = 1;
    end else begin
      latency = -1;
      for (int t = triggers - 1; t >= 0; t--) begin
        if (trigger_sample[t] <= core_cycle) begin
          latency = int'(core_cycle - trigger_sample[t]) + 1;
          break;
        end
      end
      fail($sformatf("first drive word %0d edges after the last trigger, specified %0d", latency, TRIGGER_TO_DRIVE));
    end
    if (latency > trigger_latency_max) begin
      trigger_latency_max = latency;
    end
    if (drive_sweep == 0) begin
      drive_first_cycle = core_cycle;
      drive_first_time = $realtime - core_period / 2.0;
    end
    if (dac_mode == DAC_CASE && drive_sweep >= case_sweeps) begin
      fail($sformatf("sweep %0d started, the case has %0d", drive_sweep, case_sweeps));
    end
    if (marker_on_drive) begin
      realtime pin_time;
      pin_time = $realtime - core_period / 2.0 + marker_delay * core_period;
      void'(schedule_segment(pin_time, case_lanes ? active_length : marker_length,
                             case_lanes ? drive_sweep * active_length : -1, 4'b0000));
    end
  endfunction

  // A cut sweep ends its lane samples too, where the earliest lane has got to
  function automatic void cut_segment();
    int earliest;
    int sent;
    if (!marker_on_drive || segments == 0) begin
      return;
    end
    earliest = 0;
    for (int lane = 1; lane < 4; lane++) begin
      if (lane_index[lane] > lane_index[earliest]) begin
        earliest = lane;
      end
    end
    sent = lane_index[earliest] - segment_start[segments - 1];
    if (sent < 0) begin
      sent = 0;
    end
    if (sent < segment_length[segments - 1]) begin
      segment_length[segments - 1] = sent;
    end
  endfunction

  function automatic void end_of_sweep();
    if (trace) begin
      $display("trace: sweep %0d ends at core edge %0d", drive_sweep, core_cycle);
    end
    sweeps_done++;
    if (dac_mode == DAC_CASE && drive_sweep + 1 < case_sweeps) begin
      idle_word = {4{dac_memory[(drive_sweep + 1) * active_length][15:0]}};
      idle_known = 1;
    end else if (dac_mode == DAC_CASE) begin
      idle_known = 0;
    end
  endfunction

  function automatic void check_drive();
    logic [63:0] expected;
    if (dac_valid) begin
      if (!in_drive || drive_offset == active_length) begin
        if (in_drive) begin
          end_of_sweep();
        end
        drive_sweep++;
        drive_offset = 0;
        start_of_sweep();
      end
      if (dac_mode == DAC_CASE && drive_sweep < case_sweeps) begin
        expected = dac_memory[drive_sweep * active_length + drive_offset];
        if (dac_data !== expected) begin
          fail($sformatf("sweep %0d drive cycle %0d: dac_data 0x%016h, expected 0x%016h",
                         drive_sweep, drive_offset, dac_data, expected));
        end
      end else if (dac_mode == DAC_SYNTH && drive_offset < SYNTH_WORDS) begin
        if (dac_data !== synth_words[drive_offset]) begin
          fail($sformatf("sweep %0d drive cycle %0d: dac_data 0x%016h, expected 0x%016h",
                         drive_sweep, drive_offset, dac_data, synth_words[drive_offset]));
        end
      end
      drive_offset++;
      drive_words++;
      drive_last_cycle = core_cycle;
      drive_end_time = $realtime + core_period / 2.0;
      in_drive = 1;
    end else begin
      if (in_drive) begin
        if (drive_offset != active_length) begin
          cut_segment();
        end
        if (drive_offset != active_length && !drive_cut_ok) begin
          fail($sformatf("sweep %0d ended after %0d drive words, L is %0d", drive_sweep, drive_offset, active_length));
        end
        if (drive_offset == active_length) begin
          end_of_sweep();
        end
        in_drive = 0;
      end
      if (idle_known && core_rst_n && dac_data !== idle_word) begin
        fail($sformatf("idle dac_data 0x%016h, expected 0x%016h", dac_data, idle_word));
      end
    end
  endfunction

  function automatic void check_triggers();
    while (triggers_checked < triggers && trigger_sample[triggers_checked] + TRIGGER_TO_DRIVE - 1 < core_cycle) begin
      if (trigger_expect[triggers_checked] == TRIGGER_ACCEPTED && !trigger_taken[triggers_checked]) begin
        fail($sformatf("trigger sampled at core edge %0d was not accepted", trigger_sample[triggers_checked]));
      end
      triggers_checked++;
    end
  endfunction

  // Correction writes, seen on status[5], against the schedule of drive cycles. The status pins are
  // registered, so a write may show in its own cycle or in the next one. The first write of the run
  // fixes which, and every later write must keep it.
  function automatic void check_update();
    bit writing;
    bit scheduled;
    bit in_window;
    bit now_window;
    int sweep;
    int offset;
    int now_sweep;
    int now_offset;
    writing = status[UPDATE_WRITING];
    now_offset = drive_offset - 1;
    now_sweep = (dac_valid && in_drive) ? drive_sweep : -1;
    now_window = now_sweep >= 1 && now_offset >= active_length - 1024;
    if (status_lag < 0) begin
      if (writing) begin
        if (now_window && !window_previous) begin
          status_lag = 0;
        end else if (window_previous && !window_before) begin
          status_lag = 1;
        end else begin
          fail("the first correction write of the run is not at the start of a write window");
          status_lag = 0;
        end
      end else if (update_check && window_previous && !window_before && sweep_previous >= 1) begin
        fail("no correction write at the start of the first pass, nor in the cycle after");
      end
    end
    if (status_lag == 1) begin
      sweep = sweep_previous;
      offset = offset_previous;
      in_window = window_previous;
    end else begin
      sweep = now_sweep;
      offset = now_offset;
      in_window = now_window;
    end
    window_before = window_previous;
    sweep_previous = now_sweep;
    offset_previous = now_offset;
    window_previous = now_window;

    scheduled = in_window && sweep >= 1 && sweep <= update_passes;
    if (scheduled && pass_partial[sweep - 1]) begin
      if (!writing) begin
        pass_stopped[sweep - 1] = 1;
      end
      scheduled = !pass_stopped[sweep - 1];
    end
    if (writing) begin
      if (sweep >= 0 && sweep < MAX_SWEEPS) begin
        if (write_first[sweep] < 0) begin
          write_first[sweep] = core_cycle;
        end
        write_count[sweep]++;
        if (int'(core_cycle - write_first[sweep]) + 1 > update_cycles_max) begin
          update_cycles_max = int'(core_cycle - write_first[sweep]) + 1;
        end
      end
      if (sweep >= 0 && offset == active_length - 1) begin
        pass_end_cycle = core_cycle;
      end
    end
    if (update_check && writing != scheduled && status_lag >= 0) begin
      fail($sformatf("status UPDATE_WRITING %0b for sweep %0d drive cycle %0d, expected %0b", writing, sweep, offset,
                     scheduled));
    end
    if (update_window_check && writing && !in_window
        && !(core_cycle >= running_fall_cycle && core_cycle <= running_fall_cycle + 1 + status_lag)) begin
      fail($sformatf("correction write outside the last 1024 drive cycles of a later sweep (sweep %0d drive cycle %0d)",
                     sweep, offset));
    end
    if (status[PASS_DONE]) begin
      pass_done_count++;
      if (update_check && !(sweep >= 1 && pass_partial[sweep - 1])
          && !(drive_sweep >= 1 && pass_partial[drive_sweep - 1])) begin
        if (core_cycle - pass_end_cycle > 1) begin
          fail($sformatf("PASS_DONE %0d cycles after the correction write in the last drive cycle",
                         core_cycle - pass_end_cycle));
        end
      end
    end
  endfunction

  // Marker pulses against the markers that reached the pins
  function automatic void check_markers();
    int latency;
    int segment;
    while (marker_queue.size() > 0 && core_cycle - segment_pin_cycle[marker_queue[0]] > LATENCY_CEILING) begin
      if (!markers_may_drop) begin
        fail($sformatf("the marker that reached the pins at core edge %0d never left deskew",
                       segment_pin_cycle[marker_queue[0]]));
      end
      void'(marker_queue.pop_front());
    end
    if (!status[ALIGNED]) begin
      unaligned_since_pulse = 1;
    end
    if (status[MARKER]) begin
      if (marker_queue.size() == 0 || core_cycle - segment_pin_cycle[marker_queue[0]] < LATENCY_FLOOR) begin
        fail("status MARKER pulse with no marker at the lane pins");
        return;
      end
      segment = marker_queue.pop_front();
      latency = int'(core_cycle - segment_pin_cycle[segment]);
      marker_pulses++;
      last_marker_pulse_cycle = core_cycle;
      if (latency < latency_min) begin
        latency_min = latency;
      end
      if (latency > latency_max) begin
        latency_max = latency;
      end
      if (trace) begin
        $display("trace: MARKER pulse at core edge %0d, segment %0d, latency %0d", core_cycle, segment, latency);
      end
      if (unaligned_since_pulse) begin
        unaligned_since_pulse = 0;
        alignment_pulses++;
        last_alignment_latency = latency;
        if (latency < alignment_latency_min) begin
          alignment_latency_min = latency;
        end
        if (latency > alignment_latency_max) begin
          alignment_latency_max = latency;
        end
      end
    end
    if (status[ALIGNED] != status_previous[ALIGNED] && trace) begin
      $display("trace: ALIGNED %0b at core edge %0d", status[ALIGNED], core_cycle);
    end
    if (status[ALIGNED] && !status_previous[ALIGNED]) begin
      aligned_rise_cycle = core_cycle;
    end
    if (!status[ALIGNED] && status_previous[ALIGNED]) begin
      aligned_fall_cycle = core_cycle;
      if (expect_aligned) begin
        fail("status ALIGNED fell while the lanes stayed aligned");
      end
    end
    if (status[ALIGNED] && core_cycle == aligned_rise_cycle + 2
        && (last_marker_pulse_cycle < aligned_rise_cycle - 2 || last_marker_pulse_cycle > aligned_rise_cycle + 2)) begin
      fail("status ALIGNED rose without a MARKER pulse");
    end
  endfunction

  function automatic void core_monitor();
    if (!core_rst_n) begin
      if (status !== 8'h00 || dac_valid !== 1'b0 || dac_data !== 64'h0) begin
        fail($sformatf("status 0x%02h, dac_valid %0b, dac_data 0x%016h while core_rst_n is low", status, dac_valid, dac_data));
      end
      if (in_drive) begin
        cut_segment();
      end
      in_drive = 0;
      idle_word = 0;
      idle_known = 1;
      unaligned_since_pulse = 1;
      status_previous = 0;
      dac_valid_previous = 0;
      window_previous = 0;
      window_before = 0;
      return;
    end
    if (expect_no_error && status[ERROR]) begin
      fail("status ERROR set");
    end
    if (status[MARKER] && status_previous[MARKER]) begin
      fail("status MARKER high for two cycles");
    end
    if (status[PASS_DONE] && status_previous[PASS_DONE]) begin
      fail("status PASS_DONE high for two cycles");
    end
    if (status[READY] && !status[RUNNING]) begin
      fail("status READY without RUNNING");
    end
    if (status[RUNNING] && !status_previous[RUNNING]) begin
      running_rise_cycle = core_cycle;
      idle_known = 0;
    end
    if (!status[RUNNING] && status_previous[RUNNING]) begin
      running_fall_cycle = core_cycle;
    end
    if (status[READY] && !status_previous[READY]) begin
      if (ready_rise_cycle < running_rise_cycle) begin
        idle_word = start_idle_word;
        idle_known = start_idle_known;
      end
      ready_rise_cycle = core_cycle;
    end
    if (dac_valid && !status[RUNNING] && !(dac_valid_previous && core_cycle == running_fall_cycle)) begin
      fail("dac_valid high while the engine is stopped");
    end
    if (status[COLLECTING] && !status_previous[COLLECTING]) begin
      collecting_rises++;
    end
    if (!status[COLLECTING] && status_previous[COLLECTING]) begin
      collecting_fall_cycle = core_cycle;
    end
    check_drive();
    check_triggers();
    check_update();
    check_markers();
    status_previous = status;
    dac_valid_previous = dac_valid;
  endfunction

  // A core reset asserted in the same time step as this edge has not yet reached the status pins,
  // so the monitor looks 1 ps later
  always @(negedge core_clk) begin
    if (monitor_on) begin
      if (!core_rst_n) begin
        #(0.001);
      end
      core_monitor();
    end
  end

  // Resets
  task automatic power_up_reset();
    core_rst_n = 0;
    cfg_rst_n = 0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_rst_n[lane] = 0;
    end
    clocks_on = 1;
    repeat (4) @(posedge cfg_clk);
    monitor_on = 1;
    cfg_monitor_on = 1;
    repeat (16) @(posedge cfg_clk);
    release_resets_randomly();
    core_edges(8);
  endtask

  task automatic release_resets_randomly();
    int order [$];
    order = '{0, 1, 2, 3, 4, 5};
    order.shuffle();
    foreach (order[i]) begin
      #(real'($urandom_range(0, 9000)) / 1000.0);
      if (order[i] < 4) begin
        lane_rst_n[order[i]] = 1;
      end else if (order[i] == 4) begin
        core_rst_n = 1;
      end else begin
        cfg_rst_n = 1;
      end
    end
  endtask

  // Waits on status pins, sampled between core edges
  task automatic wait_status(input int bit_number, input bit value, input int timeout, input string what);
    int waited;
    waited = 0;
    while (status[bit_number] !== value) begin
      @(negedge core_clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("%s: status[%0d] not %0b after %0d cycles", what, bit_number, value, timeout));
        return;
      end
    end
  endtask

  task automatic wait_cycle(input longint cycle);
    while (core_cycle < cycle) begin
      @(negedge core_clk);
    end
  endtask

  // Synthetic tables: points 0 to 15 of base and correction, enough for the first drive words
  longint drive_level [17];
  logic [31:0] synth_base [16];
  logic [31:0] synth_corr [16];

  function automatic longint saturate16(input longint value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return value;
  endfunction

  function automatic logic [63:0] interpolate(input int cycle, input logic [31:0] increment);
    logic [63:0] word;
    for (int j = 0; j < 4; j++) begin
      logic [31:0] position;
      int point;
      longint fraction;
      longint sample;
      position = 32'(cycle) * increment + 32'(j) * (increment >> 2);
      point = int'(position[31:22]);
      fraction = longint'(position[21:10]);
      sample = drive_level[point] + ((fraction * (drive_level[point + 1] - drive_level[point])) >>> 12);
      word[16*j +: 16] = sample[15:0];
    end
    return word;
  endfunction

  function automatic void prepare_synth_words(input int length);
    logic [31:0] increment;
    increment = 32'((64'h1_0000_0000) / length);
    for (int p = 0; p < 16; p++) begin
      drive_level[p] = saturate16((longint'($signed(synth_base[p])) + longint'($signed(synth_corr[p]))) >>> 16);
    end
    drive_level[16] = drive_level[15];
    for (int n = 0; n < SYNTH_WORDS; n++) begin
      synth_words[n] = interpolate(n, increment);
    end
    start_idle_word = {4{drive_level[0][15:0]}};
    start_idle_known = 1;
  endfunction

  task automatic load_synthetic_tables();
    logic [31:0] words [$];
    for (int p = 0; p < 16; p++) begin
      synth_base[p] = 32'($signed($urandom_range(0, 32'h3FFF_FFFF)) - 32'sh2000_0000);
      synth_corr[p] = 32'($signed($urandom_range(0, 32'h07FF_FFFF)) - 32'sh0400_0000);
    end

    // Points 3 and 6 saturate the drive value, up and down
    synth_base[3] = 32'h7FF0_0000 | $urandom_range(0, 16'hFFFF);
    synth_corr[3] = 32'h0100_0000 | $urandom_range(0, 16'hFFFF);
    synth_base[6] = 32'h8000_0000 | $urandom_range(0, 16'hFFFF);
    synth_corr[6] = 32'hFF00_0000 | $urandom_range(0, 16'hFFFF);
    for (int table_number = TABLE_CORR_EVEN; table_number <= TABLE_BASE_ODD; table_number++) begin
      words = {};
      for (int w = 0; w < 8; w++) begin
        int point;
        point = 2 * w + (table_number % 2);
        words.push_back(table_number >= TABLE_BASE_EVEN ? synth_base[point] : synth_corr[point]);
      end
      table_write_words(table_number, 0, words);
    end
  endtask

  `include "tb_marlin_sle_cases.svh"
  `include "tb_marlin_sle_control.svh"
  `include "tb_marlin_sle_resets.svh"
  `include "tb_marlin_sle_reset_phases.svh"

  // Run selection and watchdog
  initial begin : run
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    if ($value$plusargs("period_ns=%f", core_period)) begin
      if (core_period < 5.0 || core_period > 100.0) begin
        fail($sformatf("+period_ns=%f is outside 5 to 100 ns", core_period));
      end
    end
    keep_going = $test$plusargs("keep_going");
    trace = $test$plusargs("trace");
    watchdog_ns = watchdog_for(test_name);
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: no verdict after %0.0f ns of +test=%s", watchdog_ns, test_name));
      end
    join_none
    case (test_name)
      "workload": run_workload();
      "sched": run_sched();
      "deskew": run_deskew();
      "resets": run_resets();
      "regport": run_regport();
      default: fail($sformatf("unknown run +test=%s", test_name));
    endcase
    core_edges(4);

    // Register port enable watches
    if (transfer_watches == 0 && $test$plusargs("watch_transfers")) begin
      fail("+watch_transfers given, but no enable watch is bound into sle_regport");
    end else if (transfer_watches == 0) begin
      note("take and req_done not watched between clock edges: this build binds no watch into sle_regport");
    end else if (transfer_moves == 0) begin
      fail($sformatf("%0d enable watches bound, and none saw take or req_done change", transfer_watches));
    end

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", failures);
    end
    $finish;
  end

endmodule
