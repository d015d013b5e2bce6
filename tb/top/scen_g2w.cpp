#include <algorithm>
#include <cstdlib>
#include <cstdio>
#include <memory>

#include "bench.hpp"

namespace tb {

namespace {

// FABRIC STARTS SEEN BY THE GRANT PROBE
struct FabricStart {
  int port = 0, dest = 0, tclass = 0;
  bool sched = false;
  uint64_t tick = 0;                // tick in force at the core edge that registers the start
  int64_t fs = 0;
};

std::vector<FabricStart> &fabric_starts() {
  static std::vector<FabricStart> starts;
  return starts;
}

// ROUND LAYOUT
// A cycle holds eight rounds. In each, port 1 receives a 1,518-byte frame to port 7, a 64-byte frame to
// port 6 and a scheduled frame to port 5, in that order on its wire. The 64-byte frame waits for the class
// 0 gate of port 6 to open, so that its grant can fall while the cut-through reader is already busy with
// the scheduled frame behind it, and the long frame waits for port 7's gate, which opens a different time
// ahead of port 6's in each round. The fabric sees a gate opening at the next of its 32-tick gate updates,
// so a round is 2,497 ticks long, and the opening moves by one tick against those updates from round to
// round and by eight from cycle to cycle.
constexpr int kRounds = 8;
constexpr uint64_t kRoundTicks = 2497;
constexpr uint32_t kCycleNs = kRounds * kRoundTicks * kTickNs;
constexpr uint64_t kLongSfd = 40;
constexpr uint64_t kShortSfd = 1578;
constexpr uint64_t kLateShort = 200;
constexpr uint64_t kOpen6 = 1760;              // class 0 of port 6 opens, ticks into the round
constexpr uint64_t kLongHold = 300;            // port 7 closed for this long before its opening
constexpr int64_t kLongLead[kRounds] = {-8, 0, 4, 8, 16, 32, 64, 120};   // port 7 opens this far ahead of port 6
constexpr unsigned kLongLen = 1518, kShortLen = 64, kSchedLen = 400;
constexpr unsigned kVidSched = 610, kVidLong = 611, kVidShort = 612;
constexpr int kIngress = 1, kSchedEgress = 5, kShortEgress = 6, kLongEgress = 7;

// A grant counts as the design review's case when the scheduled frame is arriving at it and its cut-through
// reader has started, or starts while the first words are read, and the other store-and-forward reader
// started at most 100 ticks before it or so soon after it that both ask for their first words together.
constexpr int64_t kJustStartedTicks = 100, kStartedAfterTicks = 8, kCutThroughAfterTicks = 16;

uint64_t open_port7(int round) { return uint64_t(int64_t(kOpen6) - kLongLead[round]); }

// One 64-byte frame to port 6, with what the probe and the pins show for it.
struct ShortFrame {
  int slot = -1;                    // item
  int round = 0;
  bool loaded = true;
  uint64_t round_tick = 0;          // first tick of the round
  int tx = -1;
  int64_t grant = -1;               // index into fabric_starts()
  uint64_t first_symbol = 0;        // tick of the first preamble symbol at the pins
  int64_t figure = 0;               // ticks from the grant to the first preamble symbol
  int64_t after_open = 0;           // ticks from the class 0 opening of port 6 to the grant
  double figure_exact = 0;
  bool in_case = false;
  int64_t ct_offset = INT64_MIN;    // ticks from the start of the scheduled frame arriving at the grant
  int64_t long_offset = INT64_MAX;  // ticks from the nearest start of a long frame to the grant
};

class G2wBase : public Scenario {
 public:
  G2wBase(int loaded_cycles, bool close_case) : cycles(loaded_cycles), close(close_case) {}

  void start(Bench &b) override {
    fabric_starts().clear();
    bring_up(b);
    configure(b);
    b.then([this, &b] { traffic(b); });
    b.drain();
    b.then([this, &b] { evaluate(b); });
    b.read_counters({kIngress, kSchedEgress, kShortEgress, kLongEgress});
    b.end();
  }

 protected:
  int cycles;
  bool close;
  std::vector<ShortFrame> shorts;

  virtual std::vector<std::pair<uint32_t, uint8_t>> port6_round(int round) const = 0;
  virtual void judge(Bench &b) = 0;

  static void bring_up(Bench &b) {
    const double offset[kPorts] = {40, -85, 20, 70, -30, 95, -60, 10};
    for (int p = 0; p < kPorts; p++) b.set_ppm(p, offset[p], 5.0);
    b.power_up();
    b.wait_ns(2000);
    b.wait_ready();
    b.set_time(kStartNs);
  }

  void configure(Bench &b) const {
    b.stream(kIngress, 0, kVidSched, 7, 3, 1u << kSchedEgress, 0, kCycleNs);
    b.stream(kIngress, 1, kVidLong, 0, 0, 1u << kLongEgress);
    b.stream(kIngress, 2, kVidShort, 0, 0, 1u << kShortEgress);
    b.write(kRegCycleTime, kCycleNs);

    // class 0 of port 7 closed for a while before each round's opening, open across the round boundary
    std::vector<std::pair<uint32_t, uint8_t>> port7, port6;
    for (int r = 0; r < kRounds; r++) {
      uint64_t open = open_port7(r);
      port7.push_back({uint32_t((open - kLongHold) * kTickNs), 0x0F});
      port7.push_back({uint32_t(kLongHold * kTickNs), 0x0E});
      port7.push_back({uint32_t((kRoundTicks - open) * kTickNs), 0x0F});
      for (auto &e : port6_round(r)) port6.push_back(e);
    }
    for (int p = 0; p < kPorts; p++)
      if (p == kLongEgress) b.gate_table(p, port7);
      else if (p == kShortEgress) b.gate_table(p, port6);
      else b.gate_table(p, {{kCycleNs, 0xFF}});

    b.write_base(kStartNs);
    b.enable_schedule();
  }

  // The first cycle carries the 64-byte frames alone, for the figure of an idle ingress buffer.
  void traffic(Bench &b) {
    std::uniform_int_distribution<int64_t> subtick(0, kTickFs - 1);
    std::uniform_int_distribution<uint64_t> short_gap(0, 20), sched_gap(0, 68);
    std::uniform_int_distribution<int> late(0, 3);
    uint64_t first = b.next_cycle_tick(b.now_tick + 500, 0);
    for (int c = 0; c <= cycles; c++)
      for (int r = 0; r < kRounds; r++) {
        uint64_t round = first + (uint64_t(c) * kRounds + uint64_t(r)) * kRoundTicks;
        bool loaded = c > 0;
        if (loaded)
          b.send_at_tick(kIngress, stream_frame(kVidLong, 0, kLongLen, kLongEgress), round + kLongSfd, subtick(b.rng))
              .tag = "long";
        // one frame in four arrives after the opening, so its grant is not tied to a gate update
        uint64_t short_sfd = round + kShortSfd + short_gap(b.rng) + (late(b.rng) == 0 ? kLateShort : 0);
        RxItem &item = b.send_at_tick(kIngress, stream_frame(kVidShort, 0, kShortLen, kShortEgress), short_sfd,
                                      subtick(b.rng));
        item.tag = loaded ? "short" : "short idle";
        item.guard = close;
        ShortFrame s;
        s.slot = item.slot;
        s.round = r;
        s.loaded = loaded;
        s.round_tick = round;
        shorts.push_back(s);
        if (loaded)
          b.send_at_tick(kIngress, stream_frame(kVidSched, 7, kSchedLen, kSchedEgress),
                         short_sfd + kShortLen + kWireOverhead + sched_gap(b.rng), subtick(b.rng))
              .tag = "scheduled";
      }
    b.guard_check = close;
  }

  // GRANTS AND PINS
  void evaluate(Bench &b) {
    const auto &starts = fabric_starts();
    if (starts.empty()) {
      b.fail("grant probe: no fabric start seen, the probe is not built in (TB_GRANT_PROBE)");
      return;
    }
    std::map<uint32_t, int> tx_of;
    for (size_t t = 0; t < b.tx.size(); t++)
      if (b.tx[t].port == kShortEgress)
        if (auto id = frame_id(b.tx[t].bytes)) tx_of[*id] = int(t);

    int grants = 0;
    for (const FabricStart &s : starts) grants += s.port == kIngress && s.dest == kShortEgress && !s.sched;
    if (grants != int(shorts.size()))
      b.fail("grant probe: " + std::to_string(grants) + " grants from port 1 to port 6 for " +
             std::to_string(shorts.size()) + " frames");

    for (ShortFrame &s : shorts) {
      const RxItem &item = b.items[size_t(s.slot)];
      auto t = tx_of.find(item.id);
      if (t == tx_of.end()) continue;             // the checker reports the missing copy
      s.tx = t->second;
      const TxRecord &r = b.tx[size_t(s.tx)];
      s.first_symbol = r.sfd_tick - uint64_t(r.preamble);
      int64_t first_fs = r.sfd_fs - int64_t(r.preamble) * kTickFs;

      for (size_t k = 0; k < starts.size(); k++) {
        const FabricStart &f = starts[k];
        if (f.fs > first_fs) break;
        if (f.port == kIngress && f.dest == kShortEgress && !f.sched) s.grant = int64_t(k);
      }
      if (s.grant < 0) {
        b.fail("frame " + std::to_string(item.id) + ": no grant from port 1 to port 6 before its preamble");
        continue;
      }
      const FabricStart &g = starts[size_t(s.grant)];
      s.figure = int64_t(s.first_symbol) - int64_t(g.tick);
      s.figure_exact = double(first_fs - g.fs) / double(kTickFs);
      s.after_open = int64_t(g.tick) - int64_t(s.round_tick + kOpen6);

      // the other readers of port 1 around the grant
      const RxItem *arriving = nullptr;
      for (const RxItem &other : b.items)
        if (other.port == kIngress && other.tag == "scheduled" && other.sfd_fs < g.fs && other.end_fs > g.fs)
          arriving = &other;
      for (const FabricStart &f : starts) {
        if (f.port != kIngress || f.fs > first_fs) continue;
        int64_t offset = int64_t(g.tick) - int64_t(f.tick);
        if (f.sched && arriving && f.fs > arriving->sfd_fs) s.ct_offset = offset;
        if (!f.sched && f.dest == kLongEgress && std::abs(offset) < std::abs(s.long_offset)) s.long_offset = offset;
      }
      s.in_case = s.loaded && s.ct_offset != INT64_MIN && s.ct_offset >= -kCutThroughAfterTicks &&
                  s.long_offset >= -kStartedAfterTicks && s.long_offset <= kJustStartedTicks;

      if (b.trace)
        std::printf("  trace short %u round %d%s: grant tick %llu (%lld after the opening), first symbol %llu, %lld ticks "
                    "(%.2f), cut-through start %lld ticks before, long frame start %lld ticks before%s\n",
                    item.id, s.round, s.loaded ? "" : " idle", (unsigned long long)g.tick, (long long)s.after_open,
                    (unsigned long long)s.first_symbol, (long long)s.figure, s.figure_exact,
                    (long long)(s.ct_offset == INT64_MIN ? 9999 : s.ct_offset),
                    (long long)(s.long_offset == INT64_MAX ? 9999 : s.long_offset), s.in_case ? ", in case" : "");
    }
    report(b);
    judge(b);
  }

  void report(Bench &b) const {
    struct Range {
      int count = 0;
      int64_t lo = INT64_MAX, hi = INT64_MIN;
      double exact_hi = -1e9;
      void add(const ShortFrame &s) {
        count++;
        lo = std::min(lo, s.figure);
        hi = std::max(hi, s.figure);
        exact_hi = std::max(exact_hi, s.figure_exact);
      }
    } idle, loaded, in_case;
    std::map<int64_t, std::pair<int, int>> histogram;
    int64_t ct_lo = INT64_MAX, ct_hi = INT64_MIN, long_lo = INT64_MAX, long_hi = INT64_MIN;
    int64_t open_lo = INT64_MAX, open_hi = INT64_MIN;
    for (const ShortFrame &s : shorts) {
      if (s.grant < 0) continue;
      open_lo = std::min(open_lo, s.after_open);
      open_hi = std::max(open_hi, s.after_open);
      (s.loaded ? loaded : idle).add(s);
      if (!s.loaded) continue;
      histogram[s.figure].first++;
      histogram[s.figure].second += s.in_case;
      if (s.in_case) in_case.add(s);
      if (s.ct_offset != INT64_MIN) ct_lo = std::min(ct_lo, s.ct_offset), ct_hi = std::max(ct_hi, s.ct_offset);
      if (s.long_offset != INT64_MAX)
        long_lo = std::min(long_lo, s.long_offset), long_hi = std::max(long_hi, s.long_offset);
    }
    char text[240];
    auto line = [&](const char *what, const Range &r) {
      if (!r.count) return;
      std::snprintf(text, sizeof text, "grant to first preamble symbol, %s: %d frames, %lld to %lld ticks (%.2f at most "
                    "from the core edge), G2W_TICKS %d", what, r.count, (long long)r.lo, (long long)r.hi, r.exact_hi,
                    kG2WTicks);
      b.info(text);
    };
    line("idle buffer", idle);
    line("loaded buffer", loaded);
    line("design review case", in_case);
    std::string spread = "figures of the loaded buffer (ticks x frames, of them in the case):";
    for (auto &kv : histogram)
      spread += " " + std::to_string(kv.first) + "x" + std::to_string(kv.second.first) + "(" +
                std::to_string(kv.second.second) + ")";
    b.info(spread);
    std::snprintf(text, sizeof text, "grants came %lld to %lld ticks after the class 0 opening of port 6",
                  (long long)open_lo, (long long)open_hi);
    b.info(text);
    if (ct_lo <= ct_hi && long_lo <= long_hi) {
      std::snprintf(text, sizeof text, "loaded grants came %lld to %lld ticks after the start of the scheduled frame "
                    "arriving at them and %lld to %lld ticks after the nearest long frame's start", (long long)ct_lo, (long long)ct_hi, (long long)long_lo,
                    (long long)long_hi);
      b.info(text);
    }
  }

  // Frames in the case of the review, the ones the judgement rests on.
  int in_case_count() const {
    int n = 0;
    for (const ShortFrame &s : shorts) n += s.in_case;
    return n;
  }
};

// GRANT TO WIRE, CLASS 0 OPEN LONG ENOUGH
struct G2wLatency : G2wBase {
  explicit G2wLatency(bool full) : G2wBase(full ? 30 : 2, false) {}

  std::vector<std::pair<uint32_t, uint8_t>> port6_round(int) const override {
    return {{uint32_t(kOpen6 * kTickNs), 0x0E}, {uint32_t((kRoundTicks - kOpen6) * kTickNs), 0x0F}};
  }

  void judge(Bench &b) override {
    int over = 0;
    int64_t worst = INT64_MIN;
    for (const ShortFrame &s : shorts) {
      if (s.grant < 0) continue;
      worst = std::max(worst, s.figure);
      if (s.figure > kG2WTicks) over++;
    }
    if (over) {
      char text[200];
      std::snprintf(text, sizeof text, "%d frames reached the pins more than G2W_TICKS (%d) after their grant, the "
                    "latest %lld ticks after", over, kG2WTicks, (long long)worst);
      b.fail(text);
    }
    if (in_case_count() < int(shorts.size()) / 4)
      b.fail("only " + std::to_string(in_case_count()) + " grants fell while both other readers of port 1 were busy");
  }
};

// GUARD BAND AT A CLASS 0 CLOSE
// Class 0 of port 6 opens for a short run in each round, one tick longer from round to round, so that the
// grant falls on the last tick that the guard band allows in some rounds and is refused in others. A
// refused frame leaves in a second run later in the round.
struct G2wClose : G2wBase {
  explicit G2wClose(bool full) : G2wBase(full ? 30 : 8, true) {}
  static constexpr uint64_t kShortRun = kG2WTicks + 122;   // ticks, round 0, follows the guard band's limit
  static constexpr uint64_t kClosedAfter = 200;

  static uint64_t run_of(int round) { return kShortRun + uint64_t(round) * 2; }

  std::vector<std::pair<uint32_t, uint8_t>> port6_round(int round) const override {
    uint64_t run = run_of(round);
    return {{uint32_t(kOpen6 * kTickNs), 0x0E},
            {uint32_t(run * kTickNs), 0x0F},
            {uint32_t(kClosedAfter * kTickNs), 0x0E},
            {uint32_t((kRoundTicks - kOpen6 - run - kClosedAfter) * kTickNs), 0x0F}};
  }

  void judge(Bench &b) override {
    const auto &starts = fabric_starts();
    // Least room that the guard band admits a 64-byte frame with on an idle lane: G2W_TICKS, the frame of
    // 60 bytes, its FCS, preamble and gap, the 8 ticks before a close and the core-time error.
    const int64_t limit = kG2WTicks + 60 + 4 + kWireOverhead + kGuardGapTicks + kCoreErrTicks;
    int admitted = 0, refused = 0, cut = 0, at_limit = 0;
    int64_t room_admitted = INT64_MAX, margin = INT64_MAX, limit_figure = INT64_MIN, limit_margin = INT64_MAX;
    std::map<uint64_t, std::pair<int, int>> by_run;
    for (const ShortFrame &s : shorts) {
      if (s.grant < 0) continue;
      uint64_t close_tick = s.round_tick + kOpen6 + run_of(s.round);
      uint64_t grant = starts[size_t(s.grant)].tick;
      const TxRecord &r = b.tx[size_t(s.tx)];
      uint64_t end = s.first_symbol + uint64_t(r.preamble) + 1 + r.bytes.size();   // tick after the last FCS byte
      if (grant < close_tick) {
        admitted++;
        by_run[run_of(s.round)].first++;
        room_admitted = std::min(room_admitted, int64_t(close_tick - grant));
        margin = std::min(margin, int64_t(close_tick) - int64_t(end));
        if (int64_t(close_tick - grant) < limit + 2) {
          at_limit++;
          limit_figure = std::max(limit_figure, s.figure);
          limit_margin = std::min(limit_margin, int64_t(close_tick) - int64_t(end));
        }
        if (end > close_tick || !fcs_good(r.bytes, r.bytes.size())) {
          cut++;
          char text[200];
          std::snprintf(text, sizeof text, "frame %u granted %llu ticks before the class 0 close of port 6 at tick "
                        "%llu runs to tick %llu%s", b.items[size_t(s.slot)].id,
                        (unsigned long long)(close_tick - grant), (unsigned long long)close_tick,
                        (unsigned long long)end, fcs_good(r.bytes, r.bytes.size()) ? "" : " and is cut");
          b.fail(text);
        }
      } else {
        refused++;
        by_run[run_of(s.round)].second++;
      }
    }
    char text[240];
    std::snprintf(text, sizeof text, "class 0 close of port 6: %d frames admitted before it, %d refused and sent in the "
                  "later run, %d cut; least room at an admitted grant %lld ticks, least margin from the frame's end to "
                  "the close %lld ticks", admitted, refused, cut, (long long)room_admitted, (long long)margin);
    b.info(text);
    if (at_limit) {
      std::snprintf(text, sizeof text, "admitted with less than %lld ticks of room (the guard band's limit is %lld): %d "
                    "frames, grant to wire at most %lld ticks, end at least %lld ticks before the close",
                    (long long)limit + 2, (long long)limit, at_limit, (long long)limit_figure, (long long)limit_margin);
      b.info(text);
    }
    std::string runs = "admitted and refused by the length of the short run (ticks):";
    for (auto &kv : by_run)
      runs += " " + std::to_string(kv.first) + ":" + std::to_string(kv.second.first) + "/" +
              std::to_string(kv.second.second);
    b.info(runs);
    // The sweep must straddle the guard band's limit, or no frame was admitted at its last tick.
    if (!at_limit || !refused)
      b.fail("the short runs did not straddle the guard band: " + std::to_string(at_limit) + " admitted at its limit, " +
             std::to_string(refused) + " refused");
  }
};

}  // namespace

std::unique_ptr<Scenario> make_g2w_latency(bool full) { return std::make_unique<G2wLatency>(full); }
std::unique_ptr<Scenario> make_g2w_close(bool full) { return std::make_unique<G2wClose>(full); }

}  // namespace tb

// GRANT PROBE, CALLED FROM tb_top
extern "C" void tb_fabric_start(int port, int dest, int tclass, int sched, long long tick, long long tick_fs,
                                long long now) {
  (void)tick_fs;
  tb::FabricStart s;
  s.port = port;
  s.dest = dest;
  s.tclass = tclass;
  s.sched = sched != 0;
  s.tick = uint64_t(tick);
  s.fs = now;
  tb::fabric_starts().push_back(s);
}
