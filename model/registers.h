// Register bus as seen through UDP commands
#pragma once

#include <cstdint>
#include <map>
#include <vector>

#include "boot.h"

namespace tbd {

enum Domain { DOMAIN_UPDATE, DOMAIN_SDRAM_A, DOMAIN_SDRAM_B, DOMAIN_LINK, DOMAIN_ETH_A, DOMAIN_ETH_B, DOMAINS };

struct Reply {
  bool sent = false;
  std::vector<uint8_t> payload;
  std::vector<uint32_t> mask;  // per value word, bits that the checker compares
};

class RegisterFile {
 public:
  explicit RegisterFile(const BootControl &boot = BootControl());

  // Executes one command, returns its reply and the domains it resets. The
  // command arrives at the given time, which places its boot accesses.
  Reply execute(const std::vector<uint8_t> &command, std::vector<Domain> &resets, int64_t arrival = 0);

  // Control reset, as after PLL lock loss, leaving reset inside the window
  void restart(Span release);

  uint32_t value(uint32_t address) const;
  BootControl &boot() { return boot_; }
  bool operator==(const RegisterFile &other) const {
    return values_ == other.values_ && has_last_ == other.has_last_ && last_ == other.last_ && boot_ == other.boot_;
  }

  static bool in_map(uint32_t address);
  static bool is_processing(uint32_t address);

 private:
  std::map<uint32_t, uint32_t> values_;
  BootControl boot_;
  bool has_last_ = false;
  uint16_t last_ = 0;
};

}  // namespace tbd
