// Demodulator: removes offset and gain from the four lanes and forms I and Q.
//
// The coupler paths wait for the power monitor p, which scales the offset that
// follows the laser power, before their own gain. Every multiplier takes two
// stages: its partial products are reduced to a sum and a carry word in the
// first, and added, shifted and saturated in the second. Settings are copied
// when a marker enters and follow it down the pipeline, so that words of the
// previous sweep still in flight keep their own settings.
module sle_demod (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [4*14-1:0] offset,
  input  logic [4*16-1:0] gain,
  input  logic [3*16-1:0] couple,
  input  logic            in_valid,
  input  logic [4*14-1:0] in_sample,
  input  logic            in_marker,
  output logic            out_valid,
  output logic [17:0]     out_i,
  output logic [17:0]     out_q,
  output logic            out_marker,
  output logic            busy
);

  localparam int STAGES = 11;
  localparam int ROWS   = 18;

  typedef logic [33:0] word_t;
  typedef struct packed {
    word_t sum;
    word_t carry;
  } pair_t;

  // Wallace-style reduction of the rows to a sum and a carry word. Each step
  // takes the three oldest rows in the queue and appends their sum and carry.
  function automatic pair_t carry_save(input word_t [ROWS-1:0] rows);
    word_t [3*ROWS-5:0] queue;
    for (int k = 0; k < ROWS; k++) begin
      queue[k] = rows[k];
    end
    for (int k = 0; k < ROWS - 2; k++) begin
      queue[ROWS + 2*k]     = queue[3*k] ^ queue[3*k+1] ^ queue[3*k+2];
      queue[ROWS + 2*k + 1] = ((queue[3*k] & queue[3*k+1]) | (queue[3*k] & queue[3*k+2])
                               | (queue[3*k+1] & queue[3*k+2])) << 1;
    end
    return {queue[3*ROWS-6], queue[3*ROWS-5]};
  endfunction

  // Signed partial products are kept at their own width with the sign bit
  // inverted, instead of sign-extended to the full word. Each inversion adds
  // 2^(msb), and one constant row (the bias) takes all of them back.

  // Unsigned 16-bit gain times a signed 18-bit value
  function automatic pair_t multiply_gain(input logic [15:0] gain_value, input logic [17:0] value);
    word_t [ROWS-1:0] rows;
    word_t bias;
    bias = '0;
    for (int j = 0; j < 16; j++) begin
      rows[j] = word_t'({~(gain_value[j] & value[17]), value[16:0] & {17{gain_value[j]}}}) << j;
      bias    = bias - (word_t'(1) << (17 + j));
    end
    rows[16] = bias;
    rows[17] = '0;
    return carry_save(rows);
  endfunction

  // Signed 16-bit power times a signed 16-bit coupling. The top digit of the
  // power subtracts, as the inverted coupling plus one.
  function automatic pair_t multiply_couple(input logic [15:0] power, input logic [15:0] coupling);
    word_t [ROWS-1:0] rows;
    word_t bias;
    bias = '0;
    for (int j = 0; j < 15; j++) begin
      rows[j] = word_t'({~(power[j] & coupling[15]), coupling[14:0] & {15{power[j]}}}) << j;
      bias    = bias - (word_t'(1) << (15 + j));
    end
    rows[15] = word_t'({~(power[15] & ~coupling[15]), ~coupling[14:0] & {15{power[15]}}}) << 15;
    bias     = bias - (word_t'(1) << 30);
    rows[16] = bias;
    rows[17] = word_t'(power[15]) << 15;
    return carry_save(rows);
  endfunction

  // 28378 * value, as 2^15 - 2^12 - 2^8 - 2^5 - 2^2 - 2^1. Each negative
  // term is the inverted value plus one at its shift.
  function automatic pair_t multiply_root3(input logic [16:0] value);
    word_t [ROWS-1:0] rows;
    word_t            negative;
    rows     = '0;
    negative = word_t'({value[16], ~value[15:0]});
    rows[0]  = word_t'({~value[16], value[15:0]}) << 15;
    rows[1]  = negative << 12;
    rows[2]  = negative << 8;
    rows[3]  = negative << 5;
    rows[4]  = negative << 2;
    rows[5]  = negative << 1;
    rows[6]  = word_t'(0) - (word_t'(1) << 31) - (word_t'(1) << 28) - (word_t'(1) << 24)
               - (word_t'(1) << 21) - (word_t'(1) << 18) - (word_t'(1) << 17)
               + word_t'((1 << 12) + (1 << 8) + (1 << 5) + (1 << 2) + (1 << 1));
    return carry_save(rows);
  endfunction

  function automatic logic signed [15:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'sh7fff;
    end else if (value < -20'sd32768) begin
      return 16'sh8000;
    end
    return 16'(value);
  endfunction

  logic [STAGES:1]        valid_q;
  logic [STAGES:1]        marker_q;
  logic                   take_marker;

  // Shadow copies
  logic [4*14-1:0]        offset_q;
  logic [4*14-1:0]        offset_now;
  logic [15:0]            power_gain_q;
  logic [3*16-1:0]        couple_copy_q;
  logic [3*16-1:0]        couple_q;
  logic [3*16-1:0]        gain_copy_q;
  logic [3*16-1:0]        gain_q;

  // Data path
  logic signed [14:0]     centered_q    [4];
  logic signed [14:0]     centered_s2_q [3];
  logic signed [14:0]     centered_s3_q [3];
  logic signed [14:0]     centered_s4_q [3];
  logic signed [14:0]     centered_s5_q [3];
  pair_t                  power_tree;
  logic [30:0]            power_sum_q;
  logic [30:0]            power_carry_q;
  logic signed [30:0]     power_product;
  logic signed [15:0]     power_q;
  pair_t [2:0]            leak_tree;
  logic [31:0]            leak_sum_q   [3];
  logic [31:0]            leak_carry_q [3];
  logic signed [31:0]     leak_product [3];
  logic signed [16:0]     leak_q       [3];
  logic signed [17:0]     clean_q      [3];
  pair_t [2:0]            level_tree;
  logic [33:0]            level_sum_q   [3];
  logic [33:0]            level_carry_q [3];
  logic signed [33:0]     level_product [3];
  logic signed [15:0]     level_q       [3];
  logic signed [17:0]     inphase_q;
  logic signed [17:0]     inphase_s10_q;
  logic signed [17:0]     inphase_s11_q;
  logic signed [16:0]     spread_q;
  pair_t                  quadrature_tree;
  logic [31:0]            quadrature_sum_q;
  logic [31:0]            quadrature_carry_q;
  logic signed [31:0]     quadrature_product;
  logic signed [17:0]     quadrature_q;

  assign take_marker = in_valid & in_marker;

  // Settings copy at the marker
  always_ff @(posedge clk) begin
    if (take_marker) begin
      offset_q      <= offset;
      power_gain_q  <= gain[3*16 +: 16];
      couple_copy_q <= couple;
      gain_copy_q   <= gain[0 +: 3*16];
    end
    if (valid_q[2] && marker_q[2]) begin
      couple_q <= couple_copy_q;
    end
    if (valid_q[5] && marker_q[5]) begin
      gain_q <= gain_copy_q;
    end
  end

  assign offset_now = take_marker ? offset : offset_q;

  // Partial product trees
  always_comb begin
    power_tree = multiply_gain(power_gain_q, 18'(centered_q[3]));
    for (int k = 0; k < 3; k++) begin
      leak_tree[k]  = multiply_couple(power_q, couple_q[16*k +: 16]);
      level_tree[k] = multiply_gain(gain_q[16*k +: 16], clean_q[k]);
    end
    quadrature_tree = multiply_root3(spread_q);
  end

  // Final additions
  always_comb begin
    power_product = power_sum_q + power_carry_q;
    for (int k = 0; k < 3; k++) begin
      leak_product[k]  = leak_sum_q[k] + leak_carry_q[k];
      level_product[k] = level_sum_q[k] + level_carry_q[k];
    end
    quadrature_product = quadrature_sum_q + quadrature_carry_q;
  end

  always_ff @(posedge clk) begin
    // Stage 1: offsets
    for (int k = 0; k < 4; k++) begin
      centered_q[k] <= 15'($signed(in_sample[14*k +: 14])) - 15'($signed(offset_now[14*k +: 14]));
    end

    // Stages 2 and 3: power p = sat16((g3 * d3) >>> 14)
    power_sum_q   <= power_tree.sum[30:0];
    power_carry_q <= power_tree.carry[30:0];
    power_q       <= saturate(20'(power_product >>> 14));

    // Stages 4 and 5: leak e_k = (r_k * p) >>> 15
    for (int k = 0; k < 3; k++) begin
      leak_sum_q[k]   <= leak_tree[k].sum[31:0];
      leak_carry_q[k] <= leak_tree[k].carry[31:0];
      leak_q[k]       <= 17'(leak_product[k] >>> 15);
    end

    // Stage 6: remove the leak
    for (int k = 0; k < 3; k++) begin
      clean_q[k] <= 18'(centered_s5_q[k]) - 18'(leak_q[k]);
    end

    // Stages 7 and 8: v_k = sat16((g_k * (d_k - e_k)) >>> 14)
    for (int k = 0; k < 3; k++) begin
      level_sum_q[k]   <= level_tree[k].sum;
      level_carry_q[k] <= level_tree[k].carry;
      level_q[k]       <= saturate(20'(level_product[k] >>> 14));
    end

    // Stage 9: I and the difference for Q
    inphase_q <= (18'(level_q[0]) <<< 1) - 18'(level_q[1]) - 18'(level_q[2]);
    spread_q  <= 17'(level_q[1]) - 17'(level_q[2]);

    // Stages 10 and 11: Q = (28378 * (v1 - v2)) >>> 14
    quadrature_sum_q   <= quadrature_tree.sum[31:0];
    quadrature_carry_q <= quadrature_tree.carry[31:0];
    quadrature_q       <= 18'(quadrature_product >>> 14);
    inphase_s10_q      <= inphase_q;
    inphase_s11_q      <= inphase_s10_q;

    // Coupler samples waiting for the leak
    for (int k = 0; k < 3; k++) begin
      centered_s2_q[k] <= centered_q[k];
      centered_s3_q[k] <= centered_s2_q[k];
      centered_s4_q[k] <= centered_s3_q[k];
      centered_s5_q[k] <= centered_s4_q[k];
    end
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
  assign out_i      = inphase_s11_q;
  assign out_q      = quadrature_q;
  assign busy       = |valid_q;

endmodule
