// Scan shift bench for the marlin_sle netlist, driven by tests/scan_shift.py
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int Chains = 13;
  localparam int MaxCycles = 65536;
  localparam real HalfPeriod = 25.0;

  logic              shift_clk;
  logic [Chains-1:0] scan_in;
  logic [Chains-1:0] scan_out;
  logic [Chains-1:0] pattern [0:MaxCycles-1];
  string             pattern_file;
  int                cycles;

  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [7:0]  status;
  logic [63:0] dac_data;
  logic        dac_valid;

  // Every clock port carries the same 50 ns shift clock, and every reset pin is held released
  marlin_sle dut (
    .lane0_clk   (shift_clk),
    .lane0_rst_n (1'b1),
    .lane0_data  (16'h0000),
    .lane1_clk   (shift_clk),
    .lane1_rst_n (1'b1),
    .lane1_data  (16'h0000),
    .lane2_clk   (shift_clk),
    .lane2_rst_n (1'b1),
    .lane2_data  (16'h0000),
    .lane3_clk   (shift_clk),
    .lane3_rst_n (1'b1),
    .lane3_data  (16'h0000),
    .core_clk    (shift_clk),
    .core_rst_n  (1'b1),
    .cfg_clk     (shift_clk),
    .cfg_rst_n   (1'b1),
    .cfg_req     (1'b0),
    .cfg_we      (1'b0),
    .cfg_addr    (12'h000),
    .cfg_wdata   (32'h0000_0000),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .sweep_trig  (1'b0),
    .status      (status),
    .dac_data    (dac_data),
    .dac_valid   (dac_valid),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("ERROR: +patterns=FILE and +cycles=N are required");
      $finish;
    end
    if (cycles < 1 || cycles > MaxCycles) begin
      $display("ERROR: +cycles=%0d is outside 1 to %0d", cycles, MaxCycles);
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);

    // scan_out is sampled just before each rising edge, so the bit driven in cycle k shows there
    // in cycle k + L for a chain of L flip-flops
    shift_clk = 1'b0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #(HalfPeriod - 1.0);
      $display("OUT %0d %b", cycle, scan_out);
      #1.0;
      shift_clk = 1'b1;
      #HalfPeriod;
      shift_clk = 1'b0;
    end
    $display("DONE %0d", cycles);
    $finish;
  end

endmodule
