// Deskew: aligns the four lane buffers on the sweep marker.
//
// After a flush we drop words on every lane until a marker shows at a head,
// then wait a fixed window of 10 cycles counted from that first marker, holding
// each lane whose head is a marker. If all four heads are markers when the
// window closes, they leave together as the first aligned word, exactly 10
// cycles after the first marker showed, and from then on all four buffers are
// popped together whenever none is empty. A lane in reset, a full buffer or a
// set with markers on some lanes only sends us back to flush.
module sle_deskew (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [4*14-1:0] head_sample,
  input  logic [3:0]      head_marker,
  input  logic [3:0]      empty,
  input  logic [3:0]      full,
  input  logic [3:0]      lane_in_reset,
  output logic [3:0]      pop,
  output logic            hold,
  output logic            out_valid,
  output logic [4*14-1:0] out_sample,
  output logic            out_marker,
  output logic            aligned,
  output logic            marker_pulse,
  output logic            align_lost_pulse,
  output logic            overflow_pulse
);

  localparam int WINDOW_CYCLES = 10;
  localparam int QUIET_CYCLES  = 8;

  typedef enum logic [1:0] {
    FLUSH,
    SEARCH,
    WINDOW,
    ALIGNED
  } state_t;

  state_t          state_q;
  state_t          state_next;
  logic [3:0]      window_q;
  logic [2:0]      quiet_q;
  logic            hold_q;
  logic            out_valid_q;
  logic [4*14-1:0] out_sample_q;
  logic            out_marker_q;
  logic            align_lost_q;
  logic            overflow_q;

  logic [3:0]      marker_ready;
  logic            fault;
  logic            quiet;
  logic            emit;
  logic            lost;

  assign marker_ready = ~empty & head_marker;
  assign fault        = |lane_in_reset | |full;
  assign quiet        = &empty & ~|lane_in_reset;

  always_comb begin
    state_next = state_q;
    pop        = 4'b0000;
    emit       = 1'b0;
    lost       = 1'b0;
    case (state_q)
      FLUSH: begin
        pop = ~empty;
        if (quiet && quiet_q == 3'(QUIET_CYCLES - 1)) begin
          state_next = SEARCH;
        end
      end

      SEARCH: begin
        if (fault) begin
          state_next = FLUSH;
        end else begin
          pop = ~empty & ~head_marker;
          if (|marker_ready) begin
            state_next = WINDOW;
          end
        end
      end

      WINDOW: begin
        if (fault) begin
          state_next = FLUSH;
        end else if (window_q == 4'(WINDOW_CYCLES - 1)) begin
          if (&marker_ready) begin
            pop        = 4'b1111;
            emit       = 1'b1;
            state_next = ALIGNED;
          end else begin
            lost       = 1'b1;
            state_next = FLUSH;
          end
        end else begin
          pop = ~empty & ~head_marker;
        end
      end

      default: begin
        if (fault) begin
          lost       = 1'b1;
          state_next = FLUSH;
        end else if (~|empty) begin
          pop = 4'b1111;
          if (&head_marker || ~|head_marker) begin
            emit = 1'b1;
          end else begin
            lost       = 1'b1;
            state_next = FLUSH;
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q        <= FLUSH;
      window_q       <= '0;
      quiet_q        <= '0;
      hold_q         <= 1'b1;
      out_valid_q    <= 1'b0;
      out_marker_q   <= 1'b0;
      align_lost_q   <= 1'b0;
      overflow_q     <= 1'b0;
    end else begin
      state_q <= state_next;
      hold_q  <= state_next == FLUSH;

      // Window counted from the cycle the first marker showed
      if (state_q == SEARCH) begin
        window_q <= 4'd1;
      end else begin
        window_q <= window_q + 4'd1;
      end

      if (state_q == FLUSH && quiet) begin
        quiet_q <= quiet_q + 3'd1;
      end else begin
        quiet_q <= '0;
      end

      out_valid_q    <= emit;
      out_marker_q   <= emit & head_marker[0];
      align_lost_q   <= lost;
      overflow_q     <= |full & (state_q != FLUSH);
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      out_sample_q <= head_sample;
    end
  end

  assign hold             = hold_q;
  assign out_valid        = out_valid_q;
  assign out_sample       = out_sample_q;
  assign out_marker       = out_marker_q;
  assign aligned          = state_q == ALIGNED;
  assign marker_pulse     = out_marker_q;
  assign align_lost_pulse = align_lost_q;
  assign overflow_pulse   = overflow_q;

endmodule
