// Elastic buffer of one lane: 32 words written on the lane clock, read on core_clk.
//
// Both pointers are 6-bit Gray codes that cross through two-flop
// synchronizers. A pointer only ever moves one Gray step at a time while the
// other side is out of reset, so a reset of one side leaves both pointers in
// place and the read side empties the buffer by catching up with the write
// pointer. Each side clears its own pointer only while it is in reset and sees
// the other side in reset too.
module sle_lane_fifo (
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic [15:0] lane_data,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        pop,
  output logic [13:0] head_sample,
  output logic        head_marker,
  output logic        empty,
  output logic        full,
  output logic        lane_in_reset
);

  logic [15:0] word_q;
  logic        lane_live_q;
  logic [5:0]  write_pointer_q;
  logic [5:0]  write_gray_q;
  logic [5:0]  write_pointer_next;
  logic [14:0] storage_q [32];
  logic [5:0]  read_gray_lane;
  logic        core_live_lane;
  logic        hold_lane;
  logic        lane_full;
  logic        write;

  logic        core_live_q;
  logic [5:0]  read_pointer_q;
  logic [5:0]  read_gray_q;
  logic [5:0]  read_pointer_next;
  logic [5:0]  write_gray_core;
  logic        lane_live_core;
  logic        advance;

  // Lane side

  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      word_q      <= '0;
      lane_live_q <= 1'b0;
    end else begin
      word_q      <= lane_data;
      lane_live_q <= 1'b1;
    end
  end

  // The pointer and reset-state synchronizers are never reset, so that each
  // side keeps tracking the other through its own reset.
  sle_sync #(.WIDTH(6)) u_read_sync (
    .clk   (lane_clk),
    .rst_n (1'b1),
    .d     (read_gray_q),
    .q     (read_gray_lane)
  );

  sle_sync u_core_live_sync (
    .clk   (lane_clk),
    .rst_n (1'b1),
    .d     (core_live_q),
    .q     (core_live_lane)
  );

  sle_sync u_hold_sync (
    .clk   (lane_clk),
    .rst_n (1'b1),
    .d     (hold),
    .q     (hold_lane)
  );

  // Full as the writer sees it
  assign lane_full = write_gray_q == {~read_gray_lane[5:4], read_gray_lane[3:0]};

  // word_q is cleared while the lane is in reset, so its valid bit also
  // keeps a lane in reset from writing.
  assign write          = word_q[15] & ~hold_lane & ~lane_full;
  assign write_pointer_next = write_pointer_q + 6'd1;

  always_ff @(posedge lane_clk) begin
    if (!lane_live_q && !core_live_lane) begin
      write_pointer_q  <= '0;
      write_gray_q <= '0;
    end else if (write) begin
      write_pointer_q  <= write_pointer_next;
      write_gray_q <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  always_ff @(posedge lane_clk) begin
    if (write) begin
      storage_q[write_pointer_q[4:0]] <= word_q[14:0];
    end
  end

  // Core side

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_live_q <= 1'b0;
    end else begin
      core_live_q <= 1'b1;
    end
  end

  sle_sync #(.WIDTH(6)) u_write_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (write_gray_q),
    .q     (write_gray_core)
  );

  sle_sync u_lane_live_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (lane_live_q),
    .q     (lane_live_core)
  );

  assign empty         = read_gray_q == write_gray_core;
  assign full          = write_gray_core == {~read_gray_q[5:4], read_gray_q[3:0]};
  assign lane_in_reset = ~lane_live_core;

  // Drain while either side is in reset, and on every pop
  assign advance       = (pop | ~core_live_q | ~lane_live_core) & ~empty;
  assign read_pointer_next = read_pointer_q + 6'd1;

  always_ff @(posedge clk) begin
    if (!core_live_q && !lane_live_core) begin
      read_pointer_q  <= '0;
      read_gray_q <= '0;
    end else if (advance) begin
      read_pointer_q  <= read_pointer_next;
      read_gray_q <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // Entries up to the synchronized write pointer are stable
  assign head_sample = storage_q[read_pointer_q[4:0]][13:0];
  assign head_marker = storage_q[read_pointer_q[4:0]][14];

endmodule
