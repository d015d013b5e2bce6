#include <algorithm>
#include <cstdio>
#include <memory>

#include "bench.hpp"

namespace tb {

namespace {

// TRAFFIC
// Port 0 sends 64-byte frames back to back that miss its stream table, so they go to a DEFAULT_MASK
// of ports 1 to 7. mc_backlog_all starts them while every port of the mask is taking two 1,518-byte
// frames from its neighbour port. mc_closed_gates closes the class 0 gates of ports 1 to 7 together
// for 50 us in the middle of the stream.
constexpr int kSource = 0;
constexpr unsigned kMask = 0xFE;
constexpr unsigned kVidMulticast = 700;           // in no stream table
constexpr unsigned kShortLen = 64, kLongLen = 1518;
constexpr uint64_t kShortTicks = kPreambleBytes + 1 + kShortLen + kIfgBytes;
constexpr uint64_t kLongTicks = kPreambleBytes + 1 + kLongLen + kIfgBytes;
constexpr unsigned kQueueCapReset = 96;
constexpr int64_t kJoinTicks = 1536;

int neighbour(int egress) { return egress % 7 + 1; }

struct PortFigures {
  int lost = 0, at_cap = 0, doubled = 0, broken = 0, reordered = 0;
  unsigned deepest = 0;                            // copies of earlier frames still to leave at a frame's end
  int64_t worst_wait = 0;
  uint64_t last_sfd = 0;
};

// CHECKS
// Every copy once, whole and in arrival order on every port of the mask. A missing copy is reported
// with the number of earlier copies still to leave its port at the frame's end, which tells a drop
// at the own queue's cap from a frame refused at the multicast queue.
std::array<PortFigures, kPorts> judge_copies(Bench &b, const std::vector<const RxItem *> &sent, int &whole_lost) {
  const CopyLedger ledger(b.tx);

  char text[260];
  int errors = 0;
  auto fail = [&b, &errors](const std::string &msg) {
    if (errors++ < 20) b.fail(msg);
  };
  std::array<PortFigures, kPorts> figures{};
  std::vector<int> missing_on(sent.size(), 0);
  for (int e = 0; e < kPorts; e++) {
    if (!((kMask >> e) & 1)) continue;
    PortFigures &f = figures[e];
    f.reordered = ledger.reordered(e, sent);

    for (size_t i = 0; i < sent.size(); i++) {
      const RxItem &item = *sent[i];
      uint64_t end = item.sfd_tick + item.bytes.size();
      unsigned pending = ledger.pending(e, sent, i);
      f.deepest = std::max(f.deepest, pending);
      auto it = ledger.seen[e].find(item.id);
      if (it == ledger.seen[e].end()) {
        f.lost++;
        missing_on[i]++;
        bool full = pending + 1 >= kQueueCapReset;
        f.at_cap += full;
        std::snprintf(text, sizeof text, "copy lost: frame %u (%zu of %zu) never left port %d, %u earlier copies "
                      "still to leave, cap %u", item.id, i + 1, sent.size(), e, pending, kQueueCapReset);
        fail(text);
        continue;
      }
      const TxRecord &r = *it->second[0];
      if (it->second.size() > 1) {
        f.doubled++;
        std::snprintf(text, sizeof text, "copy once: frame %u left port %d %zu times", item.id, e, it->second.size());
        fail(text);
      }
      if (r.bytes != item.bytes || r.er) {
        f.broken++;
        std::snprintf(text, sizeof text, "copy whole: frame %u on port %d differs from the frame received", item.id, e);
        fail(text);
      }
      f.worst_wait = std::max(f.worst_wait, int64_t(r.sfd_tick) - int64_t(end));
      f.last_sfd = std::max(f.last_sfd, r.sfd_tick);
    }
    if (f.reordered) {
      std::snprintf(text, sizeof text, "copy in order: %d copies on port %d left ahead of an earlier frame",
                    f.reordered, e);
      fail(text);
    }
    std::snprintf(text, sizeof text, "port %d: %d of %zu copies left, %d lost (%d with its own queue at the cap), "
                  "%d sent twice, %d broken, %d out of order, longest wait %lld ticks, up to %u copies waiting", e,
                  int(sent.size()) - f.lost, sent.size(), f.lost, f.at_cap, f.doubled, f.broken, f.reordered,
                  (long long)f.worst_wait, f.deepest);
    b.info(text);
  }
  whole_lost = int(std::count(missing_on.begin(), missing_on.end(), __builtin_popcount(kMask)));
  if (errors > 20) {
    std::snprintf(text, sizeof text, "copies in all: %d failed copy checks, the first 20 shown", errors);
    b.fail(text);
  }
  return figures;
}

// Frames queued (0x10), dropped at the queue cap (0x11) and dropped for the reserve (0x12) of port 0.
void judge_buffer(Bench &b, const std::vector<uint32_t> &buffer, size_t sent, int whole_lost, int lone_lost) {
  char text[260];
  if (buffer.size() != 3) {
    b.fail("buffer counters of port 0 were not read");
    return;
  }
  std::snprintf(text, sizeof text, "port 0 buffer: %u frames queued, %u dropped at the queue cap, %u for the "
                "reserve; at the pins %d frames lost on every port and %d lone copies lost", buffer[0], buffer[1],
                buffer[2], whole_lost, lone_lost);
  b.info(text);
  const struct {
    unsigned reg;
    uint32_t want;
    const char *name;
  } expect[] = {{0x10, uint32_t(sent), "frames queued"}, {0x11, 0, "dropped at the queue cap"},
                {0x12, 0, "dropped for the reserve"}};
  for (unsigned k = 0; k < 3; k++) {
    if (buffer[k] == expect[k].want) continue;
    std::snprintf(text, sizeof text, "buffer counters: port 0 register 0x%02X (%s) reads %u, %u expected",
                  expect[k].reg, expect[k].name, buffer[k], expect[k].want);
    b.fail(text);
  }
}

std::vector<const RxItem *> multicast_sent(Bench &b) {
  std::vector<const RxItem *> sent;
  for (const RxItem &item : b.items)
    if (item.port == kSource && !item.clock_stop) sent.push_back(&item);
  return sent;
}

// EVERY PORT OVER ITS JOIN LIMIT
// Each port of the mask carries line rate plus the two long frames, 3,076 ticks that its queue
// absorbs, so every copy must leave and each port must finish within that load of the last frame's
// end. The 1,000 ticks on top are the model's loose figure for a copy's start behind its frame.
struct McBacklogAll : Scenario {
  explicit McBacklogAll(bool full) : frames(full ? 1600 : 240) {}
  int frames;
  static constexpr int64_t kExtraTicks = 2 * int64_t(kLongTicks);
  static constexpr int64_t kCopySlack = 1000;

  void start(Bench &b) override {
    bring_up(b);
    b.write(port_reg(kSource, kUnitClassifier, 1), kMask);
    for (int e = 1; e < kPorts; e++) b.stream(neighbour(e), 0, 730 + e, 0, 0, 1u << e);
    b.expect_reg(port_reg(kSource, kUnitBuffer, 1), kQueueCapReset, 0x3FF, "QUEUE_CAP of port 0");
    b.write_base(kStartNs);
    b.all_gates_open(20000);
    b.enable_schedule();

    b.then([this, &b] {
      uint64_t first = b.now_tick + 300;
      for (int e = 1; e < kPorts; e++) {
        b.send_at_tick(neighbour(e), frame(730 + e, 0, kLongLen, uint8_t(e)), first).tag = "long";
        b.send(neighbour(e), frame(730 + e, 0, kLongLen, uint8_t(e))).tag = "long";
      }

      // the seed sets where the stream starts while the long frames arrive
      std::uniform_int_distribution<int> lead(0, 2 * int(kLongTicks) - int(kShortTicks));
      uint64_t at = first + uint64_t(lead(b.rng));
      for (int i = 0; i < frames; i++) {
        FrameSpec f = frame(kVidMulticast, 0, kShortLen);
        RxItem &item = i ? b.send(kSource, f) : b.send_at_tick(kSource, f, at);
        item.tag = "multicast";
      }
    });
    b.drain();
    read_buffer_counters(b, kSource, [&b](const std::vector<uint32_t> &buffer) { judge(b, buffer); });
    b.end();
  }

  static void judge(Bench &b, const std::vector<uint32_t> &buffer) {
    auto sent = multicast_sent(b);
    int whole_lost = 0;
    auto figures = judge_copies(b, sent, whole_lost);
    char text[260];
    int lone_lost = 0;
    uint64_t last_end = sent.empty() ? 0 : sent.back()->sfd_tick + sent.back()->bytes.size();
    for (int e = 1; e < kPorts; e++) {
      const PortFigures &f = figures[e];
      lone_lost += f.lost - whole_lost;

      // the long frames must have put the port over its join limit, or the case was not reached
      if (f.worst_wait < kJoinTicks) {
        std::snprintf(text, sizeof text, "join limit reached: port %d never fell behind by %lld ticks, longest wait "
                      "%lld", e, (long long)kJoinTicks, (long long)f.worst_wait);
        b.fail(text);
      }

      int64_t finish = int64_t(f.last_sfd) - int64_t(last_end);
      std::snprintf(text, sizeof text, "port %d sent its last copy %lld ticks after the last frame's end", e,
                    (long long)finish);
      b.info(text);
      if (finish > kExtraTicks + kCopySlack) {
        std::snprintf(text, sizeof text, "line rate: port %d sent its last copy %lld ticks after the last frame's "
                      "end, its load beyond line rate is %lld ticks", e, (long long)finish, (long long)kExtraTicks);
        b.fail(text);
      }
    }
    judge_buffer(b, buffer, sent.size(), whole_lost, lone_lost);
  }
};

// CLASS 0 GATES CLOSED TOGETHER
// The gates of ports 1 to 7 close class 0 for 50 us, once a cycle of 200 us. Each burst of the
// stream starts a few microseconds before a closure and ends around its opening, so an own queue
// takes at most about 85 copies, under the cap of 96. The bursts are a cycle apart, which leaves
// time to drain before the next closure.
constexpr uint32_t kGateCycleNs = 200000;
constexpr uint32_t kCloseNs = 20000, kClosedNs = 50000;
constexpr uint64_t kGateCycleTicks = kGateCycleNs / kTickNs;

struct McClosedGates : Scenario {
  explicit McClosedGates(bool full) : bursts(full ? 3 : 1) {}
  int bursts;
  std::vector<uint64_t> closes, openings;

  void start(Bench &b) override {
    bring_up(b);
    b.write(port_reg(kSource, kUnitClassifier, 1), kMask);
    b.expect_reg(port_reg(kSource, kUnitBuffer, 1), kQueueCapReset, 0x3FF, "QUEUE_CAP of port 0");
    b.write(kRegCycleTime, kGateCycleNs);
    b.gate_table(kSource, {{kGateCycleNs, 0xFF}});
    for (int e = 1; e < kPorts; e++)
      b.gate_table(e, {{kCloseNs, 0xFF}, {kClosedNs, 0xFE}, {kGateCycleNs - kCloseNs - kClosedNs, 0xFF}});
    b.write_base(kStartNs);
    b.enable_schedule();

    // The quiet time must outlast a closure, or the run ends while the copies wait for the opening.
    b.then([this, &b] { traffic(b); });
    b.drain(kClosedNs + 10000.0);
    read_buffer_counters(b, kSource, [this, &b](const std::vector<uint32_t> &buffer) { judge(b, buffer); });
    b.end();
  }

  void traffic(Bench &b) {
    uint64_t cycle = b.next_cycle_tick(b.now_tick + 500, 0);
    std::uniform_int_distribution<int> lead(3000, 8000), tail(-2000, 2000);   // ns
    for (int c = 0; c < bursts; c++, cycle += kGateCycleTicks) {
      uint64_t close = cycle + kCloseNs / kTickNs;
      uint64_t open = close + kClosedNs / kTickNs;
      closes.push_back(close);
      openings.push_back(open);
      uint64_t from = close - uint64_t(lead(b.rng)) / kTickNs;
      uint64_t until = uint64_t(int64_t(open) + tail(b.rng) / int64_t(kTickNs));
      int count = int((until - from) / kShortTicks);
      for (int i = 0; i < count; i++) {
        FrameSpec f = frame(kVidMulticast, 0, kShortLen);
        RxItem &item = i ? b.send(kSource, f) : b.send_at_tick(kSource, f, from);
        item.tag = "multicast";
      }
    }
  }

  void judge(Bench &b, const std::vector<uint32_t> &buffer) const {
    auto sent = multicast_sent(b);
    int whole_lost = 0;
    auto figures = judge_copies(b, sent, whole_lost);
    char text[260];
    int lone_lost = 0;
    for (int e = 1; e < kPorts; e++) lone_lost += figures[e].lost - whole_lost;

    // a frame that ended inside a closure must leave after its opening, or the case was not reached
    std::array<int, kPorts> held{};
    for (const TxRecord &r : b.tx) {
      auto id = frame_id(r.bytes);
      if (!id || !((kMask >> r.port) & 1)) continue;
      auto it = std::find_if(sent.begin(), sent.end(), [&](const RxItem *item) { return item->id == *id; });
      if (it == sent.end()) continue;
      uint64_t end = (*it)->sfd_tick + (*it)->bytes.size();
      for (size_t c = 0; c < closes.size(); c++) {
        if (end < closes[c] || end >= openings[c]) continue;
        held[r.port]++;
        if (r.sfd_tick + 2 < openings[c]) {
          std::snprintf(text, sizeof text, "gates closed: frame %u left port %d %lld ticks before the opening",
                        *id, r.port, (long long)(openings[c] - r.sfd_tick));
          b.fail(text);
        }
      }
    }
    for (int e = 1; e < kPorts; e++) {
      std::snprintf(text, sizeof text, "port %d: %d copies held over a closure, last copy %lld ticks after the last "
                    "opening", e, held[e], (long long)(int64_t(figures[e].last_sfd) - int64_t(openings.back())));
      b.info(text);
      if (!held[e]) {
        std::snprintf(text, sizeof text, "gates closed: no copy on port %d waited for an opening", e);
        b.fail(text);
      }
    }
    judge_buffer(b, buffer, sent.size(), whole_lost, lone_lost);
  }
};

}  // namespace

std::unique_ptr<Scenario> make_mc_backlog_all(bool full) { return std::make_unique<McBacklogAll>(full); }
std::unique_ptr<Scenario> make_mc_closed_gates(bool full) { return std::make_unique<McClosedGates>(full); }

}  // namespace tb
