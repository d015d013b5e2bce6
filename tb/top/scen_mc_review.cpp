#include <algorithm>
#include <array>
#include <cstdio>
#include <functional>
#include <memory>
#include <string>

#include "bench.hpp"

namespace tb {

namespace {

// TRAFFIC
// Port 0 sends frames of one length back to back that miss its stream table, so they go to its
// default mask of ports 1 to 7. With a backlog, every port of the mask first takes two 1,518-byte
// frames from its neighbour port, as in mc_backlog_all, and the stream starts at a seeded point
// among them, so that the lanes commit their second long frame at different times.
constexpr int kSource = 0;
constexpr unsigned kMask = 0xFE;
constexpr unsigned kVid = 700;                    // in no stream table
constexpr unsigned kLoadLen = 1518;

// Drains the switch, reads port 0's buffer counters and hands them to the judge.
void drain_and_judge(Bench &b, std::function<void(const std::vector<uint32_t> &)> judge) {
  b.drain();
  read_buffer_counters(b, kSource, [&b, judge](const std::vector<uint32_t> &buffer) {
    if (buffer.size() != 3) {
      b.fail("buffer counters of port 0 were not read");
      return;
    }
    char text[200];
    std::snprintf(text, sizeof text, "port 0 buffer: %u frames queued, %u dropped at the queue cap, %u for the reserve",
                  buffer[0], buffer[1], buffer[2]);
    b.info(text);
    judge(buffer);
  });
  b.end();
}

struct McStream : Scenario {
  McStream(unsigned length, bool backlog, int frames) : length(length), backlog(backlog), frames(frames) {}
  unsigned length;
  bool backlog;
  int frames;

  static int neighbour(int egress) { return egress % 7 + 1; }

  void start(Bench &b) override {
    bring_up(b);
    b.write(port_reg(kSource, kUnitClassifier, 1), kMask);
    if (backlog)
      for (int e = 1; e < kPorts; e++) b.stream(neighbour(e), 0, 730 + e, 0, 0, 1u << e);
    b.write_base(kStartNs);
    b.all_gates_open(20000);
    b.enable_schedule();

    b.then([this, &b] {
      uint64_t first = b.now_tick + 300;
      uint64_t at = first;
      if (backlog) {
        for (int e = 1; e < kPorts; e++) {
          b.send_at_tick(neighbour(e), frame(730 + e, 0, kLoadLen, uint8_t(e)), first).tag = "long";
          b.send(neighbour(e), frame(730 + e, 0, kLoadLen, uint8_t(e))).tag = "long";
        }
        std::uniform_int_distribution<int> lead(0, int(2 * wire_ticks(kLoadLen) - wire_ticks(length)));
        at += uint64_t(lead(b.rng));
      }
      for (int i = 0; i < frames; i++) {
        FrameSpec f = frame(kVid, 0, length);
        RxItem &item = i ? b.send(kSource, f) : b.send_at_tick(kSource, f, at);
        item.tag = "multicast";
      }
    });
    drain_and_judge(b, [this, &b](const std::vector<uint32_t> &buffer) { judge(b, buffer); });
  }

  // CHECKS
  // Every copy once, whole and in order on every port of the mask, and every frame queued with
  // nothing dropped at a cap. The backlog of each port is two long frames beyond its line rate,
  // which its queues absorb, so no loss is allowed in either form.
  void judge(Bench &b, const std::vector<uint32_t> &buffer) const {
    std::vector<const RxItem *> sent;
    for (const RxItem &item : b.items)
      if (item.port == kSource && !item.clock_stop) sent.push_back(&item);
    const CopyLedger ledger(b.tx);
    uint64_t last_end = sent.empty() ? 0 : sent.back()->sfd_tick + sent.back()->bytes.size();

    char text[300];
    int shown = 0;
    for (int e = 1; e < kPorts; e++) {
      int lost = 0, doubled = 0, broken = 0;
      uint64_t last_sfd = 0;
      for (const RxItem *item : sent) {
        auto it = ledger.seen[e].find(item->id);
        if (it == ledger.seen[e].end()) {
          lost++;
          continue;
        }
        doubled += it->second.size() > 1;
        broken += it->second[0]->bytes != item->bytes || it->second[0]->er;
        last_sfd = std::max(last_sfd, it->second[0]->sfd_tick);
      }
      int reordered = ledger.reordered(e, sent);
      std::string delays;
      for (size_t i = 0; i < std::min<size_t>(sent.size(), 10); i++) {
        auto it = ledger.seen[e].find(sent[i]->id);
        int64_t end = int64_t(sent[i]->sfd_tick + sent[i]->bytes.size());
        delays += it == ledger.seen[e].end() ? " -" : " " + std::to_string(int64_t(it->second[0]->sfd_tick) - end);
      }
      std::snprintf(text, sizeof text, "port %d: copy SFD after the frame's end, frames 1 to 10 (ticks):%s", e,
                    delays.c_str());
      b.info(text);
      std::snprintf(text, sizeof text, "port %d: %d of %zu copies of %u bytes left, %d lost, %d twice, %d broken, %d "
                    "out of order, last copy %lld ticks after the last frame's end", e, int(sent.size()) - lost,
                    sent.size(), length, lost, doubled, broken, reordered, (long long)(int64_t(last_sfd) - int64_t(last_end)));
      b.info(text);
      if ((lost || doubled || broken || reordered) && shown++ < 7) b.fail(text);
    }

    if (buffer[0] != sent.size() || buffer[1] || buffer[2]) {
      std::snprintf(text, sizeof text, "buffer counters: %u of %zu frames queued, %u dropped at the queue cap, %u for "
                    "the reserve, where every frame must be queued", buffer[0], sent.size(), buffer[1], buffer[2]);
      b.fail(text);
    }
  }
};

// EVERY PORT OF THE MASK LOADED FOR GOOD
// Ports 1 to 6 each take 1,518-byte frames back to back from the next port up for the whole run.
// Port 0 repeats two 64-byte frames to ports 1 to 5, two 64-byte frames to port 7 and one
// 1,518-byte frame to port 6, all in class 0. Port 0 asks for about a tenth of each of ports 1 to
// 5, under the half that the round robin gives it, so every copy must leave there. Its frames to
// port 6 may be lost at their cap. Port 7 carries about a tenth of its line rate.
constexpr unsigned kVidGroup = 701, kVidSeven = 707, kVidSix = 706;
constexpr unsigned kShortLen = 64;

struct McLoadedForGood : Scenario {
  explicit McLoadedForGood(int groups) : groups(groups) {}
  int groups;

  void start(Bench &b) override {
    bring_up(b);
    b.stream(kSource, 0, kVidGroup, 0, 0, 0x3E);
    b.stream(kSource, 1, kVidSeven, 0, 0, 1u << 7);
    b.stream(kSource, 2, kVidSix, 0, 0, 1u << 6);
    for (int e = 1; e <= 6; e++) b.stream(e + 1, 0, 740 + e, 0, 0, 1u << e);
    b.write_base(kStartNs);
    b.all_gates_open(20000);
    b.enable_schedule();

    b.then([this, &b] {
      uint64_t first = b.now_tick + 300;
      uint64_t span = uint64_t(groups) * (4 * wire_ticks(kShortLen) + wire_ticks(kLoadLen));
      for (int e = 1; e <= 6; e++) load_for(b, e + 1, e, 740 + e, first + 7 * uint64_t(e), span);
      for (int g = 0; g < groups; g++) {
        const unsigned vids[] = {kVidGroup, kVidSeven, kVidGroup, kVidSeven, kVidSix};
        for (unsigned k = 0; k < 5; k++) {
          FrameSpec f = frame(vids[k], 0, k == 4 ? kLoadLen : kShortLen);
          RxItem &item = g || k ? b.send(kSource, f) : b.send_at_tick(kSource, f, first + 400);
          item.tag = vids[k] == kVidSeven ? "to port 7" : vids[k] == kVidSix ? "to port 6" : "multicast";
        }
      }
    });
    drain_and_judge(b, [&b](const std::vector<uint32_t> &) { judge(b); });
  }

  static void judge(Bench &b) {
    const CopyLedger ledger(b.tx);
    int sent = 0, lost = 0;
    int64_t worst = 0;
    std::array<int, kPorts> copies{}, offered{};
    for (const RxItem &item : b.items) {
      if (item.port != kSource || item.clock_stop) continue;
      uint64_t end = item.sfd_tick + item.bytes.size();
      if (item.tag == "multicast")
        for (int e = 1; e <= 5; e++) offered[e]++, copies[e] += ledger.seen[e].count(item.id) != 0;
      if (item.tag == "to port 6") offered[6]++, copies[6] += ledger.seen[6].count(item.id) != 0;
      if (item.tag != "to port 7") continue;
      sent++;
      auto it = ledger.seen[7].find(item.id);
      if (it == ledger.seen[7].end()) {
        lost++;
        continue;
      }
      worst = std::max(worst, int64_t(it->second[0]->sfd_tick) - int64_t(end));
    }

    char text[300];
    for (int e = 1; e <= 6; e++) {
      std::snprintf(text, sizeof text, "loaded port %d: %d of %d frames of port 0 left", e, copies[e], offered[e]);
      b.info(text);
      if (e <= 5 && copies[e] != offered[e]) b.fail(text);
    }
    std::snprintf(text, sizeof text, "port 7: %d of %d frames of port 0 left, %d lost, longest wait %lld ticks after "
                  "the frame's end", sent - lost, sent, lost, (long long)worst);
    b.info(text);
    if (lost) b.fail(text);
  }
};

// CLASS 1 HEAD BEHIND CLASS 0 LOAD
// Ports 1 to 7 each take best-effort 1,518-byte frames back to back from the next port for the
// whole run, so every port of the mask is loaded beyond its line rate in class 0. Port 0 sends a
// class 1 stream of 64-byte frames to ports 1 to 7, one every 1,000 ticks. Class 1 goes before
// class 0 at every lane, so each copy must leave, behind at most the class 0 frames already
// committed to its port (the 3,200-tick horizon).
constexpr unsigned kVidRated = 702;
constexpr uint64_t kRatedGap = 1000;
constexpr int64_t kWaitTicks = 3200 + 200;

struct McClassOrder : Scenario {
  explicit McClassOrder(int frames) : frames(frames) {}
  int frames;

  void start(Bench &b) override {
    bring_up(b);
    b.stream(kSource, 0, kVidRated, 0, 1, kMask);
    for (int e = 1; e < kPorts; e++) b.stream(e % 7 + 1, 0, 750 + e, 0, 0, 1u << e);
    b.write_base(kStartNs);
    b.all_gates_open(20000);
    b.enable_schedule();

    b.then([this, &b] {
      uint64_t first = b.now_tick + 300;
      uint64_t span = uint64_t(frames + 4) * kRatedGap;
      for (int e = 1; e < kPorts; e++) load_for(b, e % 7 + 1, e, 750 + e, first + 11 * uint64_t(e), span);
      for (int i = 0; i < frames; i++)
        b.send_at_tick(kSource, frame(kVidRated, 0, 64), first + 3000 + uint64_t(i) * kRatedGap).tag = "class 1";
    });
    drain_and_judge(b, [&b](const std::vector<uint32_t> &) { judge(b); });
  }

  static void judge(Bench &b) {
    const CopyLedger ledger(b.tx);
    char text[300];
    int shown = 0;
    for (int e = 1; e < kPorts; e++) {
      int sent = 0, lost = 0, late = 0;
      int64_t worst = 0;
      for (const RxItem &item : b.items) {
        if (item.port != kSource || item.clock_stop) continue;
        sent++;
        auto it = ledger.seen[e].find(item.id);
        if (it == ledger.seen[e].end()) {
          lost++;
          continue;
        }
        int64_t wait = int64_t(it->second[0]->sfd_tick) - int64_t(item.sfd_tick + item.bytes.size());
        worst = std::max(worst, wait);
        late += wait > kWaitTicks;
      }
      std::snprintf(text, sizeof text, "port %d: %d of %d class 1 copies left, %d lost, %d later than %lld ticks, "
                    "longest wait %lld ticks", e, sent - lost, sent, lost, late, (long long)kWaitTicks,
                    (long long)worst);
      b.info(text);
      if ((lost || late) && shown++ < 7) b.fail(text);
    }
  }
};

// TWO PORTS WITH HEADS FOR THE SAME LANES
// Ports 0 and 1 each send a 64-byte class 0 frame to ports 2 to 7 every 172 ticks, both in the
// same tick. Each egress port then carries 168 ticks of every 172, under its line rate, so every
// copy must leave once and in order.
constexpr unsigned kVidPairA = 760, kVidPairB = 761;
constexpr unsigned kPairMask = 0xFC;
constexpr uint64_t kPairGap = 172;

struct McTwoSources : Scenario {
  explicit McTwoSources(int frames) : frames(frames) {}
  int frames;

  void start(Bench &b) override {
    bring_up(b);
    b.stream(0, 0, kVidPairA, 0, 0, kPairMask);
    b.stream(1, 0, kVidPairB, 0, 0, kPairMask);
    b.write_base(kStartNs);
    b.all_gates_open(20000);
    b.enable_schedule();

    b.then([this, &b] {
      uint64_t first = b.now_tick + 300;
      for (int i = 0; i < frames; i++) {
        b.send_at_tick(0, frame(kVidPairA, 0, 64), first + uint64_t(i) * kPairGap).tag = "from port 0";
        b.send_at_tick(1, frame(kVidPairB, 0, 64), first + uint64_t(i) * kPairGap).tag = "from port 1";
      }
    });
    b.drain();

    auto counts = std::make_shared<std::array<std::vector<uint32_t>, 2>>();
    for (int p = 0; p < 2; p++)
      b.read(port_reg(p, kUnitBuffer, 0x10), 3, [counts, p](const HostResult &r) { (*counts)[p] = r.data; });
    b.then([counts, &b] { judge(b, *counts); });
    b.read_counters({0, 1, 2, 3, 4, 5, 6, 7});
    b.end();
  }

  static void judge(Bench &b, const std::array<std::vector<uint32_t>, 2> &buffer) {
    const CopyLedger ledger(b.tx);
    char text[300];
    int shown = 0;
    for (int source = 0; source < 2; source++) {
      std::vector<const RxItem *> sent;
      for (const RxItem &item : b.items)
        if (item.port == source && !item.clock_stop) sent.push_back(&item);
      for (int e = 2; e < kPorts; e++) {
        int lost = 0, doubled = 0;
        int64_t worst = 0, total = 0;
        for (const RxItem *item : sent) {
          auto it = ledger.seen[e].find(item->id);
          if (it == ledger.seen[e].end()) {
            lost++;
            continue;
          }
          doubled += it->second.size() > 1;
          int64_t wait = int64_t(it->second[0]->sfd_tick) - int64_t(item->sfd_tick + item->bytes.size());
          worst = std::max(worst, wait);
          total += wait;
        }
        int left = int(sent.size()) - lost;
        int reordered = ledger.reordered(e, sent);
        std::snprintf(text, sizeof text, "port %d from port %d: %d of %zu copies left, %d lost, %d twice, %d out of "
                      "order, wait after the frame's end %lld ticks on average and %lld at most", e, source, left,
                      sent.size(), lost, doubled, reordered, (long long)(left ? total / left : 0), (long long)worst);
        b.info(text);
        if ((lost || doubled || reordered) && shown++ < 7) b.fail(text);
      }
      if (buffer[source].size() != 3) {
        b.fail("buffer counters of port " + std::to_string(source) + " were not read");
        continue;
      }
      std::snprintf(text, sizeof text, "port %d buffer: %u of %zu frames queued, %u dropped at the queue cap, %u for "
                    "the reserve", source, buffer[source][0], sent.size(), buffer[source][1], buffer[source][2]);
      b.info(text);
      if (buffer[source][0] != sent.size() || buffer[source][1] || buffer[source][2]) b.fail(text);
    }
  }
};

}  // namespace

std::unique_ptr<Scenario> make_mc_long_stream(bool full) {
  return std::make_unique<McStream>(1000, false, full ? 400 : 60);
}
std::unique_ptr<Scenario> make_mc_mid_stream(bool full) {
  return std::make_unique<McStream>(400, false, full ? 1000 : 150);
}
std::unique_ptr<Scenario> make_mc_backlog_mid(bool full) {
  return std::make_unique<McStream>(200, true, full ? 1600 : 240);
}
std::unique_ptr<Scenario> make_mc_backlog_long(bool full) {
  return std::make_unique<McStream>(1000, true, full ? 400 : 60);
}
std::unique_ptr<Scenario> make_mc_loaded_for_good(bool full) {
  return std::make_unique<McLoadedForGood>(full ? 400 : 100);
}
std::unique_ptr<Scenario> make_mc_class_order(bool full) { return std::make_unique<McClassOrder>(full ? 400 : 60); }
std::unique_ptr<Scenario> make_mc_max_stream(bool full) {
  return std::make_unique<McStream>(1518, false, full ? 300 : 40);
}
std::unique_ptr<Scenario> make_mc_backlog_max(bool full) {
  return std::make_unique<McStream>(1518, true, full ? 300 : 40);
}
std::unique_ptr<Scenario> make_mc_two_sources(bool full) {
  return std::make_unique<McTwoSources>(full ? 1000 : 400);
}

}  // namespace tb
