#include <cstdio>
#include <memory>

#include "bench.hpp"

namespace tb {

namespace {

// SETUP
constexpr uint64_t kEpochNs = 2000000000ull;
constexpr uint32_t kCycleNs = 20000;
constexpr uint64_t kCycleTicks = kCycleNs / kTickNs;
constexpr unsigned kSkewTicks = 200;            // longest command copy (134 bytes) plus 66, so no copy is held

// Redundant streams: the same entry on ports 0 and 4, role 2
struct Redundant {
  int entry;
  unsigned vid, pcp, tclass, mask;
  uint32_t open, close;
};

constexpr Redundant kStreamA = {5, 50, 7, 3, 1u << 2, 1000, 9000};     // port 0 sends first
constexpr Redundant kStreamB = {6, 51, 7, 3, 1u << 6, 1000, 9000};     // port 4 sends first
constexpr Redundant kStreamC = {7, 52, 0, 0, 1u << 3, 0, 0};           // store and forward
constexpr Redundant kStreamD = {9, 53, 6, 3, 1u << 2, 9000, 14000};    // scheduled, copies held

void power_on(Bench &b) {
  const double ppm[kPorts] = {-90, 55, 92, -35, 80, -92, 77, -63};
  for (int p = 0; p < kPorts; p++) b.set_ppm(p, ppm[p], 8.0);
  b.power_up();
  b.wait_ns(2000);
  b.wait_ready();
  b.expect_reg(kRegId, kIdValue, 0xFFFFFFFF, "ID after power-up");
  b.set_time(kEpochNs);
  b.then([&b] { b.pps_check_from = b.now_tick; });
}

void action(Bench &b, int port, int entry, unsigned tclass, unsigned mask, unsigned role) {
  b.write(stream_reg(port, entry, 1), role << 16 | (tclass & 3) << 12 | (mask & 0x1FF));
}

void redundant(Bench &b, const Redundant &s) {
  for (int port : {0, 4}) {
    b.stream(port, s.entry, s.vid, s.pcp, s.tclass, s.mask, s.open, s.close, 0, kMaxFrameRtag);
    action(b, port, s.entry, s.tclass, s.mask, kRoleEliminate);
  }
}

void replicated(Bench &b, int port, int entry, unsigned vid, unsigned mask, uint32_t open, uint32_t close) {
  b.stream(port, entry, vid, 7, 3, mask, open, close);
  action(b, port, entry, 3, mask, kRoleReplicate);
}

// Schedule from the epoch, every port open in every class unless given its own table.
void schedule(Bench &b, const std::map<int, std::vector<std::pair<uint32_t, uint8_t>>> &tables = {}) {
  b.write(kRegCycleTime, kCycleNs);
  for (int p = 0; p < kPorts; p++) {
    auto it = tables.find(p);
    b.gate_table(p, it == tables.end() ? std::vector<std::pair<uint32_t, uint8_t>>{{kCycleNs, 0xFF}} : it->second);
  }
  b.write_base(kEpochNs);
  b.enable_schedule();
}

FrameSpec command(const Redundant &s, unsigned length) {
  FrameSpec f;
  f.vid = s.vid;
  f.pcp = s.pcp;
  f.length = length;
  return f;
}

// One copy of a redundant frame: the R-tag after the 802.1Q tag, as the far switch sends it.
RxItem &copy_at(Bench &b, int port, const FrameSpec &spec, uint16_t seq, uint64_t tick, const std::string &tag) {
  RxItem &item = b.send_at_tick(port, spec, tick);
  item.bytes = insert_rtag(item.bytes, seq);
  item.tag = tag;
  return item;
}

void damage_fcs(RxItem &item) { item.bytes.back() ^= 0x5A; }

// Both copies of one number, the later one skew ticks behind.
void pair_at(Bench &b, const Redundant &s, int first, unsigned length, uint16_t seq, uint64_t tick, unsigned skew,
             const std::string &tag) {
  copy_at(b, first, command(s, length), seq, tick, tag + " first");
  copy_at(b, 4 - first, command(s, length), seq, tick + skew, tag + " second");
}

uint64_t first_cycle(Bench &b, uint64_t lead = 600) { return b.next_cycle_tick(b.now_tick + lead, 0); }

uint64_t at_phase(uint64_t cycle_tick, int cycle, uint32_t phase_ns) {
  return cycle_tick + uint64_t(cycle) * kCycleTicks + phase_ns / kTickNs;
}

void read_cb_counters(Bench &b) {
  auto keep = [&b](uint32_t base) {
    return [&b, base](const HostResult &r) {
      for (size_t i = 0; i < r.data.size(); i++) b.counter_values[base + uint32_t(i)] = r.data[i];
    };
  };
  b.read(kCbCounters, 8, keep(kCbCounters));
  b.read(kCbNumbered, 1, keep(kCbNumbered));
}

void wrap_up(Bench &b, const std::vector<int> &ports) {
  b.drain();
  read_cb_counters(b);
  b.read_counters(ports);
  b.end();
}

// CB_PATH_LOSS
// The launcher mix with its commands on two redundant streams. Stream A reaches ports 0 and 4 with
// port 0 first, stream B with port 4 first, and a command from port 1 is replicated to both. The path
// into port 0 then fails: its frames are cut at byte 40, then its receive clock stops inside a copy
// and stays off for two cycles, then it returns.
struct CbPathLoss : Scenario {
  explicit CbPathLoss(bool full) : healthy(full ? 10 : 2), cut(full ? 10 : 2), restored(full ? 10 : 2) {}
  int healthy, cut, restored;
  static constexpr int kStopCycles = 2;
  static constexpr unsigned kCutAt = 40;

  void start(Bench &b) override {
    power_on(b);
    redundant(b, kStreamA);
    redundant(b, kStreamB);
    replicated(b, 1, 0, 60, (1u << 0) | (1u << 4), 1000, 9000);
    // housekeeping port 5 to 7 with a 16 us BAG, video port 3 to 7, background among the odd ports
    b.stream(5, 0, 30, 4, 2, 1u << 7, 0, 0, 2000, 700);
    b.stream(3, 0, 40, 3, 1, 1u << 7, 0, 0, 0, 1522);
    for (int p = 0; p < kPorts; p++)
      for (int d : {1, 3, 5, 7})
        if (d != p) b.stream(p, 8 + d, 200 + d, 0, 0, 1u << d);
    // class 3 alone from 1.5 to 11 us on the command egresses, the other ports open throughout
    std::vector<std::pair<uint32_t, uint8_t>> commands = {{1500, 0x07}, {9500, 0x08}, {kCycleNs - 11000, 0x07}};
    schedule(b, {{0, commands}, {2, commands}, {4, commands}, {6, commands}});

    b.then([this, &b] {
      uint64_t first = first_cycle(b);
      int cycles = healthy + cut + kStopCycles + 1 + restored;
      std::uniform_int_distribution<unsigned> length(64, 128), hk(100, 600);
      uint16_t seq_a = 1000, seq_b = 2000;
      int stop_cycle = healthy + cut;
      for (int c = 0; c < cycles; c++) {
        bool severed = c >= healthy && c < stop_cycle;
        bool dark = c > stop_cycle && c <= stop_cycle + kStopCycles;
        const char *phase = c < healthy ? "healthy" : severed ? "cut" : c == stop_cycle ? "stop" : dark ? "dark" : "restored";
        auto on_port0 = [&](RxItem &item) {
          if (severed) item.bytes.resize(kCutAt);
          if (c == stop_cycle) {
            item.stop_at = 60;
            item.stop_fs = int64_t(kStopCycles) * kCycleNs * kFsPerNs;
          }
        };
        unsigned n = length(b.rng);
        // stream A: port 0 at 1.2 us, port 4 one skew later
        if (!dark) on_port0(copy_at(b, 0, command(kStreamA, n), seq_a, at_phase(first, c, 1200), std::string("A ") + phase));
        copy_at(b, 4, command(kStreamA, n), seq_a, at_phase(first, c, 1200) + kSkewTicks, std::string("A ") + phase);
        seq_a++;
        // stream B: port 4 at 4 us, port 0 one skew later
        n = length(b.rng);
        copy_at(b, 4, command(kStreamB, n), seq_b, at_phase(first, c, 4000), std::string("B ") + phase);
        if (!dark && c != stop_cycle) {
          RxItem &item = copy_at(b, 0, command(kStreamB, n), seq_b, at_phase(first, c, 4000) + kSkewTicks,
                                 std::string("B ") + phase);
          if (severed) item.bytes.resize(kCutAt);
        }
        seq_b++;
        FrameSpec out;
        out.vid = 60;
        out.pcp = 7;
        out.length = length(b.rng);
        b.send_at_tick(1, out, at_phase(first, c, 2000)).tag = "replicated";
        for (int h = 0; h < 2; h++) {
          FrameSpec f;
          f.vid = 30;
          f.pcp = 4;
          f.length = hk(b.rng);
          b.send_at_tick(5, f, at_phase(first, c, 5000 + 10000 * h)).tag = "housekeeping";
        }
        FrameSpec video;
        video.vid = 40;
        video.pcp = 3;
        video.length = 1500;
        b.send_at_tick(3, video, at_phase(first, c, 6000)).tag = "video";
        // background behind the commands of each port, to an odd port of its own
        const int dest[kPorts] = {1, 3, -1, -1, 5, 3, -1, 1};
        for (int p : {0, 1, 4, 5, 7}) {
          if (p == 0 && (dark || c == stop_cycle)) continue;
          uint32_t from = p == 5 ? 6000 : 7000;
          uint32_t until = p == 5 ? 13000 : 19000;
          for (uint32_t at = from; at < until;) {
            unsigned len = length(b.rng) + 72;
            FrameSpec f;
            f.vid = 200 + unsigned(dest[p]);
            f.length = len;
            f.dst_port = uint8_t(dest[p]);
            RxItem &item = b.send_at_tick(p, f, at_phase(first, c, at));
            item.tag = "background";
            if (p == 0 && severed) item.bytes.resize(kCutAt);
            at += (len + 20) * 8 * 2;
          }
        }
      }
    });
    wrap_up(b, {0, 1, 2, 3, 4, 5, 6, 7});
  }
};

// CB_FIRST_BAD
// The first copy of every number ends with a bad FCS and the second is good. Scheduled streams A and B
// keep their copies a skew apart at which none is held. Store-and-forward stream C keeps them 100
// ticks apart, so the second copy is held until the first one's bad end releases it.
struct CbFirstBad : Scenario {
  explicit CbFirstBad(bool full) : cycles(full ? 30 : 4) {}
  int cycles;

  void start(Bench &b) override {
    power_on(b);
    redundant(b, kStreamA);
    redundant(b, kStreamB);
    redundant(b, kStreamC);
    schedule(b);
    b.then([this, &b] {
      uint64_t first = first_cycle(b);
      std::uniform_int_distribution<unsigned> length(64, 128), stored(300, 1000);
      for (int c = 0; c < cycles; c++) {
        uint16_t seq = uint16_t(100 + c);
        unsigned n = length(b.rng);
        damage_fcs(copy_at(b, 0, command(kStreamA, n), seq, at_phase(first, c, 1200), "A bad"));
        copy_at(b, 4, command(kStreamA, n), seq, at_phase(first, c, 1200) + kSkewTicks, "A good");
        n = length(b.rng);
        damage_fcs(copy_at(b, 4, command(kStreamB, n), seq, at_phase(first, c, 4000), "B bad"));
        copy_at(b, 0, command(kStreamB, n), seq, at_phase(first, c, 4000) + kSkewTicks, "B good");
        n = stored(b.rng);
        damage_fcs(copy_at(b, 0, command(kStreamC, n), seq, at_phase(first, c, 9000), "C bad"));
        copy_at(b, 4, command(kStreamC, n), seq, at_phase(first, c, 9000) + 100, "C held");
      }
    });
    wrap_up(b, {0, 2, 3, 4, 6});
  }
};

// CB_BOTH_GOOD
// Both copies good: A and B a skew apart (the second is a duplicate), D 40 ticks apart with 300-byte
// frames (the second is held and discarded at the first one's commit), and C stored and held.
struct CbBothGood : Scenario {
  explicit CbBothGood(bool full) : cycles(full ? 30 : 4) {}
  int cycles;

  void start(Bench &b) override {
    power_on(b);
    for (const Redundant &s : {kStreamA, kStreamB, kStreamC, kStreamD}) redundant(b, s);
    schedule(b);
    b.then([this, &b] {
      uint64_t first = first_cycle(b);
      std::uniform_int_distribution<unsigned> length(64, 128), stored(300, 600);
      for (int c = 0; c < cycles; c++) {
        uint16_t seq = uint16_t(7 * c);
        pair_at(b, kStreamA, 0, length(b.rng), seq, at_phase(first, c, 1200), kSkewTicks, "A");
        pair_at(b, kStreamB, 4, length(b.rng), seq, at_phase(first, c, 4000), kSkewTicks, "B");
        pair_at(b, kStreamD, c % 2 ? 4 : 0, 300, seq, at_phase(first, c, 9400), 40, "D");
        pair_at(b, kStreamC, c % 2 ? 0 : 4, stored(b.rng), seq, at_phase(first, c, 12500), 100, "C");
      }
    });
    wrap_up(b, {0, 2, 3, 4, 6});
  }
};

// CB_SEQ_WRAP
// Stream A runs its numbers through 65,535 to 0 on both paths, and the command replicated from port 1
// starts at 65,532, so its R-tags wrap too.
struct CbSeqWrap : Scenario {
  explicit CbSeqWrap(bool full) : frames(full ? 40 : 12) {}
  int frames;
  static constexpr uint16_t kFirst = 65530;
  static constexpr uint16_t kReplicatedFirst = 65532;

  void start(Bench &b) override {
    power_on(b);
    redundant(b, kStreamA);
    replicated(b, 1, 3, 61, (1u << 0) | (1u << 2) | (1u << 4), 1000, 9000);
    b.write(cb_seq_addr(1, 3), kReplicatedFirst);
    b.expect_reg(cb_seq_addr(1, 3), kReplicatedFirst, 0xFFFF, "CB_SEQ written");
    schedule(b);
    b.then([this, &b] {
      uint64_t first = first_cycle(b);
      std::uniform_int_distribution<unsigned> length(64, 128);
      for (int c = 0; c < frames; c++) {
        pair_at(b, kStreamA, c % 3 ? 0 : 4, length(b.rng), uint16_t(kFirst + c), at_phase(first, c, 1200), kSkewTicks,
                "A");
        FrameSpec out;
        out.vid = 61;
        out.pcp = 7;
        out.length = length(b.rng);
        b.send_at_tick(1, out, at_phase(first, c, 5000)).tag = "replicated";
      }
    });
    b.drain();
    uint16_t last = uint16_t(kFirst + frames - 1);
    uint32_t history = frames >= 16 ? 0xFFFF : (1u << frames) - 1;
    b.expect_reg(cb_entry_addr(kStreamA.entry), last, 0x8000FFFF, "CB_ENTRY after the wrap");
    b.expect_reg(cb_entry_addr(kStreamA.entry) + 1, history, 0xFFFF, "CB_ENTRY_HIST after the wrap");
    b.expect_reg(cb_seq_addr(1, 3), uint16_t(kReplicatedFirst + frames), 0xFFFF, "CB_SEQ after the wrap");
    b.read_counters({0, 1, 2, 4});
    read_cb_counters(b);
    b.end();
  }
};

// CB_HISTORY_RESET
// Stream A passes a few numbers, then a number far outside the history is discarded as a rogue after a
// silence shorter than the reset time. After a silence longer than the reset time the entry reads as
// reset, and the stream restarts at an unrelated number that is accepted. The short run sets
// CB_RESET_INTERVAL to 2 (reset after 78.6 to 104.9 us), the full run keeps the default 26.
struct CbHistoryReset : Scenario {
  explicit CbHistoryReset(bool full)
      : interval(full ? kCbResetIntervalReset : 2), short_gap_ns(full ? 500000 : 20000),
        long_gap_ns(full ? 1500000 : 120000) {}
  unsigned interval;
  uint64_t short_gap_ns, long_gap_ns;

  void start(Bench &b) override {
    power_on(b);
    redundant(b, kStreamA);
    b.write(0x060001, interval);
    schedule(b);
    auto read_at = std::make_shared<std::vector<uint64_t>>();
    b.then([this, &b, read_at] {
      uint64_t tick = first_cycle(b);
      std::uniform_int_distribution<unsigned> length(64, 128);
      auto send = [&](uint16_t seq, const char *tag) {
        pair_at(b, kStreamA, 0, length(b.rng), seq, tick + 1200 / kTickNs, kSkewTicks, tag);
        tick += kCycleTicks;
      };
      for (uint16_t seq = 100; seq < 104; seq++) send(seq, "before");
      tick += short_gap_ns / kTickNs / kCycleTicks * kCycleTicks;
      send(30000, "rogue");
      send(104, "kept");
      send(105, "kept");
      read_at->push_back(tick);
      tick += long_gap_ns / kTickNs / kCycleTicks * kCycleTicks;
      read_at->push_back(tick - kCycleTicks / 2);
      for (uint16_t seq = 40000; seq < 40004; seq++) send(seq, "restarted");
    });
    b.then([&b, read_at] { b.wait_tick((*read_at)[0]); });
    b.expect_reg(cb_entry_addr(kStreamA.entry), 105, 0x8000FFFF, "CB_ENTRY before the long silence");
    b.then([&b, read_at] { b.wait_tick((*read_at)[1]); });
    b.expect_reg(cb_entry_addr(kStreamA.entry), 0x80000000, 0x80000000, "CB_ENTRY reset by the sweep");
    wrap_up(b, {0, 2, 4});
  }
};

// CB_REP_WINDOW
// A 1,522-byte frame from port 1, replicated to ports 0 and 4 and sent untagged to port 2, ends at
// its window close plus d ticks. On port 0 the class 3 gate stays open past the shifted close, so
// the deadline term decides. On ports 2 and 4 the gate closes at the shifted close, which for port 4
// is applied 6 ticks late.
struct CbRepWindow : Scenario {
  explicit CbRepWindow(bool full) : rounds(full ? 3 : 1) {}
  int rounds;
  static constexpr uint32_t kOpen = 2000, kClose = 16000;
  static constexpr unsigned kLength = 1522;

  void start(Bench &b) override {
    power_on(b);
    replicated(b, 1, 0, 62, (1u << 0) | (1u << 2) | (1u << 4), kOpen, kClose);
    uint32_t ct = kCtDelayReset * kTickNs;
    std::vector<std::pair<uint32_t, uint8_t>> shifted = {
        {kOpen + ct, 0x07}, {kClose - kOpen, 0x08}, {kCycleNs - kClose - ct, 0x07}};
    std::vector<std::pair<uint32_t, uint8_t>> late = {
        {kOpen + ct, 0x07}, {kCycleNs - kOpen - ct - 400, 0x08}, {400, 0x07}};
    schedule(b, {{0, late}, {2, shifted}, {4, shifted}});
    b.then([this, &b] {
      uint64_t first = first_cycle(b);
      int64_t last_whole = int64_t(kClose / kTickNs) - 1 - int64_t(kLength);
      int c = 0;
      for (int r = 0; r < rounds; r++)
        for (int d = -2; d <= 2; d++, c++) {
          FrameSpec f;
          f.vid = 62;
          f.pcp = 7;
          f.length = kLength;
          char tag[16];
          std::snprintf(tag, sizeof tag, "close%+d", d);
          b.send_at_tick(1, f, first + uint64_t(c) * kCycleTicks + uint64_t(last_whole + d)).tag = tag;
        }
    });
    wrap_up(b, {0, 1, 2, 4});
  }
};

}  // namespace

std::unique_ptr<Scenario> frer_scenario(const std::string &name, bool full) {
  if (name == "cb_path_loss") return std::make_unique<CbPathLoss>(full);
  if (name == "cb_first_bad") return std::make_unique<CbFirstBad>(full);
  if (name == "cb_both_good") return std::make_unique<CbBothGood>(full);
  if (name == "cb_seq_wrap") return std::make_unique<CbSeqWrap>(full);
  if (name == "cb_history_reset") return std::make_unique<CbHistoryReset>(full);
  if (name == "cb_rep_window") return std::make_unique<CbRepWindow>(full);
  return nullptr;
}

}  // namespace tb
