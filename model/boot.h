// Boot flash and boot control as the host and the board see them
#pragma once

#include <array>
#include <cstdint>
#include <map>
#include <string>
#include <vector>

namespace tbd {

constexpr uint32_t UPDATE_START = 0x800000;
constexpr uint32_t FLAG_ADDRESS = 0xFF0000;
constexpr uint32_t TRIAL_WORD = 0x54524941;
constexpr uint32_t REBOOT_KEY = 0x52425430;

// Earliest and latest time of something the pins cannot place exactly
struct Span {
  int64_t lo = 0, hi = 0;
  bool operator==(const Span &other) const { return lo == other.lo && hi == other.hi; }
};

// 16 MiB of NOR flash, kept as the pages that are not erased
class Flash {
 public:
  uint8_t read(uint32_t address) const;
  uint32_t word(uint32_t address) const;
  void erase_sector(uint32_t address);
  // Bits can only be cleared, and the address wraps inside its page
  void program(uint32_t address, const std::vector<uint8_t> &bytes);
  bool operator==(const Flash &other) const { return pages_ == other.pages_; }
  const std::map<uint32_t, std::array<uint8_t, 256>> &pages() const { return pages_; }

  // One "<address> <hex>" line per page, the testbench's flash file
  std::string dump() const;

 private:
  std::map<uint32_t, std::array<uint8_t, 256>> pages_;
};

// The update bitstream is stood in for by one page at UPDATE_START whose last
// four bytes are the CRC-32 of the video link over the other 252
std::vector<uint8_t> standin_page(uint64_t seed, bool good);
bool standin_loads(const Flash &flash);

// Boot control behind the boot registers. Host accesses carry the window in
// which the command executes, and operations end inside a window of their
// own. An access that could fall either side of an operation's end cannot be
// predicted and throws.
class BootControl {
 public:
  BootControl(bool golden = true, const Flash &flash = Flash(), int64_t timeout_ns = 0);

  // Control domain leaves reset, at configuration or after PLL lock loss
  void restart(Span release);

  uint32_t read(uint32_t offset, Span when, bool executed, uint32_t &mask);
  void write(uint32_t offset, uint32_t value, Span when);
  // A reply with status 0 or 1 has gone out
  void answered(Span when);
  // Ends every operation that is surely over by the start of the window
  void settle(Span when);
  bool idle_by(int64_t time) const;
  // Runs every operation to its end, when no access follows
  void complete();

  bool golden() const { return golden_; }
  const Flash &flash() const { return flash_; }
  bool jumps() const { return jump_; }
  Span programn() const { return programn_; }
  // The update's reboot to the golden image when no reply has gone out
  bool timeout_pending() const { return !golden_ && !confirmed_ && !jump_ && timeout_ns_ > 0; }
  Span timeout() const;
  bool operator==(const BootControl &other) const;

 private:
  enum Operation { OP_NONE, OP_STARTUP, OP_ERASE, OP_PROGRAM, OP_READ, OP_SET_FLAG, OP_CLEAR_FLAG };

  bool busy(Span when);
  void begin(Operation operation, Span start, bool jump_after = false);
  void finish();

  bool golden_ = true;
  Flash flash_;
  int64_t timeout_ns_ = 0;

  // Control domain
  bool trial_ = false, refused_ = false, verify_failed_ = false;
  uint32_t flash_address_ = 0;
  std::array<uint32_t, 64> buffer_{};
  std::array<bool, 64> known_{};
  int appended_ = 0, read_word_ = 0;
  bool answered_once_ = false, confirm_pending_ = false;

  Operation running_ = OP_NONE;
  Span end_;
  bool jump_after_ = false, mismatch_ = false;
  uint32_t operation_address_ = 0;
  std::vector<uint8_t> read_data_;

  // Oscillator domain, which keeps running through control resets
  bool confirmed_ = false, jump_ = false;
  Span confirm_;
  Span programn_;
};

}  // namespace tbd
