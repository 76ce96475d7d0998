// Hand-worked cases of the model
#include <sys/stat.h>
#include <unistd.h>

#include <algorithm>
#include <cstdio>
#include <fstream>
#include <sstream>
#include <stdexcept>
#include <string>

#include "boot.h"
#include "registers.h"
#include "scene.h"
#include "tbd.h"

using namespace tbd;

static int passed = 0, failed = 0;

static void expect(bool condition, const std::string &name) {
  if (condition) {
    passed++;
  } else {
    failed++;
    std::printf("FAIL %s\n", name.c_str());
  }
}

static void expect_equal(long long got, long long want, const std::string &name) {
  if (got != want) {
    failed++;
    std::printf("FAIL %s: got %lld, want %lld\n", name.c_str(), got, want);
  } else {
    passed++;
  }
}

static std::vector<uint16_t> sweep_of(int nr, uint16_t even, uint16_t odd) {
  std::vector<uint16_t> samples(2 * size_t(nr));
  for (int r = 0; r < nr; r++) {
    samples[2 * r] = even;
    samples[2 * r + 1] = odd;
  }
  return samples;
}

static void binning() {
  // 3 sweeps of 100 and 101: acc 603, 603 * 21845 >> 17 = 100
  auto a = sweep_of(4, 100, 101);
  expect_equal(bin_row({&a, &a, &a}, 4)[0], 100, "binning mean of 3 sweeps");

  // 2 sweeps: exact halving, (100 + 101 + 300 + 301) / 4 = 200.5 rounds down
  auto b = sweep_of(4, 300, 301);
  expect_equal(bin_row({&a, &b}, 4)[2], 200, "binning mean of 2 sweeps rounds down");

  // Only the first 8 sweeps count: 8 of 100/101 and a ninth of 300/301
  std::vector<const std::vector<uint16_t> *> nine(8, &a);
  nine.push_back(&b);
  expect_equal(bin_row(nine, 4)[1], 100, "ninth sweep of a row is ignored");

  expect_equal(bin_row({}, 4)[0], 0, "row with no sweep bins to zero");

  // Full scale stays in range
  auto top = sweep_of(4, 65535, 65535);
  expect_equal(bin_row({&top}, 4)[0], 65535, "full-scale sample, one sweep");
  expect_equal(bin_row(std::vector<const std::vector<uint16_t> *>(8, &top), 4)[3], 65535, "full-scale, 8 sweeps");
}

static void reciprocal() {
  expect_equal(recip(1), 65536, "RECIP[1]");
  expect_equal(recip(3), 21845, "RECIP[3]");
  expect_equal(recip(7), 9362, "RECIP[7]");
  expect_equal(recip(8), 8192, "RECIP[8]");

  // RECIP truncates, so three sweeps of exactly 1 give 6 * 21845 >> 17 = 0
  auto one = sweep_of(2, 1, 1);
  expect_equal(bin_row({&one, &one, &one}, 2)[0], 0, "RECIP truncation below an exact mean of 1");
  auto thousand = sweep_of(2, 1000, 1000);
  expect_equal(bin_row({&thousand, &thousand, &thousand}, 2)[0], 999, "RECIP truncation at mean 1000, n = 3");
  expect_equal(bin_row({&thousand, &thousand, &thousand, &thousand}, 2)[0], 1000, "exact mean, n = 4");
}

static void normalizer() {
  Settings s;
  // q = 65535 * 256 / 16 saturates at 65535, z clips at ZCLIP
  expect_equal(normalize(65535, 16, s), 2048, "z clipped at ZCLIP");
  Settings open = s;
  open.zclip = 65535;
  expect_equal(normalize(65535, 16, open), 65535 - 384, "q saturates at 65535");
  // c0 below CMIN divides by 16: 100 * 256 / 16 = 1600, minus 384
  expect_equal(normalize(100, 3, s), 1216, "divisor floored at CMIN");
  expect_equal(normalize(500, 1000, s), 0, "z floored at zero");
  // 1000 * 256 / 600 = 426, minus 384
  expect_equal(normalize(1000, 600, s), 42, "ordinary ratio");

  // Clutter update: the shift of a negative difference rounds down
  expect_equal(clutter_next(0, 100, s), 87, "clutter update -100 >>> 3 = -13");
  expect_equal(clutter_next(10, 17, s), 16, "clutter update -7 >>> 3 = -1");
  expect_equal(clutter_next(0, 16, s), 16, "clutter floored at CMIN");
  expect_equal(clutter_next(65535, 16, s), 16 + 8189, "clutter step up");
  expect_equal(clutter_next(1007, 1000, s), 1000, "difference under 8 leaves the map");
}

static void seeding() {
  Grid grid{3, 4};
  Integrator integrator(grid, Settings{}, 1);
  RowInput row;
  row.visit = 8;
  row.valid = true;
  row.x.assign(16, 1000);
  row.x[3] = 5;
  RowOutput out = integrator.process(row);
  expect_equal(out.z[0], 0, "seeded row gives z = 0");
  expect_equal(integrator.clutter(0, 0), 1000, "seeded clutter value");
  expect_equal(integrator.clutter(0, 3), 16, "seeded clutter floored at CMIN");
  expect(integrator.clutter_valid(0), "clutter tag set after the first write");

  // Next scan: 3000 / 1000 gives q = 768, z = 384
  row.visit = 16;
  row.x.assign(16, 3000);
  out = integrator.process(row);
  expect_equal(out.z[5], 384, "z against the learned map");
  expect_equal(integrator.clutter(0, 5), 1250, "clutter moves by one eighth");

  // Invalid rows write nothing
  row.visit = 24;
  row.valid = false;
  row.x.assign(16, 60000);
  integrator.process(row);
  expect_equal(integrator.clutter(0, 5), 1250, "invalid row keeps the map");

  integrator.clear_clutter_tags();
  row.visit = 32;
  row.valid = true;
  row.x.assign(16, 7000);
  out = integrator.process(row);
  expect_equal(out.z[5], 0, "cleared map seeds again");
  expect_equal(integrator.clutter(0, 5), 7000, "cleared map takes x");
}

static void candidates() {
  Candidate c = decode_candidate(0);
  expect(c.di == -1 && c.dj == -1 && c.e == -1 && c.f == -1, "candidate 0 is (-1, -1, -1, -1)");
  c = decode_candidate(40);
  expect(c.di == 0 && c.dj == 0 && c.e == 0 && c.f == 0, "candidate 40 is the centre");
  c = decode_candidate(80);
  expect(c.di == 1 && c.dj == 1 && c.e == 1 && c.f == 1, "candidate 80 is (1, 1, 1, 1)");
  // k = 27 (di + 1) + 9 (dj + 1) + 3 (e + 1) + (f + 1)
  c = decode_candidate(27 * 2 + 9 * 0 + 3 * 1 + 2);
  expect(c.di == 1 && c.dj == -1 && c.e == 0 && c.f == 1, "candidate 59 is (1, -1, 0, 1)");
  expect_equal(range_step(0), -3, "range step of hypothesis 0");
  expect_equal(range_step(15), 3, "range step of hypothesis 15");
}

// One row through the lanes with hand-made window rows
struct LaneCase {
  Grid grid{5, 8};
  std::vector<std::vector<uint16_t>> rows;
  bool valid[5] = {true, true, true, true, true};
  std::vector<uint16_t> z;
  LaneResult out;
  LaneCase(uint16_t fill) {
    rows.assign(5, std::vector<uint16_t>(size_t(HYPOTHESES) * grid.nr(), fill));
    z.assign(grid.nr(), 0);
  }
  void run(int alpha = 224) {
    const uint16_t *window[5];
    for (int d = 0; d < 5; d++) window[d] = rows[d].data();
    run_lanes(grid, alpha, z, window, valid, out, nullptr);
  }
  int pointer(int h, int r) const { return out.pointer[size_t(h) * grid.nr() + r]; }
  int score(int h, int r) const { return out.score[size_t(h) * grid.nr() + r]; }
  uint16_t &at(int d, int h, int r) { return rows[d + 2][size_t(h) * grid.nr() + r]; }
};

// The recursion written as the specification states it, one state at a time
static void reference_lanes(const Grid &grid, int alpha, const std::vector<uint16_t> &z,
                            const std::vector<std::vector<uint16_t>> &window, const bool valid[5],
                            std::vector<uint16_t> &score, std::vector<uint8_t> &pointer) {
  const int nr = grid.nr();
  score.assign(size_t(HYPOTHESES) * nr, 0);
  pointer.assign(size_t(HYPOTHESES) * nr, 0);
  for (int r = 0; r < nr; r++)
    for (int h = 0; h < HYPOTHESES; h++) {
      int i = h / 4, j = h % 4, p = r / 2;
      bool any = false;
      int m = 0, best_k = 0;
      for (int di = -1; di <= 1; di++)
        for (int dj = -1; dj <= 1; dj++)
          for (int e = -1; e <= 1; e++)
            for (int f = -1; f <= 1; f++) {
              int k = 27 * (di + 1) + 9 * (dj + 1) + 3 * (e + 1) + (f + 1);
              int hp = 4 * (i + di) + (j + dj);
              int d = e - azimuth_step(h, p);
              int rp = r - range_step(h) + f;
              if (i + di < 0 || i + di > 3 || j + dj < 0 || j + dj > 3 || rp < 0 || rp >= nr || !valid[d + 2])
                continue;
              int value = window[d + 2][size_t(hp) * nr + rp];
              if (!any || value > m || (value == m && k < best_k)) {
                m = value;
                best_k = k;
              }
              any = true;
            }
      score[size_t(h) * nr + r] = uint16_t(std::min(65535, ((alpha * m) >> 8) + z[r]));
      pointer[size_t(h) * nr + r] = any ? uint8_t(0x80 | best_k) : 0;
    }
}

static void reference() {
  // Random windows with many repeated values, so ties are common
  uint64_t state = 12345;
  auto next = [&]() {
    state = state * 6364136223846793005ull + 1442695040888963407ull;
    return unsigned(state >> 33);
  };
  for (int trial = 0; trial < 6; trial++) {
    LaneCase lane(0);
    for (auto &row : lane.rows)
      for (auto &value : row) value = uint16_t(trial < 3 ? next() % 8 * 1000 : next() % 65536);
    for (int d = 0; d < 5; d++) lane.valid[d] = (next() % 4) != 0 || trial == 0;
    for (auto &value : lane.z) value = uint16_t(next() % 3000);
    int alpha = trial == 5 ? 255 : 224;
    lane.run(alpha);
    std::vector<uint16_t> score;
    std::vector<uint8_t> pointer;
    reference_lanes(lane.grid, alpha, lane.z, lane.rows, lane.valid, score, pointer);
    expect(score == lane.out.score, "lanes match the plain recursion: scores, trial " + std::to_string(trial));
    expect(pointer == lane.out.pointer, "lanes match the plain recursion: pointers, trial " + std::to_string(trial));
  }
}

static void ties() {
  // Equal scores everywhere: the lowest candidate index wins
  LaneCase flat(1000);
  flat.run();
  // h = 5 (i = 1, j = 1) at pair 100: da = 0, candidate 0 is in the grid
  expect_equal(flat.pointer(5, 200), 0x80, "tie picks candidate 0");
  // h = 1 (i = 0): di = -1 is off the grid, so the first is 27
  expect_equal(flat.pointer(1, 200), 0x80 | 27, "tie skips off-grid hypotheses");
  // h = 0 (i = 0, j = 0): di and dj of -1 both off, first is 27 + 9 = 36
  expect_equal(flat.pointer(0, 200), 0x80 | 36, "tie skips both off-grid axes");
  // (224 * 1000) >> 8 = 875
  expect_equal(flat.score(5, 200), 875, "ALPHA scaling");

  // Two equal maxima: lower k wins. For h = 5 at cell 200 (dr = -1, da = 0),
  // d = e and r' = r + 1 + f. Candidate 40 is (h 5, d 0, r' 201), candidate 41 is r' 202.
  LaneCase two(10);
  two.at(0, 5, 201) = 500;
  two.at(0, 5, 202) = 500;
  two.run();
  expect_equal(two.pointer(5, 200), 0x80 | 40, "equal maxima take the lower index");
  two.at(0, 5, 202) = 501;
  two.run();
  expect_equal(two.pointer(5, 200), 0x80 | 41, "larger value wins over index");
}

static void grid_edges() {
  // i = 3 (dr = +3) at r = 0 reads r' = -4..-2: no candidate, S = z, B = 0
  LaneCase edge(1000);
  edge.z[0] = 77;
  edge.run();
  expect_equal(edge.pointer(12, 0), 0, "no candidate below range 0");
  expect_equal(edge.score(12, 0), 77, "score without candidates is z");
  // i = 0 (dr = -3) at r = NR - 1 reads beyond the range axis
  expect_equal(edge.pointer(0, 255), 0, "no candidate beyond the last cell");
  // i = 0 at r = NR - 3: r' = NR - 3 + 3 + f, only f = -1 is in the grid
  Candidate c = decode_candidate(edge.pointer(0, 253) & 0x7F);
  expect(edge.pointer(0, 253) && c.f == -1, "only f = -1 in range at NR - 3");

  // Invalid window rows are never candidates
  LaneCase dark(1000);
  for (int d = 0; d < 5; d++) dark.valid[d] = false;
  dark.z[9] = 5;
  dark.run();
  expect_equal(dark.pointer(5, 9), 0, "no valid window row, no pointer");
  expect_equal(dark.score(5, 9), 5, "no valid window row, S = z");

  // Saturation at 65535
  LaneCase full(65535);
  full.z.assign(256, 2048);
  full.run(255);
  expect_equal(full.score(5, 100), 65535, "score saturates");
}

static void table_step() {
  expect_equal(azimuth_step(1, 86), -1, "j = 1 displaced at pair 86");
  expect_equal(azimuth_step(1, 87), 0, "j = 1 not displaced from pair 87");
  expect_equal(azimuth_step(2, 86), 1, "j = 2 displaced at pair 86");
  expect_equal(azimuth_step(2, 87), 0, "j = 2 not displaced from pair 87");
  expect_equal(azimuth_step(0, 260), -1, "j = 0 displaced at pair 260");
  expect_equal(azimuth_step(3, 261), 0, "j = 3 not displaced from pair 261");

  // Only window row d = +2 is valid. For h = 1 (j = 1) d = e + 1 below pair 87,
  // so cells 172 and 173 reach it with e = +1. From pair 87 on d = e and it is out of reach.
  LaneCase step(0);
  for (int d = 0; d < 5; d++) step.valid[d] = d == 4;
  for (int r = 0; r < 256; r++) step.at(2, 1, r) = 900;
  step.run();
  expect(step.pointer(1, 172) != 0, "pair 86 reads row +2");
  expect(step.pointer(1, 173) != 0, "both cells of pair 86 read row +2");
  expect_equal(step.pointer(1, 174), 0, "pair 87 cannot read row +2");
  expect_equal(step.pointer(1, 175), 0, "both cells of pair 87 lose row +2");
}

static void north() {
  // A craft moves one row and one cell a scan and crosses north: rotation 1
  // row 6, rotation 2 row 7, rotation 4 row 0, rotation 5 row 1. One scan
  // after row 7 of rotation 2 the antenna reaches row 0 in rotation 4.
  Grid grid{3, 4};
  Settings settings;
  settings.threshold = 4000;
  Integrator integrator(grid, settings, 1);
  const int64_t track[4][2] = {{1 * 8 + 6, 5}, {2 * 8 + 7, 6}, {4 * 8 + 0, 7}, {5 * 8 + 1, 8}};
  std::vector<Plot> plots;
  for (int64_t visit = 0; visit < 5 * 8 + 4; visit++) {
    RowInput row;
    row.visit = visit;
    row.valid = true;
    row.x.assign(16, 256);
    for (const auto &point : track)
      if (point[0] == visit) row.x[point[1]] = 2048;
    RowOutput out = integrator.process(row);
    for (const RowPackets &packets : integrator.extract(out))
      if (packets.visit == track[3][0]) plots = packets.plot_list;
  }
  expect_equal(int(plots.size()), 1, "one plot after four scans");
  if (plots.size() == 1) {
    const Plot &plot = plots[0];
    expect_equal(plot.range, 8, "plot range");
    expect(!plot.broken, "track across north is whole");
    expect(plot.row[0] == 0 && plot.cell[0] == 7, "one scan earlier: row 0, cell 7");
    expect(plot.row[1] == 7 && plot.cell[1] == 6, "two scans earlier: row 7, cell 6 across north");
    expect(plot.row[2] == 6 && plot.cell[2] == 5, "three scans earlier: row 6, cell 5");
  }

  // The same track after an unlock cleared the tags stops at once
  Integrator cleared(grid, settings, 1);
  plots.clear();
  for (int64_t visit = 0; visit < 5 * 8 + 4; visit++) {
    if (visit == 4 * 8 + 1) {
      cleared.clear_slot_tags();
    }
    RowInput row;
    row.visit = visit;
    row.valid = true;
    row.x.assign(16, 256);
    for (const auto &point : track)
      if (point[0] == visit) row.x[point[1]] = 2048;
    RowOutput out = cleared.process(row);
    for (const RowPackets &packets : cleared.extract(out))
      if (packets.visit == track[3][0]) plots = packets.plot_list;
  }
  expect(plots.size() == 1 && plots[0].broken && plots[0].row[1] == 0xFFFF && plots[0].row[0] == 0,
         "cleared slot tag breaks the track after its first step");
}

// Stores written and read back give the same files, and rows outside the
// band come back with invalid tags
static void preload_files() {
  Grid grid{3, 4};
  Settings settings;
  Integrator first(grid, settings, 1);
  for (int64_t visit = 8; visit < 4 * 8 + 3; visit++) {
    RowInput row;
    row.visit = visit;
    row.valid = true;
    row.x.assign(16, 0);
    for (int r = 0; r < 16; r++) row.x[r] = uint16_t(200 + (visit * 37 + r * 11) % 900);
    first.process(row);
  }
  std::string folder = "/tmp/tbd_unit_preload_" + std::to_string(getpid());
  std::string again = folder + "_again";
  mkdir(folder.c_str(), 0755);
  mkdir(again.c_str(), 0755);
  first.save_state(folder, 4 * 8 + 3, 6, 4);
  Integrator second(grid, settings, 1);
  second.load_state(folder);
  second.save_state(again, 4 * 8 + 3, 6, 4);
  auto text = [](const std::string &path) {
    std::ifstream file(path);
    std::stringstream content;
    content << file.rdbuf();
    return content.str();
  };
  for (const char *name : {"/preload_tags.txt", "/preload_a.hex", "/preload_b.hex"})
    expect(!text(folder + name).empty() && text(folder + name) == text(again + name),
           std::string("preload round trip of ") + (name + 1));
  expect(second.clutter_valid(7) && second.clutter_valid(1) && !second.clutter_valid(2) && !second.clutter_valid(5),
         "preload band is rows 6 to 1");
  for (const std::string &path : {folder, again}) {
    for (const char *name : {"/preload_tags.txt", "/preload_a.hex", "/preload_b.hex"}) unlink((path + name).c_str());
    rmdir(path.c_str());
  }
}

static void rotation_wrap() {
  // The north track again, crossing north at the 16-bit wrap. Rotation 0
  // writes the slot after rotation 65535's, so the second step still finds
  // its backpointer.
  Grid grid{3, 4};
  Settings settings;
  settings.threshold = 4000;
  Integrator integrator(grid, settings, 1);
  const int64_t base = 65534;
  const int64_t track[4][2] = {{base * 8 + 6, 5}, {(base + 1) * 8 + 7, 6}, {(base + 3) * 8 + 0, 7},
                               {(base + 4) * 8 + 1, 8}};
  std::vector<Plot> plots;
  for (int64_t visit = (base - 1) * 8; visit < (base + 4) * 8 + 4; visit++) {
    RowInput row;
    row.visit = visit;
    row.valid = true;
    row.x.assign(16, 256);
    for (const auto &point : track)
      if (point[0] == visit) row.x[point[1]] = 2048;
    RowOutput out = integrator.process(row);
    for (const RowPackets &packets : integrator.extract(out))
      if (packets.visit == track[3][0]) plots = packets.plot_list;
  }
  expect(plots.size() == 1 && !plots[0].broken && plots[0].row[1] == 7 && plots[0].cell[1] == 6 &&
             plots[0].row[2] == 6 && plots[0].cell[2] == 5,
         "track across the 16-bit rotation wrap is whole");
}

static void local_maximum() {
  // Two equal cells side by side give exactly one detection, the first
  Grid grid{3, 4};
  Settings settings;
  settings.threshold = 100;
  Integrator integrator(grid, settings, 1);
  std::vector<Plot> found;
  for (int64_t visit = 8; visit < 13; visit++) {
    RowOutput row;
    row.visit = visit;
    row.valid = true;
    row.lanes.smax.assign(16, 0);
    row.lanes.best_hypothesis.assign(16, 0);
    row.lanes.best_pointer.assign(16, 0);
    if (visit == 10) row.lanes.smax[6] = row.lanes.smax[7] = 500;
    for (const RowPackets &packets : integrator.extract(row))
      if (packets.visit == 10) found = packets.plot_list;
  }
  expect(found.size() == 1 && found[0].range == 6, "tie between neighbours gives the earlier cell");
  expect(found.size() == 1 && found[0].broken, "zero pointer gives a broken track");
}

static void sequence_rule() {
  RegisterFile registers;
  std::vector<Domain> resets;
  auto command = [](uint16_t sequence, int opcode, uint32_t address, std::vector<uint32_t> data, unsigned flags = 0,
                    int count = 1) {
    std::vector<uint8_t> bytes;
    put16(bytes, COMMAND_MAGIC);
    put16(bytes, sequence);
    bytes.push_back(uint8_t(opcode));
    bytes.push_back(uint8_t(opcode == 2 ? int(data.size()) : count));
    put16(bytes, flags);
    put32(bytes, address);
    for (uint32_t word : data) put32(bytes, word);
    return bytes;
  };
  auto status = [](const Reply &reply) { return int(reply.payload[6]) << 8 | reply.payload[7]; };
  auto word = [](const Reply &reply, int n) {
    size_t at = 12 + 4 * size_t(n);
    return uint32_t(reply.payload[at]) << 24 | uint32_t(reply.payload[at + 1]) << 16 |
           uint32_t(reply.payload[at + 2]) << 8 | reply.payload[at + 3];
  };

  Reply first = registers.execute(command(500, 2, 0x010, {100}), resets);
  expect_equal(status(first), 0, "first command after reset is new");
  Reply copy = registers.execute(command(500, 2, 0x010, {100}), resets);
  expect_equal(status(copy), 1, "same sequence number is a duplicate");
  Reply later = registers.execute(command(501, 2, 0x010, {50}), resets);
  expect_equal(status(later), 0, "next sequence number is new");
  Reply stale = registers.execute(command(500, 2, 0x010, {100}), resets);
  expect_equal(status(stale), 1, "late copy is a duplicate");
  expect_equal(word(stale, 0), 50, "late copy reads the later write");
  expect_equal(registers.value(0x010), 50, "late copy never undoes the later write");
  Reply far = registers.execute(command(uint16_t(501 + 32767), 1, 0x010, {}), resets);
  expect_equal(status(far), 0, "distance 32767 is new");
  Reply half = registers.execute(command(uint16_t(501 + 32767 + 32768), 1, 0x010, {}), resets);
  expect_equal(status(half), 1, "distance 32768 is a duplicate");
  Reply wrap = registers.execute(command(uint16_t(501 + 32767 + 1), 1, 0x010, {}), resets);
  expect_equal(status(wrap), 0, "sequence numbers wrap");
  Reply resync = registers.execute(command(3, 2, 0x010, {7}, 1), resets);
  expect_equal(status(resync), 0, "resync flag forces a new command");
  expect_equal(registers.value(0x010), 7, "resync command executes");

  // Unused bits read back zero, read-only registers ignore writes
  registers.execute(command(4, 2, 0x010, {0xFFFFFF12}), resets);
  expect_equal(registers.value(0x010), 0x12, "ALPHA keeps bits 7:0");
  Reply id = registers.execute(command(5, 2, 0x000, {0}), resets);
  expect_equal(word(id, 0), 0x54424401, "ID ignores writes");

  // Errors
  Reply outside = registers.execute(command(6, 1, 0x016, {}, 0, 2), resets);
  expect_equal(status(outside), 3, "read across the end of the map");
  expect_equal(int(outside.payload.size()), 12, "status 3 returns no values");
  auto bad = command(7, 1, 0x000, {});
  bad[0] = 0;
  expect_equal(status(registers.execute(bad, resets)), 2, "bad magic is malformed");
  Reply short_reply = registers.execute(std::vector<uint8_t>(bad.begin(), bad.begin() + 7), resets);
  expect(!short_reply.sent, "under 8 bytes is not answered");
  Reply next = registers.execute(command(7, 1, 0x000, {}), resets);
  expect_equal(status(next), 0, "malformed command leaves the sequence number");

  // Domain resets
  resets.clear();
  Reply control = registers.execute(command(8, 2, 0x003, {0x1 | 1u << 8 | 1u << 13}), resets);
  expect(resets.size() == 2 && resets[0] == DOMAIN_UPDATE && resets[1] == DOMAIN_ETH_B, "CONTROL reset bits");
  expect_equal(word(control, 0), 1, "CONTROL reset bits read back 0");

  // MDIO: busy and refused follow the command times, read data is the PHY's
  Reply idle = registers.execute(command(9, 1, 0x04B, {}, 0, 2), resets, 10000);
  expect(word(idle, 0) == 0 && word(idle, 1) == 0 && idle.mask[0] == 0xFFFFFFFF && idle.mask[1] == 0xFFFFFFFF,
         "MDIO registers after reset");
  Reply start = registers.execute(command(10, 2, 0x04B, {0xFFFFFFFF, 0}), resets, 20000);
  expect(word(start, 0) == 0x07FFFFFF && word(start, 1) == 0x80000000, "MDIO write taken and busy");
  Reply refused = registers.execute(command(11, 2, 0x04B, {0x00A20000, 0}), resets, 30000);
  expect(word(refused, 0) == 0x07FFFFFF && word(refused, 1) == 0xC0000000, "MDIO write refused while busy");
  Reply other = registers.execute(command(12, 1, 0x03C, {}), resets, 30000);
  expect(word(other, 0) == 0 && other.mask[0] == 0xFFFFFFFF, "other port's MDIO master idle");
  Reply edge = registers.execute(command(13, 1, 0x04C, {}), resets, 42000);
  expect(edge.mask[0] == 0x7FFFFFFF && word(edge, 0) == 0x40000000, "busy not compared near its end");
  Reply read = registers.execute(command(14, 2, 0x04B, {0x00A20000, 0}), resets, 60000);
  expect(word(read, 0) == 0x00A20000 && word(read, 1) == 0x80000000 && read.mask[1] == 0xFFFF0000,
         "MDIO read taken, data not compared");
  Reply unsure = registers.execute(command(15, 2, 0x04B, {0x04000000}), resets, 85000);
  expect(unsure.mask[0] == 0, "write near the end of busy leaves the command unknown");
}

static void packets() {
  Grid grid{5, 8};
  Integrator integrator(grid, Settings{}, 1);
  RowOutput row;
  row.visit = 3 * 32 + 17;
  row.valid = true;
  row.bits = 0x15;
  row.lanes.smax.assign(256, 0);
  row.lanes.smax[4] = 20000;
  row.lanes.smax[5] = 200;
  auto video = integrator.video_packet(row);
  expect_equal(int(video.size()), 12 + 256, "video length");
  expect(video[0] == 0x54 && video[1] == 0x42 && video[2] == 2 && video[3] == 1, "video magic, type, version");
  expect(video[4] == 0 && video[5] == 3 && video[6] == 0 && video[7] == 17, "video rotation and row");
  expect(video[8] == 1 && video[9] == 0, "video count");
  expect(video[10] == 0x15 && video[11] == 1, "video flags");
  expect(video[12 + 4] == 255 && video[12 + 5] == 3, "video bytes: clipped and shifted");
  row.valid = false;
  video = integrator.video_packet(row);
  expect(video[10] == 0 && video[11] == 0 && video[12 + 4] == 0, "invalid row sends zeros");
}

// Antenna faults on a 32-row grid, checked by which rows are valid
static std::vector<int64_t> valid_visits(const Scene &scene) {
  Run run = simulate(scene);
  std::vector<int64_t> visits;
  for (const auto &row : run.rows)
    if (row.valid) visits.push_back(row.visit);
  return visits;
}

static bool has(const std::vector<int64_t> &visits, int64_t visit) {
  return std::find(visits.begin(), visits.end(), visit) != visits.end();
}

static void antenna() {
  Scene base;
  base.scans = 4;
  SceneEvent event;
  event.line = 1;

  // A dropped pulse in row 20 leaves 22 intervals before north: relock there
  Scene early = base;
  event.kind = "acp_drop";
  event.scan = 0;
  event.row = 20;
  early.events = {event};
  auto visits = valid_visits(early);
  expect(has(visits, 32 + 19) && !has(visits, 32 + 20), "dropped pulse invalidates its row");
  expect(!has(visits, 32 + 31), "rows after a dropped pulse stay invalid");
  expect(has(visits, 64), "relock at the next north after 8 intervals");

  // In row 28 only 6 intervals come before north, so relock waits a rotation
  Scene late = early;
  late.events[0].row = 28;
  visits = valid_visits(late);
  expect(!has(visits, 64) && !has(visits, 95), "no relock with 6 intervals before north");
  expect(has(visits, 96), "relock one rotation later");

  // An extra pulse is a short interval
  Scene extra = early;
  extra.events[0].kind = "acp_extra";
  visits = valid_visits(extra);
  expect(has(visits, 32 + 19) && !has(visits, 32 + 20) && !has(visits, 32 + 25), "extra pulse drops lock");

  // A stopped antenna loses lock after 3P/2 and relocks at a north after it turns again
  Scene stopped = early;
  stopped.events[0].kind = "antenna_stop";
  stopped.events[0].args = {"10"};
  visits = valid_visits(stopped);
  expect(has(visits, 32 + 19) && !has(visits, 32 + 20) && !has(visits, 32 + 30), "stopped antenna drops lock");
  expect(has(visits, 64), "stopped antenna relocks at the next north");
}

static void lock() {
  // The smoke scene locks the antenna at its first north, 12 ACP intervals
  // in, and the link when its eye training at power-up has ended, 205,585
  // SCLK cycles (1,713 us) after a release within 10 us. The first sweep
  // after that starts at 1,750 us in row 8, which opened while the watchdog
  // had expired, so the first valid row is row 9.
  Scene scene = Scene::load(SCENE_FOLDER "/smoke.scene");
  Run run = simulate(scene);
  int64_t first_valid = -1;
  for (const auto &row : run.rows)
    if (row.valid) {
      first_valid = row.visit;
      break;
    }
  expect_equal(first_valid, 32 + 9, "first valid row follows the link lock after eye training");
  int valid = 0;
  for (const auto &row : run.rows) valid += row.valid;
  expect_equal(valid, 2 * 32 + 8 - 9, "two locked scans less the rows before the link lock, and the tail rows");

  // A sweep that starts at 1,715 us may or may not be taken
  Scene uncertain = scene;
  uncertain.sweep_offset_ns = 35000;
  bool refused = false;
  try {
    simulate(uncertain);
  } catch (const std::exception &) {
    refused = true;
  }
  expect(refused, "a sweep at the end of eye training is refused");
}

static void boot_control() {
  // Stand-in bitstream and the flash's own rules
  Flash flash;
  expect(!standin_loads(flash), "blank update region does not load");
  flash.program(UPDATE_START, standin_page(3, true));
  expect(standin_loads(flash), "good stand-in loads");
  flash.program(UPDATE_START + 4, {0xFF, 0x00});
  expect_equal(flash.read(UPDATE_START + 5), 0, "program clears bits");
  flash.erase_sector(UPDATE_START + 0x1234);
  expect_equal(flash.read(UPDATE_START + 5), 0xFF, "erase of any address in the sector");
  expect(flash.pages().empty(), "erased pages are not kept");
  flash.program(UPDATE_START, standin_page(3, false));
  expect(!standin_loads(flash), "corrupt stand-in does not load");

  auto at = [](int64_t us) { return Span{us * 1000, us * 1000 + 5000}; };
  uint32_t mask = 0;

  // Golden image: REBOOT without the flag, golden region, busy erase
  BootControl golden;
  golden.write(4, REBOOT_KEY, at(10));
  expect_equal(golden.read(0, at(11), true, mask), 0x9, "REBOOT without the flag is refused");
  golden.write(4, 0x1234, at(12));
  expect_equal(golden.read(0, at(13), true, mask), 0x9, "REBOOT with another value changes nothing");
  golden.write(1, 0x7FFF00, at(20));
  golden.write(2, 0xA5A5A5A5, at(21));
  golden.write(3, 2, at(22));
  expect_equal(golden.read(0, at(23), true, mask), 0x9, "program of the last golden page is refused");
  golden.write(1, 0x800000, at(30));
  golden.write(3, 1, at(31));
  expect_equal(golden.read(0, at(40), true, mask), 0x5, "erase is busy");
  golden.write(4, REBOOT_KEY, at(50));
  expect_equal(golden.read(0, at(60), true, mask), 0xD, "REBOOT while busy is refused");
  bool threw = false;
  try {
    golden.read(0, at(250), true, mask);
  } catch (const std::exception &) {
    threw = true;
  }
  expect(threw, "an access that may meet the end of an erase is refused by the model");
  expect_equal(golden.read(0, at(400), true, mask), 0x9, "erase ends by 352 us");
  expect(!golden.jumps(), "golden image without the flag does not jump");

  // Update image: the first reply sets the flag, and only the first
  Flash blank;
  BootControl update(false, blank, 2000000);
  update.restart(Span{8000, 20000});
  update.answered(at(40));
  expect_equal(update.read(0, at(100), true, mask), 0x4, "update sets the flag after its first reply");
  expect(!update.timeout_pending(), "a reply before the timeout confirms the update");
  expect_equal(update.read(0, at(500), true, mask), 0x2, "flag set");
  expect_equal(update.flash().word(FLAG_ADDRESS), TRIAL_WORD, "flag word in the flash");
  update.answered(at(600));
  expect_equal(update.read(0, at(610), true, mask), 0x2, "a later reply sets nothing");

  // Golden image at power-up with the flag set clears it and jumps
  Flash flagged;
  flagged.program(FLAG_ADDRESS, {0x54, 0x52, 0x49, 0x41});
  BootControl jump(true, flagged);
  jump.restart(Span{8000, 20000});
  jump.complete();
  expect(jump.jumps(), "golden image jumps with the flag set");
  expect_equal(jump.flash().word(FLAG_ADDRESS), 0, "flag cleared before the jump");
  expect(jump.programn().lo >= 28000 && jump.programn().hi <= 112500, "jump within the clear's window");
}

static Scene scene_of(const std::string &text) {
  std::string path = "/tmp/tbd_unit_scene_" + std::to_string(getpid()) + ".scene";
  {
    std::ofstream file(path);
    file << text;
  }
  try {
    Scene scene = Scene::load(path);
    unlink(path.c_str());
    return scene;
  } catch (...) {
    unlink(path.c_str());
    throw;
  }
}

static bool refused(const std::string &text) {
  try {
    scene_of(text);
  } catch (const std::exception &) {
    return true;
  }
  return false;
}

static void mask_syntax() {
  Scene scene = scene_of(
      "land = 4 2 20 3 25 3\n"
      "blank = 10 1 -20 0 2\n"
      "mask = 0 land scene\n"
      "mask = 0 blank scene\n"
      "mask = 1 land 31 1 250 6\n"
      "mask = 1 blank 0 1\n"
      "mask_open = -1 29 a 1\n"
      "mask_load = -1 29 a 1 0 2\n"
      "mask_readback = -1 30 b 1 31\n"
      "mask_select = -1 31 a 1 blank\n");
  expect(scene.land.size() == 1 && scene.land[0].cells == 3 && scene.land[0].fluctuation_db == 3, "land region parsed");
  expect(scene.blank.size() == 1 && scene.blank[0].level_db == -20 && scene.blank[0].last_scan == 2,
         "blanking sector parsed");

  // Cell r is bits 2 (r mod 16) and 2 (r mod 16) + 1 of word r / 16, 16 words a row
  auto page0 = mask_page_words(scene, 0);
  auto page1 = mask_page_words(scene, 1);
  expect_equal(long(page0.size()), 32 * 16, "page of the testbench grid is 512 words");
  expect_equal(page0[4 * 16 + 1], 0x15u << 8, "land cells 20 to 22 of row 4");
  expect_equal(page0[6 * 16 + 1], 0, "row 6 has no land");
  expect_equal(page0[10 * 16 + 15], 0xAAAAAAAAu, "blanking bits of a whole sector row");
  expect_equal(page1[31 * 16 + 15], 0x55500000u, "land cells 250 to 255 of row 31 on page 1");
  expect_equal(page1[0], 0xAAAAAAAAu, "blanking row 0 of page 1");

  // One command a row on the testbench grid, the read-back with a free slot before its reads
  uint16_t sequence = 0;
  std::vector<CommandSend> sends;
  expect_equal(mask_commands(scene, scene.events[1], sequence, sends), 2, "load of two rows takes two slots");
  expect(sends.size() == 2 && sends[1].delay == 4000 && sends[1].payload[4] == 2 && sends[1].payload[5] == 16 &&
             sends[1].payload[11] == 0x64,
         "load row is one MASK_DATA write of 16 words");
  sends.clear();
  expect_equal(mask_commands(scene, scene.events[2], sequence, sends), 4, "read-back takes four slots");
  expect(sends.size() == 3 && sends[0].port == 1 && sends[2].delay == 12000 && sends[2].payload[4] == 1 &&
             sends[2].payload[5] == 16,
         "read-back reads 16 words after the free slot");
  expect(sends[0].payload[12] == 0 && sends[0].payload[13] == 0 && sends[0].payload[14] == 0x10 &&
             sends[0].payload[15] == 31,
         "MASK_ROW carries page 1 in bit 12");
  sends.clear();
  mask_commands(scene, scene.events[3], sequence, sends);
  expect(sends.size() == 1 && sends[0].payload[14] == 2 && sends[0].payload[15] == 2, "select of page 1, blanking");
  expect_equal(mask_select_value("none", "both", 0), 0x300, "select of none with both classes");

  // Bad input
  expect(refused("land = 30 4 0 1 20\n"), "land beyond the last row refused");
  expect(refused("mask = 2 land 0 1\n"), "page 2 refused");
  expect(refused("mask = 0 sea 0 1\n"), "unknown class refused");
  expect(refused("mask_preload = 0 both\n"), "mask preload without a preloaded start refused");
  expect(refused("mask_preload = none land\npreload = 3 0 12\n"), "mask preload of no page refused");
  Scene bad = scene_of("mask_select = 0 1 a 2 land\nmask_load = 0 1 a 0 30 4\n");
  sends.clear();
  bool thrown = false;
  try {
    mask_commands(bad, bad.events[0], sequence, sends);
  } catch (const std::exception &) {
    thrown = true;
  }
  expect(thrown, "select of page 2 refused");
  thrown = false;
  try {
    mask_commands(bad, bad.events[1], sequence, sends);
  } catch (const std::exception &) {
    thrown = true;
  }
  expect(thrown, "load past the last row refused");
}

static void mask_normalizer() {
  Grid grid{3, 4};
  Integrator integrator(grid, Settings{}, 1);
  RowInput row;
  row.visit = 8;
  row.valid = true;
  row.x.assign(16, 1000);
  integrator.process(row);

  // Cell 2 land, cell 3 blanking, cell 17 does not exist: word 0 only
  row.visit = 16;
  row.x.assign(16, 3000);
  row.mask = {uint32_t(1) << 4 | uint32_t(2) << 6};
  row.mask_classes = 1;
  RowOutput out = integrator.process(row);
  expect_equal(out.z[2], 0, "masked land cell gives z = 0");
  expect_equal(integrator.clutter(0, 2), 0, "masked cell writes 0");
  expect_equal(out.z[3], 384, "blanking bit ignored with only land enabled");
  expect_equal(integrator.clutter(0, 3), 1250, "unmasked cell learns");
  expect(integrator.clutter_valid(0), "masked row sets the tag");

  row.visit = 24;
  row.mask_classes = 3;
  out = integrator.process(row);
  expect_equal(out.z[3], 0, "blanking cell masked once enabled");
  expect_equal(integrator.clutter(0, 3), 0, "blanking cell writes 0");
  expect_equal(integrator.clutter(0, 2), 0, "land cell stays at 0");

  // Unmasked again: a stored value below CMIN seeds the cell, the others run on
  row.visit = 32;
  row.mask.clear();
  row.mask_classes = 0;
  row.x.assign(16, 5000);
  out = integrator.process(row);
  expect_equal(out.z[2], 0, "unmasked cell seeded, z = 0 once");
  expect_equal(integrator.clutter(0, 2), 5000, "unmasked cell seeded from its own data");
  // 5000 * 256 / 1468 = 871, minus 384 (map 1250, then 1468)
  expect_equal(out.z[5], 487, "cells never masked are not seeded");
  row.visit = 40;
  out = integrator.process(row);
  expect_equal(out.z[2], 0, "learned level after the seed");

  // Invalid rows write no zeros
  row.visit = 48;
  row.valid = false;
  row.mask = {0xFFFFFFFF};
  row.mask_classes = 3;
  integrator.process(row);
  expect_equal(integrator.clutter(0, 2), 5000, "invalid masked row writes nothing");

  // A row cut off by a loss gives z = 0, writes nothing and leaves the tag clear
  row.visit = 56;
  row.valid = true;
  row.mask = {0};
  row.mask_cut = true;
  row.x.assign(16, 40000);
  out = integrator.process(row);
  expect_equal(out.z[9], 0, "cut row gives z = 0");
  expect_equal(integrator.clutter(0, 9), 2295, "cut row writes no clutter");
  expect(!integrator.clutter_valid(0), "cut row leaves the tag clear");
  row.visit = 64;
  row.mask.clear();
  row.mask_cut = false;
  out = integrator.process(row);
  expect_equal(out.z[9], 0, "next visit after a cut row seeds");
  expect_equal(integrator.clutter(0, 9), 40000, "next visit after a cut row takes x");
}

// Register commands to the mask, one at a time on port A
struct MaskHost {
  RegisterFile registers{BootControl(), MaskControl(5, 8)};
  uint16_t sequence = 0;
  int64_t time = 1000000;
  std::vector<Domain> resets;

  Reply send(int opcode, uint32_t address, const std::vector<uint32_t> &data, int count = 0) {
    time += 4000;
    return registers.execute(make_command(++sequence, opcode, address, data, count), resets, time);
  }
  uint32_t word(const Reply &reply, size_t n) const {
    size_t at = 12 + 4 * n;
    return uint32_t(reply.payload[at]) << 24 | uint32_t(reply.payload[at + 1]) << 16 |
           uint32_t(reply.payload[at + 2]) << 8 | reply.payload[at + 3];
  }
  uint32_t status() { return word(send(1, 0x061, {}), 0); }
  void load(int page, uint32_t fill) {
    send(2, 0x062, {uint32_t(page + 1)});
    for (int a = 0; a < 32; a++) send(2, 0x064, std::vector<uint32_t>(16, fill + uint32_t(a)));
    time += 8000;
    send(2, 0x062, {3});
  }
};

static void mask_registers() {
  MaskHost host;
  expect_equal(host.status(), 0x00040000, "MASK_STATUS after power-up");
  host.send(2, 0x060, {0x101});
  expect_equal(host.status(), 0x00050000, "select of an empty page refused");
  host.send(2, 0x064, {7});
  expect_equal(host.status() & 0x20000, 0x20000, "MASK_DATA with no load refused");
  host.send(2, 0x062, {9});
  expect_equal(host.status() & 0x80000, 0x80000, "unknown command refused");

  // Open, every row, close
  host.send(2, 0x062, {1});
  expect_equal(host.status(), 0x00010100, "open clears bits 17 and 18, page loading");
  for (int a = 0; a < 31; a++) host.send(2, 0x064, std::vector<uint32_t>(16, 0x100 + uint32_t(a)));
  host.time += 8000;
  host.send(2, 0x062, {3});
  expect_equal(host.status(), 0x01F90100, "close with a row missing refused");
  host.send(2, 0x064, std::vector<uint32_t>(8, 0x11F));
  host.send(2, 0x063, {0x0004});
  host.send(2, 0x062, {4});
  expect_equal(host.status() & 0x80000, 0x80000, "read row with half a row appended refused");
  host.send(2, 0x064, std::vector<uint32_t>(8, 0x11F));
  host.time += 8000;
  host.send(2, 0x062, {3});
  expect_equal(host.status(), 0x02010200, "close accepted, page 0 loaded");
  host.send(2, 0x064, {1});
  expect_equal(host.status() & 0x20000, 0x20000, "MASK_DATA after the close refused");

  // Read-back, with a duplicate read that takes nothing
  host.send(2, 0x063, {0x0004});
  host.send(2, 0x062, {4});
  host.time += 4000;
  Reply first = host.send(1, 0x064, {}, 2);
  expect(host.word(first, 0) == 0x104 && host.word(first, 1) == 0x104 && first.mask[1] == 0xFFFFFFFF,
         "read-back of row 4");
  std::vector<uint8_t> again = make_command(host.sequence, 1, 0x064, {}, 3);
  Reply duplicate = host.registers.execute(again, host.resets, host.time += 4000);
  expect(duplicate.payload[7] == 1 && duplicate.mask[2] == 0xFFFFFFFF, "duplicate MASK_DATA read answered");
  host.send(1, 0x064, {}, 14);
  Reply wrapped = host.send(1, 0x064, {}, 1);
  expect(wrapped.mask[0] == 0xFFFFFFFF && host.word(wrapped, 0) == 0x104, "reads start again after the last word");
  Reply in_write = host.send(2, 0x064, {5});
  expect_equal(in_write.mask[0], 0, "MASK_DATA in a write reply not compared");

  // Select, north, held page
  host.send(2, 0x060, {0x301});
  expect_equal(host.status() & 0x1F, 0x10, "select waits for north");
  expect_equal(host.word(host.send(1, 0x060, {}), 0), 0x301, "MASK_SELECT reads the waiting setting");
  host.send(2, 0x062, {1});
  expect_equal(host.status() & 0x80000, 0x80000, "open of the waiting page refused");
  MaskControl &mask = host.registers.mask();
  expect(mask.north(), "switch at north");
  expect_equal(host.status() & 0xFF, 0x0D, "page 0 in use with both classes");
  mask.release();
  host.load(1, 0x200);
  expect_equal(host.status() & 0xF00, 0xA00, "page 1 loaded beside the page in use");
  host.send(2, 0x060, {0x102});
  expect(mask.north(), "switch to page 1");
  expect_equal(host.status() & 0xDF, 0x46, "page 0 held after the switch");
  host.send(2, 0x062, {1});
  expect_equal(host.status() & 0x80000, 0x80000, "open of the held page refused");
  host.send(2, 0x060, {0x000});
  expect(!mask.north(), "a second switch waits for the report");
  expect_equal(host.status() & 0x10, 0x10, "bit 4 stays set");
  mask.release();
  expect(mask.north(), "switch once the report arrived");
  expect_equal(host.status() & 0xDF, 0x80, "page 1 held, setting none");
  mask.release();
  host.send(2, 0x060, {0x102});
  host.send(2, 0x060, {0x000});
  expect_equal(host.status() & 0x10, 0, "a select equal to the setting in use cancels the waiting one");
  host.send(2, 0x060, {0x003});
  expect_equal(host.status() & 0x10000, 0x10000, "page field 3 refused");

  // A second open of the loading page starts again, an open of the other abandons it
  host.send(2, 0x062, {1});
  host.send(2, 0x064, std::vector<uint32_t>(16, 1));
  host.send(2, 0x062, {2});
  expect_equal(host.status() & 0xFFF00F00, 0x00000400, "open of page 1 empties page 0's load");

  // Words past the end of a row in one command are refused
  MaskHost row_end;
  row_end.send(2, 0x062, {1});
  row_end.send(2, 0x064, std::vector<uint32_t>(15, 3));
  row_end.send(2, 0x064, {3, 4, 5});
  expect_equal(row_end.status() & 0xFFF20000, 0x00120000, "words past a row's end refused");

  // Loss
  MaskHost lost;
  lost.load(0, 0x40);
  lost.send(2, 0x060, {0x101});
  lost.registers.mask().north();
  lost.registers.mask().release();
  lost.send(2, 0x060, {0x100});
  lost.registers.mask().loss(lost.time);
  Reply soon = lost.send(1, 0x061, {});
  expect((lost.word(soon, 0) & soon.mask[0]) == 0x00040000 && soon.mask[0] == 0x000F8FFF,
         "loss empties the pages, bit 14 hidden");
  lost.time += 10000;
  expect_equal(lost.status() & 0xFFFFF, 0x40000, "loss sets the mask to none and cancels the switch");
  lost.send(2, 0x060, {0x101});
  expect_equal(lost.status() & 0x10000, 0x10000, "select after a loss refused");

  // Timing that the scenes must keep clear of
  MaskHost early;
  early.send(2, 0x062, {1});
  early.send(2, 0x064, std::vector<uint32_t>(16, 1));
  bool thrown = false;
  try {
    early.registers.execute(make_command(++early.sequence, 2, 0x064, {1}), early.resets, early.time + 2000);
  } catch (const std::exception &) {
    thrown = true;
  }
  expect(thrown, "MASK_DATA while a row may still be moving refused by the generator");
}

static bool generator_refuses(const std::string &text) {
  try {
    simulate(scene_of(text));
  } catch (const std::exception &) {
    return true;
  }
  return false;
}

// MASK_STATUS values in reply order, with their compare masks
static std::vector<std::pair<uint32_t, uint32_t>> mask_status_replies(const Run &run) {
  std::vector<std::pair<uint32_t, uint32_t>> out;
  for (const ReplyGroup &group : run.replies)
    for (const ExpectedReply &reply : group.alternatives[0]) {
      const std::vector<uint8_t> &p = reply.reply.payload;
      if (p.size() == 16 && p[4] == 0x81 && p[11] == 0x61)
        out.emplace_back(uint32_t(p[12]) << 24 | uint32_t(p[13]) << 16 | uint32_t(p[14]) << 8 | p[15],
                         reply.reply.mask[0]);
    }
  return out;
}

static void mask_scenes() {
  const std::string page0 =
      "scans = 2\nmask = 0 land 3 2 100 8\nmask = 1 blank 7 1\n"
      "mask_open = -1 29 a 0\nmask_load = -1 29 a 0 0 16\nmask_load = -1 30 a 0 16 16\nmask_close = -1 31 a\n"
      "mask_select = -1 31 a 0 land\n";
  Run run = simulate(scene_of(page0));
  int masked_rows = 0, early = 0;
  for (const ClosedRow &row : run.rows) {
    if (row.mask.empty()) {
      if (row.visit >= 32) early++;
      continue;
    }
    masked_rows++;
    if (row.visit % 32 == 3) expect_equal(row.mask[6], 0x555500, "row 3 carries land cells 100 to 107");
  }
  expect(masked_rows > 60 && early == 0, "every row from the first north takes the selected page");

  // Page 1 loaded in scan 0, selected in scan 0, switched at the next north
  std::string second = page0 +
                       "mask_open = 0 2 a 1\nmask_load = 0 2 a 1 0 16\nmask_load = 0 3 a 1 16 16\n"
                       "mask_close = 0 4 a\nmask_select = 0 20 a 1 both\nread = 0 20 b MASK_STATUS\n"
                       "mask_open = 1 0 a 0\nread = 1 0 a MASK_STATUS\nmask_open = 1 3 b 0\nread = 1 3 b MASK_STATUS\n";
  run = simulate(scene_of(second));
  auto status = mask_status_replies(run);
  expect(status.size() == 3, "three MASK_STATUS replies");
  if (status.size() == 3) {
    expect_equal(status[0].first & 0x1FDF, 0x0A15, "page 1 waits while page 0 is in use");
    expect_equal(status[1].first & 0x800DF, 0x8004E, "open of the held page refused at north");
    expect_equal(status[1].second & 0xC0, 0xC0, "held page compared before the first row closes");
    expect_equal(status[2].first & 0x80FDF, 0x0090E, "open of page 0 accepted once released");
  }
  int blanking = 0;
  for (const ClosedRow &row : run.rows)
    if (row.visit == 64 + 7 && !row.mask.empty() && row.mask[0] == 0xAAAAAAAA && (row.mask_select >> 8) == 3)
      blanking++;
  expect_equal(blanking, 1, "row 7 of scan 1 takes page 1 with both classes");

  // Timing the scenes must keep clear of
  expect(generator_refuses(second + "mask_open = 1 1 a 0\n"), "open while the release is uncertain refused");
  std::string crowded = page0;
  for (int n = 0; n < 17; n++) crowded += "read = -1 31 a ID\n";
  expect(generator_refuses(crowded + "mask_select = -1 31 b none land\n"), "select within 10 us of north refused");
  expect(!generator_refuses(crowded), "the same row without the select generates");
  expect(generator_refuses("mask_open = -1 26 a 0\nmask_load = -1 26 a 0 0 2\n"),
         "MASK_DATA before bus B has initialised refused");
  expect(generator_refuses(page0 + "register = ZBIAS 200\nreset = 1 10 sdram_b a\n"),
         "SDRAM B reset cutting masked rows with ZBIAS below 256 refused");

  // Loss by an SDRAM B reset: rows open at the loss are cut off, later rows have no mask
  run = simulate(scene_of(page0 + "reset = 1 10 sdram_b a\nread = 1 12 a MASK_STATUS\n"));
  int cut = 0, after = 0;
  for (const ClosedRow &row : run.rows) {
    if (row.mask_cut) {
      cut++;
      expect(row.marks & MARK_EXACT, "cut row is an exact row");
    }
    if (row.visit > 64 + 11 && !row.mask.empty()) after++;
  }
  expect(cut >= 1 && cut <= 3, "one to three rows cut off by the loss");
  expect_equal(after, 0, "no row masked after the loss");
  status = mask_status_replies(run);
  expect(status.size() == 1 && (status[0].first & status[0].second) == 0x00040000, "MASK_STATUS after the loss");

  // One MASK_DATA command on both ports appends its words once
  run = simulate(scene_of("scans = 1\nmask_open = -1 29 a 0\n"
                          "duplicate_write = -1 29 300 MASK_DATA 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16\n"
                          "read = -1 30 a MASK_STATUS\n"));
  status = mask_status_replies(run);
  expect(status.size() == 1 && status[0].first == 0x00100100, "duplicated MASK_DATA appended once");

  // PLL lock loss in a boot scene restarts the mask
  BootChain chain = simulate_boots(scene_of(
      "boots = 1\nmask_open = 0 500 a 0\nmask_load = 0 500 a 0 0 2\nclock_stop = 0 600\nclock_start = 0 620\n"
      "read = 0 700 a MASK_STATUS\nend = 0 800\n"));
  status = mask_status_replies(chain.boots[0].run);
  expect(status.size() == 1 && status[0].first == 0x00040000 && status[0].second == 0xFFFFCFFF,
         "MASK_STATUS after PLL lock loss");
}

// Wide sector of the M1 figure variants, scan by scan
static void m1_variants() {
  expect(m1_schedule("m1", 8) == "SSSSS...", "m1: silent and masked in scans 0 to 4");
  expect(m1_schedule("never-blanked", 8) == "MMMMM...", "never-blanked: sea, masked in scans 0 to 4");
  expect(m1_schedule("never-masked", 8) == "........", "never-masked: sea, never masked");
  expect(m1_schedule("silent-unmasked", 8) == "sssss...", "silent-unmasked: silent in scans 0 to 4, no mask");

  bool refused = false;
  try {
    m1_schedule("m2", 8);
  } catch (const std::invalid_argument &) {
    refused = true;
  }
  expect(refused, "unknown M1 variant refused");
  refused = false;
  try {
    m1_schedule("m1", 6);
  } catch (const std::invalid_argument &) {
    refused = true;
  }
  expect(refused, "M1 run that ends before a scan after the unmask refused");
}

// Craft scored by the settled figures, and the threshold picked from a sweep
static void settled_scoring() {
  expect(followed(3000, 12, 2048, 1024), "12 m/s craft at 3 km followed");
  expect(followed(1965, -12, 2048, 1024), "-12 m/s craft just beyond its limit followed");
  expect(!followed(1950, -12, 2048, 1024), "-12 m/s craft inside 1,956 m not followed");
  expect(!followed(1950, 12, 2048, 1024), "12 m/s craft inside 1,956 m not followed");
  expect(followed(700, 4, 2048, 1024), "4 m/s craft beyond 652 m followed");
  expect(followed(15352, 0, 2048, 1024), "craft in cell 1,023 followed");
  expect(!followed(15353, 0, 2048, 1024), "craft past the last cell not followed");
  expect(!followed(-10, 0, 2048, 1024), "craft before cell 0 not followed");

  std::vector<std::pair<int, double>> sweep = {{4500, 300}, {5000, 40}, {5500, 19.0}, {6000, 5}};
  expect(threshold_for(sweep, 19.3) == 5500, "first threshold at or under 19.3 false plots");
  expect(threshold_for(sweep, 19.0) == 5500, "a rate equal to the target is taken");
  expect(threshold_for(sweep, 1) == -1, "no threshold in the sweep meets the target");

  expect(ramp_threshold(0, 4500, 7700, 10, 30) == 4500, "ramp starts at 4,500");
  expect(ramp_threshold(10, 4500, 7700, 10, 30) == 4500, "ramp still at 4,500 in scan 10");
  expect(ramp_threshold(11, 4500, 7700, 10, 30) == 4660, "ramp one step up in scan 11");
  expect(ramp_threshold(20, 4500, 7700, 10, 30) == 6100, "ramp half way in scan 20");
  expect(ramp_threshold(30, 4500, 7700, 10, 30) == 7700, "ramp at 7,700 in scan 30");
  expect(ramp_threshold(39, 4500, 7700, 10, 30) == 7700, "ramp held after scan 30");
}

int main() {
  binning();
  reciprocal();
  normalizer();
  seeding();
  candidates();
  reference();
  ties();
  grid_edges();
  table_step();
  north();
  try {
    preload_files();
  } catch (const std::exception &error) {
    expect(false, std::string("preload files: ") + error.what());
  }
  rotation_wrap();
  mask_normalizer();
  try {
    mask_registers();
  } catch (const std::exception &error) {
    expect(false, std::string("mask registers: ") + error.what());
  }
  try {
    mask_scenes();
  } catch (const std::exception &error) {
    expect(false, std::string("mask scenes: ") + error.what());
  }
  try {
    mask_syntax();
  } catch (const std::exception &error) {
    expect(false, std::string("mask syntax: ") + error.what());
  }
  local_maximum();
  sequence_rule();
  packets();
  try {
    boot_control();
  } catch (const std::exception &error) {
    expect(false, std::string("boot control: ") + error.what());
  }
  try {
    antenna();
    lock();
  } catch (const std::exception &error) {
    expect(false, std::string("lock rules: ") + error.what());
  }
  try {
    m1_variants();
  } catch (const std::exception &error) {
    expect(false, std::string("M1 variants: ") + error.what());
  }
  settled_scoring();
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
