// Vectoring CORDIC giving the phase of (I, Q) in 2^16 steps of a turn.
//
// The vector is first folded into the right half-plane, starting the angle at
// half a turn when I is negative, and then rotated onto the x axis by 16
// micro-rotations, one per register stage. The last stage applies iteration 15
// to the angle alone, since x and y are not needed after it, together with the
// rounding offset.
module sle_cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [17:0] in_i,
  input  logic [17:0] in_q,
  input  logic        in_marker,
  output logic        out_valid,
  output logic [15:0] out_phase,
  output logic        out_marker,
  output logic        busy
);

  localparam int STAGES = 17;

  typedef struct packed {
    logic signed [20:0] x;
    logic signed [20:0] y;
    logic [19:0]        z;
  } vector_t;

  // atan(2^-i) in 2^20 steps of a turn
  function automatic logic [19:0] angle(input int i);
    case (i)
      0:       return 20'd131072;
      1:       return 20'd77376;
      2:       return 20'd40884;
      3:       return 20'd20753;
      4:       return 20'd10417;
      5:       return 20'd5213;
      6:       return 20'd2607;
      7:       return 20'd1304;
      8:       return 20'd652;
      9:       return 20'd326;
      10:      return 20'd163;
      11:      return 20'd81;
      12:      return 20'd41;
      13:      return 20'd20;
      14:      return 20'd10;
      default: return 20'd5;
    endcase
  endfunction

  function automatic vector_t rotate(input vector_t v, input int i);
    vector_t r;
    if (v.y[20]) begin
      r.x = v.x - (v.y >>> i);
      r.y = v.y + (v.x >>> i);
      r.z = v.z - angle(i);
    end else begin
      r.x = v.x + (v.y >>> i);
      r.y = v.y - (v.x >>> i);
      r.z = v.z + angle(i);
    end
    return r;
  endfunction

  vector_t              fold;
  vector_t [STAGES-1:1] stage_next;
  vector_t [STAGES-1:1] stage_q;
  logic [STAGES:1]      valid_q;
  logic [STAGES:1]      marker_q;
  logic [15:0]          rounded;
  logic [15:0]          phase_q;

  // Fold into the right half-plane
  always_comb begin
    if (in_i[17]) begin
      fold.x = -21'($signed(in_i));
      fold.y = -21'($signed(in_q));
      fold.z = 20'h80000;
    end else begin
      fold.x = 21'($signed(in_i));
      fold.y = 21'($signed(in_q));
      fold.z = 20'h00000;
    end
  end

  // Micro-rotations, one per stage
  always_comb begin
    stage_next[1] = fold;
    for (int s = 2; s < STAGES; s++) begin
      stage_next[s] = rotate(stage_q[s-1], s - 2);
    end
  end

  // Iteration 15 on the angle, plus rounding
  assign rounded = 16'((stage_q[STAGES-1].z + (stage_q[STAGES-1].y[20] ? 20'd3 : 20'd13)) >> 4);

  always_ff @(posedge clk) begin
    for (int s = 1; s < STAGES; s++) begin
      stage_q[s] <= stage_next[s];
    end
    phase_q <= rounded;
  end

  // Valid and marker
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q  <= '0;
      marker_q <= '0;
    end else begin
      valid_q  <= {valid_q[STAGES-1:1], in_valid};
      marker_q <= {marker_q[STAGES-1:1], in_marker};
    end
  end

  assign out_valid  = valid_q[STAGES];
  assign out_marker = marker_q[STAGES];
  assign out_phase  = phase_q;
  assign busy       = |valid_q;

endmodule
