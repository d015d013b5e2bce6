#include <algorithm>
#include <cstdio>
#include <memory>

#include "bench.hpp"

namespace tb {

namespace {

// LAYOUT
// Each lane carries a chain of stored frames that queue while its class 0 gate is closed and drain
// from the next cycle start, so the last frame of every run meets the guard band at the class 0 close.
// A scheduled frame is released on that close. Ports 0 and 4 insert an R-tag into every stored frame,
// port 2 carries the same traffic without one.
constexpr uint32_t kCycleNs = 20000;
constexpr uint64_t kCycleTicks = kCycleNs / kTickNs;
constexpr uint32_t kClassZeroNs = 12000;         // class 0 close, and the release of the scheduled frame
constexpr uint64_t kCloseTicks = kClassZeroNs / kTickNs;
constexpr uint32_t kChainNs = 12500;             // first SFD of a chain, short run
constexpr int kChainFrames = 14;
constexpr unsigned kStoredMin = 64, kStoredMax = 120, kSchedLen = 64;
constexpr unsigned kVidStored = 700, kVidSched = 710;
constexpr uint32_t kWindowOpen = 10000, kWindowClose = 12000;
constexpr unsigned kQueueCap = 120;             // the backlog grows by up to two frames a cycle

struct Lane {
  int egress, stored, sched;
  unsigned role;
};

const Lane kLanes[] = {{0, 1, 3, kRoleReplicate}, {4, 5, 7, kRoleReplicate}, {2, 6, 0, 0}};

struct RtagGuard : Scenario {
  explicit RtagGuard(bool full) : cycles(full ? 20 : 7), full_run(full) {}
  int cycles;
  bool full_run;
  uint64_t first = 0;

  void start(Bench &b) override {
    bring_up(b);

    // STREAMS AND TABLES
    for (const Lane &l : kLanes) {
      b.stream(l.stored, 0, kVidStored, 0, 0, 1u << l.egress);
      b.write(stream_reg(l.stored, 0, 1), l.role << 16 | 1u << l.egress);
      b.write(port_reg(l.stored, kUnitBuffer, 1), kQueueCap);
      b.stream(l.sched, 1, kVidSched, 7, 3, 1u << l.egress, kWindowOpen, kWindowClose);
    }
    b.expect_reg(stream_reg(1, 0, 1), kRoleReplicate << 16 | 1u, 0x331FF, "stream action of port 1");
    b.write(kRegCycleTime, kCycleNs);
    for (int p = 0; p < kPorts; p++) b.gate_table(p, {{kCycleNs, 0xFF}});
    for (const Lane &l : kLanes)
      b.gate_table(l.egress, {{kClassZeroNs, 0x01}, {4000, 0x08}, {2000, 0x00}, {2000, 0x08}});
    b.write_base(kStartNs);
    b.enable_schedule();
    b.guard_check = true;

    b.then([this, &b] { traffic(b); });
    b.drain();
    b.then([this, &b] { judge(b); });
    for (const Lane &l : kLanes)
      b.read(port_reg(l.egress, kUnitTransmit, 0), 6, [this, &b, l](const HostResult &r) { transmit_counters(b, l, r); });
    b.read_counters({0, 1, 2, 3, 4, 5, 6, 7});
    b.end();
  }

  // TRAFFIC
  void traffic(Bench &b) {
    first = b.next_cycle_tick(b.now_tick + 500, 0);
    std::uniform_int_distribution<unsigned> length(kStoredMin, kStoredMax);
    std::uniform_int_distribution<uint32_t> phase(12100, 12900);
    for (int c = 0; c < cycles; c++) {
      uint64_t cycle = first + uint64_t(c) * kCycleTicks;
      uint32_t chain = full_run ? phase(b.rng) : kChainNs;
      for (const Lane &l : kLanes) {
        FrameSpec command = frame(kVidSched, 7, kSchedLen, uint8_t(l.egress));
        b.send_at_tick(l.sched, command, cycle + kCloseTicks - kCtDelayReset).tag = "release at close";
        for (int k = 0; k < kChainFrames; k++) {
          FrameSpec f = frame(kVidStored, 0, length(b.rng), uint8_t(l.egress));
          RxItem &item = k ? b.send(l.stored, f) : b.send_at_tick(l.stored, f, cycle + chain / kTickNs);
          item.tag = "chain";
          item.guard = true;
        }
      }
    }
  }

  // CHECKS
  static int copy_on(const Bench &b, int port, uint32_t id) {
    int found = -1;
    for (size_t t = 0; t < b.tx.size(); t++) {
      if (b.tx[t].port != port) continue;
      auto seen = frame_id(b.tx[t].bytes);
      if (seen && *seen == id) found = found < 0 ? int(t) : -2;
    }
    return found;
  }

  void judge(Bench &b) const {
    for (const Lane &l : kLanes) judge_lane(b, l);
  }

  void judge_lane(Bench &b, const Lane &l) const {
    char text[260];
    int lost = 0, doubled = 0, broken = 0, late_gap = 0, reordered = 0, misnumbered = 0;
    int64_t least_margin = INT64_MAX;
    std::map<uint64_t, bool> waited;           // class 0 run index, a frame queued before its close left after it
    int64_t last_sfd = -1;
    unsigned number = 0;
    auto report = [&b](int &count, const char *msg) {
      if (count++ < 10) b.fail(msg);
    };

    for (const RxItem &item : b.items) {
      if (item.port != l.stored || item.clock_stop) continue;
      int t = copy_on(b, l.egress, item.id);
      if (t == -1) {
        std::snprintf(text, sizeof text, "stored frame once: frame %u from port %d never left port %d", item.id,
                      l.stored, l.egress);
        report(lost, text);
        continue;
      }
      if (t == -2) {
        std::snprintf(text, sizeof text, "stored frame once: frame %u left port %d twice", item.id, l.egress);
        report(doubled, text);
        continue;
      }
      const TxRecord &r = b.tx[size_t(t)];
      uint64_t s = r.sfd_tick;
      size_t length = r.bytes.size();
      if (int64_t(s) < last_sfd) {
        std::snprintf(text, sizeof text, "stored frame in order: frame %u left port %d ahead of an earlier frame",
                      item.id, l.egress);
        report(reordered, text);
      }
      last_sfd = std::max(last_sfd, int64_t(s));

      // whole, with its R-tag on ports 0 and 4
      size_t expected = item.bytes.size() + (l.role == kRoleReplicate ? kRtagBytes : 0);
      auto seq = rtag_seq(r.bytes);
      if (length != expected || !fcs_good(r.bytes, length) || r.er || bool(seq) != (l.role == kRoleReplicate)) {
        std::snprintf(text, sizeof text, "stored frame whole: frame %u on port %d at tick %llu has %zu bytes for %zu, "
                      "%s FCS%s", item.id, l.egress, (unsigned long long)s, length, expected,
                      fcs_good(r.bytes, length) ? "good" : "bad", seq ? ", R-tag" : ", no R-tag");
        report(broken, text);
      } else if (seq && *seq != uint16_t(number)) {
        std::snprintf(text, sizeof text, "R-tag number: frame %u on port %d carries %u, %u expected", item.id,
                      l.egress, unsigned(*seq), number);
        report(misnumbered, text);
      }
      number++;

      // gap and 8 ticks before the class 0 close of its run
      if (s < first) continue;
      uint64_t run = (s - first) / kCycleTicks;
      uint64_t close = first + run * kCycleTicks + kCloseTicks;
      int64_t margin = int64_t(close) - int64_t(s + length + kIfgBytes + 1);
      if (s >= close) {
        std::snprintf(text, sizeof text, "gap before the close: frame %u on port %d starts at tick %llu with class 0 "
                      "closed since %llu", item.id, l.egress, (unsigned long long)s, (unsigned long long)close);
        report(late_gap, text);
      } else {
        least_margin = std::min(least_margin, margin);
        if (margin < kGuardGapTicks) {
          std::snprintf(text, sizeof text, "gap before the close: frame %u on port %d (%zu bytes) ends its gap %lld "
                        "ticks before the class 0 close at tick %llu, %d required", item.id, l.egress, length,
                        (long long)margin, (unsigned long long)close, kGuardGapTicks);
          report(late_gap, text);
        }
      }
      if (run > 0 && item.sfd_tick + item.bytes.size() + 250 <= close - kCycleTicks) waited[run - 1] = true;
    }

    // the scheduled frame released on the close
    int sched_sent = 0, sched_bad = 0;
    for (const RxItem &item : b.items) {
      if (item.port != l.sched || item.clock_stop) continue;
      int t = copy_on(b, l.egress, item.id);
      if (t < 0) {
        std::snprintf(text, sizeof text, "scheduled frame on release: frame %u released at tick %llu on the class 0 "
                      "close of port %d %s", item.id, (unsigned long long)(item.sfd_tick + kCtDelayReset),
                      l.egress, t == -1 ? "never left" : "left twice");
        report(sched_bad, text);
        continue;
      }
      const TxRecord &r = b.tx[size_t(t)];
      uint64_t release = item.sfd_tick + kCtDelayReset;
      bool on_time = r.sfd_tick == release || r.sfd_tick == release + 1;
      if (!on_time || r.bytes != item.bytes || r.er) {
        std::snprintf(text, sizeof text, "scheduled frame on release: frame %u on port %d at tick %llu for a release "
                      "of %llu or %llu, %s", item.id, l.egress, (unsigned long long)r.sfd_tick,
                      (unsigned long long)release, (unsigned long long)release + 1,
                      r.bytes == item.bytes ? "whole" : "content differs");
        report(sched_bad, text);
        continue;
      }
      sched_sent++;
    }

    // every loaded run must have a frame waiting at its close, or the guard band was not reached
    int runs = int(waited.size());
    std::snprintf(text, sizeof text, "port %d (%s): %d stored frames, least margin after the gap %lld ticks, %d runs "
                  "full at the close, %d of %d scheduled frames on their release", l.egress,
                  l.role == kRoleReplicate ? "R-tag inserted" : "no R-tag", int(number), (long long)least_margin, runs,
                  sched_sent, cycles);
    b.info(text);
    if (runs < cycles - 1) {
      std::snprintf(text, sizeof text, "chain reaches the close: only %d class 0 runs of port %d ended with a frame "
                    "waiting, %d required", runs, l.egress, cycles - 1);
      b.fail(text);
    }
    if (lost + doubled + broken + late_gap + reordered + misnumbered + sched_bad > 0) {
      std::snprintf(text, sizeof text, "port %d totals: %d stored frames lost, %d doubled, %d broken, %d out of order, "
                    "%d misnumbered, %d past the gap limit, %d scheduled frames missed", l.egress, lost, doubled,
                    broken, reordered, misnumbered, late_gap, sched_bad);
      b.fail(text);
    }
  }

  void transmit_counters(Bench &b, const Lane &l, const HostResult &r) const {
    int stored = 0, sched = 0;
    for (const RxItem &item : b.items) {
      stored += item.port == l.stored;
      sched += item.port == l.sched;
    }
    const char *names[6] = {"frames sent", "stomped", "scheduled dropped with gate closed", "scheduled dropped late",
                            "cut at the deadline", "cut at a gate close"};
    for (unsigned k = 0; k < 6; k++) {
      uint32_t want = k == 0 ? uint32_t(stored + sched) : 0;
      if (r.data[k] == want) continue;
      char text[160];
      std::snprintf(text, sizeof text, "transmit counters: port %d register 0x%02X (%s) reads %u, %u expected",
                    l.egress, k, names[k], r.data[k], want);
      b.fail(text);
    }
  }
};

}  // namespace

std::unique_ptr<Scenario> make_rtag_guard(bool full) { return std::make_unique<RtagGuard>(full); }

}  // namespace tb
