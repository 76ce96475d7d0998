// Register map, sequence rule and replies
#include "registers.h"

#include "tbd.h"

namespace tbd {

namespace {

constexpr uint32_t MDIO_COMMAND = 11, MDIO_STATUS = 12;

// Busy lasts from the accepted write to the last data bit of a read (63.5 MDC
// periods after the frame starts) or the end of a write (64 periods), and a
// frame starts up to 1.5 periods after the write, with margins of 100 ns
constexpr int64_t MDIO_BUSY_MIN_NS = 25300, MDIO_BUSY_MAX_NS = 26300;

struct Field {
  uint32_t reset;
  uint32_t write_mask;  // zero for read-only
  uint32_t read_mask;   // bits with a predictable value
};

std::map<uint32_t, Field> make_map() {
  std::map<uint32_t, Field> map;
  map[0x000] = {0x54424401, 0, 0xFFFFFFFF};
  map[0x001] = {0x00000001, 0, 0x8000FFFF};
  map[0x002] = {0, 0, 0};
  map[0x003] = {0x1, 0x1, 0xFFFFFFFF};
  map[0x010] = {224, 0xFF, 0xFFFFFFFF};
  map[0x011] = {384, 0xFFFF, 0xFFFFFFFF};
  map[0x012] = {2048, 0xFFFF, 0xFFFFFFFF};
  map[0x013] = {3, 0x7, 0xFFFFFFFF};
  map[0x014] = {4500, 0xFFFF, 0xFFFFFFFF};
  map[0x015] = {6, 0xF, 0xFFFFFFFF};
  map[0x016] = {68750, 0xFFFFFF, 0xFFFFFFFF};
  for (uint32_t a = 0x020; a <= 0x02F; a++) map[a] = {0, 0, 0};
  for (uint32_t port = 0; port < 2; port++) {
    uint32_t base = 0x030 + 16 * port;
    map[base + 0] = {0x0200, 0xFFFF, 0xFFFFFFFF};
    map[base + 1] = {port ? 0x0000000Bu : 0x0000000Au, 0xFFFFFFFF, 0xFFFFFFFF};
    map[base + 2] = {port ? 0xC0A8020Au : 0xC0A8010Au, 0xFFFFFFFF, 0xFFFFFFFF};
    map[base + 3] = {0xFFFF, 0xFFFF, 0xFFFFFFFF};
    map[base + 4] = {0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF};
    map[base + 5] = {0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF};
    map[base + 6] = {7001, 0xFFFF, 0xFFFFFFFF};
    for (uint32_t a = 7; a <= 10; a++) map[base + a] = {0, 0, 0};
    // MDIO registers are read and written through the port's Mdio state
    map[base + MDIO_COMMAND] = {0, 0, 0xFFFFFFFF};
    map[base + MDIO_STATUS] = {0, 0, 0xFFFFFFFF};
  }
  // Boot registers are read and written through BootControl
  for (uint32_t a = 0x050; a <= 0x054; a++) map[a] = {0, 0, 0xFFFFFFFF};
  // and the mask registers through MaskControl
  for (uint32_t a = 0x060; a <= 0x064; a++) map[a] = {0, 0, 0xFFFFFFFF};
  return map;
}

const std::map<uint32_t, Field> &register_map() {
  static const std::map<uint32_t, Field> map = make_map();
  return map;
}

constexpr uint32_t BOOT_FIRST = 0x050, BOOT_LAST = 0x054, FLASH_DATA = 0x052;
constexpr uint32_t MASK_FIRST = 0x060, MASK_LAST = 0x064, MASK_DATA = 0x064;

// A command executes from shortly before its arrival time (the frame end plus
// 0.5 us) until a command of the other port ahead of it has been answered
constexpr int64_t EXECUTE_EARLY_NS = 500, EXECUTE_LATE_NS = 5000;

bool is_boot(uint32_t address) { return address >= BOOT_FIRST && address <= BOOT_LAST; }
bool is_mask(uint32_t address) { return address >= MASK_FIRST && address <= MASK_LAST; }

// Port of an MDIO register, or -1
int mdio_port(uint32_t address) {
  if (address < 0x030 || address > 0x04F) return -1;
  uint32_t offset = address & 15;
  return offset == MDIO_COMMAND || offset == MDIO_STATUS ? int(address >= 0x040) : -1;
}

}  // namespace

RegisterFile::RegisterFile(const BootControl &boot, const MaskControl &mask) : boot_(boot), mask_(mask) {
  for (const auto &entry : register_map()) values_[entry.first] = entry.second.reset;
  values_[0x001] = uint32_t(boot_.golden()) << 31 | 0x00000001;
}

void RegisterFile::restart(Span release) {
  for (const auto &entry : register_map()) values_[entry.first] = entry.second.reset;
  values_[0x001] = uint32_t(boot_.golden()) << 31 | 0x00000001;
  has_last_ = false;
  last_ = 0;
  mdio_[0] = mdio_[1] = Mdio();
  boot_.restart(release);
  mask_.restart();
}

// A write is taken when the master is surely idle over the whole window and
// refused when it is surely busy. Anything between leaves the port unknown
// until the next control reset.
void RegisterFile::mdio_write(int port, uint32_t data, Span when) {
  Mdio &mdio = mdio_[port];
  if (!mdio.known) return;
  if (mdio.frame && when.lo <= mdio.busy_end.hi) {
    if (when.hi < mdio.busy_end.lo) mdio.refused = true;
    else mdio.known = false;
    return;
  }
  values_[0x030 + 16 * uint32_t(port) + MDIO_COMMAND] = data & 0x07FFFFFF;
  mdio.frame = true;
  mdio.read = mdio.read || (data >> 26 & 1) == 0;
  mdio.refused = false;
  mdio.busy_end = Span{when.lo + MDIO_BUSY_MIN_NS, when.hi + MDIO_BUSY_MAX_NS};
}

uint32_t RegisterFile::mdio_read(int port, uint32_t offset, Span when, uint32_t &mask) const {
  const Mdio &mdio = mdio_[port];
  uint32_t address = 0x030 + 16 * uint32_t(port) + offset;
  if (offset == MDIO_COMMAND) {
    mask = mdio.known ? 0xFFFFFFFF : 0;
    return value(address);
  }
  if (!mdio.known) {
    mask = 0;
    return 0;
  }
  mask = 0xFFFFFFFF;
  uint32_t result = uint32_t(mdio.refused) << 30;
  if (mdio.frame && when.hi < mdio.busy_end.lo) result |= 1u << 31;
  else if (mdio.frame && when.lo <= mdio.busy_end.hi) mask &= ~(1u << 31);
  if (mdio.read) mask &= ~0xFFFFu;
  return result;
}

bool RegisterFile::in_map(uint32_t address) { return register_map().count(address) != 0; }

bool RegisterFile::is_processing(uint32_t address) { return address >= 0x010 && address <= 0x015; }

uint32_t RegisterFile::value(uint32_t address) const {
  auto it = values_.find(address);
  return it == values_.end() ? 0 : it->second;
}

Reply RegisterFile::execute(const std::vector<uint8_t> &command, std::vector<Domain> &resets, int64_t arrival) {
  const Span when{arrival - EXECUTE_EARLY_NS, arrival + EXECUTE_LATE_NS};
  Reply reply;
  if (command.size() < 8) return reply;
  reply.sent = true;

  auto get16 = [&](size_t at) { return unsigned(command[at]) << 8 | command[at + 1]; };
  auto get32 = [&](size_t at) { return uint32_t(get16(at)) << 16 | get16(at + 2); };
  unsigned magic = get16(0);
  uint16_t sequence = uint16_t(get16(2));
  int opcode = command[4];
  int count = command[5];
  unsigned flags = get16(6);
  uint32_t address = command.size() >= 12 ? get32(8) : 0;

  size_t length = opcode == 2 ? 12 + 4 * size_t(count) : 12;
  bool malformed = magic != COMMAND_MAGIC || (opcode != 1 && opcode != 2) || count < 1 || count > 16 ||
                   command.size() != length;

  auto answer = [&](unsigned status) {
    put16(reply.payload, COMMAND_MAGIC);
    put16(reply.payload, sequence);
    reply.payload.push_back(uint8_t(opcode | 0x80));
    reply.payload.push_back(uint8_t(count));
    put16(reply.payload, status);
    put32(reply.payload, address);
  };

  if (malformed) {
    answer(2);
    return reply;
  }
  // FLASH_DATA and MASK_DATA as the first address are accessed count times
  auto target_of = [&](int n) {
    return address == FLASH_DATA || address == MASK_DATA ? address : address + uint32_t(n);
  };
  for (int n = 0; n < count; n++)
    if (!in_map(target_of(n))) {
      answer(3);
      return reply;
    }

  bool fresh = !has_last_ || (flags & 1) || (((unsigned(sequence) - last_) & 0xFFFF) >= 1 &&
                                             ((unsigned(sequence) - last_) & 0xFFFF) <= 32767);
  if (fresh) {
    has_last_ = true;
    last_ = sequence;
    if (opcode == 2) {
      for (int n = 0; n < count; n++) {
        uint32_t target = target_of(n);
        uint32_t data = get32(12 + 4 * size_t(n));
        const Field &field = register_map().at(target);
        if (is_boot(target)) {
          boot_.write(target - BOOT_FIRST, data, when);
          continue;
        }
        if (mdio_port(target) >= 0) {
          if ((target & 15) == MDIO_COMMAND) mdio_write(mdio_port(target), data, when);
          continue;
        }
        if (is_mask(target)) {
          mask_.write(target - MASK_FIRST, data, arrival);
          continue;
        }
        if (target == 0x003)
          for (int bit = 8; bit <= 13; bit++)
            if (data >> bit & 1) resets.push_back(Domain(bit - 8));
        if (field.write_mask) values_[target] = (values_[target] & ~field.write_mask) | (data & field.write_mask);
      }
    }
  }

  answer(fresh ? 0 : 1);
  for (int n = 0; n < count; n++) {
    uint32_t target = target_of(n);
    if (is_boot(target)) {
      // Only an executed read moves the FLASH_DATA read position on, and the
      // value in a write's reply is not defined
      uint32_t mask = 0;
      put32(reply.payload, boot_.read(target - BOOT_FIRST, when, fresh && opcode == 1, mask));
      reply.mask.push_back(opcode == 2 && target == FLASH_DATA ? 0 : mask);
      continue;
    }
    if (mdio_port(target) >= 0) {
      uint32_t mask = 0;
      put32(reply.payload, mdio_read(mdio_port(target), target & 15, when, mask));
      reply.mask.push_back(mask);
      continue;
    }
    if (is_mask(target)) {
      uint32_t mask = 0;
      put32(reply.payload, mask_.read(target - MASK_FIRST, arrival, fresh && opcode == 1, opcode == 2, mask));
      reply.mask.push_back(mask);
      continue;
    }
    put32(reply.payload, values_[target]);
    reply.mask.push_back(register_map().at(target).read_mask);
  }
  boot_.answered(when);
  return reply;
}

}  // namespace tbd
