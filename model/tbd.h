// Bit-exact model of the track-before-detect integrator
#pragma once

#include <condition_variable>
#include <cstdint>
#include <functional>
#include <map>
#include <memory>
#include <mutex>
#include <string>
#include <thread>
#include <vector>

namespace tbd {

constexpr int HYPOTHESES = 16;
constexpr int CANDIDATES = 81;
constexpr int CLUTTER_MIN = 16;
constexpr int SWEEPS_PER_ROW_MAX = 8;
constexpr int PLOTS_PER_ROW = 32;
constexpr int PLOTS_PER_SCAN = 8192;
constexpr uint16_t PACKET_MAGIC = 0x5442;
constexpr uint16_t COMMAND_MAGIC = 0x5443;

struct Grid {
  int az_bits = 11;
  int range_bits = 10;
  int naz() const { return 1 << az_bits; }
  int nr() const { return 1 << range_bits; }
  int np() const { return nr() / 2; }
};

// Registers that the datapath uses
struct Settings {
  int alpha = 224;
  int zbias = 384;
  int zclip = 2048;
  int clutter_shift = 3;
  int threshold = 4500;
  int video_shift = 6;
};

// Hypothesis tables
int range_step(int hypothesis);
int azimuth_step(int hypothesis, int pair);
uint32_t recip(int sweeps);

struct Candidate {
  int di, dj, e, f;
};
Candidate decode_candidate(int k);

// Binning and normalizer
std::vector<uint16_t> bin_row(const std::vector<const std::vector<uint16_t> *> &sweeps, int nr);
uint16_t normalize(uint16_t x, uint16_t c0, const Settings &settings);
uint16_t clutter_next(uint16_t x, uint16_t c0, const Settings &settings);
bool masked(const std::vector<uint32_t> &mask, int classes, int range);

// Fixed pool of worker threads for the recursion
class WorkerPool {
 public:
  explicit WorkerPool(int threads);
  ~WorkerPool();
  void run(int tasks, const std::function<void(int)> &work);
  int size() const { return static_cast<int>(workers_.size()) + 1; }

 private:
  void loop();
  std::vector<std::thread> workers_;
  std::mutex mutex_;
  std::condition_variable start_, finish_;
  const std::function<void(int)> *work_ = nullptr;
  int tasks_ = 0, next_ = 0, running_ = 0;
  long generation_ = 0;
  bool stop_ = false;
};

// One row through the lanes
struct LaneResult {
  std::vector<uint16_t> score;    // [h * nr + r]
  std::vector<uint8_t> pointer;   // [h * nr + r]
  std::vector<uint16_t> smax;
  std::vector<uint8_t> best_hypothesis;
  std::vector<uint8_t> best_pointer;
};

void run_lanes(const Grid &grid, int alpha, const std::vector<uint16_t> &z,
               const uint16_t *const window[5], const bool window_valid[5], LaneResult &out,
               WorkerPool *pool);

// A closed row as the row sequencer sees it
struct RowInput {
  int64_t visit = 0;
  bool valid = false;
  std::vector<uint16_t> x;
  bool bits_given = false;       // predecessor validity taken from outside
  uint8_t bits = 0;
  bool written_unknown = false;  // row abandoned, its stores unknown
  // Mask row of the row's setting, NR / 16 words, empty when the setting masks nothing
  std::vector<uint32_t> mask;
  int mask_classes = 0;          // bit 0 land, bit 1 blanking
  bool mask_cut = false;         // read given up or marked by a loss, so z = 0 and no clutter write
};

struct RowOutput {
  int64_t visit = 0;
  bool valid = false;
  uint8_t bits = 0;
  bool inconsistent = false;  // outside bits name a version that was never stored
  std::vector<uint16_t> z;
  LaneResult lanes;
  // window rows as loaded, for the lane vectors
  std::vector<std::vector<uint16_t>> window;
};

struct Plot {
  int range = 0;
  int hypothesis = 0;
  bool broken = false;
  int score = 0;
  int row[3] = {0xFFFF, 0xFFFF, 0xFFFF};
  int cell[3] = {0xFFFF, 0xFFFF, 0xFFFF};
};

struct Counters {
  uint64_t detections = 0, dropped_row = 0, dropped_queue = 0, dropped_scan = 0;
  uint64_t rows_valid = 0, rows_invalid = 0;
};

// Packets of one row, payloads as sent on UDP
struct RowPackets {
  int64_t visit = 0;
  std::vector<uint8_t> video;
  std::vector<uint8_t> plots;  // empty when the row has none
  std::vector<Plot> plot_list;
};

struct StoredRow {
  int64_t visit = -1;
  bool valid = false;
};

class Integrator {
 public:
  Integrator(const Grid &grid, const Settings &settings, int threads = 1);

  Settings settings;
  Counters counters;
  bool keep_window = false;

  // Normalizer, lanes and stores of one closed row
  RowOutput process(const RowInput &row);

  // Extractor: rows enter after the lanes and leave two rows later
  std::vector<RowPackets> extract(const RowOutput &row);
  std::vector<RowPackets> drop_pending();  // azimuth unlock: video only
  void abandon_pending();                  // update reset: nothing sent, window emptied

  void clear_plane_tags();
  void clear_slot_tags();
  void clear_clutter_tags();

  // Validity of a version referenced from outside (checker)
  void force_slot(int64_t visit, bool valid);

  // Stores and tags in the image's SDRAM and tag table layout. Rows outside
  // the band are written with invalid tags and no data.
  void save_state(const std::string &folder, int64_t next_visit, int first_row, int rows) const;
  void load_state(const std::string &folder);

  const Grid &grid() const { return grid_; }
  uint16_t clutter(int azimuth, int range) const { return clutter_[size_t(azimuth) * nr_ + range]; }
  bool clutter_valid(int azimuth) const { return clutter_tag_[azimuth]; }

  std::vector<uint8_t> video_packet(const RowOutput &row) const;

 private:
  struct Pending {
    int64_t visit;
    bool valid;
    uint8_t bits;
    std::vector<uint16_t> smax;
    std::vector<uint8_t> hypothesis, pointer;
    std::vector<uint8_t> video;
  };

  // A window row keeps the plane and tag verdict of its prefetch
  struct WindowLoad {
    int64_t loader = -1;  // visit whose prefetch brought it
    int plane = 0;
    bool valid = false;
  };

  bool tag_match(const StoredRow &tag, int64_t visit) const;
  int slot_of(int64_t visit) const;
  void clear_window();
  RowPackets finish(const Pending &row);
  std::vector<Plot> detect(size_t index);
  void backtrack(Plot &plot, int64_t visit, int range, int hypothesis, int pointer);

  Grid grid_;
  int naz_, nr_;
  std::vector<uint16_t> plane_[2];
  std::vector<StoredRow> plane_tag_[2];
  std::vector<uint8_t> select_;
  WindowLoad loads_[5];  // newest first
  std::vector<uint8_t> slot_[3];
  std::vector<StoredRow> slot_tag_[3];
  std::vector<uint16_t> clutter_;
  std::vector<uint8_t> clutter_tag_;
  std::vector<Pending> recent_;
  size_t next_ = 0;
  std::map<int64_t, int> scan_detections_;
  std::unique_ptr<WorkerPool> pool_;
};

// Byte packing
void put16(std::vector<uint8_t> &bytes, unsigned value);
void put32(std::vector<uint8_t> &bytes, uint32_t value);
std::string to_hex(const std::vector<uint8_t> &bytes);
bool from_hex(const std::string &text, std::vector<uint8_t> &bytes);

}  // namespace tbd
