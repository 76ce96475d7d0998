// Full-size detection figures on synthetic sea clutter
#include <sys/stat.h>

#include <algorithm>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <fstream>
#include <functional>
#include <iostream>
#include <stdexcept>

#include "mask.h"
#include "scene.h"

namespace tbd {

namespace {

constexpr double CELL_M = 15.0;

uint64_t mix(uint64_t value) {
  value += 0x9E3779B97F4A7C15ull;
  value = (value ^ (value >> 30)) * 0xBF58476D1CE4E5B9ull;
  value = (value ^ (value >> 27)) * 0x94D049BB133111EBull;
  return value ^ (value >> 31);
}

struct Draw {
  uint64_t state;
  explicit Draw(uint64_t seed) : state(mix(seed) | 1) {}
  double uniform() {
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    return double(((state * 0x2545F4914F6CDD1Dull) >> 11) + 1) / 9007199254740993.0;
  }
  double normal() { return std::sqrt(-2.0 * std::log(uniform())) * std::cos(2.0 * M_PI * uniform()); }
  double gamma(double shape) {
    if (shape < 1.0) return gamma(shape + 1.0) * std::pow(uniform(), 1.0 / shape);
    double d = shape - 1.0 / 3.0, c = 1.0 / std::sqrt(9.0 * d);
    for (;;) {
      double x = normal(), v = 1.0 + c * x;
      if (v <= 0) continue;
      v = v * v * v;
      if (std::log(uniform()) < 0.5 * x * x + d - d * v + d * std::log(v)) return d * v;
    }
  }
};

struct Meeting {
  int64_t visit;
  int cell;
};

struct Craft {
  double range_m, row;      // at the first north
  double range_rate, cross; // m/s, positive cross speed moves to higher rows
  double snr_db;
  int cells = 1, rows = 1;
  std::vector<Meeting> meetings;  // rows where the antenna passes it

  // Position after tau scans (1 s each)
  double range_at(double tau) const { return range_m + range_rate * tau; }
  double row_at(double tau, int naz) const {
    double turn = cross / (2.0 * M_PI / naz);  // rows per scan times range
    double moved = std::fabs(range_rate) < 1e-9 ? tau / range_m
                                                : std::log(range_at(tau) / range_m) / range_rate;
    return row + turn * moved;
  }
};

// Rows in which the transmitter is silent
struct Silence {
  int first_row, rows, first_scan, last_scan;
  bool covers(int scan, int row) const {
    return scan >= first_scan && scan <= last_scan && row >= first_row && row < first_row + rows;
  }
};

struct Experiment {
  Experiment(const std::string &name_in, uint64_t seed_in, int scans_in)
      : name(name_in), seed(seed_in), scans(scans_in) {}
  std::string name;
  uint64_t seed;
  int scans;
  double clutter_mean = 1000, shape = 2.0;
  std::vector<Craft> craft;

  // Land from the coast out to the last cell, in a band of rows
  int coast_first_row = 0, coast_rows = 0;
  double land_db = 25, land_fluctuation_db = 6, terrain_db = 4;
  std::vector<Silence> silent;
  // Mask pages and the setting in use in each scan (MASK_SELECT form)
  std::vector<std::vector<uint32_t>> pages;
  std::vector<uint32_t> setting;

  int coast(int row, int nr) const {
    int a = row - coast_first_row;
    if (a < 0 || a >= coast_rows) return nr;
    double edge = 0.86 * nr + 0.05 * nr * std::sin(3.0 * M_PI * a / coast_rows) +
                  0.02 * nr * std::sin(2.0 * M_PI * a / 57.0);
    return std::min(nr, int(edge));
  }
  bool is_silent(int scan, int row) const {
    for (const Silence &silence : silent)
      if (silence.covers(scan, row)) return true;
    return false;
  }
  bool in_sector(int row) const {
    for (const Silence &silence : silent)
      if (row >= silence.first_row && row < silence.first_row + silence.rows) return true;
    return false;
  }
};

// Lines to the console and to the report file
struct Report {
  std::ofstream file;
  explicit Report(const std::string &path) : file(path) {}
  void operator()(const std::string &text) {
    std::cout << text << std::flush;
    file << text;
  }
};

struct Detection {
  int scan, row, cell, score;
};

// The antenna meets a craft in row a of scan s when the craft is in that row
// at time s + a / NAZ, so a craft moving with the antenna is met NAZ + 1 rows later
int row_of(const Craft &craft, int scan, int row, int naz) {
  int whole = int(std::lround(craft.row_at(scan + double(row) / naz, naz)));
  return ((whole % naz) + naz) % naz;
}

void plan_tracks(std::vector<Craft> &craft, int scans, int naz) {
  for (Craft &c : craft)
    for (int s = 0; s < scans; s++)
      for (int a = 0; a < naz; a++)
        if (row_of(c, s, a, naz) == a)
          c.meetings.push_back(Meeting{int64_t(s) * naz + a,
                                       int(std::lround(c.range_at(s + double(a) / naz) / CELL_M))});
}

// Runs the recursion over an experiment and keeps Smax of every row
double run_experiment(const Experiment &experiment, const Grid &grid, const Settings &settings, int threads,
                      std::vector<std::vector<uint16_t>> &smax,
                      const std::function<void(int, const Integrator &)> &after_scan = nullptr) {
  const int naz = grid.naz(), nr = grid.nr();
  Integrator integrator(grid, settings, threads);
  smax.assign(size_t(experiment.scans) * naz, std::vector<uint16_t>());
  double recursion_seconds = 0;
  std::vector<double> target(nr);
  std::vector<uint16_t> x(nr);
  for (int s = 0; s < experiment.scans; s++) {
    for (int a = 0; a < naz; a++) {
      std::fill(target.begin(), target.end(), 0.0);
      for (const Craft &c : experiment.craft) {
        for (int dr = 0; dr < c.rows; dr++) {
          if (row_of(c, s, (a - dr + naz) % naz, naz) != (a - dr + naz) % naz) continue;
          int cell = int(std::lround(c.range_at(s + double(a - dr) / naz) / CELL_M));
          for (int k = 0; k < c.cells; k++)
            if (cell + k >= 0 && cell + k < nr)
              target[cell + k] = std::max(target[cell + k], std::pow(10.0, c.snr_db / 20.0));
        }
      }
      // Land and silent rows draw the same speckle as the sea, so the sea
      // elsewhere is the same as in an experiment without them
      Draw speckle(experiment.seed * 7919 + uint64_t(s) * naz + uint64_t(a));
      const bool silent = experiment.is_silent(s, a);
      const int coast = experiment.coast(a, nr);
      for (int r = 0; r < nr; r++) {
        double db = 6.0 * (0.5 - double(r) / nr) + 3.0 * std::sin(2.0 * M_PI * a / naz);
        double mean = experiment.clutter_mean * std::pow(10.0, db / 20.0);
        double sigma = 2.0 * mean / std::sqrt(M_PI);
        double texture = speckle.gamma(experiment.shape) / experiment.shape;
        double land = -1;
        if (r >= coast) {
          Draw terrain(mix(experiment.seed ^ 0x7E44A1Dull) ^ uint64_t(a) << 20 ^ uint64_t(r));
          Draw scintillation(mix(experiment.seed ^ 0x5C1A7Eull) ^ uint64_t(s) << 40 ^ uint64_t(a) << 20 ^ uint64_t(r));
          double land_db = experiment.land_db + experiment.terrain_db * terrain.normal() +
                           experiment.land_fluctuation_db * scintillation.normal();
          land = mean * std::pow(10.0, land_db / 20.0);
        }
        uint64_t sum = 0;
        for (int n = 0; n < 4; n++) {
          double in = speckle.normal() * std::sqrt(texture / 2.0);
          double quadrature = speckle.normal() * std::sqrt(texture / 2.0);
          double amplitude;
          if (silent) {
            amplitude = 0.1 * sigma * std::sqrt((in * in + quadrature * quadrature) / texture);
          } else if (land >= 0) {
            amplitude = land + sigma * target[r];
          } else {
            in += target[r];
            amplitude = sigma * std::sqrt(in * in + quadrature * quadrature);
          }
          sum += uint64_t(std::min(65535.0, std::floor(amplitude + 0.5)));
        }
        x[r] = uint16_t((sum * recip(2)) >> 17);  // two sweeps of two samples
      }
      RowInput row;
      row.visit = int64_t(s + 1) * naz + a;
      row.valid = true;
      row.x = x;
      uint32_t setting = size_t(s) < experiment.setting.size() ? experiment.setting[s] : 0;
      if ((setting & MASK_PAGE_FIELD) && (setting & (MASK_LAND_ENABLE | MASK_BLANK_ENABLE))) {
        const std::vector<uint32_t> &page = experiment.pages[(setting & MASK_PAGE_FIELD) - 1];
        row.mask.assign(page.begin() + size_t(a) * nr / 16, page.begin() + size_t(a + 1) * nr / 16);
        row.mask_classes = int(setting >> 8 & 3);
      }
      auto start = std::chrono::steady_clock::now();
      RowOutput out = integrator.process(row);
      recursion_seconds += std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
      smax[size_t(s) * naz + a] = out.lanes.smax;
    }
    if (after_scan) after_scan(s, integrator);
  }
  return recursion_seconds / experiment.scans;
}

// Threshold and local-maximum rule of the extractor, with the row limit and
// the threshold in force in each scan
std::vector<Detection> detect_all(const std::vector<std::vector<uint16_t>> &smax, const Grid &grid,
                                  const std::vector<int> &thresholds) {
  const int naz = grid.naz(), nr = grid.nr();
  const int64_t visits = int64_t(smax.size());
  std::vector<Detection> out;
  for (int64_t t = 0; t < visits; t++) {
    const int threshold = thresholds.at(t / naz);
    int found = 0;
    for (int r = 0; r < nr && found < PLOTS_PER_ROW; r++) {
      int value = smax[t][r];
      if (value < threshold) continue;
      bool maximum = true;
      for (int d = -2; d <= 2 && maximum; d++) {
        int64_t u = t + d;
        for (int f = -4; f <= 4; f++) {
          if (d == 0 && f == 0) continue;
          int rr = r + f;
          int other = (u >= 0 && u < visits && rr >= 0 && rr < nr) ? smax[u][rr] : 0;
          bool before = d < 0 || (d == 0 && f < 0);
          if (before ? value <= other : value < other) {
            maximum = false;
            break;
          }
        }
      }
      if (maximum) {
        out.push_back(Detection{int(t / naz), int(t % naz), r, value});
        found++;
      }
    }
  }
  return out;
}

std::vector<Detection> detect_all(const std::vector<std::vector<uint16_t>> &smax, const Grid &grid, int threshold) {
  return detect_all(smax, grid, std::vector<int>(smax.size() / grid.naz(), threshold));
}

struct Score {
  int hits = 0, chances = 0, false_alarms = 0;
  double cells = 0;
};

bool near(const Detection &d, const Meeting &m, int naz, int visits, int cells) {
  int64_t visit = int64_t(d.scan) * naz + d.row;
  return std::llabs(visit - m.visit) <= visits && std::abs(d.cell - m.cell) <= cells;
}

Score score(const std::vector<Detection> &detections, const Experiment &experiment, const Grid &grid, int first_scan,
            double min_snr, double max_snr) {
  Score result;
  const int naz = grid.naz();
  for (const Craft &c : experiment.craft) {
    if (c.snr_db < min_snr || c.snr_db > max_snr) continue;
    for (const Meeting &m : c.meetings) {
      if (m.visit < int64_t(first_scan) * naz) continue;
      result.chances++;
      for (const Detection &d : detections)
        if (near(d, m, naz, 1, 2)) {
          result.hits++;
          break;
        }
    }
  }
  result.cells = double(experiment.scans - first_scan) * naz * grid.nr();
  for (const Detection &d : detections) {
    if (d.scan < first_scan) continue;
    bool close = false;
    for (const Craft &c : experiment.craft)
      for (const Meeting &m : c.meetings)
        if (near(d, m, naz, 3 + c.rows, 6 + c.cells)) close = true;
    if (!close) result.false_alarms++;
  }
  return result;
}

bool masked_cell(const Experiment &experiment, int scan, int row, int cell, int nr) {
  uint32_t setting = size_t(scan) < experiment.setting.size() ? experiment.setting[scan] : 0;
  if (!(setting & MASK_PAGE_FIELD)) return false;
  const std::vector<uint32_t> &page = experiment.pages[(setting & MASK_PAGE_FIELD) - 1];
  return masked(std::vector<uint32_t>(page.begin() + size_t(row) * nr / 16, page.begin() + size_t(row + 1) * nr / 16),
                int(setting >> 8 & 3), cell);
}

bool near_craft(const Detection &d, const Experiment &experiment, int naz) {
  for (const Craft &c : experiment.craft)
    for (const Meeting &m : c.meetings)
      if (near(d, m, naz, 3 + c.rows, 6 + c.cells)) return true;
  return false;
}

// Within cells and rows of land
bool near_land(const Experiment &experiment, int row, int cell, int rows, int cells, int naz, int nr) {
  for (int d = -rows; d <= rows; d++)
    if (cell >= experiment.coast(((row + d) % naz + naz) % naz, nr) - cells) return true;
  return false;
}

bool near_sector(const Experiment &experiment, int row, int rows, int naz) {
  for (int d = -rows; d <= rows; d++)
    if (experiment.in_sector(((row + d) % naz + naz) % naz)) return true;
  return false;
}


std::vector<Craft> small_craft(int naz) {
  std::vector<Craft> craft;
  Draw place(77);
  const double snrs[4] = {6, 9, 12, 15};
  for (int n = 0; n < 128; n++) {
    Craft c;
    c.range_m = 3000 + place.uniform() * 11000;
    c.row = place.uniform() * naz;
    c.range_rate = (place.uniform() * 2 - 1) * 45;
    c.cross = (place.uniform() * 2 - 1) * 12;
    c.snr_db = snrs[n % 4];
    craft.push_back(c);
  }
  return craft;
}

// The coast scene of D with its pages, and no setting
Experiment coast_experiment(const std::vector<Craft> &craft, int scans, int naz, int nr) {
  Experiment coast("coast", 1001, scans);
  coast.craft = craft;
  for (Craft &c : coast.craft) c.meetings.clear();
  coast.coast_first_row = 1024;
  coast.coast_rows = 512;
  coast.silent = {{300, 4, 0, 99}, {800, 4, 0, 99}, {1700, 256, 0, 4}};
  for (int sector = 0; sector < 2; sector++)
    for (int n = 0; n < 24; n++) {
      // 1.5 rows a scan, entering the sector in scan 5 or 6
      Craft c;
      int sense = n % 2 ? -1 : 1;
      c.range_m = 3000 + 120 * n;
      c.range_rate = 0.5;
      c.cross = sense * 1.5 * 2.0 * M_PI * c.range_m / naz;
      c.row = coast.silent[sector].first_row + (sense > 0 ? -8.25 : coast.silent[sector].rows - 1 + 8.25);
      c.snr_db = 15;
      coast.craft.push_back(c);
    }
  plan_tracks(coast.craft, coast.scans, naz);

  // Page 0 masks the land and every sector, page 1 the land and the narrow sectors
  coast.pages.assign(2, std::vector<uint32_t>(size_t(naz) * nr / 16, 0));
  for (int page = 0; page < 2; page++)
    for (int a = 0; a < naz; a++)
      for (int r = 0; r < nr; r++) {
        uint32_t bits = 0;
        if (r >= coast.coast(a, nr)) bits |= 1;
        for (size_t k = 0; k < coast.silent.size(); k++)
          if ((page == 0 || k < 2) && a >= coast.silent[k].first_row && a < coast.silent[k].first_row + coast.silent[k].rows)
            bits |= 2;
        coast.pages[page][size_t(a) * nr / 16 + r / 16] |= bits << (2 * (r % 16));
      }
  return coast;
}

constexpr int WIDE_FIRST = 1700, WIDE_ROWS = 256, UNMASK_SCAN = 5;

// The wide sector of D under one variant, with the rest of D unchanged.
// m1 is the sequence of D with the mask on. never-blanked has sea in every
// scan and the same mask, never-masked has sea in every scan and no mask on
// the sector, and silent-unmasked is silent in scans 0 to 4 with no mask on it.
Experiment m1_experiment(const std::string &variant, int scans, int naz, int nr) {
  bool silent = variant == "m1" || variant == "silent-unmasked";
  bool masked = variant == "m1" || variant == "never-blanked";
  if (!silent && !masked && variant != "never-masked") throw std::invalid_argument("unknown M1 variant " + variant);
  if (scans <= UNMASK_SCAN + 1 || scans > 200) throw std::invalid_argument("M1 runs take 7 to 200 scans");

  Experiment experiment = coast_experiment(small_craft(naz), scans, naz, nr);
  if (!silent) experiment.silent[2].last_scan = -1;
  experiment.setting.assign(scans, 0x302);
  if (masked)
    for (int scan = 0; scan < UNMASK_SCAN; scan++) experiment.setting[scan] = 0x301;
  return experiment;
}

bool wide_row(int row) { return row >= WIDE_FIRST && row < WIDE_FIRST + WIDE_ROWS; }

// Open sea as D counts it: off land, more than 3 rows and 6 cells from land
// and 3 rows from a sector
bool open_sea(const Experiment &experiment, int row, int cell, int naz, int nr) {
  if (row >= WIDE_FIRST - 3 && row < WIDE_FIRST + WIDE_ROWS + 3) return false;
  if (cell >= experiment.coast(row, nr) || near_land(experiment, row, cell, 3, 6, naz, nr)) return false;
  return !near_sector(experiment, row, 3, naz);
}

// Mean of x in a sea cell, E[sqrt(texture)] = Gamma(2.5) / (Gamma(2) sqrt(2)) for shape 2
double sea_level(const Experiment &experiment, int row, int cell, int naz, int nr) {
  double db = 6.0 * (0.5 - double(cell) / nr) + 3.0 * std::sin(2.0 * M_PI * row / naz);
  return 0.9400 * experiment.clutter_mean * std::pow(10.0, db / 20.0);
}

}  // namespace

int figures_main(int argc, char **argv) {
  if (argc < 1) {
    std::cerr << "usage: tbd_model figures <outdir> [threads]\n";
    return 2;
  }
  std::string folder = argv[0];
  int threads = argc > 1 ? std::max(1, std::atoi(argv[1])) : 8;
  mkdir(folder.c_str(), 0755);
  Grid grid{11, 10};
  Settings settings;
  Report both(folder + "/figures.txt");
  char line[256];
  const int naz = grid.naz();

  // A: small fast craft in K clutter, several SNRs
  Experiment craft("craft", 1001, 10);
  craft.craft = small_craft(naz);
  plan_tracks(craft.craft, craft.scans, naz);
  std::vector<std::vector<uint16_t>> smax;
  double seconds = run_experiment(craft, grid, settings, threads, smax);
  const std::vector<std::vector<uint16_t>> smax_craft = smax;
  snprintf(line, sizeof line, "recursion: %.3f s per full scan (2048 x 1024 x 16, 81 candidates), %d threads\n",
           seconds, threads);
  both(line);

  both("\nA. small craft, K clutter shape 2, seed 1001, 128 craft, 10 scans, scored on scans 3 to 9\n");
  both("threshold  Pd 6dB  Pd 9dB  Pd 12dB  Pd 15dB  false plots/scan  Pfa per cell\n");
  for (int threshold : {2500, 3000, 3500, 4000, 4500, 5000, 6000, 8000, 12000}) {
    auto detections = detect_all(smax, grid, threshold);
    double pd[4];
    Score all;
    for (int k = 0; k < 4; k++) {
      double snr = 6 + 3 * k;
      Score s = score(detections, craft, grid, 3, snr - 0.1, snr + 0.1);
      pd[k] = double(s.hits) / s.chances;
      all = s;
    }
    snprintf(line, sizeof line, "%9d  %6.3f  %6.3f  %7.3f  %7.3f  %16.1f  %12.2e\n", threshold, pd[0], pd[1], pd[2],
             pd[3], double(all.false_alarms) / (craft.scans - 3), double(all.false_alarms) / all.cells);
    both(line);
  }

  // B: crossing craft at 30 kn against range, and radial craft of the same SNR
  Experiment crossing("crossing", 2002, 10);
  const double ranges[] = {400, 700, 1000, 1500, 2000, 2500, 3000, 4000, 6000, 9000};
  for (int n = 0; n < 10; n++)
    for (int copy = 0; copy < 16; copy++) {
      Craft c;
      c.range_m = ranges[n];
      c.row = 32 + 125 * copy + 11 * n;
      c.range_rate = 0.5;
      c.cross = 15.4;
      c.snr_db = 12;
      crossing.craft.push_back(c);
      c.row += 60;
      c.cross = 0;
      c.range_rate = 15.4;
      crossing.craft.push_back(c);
    }
  plan_tracks(crossing.craft, crossing.scans, naz);
  run_experiment(crossing, grid, settings, threads, smax);
  both("\nB. 30 kn craft at 12 dB, crossing and radial, seed 2002, 16 of each per range, 10 scans, scored on scans 3 to 9\n");
  for (int threshold : {3500, 4500}) {
    auto detections = detect_all(smax, grid, threshold);
    snprintf(line, sizeof line, "threshold %d\nrange m  Pd crossing  Pd radial\n", threshold);
    both(line);
    for (int n = 0; n < 10; n++) {
      Experiment one = crossing;
      Experiment radial = crossing;
      one.craft.clear();
      radial.craft.clear();
      for (const Craft &c : crossing.craft)
        if (c.range_m == ranges[n]) (c.cross != 0 ? one : radial).craft.push_back(c);
      Score a = score(detections, one, grid, 3, -100, 100);
      Score b = score(detections, radial, grid, 3, -100, 100);
      snprintf(line, sizeof line, "%7.0f  %11.3f  %9.3f\n", ranges[n], double(a.hits) / a.chances,
               double(b.hits) / b.chances);
      both(line);
    }
  }

  // C: saturating ship beside a small craft
  Experiment ship("ship", 3003, 10);
  for (int n = 0; n < 16; n++) {
    Craft big;
    big.range_m = 4000 + 500 * n;
    big.row = 60 + 125 * n;
    big.range_rate = 5;
    big.cross = 3;
    big.snr_db = 60;
    big.cells = 4;
    big.rows = 2;
    ship.craft.push_back(big);
    Craft small = big;
    small.range_m += 150;
    small.snr_db = 12;
    small.cells = 1;
    small.rows = 1;
    small.range_rate = -10;
    small.cross = -4;
    ship.craft.push_back(small);
  }
  plan_tracks(ship.craft, ship.scans, naz);
  run_experiment(ship, grid, settings, threads, smax);
  both("\nC. ship (60 dB, 4 cells x 2 rows) with a 12 dB craft starting 150 m beyond and closing at 15 m/s, seed 3003, 16 pairs, 10 scans\n");
  both("threshold  plots within 30 cells and 6 rows of a ship, per ship per scan  craft Pd (scans 3 to 9)\n");
  for (int threshold : {3500, 4500, 12000}) {
    auto detections = detect_all(smax, grid, threshold);
    int around = 0, meetings = 0, hits = 0, chances = 0;
    for (size_t k = 0; k < ship.craft.size(); k += 2) {
      for (const Meeting &m : ship.craft[k].meetings) {
        if (m.visit < 3 * naz) continue;
        meetings++;
        for (const Detection &d : detections)
          if (near(d, m, naz, 6, 30)) around++;
      }
      for (const Meeting &m : ship.craft[k + 1].meetings) {
        if (m.visit < 3 * naz) continue;
        chances++;
        for (const Detection &d : detections)
          if (near(d, m, naz, 1, 2)) {
            hits++;
            break;
          }
      }
    }
    double near_ship = double(around) / meetings;
    snprintf(line, sizeof line, "%9d  %10.2f  %8.3f\n", threshold, near_ship, double(hits) / chances);
    both(line);
  }

  // D: the craft of A with a coast, two narrow blanking sectors that craft
  // cross, and a wide sector that is silent for five scans and then
  // transmits again, with the mask off and on
  const int nr = grid.nr();
  Experiment coast = coast_experiment(craft.craft, 12, naz, nr);
  const int crossing_first = int(craft.craft.size());
  const int threshold = settings.threshold;
  std::vector<std::vector<Detection>> found(2);
  for (int on = 0; on < 2; on++) {
    coast.setting.assign(coast.scans, 0);
    if (on)
      for (int scan = 0; scan < coast.scans; scan++) coast.setting[scan] = (scan < 5 ? 1 : 2) | 0x300;
    run_experiment(coast, grid, settings, threads, smax);
    found[on] = detect_all(smax, grid, threshold);
  }
  coast.setting.assign(coast.scans, 0);
  for (int scan = 0; scan < coast.scans; scan++) coast.setting[scan] = (scan < 5 ? 1 : 2) | 0x300;

  snprintf(line, sizeof line,
           "\nD. coast, seed 1001, the 128 craft of A and 48 craft crossing two 4-row blanking sectors, rows 1700 to 1955 "
           "silent in scans 0 to 4, 12 scans, threshold %d\n", threshold);
  both(line);
  both("false plots per scan, scans 3 to 11\n");
  both("mask  sea  within 6 cells and 3 rows of land  on land  narrow sectors  in masked cells\n");
  for (int on = 0; on < 2; on++) {
    double sea = 0, shore = 0, land = 0, sectors = 0, in_mask = 0;
    for (const Detection &d : found[on]) {
      if (d.scan < 3 || near_craft(d, coast, naz)) continue;
      if (masked_cell(coast, d.scan, d.row, d.cell, nr)) in_mask++;
      if (d.cell >= coast.coast(d.row, nr)) land++;
      else if (near_land(coast, d.row, d.cell, 3, 6, naz, nr)) shore++;
      else if (near_sector(coast, d.row, 3, naz) && !(d.row >= 1697 && d.row < 1959)) sectors++;
      else if (!(d.row >= 1697 && d.row < 1959)) sea++;
    }
    double scans = coast.scans - 3;
    snprintf(line, sizeof line, "%4s  %5.1f  %10.1f  %7.1f  %14.1f  %15.1f\n", on ? "on" : "off", sea / scans,
             shore / scans, land / scans, sectors / scans, in_mask / scans);
    both(line);
  }

  // Pd of the craft of A away from land and the sectors, against A itself
  both("Pd of the craft of A more than 12 cells and 4 rows from land and sectors, scans 3 to 9\n");
  both("run        6dB    9dB   12dB   15dB\n");
  {
    auto detections_a = detect_all(smax_craft, grid, threshold);
    const std::vector<Detection> *lists[3] = {&detections_a, &found[0], &found[1]};
    const char *names[3] = {"A", "mask off", "mask on"};
    for (int k = 0; k < 3; k++) {
      int hits[4] = {0, 0, 0, 0}, chances[4] = {0, 0, 0, 0};
      for (int n = 0; n < crossing_first; n++) {
        const Craft &c = coast.craft[n];
        int level = int(std::lround((c.snr_db - 6) / 3));
        for (const Meeting &m : c.meetings) {
          int scan = int(m.visit / naz), row = int(m.visit % naz);
          if (scan < 3 || scan > 9 || near_land(coast, row, m.cell, 4, 12, naz, nr) || near_sector(coast, row, 4, naz))
            continue;
          chances[level]++;
          for (const Detection &d : *lists[k])
            if (near(d, m, naz, 1, 2)) {
              hits[level]++;
              break;
            }
        }
      }
      snprintf(line, sizeof line, "%-8s  %5.3f  %5.3f  %5.3f  %5.3f   (%d meetings)\n", names[k],
               double(hits[0]) / chances[0], double(hits[1]) / chances[1], double(hits[2]) / chances[2],
               double(hits[3]) / chances[3], chances[0] + chances[1] + chances[2] + chances[3]);
      both(line);
    }
  }

  // Crossing craft: scans inside a sector, plots while inside, reacquisition after it
  both("craft crossing a 4-row blanking sector at 1.5 rows a scan, 15 dB\n");
  both("mask  craft  scans inside  Pd before  plots inside  reacquired after 1, 2, 3 scans  not by scan 11\n");
  for (int on = 0; on < 2; on++) {
    int count = 0, inside = 0, inside_plots = 0, before = 0, before_hits = 0, reacquired[3] = {0, 0, 0}, never = 0;
    for (size_t n = crossing_first; n < coast.craft.size(); n++) {
      const Craft &c = coast.craft[n];
      auto hit = [&](const Meeting &m) {
        for (const Detection &d : found[on])
          if (near(d, m, naz, 1, 2)) return true;
        return false;
      };
      int last_inside = -1;
      for (size_t k = 0; k < c.meetings.size(); k++)
        if (coast.in_sector(int(c.meetings[k].visit % naz))) last_inside = int(k);
      if (last_inside < 0) continue;
      count++;
      for (size_t k = 0; k < c.meetings.size(); k++) {
        const Meeting &m = c.meetings[k];
        bool in = coast.in_sector(int(m.visit % naz));
        if (in) {
          inside++;
          inside_plots += hit(m);
        } else if (int(k) < last_inside && m.visit >= 3 * naz) {
          before++;
          before_hits += hit(m);
        }
      }
      int after = 0;
      for (size_t k = last_inside + 1; k < c.meetings.size(); k++) {
        after++;
        if (hit(c.meetings[k])) break;
        if (k + 1 == c.meetings.size()) after = 0;
      }
      if (after >= 1 && after <= 3) reacquired[after - 1]++;
      else if (after == 0) never++;
    }
    snprintf(line, sizeof line, "%4s  %5d  %12.2f  %9.3f  %12.3f  %10d %d %d  %14d\n", on ? "on" : "off", count,
             double(inside) / count, double(before_hits) / before, double(inside_plots) / inside, reacquired[0],
             reacquired[1], reacquired[2], never);
    both(line);
  }

  // M1: rows 1700 to 1955 silent in scans 0 to 4, transmitting from scan 5
  both("false plots per scan in rows 1700 to 1955, silent in scans 0 to 4 (masked there when the mask is on)\n");
  both("scan   ");
  for (int scan = 3; scan < coast.scans; scan++) {
    snprintf(line, sizeof line, "%6d", scan);
    both(line);
  }
  both("\n");
  for (int on = 0; on < 2; on++) {
    both(on ? "on     " : "off    ");
    for (int scan = 3; scan < coast.scans; scan++) {
      int plots = 0;
      for (const Detection &d : found[on])
        if (d.scan == scan && d.row >= 1700 && d.row < 1956 && !near_craft(d, coast, naz)) plots++;
      snprintf(line, sizeof line, "%6d", plots);
      both(line);
    }
    both("\n");
  }
  return 0;
}

// One letter a scan for the wide sector: S silent and masked, s silent,
// M masked with sea, . sea, and x where its rows disagree or the mask or the
// silence spills into the rows beside it
std::string m1_schedule(const std::string &variant, int scans) {
  Grid grid{11, 10};
  const int naz = grid.naz(), nr = grid.nr();
  Experiment experiment = m1_experiment(variant, scans, naz, nr);
  auto state = [&](int scan, int row) {
    bool silent = experiment.is_silent(scan, row), masked = true;
    for (int r = 0; r < nr && masked; r++) masked = masked_cell(experiment, scan, row, r, nr);
    return silent ? (masked ? 'S' : 's') : (masked ? 'M' : '.');
  };

  std::string schedule;
  for (int scan = 0; scan < scans; scan++) {
    char letter = state(scan, WIDE_FIRST);
    for (int row = WIDE_FIRST; row < WIDE_FIRST + WIDE_ROWS; row++)
      if (state(scan, row) != letter) letter = 'x';
    for (int row : {WIDE_FIRST - 1, WIDE_FIRST + WIDE_ROWS})
      if (experiment.is_silent(scan, row)) letter = 'x';
    for (int row : {WIDE_FIRST - 1, WIDE_FIRST + WIDE_ROWS})
      for (int r = 0; r < nr; r++)
        if (masked_cell(experiment, scan, row, r, nr)) letter = 'x';
    schedule += letter;
  }
  return schedule;
}

int figures_m1_main(int argc, char **argv) {
  if (argc < 4) {
    std::cerr << "usage: tbd_model figures-m1 <outdir> <threads> <scans> <variant>...\n"
                 "variants: m1 never-blanked never-masked silent-unmasked\n";
    return 2;
  }
  std::string folder = argv[0];
  int threads = std::max(1, std::atoi(argv[1]));
  int scans = std::atoi(argv[2]);
  Grid grid{11, 10};
  const int naz = grid.naz(), nr = grid.nr();

  // Every variant is built before the first run, so a bad one stops at once
  std::vector<std::string> variants(argv + 3, argv + argc);
  for (const std::string &variant : variants) m1_experiment(variant, scans, naz, nr);
  mkdir(folder.c_str(), 0755);
  Settings settings;
  Report both(folder + "/figures-m1.txt");
  char line[256];

  // Open sea cells, scaled to the sector's 256 rows
  const Experiment layout = m1_experiment("m1", UNMASK_SCAN + 2, naz, nr);
  std::vector<char> sea_cell(size_t(naz) * nr);
  double sea_cells = 0;
  for (int a = 0; a < naz; a++)
    for (int r = 0; r < nr; r++) sea_cells += sea_cell[size_t(a) * nr + r] = open_sea(layout, a, r, naz, nr);
  const double sea_scale = double(WIDE_ROWS) * nr / sea_cells;

  for (const std::string &variant : variants) {
    Experiment experiment = m1_experiment(variant, scans, naz, nr);

    // Clutter map against the sea level after each scan: cells below half of it, and RMS error
    std::vector<double> low_sector(scans), low_sea(scans), error_sector(scans), error_sea(scans);
    auto map_error = [&](int scan, const Integrator &integrator) {
      double low[2] = {0, 0}, squares[2] = {0, 0}, cells[2] = {0, 0};
      for (int a = 0; a < naz; a++) {
        for (int r = 0; r < nr; r++) {
          int group = wide_row(a) ? 0 : (sea_cell[size_t(a) * nr + r] ? 1 : -1);
          if (group < 0) continue;
          double ratio = integrator.clutter(a, r) / sea_level(experiment, a, r, naz, nr);
          low[group] += ratio < 0.5;
          squares[group] += (ratio - 1) * (ratio - 1);
          cells[group]++;
        }
      }
      low_sector[scan] = low[0] / cells[0];
      low_sea[scan] = low[1] / cells[1];
      error_sector[scan] = std::sqrt(squares[0] / cells[0]);
      error_sea[scan] = std::sqrt(squares[1] / cells[1]);
    };
    std::vector<std::vector<uint16_t>> smax;
    run_experiment(experiment, grid, settings, threads, smax, map_error);
    std::vector<Detection> found = detect_all(smax, grid, settings.threshold);

    snprintf(line, sizeof line, "\nM1 variant %s, rows %d to %d, sector %s, %d scans, threshold %d\n", variant.c_str(),
             WIDE_FIRST, WIDE_FIRST + WIDE_ROWS - 1, m1_schedule(variant, UNMASK_SCAN + 2).c_str(), scans,
             settings.threshold);
    both(line);
    both("scan  sector plots  within 16 rows of its edges  open sea plots per 256 rows  "
         "map below half: sector  sea  map RMS error: sector  sea\n");
    std::vector<int> sector(scans, 0), edges(scans, 0), sea(scans, 0);
    for (const Detection &d : found) {
      if (near_craft(d, experiment, naz)) continue;
      if (wide_row(d.row) && (d.row < WIDE_FIRST + 16 || d.row >= WIDE_FIRST + WIDE_ROWS - 16)) edges[d.scan]++;
      if (wide_row(d.row)) sector[d.scan]++;
      else if (sea_cell[size_t(d.row) * nr + d.cell]) sea[d.scan]++;
    }
    for (int scan = 0; scan < scans; scan++) {
      snprintf(line, sizeof line, "%4d  %12d  %26d  %27.1f  %22.4f  %6.4f  %21.3f  %5.3f\n", scan, sector[scan],
               edges[scan], sea[scan] * sea_scale, low_sector[scan], low_sea[scan], error_sector[scan], error_sea[scan]);
      both(line);
    }
  }
  return 0;
}


bool followed(double range_m, double cross, int naz, int nr) {
  long cell = std::lround(range_m / CELL_M);
  return cell >= 0 && cell < nr && range_m > naz * std::fabs(cross) / (4.0 * M_PI);
}

int threshold_for(const std::vector<std::pair<int, double>> &sweep, double target) {
  for (const auto &point : sweep)
    if (point.second <= target) return point.first;
  return -1;
}

int ramp_threshold(int scan, int start, int end, int from, int to) {
  if (scan <= from) return start;
  if (scan >= to) return end;
  return start + (end - start) * (scan - from) / (to - from);
}

namespace {

struct Tally {
  int hits[4] = {0, 0, 0, 0}, chances[4] = {0, 0, 0, 0};
  int64_t false_plots = 0;
  int scans = 0;
  double cells = 0;
  double pd(int level) const { return chances[level] ? double(hits[level]) / chances[level] : 0.0; }
  double per_scan() const { return double(false_plots) / scans; }
};

// Scoring of A over scans first to last, with detections and meetings
// looked up by visit. With only_followed a meeting counts only where the craft
// is followed, and false plots are still judged against every meeting.
class Scorer {
 public:
  Scorer(const Experiment &experiment, int naz) : experiment_(experiment), naz_(naz) {
    meetings_.resize(size_t(experiment.scans) * naz);
    for (size_t n = 0; n < experiment.craft.size(); n++)
      for (const Meeting &m : experiment.craft[n].meetings) meetings_[m.visit].push_back({m.cell, int(n)});
  }

  Tally operator()(const std::vector<Detection> &detections, int first, int last, bool only_followed, int nr) const {
    Tally tally;
    const int64_t visits = int64_t(meetings_.size());
    std::vector<std::vector<int>> found(visits);
    for (const Detection &d : detections) found[int64_t(d.scan) * naz_ + d.row].push_back(d.cell);

    for (const Craft &c : experiment_.craft) {
      int level = int(std::lround((c.snr_db - 6) / 3));
      for (const Meeting &m : c.meetings) {
        int scan = int(m.visit / naz_);
        if (scan < first || scan > last) continue;
        if (only_followed && !followed(c.range_at(scan + double(m.visit % naz_) / naz_), c.cross, naz_, nr)) continue;
        tally.chances[level]++;
        bool hit = false;
        for (int64_t t = std::max<int64_t>(0, m.visit - 1); t <= std::min(visits - 1, m.visit + 1) && !hit; t++)
          for (int cell : found[t])
            if (std::abs(cell - m.cell) <= 2) hit = true;
        tally.hits[level] += hit;
      }
    }

    for (const Detection &d : detections)
      if (d.scan >= first && d.scan <= last) tally.false_plots += is_false(d);
    tally.scans = last - first + 1;
    tally.cells = double(tally.scans) * naz_ * nr;
    return tally;
  }

  bool is_false(const Detection &d) const {
    const int64_t visit = int64_t(d.scan) * naz_ + d.row, visits = int64_t(meetings_.size());
    for (int64_t t = std::max<int64_t>(0, visit - 6); t <= std::min(visits - 1, visit + 6); t++)
      for (const auto &[cell, n] : meetings_[t]) {
        const Craft &c = experiment_.craft[n];
        if (std::llabs(t - visit) <= 3 + c.rows && std::abs(d.cell - cell) <= 6 + c.cells) return false;
      }
    return true;
  }

 private:
  const Experiment &experiment_;
  int naz_;
  std::vector<std::vector<std::pair<int, int>>> meetings_;
};

}  // namespace

int figures_settled_main(int argc, char **argv) {
  if (argc < 4) {
    std::cerr << "usage: tbd_model figures-settled <outdir> <threads> <scans> <first settled scan>\n";
    return 2;
  }
  std::string folder = argv[0];
  int threads = std::max(1, std::atoi(argv[1]));
  int scans = std::atoi(argv[2]);
  int settled = std::atoi(argv[3]);
  if (scans < 11 || scans > 200 || settled < 10 || settled >= scans)
    throw std::invalid_argument("settled runs take 11 to 200 scans, settled from scan 10 to the last");
  Grid grid{11, 10};
  const int naz = grid.naz(), nr = grid.nr();
  mkdir(folder.c_str(), 0755);
  Settings settings;
  Report both(folder + "/figures-settled.txt");
  char line[256];

  // The sea and craft of A, run for longer
  Experiment craft("craft", 1001, scans);
  craft.craft = small_craft(naz);
  plan_tracks(craft.craft, craft.scans, naz);
  std::vector<std::vector<uint16_t>> smax;
  double seconds = run_experiment(craft, grid, settings, threads, smax);
  Scorer scorer(craft, naz);
  const int last = scans - 1;
  snprintf(line, sizeof line,
           "A settled. small craft, K clutter shape 2, seed 1001, 128 craft, %d scans, settled scans %d to %d, "
           "%.3f s per scan on %d threads\n", scans, settled, last, seconds, threads);
  both(line);

  // Craft followed, and false plots over the grid, scan by scan
  auto at_reset = detect_all(smax, grid, settings.threshold);
  snprintf(line, sizeof line, "\nscan  craft followed  false plots at %d\n", settings.threshold);
  both(line);
  for (int scan = 3; scan < scans; scan++) {
    int count = 0;
    for (const Craft &c : craft.craft) count += followed(c.range_at(scan), c.cross, naz, nr);
    snprintf(line, sizeof line, "%4d  %14d  %15lld\n", scan, count,
             (long long)scorer(at_reset, scan, scan, true, nr).false_plots);
    both(line);
  }

  // Settled false plots at the reset threshold by range quarter, and on the
  // cells that D counts as open sea, scaled to 256 rows
  const Experiment layout = coast_experiment(craft.craft, 1, naz, nr);
  double quarters[4] = {0, 0, 0, 0}, sea = 0, sea_cells = 0;
  for (int a = 0; a < naz; a++)
    for (int r = 0; r < nr; r++) sea_cells += open_sea(layout, a, r, naz, nr);
  for (const Detection &d : at_reset) {
    if (d.scan < settled || !scorer.is_false(d)) continue;
    quarters[d.cell * 4 / nr]++;
    sea += open_sea(layout, d.row, d.cell, naz, nr);
  }
  const double settled_scans = scans - settled;
  snprintf(line, sizeof line,
           "settled false plots a scan at %d, range quarters from the radar: %.1f %.1f %.1f %.1f, "
           "open sea of D per 256 rows: %.1f\n", settings.threshold, quarters[0] / settled_scans,
           quarters[1] / settled_scans, quarters[2] / settled_scans, quarters[3] / settled_scans,
           sea / settled_scans * WIDE_ROWS * nr / sea_cells);
  both(line);

  // A's thresholds on scans 3 to 9 and on the settled scans
  both("\nthreshold  scans        rule        Pd 6dB  Pd 9dB  Pd 12dB  Pd 15dB  meetings  false plots/scan  Pfa per cell\n");
  auto row = [&](int threshold, const char *scans_name, const char *rule, const Tally &tally) {
    int meetings = tally.chances[0] + tally.chances[1] + tally.chances[2] + tally.chances[3];
    snprintf(line, sizeof line, "%9d  %-11s  %-10s  %6.3f  %6.3f  %7.3f  %7.3f  %8d  %16.1f  %12.2e\n", threshold,
             scans_name, rule, tally.pd(0), tally.pd(1), tally.pd(2), tally.pd(3), meetings,
             tally.per_scan(), tally.false_plots / tally.cells);
    both(line);
  };
  char settled_name[32];
  snprintf(settled_name, sizeof settled_name, "%d to %d", settled, last);
  for (int threshold : {2500, 3000, 3500, 4000, 4500, 5000, 6000, 8000, 12000}) {
    auto detections = detect_all(smax, grid, threshold);

    // The indexed scoring must agree with the scoring of A, SNR by SNR
    Tally fast = scorer(detections, 3, last, false, nr);
    bool same = true;
    for (int level = 0; level < 4; level++) {
      Score slow = score(detections, craft, grid, 3, 6 + 3 * level - 0.1, 6 + 3 * level + 0.1);
      same = same && slow.hits == fast.hits[level] && slow.chances == fast.chances[level] &&
             slow.false_alarms == fast.false_plots;
    }
    if (!same)
      throw std::runtime_error("indexed scoring disagrees with the scoring of A at threshold " +
                               std::to_string(threshold));

    row(threshold, "3 to 9", "all", scorer(detections, 3, 9, false, nr));
    row(threshold, "3 to 9", "followed", scorer(detections, 3, 9, true, nr));
    row(threshold, settled_name, "followed", scorer(detections, settled, last, true, nr));
  }

  // Groups of scans, from start-up to settled
  std::vector<std::pair<int, int>> groups = {{3, 9}};
  for (int first = 10; first < settled; first += 5) groups.push_back({first, std::min(first + 4, settled - 1)});
  groups.push_back({settled, last});

  // Threshold whose false plots match those of 4,500 in scans 3 to 9, settled and in each group
  const double target = scorer(detect_all(smax, grid, 4500), 3, 9, true, nr).per_scan();
  both("\nthreshold  settled false plots/scan  Pd 6dB  Pd 9dB  Pd 12dB  Pd 15dB  scans 3 to 9: false plots/scan  Pd 12dB  Pd 15dB\n");
  std::vector<std::vector<std::pair<int, double>>> sweeps(groups.size());
  for (int threshold = 4500; threshold <= 8000; threshold += 50) {
    auto detections = detect_all(smax, grid, threshold);
    for (size_t g = 0; g < groups.size(); g++)
      sweeps[g].push_back({threshold, scorer(detections, groups[g].first, groups[g].second, true, nr).per_scan()});
    Tally late = scorer(detections, settled, last, true, nr);
    Tally early = scorer(detections, 3, 9, true, nr);
    snprintf(line, sizeof line, "%9d  %24.1f  %6.3f  %6.3f  %7.3f  %7.3f  %30.1f  %7.3f  %7.3f\n", threshold,
             late.per_scan(), late.pd(0), late.pd(1), late.pd(2), late.pd(3), early.per_scan(), early.pd(2), early.pd(3));
    both(line);
  }
  std::vector<int> matched(groups.size());
  for (size_t g = 0; g < groups.size(); g++) {
    matched[g] = threshold_for(sweeps[g], target);
    if (matched[g] < 0) throw std::runtime_error("no threshold of the sweep matches scans " +
                                                 std::to_string(groups[g].first) + " to " +
                                                 std::to_string(groups[g].second));
  }
  snprintf(line, sizeof line, "lowest threshold with settled false plots at most %.1f a scan (4500 on scans 3 to 9): %d\n",
           target, matched.back());
  both(line);

  // Two host schedules scored as sequences: a straight ramp from 4,500 at
  // scan 10 to the settled match, and each group at its own match
  std::vector<int> ramp(scans), steps(scans, 4500);
  for (int scan = 0; scan < scans; scan++) ramp[scan] = ramp_threshold(scan, 4500, matched.back(), 10, settled);
  for (size_t g = 1; g < groups.size(); g++)
    for (int scan = groups[g].first; scan <= groups[g].second; scan++) steps[scan] = matched[g];
  for (const auto &[name, schedule] : {std::pair{"ramp", &ramp}, {"steps", &steps}}) {
    auto scheduled = detect_all(smax, grid, *schedule);
    snprintf(line, sizeof line, "\nschedule %s\nscans     threshold    false plots/scan  Pd 6dB  Pd 9dB  Pd 12dB  Pd 15dB\n", name);
    both(line);
    for (const auto &[first, end] : groups) {
      Tally tally = scorer(scheduled, first, end, true, nr);
      snprintf(line, sizeof line, "%2d to %2d  %4d to %4d  %16.1f  %6.3f  %6.3f  %7.3f  %7.3f\n", first, end,
               (*schedule)[first], (*schedule)[end], tally.per_scan(), tally.pd(0), tally.pd(1), tally.pd(2), tally.pd(3));
      both(line);
    }
  }
  return 0;
}

}  // namespace tbd
