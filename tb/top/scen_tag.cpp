#include <algorithm>
#include <cstdio>
#include <memory>

#include "bench.hpp"

namespace tb {

namespace {

// PRIORITY-TAGGED FRAMES
// A tag with VID 0 carries only the priority, so the frame is looked up under the port's DEFAULT_VID with
// the tag's PCP, as 802.1Q classifies it. Decoy entries keyed with VID 0 send such a frame elsewhere if
// the tag's VID is used, and an entry under PCP 0 catches a frame whose PCP was dropped.
constexpr uint32_t kCycleNs = 20000;
constexpr uint32_t kFirstSfdNs = 2000;
constexpr int kIngress = 3;
constexpr unsigned kDefaultVid = 77;

struct TagCase {
  const char *what;
  bool tagged;
  unsigned vid, pcp;
  int egress;
  bool sched;
};

// Entries of the ingress port: entry, VID, PCP, class, egress
struct TagEntry {
  int entry;
  unsigned vid, pcp, tclass;
  int egress;
};

const TagEntry kEntries[] = {
    {7, 0, 5, 0, 1},                        // decoy keyed with VID 0
    {8, kDefaultVid, 5, 0, 5},
    {9, kDefaultVid, 0, 0, 6},
    {10, kDefaultVid, 6, kClassSched, 7},
    {11, 0, 6, kClassSched, 2},             // decoy keyed with VID 0
};

const TagCase kCases[] = {
    {"priority tag, PCP 5", true, 0, 5, 5, false},
    {"VID 77, PCP 5", true, kDefaultVid, 5, 5, false},
    {"untagged", false, 0, 0, 6, false},
    {"priority tag, PCP 0", true, 0, 0, 6, false},
    {"priority tag, PCP 6, scheduled", true, 0, 6, 7, true},
    {"VID 77, PCP 6, scheduled", true, kDefaultVid, 6, 7, true},
};
constexpr int kCaseCount = int(sizeof kCases / sizeof kCases[0]);

struct Sent {
  int slot;
  int index;                        // into kCases
};

struct PriorityTag : Scenario {
  explicit PriorityTag(bool full) : rounds(full ? 40 : 4) {}
  int rounds;
  std::vector<Sent> sent;

  void start(Bench &b) override {
    const double offset[kPorts] = {30, -70, 55, -90, 10, 80, -25, 65};
    for (int p = 0; p < kPorts; p++) b.set_ppm(p, offset[p], 6.0);
    b.power_up();
    b.wait_ns(2000);
    b.wait_ready();
    b.set_time(kStartNs);

    b.write(port_reg(kIngress, kUnitClassifier, 0x02), kDefaultVid);
    for (const TagEntry &e : kEntries)
      b.stream(kIngress, e.entry, e.vid, e.pcp, e.tclass, 1u << e.egress, 0, e.tclass == kClassSched ? kCycleNs : 0);
    b.expect_reg(port_reg(kIngress, kUnitClassifier, 0x02), kDefaultVid, 0xFFF, "DEFAULT_VID of the ingress port");
    b.write_base(kStartNs);
    b.all_gates_open(kCycleNs);
    b.enable_schedule();

    b.then([this, &b] { traffic(b); });
    b.drain();
    b.then([this, &b] { evaluate(b); });
    expect_counters(b);
    b.read_counters({kIngress, 1, 2, 5, 6, 7});
    b.end();
  }

  // Each round is one burst of the six cases in a random order, starting 2 us into a cycle.
  void traffic(Bench &b) {
    std::uniform_int_distribution<unsigned> length(64, 200);
    uint64_t first = b.next_cycle_tick(b.now_tick + 500, kFirstSfdNs);
    for (int r = 0; r < rounds; r++) {
      std::vector<int> order;
      for (int i = 0; i < kCaseCount; i++) order.push_back(i);
      std::shuffle(order.begin(), order.end(), b.rng);
      for (size_t k = 0; k < order.size(); k++) {
        const TagCase &c = kCases[order[k]];
        FrameSpec s;
        s.tagged = c.tagged;
        s.vid = c.vid;
        s.pcp = c.pcp;
        s.length = length(b.rng);
        s.dst_port = uint8_t(c.egress);
        RxItem &item = k == 0 ? b.send_at_tick(kIngress, s, first + uint64_t(r) * (kCycleNs / kTickNs))
                              : b.send(kIngress, s);
        item.tag = c.sched ? "priority sched" : "priority";
        sent.push_back({item.slot, order[k]});
      }
    }
  }

  void expect_counters(Bench &b) const {
    int per_port[kPorts] = {0};
    for (const TagCase &c : kCases) per_port[c.egress] += rounds;
    for (int p : {1, 2, 5, 6, 7})
      b.expect_reg(port_reg(p, kUnitTransmit, 0x00), uint32_t(per_port[p]), 0xFFFFFFFF,
                   "frames sent on port " + std::to_string(p));
    b.expect_reg(port_reg(kIngress, kUnitClassifier, 0x11), uint32_t(rounds * kCaseCount), 0xFFFFFFFF,
                 "stream hits of the ingress port");
  }

  void evaluate(Bench &b) const {
    std::map<uint32_t, std::vector<const TxRecord *>> copies;
    for (const TxRecord &r : b.tx)
      if (auto id = frame_id(r.bytes)) copies[*id].push_back(&r);

    int right = 0;
    for (const Sent &s : sent) {
      const RxItem &item = b.items[size_t(s.slot)];
      const TagCase &c = kCases[s.index];
      std::string name = std::string(c.what) + " frame " + std::to_string(item.id);
      auto it = copies.find(item.id);
      if (it == copies.end()) {
        b.fail(name + " never left, expected on port " + std::to_string(c.egress));
        continue;
      }
      bool good = true;
      for (const TxRecord *r : it->second) {
        if (r->port != c.egress) {
          b.fail(name + " left port " + std::to_string(r->port) + ", expected port " + std::to_string(c.egress) +
                 " under key (VID " + std::to_string(kDefaultVid) + ", PCP " + std::to_string(c.pcp) + ")");
          good = false;
          continue;
        }
        if (r->bytes != item.bytes) {
          b.fail(name + " left port " + std::to_string(r->port) + " changed or cut");
          good = false;
        }
        // the release may follow either recorded tick of the capture band
        int64_t latency = int64_t(r->sfd_tick) - int64_t(item.sfd_tick);
        int64_t delay = int64_t(b.model.ct_delay);
        if (c.sched && (latency < delay - 1 || latency > delay + 1)) {
          b.fail(name + " left " + std::to_string(latency) + " ticks after its SFD, CT_DELAY is " + std::to_string(delay));
          good = false;
        }
      }
      if (it->second.size() > 1) {
        b.fail(name + " left " + std::to_string(it->second.size()) + " times");
        good = false;
      }
      right += good;
    }
    char text[120];
    std::snprintf(text, sizeof text, "%d of %zu frames left on the port of their key and nowhere else", right, sent.size());
    b.info(text);
  }
};

}  // namespace

std::unique_ptr<Scenario> make_priority_tag(bool full) { return std::make_unique<PriorityTag>(full); }

}  // namespace tb
