#include <algorithm>
#include <cstdio>
#include <memory>

#include "bench.hpp"

namespace tb {

namespace {

// TRAFFIC
// Port 3 sends 64-byte frames back to back to the seven other ports. After every 12th of them a
// second ingress port sends a 1,000-byte frame to one port of the mask, which is then loaded twice
// over its line rate. The full run loads two ports of the mask, and mc_loaded_three loads three.
constexpr int kSource = 3;
constexpr unsigned kMask = 0xFF & ~(1u << kSource);
constexpr unsigned kVidMulticast = 720;
constexpr unsigned kShortLen = 64, kLongLen = 1000;
constexpr int kLongEvery = 12;
constexpr uint64_t kShortTicks = kPreambleBytes + 1 + kShortLen + kIfgBytes;
constexpr unsigned kQueueCapReset = 96;

struct Load {
  int ingress, egress;
  unsigned vid;
};

const Load kLoads[] = {{2, 1, 721}, {6, 5, 722}, {0, 7, 723}};

struct McLoadedPort : Scenario {
  McLoadedPort(bool full, int loaded_ports) : frames(full ? 480 : 160), loads(loaded_ports) {}
  int frames, loads;

  bool loaded(int port) const {
    for (int k = 0; k < loads; k++)
      if (kLoads[k].egress == port) return true;
    return false;
  }

  void start(Bench &b) override {
    bring_up(b);
    b.stream(kSource, 0, kVidMulticast, 0, 0, kMask);
    for (int k = 0; k < loads; k++) b.stream(kLoads[k].ingress, 0, kLoads[k].vid, 0, 0, 1u << kLoads[k].egress);
    b.expect_reg(port_reg(kSource, kUnitBuffer, 1), kQueueCapReset, 0x3FF, "QUEUE_CAP of port 3");
    b.write_base(kStartNs);
    b.all_gates_open(20000);
    b.enable_schedule();

    b.then([this, &b] {
      uint64_t first = b.now_tick + 300;
      for (int i = 0; i < frames; i++) {
        FrameSpec f = frame(kVidMulticast, 0, kShortLen);
        RxItem &item = i ? b.send(kSource, f) : b.send_at_tick(kSource, f, first);
        item.tag = "multicast";
      }
      // the seed sets where the load falls among the short frames
      std::uniform_int_distribution<int> lead(0, kLongEvery * int(kShortTicks) - 1);
      for (int k = 0; k < loads; k++)
        for (int i = 0, offset = lead(b.rng); i < frames; i += kLongEvery) {
          const Load &l = kLoads[k];
          uint64_t at = first + uint64_t(i) * kShortTicks + uint64_t(offset);
          b.send_at_tick(l.ingress, frame(l.vid, 0, kLongLen, uint8_t(l.egress)), at).tag = "load";
        }
    });
    b.drain();
    read_buffer_counters(b, kSource, [this, &b](const std::vector<uint32_t> &buffer) { judge(b, buffer); });
    b.end();
  }

  // CHECKS
  void judge(Bench &b, const std::vector<uint32_t> &buffer) const {
    std::vector<const RxItem *> sent;
    for (const RxItem &item : b.items)
      if (item.port == kSource && !item.clock_stop) sent.push_back(&item);

    const CopyLedger ledger(b.tx);
    std::array<int, kPorts> load_frames{};
    for (int k = 0; k < loads; k++)
      for (const RxItem &item : b.items)
        if (item.port == kLoads[k].ingress && ledger.seen[kLoads[k].egress].count(item.id))
          load_frames[kLoads[k].egress]++;

    char text[260];
    int errors = 0;
    auto fail = [&b, &errors](const std::string &msg) {
      if (errors++ < 20) b.fail(msg);
    };
    int dropped_total = 0;
    for (int e = 0; e < kPorts; e++) {
      if (!((kMask >> e) & 1)) continue;
      int lost = 0, doubled = 0, broken = 0, below_cap = 0;
      int reordered = ledger.reordered(e, sent);
      int64_t worst_wait = 0;
      for (size_t i = 0; i < sent.size(); i++) {
        const RxItem &item = *sent[i];
        uint64_t end = item.sfd_tick + item.bytes.size();
        auto it = ledger.seen[e].find(item.id);
        if (it == ledger.seen[e].end()) {
          lost++;
          if (!loaded(e)) {
            std::snprintf(text, sizeof text, "copy on an idle port: frame %u (%zu of %zu) never left port %d", item.id,
                          i + 1, sent.size(), e);
            fail(text);
            continue;
          }
          // Its own queue must have held the cap, less one cell because the buffer's cap flag may be one scan
          // round old. Every copy still queued at the split is on the wire only after the frame's end.
          unsigned pending = ledger.pending(e, sent, i);
          if (pending + 1 < kQueueCapReset) {
            below_cap++;
            std::snprintf(text, sizeof text, "copy dropped at the cap: frame %u lost on loaded port %d with at most %u "
                          "copies queued before it, cap %u", item.id, e, pending, kQueueCapReset);
            fail(text);
          }
          continue;
        }
        const TxRecord &r = *it->second[0];
        if (it->second.size() > 1) {
          doubled++;
          std::snprintf(text, sizeof text, "copy once: frame %u left port %d %zu times", item.id, e, it->second.size());
          fail(text);
        }
        if (r.bytes != item.bytes || r.er) {
          broken++;
          std::snprintf(text, sizeof text, "copy whole: frame %u on port %d differs from the frame received", item.id, e);
          fail(text);
        }
        worst_wait = std::max(worst_wait, int64_t(r.sfd_tick) - int64_t(end));
      }
      if (reordered) {
        std::snprintf(text, sizeof text, "copy in order: %d copies on port %d left ahead of an earlier frame", reordered,
                      e);
        fail(text);
      }
      if (loaded(e)) {
        dropped_total += lost;
        std::snprintf(text, sizeof text, "loaded port %d: %d of %zu copies left, %d dropped, %d of the load's frames, "
                      "longest wait %lld ticks", e, int(sent.size()) - lost, sent.size(), lost, load_frames[e],
                      (long long)worst_wait);
        b.info(text);
        // the load must have pushed the port past the join limit, or the case was not reached
        if (!lost && worst_wait < 1536) {
          std::snprintf(text, sizeof text, "port overloaded: loaded port %d never fell behind by the join limit", e);
          fail(text);
        }
      } else {
        std::snprintf(text, sizeof text, "idle port %d: %d of %zu copies left, %d sent twice, %d broken, %d out of "
                      "order", e, int(sent.size()) - lost, sent.size(), doubled, broken, reordered);
        b.info(text);
        if (lost) {
          std::snprintf(text, sizeof text, "copy on an idle port: %d of %zu copies lost on port %d", lost, sent.size(),
                        e);
          b.fail(text);
        }
      }
    }

    // buffer counters of the source: every frame queued, only the lone copies dropped at the cap
    if (buffer.size() != 3) {
      b.fail("buffer counters of port 3 were not read");
      return;
    }
    const struct {
      unsigned reg;
      uint32_t want;
      const char *name;
    } expect[] = {{0x10, uint32_t(sent.size()), "frames queued"},
                  {0x11, uint32_t(dropped_total), "dropped at the queue cap"},
                  {0x12, 0, "dropped for the reserve"}};
    for (unsigned k = 0; k < 3; k++) {
      if (buffer[k] == expect[k].want) continue;
      std::snprintf(text, sizeof text, "buffer counters: port 3 register 0x%02X (%s) reads %u, %u expected",
                    expect[k].reg, expect[k].name, buffer[k], expect[k].want);
      b.fail(text);
    }
  }
};

}  // namespace

std::unique_ptr<Scenario> make_mc_loaded_port(bool full) { return std::make_unique<McLoadedPort>(full, full ? 2 : 1); }
std::unique_ptr<Scenario> make_mc_loaded_three(bool full) { return std::make_unique<McLoadedPort>(full, 3); }

}  // namespace tb
