#include <algorithm>
#include <cmath>
#include <cstdio>
#include <memory>

#include "bench.hpp"
#include "gptp.hpp"
#include "host_frames.hpp"

namespace tb {

namespace {

// The run crosses a wrap of the low 32 bits of PTP nanoseconds (4.294967296 s), and no second.
constexpr uint64_t kWrapNs = 0x100000000ull;
constexpr uint64_t kStartPtpNs = kWrapNs - 60000;
// The clock runs 50 ppm fast, so the timestamps drop a fraction of a nanosecond.
constexpr uint32_t kRateFrac = 1717987;
constexpr uint32_t kCyclePtp = 20000;
// Class 2 closes for the last 8 us of every cycle, so host frames of class 2 wait for their gate.
constexpr uint32_t kAllOpen = 12000;
constexpr unsigned kSyncClass = 2, kPdelayClass = 0;
constexpr uint64_t kHostClock = 0x0200000AFFFE0000ull;
constexpr uint64_t kPartnerClock = 0x0200000BFFFE0000ull;
// An SFD this close to a tick edge may be referred to the tick on the other side, as in the checker.
constexpr int64_t kEdgeFs = 3000;
// Variation of a peer delay measured through the switch (interface, host frame block).
constexpr double kDelaySpreadNs = 16.0;

std::vector<uint8_t> with_fcs(std::vector<uint8_t> frame) {
  if (frame.size() < 60) frame.resize(60, 0);
  put_fcs(frame);
  return frame;
}

std::string hex32(uint32_t v) {
  char text[16];
  std::snprintf(text, sizeof text, "0x%08X", v);
  return text;
}

struct Spread {
  double lo = 1e30, hi = -1e30;
  int count = 0;

  void add(double v) {
    lo = std::min(lo, v);
    hi = std::max(hi, v);
    count++;
  }
  std::string text() const {
    char s[96];
    if (!count) return "none";
    std::snprintf(s, sizeof s, "%d, %.3f to %.3f ns", count, lo, hi);
    return s;
  }
};

// A frame at the transmit pins, taken out of the checker's list once it is accounted for.
struct WireFrame {
  TxRecord record;
  std::optional<PtpMessage> message;
  int send = -1;                    // index into the host's sends
};

// TWO-STEP SYNC AND PEER DELAY THROUGH THE HOST FRAME PATH
struct PtpHost : Scenario {
  explicit PtpHost(bool full)
      : sync_ports(full ? std::vector<int>{2, 6, 0, 4} : std::vector<int>{2, 6}),
        pdelay_ports(full ? std::vector<int>{5, 1, 3, 7} : std::vector<int>{5, 1}),
        exchanges(full ? 10 : 2),
        period_ns(full ? 150000 : 60000) {}

  std::vector<int> sync_ports, pdelay_ports;
  int exchanges;
  int64_t period_ns;

  Bench *bench = nullptr;
  std::unique_ptr<HostFramePath> host;
  std::vector<PtpMessage> sent_message;          // by send index
  std::map<int, int> syncs_sent;                 // by port
  std::map<int, uint64_t> sync_due;              // tick
  std::map<int, bool> sync_open;                 // a Sync waits for its Follow_Up
  std::vector<int> requests;                     // slots of the partners' Pdelay_Req
  uint64_t traffic_end = 0, give_up = 0;

  // SETUP
  void start(Bench &b) override {
    bench = &b;
    host = std::make_unique<HostFramePath>(b);
    host->on_record = [this](size_t i) { record_back(i); };
    host->on_frame = [this](size_t i) { frame_in(i); };

    const double offset[kPorts] = {-80, 55, 95, -35, 20, -90, 70, -60};
    for (int p = 0; p < kPorts; p++) b.set_ppm(p, offset[p], 6.0);
    b.power_up();
    b.wait_ns(2000);
    b.wait_ready();
    b.expect_reg(kRegId, kIdValue, 0xFFFFFFFF, "ID after power-up");
    b.expect_reg(kRegHfTxStatus, 512u << 16, 0x03FFFFFF, "HF_TX_STATUS after power-up");
    b.expect_reg(kRegHfRxStatus, 512u << 16, 0x03FFFFFF, "HF_RX_STATUS after power-up");
    b.set_increment(8, kRateFrac);
    b.wait_ns(1000);
    b.set_time(kStartPtpNs);
    b.then([&b] { b.pps_check_from = b.now_tick; });

    // best effort to every other port on VID 200 + d, and anything untagged to the host
    for (int p = 0; p < kPorts; p++) {
      for (int d = 0; d < kPorts; d++)
        if (d != p) b.stream(p, 8 + d, 200 + d, 0, 0, 1u << d);
      b.write(port_reg(p, 0, 1), 1u << kHost);
    }
    b.write(kRegIrqMask, kIrqHostFrame | kIrqHostStamp);
    b.write(kRegCycleTime, kCyclePtp);
    for (int p = 0; p < kPorts; p++) b.gate_table(p, {{kAllOpen, 0xFF}, {kCyclePtp - kAllOpen, 0xFB}});
    b.write_base(kStartPtpNs);
    b.enable_schedule();

    b.then([this, &b] {
      uint64_t first = b.now_tick + 200;
      int64_t t0 = b.edge_fs(first);
      int64_t span = period_ns * exchanges * kFsPerNs;
      for (int p = 0; p < kPorts; p++) traffic(p, t0, t0 + span);
      for (size_t k = 0; k < sync_ports.size(); k++)
        sync_due[sync_ports[k]] = first + uint64_t(period_ns / kTickNs) * k / sync_ports.size();
      traffic_end = first + uint64_t(span / kTickFs);
      give_up = traffic_end + uint64_t(period_ns / kTickNs) * 4;
      step();
    });
  }

  // Background at half the line on every port, with the link partner's Pdelay_Req between the
  // frames of a peer-delay port. Frames of one port are queued in time order.
  void traffic(int port, int64_t from, int64_t until) {
    Bench &b = *bench;
    bool partner = std::count(pdelay_ports.begin(), pdelay_ports.end(), port) > 0;
    std::uniform_int_distribution<unsigned> length(64, 400);
    std::uniform_int_distribution<int> dest(1, kPorts - 1);
    std::uniform_int_distribution<int64_t> jitter(0, 4000);
    int64_t period = period_ns * kFsPerNs;
    int64_t request_at = from + period / 3 + int64_t(port) * 1777 * kFsPerNs;
    uint16_t sequence = uint16_t(100 * port);
    int64_t at = from;
    while (at < until) {
      if (partner && request_at < until && request_at <= at + int64_t(600) * kTickFs) {
        PtpMessage m;
        m.type = kPtpPdelayReq;
        m.sequence = sequence++;
        m.source = {kPartnerClock | uint64_t(port), 1};
        m.src_mac = uint8_t(0x40 + port);
        RxItem &item = b.send_at_fs(port, FrameSpec{}, std::max(at, request_at));
        item.bytes = with_fcs(gptp_frame(m));
        item.tag = "Pdelay_Req";
        requests.push_back(item.slot);
        at = std::max(at, request_at) + int64_t(item.bytes.size() + 20) * kTickFs;
        request_at += period + jitter(b.rng) * kFsPerNs;
        continue;
      }
      unsigned n = length(b.rng);
      int d = (port + dest(b.rng)) % kPorts;
      FrameSpec s;
      s.vid = 200 + unsigned(d);
      s.length = n;
      s.dst_port = uint8_t(d);
      b.send_at_fs(port, s, at).tag = "background";
      at += int64_t(n + 20) * kTickFs * 2;
    }
  }

  // HOST LOOP
  // The host serves the frame path when HOST_IRQ_N is low, and sends each Sync when it is due and the
  // port's last Follow_Up has gone.
  void step() {
    Bench &b = *bench;
    b.then([this, &b] {
      if (b.pin_level(b.irq_edges, b.now_fs, 1) == 0) {
        host->service();
        step();
        return;
      }
      for (int p : sync_ports)
        if (syncs_sent[p] < exchanges && !sync_open[p] && b.now_tick >= sync_due[p]) send_sync(p);
      if (b.now_tick >= give_up || (b.now_tick >= traffic_end && done())) {
        wrap_up();
        return;
      }
      b.wait_ns(400);
      step();
    });
  }

  bool done() const {
    for (int p : sync_ports)
      if (syncs_sent.at(p) < exchanges || sync_open.at(p)) return false;
    if (host->unanswered()) return false;
    size_t answered = 0;
    for (const PtpMessage &m : sent_message) answered += m.type == kPtpPdelayRespFollowUp;
    return answered == requests.size();
  }

  size_t send(int port, unsigned tclass, const PtpMessage &m) {
    size_t i = host->send(port, tclass, gptp_frame(m));
    sent_message.resize(i + 1);
    sent_message[i] = m;
    return i;
  }

  PtpMessage from_host(PtpType type, int port, uint16_t sequence) const {
    PtpMessage m;
    m.type = type;
    m.sequence = sequence;
    m.source = {kHostClock, uint16_t(port + 1)};
    m.src_mac = uint8_t(0x10 + port);
    return m;
  }

  void send_sync(int port) {
    send(port, kSyncClass, from_host(kPtpSync, port, uint16_t(1000 + 16 * port + syncs_sent[port])));
    syncs_sent[port]++;
    sync_open[port] = true;
    sync_due[port] += uint64_t(period_ns / kTickNs);
  }

  // The two-step follow-ups carry the egress timestamp that came back.
  // Copies, because a send grows both lists.
  void record_back(size_t i) {
    const HostSend s = host->sent()[i];
    const PtpMessage m = sent_message[i];
    if (s.lost) return;
    uint64_t stamp = extend_stamp(*bench, s.stamp, bench->now_tick);
    if (m.type == kPtpSync) {
      PtpMessage f = from_host(kPtpFollowUp, s.port, m.sequence);
      f.stamp_ns = stamp;
      send(s.port, kSyncClass, f);
      sync_open[s.port] = false;
    } else if (m.type == kPtpPdelayResp) {
      PtpMessage f = from_host(kPtpPdelayRespFollowUp, s.port, m.sequence);
      f.stamp_ns = stamp;
      f.requester = m.requester;
      send(s.port, kPdelayClass, f);
    }
  }

  void frame_in(size_t i) {
    const HostReceived r = host->received()[i];
    auto m = gptp_parse(r.bytes);
    if (!m || m->type != kPtpPdelayReq) return;
    PtpMessage resp = from_host(kPtpPdelayResp, r.port, m->sequence);
    resp.stamp_ns = extend_stamp(*bench, r.stamp, r.tick_read);
    resp.requester = m->source;
    send(r.port, kPdelayClass, resp);
  }

  // END OF THE RUN
  void wrap_up() {
    Bench &b = *bench;
    if (!done()) {
      std::string state;
      for (int p : sync_ports)
        state += " port " + std::to_string(p) + ": " + std::to_string(syncs_sent[p]) + " Syncs" +
                 (sync_open[p] ? ", Follow_Up waiting" : "");
      b.fail("exchanges unfinished " + std::to_string(b.now_tick - traffic_end) + " ticks after the traffic," + state +
             ", " + std::to_string(host->unanswered()) + " sends without a record");
    }
    b.drain();

    // anything still waiting was never signalled on HOST_IRQ_N
    b.then([this, &b] {
      auto before = std::make_shared<std::pair<size_t, size_t>>(host->received().size(), host->unanswered());
      host->service();
      b.then([this, &b, before] {
        if (host->received().size() != before->first || host->unanswered() != before->second)
          b.fail("host frame path: frames or records were waiting with HOST_IRQ_N high");
      });
    });

    auto counters = std::make_shared<std::vector<uint32_t>>();
    b.read(kRegHfCounters, kHfCounters, [counters](const HostResult &r) { *counters = r.data; });
    b.read(kRegHfRxStatus, 1, [this, &b](const HostResult &r) {
      if (r.data[0] != 512u << 16) b.fail("HF_RX_STATUS " + hex32(r.data[0]) + " at the end, expected an empty buffer");
    });
    b.read(kRegHfTxStatus, 1, [this, &b](const HostResult &r) {
      uint32_t want = 512u << 16 | uint32_t(host->sent().size() & 0xFF) << 8;
      if (r.data[0] != want) b.fail("HF_TX_STATUS " + hex32(r.data[0]) + " at the end, expected " + hex32(want));
    });
    b.expect_reg(kRegHfTsStatus, 0, 0x1F01, "HF_TS_STATUS at the end");
    b.expect_reg(kRegIrqStatus, 0, kIrqHostDrop, "IRQ_STATUS bit 6 at the end");
    b.read_counters({0, 1, 2, 3, 4, 5, 6, 7});
    b.then([this, counters] { check(*counters); });
    b.end();
  }

  // CHECKS
  void check(const std::vector<uint32_t> &counters) {
    std::vector<WireFrame> wire = take_wire();
    check_sends(wire);
    check_trapped();
    check_partners(wire);
    count_sends(wire, counters);
  }

  // Every gPTP frame at the transmit pins leaves the checker's list here, so that it is judged only
  // against the host's sends.
  std::vector<WireFrame> take_wire() {
    Bench &b = *bench;
    std::vector<WireFrame> wire;
    std::vector<TxRecord> rest;
    for (TxRecord &r : b.tx) {
      auto m = gptp_parse(r.bytes);
      if (m) wire.push_back({r, m, -1});
      else rest.push_back(std::move(r));
    }
    b.tx = std::move(rest);
    return wire;
  }

  // HOST SENDS AT THE PINS
  void check_sends(std::vector<WireFrame> &wire) {
    Bench &b = *bench;
    const auto &sends = host->sent();
    std::vector<int> copies(sends.size(), 0);
    for (WireFrame &w : wire) {
      const TxRecord &r = w.record;
      for (size_t i = 0; i < sends.size() && w.send < 0; i++)
        if (sends[i].port == r.port && with_fcs(sends[i].bytes) == r.bytes) w.send = int(i);
      char text[200];
      if (w.send < 0) {
        std::snprintf(text, sizeof text, "port %d: gPTP frame at tick %llu that the host did not send there (%s)",
                      r.port, (unsigned long long)r.sfd_tick, describe(r.bytes).c_str());
        b.fail(text);
        continue;
      }
      copies[size_t(w.send)]++;
      if (!r.sfd_seen || r.er || r.bad_preamble || r.idle_error || r.preamble != kPreambleBytes) {
        std::snprintf(text, sizeof text, "port %d: host frame at tick %llu with a bad preamble, SFD or TX_ER", r.port,
                      (unsigned long long)r.sfd_tick);
        b.fail(text);
      }
    }

    Spread egress;
    int64_t last_sfd = -1;
    for (size_t i = 0; i < sends.size(); i++) {
      const HostSend &s = sends[i];
      std::string what = "host frame " + std::to_string(i) + " (" + describe(s.bytes) + ") to port " +
                         std::to_string(s.port);
      if (copies[i] != 1) b.fail(what + ": " + std::to_string(copies[i]) + " copies at the pins");
      if (!s.recorded) {
        b.fail(what + ": no timestamp record came back");
        continue;
      }
      if (s.lost || s.record_port != s.port || s.record_sequence != s.sequence) {
        b.fail(what + ": record of port " + std::to_string(s.record_port) + ", sequence " +
               std::to_string(s.record_sequence) + (s.lost ? ", lost" : "") + ", expected sequence " +
               std::to_string(s.sequence));
        continue;
      }
      const WireFrame *w = wire_of(wire, i);
      if (!w) continue;
      uint64_t pin = w->record.sfd_tick;
      if (int64_t(w->record.sfd_fs) < last_sfd) b.fail(what + ": left before the frame sent ahead of it");
      last_sfd = w->record.sfd_fs;
      auto t = b.model.time().ptp_ns(pin);
      if (!t) {
        b.fail(what + ": PTP time unknown at its SFD");
        continue;
      }
      if (s.stamp != uint32_t(*t))
        b.fail(what + ": egress timestamp " + hex32(s.stamp) + ", the SFD left in tick " + std::to_string(pin) +
               " at PTP " + hex32(uint32_t(*t)));
      egress.add(double(int64_t(*t) * kFsPerNs - ptp_at(pin, w->record.sfd_fs - b.edge_fs(pin))) / kFsPerNs);
      gate_rule(s, w->record);
    }
    b.info("egress timestamps against the SFD at the pins: " + egress.text());
  }

  // A host frame is a store-and-forward frame of its class, so its gate is open from its SFD to its
  // last byte.
  void gate_rule(const HostSend &s, const TxRecord &r) {
    Bench &b = *bench;
    auto open = b.model.gate(r.port, s.tclass, r.sfd_tick);
    auto change = b.model.gate_change(r.port, s.tclass, r.sfd_tick, r.sfd_tick + r.bytes.size());
    if (!open || !change) {
      b.fail("port " + std::to_string(r.port) + ": gate unknown under a host frame");
      return;
    }
    if (!*open || *change != kNever)
      b.fail("port " + std::to_string(r.port) + ": host frame of class " + std::to_string(s.tclass) + " at tick " +
             std::to_string(r.sfd_tick) + " outside its open gate");
  }

  // TRAPPED FRAMES AT THE HOST
  void check_trapped() {
    Bench &b = *bench;
    const auto &got = host->received();
    std::vector<int> matched(got.size(), 0);
    Spread ingress;
    for (int slot : requests) {
      const RxItem &item = b.items[size_t(slot)];
      std::vector<uint8_t> body(item.bytes.begin(), item.bytes.end() - 4);
      std::string what = "Pdelay_Req from port " + std::to_string(item.port) + " at tick " + std::to_string(item.sfd_tick);
      int copies = 0;
      for (size_t i = 0; i < got.size(); i++) {
        if (got[i].bytes != body) continue;
        matched[i]++;
        copies++;
        if (got[i].port != item.port) b.fail(what + ": reached the host as from port " + std::to_string(got[i].port));
        auto stamps = ingress_stamps(item);
        if (stamps.empty()) {
          b.fail(what + ": PTP time unknown at its SFD");
          continue;
        }
        if (std::find(stamps.begin(), stamps.end(), got[i].stamp) == stamps.end()) {
          std::string allowed;
          for (uint32_t s : stamps) allowed += " " + hex32(s);
          b.fail(what + ": ingress timestamp " + hex32(got[i].stamp) + ", allowed" + allowed);
        }
        ingress.add(double(int64_t(extend_stamp(b, got[i].stamp, item.sfd_tick)) * kFsPerNs -
                           ptp_at(item.sfd_tick, item.sfd_in_tick_fs)) / kFsPerNs);
      }
      if (copies != 1) b.fail(what + ": reached the host " + std::to_string(copies) + " times");
    }
    for (size_t i = 0; i < got.size(); i++)
      if (!matched[i])
        b.fail("host received a frame from port " + std::to_string(got[i].port) + " that no partner sent (" +
               describe(got[i].bytes) + ")");
    b.info("ingress timestamps against the SFD at the pins: " + ingress.text());
  }

  // T(P) or T(P + 1), and one tick more either way within 3 ps of a tick edge.
  std::vector<uint32_t> ingress_stamps(const RxItem &item) const {
    const Model &m = bench->model;
    int lo = m.ts_offset_lo, hi = m.ts_offset_hi;
    if (item.sfd_in_tick_fs < kEdgeFs) lo--;
    if (item.sfd_in_tick_fs > kTickFs - kEdgeFs) hi++;
    std::vector<uint32_t> out;
    for (int k = lo; k <= hi; k++) {
      auto t = m.time().ptp_ns(item.sfd_tick + uint64_t(int64_t(k)));
      if (t) out.push_back(uint32_t(*t));
    }
    return out;
  }

  // PTP time of an instant inside a tick, in fs, from the increment in force.
  int64_t ptp_at(uint64_t tick, int64_t in_tick_fs) const {
    uint64_t ns = bench->model.time().ptp_ns(tick).value_or(0);
    double rate = (bench->incr_ns + bench->incr_frac / 4294967296.0) / kTickNs;
    return int64_t(ns) * kFsPerNs + int64_t(std::llround(double(in_tick_fs) * rate));
  }

  // LINK PARTNERS
  // A partner on a Sync port takes the Follow_Up's origin time against the Sync's SFD as it saw it. A
  // partner on a peer-delay port computes the link delay from its own two times and the two of the
  // responses, and the messages must carry its sequence and port identity.
  void check_partners(const std::vector<WireFrame> &wire) {
    Bench &b = *bench;
    Spread sync_offset, link_delay;
    for (const WireFrame &w : wire) {
      if (w.send < 0 || w.message->type != kPtpFollowUp) continue;
      const WireFrame *sync = find(wire, w.record.port, kPtpSync, w.message->sequence);
      if (!sync) continue;
      if (sync->record.sfd_fs > w.record.sfd_fs) b.fail("port " + std::to_string(w.record.port) + ": Follow_Up ahead of its Sync");
      int64_t seen = ptp_at(sync->record.sfd_tick, sync->record.sfd_fs - b.edge_fs(sync->record.sfd_tick));
      sync_offset.add(double(seen - int64_t(w.message->stamp_ns) * kFsPerNs) / kFsPerNs);
    }

    for (int slot : requests) {
      const RxItem &item = b.items[size_t(slot)];
      auto request = gptp_parse(item.bytes);
      std::string what = "partner of port " + std::to_string(item.port) + ", Pdelay_Req " +
                         std::to_string(request->sequence);
      const WireFrame *resp = find(wire, item.port, kPtpPdelayResp, request->sequence);
      const WireFrame *follow = find(wire, item.port, kPtpPdelayRespFollowUp, request->sequence);
      if (!resp || !follow) {
        b.fail(what + ": " + (resp ? "no Pdelay_Resp_Follow_Up" : "no Pdelay_Resp"));
        continue;
      }
      if (!(resp->message->requester == request->source) || !(follow->message->requester == request->source))
        b.fail(what + ": responses name another requesting port");
      if (follow->record.sfd_fs < resp->record.sfd_fs) b.fail(what + ": Pdelay_Resp_Follow_Up ahead of Pdelay_Resp");
      int64_t t1 = ptp_at(item.sfd_tick, item.sfd_in_tick_fs);
      int64_t t4 = ptp_at(resp->record.sfd_tick, resp->record.sfd_fs - b.edge_fs(resp->record.sfd_tick));
      int64_t t2 = int64_t(resp->message->stamp_ns) * kFsPerNs;
      int64_t t3 = int64_t(follow->message->stamp_ns) * kFsPerNs;
      link_delay.add(double((t4 - t1) - (t3 - t2)) / 2 / kFsPerNs);
    }

    b.info("Sync at the partner less the Follow_Up origin time: " + sync_offset.text());
    b.info("link delay computed by the partners: " + link_delay.text());
    if (sync_offset.count && sync_offset.hi - sync_offset.lo >= 1.0)
      b.fail("Follow_Up origin times vary by " + std::to_string(sync_offset.hi - sync_offset.lo) +
             " ns against the Sync at the pins, where the egress timestamp is exact to the tick");
    if (link_delay.count && link_delay.hi - link_delay.lo > kDelaySpreadNs)
      b.fail("peer delay varies by " + std::to_string(link_delay.hi - link_delay.lo) + " ns, over " +
             std::to_string(kDelaySpreadNs) + " ns");
  }

  // COUNTERS
  // The reference model knows nothing of host frames, so their own counts are taken off the values read
  // before the checker compares them. A guard-band refusal may fall on a host frame too.
  void count_sends(const std::vector<WireFrame> &wire, const std::vector<uint32_t> &counters) {
    Bench &b = *bench;
    std::map<int, uint32_t> on_port;
    for (const WireFrame &w : wire)
      if (w.send >= 0) on_port[w.record.port]++;
    for (auto &kv : on_port) {
      for (uint32_t addr : {port_reg(kv.first, kUnitTransmit, 0x00), port_reg(kv.first, kUnitFabric, 0x01)})
        if (b.counter_values.count(addr)) b.counter_values[addr] -= std::min(b.counter_values[addr], kv.second);
      uint32_t refused = port_reg(kv.first, kUnitFabric, 0x02);
      if (b.counter_values.count(refused)) b.counter_values[refused] -= std::min(b.counter_values[refused], kv.second);
    }

    const uint32_t want[kHfCounters] = {uint32_t(host->received().size()), 0, 0, uint32_t(host->sent().size()), 0, 0, 0, 0};
    const char *names[kHfCounters] = {"frames received", "dropped full", "dropped err", "sent",
                                      "sends refused", "records lost", "records dropped", "words dropped"};
    if (counters.size() != kHfCounters) {
      b.fail("host frame counters were not read");
      return;
    }
    for (unsigned i = 0; i < kHfCounters; i++)
      if (counters[i] != want[i])
        b.fail(std::string("host frame counter ") + names[i] + " reads " + std::to_string(counters[i]) + ", expected " +
               std::to_string(want[i]));
    char text[160];
    std::snprintf(text, sizeof text, "host frames: %zu sent, %zu trapped frames read, %zu Pdelay_Req sent by partners",
                  host->sent().size(), host->received().size(), requests.size());
    b.info(text);
  }

  // LOOK-UPS
  static const WireFrame *find(const std::vector<WireFrame> &wire, int port, PtpType type, uint16_t sequence) {
    for (const WireFrame &w : wire)
      if (w.send >= 0 && w.record.port == port && w.message->type == type && w.message->sequence == sequence) return &w;
    return nullptr;
  }

  static const WireFrame *wire_of(const std::vector<WireFrame> &wire, size_t send) {
    for (const WireFrame &w : wire)
      if (w.send == int(send)) return &w;
    return nullptr;
  }

  static std::string describe(const std::vector<uint8_t> &bytes) {
    auto m = gptp_parse(bytes);
    if (!m) return std::to_string(bytes.size()) + " bytes, not gPTP";
    const char *name = m->type == kPtpSync ? "Sync" : m->type == kPtpFollowUp ? "Follow_Up" :
                       m->type == kPtpPdelayReq ? "Pdelay_Req" : m->type == kPtpPdelayResp ? "Pdelay_Resp" :
                       "Pdelay_Resp_Follow_Up";
    return std::string(name) + " " + std::to_string(m->sequence);
  }
};

}  // namespace

std::unique_ptr<Scenario> ptp_host_scenario(bool full) { return std::make_unique<PtpHost>(full); }

}  // namespace tb
