// SRAM wrapper: one 512x32 macro with read capture flops at its pins.
//
// The macro drives dout after the falling edge and only until the next rising
// edge, so we capture it at that rising edge into flops placed at the pins. A
// request at edge t therefore gives data after edge t+1, held until the next
// read on that port completes. test_mode deselects both ports.
module sle_sram #(
  parameter bit READ_PORT1 = 1'b1
) (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        p0_en,
  input  logic        p0_we,
  input  logic [8:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  input  logic        p1_en,
  input  logic [8:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  logic        p0_select;
  logic        p1_select;
  logic [31:0] p0_dout;
  logic [31:0] p1_dout;
  logic        p0_read_q;
  logic [31:0] p0_capture_q;

  assign p0_select = p0_en & ~test_mode;
  assign p1_select = READ_PORT1 & p1_en & ~test_mode;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~p0_select),
    .web0   (~p0_we),
    .wmask0 (4'hf),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (p0_dout),
    .clk1   (clk),
    .csb1   (~p1_select),
    .addr1  (p1_addr),
    .dout1  (p1_dout)
  );

  // Port 0 capture
  always_ff @(posedge clk) begin
    p0_read_q <= p0_select & ~p0_we;
  end

  always_ff @(posedge clk) begin
    if (p0_read_q) begin
      p0_capture_q <= p0_dout;
    end
  end

  assign p0_rdata = p0_capture_q;

  // Port 1 capture, left out where nothing reads port 1, so that its dout pins carry no load
  if (READ_PORT1) begin : g_port1
    logic        p1_read_q;
    logic [31:0] p1_capture_q;

    always_ff @(posedge clk) begin
      p1_read_q <= p1_select;
    end

    always_ff @(posedge clk) begin
      if (p1_read_q) begin
        p1_capture_q <= p1_dout;
      end
    end

    assign p1_rdata = p1_capture_q;
  end else begin : g_no_port1
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] unused_dout;
    /* verilator lint_on UNUSEDSIGNAL */

    assign unused_dout = p1_dout;
    assign p1_rdata    = '0;
  end

  // A port 1 read of the word that port 0 writes in the same cycle returns
  // undefined data from the macro. The check waits for a cycle with both
  // ports idle, which the core reset gives, because before reset has acted the
  // engine's state is arbitrary and from all ones both ports hit word 511.
  logic unchecked_q;

  always_ff @(posedge clk) begin
    unchecked_q <= unchecked_q & (p0_select | p1_select);
  end

  always_ff @(posedge clk) begin
    if (!unchecked_q && p0_select && p0_we && p1_select) begin
      assert (p0_addr != p1_addr);
    end
  end

endmodule
