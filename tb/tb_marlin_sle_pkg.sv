// Constants of the marlin_sle testbench
package tb_marlin_sle_pkg;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_FLAGS = 12'h003;
  localparam logic [11:0] ADDR_SWEEP_COUNT = 12'h004;
  localparam logic [11:0] ADDR_POINTS = 12'h005;
  localparam logic [11:0] ADDR_LENGTH = 12'h010;
  localparam logic [11:0] ADDR_ADVANCE = 12'h011;
  localparam logic [11:0] ADDR_ALPHA = 12'h012;
  localparam logic [11:0] ADDR_GAMMA = 12'h013;
  localparam logic [11:0] ADDR_D0 = 12'h014;
  localparam logic [11:0] ADDR_D1 = 12'h015;
  localparam logic [11:0] ADDR_OFFSET0 = 12'h020;
  localparam logic [11:0] ADDR_GAIN0 = 12'h024;
  localparam logic [11:0] ADDR_COUPLE0 = 12'h028;
  localparam logic [11:0] ADDR_TABLE_SELECT = 12'h030;
  localparam logic [11:0] ADDR_TABLE_INDEX = 12'h031;
  localparam logic [11:0] ADDR_TABLE_DATA = 12'h032;
  localparam logic [11:0] ADDR_TAP0 = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h534C_4531;

  // FLAGS bits
  localparam int TRIG_REFUSED = 0;
  localparam int ACCESS_REFUSED = 1;
  localparam int ALIGN_LOST = 2;
  localparam int OVERFLOW = 3;
  localparam int SWEEP_ABORTED = 4;
  localparam int UPDATE_LATE = 5;
  localparam int PASS_ENDED_EARLY = 6;
  localparam int BAD_LENGTH = 7;

  // status pins
  localparam int RUNNING = 0;
  localparam int READY = 1;
  localparam int ALIGNED = 2;
  localparam int MARKER = 3;
  localparam int COLLECTING = 4;
  localparam int UPDATE_WRITING = 5;
  localparam int ERROR = 6;
  localparam int PASS_DONE = 7;

  // TABLE_SELECT codes
  localparam int TABLE_ERR0 = 0;
  localparam int TABLE_ERR1 = 1;
  localparam int TABLE_HIST_EVEN = 2;
  localparam int TABLE_HIST_ODD = 3;
  localparam int TABLE_CORR_EVEN = 4;
  localparam int TABLE_CORR_ODD = 5;
  localparam int TABLE_BASE_EVEN = 6;
  localparam int TABLE_BASE_ODD = 7;

  // Timing
  localparam int TRIGGER_TO_DRIVE = 8;
  localparam real CFG_PERIOD = 20.0;
  localparam real CFG_LAUNCH = 4.0;
  localparam real LANE_LAUNCH = 1.5;
  localparam real WANDER_LIMIT = 0.3;
  localparam int ACCESS_TIMEOUT = 400;

  // Marker pulses are matched to pin markers between these latencies, in core cycles
  localparam int LATENCY_FLOOR = 4;
  localparam int LATENCY_CEILING = 48;

  // Bench table sizes
  localparam int MAX_LINES = 32768;
  localparam int MAX_SEGMENTS = 4096;
  localparam int MAX_TRIGGERS = 4096;
  localparam int MAX_SWEEPS = 256;
  localparam int SYNTH_WORDS = 12;

  // Trigger expectations
  localparam int TRIGGER_UNKNOWN = 0;
  localparam int TRIGGER_ACCEPTED = 1;
  localparam int TRIGGER_REFUSED = 2;

  // DAC checking
  localparam int DAC_NONE = 0;
  localparam int DAC_CASE = 1;
  localparam int DAC_SYNTH = 2;

  // Register port enable watches, bound by make transfer-enables
  int transfer_watches = 0;
  longint transfer_moves = 0;

  function automatic logic [31:0] field_mask(input logic [11:0] address);
    if (address == ADDR_CONTROL) return 32'h0000_0001;
    if (address == ADDR_LENGTH) return 32'h0000_1FFF;
    if (address == ADDR_ADVANCE) return 32'h0000_007F;
    if (address == ADDR_ALPHA || address == ADDR_GAMMA) return 32'h0000_FFFF;
    if (address == ADDR_D0 || address == ADDR_D1) return 32'hFFFF_FFFF;
    if (address >= 12'h020 && address <= 12'h023) return 32'h0000_3FFF;
    if (address >= 12'h024 && address <= 12'h02A) return 32'h0000_FFFF;
    if (address == ADDR_TABLE_SELECT) return 32'h0000_0007;
    if (address == ADDR_TABLE_INDEX) return 32'h0000_01FF;
    if (address >= 12'h040 && address <= 12'h048) return 32'h0000_FFFF;
    return 32'h0;
  endfunction

  function automatic logic [31:0] reset_value(input logic [11:0] address);
    if (address == ADDR_ID) return ID_VALUE;
    if (address == ADDR_LENGTH) return 32'd1024;
    if (address >= 12'h024 && address <= 12'h027) return 32'h0000_4000;
    return 32'h0;
  endfunction

endpackage
