// Scene files and the timing of the image around them
#include "scene.h"

#include <algorithm>
#include <cmath>
#include <fstream>
#include <sstream>
#include <stdexcept>

namespace tbd {

namespace {

std::string trim(const std::string &text) {
  size_t first = text.find_first_not_of(" \t\r");
  if (first == std::string::npos) return "";
  size_t last = text.find_last_not_of(" \t\r");
  return text.substr(first, last - first + 1);
}

std::vector<std::string> words(const std::string &text) {
  std::istringstream stream(text);
  std::vector<std::string> out;
  std::string word;
  while (stream >> word) out.push_back(word);
  return out;
}

double to_double(const std::string &text, int line) {
  try {
    size_t used = 0;
    double value = std::stod(text, &used);
    if (used != text.size()) throw std::invalid_argument(text);
    return value;
  } catch (const std::exception &) {
    throw std::runtime_error("line " + std::to_string(line) + ": not a number: " + text);
  }
}

const std::vector<std::string> &event_kinds() {
  static const std::vector<std::string> kinds = {
      "crc_error", "link_stop", "acp_drop", "acp_extra", "antenna_stop", "reset", "read", "write",
      "duplicate_read", "duplicate_write", "collide", "late_copy", "malformed", "link_ppm", "rx_ppm",
      "raw", "write_page", "clock_stop", "clock_start", "power_cycle", "end", "mask_open", "mask_load",
      "mask_close", "mask_readback", "mask_select", "acp_intervals", "write_at", "reset_at"};
  return kinds;
}

}  // namespace

long long to_int(const std::string &text, int line) {
  try {
    size_t used = 0;
    long long value = std::stoll(text, &used, 0);
    if (used != text.size()) throw std::invalid_argument(text);
    return value;
  } catch (const std::exception &) {
    throw std::runtime_error("line " + std::to_string(line) + ": not an integer: " + text);
  }
}

static const std::map<std::string, uint32_t> &register_names() {
  static const std::map<std::string, uint32_t> names = {
      {"ID", 0x000},        {"BUILD", 0x001},         {"STATUS", 0x002},    {"CONTROL", 0x003},
      {"ALPHA", 0x010},     {"ZBIAS", 0x011},         {"ZCLIP", 0x012},     {"CLUTTER_SHIFT", 0x013},
      {"THRESHOLD", 0x014}, {"VIDEO_SHIFT", 0x015},   {"LINK_WATCHDOG", 0x016}, {"BOOT_STATUS", 0x050},
      {"FLASH_ADDRESS", 0x051}, {"FLASH_DATA", 0x052}, {"FLASH_COMMAND", 0x053}, {"REBOOT", 0x054},
      {"MASK_SELECT", 0x060}, {"MASK_STATUS", 0x061}, {"MASK_COMMAND", 0x062}, {"MASK_ROW", 0x063},
      {"MASK_DATA", 0x064}};
  return names;
}

uint32_t mask_select_value(const std::string &page, const std::string &classes, int line) {
  uint32_t value = 0;
  if (page == "0") value = 1;
  else if (page == "1") value = 2;
  else if (page != "none") throw std::runtime_error("line " + std::to_string(line) + ": mask page is none, 0 or 1");
  if (classes == "land") value |= 0x100;
  else if (classes == "blank") value |= 0x200;
  else if (classes == "both") value |= 0x300;
  else if (classes != "none")
    throw std::runtime_error("line " + std::to_string(line) + ": mask classes are none, land, blank or both");
  return value;
}

uint32_t register_address(const std::string &text, int line) {
  auto it = register_names().find(text);
  if (it != register_names().end()) return it->second;
  return uint32_t(to_int(text, line));
}

Scene Scene::load(const std::string &path) {
  std::ifstream file(path);
  if (!file) throw std::runtime_error("cannot open scene " + path);
  Scene scene;
  size_t slash = path.find_last_of('/');
  scene.name = path.substr(slash == std::string::npos ? 0 : slash + 1);
  if (scene.name.size() > 6 && scene.name.substr(scene.name.size() - 6) == ".scene")
    scene.name.resize(scene.name.size() - 6);

  std::string text;
  int line = 0;
  while (std::getline(file, text)) {
    line++;
    size_t hash = text.find('#');
    if (hash != std::string::npos) text.resize(hash);
    text = trim(text);
    if (text.empty()) continue;
    size_t equals = text.find('=');
    if (equals == std::string::npos) throw std::runtime_error(path + " line " + std::to_string(line) + ": no '='");
    std::string key = trim(text.substr(0, equals));
    std::vector<std::string> value = words(text.substr(equals + 1));
    if (value.empty()) throw std::runtime_error(path + " line " + std::to_string(line) + ": empty value");
    auto need = [&](size_t count) {
      if (value.size() < count)
        throw std::runtime_error(path + " line " + std::to_string(line) + ": " + key + " needs " +
                                 std::to_string(count) + " values");
    };

    if (key == "az_bits") scene.grid.az_bits = int(to_int(value[0], line));
    else if (key == "range_bits") scene.grid.range_bits = int(to_int(value[0], line));
    else if (key == "seed") scene.seed = uint64_t(to_int(value[0], line));
    else if (key == "scans") scene.scans = int(to_int(value[0], line));
    else if (key == "acp_interval_us") scene.acp_interval_ns = int64_t(to_int(value[0], line)) * 1000;
    else if (key == "sweeps_per_row") scene.sweeps_per_row = int(to_int(value[0], line));
    else if (key == "sweep_offset_us") scene.sweep_offset_ns = int64_t(to_double(value[0], line) * 1000);
    else if (key == "clutter") scene.clutter = value[0];
    else if (key == "clutter_shape") scene.clutter_shape = to_double(value[0], line);
    else if (key == "clutter_mean") scene.clutter_mean = to_double(value[0], line);
    else if (key == "clutter_range_db") scene.clutter_range_db = to_double(value[0], line);
    else if (key == "clutter_azimuth_db") scene.clutter_azimuth_db = to_double(value[0], line);
    else if (key == "link_watchdog") scene.link_watchdog = int(to_int(value[0], line));
    else if (key == "preload") {
      need(3);
      scene.preload_scan = int(to_int(value[0], line));
      scene.preload_row = int(to_int(value[1], line));
      scene.preload_rows = int(to_int(value[2], line));
    }
    else if (key == "rotation_start") scene.rotation_start = to_int(value[0], line);
    else if (key == "phy_down") {
      need(3);
      PhyDownSpec down;
      if (value[0] != "a" && value[0] != "b")
        throw std::runtime_error(path + " line " + std::to_string(line) + ": phy_down port is a or b");
      if (value[1] != "status" && value[1] != "clock")
        throw std::runtime_error(path + " line " + std::to_string(line) + ": phy_down is status or clock");
      down.port = value[0] == "b";
      down.clock = value[1] == "clock";
      down.begin_ns = int64_t(to_int(value[2], line)) * 1000;
      if (value.size() > 3) down.end_ns = int64_t(to_int(value[3], line)) * 1000;
      if (down.begin_ns < 0 || (down.end_ns != 0 && down.end_ns <= down.begin_ns))
        throw std::runtime_error(path + " line " + std::to_string(line) + ": phy_down ends before it begins");
      scene.phy_down.push_back(down);
    }
    else if (key == "boots") scene.boots = int(to_int(value[0], line));
    else if (key == "boot_timeout_s") scene.boot_timeout_s = int(to_int(value[0], line));
    else if (key == "flash_trial") scene.flash_trial = to_int(value[0], line) != 0;
    else if (key == "flash_update") {
      if (value[0] != "none" && value[0] != "good" && value[0] != "corrupt")
        throw std::runtime_error(path + " line " + std::to_string(line) + ": flash_update is none, good or corrupt");
      scene.flash_update = value[0];
    }
    else if (key == "register") {
      need(2);
      scene.registers.emplace_back(value[0], uint32_t(to_int(value[1], line)));
    } else if (key == "target") {
      need(5);
      TargetSpec target;
      target.range = to_double(value[0], line);
      target.row = to_double(value[1], line);
      target.range_rate = to_double(value[2], line);
      target.row_rate = to_double(value[3], line);
      target.snr_db = to_double(value[4], line);
      if (value.size() > 5) target.extent = int(to_int(value[5], line));
      if (value.size() > 6) target.first_scan = int(to_int(value[6], line));
      if (value.size() > 7) target.last_scan = int(to_int(value[7], line));
      scene.targets.push_back(target);
    } else if (key == "land") {
      need(5);
      LandSpec land;
      land.first_row = int(to_int(value[0], line));
      land.rows = int(to_int(value[1], line));
      land.first_range = int(to_int(value[2], line));
      land.cells = int(to_int(value[3], line));
      land.level_db = to_double(value[4], line);
      if (value.size() > 5) land.fluctuation_db = to_double(value[5], line);
      scene.land.push_back(land);
    } else if (key == "blank") {
      need(3);
      BlankSpec blank;
      blank.first_row = int(to_int(value[0], line));
      blank.rows = int(to_int(value[1], line));
      blank.level_db = to_double(value[2], line);
      if (value.size() > 3) blank.first_scan = int(to_int(value[3], line));
      if (value.size() > 4) blank.last_scan = int(to_int(value[4], line));
      scene.blank.push_back(blank);
    } else if (key == "mask") {
      need(3);
      MaskSpec mask;
      mask.page = int(to_int(value[0], line));
      if (value[1] == "land") mask.mask_class = MASK_LAND;
      else if (value[1] == "blank") mask.mask_class = MASK_BLANK;
      else throw std::runtime_error(path + " line " + std::to_string(line) + ": mask class is land or blank");
      if (value[2] == "scene") {
        mask.from_scene = true;
      } else {
        need(4);
        mask.first_row = int(to_int(value[2], line));
        mask.rows = int(to_int(value[3], line));
        if (value.size() > 4) {
          need(6);
          mask.first_range = int(to_int(value[4], line));
          mask.cells = int(to_int(value[5], line));
        }
      }
      if (mask.page < 0 || mask.page > 1) throw std::runtime_error(path + " line " + std::to_string(line) + ": mask page is 0 or 1");
      scene.mask.push_back(mask);
    } else if (key == "mask_preload") {
      need(2);
      scene.mask_preload_select = mask_select_value(value[0], value[1], line);
      scene.mask_preload_page = int(scene.mask_preload_select & 3) - 1;
      if (scene.mask_preload_page < 0)
        throw std::runtime_error(path + " line " + std::to_string(line) + ": mask_preload needs page 0 or 1");
    } else if (key == "overrun") {
      need(2);
      scene.overruns.emplace_back(int(to_int(value[0], line)), int(to_int(value[1], line)));
    } else if (std::find(event_kinds().begin(), event_kinds().end(), key) != event_kinds().end()) {
      need(2);
      SceneEvent event;
      event.kind = key;
      event.scan = int(to_int(value[0], line));
      event.row = int(to_int(value[1], line));
      event.args.assign(value.begin() + 2, value.end());
      event.line = line;
      scene.events.push_back(event);
    } else {
      throw std::runtime_error(path + " line " + std::to_string(line) + ": unknown key " + key);
    }
  }
  if (scene.grid.az_bits < 3 || scene.grid.az_bits > 11 || scene.grid.range_bits < 4 || scene.grid.range_bits > 10)
    throw std::runtime_error(path + ": grid size outside 3..11 by 4..10 bits");
  if (scene.sweeps_per_row < 1 || scene.sweeps_per_row > 12)
    throw std::runtime_error(path + ": sweeps_per_row outside 1..12");
  if (scene.boot_timeout_s < 1) throw std::runtime_error(path + ": boot_timeout_s below 1");
  if (scene.rotation_start < 0 || scene.rotation_start > 0xFFFF)
    throw std::runtime_error(path + ": rotation_start outside 0..65535");
  if (scene.boots && scene.rotation_start)
    throw std::runtime_error(path + ": a boot scene starts its rotation count at 0");

  // Boot scenes have no antenna or link, and the datapath scenes no reconfiguration
  static const std::vector<std::string> boot_only = {"raw", "write_page", "clock_stop", "clock_start",
                                                     "power_cycle", "end"};
  static const std::vector<std::string> datapath_only = {"crc_error", "link_stop", "acp_drop", "acp_extra",
                                                         "antenna_stop", "reset", "collide", "link_ppm", "rx_ppm",
                                                         "acp_intervals", "write_at", "reset_at"};
  for (const SceneEvent &event : scene.events) {
    const auto &refused = scene.boots ? datapath_only : boot_only;
    if (std::find(refused.begin(), refused.end(), event.kind) != refused.end())
      throw std::runtime_error(path + " line " + std::to_string(event.line) + ": " + event.kind + " is not for " +
                               (scene.boots ? "a boot scene" : "a scene without boots"));
  }
  if (scene.boots && !scene.phy_down.empty()) throw std::runtime_error(path + ": a boot scene has no phy_down");
  if (scene.boots && !scene.targets.empty()) throw std::runtime_error(path + ": a boot scene has no targets");
  if (scene.boots && !scene.overruns.empty()) throw std::runtime_error(path + ": a boot scene has no overrun rows");
  if (scene.boots && (!scene.land.empty() || !scene.blank.empty()))
    throw std::runtime_error(path + ": a boot scene has no land or blanking sectors");
  if (scene.mask_preload_page >= 0 && scene.preload_scan < 0)
    throw std::runtime_error(path + ": mask_preload is only for a preloaded scene");
  for (const LandSpec &land : scene.land)
    if (land.first_row < 0 || land.rows < 1 || land.first_row + land.rows > scene.grid.naz() || land.first_range < 0 ||
        land.cells < 1 || land.first_range + land.cells > scene.grid.nr() || land.fluctuation_db < 0)
      throw std::runtime_error(path + ": a land region lies outside the grid");
  for (const BlankSpec &blank : scene.blank)
    if (blank.first_row < 0 || blank.rows < 1 || blank.first_row + blank.rows > scene.grid.naz())
      throw std::runtime_error(path + ": a blanking sector lies outside the grid");
  for (const MaskSpec &mask : scene.mask)
    if (!mask.from_scene && (mask.first_row < 0 || mask.rows < 1 || mask.first_row + mask.rows > scene.grid.naz() ||
                             mask.first_range < 0 || mask.cells < 0 ||
                             mask.first_range + mask.cells > scene.grid.nr()))
      throw std::runtime_error(path + ": mask cells lie outside the grid");
  if (scene.preload_scan >= 0) {
    if (scene.boots || !scene.events.empty())
      throw std::runtime_error(path + ": a preloaded scene has no events and no boots");
    if (scene.preload_scan < 2 || scene.preload_row < 0 || scene.preload_row >= scene.grid.naz() ||
        scene.preload_rows < 8 || scene.preload_rows > scene.grid.naz() - 16)
      throw std::runtime_error(path + ": preload needs a scan of 2 or more, a row of the grid and 8 to NAZ - 16 rows");
  }
  return scene;
}

std::vector<uint32_t> mask_page_words(const Scene &scene, int page) {
  const int naz = scene.grid.naz(), nr = scene.grid.nr();
  const int row_words = nr / 16;
  std::vector<uint32_t> words(size_t(naz) * row_words, 0);
  auto set = [&](int row, int range, MaskClass mask_class) {
    words[size_t(row) * row_words + range / 16] |= uint32_t(1) << (2 * (range % 16) + int(mask_class));
  };
  for (const MaskSpec &mask : scene.mask) {
    if (mask.page != page) continue;
    if (!mask.from_scene) {
      int first = mask.cells ? mask.first_range : 0, cells = mask.cells ? mask.cells : nr;
      for (int a = mask.first_row; a < mask.first_row + mask.rows; a++)
        for (int r = first; r < first + cells; r++) set(a, r, mask.mask_class);
    } else if (mask.mask_class == MASK_LAND) {
      for (const LandSpec &land : scene.land)
        for (int a = land.first_row; a < land.first_row + land.rows; a++)
          for (int r = land.first_range; r < land.first_range + land.cells; r++) set(a, r, MASK_LAND);
    } else {
      for (const BlankSpec &blank : scene.blank)
        for (int a = blank.first_row; a < blank.first_row + blank.rows; a++)
          for (int r = 0; r < nr; r++) set(a, r, MASK_BLANK);
    }
  }
  return words;
}

// Image timing

namespace {

constexpr int64_t CONTROL_NS = 20;
constexpr double UPDATE_MHZ = 110.0;
constexpr int64_t RELOCK_NS = 10000;          // relock start to the release of the link reset, at most
constexpr int64_t RELOCK_BOUND_NS = 4500000;  // relock after a stopped clock, within one sequencer timeout
constexpr int64_t ALIGN_NS = 1000;            // end of eye training to the first start pair that locks
constexpr int64_t RESET_LATENCY_NS = 1000;    // command execution to domain reset
constexpr int64_t PIPELINE_NS = 400000;       // row close to its last packet, CI grid
constexpr int STARTUP_EDGES = 12;             // ACP edges before the first north
constexpr int TAIL_ROWS = 8;
constexpr int64_t PRELOAD_NS = 400000;        // earliest start of a preloaded run, after the register writes

// Eye training takes a fixed number of SCLK cycles at 120 MHz after every
// release of the link reset (interface specification, Video link)
int64_t training_ns(int nr) {
  int64_t dwell = nr + 76;
  int64_t cycles = 128 * (4 * dwell + 272) + 785;
  return cycles * 25 / 3;
}

enum Kind { EVENT_ACP, EVENT_SWEEP, EVENT_LINK_STOP, EVENT_LINK_START, EVENT_COMMAND, EVENT_PRELOAD };

struct Event {
  int64_t time;
  Kind kind;
  int index;  // sweep, command
  int value;  // ARP level
};

struct Command {
  int64_t time;
  int port;
  std::vector<uint8_t> payload;
  int64_t arrival = 0;
};

struct Window {
  int64_t begin, end;
  int marks;
  bool clutter;  // the disruption can leave a clutter row write unknown
};

}  // namespace

std::vector<uint8_t> make_command(uint16_t sequence, int opcode, uint32_t address, const std::vector<uint32_t> &data,
                                  int count) {
  std::vector<uint8_t> bytes;
  put16(bytes, COMMAND_MAGIC);
  put16(bytes, sequence);
  bytes.push_back(uint8_t(opcode));
  bytes.push_back(uint8_t(count ? count : (opcode == 2 ? int(data.size()) : 1)));
  put16(bytes, 0);
  put32(bytes, address);
  if (opcode == 2)
    for (uint32_t word : data) put32(bytes, word);
  return bytes;
}

int64_t frame_ns(size_t payload) {
  size_t frame = std::max<size_t>(64, 14 + 20 + 8 + payload + 4);
  return int64_t(8 + frame + 12) * 8;
}

const std::string &event_arg(const SceneEvent &event, size_t n) {
  if (n >= event.args.size()) throw std::runtime_error("line " + std::to_string(event.line) + ": missing value");
  return event.args[n];
}

int event_port(const SceneEvent &event, const std::string &text) {
  if (text == "a") return 0;
  if (text == "b") return 1;
  throw std::runtime_error("line " + std::to_string(event.line) + ": port must be a or b");
}

bool event_commands(const SceneEvent &event, uint16_t &sequence, std::vector<CommandSend> &sends) {
  const std::string &kind = event.kind;
  auto arg = [&](size_t n) { return event_arg(event, n); };
  std::vector<uint8_t> payload;
  if (kind == "read" || kind == "duplicate_read") {
    uint32_t address = register_address(arg(1), event.line);
    int count = event.args.size() > 2 ? int(to_int(event.args[2], event.line)) : 1;
    payload = make_command(++sequence, 1, address, {}, count);
  } else if (kind == "write" || kind == "duplicate_write") {
    uint32_t address = register_address(arg(1), event.line);
    std::vector<uint32_t> data;
    for (size_t n = 2; n < event.args.size(); n++) data.push_back(uint32_t(to_int(event.args[n], event.line)));
    if (data.empty()) throw std::runtime_error("line " + std::to_string(event.line) + ": write needs data");
    payload = make_command(++sequence, 2, address, data);
  } else if (kind == "malformed") {
    payload = make_command(++sequence, 3, 0x000, {});
  } else {
    return false;
  }

  // A duplicate goes to port A at once and to port B after the given delay
  if (kind == "duplicate_read" || kind == "duplicate_write") {
    sends.push_back(CommandSend{0, 0, payload});
    sends.push_back(CommandSend{to_int(arg(0), event.line), 1, payload});
  } else {
    sends.push_back(CommandSend{0, event_port(event, arg(0)), payload});
  }
  return true;
}

void apply_mask(const ClosedRow &row, RowInput &input) {
  input.mask = row.mask;
  input.mask_classes = int(row.mask_select >> 8 & 3);
  input.mask_cut = row.mask_cut;
}

int mask_commands(const Scene &scene, const SceneEvent &event, uint16_t &sequence, std::vector<CommandSend> &sends) {
  const std::string &kind = event.kind;
  if (kind.compare(0, 5, "mask_") != 0) return 0;
  auto arg = [&](size_t n) { return event_arg(event, n); };
  auto fail = [&](const std::string &text) { throw std::runtime_error("line " + std::to_string(event.line) + ": " + text); };
  const int port = event_port(event, arg(0));
  const int row_words = scene.grid.nr() / 16;
  int slot = 0;
  auto send = [&](int opcode, uint32_t address, const std::vector<uint32_t> &data, int count = 0) {
    sends.push_back(CommandSend{4000 * int64_t(slot++), port, make_command(++sequence, opcode, address, data, count)});
  };
  auto page_of = [&](const std::string &text) {
    if (text != "0" && text != "1") fail("mask page is 0 or 1");
    return text == "0" ? 0 : 1;
  };

  if (kind == "mask_open") {
    send(2, 0x062, {uint32_t(page_of(arg(1)) + 1)});
  } else if (kind == "mask_close") {
    send(2, 0x062, {3});
  } else if (kind == "mask_select") {
    send(2, 0x060, {mask_select_value(arg(1), arg(2), event.line)});
  } else if (kind == "mask_load") {
    // Rows of the page's contents as MASK_DATA writes of at most 16 words
    std::vector<uint32_t> words = mask_page_words(scene, page_of(arg(1)));
    int first = int(to_int(arg(2), event.line)), rows = int(to_int(arg(3), event.line));
    if (first < 0 || rows < 1 || first + rows > scene.grid.naz()) fail("mask_load rows outside the page");
    for (int a = first; a < first + rows; a++)
      for (int part = 0; part < row_words; part += 16) {
        auto begin = words.begin() + size_t(a) * row_words + part;
        send(2, 0x064, std::vector<uint32_t>(begin, begin + std::min(16, row_words - part)));
      }
  } else if (kind == "mask_readback") {
    // MASK_ROW, the read row command, one slot for the row to arrive, then the reads
    int page = page_of(arg(1));
    int row = int(to_int(arg(2), event.line));
    if (row < 0 || row >= scene.grid.naz()) fail("mask_readback row outside the page");
    send(2, 0x063, {uint32_t(page) << 12 | uint32_t(row)});
    send(2, 0x062, {4});
    slot++;
    for (int part = 0; part < row_words; part += 16) send(1, 0x064, {}, std::min(16, row_words - part));
  } else {
    fail("unknown mask event " + kind);
  }
  return slot;
}

Run simulate(const Scene &scene) {
  if (scene.boots) throw std::runtime_error("a boot scene has no datapath run");
  Run run;
  run.grid = scene.grid;
  const int naz = scene.grid.naz();
  const int nr = scene.grid.nr();
  const int64_t acp = scene.acp_interval_ns;
  const int64_t row_ns = 2 * acp;
  const int64_t sweep_period = row_ns / scene.sweeps_per_row;
  const int sweep_words = 2 * nr + 6;
  const int64_t sweep_ns = int64_t(std::ceil((sweep_words / 2) * 16 * 1000.0 / 480.0));
  const int64_t drain_ns = int64_t(std::ceil(2 * nr * 1000.0 / UPDATE_MHZ));  // buffer to binner
  const int watchdog = scene.link_watchdog ? scene.link_watchdog
                                           : int(std::llround(2.5 * double(sweep_period) * UPDATE_MHZ / 1000.0));
  if (acp % CONTROL_NS) throw std::runtime_error("acp_interval_us must be a multiple of 20 ns");

  // Physical antenna. A preloaded run starts at the even edge of the row
  // that it opens first, moved by whole rows to just after the register
  // writes, so the sweeps keep their place in the rows.
  const bool preload = scene.preload_scan >= 0;
  const int64_t preload_visit = scene.preload_open_visit();
  const int64_t preload_edge = int64_t(STARTUP_EDGES) + 2 * (preload_visit - naz);
  // It also waits for the link to lock after its eye training at power-up.
  const int64_t preload_ns = std::max(PRELOAD_NS, RELOCK_NS + training_ns(nr) + ALIGN_NS + sweep_period);
  int64_t first_edge = acp;
  if (preload) first_edge -= (acp + preload_edge * acp - preload_ns) / row_ns * row_ns;
  std::map<int64_t, int64_t> stops;  // edge index after which edges are late
  std::vector<int64_t> dropped, extra;
  auto edge_index = [&](int scan, int row) { return int64_t(STARTUP_EDGES) + int64_t(scan) * 2 * naz + 2 * row; };
  auto delay_before = [&](int64_t m) {
    int64_t delay = 0;
    for (const auto &stop : stops)
      if (stop.first < m) delay += stop.second;
    return delay;
  };
  for (const SceneEvent &event : scene.events)
    if (event.kind == "antenna_stop") {
      if (event.args.empty()) throw std::runtime_error("antenna_stop needs a count of ACP intervals");
      stops[edge_index(event.scan, event.row)] += to_int(event.args[0], event.line) * acp;
    }
  // Edges after the even edge of a row can follow their own intervals
  std::vector<std::pair<int64_t, std::vector<int64_t>>> interval_runs;
  for (const SceneEvent &event : scene.events)
    if (event.kind == "acp_intervals") {
      if (event.args.empty() || preload) throw std::runtime_error("line " + std::to_string(event.line) +
                                                                  ": acp_intervals needs intervals and no preload");
      std::vector<int64_t> intervals;
      for (const std::string &text : event.args) {
        int64_t interval = int64_t(std::llround(to_double(text, event.line) * 1000));
        if (interval <= 0 || interval % CONTROL_NS)
          throw std::runtime_error("line " + std::to_string(event.line) + ": ACP intervals are whole control cycles");
        intervals.push_back(interval);
      }
      interval_runs.emplace_back(edge_index(event.scan, event.row), intervals);
    }
  auto edge_time = [&](int64_t m) {
    int64_t time = first_edge + m * acp + delay_before(m);
    for (const auto &run_of : interval_runs)
      for (size_t k = 0; k < run_of.second.size() && run_of.first + int64_t(k) < m; k++)
        time += run_of.second[k] - acp;
    return time;
  };
  auto row_time = [&](int scan, int row) { return edge_time(edge_index(scan, row)); };
  for (const SceneEvent &event : scene.events) {
    if (event.kind == "acp_drop") dropped.push_back(edge_index(event.scan, event.row) + 1);
    if (event.kind == "acp_extra") extra.push_back(row_time(event.scan, event.row) + 25000);
  }

  const int64_t last_edge = preload ? preload_edge + 2 * scene.preload_rows : edge_index(scene.scans, TAIL_ROWS);
  run.end_time = edge_time(last_edge) + 1000;

  std::vector<Event> events;
  if (preload) {
    int64_t time = edge_time(preload_edge);
    events.push_back(Event{time, EVENT_PRELOAD, 0, 0});
    run.timeline.push_back(std::to_string(time) + " preload " + std::to_string(preload_visit / naz) + " " +
                           std::to_string(2 * (preload_visit % naz)) + " " + std::to_string(acp / CONTROL_NS));
    if (scene.mask_preload_page >= 0) {
      char select[16];
      snprintf(select, sizeof select, "0x%03x", scene.mask_preload_select);
      run.timeline.push_back(std::to_string(time) + " mask_preload " + std::to_string(scene.mask_preload_page) + " " +
                             select);
    }
  }
  for (int64_t m = preload ? preload_edge + 1 : 0; m <= last_edge; m++) {
    if (std::find(dropped.begin(), dropped.end(), m) != dropped.end()) continue;
    int count = int((2 * naz - STARTUP_EDGES + m) % (2 * naz));
    events.push_back(Event{edge_time(m), EVENT_ACP, 0, count == 0});
  }
  for (int64_t time : extra) events.push_back(Event{time, EVENT_ACP, 0, 0});

  // Link outages
  std::vector<std::pair<int64_t, int64_t>> outages;
  for (const SceneEvent &event : scene.events)
    if (event.kind == "link_stop") {
      if (event.args.size() < 2) throw std::runtime_error("link_stop needs rows and a phase step");
      int64_t begin = row_time(event.scan, event.row) + 40000;
      int64_t end = begin + to_int(event.args[0], event.line) * row_ns;
      outages.emplace_back(begin, end);
      events.push_back(Event{begin, EVENT_LINK_STOP, 0, 0});
      events.push_back(Event{end, EVENT_LINK_START, 0, int(to_int(event.args[1], event.line))});
      run.timeline.push_back(std::to_string(begin) + " link_stop");
      run.timeline.push_back(std::to_string(end) + " link_start " + event.args[1]);
    }

  // Sweeps
  for (int64_t time = scene.sweep_offset_ns; time + sweep_ns < run.end_time; time += sweep_period) {
    bool stopped = false;
    for (const auto &outage : outages)
      if (time + sweep_ns > outage.first && time < outage.second) stopped = true;
    if (stopped) continue;
    SweepRecord sweep;
    sweep.time = time;
    run.sweeps.push_back(sweep);
  }
  for (const SceneEvent &event : scene.events)
    if (event.kind == "crc_error") {
      int which = event.args.empty() ? 0 : int(to_int(event.args[0], event.line));
      int64_t begin = row_time(event.scan, event.row);
      int found = 0;
      for (auto &sweep : run.sweeps)
        if (sweep.time > begin && sweep.time < begin + row_ns && found++ == which) sweep.crc_ok = false;
      if (found <= which) throw std::runtime_error("crc_error names a sweep that is not sent");
    }
  // Sweep starts and tags stay clear of ACP edges, so the row of every sweep is certain
  {
    std::vector<int64_t> edges;
    for (const Event &event : events)
      if (event.kind == EVENT_ACP || event.kind == EVENT_PRELOAD) edges.push_back(event.time);
    std::sort(edges.begin(), edges.end());
    for (const auto &sweep : run.sweeps)
      for (int64_t time : {sweep.time, sweep.time + sweep_ns}) {
        auto it = std::lower_bound(edges.begin(), edges.end(), time);
        int64_t gap = int64_t(1) << 62;
        if (it != edges.end()) gap = std::min(gap, *it - time);
        if (it != edges.begin()) gap = std::min(gap, time - *std::prev(it));
        if (gap < 5000)
          throw std::runtime_error("sweep at " + std::to_string(sweep.time) + " ns comes within 5 us of an ACP edge");
      }
  }
  for (size_t n = 0; n < run.sweeps.size(); n++) {
    events.push_back(Event{run.sweeps[n].time + sweep_ns, EVENT_SWEEP, int(n), 0});
    run.timeline.push_back(std::to_string(run.sweeps[n].time) + " sweep " + std::to_string(n) + " " +
                           (run.sweeps[n].crc_ok ? "1" : "0"));
  }

  // Physical position of each sweep, for the synthetic scene
  {
    std::vector<std::pair<int64_t, int64_t>> edges;  // time, physical edge number
    for (int64_t m = 0; m <= last_edge; m++) edges.emplace_back(edge_time(m), m);
    for (auto &sweep : run.sweeps) {
      auto it = std::upper_bound(edges.begin(), edges.end(), std::make_pair(sweep.time, int64_t(1) << 62));
      int64_t m = it == edges.begin() ? -1 : std::prev(it)->second;
      int64_t position = (m < 0 ? 0 : m) - STARTUP_EDGES;  // edges since the first north
      int64_t scan = position >= 0 ? position / (2 * naz) : -1;
      int64_t within = position - scan * 2 * naz;
      sweep.physical_scan = int(scan);
      sweep.physical_row = int(within / 2);
      int64_t row_edge = STARTUP_EDGES + scan * 2 * naz + 2 * sweep.physical_row;
      sweep.scan_time = double(edge_time(std::max<int64_t>(0, row_edge)) - edge_time(STARTUP_EDGES)) /
                        double(2 * naz * acp);
    }
  }

  // Commands
  std::vector<Command> commands;
  uint16_t sequence = 0;
  auto add = [&](int64_t time, int port, const std::vector<uint8_t> &payload) {
    commands.push_back(Command{time, port, payload});
  };
  int setup = 0;
  auto setup_write = [&](uint32_t address, uint32_t value) {
    add(200000 + 3000 * setup++, 0, make_command(++sequence, 2, address, {value}));
  };
  setup_write(0x016, uint32_t(watchdog));
  for (const auto &entry : scene.registers) setup_write(register_address(entry.first, 0), entry.second);

  std::map<std::pair<int, int>, int> per_row;  // commands already placed in a row
  std::vector<std::pair<int64_t, int>> eth_resets;
  for (const SceneEvent &given : scene.events) {
    if (given.kind == "crc_error" || given.kind == "link_stop" || given.kind == "acp_drop" ||
        given.kind == "acp_extra" || given.kind == "antenna_stop" || given.kind == "acp_intervals")
      continue;
    // A write or reset at a given time in the row takes no slot of it
    SceneEvent event = given;
    int64_t time;
    if (given.kind == "write_at" || given.kind == "reset_at") {
      double offset_us = to_double(event_arg(given, 0), given.line);
      if (offset_us < 0) throw std::runtime_error("line " + std::to_string(given.line) + ": negative time in the row");
      time = row_time(given.scan, given.row) + int64_t(std::llround(offset_us * 1000));
      event.kind = given.kind.substr(0, given.kind.size() - 3);
      event.args.erase(event.args.begin());
    } else {
      time = row_time(given.scan, given.row) + 35000 + 4000 * per_row[{given.scan, given.row}]++;
    }
    const std::string &kind = event.kind;
    const auto &args = event.args;
    auto arg = [&](size_t n) { return event_arg(event, n); };
    auto port_of = [&](const std::string &text) { return event_port(event, text); };
    std::vector<CommandSend> sends;
    if (int slots = mask_commands(scene, event, sequence, sends)) {
      for (const CommandSend &send : sends) add(time + send.delay, send.port, send.payload);
      per_row[{event.scan, event.row}] += slots - 1;
      if (time + 4000 * (slots - 1) > row_time(event.scan, event.row) + row_ns - 5000)
        throw std::runtime_error("line " + std::to_string(event.line) + ": the row's commands run past its end");
    } else if (event_commands(event, sequence, sends)) {
      for (const CommandSend &send : sends) add(time + send.delay, send.port, send.payload);
    } else if (kind == "link_ppm") {
      run.timeline.push_back(std::to_string(time) + " link_ppm " + arg(0));
    } else if (kind == "rx_ppm") {
      port_of(arg(0));
      run.timeline.push_back(std::to_string(time) + " rx_ppm " + arg(0) + " " + arg(1));
    } else if (kind == "reset") {
      static const std::vector<std::string> names = {"update", "sdram_a", "sdram_b", "link", "eth_a", "eth_b"};
      auto it = std::find(names.begin(), names.end(), arg(0));
      if (it == names.end()) throw std::runtime_error("line " + std::to_string(event.line) + ": unknown domain");
      int bit = 8 + int(it - names.begin());
      int port = port_of(arg(1));
      add(time, port, make_command(++sequence, 2, 0x003, {uint32_t(1) | (1u << bit)}));
      // A read soon after the reset ends (about 5 us after the command), on the port it reset if any
      int follow = bit == 12 ? 0 : bit == 13 ? 1 : port;
      add(time + 8000, follow, make_command(++sequence, 1, 0x000, {}, 4));
      if (bit >= 12) eth_resets.emplace_back(time, bit - 12);
    } else if (kind == "collide") {
      uint32_t address = register_address(arg(0), event.line);
      uint16_t first = ++sequence, second = ++sequence;
      add(time, 0, make_command(first, 2, address, {uint32_t(to_int(arg(1), event.line))}));
      add(time, 1, make_command(second, 2, address, {uint32_t(to_int(arg(2), event.line))}));
    } else if (kind == "late_copy") {
      // Sends again, on the other port, a command that went out earlier
      size_t back = args.empty() ? 1 : size_t(to_int(args[0], event.line));
      if (back < 1 || back > commands.size()) throw std::runtime_error("late_copy names no earlier command");
      Command copy = commands[commands.size() - back];
      add(time, copy.port ^ 1, copy.payload);
    }
  }

  for (size_t n = 0; n < commands.size(); n++) {
    Command &command = commands[n];
    command.arrival = command.time + frame_ns(command.payload.size()) + 500;
    events.push_back(Event{command.time, EVENT_COMMAND, int(n), 0});
    run.timeline.push_back(std::to_string(command.time) + " command " + (command.port ? "b " : "a ") +
                           to_hex(command.payload));
  }
  for (const auto &reset : eth_resets)
    run.port_down.push_back(PortDown{reset.second, reset.first, reset.first + 20000});
  for (const PhyDownSpec &down : scene.phy_down) {
    const std::string port = down.port ? "b" : "a";
    int64_t end = down.end_ns ? down.end_ns : run.end_time;
    if (end > run.end_time) throw std::runtime_error("phy_down ends after the run");
    run.timeline.push_back(std::to_string(down.begin_ns) + " phy_down " + port + (down.clock ? " clock" : " status"));
    if (down.end_ns) run.timeline.push_back(std::to_string(down.end_ns) + " phy_up " + port);
    run.port_down.push_back(PortDown{down.port, down.begin_ns, end});
  }

  // ACP lines
  for (const Event &event : events)
    if (event.kind == EVENT_ACP) run.timeline.push_back(std::to_string(event.time) + " acp " + std::to_string(event.value));
  run.timeline.push_back(std::to_string(run.end_time) + " end");
  std::stable_sort(run.timeline.begin(), run.timeline.end(), [](const std::string &a, const std::string &b) {
    return std::stoll(a) < std::stoll(b);
  });

  // Commands execute in order of arrival, port A first on a tie
  std::vector<int> order(commands.size());
  for (size_t n = 0; n < order.size(); n++) order[n] = int(n);
  std::stable_sort(order.begin(), order.end(), [&](int a, int b) {
    if (commands[a].arrival != commands[b].arrival) return commands[a].arrival < commands[b].arrival;
    return commands[a].port < commands[b].port;
  });
  for (int n : order) events.push_back(Event{commands[n].arrival, EVENT_COMMAND, n, 1});
  events.erase(std::remove_if(events.begin(), events.end(),
                              [](const Event &e) { return e.kind == EVENT_COMMAND && e.value == 0; }),
               events.end());
  std::stable_sort(events.begin(), events.end(), [](const Event &a, const Event &b) { return a.time < b.time; });

  // Image state
  RegisterFile registers(BootControl(), MaskControl(scene.grid.az_bits, scene.grid.range_bits));
  if (scene.mask_preload_page >= 0)
    registers.mask().preload(scene.mask_preload_page, scene.mask_preload_select,
                             mask_page_words(scene, scene.mask_preload_page));
  std::vector<Window> windows;

  // Mask switch: the first visit of its rotation, and when its report has surely arrived
  int64_t switch_visit = 0, release_at = -1;
  std::vector<int64_t> norths, mask_writes, mask_data_writes, bus_b_resets;

  int count = 0;
  int current_row = 0;
  int64_t rotation = scene.rotation_start;
  bool az_locked = false, ever_locked = false;
  int64_t first_lock_time = -1;
  bool have_last = false;
  int64_t last_cycle = 0, period = 0;
  int run_length = 0;

  // The framer commits every sweep with a good CRC once its lanes are aligned,
  // and rows judge the link only by the watchdog
  bool expired = false;
  int64_t last_good = 0;
  int64_t watchdog_ns = int64_t(68750 * 1000.0 / UPDATE_MHZ);

  int open = -1;  // index into run.rows
  bool open_az = false, open_link = false;

  auto close_row = [&](int64_t time, bool az_ok) {
    if (open < 0) return;
    ClosedRow &row = run.rows[open];
    row.close_time = time;
    int n = int(row.sweeps.size());
    row.valid = n >= 1 && az_ok && open_az && open_link && !expired && !row.abandoned;
    run.stream.push_back(StreamItem{STREAM_ROW, open});
    open = -1;
    // A row of the new setting may leave the waiting slot from here on
    if (registers.mask().switch_pending() && row.visit >= switch_visit) {
      registers.mask().set_report_unknown(true);
      if (row.valid && release_at < 0) release_at = time + row_ns;
    }
  };
  auto open_row = [&](int64_t time) {
    ClosedRow row;
    row.visit = rotation * naz + current_row;
    row.open_time = time;
    row.mask_select = registers.mask().in_use();
    int page = int(row.mask_select & MASK_PAGE_FIELD);
    if (page && (row.mask_select & (MASK_LAND_ENABLE | MASK_BLANK_ENABLE)))
      row.mask = registers.mask().row_words(page - 1, current_row);
    run.rows.push_back(row);
    open = int(run.rows.size()) - 1;
    open_az = az_locked;
    open_link = !expired;
  };
  auto lose_azimuth = [&](int64_t time) {
    if (az_locked) {
      az_locked = false;
      close_row(time, false);
      run.stream.push_back(StreamItem{STREAM_UNLOCK, -1});
      windows.push_back(Window{time - 2 * row_ns - 1000, -1, MARK_FULL, false});
    }
    period = 0;
    run_length = 0;
  };
  // The link takes no sweep until eye training has ended. Training starts
  // when the link reset is released, which the sequencer does at most
  // RELOCK_NS after it starts, and the link clock may drift by 500 ppm.
  const int64_t training = training_ns(nr);
  const int64_t drift = training / 2000;
  int64_t release = 0;
  bool training_link = true;
  auto restart_link = [&](int64_t time) {
    release = time;
    training_link = true;
  };
  auto training_end = [&]() { return release + RELOCK_NS + training + drift; };

  // A watchdog that expires before lock does not restart the sequencer
  auto relock = [&](int64_t time) {
    if (!training_link) restart_link(time);
    windows.push_back(Window{time - row_ns, -2, MARK_FULL, false});
  };

  // Datapath registers are frozen from the first lock on
  auto freeze = [&](int64_t time) {
    first_lock_time = time;
    run.settings.alpha = int(registers.value(0x010));
    run.settings.zbias = int(registers.value(0x011));
    run.settings.zclip = int(registers.value(0x012));
    run.settings.clutter_shift = int(registers.value(0x013));
    run.settings.threshold = int(registers.value(0x014));
    run.settings.video_shift = int(registers.value(0x015));
  };

  auto settle = [&](int64_t time) {
    if (release_at >= 0 && time >= release_at) {
      registers.mask().release();
      release_at = -1;
    }
    // Antenna timeout
    if (have_last && period > 0) {
      int64_t limit = last_cycle + ((3 * period) >> 1);
      if (time / CONTROL_NS > limit) {
        lose_azimuth(limit * CONTROL_NS);
        have_last = false;
      }
    }
    // Link watchdog
    if (!expired && time > last_good + watchdog_ns) {
      expired = true;
      open_link = false;
      relock(last_good + watchdog_ns);
    }
  };

  for (const Event &event : events) {
    settle(event.time);
    switch (event.kind) {
      case EVENT_ACP: {
        int64_t cycle = event.time / CONTROL_NS;
        bool restart = false;
        if (have_last) {
          int64_t interval = cycle - last_cycle;
          if (period == 0) {
            period = interval;
            run_length = 1;
          } else if (interval < (period >> 1)) {
            lose_azimuth(event.time);
            restart = true;
          } else {
            run_length++;
            int64_t difference = interval - period;
            period += difference >> 3;
          }
        }
        have_last = true;
        last_cycle = cycle;
        int old_count = count;
        bool arp = event.value != 0;
        count = arp ? 0 : (count + 1) % (2 * naz);
        if (az_locked && arp != (old_count == 2 * naz - 1)) {
          lose_azimuth(event.time);
          restart = true;
        }
        if (count == 0) {
          // North, or a wrap without ARP. A waiting mask setting takes over
          // unless the last switch has not been reported.
          rotation++;
          norths.push_back(event.time);
          if (registers.mask().switch_pending() && registers.mask().report_unknown())
            throw std::runtime_error("north at " + std::to_string(event.time) +
                                     " ns while the report of the last mask switch is uncertain");
          if (registers.mask().north()) {
            switch_visit = rotation * naz;
            release_at = -1;
          }
        }
        if (!az_locked && !restart && arp && run_length >= 8) {
          az_locked = true;
          if (!ever_locked) freeze(event.time);
          ever_locked = true;
          for (auto &window : windows)
            if (window.end == -1) window.end = event.time + row_ns;
        }
        // A north that finds the count already at row 0, after a wrap
        // without ARP, keeps the row but starts another visit, so it closes
        // the row too
        int row = count >> 1;
        bool new_visit = open >= 0 && rotation * naz + row != run.rows[open].visit;
        if (row != current_row || new_visit || open < 0) {
          bool change = row != current_row || new_visit;
          current_row = row;
          if (change || (open < 0 && (count & 1) == 0)) {
            close_row(event.time, az_locked);
            open_row(event.time);
          }
        }
        break;
      }
      case EVENT_SWEEP: {
        // Tagged when its first sample reaches the binner, after the CRC
        SweepRecord &sweep = run.sweeps[event.index];
        if (!sweep.crc_ok) break;
        if (training_link) {
          if (sweep.time < release + training - drift) break;
          if (sweep.time < training_end() + ALIGN_NS)
            throw std::runtime_error("sweep at " + std::to_string(sweep.time) +
                                     " ns starts within the uncertain end of link eye training");
          training_link = false;
        }
        last_good = event.time + drain_ns;
        expired = false;
        for (auto &window : windows)
          if (window.end == -2) window.end = event.time + 2 * row_ns;
        if (open >= 0) {
          ClosedRow &row = run.rows[open];
          if (row.sweeps.size() < size_t(SWEEPS_PER_ROW_MAX)) row.sweeps.push_back(event.index);
          sweep.row = open;
        }
        break;
      }
      case EVENT_PRELOAD: {
        // The testbench sets antenna sync to this edge, locked, with no
        // interval behind it yet. The binner has started unlocked at
        // power-up, so it takes the state as an edge and the row can be good.
        current_row = int(preload_visit % naz);
        count = 2 * current_row;
        rotation = preload_visit / naz;
        have_last = false;
        period = acp / CONTROL_NS;
        run_length = 8;
        az_locked = true;
        ever_locked = true;
        freeze(event.time);
        open_row(event.time);
        break;
      }
      case EVENT_LINK_STOP:
        if (training_link && event.time < training_end())
          throw std::runtime_error("the link clock stops during eye training");
        windows.push_back(Window{event.time - row_ns, -3, MARK_FULL, false});
        break;
      case EVENT_LINK_START:
        restart_link(event.time);
        for (auto &window : windows)
          if (window.end == -3) window.end = event.time + std::max(RELOCK_BOUND_NS, training + 2 * row_ns);
        break;
      case EVENT_COMMAND: {
        Command &command = commands[event.index];
        if (command.arrival < 0) break;  // already taken with the other port's command
        bool lost = false;
        for (const PortDown &down : run.port_down)
          if (down.port == command.port && command.arrival >= down.begin && command.arrival < down.begin + 2000)
            lost = true;
        if (lost) break;

        // Commands of the other port that arrive within 2 us may be taken first
        ReplyGroup group;
        std::vector<Domain> resets;
        RegisterFile before = registers;
        Reply reply = registers.execute(command.payload, resets, command.arrival);
        uint16_t sequence_number = uint16_t(command.payload[2] << 8 | command.payload[3]);
        group.alternatives.push_back({ExpectedReply{command.port, sequence_number, reply}});
        int partner = -1;
        for (size_t n = 0; n < commands.size(); n++)
          if (int(n) != event.index && commands[n].port != command.port &&
              std::llabs(commands[n].arrival - command.arrival) < 2000 &&
              (commands[n].arrival > command.arrival ||
               (commands[n].arrival == command.arrival && commands[n].port > command.port)))
            partner = int(n);
        if (partner >= 0) {
          Command &other = commands[partner];
          std::vector<Domain> ignore;
          uint16_t other_sequence = uint16_t(other.payload[2] << 8 | other.payload[3]);
          RegisterFile forward = registers;
          Reply second = forward.execute(other.payload, ignore, other.arrival);
          group.alternatives[0].push_back(ExpectedReply{other.port, other_sequence, second});
          RegisterFile backward = before;
          std::vector<Domain> ignore2;
          Reply first_b = backward.execute(other.payload, ignore2, other.arrival);
          Reply second_b = backward.execute(command.payload, ignore2, command.arrival);
          if (!(backward == forward))
            throw std::runtime_error("commands that meet leave the registers in an order-dependent state");
          forward.mask().later_times(backward.mask());
          group.alternatives.push_back({ExpectedReply{other.port, other_sequence, first_b},
                                        ExpectedReply{command.port, sequence_number, second_b}});
          registers = forward;
          resets.insert(resets.end(), ignore.begin(), ignore.end());
          other.arrival = -1;  // taken with this one
        }
        run.replies.push_back(group);
        for (const Command *sent : {&command, partner >= 0 ? &commands[partner] : nullptr}) {
          if (!sent || sent->payload.size() < 12 || sent->payload[4] != 2) continue;
          uint32_t address = uint32_t(sent->payload[10]) << 8 | sent->payload[11];
          int64_t arrival = sent == &command ? command.arrival : sent->time + frame_ns(sent->payload.size()) + 500;
          if (address >= 0x060 && address <= 0x064) mask_writes.push_back(arrival);
          if (address == 0x064) mask_data_writes.push_back(arrival);
        }

        // Register effects
        // VIDEO_SHIFT acts only on packets, so it may change after lock
        for (uint32_t address = 0x010; address <= 0x015; address++) {
          if (registers.value(address) == before.value(address) || !ever_locked) continue;
          if (address != 0x015) throw std::runtime_error("a datapath register is written after azimuth lock");
          run.setting_changes.push_back(SettingChange{command.arrival, address, registers.value(address)});
        }
        if ((registers.value(0x003) & 1) == 0) throw std::runtime_error("scenes keep integrate enabled");
        for (uint32_t address = 0x030; address <= 0x046; address++)
          if (RegisterFile::in_map(address) && (address & 15) <= 6 && registers.value(address) != before.value(address))
            throw std::runtime_error("scenes keep the port addresses");
        watchdog_ns = int64_t(double(registers.value(0x016)) * 1000.0 / UPDATE_MHZ);

        int64_t reset_time = event.time + RESET_LATENCY_NS;
        for (Domain domain : resets) {
          switch (domain) {
            case DOMAIN_UPDATE: {
              // The report restarts, so a held page is released by the first row after the reset
              registers.mask().update_reset(reset_time);
              if (registers.mask().switch_pending()) {
                registers.mask().set_report_unknown(true);
                release_at = -1;
              }
              if (open >= 0) {
                run.rows[open].abandoned = true;
                close_row(reset_time, false);
              }
              for (auto &row : run.rows)
                if (row.close_time >= reset_time - PIPELINE_NS && row.close_time <= reset_time) row.abandoned = true;
              run.stream.push_back(StreamItem{STREAM_ABANDON, -1});
              windows.push_back(Window{reset_time - PIPELINE_NS - 3 * row_ns, reset_time + 2 * row_ns, MARK_FULL, true});
              // The reset empties the window banks, and the binner opens the
              // current row again, invalid, and prefetches for it. Rows up to
              // five after that one take their predecessor bits from the image.
              windows.push_back(Window{reset_time, reset_time + 6 * row_ns, MARK_BITS, false});
              break;
            }
            case DOMAIN_SDRAM_A:
              run.stream.push_back(StreamItem{STREAM_CLEAR_PLANES, -1});
              windows.push_back(Window{reset_time - PIPELINE_NS - row_ns, reset_time + 4 * row_ns, MARK_FULL, true});
              break;
            case DOMAIN_SDRAM_B: {
              // A loss of the mask. Rows that took a page and may not have
              // finished their mask read are cut off.
              registers.mask().loss(reset_time);
              release_at = -1;
              bus_b_resets.push_back(reset_time);
              for (size_t n = 0; n < run.rows.size(); n++) {
                ClosedRow &row = run.rows[n];
                bool taken = int(n) == open || row.close_time >= reset_time - 2 * row_ns;
                if (row.mask.empty() || !taken) continue;
                if (ever_locked && run.settings.zbias < 256)
                  throw std::runtime_error("an SDRAM B reset cuts off masked rows while ZBIAS is below 256");
                row.mask_cut = true;
              }
              run.stream.push_back(StreamItem{STREAM_CLEAR_SLOTS, -1});
              run.stream.push_back(StreamItem{STREAM_CLEAR_CLUTTER, -1});
              windows.push_back(
                  Window{reset_time - PIPELINE_NS - row_ns, reset_time + 4 * row_ns, MARK_FULL | MARK_LOOSE, true});
              break;
            }
            case DOMAIN_LINK:
              restart_link(reset_time);
              relock(reset_time);
              break;
            default:
              break;
          }
        }
        break;
      }
    }
  }
  settle(run.end_time);
  if (open >= 0) run.rows.pop_back();  // still open at the end

  // Overrun rows are dropped as invalid, which the scene's timing decides
  for (const auto &overrun : scene.overruns) {
    int64_t visit = (scene.rotation_start + overrun.first + 1) * naz + overrun.second;
    auto it = std::find_if(run.rows.begin(), run.rows.end(), [&](const ClosedRow &row) { return row.visit == visit; });
    if (overrun.second < 0 || overrun.second >= naz || it == run.rows.end() || it->overrun)
      throw std::runtime_error("overrun names no closed row, or one twice");
    it->valid = false;
    it->overrun = true;
  }

  // Mask writes keep clear of north, and load rows wait for bus B to initialise
  for (int64_t write : mask_writes)
    for (int64_t north : norths)
      if (std::llabs(write - north) < 10000)
        throw std::runtime_error("mask register write at " + std::to_string(write) + " ns within 10 us of north");
  for (int64_t write : mask_data_writes) {
    bool early = write < 450000;
    for (int64_t reset : bus_b_resets)
      if (write >= reset && write < reset + 250000) early = true;
    if (early)
      throw std::runtime_error("MASK_DATA write at " + std::to_string(write) +
                               " ns before bus B has surely initialised");
  }

  // Start-up and open windows
  if (first_lock_time < 0) throw std::runtime_error("the scene never reaches azimuth lock");
  windows.push_back(Window{0, first_lock_time, MARK_FULL, false});
  for (auto &window : windows)
    if (window.end < 0) window.end = run.end_time;

  // Marks
  const int64_t tail = run.end_time - 2 * row_ns - PIPELINE_NS;
  std::map<int64_t, int> follow;  // visit, marks from a window one scan earlier
  for (auto &row : run.rows) {
    for (const Window &window : windows)
      if (row.close_time >= window.begin && row.close_time <= window.end) {
        row.marks |= window.marks;
        if (window.clutter) row.marks |= MARK_EXACT;
      }
    if (row.close_time > tail) row.marks |= MARK_TAIL;
    if (row.marks & MARK_FULL) {
      for (int d = -2; d <= 2; d++) follow[row.visit + naz + d] |= MARK_BITS;
      if (row.marks & MARK_EXACT) follow[row.visit + naz] |= MARK_EXACT;
      if (row.marks & (MARK_LOOSE | MARK_EXACT))
        for (int64_t v = row.visit + naz - 4; v <= row.visit + 2 * naz + 4; v++) follow[v] |= MARK_LOOSE;
    }
  }
  for (auto &row : run.rows) {
    auto it = follow.find(row.visit);
    if (it != follow.end() && !(row.marks & MARK_FULL)) row.marks |= it->second;
    if (it != follow.end() && (row.marks & MARK_FULL)) row.marks |= it->second & (MARK_EXACT | MARK_LOOSE);
  }

  // Parameters for the testbench
  run.params = {
      "param acp_interval_ns " + std::to_string(acp),
      "param acp_high_ns 1000",
      "param row_period_ns " + std::to_string(row_ns),
      "param sweep_period_ns " + std::to_string(sweep_period),
      "param sweep_words " + std::to_string(sweep_words),
      "param link_watchdog " + std::to_string(watchdog),
      "param command_port 7000",
      "param host_port 7001",
      "param ip_a 192.168.1.10",
      "param ip_b 192.168.2.10",
      "param mac_a 02000000000a",
      "param mac_b 02000000000b",
      "param end_ns " + std::to_string(run.end_time),
      "param image golden",
      "param boot_timeout_ns " + std::to_string(boot_timeout_ns(scene)),
  };
  if (scene.rotation_start) run.params.push_back("param rotation_start " + std::to_string(scene.rotation_start));
  for (const auto &row : run.rows)
    if (row.overrun) run.params.push_back("param overrun " + std::to_string(row.visit));
  return run;
}

}  // namespace tbd
