// Mask pages, setting and row buffer of the control domain
#pragma once

#include <cstdint>
#include <vector>

namespace tbd {

enum PageState { PAGE_EMPTY = 0, PAGE_LOADING = 1, PAGE_LOADED = 2 };

// MASK_SELECT fields
constexpr uint32_t MASK_PAGE_FIELD = 0x3, MASK_LAND_ENABLE = 0x100, MASK_BLANK_ENABLE = 0x200;
constexpr uint32_t MASK_SETTING_BITS = MASK_PAGE_FIELD | MASK_LAND_ENABLE | MASK_BLANK_ENABLE;

// Times that the scenes keep to, so the model can tell busy and bit 13
constexpr int64_t MASK_LOAD_ROW_NS = 4000;    // row of a load in the crossing, busy clear
constexpr int64_t MASK_WRITE_DONE_NS = 8000;  // row write of a load completed
constexpr int64_t MASK_READBACK_NS = 8000;    // read-back row in the buffer
constexpr int64_t MASK_UNREPORTED_NS = 10000; // new loss count reported by the update domain

// The control domain's side of the mask as the host sees it through the
// registers. An access whose outcome depends on timing that the scene does
// not fix throws, so the generator refuses the scene.
class MaskControl {
 public:
  MaskControl(int az_bits = 5, int range_bits = 8);

  // Control reset, as at power-up
  void restart();
  // A loaded page in use from the start, for preloaded scenes
  void preload(int page, uint32_t select, const std::vector<uint32_t> &words);

  uint32_t read(uint32_t offset, int64_t arrival, bool executed, bool in_write_reply, uint32_t &mask);
  void write(uint32_t offset, uint32_t value, int64_t arrival);

  // North: a waiting setting takes over unless the last switch is unreported
  bool north();
  // The update domain's report of the last switch has arrived
  void release();
  // Whether the report may or may not have arrived, which hides bits 7:6
  void set_report_unknown(bool unknown) { report_unknown_ = unknown; }
  bool report_unknown() const { return report_unknown_; }
  // SDRAM B contents lost
  void loss(int64_t time);
  void update_reset(int64_t time);

  uint32_t in_use() const { return in_use_; }
  bool switch_pending() const { return pending_report_; }
  // Words of a row of a page as the loads left them in SDRAM B
  std::vector<uint32_t> row_words(int page, int row) const;
  // Equal in every register and page, timing left out
  bool operator==(const MaskControl &other) const;
  // Of two orders of commands that meet, keep the later row times
  void later_times(const MaskControl &other);

 private:
  uint32_t status(int64_t arrival, uint32_t &mask) const;
  bool busy_at(int64_t arrival) const;
  void open(int page, int64_t arrival);
  void close(int64_t arrival);
  void read_row(int64_t arrival);
  void append(uint32_t word, int64_t arrival);

  int naz_, row_words_;
  PageState state_[2];
  std::vector<uint32_t> memory_[2];
  std::vector<uint8_t> known_[2];           // row holds words that a load wrote
  std::vector<int64_t> written_[2];         // arrival of the command that sent the row
  uint32_t in_use_ = 0, waiting_value_ = 0, mask_row_ = 0;
  bool waiting_ = false, pending_report_ = false, report_unknown_ = false;
  int held_ = 0;                            // page field of the held page
  bool select_refused_ = false, write_refused_ = false, loss_bit_ = true, command_refused_ = false;
  int open_page_ = -1, rows_written_ = 0;
  bool rows_known_ = true;                  // whether bits 31:20 are predictable
  int loss_count_ = 0;
  int64_t unreported_until_ = -1;

  // Row buffer
  std::vector<uint32_t> buffer_;
  bool readable_ = false;                   // holds a row read back and nothing appended
  int appended_ = 0, position_ = 0;
  int64_t busy_arrival_ = -1, busy_end_ = -1, last_row_ = -1;
};

}  // namespace tbd
