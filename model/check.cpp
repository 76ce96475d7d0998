// Compares the frames that the image sent with the model
#include <algorithm>
#include <cstdio>
#include <fstream>
#include <iostream>
#include <map>
#include <set>
#include <sstream>
#include <stdexcept>

#include "scene.h"

namespace tbd {

namespace {

struct Frame {
  int64_t time = 0;
  int port = 0;
  int udp = 0;
  std::vector<uint8_t> payload;
  int line = 0;
  int type = 0;  // 1 plots, 2 video, 0 reply
  int rotation = 0, azimuth = 0, flags = 0;
  bool used = false;
};

struct ExpectedRow {
  int index;
  int64_t visit;
  int64_t close = 0;
  bool valid, abandoned;
  int marks;
  std::vector<int> sweeps;
  uint32_t mask_select = 0;
  bool mask_cut = false;
  std::vector<uint32_t> mask;
};

struct Item {
  StreamKind kind;
  ExpectedRow row;
};

struct ReplyLine {
  int group, alternative, port;
  uint16_t sequence;
  std::vector<uint8_t> payload;
  std::vector<uint32_t> mask;
};

class Tally {
 public:
  void pass() { passed_++; }
  void fail(const std::string &text) {
    failed_++;
    if (failed_ <= 40) std::cout << "FAIL " << text << "\n";
  }
  void note(const std::string &text) { std::cout << "note " << text << "\n"; }
  int passed() const { return passed_; }
  int failed() const { return failed_; }

 private:
  int passed_ = 0, failed_ = 0;
};

unsigned get16(const std::vector<uint8_t> &bytes, size_t at) { return unsigned(bytes[at]) << 8 | bytes[at + 1]; }

std::string port_name(int port) { return port ? "b" : "a"; }

std::string key_text(int64_t visit, int naz) {
  return "rotation " + std::to_string((visit / naz) & 0xFFFF) + " row " + std::to_string(visit % naz);
}

}  // namespace

int check_main(int argc, char **argv) {
  if (argc != 1) {
    std::cerr << "usage: tbd_model check <outdir>\n";
    return 2;
  }
  std::string folder = argv[0];
  Tally tally;

  // Expected run
  std::ifstream expected_file(folder + "/expected.txt");
  if (!expected_file) {
    tally.fail("no expected.txt in " + folder);
    std::cout << tally.passed() << " passed, " << tally.failed() << " failed\n";
    return 1;
  }
  Grid grid;
  Settings settings;
  std::vector<Item> items;
  std::vector<ReplyLine> replies;
  std::vector<PortDown> port_down;
  std::vector<SettingChange> setting_changes;
  std::set<int> optional_groups;
  bool boot = false, boot_programn = false, boot_next_golden = true, boot_flash_end = false;
  int64_t programn_lo = 0, programn_hi = 0;
  std::map<std::string, std::string> boot_pages;
  bool ended = false;
  bool preload = false;
  {
    std::string text;
    int line = 0;
    while (std::getline(expected_file, text)) {
      line++;
      std::istringstream in(text);
      std::string word;
      in >> word;
      bool ok = true;
      if (word == "tbd_expected" || word == "scene" || word == "video" || word == "plots" || word == "end_ns") {
      } else if (word == "az_bits") {
        ok = bool(in >> grid.az_bits);
      } else if (word == "range_bits") {
        ok = bool(in >> grid.range_bits);
      } else if (word == "settings") {
        ok = bool(in >> settings.alpha >> settings.zbias >> settings.zclip >> settings.clutter_shift >>
                  settings.threshold >> settings.video_shift);
      } else if (word == "port_down") {
        std::string port;
        PortDown down;
        ok = bool(in >> port >> down.begin >> down.end);
        down.port = port == "b";
        port_down.push_back(down);
      } else if (word == "setting") {
        SettingChange change{};
        ok = bool(in >> change.time >> change.address >> change.value) && change.address == 0x015;
        setting_changes.push_back(change);
      } else if (word == "row") {
        Item item{STREAM_ROW, {}};
        int valid = 0, abandoned = 0, count = 0;
        int64_t open = 0;
        ok = bool(in >> item.row.index >> item.row.visit >> valid >> abandoned >> item.row.marks >> open >>
                  item.row.close >> count);
        item.row.valid = valid;
        item.row.abandoned = abandoned;
        for (int n = 0; ok && n < count; n++) {
          int sweep;
          ok = bool(in >> sweep);
          item.row.sweeps.push_back(sweep);
        }
        items.push_back(item);
      } else if (word == "mask_row") {
        // Mask setting and row of the row line before it
        std::string select, hex;
        int cut = 0;
        std::vector<uint8_t> bytes;
        ok = bool(in >> select >> cut >> hex) && from_hex(hex, bytes) && bytes.size() == size_t(grid.nr()) / 4 &&
             !items.empty() && items.back().kind == STREAM_ROW;
        if (ok) {
          ExpectedRow &row = items.back().row;
          row.mask_select = uint32_t(std::stoul(select, nullptr, 16));
          row.mask_cut = cut != 0;
          for (size_t n = 0; n < bytes.size(); n += 4)
            row.mask.push_back(uint32_t(bytes[n]) << 24 | uint32_t(bytes[n + 1]) << 16 | uint32_t(bytes[n + 2]) << 8 |
                               bytes[n + 3]);
        }
      } else if (word == "unlock") {
        items.push_back(Item{STREAM_UNLOCK, {}});
      } else if (word == "abandon") {
        items.push_back(Item{STREAM_ABANDON, {}});
      } else if (word == "clear_planes") {
        items.push_back(Item{STREAM_CLEAR_PLANES, {}});
      } else if (word == "clear_slots") {
        items.push_back(Item{STREAM_CLEAR_SLOTS, {}});
      } else if (word == "clear_clutter") {
        items.push_back(Item{STREAM_CLEAR_CLUTTER, {}});
      } else if (word == "reply") {
        ReplyLine reply;
        std::string port, hex, mask;
        unsigned sequence = 0;
        ok = bool(in >> reply.group >> reply.alternative >> port >> sequence >> hex) && from_hex(hex, reply.payload);
        reply.port = port == "b";
        reply.sequence = uint16_t(sequence);
        while (ok && in >> mask) reply.mask.push_back(uint32_t(std::stoul(mask, nullptr, 16)));
        replies.push_back(reply);
      } else if (word == "optional") {
        int group = 0;
        ok = bool(in >> group);
        optional_groups.insert(group);
      } else if (word == "boot_programn") {
        std::string first;
        boot = true;
        ok = bool(in >> first);
        if (ok && first != "none") {
          boot_programn = true;
          programn_lo = std::stoll(first);
          ok = bool(in >> programn_hi);
        }
      } else if (word == "boot_next") {
        std::string image;
        ok = bool(in >> image) && (image == "golden" || image == "update");
        boot_next_golden = image == "golden";
      } else if (word == "boot_flash") {
        std::string address, hex;
        ok = bool(in >> address >> hex) && hex.size() == 512;
        boot_pages[address] = hex;
      } else if (word == "boot_flash_end") {
        boot_flash_end = true;
      } else if (word == "preload") {
        preload = true;
      } else if (word == "end") {
        ended = true;
      } else {
        ok = false;
      }
      if (!ok) tally.fail("expected.txt line " + std::to_string(line) + " not understood");
    }
  }
  if (!ended) tally.fail("expected.txt is cut short");
  const int naz = grid.naz(), nr = grid.nr();

  // Sweeps
  std::vector<std::vector<uint16_t>> sweeps;
  {
    std::ifstream file(folder + "/sweeps.hex");
    if (!file) tally.fail("no sweeps.hex");
    std::string text;
    while (std::getline(file, text)) {
      std::istringstream in(text);
      std::vector<uint16_t> samples;
      std::string word;
      while (in >> word) samples.push_back(uint16_t(std::stoul(word, nullptr, 16)));
      if (samples.size() != size_t(2 * nr)) tally.fail("sweeps.hex line " + std::to_string(sweeps.size() + 1));
      samples.resize(2 * nr);
      sweeps.push_back(samples);
    }
  }

  // Received frames
  std::vector<Frame> frames;
  {
    std::ifstream file(folder + "/received.txt");
    if (!file) tally.fail("no received.txt");
    std::string text;
    int line = 0;
    while (std::getline(file, text)) {
      line++;
      if (text.find_first_not_of(" \t\r") == std::string::npos) continue;
      std::istringstream in(text);
      Frame frame;
      std::string port, hex, rest;
      frame.line = line;
      bool ok = bool(in >> frame.time >> port >> frame.udp >> hex) && !(in >> rest) && (port == "a" || port == "b") &&
                from_hex(hex, frame.payload);
      frame.port = port == "b";
      if (ok && frame.udp == 7001) {
        const auto &p = frame.payload;
        ok = p.size() >= 12 && get16(p, 0) == PACKET_MAGIC && p[3] == 1 && (p[2] == 1 || p[2] == 2);
        if (ok) {
          frame.type = p[2];
          frame.rotation = int(get16(p, 4));
          frame.azimuth = int(get16(p, 6));
          frame.flags = int(get16(p, 10));
          size_t count = get16(p, 8);
          ok = frame.type == 2 ? (count == size_t(nr) && p.size() == 12 + count)
                               : (count >= 1 && count <= size_t(PLOTS_PER_ROW) && p.size() == 12 + 20 * count);
        }
      } else if (ok) {
        ok = frame.payload.size() >= 12 && get16(frame.payload, 0) == COMMAND_MAGIC;
      }
      if (!ok) {
        tally.fail("received.txt line " + std::to_string(line) + " not understood or not a valid packet");
        continue;
      }
      frames.push_back(frame);
    }
    // A configuration that never reaches the host sends nothing
    if (line == 0 && (!replies.empty() || !items.empty())) tally.fail("received.txt is empty");
  }

  // Video packets of each port in order
  std::vector<Frame *> video[2], plots[2];
  for (auto &frame : frames) {
    if (frame.type == 2) video[frame.port].push_back(&frame);
    if (frame.type == 1) plots[frame.port].push_back(&frame);
  }

  auto key_of = [&](int64_t visit) { return std::make_pair(int((visit / naz) & 0xFFFF), int(visit % naz)); };
  auto frame_key = [](const Frame *frame) { return std::make_pair(frame->rotation, frame->azimuth); };

  // Pass 1: match video headers, rows in windows take the image's flags
  std::vector<int> row_items;
  for (size_t n = 0; n < items.size(); n++)
    if (items[n].kind == STREAM_ROW) row_items.push_back(int(n));
  auto optional = [](int marks) { return (marks & (MARK_FULL | MARK_TAIL)) != 0; };
  std::map<int, Frame *> matched[2];  // item index to video frame
  for (int port = 0; port < 2; port++) {
    size_t cursor = 0;
    const auto &list = video[port];
    bool after_window = true;
    for (size_t k = 0; k < row_items.size(); k++) {
      const ExpectedRow &row = items[row_items[k]].row;
      auto key = key_of(row.visit);
      auto find_from = [&](size_t from, std::pair<int, int> wanted) {
        for (size_t j = from; j < list.size(); j++)
          if (frame_key(list[j]) == wanted) return j;
        return list.size();
      };
      size_t limit = list.size();
      if (optional(row.marks)) {
        for (size_t m = k + 1; m < row_items.size(); m++) {
          const ExpectedRow &next = items[row_items[m]].row;
          if (!optional(next.marks)) {
            limit = find_from(cursor, key_of(next.visit));
            break;
          }
        }
      }
      size_t j = find_from(cursor, key);
      if (j >= limit || j >= list.size()) {
        if (!optional(row.marks)) after_window = false;
        continue;
      }
      for (size_t s = cursor; s < j; s++) {
        bool tolerated = (after_window || optional(row.marks)) && !(list[s]->flags & 1);
        if (tolerated) {
          bool zero = std::all_of(list[s]->payload.begin() + 12, list[s]->payload.end(), [](uint8_t b) { return !b; });
          if (!zero) tally.fail("port " + port_name(port) + " line " + std::to_string(list[s]->line) +
                                ": invalid row with nonzero video");
          list[s]->used = true;
        }
      }
      matched[port][row_items[k]] = list[j];
      cursor = j + 1;
      after_window = optional(row.marks);
    }
    // Invalid rows the image numbered itself during a window
    for (size_t s = cursor; s < list.size(); s++)
      if (after_window && !(list[s]->flags & 1)) list[s]->used = true;
  }

  // Pass 2: rerun with the image's flags where the scene allows them
  Integrator integrator(grid, settings, 1);
  if (preload) {
    try {
      integrator.load_state(folder);
    } catch (const std::exception &error) {
      tally.fail(error.what());
    }
  }
  // Video by stream item, visits can repeat while unlocked. A row near a
  // VIDEO_SHIFT write may use the old or the new shift, but one for the
  // whole packet.
  std::map<int, std::vector<std::vector<uint8_t>>> video_of;
  auto shifts_of = [&](int64_t close) {
    std::set<int> shifts;
    int shift = settings.video_shift;
    for (const SettingChange &change : setting_changes) {
      if (change.time <= close - 10000) shift = int(change.value);
      else if (change.time <= close + 400000) shifts.insert(int(change.value));
    }
    shifts.insert(shift);
    return shifts;
  };
  std::map<int64_t, std::vector<uint8_t>> plots_of;
  std::map<int64_t, int> marks_of;
  std::set<int64_t> dropped;
  std::set<int64_t> held;  // rows waiting in the extractor
  auto take = [&](const std::vector<RowPackets> &packets) {
    for (const RowPackets &packet : packets) {
      held.erase(packet.visit);
      if (!packet.plots.empty()) plots_of[packet.visit] = packet.plots;
    }
  };
  for (size_t n = 0; n < items.size(); n++) {
    const Item &item = items[n];
    switch (item.kind) {
      case STREAM_ROW: {
        const ExpectedRow &row = item.row;
        marks_of[row.visit] = row.marks;
        RowInput input;
        input.visit = row.visit;
        input.valid = row.valid;
        input.written_unknown = row.abandoned && !row.sweeps.empty();
        std::vector<const std::vector<uint16_t> *> row_sweeps;
        for (int sweep : row.sweeps) {
          if (sweep < 0 || size_t(sweep) >= sweeps.size()) {
            tally.fail("expected.txt names sweep " + std::to_string(sweep) + " that sweeps.hex lacks");
            continue;
          }
          row_sweeps.push_back(&sweeps[sweep]);
        }
        input.x = bin_row(row_sweeps, nr);
        input.mask = row.mask;
        input.mask_classes = int(row.mask_select >> 8 & 3);
        input.mask_cut = row.mask_cut;

        Frame *image = nullptr;
        for (int port = 0; port < 2; port++) {
          auto it = matched[port].find(int(n));
          if (it == matched[port].end()) continue;
          if (image && image->flags != it->second->flags)
            tally.fail(key_text(row.visit, naz) + ": the ports disagree on the row flags");
          if (!image) image = it->second;
        }
        bool pushed = true;
        if (row.marks & MARK_FULL) {
          if (image) {
            input.valid = image->flags & 1;
            input.written_unknown = false;
            input.bits_given = true;
            input.bits = uint8_t((image->flags >> 8) & 31);
            if (input.valid && row.sweeps.empty()) {
              tally.fail(key_text(row.visit, naz) + ": image sent a valid row that had no good sweep");
              input.valid = false;
            }
          } else {
            input.valid = false;
            input.written_unknown = !row.sweeps.empty();
            pushed = false;
          }
        } else if ((row.marks & MARK_BITS) && image) {
          input.bits_given = true;
          input.bits = uint8_t((image->flags >> 8) & 31);
        }
        if (row.abandoned && !(row.marks & MARK_FULL)) pushed = false;
        RowOutput output = integrator.process(input);
        if (output.inconsistent)
          tally.fail(key_text(row.visit, naz) + ": image marks a predecessor valid that was never stored");
        for (int shift : shifts_of(row.close)) {
          integrator.settings.video_shift = shift;
          video_of[int(n)].push_back(integrator.video_packet(output));
        }
        if (pushed) {
          held.insert(row.visit);
          take(integrator.extract(output));
        }
        break;
      }
      case STREAM_UNLOCK: {
        for (int64_t visit : held) dropped.insert(visit);
        held.clear();
        take(integrator.drop_pending());
        integrator.clear_plane_tags();
        integrator.clear_slot_tags();
        break;
      }
      case STREAM_ABANDON:
        for (int64_t visit : held) dropped.insert(visit);
        held.clear();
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
  }
  for (int64_t visit : held) dropped.insert(visit);

  auto allowed_loss = [&](int port, int64_t visit, int type) {
    for (const Frame &frame : frames)
      if (frame.port != port && frame.type == type && key_of(visit) == std::make_pair(frame.rotation, frame.azimuth))
        for (const PortDown &down : port_down)
          if (down.port == port && frame.time >= down.begin - 20000 && frame.time <= down.end + 100000) return true;
    return false;
  };

  // Pass 3: compare
  for (int port = 0; port < 2; port++) {
    std::string where = "port " + port_name(port) + " ";
    for (size_t k = 0; k < row_items.size(); k++) {
      const ExpectedRow &row = items[row_items[k]].row;
      auto it = matched[port].find(row_items[k]);
      if (it == matched[port].end()) {
        if (optional(row.marks)) continue;
        if (allowed_loss(port, row.visit, 2)) {
          tally.pass();
          continue;
        }
        tally.fail(where + key_text(row.visit, naz) + ": video missing");
        continue;
      }
      Frame *frame = it->second;
      frame->used = true;
      const auto &choices = video_of[row_items[k]];
      const auto &want = choices.front();
      if (std::find(choices.begin(), choices.end(), frame->payload) != choices.end()) {
        tally.pass();
      } else {
        size_t at = 0;
        while (at < want.size() && at < frame->payload.size() && want[at] == frame->payload[at]) at++;
        tally.fail(where + key_text(row.visit, naz) + " line " + std::to_string(frame->line) +
                   ": video differs from byte " + std::to_string(at));
      }
    }

    // Plots by row
    std::map<std::pair<int, int>, std::vector<Frame *>> received;
    for (Frame *frame : plots[port]) received[frame_key(frame)].push_back(frame);
    for (const auto &entry : plots_of) {
      int64_t visit = entry.first;
      int marks = marks_of[visit];
      auto it = received.find(key_of(visit));
      if (it == received.end() || it->second.empty()) {
        if (optional(marks)) continue;
        if (allowed_loss(port, visit, 1)) {
          tally.pass();
          continue;
        }
        tally.fail(where + key_text(visit, naz) + ": plots missing");
        continue;
      }
      Frame *frame = it->second.front();
      it->second.erase(it->second.begin());
      frame->used = true;
      const auto &want = entry.second;
      bool same = frame->payload == want;
      if (!same && (marks & MARK_LOOSE) && frame->payload.size() == want.size()) {
        same = std::equal(want.begin(), want.begin() + 12, frame->payload.begin());
        for (size_t record = 12; same && record < want.size(); record += 20)
          same = std::equal(want.begin() + long(record), want.begin() + long(record) + 3,
                            frame->payload.begin() + long(record)) &&
                 std::equal(want.begin() + long(record) + 4, want.begin() + long(record) + 8,
                            frame->payload.begin() + long(record) + 4);
      }
      if (same)
        tally.pass();
      else
        tally.fail(where + key_text(visit, naz) + " line " + std::to_string(frame->line) + ": plots differ");
    }
    for (auto &entry : received)
      for (Frame *frame : entry.second) {
        int64_t visit = -1;
        for (const auto &m : marks_of)
          if (key_of(m.first) == entry.first) visit = m.first;
        if (visit >= 0 && dropped.count(visit) && optional(marks_of[visit])) {
          frame->used = true;
          tally.note(where + "line " + std::to_string(frame->line) + ": plots of a row the model dropped, not compared");
        }
      }
  }

  // Replies by port and sequence number
  std::map<int, std::map<int, std::vector<const ReplyLine *>>> by_group;
  for (const ReplyLine &reply : replies) by_group[reply.group][reply.alternative].push_back(&reply);
  auto matches = [](const ReplyLine &want, const Frame &frame) {
    if (frame.payload.size() != want.payload.size() || frame.port != want.port) return false;
    if (!std::equal(want.payload.begin(), want.payload.begin() + 12, frame.payload.begin())) return false;
    for (size_t n = 0; n < want.mask.size(); n++) {
      size_t at = 12 + 4 * n;
      uint32_t a = uint32_t(get16(want.payload, at)) << 16 | get16(want.payload, at + 2);
      uint32_t b = uint32_t(get16(frame.payload, at)) << 16 | get16(frame.payload, at + 2);
      if ((a ^ b) & want.mask[n]) return false;
    }
    return true;
  };
  auto find_reply = [&](int port, uint16_t sequence) -> Frame * {
    for (Frame &frame : frames)
      if (!frame.used && frame.type == 0 && frame.port == port && get16(frame.payload, 2) == sequence) return &frame;
    return nullptr;
  };
  for (const auto &group : by_group) {
    const auto &alternatives = group.second;
    int best_failures = 1 << 30;
    std::vector<Frame *> best_frames;
    std::string best_text;
    for (const auto &alternative : alternatives) {
      int failures = 0;
      std::vector<Frame *> taken;
      std::string text;
      for (const ReplyLine *want : alternative.second) {
        Frame *frame = find_reply(want->port, want->sequence);
        if (frame) frame->used = true;
        taken.push_back(frame);
        if (!frame) {
          failures++;
          text = "reply to sequence " + std::to_string(want->sequence) + " on port " + port_name(want->port) +
                 " missing";
        } else if (!matches(*want, *frame)) {
          failures++;
          text = "reply line " + std::to_string(frame->line) + " differs, expected " + to_hex(want->payload);
        }
      }
      for (Frame *frame : taken)
        if (frame) frame->used = false;
      if (failures < best_failures) {
        best_failures = failures;
        best_frames = taken;
        best_text = text;
      }
    }
    for (Frame *frame : best_frames)
      if (frame) frame->used = true;
    int total = int(alternatives.begin()->second.size());
    if (optional_groups.count(group.first) &&
        std::all_of(best_frames.begin(), best_frames.end(), [](Frame *frame) { return frame == nullptr; })) {
      tally.note("reply group " + std::to_string(group.first) + " cut off by the reconfiguration");
      continue;
    }
    for (int n = 0; n < total - best_failures; n++) tally.pass();
    for (int n = 0; n < best_failures; n++) tally.fail(best_text);
  }

  // Reconfiguration and flash of a boot scene, from the testbench's own files
  if (boot) {
    std::ifstream result(folder + "/boot_result.txt");
    if (!result) tally.fail("no boot_result.txt");
    std::string text, word;
    bool have_programn = false, have_next = false, programn = false, next_golden = true;
    int64_t programn_time = 0;
    while (std::getline(result, text)) {
      std::istringstream in(text);
      in >> word;
      std::string value;
      if (word == "programn" && in >> value) {
        have_programn = true;
        programn = value != "none";
        if (programn) programn_time = std::stoll(value);
      } else if (word == "next" && in >> value && (value == "golden" || value == "update")) {
        have_next = true;
        next_golden = value == "golden";
      } else {
        tally.fail("boot_result.txt line not understood: " + text);
      }
    }
    if (!have_programn || !have_next) {
      tally.fail("boot_result.txt is incomplete");
    } else {
      std::string seen = programn ? "PROGRAMN pulled at " + std::to_string(programn_time) + " ns" : "PROGRAMN never pulled";
      std::string wanted = boot_programn ? ", expected between " + std::to_string(programn_lo) + " and " +
                                               std::to_string(programn_hi) + " ns"
                                         : ", expected to stay high";
      if (programn != boot_programn || (programn && (programn_time < programn_lo || programn_time > programn_hi)))
        tally.fail(seen + wanted);
      else
        tally.pass();
      auto image_name = [](bool golden) { return std::string(golden ? "golden" : "update"); };
      if (next_golden != boot_next_golden)
        tally.fail("the device loads the " + image_name(next_golden) + " image next, expected the " +
                   image_name(boot_next_golden));
      else
        tally.pass();
    }

    if (!boot_flash_end) tally.fail("expected.txt has no flash contents");
    std::ifstream flash(folder + "/flash_out.txt");
    if (!flash) tally.fail("no flash_out.txt");
    std::map<std::string, std::string> pages;
    while (std::getline(flash, text)) {
      std::istringstream in(text);
      std::string address, hex;
      if (!(in >> address >> hex) || hex.size() != 512) tally.fail("flash_out.txt line not understood: " + text);
      else pages[address] = hex;
    }
    for (const auto &page : boot_pages) {
      auto it = pages.find(page.first);
      if (it == pages.end())
        tally.fail("flash page " + page.first + " is erased, expected " + page.second.substr(0, 16) + "...");
      else if (it->second != page.second)
        tally.fail("flash page " + page.first + " differs: " + it->second.substr(0, 16) + "...");
      else
        tally.pass();
    }
    for (const auto &page : pages)
      if (!boot_pages.count(page.first)) tally.fail("flash page " + page.first + " should be erased");
  }

  // Anything left over is an extra frame
  for (const Frame &frame : frames)
    if (!frame.used)
      tally.fail("port " + port_name(frame.port) + " line " + std::to_string(frame.line) + ": extra " +
                 (frame.type == 2 ? "video" : frame.type == 1 ? "plots" : "reply") +
                 (frame.type ? " rotation " + std::to_string(frame.rotation) + " row " + std::to_string(frame.azimuth)
                             : ""));

  std::cout << tally.passed() << " passed, " << tally.failed() << " failed\n";
  return tally.failed() == 0 && tally.passed() > 0 ? 0 : 1;
}

}  // namespace tbd

namespace tbd {

// Frames as the model expects them, in the testbench's received format
int predict_main(int argc, char **argv) {
  if (argc != 1) {
    std::cerr << "usage: tbd_model predict <outdir>\n";
    return 2;
  }
  std::string folder = argv[0];
  std::ifstream file(folder + "/expected.txt");
  if (!file) throw std::runtime_error("no expected.txt in " + folder);
  std::ofstream out(folder + "/predicted.txt");
  if (!out) throw std::runtime_error("cannot write predicted.txt");
  std::map<int64_t, int64_t> close_time;
  std::string text;
  int64_t last = 0;
  std::string boot_result, flash_pages;
  bool boot = false;
  while (std::getline(file, text)) {
    std::istringstream in(text);
    std::string word;
    in >> word;
    if (word == "row") {
      int64_t index, visit, open, close;
      int valid, abandoned, marks;
      in >> index >> visit >> valid >> abandoned >> marks >> open >> close;
      close_time[visit] = close;
      last = std::max(last, close);
    } else if (word == "video" || word == "plots") {
      int64_t visit;
      std::string hex;
      in >> visit >> hex;
      int64_t time = close_time[visit] + (word == "video" ? 100000 : 300000);
      for (const char *port : {"a", "b"}) out << time << " " << port << " 7001 " << hex << "\n";
    } else if (word == "reply") {
      int group, alternative;
      std::string port, hex;
      unsigned sequence;
      in >> group >> alternative >> port >> sequence >> hex;
      if (alternative == 0) out << 0 << " " << port << " 7000 " << hex << "\n";
    } else if (word == "boot_programn") {
      // A boot folder also gets the testbench's files, PROGRAMN at the earliest time
      std::string first;
      in >> first;
      boot = true;
      boot_result += "programn " + first + "\n";
    } else if (word == "boot_next") {
      std::string image;
      in >> image;
      boot_result += "next " + image + "\n";
    } else if (word == "boot_flash") {
      std::string address, hex;
      in >> address >> hex;
      flash_pages += address + " " + hex + "\n";
    }
  }
  if (boot) {
    std::ofstream result(folder + "/boot_result.txt");
    std::ofstream flash(folder + "/flash_out.txt");
    if (!result || !flash) throw std::runtime_error("cannot write the boot files");
    result << boot_result;
    flash << flash_pages;
  }
  return 0;
}

}  // namespace tbd
