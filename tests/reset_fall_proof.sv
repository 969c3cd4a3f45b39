// Proof harness for the false path in func mode's SDC: a reset synchronizer that asserts with its
// pin never lowers its output at a clock edge once the pin has been low. Each step is one clock
// edge; a pin low in a step is low somewhere in that cycle, and clears the flip-flops at once.
// make prove-reset-fall proves it for SAMPLED = 0, and make test-prove-reset-fall sees the proof
// fail for SAMPLED = 1, whose output does fall at an edge.
module reset_fall_proof #(
  parameter bit SAMPLED = 1'b0
) (
  input logic clk,
  input logic rst_pin_n
);

  logic rst_n;

  sle_reset_sync #(.SAMPLED(SAMPLED)) dut (
    .clk       (clk),
    .rst_pin_n (rst_pin_n),
    .test_mode (1'b0),
    .rst_n     (rst_n)
  );

  logic was_reset = 1'b0;
  logic prev_pin = 1'b0;
  logic prev_rst_n = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_pin_n) was_reset <= 1'b1;
    prev_pin <= rst_pin_n;
    prev_rst_n <= rst_n;
    // A fall of the output between two steps with the pin high in both is a fall at an edge
    if (was_reset && prev_pin && rst_pin_n && prev_rst_n) assert (rst_n);
  end

endmodule
