// Boot flash, stand-in bitstream and boot control
#include "boot.h"

#include <cstdio>
#include <stdexcept>

namespace tbd {

namespace {

// Operation lengths with the testbench's flash, which programs a page in 20 us
// and erases a sector in 200 us. The lower bounds come from the flash alone
// (a read of 260 bytes at its 104 MHz limit), the upper ones leave room for
// status polling and the read-back.
struct Length {
  int64_t min, max;
};
constexpr Length STARTUP_LENGTH = {0, 10000};
constexpr Length ERASE_LENGTH = {200000, 320000};
constexpr Length PROGRAM_LENGTH = {20000, 320000};
constexpr Length READ_LENGTH = {20000, 160000};
constexpr Length SET_FLAG_LENGTH = {220000, 380000};
constexpr Length CLEAR_FLAG_LENGTH = {20000, 80000};

// A level into the 2.42 MHz oscillator domain and the PROGRAMN register
constexpr int64_t OSCILLATOR_NS = 2500;
constexpr double TIMEOUT_TOLERANCE = 0.02;

uint32_t link_crc(const std::vector<uint8_t> &bytes, size_t count) {
  uint32_t crc = 0xFFFFFFFF;
  for (size_t n = 0; n < count; n++)
    for (int bit = 7; bit >= 0; bit--) {
      bool feedback = ((crc >> 31) ^ (bytes[n] >> bit)) & 1;
      crc = (crc << 1) ^ (feedback ? 0x04C11DB7u : 0u);
    }
  return crc;
}

}  // namespace

// Flash

uint8_t Flash::read(uint32_t address) const {
  address &= 0xFFFFFF;
  auto it = pages_.find(address & ~0xFFu);
  return it == pages_.end() ? 0xFF : it->second[address & 0xFF];
}

uint32_t Flash::word(uint32_t address) const {
  return uint32_t(read(address)) << 24 | uint32_t(read(address + 1)) << 16 | uint32_t(read(address + 2)) << 8 |
         read(address + 3);
}

void Flash::erase_sector(uint32_t address) {
  uint32_t sector = address & 0xFF0000;
  pages_.erase(pages_.lower_bound(sector), pages_.lower_bound(sector + 0x10000));
}

void Flash::program(uint32_t address, const std::vector<uint8_t> &bytes) {
  uint32_t page = address & 0xFFFF00;
  auto it = pages_.find(page);
  if (it == pages_.end()) {
    std::array<uint8_t, 256> erased;
    erased.fill(0xFF);
    it = pages_.emplace(page, erased).first;
  }
  for (size_t n = 0; n < bytes.size(); n++) it->second[(address + n) & 0xFF] &= bytes[n];
  bool blank = true;
  for (uint8_t value : it->second) blank = blank && value == 0xFF;
  if (blank) pages_.erase(it);
}

std::string Flash::dump() const {
  std::string text;
  char digits[8];
  for (const auto &page : pages_) {
    snprintf(digits, sizeof digits, "%06x ", page.first);
    text += digits;
    for (uint8_t value : page.second) {
      snprintf(digits, sizeof digits, "%02x", value);
      text += digits;
    }
    text += "\n";
  }
  return text;
}

// Stand-in bitstream

std::vector<uint8_t> standin_page(uint64_t seed, bool good) {
  std::vector<uint8_t> page(256);
  uint64_t state = seed * 0x9E3779B97F4A7C15ull + 0x5354414E44494E;
  for (size_t n = 0; n < 252; n++) {
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    page[n] = uint8_t(state >> 24);
  }
  uint32_t crc = link_crc(page, 252);
  for (int n = 0; n < 4; n++) page[252 + n] = uint8_t(crc >> (24 - 8 * n));
  if (!good) page[100] ^= 0x10;
  return page;
}

bool standin_loads(const Flash &flash) {
  std::vector<uint8_t> page(256);
  for (uint32_t n = 0; n < 256; n++) page[n] = flash.read(UPDATE_START + n);
  return link_crc(page, 252) == flash.word(UPDATE_START + 252);
}

// Boot control

BootControl::BootControl(bool golden, const Flash &flash, int64_t timeout_ns)
    : golden_(golden), flash_(flash), timeout_ns_(timeout_ns) {}

bool BootControl::operator==(const BootControl &other) const {
  return golden_ == other.golden_ && flash_ == other.flash_ && trial_ == other.trial_ &&
         refused_ == other.refused_ && verify_failed_ == other.verify_failed_ &&
         flash_address_ == other.flash_address_ && buffer_ == other.buffer_ && known_ == other.known_ &&
         appended_ == other.appended_ && read_word_ == other.read_word_ && answered_once_ == other.answered_once_ &&
         confirm_pending_ == other.confirm_pending_ && running_ == other.running_ && end_ == other.end_ &&
         jump_after_ == other.jump_after_ && mismatch_ == other.mismatch_ && confirmed_ == other.confirmed_ &&
         jump_ == other.jump_ && programn_ == other.programn_;
}

Span BootControl::timeout() const {
  return Span{int64_t(double(timeout_ns_) * (1.0 - TIMEOUT_TOLERANCE)),
                int64_t(double(timeout_ns_) * (1.0 + TIMEOUT_TOLERANCE))};
}

void BootControl::restart(Span release) {
  if (running_ != OP_NONE) throw std::runtime_error("a control reset during a flash operation is not predicted");
  trial_ = refused_ = verify_failed_ = false;
  flash_address_ = 0;
  appended_ = read_word_ = 0;
  known_.fill(false);
  answered_once_ = confirm_pending_ = false;
  jump_after_ = false;
  begin(OP_STARTUP, release);
}

void BootControl::begin(Operation operation, Span start, bool jump_after) {
  Length length = STARTUP_LENGTH;
  mismatch_ = false;
  jump_after_ = jump_after;
  auto program = [&](uint32_t address, const std::vector<uint8_t> &bytes) {
    for (size_t n = 0; n < bytes.size(); n++)
      if ((flash_.read(address + uint32_t(n)) & bytes[n]) != bytes[n]) mismatch_ = true;
    flash_.program(address, bytes);
  };
  switch (operation) {
    case OP_STARTUP:
      break;
    case OP_ERASE:
      length = ERASE_LENGTH;
      flash_.erase_sector(operation_address_);
      break;
    case OP_PROGRAM: {
      length = PROGRAM_LENGTH;
      std::vector<uint8_t> bytes;
      for (int n = 0; n < appended_; n++)
        for (int b = 0; b < 4; b++) bytes.push_back(uint8_t(buffer_[n] >> (24 - 8 * b)));
      program(operation_address_, bytes);
      break;
    }
    case OP_READ:
      length = READ_LENGTH;
      read_data_.resize(256);
      for (uint32_t n = 0; n < 256; n++) read_data_[n] = flash_.read(operation_address_ + n);
      appended_ = read_word_ = 0;
      break;
    case OP_SET_FLAG:
      length = SET_FLAG_LENGTH;
      flash_.erase_sector(FLAG_ADDRESS);
      program(FLAG_ADDRESS, {0x54, 0x52, 0x49, 0x41});
      break;
    case OP_CLEAR_FLAG:
      length = CLEAR_FLAG_LENGTH;
      program(FLAG_ADDRESS, {0, 0, 0, 0});
      break;
    case OP_NONE:
      return;
  }
  running_ = operation;
  end_ = Span{start.lo + length.min, start.hi + length.max};
}

void BootControl::finish() {
  Operation operation = running_;
  running_ = OP_NONE;
  if (mismatch_) verify_failed_ = true;
  switch (operation) {
    case OP_STARTUP:
      trial_ = flash_.word(FLAG_ADDRESS) == TRIAL_WORD;
      if (golden_ && trial_) begin(OP_CLEAR_FLAG, end_, true);
      break;
    case OP_PROGRAM:
      appended_ = 0;
      break;
    case OP_READ:
      for (int n = 0; n < 64; n++) {
        buffer_[n] = uint32_t(read_data_[4 * n]) << 24 | uint32_t(read_data_[4 * n + 1]) << 16 |
                     uint32_t(read_data_[4 * n + 2]) << 8 | read_data_[4 * n + 3];
        known_[n] = true;
      }
      break;
    case OP_SET_FLAG:
      if (!mismatch_) trial_ = true;
      break;
    case OP_CLEAR_FLAG:
      if (!mismatch_) trial_ = false;
      if (jump_after_ && !mismatch_) {
        jump_ = true;
        programn_ = Span{end_.lo, end_.hi + OSCILLATOR_NS};
      }
      break;
    default:
      break;
  }
  if (running_ == OP_NONE && confirm_pending_) {
    confirm_pending_ = false;
    begin(OP_SET_FLAG, end_);
  }
}

void BootControl::settle(Span when) {
  while (running_ != OP_NONE && end_.hi < when.lo) finish();
  if (running_ != OP_NONE && end_.lo <= when.hi) {
    char text[160];
    snprintf(text, sizeof text, "an access at %lld to %lld ns may fall before or after a flash operation that ends "
             "between %lld and %lld ns", (long long)when.lo, (long long)when.hi, (long long)end_.lo,
             (long long)end_.hi);
    throw std::runtime_error(text);
  }
}

void BootControl::complete() {
  while (running_ != OP_NONE) finish();
}

bool BootControl::busy(Span when) {
  settle(when);
  return running_ != OP_NONE;
}

bool BootControl::idle_by(int64_t time) const {
  return running_ == OP_NONE || end_.hi < time;
}

uint32_t BootControl::read(uint32_t offset, Span when, bool executed, uint32_t &mask) {
  mask = 0xFFFFFFFF;
  switch (offset) {
    case 0: {
      bool now_busy = busy(when);
      return uint32_t(golden_) | uint32_t(trial_) << 1 | uint32_t(now_busy) << 2 | uint32_t(refused_) << 3 |
             uint32_t(verify_failed_) << 4;
    }
    case 1:
      return flash_address_;
    case 2: {
      // A read while busy returns zero and leaves the read position
      if (busy(when)) return 0;
      uint32_t value = buffer_[read_word_];
      if (!known_[read_word_]) mask = 0;
      if (executed) read_word_ = (read_word_ + 1) % 64;
      return value;
    }
    default:
      return 0;
  }
}

void BootControl::write(uint32_t offset, uint32_t value, Span when) {
  switch (offset) {
    case 1:
      flash_address_ = value;
      break;
    case 2:
      if (busy(when) || appended_ == 64) {
        refused_ = true;
      } else {
        buffer_[appended_] = value;
        known_[appended_] = true;
        appended_++;
      }
      break;
    case 3: {
      if (busy(when)) {
        refused_ = true;
        break;
      }
      refused_ = verify_failed_ = false;
      operation_address_ = flash_address_ & 0xFFFFFF;
      bool outside = (flash_address_ >> 24) != 0;
      bool golden_range = operation_address_ < UPDATE_START;
      switch (value & 7) {
        case 1:
          if (outside || golden_range) refused_ = true;
          else begin(OP_ERASE, when);
          break;
        case 2:
          if (outside || golden_range || appended_ == 0 || (operation_address_ & 0xFF) + 4 * appended_ > 256)
            refused_ = true;
          else begin(OP_PROGRAM, when);
          break;
        case 3:
          if (outside) refused_ = true;
          else begin(OP_READ, when);
          break;
        case 4:
          begin(OP_SET_FLAG, when);
          break;
        case 5:
          begin(OP_CLEAR_FLAG, when);
          break;
        default:
          refused_ = true;
          break;
      }
      break;
    }
    case 4:
      if (value != REBOOT_KEY) break;
      if (busy(when)) {
        refused_ = true;
        break;
      }
      refused_ = false;
      if (!golden_) {
        jump_ = true;
        programn_ = Span{when.lo, when.hi + OSCILLATOR_NS};
      } else if (trial_) {
        begin(OP_CLEAR_FLAG, when, true);
      } else {
        refused_ = true;
      }
      break;
    default:
      break;
  }
}

void BootControl::answered(Span when) {
  if (golden_ || answered_once_) return;
  answered_once_ = true;
  if (!confirmed_ && !jump_ && timeout_ns_ > 0) {
    Span limit = timeout();
    if (when.hi + OSCILLATOR_NS < limit.lo) confirmed_ = true;
    else if (when.lo <= limit.hi)
      throw std::runtime_error("the first reply of the update comes too close to its timeout");
  }
  if (busy(when)) confirm_pending_ = true;
  else begin(OP_SET_FLAG, Span{when.lo, when.hi + 1000});
}

}  // namespace tbd
