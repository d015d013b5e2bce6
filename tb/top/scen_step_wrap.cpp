#include <algorithm>
#include <cstdio>
#include <memory>

#include "bench.hpp"

namespace tb {

namespace {

// SETUP
constexpr uint64_t kEpochNs = 2000000000ull;
constexpr uint32_t kCycleNs = 10000;
constexpr uint64_t kCycleTicks = kCycleNs / kTickNs;
constexpr uint32_t kWindowOpen = 1000, kWindowClose = 7000;
constexpr double kDrainNs = 12000;               // longer than a cycle, so no stored frame is left
constexpr unsigned kSchedVid = 640, kStoredVid = 660;

const std::vector<std::pair<uint32_t, uint8_t>> kTable = {{3000, 0x07}, {4000, 0x08}, {1000, 0x00}, {2000, 0x08}};

int sched_egress(int ingress) { return (ingress + 1) % kPorts; }
int stored_egress(int ingress) { return (ingress + 2) % kPorts; }

// TIME
// The gates follow the new time from kBoundTicks after the step or SET lands. The testbench sees the
// landing only as no later than the official lag before the capture that follows it.
constexpr uint64_t kBoundTicks = 349;
constexpr uint64_t kOfficialLagTicks = 16;

// A step of 498 cycle times and a part, over 2^22 ns, so it goes through the division like a SET. Its
// take-over comes about 79 ticks after it lands. The landing of STEP_GO, kStepLandTicks after its write
// starts at the pins, is not specified. It was read from a wider sweep of this scenario and only
// centres the offsets below.
constexpr uint64_t kStepCycles = 498;
constexpr uint64_t kTakeOverTicks = 79;
constexpr uint64_t kStepLandTicks = 78;

// The capture shows the landing by 89 to 96 ticks after the planned write. The traffic of a case
// starts from 100 ticks after it plus the bound, and a case whose capture shows it later fails.
constexpr uint64_t kLandedByTicks = 100;

// Ticks from the take-over to the end of the cycle of the new grid, for each case.
const std::vector<int> kOffsets = {6, 8, 10, 12, 14};
const std::vector<int> kFullOffsets = {-2, 0, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 18, 20, 30, 300};

// A frame this close to a window or gate edge may fall on either side of it, because its recorded
// tick is that of the pins or the one after, or across a tick edge within kEdgeFs of its SFD.
constexpr uint64_t kEdgeTicks = 3;
constexpr int64_t kEdgeFs = 3000;

// Gate of a class at a phase of the table, in ns.
bool table_gate(unsigned tclass, uint64_t phase) {
  uint64_t start = 0;
  for (auto &entry : kTable) {
    if (phase < start + entry.first) return (entry.second >> tclass) & 1;
    start += entry.first;
  }
  return (kTable.back().second >> tclass) & 1;
}

// Phase in ns of the first change of a class's gate after a phase, or the cycle end.
uint64_t gate_change_after(unsigned tclass, uint64_t phase) {
  bool open = table_gate(tclass, phase);
  uint64_t start = 0;
  for (auto &entry : kTable) {
    if (start > phase && table_gate(tclass, start) != open) return start;
    start += entry.first;
  }
  return kCycleNs;
}

// Distance in ns from a phase to the nearest change of a class's gate, the cycle start included.
uint64_t gate_edge_distance(unsigned tclass, uint64_t phase) {
  uint64_t start = 0, nearest = std::min(phase, kCycleNs - phase);
  for (size_t i = 0; i < kTable.size(); i++) {
    start += kTable[i].first;
    bool next = i + 1 < kTable.size() ? (kTable[i + 1].second >> tclass) & 1 : (kTable[0].second >> tclass) & 1;
    if (next != ((kTable[i].second >> tclass) & 1))
      nearest = std::min(nearest, phase > start ? phase - start : start - phase);
  }
  return nearest;
}

struct Case {
  bool set = false;
  int offset = 0;                   // ticks from the planned take-over to the cycle end
  bool before = false;              // traffic before the first change of time
  uint64_t value = 0;               // step or SET value, ns
  uint64_t planned = 0;             // tick at which the write of STEP_GO or SET_GO was planned to start
  uint64_t write_tick = 0;
  uint64_t landed_by = 0;           // the change had landed by this tick
  int checked = 0, failed = 0, unchecked = 0;
  int64_t first_checked = -1;       // ticks from landed_by to the first release checked
};

struct Scheduled {
  int slot = -1;
  int index = 0;                    // case
};

struct StepAtWrap : Scenario {
  explicit StepAtWrap(bool full) : cycles(full ? 3 : 2) {
    for (bool set : {false, true})
      for (int offset : full ? kFullOffsets : kOffsets) cases.push_back({set, offset});
  }

  int cycles;
  std::vector<Case> cases;
  Case warm_up{false, 0, true};
  std::vector<Scheduled> scheduled;

  void start(Bench &b) override {
    const double ppm[kPorts] = {35, -80, 65, -15, 95, -50, 10, -90};
    b.power_on(ppm, 6.0, kEpochNs);

    for (int p = 0; p < kPorts; p++) {
      b.stream(p, 0, kSchedVid + unsigned(p), 7, 3, 1u << sched_egress(p), kWindowOpen, kWindowClose);
      b.stream(p, 1, kStoredVid + unsigned(p), 0, 0, 1u << stored_egress(p));
    }
    b.write(kRegCycleTime, kCycleNs);
    for (int p = 0; p < kPorts; p++) b.gate_table(p, kTable);
    b.write_base(kEpochNs);
    b.enable_schedule();
    b.guard_check = true;

    b.then([this, &b] {
      traffic(b, warm_up, -1, b.now_tick + 300, [&b](uint64_t tick) { return *b.model.time().ptp_ns(tick); });
    });
    b.drain(kDrainNs);
    for (size_t i = 0; i < cases.size(); i++) {
      b.then([this, &b, i] { change_time(b, int(i)); });
      b.drain(kDrainNs);
    }

    b.read_counters({0, 1, 2, 3, 4, 5, 6, 7});
    b.then([this, &b] { evaluate(b); });
    b.end();
  }

  // CHANGE OF TIME
  // A SET lands with its own value, so its take-over phase follows from the value alone. A step is
  // added to the time at its landing, so it is computed for a write that starts at a planned tick.
  // The traffic is placed before the write, on the time expected after it, so that the first releases
  // come right after the bound.
  void change_time(Bench &b, int index) {
    Case &c = cases[size_t(index)];
    uint64_t planned = b.now_tick + 200;
    auto old_ns = b.model.time().ptp_ns(planned + kStepLandTicks + kTakeOverTicks);
    if (!old_ns) {
      b.fail("step_at_wrap: time unknown before the change of case " + std::to_string(index));
      return;
    }
    uint64_t place = kCycleNs - uint64_t(c.offset * kTickNs);
    int64_t shift;                  // expected new time less the old one
    if (c.set) {
      uint64_t cycles_ahead = (*old_ns + 5000000 - kEpochNs) / kCycleNs + 1;
      c.value = kEpochNs + cycles_ahead * kCycleNs + place - kTakeOverTicks * kTickNs;
      shift = int64_t(c.value + kTakeOverTicks * kTickNs) - int64_t(*old_ns);
      b.write_block(kRegSetLo, {uint32_t(c.value), uint32_t(c.value >> 32)});
    } else {
      uint64_t phase = (*old_ns - kEpochNs) % kCycleNs;
      c.value = kStepCycles * kCycleNs + (place + kCycleNs - phase) % kCycleNs;
      shift = int64_t(c.value);
      b.write_block(kRegStepLo, {uint32_t(c.value), uint32_t(c.value >> 32)});
    }
    c.planned = planned;

    uint64_t from = planned + kLandedByTicks + kBoundTicks - b.model.ct_delay;
    traffic(b, c, index, from, [&b, shift](uint64_t tick) {
      return uint64_t(int64_t(b.model.time().ptp_ns(tick).value_or(0)) + shift);
    });

    b.wait_tick(planned);
    b.write(c.set ? kRegSetGo : kRegStepGo, 1, [&b, &c](const HostResult &r) {
      b.model.time().unknown(r.tick_start);
      c.write_tick = r.tick_start;
    });
    // The capture holds for every tick from the landing on, so the model takes it from the latest landing.
    b.capture_time([&b, &c] {
      c.landed_by = b.captured.tick - kOfficialLagTicks;
      b.model.time().anchor(c.landed_by, b.captured);
    });
  }

  // TRAFFIC
  // Every ingress port walks through the cycles with scheduled frames where its window allows and
  // stored frames at every other place. Scheduled frames keep clear of the window and gate edges, and
  // none is cut by its gate, because a copy cut inside its id cannot be told from another frame. The
  // stored frames of one port share a class 0 run of 375 ticks at their egress, so only every other
  // place carries one.
  void traffic(Bench &b, Case &c, int index, uint64_t from, const std::function<uint64_t(uint64_t)> &ptp_at) {
    std::uniform_int_distribution<unsigned> sched_length(64, 160), stored_length(64, 160);
    std::bernoulli_distribution stored(0.5);
    std::uniform_int_distribution<uint64_t> gap(4, 150);
    std::uniform_int_distribution<int64_t> subtick(0, kTickFs - 1);
    uint64_t until = from + uint64_t(cycles) * kCycleTicks;
    for (int p = 0; p < kPorts; p++) {
      for (uint64_t tick = from + uint64_t(p) * 13; tick < until;) {
        uint64_t phase = (ptp_at(tick) - kEpochNs) % kCycleNs;
        unsigned length = sched_length(b.rng);
        uint64_t release_phase = (phase + b.model.ct_delay * kTickNs) % kCycleNs;
        bool in_window = phase >= kWindowOpen + 8 * kEdgeTicks &&
                         phase + 8 * (length + 1) + 8 * kEdgeTicks < kWindowClose;
        bool whole = !table_gate(3, release_phase) ||
                     release_phase + 8 * (length + 1 + kEdgeTicks) < gate_change_after(3, release_phase);
        if (in_window && whole && gate_edge_distance(3, release_phase) > 8 * kEdgeTicks) {
          RxItem &item = b.send_at_tick(p, stream_frame(kSchedVid + unsigned(p), 7, length, sched_egress(p)), tick,
                                        subtick(b.rng));
          item.tag = c.before ? "scheduled before" : c.set ? "scheduled set" : "scheduled step";
          scheduled.push_back({item.slot, index});
        } else if (stored(b.rng)) {
          length = stored_length(b.rng);
          RxItem &item = b.send_at_tick(p, stream_frame(kStoredVid + unsigned(p), 0, length, stored_egress(p)), tick,
                                        subtick(b.rng));
          item.tag = "stored";
          item.guard = true;
        } else {
          length = 80;
        }
        tick += length + kWireOverhead + gap(b.rng);
      }
    }
  }

  // CHECKS
  void evaluate(Bench &b) {
    std::map<uint32_t, std::vector<int>> tx_of;
    std::map<std::pair<int, uint64_t>, int> anonymous;
    for (size_t t = 0; t < b.tx.size(); t++)
      if (auto id = frame_id(b.tx[t].bytes)) tx_of[*id].push_back(int(t));
      else anonymous[{b.tx[t].port, b.tx[t].sfd_tick}] = int(t);

    // The report lists the last failure first, so the frames that show the gates go last.
    std::vector<std::string> frame_errors;
    std::array<int, kPorts> gate_drops{}, gate_drops_either{};
    char text[400];
    for (const Scheduled &s : scheduled) {
      const RxItem &item = b.items[size_t(s.slot)];
      Case &c = s.index < 0 ? warm_up : cases[size_t(s.index)];
      int egress = sched_egress(item.port);
      uint64_t release = item.sfd_tick + b.model.ct_delay;
      uint64_t release_lo = release - (item.sfd_in_tick_fs < kEdgeFs ? 1 : 0);
      uint64_t release_hi = release + (item.sfd_in_tick_fs > kTickFs - kEdgeFs ? 2 : 1);
      auto arrival_ns = b.model.time().ptp_ns(item.sfd_tick);
      auto release_ns = b.model.time().ptp_ns(release);
      if (!arrival_ns || !release_ns) {
        b.fail("step_at_wrap: frame " + std::to_string(item.id) + " arrived where time is unknown");
        continue;
      }
      uint64_t arrival_phase = (*arrival_ns - kEpochNs) % kCycleNs;
      uint64_t release_phase = (*release_ns - kEpochNs) % kCycleNs;
      bool near_edge = arrival_phase < kWindowOpen + 8 * kEdgeTicks || arrival_phase + 8 * kEdgeTicks >= kWindowClose ||
                       gate_edge_distance(3, release_phase) <= 8 * kEdgeTicks;
      bool open = table_gate(3, release_phase);
      if (near_edge || release < c.landed_by + kBoundTicks) {
        c.unchecked++;
        gate_drops_either[size_t(egress)]++;
        continue;
      }
      c.checked++;
      if (c.first_checked < 0 || int64_t(release - c.landed_by) < c.first_checked)
        c.first_checked = int64_t(release - c.landed_by);

      std::vector<int> copies = tx_of[item.id];
      for (uint64_t tick = release_lo; tick <= release_hi; tick++) {
        auto it = anonymous.find({egress, tick});
        if (it != anonymous.end()) copies.push_back(it->second);
      }
      int on_release = 0, elsewhere = 0;
      std::string seen;
      for (int t : copies) {
        const TxRecord &r = b.tx[size_t(t)];
        if (r.port == egress && r.sfd_tick >= release_lo && r.sfd_tick <= release_hi) on_release++;
        else elsewhere++, seen += " port " + std::to_string(r.port) + " tick " + std::to_string(r.sfd_tick);
      }
      const char *what = c.before ? "before the changes of time" : c.set ? "after a SET" : "after a step";
      if (open && (on_release != 1 || elsewhere)) {
        c.failed++;
        std::snprintf(text, sizeof text, "step_at_wrap: gate of port %d not on the new time %s (offset %d): frame %u "
                      "from port %d released at tick %llu, %llu ticks after the change had landed, at phase %llu ns of "
                      "the new grid where class 3 is open, %s%s", egress, what, c.offset, item.id, item.port,
                      (unsigned long long)release, (unsigned long long)(release - c.landed_by),
                      (unsigned long long)release_phase, copies.empty() ? "did not leave" : "left at", seen.c_str());
        frame_errors.push_back(text);
      } else if (!open) {
        gate_drops[size_t(egress)]++;
        if (!copies.empty()) {
          c.failed++;
          std::snprintf(text, sizeof text, "step_at_wrap: %s (offset %d), frame %u from port %d released at tick %llu, "
                        "phase %llu ns of the new grid where class 3 is closed, left port %d", what, c.offset, item.id,
                        item.port, (unsigned long long)release, (unsigned long long)release_phase, b.tx[size_t(copies[0])].port);
          frame_errors.push_back(text);
        }
      }
    }

    for (const Case &c : cases) {
      std::snprintf(text, sizeof text, "%s %llu ns, offset %d: write planned at tick %llu, started at %llu, landed by "
                    "%llu; %d frames checked from %lld ticks after, %d failed, %d not checked",
                    c.set ? "SET" : "step", (unsigned long long)c.value, c.offset, (unsigned long long)c.planned,
                    (unsigned long long)c.write_tick, (unsigned long long)c.landed_by, c.checked,
                    (long long)c.first_checked, c.failed, c.unchecked);
      b.info(text);
      if (c.landed_by > c.planned + kLandedByTicks) {
        std::snprintf(text, sizeof text, "step_at_wrap: %s of offset %d seen landed only %llu ticks after the planned "
                      "write, after the %llu that its traffic assumes", c.set ? "SET" : "step", c.offset,
                      (unsigned long long)(c.landed_by - c.planned), (unsigned long long)kLandedByTicks);
        b.fail(text);
      }
      if (!c.set && c.write_tick != c.planned && c.write_tick != c.planned + 1) {
        std::snprintf(text, sizeof text, "step_at_wrap: STEP_GO of offset %d written from tick %llu, not from the "
                      "planned %llu, so its take-over was not placed", c.offset, (unsigned long long)c.write_tick,
                      (unsigned long long)c.planned);
        b.fail(text);
      }
    }

    // Drops of the transmit ports, against the frames released where class 3 is closed. Such a frame
    // is dropped for its gate, or as late when the MAC is still discarding the frame before it.
    for (int e = 0; e < kPorts; e++) {
      auto gate = b.counter_values.find(port_reg(e, kUnitTransmit, 0x02));
      auto late = b.counter_values.find(port_reg(e, kUnitTransmit, 0x03));
      if (gate == b.counter_values.end() || late == b.counter_values.end()) {
        b.fail("step_at_wrap: transmit counters 0x02 and 0x03 of port " + std::to_string(e) + " not read");
        continue;
      }
      int64_t dropped = int64_t(gate->second) + int64_t(late->second);
      int64_t lo = gate_drops[size_t(e)], hi = lo + gate_drops_either[size_t(e)];
      if (dropped < lo || dropped > hi) {
        std::snprintf(text, sizeof text, "step_at_wrap: transmit counters 0x02 and 0x03 of port %d read %u and %u "
                      "scheduled frames dropped with the gate closed or late, %lld to %lld expected", e, gate->second,
                      late->second, (long long)lo, (long long)hi);
        b.fail(text);
      }
    }
    for (const std::string &e : frame_errors) b.fail(e);
  }
};

}  // namespace

std::unique_ptr<Scenario> make_step_at_wrap(bool full) { return std::make_unique<StepAtWrap>(full); }

}  // namespace tb
