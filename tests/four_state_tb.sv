// Four-state reset bench for the marlin_sle RTL, driven by tests/four_state.py
`timescale 1ns / 1ps

module four_state_tb;

  localparam int ResetCycles = 16;
  localparam int SettleCycles = 4;
  localparam int WatchCycles = 200;
  localparam int AckTimeout = 200;
  localparam int MarkerPeriod = 64;
  localparam int AlignTimeout = 400;
  localparam logic [31:0] IdValue = 32'h534C_4531;

  // Clocks, the lanes slightly off core_clk's period so that their phases wander
  logic       core_clk = 1'b0;
  logic       cfg_clk = 1'b0;
  logic [3:0] lane_clk = 4'b0000;

  always #6.25 core_clk = ~core_clk;
  always #10.0 cfg_clk = ~cfg_clk;
  always #6.20 lane_clk[0] = ~lane_clk[0];
  always #6.30 lane_clk[1] = ~lane_clk[1];
  always #6.15 lane_clk[2] = ~lane_clk[2];
  always #6.35 lane_clk[3] = ~lane_clk[3];

  // Inputs, every one of them known from time 0
  logic        core_rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic [3:0]  lane_rst_n = 4'b0000;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [11:0] cfg_addr = 12'h000;
  logic [31:0] cfg_wdata = 32'h0000_0000;
  logic        sweep_trig = 1'b0;

  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [7:0]  status;
  logic [63:0] dac_data;
  logic        dac_valid;
  logic [12:0] scan_out;

  // Lane words, all 0 until the traffic starts. Every lane then sends valid words with a marker
  // every MarkerPeriod words, all lanes from the same index.
  logic        traffic = 1'b0;
  logic [15:0] lane_data [4];
  int          lane_index [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    initial begin
      lane_data[lane] = 16'h0000;
      lane_index[lane] = 0;
    end

    always @(posedge lane_clk[lane]) begin
      if (traffic) begin
        lane_data[lane] <= #1.5 {1'b1, lane_index[lane] % MarkerPeriod == 0, 14'(lane_index[lane] * 37 + lane * 1000)};
        lane_index[lane] <= lane_index[lane] + 1;
      end
    end
  end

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
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (13'h0000),
    .scan_out    (scan_out)
  );

  // Output check
  // Icarus misreports $isunknown on wide concatenations, so each output is checked bit by bit
  logic checking = 1'b0;
  int   samples = 0;
  int   unknowns = 0;

  task automatic check_bits(input string name, input logic [63:0] value, input int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
        unknowns++;
        if (unknowns <= 20) begin
          $display("UNKNOWN %s[%0d] = %b at %0t", name, bit_index, value[bit_index], $realtime);
        end
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      check_bits("dac_valid", {63'd0, dac_valid}, 1);
      check_bits("status", {56'd0, status}, 8);
      check_bits("dac_data", dac_data, 64);
    end
  end

  always @(negedge cfg_clk) begin
    if (checking) begin
      check_bits("cfg_ack", {63'd0, cfg_ack}, 1);
      check_bits("cfg_rdata", {32'd0, cfg_rdata}, 32);
    end
  end

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // One reset can be left out from time 0, for the bench's own failing case
    if ($test$plusargs("never_core_rst_n")) core_rst_n = 1'b1;
    if ($test$plusargs("never_cfg_rst_n")) cfg_rst_n = 1'b1;
    if ($test$plusargs("never_lane0_rst_n")) lane_rst_n[0] = 1'b1;
    if ($test$plusargs("never_lane1_rst_n")) lane_rst_n[1] = 1'b1;
    if ($test$plusargs("never_lane2_rst_n")) lane_rst_n[2] = 1'b1;
    if ($test$plusargs("never_lane3_rst_n")) lane_rst_n[3] = 1'b1;

    // Every reset low for at least 16 cycles of each clock, then released together
    repeat (ResetCycles) @(posedge cfg_clk);
    repeat (ResetCycles) @(posedge core_clk);
    #3.0;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    lane_rst_n = 4'b1111;
    $display("RELEASED at %0t", $realtime);

    // Wait for every synchronizer, then a few cycles of every clock
    fork
      wait (dut.rst_n === 1'b1 && dut.cfg_rst_sync_n === 1'b1 && dut.lane_rst_sync_n === 4'b1111);
      repeat (64) @(posedge cfg_clk);
    join_any
    disable fork;
    if (dut.rst_n !== 1'b1 || dut.cfg_rst_sync_n !== 1'b1 || dut.lane_rst_sync_n !== 4'b1111) begin
      $display("UNKNOWN reset synchronizers core %b cfg %b lanes %b not released at %0t", dut.rst_n,
               dut.cfg_rst_sync_n, dut.lane_rst_sync_n, $realtime);
      unknowns++;
    end
    repeat (SettleCycles) @(posedge cfg_clk);
    repeat (SettleCycles) @(posedge core_clk);
    foreach (lane_clk[lane]) begin
      repeat (SettleCycles) @(posedge lane_clk[lane]);
    end

    // Buffer pointers, which only the resets of both sides clear
    check_bits("lane0 write pointer", {58'd0, dut.u_lane0_fifo.write_gray_q}, 6);
    check_bits("lane1 write pointer", {58'd0, dut.u_lane1_fifo.write_gray_q}, 6);
    check_bits("lane2 write pointer", {58'd0, dut.u_lane2_fifo.write_gray_q}, 6);
    check_bits("lane3 write pointer", {58'd0, dut.u_lane3_fifo.write_gray_q}, 6);
    check_bits("lane0 read pointer", {58'd0, dut.u_lane0_fifo.read_gray_q}, 6);
    check_bits("lane1 read pointer", {58'd0, dut.u_lane1_fifo.read_gray_q}, 6);
    check_bits("lane2 read pointer", {58'd0, dut.u_lane2_fifo.read_gray_q}, 6);
    check_bits("lane3 read pointer", {58'd0, dut.u_lane3_fifo.read_gray_q}, 6);
    checking = 1'b1;
    $display("CHECKING from %0t", $realtime);
    repeat (WatchCycles) @(posedge core_clk);

    // Register read of ID
    @(posedge cfg_clk);
    cfg_addr <= 12'h000;
    cfg_we <= 1'b0;
    cfg_req <= 1'b1;
    begin : wait_ack
      for (int cycle = 0; cycle < AckTimeout; cycle++) begin
        @(posedge cfg_clk);
        if (cfg_ack === 1'b1) begin
          $display("READ ID = %h at %0t", cfg_rdata, $realtime);
          if (cfg_rdata !== IdValue) begin
            $display("ERROR: ID read %h, expected %h", cfg_rdata, IdValue);
          end
          disable wait_ack;
        end
      end
      $display("ERROR: no acknowledge within %0d cfg_clk cycles", AckTimeout);
    end
    cfg_req <= 1'b0;
    repeat (WatchCycles) @(posedge core_clk);

    // Lane traffic, which must align on a marker: a lane whose pointers were never cleared keeps
    // deskew in its flush without driving any output unknown
    traffic = 1'b1;
    begin : wait_marker
      for (int cycle = 0; cycle < AlignTimeout; cycle++) begin
        @(negedge core_clk);
        if (status[3] === 1'b1) begin
          $display("ALIGNED marker at %0t", $realtime);
          disable wait_marker;
        end
      end
      $display("NOT ALIGNED: no MARKER pulse within %0d core cycles of lane traffic", AlignTimeout);
    end
    repeat (WatchCycles) @(posedge core_clk);

    $display("DONE samples %0d unknowns %0d at %0t", samples, unknowns, $realtime);
    $finish;
  end

endmodule
