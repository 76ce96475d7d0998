// Mask registers, page states and the switch at north
#include "mask.h"

#include <algorithm>
#include <stdexcept>
#include <string>

namespace tbd {

namespace {

enum Offset { SELECT = 0, STATUS = 1, COMMAND = 2, ROW = 3, DATA = 4 };

[[noreturn]] void unpredictable(const std::string &what, int64_t arrival) {
  throw std::runtime_error("mask command at " + std::to_string(arrival) + " ns: " + what);
}

}  // namespace

MaskControl::MaskControl(int az_bits, int range_bits) : naz_(1 << az_bits), row_words_((1 << range_bits) / 16) {
  restart();
}

void MaskControl::restart() {
  for (int p = 0; p < 2; p++) {
    state_[p] = PAGE_EMPTY;
    memory_[p].assign(size_t(naz_) * row_words_, 0);
    known_[p].assign(naz_, 0);
    written_[p].assign(naz_, -1);
  }
  in_use_ = waiting_value_ = mask_row_ = 0;
  waiting_ = pending_report_ = report_unknown_ = false;
  held_ = 0;
  select_refused_ = write_refused_ = command_refused_ = false;
  loss_bit_ = true;
  open_page_ = -1;
  rows_written_ = 0;
  rows_known_ = true;
  loss_count_ = 0;
  unreported_until_ = -1;
  buffer_.assign(row_words_, 0);
  readable_ = false;
  appended_ = position_ = 0;
  busy_arrival_ = busy_end_ = last_row_ = -1;
}

void MaskControl::preload(int page, uint32_t select, const std::vector<uint32_t> &words) {
  restart();
  if (words.size() != memory_[page].size()) throw std::runtime_error("preloaded mask page of the wrong size");
  memory_[page] = words;
  known_[page].assign(naz_, 1);
  state_[page] = PAGE_LOADED;
  in_use_ = select & MASK_SETTING_BITS;
  loss_bit_ = false;
}

std::vector<uint32_t> MaskControl::row_words(int page, int row) const {
  if (!known_[page][row]) throw std::runtime_error("a row reads a mask row that no load wrote");
  auto begin = memory_[page].begin() + size_t(row) * row_words_;
  return std::vector<uint32_t>(begin, begin + row_words_);
}

bool MaskControl::busy_at(int64_t arrival) const {
  if (busy_end_ < 0 || arrival >= busy_end_) return false;
  // Words after the end of a row in the same command surely find it busy
  if (arrival == busy_arrival_) return true;
  unpredictable("a row may still be moving between the buffer and bus B", arrival);
}

uint32_t MaskControl::status(int64_t arrival, uint32_t &mask) const {
  uint32_t value = (in_use_ & MASK_PAGE_FIELD) | (in_use_ >> 6 & 0xC);
  value |= uint32_t(waiting_) << 4;
  value |= uint32_t(held_) << 6;
  value |= uint32_t(state_[0]) << 8 | uint32_t(state_[1]) << 10;
  value |= uint32_t(select_refused_) << 16 | uint32_t(write_refused_) << 17 | uint32_t(loss_bit_) << 18 |
           uint32_t(command_refused_) << 19;
  value |= uint32_t(rows_written_) << 20;
  mask = ~uint32_t(0x3000);  // busy and completion bits move with bus B
  if (report_unknown_) mask &= ~uint32_t(0xC0);
  if (arrival < unreported_until_) mask &= ~uint32_t(0x4000);
  if (!rows_known_) mask &= 0x000FFFFF;
  return value;
}

uint32_t MaskControl::read(uint32_t offset, int64_t arrival, bool executed, bool in_write_reply, uint32_t &mask) {
  mask = 0xFFFFFFFF;
  switch (offset) {
    case SELECT:
      return waiting_ ? waiting_value_ : in_use_;
    case STATUS:
      return status(arrival, mask);
    case COMMAND:
      return 0;
    case ROW:
      mask = 0x1000 | uint32_t(naz_ - 1);
      return mask_row_;
    default: {
      // The value in a write's reply is not defined and moves nothing
      if (in_write_reply) {
        mask = 0;
        return 0;
      }
      if (busy_at(arrival)) return 0;
      uint32_t word = buffer_[position_];
      if (!readable_) mask = 0;
      if (executed) position_ = (position_ + 1) % row_words_;
      return word;
    }
  }
}

void MaskControl::write(uint32_t offset, uint32_t value, int64_t arrival) {
  switch (offset) {
    case SELECT: {
      uint32_t setting = value & MASK_SETTING_BITS;
      int page = int(setting & MASK_PAGE_FIELD);
      bool refused = page == 3 || (page && state_[page - 1] != PAGE_LOADED);
      select_refused_ = refused;
      if (refused) return;
      if (setting == in_use_) {
        waiting_ = false;
      } else {
        waiting_ = true;
        waiting_value_ = setting;
      }
      return;
    }
    case COMMAND:
      if (value == 1 || value == 2) open(int(value) - 1, arrival);
      else if (value == 3) close(arrival);
      else if (value == 4) read_row(arrival);
      else command_refused_ = true;
      return;
    case ROW:
      mask_row_ = value & 0x17FF;
      return;
    case DATA:
      append(value, arrival);
      return;
    default:
      return;
  }
}

void MaskControl::open(int page, int64_t arrival) {
  int field = page + 1;
  bool in_use = int(in_use_ & MASK_PAGE_FIELD) == field;
  bool waits = waiting_ && int(waiting_value_ & MASK_PAGE_FIELD) == field;
  if (report_unknown_ && held_ == field) unpredictable("an open of a page whose release is not yet certain", arrival);
  if (arrival < unreported_until_) unpredictable("an open while a loss may not be reported yet", arrival);
  if (in_use || waits || held_ == field || busy_at(arrival)) {
    command_refused_ = true;
    return;
  }
  command_refused_ = write_refused_ = loss_bit_ = false;
  if (open_page_ >= 0 && open_page_ != page) state_[open_page_] = PAGE_EMPTY;
  state_[page] = PAGE_LOADING;
  open_page_ = page;
  rows_written_ = 0;
  rows_known_ = true;
  appended_ = 0;
  readable_ = false;
}

void MaskControl::close(int64_t arrival) {
  if (open_page_ >= 0 && last_row_ >= 0 && arrival < last_row_ + MASK_WRITE_DONE_NS)
    unpredictable("a close while the last row write may not have completed", arrival);
  if (open_page_ < 0 || rows_written_ < naz_ || write_refused_ || busy_at(arrival)) {
    command_refused_ = true;
    return;
  }
  command_refused_ = false;
  state_[open_page_] = PAGE_LOADED;
  open_page_ = -1;
}

void MaskControl::read_row(int64_t arrival) {
  if (busy_at(arrival) || (appended_ > 0 && appended_ < row_words_)) {
    command_refused_ = true;
    return;
  }
  command_refused_ = false;
  int page = int(mask_row_ >> 12 & 1), row = int(mask_row_ & uint32_t(naz_ - 1));
  if (written_[page][row] >= 0 && arrival < written_[page][row] + MASK_WRITE_DONE_NS)
    unpredictable("a read-back of a row whose load write may not have completed", arrival);
  std::copy(memory_[page].begin() + size_t(row) * row_words_, memory_[page].begin() + size_t(row + 1) * row_words_,
            buffer_.begin());
  readable_ = known_[page][row] != 0;
  appended_ = position_ = 0;
  busy_arrival_ = arrival;
  busy_end_ = arrival + MASK_READBACK_NS;
}

void MaskControl::append(uint32_t word, int64_t arrival) {
  if (open_page_ < 0 || rows_written_ >= naz_ || busy_at(arrival)) {
    write_refused_ = true;
    return;
  }
  buffer_[appended_++] = word;
  readable_ = false;
  if (appended_ < row_words_) return;

  // A full row goes to the next row of the open page
  int row = rows_written_++;
  std::copy(buffer_.begin(), buffer_.end(), memory_[open_page_].begin() + size_t(row) * row_words_);
  known_[open_page_][row] = 1;
  written_[open_page_][row] = arrival;
  appended_ = 0;
  busy_arrival_ = arrival;
  busy_end_ = arrival + MASK_LOAD_ROW_NS;
  last_row_ = arrival;
}

bool MaskControl::north() {
  if (!waiting_ || pending_report_) return false;
  int old_page = int(in_use_ & MASK_PAGE_FIELD);
  in_use_ = waiting_value_;
  waiting_ = false;
  held_ = old_page != int(in_use_ & MASK_PAGE_FIELD) ? old_page : 0;
  pending_report_ = true;
  return true;
}

void MaskControl::release() {
  pending_report_ = false;
  report_unknown_ = false;
  held_ = 0;
}

void MaskControl::loss(int64_t time) {
  for (int p = 0; p < 2; p++) {
    state_[p] = PAGE_EMPTY;
    known_[p].assign(naz_, 0);
  }
  in_use_ = 0;
  waiting_ = false;
  open_page_ = -1;
  rows_known_ = false;
  release();
  loss_bit_ = true;
  loss_count_ = (loss_count_ + 1) & 3;
  unreported_until_ = time + MASK_UNREPORTED_NS;
  readable_ = false;
  appended_ = 0;
  busy_end_ = -1;
}

void MaskControl::update_reset(int64_t time) {
  if (loss_count_) unreported_until_ = time + MASK_UNREPORTED_NS;
}

bool MaskControl::operator==(const MaskControl &other) const {
  for (int p = 0; p < 2; p++)
    if (state_[p] != other.state_[p] || memory_[p] != other.memory_[p] || known_[p] != other.known_[p]) return false;
  return in_use_ == other.in_use_ && waiting_value_ == other.waiting_value_ && mask_row_ == other.mask_row_ &&
         waiting_ == other.waiting_ && pending_report_ == other.pending_report_ && held_ == other.held_ &&
         select_refused_ == other.select_refused_ && write_refused_ == other.write_refused_ &&
         loss_bit_ == other.loss_bit_ && command_refused_ == other.command_refused_ &&
         open_page_ == other.open_page_ && rows_written_ == other.rows_written_ && buffer_ == other.buffer_ &&
         readable_ == other.readable_ && appended_ == other.appended_ && position_ == other.position_;
}

void MaskControl::later_times(const MaskControl &other) {
  for (int p = 0; p < 2; p++)
    for (int a = 0; a < naz_; a++) written_[p][a] = std::max(written_[p][a], other.written_[p][a]);
  if (other.busy_end_ > busy_end_) {
    busy_end_ = other.busy_end_;
    busy_arrival_ = other.busy_arrival_;
  }
  last_row_ = std::max(last_row_, other.last_row_);
  unreported_until_ = std::max(unreported_until_, other.unreported_until_);
}

}  // namespace tbd
