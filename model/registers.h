// Register bus as seen through UDP commands
#pragma once

#include <cstdint>
#include <map>
#include <vector>

#include "boot.h"
#include "mask.h"

namespace tbd {

enum Domain { DOMAIN_UPDATE, DOMAIN_SDRAM_A, DOMAIN_SDRAM_B, DOMAIN_LINK, DOMAIN_ETH_A, DOMAIN_ETH_B, DOMAINS };

struct Reply {
  bool sent = false;
  std::vector<uint8_t> payload;
  std::vector<uint32_t> mask;  // per value word, bits that the checker compares
};

class RegisterFile {
 public:
  explicit RegisterFile(const BootControl &boot = BootControl(), const MaskControl &mask = MaskControl());

  // Executes one command, returns its reply and the domains it resets. The
  // command arrives at the given time, which places its boot accesses.
  Reply execute(const std::vector<uint8_t> &command, std::vector<Domain> &resets, int64_t arrival = 0);

  // Control reset, as after PLL lock loss, leaving reset inside the window
  void restart(Span release);

  uint32_t value(uint32_t address) const;
  BootControl &boot() { return boot_; }
  MaskControl &mask() { return mask_; }
  const MaskControl &mask() const { return mask_; }
  bool operator==(const RegisterFile &other) const {
    return values_ == other.values_ && has_last_ == other.has_last_ && last_ == other.last_ && boot_ == other.boot_ &&
           mask_ == other.mask_ &&
           mdio_[0] == other.mdio_[0] && mdio_[1] == other.mdio_[1];
  }

  static bool in_map(uint32_t address);
  static bool is_processing(uint32_t address);

 private:
  // MDIO master of one port, as far as its timing can be told from the
  // command times. The read data depends on the PHY, which is not modelled.
  struct Mdio {
    bool known = true;      // whether every command so far was surely taken or surely refused
    bool frame = false;     // a frame was taken since the control reset
    bool read = false;      // a read frame was taken, so the data is the PHY's
    bool refused = false;
    Span busy_end;          // earliest and latest fall of busy
    bool operator==(const Mdio &other) const {
      return known == other.known && frame == other.frame && read == other.read && refused == other.refused &&
             busy_end == other.busy_end;
    }
  };

  void mdio_write(int port, uint32_t data, Span when);
  uint32_t mdio_read(int port, uint32_t offset, Span when, uint32_t &mask) const;

  std::map<uint32_t, uint32_t> values_;
  Mdio mdio_[2];
  BootControl boot_;
  MaskControl mask_;
  bool has_last_ = false;
  uint16_t last_ = 0;
};

}  // namespace tbd
