// Stores in the image's layout, for runs that start from a preloaded state
#include <fstream>
#include <iostream>
#include <sstream>
#include <stdexcept>

#include "scene.h"

namespace tbd {

namespace {

constexpr int BAND_MARGIN = 8;  // rows either side of the run, beyond every window, prefetch and backtrack

std::ofstream open_state(const std::string &path) {
  std::ofstream file(path);
  if (!file) throw std::runtime_error("cannot write " + path);
  return file;
}

void put_word(std::ostream &out, uint32_t index, uint32_t value) {
  char text[24];
  snprintf(text, sizeof text, "%07x %08x\n", index, value);
  out << text;
}

}  // namespace

// Tags are {valid, rotation[7:0]}, the select and clutter bits as in the
// row sequencer's table. Bus A holds the planes, bus B the slots and then
// the clutter map, at the byte addresses of the specification divided by 4.
void Integrator::save_state(const std::string &folder, int64_t next_visit, int first_row, int rows) const {
  const size_t plane_words = size_t(nr_) * 8, slot_words = size_t(nr_) * 4;
  std::vector<bool> in_band(naz_, false);
  for (int n = 0; n < rows; n++) in_band[((first_row + n) % naz_ + naz_) % naz_] = true;

  auto tag_bits = [&](const StoredRow &tag) {
    return tag.valid && tag.visit >= 0 ? 0x100 | unsigned((tag.visit / naz_) & 0xFF) : 0u;
  };
  std::ofstream tags = open_state(folder + "/preload_tags.txt");
  tags << "tbd_preload 1\naz_bits " << grid_.az_bits << "\nrange_bits " << grid_.range_bits << "\nnext_visit "
       << next_visit << "\n";
  char text[80];
  for (int a = 0; a < naz_; a++) {
    unsigned plane[2] = {0, 0}, slot[3] = {0, 0, 0}, select = 0, clutter = 0;
    if (in_band[a]) {
      for (int p = 0; p < 2; p++) plane[p] = tag_bits(plane_tag_[p][a]);
      for (int s = 0; s < 3; s++) slot[s] = tag_bits(slot_tag_[s][a]);
      select = select_[a];
      clutter = clutter_tag_[a] ? 1 : 0;
    }
    snprintf(text, sizeof text, "tag %d %03x %03x %03x %03x %03x %u %u\n", a, plane[0], plane[1], slot[0], slot[1],
             slot[2], select, clutter);
    tags << text;
  }
  tags << "end\n";

  std::ofstream bus_a = open_state(folder + "/preload_a.hex");
  for (int p = 0; p < 2; p++)
    for (int a = 0; a < naz_; a++) {
      if (!in_band[a]) continue;
      const uint16_t *row = &plane_[p][size_t(a) * HYPOTHESES * nr_];
      uint32_t base = uint32_t((size_t(p) * naz_ + a) * plane_words);
      for (int pair = 0; pair < nr_ / 2; pair++)
        for (int h = 0; h < HYPOTHESES; h++)
          put_word(bus_a, base + uint32_t(pair * 16 + h),
                   uint32_t(row[h * nr_ + 2 * pair + 1]) << 16 | row[h * nr_ + 2 * pair]);
    }

  std::ofstream bus_b = open_state(folder + "/preload_b.hex");
  for (int s = 0; s < 3; s++)
    for (int a = 0; a < naz_; a++) {
      if (!in_band[a]) continue;
      const uint8_t *row = &slot_[s][size_t(a) * HYPOTHESES * nr_];
      uint32_t base = uint32_t((size_t(s) * naz_ + a) * slot_words);
      for (int pair = 0; pair < nr_ / 2; pair++)
        for (int h = 0; h < HYPOTHESES; h += 2) {
          auto b = [&](int hh, int r) { return uint32_t(row[hh * nr_ + r]); };
          put_word(bus_b, base + uint32_t(pair * 8 + h / 2),
                   b(h + 1, 2 * pair + 1) << 24 | b(h + 1, 2 * pair) << 16 | b(h, 2 * pair + 1) << 8 | b(h, 2 * pair));
        }
    }
  uint32_t clutter_base = uint32_t(3 * size_t(naz_) * slot_words);
  for (int a = 0; a < naz_; a++) {
    if (!in_band[a]) continue;
    for (int pair = 0; pair < nr_ / 2; pair++)
      put_word(bus_b, clutter_base + uint32_t(a * nr_ / 2 + pair),
               uint32_t(clutter(a, 2 * pair + 1)) << 16 | clutter(a, 2 * pair));
  }
  if (!tags || !bus_a || !bus_b) throw std::runtime_error("cannot write the preload files in " + folder);
}

// Reads back what save_state wrote, so the model continues from exactly the
// state that the testbench loads
void Integrator::load_state(const std::string &folder) {
  const size_t plane_words = size_t(nr_) * 8, slot_words = size_t(nr_) * 4;
  std::ifstream tags(folder + "/preload_tags.txt");
  if (!tags) throw std::runtime_error("no preload_tags.txt in " + folder);
  std::string line, word;
  int64_t next_visit = -1;
  int rows = 0;
  bool ended = false;
  while (std::getline(tags, line)) {
    std::istringstream in(line);
    in >> word;
    bool ok = true;
    if (word == "tbd_preload") {
    } else if (word == "az_bits" || word == "range_bits") {
      int value = 0;
      ok = bool(in >> value) && value == (word == "az_bits" ? grid_.az_bits : grid_.range_bits);
    } else if (word == "next_visit") {
      ok = bool(in >> next_visit) && next_visit >= 0;
    } else if (word == "tag") {
      int a = -1;
      unsigned plane[2], slot[3], select = 0, clutter_bit = 0;
      ok = bool(in >> a >> std::hex >> plane[0] >> plane[1] >> slot[0] >> slot[1] >> slot[2] >> std::dec >> select >>
                clutter_bit) &&
           a >= 0 && a < naz_ && next_visit >= 0 && select < 2 && clutter_bit < 2;
      if (ok) {
        // The full rotation is the latest one at or before the next visit's with these low bits
        int64_t next_rotation = next_visit / naz_;
        auto stored = [&](unsigned bits) {
          if (!(bits & 0x100)) return StoredRow{};
          int64_t rotation = next_rotation - ((next_rotation - int64_t(bits & 0xFF)) & 0xFF);
          return StoredRow{rotation * naz_ + a, true};
        };
        for (int p = 0; p < 2; p++) plane_tag_[p][a] = stored(plane[p]);
        for (int s = 0; s < 3; s++) slot_tag_[s][a] = stored(slot[s]);
        select_[a] = uint8_t(select);
        clutter_tag_[a] = uint8_t(clutter_bit);
        rows++;
      }
    } else if (word == "end") {
      ended = true;
    } else {
      ok = false;
    }
    if (!ok) throw std::runtime_error("preload_tags.txt line not understood: " + line);
  }
  if (!ended || rows != naz_) throw std::runtime_error("preload_tags.txt is incomplete");

  auto read_words = [&](const std::string &name, const std::function<void(uint32_t, uint32_t)> &store) {
    std::ifstream file(folder + "/" + name);
    if (!file) throw std::runtime_error("no " + name + " in " + folder);
    uint32_t index = 0, value = 0;
    size_t count = 0;
    while (file >> std::hex >> index >> value) {
      store(index, value);
      count++;
    }
    if (!file.eof() || count == 0) throw std::runtime_error(name + " is not a list of address and word");
  };
  read_words("preload_a.hex", [&](uint32_t index, uint32_t value) {
    size_t p = index / (size_t(naz_) * plane_words), within = index % (size_t(naz_) * plane_words);
    size_t a = within / plane_words, word = within % plane_words;
    if (p > 1) throw std::runtime_error("preload_a.hex address beyond the planes");
    size_t pair = word / 16, h = word % 16;
    uint16_t *row = &plane_[p][a * HYPOTHESES * nr_];
    row[h * nr_ + 2 * pair] = uint16_t(value);
    row[h * nr_ + 2 * pair + 1] = uint16_t(value >> 16);
  });
  read_words("preload_b.hex", [&](uint32_t index, uint32_t value) {
    size_t slot_area = 3 * size_t(naz_) * slot_words;
    // Mask pages are the control domain's, and rows carry their own mask words
    if (index >= size_t(naz_) * nr_ * 50 / 4) return;
    if (index >= slot_area) {
      size_t within = index - slot_area;
      if (within >= size_t(naz_) * nr_ / 2) throw std::runtime_error("preload_b.hex address beyond the clutter map");
      clutter_[2 * within] = uint16_t(value);
      clutter_[2 * within + 1] = uint16_t(value >> 16);
      return;
    }
    size_t s = index / (size_t(naz_) * slot_words), within = index % (size_t(naz_) * slot_words);
    size_t a = within / slot_words, word = within % slot_words;
    size_t pair = word / 8, h = 2 * (word % 8);
    uint8_t *row = &slot_[s][a * HYPOTHESES * nr_];
    row[h * nr_ + 2 * pair] = uint8_t(value);
    row[h * nr_ + 2 * pair + 1] = uint8_t(value >> 8);
    row[(h + 1) * nr_ + 2 * pair] = uint8_t(value >> 16);
    row[(h + 1) * nr_ + 2 * pair + 1] = uint8_t(value >> 24);
  });
  clear_window();
  recent_.clear();
  next_ = 0;
}

// The scans before the start run as an ordinary scene, from the first north
// to the row before the start, and their stores are written for the band of
// rows that the run can reach
void write_preload(const Scene &scene, const std::string &folder, int threads) {
  Scene history = scene;
  history.preload_scan = -1;
  history.scans = scene.preload_scan + 1;
  Run run = simulate(history);
  const int naz = run.grid.naz(), nr = run.grid.nr();
  const int64_t start = scene.preload_open_visit();
  const int first_row = int(start % naz) - BAND_MARGIN;

  Integrator integrator(run.grid, run.settings, threads);
  int rows = 0;
  for (const StreamItem &item : run.stream) {
    if (item.kind == STREAM_ROW) {
      const ClosedRow &row = run.rows[item.row];
      if (row.visit >= start) break;
      std::vector<const std::vector<uint16_t> *> sweeps;
      for (int index : row.sweeps) {
        make_sweep(history, run.sweeps[index], index);
        sweeps.push_back(&run.sweeps[index].samples);
      }
      RowInput input;
      input.visit = row.visit;
      input.valid = row.valid;
      input.x = bin_row(sweeps, nr);
      apply_mask(row, input);
      integrator.process(input);
      for (int index : row.sweeps) run.sweeps[index].samples = {};
      rows++;
    } else if (item.kind == STREAM_UNLOCK) {
      integrator.clear_plane_tags();
      integrator.clear_slot_tags();
    } else if (item.kind == STREAM_CLEAR_PLANES) {
      integrator.clear_plane_tags();
    } else if (item.kind == STREAM_CLEAR_SLOTS) {
      integrator.clear_slot_tags();
    } else if (item.kind == STREAM_CLEAR_CLUTTER) {
      integrator.clear_clutter_tags();
    } else {
      throw std::runtime_error("the scans before a preloaded start have an update reset");
    }
  }
  integrator.save_state(folder, start, first_row, scene.preload_rows + 2 * BAND_MARGIN);

  // The preloaded mask page goes to its place above the clutter map
  if (scene.mask_preload_page >= 0) {
    std::ofstream bus_b(folder + "/preload_b.hex", std::ios::app);
    uint32_t base = uint32_t(size_t(naz) * nr * 50 / 4) + uint32_t(scene.mask_preload_page) * uint32_t(naz * nr / 16);
    std::vector<uint32_t> words = mask_page_words(scene, scene.mask_preload_page);
    for (size_t n = 0; n < words.size(); n++) put_word(bus_b, base + uint32_t(n), words[n]);
    if (!bus_b) throw std::runtime_error("cannot append the mask page to preload_b.hex");
  }
  std::cout << scene.name << ": " << rows << " rows before the start at rotation " << start / naz << " row "
            << start % naz << ", stores of rows " << (first_row + naz) % naz << " to "
            << (scene.preload_row + scene.preload_rows + BAND_MARGIN - 1) % naz << " written\n";
}

}  // namespace tbd
