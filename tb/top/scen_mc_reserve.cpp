#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <iterator>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "bench.hpp"
#include "verilated.h"

namespace tb {

namespace {

constexpr unsigned kShortLen = 64, kLongLen = 1518;
constexpr unsigned kQueueCapReset = 96;

std::vector<const RxItem *> frames_of(const Bench &b, int port, const std::string &tag) {
  std::vector<const RxItem *> sent;
  for (const RxItem &item : b.items)
    if (item.port == port && !item.clock_stop && item.tag == tag) sent.push_back(&item);
  return sent;
}

struct CopyFigures {
  int left = 0, lost = 0, doubled = 0, broken = 0, reordered = 0;
  int64_t worst_wait = 0;                   // ticks from a frame's end to its copy's SFD
};

// Every frame of sent must leave egress once, whole and in arrival order. Failures beyond the
// first ten of a port are only counted, in one closing line.

CopyFigures judge_egress(Bench &b, const CopyLedger &ledger, const std::vector<const RxItem *> &sent, int egress,
                         const std::string &what) {
  CopyFigures f;
  char text[260];
  int shown = 0;
  auto fail = [&b, &shown](const char *msg) {
    if (shown++ < 10) b.fail(msg);
  };

  for (size_t i = 0; i < sent.size(); i++) {
    const RxItem &item = *sent[i];
    auto it = ledger.seen[egress].find(item.id);
    if (it == ledger.seen[egress].end()) {
      f.lost++;
      std::snprintf(text, sizeof text, "%s copy lost: frame %u (%zu of %zu) never left port %d", what.c_str(),
                    item.id, i + 1, sent.size(), egress);
      fail(text);
      continue;
    }
    f.left++;
    const TxRecord &r = *it->second[0];
    if (it->second.size() > 1) {
      f.doubled++;
      std::snprintf(text, sizeof text, "%s copy once: frame %u left port %d %zu times", what.c_str(), item.id, egress,
                    it->second.size());
      fail(text);
    }
    if (r.bytes != item.bytes || r.er) {
      f.broken++;
      std::snprintf(text, sizeof text, "%s copy whole: frame %u on port %d differs from the frame received",
                    what.c_str(), item.id, egress);
      fail(text);
    }
    f.worst_wait = std::max(f.worst_wait, int64_t(r.sfd_tick) - int64_t(item.sfd_tick + item.bytes.size()));
  }

  f.reordered = ledger.reordered(egress, sent);
  if (f.reordered) {
    std::snprintf(text, sizeof text, "%s copy in order: %d copies on port %d left ahead of an earlier frame",
                  what.c_str(), f.reordered, egress);
    b.fail(text);
  }
  if (shown > 10) {
    std::snprintf(text, sizeof text, "%s copies on port %d: %d failed copy checks, the first 10 shown", what.c_str(),
                  egress, shown);
    b.fail(text);
  }
  return f;
}

// Each receive clock gets an offset drawn from the seed, within 100 ppm together with its wander.
void seeded_drift(Bench &b) {
  std::uniform_real_distribution<double> offset(-92.0, 92.0);
  std::string line = "receive clock offsets (ppm):";
  char text[16];
  for (int p = 0; p < kPorts; p++) {
    double ppm = offset(b.rng);
    b.set_ppm(p, ppm, 8.0);
    std::snprintf(text, sizeof text, " %.1f", ppm);
    line += text;
  }
  b.info(line);
}

// Port's buffer counters 0x10 to 0x12, as read_buffer_counters hands them over.
bool buffer_read(Bench &b, int port, const std::vector<uint32_t> &buffer) {
  char text[200];
  if (buffer.size() != 3) {
    std::snprintf(text, sizeof text, "buffer counters of port %d were not read", port);
    b.fail(text);
    return false;
  }
  std::snprintf(text, sizeof text, "port %d buffer: %u frames queued (0x10), %u dropped at the queue cap (0x11), %u "
                "dropped for the reserve (0x12)", port, buffer[0], buffer[1], buffer[2]);
  b.info(text);
  return true;
}

void expect_buffer(Bench &b, int port, const std::vector<uint32_t> &buffer, unsigned index, uint32_t want,
                   const char *name) {
  if (buffer[index] == want) return;
  char text[200];
  std::snprintf(text, sizeof text, "buffer counters: port %d register 0x%02X (%s) reads %u, %u expected", port,
                0x10 + index, name, buffer[index], want);
  b.fail(text);
}

// IDLE PORT BESIDE LOADED ONES
// Port 0 repeats a group of five class 0 frames: 64 bytes of stream A to ports 1, 2, 3, 4 and 7,
// 64 bytes of B to port 5, A again, B again and 1,518 bytes of C to port 6. Every port of A and
// port 6 also takes 1,518-byte frames back to back from another ingress port for the whole run,
// so their copies of port 0 may be lost at their caps. Port 5 carries B alone, and none of its
// frames may be lost, so no loss on the loaded ports may reach the reserve of port 0's buffer.
constexpr int kReserveSource = 0;
constexpr unsigned kVidA = 760, kVidB = 761, kVidC = 762;
constexpr unsigned kMaskA = 0x9E;
constexpr int kPortB = 5, kPortC = 6;
constexpr uint64_t kGroupTicks = 4 * wire_ticks(kShortLen) + wire_ticks(kLongLen);

struct Load {
  int ingress, egress;
};

const Load kReserveLoads[] = {{1, 4}, {3, 1}, {2, 3}, {7, 2}, {6, 7}, {5, 6}};

struct McIdleReserve : Scenario {
  explicit McIdleReserve(int groups) : groups(groups) {}
  int groups;

  void start(Bench &b) override {
    bring_up(b);
    seeded_drift(b);
    b.stream(kReserveSource, 0, kVidA, 0, 0, kMaskA);
    b.stream(kReserveSource, 1, kVidB, 0, 0, 1u << kPortB);
    b.stream(kReserveSource, 2, kVidC, 0, 0, 1u << kPortC);
    for (const Load &l : kReserveLoads) b.stream(l.ingress, 0, 770 + l.egress, 0, 0, 1u << l.egress);
    b.expect_reg(port_reg(kReserveSource, kUnitBuffer, 1), kQueueCapReset, 0x3FF, "QUEUE_CAP of port 0");
    b.write_base(kStartNs);
    b.all_gates_open(20000);
    b.enable_schedule();

    b.then([this, &b] {
      uint64_t first = b.now_tick + 300;
      uint64_t span = uint64_t(groups) * kGroupTicks + 400;
      for (size_t k = 0; k < std::size(kReserveLoads); k++)
        load_for(b, kReserveLoads[k].ingress, kReserveLoads[k].egress, 770 + kReserveLoads[k].egress,
                  first + 7 * uint64_t(k), span);

      const struct {
        unsigned vid, length;
        const char *tag;
      } group[] = {{kVidA, kShortLen, "A"}, {kVidB, kShortLen, "B"}, {kVidA, kShortLen, "A"},
                   {kVidB, kShortLen, "B"}, {kVidC, kLongLen, "C"}};
      for (int g = 0; g < groups; g++)
        for (unsigned k = 0; k < 5; k++) {
          FrameSpec f = frame(group[k].vid, 0, group[k].length);
          RxItem &item = g || k ? b.send(kReserveSource, f) : b.send_at_tick(kReserveSource, f, first + 400);
          item.tag = group[k].tag;
        }
    });
    b.drain();
    read_buffer_counters(b, kReserveSource, [&b](const std::vector<uint32_t> &buffer) { judge(b, buffer); });
    b.end();
  }

  static void judge(Bench &b, const std::vector<uint32_t> &buffer) {
    const CopyLedger ledger(b.tx);
    auto a = frames_of(b, kReserveSource, "A");
    auto c = frames_of(b, kReserveSource, "C");
    auto stream_b = frames_of(b, kReserveSource, "B");

    CopyFigures f = judge_egress(b, ledger, stream_b, kPortB, "stream B");
    char text[260];
    std::snprintf(text, sizeof text, "port %d: %d of %zu frames of port 0 left, %d lost, %d twice, %d broken, %d out "
                  "of order, longest wait %lld ticks", kPortB, f.left, stream_b.size(), f.lost, f.doubled, f.broken,
                  f.reordered, (long long)f.worst_wait);
    b.info(text);

    // losses on the loaded ports are reported, not judged
    for (int e = 1; e < kPorts; e++) {
      if (e == kPortB) continue;
      const auto &offered = e == kPortC ? c : a;
      int left = 0;
      for (const RxItem *item : offered) left += ledger.seen[e].count(item->id) != 0;
      std::snprintf(text, sizeof text, "loaded port %d: %d of %zu frames of port 0 left", e, left, offered.size());
      b.info(text);
    }

    if (!buffer_read(b, kReserveSource, buffer)) return;
    expect_buffer(b, kReserveSource, buffer, 2, 0, "dropped for the reserve");
  }
};

// RING BURST UNDER A MULTICAST STREAM
// Port S sends frames of L bytes back to back to the seven other ports. About five frames in, each
// of the seven takes two 1,518-byte frames from its neighbour in a ring, so every egress carries
// 3,076 ticks beyond its line rate once and its line rate after that. The queues hold that, so no
// copy may be lost. Seed 1 runs port 2 with 515 bytes, other seeds draw S and L.
struct McRingBurst : Scenario {
  explicit McRingBurst(int frames) : frames(frames) {}
  int frames;
  int source = 2;
  unsigned length = 515;
  std::vector<int> ring;                    // ring[i] sends to ring[i + 1]

  // The bench hands no seed to a scenario, so it is read from the plusargs as the host model reads it.
  static int seed() {
    const char *arg = Verilated::commandArgsPlusMatch("seed=");
    return arg[0] ? std::atoi(arg + 6) : 1;
  }

  void start(Bench &b) override {
    if (seed() != 1) {
      source = std::uniform_int_distribution<int>(0, kPorts - 1)(b.rng);
      length = std::uniform_int_distribution<unsigned>(513, 800)(b.rng);
    }
    for (int p = 0; p < kPorts; p++)
      if (p != source) ring.push_back(p);
    char text[120];
    std::snprintf(text, sizeof text, "source port %d, %u-byte frames, %d of them", source, length, frames);
    b.info(text);

    bring_up(b);
    seeded_drift(b);
    b.stream(source, 0, 790, 0, 0, 0xFFu & ~(1u << source));
    for (size_t i = 0; i < ring.size(); i++) b.stream(ring[i], 0, 780 + next(i), 0, 0, 1u << next(i));
    b.expect_reg(port_reg(source, kUnitBuffer, 1), kQueueCapReset, 0x3FF, "QUEUE_CAP of the source port");
    b.write_base(kStartNs);
    b.all_gates_open(20000);
    b.enable_schedule();

    // The burst starts one tick before the sixth frame, 2,674 ticks in at 515 bytes.
    b.then([this, &b] {
      uint64_t first = b.now_tick + 300;
      for (int i = 0; i < frames; i++) {
        FrameSpec f = frame(790, 0, length);
        RxItem &item = i ? b.send(source, f) : b.send_at_tick(source, f, first);
        item.tag = "multicast";
      }
      uint64_t burst = first + 5 * wire_ticks(length) - 1;
      for (size_t i = 0; i < ring.size(); i++) {
        b.send_at_tick(ring[i], frame(780 + next(i), 0, kLongLen, uint8_t(next(i))), burst).tag = "ring";
        b.send(ring[i], frame(780 + next(i), 0, kLongLen, uint8_t(next(i)))).tag = "ring";
      }
    });
    b.drain();
    read_buffer_counters(b, source, [this, &b](const std::vector<uint32_t> &buffer) { judge(b, buffer); });
    b.end();
  }

  int next(size_t i) const { return ring[(i + 1) % ring.size()]; }

  void judge(Bench &b, const std::vector<uint32_t> &buffer) const {
    const CopyLedger ledger(b.tx);
    auto sent = frames_of(b, source, "multicast");
    char text[260];
    for (int e : ring) {
      CopyFigures f = judge_egress(b, ledger, sent, e, "multicast");
      std::snprintf(text, sizeof text, "port %d: %d of %zu copies left, %d lost, %d twice, %d broken, %d out of "
                    "order, longest wait %lld ticks after the frame's end", e, f.left, sent.size(), f.lost,
                    f.doubled, f.broken, f.reordered, (long long)f.worst_wait);
      b.info(text);
    }

    for (size_t i = 0; i < ring.size(); i++) {
      auto burst = frames_of(b, ring[i], "ring");
      CopyFigures f = judge_egress(b, ledger, burst, next(i), "ring");
      std::snprintf(text, sizeof text, "ring frames of port %d: %d of %zu left port %d", ring[i], f.left,
                    burst.size(), next(i));
      b.info(text);
    }

    if (!buffer_read(b, source, buffer)) return;
    expect_buffer(b, source, buffer, 0, uint32_t(sent.size()), "frames queued");
    expect_buffer(b, source, buffer, 1, 0, "dropped at the queue cap");
    expect_buffer(b, source, buffer, 2, 0, "dropped for the reserve");
  }
};

}  // namespace

std::unique_ptr<Scenario> make_mc_idle_reserve(bool full) { return std::make_unique<McIdleReserve>(full ? 400 : 240); }
std::unique_ptr<Scenario> make_mc_ring_burst(bool full) { return std::make_unique<McRingBurst>(full ? 400 : 60); }

}  // namespace tb
