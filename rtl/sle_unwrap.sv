// Unwrap: turns the CORDIC phase into error points and writes them to the error bank.
//
// A sweep arms a collection at its first drive word, and the first marker
// within the deadline starts it. For each of the L samples we take the phase
// step less the ideal increment, wrap it to 16 bits and add it to the 32-bit
// unwrapped error u, whose adder has a cycle of its own. The u values of each
// point are summed, scaled by the reciprocal of their count, saturated and
// packed two points a word.
module sle_unwrap (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic        running,
  input  logic        sweep_arm,
  input  logic        sweep_bank,
  input  logic        align_lost,
  input  logic [12:0] length,
  input  logic [31:0] d0,
  input  logic [31:0] d1,
  input  logic        in_valid,
  input  logic [15:0] in_phase,
  input  logic        in_marker,
  output logic        accept,
  output logic        front_enable,
  output logic        err_we,
  output logic        err_bank,
  output logic [8:0]  err_addr,
  output logic [31:0] err_wdata,
  output logic [10:0] points0,
  output logic        ended0,
  output logic        aborted0,
  output logic [10:0] points1,
  output logic        ended1,
  output logic        aborted1,
  output logic        collecting,
  output logic        sweep_aborted_pulse
);

  localparam int STAGES         = 10;
  localparam int DEADLINE       = 192;
  // Words that left deskew before alignment was lost reach us up to 20 cycles
  // after the pulse, through the demodulator and CORDIC, and a new alignment
  // cannot deliver a word before 38 cycles, so we ignore the input for 32.
  localparam int IGNORE_CYCLES  = 32;

  // Per-stage control
  typedef struct packed {
    logic       first;
    logic       last;
    logic [1:0] count;
    logic [9:0] point;
    logic       bank;
  } sample_t;

  typedef struct packed {
    logic close;
    logic aborted;
    logic bank;
  } token_t;

  // Collection control and bank records, on clk
  logic        armed_q;
  logic        armed_bank_q;
  logic [7:0]  deadline_q;
  logic        collect_q;
  logic        collect_bank_q;
  logic [4:0]  ignore_q;
  logic [10:0] points_q  [2];
  logic        ended_q   [2];
  logic        aborted_q [2];
  logic        sweep_aborted_q;

  logic        sample_in;
  logic        start;
  logic        take;
  logic        arm;
  logic        deadline_hit;
  logic        armed_abort;
  logic        final_sample;
  token_t      token_in;

  // Sample position, on the gated clock
  logic [12:0] length_q;
  logic [15:0] d0_high_q;
  logic [31:0] d1_q;
  logic [12:0] position_q;
  logic [9:0]  point_q;
  logic [1:0]  count_q;
  logic [15:0] previous_phase_q;
  logic [15:0] low_q;

  logic [12:0] length_now;
  logic [12:0] position_now;
  logic [9:0]  point_now;
  logic [1:0]  count_now;
  logic [13:0] excess;
  logic        point_done;
  logic [16:0] low_sum;

  // Sample pipeline, on the gated clock
  logic [STAGES:1]        valid_q;
  sample_t [STAGES:1]     sample_q;
  token_t [STAGES+1:1]    token_q;
  logic [15:0]            step_s1_q;
  logic                   carry_s1_q;
  logic [15:0]            step_s2_q;
  logic [15:0]            high_q;
  logic [15:0]            high_next;
  logic [15:0]            wrapped_s3_q;
  logic [31:0]            u_q;
  logic [31:0]            u_next;
  logic [31:0]            history_q [1:3];
  logic [32:0]            sum_a;
  logic [32:0]            sum_b;
  logic [32:0]            sum_a_s5_q;
  logic [32:0]            sum_b_s5_q;
  logic [33:0]            total_s6_q;
  logic [18:0]            clamped;
  logic [18:0]            clamped_s7_q;
  logic [15:0]            plain;
  logic [21:0]            times5_s8_q;
  logic [15:0]            plain_s8_q;
  logic [25:0]            times85_s9_q;
  logic [15:0]            plain_s9_q;
  logic [33:0]            product_s10_q;
  logic [15:0]            plain_s10_q;
  logic [15:0]            error_point;
  logic [15:0]            even_q;
  logic                   err_we_q;
  logic                   err_bank_q;
  logic [8:0]             err_addr_q;
  logic [31:0]            err_wdata_q;

  function automatic logic [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'h7fff;
    end else if (value < -19'sd32768) begin
      return 16'h8000;
    end
    return 16'(value);
  endfunction

  // Admission of samples

  assign sample_in    = in_valid & ~align_lost & (ignore_q == '0);
  assign start        = sample_in & in_marker & armed_q & running;
  assign take         = sample_in & running & (start | collect_q);
  assign arm          = sweep_arm & running;
  assign deadline_hit = armed_q & ~start & (deadline_q == 8'(DEADLINE - 1));
  assign armed_abort  = armed_q & (~running | deadline_hit | (arm & ~start));

  // Point mapping p(n) = floor(n * 1024 / L), kept as n * 1024 mod L
  assign length_now   = start ? length : length_q;
  assign position_now = start ? '0 : position_q;
  assign point_now    = start ? '0 : point_q;
  assign count_now    = start ? '0 : count_q;
  assign excess       = {1'b0, position_now} + 14'd1024 - {1'b0, length_now};
  assign point_done   = ~excess[13];
  assign final_sample = take & ~start & point_done & (point_now == 10'd1023);

  // Low half of the ideal phase D[n] = d0 + n * d1; its carry goes to stage 1
  assign low_sum = start ? {1'b0, d0[15:0]} : {1'b0, low_q} + {1'b0, d1_q[15:0]};

  // A collection closes when its last sample enters or when it is aborted
  always_comb begin
    token_in.close   = final_sample | (collect_q & (~running | align_lost | start));
    token_in.aborted = ~final_sample;
    token_in.bank    = collect_bank_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_q         <= 1'b0;
      armed_bank_q    <= 1'b0;
      deadline_q      <= '0;
      collect_q       <= 1'b0;
      collect_bank_q  <= 1'b0;
      ignore_q        <= '0;
      sweep_aborted_q <= 1'b0;
    end else begin
      // Arming and deadline
      if (arm) begin
        armed_q      <= 1'b1;
        armed_bank_q <= sweep_bank;
        deadline_q   <= '0;
      end else if (start || armed_abort) begin
        armed_q <= 1'b0;
      end
      if (!arm && armed_q) begin
        deadline_q <= deadline_q + 8'd1;
      end

      // Running collection
      if (start) begin
        collect_q      <= 1'b1;
        collect_bank_q <= armed_bank_q;
      end else if (final_sample || ~running || align_lost) begin
        collect_q <= 1'b0;
      end

      if (align_lost) begin
        ignore_q <= 5'(IGNORE_CYCLES - 1);
      end else if (ignore_q != '0) begin
        ignore_q <= ignore_q - 5'd1;
      end

      sweep_aborted_q <= armed_abort | (token_q[STAGES+1].close & token_q[STAGES+1].aborted);
    end
  end

  // Bank records
  for (genvar b = 0; b < 2; b++) begin : g_record
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        points_q[b]  <= '0;
        ended_q[b]   <= 1'b0;
        aborted_q[b] <= 1'b0;
      end else if (arm && sweep_bank == 1'(b)) begin
        points_q[b]  <= '0;
        ended_q[b]   <= 1'b0;
        aborted_q[b] <= 1'b0;
      end else begin
        // Published at the edge that hands the write to the macro, so a read
        // of the new word on port 1 comes at least one cycle after it
        if (err_we_q && err_bank_q == 1'(b)) begin
          points_q[b] <= {10'(err_addr_q) + 10'd1, 1'b0};
        end
        if (token_q[STAGES+1].close && token_q[STAGES+1].bank == 1'(b)) begin
          ended_q[b] <= 1'b1;
          if (token_q[STAGES+1].aborted) begin
            aborted_q[b] <= 1'b1;
          end
        end
        if (armed_abort && armed_bank_q == 1'(b)) begin
          ended_q[b]   <= 1'b1;
          aborted_q[b] <= 1'b1;
        end
      end
    end
  end

  // Stage 0: position, shadow copies and the low half of D

  always_ff @(posedge gated_clk) begin
    if (start) begin
      length_q  <= length;
      d0_high_q <= d0[31:16];
      d1_q      <= d1;
    end
    if (take) begin
      position_q       <= point_done ? excess[12:0] : position_now + 13'd1024;
      point_q          <= point_now + 10'(point_done);
      count_q          <= point_done ? 2'd0 : count_now + 2'd1;
      previous_phase_q <= in_phase;
      low_q            <= low_sum[15:0];
    end
  end

  // Pipeline valid and collection tokens
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q  <= '0;
      token_q  <= '0;
      err_we_q <= 1'b0;
    end else begin
      valid_q[1] <= take;
      valid_q[2] <= valid_q[1];
      valid_q[3] <= valid_q[2];
      valid_q[4] <= valid_q[3];
      valid_q[5] <= valid_q[4] & sample_q[4].last;
      for (int s = 6; s <= STAGES; s++) begin
        valid_q[s] <= valid_q[s-1];
      end
      token_q[1] <= token_in;
      for (int s = 2; s <= STAGES + 1; s++) begin
        token_q[s] <= token_q[s-1];
      end
      err_we_q <= valid_q[STAGES] & sample_q[STAGES].point[0];
    end
  end

  // Stage 1: high half of D, with the carry from the low half
  assign high_next = sample_q[1].first ? d0_high_q : high_q + d1_q[31:16] + 16'(carry_s1_q);

  // Stage 3: u[n] = u[n-1] + x[n], alone in its cycle
  assign u_next = (sample_q[3].first ? 32'd0 : u_q) + 32'($signed(wrapped_s3_q));

  // Stage 4: sum the u values of the point, one to four samples
  always_comb begin
    sum_a = 33'($signed(u_q)) + (sample_q[4].count >= 2'd1 ? 33'($signed(history_q[1])) : 33'd0);
    sum_b = (sample_q[4].count >= 2'd2 ? 33'($signed(history_q[2])) : 33'd0)
          + (sample_q[4].count == 2'd3 ? 33'($signed(history_q[3])) : 33'd0);
  end

  // Stage 6: clamp to 19 bits, which keeps every saturated result saturated
  always_comb begin
    if ($signed(total_s6_q) > 34'sd262143) begin
      clamped = 19'h3ffff;
    end else if ($signed(total_s6_q) < -34'sd262144) begin
      clamped = 19'h40000;
    end else begin
      clamped = total_s6_q[18:0];
    end
  end

  // Stage 7: counts of 1, 2 and 4 scale by a shift
  always_comb begin
    case (sample_q[7].count)
      2'd0:    plain = saturate($signed(clamped_s7_q));
      2'd1:    plain = saturate($signed(clamped_s7_q) >>> 1);
      default: plain = saturate($signed(clamped_s7_q) >>> 2);
    endcase
  end

  // Stage 10: a count of 3 scales by 21845 / 65536
  assign error_point = sample_q[STAGES].count == 2'd2
                       ? saturate(19'($signed(product_s10_q) >>> 16))
                       : plain_s10_q;

  always_ff @(posedge gated_clk) begin
    sample_q[1].first <= start;
    sample_q[1].last  <= point_done;
    sample_q[1].count <= count_now;
    sample_q[1].point <= point_now;
    sample_q[1].bank  <= start ? armed_bank_q : collect_bank_q;
    for (int s = 2; s <= STAGES; s++) begin
      sample_q[s] <= sample_q[s-1];
    end

    // Phase step and the carry of D
    step_s1_q  <= in_phase - previous_phase_q;
    carry_s1_q <= low_sum[16];

    if (valid_q[1]) begin
      high_q <= high_next;
    end
    step_s2_q <= step_s1_q;

    // x = wrap16(phi[n] - phi[n-1] - delta[n]), zero for the first sample
    wrapped_s3_q <= sample_q[2].first ? 16'd0 : step_s2_q - high_q;

    if (valid_q[3]) begin
      u_q <= u_next;
    end

    // u values of the last three samples
    if (valid_q[4]) begin
      history_q[1] <= u_q;
      history_q[2] <= history_q[1];
      history_q[3] <= history_q[2];
    end
    sum_a_s5_q <= sum_a;
    sum_b_s5_q <= sum_b;

    total_s6_q   <= 34'($signed(sum_a_s5_q)) + 34'($signed(sum_b_s5_q));
    clamped_s7_q <= clamped;

    // 21845 = 5 * 17 * 257
    times5_s8_q   <= 22'($signed(clamped_s7_q)) + (22'($signed(clamped_s7_q)) << 2);
    plain_s8_q    <= plain;
    times85_s9_q  <= 26'($signed(times5_s8_q)) + (26'($signed(times5_s8_q)) << 4);
    plain_s9_q    <= plain_s8_q;
    product_s10_q <= 34'($signed(times85_s9_q)) + (34'($signed(times85_s9_q)) << 8);
    plain_s10_q   <= plain_s9_q;

    // Two points a word
    if (valid_q[STAGES] && !sample_q[STAGES].point[0]) begin
      even_q <= error_point;
    end
    err_bank_q  <= sample_q[STAGES].bank;
    err_addr_q  <= sample_q[STAGES].point[9:1];
    err_wdata_q <= {error_point, even_q};
  end

  // A collection counts as running until its last word is written
  always_comb begin
    collecting = collect_q;
    for (int s = 1; s <= STAGES + 1; s++) begin
      collecting = collecting | token_q[s].close;
    end
  end

  assign accept              = armed_q | collect_q;
  assign front_enable        = armed_q | collect_q | (|valid_q) | err_we_q | collecting;
  assign err_we              = err_we_q;
  assign err_bank            = err_bank_q;
  assign err_addr            = err_addr_q;
  assign err_wdata           = err_wdata_q;
  assign points0             = points_q[0];
  assign ended0              = ended_q[0];
  assign aborted0            = aborted_q[0];
  assign points1             = points_q[1];
  assign ended1              = ended_q[1];
  assign aborted1            = aborted_q[1];
  assign sweep_aborted_pulse = sweep_aborted_q;

endmodule
