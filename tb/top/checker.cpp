#include <algorithm>
#include <cstdarg>
#include <cstdio>
#include <deque>
#include <functional>
#include <set>

#include "bench.hpp"

namespace tb {

// TESTBENCH BOUNDS
// A store-and-forward frame is queued and eligible within this many ticks of its last byte at the receive pins.
constexpr uint64_t kQueueLatencyTicks = 250;
// Cells can be freed this many ticks before the frame's last byte leaves (lane FIFO, transmit FIFO, crossbar).
constexpr uint64_t kReadLeadTicks = 2400;
// The admission decision falls between the end of the 802.1Q tag and the end of the budget before the release.
constexpr uint64_t kDecideLoTicks = 18;
constexpr uint64_t kDecideHiTicks = 99;
// A frame still held by the switch this long after its last byte is taken as lost, for disturbance windows.
constexpr int64_t kResidenceFs = 200000 * kFsPerNs;
// An SFD this close to a tick edge may be referred to the tick on the other side of it, because the receive
// clock drifts by up to 100 ppm over the three cycles from the pins to the SFD toggle (2.4 ps).
constexpr int64_t kEdgeFs = 3000;
// A receive port rejoins within this time after its clock returns or its reset request ends.
constexpr int64_t kRxSettleFs = 1000 * kFsPerNs;

namespace {

// Drop counters of reasons 1 to 8 at 0x18 to 0x1F, the only reading under which the eight reasons fit.
uint32_t drop_counter(int port, int reason) { return port_reg(port, 0, 0x17 + reason); }

struct Range {
  int64_t lo = 0, hi = 0;
};

struct Checker {
  explicit Checker(Bench &bench) : b(bench), m(bench.model) {}

  Bench &b;
  Model &m;
  std::map<uint32_t, std::vector<int>> tx_of_id;
  std::map<std::pair<int, uint64_t>, int> anonymous;   // (port, SFD tick) of frames without an id
  std::vector<bool> used;
  std::map<uint32_t, Range> counts;
  std::set<int> unreliable_in, unreliable_out;     // ports whose ingress or egress counters are not compared
  std::map<std::pair<int, int>, RateState> rate;
  std::map<int, Fate> chosen;

  int frames = 0, copies = 0, dropped = 0, excused = 0, band = 0, admission_either = 0, unchecked_gate = 0;
  int discards_dropped = 0, discards_cut = 0, discard_either = 0;
  std::map<std::string, int> drops_by_reason;
  std::map<std::string, int> band_cases;
  std::map<std::string, std::map<std::string, int>> outcomes;
  int64_t lat_min = INT64_MAX, lat_max = INT64_MIN;
  int lat_count = 0;

  void error(const char *fmt, ...) __attribute__((format(printf, 2, 3)));

  static std::vector<uint8_t> fresh(const std::vector<uint8_t> &rx) {
    std::vector<uint8_t> s(rx.begin(), rx.end() - std::min<size_t>(4, rx.size()));
    put_fcs(s);
    return s;
  }

  Arrival arrival(const RxItem &item) const {
    Arrival a;
    a.id = item.id;
    a.port = item.port;
    a.bytes = item.bytes;
    if (item.sent < item.bytes.size()) {
      a.bytes.resize(item.sent);
      a.truncated = true;
    }
    a.sfd_tick = item.sfd_tick;
    a.sfd_fs = item.sfd_fs;
    a.rx_er = item.er_at >= 0 && unsigned(item.er_at) < item.sent;
    a.ecc = item.ecc;
    return a;
  }

  // WIRE IMAGES
  std::string content(const PortExpect &e, const Arrival &a, const TxRecord &r) const {
    const std::vector<uint8_t> rx = cb_image(a, e.rtag);
    std::vector<uint8_t> s = fresh(rx);
    const std::vector<uint8_t> &w = r.bytes;
    size_t data = rx.size() >= 4 ? rx.size() - 4 : 0;
    if (r.er) return "TX_ER asserted";

    // With pad set, the bytes behind the data of a frame under 60 bytes are the padding, not its FCS, and
    // the bytes of the last transmit word, which a stomp may leave off, may be padding too.
    auto prefix_ok = [&](size_t count, size_t protect, bool pad = false) {
      for (size_t i = 0; i < count && i < w.size(); i++) {
        uint8_t want = i < (pad ? data : s.size()) ? s[i] : 0;
        if (pad && data < 60 && i >= data / 4 * 4 && i < data && w[i] == 0) continue;
        if (w[i] != want && (a.ecc != 2 || i < protect)) return false;
      }
      return true;
    };

    switch (e.wire) {
      case Wire::kWhole:
        if (w == s) return "";
        if (w.size() != s.size()) return "whole frame expected, " + std::to_string(w.size()) + " bytes seen for " +
                                          std::to_string(s.size());
        return fcs_good(w, w.size()) ? "content differs" : "bad FCS where a good one is expected";
      case Wire::kStomped: {
        // TF_LAST_ERR carries no data, so up to three bytes of the last transmit word may be left off
        size_t length = std::max<size_t>(data, 60) + 4;
        size_t shortest = std::max<size_t>(data >= 3 ? data - 3 : 0, 60) + 4;
        if (w.size() > length || w.size() < shortest)
          return "stomped frame of " + std::to_string(length) + " bytes expected, " + std::to_string(w.size()) +
                 " seen";
        if (!prefix_ok(w.size() - 4, 26, true)) return "stomped frame content differs";
        if (fcs_good(w, w.size())) return "good FCS where a stomp is expected";
        if (!fcs_stomped(w, w.size())) return "bad FCS that is not the inverted FCS";
        return "";
      }
      case Wire::kCut: {
        size_t m = e.cut_bytes;
        bool inverted = w.size() >= 4 && fcs_stomped(w, w.size());
        if (fcs_good(w, w.size())) return "good FCS where a cut and stomp is expected";
        if (w.size() == m + 4 && prefix_ok(m, 26) && inverted) return "";
        if (m > data && w.size() == data + 4 && prefix_ok(data, 26) && inverted) return "";
        // cut inside the FCS: the bytes of the FCS from the cut on are inverted
        if (m > data && m < data + 4 && w.size() == data + 4 && prefix_ok(m, 26)) {
          bool rest = true;
          for (size_t i = m; i < data + 4; i++) rest &= w[i] == uint8_t(~s[i]);
          if (rest) return "";
        }
        if (m < 60 && w.size() == 64 && prefix_ok(m, 26) && inverted) {
          bool zeros = true;
          for (size_t i = m; i < 60; i++) zeros &= w[i] == 0;
          if (zeros) return "";
        }
        return "cut after " + std::to_string(m) + " bytes expected, " + std::to_string(w.size()) +
               " bytes seen" + (inverted ? "" : " without an inverted FCS");
      }
      case Wire::kNone:
        return "no frame expected";
    }
    return "?";
  }

  bool stomped_prefix(const Arrival &a, const TxRecord &r) const {
    std::vector<uint8_t> s = fresh(cb_image(a, cb_rtag(a.id, r.port)));
    if (r.bytes == s) return true;
    if (r.bytes.size() < 4 || !fcs_stomped(r.bytes, r.bytes.size())) return false;
    // the data may end early, and a copy under 64 bytes is padded with zeros from there on
    size_t data = s.size() - 4;
    bool padding = false;
    for (size_t i = 0; i + 4 < r.bytes.size(); i++) {
      padding |= i >= data || (r.bytes.size() == 64 && r.bytes[i] != s[i]);
      if (r.bytes[i] != (padding ? 0 : s[i])) return false;
    }
    return true;
  }

  // OBSERVED COPIES
  std::array<std::vector<int>, kPorts> observed(const RxItem &item) const {
    std::array<std::vector<int>, kPorts> obs;
    auto it = tx_of_id.find(item.id);
    if (it != tx_of_id.end())
      for (int t : it->second) obs[b.tx[size_t(t)].port].push_back(t);
    return obs;
  }

  // Scheduled copy whose prefix is too short to carry its id.
  int anonymous_copy(int port, uint64_t sfd_tick) const {
    auto it = anonymous.find({port, sfd_tick});
    if (it == anonymous.end() || used[size_t(it->second)]) return -1;
    return it->second;
  }

  std::string mismatch(const Fate &f, const Arrival &a, std::array<std::vector<int>, kPorts> obs) const {
    for (int p = 0; p < kPorts; p++) {
      const PortExpect &e = f.port[p];
      if (e.wire == Wire::kCut && obs[p].empty()) {
        int t = anonymous_copy(p, e.sfd_tick);
        if (t >= 0) obs[p].push_back(t);
      }
      char text[240];
      if (e.wire == Wire::kNone) {
        if (!obs[p].empty()) {
          const TxRecord &r = b.tx[size_t(obs[p][0])];
          if (f.drop)
            std::snprintf(text, sizeof text, "port %d: copy at tick %llu of a frame dropped with %s", p,
                          (unsigned long long)r.sfd_tick, drop_name(f.drop));
          else if (e.drop)
            std::snprintf(text, sizeof text, "port %d: copy at tick %llu of a frame dropped at transmit (%s)", p,
                          (unsigned long long)r.sfd_tick, drop_name(e.drop));
          else
            std::snprintf(text, sizeof text, "port %d: copy at tick %llu outside the egress mask", p,
                          (unsigned long long)r.sfd_tick);
          return text;
        }
        continue;
      }
      if (obs[p].empty()) {
        std::snprintf(text, sizeof text, "port %d: missing (%s)", p,
                      e.wire == Wire::kCut ? "cut" : e.wire == Wire::kStomped ? "stomped" : "whole");
        return text;
      }
      if (obs[p].size() > 1) {
        std::snprintf(text, sizeof text, "port %d: %zu copies", p, obs[p].size());
        return text;
      }
      const TxRecord &r = b.tx[size_t(obs[p][0])];
      if (f.sched && r.sfd_tick != e.sfd_tick) {
        std::snprintf(text, sizeof text, "port %d: SFD at tick %llu, release %llu", p, (unsigned long long)r.sfd_tick,
                      (unsigned long long)e.sfd_tick);
        return text;
      }
      std::string c = content(e, a, r);
      if (!c.empty()) return "port " + std::to_string(p) + ": " + c;
    }
    return "";
  }

  // ADMISSION ESTIMATE
  // Cells that a frame g holds at some or all times of [lo, hi], from its pins-level history.
  struct Hold {
    bool certain, possible;
  };

  // With first set, the frame is held only until its first copy has left, as on a multicast queue.
  Hold holds(const RxItem &g, int egress, int64_t lo, int64_t hi, bool admitted, bool first = false) const {
    int64_t from = g.sfd_fs;
    int64_t until_early, until_late;
    if (!admitted) {
      until_early = until_late = g.end_fs;
    } else {
      int64_t last_end = first ? INT64_MAX : 0;
      auto it = tx_of_id.find(g.id);
      bool any = false;
      if (it != tx_of_id.end())
        for (int t : it->second) {
          const TxRecord &r = b.tx[size_t(t)];
          if (egress >= 0 && r.port != egress) continue;
          int64_t end = r.sfd_fs + int64_t(r.bytes.size()) * kTickFs;
          last_end = first ? std::min(last_end, end) : std::max(last_end, end);
          any = true;
        }
      if (!any) return {false, g.sfd_fs < hi};
      until_late = last_end;
      until_early = last_end - int64_t(kReadLeadTicks) * kTickFs;
    }
    int64_t queued = g.end_fs + int64_t(kQueueLatencyTicks) * kTickFs;
    return {queued <= lo && until_early > hi, from < hi && until_late > lo};
  }

  static bool multicast(unsigned mask) { return __builtin_popcount(mask & 0xFF) >= 2; }

  // Earlier frames of the same ingress port with a chosen fate, latest first.
  void each_earlier(const RxItem &item, const std::function<void(const RxItem &, const Fate &)> &visit) const {
    int scanned = 0;
    for (int s = item.slot - 1; s >= 0 && scanned < 4000; s--) {
      const RxItem &g = b.items[size_t(s)];
      if (g.port != item.port || g.clock_stop || !g.started) continue;
      scanned++;
      auto c = chosen.find(g.slot);
      if (c != chosen.end()) visit(g, c->second);
    }
  }

  // A frame to two or more ports is admitted against the multicast queue of its class, which holds it until
  // its joined start, and not against the queues of its lanes.
  Admit admission_of(const RxItem &item, const Fate &f, int *reason) const {
    int64_t lo = item.sfd_fs + int64_t(kDecideLoTicks) * kTickFs;
    int64_t hi = item.sfd_fs + int64_t(kDecideHiTicks) * kTickFs;
    const PortConfig &pc = m.port[item.port];
    Admit result = Admit::kAdmit;
    *reason = kDropNone;
    bool joined = multicast(f.mask);

    Occupancy all, group;
    unsigned held_lo = 0, held_hi = 0;
    std::array<Occupancy, kPorts> queue{};
    each_earlier(item, [&](const RxItem &g, const Fate &gf) {
      unsigned cells = frame_cells(unsigned(g.bytes.size()));
      bool admitted = gf.drop == kDropNone;
      Hold any = holds(g, -1, lo, hi, admitted);
      if (any.certain) held_lo += cells;
      if (any.possible) held_hi += cells;
      if (!admitted || gf.sched || gf.tclass != f.tclass) return;
      if (joined) {
        if (!multicast(gf.mask)) return;
        Hold h = holds(g, -1, lo, hi, true, true);
        if (h.certain) group.queue_lo += cells;
        if (h.possible) group.queue_hi += cells;
        return;
      }
      for (int e = 0; e < kPorts; e++) {
        if (!((gf.mask >> e) & 1) || !((f.mask >> e) & 1) || gf.port[e].drop == kDropQueueCap) continue;
        Hold h = holds(g, e, lo, hi, true);
        if (h.certain) queue[e].queue_lo += cells;
        if (h.possible) queue[e].queue_hi += cells;
      }
    });
    all.free_lo = held_hi >= kCells ? 0 : kCells - held_hi;
    all.free_hi = held_lo >= kCells ? 0 : kCells - held_lo;

    for (int e = 0; e < kPorts; e++) {
      if (!((f.mask >> e) & 1) || (joined && e != __builtin_ctz(f.mask & 0xFF))) continue;
      Occupancy o = joined ? group : queue[e];
      o.free_lo = all.free_lo;
      o.free_hi = all.free_hi;
      int why = kDropNone;
      Admit a = admission(o, pc.cap, pc.reserve, &why);
      if (a == Admit::kDrop) {
        *reason = why;
        return Admit::kDrop;
      }
      if (a == Admit::kEither) {
        result = Admit::kEither;
        *reason = why;
      }
    }
    return result;
  }

  // A copy of a multicast frame that does not join goes to its lane's own queue and is dropped there alone at
  // the cap. A missing copy is allowed where that queue may have held the cap, less one cell for the age of the
  // buffer's cap flag, from the frame's end to its first copy on the wire.
  bool lane_drops(const RxItem &item, const Fate &f, const std::array<std::vector<int>, kPorts> &obs, Fate &out) const {
    if (f.sched || f.drop || !multicast(f.mask)) return false;
    int64_t lo = item.end_fs, hi = INT64_MAX;
    for (auto &v : obs)
      for (int t : v) hi = std::min(hi, b.tx[size_t(t)].sfd_fs);
    const PortConfig &pc = m.port[item.port];
    out = f;
    bool any = false;
    for (int e = 0; e < kPorts; e++) {
      if (!((f.mask >> e) & 1) || !obs[e].empty()) continue;
      unsigned queue = 0;
      each_earlier(item, [&](const RxItem &g, const Fate &gf) {
        if (gf.drop || gf.sched || gf.tclass != f.tclass || !((gf.mask >> e) & 1) || gf.port[e].drop == kDropQueueCap)
          return;
        if (holds(g, e, lo, hi, true).possible) queue += frame_cells(unsigned(g.bytes.size()));
      });
      if (queue + 1 < pc.cap) continue;
      out.port[e] = PortExpect{};
      out.port[e].drop = kDropQueueCap;
      any = true;
    }
    return any;
  }

  // DISTURBANCES
  bool disturbed(const RxItem &item, const std::array<std::vector<int>, kPorts> &obs) const {
    int64_t lo = item.sfd_fs - 8 * kTickFs;
    int64_t hi = item.end_fs;
    int64_t held = hi + kResidenceFs;
    for (auto &v : obs)
      for (int t : v) held = std::max(held, b.tx[size_t(t)].sfd_fs + int64_t(b.tx[size_t(t)].bytes.size()) * kTickFs);
    for (const auto &d : b.disturbances) {
      if (d.kind == Disturbance::kRxPort) {
        if (d.port == item.port && lo < d.fs_hi && d.fs_lo < hi) return true;
      } else if (lo < d.fs_hi && d.fs_lo < held) {
        return true;
      }
    }
    return false;
  }

  // Last frame on a port whose SFD is before a tick, -1 if none.
  std::vector<std::vector<int>> by_port;
  int previous(int port, uint64_t tick) const {
    const auto &v = by_port[size_t(port)];
    auto it = std::lower_bound(v.begin(), v.end(), tick,
                               [this](int t, uint64_t x) { return b.tx[size_t(t)].sfd_tick < x; });
    if (it == v.begin()) return -1;
    return *(it - 1);
  }

  // LATE AND CONFLICTING RELEASES
  // The transmit MAC of a port as a scheduled frame released on a tick finds it: the discards
  // decided so far and the last frame on the wire before that tick, other than the frame itself.
  std::array<TransmitMac, kPorts> macs;

  TransmitMac mac_before(int p, uint64_t release, uint32_t id) const {
    TransmitMac mac = macs[size_t(p)];
    int t = previous(p, release);
    if (t >= 0) {
      const TxRecord &r = b.tx[size_t(t)];
      auto seen = frame_id(r.bytes);
      if (!(seen && *seen == id)) mac.sent(r.sfd_tick, unsigned(r.bytes.size()));
    }
    return mac;
  }

  // A start decision that comes after release - 10, or finds the wire busy on that tick for longer
  // than the start wait, drops the frame as late, ahead of the gate test. A shorter wait moves the
  // frame's start, gate test and deadline.
  std::vector<Fate> with_conflicts(const Fate &f, const RxItem &item) {
    std::vector<Fate> out = {f};
    if (!f.sched || f.drop) return out;
    for (int p = 0; p < kPorts; p++) {
      if (f.port[p].wire == Wire::kNone && f.port[p].drop != kDropGateClosed) continue;
      uint64_t release = f.port[p].sfd_tick;
      TransmitMac mac = mac_before(p, release, item.id);
      Start start = mac.start(release);
      uint64_t sfd = mac.sfd_tick(release);
      if (b.trace && (start != Start::kOnTime || sfd != release))
        std::printf("  trace frame %u port %d release %llu: wire free %llu, MAC ready %llu to %llu\n", item.id, p,
                    (unsigned long long)release, (unsigned long long)mac.wire_free(),
                    (unsigned long long)mac.ready().lo, (unsigned long long)mac.ready().hi);
      if (start == Start::kOnTime && sfd == release) continue;
      if (start == Start::kEither) discard_either++;
      std::vector<Fate> next;
      for (const Fate &g : out) {
        Fate held = g;
        if (sfd != release) held.port[p] = m.held_transmit(p, g, sfd);
        if (start != Start::kOnTime) {
          Fate late = g;
          late.port[p] = PortExpect{};
          late.port[p].sfd_tick = release;
          late.port[p].drop = kDropLate;
          next.push_back(late);
        }
        if (start != Start::kLate) next.push_back(held);
      }
      out = next;
    }
    return out;
  }

  // The chosen fate of a scheduled frame leaves its discards to the frames behind it. A frame inside a
  // disturbance may also have been lost before it reached the port, so its discard widens the range.
  void discard(const Fate &f, uint32_t id, bool uncertain) {
    if (!f.sched || f.drop) return;
    for (int p = 0; p < kPorts; p++) {
      const PortExpect &e = f.port[p];
      TransmitMac before = macs[size_t(p)];
      TransmitMac &mac = macs[size_t(p)];
      if (e.drop == kDropLate || e.drop == kDropGateClosed) {
        mac = mac_before(p, e.sfd_tick, id);
        mac.dropped(e.sfd_tick, f.words, f.last_word);
        discards_dropped++;
      } else if (e.wire == Wire::kCut) {
        mac.cut(e.end_tick + 4, e.left_words, f.last_word);
        if (e.left_words) discards_cut++;
      }
      if (uncertain) mac.either(before);
    }
  }

  // COUNTERS
  // The model's events of every fate that matched, as a range over the fates.
  void add_counts(const std::vector<Fate> &matching, const RxItem &item) {
    Arrival a = arrival(item);
    std::map<uint32_t, Range> local;
    bool first = true;
    for (const Fate &f : matching) {
      CounterEvents c = frame_counts(f, a);
      std::set<uint32_t> keys;
      for (auto &kv : c) keys.insert(kv.first);
      for (auto &kv : local) keys.insert(kv.first);
      for (uint32_t k : keys) {
        CountRange v = c.count(k) ? c[k] : CountRange{};
        if (first) {
          local[k] = {v.lo, v.hi};
        } else {
          local[k].lo = std::min(local[k].lo, v.lo);
          local[k].hi = std::max(local[k].hi, v.hi);
        }
      }
      first = false;
    }
    for (auto &kv : local) {
      counts[kv.first].lo += kv.second.lo;
      counts[kv.first].hi += kv.second.hi;
    }
    // A head may be refused by the guard band once per copy, and only while a schedule can close its gate.
    for (const Fate &f : matching) {
      if (f.sched || f.drop || m.sched.size() < 2) continue;
      for (int e = 0; e <= kFabricHost; e++)
        if ((f.mask >> e) & 1) counts[counter_addr(e, kUnitFabric, 0x02)].hi++;
      break;
    }
  }

  // ONE FRAME
  void frame(const RxItem &item) {
    frames++;
    Arrival a = arrival(item);
    auto obs = observed(item);
    int key_stream = -1;
    RateState rs;

    std::vector<Fate> base;
    int lo = m.ts_offset_lo, hi = m.ts_offset_hi;
    if (item.sfd_in_tick_fs < kEdgeFs) lo--;
    if (item.sfd_in_tick_fs > kTickFs - kEdgeFs) hi++;
    for (int off = lo; off <= hi; off++) {
      Fate probe = m.decide(a, off, RateState{});
      key_stream = probe.hit ? probe.stream : -1;
      rs = key_stream >= 0 ? rate[{item.port, key_stream}] : RateState{};
      base.push_back(m.decide(a, off, rs));
    }
    bool is_band = false;
    for (size_t i = 1; i < base.size(); i++) is_band |= !base[0].same_outcome(base[i]);

    for (const Fate &f : base)
      if (f.indeterminate) {
        error("frame %u port %d at %.3f us, tick %llu (target %llu): the model cannot decide (%s), the scenario must "
              "avoid this",
              item.id, item.port, item.sfd_fs / 1e9, (unsigned long long)item.sfd_tick,
              (unsigned long long)item.target_tick, f.why.c_str());
        return;
      }
    if (!cb_fates(item, base)) return;

    // Every way the frame may legally go
    std::vector<Fate> variants;
    for (const Fate &f : base) {
      if (!f.sched && f.drop == kDropNone) {
        int why = kDropNone;
        Admit adm = admission_of(item, f, &why);
        Fate dropped = f;
        dropped.drop = why;
        dropped.port = {};
        if (adm == Admit::kDrop) {
          variants.push_back(dropped);
          continue;
        }
        variants.push_back(f);
        Fate split;
        if (lane_drops(item, f, obs, split)) variants.push_back(split);
        if (adm == Admit::kEither) {
          variants.push_back(dropped);
          admission_either++;
        }
        continue;
      }
      for (const Fate &g : with_conflicts(f, item)) variants.push_back(g);
    }

    // a disturbed frame leaves its ingress counters and those of its egress ports uncompared
    if (disturbed(item, obs)) {
      unreliable_in.insert(item.port);
      for (const Fate &f : base)
        for (int p = 0; p <= kFabricHost; p++)
          if ((f.mask >> p) & 1) unreliable_out.insert(p);
    }

    std::vector<Fate> matching;
    std::string first_reason;
    for (const Fate &f : variants) {
      std::string why = mismatch(f, a, obs);
      if (why.empty())
        matching.push_back(f);
      else if (first_reason.empty())
        first_reason = why;
    }

    if (matching.empty()) {
      if (disturbed(item, obs)) {
        bool clean = true;
        for (auto &v : obs) {
          if (v.size() > 1) clean = false;
          for (int t : v) clean &= stomped_prefix(a, b.tx[size_t(t)]);
        }
        if (clean) {
          excused++;
          unreliable_in.insert(item.port);
          for (auto &v : obs)
            for (int t : v) used[size_t(t)] = true;
          return;
        }
      }
      const Fate &f = base[0];
      if (b.trace)
        for (const Fate &v : variants)
          std::printf("  trace frame %u candidate offset %d drop %s release %llu: %s\n", item.id, v.offset,
                      drop_name(v.drop), (unsigned long long)v.release, mismatch(v, a, obs).c_str());
      error("frame %u %s port %d SFD %.3f us tick %llu len %zu class %u: %s (model: %s, phase %llu)", item.id,
            item.tag.c_str(), item.port, item.sfd_fs / 1e9, (unsigned long long)item.sfd_tick, a.bytes.size(),
            f.tclass, first_reason.c_str(), f.drop ? drop_name(f.drop) : "forward", (unsigned long long)f.phase);
      for (auto &v : obs)
        for (int t : v) used[size_t(t)] = true;
      return;
    }

    const Fate &f = matching[0];
    chosen[item.slot] = f;
    discard(f, item.id, disturbed(item, obs));
    if (b.trace)
      std::printf("  trace frame %u %s port %d tick %llu phase %llu offset %d drop %s release %llu deadline %llu\n",
                  item.id, item.tag.c_str(), item.port, (unsigned long long)item.sfd_tick,
                  (unsigned long long)f.phase, f.offset, drop_name(f.drop), (unsigned long long)f.release,
                  (unsigned long long)f.deadline);
    add_counts(matching, item);
    if (is_band) {
      band++;
      std::string label = (item.tag.empty() ? std::string("untagged") : item.tag) + " -> " +
                          (f.drop ? drop_name(f.drop) : "forward");
      band_cases[label]++;
    }
    if (key_stream >= 0 && (f.tclass == 1 || f.tclass == 2) && f.drop != kDropRate) {
      RateState &r = rate[{item.port, key_stream}];
      r.any = true;
      r.last_tick = f.recorded_tick;
    }

    bool sent_any = false;
    for (int p = 0; p < kPorts; p++) {
      if (f.port[p].wire == Wire::kNone) continue;
      int t = obs[p].empty() ? anonymous_copy(p, f.port[p].sfd_tick) : obs[p][0];
      used[size_t(t)] = true;
      copies++;
      sent_any = true;
      const TxRecord &r = b.tx[size_t(t)];
      if (f.sched) {
        int64_t latency = r.sfd_fs - item.sfd_fs;
        lat_min = std::min(lat_min, latency);
        lat_max = std::max(lat_max, latency);
        lat_count++;
      } else {
        store_and_forward(item, a, f, p, r);
      }
    }
    std::string outcome = "dropped";
    for (int p = 0; p < kPorts; p++) {
      if (f.port[p].wire == Wire::kCut) outcome = "cut";
      else if (f.port[p].wire == Wire::kStomped && outcome != "cut") outcome = "stomped";
      else if (f.port[p].wire == Wire::kWhole && outcome == "dropped") outcome = "whole";
    }
    outcomes[item.tag.empty() ? "untagged" : item.tag][outcome]++;
    if (!sent_any) {
      dropped++;
      int reason = f.drop;
      for (int p = 0; p < kPorts && !reason; p++) reason = f.port[p].drop;
      drops_by_reason[drop_name(reason)]++;
    }
  }

  // STORE-AND-FORWARD WIRE RULES
  void store_and_forward(const RxItem &item, const Arrival &a, const Fate &f, int p, const TxRecord &r) {
    uint64_t last_in = item.sfd_tick + a.bytes.size();
    if (r.sfd_tick <= last_in)
      error("frame %u port %d: store-and-forward copy starts at tick %llu before its last byte arrived at %llu", item.id,
            p, (unsigned long long)r.sfd_tick, (unsigned long long)last_in);
    auto open = m.gate(p, f.tclass, r.sfd_tick);
    auto change = m.gate_change(p, f.tclass, r.sfd_tick, r.sfd_tick + r.bytes.size());
    if (!open || !change) {
      unchecked_gate++;
      return;
    }
    if (!*open) {
      error("frame %u port %d: store-and-forward copy starts at tick %llu with its class %u gate closed", item.id, p,
            (unsigned long long)r.sfd_tick, f.tclass);
      return;
    }
    if (*change != kNever) {
      error("frame %u port %d: store-and-forward copy runs past its class %u gate close at tick %llu", item.id, p,
            f.tclass, (unsigned long long)*change);
      return;
    }
    // The guard band keeps the gap and 8 more ticks before the close, within the core-time error.
    uint64_t first = r.sfd_tick - kPreambleBytes;
    uint64_t needed = first + r.bytes.size() + kWireOverhead + kGuardGapTicks;
    auto close = m.gate_change(p, f.tclass, r.sfd_tick, needed + kCoreErrTicks + 8);
    if (close && *close != kNever && needed > *close + kCoreErrTicks)
      error("frame %u port %d: store-and-forward copy leaves only %lld ticks of gap before its class %u gate close at "
            "tick %llu",
            item.id, p, (long long)(*close) - (long long)(first + r.bytes.size() + 8), f.tclass,
            (unsigned long long)*close);
  }

  void order_and_guard() {
    // order inside every (ingress, egress, class) queue
    std::map<std::tuple<int, int, unsigned>, std::vector<std::pair<int64_t, int64_t>>> queues;
    for (auto &kv : chosen) {
      const Fate &f = kv.second;
      if (f.sched || f.drop) continue;
      const RxItem &item = b.items[size_t(kv.first)];
      auto obs = observed(item);
      for (int p = 0; p < kPorts; p++)
        if (f.port[p].wire != Wire::kNone && !obs[p].empty())
          queues[{item.port, p, f.tclass}].push_back({item.sfd_fs, b.tx[size_t(obs[p][0])].sfd_fs});
    }
    for (auto &kv : queues) {
      auto v = kv.second;
      std::sort(v.begin(), v.end());
      for (size_t i = 1; i < v.size(); i++)
        if (v[i].second < v[i - 1].second) {
          error("queue %d->%d class %u: frames leave out of arrival order at %.3f us", std::get<0>(kv.first),
                std::get<1>(kv.first), std::get<2>(kv.first), v[i].second / 1e9);
          break;
        }
    }

    if (!b.guard_check) return;
    // A frame that waited across a gate close while it would have fit with the stated margin was refused wrongly.
    int checked = 0;
    for (auto &kv : chosen) {
      const Fate &f = kv.second;
      const RxItem &item = b.items[size_t(kv.first)];
      if (f.sched || f.drop || !item.guard) continue;
      auto obs = observed(item);
      for (int p = 0; p < kPorts; p++) {
        if (obs[p].empty()) continue;
        const TxRecord &r = b.tx[size_t(obs[p][0])];
        uint64_t wire_free = 0;
        int before = previous(p, r.sfd_tick);
        if (before >= 0) {
          const TxRecord &q = b.tx[size_t(before)];
          wire_free = q.sfd_tick + q.bytes.size() + kIfgBytes;
        }
        uint64_t ready = item.sfd_tick + item.bytes.size() + kQueueLatencyTicks;
        uint64_t t0 = std::max(wire_free, ready);
        if (t0 + kPreambleBytes >= r.sfd_tick) continue;
        auto open = m.gate(p, f.tclass, t0);
        auto change = m.gate_change(p, f.tclass, t0, r.sfd_tick);
        if (!open || !change || !*open || *change == kNever) continue;
        auto close = m.lookahead_close(p, f.tclass, t0);
        if (!close) continue;
        checked++;
        unsigned bytes = unsigned(item.bytes.size()) - 4;
        bool rtag = cb_rtag(item.id, p) > 0;
        if (guard_admits(t0 + kG2WTicks + kCoreErrTicks, bytes, rtag, *close))
          error("frame %u port %d: waited from tick %llu across the gate close at %llu, but fits with the margin "
                "(%llu ticks to spare)",
                item.id, p, (unsigned long long)t0, (unsigned long long)*close,
                (unsigned long long)(*close - (t0 + kG2WTicks + kCoreErrTicks + std::max(bytes, 60u) + 4 + kWireOverhead +
                                                kGuardGapTicks + (rtag ? kRtagBytes : 0) + kCoreErrTicks)));
      }
    }
    char text[120];
    std::snprintf(text, sizeof text, "guard band: %d refusals checked against the margin", checked);
    b.info(text);
  }

  // PPS_OUT
  // Every edge from the check start on must be one of the expected ones, on the tick in which the official
  // PTP time first reaches its mark.
  void pps() {
    if (b.pps_check_from == UINT64_MAX && b.pps_expect.empty()) return;
    std::vector<bool> matched(b.pps_edges.size(), false);
    int checked = 0;
    for (const PpsExpect &e : b.pps_expect) {
      auto tick = m.time().first_tick_at(e.ptp_ns, e.from_tick);
      auto before = tick && *tick > e.from_tick ? m.time().ptp_ns(*tick - 1) : std::nullopt;
      if (!tick || !before || *before >= e.ptp_ns) {
        error("PPS %s: PTP time %llu ns is not reached inside a known time line", e.what.c_str(),
              (unsigned long long)e.ptp_ns);
        continue;
      }
      if (*tick > b.now_tick) {
        error("PPS %s: the run ended at tick %llu before the edge due at tick %llu", e.what.c_str(),
              (unsigned long long)b.now_tick, (unsigned long long)*tick);
        continue;
      }
      int found = -1;
      for (size_t i = 0; i < b.pps_edges.size(); i++)
        if (!matched[i] && b.pps_edges[i].level == e.level && b.pps_edges[i].tick == *tick) found = int(i);
      if (found < 0) {
        std::string seen;
        for (size_t i = 0; i < b.pps_edges.size(); i++)
          if (!matched[i] && b.pps_edges[i].level == e.level && b.pps_edges[i].tick >= b.pps_check_from)
            seen += " " + std::to_string(b.pps_edges[i].tick);
        error("PPS %s: %s edge expected at tick %llu (PTP %llu ns there), seen at:%s", e.what.c_str(),
              e.level ? "rising" : "falling", (unsigned long long)*tick,
              (unsigned long long)m.time().ptp_ns(*tick).value_or(0), seen.empty() ? " none" : seen.c_str());
        continue;
      }
      matched[size_t(found)] = true;
      const PinEdge &p = b.pps_edges[size_t(found)];
      checked++;
      char text[200];
      std::snprintf(text, sizeof text, "PPS %s: %s edge at tick %llu, PTP %llu ns, %.3f ns into the tick",
                    e.what.c_str(), e.level ? "rising" : "falling", (unsigned long long)p.tick,
                    (unsigned long long)m.time().ptp_ns(p.tick).value_or(0), double(p.fs - p.tick_fs) / kFsPerNs);
      b.info(text);
    }
    for (size_t i = 0; i < b.pps_edges.size(); i++)
      if (!matched[i] && b.pps_edges[i].tick >= b.pps_check_from)
        error("PPS: unexpected %s edge at tick %llu (%.3f us)", b.pps_edges[i].level ? "rising" : "falling",
              (unsigned long long)b.pps_edges[i].tick, b.pps_edges[i].fs / 1e9);
    char text[120];
    std::snprintf(text, sizeof text, "PPS: %d edges checked", checked);
    b.info(text);
  }

  // MDIO
  // The frames seen by each bus's PHY model, in order, against the frames the host started.
  void mdio() {
    for (int bus = 0; bus < 2; bus++) {
      const auto &seen = b.mdio_seen[size_t(bus)];
      const auto &want = b.mdio_expect[size_t(bus)];
      if (seen.empty() && want.empty()) continue;
      size_t n = std::min(seen.size(), want.size());
      for (size_t i = 0; i < n; i++) {
        const MdioFrame &s = seen[i], &w = want[i];
        if (s.op != w.op || s.phy != w.phy || s.reg != w.reg || s.data != w.data)
          error("MDIO %d frame %zu: op %d PHY %d register %d data 0x%04X on the pins, expected op %d PHY %d register %d "
                "data 0x%04X",
                bus, i, s.op, s.phy, s.reg, s.data, w.op, w.phy, w.reg, w.data);
      }
      if (seen.size() != want.size())
        error("MDIO %d: %zu frames on the pins, %zu started by the host", bus, seen.size(), want.size());
      char text[120];
      std::snprintf(text, sizeof text, "MDIO %d: %zu frames checked at the pins", bus, n);
      b.info(text);
    }
  }

  // 802.1CB
  // The elimination unit sees copies in the order of their R-tags and ends at the unit, which the pins
  // give only to within the pipelines of the two receive paths. Events of the two ports on one stream
  // closer than this are taken as unordered, and the scenario must keep them apart. The specification
  // relies on the same 42 ticks between a first copy's last byte and the later copy's R-tag.
  static constexpr uint64_t kCbOrderTicks = 42;

  struct CbPlan {
    int role = 0;
    bool has_rtag = false;
    bool numbered = false;
    uint16_t number = 0;                 // replicated: the number inserted at ports 0 and 4
    bool looked_up = false;
    uint16_t seq = 0;                    // eliminated stream: the number of the received R-tag
    int stream = -1;
    CbResult result = CbResult::kPass;
    bool rogue = false;
    bool released = false, forward = false;
    uint64_t first_end = 0;              // end at the pins of the copy that released this one
    bool first_clock_loss = false;
    bool good = false;
    bool may_be_late = false;            // a held copy released within CB_HOLD_LEAD of its release tick
    std::string undecided;
  };
  std::map<int, CbPlan> cb;              // by slot
  std::map<uint32_t, int> cb_slot;       // by id
  Recovery recovery;
  unsigned cb_numbered = 0;
  int cb_held_late = 0;

  const CbPlan *cb_of(uint32_t id) const {
    auto it = cb_slot.find(id);
    return it == cb_slot.end() ? nullptr : &cb.at(it->second);
  }

  int cb_rtag(uint32_t id, int port) const {
    const CbPlan *p = cb_of(id);
    return p ? rtag_change(unsigned(p->role), p->has_rtag, port) : 0;
  }

  // Frame as the egress lane of a port should pass it on, with a stale FCS that fresh() replaces.
  std::vector<uint8_t> cb_image(const Arrival &a, int rtag) const {
    if (rtag == 0) return a.bytes;
    const CbPlan *p = cb_of(a.id);
    if (rtag > 0) return insert_rtag(a.bytes, p ? p->number : 0);
    return remove_rtag(a.bytes);
  }

  void cb_plan(const std::vector<int> &order) {
    SequenceGenerator numbers = m.cb_seq;
    recovery.history = cb_history_length(m.cb_history);

    struct Event {
      uint64_t tick;
      int slot;
      bool end;
      int red;
    };
    std::vector<Event> events;
    for (int s : order) {
      const RxItem &item = b.items[size_t(s)];
      Arrival a = arrival(item);
      Fate f0 = m.decide(a, m.ts_offset_lo, RateState{});
      Fate f1 = m.decide(a, m.ts_offset_hi, RateState{});
      if (!f0.hit || f0.indeterminate) continue;
      const StreamEntry &entry = m.port[item.port].streams[f0.stream];
      unsigned role = entry.cb_role == 3 ? 0 : entry.cb_role;
      if (role == 0) continue;
      CbPlan &p = cb[s];
      cb_slot[item.id] = s;
      p.role = int(role);
      p.stream = f0.stream;
      Header h = parse_header(a.bytes);
      p.has_rtag = h.rtag;
      auto classifier_drop = [](const Fate &f) {
        return f.drop >= kDropWindow && f.drop <= kDropNoSched && f.drop != kDropLength;
      };
      if (classifier_drop(f0) != classifier_drop(f1)) {
        p.undecided = "the classifier's verdict depends on the recorded tick";
        continue;
      }
      if (role == kRoleReplicate) {
        if (!classifier_drop(f0)) {
          p.numbered = true;
          p.number = numbers.next(item.port, f0.stream);
          cb_numbered++;
        }
        continue;
      }
      if (item.port != 0 && item.port != 4) continue;
      if (classifier_drop(f0)) {
        p.undecided = "a copy of an eliminated stream dropped by the classifier, whose lookup is not specified";
        continue;
      }
      unsigned rtag_end = (h.tagged ? 16 : 12) + kRtagBytes;
      if (!h.rtag || a.bytes.size() < rtag_end) continue;
      p.looked_up = true;
      p.seq = rtag_seq(item.bytes).value_or(0);
      p.good = !f0.status_bad && !f0.out_drop;
      bool clock_loss = item.stop_at >= 0 && item.stop_fs > 0 && a.truncated;
      int red = item.port == 0 ? 0 : 1;
      events.push_back({item.sfd_tick + rtag_end, s, false, red});
      events.push_back({item.sfd_tick + a.bytes.size() + (clock_loss ? kClockLossTicks : 0), s, true, red});
    }
    std::stable_sort(events.begin(), events.end(), [](const Event &x, const Event &y) {
      return x.tick != y.tick ? x.tick < y.tick : x.red < y.red;
    });

    // Events of the other port on the same stream too close to order
    for (size_t i = 0; i < events.size(); i++)
      for (size_t j = i + 1; j < events.size() && events[j].tick < events[i].tick + kCbOrderTicks; j++) {
        const Event &x = events[i], &y = events[j];
        if (x.red == y.red || x.end == y.end || cb[x.slot].stream != cb[y.slot].stream) continue;
        char text[160];
        std::snprintf(text, sizeof text, "an R-tag and the other copy's end %llu ticks apart at the pins",
                      (unsigned long long)(y.tick - x.tick));
        cb[x.slot].undecided = cb[y.slot].undecided = text;
      }

    std::map<int, uint64_t> last_pass;
    std::array<std::deque<Event>, 2> waiting;
    std::array<int, 2> copy_slot = {-1, -1};

    std::function<void(const Event &)> apply = [&](const Event &e) {
      CbPlan &p = cb[e.slot];
      const RxItem &item = b.items[size_t(e.slot)];
      bool held = recovery.copy(e.red) == CbCopy::kHeldRx || recovery.copy(e.red) == CbCopy::kHeldGood ||
                  recovery.copy(e.red) == CbCopy::kHeldBad;
      if (!e.end && (held || !waiting[size_t(e.red)].empty())) {
        waiting[size_t(e.red)].push_back(e);
        return;
      }
      if (e.end && !waiting[size_t(e.red)].empty() && copy_slot[size_t(e.red)] != e.slot) {
        waiting[size_t(e.red)].push_back(e);
        return;
      }
      if (!e.end) {
        auto last = last_pass.find(p.stream);
        if (last != last_pass.end() && !recovery.entry(p.stream).take_any) {
          CbSweep sweep = cb_sweep_reset(e.tick - last->second, m.cb_reset_interval);
          if (sweep == CbSweep::kEither) p.undecided = "the reset sweep may or may not have reset the stream";
          if (sweep == CbSweep::kReset) {
            recovery.host_reset(p.stream);
            recovery.count.resets++;
          }
        }
        unsigned rogues = recovery.count.rogues;
        p.result = recovery.lookup(e.red, p.stream, p.seq);
        p.rogue = recovery.count.rogues != rogues;
        copy_slot[size_t(e.red)] = e.slot;
        if (p.result == CbResult::kPass) last_pass[p.stream] = e.tick;
        return;
      }
      CbRelease rel = recovery.finish(e.red, p.good);
      if (rel.valid) {
        int other = copy_slot[size_t(rel.red)];
        CbPlan &q = cb[other];
        q.released = true;
        q.forward = rel.forward;
        q.first_end = item.sfd_tick + arrival(item).bytes.size();
        q.first_clock_loss = e.tick != q.first_end;
        if (rel.forward) last_pass[q.stream] = e.tick;
        auto queue = std::move(waiting[size_t(rel.red)]);
        waiting[size_t(rel.red)].clear();
        for (const Event &w : queue) apply(w);
      }
    };
    for (const Event &e : events) apply(e);
    for (auto &q : waiting)
      for (const Event &w : q) cb[w.slot].undecided = "a lookup still waits behind a held copy at the end of the run";
  }

  // The fates of one copy after replication and elimination, or false if the plan cannot decide them.
  bool cb_fates(const RxItem &item, std::vector<Fate> &base) {
    auto it = cb.find(item.slot);
    if (it == cb.end()) return true;
    CbPlan &p = it->second;
    if (!p.undecided.empty()) {
      error("frame %u %s port %d at %.3f us: 802.1CB outcome not decided, %s; the scenario must avoid this", item.id,
            item.tag.c_str(), item.port, item.sfd_fs / 1e9, p.undecided.c_str());
      return false;
    }
    if (!p.looked_up) return true;
    bool discarded = p.result == CbResult::kDrop || (p.result == CbResult::kHold && !p.forward);
    std::vector<Fate> out;
    for (Fate f : base) {
      if (discarded) {
        f.drop = kDropEliminated;
        f.port = {};
        out.push_back(f);
        continue;
      }
      if (p.result != CbResult::kHold || !f.sched || f.drop) {
        out.push_back(f);
        continue;
      }
      Start start = held_copy_start(p.first_end, p.first_clock_loss, f.release);
      if (start != Start::kOnTime) {
        cb_held_late++;
        p.may_be_late = true;
      }
      if (start != Start::kLate) out.push_back(f);
      if (start == Start::kOnTime) continue;
      Fate late = f;
      for (int q = 0; q < kPorts; q++)
        if (late.port[q].wire != Wire::kNone) {
          uint64_t release = late.port[q].sfd_tick;
          late.port[q] = PortExpect{};
          late.port[q].sfd_tick = release;
          late.port[q].drop = kDropLate;
        }
      out.push_back(late);
    }
    base = out;
    return true;
  }

  // Every number of an eliminated stream that has a good copy reaches each port of its mask exactly
  // once, unless the rules discard it (a rogue, or a held copy that may be released late). The
  // elimination counters follow the recovery.
  void cb_finish() {
    std::map<std::pair<int, uint16_t>, std::vector<int>> copies;
    for (auto &kv : cb)
      if (kv.second.looked_up) copies[{kv.second.stream, kv.second.seq}].push_back(kv.first);
    int numbers = 0, lost_by_rule = 0;
    for (auto &kv : copies) {
      bool any_good = false, excused_loss = false, undecided = false;
      unsigned mask = 0;
      std::set<uint32_t> ids;
      for (int s : kv.second) {
        const CbPlan &p = cb[s];
        const RxItem &item = b.items[size_t(s)];
        ids.insert(item.id);
        any_good |= p.good;
        undecided |= !p.undecided.empty();
        excused_loss |= p.good && (p.rogue || p.may_be_late);
        mask |= m.port[item.port].streams[p.stream].mask;
        if (disturbed(item, observed(item))) excused_loss = true;
      }
      if (undecided || !any_good) continue;
      numbers++;
      for (int q = 0; q < kPorts; q++) {
        if (!((mask >> q) & 1)) continue;
        int delivered = 0;
        for (uint32_t id : ids) {
          auto t = tx_of_id.find(id);
          if (t == tx_of_id.end()) continue;
          for (int x : t->second)
            if (b.tx[size_t(x)].port == q && fcs_good(b.tx[size_t(x)].bytes, b.tx[size_t(x)].bytes.size()))
              delivered++;
        }
        if (delivered > 1 || (delivered == 0 && !excused_loss))
          error("802.1CB stream %d number %u: %d good copies at port %d, exactly one expected", kv.first.first,
                unsigned(kv.first.second), delivered, q);
        if (delivered == 0 && excused_loss) lost_by_rule++;
      }
    }
    char text[200];
    std::snprintf(text, sizeof text,
                  "802.1CB: %d numbers with a good copy checked for exactly one delivery, %d lost by rule, %u frames "
                  "numbered, %d held copies released near their release tick",
                  numbers, lost_by_rule, cb_numbered, cb_held_late);
    b.info(text);
    if (recovery.count.protocol_errors)
      error("802.1CB: %u messages that the copy state does not expect, the scenario breaks the port rules",
            recovery.count.protocol_errors);

    const Recovery::Counters &c = recovery.count;
    const unsigned expected[8] = {c.passed, c.duplicates, c.rogues, c.held, c.held_forwarded, c.held_discarded,
                                  c.withdrawn, c.resets};
    bool any_undecided = false;
    for (auto &kv : cb) any_undecided |= !kv.second.undecided.empty();
    for (int k = 0; k < 8; k++) {
      auto v = b.counter_values.find(kCbCounters + uint32_t(k));
      if (v == b.counter_values.end() || any_undecided) continue;
      if (v->second != expected[k])
        error("802.1CB counter 0x%06X reads %u, the recovery expects %u", kCbCounters + k, v->second, expected[k]);
    }
    auto v = b.counter_values.find(kCbNumbered);
    if (v != b.counter_values.end() && v->second != cb_numbered)
      error("CB_NUMBERED reads %u, %u frames were numbered", v->second, cb_numbered);
  }

  int run();
  std::vector<std::string> errors;
};

void Checker::error(const char *fmt, ...) {
  char text[512];
  va_list args;
  va_start(args, fmt);
  std::vsnprintf(text, sizeof text, fmt, args);
  va_end(args);
  errors.push_back(text);
}

int Checker::run() {
  used.assign(b.tx.size(), false);

  // A clock stop excuses the frames of its port from the stop until it has rejoined.
  for (const RxItem &item : b.items)
    if (item.started && (item.clock_stop || item.stop_at >= 0))
      b.disturbances.push_back({Disturbance::kRxPort, item.port, item.sfd_fs - 8 * kTickFs, item.end_fs + kRxSettleFs,
                                "receive clock stopped"});

  // TRANSMITTED FRAMES
  for (size_t t = 0; t < b.tx.size(); t++) {
    const TxRecord &r = b.tx[t];
    if (!r.sfd_seen) {
      error("port %d: frame without SFD near %.3f us", r.port, r.sfd_fs / 1e9);
      used[t] = true;
      continue;
    }
    if (r.bad_preamble || r.preamble != kPreambleBytes)
      error("port %d: frame at tick %llu has a preamble of %d bytes%s", r.port, (unsigned long long)r.sfd_tick,
            r.preamble, r.bad_preamble ? " not all 0x55" : "");
    if (r.idle_error) error("port %d: TX_ER asserted outside a frame before tick %llu", r.port, (unsigned long long)r.sfd_tick);
    auto id = frame_id(r.bytes);
    if (id)
      tx_of_id[*id].push_back(int(t));
    else
      anonymous[{r.port, r.sfd_tick}] = int(t);
  }

  by_port.assign(kPorts, {});
  for (size_t t = 0; t < b.tx.size(); t++) by_port[size_t(b.tx[t].port)].push_back(int(t));
  for (auto &v : by_port)
    std::sort(v.begin(), v.end(), [this](int x, int y) { return b.tx[size_t(x)].sfd_tick < b.tx[size_t(y)].sfd_tick; });

  // RECEIVED FRAMES IN SFD ORDER
  std::vector<int> order;
  for (const RxItem &item : b.items) {
    if (item.clock_stop) continue;
    if (!item.started) {
      error("frame %u port %d was never sent, the run ended early", item.id, item.port);
      continue;
    }
    order.push_back(item.slot);
  }
  std::sort(order.begin(), order.end(), [&](int x, int y) { return b.items[size_t(x)].sfd_fs < b.items[size_t(y)].sfd_fs; });
  cb_plan(order);
  for (int s : order) frame(b.items[size_t(s)]);

  order_and_guard();

  for (size_t t = 0; t < b.tx.size(); t++) {
    if (used[t]) continue;
    const TxRecord &r = b.tx[t];
    auto id = frame_id(r.bytes);
    error("port %d: unexpected frame at tick %llu (%.3f us), %zu bytes, id %s", r.port, (unsigned long long)r.sfd_tick,
          r.sfd_fs / 1e9, r.bytes.size(), id ? std::to_string(*id).c_str() : "none");
  }

  // COUNTERS
  // Clock losses are counted on every port, also where the stop excuses the frames, unless a core reset
  // cleared the counters.
  bool core_reset = false;
  for (const Disturbance &d : b.disturbances)
    if (d.kind != Disturbance::kRxPort) {
      for (int p = 0; p <= kFabricHost; p++) {
        unreliable_in.insert(p);
        unreliable_out.insert(p);
      }
      core_reset |= d.kind == Disturbance::kCore;
    }
  for (const RxItem &item : b.items) {
    if (!item.started || (!item.clock_stop && item.stop_at < 0)) continue;
    if (!item.clock_stop && item.stop_at >= int(item.bytes.size())) continue;
    CountRange loss = clock_losses(item.stop_fs / kFsPerNs);
    Range &r = counts[counter_addr(item.port, kUnitReceive, 0x07)];
    r.lo += loss.lo;
    r.hi += loss.hi;
  }
  // Receive, classifier and buffer counters belong to the ingress side, transmit and fabric counters to the egress.
  auto compared = [&](uint32_t addr) {
    if ((addr >> 16) == 0x06) return false;
    int p = (addr >> 12) & 0xF;
    int unit = (addr >> 8) & 0xF;
    if ((addr & 0xFFF) == ((kUnitReceive << 8) | 0x07)) return !core_reset;
    return unit <= kUnitBuffer ? !unreliable_in.count(p) : !unreliable_out.count(p);
  };
  for (auto &kv : b.counter_values) {
    if (!compared(kv.first)) continue;
    Range r = counts.count(kv.first) ? counts[kv.first] : Range{};
    if (int64_t(kv.second) < r.lo || int64_t(kv.second) > r.hi)
      error("counter 0x%06X reads %u, the model expects %lld to %lld", kv.first, kv.second, (long long)r.lo,
            (long long)r.hi);
  }

  pps();
  mdio();
  cb_finish();

  // SCHEDULED LATENCY
  if (lat_count) {
    double variation = double(lat_max - lat_min) / kFsPerNs;
    if (lat_max > 2000 * kFsPerNs) error("scheduled latency %.3f ns over the 2 us limit", double(lat_max) / kFsPerNs);
    if (variation > 100.0) error("scheduled latency variation %.3f ns over the 100 ns limit", variation);
  }

  for (auto &e : b.errors) errors.insert(errors.begin(), e);

  // REPORT
  std::printf("scenario %s (%s)\n", b.name.c_str(), b.full ? "full" : "short");
  for (auto &s : b.infos) std::printf("  %s\n", s.c_str());
  std::printf("  frames %d, transmitted %zu, copies checked %d, dropped %d, excused by a disturbance %d\n", frames,
              b.tx.size(), copies, dropped, excused);
  for (auto &kv : drops_by_reason) std::printf("  dropped: %s %d\n", kv.first.c_str(), kv.second);
  std::printf("  band cases %d, admission either way %d, gate unchecked %d\n", band, admission_either, unchecked_gate);
  std::printf("  discards: %d dropped, %d cut; start decisions inside a discard band %d\n", discards_dropped,
              discards_cut, discard_either);
  for (auto &kv : band_cases) std::printf("  band: %s %d\n", kv.first.c_str(), kv.second);
  for (auto &kv : outcomes) {
    std::printf("  %-16s", kv.first.c_str());
    for (auto &o : kv.second) std::printf(" %s %d", o.first.c_str(), o.second);
    std::printf("\n");
  }
  if (lat_count)
    std::printf("  scheduled latency over %d copies: min %.3f ns, max %.3f ns, variation %.3f ns\n", lat_count,
                double(lat_min) / kFsPerNs, double(lat_max) / kFsPerNs, double(lat_max - lat_min) / kFsPerNs);
  if (!b.counter_values.empty()) {
    size_t checked = 0, open = 0;
    for (auto &kv : b.counter_values) {
      if (!compared(kv.first)) continue;
      checked++;
      auto it = counts.find(kv.first);
      if (it != counts.end() && it->second.lo != it->second.hi) {
        open++;
        if (open <= 24)
          std::printf("  counter 0x%06X reads %u inside %lld to %lld\n", kv.first, kv.second, (long long)it->second.lo,
                      (long long)it->second.hi);
      }
    }
    std::printf("  counters read %zu, compared %zu, of them %zu inside a range\n", b.counter_values.size(), checked,
                open);
  }
  size_t shown = 0;
  for (auto &e : errors)
    if (shown++ < 400) std::printf("  ERROR %s\n", e.c_str());
  if (errors.size() > 400) std::printf("  ... %zu errors in all\n", errors.size());
  std::printf("RESULT %s %s\n", b.name.c_str(), errors.empty() ? "PASS" : "FAIL");
  return int(errors.size());
}

}  // namespace

int check_run(Bench &b) {
  Checker c(b);
  return c.run();
}

}  // namespace tb
