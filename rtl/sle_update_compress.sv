// Carry-save tree of 3:2 compressors: reduces ROWS words to a sum and a carry word, modulo 2^WIDTH.
module sle_update_compress #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS*WIDTH-1:0] rows,
  output logic [WIDTH-1:0]      sum,
  output logic [WIDTH-1:0]      carry
);

  function automatic int rows_after(input int count);
    return 2 * (count / 3) + count % 3;
  endfunction

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int i = 0; i < level; i++) begin
      count = rows_after(count);
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count  = ROWS;
    levels = 0;
    while (count > 2) begin
      count  = rows_after(count);
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int Levels = level_count();

  for (genvar l = 0; l <= Levels; l++) begin : g_level
    localparam int Count = rows_at(l);

    logic [WIDTH-1:0] row [Count];

    if (l == 0) begin : g_input
      for (genvar r = 0; r < Count; r++) begin : g_row
        assign row[r] = rows[r * WIDTH +: WIDTH];
      end
    end else begin : g_reduce
      localparam int Previous = rows_at(l - 1);
      localparam int Groups   = Previous / 3;

      for (genvar g = 0; g < Groups; g++) begin : g_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        // verilator lint_off UNUSEDSIGNAL
        logic [WIDTH-1:0] majority;
        // verilator lint_on UNUSEDSIGNAL

        assign a            = g_level[l - 1].row[3 * g];
        assign b            = g_level[l - 1].row[3 * g + 1];
        assign c            = g_level[l - 1].row[3 * g + 2];
        assign majority     = (a & b) | (a & c) | (b & c);
        assign row[2 * g]     = a ^ b ^ c;
        assign row[2 * g + 1] = {majority[WIDTH-2:0], 1'b0};
      end

      for (genvar r = 0; r < Previous % 3; r++) begin : g_pass
        assign row[2 * Groups + r] = g_level[l - 1].row[3 * Groups + r];
      end
    end
  end

  assign sum = g_level[Levels].row[0];

  if (rows_at(Levels) > 1) begin : g_two
    assign carry = g_level[Levels].row[1];
  end else begin : g_one
    assign carry = '0;
  end

endmodule
