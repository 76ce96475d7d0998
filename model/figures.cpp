// Full-size detection figures on synthetic sea clutter
#include <sys/stat.h>

#include <algorithm>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <fstream>
#include <iostream>
#include <stdexcept>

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

struct Experiment {
  Experiment(const std::string &name_in, uint64_t seed_in, int scans_in)
      : name(name_in), seed(seed_in), scans(scans_in) {}
  std::string name;
  uint64_t seed;
  int scans;
  double clutter_mean = 1000, shape = 2.0;
  std::vector<Craft> craft;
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
                      std::vector<std::vector<uint16_t>> &smax) {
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
      Draw speckle(experiment.seed * 7919 + uint64_t(s) * naz + uint64_t(a));
      for (int r = 0; r < nr; r++) {
        double db = 6.0 * (0.5 - double(r) / nr) + 3.0 * std::sin(2.0 * M_PI * a / naz);
        double mean = experiment.clutter_mean * std::pow(10.0, db / 20.0);
        double sigma = 2.0 * mean / std::sqrt(M_PI);
        double texture = speckle.gamma(experiment.shape) / experiment.shape;
        uint64_t sum = 0;
        for (int n = 0; n < 4; n++) {
          double in = speckle.normal() * std::sqrt(texture / 2.0) + target[r];
          double quadrature = speckle.normal() * std::sqrt(texture / 2.0);
          sum += uint64_t(std::min(65535.0, std::floor(sigma * std::sqrt(in * in + quadrature * quadrature) + 0.5)));
        }
        x[r] = uint16_t((sum * recip(2)) >> 17);  // two sweeps of two samples
      }
      RowInput row;
      row.visit = int64_t(s + 1) * naz + a;
      row.valid = true;
      row.x = x;
      auto start = std::chrono::steady_clock::now();
      RowOutput out = integrator.process(row);
      recursion_seconds += std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
      smax[size_t(s) * naz + a] = out.lanes.smax;
    }
  }
  return recursion_seconds / experiment.scans;
}

// Threshold and local-maximum rule of the extractor, with the row limit
std::vector<Detection> detect_all(const std::vector<std::vector<uint16_t>> &smax, const Grid &grid, int threshold) {
  const int naz = grid.naz(), nr = grid.nr();
  const int64_t visits = int64_t(smax.size());
  std::vector<Detection> out;
  for (int64_t t = 0; t < visits; t++) {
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
  std::ofstream report(folder + "/figures.txt");
  auto both = [&](const std::string &text) {
    std::cout << text << std::flush;
    report << text;
  };
  char line[256];
  const int naz = grid.naz();

  // A: small fast craft in K clutter, several SNRs
  Experiment craft("craft", 1001, 10);
  {
    Draw place(77);
    const double snrs[4] = {6, 9, 12, 15};
    for (int n = 0; n < 128; n++) {
      Craft c;
      c.range_m = 3000 + place.uniform() * 11000;
      c.row = place.uniform() * naz;
      c.range_rate = (place.uniform() * 2 - 1) * 45;
      c.cross = (place.uniform() * 2 - 1) * 12;
      c.snr_db = snrs[n % 4];
      craft.craft.push_back(c);
    }
  }
  plan_tracks(craft.craft, craft.scans, naz);
  std::vector<std::vector<uint16_t>> smax;
  double seconds = run_experiment(craft, grid, settings, threads, smax);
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
  return 0;
}

}  // namespace tbd
