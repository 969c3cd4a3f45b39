// The registers take one request at a time from the register port and answer it with req_done.
// Configuration registers sit on their own gated clock, which opens only for a register write.
// TABLE_DATA reaches port 0 of the selected SRAM while the engine is stopped, a write one cycle
// after the request and a read three cycles after, and moves TABLE_INDEX when it completes.
module sle_regs #(
  parameter int FILTER_TAPS = 5
) (
  input  logic                      clk,
  input  logic                      gated_clk,
  input  logic                      rst_n,
  input  logic                      req_valid,
  input  logic                      req_we,
  input  logic [11:0]               req_addr,
  input  logic [31:0]               req_wdata,
  output logic                      req_done,
  output logic [31:0]               req_rdata,
  output logic                      regs_enable,
  output logic                      running,
  output logic                      start,
  output logic                      cancel,
  output logic [12:0]               length,
  output logic                      length_write,
  output logic [6:0]                advance,
  output logic [15:0]               alpha,
  output logic [15:0]               gamma,
  output logic [31:0]               d0,
  output logic [31:0]               d1,
  output logic [FILTER_TAPS*16-1:0] taps,
  output logic [4*14-1:0]           offset,
  output logic [4*16-1:0]           gain,
  output logic [3*16-1:0]           couple,
  input  logic                      divider_busy,
  input  logic                      window_loaded,
  input  logic                      ready,
  input  logic                      sweeping,
  input  logic                      aligned,
  input  logic                      collecting,
  input  logic                      update_busy,
  input  logic [10:0]               points0,
  input  logic                      ended0,
  input  logic                      aborted0,
  input  logic [10:0]               points1,
  input  logic                      ended1,
  input  logic                      aborted1,
  input  logic                      sweep_start,
  input  logic [7:0]                flag_set,
  output logic [7:0]                flags,
  output logic                      tbl_en,
  output logic                      tbl_we,
  output logic [2:0]                tbl_sel,
  output logic [8:0]                tbl_addr,
  output logic [31:0]               tbl_wdata,
  input  logic [31:0]               tbl_rdata
);

  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CONTROL      = 12'h001;
  localparam logic [11:0] ADDR_STATUS       = 12'h002;
  localparam logic [11:0] ADDR_FLAGS        = 12'h003;
  localparam logic [11:0] ADDR_SWEEP_COUNT  = 12'h004;
  localparam logic [11:0] ADDR_POINTS       = 12'h005;
  localparam logic [11:0] ADDR_LENGTH       = 12'h010;
  localparam logic [11:0] ADDR_ADVANCE      = 12'h011;
  localparam logic [11:0] ADDR_ALPHA        = 12'h012;
  localparam logic [11:0] ADDR_GAMMA        = 12'h013;
  localparam logic [11:0] ADDR_D0           = 12'h014;
  localparam logic [11:0] ADDR_D1           = 12'h015;
  localparam logic [11:0] ADDR_TABLE_SELECT = 12'h030;
  localparam logic [11:0] ADDR_TABLE_INDEX  = 12'h031;
  localparam logic [11:0] ADDR_TABLE_DATA   = 12'h032;

  // Groups of four or more, matched on the upper address bits
  localparam logic [9:0] GROUP_OFFSET = 10'h008;
  localparam logic [9:0] GROUP_GAIN   = 10'h009;
  localparam logic [9:0] GROUP_COUPLE = 10'h00a;
  localparam logic [11:0] ADDR_TAP0   = 12'h040;

  localparam logic [31:0] ID_VALUE = 32'h534c4531;

  localparam int FLAG_ACCESS_REFUSED = 1;
  localparam int FLAG_BAD_LENGTH     = 7;

  localparam logic [12:0] LENGTH_MIN = 13'd1024;
  localparam logic [12:0] LENGTH_MAX = 13'd4096;

  // Address decode
  logic write;
  logic read;

  assign write = req_valid & req_we;
  assign read  = req_valid & ~req_we;

  logic                   in_offset;
  logic                   in_gain;
  logic                   in_couple;
  logic [FILTER_TAPS-1:0] in_tap;

  assign in_offset = req_addr[11:2] == GROUP_OFFSET;
  assign in_gain   = req_addr[11:2] == GROUP_GAIN;
  assign in_couple = (req_addr[11:2] == GROUP_COUPLE) & (req_addr[1:0] != 2'd3);

  for (genvar i = 0; i < FILTER_TAPS; i++) begin : g_tap_decode
    assign in_tap[i] = req_addr == ADDR_TAP0 + 12'(i);
  end

  logic running_q;

  logic control_write;
  logic start_request;
  logic start_refused;
  logic start_accepted;
  logic stop;

  assign control_write  = write & (req_addr == ADDR_CONTROL);
  assign start_request  = control_write & req_wdata[0] & ~running_q;
  assign start_refused  = start_request & divider_busy;
  assign start_accepted = start_request & ~start_refused;
  assign stop           = control_write & ~req_wdata[0];

  logic length_access;
  logic length_in_range;
  logic length_accepted;
  logic length_refused;
  logic length_bad;
  logic advance_access;
  logic advance_accepted;
  logic advance_refused;

  assign length_access    = write & (req_addr == ADDR_LENGTH);
  assign length_in_range  = (req_wdata[12:0] >= LENGTH_MIN) & (req_wdata[12:0] <= LENGTH_MAX);
  assign length_refused   = length_access & running_q;
  assign length_bad       = length_access & ~running_q & ~length_in_range;
  assign length_accepted  = length_access & ~running_q & length_in_range;
  assign advance_access   = write & (req_addr == ADDR_ADVANCE);
  assign advance_refused  = advance_access & running_q;
  assign advance_accepted = advance_access & ~running_q;

  logic table_access;
  logic table_accepted;
  logic table_refused;

  assign table_access   = req_valid & (req_addr == ADDR_TABLE_DATA);
  assign table_accepted = table_access & ~running_q;
  assign table_refused  = table_access & running_q;

  // Engine control
  logic start_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      start_q   <= 1'b0;
    end else begin
      if (start_accepted) begin
        running_q <= 1'b1;
      end else if (stop) begin
        running_q <= 1'b0;
      end
      start_q <= start_accepted;
    end
  end

  assign running = running_q;
  assign start   = start_q;

  // Configuration, clocked only on register writes
  logic [12:0] length_q;
  logic [6:0]  advance_q;
  logic [15:0] alpha_q;
  logic [15:0] gamma_q;
  logic [31:0] d0_q;
  logic [31:0] d1_q;
  logic [13:0] offset_q [4];
  logic [15:0] gain_q [4];
  logic [15:0] couple_q [3];
  logic [15:0] tap_q [FILTER_TAPS];
  logic [2:0]  table_select_q;

  assign regs_enable = write;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      length_q       <= LENGTH_MIN;
      advance_q      <= '0;
      alpha_q        <= '0;
      gamma_q        <= '0;
      d0_q           <= '0;
      d1_q           <= '0;
      table_select_q <= '0;
      for (int k = 0; k < 4; k++) begin
        offset_q[k] <= '0;
        gain_q[k]   <= 16'h4000;
      end
      for (int k = 0; k < 3; k++) begin
        couple_q[k] <= '0;
      end
      for (int i = 0; i < FILTER_TAPS; i++) begin
        tap_q[i] <= '0;
      end
    end else if (write) begin
      if (length_accepted) begin
        length_q <= req_wdata[12:0];
      end
      if (advance_accepted) begin
        advance_q <= req_wdata[6:0];
      end
      if (req_addr == ADDR_ALPHA) begin
        alpha_q <= req_wdata[15:0];
      end
      if (req_addr == ADDR_GAMMA) begin
        gamma_q <= req_wdata[15:0];
      end
      if (req_addr == ADDR_D0) begin
        d0_q <= req_wdata;
      end
      if (req_addr == ADDR_D1) begin
        d1_q <= req_wdata;
      end
      if (req_addr == ADDR_TABLE_SELECT) begin
        table_select_q <= req_wdata[2:0];
      end
      if (in_offset) begin
        offset_q[req_addr[1:0]] <= req_wdata[13:0];
      end
      if (in_gain) begin
        gain_q[req_addr[1:0]] <= req_wdata[15:0];
      end
      if (in_couple) begin
        couple_q[req_addr[1:0]] <= req_wdata[15:0];
      end
      for (int i = 0; i < FILTER_TAPS; i++) begin
        if (in_tap[i]) begin
          tap_q[i] <= req_wdata[15:0];
        end
      end
    end
  end

  logic length_write_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length_write_q <= 1'b0;
    end else begin
      length_write_q <= length_accepted;
    end
  end

  assign length       = length_q;
  assign length_write = length_write_q;
  assign advance      = advance_q;
  assign alpha        = alpha_q;
  assign gamma        = gamma_q;
  assign d0           = d0_q;
  assign d1           = d1_q;

  for (genvar k = 0; k < 4; k++) begin : g_lane
    assign offset[14*k +: 14] = offset_q[k];
    assign gain[16*k +: 16]   = gain_q[k];
  end

  for (genvar k = 0; k < 3; k++) begin : g_couple
    assign couple[16*k +: 16] = couple_q[k];
  end

  for (genvar i = 0; i < FILTER_TAPS; i++) begin : g_tap
    assign taps[16*i +: 16] = tap_q[i];
  end

  // Table access pipeline
  logic       tbl_en_q;
  logic       tbl_we_q;
  logic [1:0] read_stage_q;
  logic [8:0] table_index_q;
  logic       table_done;

  assign table_done = (tbl_en_q & tbl_we_q) | read_stage_q[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_en_q     <= 1'b0;
      tbl_we_q     <= 1'b0;
      read_stage_q <= '0;
    end else begin
      tbl_en_q     <= table_accepted;
      tbl_we_q     <= table_accepted & req_we;
      read_stage_q <= {read_stage_q[0], tbl_en_q & ~tbl_we_q};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_index_q <= '0;
    end else if (write && req_addr == ADDR_TABLE_INDEX) begin
      table_index_q <= req_wdata[8:0];
    end else if (table_done) begin
      table_index_q <= table_index_q + 9'd1;
    end
  end

  // The index moves only when the access completes and the port's held write data stays
  // until the acknowledge, so both drive the SRAM straight from their registers.
  assign tbl_en    = tbl_en_q;
  assign tbl_we    = tbl_we_q;
  assign tbl_sel   = table_select_q;
  assign tbl_addr  = table_index_q;
  assign tbl_wdata = req_wdata;
  assign cancel    = tbl_en_q & tbl_we_q;

  // Flags
  logic [7:0] flags_q;
  logic [7:0] flag_hit;
  logic [7:0] flag_clear;

  always_comb begin
    flag_hit = flag_set;
    flag_hit[FLAG_ACCESS_REFUSED] = flag_set[FLAG_ACCESS_REFUSED] | start_refused | length_refused | advance_refused | table_refused;
    flag_hit[FLAG_BAD_LENGTH]     = flag_set[FLAG_BAD_LENGTH] | length_bad;
  end

  assign flag_clear = (write && req_addr == ADDR_FLAGS) ? req_wdata[7:0] : 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags_q <= '0;
    end else begin
      flags_q <= (flags_q & ~flag_clear) | flag_hit;
    end
  end

  assign flags = flags_q;

  // Sweep count
  logic [15:0] sweep_count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_count_q <= '0;
    end else if (start_q) begin
      sweep_count_q <= '0;
    end else if (sweep_start) begin
      sweep_count_q <= sweep_count_q + 16'd1;
    end
  end

  // Read data
  logic [7:0]  status_word;
  logic [31:0] points_word;
  logic [31:0] register_data;

  assign status_word = {sweeping, window_loaded, divider_busy, update_busy, collecting, aligned, ready, running_q};
  assign points_word = {aborted1, ended1, 3'd0, points1, aborted0, ended0, 3'd0, points0};

  always_comb begin
    register_data = '0;
    case (req_addr)
      ADDR_ID:           register_data = ID_VALUE;
      ADDR_CONTROL:      register_data = {31'd0, running_q};
      ADDR_STATUS:       register_data = {24'd0, status_word};
      ADDR_FLAGS:        register_data = {24'd0, flags_q};
      ADDR_SWEEP_COUNT:  register_data = {16'd0, sweep_count_q};
      ADDR_POINTS:       register_data = points_word;
      ADDR_LENGTH:       register_data = {19'd0, length_q};
      ADDR_ADVANCE:      register_data = {25'd0, advance_q};
      ADDR_ALPHA:        register_data = {16'd0, alpha_q};
      ADDR_GAMMA:        register_data = {16'd0, gamma_q};
      ADDR_D0:           register_data = d0_q;
      ADDR_D1:           register_data = d1_q;
      ADDR_TABLE_SELECT: register_data = {29'd0, table_select_q};
      ADDR_TABLE_INDEX:  register_data = {23'd0, table_index_q};
      default:           register_data = '0;
    endcase
    if (in_offset) begin
      register_data = {18'd0, offset_q[req_addr[1:0]]};
    end
    if (in_gain) begin
      register_data = {16'd0, gain_q[req_addr[1:0]]};
    end
    if (in_couple) begin
      register_data = {16'd0, couple_q[req_addr[1:0]]};
    end
    for (int i = 0; i < FILTER_TAPS; i++) begin
      if (in_tap[i]) begin
        register_data = {16'd0, tap_q[i]};
      end
    end
  end

  // Completion: writes and refused table reads answer 0
  always_comb begin
    if (read_stage_q[1]) begin
      req_rdata = tbl_rdata;
    end else if (read) begin
      req_rdata = register_data;
    end else begin
      req_rdata = '0;
    end
  end

  assign req_done = (req_valid & ~table_accepted) | table_done;

endmodule
