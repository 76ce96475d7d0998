// Shared constants of the integrator
package tbd_pkg;

  // Not every unit uses every constant
  /* verilator lint_off UNUSEDPARAM */

  // Hypotheses
  localparam int HYPOTHESES = 16;
  localparam int LANES = 8;
  localparam int CANDIDATES = 81;

  function automatic int range_step(input int hypothesis);
    case (hypothesis >> 2)
      0: return -3;
      1: return -1;
      2: return 1;
      default: return 3;
    endcase
  endfunction

  function automatic int pair_limit(input int hypothesis);
    case (hypothesis & 3)
      0, 3: return 261;
      default: return 87;
    endcase
  endfunction

  // Azimuth displacement of hypothesis at range pair, saturated to one cell
  function automatic int azimuth_step(input int hypothesis, input int pair);
    if (pair >= pair_limit(hypothesis)) return 0;
    return ((hypothesis & 3) < 2) ? -1 : 1;
  endfunction

  // Datapath
  localparam int SCORE_BITS = 16;
  localparam int CLUTTER_MIN = 16;

  // Bus B's controller places that write (0 backpointers, 2 clutter, 5 mask
  // load) and that read (1 clutter, 3 backtrack, 4 mask, 6 mask read-back).
  // The other way of each place is tied off before the controller.
  localparam logic [7:0] BUS_B_WRITES = 8'b0010_0101;
  localparam logic [7:0] BUS_B_READS = 8'b0101_1010;

  // Ethernet
  localparam logic [15:0] COMMAND_MAGIC = 16'h5443;
  localparam logic [15:0] PACKET_MAGIC = 16'h5442;
  localparam logic [15:0] COMMAND_PORT = 16'd7000;
  localparam logic [15:0] DATA_PORT = 16'd7001;

  // Link
  localparam logic [15:0] LINK_IDLE = 16'h00FF;
  localparam logic [15:0] LINK_START = 16'hA55A;
  localparam int LINK_EYE_TAPS = 128;
  localparam int LINK_EYE_RUN_WORDS = 64;
  localparam int LINK_EYE_STEP_CYCLES = 3;
  localparam int LINK_EYE_SETTLE_CYCLES = 17;

  // Dwell per tap, in word times of one lane, for a grid of range_cells
  function automatic int link_eye_dwell_words(input int range_cells);
    return range_cells + 76;
  endfunction

  localparam int LINK_EYE_DWELL_WORDS = link_eye_dwell_words(1024);

  // A run of idle words at any bit offset fills the 16-bit idle check for
  // all but its first four cycles
  function automatic int link_eye_run_cycles(input int run_words);
    return 4 * run_words - 4;
  endfunction

  function automatic int link_eye_tap_cycles(input int dwell_words, input int run_words);
    return LINK_EYE_STEP_CYCLES + LINK_EYE_SETTLE_CYCLES + 4 * dwell_words + link_eye_run_cycles(run_words);
  endfunction

  // SCLK cycles from the release of the link reset to a trained lane
  function automatic int link_eye_training_cycles(input int dwell_words, input int run_words);
    return LINK_EYE_TAPS * link_eye_tap_cycles(dwell_words, run_words) +
           2 * LINK_EYE_STEP_CYCLES * LINK_EYE_TAPS + LINK_EYE_SETTLE_CYCLES;
  endfunction

  // Registers
  localparam logic [31:0] IMAGE_ID = 32'h54424401;
  localparam logic [15:0] IMAGE_VERSION = 16'h0001;

  localparam int REG_ID = 'h000;
  localparam int REG_BUILD = 'h001;
  localparam int REG_STATUS = 'h002;
  localparam int REG_CONTROL = 'h003;
  localparam int REG_ALPHA = 'h010;
  localparam int REG_ZBIAS = 'h011;
  localparam int REG_ZCLIP = 'h012;
  localparam int REG_CLUTTER_SHIFT = 'h013;
  localparam int REG_THRESHOLD = 'h014;
  localparam int REG_VIDEO_SHIFT = 'h015;
  localparam int REG_LINK_WATCHDOG = 'h016;
  localparam int REG_COUNTERS = 'h020;
  localparam int REG_PORT_A = 'h030;
  localparam int REG_PORT_B = 'h040;
  localparam int REG_BOOT = 'h050;
  localparam int REG_MASK = 'h060;

  // Mask registers, offset from REG_MASK
  localparam int MASK_SELECT = 0;
  localparam int MASK_STATUS = 1;
  localparam int MASK_COMMAND = 2;
  localparam int MASK_ROW = 3;
  localparam int MASK_DATA = 4;

  // MASK_COMMAND codes
  localparam logic [31:0] MASK_OPEN_0 = 32'd1;
  localparam logic [31:0] MASK_OPEN_1 = 32'd2;
  localparam logic [31:0] MASK_CLOSE = 32'd3;
  localparam logic [31:0] MASK_READ_ROW = 32'd4;

  // MDIO registers, offset from REG_PORT_A or REG_PORT_B
  localparam int PORT_MDIO_COMMAND = 11;
  localparam int PORT_MDIO_STATUS = 12;

  // Counter indices, offset from REG_COUNTERS
  localparam int COUNT_SWEEPS_GOOD = 0;
  localparam int COUNT_SWEEPS_CRC_ERROR = 1;
  localparam int COUNT_SWEEPS_EXTRA = 2;
  localparam int COUNT_ROWS_VALID = 3;
  localparam int COUNT_ROWS_INVALID = 4;
  localparam int COUNT_ROWS_OVERRUN = 5;
  localparam int COUNT_DETECTIONS = 6;
  localparam int COUNT_DROPPED_ROW = 7;
  localparam int COUNT_DROPPED_QUEUE = 8;
  localparam int COUNT_DROPPED_SCAN = 9;
  localparam int COUNT_LINK_RELOCKS = 10;
  localparam int COUNT_AZIMUTH_UNLOCKS = 11;
  localparam int COUNT_LANE_BUSY = 12;
  localparam int COUNT_ROW_PERIOD = 13;
  localparam int COUNT_ROTATION = 14;
  localparam int COUNT_TAG_CLEARS = 15;

  // Defaults
  localparam logic [7:0] DEFAULT_ALPHA = 8'd224;
  localparam logic [15:0] DEFAULT_ZBIAS = 16'd384;
  localparam logic [15:0] DEFAULT_ZCLIP = 16'd2048;
  localparam logic [2:0] DEFAULT_CLUTTER_SHIFT = 3'd3;
  localparam logic [15:0] DEFAULT_THRESHOLD = 16'd4500;
  localparam logic [3:0] DEFAULT_VIDEO_SHIFT = 4'd6;
  localparam logic [23:0] DEFAULT_LINK_WATCHDOG = 24'd68750;

  // Update-domain configuration, applied at row boundaries
  typedef struct packed {
    logic        integrate;
    logic [7:0]  alpha;
    logic [15:0] zbias;
    logic [15:0] zclip;
    logic [2:0]  clutter_shift;
    logic [15:0] threshold;
    logic [3:0]  video_shift;
    logic [23:0] link_watchdog;
  } update_config_t;

  // Mask setting of a row. The page field is 0 for none, 1 for page 0 and
  // 2 for page 1.
  typedef struct packed {
    logic [1:0] page;
    logic       land;
    logic       blanking;
    logic       switch_number;
  } mask_setting_t;

  // Report of the update domain to the control domain
  typedef struct packed {
    logic       switch_number;
    logic [1:0] loss_count;
  } mask_report_t;

  // Antenna state as seen by the update domain
  typedef struct packed {
    mask_setting_t mask;
    logic [1:0]  loss_count;
    logic        locked;
    logic [15:0] rotation;
    logic [10:0] azimuth;
  } antenna_state_t;

  // Addresses of one Ethernet port
  typedef struct packed {
    logic [47:0] mac;
    logic [31:0] ip;
    logic [47:0] host_mac;
    logic [31:0] host_ip;
    logic [15:0] host_port;
  } port_config_t;

  // MDIO_COMMAND, one clause 22 frame
  typedef struct packed {
    logic        write;
    logic [4:0]  phy_address;
    logic [4:0]  register_address;
    logic [15:0] data;
  } mdio_command_t;

  /* verilator lint_on UNUSEDPARAM */

endpackage
