#include <algorithm>
#include <cstdio>
#include <memory>

#include "bench.hpp"

namespace tb {

namespace {

// COMMON SETUP
constexpr uint32_t kCycle = 20000;              // ns

// Redundant and ordinary pairs used by most scenarios: ingress -> egress
const int kPairs[4][2] = {{1, 2}, {3, 4}, {5, 6}, {7, 0}};

}  // namespace

FrameSpec frame(unsigned vid, unsigned pcp, unsigned length, uint8_t dst) {
  FrameSpec s;
  s.vid = vid;
  s.pcp = pcp;
  s.length = length;
  s.dst_port = dst;
  return s;
}

CopyLedger::CopyLedger(const std::vector<TxRecord> &tx) {
  for (const TxRecord &r : tx) {
    auto id = frame_id(r.bytes);
    if (!id) continue;
    seen[r.port][*id].push_back(&r);
    order[r.port].push_back(*id);
  }
}

int CopyLedger::reordered(int port, const std::vector<const RxItem *> &sent) const {
  std::map<uint32_t, size_t> rank;
  for (size_t i = 0; i < sent.size(); i++) rank[sent[i]->id] = i;
  int count = 0;
  size_t last = 0;
  bool any = false;
  for (uint32_t id : order[port]) {
    auto it = rank.find(id);
    if (it == rank.end()) continue;
    if (any && it->second < last) count++;
    last = std::max(last, it->second);
    any = true;
  }
  return count;
}

unsigned CopyLedger::pending(int port, const std::vector<const RxItem *> &sent, size_t i) const {
  uint64_t end = sent[i]->sfd_tick + sent[i]->bytes.size();
  unsigned count = 0;
  for (size_t j = 0; j < i; j++) {
    auto k = seen[port].find(sent[j]->id);
    if (k != seen[port].end() && k->second[0]->sfd_tick > end) count++;
  }
  return count;
}

void read_buffer_counters(Bench &b, int port, std::function<void(const std::vector<uint32_t> &)> judge) {
  auto counts = std::make_shared<std::vector<uint32_t>>();
  b.read(port_reg(port, kUnitBuffer, 0x10), 3, [counts](const HostResult &r) { *counts = r.data; });
  b.then([counts, judge] { judge(*counts); });
  b.read_counters({0, 1, 2, 3, 4, 5, 6, 7});
}

void load_for(Bench &b, int ingress, int egress, unsigned vid, uint64_t first, uint64_t span) {
  constexpr unsigned kLoadLen = 1518;
  for (uint64_t i = 0; i * wire_ticks(kLoadLen) < span; i++) {
    FrameSpec f = frame(vid, 0, kLoadLen, uint8_t(egress));
    RxItem &item = i ? b.send(ingress, f) : b.send_at_tick(ingress, f, first);
    item.tag = "load";
  }
}

namespace {

// Drifting receive clocks: every port its own offset inside +-100 ppm and a slow wander.
void drift(Bench &b) {
  const double offset[kPorts] = {-95, 60, 100, -40, 15, -100, 85, -70};
  for (int p = 0; p < kPorts; p++) b.set_ppm(p, offset[p] * 0.9, 8.0);
}

}  // namespace

void bring_up(Bench &b) {
  drift(b);
  b.power_up();
  b.wait_ns(2000);
  b.wait_ready();
  b.expect_reg(kRegId, kIdValue, 0xFFFFFFFF, "ID after power-up");
  b.set_time(kStartNs);
  // No scenario crosses a second after this, so PPS_OUT must stay low.
  b.then([&b] { b.pps_check_from = b.now_tick; });
}

namespace {

// Schedule with every gate open, started at the PTP time of bring-up.
void open_schedule(Bench &b, uint32_t cycle = kCycle) {
  b.write_base(kStartNs);
  b.all_gates_open(cycle);
  b.enable_schedule();
}

void start_schedule(Bench &b, uint32_t cycle) {
  b.write_base(kStartNs);
  b.write(kRegCycleTime, cycle);
  b.enable_schedule();
}

// Best-effort streams from every port to every other one, VID 200 + destination, entries 8 to 15.
void all_to_all_streams(Bench &b) {
  for (int p = 0; p < kPorts; p++)
    for (int d = 0; d < kPorts; d++)
      if (d != p) b.stream(p, 8 + d, 200 + d, 0, 0, 1u << d);
}

// Background frames on a port from one time to another at a share of the line, skipping slots the
// caller keeps free.
void background(Bench &b, int port, int64_t from, int64_t until, double load, unsigned min_len, unsigned max_len,
                const std::function<bool(int64_t, int64_t)> &busy = {}) {
  std::uniform_int_distribution<unsigned> length(min_len, max_len);
  std::uniform_int_distribution<int> dest(1, kPorts - 1);
  int64_t at = from;
  while (at < until) {
    unsigned n = length(b.rng);
    int64_t span = int64_t(n + 20) * kTickFs;
    if (busy && busy(at, at + span + 8 * kTickFs)) {
      at += 100 * kTickFs;
      continue;
    }
    int d = (port + dest(b.rng)) % kPorts;
    b.send_at_fs(port, frame(200 + d, 0, n, uint8_t(d)), at).tag = "background";
    at += int64_t(double(span) / load);
  }
}

void finish(Bench &b, const std::vector<int> &counter_ports = {}) {
  b.drain();
  if (!counter_ports.empty()) b.read_counters(counter_ports);
  b.end();
}

uint64_t ticks_of(uint64_t ns) { return ns / kTickNs; }

// 9. FIRST QSPI TRANSACTION
struct QspiFirst : Scenario {
  void start(Bench &b) override {
    b.power_up();
    b.wait_ns(5000);
    b.read(kRegId, 1, [&b](const HostResult &r) {
      if (r.attempts != 1) b.fail("first read after power-up needed " + std::to_string(r.attempts) + " attempts");
      if (r.data[0] != kIdValue) b.fail("first read after power-up returned a wrong ID");
    }, 0);
    b.status([&b](const HostResult &r) {
      if ((r.status[0] & 0xFD) != 0x01) b.fail("status command byte " + std::to_string(r.status[0]) + ", expected ready");
    });
    b.expect_reg(kRegVersion, 0x00010000, 0xFFFFFFFF, "VERSION");
    b.write(kRegScratch, 0xA5C3F00F);
    b.expect_reg(kRegScratch, 0xA5C3F00F, 0xFFFFFFFF, "SCRATCH after write");
    b.write_block(kRegScratch, {0x12345678});
    b.read(kRegId, 3, [&b](const HostResult &r) {
      if (r.data[0] != kIdValue || r.data[1] != 0x00010000 || r.data[2] != 0x12345678)
        b.fail("burst read of ID, VERSION and SCRATCH wrong");
    });
    b.expect_reg(kRegCtDelay, kCtDelayReset, 0xFFFF, "CT_DELAY reset value");
    b.end();
  }
};

// 1. SCHEDULED FRAMES AT EVERY PHASE OF THEIR WINDOW
struct SchedPhase : Scenario {
  explicit SchedPhase(bool full) : cycles(full ? 20 : 2) {}
  int cycles;
  static constexpr uint32_t kOpen = 2000, kClose = 14000;

  void start(Bench &b) override {
    bring_up(b);
    for (int i = 0; i < 4; i++) b.stream(kPairs[i][0], 0, 100 + i, 7, 3, 1u << kPairs[i][1], kOpen, kClose);
    open_schedule(b);
    b.then([this, &b] {
      std::uniform_int_distribution<unsigned> length(64, 300);
      uint64_t first = b.next_cycle_tick(b.now_tick + 500, 0);
      for (int c = 0; c < cycles; c++) {
        for (int i = 0; i < 4; i++) {
          // frames of random length back to back with gaps, the SFD walking through the tick
          std::uniform_int_distribution<unsigned> gap(0, 200);
          uint32_t phase = kOpen + gap(b.rng);
          for (int j = 0;; j++) {
            unsigned n = length(b.rng);
            if (phase + 8 * (n + 1) >= kClose) n = 64;
            if (phase + 8 * (n + 1) >= kClose) break;
            uint64_t tick = first + uint64_t(c) * ticks_of(kCycle) + ticks_of(phase);
            int64_t offset = int64_t((j * 1237 + i * 3001) % 8000) * 1000;
            b.send_at_tick(kPairs[i][0], frame(100 + i, 7, n), tick, offset).tag = "phase";
            phase += 8 * (n + 8 + 12 + 1) + gap(b.rng);
          }
        }
      }
    });
    finish(b, {1, 3, 5, 7});
  }
};

// 2. MINIMUM FRAMES AT LINE RATE, ALL TO ALL
struct LineRate : Scenario {
  explicit LineRate(bool full) : count(full ? 2000 : 60) {}
  int count;

  void start(Bench &b) override {
    bring_up(b);
    for (int p = 0; p < kPorts; p++)
      for (int d = 0; d < kPorts; d++)
        if (d != p) b.stream(p, d, 200 + d, 0, 0, 1u << d);
    open_schedule(b);
    b.then([this, &b] {
      for (int p = 0; p < kPorts; p++)
        for (int i = 0; i < count; i++) {
          int d = (p + 1 + i % 7) % kPorts;
          b.send(p, frame(200 + d, 0, 64, uint8_t(d))).tag = "line-rate";
        }
    });
    finish(b, {0, 1, 2, 3, 4, 5, 6, 7});
  }
};

// 3. GUARD BAND AROUND A GATE CLOSE
struct GuardBand : Scenario {
  explicit GuardBand(bool full) : cycles(full ? 25 : 3) {}
  int cycles;
  // The class 0 run must hold a 1,518-byte frame with its guard terms (1,650 ticks), else such a
  // frame is never admitted and blocks its queue.
  static constexpr uint32_t kClassZeroOpen = 14000;

  void start(Bench &b) override {
    bring_up(b);
    b.stream(1, 0, 300, 0, 0, 1u << 2);
    b.stream(3, 0, 301, 0, 0, 1u << 2);
    b.stream(5, 0, 302, 7, 3, 1u << 2, 12000, kClassZeroOpen);
    b.write(port_reg(1, 2, 1), 120);
    b.write(port_reg(3, 2, 1), 120);
    b.write(kRegCycleTime, kCycle);
    for (int p = 0; p < kPorts; p++)
      if (p != 2) b.gate_table(p, {{kCycle, 0xFF}});
    b.gate_table(2, {{kClassZeroOpen, 0x01}, {kCycle - kClassZeroOpen, 0x08}});
    b.write_base(kStartNs);
    b.enable_schedule();
    b.guard_check = true;
    // the stream entries read back as written
    b.expect_reg(stream_reg(1, 0, 0), 0x80000000u | 300, 0x8000FFFF, "stream key of port 1");
    b.expect_reg(stream_reg(1, 0, 1), 1u << 2, 0x31FF, "stream action of port 1");
    b.expect_reg(stream_reg(3, 0, 0), 0x80000000u | 301, 0x8000FFFF, "stream key of port 3");
    b.then([this, &b] {
      std::uniform_int_distribution<unsigned> length(100, 1518);
      uint64_t first = b.next_cycle_tick(b.now_tick + 500, 0);
      // each source offers about 30% of the line, so the queue runs into every close
      for (int src : {1, 3}) {
        int64_t at = b.edge_fs(first);
        int64_t end = b.edge_fs(first + uint64_t(cycles) * ticks_of(kCycle));
        while (at < end) {
          unsigned n = length(b.rng);
          RxItem &item = b.send_at_fs(src, frame(src == 1 ? 300 : 301, 0, n, 2), at);
          item.tag = "guard";
          item.guard = true;
          at += int64_t(n + 20) * kTickFs * 10 / 3;
        }
      }
      // a scheduled frame released exactly at the class 0 close, on the first tick of the class 3 gate
      std::uniform_int_distribution<unsigned> short_length(64, 200);
      for (int c = 0; c < cycles; c++)
        b.send_at_tick(5, frame(302, 7, short_length(b.rng), 2),
                       first + uint64_t(c) * ticks_of(kCycle) + ticks_of(kClassZeroOpen) - kCtDelayReset)
            .tag = "release at close";
    });
    finish(b, {1, 2, 3, 5});
  }
};

// 4. FRAMES ON BOTH SIDES OF EVERY WINDOW EDGE
struct WindowEdges : Scenario {
  static constexpr uint32_t kCycleEdges = 10000, kOpen = 2000, kClose = 6000;
  static constexpr unsigned kLength = 100;

  void start(Bench &b) override {
    bring_up(b);
    for (int i = 0; i < 4; i++) b.stream(kPairs[i][0], 0, 400 + i, 6, 3, 1u << kPairs[i][1], kOpen, kClose);
    open_schedule(b, kCycleEdges);
    b.then([&b] {
      struct Case {
        const char *tag;
        int64_t tick;                     // SFD tick relative to the cycle start
      };
      const int64_t open = ticks_of(kOpen), close = ticks_of(kClose);
      const int64_t last_whole = close - 1 - kLength;
      const Case cases[] = {
          {"open-2", open - 2},          {"open-1", open - 1},          {"open", open},
          {"open+1", open + 1},          {"end-1", last_whole - 1},     {"end", last_whole},
          {"end+1", last_whole + 1},     {"end+2", last_whole + 2},     {"close-1", close - 1},
          {"close", close},              {"close+1", close + 1},        {"open+2", open + 2},
      };
      uint64_t first = b.next_cycle_tick(b.now_tick + 500, 0);
      int n = int(sizeof cases / sizeof cases[0]);
      for (int k = 0; k < n; k++)
        for (int i = 0; i < 4; i++) {
          const Case &c = cases[(k + 3 * i) % n];
          uint64_t tick = first + uint64_t(k) * ticks_of(kCycleEdges) + uint64_t(c.tick);
          b.send_at_tick(kPairs[i][0], frame(400 + i, 6, kLength), tick).tag = c.tag;
        }
    });
    finish(b, {1, 3, 5, 7, 0, 2, 4, 6});
  }
};

// 5. SCHEDULED COMMAND BEHIND THREE VIDEO FRAMES, AND A FOUR-PORT STREAM
struct VideoBlocking : Scenario {
  explicit VideoBlocking(bool full) : rounds(full ? 20 : 3) {}
  int rounds;

  void start(Bench &b) override {
    bring_up(b);
    for (int v = 0; v < 3; v++) b.stream(5, v, 500 + v, 0, 0, 1u << v);
    b.stream(5, 3, 510, 7, 3, (1u << 3) | (1u << 4) | (1u << 6) | (1u << 7), 0, kCycle);
    open_schedule(b);
    b.then([this, &b] {
      for (int r = 0; r < rounds; r++) {
        for (int v = 0; v < 3; v++) b.send(5, frame(500 + v, 0, 1500, uint8_t(v))).tag = "video";
        b.send(5, frame(510, 7, 64)).tag = "command";
        b.send(5, frame(510, 7, 300)).tag = "command";
      }
    });
    finish(b, {5, 3, 4, 6, 7});
  }
};

// 6. CONGESTED BEST-EFFORT EGRESS WITH SCHEDULED TRAFFIC FROM THE SAME INGRESS
struct Congestion : Scenario {
  explicit Congestion(bool full) : duration_us(full ? 600 : 120) {}
  int duration_us;

  void start(Bench &b) override {
    bring_up(b);
    b.stream(1, 0, 600, 0, 0, 1u << 2);
    b.stream(1, 1, 601, 0, 0, 1u << 5);
    b.stream(1, 2, 602, 7, 3, 1u << 4, 0, kCycle);
    b.stream(3, 0, 603, 0, 0, 1u << 2);
    open_schedule(b);
    b.then([this, &b] {
      int64_t t0 = b.edge_fs(b.now_tick + 200);
      int64_t end = t0 + int64_t(duration_us) * 1000 * kFsPerNs;
      for (int64_t at = t0; at < end; at += 1020 * kTickFs) b.send_at_fs(3, frame(603, 0, 1000, 2), at).tag = "flood";
      // port 1: best effort to the congested port and to a free one, and a scheduled frame every cycle
      int i = 0;
      for (int64_t at = t0; at < end; i++) {
        if (i % 8 == 7) {
          b.send_at_fs(1, frame(602, 7, 128, 4), at).tag = "scheduled";
          at += 148 * kTickFs;
        } else if (i % 2) {
          b.send_at_fs(1, frame(601, 0, 600, 5), at).tag = "free";
          at += 620 * kTickFs;
        } else {
          b.send_at_fs(1, frame(600, 0, 1000, 2), at).tag = "congested";
          at += 1020 * kTickFs;
        }
      }
    });
    finish(b, {1, 3, 4, 5});
  }
};

// 7. SECDED ERRORS INJECTED INTO A CUT-THROUGH FRAME
struct Ecc : Scenario {
  void start(Bench &b) override {
    bring_up(b);
    b.stream(0, 0, 700, 7, 3, 1u << 3, 0, kCycle);
    b.stream(0, 1, 701, 0, 0, 1u << 3);
    open_schedule(b);
    // each frame starts 1 us into a cycle, so a 1,000-byte frame ends well before the window close
    auto send = [&b](unsigned vid, unsigned pcp, unsigned length, const char *tag, int ecc) {
      b.then([&b, vid, pcp, length, tag, ecc] {
        uint64_t at = b.next_cycle_tick(b.now_tick + 100, 1000);
        RxItem &item = b.send_at_tick(0, frame(vid, pcp, length, 3), at);
        item.tag = tag;
        item.ecc = ecc;
      });
      b.drain(5000);
    };
    auto inject = [&b](int mode, int word) {
      b.write(port_reg(0, 2, 2), uint32_t(word) << 4 | uint32_t(mode));
      b.wait_ns(2000);
    };
    send(700, 7, 400, "clean", 0);
    inject(1, 40);
    send(700, 7, 1000, "single", 1);
    inject(2, 40);
    send(700, 7, 1000, "double", 2);
    inject(1, 60);
    send(701, 0, 1000, "single-sf", 1);
    inject(2, 60);
    send(701, 0, 1000, "double-sf", 2);
    b.expect_reg(kRegError, 1u << 4, 1u << 4, "ERROR bit 4 after an uncorrectable error");
    finish(b, {0, 3});
  }
};

// 8. TIME STEPS WHILE SCHEDULED FRAMES WAIT FOR RELEASE
struct TimeStep : Scenario {
  void start(Bench &b) override {
    bring_up(b);
    b.write(kRegCtDelay, 240);
    for (int i = 0; i < 4; i++) b.stream(kPairs[i][0], 0, 800 + i, 7, 3, 1u << kPairs[i][1], 0, kCycle);
    open_schedule(b);
    for (int64_t step : {1200000ll, -1200000ll, 35000ll}) {
      b.write_block(kRegStepLo, {uint32_t(uint64_t(step)), uint32_t(uint64_t(step) >> 32)});
      auto last = std::make_shared<uint64_t>(0);
      b.then([&b, last] {
        // frames up to just before the step, each waiting 1.92 us for its release
        uint64_t t = b.now_tick + 100;
        for (int k = 0; k < 12; k++)
          for (int i = 0; i < 4; i++) {
            uint64_t tick = t + uint64_t(k) * 240 + uint64_t(i);
            b.send_at_tick(kPairs[i][0], frame(800 + i, 7, 200), tick).tag = "in-flight";
            *last = std::max(*last, tick + 4);
          }
      });
      b.then([&b, last] { b.wait_tick(*last); });
      b.write(kRegStepGo, 1, [&b](const HostResult &r) {
        b.model.time().unknown(r.tick_start);
        b.info("step written from tick " + std::to_string(r.tick_start) + " to " + std::to_string(r.tick_end));
      });
      b.wait_ns(3000);
      b.capture_time();
      b.then([&b] {
        for (int i = 0; i < 4; i++)
          for (int k = 0; k < 6; k++) b.send(kPairs[i][0], frame(800 + i, 7, 300)).tag = "after-step";
      });
      b.drain(3000);
    }
    finish(b, {1, 3, 5, 7});
  }
};

// RECEIVE CLOCK STOPPED AND RESTARTED IN MID-FRAME
struct RxClockStop : Scenario {
  void start(Bench &b) override {
    bring_up(b);
    all_to_all_streams(b);
    b.stream(3, 0, 950, 7, 3, 1u << 4, 0, kCycle);
    open_schedule(b);
    b.then([&b] {
      int64_t t0 = b.edge_fs(b.now_tick + 300);
      int64_t t1 = t0 + 60000 * kFsPerNs;
      for (int p = 0; p < kPorts; p++)
        if (p != 3) background(b, p, t0, t1, 0.6, 64, 600);
      // port 3: frames, a stop inside a store-and-forward frame, frames, a stop inside a scheduled frame
      for (int i = 0; i < 6; i++) b.send_at_fs(3, frame(200 + 5, 0, 400, 5), t0 + i * 4000 * kFsPerNs).tag = "before";
      RxItem &cut = b.send_at_fs(3, frame(200 + 6, 0, 1000, 6), t0 + 25000 * kFsPerNs);
      cut.tag = "stopped";
      cut.stop_at = 300;
      cut.stop_fs = 5000 * kFsPerNs;
      for (int i = 0; i < 4; i++) b.send(3, frame(200 + 5, 0, 300, 5)).tag = "after";
      RxItem &sched = b.send(3, frame(950, 7, 800, 4));
      sched.tag = "stopped-ct";
      sched.stop_at = 500;
      sched.stop_fs = 3000 * kFsPerNs;
      for (int i = 0; i < 4; i++) b.send(3, frame(950, 7, 200, 4)).tag = "after-ct";
      b.stop_clock(3, 2000 * kFsPerNs);
      for (int i = 0; i < 4; i++) b.send(3, frame(200 + 2, 0, 64, 2)).tag = "after-idle-stop";
    });
    finish(b, {0, 1, 2, 3, 4, 5, 6, 7});
  }
};

// SCHEDULED FRAME BEHIND A LATE DROP
// A 200-byte scheduled frame is dropped as late behind a long store-and-forward frame on port 2, and a
// 64-byte one from another port follows with its release swept across the end of the discard.
struct DiscardSweep : Scenario {
  explicit DiscardSweep(bool full) : span(full ? 12 : 4) {}
  int span;
  static constexpr uint32_t kCycleSweep = 40000;
  // The first release of the frame from port 3 that leaves, counted from the SFD of the long frame at
  // the receive pins, in a traced run. The long frame's start moves by a few ticks from round to round.
  static constexpr int64_t kBoundary = 3151;

  void start(Bench &b) override {
    bring_up(b);
    all_to_all_streams(b);
    b.stream(1, 0, 420, 6, 3, 1u << 2, 0, kCycleSweep);
    b.stream(3, 0, 421, 6, 3, 1u << 2, 0, kCycleSweep);
    open_schedule(b, kCycleSweep);
    b.then([this, &b] {
      uint64_t first = b.next_cycle_tick(b.now_tick + 500, 0);
      for (int k = 0; k <= 2 * span; k++) {
        uint64_t at = first + uint64_t(k) * ticks_of(kCycleSweep) + 100;
        b.send_at_tick(5, frame(202, 0, 1500, 2), at).tag = "long";
        b.send_at_tick(1, frame(420, 6, 200, 2), at + 1600).tag = "dropped";
        uint64_t release = at + uint64_t(kBoundary + k - span);
        b.send_at_tick(3, frame(421, 6, 64, 2), release - b.model.ct_delay).tag = "behind";
      }
    });
    finish(b, {1, 2, 3, 5});
  }
};

// EACH DOMAIN RESET ALONE IN MID-TRAFFIC
struct DomainReset : Scenario {
  enum Kind { kCore, kTx, kRx } kind;
  explicit DomainReset(Kind k) : kind(k) {}
  static constexpr int kRxPortUnderReset = 6;

  // Background goes only to the odd ports, so no scheduled release meets a store-and-forward frame.
  void traffic(Bench &b, int64_t from, int64_t until) {
    std::uniform_int_distribution<unsigned> length(64, 1500);
    std::uniform_int_distribution<int> pick(0, 3);
    for (int p = 0; p < kPorts; p++) {
      for (int64_t at = from; at < until;) {
        unsigned n = length(b.rng);
        int d = 2 * pick(b.rng) + 1;
        if (d == p) continue;
        b.send_at_fs(p, frame(200 + d, 0, n, uint8_t(d)), at).tag = "background";
        at += int64_t(n + 20) * kTickFs * 2;
      }
    }
  }

  void start(Bench &b) override {
    bring_up(b);
    all_to_all_streams(b);
    // identical windows and tables in both banks, so the bank in force after a reset does not matter
    for (int bank = 0; bank < 2; bank++) {
      for (int i = 0; i < 4; i++) b.stream(kPairs[i][0], 0, 960 + i, 7, 3, 1u << kPairs[i][1], 0, kCycle);
      b.all_gates_open(kCycle);
      if (bank == 0) {
        b.write_base(kStartNs);
        b.enable_schedule();
      }
    }
    auto sched_frames = [&b](int count) {
      for (int i = 0; i < 4; i++)
        for (int k = 0; k < count; k++) b.send(kPairs[i][0], frame(960 + i, 7, 128)).tag = "scheduled";
    };
    b.then([this, &b, sched_frames] {
      int64_t t0 = b.edge_fs(b.now_tick + 300);
      traffic(b, t0, t0 + 30000 * kFsPerNs);
      if (kind != kTx) sched_frames(10);
    });
    b.wait_ns(12000);

    auto window = std::make_shared<int64_t>(0);
    if (kind == kCore) {
      b.write(kRegControl, 1u << 0, [window](const HostResult &r) { *window = r.fs_start; });
      b.wait_ready(400);
      b.then([&b, window] { b.disturb(Disturbance::kCore, -1, *window, b.now_fs + 1000 * kFsPerNs, "core reset"); });
    } else if (kind == kTx) {
      b.write(kRegControl, 1u << 1, [&b, window](const HostResult &r) {
        *window = r.fs_start;
        b.model.time().unknown(r.tick_start);
        b.model.sched_disable(r.tick_start, r.tick_end + 125);
      });
      poll_status_bit(b, 1, 200);
      b.then([&b, window] { b.disturb(Disturbance::kTx, -1, *window, b.now_fs + 1000 * kFsPerNs, "clk_tx reset"); });
    } else {
      b.write(kRegControl, 1u << (8 + kRxPortUnderReset), [&b](const HostResult &r) {
        b.disturb(Disturbance::kRxPort, kRxPortUnderReset, r.fs_start, r.fs_end + 1000 * kFsPerNs, "receive reset");
      });
    }
    // an access right after the reset has ended
    b.expect_reg(kRegId, kIdValue, 0xFFFFFFFF, "ID right after the reset");
    b.write(kRegScratch, 0x5AA5F00F);
    b.expect_reg(kRegScratch, 0x5AA5F00F, 0xFFFFFFFF, "SCRATCH right after the reset");
    if (kind == kTx) {
      b.set_time(kStartNs + 100000000ull);
      b.enable_schedule();
    }
    b.then([this, &b, sched_frames] {
      int64_t t0 = b.now_fs + 200 * kFsPerNs;
      traffic(b, t0, t0 + 20000 * kFsPerNs);
      sched_frames(10);
    });
    finish(b);
  }

  static void poll_status_bit(Bench &b, int bit, int polls) {
    b.read(kRegStatus, 1, [&b, bit, polls](const HostResult &r) {
      if ((r.data[0] >> bit) & 1) return;
      if (polls <= 0) {
        b.fail("STATUS bit " + std::to_string(bit) + " never came back");
        return;
      }
      poll_status_bit(b, bit, polls - 1);
    });
  }
};

// TABLE SWAP UNDER TRAFFIC
// Stream A moves its window, stream B keeps one that ends with the cycle, so frames accepted in the
// last microsecond before the swap are released under the old gates. The new gates close class 3 for
// the first 1.5 us of the cycle. Best-effort load runs through the swap on the other ports.
struct TableSwap : Scenario {
  static constexpr uint32_t kNewCycle = 25000;

  void tables(Bench &b, uint32_t cycle, uint32_t a_open, uint32_t a_close, bool close_start) {
    b.stream(1, 0, 970, 7, 3, 1u << 2, a_open, a_close);
    b.stream(3, 0, 971, 7, 3, 1u << 4, 16000, 20000);
    b.write(kRegCycleTime, cycle);
    for (int p = 0; p < kPorts; p++) {
      if (close_start)
        b.gate_table(p, {{1500, 0x07}, {cycle - 1500, 0xFF}});
      else
        b.gate_table(p, {{cycle, 0xFF}});
    }
  }

  void start(Bench &b) override {
    bring_up(b);
    for (int p : {0, 5, 6, 7})
      for (int d : {0, 5, 6, 7})
        if (d != p) b.stream(p, 8 + d, 200 + d, 0, 0, 1u << d);
    tables(b, kCycle, 2000, 8000, false);
    b.write_base(kStartNs);
    b.enable_schedule();
    tables(b, kNewCycle, 10000, 16000, true);

    auto swap_tick = std::make_shared<uint64_t>(0);
    b.then([&b, swap_tick] {
      uint64_t now = *b.model.time().ptp_ns(b.now_tick);
      uint64_t at = now + 60000;
      b.write_block(kRegSwapLo, {uint32_t(at), uint32_t(at >> 32)});
      b.write(kRegSwapCtrl, 1, [&b, at, swap_tick](const HostResult &r) {
        auto t = b.model.request_swap(at, r.tick_start, r.tick_end + 125);
        if (!t) b.fail("swap time chosen inside the uncertainty of the request");
        *swap_tick = t.value_or(0);
        b.info("swap expected at tick " + std::to_string(*swap_tick));

        uint64_t swap = *swap_tick;
        uint64_t old_cycle = ticks_of(kCycle), new_cycle = ticks_of(kNewCycle);
        int64_t t0 = b.edge_fs(b.now_tick + 200), t1 = b.edge_fs(swap + 3 * new_cycle);
        for (int p : {0, 5, 6, 7}) {
          std::uniform_int_distribution<unsigned> length(64, 1518);
          std::uniform_int_distribution<int> pick(0, 2);
          const int dests[4][3] = {{5, 6, 7}, {0, 6, 7}, {0, 5, 7}, {0, 5, 6}};
          int row = p == 0 ? 0 : p - 4;
          for (int64_t at_fs = t0; at_fs < t1;) {
            unsigned n = length(b.rng);
            int d = dests[row][pick(b.rng)];
            b.send_at_fs(p, frame(200 + d, 0, n, uint8_t(d)), at_fs).tag = "background";
            at_fs += int64_t(n + 20) * kTickFs * 5 / 4;
          }
        }
        for (int c = -3; c < 3; c++) {
          bool old = c < 0;
          uint64_t start = old ? swap - uint64_t(-c) * old_cycle : swap + uint64_t(c) * new_cycle;
          for (uint32_t phase : {2000u, 4000u, 6400u, 10000u, 13000u, 14400u})
            b.send_at_tick(1, frame(970, 7, 150), start + ticks_of(phase)).tag = old ? "A old" : "A new";
          for (uint32_t phase : {16000u, 18000u, 19100u, 19850u})
            b.send_at_tick(3, frame(971, 7, phase > 19000 ? 64 : 100), start + ticks_of(phase)).tag =
                old ? "B old" : "B new";
        }
      });
      b.expect_reg(kRegSwapCtrl, 1, 1, "swap pending");
      // a second request is refused and a shadow write is dropped while one is pending
      b.write(kRegSwapCtrl, 1);
      b.expect_reg(kRegError, 1u << 2, 1u << 2, "second swap request refused");
      b.write(cycle_reg(2, 0, 0), 1234);
      b.expect_reg(kRegError, 1u << 3, 1u << 3, "shadow write dropped while pending");
      b.then([&b, swap_tick] { b.wait_tick(*swap_tick + 200); });
      b.then([&b] { b.model.swap_pending = false; });
      b.expect_reg(kRegSwapCtrl, 0x2, 0x3, "swap done");
    });
    finish(b, {1, 3, 2, 4});
  }
};

// HOLDOVER: THE HOST STOPS WRITING THE INCREMENT
struct Holdover : Scenario {
  void start(Bench &b) override {
    bring_up(b);
    for (int i = 0; i < 4; i++) b.stream(kPairs[i][0], 0, 980 + i, 7, 3, 1u << kPairs[i][1], 4000, 12000);
    open_schedule(b);
    // 8 ns plus about 12 ppm, then silence for longer than one holdover unit of 65,536 ticks
    b.set_increment(8, 0x0000C800);
    b.write(kRegHoldover, 1);
    b.expect_reg(kRegStatus, 0, 1u << 3, "no holdover while the host writes");
    b.then([&b] {
      uint64_t first = b.next_cycle_tick(b.now_tick + 300, 0);
      for (int c = 0; c < 30; c++)
        for (int i = 0; i < 4; i++)
          for (uint32_t phase : {3992u, 4000u, 8000u, 11992u - 8 * 101, 11992u})
            b.send_at_tick(kPairs[i][0], frame(980 + i, 7, 100), first + uint64_t(c) * ticks_of(kCycle * 1) + ticks_of(phase))
                .tag = "holdover";
    });
    b.wait_ns(600000);
    b.expect_reg(kRegStatus, 1u << 3, 1u << 3, "holdover flag after the interval");
    finish(b, {1, 3, 5, 7});
  }
};

// LAUNCHER MIX OVER LINE-RATE BACKGROUND
struct LauncherMix : Scenario {
  explicit LauncherMix(bool full) : cycles(full ? 40 : 4) {}
  int cycles;
  static constexpr uint32_t kCmdOpen = 1000, kCmdClose = 3000;

  void start(Bench &b) override {
    bring_up(b);
    all_to_all_streams(b);
    // commands: port 1 to 2 and 3, port 5 to 6 and 7
    b.stream(1, 0, 20, 7, 3, (1u << 2) | (1u << 3), kCmdOpen, kCmdClose);
    b.stream(5, 0, 21, 7, 3, (1u << 6) | (1u << 7), kCmdOpen, kCmdClose);
    // housekeeping, rate constrained: port 4 to 2, BAG 16 us
    b.stream(4, 0, 30, 4, 2, 1u << 2, 0, 0, 2000, 700);
    // video: port 0 to 3, class 1
    b.stream(0, 0, 40, 3, 1, 1u << 3, 0, 0, 0, 1522);
    // egress: class 3 alone around the released commands, the rest outside with the guard band
    b.write(kRegCycleTime, kCycle);
    for (int p = 0; p < kPorts; p++) b.gate_table(p, {{1500, 0x07}, {3000, 0x08}, {kCycle - 4500, 0x07}});
    b.write_base(kStartNs);
    b.enable_schedule();
    b.then([this, &b] {
      uint64_t first = b.next_cycle_tick(b.now_tick + 300, 0);
      int64_t t0 = b.edge_fs(first), t1 = b.edge_fs(first + uint64_t(cycles) * ticks_of(kCycle));
      auto command_slot = [&b, first](int64_t lo, int64_t hi) {
        int64_t cycle_fs = int64_t(kCycle) * kFsPerNs;
        int64_t base = b.edge_fs(first);
        int64_t in_lo = ((lo - base) % cycle_fs + cycle_fs) % cycle_fs;
        int64_t in_hi = in_lo + (hi - lo);
        return in_hi > int64_t(kCmdOpen - 400) * kFsPerNs && in_lo < int64_t(kCmdClose + 200) * kFsPerNs;
      };
      std::uniform_int_distribution<unsigned> cmd_len(64, 128), hk_len(100, 600);
      for (int c = 0; c < cycles; c++) {
        uint64_t start = first + uint64_t(c) * ticks_of(kCycle);
        b.send_at_tick(1, frame(20, 7, cmd_len(b.rng)), start + ticks_of(kCmdOpen + 200)).tag = "command";
        b.send_at_tick(5, frame(21, 7, cmd_len(b.rng)), start + ticks_of(kCmdOpen + 600)).tag = "command";
        // housekeeping every 10 us, so every other one breaks the BAG
        for (int h = 0; h < 2; h++)
          b.send_at_tick(4, frame(30, 4, hk_len(b.rng)), start + ticks_of(5000 + 10000 * h)).tag = "housekeeping";
        b.send_at_tick(0, frame(40, 3, 1500), start + ticks_of(6000)).tag = "video";
      }
      for (int p : {2, 3, 6, 7}) background(b, p, t0, t1, 0.6, 64, 200);
      for (int p : {1, 5}) background(b, p, t0, t1, 0.5, 64, 200, command_slot);
    });
    finish(b, {0, 1, 2, 3, 4, 5, 6, 7});
  }
};

// STORE-AND-FORWARD MULTICAST AT LINE RATE FROM ONE PORT
// Port 0 sends minimum frames back to back that miss its stream table, so every one goes to the
// default mask of ports 1 to 7, which carry nothing else. The checker takes its admission estimate
// from the pins, which would excuse a drop at a queue that the switch let fill. Every frame is
// therefore held to the model's bound for dedicated egress ports, and then every copy must leave.
struct SfMulticast : Scenario {
  explicit SfMulticast(bool full) : count(full ? 1600 : 300) {}
  int count;
  static constexpr unsigned kMask = 0xFE;
  static constexpr unsigned kVid = 700;           // in no stream table

  void start(Bench &b) override {
    bring_up(b);
    b.write(port_reg(0, 0, 1), kMask);
    open_schedule(b);
    b.then([this, &b] {
      for (int i = 0; i < count; i++) b.send(0, frame(kVid, 0, 64)).tag = "multicast";
    });
    b.drain();
    b.expect_reg(port_reg(0, 2, 0x11), 0, 0xFFFFFFFF, "port 0 frames dropped at the queue cap");
    b.expect_reg(port_reg(0, 2, 0x12), 0, 0xFFFFFFFF, "port 0 frames dropped for the reserve");
    b.then([&b] { check_copies(b); });
    b.read_counters({0, 1, 2, 3, 4, 5, 6, 7});
    b.end();
  }

  static void check_copies(Bench &b) {
    std::vector<SfArrival> arrivals;
    std::vector<const RxItem *> sent;
    for (const RxItem &item : b.items) {
      if (item.port != 0 || item.clock_stop) continue;
      if (!item.started) {
        b.fail("multicast frame " + std::to_string(item.id) + " was never sent");
        continue;
      }
      arrivals.push_back({item.sfd_tick, unsigned(item.bytes.size()), kMask});
      sent.push_back(&item);
    }

    // the model must admit every frame
    const PortConfig &pc = b.model.port[0];
    auto occupancy = dedicated_egress_occupancy(arrivals);
    unsigned worst = 0;
    for (size_t i = 0; i < sent.size(); i++)
      for (int e = 1; e < kPorts; e++) {
        worst = std::max(worst, occupancy[i][e].queue_hi);
        if (admission(occupancy[i][e], pc.cap, pc.reserve, nullptr) != Admit::kAdmit) {
          b.fail("multicast frame " + std::to_string(sent[i]->id) + ": the dedicated-egress bound does not admit it");
          return;
        }
      }

    // every copy on every port of the mask, once and in arrival order
    std::array<std::map<uint32_t, int>, kPorts> seen;
    std::array<std::vector<uint32_t>, kPorts> order;
    for (const TxRecord &r : b.tx) {
      auto id = frame_id(r.bytes);
      if (!id) continue;
      seen[r.port][*id]++;
      order[r.port].push_back(*id);
    }
    int lost = 0, doubled = 0, reordered = 0;
    for (int e = 1; e < kPorts; e++) {
      for (const RxItem *item : sent) {
        int n = seen[e].count(item->id) ? seen[e][item->id] : 0;
        lost += n == 0;
        doubled += n > 1;
      }
      for (size_t k = 1; k < order[e].size(); k++) reordered += order[e][k] < order[e][k - 1];
    }
    char text[200];
    std::snprintf(text, sizeof text, "multicast: %zu frames to ports 1 to 7, model bound %u cells a queue, copies lost "
                  "%d, sent twice %d, out of order %d", sent.size(), worst, lost, doubled, reordered);
    b.info(text);
    if (lost || doubled || reordered) b.fail(text);
  }
};

// SHORT CONFIGURATION FOR CI
struct CiSmoke : Scenario {
  void start(Bench &b) override {
    bring_up(b);
    all_to_all_streams(b);
    b.stream(1, 0, 990, 7, 3, 1u << 2, 2000, 6000);
    b.stream(7, 0, 991, 7, 3, 1u << 0, 2000, 6000);
    open_schedule(b, 10000);
    b.then([&b] {
      uint64_t first = b.next_cycle_tick(b.now_tick + 300, 0);
      int64_t t0 = b.edge_fs(first), t1 = t0 + 40000 * kFsPerNs;
      // short frames at window edges
      const int64_t edges[] = {249, 250, 251, 749 - 65, 749 - 64, 749 - 63, 749};
      int k = 0;
      for (int64_t e : edges) {
        uint64_t start = first + uint64_t(k++) * 1250;
        b.send_at_tick(1, frame(990, 7, 64), start + uint64_t(e)).tag = "edge";
        b.send_at_tick(7, frame(991, 7, 64), start + uint64_t(e)).tag = "edge";
      }
      // short best-effort frames among the others, with receive errors
      for (int p : {2, 3, 4, 5, 6}) background(b, p, t0, t1, 0.7, 64, 128);
      RxItem &bad = b.send_at_fs(3, frame(200 + 4, 0, 100, 4), t1 + 1000 * kFsPerNs);
      bad.bytes.back() ^= 0xFF;
      bad.tag = "bad FCS";
      RxItem &er = b.send_at_tick(1, frame(990, 7, 200), first + 10 * 1250 + 300);
      er.er_at = 120;
      er.tag = "RX_ER";
      RxItem &runt = b.send_at_fs(5, frame(200 + 6, 0, 60, 6), t1 + 1000 * kFsPerNs);
      runt.tag = "runt";
      // a receive clock stop in mid-frame
      RxItem &stall = b.send_at_fs(6, frame(200 + 2, 0, 900, 2), t1 + 2000 * kFsPerNs);
      stall.stop_at = 200;
      stall.stop_fs = 3000 * kFsPerNs;
      stall.tag = "stall";
      for (int i = 0; i < 5; i++) b.send(6, frame(200 + 2, 0, 64, 2)).tag = "after stall";
    });
    b.wait_ns(30000);
    // a receive reset of port 4 in mid-traffic, with an access right after it
    b.write(kRegControl, 1u << (8 + 4), [&b](const HostResult &r) {
      b.disturb(Disturbance::kRxPort, 4, r.fs_start, r.fs_end + 1000 * kFsPerNs, "receive reset");
    });
    b.expect_reg(kRegScratch, 0, 0, "access after the receive reset");
    finish(b, {0, 1, 2, 3, 4, 5, 6, 7});
  }
};

// PPS_OUT AT EACH SECOND, AND PPS_IN
// The time is set 30 us short of a second. The full run takes the pulse to its end at 255 ns a tick
// and then steps to 30 us short of the next second, because a step while the pulse is high has no
// stated outcome.
struct Pps : Scenario {
  explicit Pps(bool full) : full_run(full) {}
  bool full_run;
  static constexpr uint64_t kSecond = 1000000000ull;
  static constexpr uint64_t kPulse = 100000000ull;
  static constexpr uint64_t kLead = 30000;

  static void wait_ptp(Bench &b, uint64_t ns) {
    b.then([&b, ns] {
      auto t = b.tick_of_ptp(ns);
      if (!t) {
        b.fail("PTP time " + std::to_string(ns) + " ns is not reached in the known time line");
        return;
      }
      b.wait_tick(*t + 200);
    });
  }

  static void capture_in(Bench &b, const std::string &what) {
    auto rise = std::make_shared<uint64_t>(0);
    b.then([&b] { b.wait_tick(b.now_tick + 20); });
    b.wait_ns(3.0);
    b.pps_in_pulse(1000, [rise](const HostResult &r) { *rise = r.tick_start; });
    b.wait_ns(2000);
    b.read(kRegPpsInLo, 2, [&b, rise, what](const HostResult &r) {
      uint64_t got = uint64_t(r.data[0]) | uint64_t(r.data[1]) << 32;
      std::string accepted;
      auto found = b.pps_in_band(*rise, got, accepted);
      if (!found)
        b.fail("PPS_IN at " + what + ": captured " + std::to_string(got) + " ns, expected one of" + accepted);
      else
        b.info("PPS_IN at " + what + ": rose in tick " + std::to_string(*rise) + ", captured the time of tick +" +
               std::to_string(*found));
    });
    b.then([&b, what] {
      if (b.pin_level(b.irq_edges, b.now_fs, 0) != 0) b.fail("HOST_IRQ_N not low after PPS_IN at " + what);
    });
    b.expect_reg(kRegIrqStatus, 1u << 1, 1u << 1, "IRQ_STATUS bit 1 after PPS_IN");
    b.write(kRegIrqStatus, 1u << 1);
    b.wait_ns(500);
    b.then([&b, what] {
      if (b.pin_level(b.irq_edges, b.now_fs, 0) != 1) b.fail("HOST_IRQ_N still low after IRQ_STATUS was cleared at " + what);
    });
  }

  void start(Bench &b) override {
    drift(b);
    b.power_up();
    b.wait_ns(2000);
    b.wait_ready();
    b.expect_reg(kRegId, kIdValue, 0xFFFFFFFF, "ID after power-up");
    b.write(kRegIrqMask, 1u << 1);
    b.set_time(3 * kSecond - kLead);
    b.then([&b] {
      b.pps_check_from = b.now_tick;
      b.expect_pps(1, 3 * kSecond, "3 s");
    });
    capture_in(b, "8 ns a tick");
    wait_ptp(b, 3 * kSecond);
    if (!full_run) {
      b.end();
      return;
    }

    b.set_increment(255, 0);
    b.then([&b] { b.expect_pps(0, 3 * kSecond + kPulse, "end of the 3 s pulse"); });
    capture_in(b, "255 ns a tick");
    wait_ptp(b, 3 * kSecond + kPulse);
    b.set_increment(8, 0);
    b.then([&b] {
      uint64_t now = b.model.time().ptp_ns(b.now_tick).value_or(0);
      b.step_time(int64_t(4 * kSecond - kLead) - int64_t(now));
      b.then([&b] { b.expect_pps(1, 4 * kSecond, "4 s, after a step"); });
      wait_ptp(b, 4 * kSecond);
    });
    b.end();
  }
};

// MDIO ON BOTH MASTERS
// Reads and writes against the PHY models, a read of an address no PHY answers, both masters at once, a
// start while busy and the two operations that must be ignored.
struct Mdio : Scenario {
  void start(Bench &b) override {
    b.power_up();
    b.wait_ns(2000);
    b.wait_ready();
    for (int bus : {0, 1}) {
      int phy = bus ? 5 : 2;
      b.mdio(bus, kMdioRead, phy, 3);
      b.mdio(bus, kMdioWrite, phy, 9, 0x5A3C);
      b.mdio(bus, kMdioRead, phy, 9);
      b.mdio(bus, kMdioWrite, phy, 31, 0x8001);
      b.mdio(bus, kMdioRead, phy, 31);
      b.mdio(bus, kMdioRead, bus ? 1 : 12, 0);
    }

    // both masters at once
    b.mdio_start(0, kMdioWrite, 0, 4, 0x0F0F);
    b.mdio_start(1, kMdioRead, 7, 17);
    b.mdio_result(0);
    b.mdio_result(1, {}, false);
    b.mdio(0, kMdioRead, 0, 4);

    // a start while busy is dropped, so the register keeps its value
    b.mdio_start(0, kMdioRead, 1, 2);
    b.write(kRegMdio, mdio_command(kMdioWrite, 1, 2, 0xDEAD));
    b.mdio_result(0);
    b.mdio(0, kMdioRead, 1, 2);

    // operations 00 and 11 start nothing
    b.write(kRegMdio + 0x10, mdio_command(0, 6, 1, 0x1234));
    b.expect_reg(kRegMdio + 0x10, 0, 1u << 31, "MDIO 1 busy after operation 00");
    b.write(kRegMdio + 0x10, mdio_command(3, 6, 1, 0x1234));
    b.expect_reg(kRegMdio + 0x10, 0, 1u << 31, "MDIO 1 busy after operation 11");
    b.mdio(1, kMdioRead, 6, 1);
    b.wait_ns(2000);
    b.end();
  }
};

// COUNTER DUMP, AND FORWARDING WITHOUT A SCHEDULE
// A few frames and every counter of the ports involved, printed, for reading a failing run. Without a
// schedule the gates are open, so store-and-forward frames pass and scheduled ones are DROP_NO_SCHED.
struct Diag : Scenario {
  explicit Diag(bool schedule) : with_schedule(schedule) {}
  bool with_schedule;

  void start(Bench &b) override {
    bring_up(b);
    b.stream(1, 0, 100, 7, 3, 1u << 2, 0, kCycle);
    b.stream(3, 0, 200, 0, 0, 1u << 4);
    if (with_schedule) open_schedule(b);
    b.then([&b] {
      for (int i = 0; i < 4; i++) {
        b.send(1, frame(100, 7, 200, 2)).tag = "scheduled";
        b.send(3, frame(200, 0, 200, 4)).tag = "store and forward";
      }
    });
    b.drain();
    for (int p : {1, 2, 3, 4}) {
      const struct {
        int unit, reg, count;
        const char *name;
      } blocks[] = {{0, 0x10, 3, "classifier"}, {0, 0x18, 8, "drops"}, {1, 0x00, 8, "receive"},
                    {2, 0x03, 1, "free cells"}, {2, 0x10, 7, "buffer"}, {3, 0x00, 6, "transmit"},
                    {4, 0x00, 3, "fabric"}};
      for (auto &k : blocks) {
        std::string name = k.name;
        b.read(port_reg(p, k.unit, k.reg), unsigned(k.count), [&b, p, name](const HostResult &r) {
          std::string line = "port " + std::to_string(p) + " " + name + ":";
          for (uint32_t v : r.data) line += " " + std::to_string(v);
          b.info(line);
        });
      }
    }
    b.end();
  }
};

// TESTBENCH STAND-IN LOOP
// Runs against the loop stand-in for switch_core only: every port to its neighbour, scheduled.
struct StubLoop : Scenario {
  explicit StubLoop(bool full) : count(full ? 200 : 24) {}
  int count;

  void start(Bench &b) override {
    bring_up(b);
    // one long cycle, so no frame meets a window close
    for (int p = 0; p < kPorts; p++) b.stream(p, 0, 900 + p, 7, 3, 1u << (p ^ 1), 0, 400000);
    open_schedule(b, 400000);
    b.then([this, &b] {
      std::uniform_int_distribution<unsigned> length(64, 1500);
      std::uniform_int_distribution<int64_t> offset(0, 7999);
      for (int p = 0; p < kPorts; p++) {
        uint64_t tick = b.now_tick + 300;
        for (int i = 0; i < count; i++) {
          unsigned n = length(b.rng);
          b.send_at_tick(p, frame(900 + p, 7, n), tick, offset(b.rng) * 1000).tag = "loop";
          tick += n + 40 + 150;
        }
      }
    });
    finish(b);
  }
};

}  // namespace

std::unique_ptr<Scenario> make_g2w_latency(bool full);
std::unique_ptr<Scenario> make_g2w_close(bool full);
std::unique_ptr<Scenario> make_rtag_guard(bool full);
std::unique_ptr<Scenario> make_mc_loaded_port(bool full);
std::unique_ptr<Scenario> make_mc_loaded_three(bool full);
std::unique_ptr<Scenario> make_mc_backlog_all(bool full);
std::unique_ptr<Scenario> make_mc_closed_gates(bool full);
std::unique_ptr<Scenario> make_mc_long_stream(bool full);
std::unique_ptr<Scenario> make_mc_mid_stream(bool full);
std::unique_ptr<Scenario> make_mc_backlog_mid(bool full);
std::unique_ptr<Scenario> make_mc_backlog_long(bool full);
std::unique_ptr<Scenario> make_mc_loaded_for_good(bool full);
std::unique_ptr<Scenario> make_mc_class_order(bool full);
std::unique_ptr<Scenario> make_mc_idle_reserve(bool full);
std::unique_ptr<Scenario> make_mc_ring_burst(bool full);
std::unique_ptr<Scenario> make_mc_max_stream(bool full);
std::unique_ptr<Scenario> make_mc_backlog_max(bool full);
std::unique_ptr<Scenario> make_mc_two_sources(bool full);
std::unique_ptr<Scenario> make_short_cycle_open(bool full);
std::unique_ptr<Scenario> make_step_at_wrap(bool full);
std::unique_ptr<Scenario> frer_scenario(const std::string &name, bool full);
std::unique_ptr<Scenario> make_ppm_fast_sched(bool full);
std::unique_ptr<Scenario> make_priority_tag(bool full);
std::unique_ptr<Scenario> make_pps_in_reset(bool full);

void register_scenarios(std::map<std::string, ScenarioFactory> &list) {
  list["qspi_first"] = [](bool) { return std::make_unique<QspiFirst>(); };
  list["sched_phase"] = [](bool full) { return std::make_unique<SchedPhase>(full); };
  list["line_rate"] = [](bool full) { return std::make_unique<LineRate>(full); };
  list["guard_band"] = [](bool full) { return std::make_unique<GuardBand>(full); };
  list["window_edges"] = [](bool) { return std::make_unique<WindowEdges>(); };
  list["video_blocking"] = [](bool full) { return std::make_unique<VideoBlocking>(full); };
  list["congestion"] = [](bool full) { return std::make_unique<Congestion>(full); };
  list["ecc"] = [](bool) { return std::make_unique<Ecc>(); };
  list["time_step"] = [](bool) { return std::make_unique<TimeStep>(); };
  list["rx_clock_stop"] = [](bool) { return std::make_unique<RxClockStop>(); };
  list["discard_sweep"] = [](bool full) { return std::make_unique<DiscardSweep>(full); };
  list["reset_core"] = [](bool) { return std::make_unique<DomainReset>(DomainReset::kCore); };
  list["reset_tx"] = [](bool) { return std::make_unique<DomainReset>(DomainReset::kTx); };
  list["reset_rx"] = [](bool) { return std::make_unique<DomainReset>(DomainReset::kRx); };
  list["table_swap"] = [](bool) { return std::make_unique<TableSwap>(); };
  list["holdover"] = [](bool) { return std::make_unique<Holdover>(); };
  list["launcher_mix"] = [](bool full) { return std::make_unique<LauncherMix>(full); };
  list["ci_smoke"] = [](bool) { return std::make_unique<CiSmoke>(); };
  list["pps"] = [](bool full) { return std::make_unique<Pps>(full); };
  list["mdio"] = [](bool) { return std::make_unique<Mdio>(); };
  list["sf_multicast"] = [](bool full) { return std::make_unique<SfMulticast>(full); };
  list["g2w_latency"] = make_g2w_latency;
  list["g2w_close"] = make_g2w_close;
  list["rtag_guard"] = make_rtag_guard;
  list["mc_loaded_port"] = make_mc_loaded_port;
  list["mc_loaded_three"] = make_mc_loaded_three;
  list["mc_backlog_all"] = make_mc_backlog_all;
  list["mc_closed_gates"] = make_mc_closed_gates;
  list["mc_long_stream"] = make_mc_long_stream;
  list["mc_mid_stream"] = make_mc_mid_stream;
  list["mc_backlog_mid"] = make_mc_backlog_mid;
  list["mc_backlog_long"] = make_mc_backlog_long;
  list["mc_loaded_for_good"] = make_mc_loaded_for_good;
  list["mc_class_order"] = make_mc_class_order;
  list["mc_idle_reserve"] = make_mc_idle_reserve;
  list["mc_ring_burst"] = make_mc_ring_burst;
  list["mc_max_stream"] = make_mc_max_stream;
  list["mc_backlog_max"] = make_mc_backlog_max;
  list["mc_two_sources"] = make_mc_two_sources;
  list["short_cycle_open"] = make_short_cycle_open;
  list["step_at_wrap"] = make_step_at_wrap;
  list["ptp_host"] = ptp_host_scenario;
  list["diag"] = [](bool) { return std::make_unique<Diag>(true); };
  list["no_schedule"] = [](bool) { return std::make_unique<Diag>(false); };
  list["stub_loop"] = [](bool full) { return std::make_unique<StubLoop>(full); };
  list["cb_path_loss"] = [](bool full) { return frer_scenario("cb_path_loss", full); };
  list["cb_first_bad"] = [](bool full) { return frer_scenario("cb_first_bad", full); };
  list["cb_both_good"] = [](bool full) { return frer_scenario("cb_both_good", full); };
  list["cb_seq_wrap"] = [](bool full) { return frer_scenario("cb_seq_wrap", full); };
  list["cb_history_reset"] = [](bool full) { return frer_scenario("cb_history_reset", full); };
  list["cb_rep_window"] = [](bool full) { return frer_scenario("cb_rep_window", full); };
  list["ppm_fast_sched"] = make_ppm_fast_sched;
  list["priority_tag"] = make_priority_tag;
  list["pps_in_reset"] = make_pps_in_reset;
}

}  // namespace tb
