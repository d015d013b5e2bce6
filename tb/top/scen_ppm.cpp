#include <algorithm>
#include <cstdio>
#include <memory>

#include "bench.hpp"

namespace tb {

namespace {

// SCHEDULED MINIMUM FRAMES FROM A FAST RECEIVE CLOCK
// Every receive clock runs 100 ppm fast, so 64-byte frames sent back to back with the 12-byte gap are
// 84 receive cycles, 83.99 ticks, apart at the pins. Their SFDs slide 67.2 ps earlier against the ticks
// from frame to frame, and one of them crosses a tick edge in each burst. That frame is recorded 83 ticks
// after the one before it, and it must still leave whole, with its gap, inside the latency limits.
constexpr uint32_t kCycleNs = 40000;
constexpr uint32_t kWindowClose = 30000;
constexpr uint32_t kFirstSfdNs = 1000;
constexpr int kIngress = 2, kEgress = 6;
constexpr unsigned kVid = 620, kPcp = 7, kLength = 64;
constexpr int kBurst = 20;
constexpr double kPpm = -100.0;                 // a period 100 ppm short
constexpr int64_t kLatencyLimitFs = 2000 * kFsPerNs;
constexpr int64_t kVariationLimitFs = 100 * kFsPerNs;

struct Burst {
  int cross = 0;                    // first frame whose SFD lies before the tick edge
  std::vector<int> slots;
};

struct PpmFastSched : Scenario {
  explicit PpmFastSched(bool full) : full_run(full) {}
  bool full_run;
  std::vector<Burst> bursts;

  void start(Bench &b) override {
    for (int p = 0; p < kPorts; p++) b.set_ppm(p, kPpm, 0);
    b.power_up();
    b.wait_ns(2000);
    b.wait_ready();
    b.set_time(kStartNs);

    b.stream(kIngress, 0, kVid, kPcp, kClassSched, 1u << kEgress, 0, kWindowClose);
    b.write(kRegCycleTime, kCycleNs);
    for (int p = 0; p < kPorts; p++) b.gate_table(p, {{kCycleNs - 1000, 0x08}, {1000, 0x07}});
    b.write_base(kStartNs);
    b.enable_schedule();

    // crossing frame of each burst, spread over the burst in the full run
    std::vector<int> cross = {10, 3, 17};
    if (full_run) cross = {10, 3, 17, 1, 19, 5, 14, 8, 2, 16, 11, 6};
    b.then([this, &b, cross] { traffic(b, cross); });
    b.drain();

    b.expect_reg(port_reg(kEgress, kUnitTransmit, 0x03), 0, 0xFFFFFFFF, "egress scheduled frames dropped late");
    b.expect_reg(port_reg(kEgress, kUnitTransmit, 0x02), 0, 0xFFFFFFFF, "egress scheduled frames dropped at a closed gate");
    b.then([this, &b] {
      uint32_t frames = uint32_t(bursts.size()) * kBurst;
      b.expect_reg(port_reg(kEgress, kUnitTransmit, 0x00), frames, 0xFFFFFFFF, "egress frames sent");
      b.expect_reg(port_reg(kIngress, kUnitClassifier, 0x11), frames, 0xFFFFFFFF, "ingress stream hits");
      evaluate(b);
    });
    b.read_counters({kIngress, kEgress});
    b.end();
  }

  // The SFD of frame j sits (cross - j - 0.5) slips after its tick edge, so frame cross - 1 is 33.6 ps
  // after an edge and frame cross 33.6 ps before the next one. The capture flips within 3 ps of the edge.
  void traffic(Bench &b, const std::vector<int> &cross) {
    const int64_t period = 4 * std::llround(2.0e6 * (1.0 + kPpm * 1.0e-6));
    const int64_t slip = (kLength + kWireOverhead) * (kTickFs - period);
    FrameSpec spec;
    spec.vid = kVid;
    spec.pcp = kPcp;
    spec.length = kLength;
    spec.dst_port = kEgress;
    uint64_t first = b.next_cycle_tick(b.now_tick + 500, kFirstSfdNs);
    for (size_t c = 0; c < cross.size(); c++) {
      Burst burst;
      burst.cross = cross[c];
      int64_t offset = (2 * cross[c] - 1) * slip / 2;
      RxItem &head = b.send_at_tick(kIngress, spec, first + c * (kCycleNs / kTickNs), offset);
      head.exact = true;
      head.tag = "burst";
      burst.slots.push_back(head.slot);
      for (int k = 1; k < kBurst; k++) {
        RxItem &item = b.send(kIngress, spec);
        item.tag = "burst";
        burst.slots.push_back(item.slot);
      }
      bursts.push_back(burst);
    }
  }

  void evaluate(Bench &b) {
    std::map<uint32_t, std::vector<const TxRecord *>> copies;
    std::vector<const TxRecord *> egress;
    for (const TxRecord &r : b.tx) {
      if (r.port != kEgress) continue;
      egress.push_back(&r);
      if (auto id = frame_id(r.bytes)) copies[*id].push_back(&r);
    }

    int64_t latency_lo = INT64_MAX, latency_hi = INT64_MIN;
    int missing = 0;
    for (size_t c = 0; c < bursts.size(); c++) {
      const Burst &burst = bursts[c];

      // placement: exactly one SFD of the burst crosses a tick edge, at the planned frame
      std::vector<int> short_steps;
      if (b.trace)
        for (int slot : burst.slots)
          std::printf("  trace burst %zu: frame %u SFD tick %llu + %lld fs\n", c, b.items[size_t(slot)].id,
                      (unsigned long long)b.items[size_t(slot)].sfd_tick, (long long)b.items[size_t(slot)].sfd_in_tick_fs);
      for (int k = 1; k < kBurst; k++) {
        const RxItem &before = b.items[size_t(burst.slots[size_t(k - 1)])];
        const RxItem &item = b.items[size_t(burst.slots[size_t(k)])];
        int64_t spacing = int64_t(item.sfd_tick - before.sfd_tick);
        if (spacing != kLength + kWireOverhead) short_steps.push_back(k);
        if (spacing != kLength + kWireOverhead && spacing != kLength + kWireOverhead - 1)
          b.fail(label(c, k) + ": SFD " + std::to_string(spacing) + " ticks after the one before, the sources were not "
                 "back to back");
      }
      if (short_steps.size() != 1 || short_steps[0] != burst.cross)
        b.fail("placement of burst " + std::to_string(c) + ": no single SFD crossed a tick edge at frame " +
               std::to_string(burst.cross));

      for (int k = 0; k < kBurst; k++) {
        const RxItem &item = b.items[size_t(burst.slots[size_t(k)])];
        auto it = copies.find(item.id);
        if (it == copies.end()) {
          missing++;
          b.fail(label(c, k) + " never left port " + std::to_string(kEgress));
          continue;
        }
        if (it->second.size() != 1)
          b.fail(label(c, k) + " left port " + std::to_string(kEgress) + " " + std::to_string(it->second.size()) + " times");
        const TxRecord &r = *it->second.front();
        if (r.bytes != item.bytes || !fcs_good(r.bytes, r.bytes.size()))
          b.fail(label(c, k) + " left port " + std::to_string(kEgress) + " not whole: " + std::to_string(r.bytes.size()) +
                 " bytes" + (fcs_good(r.bytes, r.bytes.size()) ? "" : ", bad FCS"));
        int64_t latency = r.sfd_fs - item.sfd_fs;
        latency_lo = std::min(latency_lo, latency);
        latency_hi = std::max(latency_hi, latency);
        if (latency > kLatencyLimitFs)
          b.fail(label(c, k) + ": latency " + std::to_string(double(latency) / kFsPerNs) + " ns over 2 us");
      }
    }

    // gap on the egress wire
    std::sort(egress.begin(), egress.end(), [](const TxRecord *x, const TxRecord *y) { return x->sfd_tick < y->sfd_tick; });
    for (size_t k = 1; k < egress.size(); k++) {
      uint64_t need = egress[k - 1]->bytes.size() + kWireOverhead;
      uint64_t spacing = egress[k]->sfd_tick - egress[k - 1]->sfd_tick;
      if (spacing < need)
        b.fail("port " + std::to_string(kEgress) + ": SFD at tick " + std::to_string(egress[k]->sfd_tick) + " only " +
               std::to_string(spacing) + " ticks after the one before, the gap needs " + std::to_string(need));
    }

    if (latency_hi - latency_lo > kVariationLimitFs)
      b.fail("latency variation " + std::to_string(double(latency_hi - latency_lo) / kFsPerNs) + " ns over 100 ns");

    char text[200];
    std::snprintf(text, sizeof text, "%zu bursts of %d frames, %d never left port %d, pin-to-pin latency %.3f to %.3f ns",
                  bursts.size(), kBurst, missing, kEgress, double(latency_lo) / kFsPerNs, double(latency_hi) / kFsPerNs);
    b.info(text);
  }

  static std::string label(size_t burst, int k) {
    return "burst " + std::to_string(burst) + " frame " + std::to_string(k);
  }
};

}  // namespace

std::unique_ptr<Scenario> make_ppm_fast_sched(bool full) { return std::make_unique<PpmFastSched>(full); }

}  // namespace tb
