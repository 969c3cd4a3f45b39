// Register port load enables against their clocks, bound into sle_regport by make transfer-enables
module tb_marlin_sle_enable_watch #(
  parameter string NAME = "enable",
  parameter string CLOCK = "clock"
) (
  input logic clock,
  input logic reset_n,
  input logic enable,
  input logic cause
);

  import tb_marlin_sle_pkg::*;

  string   where;
  bit      watching = 0;
  bit      excused;
  realtime edge_time = -1.0;
  realtime move_times [$];
  logic    move_values [$];
  realtime cause_times [$];

  initial begin
    where = $sformatf("%m");
    transfer_watches++;
  end

  // The enable loads registers without reset, so a change between edges (an asynchronous clear, say)
  // can reach some of them before an edge and others after it. We report it at the next edge unless
  // it came in that edge's time step, or in the time step of a change of cause, an input pin that may
  // move the enable within its input delay.
  always @(posedge clock) begin
    foreach (move_times[i]) begin
      excused = move_times[i] == $realtime;
      foreach (cause_times[j]) begin
        excused |= move_times[i] == cause_times[j];
      end
      if (!excused) begin
        $display("BENCH FAIL %s: %s went to %b at %0.3f ns, between %s edges", where, NAME, move_values[i], move_times[i],
                 CLOCK);
        $finish;
      end
    end
    move_times = {};
    move_values = {};
    cause_times = {};
    edge_time = $realtime;

    // Before reset has acted the registers are arbitrary
    if (reset_n === 1'b0) begin
      watching = 1;
    end
  end

  always @(enable) begin
    if (watching) begin
      transfer_moves++;
      if ($realtime != edge_time) begin
        move_times.push_back($realtime);
        move_values.push_back(enable);
      end
    end
  end

  always @(cause) begin
    cause_times.push_back($realtime);
  end

endmodule

bind sle_regport tb_marlin_sle_enable_watch #(.NAME("take"), .CLOCK("cfg_clk")) take_watch (
  .clock   (cfg_clk),
  .reset_n (cfg_rst_n),
  .enable  (take),
  .cause   (cfg_req)
);

bind sle_regport tb_marlin_sle_enable_watch #(.NAME("req_done"), .CLOCK("core_clk")) done_watch (
  .clock   (clk),
  .reset_n (rst_n),
  .enable  (req_done),
  .cause   (1'b0)
);
