// Synthetic sea clutter and targets, run files and lane vectors
#include <sys/stat.h>

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <fstream>
#include <iostream>
#include <sstream>
#include <stdexcept>

#include "scene.h"

namespace tbd {

namespace {

uint64_t splitmix(uint64_t value) {
  value += 0x9E3779B97F4A7C15ull;
  value = (value ^ (value >> 30)) * 0xBF58476D1CE4E5B9ull;
  value = (value ^ (value >> 27)) * 0x94D049BB133111EBull;
  return value ^ (value >> 31);
}

// Small generator with its own normal and gamma draws, so runs repeat on any library
class Random {
 public:
  explicit Random(uint64_t seed) : state_(splitmix(seed) | 1) {}
  uint64_t next() {
    state_ ^= state_ >> 12;
    state_ ^= state_ << 25;
    state_ ^= state_ >> 27;
    return state_ * 0x2545F4914F6CDD1Dull;
  }
  double uniform() { return double((next() >> 11) + 1) / 9007199254740993.0; }
  double normal() { return std::sqrt(-2.0 * std::log(uniform())) * std::cos(2.0 * M_PI * uniform()); }
  double gamma(double shape) {
    if (shape < 1.0) return gamma(shape + 1.0) * std::pow(uniform(), 1.0 / shape);
    double d = shape - 1.0 / 3.0, c = 1.0 / std::sqrt(9.0 * d);
    for (;;) {
      double x = normal(), v = 1.0 + c * x;
      if (v <= 0) continue;
      v = v * v * v;
      double u = uniform();
      if (std::log(u) < 0.5 * x * x + d - d * v + d * std::log(v)) return d * v;
    }
  }

 private:
  uint64_t state_;
};

double clutter_mean(const Scene &scene, int row, int cell) {
  const Grid &grid = scene.grid;
  double db = scene.clutter_range_db * (0.5 - double(cell) / grid.nr()) +
              scene.clutter_azimuth_db * std::sin(2.0 * M_PI * row / grid.naz());
  return scene.clutter_mean * std::pow(10.0, db / 20.0);
}

}  // namespace

void make_sweep(const Scene &scene, SweepRecord &sweep, int index) {
  const int nr = scene.grid.nr();
  const int naz = scene.grid.naz();
  Random speckle(scene.seed * 1000003ull + uint64_t(index));
  sweep.samples.assign(2 * size_t(nr), 0);

  // Target returns in this sweep's row. Positions follow time, so a craft
  // moving with the antenna is met NAZ + 1 rows later, also across north.
  std::vector<double> target(nr, 0.0);
  int scan = sweep.physical_scan;
  for (const TargetSpec &spec : scene.targets) {
    if (scan < spec.first_scan || scan > spec.last_scan) continue;
    double row = spec.row + spec.row_rate * sweep.scan_time;
    int whole = int(std::lround(row));
    whole = ((whole % naz) + naz) % naz;
    if (whole != sweep.physical_row) continue;
    int cell = int(std::lround(spec.range + spec.range_rate * sweep.scan_time));
    for (int c = cell; c < cell + spec.extent; c++)
      if (c >= 0 && c < nr) target[c] = std::max(target[c], std::pow(10.0, spec.snr_db / 20.0));
  }

  // A silent transmitter leaves receiver noise, and land replaces the sea
  bool silent = false;
  double noise_mean = 0;
  for (const BlankSpec &blank : scene.blank)
    if (sweep.physical_row >= blank.first_row && sweep.physical_row < blank.first_row + blank.rows &&
        scan >= blank.first_scan && scan <= blank.last_scan) {
      silent = true;
      noise_mean = scene.clutter_mean * std::pow(10.0, blank.level_db / 20.0);
    }
  std::vector<double> land(nr, -1.0);
  for (const LandSpec &spec : scene.land) {
    if (sweep.physical_row < spec.first_row || sweep.physical_row >= spec.first_row + spec.rows) continue;
    for (int r = spec.first_range; r < spec.first_range + spec.cells; r++) {
      Random scintillation(splitmix(scene.seed ^ 0x1A2D5EEDull) ^ (uint64_t(scan + 2) << 40) ^
                           (uint64_t(sweep.physical_row) << 20) ^ uint64_t(r));
      double db = spec.level_db + spec.fluctuation_db * scintillation.normal();
      land[r] = scene.clutter_mean * std::pow(10.0, db / 20.0);
    }
  }

  for (int r = 0; r < nr; r++) {
    double mean = clutter_mean(scene, sweep.physical_row, r);
    double sigma = 2.0 * mean / std::sqrt(M_PI);
    double texture = 1.0;
    if (scene.clutter == "k") {
      Random local(splitmix(scene.seed) ^ (uint64_t(scan + 2) << 40) ^ (uint64_t(sweep.physical_row) << 20) ^
                   uint64_t(r));
      texture = local.gamma(scene.clutter_shape) / scene.clutter_shape;
    }
    for (int s = 0; s < 2; s++) {
      double in = speckle.normal() * std::sqrt(texture / 2.0);
      double quadrature = speckle.normal() * std::sqrt(texture / 2.0);
      double amplitude;
      if (silent) {
        amplitude = 2.0 * noise_mean / std::sqrt(M_PI) * std::sqrt(in * in + quadrature * quadrature) /
                    std::sqrt(texture);
      } else if (land[r] >= 0) {
        amplitude = land[r] + sigma * target[r];
      } else {
        in += target[r];
        amplitude = sigma * std::sqrt(in * in + quadrature * quadrature);
      }
      sweep.samples[2 * r + s] = uint16_t(std::min(65535.0, std::floor(amplitude + 0.5)));
    }
  }
}

namespace {

void make_folder(const std::string &path) {
  for (size_t slash = path.find('/', 1); slash != std::string::npos; slash = path.find('/', slash + 1))
    mkdir(path.substr(0, slash).c_str(), 0755);
  mkdir(path.c_str(), 0755);
}

std::ofstream open_output(const std::string &path) {
  std::ofstream file(path);
  if (!file) throw std::runtime_error("cannot write " + path);
  return file;
}

}  // namespace

void synthesize_and_process(const Scene &scene, Run &run, int threads, bool keep_window,
                            const RowVisitor &visit, const std::string &preload_folder) {
  Integrator integrator(run.grid, run.settings, threads);
  integrator.keep_window = keep_window;
  if (!preload_folder.empty()) integrator.load_state(preload_folder);
  const int naz = run.grid.naz(), nr = run.grid.nr();

  for (size_t n = 0; n < run.sweeps.size(); n++) make_sweep(scene, run.sweeps[n], int(n));

  // Rows whose clutter write may be lost carry the map value, so both outcomes agree
  std::map<int, std::pair<int64_t, std::vector<uint16_t>>> exact;
  const RowOutput nothing;
  size_t changes = 0;
  for (const StreamItem &item : run.stream) {
    std::vector<RowPackets> packets;
    switch (item.kind) {
      case STREAM_ROW: {
        const ClosedRow &row = run.rows[item.row];
        int azimuth = int(row.visit % naz);

        // A VIDEO_SHIFT written after lock takes effect from the next row to close
        for (; changes < run.setting_changes.size() && run.setting_changes[changes].time <= row.close_time; changes++)
          integrator.settings.video_shift = int(run.setting_changes[changes].value);
        if (row.marks & MARK_EXACT) {
          auto it = exact.find(azimuth);
          if (it == exact.end() || row.visit - it->second.first > naz + 2) {
            std::vector<uint16_t> values(nr);
            for (int r = 0; r < nr; r++)
              values[r] = integrator.clutter_valid(azimuth)
                              ? integrator.clutter(azimuth, r)
                              : uint16_t(std::max(double(CLUTTER_MIN), std::floor(clutter_mean(scene, azimuth, r))));
            exact[azimuth] = {row.visit, values};
            it = exact.find(azimuth);
          }
          int n = int(row.sweeps.size());
          if (n && (n & (n - 1)))
            throw std::runtime_error("a row that must carry the clutter value has " + std::to_string(n) + " sweeps");
          for (int index : row.sweeps)
            for (int r = 0; r < nr; r++)
              run.sweeps[index].samples[2 * r] = run.sweeps[index].samples[2 * r + 1] = it->second.second[r];
        }
        std::vector<const std::vector<uint16_t> *> sweeps;
        for (int index : row.sweeps) sweeps.push_back(&run.sweeps[index].samples);
        RowInput input;
        input.visit = row.visit;
        input.valid = row.valid;
        // A row with no good sweep is never normalized, so a reset leaves nothing of it
        input.written_unknown = row.abandoned && !row.sweeps.empty();
        input.x = bin_row(sweeps, nr);
        apply_mask(row, input);
        RowOutput output = integrator.process(input);
        if (!row.abandoned) packets = integrator.extract(output);
        visit(item, &row, output, packets);
        break;
      }
      case STREAM_UNLOCK:
        packets = integrator.drop_pending();
        integrator.clear_plane_tags();
        integrator.clear_slot_tags();
        break;
      case STREAM_ABANDON:
        integrator.abandon_pending();
        break;
      case STREAM_CLEAR_PLANES:
        integrator.clear_plane_tags();
        break;
      case STREAM_CLEAR_SLOTS:
        integrator.clear_slot_tags();
        break;
      case STREAM_CLEAR_CLUTTER:
        integrator.clear_clutter_tags();
        break;
    }
    if (item.kind != STREAM_ROW) visit(item, nullptr, nothing, packets);
  }
}

static const char *stream_name(StreamKind kind) {
  switch (kind) {
    case STREAM_UNLOCK: return "unlock";
    case STREAM_ABANDON: return "abandon";
    case STREAM_CLEAR_PLANES: return "clear_planes";
    case STREAM_CLEAR_SLOTS: return "clear_slots";
    case STREAM_CLEAR_CLUTTER: return "clear_clutter";
    default: return "row";
  }
}

static void write_replies(std::ostream &expected, const Run &run) {
  for (size_t g = 0; g < run.replies.size(); g++) {
    for (size_t a = 0; a < run.replies[g].alternatives.size(); a++)
      for (const ExpectedReply &reply : run.replies[g].alternatives[a]) {
        if (!reply.reply.sent) continue;
        expected << "reply " << g << " " << a << " " << (reply.port ? "b " : "a ") << reply.sequence << " "
                 << to_hex(reply.reply.payload);
        for (uint32_t mask : reply.reply.mask) {
          char text[12];
          snprintf(text, sizeof text, " %08x", mask);
          expected << text;
        }
        expected << "\n";
      }
    if (run.replies[g].optional) expected << "optional " << g << "\n";
  }
}

// Each configuration of a boot scene gets its own folder of run files
static int generate_boots(const Scene &scene, const std::string &folder) {
  BootChain chain = simulate_boots(scene);
  std::ofstream list = open_output(folder + "/boots.txt");
  open_output(folder + "/flash.txt") << chain.flash.dump();
  int commands = 0;
  int64_t total = 0;
  for (size_t k = 0; k < chain.boots.size(); k++) {
    const BootRun &boot = chain.boots[k];
    std::string name = "boot" + std::to_string(k);
    std::string image = boot.golden ? "golden" : "update";
    list << k << " " << image << " " << name << "\n";
    make_folder(folder + "/" + name);
    {
      std::ofstream config = open_output(folder + "/" + name + "/config.txt");
      config << "az_bits " << scene.grid.az_bits << "\nrange_bits " << scene.grid.range_bits << "\n";
      for (const auto &param : boot.run.params) config << param << "\n";
    }
    {
      std::ofstream timeline = open_output(folder + "/" + name + "/timeline.txt");
      for (const auto &line : boot.run.timeline) timeline << line << "\n";
    }
    open_output(folder + "/" + name + "/sweeps.hex");
    std::ofstream expected = open_output(folder + "/" + name + "/expected.txt");
    const Settings s;
    expected << "tbd_expected 1\nscene " << scene.name << " " << name << "\naz_bits " << scene.grid.az_bits
             << "\nrange_bits " << scene.grid.range_bits << "\nsettings " << s.alpha << " " << s.zbias << " "
             << s.zclip << " " << s.clutter_shift << " " << s.threshold << " " << s.video_shift << "\nend_ns "
             << boot.run.end_time << "\n";
    write_replies(expected, boot.run);
    if (boot.programn)
      expected << "boot_programn " << boot.programn_window.lo << " " << boot.programn_window.hi << "\n";
    else
      expected << "boot_programn none\n";
    expected << "boot_next " << (boot.next_golden ? "golden" : "update") << "\n";
    std::istringstream pages(boot.flash.dump());
    std::string page;
    while (std::getline(pages, page)) expected << "boot_flash " << page << "\n";
    expected << "boot_flash_end\nend\n";
    commands += int(boot.run.replies.size());
    total += boot.run.end_time;
    std::cout << scene.name << " " << name << ": " << image << ", " << boot.run.replies.size() << " commands, "
              << (boot.programn ? "PROGRAMN" : "no PROGRAMN") << ", " << boot.run.end_time / 1000 << " us\n";
  }
  std::cout << scene.name << ": " << chain.boots.size() << " configurations, " << commands << " commands, "
            << total / 1000 << " us in all\n";
  return 0;
}

int generate_main(int argc, char **argv) {
  if (argc != 2) {
    std::cerr << "usage: tbd_model generate <scene> <outdir>\n";
    return 2;
  }
  Scene scene = Scene::load(argv[0]);
  std::string folder = argv[1];
  make_folder(folder);
  if (scene.boots) return generate_boots(scene, folder);
  Run run = simulate(scene);
  bool preload = scene.preload_scan >= 0;
  if (preload) write_preload(scene, folder, 3);

  std::vector<std::string> lines;
  int videos = 0, plots = 0;
  synthesize_and_process(scene, run, 1, false,
                         [&](const StreamItem &item, const ClosedRow *row, const RowOutput &,
                             const std::vector<RowPackets> &packets) {
                           if (row) {
                             std::string text = "row " + std::to_string(item.row) + " " + std::to_string(row->visit) +
                                                (row->valid ? " 1" : " 0") + (row->abandoned ? " 1 " : " 0 ") +
                                                std::to_string(row->marks) + " " + std::to_string(row->open_time) +
                                                " " + std::to_string(row->close_time) + " " +
                                                std::to_string(row->sweeps.size());
                             for (int sweep : row->sweeps) text += " " + std::to_string(sweep);
                             lines.push_back(text);
                             if (!row->mask.empty()) {
                               std::vector<uint8_t> bytes;
                               for (uint32_t word : row->mask) put32(bytes, word);
                               char select[16];
                               snprintf(select, sizeof select, "%03x", row->mask_select);
                               lines.push_back(std::string("mask_row ") + select + (row->mask_cut ? " 1 " : " 0 ") +
                                               to_hex(bytes));
                             }
                           } else {
                             lines.push_back(stream_name(item.kind));
                           }
                           for (const RowPackets &packet : packets) {
                             lines.push_back("video " + std::to_string(packet.visit) + " " + to_hex(packet.video));
                             videos++;
                             if (!packet.plots.empty()) {
                               lines.push_back("plots " + std::to_string(packet.visit) + " " + to_hex(packet.plots));
                               plots++;
                             }
                           }
                         },
                         preload ? folder : "");

  // Run files
  {
    std::ofstream config = open_output(folder + "/config.txt");
    config << "az_bits " << scene.grid.az_bits << "\nrange_bits " << scene.grid.range_bits << "\n";
    for (const auto &param : run.params) config << param << "\n";
  }
  {
    std::ofstream timeline = open_output(folder + "/timeline.txt");
    for (const auto &line : run.timeline) timeline << line << "\n";
  }
  {
    std::ofstream sweeps = open_output(folder + "/sweeps.hex");
    char word[8];
    for (const auto &sweep : run.sweeps) {
      std::string text;
      text.reserve(sweep.samples.size() * 5);
      for (size_t n = 0; n < sweep.samples.size(); n++) {
        snprintf(word, sizeof word, n ? " %04x" : "%04x", sweep.samples[n]);
        text += word;
      }
      sweeps << text << "\n";
    }
  }
  {
    std::ofstream expected = open_output(folder + "/expected.txt");
    const Settings &s = run.settings;
    expected << "tbd_expected 1\nscene " << scene.name << "\naz_bits " << scene.grid.az_bits << "\nrange_bits "
             << scene.grid.range_bits << "\nsettings " << s.alpha << " " << s.zbias << " " << s.zclip << " "
             << s.clutter_shift << " " << s.threshold << " " << s.video_shift << "\nend_ns " << run.end_time << "\n";
    if (preload) expected << "preload\n";
    for (const PortDown &down : run.port_down)
      expected << "port_down " << (down.port ? "b " : "a ") << down.begin << " " << down.end << "\n";
    for (const SettingChange &change : run.setting_changes)
      expected << "setting " << change.time << " " << change.address << " " << change.value << "\n";
    for (const auto &line : lines) expected << line << "\n";
    write_replies(expected, run);
    expected << "end\n";
  }

  int valid = 0;
  for (const auto &row : run.rows) valid += row.valid;
  std::cout << scene.name << ": " << run.rows.size() << " rows (" << valid << " valid), " << run.sweeps.size()
            << " sweeps, " << videos << " video and " << plots << " plot packets, " << run.replies.size()
            << " commands, " << run.end_time / 1000 << " us\n";
  return 0;
}

// Lane vectors

int lanes_main(int argc, char **argv) {
  if (argc != 2) {
    std::cerr << "usage: tbd_model lanes <scene> <outdir>\n";
    return 2;
  }
  Scene scene = Scene::load(argv[0]);
  if (scene.preload_scan >= 0) throw std::runtime_error("lane vectors come from scenes that start at power-up");
  std::string folder = argv[1];
  make_folder(folder);
  Run run = simulate(scene);
  const int nr = run.grid.nr(), np = run.grid.np(), naz = run.grid.naz();
  int files = 0;
  std::ofstream index = open_output(folder + "/index.txt");

  synthesize_and_process(scene, run, 1, true,
                         [&](const StreamItem &, const ClosedRow *row_pointer, const RowOutput &out,
                             const std::vector<RowPackets> &) {
                           if (!row_pointer) return;
                           const ClosedRow &row = *row_pointer;
                           if (!row.valid || row.abandoned || out.window.empty()) return;
                           char name[64];
                           snprintf(name, sizeof name, "row_%05d.txt", files++);
                           std::ofstream file = open_output(folder + "/" + name);
                           index << name << " " << row.visit << "\n";
                           char text[16];
                           auto words = [&](const char *label, size_t count, const std::function<uint32_t(size_t)> &get,
                                            int digits) {
                             file << label << " " << count << "\n";
                             for (size_t n = 0; n < count; n++) {
                               snprintf(text, sizeof text, "%0*x", digits, get(n));
                               file << text << ((n % 16 == 15 || n + 1 == count) ? "\n" : " ");
                             }
                           };
                           file << "az_bits " << run.grid.az_bits << "\nrange_bits " << run.grid.range_bits << "\n";
                           file << "visit " << row.visit << "\nrotation " << ((row.visit / naz) & 0xFFFF)
                                << "\nazimuth " << row.visit % naz << "\nalpha " << run.settings.alpha << "\n";
                           file << "window_valid " << int(out.bits) << "\n";
                           words("z", nr, [&](size_t r) { return out.z[r]; }, 4);
                           for (int d = 0; d < 5; d++) {
                             char label[32];
                             snprintf(label, sizeof label, "window %d %d", d - 2, (out.bits >> d) & 1);
                             const std::vector<uint16_t> &plane = out.window[d];
                             words(label, size_t(np) * 16, [&](size_t n) {
                               size_t p = n / 16, h = n % 16;
                               return uint32_t(plane[h * nr + 2 * p + 1]) << 16 | plane[h * nr + 2 * p];
                             }, 8);
                           }
                           const LaneResult &lanes = out.lanes;
                           words("score", size_t(np) * 16, [&](size_t n) {
                             size_t p = n / 16, h = n % 16;
                             return uint32_t(lanes.score[h * nr + 2 * p + 1]) << 16 | lanes.score[h * nr + 2 * p];
                           }, 8);
                           words("pointer", size_t(np) * 8, [&](size_t n) {
                             size_t p = n / 8, h = 2 * (n % 8);
                             auto b = [&](size_t hh, size_t r) { return uint32_t(lanes.pointer[hh * nr + r]); };
                             return b(h + 1, 2 * p + 1) << 24 | b(h + 1, 2 * p) << 16 | b(h, 2 * p + 1) << 8 |
                                    b(h, 2 * p);
                           }, 8);
                           file << "best " << nr << "\n";
                           for (int r = 0; r < nr; r++) {
                             snprintf(text, sizeof text, "%04x", lanes.smax[r]);
                             file << r << " " << text << " " << int(lanes.best_hypothesis[r]);
                             snprintf(text, sizeof text, "%02x", lanes.best_pointer[r]);
                             file << " " << text << "\n";
                           }
                           file << "end\n";
                         });
  std::cout << scene.name << ": " << files << " lane vector files\n";
  return files > 0 ? 0 : 1;
}

}  // namespace tbd
