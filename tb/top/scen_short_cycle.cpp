#include <algorithm>
#include <cstdio>
#include <memory>

#include "bench.hpp"

namespace tb {

namespace {

// SETUP
constexpr uint64_t kEpochNs = 2000000000ull;
constexpr uint32_t kCycleNs = 5000;
constexpr uint64_t kCycleTicks = kCycleNs / kTickNs;
constexpr uint64_t kStartLeadNs = 36000;         // enable to first cycle start
constexpr double kSettleNs = 40000;              // first cycles before any frame
constexpr int kWaitCycles = 10;                  // after a round's last arrival
constexpr int kEgress = 6;
constexpr int kIngress[3] = {1, 3, 5};
constexpr unsigned kLengths[3] = {1000, 1200, 1518};
constexpr unsigned kVid = 520;                   // plus the ingress port

// Class 0 is open in all three entries, and no two neighbours have the same gates, so nothing merges.
const std::vector<std::pair<uint32_t, uint8_t>> kTable = {{1000, 0x0F}, {2000, 0x07}, {2000, 0x0F}};

// A stored frame is queued within kQueueTicks of its last byte, and with its class open all cycle it
// must then be admitted at once. We allow one cycle time on top, for the look-ahead's refresh and the
// first ticks after a wrap, plus the grant to the wire.
constexpr uint64_t kQueueTicks = 250;
constexpr uint64_t kAllowedTicks = kCycleTicks + kG2WTicks + kPreambleBytes;

struct Sent {
  int slot = -1;
  int round = 0;
};

struct ShortCycleOpen : Scenario {
  explicit ShortCycleOpen(bool full) : rounds(full ? 12 : 3) {}

  int rounds;
  std::vector<Sent> sent;
  uint64_t disable_tick = 0;
  uint32_t starts_enabled = 0, sent_enabled = 0;

  void start(Bench &b) override {
    const double ppm[kPorts] = {-70, 45, 88, -25, 60, -95, 30, -55};
    b.power_on(ppm, 6.0, kEpochNs);

    for (int ingress : kIngress) b.stream(ingress, 0, kVid + unsigned(ingress), 0, 0, 1u << kEgress);
    b.write(kRegCycleTime, kCycleNs);
    for (int p = 0; p < kPorts; p++) b.gate_table(p, kTable);

    // BASE about 36 us ahead of the enable
    b.then([&b] {
      uint64_t now = b.model.time().ptp_ns(b.now_tick).value_or(kEpochNs);
      uint64_t base = (now + kStartLeadNs) / 1000 * 1000;
      b.write_base(base);
      b.enable_schedule();
    });
    b.wait_ns(kSettleNs);

    b.then([this, &b] { traffic(b); });

    // counters of the egress while the schedule still runs
    b.then([&b, this] {
      b.read(port_reg(kEgress, kUnitFabric, 0x01), 1, [this](const HostResult &r) { starts_enabled = r.data[0]; });
      b.read(port_reg(kEgress, kUnitTransmit, 0x00), 1, [this](const HostResult &r) { sent_enabled = r.data[0]; });
    });
    b.write(kRegSchedCtrl, 0, [this, &b](const HostResult &r) {
      disable_tick = r.tick_start;
      b.model.sched_disable(r.tick_start, r.tick_end + 125);
    });

    b.then([this, &b] { wait_for_copies(b, 0, 0); });
    b.drain();
    b.then([this, &b] { evaluate(b); });
    b.read_counters({kIngress[0], kIngress[1], kIngress[2], kEgress});
    b.end();
  }

  // One frame from each ingress port per round, at a random phase of one cycle. The lengths move round
  // the ports from round to round.
  void traffic(Bench &b) {
    std::uniform_int_distribution<uint64_t> phase(0, kCycleTicks - 1);
    std::uniform_int_distribution<int64_t> subtick(0, kTickFs - 1);
    uint64_t round_ticks = uint64_t(kWaitCycles + 2) * kCycleTicks;
    uint64_t first = b.next_cycle_tick(b.now_tick + 300, 0);
    uint64_t last = first;
    for (int r = 0; r < rounds; r++)
      for (int i = 0; i < 3; i++) {
        unsigned length = kLengths[(i + r) % 3];
        uint64_t tick = first + uint64_t(r) * round_ticks + phase(b.rng);
        FrameSpec spec = stream_frame(kVid + unsigned(kIngress[i]), 0, length, kEgress);
        RxItem &item = b.send_at_tick(kIngress[i], spec, tick, subtick(b.rng));
        item.tag = "open " + std::to_string(length);
        sent.push_back({item.slot, r});
        last = std::max(last, tick + length);
      }
    b.wait_tick(last + uint64_t(kWaitCycles) * kCycleTicks);
  }

  // With the schedule off, every held frame leaves within its own frame time, under 15 us. The drain
  // alone does not wait for them, because it only watches the receive side and the last copy seen. A
  // frame that the buffer dropped never comes, so the wait ends after 20 us without a new copy.
  void wait_for_copies(Bench &b, size_t seen_before, int quiet_polls) {
    size_t seen = 0;
    for (const TxRecord &r : b.tx) seen += r.port == kEgress;
    if (seen != seen_before) quiet_polls = 0;
    if (seen >= sent.size() || quiet_polls >= 4) return;
    b.wait_ns(5000);
    b.then([this, &b, seen, quiet_polls] { wait_for_copies(b, seen, quiet_polls + 1); });
  }

  void evaluate(Bench &b) {
    std::map<uint32_t, int> tx_of;
    for (size_t t = 0; t < b.tx.size(); t++)
      if (b.tx[t].port == kEgress)
        if (auto id = frame_id(b.tx[t].bytes)) tx_of[*id] = int(t);

    // The report lists the last failure first, so the counters come before the frames.
    char text[320];
    uint32_t expected = uint32_t(sent.size());
    if (starts_enabled != expected) {
      std::snprintf(text, sizeof text, "short_cycle_open: fabric counter 0x01 of port %d reads %u store-and-forward "
                    "starts before the schedule was disabled, %u expected", kEgress, starts_enabled, expected);
      b.fail(text);
    }
    if (sent_enabled != expected) {
      std::snprintf(text, sizeof text, "short_cycle_open: transmit counter 0x00 of port %d reads %u frames sent before "
                    "the schedule was disabled, %u expected", kEgress, sent_enabled, expected);
      b.fail(text);
    }

    int left_late = 0, held = 0;
    std::map<unsigned, uint64_t> worst_wait;
    for (const Sent &s : sent) {
      const RxItem &item = b.items[size_t(s.slot)];
      unsigned length = unsigned(item.bytes.size());
      auto t = tx_of.find(item.id);
      if (t == tx_of.end()) {
        std::snprintf(text, sizeof text, "short_cycle_open: frame %u (%u bytes, port %d) never left port %d", item.id,
                      length, item.port, kEgress);
        b.fail(text);
        continue;
      }
      const TxRecord &r = b.tx[size_t(t->second)];

      // the wire of the egress was free from the end of the copy before this one
      uint64_t queued = item.sfd_tick + length + kQueueTicks;
      uint64_t ready = queued;
      for (const TxRecord &other : b.tx)
        if (other.port == kEgress && other.sfd_tick < r.sfd_tick)
          ready = std::max(ready, other.sfd_tick + other.bytes.size() + kIfgBytes);
      uint64_t wait = r.sfd_tick > ready ? r.sfd_tick - ready : 0;

      if (r.sfd_tick >= disable_tick) {
        held++;
        std::snprintf(text, sizeof text, "short_cycle_open: class 0 open all cycle, frame %u (%u bytes, port %d, round "
                      "%d) queued by tick %llu left port %d only after the schedule was disabled at tick %llu, at tick "
                      "%llu", item.id, length, item.port, s.round, (unsigned long long)queued, kEgress,
                      (unsigned long long)disable_tick, (unsigned long long)r.sfd_tick);
        b.fail(text);
        continue;
      }
      worst_wait[length] = std::max(worst_wait[length], wait);
      if (wait > kAllowedTicks) {
        left_late++;
        std::snprintf(text, sizeof text, "short_cycle_open: class 0 open all cycle, frame %u (%u bytes, port %d, round "
                      "%d) ready at tick %llu left port %d at tick %llu, %llu ticks later (at most %llu)", item.id,
                      length, item.port, s.round, (unsigned long long)ready, kEgress, (unsigned long long)r.sfd_tick,
                      (unsigned long long)wait, (unsigned long long)kAllowedTicks);
        b.fail(text);
      }
    }

    std::string waits = "longest wait from ready to SFD by length, while the schedule ran:";
    for (auto &kv : worst_wait) waits += " " + std::to_string(kv.first) + " B " + std::to_string(kv.second) + " ticks";
    b.info(waits);
    std::snprintf(text, sizeof text, "%zu frames, %d held until the schedule was disabled, %d late", sent.size(), held,
                  left_late);
    b.info(text);

  }
};

}  // namespace

std::unique_ptr<Scenario> make_short_cycle_open(bool full) { return std::make_unique<ShortCycleOpen>(full); }

}  // namespace tb
