// Boot scenes: the host, the boot flash and PROGRAMN over several configurations
#include <algorithm>
#include <cstdio>
#include <stdexcept>

#include "scene.h"

namespace tbd {

namespace {

// Time from configuration to the control domain leaving reset, and from the
// board oscillator restarting to the same. The PHYs come out of reset 10 us
// later and their links 2 us after that, so host commands wait for 40 us.
constexpr Span POWER_UP_RELEASE = {8000, 20000};
constexpr int64_t RESTART_EARLY_NS = 500, RESTART_LATE_NS = 10000;
constexpr int64_t LINK_WAIT_NS = 40000;
constexpr int64_t BUS_B_WAIT_NS = 450000;
constexpr int64_t END_MARGIN_NS = 5000;

struct BootEvent {
  int64_t time;
  std::string kind;  // command, clock_stop, clock_start, power_cycle, end
  int port = 0;
  std::vector<uint8_t> payload;
  int line = 0;
};

std::string text_of(const std::string &what, int line) { return "line " + std::to_string(line) + ": " + what; }

}  // namespace

int64_t boot_timeout_ns(const Scene &scene) { return int64_t(scene.boot_timeout_s) * 1000000; }

BootChain simulate_boots(const Scene &scene) {
  if (scene.boots < 1) throw std::runtime_error("not a boot scene");
  BootChain chain;
  if (scene.flash_update != "none")
    chain.flash.program(UPDATE_START, standin_page(scene.seed, scene.flash_update == "good"));
  if (scene.flash_trial) chain.flash.program(FLAG_ADDRESS, {0x54, 0x52, 0x49, 0x41});
  for (const SceneEvent &event : scene.events)
    if (event.scan < 0 || event.scan >= scene.boots || event.row < 0)
      throw std::runtime_error(text_of("boot or time outside the scene", event.line));

  Flash flash = chain.flash;
  bool golden = true;
  uint16_t sequence = 0;
  bool last = false;

  for (int boot = 0; boot < scene.boots; boot++) {
    if (last) throw std::runtime_error("the scene ends before boot " + std::to_string(boot));
    BootRun result;
    result.golden = golden;
    Run &run = result.run;

    // Events of this configuration, commands 4 us apart within one microsecond mark
    std::vector<BootEvent> events;
    std::map<int, int> per_time;
    for (const SceneEvent &event : scene.events) {
      if (event.scan != boot) continue;
      int64_t time = int64_t(event.row) * 1000 + 4000 * per_time[event.row]++;
      auto arg = [&](size_t n) { return event_arg(event, n); };
      auto port_of = [&](const std::string &text) { return event_port(event, text); };
      auto add = [&](int64_t at, int port, const std::vector<uint8_t> &payload) {
        events.push_back(BootEvent{at, "command", port, payload, event.line});
      };
      const std::string &kind = event.kind;
      std::vector<CommandSend> sends;
      if (int slots = mask_commands(scene, event, sequence, sends)) {
        for (const CommandSend &send : sends) add(time + send.delay, send.port, send.payload);
        per_time[event.row] += slots - 1;
      } else if (event_commands(event, sequence, sends)) {
        for (const CommandSend &send : sends) add(time + send.delay, send.port, send.payload);
      } else if (kind == "write_page") {
        // The stand-in bitstream as four FLASH_DATA writes of 16 words
        std::string which = arg(1);
        if (which != "good" && which != "corrupt")
          throw std::runtime_error(text_of("page is good or corrupt", event.line));
        auto page = standin_page(scene.seed, which == "good");
        for (int part = 0; part < 4; part++) {
          std::vector<uint32_t> data;
          for (int n = 0; n < 16; n++) {
            size_t at = 64 * size_t(part) + 4 * size_t(n);
            data.push_back(uint32_t(page[at]) << 24 | uint32_t(page[at + 1]) << 16 | uint32_t(page[at + 2]) << 8 |
                           page[at + 3]);
          }
          add(time + 4000 * part, port_of(arg(0)), make_command(++sequence, 2, 0x052, data));
        }
        per_time[event.row] += 3;
      } else if (kind == "raw") {
        std::vector<uint8_t> payload;
        if (!from_hex(arg(1), payload) || payload.empty())
          throw std::runtime_error(text_of("raw needs hex bytes", event.line));
        add(time, port_of(arg(0)), payload);
      } else if (kind == "late_copy") {
        size_t back = event.args.empty() ? 1 : size_t(to_int(event.args[0], event.line));
        std::vector<const BootEvent *> sent;
        for (const BootEvent &earlier : events)
          if (earlier.kind == "command") sent.push_back(&earlier);
        if (back < 1 || back > sent.size())
          throw std::runtime_error(text_of("late_copy names no earlier command", event.line));
        BootEvent copy = *sent[sent.size() - back];
        add(time, copy.port ^ 1, copy.payload);
      } else {
        events.push_back(BootEvent{time, kind, 0, {}, event.line});
      }
    }
    for (BootEvent &event : events)
      if (event.kind == "command") event.time += frame_ns(event.payload.size()) + 500;
    std::stable_sort(events.begin(), events.end(),
                     [](const BootEvent &a, const BootEvent &b) { return a.time < b.time; });
    for (size_t n = 1; n < events.size(); n++)
      if (events[n].kind == "command" && events[n - 1].kind == "command" && events[n].port != events[n - 1].port &&
          events[n].time - events[n - 1].time < 2000)
        throw std::runtime_error(text_of("commands of the two ports must arrive 2 us apart", events[n].line));

    // The image from its configuration on
    RegisterFile registers(BootControl(golden, flash, boot_timeout_ns(scene)),
                           MaskControl(scene.grid.az_bits, scene.grid.range_bits));
    BootControl &control = registers.boot();
    // A clock stopped at configuration keeps the image in reset from the start
    bool running = true;
    if (events.empty() || events.front().kind != "clock_stop" || events.front().time != 0)
      registers.restart(POWER_UP_RELEASE);
    int64_t ready = LINK_WAIT_NS;
    // Bus B takes only four rows of a mask load until it has initialised
    int64_t bus_b_ready = BUS_B_WAIT_NS;
    int64_t end = -1;
    bool power_cycle = false;

    for (const BootEvent &event : events) {
      if (control.jumps() && event.time >= control.programn().lo)
        throw std::runtime_error(text_of("event after the image reconfigures", event.line));
      if (control.timeout_pending() && event.time >= control.timeout().lo)
        throw std::runtime_error(text_of("event after the update's timeout", event.line));

      if (event.kind == "command") {
        if (!running || event.time < ready)
          throw std::runtime_error(text_of("command while the board clock is stopped or the PHYs are down", event.line));
        if (event.payload.size() > 12 && event.payload[4] == 2 && event.payload[10] == 0 && event.payload[11] == 0x64 &&
            event.time < bus_b_ready)
          throw std::runtime_error(text_of("MASK_DATA write before bus B has surely initialised", event.line));
        // Timeline times are frame starts
        int64_t start = event.time - frame_ns(event.payload.size()) - 500;
        run.timeline.push_back(std::to_string(start) + " command " + (event.port ? "b " : "a ") + to_hex(event.payload));
        std::vector<Domain> resets;
        bool jumped = control.jumps();
        Reply reply = registers.execute(event.payload, resets, event.time);
        if (!resets.empty()) throw std::runtime_error(text_of("boot scenes reset no domain", event.line));
        ReplyGroup group;
        uint16_t number = uint16_t(event.payload.size() >= 4 ? event.payload[2] << 8 | event.payload[3] : 0);
        group.alternatives.push_back({ExpectedReply{event.port, number, reply}});
        // The update pulls PROGRAMN about a microsecond after REBOOT, which can cut off the reply
        group.optional = !jumped && control.jumps() && !golden;
        run.replies.push_back(group);
      } else if (event.kind == "clock_stop") {
        if (!running) throw std::runtime_error(text_of("clock already stopped", event.line));
        control.settle(Span{event.time, event.time});
        if (!control.idle_by(event.time))
          throw std::runtime_error(text_of("clock stopped during a flash operation", event.line));
        running = false;
        run.timeline.push_back(std::to_string(event.time) + " clock_stop");
      } else if (event.kind == "clock_start") {
        if (running) throw std::runtime_error(text_of("clock already running", event.line));
        running = true;
        registers.restart(Span{event.time + RESTART_EARLY_NS, event.time + RESTART_LATE_NS});
        ready = event.time + LINK_WAIT_NS;
        bus_b_ready = event.time + BUS_B_WAIT_NS;
        run.timeline.push_back(std::to_string(event.time) + " clock_start");
      } else {
        end = event.time;
        power_cycle = event.kind == "power_cycle";
        last = !power_cycle;
        break;
      }
    }
    for (const BootEvent &event : events)
      if (event.time > end && end >= 0) throw std::runtime_error(text_of("event after the end of its boot", event.line));

    // How the configuration ends. A jump waits for the flag to be cleared.
    BootControl after = control;
    after.complete();
    if (after.jumps()) control = after;
    if (control.jumps()) {
      if (end >= 0) throw std::runtime_error("boot " + std::to_string(boot) + " reconfigures before its end event");
      result.programn = true;
      result.programn_window = control.programn();
    } else if (end >= 0) {
      if (control.timeout_pending() && end >= control.timeout().lo)
        throw std::runtime_error("boot " + std::to_string(boot) + " ends after the update's timeout");
      control.settle(Span{end, end});
      if (!control.idle_by(end))
        throw std::runtime_error("boot " + std::to_string(boot) + " ends while the flash is busy");
    } else if (control.timeout_pending()) {
      result.programn = true;
      result.programn_window = control.timeout();
      control.settle(Span{result.programn_window.lo, result.programn_window.lo});
      if (!control.idle_by(result.programn_window.lo))
        throw std::runtime_error("boot " + std::to_string(boot) + " times out while the flash is busy");
    } else {
      throw std::runtime_error("boot " + std::to_string(boot) + " has no end");
    }
    run.end_time = result.programn ? result.programn_window.hi + END_MARGIN_NS : end;
    run.timeline.push_back(std::to_string(run.end_time) + " end");

    // The golden image's next address is the update, whose stand-in must
    // pass its CRC to load, and the update's is the golden image
    result.flash = control.flash();
    flash = result.flash;
    result.next_golden = !(result.programn && golden && standin_loads(flash));
    golden = result.next_golden;

    run.params = {
        "param command_port 7000",
        "param host_port 7001",
        "param ip_a 192.168.1.10",
        "param ip_b 192.168.2.10",
        "param mac_a 02000000000a",
        "param mac_b 02000000000b",
        "param end_ns " + std::to_string(run.end_time),
        std::string("param image ") + (result.golden ? "golden" : "update"),
        "param boot_timeout_ns " + std::to_string(boot_timeout_ns(scene)),
    };
    chain.boots.push_back(result);
  }
  if (!last) throw std::runtime_error("the last boot must end with an end event");
  return chain;
}

}  // namespace tbd
