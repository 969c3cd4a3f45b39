// Resets asserted at chosen phases of the register port and SRAM traffic (included in tb_marlin_sle)

  // Offsets from a rising edge, in ns, down to 1 ps, the time precision, from the edge itself
  real edge_phases [$] = '{0.001, 0.1, 1.5, 3.0, 4.5, 6.0, 7.5, 9.0, 10.5, 12.0, 12.4, 12.499};
  real near_edge [$] = '{-0.5, -0.05, -0.001, 0.0, 0.001, 0.05, 0.5};

  task automatic at_time(input realtime when);
    if (when > $realtime) begin
      #(when - $realtime);
    end
  endtask

  // cfg_clk rising edges in (after, last]
  function automatic int cfg_edges_between(input realtime first_edge, input realtime after, input realtime last);
    int count;
    count = 0;
    for (realtime edge_time = first_edge; edge_time <= last + 0.0001; edge_time += CFG_PERIOD) begin
      if (edge_time > after) begin
        count++;
      end
    end
    return count;
  endfunction

  realtime core_released = 0;

  task automatic core_reset_for(input int cycles);
    core_released = 1.0e9;
    repeat (cycles) @(posedge core_clk);
    #(0.3 * core_period);
    core_rst_n = 1;
    core_released = $realtime;
  endtask

  // Request against the start of a core reset. The reset falls at a phase between cfg edges n and
  // n+1 and the request is raised after edge n+1, so it must wait for the reset to end and then be
  // carried out once. Odd rounds write TABLE_DATA, whose TABLE_INDEX step shows a second write.
  task automatic request_in_core_reset();
    real phases [$] = '{0.001, 0.5, 2.5, 4.5, 7.0, 9.5, 12.0, 14.5, 17.0, 19.5, 19.999};
    foreach (phases[round]) begin
      realtime asserted;
      bit table_write;
      logic [31:0] value;
      logic [31:0] data;
      logic [31:0] words [$];
      int start_count;
      table_write = round % 2;
      value = table_write ? (32'h3C5A_0000 | round) : 32'd5;
      if (table_write) begin
        table_write_words(TABLE_ERR0, 0, '{32'h0F0F_0000 | round});
      end else begin
        reg_write(ADDR_TABLE_SELECT, 32'd2);
      end
      align_cfg_phase();
      repeat (round % 5 + 1) @(posedge cfg_clk);
      asserted = $realtime + phases[round];
      at_time(asserted);
      core_rst_n = 0;
      fork
        core_reset_for(16);
      join_none
      @(posedge cfg_clk);
      #(CFG_LAUNCH);
      start_count = ack_count;
      raise_request(1, table_write ? ADDR_TABLE_DATA : ADDR_TABLE_SELECT, value);
      finish_request(start_count, table_write ? ADDR_TABLE_DATA : ADDR_TABLE_SELECT, data);
      if (ack_time < core_released) begin
        fail($sformatf("request in a core reset: write raised after the reset fell %0.3f ns past a cfg edge acknowledged at %0.1f ns, before the reset ended",
                       phases[round], ack_time));
      end
      wait (core_rst_n);
      core_edges(8);
      if (table_write) begin
        reg_expect(ADDR_TABLE_INDEX, 32'd1, $sformatf("request in a core reset: TABLE_DATA write after a reset that fell %0.3f ns past a cfg edge",
                                                      phases[round]));
        table_read_words(TABLE_ERR0, 0, 1, words);
        if (words[0] !== value) begin
          fail($sformatf("request in a core reset: err0 word 0 reads 0x%08h after a TABLE_DATA write of 0x%08h, reset %0.3f ns past a cfg edge",
                         words[0], value, phases[round]));
        end
      end else begin
        reg_expect(ADDR_TABLE_SELECT, value, $sformatf("request in a core reset: TABLE_SELECT write after a reset that fell %0.3f ns past a cfg edge",
                                                       phases[round]));
      end
    end
  endtask

  // Request raised just before a core reset, which falls at a phase around the request's taking
  // edge. Each outcome that the interface lists must show as a whole: completed before the reset,
  // aborted with cfg_ack 3 to 5 cfg edges after the reset falls (6 with a late synchronizer) and
  // nothing carried out, or held and carried out once after the reset. A request whose taking edge
  // comes after the reset cannot have been served, so it can only be aborted or held.
  task automatic request_before_core_reset();
    real offsets [$] = '{-15.0, -10.0, -5.0, -1.0, -0.001, 0.001, 1.0, 10.0, 19.999, 30.0, 45.0};
    int outcomes [3];
    outcomes = '{0, 0, 0};
    foreach (offsets[round]) begin
      realtime take_edge;
      realtime asserted;
      realtime acknowledged;
      bit table_write;
      logic [31:0] value;
      logic [31:0] data;
      logic [31:0] index;
      logic [31:0] words [$];
      int start_count;
      int edges;
      string what;
      table_write = round % 2;
      value = table_write ? (32'h5AC3_0000 | round) : 32'd5;
      what = $sformatf("request before a core reset: %s write with the reset %0.3f ns from its taking edge",
                       table_write ? "TABLE_DATA" : "TABLE_SELECT", offsets[round]);
      if (table_write) begin
        table_write_words(TABLE_ERR0, 0, '{32'h0F0F_1000 | round});
      end else begin
        reg_write(ADDR_TABLE_SELECT, 32'd2);
      end
      align_cfg_phase();
      repeat (round % 5 + 1) @(posedge cfg_clk);
      take_edge = $realtime + CFG_PERIOD;
      #(CFG_LAUNCH);
      start_count = ack_count;
      raise_request(1, table_write ? ADDR_TABLE_DATA : ADDR_TABLE_SELECT, value);
      asserted = take_edge + offsets[round];
      fork
        begin
          at_time(asserted);
          core_rst_n = 0;
          core_reset_for(16);
        end
      join_none
      finish_request(start_count, table_write ? ADDR_TABLE_DATA : ADDR_TABLE_SELECT, data);
      acknowledged = ack_time;
      at_time(asserted + 0.001);
      wait (core_rst_n);
      core_edges(8);
      reg_read(ADDR_TABLE_INDEX, index);
      reg_read(ADDR_TABLE_SELECT, data);
      table_read_words(TABLE_ERR0, 0, 1, words);
      edges = cfg_edges_between(take_edge, asserted, acknowledged - CFG_PERIOD / 2.0);
      if (acknowledged >= core_released) begin
        outcomes[2]++;
        if (table_write && (index != 1 || words[0] !== value)) begin
          fail($sformatf("%s, acknowledged after the reset: TABLE_INDEX %0d, err0 word 0 0x%08h", what, index, words[0]));
        end else if (!table_write && data != value) begin
          fail($sformatf("%s, acknowledged after the reset: TABLE_SELECT reads %0d", what, data));
        end
      end else if (acknowledged > asserted) begin
        outcomes[1]++;
        if (edges > 6 || (offsets[round] < 0.0 && edges < 3)) begin
          fail($sformatf("%s: acknowledged %0d cfg edges into the reset, documented 3 to 6", what, edges));
        end
        if (index != 0 || data != 0) begin
          fail($sformatf("%s, aborted: TABLE_INDEX %0d, TABLE_SELECT %0d after the reset", what, index, data));
        end
      end else begin
        outcomes[0]++;
        if (offsets[round] < 0.0) begin
          fail($sformatf("%s: acknowledged before the reset, which fell ahead of the taking edge", what));
        end
      end
    end
    note($sformatf("request before a core reset: %0d done before, %0d aborted, %0d held over", outcomes[0], outcomes[1],
                   outcomes[2]));
  endtask

  // Correction tables against a core reset in mid-cycle. With GAMMA 0 every correction write
  // stores the word it read, so a learning pass leaves the tables as they are, and any word that
  // changes was written at a wrong address. We load a distinct word at every point beyond the first
  // 16, which the drive word check uses, and stop each run with a core reset at another drive cycle
  // of sweep 1 and another phase of core_clk.
  function automatic logic [31:0] correction_pattern(input int point);
    return 32'h0100_0000 ^ (32'(point) * 32'h0002_0005);
  endfunction

  task automatic core_reset_in_correction_writes();
    logic [31:0] words [$];
    logic [31:0] expected [2][512];
    reg_write(ADDR_GAMMA, 32'h0);
    for (int t = 0; t < 2; t++) begin
      words = {};
      for (int w = 0; w < 512; w++) begin
        expected[t][w] = (w < 8) ? synth_corr[2 * w + t] : correction_pattern(2 * w + t);
        if (w >= 8) begin
          words.push_back(expected[t][w]);
        end
      end
      table_write_words(TABLE_CORR_EVEN + t, 8, words);
    end

    foreach (edge_phases[round]) begin
      int offset;
      offset = 30 + round * 89;
      reset_drive_tracking();
      auto_on = 1;
      start_engine($sformatf("start before core reset %0d in the correction writes", round + 1));
      while (!(drive_sweep == 1 && drive_offset >= offset)) begin
        @(negedge core_clk);
        if (drive_sweep > 1) begin
          fail("correction writes: sweep 1 passed before its core reset");
          return;
        end
      end
      if (write_count[1] == 0) begin
        fail($sformatf("correction writes: no UPDATE_WRITING in the first %0d drive cycles of sweep 1", offset));
      end
      @(posedge core_clk);
      #(edge_phases[round]);
      auto_on = 0;
      drive_cut_ok = 1;
      core_rst_n = 0;
      core_reset_for(16);
      core_edges(8);
      drive_cut_ok = 0;
    end
    flags_clear();

    for (int t = 0; t < 2; t++) begin
      int wrong;
      wrong = 0;
      table_read_words(TABLE_CORR_EVEN + t, 0, 512, words);
      foreach (words[w]) begin
        if (words[w] !== expected[t][w]) begin
          wrong++;
          if (wrong <= 4) begin
            fail($sformatf("correction writes: point %0d reads 0x%08h after core resets in mid-cycle, expected 0x%08h",
                           2 * w + t, words[w], expected[t][w]));
          end
        end
      end
    end
  endtask

  // A TABLE_DATA write to base_odd word 300 with a core reset at every phase of each core cycle of
  // the access. Only that word may change, and err0 word 0, where a request held over the reset
  // lands once TABLE_SELECT and TABLE_INDEX are back at 0. A select or index bit cleared at the
  // wrong moment can only reach a table and word whose set bits are among those of 7 and 300.
  task automatic core_reset_in_table_write();
    int indices [$];
    logic [31:0] values [$];
    logic [31:0] words [$];
    int written;
    for (int i = 0; i < 512; i++) begin
      if ((i & ~300) == 0) begin
        indices.push_back(i);
      end
    end
    for (int t = 0; t < 8; t++) begin
      foreach (indices[i]) begin
        table_write_words(t, indices[i], '{table_pattern(t, indices[i])});
      end
    end

    written = 0;
    for (int cycle = 0; cycle < 12; cycle++) begin
      foreach (edge_phases[p]) begin
        realtime first_edge;
        logic [31:0] data;
        int start_count;
        reg_write(ADDR_TABLE_SELECT, TABLE_BASE_ODD);
        reg_write(ADDR_TABLE_INDEX, 300);
        values.push_back(32'hB000_0000 | (cycle << 8) | p);
        align_cfg_phase();
        start_count = ack_count;
        raise_request(1, ADDR_TABLE_DATA, values[$]);
        @(posedge core_clk);
        first_edge = $realtime;
        fork
          begin
            at_time(first_edge + cycle * core_period + edge_phases[p]);
            core_rst_n = 0;
            core_reset_for(16);
          end
        join_none
        finish_request(start_count, ADDR_TABLE_DATA, data);
        at_time(first_edge + cycle * core_period + edge_phases[p] + 0.001);
        wait (core_rst_n);
        core_edges(8);
        written++;
      end
    end

    for (int t = 0; t < 8; t++) begin
      foreach (indices[i]) begin
        bit may_change;
        table_read_words(t, indices[i], 1, words);
        may_change = (t == TABLE_BASE_ODD && indices[i] == 300) || (t == TABLE_ERR0 && indices[i] == 0);
        if (words[0] !== table_pattern(t, indices[i]) && !(may_change && words[0] inside {values})) begin
          fail($sformatf("table write: table %0d word %0d reads 0x%08h after %0d core resets in a write to table 7 word 300, expected 0x%08h",
                         t, indices[i], words[0], written, table_pattern(t, indices[i])));
        end
      end
    end

    // Words 0 and 4 hold drive points that later sweeps check
    for (int t = TABLE_CORR_EVEN; t <= TABLE_BASE_ODD; t++) begin
      words = {};
      for (int w = 0; w < 8; w++) begin
        words.push_back(t >= TABLE_BASE_EVEN ? synth_base[2 * w + t % 2] : synth_corr[2 * w + t % 2]);
      end
      table_write_words(t, 0, words);
    end
  endtask

  // cfg reset at the edge that takes a write. The previous request wrote other bits to another
  // address, so a write mixed from the two, or one the controller never raised, shows in a register.
  task automatic cfg_reset_at_take();
    logic [11:0] watched [$];
    logic [31:0] shadow [$];
    watched = plain_registers;
    watched.push_back(ADDR_CONTROL);
    watched.push_back(ADDR_LENGTH);
    watched.push_back(ADDR_FLAGS);
    foreach (watched[i]) begin
      logic [31:0] data;
      reg_read(watched[i], data);
      shadow.push_back(data);
    end

    for (int round = 0; round < 2 * near_edge.size(); round++) begin
      realtime take_edge;
      logic [31:0] value;
      logic [31:0] data;
      value = 32'hC3C3_3C00 | round;
      reg_write(ADDR_COUPLE0, 32'h0000_5A5A);
      foreach (watched[i]) begin
        if (watched[i] == ADDR_COUPLE0) begin
          shadow[i] = 32'h0000_5A5A;
        end
      end
      align_cfg_phase();
      repeat (round % 5 + 1) @(posedge cfg_clk);
      take_edge = $realtime + CFG_PERIOD;
      #(CFG_LAUNCH);
      raise_request(1, ADDR_D1, value);
      at_time(take_edge + near_edge[round % near_edge.size()] + (round >= near_edge.size() ? CFG_PERIOD : 0.0));
      cfg_rst_n = 0;
      access_open = 0;

      // The controller drops its request at its own launch time, within the input delay, so that only
      // the reset can move take between edges
      cfg_edges(1);
      drop_request();
      cfg_edges(15);
      cfg_rst_n = 1;
      cfg_edges(8);

      foreach (watched[i]) begin
        reg_read(watched[i], data);
        if (watched[i] == ADDR_D1 && (data == value || data == shadow[i])) begin
          shadow[i] = data;
        end else if (data !== shadow[i]) begin
          fail($sformatf("cfg reset at a take: register 0x%03h reads 0x%08h, last written 0x%08h, after a reset %0.3f ns from the %s edge of a D1 write",
                         watched[i], data, shadow[i], near_edge[round % near_edge.size()],
                         round >= near_edge.size() ? "second" : "taking"));
        end
      end
    end
  endtask

  // Core reset at the edge that serves a read. The previous read returned the complement, so a
  // word partly left from it shows in cfg_rdata.
  task automatic core_reset_at_serve();
    for (int cycle = 0; cycle < 10; cycle++) begin
      foreach (near_edge[p]) begin
        realtime first_edge;
        logic [31:0] data;
        int start_count;
        reg_write(ADDR_D0, ~ID_VALUE);
        reg_expect(ADDR_ID, ID_VALUE, "core reset at a serve: ID read before the reset");
        align_cfg_phase();
        start_count = ack_count;
        raise_request(0, ADDR_D0, 32'h0);
        @(posedge core_clk);
        first_edge = $realtime;
        fork
          begin
            at_time(first_edge + (cycle + 1) * core_period + near_edge[p]);
            core_rst_n = 0;
            core_reset_for(16);
          end
        join_none
        finish_request(start_count, ADDR_D0, data);
        if (data !== ~ID_VALUE && data !== 32'h0) begin
          fail($sformatf("core reset at a serve: D0 read returned 0x%08h, written 0x%08h, previous read 0x%08h, reset %0.3f ns from core edge %0d of the access",
                         data, ~ID_VALUE, ID_VALUE, near_edge[p], cycle + 1));
        end
        at_time(first_edge + (cycle + 1) * core_period + near_edge[p] + 0.001);
        wait (core_rst_n);
        core_edges(8);
      end
    end
  endtask
