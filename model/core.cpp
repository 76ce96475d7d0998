// Binning, normalizer, recursion, stores and extractor
#include <algorithm>
#include <cstdio>

#include "tbd.h"

namespace tbd {

// Hypothesis tables

int range_step(int hypothesis) {
  static const int step[4] = {-3, -1, 1, 3};
  return step[hypothesis >> 2];
}

int azimuth_step(int hypothesis, int pair) {
  static const int limit[4] = {261, 87, 87, 261};
  int j = hypothesis & 3;
  if (pair >= limit[j]) return 0;
  return j < 2 ? -1 : 1;
}

uint32_t recip(int sweeps) { return 65536u / uint32_t(sweeps); }

Candidate decode_candidate(int k) {
  return Candidate{k / 27 - 1, (k / 9) % 3 - 1, (k / 3) % 3 - 1, k % 3 - 1};
}

// Binning and normalizer

std::vector<uint16_t> bin_row(const std::vector<const std::vector<uint16_t> *> &sweeps, int nr) {
  std::vector<uint16_t> x(nr, 0);
  int n = std::min<int>(int(sweeps.size()), SWEEPS_PER_ROW_MAX);
  if (n == 0) return x;
  for (int r = 0; r < nr; r++) {
    uint64_t acc = 0;
    for (int s = 0; s < n; s++) acc += uint64_t((*sweeps[s])[2 * r]) + (*sweeps[s])[2 * r + 1];
    uint64_t mean = (acc * recip(n)) >> 17;
    x[r] = uint16_t(std::min<uint64_t>(65535, mean));
  }
  return x;
}

uint16_t normalize(uint16_t x, uint16_t c0, const Settings &settings) {
  uint32_t divisor = std::max<uint32_t>(c0, CLUTTER_MIN);
  uint32_t q = std::min<uint32_t>(65535, (uint32_t(x) * 256) / divisor);
  int32_t z = std::max<int32_t>(0, int32_t(q) - settings.zbias);
  return uint16_t(std::min<int32_t>(settings.zclip, z));
}

uint16_t clutter_next(uint16_t x, uint16_t c0, const Settings &settings) {
  int32_t difference = int32_t(x) - int32_t(c0);
  // GCC shifts a negative int arithmetically, which C++20 makes the rule
  int32_t c1 = int32_t(c0) + (difference >> settings.clutter_shift);
  return uint16_t(std::min<int32_t>(65535, std::max<int32_t>(CLUTTER_MIN, c1)));
}

bool masked(const std::vector<uint32_t> &mask, int classes, int range) {
  if (mask.empty()) return false;
  return (mask[size_t(range) / 16] >> (2 * (range % 16)) & uint32_t(classes)) != 0;
}

// Worker pool

WorkerPool::WorkerPool(int threads) {
  for (int i = 1; i < threads; i++) workers_.emplace_back([this] { loop(); });
}

WorkerPool::~WorkerPool() {
  {
    std::lock_guard<std::mutex> lock(mutex_);
    stop_ = true;
  }
  start_.notify_all();
  for (auto &worker : workers_) worker.join();
}

void WorkerPool::loop() {
  long seen = 0;
  std::unique_lock<std::mutex> lock(mutex_);
  for (;;) {
    start_.wait(lock, [&] { return stop_ || generation_ != seen; });
    if (stop_) return;
    seen = generation_;
    running_++;
    while (next_ < tasks_) {
      int task = next_++;
      lock.unlock();
      (*work_)(task);
      lock.lock();
    }
    if (--running_ == 0) finish_.notify_all();
  }
}

void WorkerPool::run(int tasks, const std::function<void(int)> &work) {
  std::unique_lock<std::mutex> lock(mutex_);
  work_ = &work;
  tasks_ = tasks;
  next_ = 0;
  generation_++;
  start_.notify_all();
  running_++;
  while (next_ < tasks_) {
    int task = next_++;
    lock.unlock();
    work(task);
    lock.lock();
  }
  running_--;
  finish_.wait(lock, [&] { return running_ == 0 && next_ >= tasks_; });
  work_ = nullptr;
}

// Recursion

void run_lanes(const Grid &grid, int alpha, const std::vector<uint16_t> &z,
               const uint16_t *const window[5], const bool window_valid[5], LaneResult &out,
               WorkerPool *pool) {
  const int nr = grid.nr();
  out.score.assign(size_t(HYPOTHESES) * nr, 0);
  out.pointer.assign(size_t(HYPOTHESES) * nr, 0);
  out.smax.assign(nr, 0);
  out.best_hypothesis.assign(nr, 0);
  out.best_pointer.assign(nr, 0);

  // Range runs innermost so the compare vectorizes. Candidates are visited in
  // index order with a strict compare, which keeps the lowest index on a tie.
  const int block = std::min(nr, 256);
  const int blocks = nr / block;
  auto hypothesis_block = [&](int task) {
    int h = task / blocks;
    int first = (task % blocks) * block, last = first + block;
    int i = h >> 2, j = h & 3;
    int32_t best[1024];
    uint8_t index[1024];
    for (int r = first; r < last; r++) {
      best[r - first] = -1;
      index[r - first] = 0;
    }
    int limit = 2 * (j == 0 || j == 3 ? 261 : 87);  // first cell past the table step
    for (int segment = 0; segment < 2; segment++) {
      int low = segment == 0 ? first : std::max(first, limit);
      int high = segment == 0 ? std::min(last, limit) : last;
      if (low >= high) continue;
      int da = azimuth_step(h, low >> 1);
      for (int k = 0; k < CANDIDATES; k++) {
        Candidate c = decode_candidate(k);
        int ip = i + c.di, jp = j + c.dj;
        if (ip < 0 || ip > 3 || jp < 0 || jp > 3) continue;
        int d = c.e - da;
        if (!window_valid[d + 2]) continue;
        int offset = -range_step(h) + c.f;
        const uint16_t *source = window[d + 2] + size_t(4 * ip + jp) * nr + offset;
        int from = std::max(low, -offset), to = std::min(high, nr - offset);
        int32_t *best_at = best - first;
        uint8_t *index_at = index - first;
        for (int r = from; r < to; r++) {
          int32_t value = source[r];
          bool larger = value > best_at[r];
          best_at[r] = larger ? value : best_at[r];
          index_at[r] = larger ? uint8_t(k) : index_at[r];
        }
      }
    }
    for (int r = first; r < last; r++) {
      int32_t m = best[r - first];
      uint32_t score = std::min<uint32_t>(65535, ((uint32_t(alpha) * uint32_t(m < 0 ? 0 : m)) >> 8) + z[r]);
      out.score[size_t(h) * nr + r] = uint16_t(score);
      out.pointer[size_t(h) * nr + r] = m < 0 ? 0 : uint8_t(0x80 | index[r - first]);
    }
  };

  int tasks = HYPOTHESES * blocks;
  if (pool && pool->size() > 1)
    pool->run(tasks, hypothesis_block);
  else
    for (int task = 0; task < tasks; task++) hypothesis_block(task);

  // Best hypothesis, lowest index on a tie
  for (int r = 0; r < nr; r++) {
    int best_h = 0;
    for (int h = 1; h < HYPOTHESES; h++)
      if (out.score[size_t(h) * nr + r] > out.score[size_t(best_h) * nr + r]) best_h = h;
    out.smax[r] = out.score[size_t(best_h) * nr + r];
    out.best_hypothesis[r] = uint8_t(best_h);
    out.best_pointer[r] = out.pointer[size_t(best_h) * nr + r];
  }
}

// Integrator

Integrator::Integrator(const Grid &grid, const Settings &settings_in, int threads)
    : settings(settings_in), grid_(grid), naz_(grid.naz()), nr_(grid.nr()) {
  size_t cells = size_t(naz_) * HYPOTHESES * nr_;
  for (int p = 0; p < 2; p++) {
    plane_[p].assign(cells, 0);
    plane_tag_[p].assign(naz_, StoredRow{});
  }
  for (int s = 0; s < 3; s++) {
    slot_[s].assign(cells, 0);
    slot_tag_[s].assign(naz_, StoredRow{});
  }
  select_.assign(naz_, 0);
  clutter_.assign(size_t(naz_) * nr_, 0);
  clutter_tag_.assign(naz_, 0);
  if (threads > 1) pool_.reset(new WorkerPool(threads));
}

// The rotation of a visit is counted here without the 16-bit wrap, as the
// image's wrap count extends it. Visits before the first rotation only ever
// meet invalid tags, and floor division keeps their slot in range.
int Integrator::slot_of(int64_t visit) const {
  int64_t rotation = visit >= 0 ? visit / naz_ : -((naz_ - 1 - visit) / naz_);
  return int(((rotation % 3) + 3) % 3);
}

bool Integrator::tag_match(const StoredRow &tag, int64_t visit) const {
  if (!tag.valid || tag.visit < 0 || visit < 0) return false;
  if (tag.visit % naz_ != visit % naz_) return false;
  return ((tag.visit / naz_) & 0xFF) == ((visit / naz_) & 0xFF);
}

void Integrator::clear_window() {
  for (auto &load : loads_) load = WindowLoad{};
}

// Window rows may hold data of the lost bus or of misnumbered rows
void Integrator::clear_plane_tags() {
  for (int p = 0; p < 2; p++)
    for (auto &tag : plane_tag_[p]) tag.valid = false;
  clear_window();
}

void Integrator::clear_slot_tags() {
  for (int s = 0; s < 3; s++)
    for (auto &tag : slot_tag_[s]) tag.valid = false;
}

void Integrator::clear_clutter_tags() { std::fill(clutter_tag_.begin(), clutter_tag_.end(), 0); }

void Integrator::force_slot(int64_t visit, bool valid) {
  int azimuth = int(visit % naz_);
  int slot = slot_of(visit);
  StoredRow &tag = slot_tag_[slot][azimuth];
  if (tag.visit == visit) tag.valid = valid;
}

RowOutput Integrator::process(const RowInput &row) {
  RowOutput out;
  out.visit = row.visit;
  out.valid = row.valid;
  int azimuth = int(row.visit % naz_);
  bool compute = row.valid || row.written_unknown;

  // Normalizer
  out.z.assign(nr_, 0);
  if (compute && row.mask_cut) {
    // Every cell may have been fed after the cut, and the tag cleared at the
    // start stays clear because the write-back never comes
    clutter_tag_[azimuth] = 0;
  } else if (compute) {
    bool seeded = !clutter_tag_[azimuth];
    uint16_t *clutter_row = &clutter_[size_t(azimuth) * nr_];
    for (int r = 0; r < nr_; r++) {
      uint16_t x = row.x[r];
      uint16_t stored = clutter_row[r];
      uint16_t c0 = seeded || stored < CLUTTER_MIN ? std::max<uint16_t>(x, CLUTTER_MIN) : stored;
      if (masked(row.mask, row.mask_classes, r)) {
        clutter_row[r] = 0;
        continue;
      }
      out.z[r] = normalize(x, c0, settings);
      clutter_row[r] = clutter_next(x, c0, settings);
    }
    clutter_tag_[azimuth] = 1;
  }

  // Window rows, as the prefetches of the five rows before this one left
  // them. A tag cleared after its prefetch, by an invalid row a - 1 or a - 2
  // for example, does not change the row already on chip.
  const uint16_t *window[5];
  bool window_valid[5];
  for (int d = -2; d <= 2; d++) {
    int64_t visit = row.visit - naz_ + d;
    int b = int(((visit % naz_) + naz_) % naz_);
    const WindowLoad &load = loads_[2 - d];
    bool loaded = load.loader == row.visit - 3 + d;
    int plane = loaded ? load.plane : select_[b];
    window[d + 2] = &plane_[plane][size_t(b) * HYPOTHESES * nr_];
    bool valid = loaded && load.valid;
    if (row.bits_given) {
      bool given = (row.bits >> (d + 2)) & 1;
      if (given) {
        int holder = -1;
        for (int p = 0; p < 2; p++)
          if (plane_tag_[p][b].visit == visit) holder = p;
        if (holder < 0) {
          out.inconsistent = true;
        } else {
          window[d + 2] = &plane_[holder][size_t(b) * HYPOTHESES * nr_];
          force_slot(visit, true);
        }
      }
      valid = given;
    }
    window_valid[d + 2] = compute && valid;
  }
  out.bits = 0;
  for (int d = 0; d < 5; d++)
    if (window_valid[d]) out.bits |= uint8_t(1 << d);
  if (keep_window && compute)
    for (int d = 0; d < 5; d++)
      out.window.emplace_back(window[d], window[d] + size_t(HYPOTHESES) * nr_);

  // Lanes
  if (compute) {
    run_lanes(grid_, settings.alpha, out.z, window, window_valid, out.lanes, pool_.get());
  } else {
    out.lanes.smax.assign(nr_, 0);
    out.lanes.best_hypothesis.assign(nr_, 0);
    out.lanes.best_pointer.assign(nr_, 0);
  }

  // Stores
  int write_plane = select_[azimuth] ^ 1;
  int slot = slot_of(row.visit);
  if (compute) {
    std::copy(out.lanes.score.begin(), out.lanes.score.end(),
              plane_[write_plane].begin() + size_t(azimuth) * HYPOTHESES * nr_);
    std::copy(out.lanes.pointer.begin(), out.lanes.pointer.end(),
              slot_[slot].begin() + size_t(azimuth) * HYPOTHESES * nr_);
    plane_tag_[write_plane][azimuth] = StoredRow{row.visit, row.valid};
    slot_tag_[slot][azimuth] = StoredRow{row.visit, row.valid};
    select_[azimuth] = uint8_t(write_plane);
  } else {
    plane_tag_[0][azimuth].valid = false;
    plane_tag_[1][azimuth].valid = false;
    slot_tag_[slot][azimuth].valid = false;
  }

  // Prefetch of row a + 3, the latest version of that row
  int ahead = int((row.visit + 3) % naz_);
  for (int k = 4; k > 0; k--) loads_[k] = loads_[k - 1];
  int latest = select_[ahead];
  loads_[0] = WindowLoad{row.visit, latest, tag_match(plane_tag_[latest][ahead], row.visit + 3 - naz_)};
  if (row.valid)
    counters.rows_valid++;
  else
    counters.rows_invalid++;
  return out;
}

// Packets

void put16(std::vector<uint8_t> &bytes, unsigned value) {
  bytes.push_back(uint8_t(value >> 8));
  bytes.push_back(uint8_t(value));
}

void put32(std::vector<uint8_t> &bytes, uint32_t value) {
  put16(bytes, value >> 16);
  put16(bytes, value & 0xFFFF);
}

std::string to_hex(const std::vector<uint8_t> &bytes) {
  static const char digits[] = "0123456789abcdef";
  std::string text;
  text.reserve(bytes.size() * 2);
  for (uint8_t b : bytes) {
    text.push_back(digits[b >> 4]);
    text.push_back(digits[b & 15]);
  }
  return text;
}

bool from_hex(const std::string &text, std::vector<uint8_t> &bytes) {
  bytes.clear();
  if (text.size() % 2) return false;
  auto nibble = [](char c) -> int {
    if (c >= '0' && c <= '9') return c - '0';
    if (c >= 'a' && c <= 'f') return c - 'a' + 10;
    if (c >= 'A' && c <= 'F') return c - 'A' + 10;
    return -1;
  };
  for (size_t i = 0; i < text.size(); i += 2) {
    int high = nibble(text[i]), low = nibble(text[i + 1]);
    if (high < 0 || low < 0) return false;
    bytes.push_back(uint8_t(high * 16 + low));
  }
  return true;
}

static void header(std::vector<uint8_t> &bytes, int type, int64_t visit, int naz, int count, int flags) {
  put16(bytes, PACKET_MAGIC);
  bytes.push_back(uint8_t(type));
  bytes.push_back(1);
  put16(bytes, unsigned((visit / naz) & 0xFFFF));
  put16(bytes, unsigned(visit % naz));
  put16(bytes, unsigned(count));
  put16(bytes, unsigned(flags));
}

std::vector<uint8_t> Integrator::video_packet(const RowOutput &row) const {
  std::vector<uint8_t> bytes;
  int flags = (row.valid ? 1 : 0) | (row.valid ? row.bits << 8 : 0);
  header(bytes, 2, row.visit, naz_, nr_, flags);
  for (int r = 0; r < nr_; r++) {
    unsigned value = row.valid ? std::min<unsigned>(255, row.lanes.smax[r] >> settings.video_shift) : 0;
    bytes.push_back(uint8_t(value));
  }
  return bytes;
}

// Extractor

std::vector<RowPackets> Integrator::extract(const RowOutput &row) {
  Pending entry{row.visit, row.valid, row.bits, row.lanes.smax, row.lanes.best_hypothesis,
                row.lanes.best_pointer, video_packet(row)};
  recent_.push_back(std::move(entry));
  std::vector<RowPackets> out;
  while (recent_.size() - next_ >= 3) {
    RowPackets packets;
    packets.visit = recent_[next_].visit;
    packets.video = recent_[next_].video;
    packets.plot_list = detect(next_);
    if (!packets.plot_list.empty()) {
      std::vector<uint8_t> &bytes = packets.plots;
      header(bytes, 1, packets.visit, naz_, int(packets.plot_list.size()), 1);
      for (const Plot &plot : packets.plot_list) {
        put16(bytes, unsigned(plot.range));
        bytes.push_back(uint8_t(plot.hypothesis));
        bytes.push_back(plot.broken ? 1 : 0);
        put16(bytes, unsigned(plot.score));
        put16(bytes, 0);
        for (int n = 0; n < 3; n++) {
          put16(bytes, unsigned(plot.row[n]));
          put16(bytes, unsigned(plot.cell[n]));
        }
      }
    }
    out.push_back(std::move(packets));
    next_++;
  }
  while (next_ > 2) {
    recent_.erase(recent_.begin());
    next_--;
  }
  return out;
}

std::vector<RowPackets> Integrator::drop_pending() {
  std::vector<RowPackets> out;
  for (size_t i = next_; i < recent_.size(); i++) {
    RowPackets packets;
    packets.visit = recent_[i].visit;
    packets.video = recent_[i].video;
    out.push_back(std::move(packets));
  }
  recent_.clear();
  next_ = 0;
  return out;
}

// The update reset also empties the window banks
void Integrator::abandon_pending() {
  recent_.clear();
  next_ = 0;
  clear_window();
}

std::vector<Plot> Integrator::detect(size_t index) {
  const Pending &row = recent_[index];
  std::vector<Plot> plots;
  if (!row.valid) return plots;

  // Neighbour rows by visit, zero when invalid or missing
  const std::vector<uint16_t> *neighbour[5] = {nullptr, nullptr, nullptr, nullptr, nullptr};
  for (size_t i = (index >= 2 ? index - 2 : 0); i < recent_.size() && i <= index + 2; i++) {
    int64_t d = recent_[i].visit - row.visit;
    if (d >= -2 && d <= 2 && recent_[i].valid) neighbour[d + 2] = &recent_[i].smax;
  }

  std::vector<int> found;
  for (int r = 0; r < nr_; r++) {
    int value = row.smax[r];
    if (value < settings.threshold) continue;
    bool maximum = true;
    for (int d = -2; d <= 2 && maximum; d++) {
      for (int f = -4; f <= 4; f++) {
        if (d == 0 && f == 0) continue;
        int rr = r + f;
        int other = 0;
        if (rr >= 0 && rr < nr_ && neighbour[d + 2]) other = (*neighbour[d + 2])[rr];
        bool before = d < 0 || (d == 0 && f < 0);
        if (before ? !(value > other) : !(value >= other)) {
          maximum = false;
          break;
        }
      }
    }
    if (maximum) found.push_back(r);
  }

  counters.detections += found.size();
  int64_t rotation = row.visit / naz_;
  for (size_t n = 0; n < found.size(); n++) {
    if (n >= size_t(PLOTS_PER_ROW)) {
      counters.dropped_row++;
      continue;
    }
    int &count = scan_detections_[rotation];
    if (count >= PLOTS_PER_SCAN) {
      counters.dropped_scan++;
      continue;
    }
    count++;
    int r = found[n];
    Plot plot;
    plot.range = r;
    plot.hypothesis = row.hypothesis[r];
    plot.score = row.smax[r];
    backtrack(plot, row.visit, r, row.hypothesis[r], row.pointer[r]);
    plots.push_back(plot);
  }
  while (scan_detections_.size() > 4) scan_detections_.erase(scan_detections_.begin());
  return plots;
}

void Integrator::backtrack(Plot &plot, int64_t visit, int range, int hypothesis, int pointer) {
  int64_t t = visit;
  int r = range, h = hypothesis, b = pointer;
  for (int n = 0; n < 3; n++) {
    if (n > 0) {
      int azimuth = int(t % naz_);
      int slot = slot_of(t);
      if (!tag_match(slot_tag_[slot][azimuth], t)) {
        b = 0;
      } else {
        b = slot_[slot][(size_t(azimuth) * HYPOTHESES + h) * nr_ + r];
      }
    }
    if (!(b & 0x80)) {
      plot.broken = true;
      return;
    }
    Candidate c = decode_candidate(b & 0x7F);
    int64_t next_t = t - naz_ + c.e - azimuth_step(h, r >> 1);
    int next_r = r - range_step(h) + c.f;
    int next_h = h + 4 * c.di + c.dj;
    t = next_t;
    r = next_r;
    h = next_h;
    plot.row[n] = int(t % naz_);
    plot.cell[n] = r;
  }
}

}  // namespace tbd
