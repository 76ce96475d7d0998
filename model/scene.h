// Scene description, image timing simulation and run files
#pragma once

#include <cstdint>
#include <string>
#include <utility>
#include <vector>

#include "registers.h"
#include "tbd.h"

namespace tbd {

struct TargetSpec {
  double range = 0, row = 0;             // cell and azimuth row at the first locked scan
  double range_rate = 0, row_rate = 0;   // cells and rows per scan
  double snr_db = 10;
  int extent = 1;                        // range cells
  int first_scan = -1, last_scan = 1 << 30;
};

// Coast: cells of strong returns with a steady mean, varying from scan to scan
struct LandSpec {
  int first_row = 0, rows = 1, first_range = 0, cells = 1;
  double level_db = 20;        // mean above clutter_mean
  double fluctuation_db = 0;   // spread of the log-normal factor drawn per cell and scan
};

// Rows in which the transmitter is silent, leaving receiver noise only
struct BlankSpec {
  int first_row = 0, rows = 1;
  double level_db = -20;       // noise mean against clutter_mean
  int first_scan = -1, last_scan = 1 << 30;
};

enum MaskClass { MASK_LAND = 0, MASK_BLANK = 1 };

// Cells whose land or blanking bit is set in a page's contents
struct MaskSpec {
  int page = 0;
  MaskClass mask_class = MASK_LAND;
  bool from_scene = false;     // the cells of every land region or blanking sector
  int first_row = 0, rows = 1, first_range = 0, cells = 0;  // cells 0 for the whole row
};

struct SceneEvent {
  std::string kind;
  int scan = 0, row = 0;
  std::vector<std::string> args;
  int line = 0;
};

// A PHY that reports its link down (in-band status) or stops RXC, end 0 for
// the end of the run
struct PhyDownSpec {
  int port = 0;
  bool clock = false;
  int64_t begin_ns = 0, end_ns = 0;
};

struct Scene {
  std::string name;
  Grid grid{5, 8};
  uint64_t seed = 1;
  int scans = 2;
  int64_t acp_interval_ns = 60000;
  int sweeps_per_row = 2;
  int64_t sweep_offset_ns = 10000;
  std::string clutter = "rayleigh";
  double clutter_shape = 2.0;
  double clutter_mean = 1000;
  double clutter_range_db = 6;
  double clutter_azimuth_db = 3;
  int link_watchdog = 0;  // update cycles, 0 for 2.5 sweep periods
  // Start from the model's state at this scan and row, and run this many rows
  int preload_scan = -1, preload_row = 0, preload_rows = 0;
  int64_t preload_open_visit() const { return int64_t(preload_scan + 1) * grid.naz() + preload_row; }
  int64_t rotation_start = 0;  // rotation count after the control reset, loaded by the testbench
  // Boot scenes: configurations of the device, with the flash at power-up
  int boots = 0;
  int boot_timeout_s = 2;
  bool flash_trial = false;
  std::string flash_update = "none";
  std::vector<std::pair<std::string, uint32_t>> registers;
  std::vector<TargetSpec> targets;
  std::vector<LandSpec> land;
  std::vector<BlankSpec> blank;
  std::vector<MaskSpec> mask;
  // Preloaded scenes: a loaded page in use from before the first north
  int mask_preload_page = -1;
  uint32_t mask_preload_select = 0;  // MASK_SELECT value
  // Rows that close while another waits for the lanes, as (scan, row)
  std::vector<std::pair<int, int>> overruns;
  std::vector<PhyDownSpec> phy_down;
  std::vector<SceneEvent> events;

  static Scene load(const std::string &path);
};

// Window marks of a closed row
enum RowMark {
  MARK_FULL = 1,   // validity and predecessor flags come from the image
  MARK_BITS = 2,   // predecessor flags come from the image
  MARK_LOOSE = 4,  // plot tracks and broken flags not compared
  MARK_EXACT = 8,  // sweeps carry the clutter map value
  MARK_TAIL = 16,  // closed too late to be sure of its packets
};

struct SweepRecord {
  int64_t time = 0;
  bool crc_ok = true;
  int row = -1;       // closed row that binned it
  int physical_scan = -1, physical_row = 0;
  double scan_time = 0;  // start of its row since the first north, in scans
  std::vector<uint16_t> samples;
};

struct ClosedRow {
  int64_t visit = 0;
  int64_t open_time = 0, close_time = 0;
  std::vector<int> sweeps;
  bool valid = false;
  bool abandoned = false;
  int marks = 0;
  // Mask setting taken at the open (MASK_SELECT format), its mask row, and
  // whether a loss cut the row off
  uint32_t mask_select = 0;
  std::vector<uint32_t> mask;
  bool mask_cut = false;
  bool overrun = false;
};

// Mask fields of a row's input to the integrator
void apply_mask(const ClosedRow &row, RowInput &input);

enum StreamKind { STREAM_ROW, STREAM_CLEAR_PLANES, STREAM_CLEAR_SLOTS, STREAM_CLEAR_CLUTTER, STREAM_UNLOCK,
                  STREAM_ABANDON };

struct StreamItem {
  StreamKind kind;
  int row;
};

struct ExpectedReply {
  int port;
  uint16_t sequence;
  Reply reply;
};

// Replies of one command or of two that met in the same microsecond
struct ReplyGroup {
  std::vector<std::vector<ExpectedReply>> alternatives;
  bool optional = false;  // may be cut off by a reconfiguration
};

struct PortDown {
  int port;
  int64_t begin, end;
};

// THRESHOLD or VIDEO_SHIFT written after lock, from its execution on
struct SettingChange {
  int64_t time;
  uint32_t address;
  uint32_t value;
};

struct Run {
  Grid grid;
  Settings settings;
  int64_t end_time = 0;
  std::vector<SweepRecord> sweeps;
  std::vector<ClosedRow> rows;
  std::vector<StreamItem> stream;
  std::vector<ReplyGroup> replies;
  std::vector<PortDown> port_down;
  std::vector<SettingChange> setting_changes;
  std::vector<std::string> timeline;
  std::vector<std::string> params;
};

// Builds the timeline of a scene and the image's rows and replies
Run simulate(const Scene &scene);

// One configuration of the device in a boot scene
struct BootRun {
  bool golden = true;
  Run run;  // timeline, replies, parameters and end time
  bool programn = false;
  Span programn_window;
  bool next_golden = true;
  Flash flash;  // at the end of the configuration
};

struct BootChain {
  Flash flash;  // at the first power-up
  std::vector<BootRun> boots;
};

BootChain simulate_boots(const Scene &scene);

// Boot timeout in testbench time, where the control domain's times are 1,000 times shorter
int64_t boot_timeout_ns(const Scene &scene);

// Shared by the scene simulations
long long to_int(const std::string &text, int line);
uint32_t register_address(const std::string &text, int line);
std::vector<uint8_t> make_command(uint16_t sequence, int opcode, uint32_t address, const std::vector<uint32_t> &data,
                                  int count = 0);
int64_t frame_ns(size_t payload);
const std::string &event_arg(const SceneEvent &event, size_t n);
int event_port(const SceneEvent &event, const std::string &text);

// A host command of a scene event, sent on a port some time after the event
struct CommandSend {
  int64_t delay;
  int port;
  std::vector<uint8_t> payload;
};

// Commands of a read, write, duplicate or malformed event, numbered on from
// sequence. Other kinds give none and return false.
bool event_commands(const SceneEvent &event, uint16_t &sequence, std::vector<CommandSend> &sends);

// Commands of a mask event, 4 us apart, numbered on from sequence. Returns
// the number of 4 us command slots used, 0 for any other kind.
int mask_commands(const Scene &scene, const SceneEvent &event, uint16_t &sequence, std::vector<CommandSend> &sends);

// Sweep samples and the row processing of a run, in stream order. Calls
// back with every stream item, and with the output and packets of each row.
using RowVisitor = std::function<void(const StreamItem &, const ClosedRow *, const RowOutput &,
                                      const std::vector<RowPackets> &)>;
void synthesize_and_process(const Scene &scene, Run &run, int threads, bool keep_window, const RowVisitor &visit,
                            const std::string &preload_folder = "");

// Samples of one sweep, drawn from the scene
void make_sweep(const Scene &scene, SweepRecord &sweep, int index);

// Preloaded start: the model runs the scans before the start and writes
// its stores in the image's layout into the run folder
void write_preload(const Scene &scene, const std::string &folder, int threads);

// Contents of a mask page, NR / 16 words per row, row after row
std::vector<uint32_t> mask_page_words(const Scene &scene, int page);

// MASK_SELECT value of a page (none, 0, 1) and class names (none, land, blank, both)
uint32_t mask_select_value(const std::string &page, const std::string &classes, int line);

int generate_main(int argc, char **argv);
int lanes_main(int argc, char **argv);
int check_main(int argc, char **argv);
int predict_main(int argc, char **argv);
int figures_main(int argc, char **argv);
int figures_m1_main(int argc, char **argv);

// Wide-sector state per scan of an M1 figure variant (figures.cpp)
std::string m1_schedule(const std::string &variant, int scans);

int figures_settled_main(int argc, char **argv);

// Whether the settled figures score a craft at this range and cross-range
// speed: its cell is on the range axis and the window follows it
bool followed(double range_m, double cross, int naz, int nr);

// Lowest threshold of an ascending sweep of (threshold, false plots a scan)
// whose false plots are at most the target, or -1
int threshold_for(const std::vector<std::pair<int, double>> &sweep, double target);

// THRESHOLD in a scan: start up to scan from, then a straight ramp that
// reaches end at scan to
int ramp_threshold(int scan, int start, int end, int from, int to);

}  // namespace tbd
