#include "bench.hpp"

#include <cmath>
#include <cstdio>
#include <cstring>

#include "svdpi.h"
#include "verilated.h"

namespace tb {

// Settling allowed after a register write before its effect is taken as certain, in ticks.
// It covers the write FIFO, the register bus and the crossing into clk_tx.
constexpr uint64_t kSettleTicks = 125;

// HOST OPERATIONS
void Bench::op(HostOp o) {
  if (sink)
    sink->push_back(std::move(o));
  else
    host.push_back(std::move(o));
}

// Operations queued by a callback run before the ones already waiting.
void Bench::run_callback(const std::function<void()> &f) {
  std::deque<HostOp> local;
  std::deque<HostOp> *outer = sink;
  sink = &local;
  f();
  sink = outer;
  if (outer) {
    for (auto &o : local) outer->push_back(std::move(o));
  } else {
    host.insert(host.begin(), std::make_move_iterator(local.begin()), std::make_move_iterator(local.end()));
  }
}

void Bench::then(std::function<void()> f) {
  HostOp o;
  o.kind = kOpCall;
  o.call = std::move(f);
  op(std::move(o));
}

void Bench::write(uint32_t addr, uint32_t value, std::function<void(const HostResult &)> done) {
  write_block(addr, {value}, std::move(done));
}

void Bench::write_block(uint32_t addr, const std::vector<uint32_t> &values, std::function<void(const HostResult &)> done) {
  HostOp o;
  o.kind = kOpWrite;
  o.addr = addr;
  o.data = values;
  o.count = unsigned(values.size());
  o.done = [this, addr, values, done](const HostResult &r) {
    for (size_t i = 0; i < values.size(); i++) model.reg_write(addr + uint32_t(i), values[i]);
    if (done) done(r);
  };
  op(std::move(o));
}

void Bench::read(uint32_t addr, unsigned count, std::function<void(const HostResult &)> done, int retries) {
  HostOp o;
  o.kind = kOpRead;
  o.addr = addr;
  o.count = count;
  o.arg = retries;
  o.done = [this, addr, count, done](const HostResult &r) {
    for (unsigned i = 0; i < count; i++)
      if (r.status[i] != kReadValid) {
        char text[160];
        std::snprintf(text, sizeof text, "read of 0x%06X not answered: status 0x%02X after %d attempts at %.3f us",
                      addr + i, r.status[i], r.attempts, r.fs_end / 1e9);
        fail(text);
        return;
      }
    if (done) done(r);
  };
  op(std::move(o));
}

void Bench::status(std::function<void(const HostResult &)> done) {
  HostOp o;
  o.kind = kOpStatus;
  o.count = 1;
  o.done = std::move(done);
  op(std::move(o));
}

void Bench::wait_ns(double ns) {
  HostOp o;
  o.kind = kOpWait;
  o.arg = int64_t(ns * kFsPerNs);
  op(std::move(o));
}

void Bench::wait_tick(uint64_t tick) {
  HostOp o;
  o.kind = kOpWaitTick;
  o.arg = int64_t(tick);
  op(std::move(o));
}

void Bench::drain(double quiet_ns) {
  HostOp o;
  o.kind = kOpDrain;
  o.arg = int64_t(quiet_ns * kFsPerNs);
  op(std::move(o));
}

void Bench::expect_reg(uint32_t addr, uint32_t value, uint32_t mask, const std::string &what) {
  read(addr, 1, [this, addr, value, mask, what](const HostResult &r) {
    if ((r.data[0] & mask) != value) {
      char text[200];
      std::snprintf(text, sizeof text, "%s: register 0x%06X reads 0x%08X, expected 0x%08X under mask 0x%08X",
                    what.c_str(), addr, r.data[0], value, mask);
      fail(text);
    }
  });
}

void Bench::end() {
  HostOp o;
  o.kind = kOpEnd;
  op(std::move(o));
}

void Bench::fail(const std::string &msg) { errors.push_back(msg); }

// BRING-UP AND TIME
void Bench::power_up(double reset_ns) {
  HostOp o;
  o.kind = kOpResetPin;
  o.arg = int64_t(reset_ns * kFsPerNs);
  op(std::move(o));
}

// Drifting receive clocks, reset, the first ID read and the PTP time set. No scenario crosses a second
// after this, so PPS_OUT must stay low.
void Bench::power_on(const double (&offsets)[kPorts], double wander, uint64_t epoch_ns) {
  for (int p = 0; p < kPorts; p++) set_ppm(p, offsets[p], wander);
  power_up();
  wait_ns(2000);
  wait_ready();
  expect_reg(kRegId, kIdValue, 0xFFFFFFFF, "ID after power-up");
  set_time(epoch_ns);
  then([this] { pps_check_from = now_tick; });
}

void Bench::wait_ready(int polls) {
  status([this, polls](const HostResult &r) {
    if (r.status[0] & 1) return;
    if (polls <= 0) {
      fail("core never reported ready on the status command");
      return;
    }
    wait_ns(1000);
    wait_ready(polls - 1);
  });
}

void Bench::set_time(uint64_t ns) {
  write_block(kRegSetLo, {uint32_t(ns), uint32_t(ns >> 32)});
  write(kRegSetGo, 1, [this](const HostResult &r) { model.time().unknown(r.tick_start); });
  capture_time();
}

void Bench::set_increment(uint32_t ns, uint32_t frac) {
  write_block(kRegIncrNs, {ns, frac}, [this, ns, frac](const HostResult &r) {
    model.time().unknown(r.tick_start);
    incr_ns = ns;
    incr_frac = frac;
  });
  capture_time();
}

void Bench::step_time(int64_t ns) {
  write_block(kRegStepLo, {uint32_t(uint64_t(ns)), uint32_t(uint64_t(ns) >> 32)});
  write(kRegStepGo, 1, [this](const HostResult &r) { model.time().unknown(r.tick_start); });
  wait_ns(2000);
  capture_time();
}

void Bench::capture_time(std::function<void()> done) {
  write(kRegTimeCapture, 1);
  read(kRegTimeNsLo, 4, [this, done](const HostResult &r) {
    uint64_t tick = (now_tick & ~0xFFFFFFFFull) | r.data[3];
    if (tick > now_tick) tick -= 0x100000000ull;
    TimeLine::Anchor a;
    a.tick = tick;
    a.ns = uint64_t(r.data[0]) | uint64_t(r.data[1]) << 32;
    a.frac = r.data[2];
    a.incr_ns = incr_ns;
    a.incr_frac = incr_frac;
    model.time().anchor(tick, a);
    captured = a;
    char text[160];
    std::snprintf(text, sizeof text, "time captured: tick %llu at PTP %llu ns", (unsigned long long)tick,
                  (unsigned long long)a.ns);
    info(text);
    if (done) done();
  });
}

void Bench::write_base(uint64_t ns) { write_block(kRegBaseLo, {uint32_t(ns), uint32_t(ns >> 32)}); }

// Whether a schedule whose base lies in the past runs before its next cycle start is not stated, so
// the model treats the time up to that cycle start as unknown and traffic waits for it.
void Bench::enable_schedule() {
  auto ready = std::make_shared<uint64_t>(0);
  write(kRegSchedCtrl, 1, [this, ready](const HostResult &r) {
    uint64_t settled = r.tick_end + kSettleTicks;
    uint64_t start = settled;
    auto ptp = model.time().ptp_ns(settled);
    uint32_t cycle = model.cycle_time[model.shadow];
    if (ptp && cycle) {
      uint64_t base = model.base_ns;
      uint64_t next = *ptp <= base ? base : base + (*ptp - base + cycle - 1) / cycle * cycle;
      start = model.time().first_tick_at(next, settled).value_or(settled);
    }
    model.sched_enable(r.tick_start, start);
    *ready = start + 2;
  });
  then([this, ready] { wait_tick(*ready); });
}

std::optional<uint64_t> Bench::tick_of_ptp(uint64_t ns) const { return model.time().first_tick_at(ns, now_tick); }

uint64_t Bench::next_cycle_tick(uint64_t after_tick, uint32_t phase_ns) const {
  const SchedSegment *s = model.sched_at(after_tick);
  auto ptp = model.time().ptp_ns(after_tick);
  if (!s || !s->on || !ptp || s->cycle_time == 0) return 0;
  uint64_t start = *ptp - (*ptp - s->origin_ns) % s->cycle_time;
  uint64_t target = start + phase_ns;
  if (target < *ptp) target += s->cycle_time;
  return model.time().first_tick_at(target, after_tick).value_or(0);
}

// Every counter of every unit of the ports, and the host lane's fabric counters. Unlisted addresses
// inside a burst read as 0 and are compared as such.
void Bench::read_counters(const std::vector<int> &ports) {
  auto keep = [this](uint32_t base) {
    return [this, base](const HostResult &r) {
      for (size_t i = 0; i < r.data.size(); i++) counter_values[base + uint32_t(i)] = r.data[i];
    };
  };
  const struct {
    int unit, reg;
    unsigned count;
  } blocks[] = {{kUnitClassifier, 0x10, 16}, {kUnitReceive, 0x00, 8}, {kUnitBuffer, 0x10, 7},
                {kUnitTransmit, 0x00, 6},    {kUnitFabric, 0x00, 3}};
  for (int p : ports)
    for (auto &k : blocks) read(port_reg(p, k.unit, k.reg), k.count, keep(port_reg(p, k.unit, k.reg)));
  if (!ports.empty()) read(port_reg(kFabricHost, kUnitFabric, 0x00), 3, keep(port_reg(kFabricHost, kUnitFabric, 0x00)));
}

// PPS, INTERRUPT AND MDIO
void Bench::pps_in_pulse(double high_ns, std::function<void(const HostResult &)> done) {
  HostOp o;
  o.kind = kOpPpsIn;
  o.arg = int64_t(high_ns * kFsPerNs);
  o.done = std::move(done);
  op(std::move(o));
}

void Bench::pps_in_level(int level, std::function<void(const HostResult &)> done) {
  HostOp o;
  o.kind = kOpPpsLevel;
  o.arg = level & 1;
  o.done = std::move(done);
  op(std::move(o));
}

// The first synchronizer flop samples PPS_IN at the next clk_tx edge, and one more edge is allowed for a
// metastable flop, so the capture holds the official time of the rising tick or of one of the two after it.
std::optional<int> Bench::pps_in_band(uint64_t rise_tick, uint64_t captured_ns, std::string &accepted) const {
  std::optional<int> found;
  for (int k = 0; k <= 2; k++) {
    auto t = model.time().ptp_ns(rise_tick + uint64_t(k));
    if (!t) continue;
    accepted += " " + std::to_string(*t);
    if (*t == captured_ns && !found) found = k;
  }
  return found;
}

void Bench::expect_pps(int level, uint64_t ptp_ns, const std::string &what) {
  pps_expect.push_back({level, ptp_ns, now_tick, what});
}

int Bench::pin_level(const std::vector<PinEdge> &edges, int64_t fs, int initial) const {
  int level = initial;
  for (const PinEdge &e : edges) {
    if (e.fs > fs) break;
    level = e.level;
  }
  return level;
}

uint16_t phy_reset_value(int bus, int phy, int reg) {
  return uint16_t((reg & 31) << 11 | (phy & 31) << 6 | (bus & 1) << 5 | 0x15);
}

uint16_t Bench::phy_value(int bus, int phy, int reg) const {
  if (!((phy_present[size_t(bus)] >> phy) & 1)) return 0xFFFF;
  auto it = phy_written.find({bus, phy, reg});
  return it == phy_written.end() ? phy_reset_value(bus, phy, reg) : it->second;
}

// One management frame, started by a write of the master's register and finished when busy clears.
// The PHY model's contents decide what a read must return.
void Bench::mdio(int bus, int op_code, int phy, int reg, uint16_t data, std::function<void(uint16_t)> done) {
  mdio_start(bus, op_code, phy, reg, data);
  mdio_result(bus, std::move(done));
}

uint32_t mdio_command(int op_code, int phy, int reg, uint16_t data) {
  return uint32_t(op_code) << 30 | uint32_t(phy & 31) << 25 | uint32_t(reg & 31) << 20 | data;
}

void Bench::mdio_start(int bus, int op_code, int phy, int reg, uint16_t data) {
  write(kRegMdio + 0x10u * uint32_t(bus), mdio_command(op_code, phy, reg, data),
        [this, bus, op_code, phy, reg, data](const HostResult &) {
          MdioFrame f;
          f.op = op_code;
          f.phy = phy;
          f.reg = reg;
          f.data = op_code == kMdioWrite ? data : phy_value(bus, phy, reg);
          mdio_expect[size_t(bus)].push_back(f);
          if (op_code == kMdioWrite && ((phy_present[size_t(bus)] >> phy) & 1)) phy_written[{bus, phy, reg}] = data;
        });
}

void Bench::mdio_result(int bus, std::function<void(uint16_t)> done, bool busy_first) {
  mdio_wait(bus, [this, bus, done](uint32_t value) {
    const MdioFrame &f = mdio_expect[size_t(bus)].back();
    if (f.op == kMdioRead && (value & 0xFFFF) != f.data) {
      char text[160];
      std::snprintf(text, sizeof text, "MDIO %d: read of PHY %d register %d returns 0x%04X over QSPI, the PHY holds 0x%04X",
                    bus, f.phy, f.reg, value & 0xFFFF, f.data);
      fail(text);
    }
    if (done) done(uint16_t(value));
  }, busy_first);
}

void Bench::mdio_wait(int bus, std::function<void(uint32_t)> done, bool busy_first, int polls) {
  read(kRegMdio + 0x10u * uint32_t(bus), 1, [this, bus, done, busy_first, polls](const HostResult &r) {
    if (!(r.data[0] >> 31)) {
      if (busy_first && polls == kMdioPolls) fail("MDIO " + std::to_string(bus) + ": busy not set by a start");
      if (done) done(r.data[0]);
      return;
    }
    if (polls <= 0) {
      fail("MDIO " + std::to_string(bus) + ": busy never cleared");
      return;
    }
    wait_ns(2000);
    mdio_wait(bus, done, busy_first, polls - 1);
  });
}

// CONFIGURATION CALLS
void Bench::stream(int port, int entry, unsigned vid, unsigned pcp, unsigned tclass, unsigned mask, uint32_t open,
                   uint32_t close, uint32_t bag, unsigned max_len) {
  write_block(stream_reg(port, entry, 0),
              {0x80000000u | (pcp & 7) << 12 | (vid & 0xFFF), (tclass & 3) << 12 | (mask & 0x1FF), open, close, bag, max_len});
}

void Bench::gate_table(int port, const std::vector<std::pair<uint32_t, uint8_t>> &entries) {
  std::vector<uint32_t> words;
  for (auto &e : entries) {
    words.push_back(e.first);
    words.push_back(e.second);
  }
  if (entries.size() < kEntries) {
    words.push_back(0);
    words.push_back(0);
  }
  write_block(cycle_reg(port, 0, 0), words);
}

void Bench::all_gates_open(uint32_t cycle) {
  write(kRegCycleTime, cycle);
  for (int p = 0; p < kPorts; p++) gate_table(p, {{cycle, 0xFF}});
}

// TRAFFIC
RxItem &Bench::send(int port, const FrameSpec &spec) {
  RxItem item;
  item.slot = int(items.size());
  item.port = port;
  FrameSpec s = spec;
  if (s.id == 0) s.id = next_id();
  s.src_port = uint8_t(port);
  item.id = s.id;
  item.bytes = build_frame(s);
  items.push_back(item);
  rx_queue[port].push_back(item.slot);
  return items.back();
}

RxItem &Bench::send_at_tick(int port, const FrameSpec &spec, uint64_t tick, int64_t offset_fs) {
  RxItem &item = send(port, spec);
  item.at_tick = true;
  item.target_tick = tick;
  item.target_fs = offset_fs;
  return item;
}

RxItem &Bench::send_at_fs(int port, const FrameSpec &spec, int64_t fs) {
  RxItem &item = send(port, spec);
  item.target_fs = fs;
  return item;
}

RxItem &Bench::stop_clock(int port, int64_t duration_fs) {
  RxItem item;
  item.slot = int(items.size());
  item.port = port;
  item.clock_stop = true;
  item.stop_fs = duration_fs;
  items.push_back(item);
  rx_queue[port].push_back(item.slot);
  return items.back();
}

double Bench::ppm(int port, int64_t fs) const {
  double wander = ppm_wander[port] * std::sin(2.0 * M_PI * double(fs) / 2.0e11 + port);
  double value = ppm_base[port] + wander;
  return std::max(-100.0, std::min(100.0, value));
}

}  // namespace tb

// DPI LAYER
using namespace tb;

static std::unique_ptr<Bench> bench;
static std::unique_ptr<Scenario> scenario;

static void note_time(long long tick, long long tick_fs, long long now) {
  if (uint64_t(tick) >= bench->now_tick) {
    bench->now_tick = uint64_t(tick);
    bench->now_tick_fs = tick_fs;
  }
  bench->now_fs = now;
}

extern "C" int tb_start(const char *name, int seed, int full) {
  std::map<std::string, ScenarioFactory> list;
  register_scenarios(list);
  auto it = list.find(name);
  if (it == list.end()) {
    std::printf("unknown scenario %s, known:", name);
    for (auto &s : list) std::printf(" %s", s.first.c_str());
    std::printf("\n");
    return 1;
  }
  bench = std::make_unique<Bench>(uint32_t(seed));
  bench->trace = Verilated::commandArgsPlusMatch("trace")[0] != '\0';
  bench->full = full != 0;
  bench->name = name;
  scenario = it->second(full != 0);
  scenario->start(*bench);
  return 0;
}

extern "C" int tb_finish() {
  int failures = check_run(*bench);
  std::fflush(stdout);
  return failures;
}

extern "C" int tb_host_next(long long tick, long long tick_fs, long long now, unsigned int *addr, int *count,
                            unsigned int *words, long long *arg) {
  if (!bench) return kOpEnd;
  note_time(tick, tick_fs, now);
  while (!bench->host.empty()) {
    HostOp o = std::move(bench->host.front());
    bench->host.pop_front();
    if (o.kind == kOpCall) {
      bench->run_callback(o.call);
      continue;
    }
    *addr = o.addr;
    *count = int(o.count);
    for (size_t i = 0; i < o.data.size() && i < 256; i++) words[i] = o.data[i];
    *arg = o.arg;
    int kind = o.kind;
    bench->current = std::move(o);
    return kind;
  }
  return kOpEnd;
}

extern "C" void tb_host_done(int, long long tick_start, long long fs_start, long long tick_end, long long fs_end,
                             int count, const unsigned int *words, const unsigned char *status, int attempts) {
  note_time(tick_end, bench->now_tick_fs, fs_end);
  HostResult r;
  r.tick_start = uint64_t(tick_start);
  r.tick_end = uint64_t(tick_end);
  r.fs_start = fs_start;
  r.fs_end = fs_end;
  r.attempts = attempts;
  for (int i = 0; i < count && i < 256; i++) {
    r.data.push_back(words[i]);
    r.status.push_back(status[i]);
  }
  if (bench->current.done) {
    auto done = bench->current.done;
    bench->run_callback([&] { done(r); });
  }
}

extern "C" void tb_error(const char *message, long long now) {
  if (!bench) return;
  char text[240];
  std::snprintf(text, sizeof text, "%s at %.3f us", message, now / 1e9);
  bench->fail(text);
}

extern "C" int tb_idle(long long now) {
  for (auto &q : bench->rx_queue)
    if (!q.empty()) return 0;
  for (auto &item : bench->items)
    if ((item.taken || item.started) && !item.done) return 0;
  return (now - bench->last_tx_fs) >= bench->current.arg ? 1 : 0;
}

// A frame starts on its receive clock's own grid, 12 idle cycles or more after the previous work. To put
// an SFD on a chosen femtosecond the grid is moved once, by holding RXC low for less than one period
// between frames, which is far below the 64-tick clock-loss limit.
static int64_t exact_pause(Bench &b, int port, const RxItem &item, int64_t now) {
  if (b.ppm_wander[port] != 0) {
    b.fail("port " + std::to_string(port) + ": a frame placed exactly needs a receive clock without wander");
    return 0;
  }
  int64_t quarter = std::llround(2.0e6 * (1.0 + b.ppm(port, now) * 1.0e-6));
  int64_t period = 4 * quarter;
  int64_t start = b.item_target_fs(item) - (item.preamble * 4 + 1) * quarter;
  int64_t lead = start - now - 12 * period;
  if (lead < 0) {
    b.fail("port " + std::to_string(port) + ": frame " + std::to_string(item.id) +
           " cannot be placed exactly, its receive source is busy until too late");
    return 0;
  }
  return lead % period;
}

extern "C" int tb_rx_next(int port, long long tick, long long tick_fs, long long now, unsigned char *data, int *length,
                          long long *target_fs, int *preamble, int *er_at, int *stop_at, long long *stop_fs, int *slot) {
  if (!bench || bench->rx_queue[port].empty()) {
    *target_fs = now + 200 * kFsPerNs;
    return 0;
  }
  note_time(tick, tick_fs, now);
  RxItem &item = bench->items[bench->rx_queue[port].front()];
  if (item.exact && !item.aligned && !item.clock_stop) {
    item.aligned = true;
    int64_t pause = exact_pause(*bench, port, item, now);
    if (pause > 0) {
      *slot = -1;
      *stop_fs = pause;
      return 2;
    }
  }
  bench->rx_queue[port].pop_front();
  item.taken = true;
  *slot = item.slot;
  *stop_fs = item.stop_fs;
  if (item.clock_stop) {
    item.started = true;
    item.sfd_fs = now;
    return 2;
  }
  *length = int(std::min<size_t>(item.bytes.size(), 2048));
  std::memcpy(data, item.bytes.data(), size_t(*length));
  *target_fs = bench->item_target_fs(item);
  *preamble = item.preamble;
  *er_at = item.er_at;
  *stop_at = item.stop_at;
  return 1;
}

extern "C" void tb_rx_sfd(int, int slot, long long time_fs, long long tick, long long tick_fs) {
  RxItem &item = bench->items[size_t(slot)];
  item.started = true;
  item.sfd_fs = time_fs;
  item.sfd_tick = uint64_t(tick);
  item.sfd_in_tick_fs = time_fs - tick_fs;
}

extern "C" void tb_rx_done(int, int slot, int sent, long long now) {
  if (slot < 0) return;
  RxItem &item = bench->items[size_t(slot)];
  item.done = true;
  item.sent = unsigned(sent);
  item.end_fs = now;
}

extern "C" void tb_pin_edge(int pin, int level, long long tick, long long tick_fs, long long now) {
  if (!bench) return;
  PinEdge e;
  e.level = level;
  e.tick = uint64_t(tick);
  e.tick_fs = tick_fs;
  e.fs = now;
  (pin == kPinPpsOut ? bench->pps_edges : bench->irq_edges).push_back(e);
}

extern "C" int tb_phy_reset_value(int bus, int phy, int reg) { return phy_reset_value(bus, phy, reg); }

extern "C" void tb_mdio_frame(int bus, int op, int phy, int reg, int data, int preamble, long long start_fs,
                              long long end_fs) {
  if (!bench) return;
  MdioFrame f;
  f.op = op;
  f.phy = phy;
  f.reg = reg;
  f.data = uint32_t(data) & 0xFFFF;
  f.preamble = preamble;
  f.start_fs = start_fs;
  f.end_fs = end_fs;
  bench->mdio_seen[size_t(bus & 1)].push_back(f);
}

extern "C" double tb_rx_ppm(int port, long long now) { return bench ? bench->ppm(port, now) : 0.0; }

extern "C" void tb_tx_frame(int port, const unsigned char *data, int length, long long sfd_fs, long long sfd_tick,
                            int preamble, int flags) {
  TxRecord r;
  r.port = port;
  r.bytes.assign(data, data + length);
  r.sfd_fs = sfd_fs;
  r.sfd_tick = uint64_t(sfd_tick);
  r.preamble = preamble;
  r.sfd_seen = flags & 1;
  r.er = flags & 2;
  r.bad_preamble = flags & 4;
  r.idle_error = flags & 8;
  bench->tx.push_back(std::move(r));
  bench->last_tx_fs = sfd_fs + int64_t(length + 4) * kTickFs;
}
