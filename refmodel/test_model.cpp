#include <algorithm>
#include <cstdio>
#include <cstring>
#include <string>
#include <vector>

#include "frame.hpp"
#include "model.hpp"

using namespace marsala;

static int passed = 0;
static int failed = 0;

static void check(bool ok, const char *name) {
  if (ok) {
    passed++;
  } else {
    failed++;
    std::printf("FAIL %s\n", name);
  }
}

// COMMON SETUP
// PTP time 1 s at tick 0, 8 ns a tick, schedule from base 1 s with a 100 us cycle,
// so the phase of tick t is 8 t mod 100000.
constexpr uint64_t kBase = 1000000000ull;
constexpr uint32_t kCycle = 100000;
constexpr uint32_t kOpen = 10000;
constexpr uint32_t kClose = 20000;

static uint32_t stream_addr(int port, int entry, int field) { return 0x020000u | port << 12 | (entry * 8 + field); }
static uint32_t cycle_addr(int port, int entry, int half) { return 0x030000u | port << 12 | (entry * 2 + half); }

static void add_stream(Model &m, int port, int entry, unsigned vid, unsigned pcp, unsigned tclass, unsigned mask,
                       uint32_t open, uint32_t close, uint32_t bag = 0, unsigned max_len = 1522) {
  m.reg_write(stream_addr(port, entry, 0), 0x80000000u | pcp << 12 | vid);
  m.reg_write(stream_addr(port, entry, 1), tclass << 12 | mask);
  m.reg_write(stream_addr(port, entry, 2), open);
  m.reg_write(stream_addr(port, entry, 3), close);
  m.reg_write(stream_addr(port, entry, 4), bag);
  m.reg_write(stream_addr(port, entry, 5), max_len);
}

static Model open_gates() {
  Model m;
  m.time().anchor(0, {0, kBase, 0, 8, 0});
  m.reg_write(0x040011, uint32_t(kBase));
  m.reg_write(0x040012, uint32_t(kBase >> 32));
  m.reg_write(0x040013, kCycle);
  for (int p = 0; p < kPorts; p++) {
    m.reg_write(cycle_addr(p, 0, 0), kCycle);
    m.reg_write(cycle_addr(p, 0, 1), 0xFF);
  }
  return m;
}

static Model setup() {
  Model m = open_gates();
  add_stream(m, 1, 0, 100, 5, 3, 1u << 2, kOpen, kClose);
  m.sched_enable(0, 0);
  return m;
}

static Arrival frame_at(int port, uint64_t tick, unsigned length, unsigned vid = 100, unsigned pcp = 5) {
  FrameSpec s;
  s.id = uint32_t(tick);
  s.length = length;
  s.vid = vid;
  s.pcp = pcp;
  Arrival a;
  a.port = port;
  a.sfd_tick = tick;
  a.bytes = build_frame(s);
  return a;
}

// TESTS
static void test_crc_and_frames() {
  const char *text = "123456789";
  check(crc32(reinterpret_cast<const uint8_t *>(text), 9) == 0xCBF43926u, "crc32 check value");
  FrameSpec s;
  s.id = 0x12345678;
  s.length = 100;
  auto b = build_frame(s);
  check(b.size() == 100, "frame length");
  check(fcs_good(b, b.size()), "frame FCS good");
  check(!fcs_stomped(b, b.size()), "good FCS is not stomped");
  check(frame_id(b).value_or(0) == 0x12345678u, "frame id read back");
  s.bad_fcs = true;
  auto bad = build_frame(s);
  check(!fcs_good(bad, bad.size()), "bad FCS detected");
  std::vector<uint8_t> stomped(b.begin(), b.end() - 4);
  uint32_t crc = ~crc32(stomped.data(), stomped.size());
  for (int i = 0; i < 4; i++) stomped.push_back(uint8_t(crc >> (8 * i)));
  check(fcs_stomped(stomped, stomped.size()), "inverted FCS is stomped");
  check(!fcs_good(stomped, stomped.size()), "inverted FCS is not good");
  s.tagged = false;
  auto untagged = build_frame(s);
  check(frame_id(untagged).value_or(0) == 0x12345678u, "untagged frame id");
  std::vector<uint8_t> short_prefix(b.begin(), b.begin() + 20);
  check(!frame_id(short_prefix), "no id in a 20-byte prefix");
}

static void test_effective_table() {
  std::array<GateEntry, kEntries> t{};
  t[0] = {10, 0x01};
  t[1] = {1000, 0x02};
  t[2] = {0, 0x04};
  t[3] = {500, 0x08};
  auto runs = effective_table(t, 5000);
  check(runs.size() == 2, "zero interval ends the list");
  check(runs[0].end == 64, "short interval taken as 64 ns");
  check(runs[1].start == 64 && runs[1].end == 5000, "last entry holds to the cycle end");

  t[0] = {3000, 0x01};
  t[1] = {3000, 0x02};
  t[2] = {3000, 0x04};
  runs = effective_table(t, 5000);
  check(runs.size() == 2 && runs[1].end == 5000, "interval cut at the cycle end");

  t[0] = {64, 0x01};
  t[1] = {0, 0};
  runs = effective_table(t, 5000);
  check(runs.size() == 1 && runs[0].end == 5000, "minimum interval kept and held");

  std::array<GateEntry, kEntries> full{};
  for (auto &e : full) e = {100, 0x01};
  runs = effective_table(full, 100000);
  check(runs.size() == 256 && runs.back().end == 100000, "list ends after entry 255");

  std::array<GateEntry, kEntries> empty{};
  runs = effective_table(empty, 5000);
  check(runs.size() == 1 && runs[0].gates == 0xFF, "empty list keeps gates open");
}

static void test_timeline() {
  TimeLine t;
  t.anchor(0, {100, 5000, 0, 8, 0});
  check(t.ptp_ns(100).value_or(0) == 5000, "anchor tick");
  check(t.ptp_ns(101).value_or(0) == 5008, "one tick later");
  check(t.ptp_ns(50).value_or(0) == 4600, "before the anchor inside the segment");

  t.anchor(1000, {1000, 20000, 0x80000000u, 8, 0x40000000u});  // 8.25 ns a tick, half a ns in hand
  check(t.ptp_ns(1000).value_or(0) == 20000, "fraction anchor");
  check(t.ptp_ns(1002).value_or(0) == 20017, "fraction accumulates");
  check(t.ptp_ns(1004).value_or(0) == 20033, "fraction accumulates further");
  check(t.first_tick_at(20017, 1000).value_or(0) == 1002, "inverse finds the first tick");
  check(t.first_tick_at(20018, 1000).value_or(0) == 1003, "inverse rounds up");

  t.unknown(2000);
  check(!t.ptp_ns(2500), "unknown segment");
  check(t.ptp_ns(1999).has_value(), "known up to the unknown segment");
  check(!t.first_tick_at(1000000, 1990), "inverse stops at an unknown segment");
}

static void test_window() {
  Model m = setup();
  RateState none;
  uint64_t open_tick = kOpen / 8, close_tick = kClose / 8;

  Fate f = m.decide(frame_at(1, open_tick - 1, 100), 0, none);
  check(f.drop == kDropWindow, "one tick before the open is dropped");
  f = m.decide(frame_at(1, open_tick, 100), 0, none);
  check(f.drop == kDropNone && f.sched, "at the open is accepted");
  f = m.decide(frame_at(1, close_tick - 1, 100), 0, none);
  check(f.drop == kDropNone, "one tick before the close is accepted");
  f = m.decide(frame_at(1, close_tick, 100), 0, none);
  check(f.drop == kDropWindow, "at the close is dropped");

  // Next cycle, same phase
  f = m.decide(frame_at(1, open_tick + kCycle / 8, 100), 0, none);
  check(f.drop == kDropNone && f.phase == kOpen, "phase wraps at the cycle");
}

static void test_release_deadline() {
  Model m = setup();
  RateState none;
  uint64_t tick = kOpen / 8 + 10;
  Fate f = m.decide(frame_at(1, tick, 100), 0, none);
  check(f.release == tick + kCtDelayReset, "release is ticks plus CT_DELAY");
  check(f.deadline == f.release + (kClose - 8 * tick) / 8, "deadline from the window close");
  Fate g = m.decide(frame_at(1, tick, 100), 1, none);
  check(g.release == f.release + 1, "recorded tick offset moves the release");
  check(f.same_outcome(g), "inside the window the offset changes nothing but times");
  check(f.port[2].wire == Wire::kWhole && f.port[2].sfd_tick == f.release, "whole frame at the release");
  check(f.port[1].wire == Wire::kNone && f.port[3].wire == Wire::kNone, "only the mask's ports");

  m.reg_write(0x000008, 200);
  f = m.decide(frame_at(1, tick, 100), 0, none);
  check(f.release == tick + 200, "CT_DELAY register");
}

static void test_cut_at_close() {
  Model m = setup();
  RateState none;
  uint64_t close_tick = kClose / 8;
  unsigned n = 100;
  // whole if 1 + n <= floor((close - phase) / 8)
  uint64_t last_whole = close_tick - 1 - n;
  Fate f = m.decide(frame_at(1, last_whole, n), 0, none);
  check(f.port[2].wire == Wire::kWhole, "frame ending one tick before the close is whole");
  f = m.decide(frame_at(1, last_whole + 1, n), 0, none);
  check(f.port[2].wire == Wire::kCut, "frame still arriving at the close is cut");
  check(f.port[2].cut_bytes == n - 1, "cut leaves the bytes before the deadline");
  f = m.decide(frame_at(1, close_tick - 1, n), 0, none);
  check(f.port[2].wire == Wire::kCut && f.port[2].cut_bytes == 0, "SFD in the last tick leaves no byte");
  f = m.decide(frame_at(1, last_whole, n), 1, none);
  check(f.port[2].wire == Wire::kCut, "recorded one tick late the same frame is cut");
  check(!m.decide(frame_at(1, last_whole, n), 0, none).same_outcome(f), "close edge inside the band differs");
}

static void test_egress_gate() {
  Model m = setup();
  RateState none;
  // Port 2 class 3 gate: open for the first 30 us of the cycle only
  m.reg_write(0x040013, kCycle);
  m.reg_write(cycle_addr(2, 0, 0), 30000);
  m.reg_write(cycle_addr(2, 0, 1), 0x08);
  m.reg_write(cycle_addr(2, 1, 0), 70000);
  m.reg_write(cycle_addr(2, 1, 1), 0x07);
  for (int p = 0; p < kPorts; p++)
    if (p != 2) {
      m.reg_write(cycle_addr(p, 0, 0), kCycle);
      m.reg_write(cycle_addr(p, 0, 1), 0xFF);
    }
  m.reg_write(stream_addr(1, 0, 2), 0);
  m.reg_write(stream_addr(1, 0, 3), kCycle);
  m.sched_enable(100, 100);

  uint64_t gate_close = 30000 / 8;
  check(m.gate(2, 3, gate_close - 1).value_or(false), "gate open before its close");
  check(!m.gate(2, 3, gate_close).value_or(true), "gate closed at its close");
  check(m.gate(2, 0, gate_close).value_or(false), "other class open");
  check(m.gate_change(2, 3, 200, 20000).value_or(0) == gate_close, "gate change found");

  RateState none2;
  uint64_t rel_open = gate_close - 1 - kCtDelayReset;
  Fate f = m.decide(frame_at(1, rel_open, 64), 0, none2);
  check(f.port[2].drop == kDropNone && f.port[2].wire == Wire::kCut, "released at the last open tick, cut at the close");
  check(f.port[2].cut_bytes == 0, "cut at the gate close");
  f = m.decide(frame_at(1, rel_open + 1, 64), 0, none2);
  check(f.port[2].drop == kDropGateClosed, "gate closed at the release drops");

  uint64_t fits = gate_close - 1 - 100 - kCtDelayReset;
  f = m.decide(frame_at(1, fits, 100), 0, none2);
  check(f.port[2].wire == Wire::kWhole, "ends one tick before the gate close");
  f = m.decide(frame_at(1, fits + 1, 100), 0, none2);
  check(f.port[2].wire == Wire::kCut && f.port[2].cut_bytes == 99, "last byte at the gate close is cut");
}

static void test_stomp_and_status() {
  Model m = setup();
  RateState none;
  uint64_t tick = kOpen / 8 + 5;
  Arrival a = frame_at(1, tick, 100);
  a.bytes.back() ^= 1;
  Fate f = m.decide(a, 0, none);
  check(f.status_bad && f.port[2].wire == Wire::kStomped, "scheduled with bad FCS is stomped");
  a = frame_at(1, tick, 100);
  a.rx_er = true;
  check(m.decide(a, 0, none).port[2].wire == Wire::kStomped, "scheduled with RX_ER is stomped");
  a = frame_at(1, tick, 100);
  a.ecc = 2;
  check(m.decide(a, 0, none).port[2].wire == Wire::kStomped, "uncorrectable error stomps");
  a.ecc = 1;
  check(m.decide(a, 0, none).port[2].wire == Wire::kWhole, "corrected error keeps the frame");

  m.reg_write(stream_addr(1, 0, 5), 99);
  f = m.decide(frame_at(1, tick, 100), 0, none);
  check(f.out_drop && f.port[2].wire == Wire::kStomped, "over the maximum length, scheduled, stomped");
  m.reg_write(stream_addr(1, 0, 5), 100);
  f = m.decide(frame_at(1, tick, 100), 0, none);
  check(!f.out_drop && f.port[2].wire == Wire::kWhole, "at the maximum length is whole");

  // store and forward
  add_stream(m, 3, 0, 200, 0, 0, 1u << 5, 0, 0, 0, 200);
  a = frame_at(3, tick, 100, 200, 0);
  f = m.decide(a, 0, none);
  check(f.drop == kDropNone && f.port[5].wire == Wire::kWhole, "store and forward whole");
  a.bytes.back() ^= 1;
  check(m.decide(a, 0, none).drop == kDropRxStatus, "store and forward with bad FCS dropped");
  a = frame_at(3, tick, 201, 200, 0);
  check(m.decide(a, 0, none).drop == kDropLength, "store and forward over maximum dropped");
  a = frame_at(3, tick, 63, 200, 0);
  check(m.decide(a, 0, none).drop == kDropRxStatus, "runt of 63 bytes dropped");
  a = frame_at(3, tick, 64, 200, 0);
  check(m.decide(a, 0, none).drop == kDropNone, "64 bytes is not a runt");
}

static void test_oversize() {
  Model m = setup();
  RateState none;
  m.reg_write(0x010001, 1u << 6);
  m.reg_write(0x011001, 1u << 6);
  m.reg_write(0x014001, 1u << 6);
  auto untagged = [](int port, unsigned length) {
    FrameSpec s;
    s.id = 1;
    s.length = length;
    s.tagged = false;
    Arrival a;
    a.port = port;
    a.sfd_tick = 5000;
    a.bytes = build_frame(s);
    return a;
  };
  check(m.decide(untagged(1, 1522), 0, none).drop == kDropNone, "1522 bytes on port 1");
  check(m.decide(untagged(1, 1523), 0, none).drop == kDropRxStatus, "1523 bytes oversize on port 1");
  check(m.decide(untagged(0, 1528), 0, none).drop == kDropNone, "1528 bytes on port 0");
  check(m.decide(untagged(0, 1529), 0, none).drop == kDropRxStatus, "1529 bytes oversize on port 0");
  check(m.decide(untagged(4, 1528), 0, none).drop == kDropNone, "1528 bytes on port 4");
}

static void test_lookup() {
  Model m = setup();
  RateState none;
  FrameSpec s;
  s.id = 7;
  s.length = 80;
  s.tagged = false;
  Arrival a;
  a.port = 2;
  a.sfd_tick = 3000;
  a.bytes = build_frame(s);
  check(m.decide(a, 0, none).drop == kDropNoRoute, "default mask 0 has no route");
  m.reg_write(0x012001, 1u << 7);
  Fate f = m.decide(a, 0, none);
  check(f.drop == kDropNone && !f.hit && f.port[7].wire == Wire::kWhole, "default mask");

  m.reg_write(0x012002, 300);
  add_stream(m, 2, 5, 300, 0, 0, 1u << 4, 0, 0);
  f = m.decide(a, 0, none);
  check(f.hit && f.stream == 5 && f.port[4].wire == Wire::kWhole, "untagged uses the default VID and PCP 0");
  add_stream(m, 2, 6, 300, 1, 0, 1u << 3, 0, 0);
  s.tagged = true;
  s.vid = 300;
  s.pcp = 1;
  a.bytes = build_frame(s);
  f = m.decide(a, 0, none);
  check(f.hit && f.stream == 6, "tagged frame uses its own PCP");
  s.pcp = 2;
  a.bytes = build_frame(s);
  check(!m.decide(a, 0, none).hit, "PCP is part of the key");

  add_stream(m, 2, 7, 0, 1, 0, 1u << 1, 0, 0);
  s.vid = 0;
  s.pcp = 1;
  a.bytes = build_frame(s);
  f = m.decide(a, 0, none);
  check(f.hit && f.stream == 6, "priority tag takes the default VID and its own PCP");

  m.reg_write(0x012000, 0x2);
  check(m.decide(a, 0, none).drop == kDropDisabled, "receive disabled");

  s.ethertype = kEtherPtp;
  s.pcp = 0;
  s.vid = 999;
  m.reg_write(0x012000, 0x3);
  a.bytes = build_frame(s);
  check(m.decide(a, 0, none).trap, "gPTP frames trapped");
}

static void test_no_schedule() {
  Model m;
  m.time().anchor(0, {0, kBase, 0, 8, 0});
  add_stream(m, 1, 0, 100, 5, 3, 1u << 2, kOpen, kClose);
  RateState none;
  check(m.decide(frame_at(1, 2000, 100), 0, none).drop == kDropNoSched, "no schedule running");
  check(m.gate(2, 0, 2000).value_or(false), "gates open while no schedule runs");
}

static void test_rate() {
  Model m = setup();
  add_stream(m, 3, 1, 400, 2, 2, 1u << 6, 0, 0, 1000);
  RateState last;
  last.any = true;
  last.last_tick = 5000;
  check(m.decide(frame_at(3, 5999, 100, 400, 2), 0, last).drop == kDropRate, "BAG minus one tick dropped");
  check(m.decide(frame_at(3, 6000, 100, 400, 2), 0, last).drop == kDropNone, "exactly the BAG accepted");
  check(m.decide(frame_at(3, 5999, 100, 400, 2), 1, last).drop == kDropNone, "offset inside the band accepted");
  RateState first;
  check(m.decide(frame_at(3, 10, 100, 400, 2), 0, first).drop == kDropNone, "first frame of a stream accepted");
}

static void test_admission() {
  int reason = 0;
  Occupancy o;
  o.queue_lo = o.queue_hi = 95;
  o.free_lo = o.free_hi = 200;
  check(admission(o, 96, 52, &reason) == Admit::kAdmit, "under the cap admitted");
  o.queue_lo = o.queue_hi = 96;
  check(admission(o, 96, 52, &reason) == Admit::kEither, "exactly at the cap either way");
  o.queue_lo = o.queue_hi = 97;
  check(admission(o, 96, 52, &reason) == Admit::kDrop && reason == kDropQueueCap, "over the cap dropped");
  o.queue_lo = 90;
  o.queue_hi = 100;
  check(admission(o, 96, 52, &reason) == Admit::kEither, "occupancy band straddles the cap");
  o.queue_lo = o.queue_hi = 10;
  o.free_lo = o.free_hi = 52;
  check(admission(o, 96, 52, &reason) == Admit::kDrop && reason == kDropReserve, "only the reserve left");
  o.free_lo = o.free_hi = 53;
  check(admission(o, 96, 52, &reason) == Admit::kAdmit, "one cell above the reserve");
  o.free_lo = 50;
  o.free_hi = 60;
  check(admission(o, 96, 52, &reason) == Admit::kEither, "free band straddles the reserve");

  check(frame_cells(68) == 1 && frame_cells(69) == 2, "cells count bytes without FCS");
  check(frame_cells(1518) == 24 && frame_cells(1528) == 24, "maximum frames take 24 cells");
  check(wire_ticks(64, false) == 84 && wire_ticks(40, false) == 84, "minimum frame on the wire");
  check(wire_ticks(1518, true) == 1544, "R-tag adds six bytes");
}

static void test_guard_band() {
  // start + max(n, 60) + 4 + 20 + 8 + 6r + 4 <= close
  check(guard_admits(1000, 100, false, 1136), "guard band at equality admits");
  check(!guard_admits(1000, 100, false, 1135), "guard band one tick short refuses");
  check(guard_admits(1000, 100, true, 1142), "R-tag at equality admits");
  check(!guard_admits(1000, 100, true, 1141), "R-tag one tick short refuses");
  check(guard_admits(1000, 40, false, 1096) && !guard_admits(1000, 40, false, 1095), "short frame counts as 60 bytes");
}

static void test_lookahead() {
  Model m = setup();
  // port 5: six entries of 1 us with class 0 open, then closed to the cycle end
  for (int e = 0; e < 6; e++) {
    m.reg_write(cycle_addr(5, e, 0), 1000);
    m.reg_write(cycle_addr(5, e, 1), 0x01);
  }
  m.reg_write(cycle_addr(5, 6, 0), 94000);
  m.reg_write(cycle_addr(5, 6, 1), 0x08);
  m.reg_write(0x040013, kCycle);
  for (int p = 0; p < kPorts; p++)
    if (p != 5) {
      m.reg_write(cycle_addr(p, 0, 0), kCycle);
      m.reg_write(cycle_addr(p, 0, 1), 0xFF);
    }
  m.sched_enable(0, 0);
  uint64_t cycle_ticks = kCycle / 8;
  uint64_t t = cycle_ticks * 3 + 10;
  check(m.lookahead_close(5, 0, t).value_or(0) == cycle_ticks * 3 + 4000 / 8, "run open past four entries closes at the fourth");
  check(m.gate_change(5, 0, t, kNever).value_or(0) == cycle_ticks * 3 + 6000 / 8, "true run end after six entries");
  t = cycle_ticks * 3 + 3000 / 8;
  check(m.lookahead_close(5, 0, t).value_or(0) == cycle_ticks * 3 + 6000 / 8, "run seen whole from the fourth entry");
  t = cycle_ticks * 3 + 7000 / 8;
  check(m.lookahead_close(5, 0, t).value_or(0) == t, "closed gate gives no room");
  // class 3 opens at 6 us and stays to the cycle end, then closes at the next cycle start
  t = cycle_ticks * 3 + 7000 / 8;
  check(m.lookahead_close(5, 3, t).value_or(0) == cycle_ticks * 4, "run ends at the next cycle start");
}

static void test_swap() {
  Model m = setup();
  RateState none;
  // new window in the shadow bank
  m.reg_write(stream_addr(1, 0, 2), 50000);
  m.reg_write(stream_addr(1, 0, 3), 60000);
  m.reg_write(0x040013, kCycle);
  for (int p = 0; p < kPorts; p++) {
    m.reg_write(cycle_addr(p, 0, 0), kCycle);
    m.reg_write(cycle_addr(p, 0, 1), 0xFF);
  }
  uint64_t cycle_ticks = kCycle / 8;
  // request reaches the cycle timer at 20 to 25 us into cycle 10, asked for cycle 10's start
  uint64_t lo = cycle_ticks * 10 + 2500, hi = cycle_ticks * 10 + 3125;
  auto at = m.request_swap(kBase + 10ull * kCycle, lo, hi);
  check(at.value_or(0) == cycle_ticks * 11, "swap waits for the 32 us lead");
  check(m.decide(frame_at(1, cycle_ticks * 11 - cycle_ticks + kOpen / 8, 100), 0, none).drop == kDropNone,
        "old window before the swap");
  check(m.decide(frame_at(1, cycle_ticks * 11 + kOpen / 8, 100), 0, none).drop == kDropWindow, "old window after the swap");
  check(m.decide(frame_at(1, cycle_ticks * 11 + 50000 / 8, 100), 0, none).drop == kDropNone, "new window after the swap");

  m.reg_write(stream_addr(1, 0, 2), 1);
  check(m.port[1].streams[0].win_open[m.shadow] != 1, "shadow write dropped while the swap is pending");

  // gates change bank CT_DELAY ticks after the windows
  Model g = setup();
  g.reg_write(0x040013, kCycle);
  for (int p = 0; p < kPorts; p++) {
    g.reg_write(cycle_addr(p, 0, 0), kCycle);
    g.reg_write(cycle_addr(p, 0, 1), p == 2 ? 0x07 : 0xFF);
  }
  auto c = g.request_swap(kBase + 10ull * kCycle, lo, hi);
  check(c.value_or(0) == cycle_ticks * 11, "swap tick");
  check(g.gate(2, 3, *c + kCtDelayReset - 1).value_or(false), "old gate table up to CT_DELAY after the swap");
  check(!g.gate(2, 3, *c + kCtDelayReset).value_or(true), "new gate table from CT_DELAY after the swap");
  check(g.gate_change(2, 3, *c, kNever).value_or(0) == *c + kCtDelayReset, "gate change at the delayed bank switch");

  Model n = setup();
  uint64_t lo2 = cycle_ticks * 10 + 8000, hi2 = cycle_ticks * 10 + 8600;
  check(!n.request_swap(kBase, lo2, hi2), "request straddling a cycle start is indeterminate");
  check(n.request_swap(kBase + 20ull * kCycle, lo2, hi2).value_or(0) == cycle_ticks * 20, "requested time later than the lead");
}

static void test_register_decode() {
  Model m;
  m.reg_write(0x017201, 1);
  check(m.port[7].cap == 1, "QUEUE_CAP of port 7");
  m.reg_write(0x013200, 9);
  check(m.port[3].reserve == 9, "SCHED_RESERVE of port 3");
  m.reg_write(0x026000 + 63 * 8 + 1, 0x3000 | 0x1FF);
  check(m.port[6].streams[63].tclass == 3 && m.port[6].streams[63].mask == 0x1FF, "ACTION of the last entry");
  m.reg_write(0x034000 + 255 * 2, 0x0FFFFFFF);
  m.reg_write(0x034000 + 255 * 2 + 1, 0x1FF);
  check(m.table[m.shadow][4][255].interval == 0x0FFFFFFF && m.table[m.shadow][4][255].gates == 0xFF,
        "cycle table entry 255 to the shadow bank");
  check(m.table[1 - m.shadow][4][255].interval == 0, "bank in force untouched");
  m.reg_write(0x000008, 0x12345);
  check(m.ct_delay == 0x2345, "CT_DELAY is 16 bits");
}

static void test_band() {
  Model m = setup();
  RateState none;
  uint64_t open_tick = kOpen / 8;
  Fate early = m.decide(frame_at(1, open_tick - 1, 100), m.ts_offset_lo, none);
  Fate late = m.decide(frame_at(1, open_tick - 1, 100), m.ts_offset_hi, none);
  check(early.drop == kDropWindow && late.drop == kDropNone, "open edge inside the band");
  check(!early.same_outcome(late), "band detected at the open");
  early = m.decide(frame_at(1, open_tick - 2, 100), m.ts_offset_lo, none);
  late = m.decide(frame_at(1, open_tick - 2, 100), m.ts_offset_hi, none);
  check(early.same_outcome(late) && early.drop == kDropWindow, "two ticks before the open is outside the band");
  early = m.decide(frame_at(1, open_tick, 100), m.ts_offset_lo, none);
  late = m.decide(frame_at(1, open_tick, 100), m.ts_offset_hi, none);
  check(early.same_outcome(late) && early.drop == kDropNone, "at the open is outside the band");
}

static void test_time_unknown() {
  Model m = setup();
  m.reg_write(0x040013, kCycle);
  m.reg_write(cycle_addr(2, 0, 0), 50000);
  m.reg_write(cycle_addr(2, 0, 1), 0x08);
  m.reg_write(cycle_addr(2, 1, 0), 50000);
  m.reg_write(cycle_addr(2, 1, 1), 0x01);
  m.reg_write(stream_addr(1, 0, 2), kOpen);
  m.reg_write(stream_addr(1, 0, 3), kClose);
  m.sched_enable(10, 10);
  uint64_t sfd = 4 * (kCycle / 8) + kOpen / 8 + 5;
  m.time().unknown(sfd + kCtDelayReset - 10);
  m.time().anchor(60000, {60000, kBase + 123456000ull, 0, 8, 0});
  RateState none;
  Fate f = m.decide(frame_at(1, 55000, 100), 0, none);
  check(f.indeterminate, "frame during a time step is indeterminate");
  f = m.decide(frame_at(1, sfd, 100), 0, none);
  check(f.indeterminate, "release after an unknown step is indeterminate");

  // with the class 3 gate open in every entry the release does not depend on time
  Model g = setup();
  g.time().unknown(sfd + kCtDelayReset - 10);
  g.time().anchor(60000, {60000, kBase + 123456000ull, 0, 8, 0});
  f = g.decide(frame_at(1, sfd, 100), 0, none);
  check(!f.indeterminate && f.port[2].wire == Wire::kWhole, "open gate carries a frame across a step");

  // released before the step and still being sent when time becomes unknown
  Model h = setup();
  h.time().unknown(sfd + kCtDelayReset + 20);
  f = h.decide(frame_at(1, sfd, 100), 0, none);
  check(!f.indeterminate && f.port[2].wire == Wire::kWhole, "open gate holds while time becomes unknown");
  // after the step the lattice follows PTP time
  uint64_t t = 60000;
  uint64_t ptp = kBase + 123456000ull;
  check(m.phase(t).value_or(1) == (ptp - kBase) % kCycle, "phase follows the stepped time");
}

// DISCARD IN THE TRANSMIT MAC
// Port 2 closes class 3 for 64 ns at 30 us, ticks 3750 to 3757. Ports 3, 5 and 6 take every phase.
static Model setup_discard() {
  Model m = open_gates();
  m.reg_write(cycle_addr(2, 0, 0), 30000);
  m.reg_write(cycle_addr(2, 1, 0), 64);
  m.reg_write(cycle_addr(2, 1, 1), 0xF7);
  m.reg_write(cycle_addr(2, 2, 0), kCycle - 30064);
  m.reg_write(cycle_addr(2, 2, 1), 0xFF);
  add_stream(m, 1, 0, 100, 5, 3, 1u << 2, kOpen, kClose);
  add_stream(m, 3, 0, 200, 5, 3, 1u << 2, 0, kCycle);
  add_stream(m, 5, 0, 300, 5, 3, 1u << 2, 0, kCycle);
  add_stream(m, 6, 0, 400, 5, 3, 1u << 2 | 1u << 3, 0, kCycle);
  m.sched_enable(0, 0);
  return m;
}

static bool range_is(const TickRange &r, uint64_t lo, uint64_t hi) { return r.lo == lo && r.hi == hi; }

static void test_discard_after_late_drop() {
  Model m = setup_discard();
  RateState none;
  TransmitMac mac;

  // Frame ahead on the wire
  Fate ahead = m.decide(frame_at(1, 1300, 1000), 0, none);
  check(ahead.port[2].wire == Wire::kWhole && ahead.port[2].sfd_tick == 1425, "late drop: frame ahead sent at 1425");
  check(mac.start(1425) == Start::kOnTime, "late drop: frame ahead starts on time");
  mac.sent(1425, 1000);

  // Dropped frame, all in the FIFO
  Fate late = m.decide(frame_at(3, 1400, 404, 200), 0, none);
  check(late.release == 1525 && late.words == 101, "late drop: 400 data bytes are 101 words with TF_DEADLINE");
  check(range_is(late.last_word, 1805, 1919), "late drop: last word after the receive FCS, by release + 4 W - 6");
  check(mac.start(late.release) == Start::kLate, "late drop: released under the frame ahead");
  check(range_is(mac.decision(late.release), 2426, 2426), "late drop: decided in the tick after the last FCS byte");
  mac.dropped(late.release, late.words, late.last_word);

  // Pops in 2427 to 2527 and reaches the next frame in 2531, 96 ticks after the wire rule's 2445
  check(range_is(mac.ready(), 2531, 2531), "late drop: next decision 4 ticks after the last pop");
  check(mac.wire_free() == 2445, "late drop: wire free n + 20 after the SFD");
  Fate next = m.decide(frame_at(5, 2416, 64, 300), 0, none);
  check(next.release == 2541 && mac.start(next.release) == Start::kOnTime, "late drop: released at d + w + 14 leaves");
  next = m.decide(frame_at(5, 2415, 64, 300), 0, none);
  check(mac.start(next.release) == Start::kLate, "late drop: released at d + w + 13 is late");
  check(mac.start(2445) == Start::kLate, "late drop: wire rule alone is not enough");

  Arrival bad = frame_at(3, 1400, 404, 200);
  bad.bytes.back() ^= 1;
  check(m.decide(bad, 0, none).words == 102, "late drop: TF_LAST_ERR frame has floor(L / 4) + 1 data words");
}

static void test_discard_after_gate_drop() {
  Model m = setup_discard();
  RateState none;
  check(m.gate(2, 3, 3749).value_or(false) && !m.gate(2, 3, 3750).value_or(true), "gate drop: class 3 closes at 3750");
  check(!m.gate(2, 3, 3757).value_or(true) && m.gate(2, 3, 3758).value_or(false), "gate drop: class 3 opens at 3758");

  Fate closed = m.decide(frame_at(3, 3625, 64, 200), 0, none);
  check(closed.release == 3750 && closed.port[2].drop == kDropGateClosed, "gate drop: dropped at its release");
  check(closed.words == 16 && range_is(closed.last_word, 3690, 3804), "gate drop: 16 words, last one 3690 to 3804");

  // Last word in the FIFO by the drop
  TransmitMac known;
  check(known.start(3750) == Start::kOnTime, "gate drop: reached by its start tick");
  check(range_is(known.decision(3750), 3740, 3740), "gate drop: decided at release - 10");
  known.dropped(3750, closed.words, {3740, 3740});
  check(range_is(known.ready(), 3760, 3760), "gate drop: pops 3741 to 3756, next decision 3760");
  check(known.start(3770) == Start::kOnTime, "gate drop: released at d + w + 14 leaves");
  check(known.start(3769) == Start::kLate, "gate drop: released at d + w + 13 is late");

  // Last word anywhere in the model's band, so the last pop is 3756 to 3804
  TransmitMac arriving;
  arriving.dropped(3750, closed.words, closed.last_word);
  check(range_is(arriving.ready(), 3760, 3808), "gate drop band: next decision 3760 to 3808");
  check(arriving.start(3769) == Start::kLate, "gate drop band: before the band is late");
  check(arriving.start(3770) == Start::kEither, "gate drop band: first release in the band");
  check(arriving.start(3817) == Start::kEither, "gate drop band: last release in the band");
  check(arriving.start(3818) == Start::kOnTime, "gate drop band: after the band leaves");
}

static void test_discard_after_cut() {
  Model m = setup_discard();
  RateState none;

  // Deadline 321 ticks after the release, so byte 320 would reach the pins on the deadline
  Fate cut = m.decide(frame_at(1, 2179, 404), 0, none);
  check(cut.release == 2304 && cut.deadline == 2625, "cut: release and deadline");
  check(cut.port[2].wire == Wire::kCut && cut.port[2].cut_bytes == 320, "cut: 320 data bytes sent");
  check(cut.port[2].left_words == 20, "cut: words 80 to 99 left");
  check(range_is(cut.last_word, 2584, 2698), "cut: last word 2584 to 2698");

  // Stomped FCS at the pins in 2625 to 2628, first pop in 2626
  uint64_t fcs_end = cut.release + cut.port[2].cut_bytes + 4;
  TransmitMac known;
  check(known.start(cut.release) == Start::kOnTime, "cut: starts on time");
  known.sent(cut.release, cut.port[2].cut_bytes + 4);
  known.cut(fcs_end, cut.port[2].left_words, {2600, 2600});
  check(range_is(known.ready(), 2649, 2649), "cut: pops 2626 to 2645, next decision 2649");
  check(known.wire_free() == 2648, "cut: wire free 20 after the stomped FCS");
  check(known.start(2659) == Start::kOnTime, "cut: released at x - 3 + w + 14 leaves");
  check(known.start(2658) == Start::kLate, "cut: released at x - 3 + w + 13 is late");

  // Rest still arriving, last pop 2645 to 2698
  TransmitMac arriving;
  arriving.sent(cut.release, cut.port[2].cut_bytes + 4);
  arriving.cut(fcs_end, cut.port[2].left_words, cut.last_word);
  check(range_is(arriving.ready(), 2649, 2702), "cut band: next decision 2649 to 2702");
  check(arriving.start(2658) == Start::kLate, "cut band: before the band is late");
  check(arriving.start(2659) == Start::kEither, "cut band: first release in the band");
  check(arriving.start(2711) == Start::kEither, "cut band: last release in the band");
  check(arriving.start(2712) == Start::kOnTime, "cut band: after the band leaves");
  check(arriving.start(2304 + 404 + 20) == Start::kOnTime, "cut band: next frame of the same ingress leaves");

  // Byte 323 is the last of word 80, which goes with it
  Fate word_end = m.decide(frame_at(1, 2176, 404), 0, none);
  check(word_end.port[2].cut_bytes == 323 && word_end.port[2].left_words == 19, "cut: on a word's last byte, 19 left");
}

static void test_discard_still_arriving() {
  Model m = setup_discard();
  RateState none;

  // 1,000 data bytes still arriving at the drop: FCS at the receive pins up to 4629
  Fate closed = m.decide(frame_at(3, 3625, 1004, 200), 0, none);
  check(closed.port[2].drop == kDropGateClosed && closed.words == 251, "arriving: dropped for the gate, 251 words");
  check(range_is(closed.last_word, 4630, 4744), "arriving: last word 4630 to release + 4 * 250 - 6");

  // d + w = 3991 is passed by the arrival, so the last pop is 4630 to 4744
  TransmitMac mac;
  mac.dropped(closed.release, closed.words, closed.last_word);
  check(range_is(mac.ready(), 4634, 4748), "arriving: next decision 4634 to 4748");
  check(mac.start(4643) == Start::kLate, "arriving: released before the receive end + 14 is late");
  check(mac.start(4644) == Start::kEither, "arriving: first release in the band");
  check(mac.start(4757) == Start::kEither, "arriving: last release in the band");
  check(mac.start(4758) == Start::kOnTime, "arriving: released after the band leaves");
  check(mac.start(3991 + 14) == Start::kLate, "arriving: d + w + 14 is not enough");
  check(mac.start(3750 + 1004 + 20) == Start::kOnTime, "arriving: next frame by the wire rule leaves");
}

static void test_discard_other_port() {
  Model m = setup_discard();
  RateState none;
  std::array<TransmitMac, kPorts> mac;

  Fate ahead = m.decide(frame_at(1, 1300, 1000), 0, none);
  mac[2].sent(ahead.port[2].sfd_tick, 1000);

  // Ports 2 and 3: late on 2 under the frame ahead, sent on 3
  Fate both = m.decide(frame_at(6, 1400, 404, 400), 0, none);
  check(both.port[2].wire == Wire::kWhole && both.port[3].wire == Wire::kWhole, "other port: mask of ports 2 and 3");
  check(mac[2].start(both.release) == Start::kLate, "other port: late on port 2");
  check(mac[3].start(both.release) == Start::kOnTime, "other port: on time on port 3");
  mac[2].dropped(both.release, both.words, both.last_word);
  mac[3].sent(both.release, 404);

  // Same limit of 2541 on port 2 as behind the late drop alone
  Fate next = m.decide(frame_at(6, 2415, 64, 400), 0, none);
  check(next.release == 2540 && mac[2].start(next.release) == Start::kLate, "other port: port 2 still discarding");
  check(mac[3].start(next.release) == Start::kOnTime, "other port: port 3 not held by port 2's discard");
  check(range_is(mac[3].ready(), 1930, 1930), "other port: port 3 ready after its own frame");
  check(mac[4].start(2430) == Start::kOnTime, "other port: idle port unaffected");
}

// 802.1CB
static void set_role(Model &m, int port, int entry, unsigned tclass, unsigned mask, unsigned role) {
  m.reg_write(stream_addr(port, entry, 1), role << 16 | tclass << 12 | mask);
}

static void test_rtag_words() {
  FrameSpec spec;
  spec.id = 3;
  spec.length = 100;
  spec.vid = 100;
  spec.pcp = 5;
  std::vector<uint8_t> plain = build_frame(spec);
  std::vector<uint8_t> tagged = insert_rtag(plain, 0x1234);
  check(tagged.size() == 106, "R-tag adds six bytes");
  check(tagged[16] == 0xF1 && tagged[17] == 0xC1 && tagged[18] == 0 && tagged[19] == 0 && tagged[20] == 0x12 &&
            tagged[21] == 0x34,
        "R-tag after the 802.1Q tag, number most significant byte first");
  check(fcs_good(tagged, tagged.size()), "FCS computed afresh after insertion");
  Header h = parse_header(tagged);
  check(h.rtag && h.ethertype == kEtherTest && h.vid == 100, "parser sees the R-tag and the EtherType behind it");
  check(rtag_seq(tagged).value_or(0) == 0x1234, "number read back");
  check(remove_rtag(tagged) == plain, "removal gives the frame back");
  check(frame_id(tagged).value_or(0) == 3, "test frame id found behind the R-tag");
  check(!rtag_seq(plain) && remove_rtag(plain) == plain, "a frame without an R-tag is left alone");

  spec.tagged = false;
  plain = build_frame(spec);
  tagged = insert_rtag(plain, 7);
  check(tagged[12] == 0xF1 && tagged[13] == 0xC1 && tagged[17] == 7, "untagged frame: R-tag after the source address");
}

static void test_sequence_generator() {
  SequenceGenerator g;
  check(g.next(1, 5) == 0 && g.next(1, 5) == 1 && g.next(1, 5) == 2, "numbers run from 0");
  check(g.next(2, 5) == 0 && g.next(1, 6) == 0, "each port and stream has its own counter");
  g.set(3, 0, 65535);
  check(g.next(3, 0) == 65535 && g.next(3, 0) == 0, "numbers wrap at 2^16");
  check(g.peek(1, 5) == 3, "next number read back");
}

// Stream on port 1 replicated to ports 0 and 4 and to port 2 without a tag. The class 3 gates of
// ports 0 and 4 are open for the window shifted by the cut-through delay.
static Model replicated_setup() {
  Model m = open_gates();
  add_stream(m, 1, 0, 100, 5, 3, 1u << 0 | 1u << 2 | 1u << 4, kOpen, kClose);
  set_role(m, 1, 0, 3, 1u << 0 | 1u << 2 | 1u << 4, kRoleReplicate);
  uint32_t ct_ns = kCtDelayReset * kTickNs;
  for (int p : {0, 4}) {
    m.reg_write(cycle_addr(p, 0, 0), kOpen + ct_ns);
    m.reg_write(cycle_addr(p, 0, 1), 0x07);
    m.reg_write(cycle_addr(p, 1, 0), kClose - kOpen);
    m.reg_write(cycle_addr(p, 1, 1), 0x0F);
    m.reg_write(cycle_addr(p, 2, 0), kCycle - kClose - ct_ns);
    m.reg_write(cycle_addr(p, 2, 1), 0x07);
  }
  m.sched_enable(0, 0);
  return m;
}

static void test_rtag_insert_deadline() {
  Model m = replicated_setup();
  RateState none;
  unsigned n = 100;
  uint64_t close_tick = kClose / 8;
  uint64_t last_whole = close_tick - 1 - n;
  Fate f = m.decide(frame_at(1, last_whole, n), 0, none);
  check(f.port[0].rtag == 1 && f.port[4].rtag == 1 && f.port[2].rtag == 0, "tag inserted on ports 0 and 4 only");
  check(f.port[0].wire == Wire::kWhole && f.port[4].wire == Wire::kWhole && f.port[2].wire == Wire::kWhole,
        "replicated frame ending at its window close leaves whole on every port");
  check(f.port[0].end_tick == f.release + n + 6, "inserted copy is six bytes longer");
  f = m.decide(frame_at(1, last_whole + 1, n), 0, none);
  check(f.port[0].wire == Wire::kCut && f.port[0].cut_bytes == n + 5, "one tick later the inserted copy is cut");
  check(f.port[2].wire == Wire::kCut && f.port[2].cut_bytes == n - 1, "and so is the copy without a tag");

  // without the two terms the inserted copy of a frame that fits would be cut
  f = m.decide(frame_at(1, last_whole, n), 0, none);
  PortExpect plain = m.sched_transmit(0, f.release, f.deadline, n + 6, false, 0);
  check(plain.wire == Wire::kCut, "a copy 6 bytes longer without the deadline term is cut");
  PortExpect no_late_close = m.sched_transmit(0, f.release, f.deadline + 6, n + 6, false, 0);
  check(no_late_close.wire == Wire::kCut, "with the deadline term but the gate close on time it is still cut");
  check(m.sched_transmit(0, f.release, f.deadline, n, false, 1).wire == Wire::kWhole,
        "the class 3 close applied 6 ticks late lets it through");
}

static void test_rtag_remove_deadline() {
  Model m = open_gates();
  add_stream(m, 0, 3, 100, 5, 3, 1u << 2, kOpen, kClose, 0, 1528);
  set_role(m, 0, 3, 3, 1u << 2, kRoleEliminate);
  m.sched_enable(0, 0);
  RateState none;
  unsigned n = 106;                              // with the R-tag
  uint64_t close_tick = kClose / 8;
  uint64_t last_whole = close_tick - 1 - n;
  Arrival a = frame_at(0, last_whole, n - 6);
  a.bytes = insert_rtag(a.bytes, 9);
  Fate f = m.decide(a, 0, none);
  check(f.port[2].rtag == -1 && f.port[2].wire == Wire::kWhole, "tag removed, frame ending at its close is whole");
  check(f.port[2].end_tick == f.release + n - 6, "removed copy is six bytes shorter");
  a = frame_at(0, last_whole + 1, n - 6);
  a.bytes = insert_rtag(a.bytes, 9);
  f = m.decide(a, 0, none);
  check(f.port[2].wire == Wire::kCut && f.port[2].cut_bytes == n - 7, "still arriving at its close, cut");
  check(m.sched_transmit(2, f.release, f.deadline, n - 6, false, 0).wire == Wire::kWhole,
        "without the -6 term that frame would leave whole");

  a = frame_at(0, last_whole, n - 6);
  f = m.decide(a, 0, none);
  check(f.port[2].rtag == 0, "a frame of the stream without an R-tag keeps its length");
}

static void test_redundant_length() {
  Model m = open_gates();
  add_stream(m, 0, 1, 300, 0, 0, 1u << 2, 0, 0, 0, 1528);
  set_role(m, 0, 1, 0, 1u << 2, kRoleEliminate);
  add_stream(m, 4, 1, 300, 0, 0, 1u << 2, 0, 0, 0, 1528);
  set_role(m, 4, 1, 0, 1u << 2, kRoleEliminate);
  RateState none;
  for (int port : {0, 4}) {
    Arrival a = frame_at(port, 5000, 1522, 300, 0);
    a.bytes = insert_rtag(a.bytes, 1);
    Fate f = m.decide(a, 0, none);
    check(a.bytes.size() == 1528 && f.drop == kDropNone && f.port[2].wire == Wire::kWhole,
          "1,528-byte R-tagged frame accepted on a redundant port");
    check(f.port[2].rtag == -1 && remove_rtag(a.bytes).size() == 1522, "it leaves port 2 at 1,522 bytes");
    a.bytes.push_back(0);
    check(m.decide(a, 0, none).drop == kDropRxStatus, "1,529 bytes is oversize on a redundant port");
  }
}

static void test_vector_recovery() {
  Recovery r;
  r.history = 4;
  check(r.lookup(0, 0, 10) == CbResult::kPass, "fresh stream takes any number");
  r.finish(0, true);
  check(r.lookup(0, 0, 12) == CbResult::kPass, "two ahead passes");
  r.finish(0, true);
  check(r.entry(0).recov == 12 && r.entry(0).hist == 0x5, "history shifted by two");
  check(r.lookup(0, 0, 11) == CbResult::kPass, "gap inside the history passes");
  r.finish(0, true);
  check(r.lookup(1, 0, 11) == CbResult::kDrop && r.count.duplicates == 1, "duplicate discarded");
  r.finish(1, true);
  check(r.lookup(1, 0, 9) == CbResult::kPass, "three behind inside a history of four passes");
  r.finish(1, true);
  check(r.lookup(1, 0, 8) == CbResult::kDrop && r.count.rogues == 1, "four behind is a rogue");
  r.finish(1, true);
  check(r.lookup(1, 0, 16) == CbResult::kDrop && r.count.rogues == 2, "four ahead is a rogue");
  r.finish(1, true);
  check(r.lookup(0, 1, 65535) == CbResult::kPass && (r.finish(0, true), r.lookup(0, 1, 0)) == CbResult::kPass,
        "65,535 then 0 is one ahead");
  r.finish(0, true);
  check(r.entry(1).recov == 0 && r.entry(1).hist == 0x3, "wrap keeps the history");
  r.history = 1;
  check(r.lookup(0, 1, 65535) == CbResult::kDrop, "history of one: one behind is a rogue");
  r.finish(0, true);
  check(r.count.protocol_errors == 0, "no unexpected message");
}

static void test_provisional_numbers() {
  // first copy cut, second copy overlapping (model case 1)
  Recovery r;
  r.history = 4;
  r.lookup(0, 0, 65535);
  r.finish(0, true);
  check(r.lookup(0, 0, 0) == CbResult::kPass, "first copy passes, provisional");
  check(r.lookup(1, 0, 0) == CbResult::kHold, "second copy held behind it");
  CbRelease rel = r.finish(0, false);
  check(rel.valid && rel.red == 1 && rel.forward, "bad end releases the held copy to be forwarded");
  check(r.copy(1) == CbCopy::kPassing, "released copy is now provisional itself");
  check(!r.finish(1, true).valid && r.entry(0).hist == 0x3, "its good end commits the number");

  // first copy ends bad before the second copy's R-tag (withdrawal)
  r.lookup(0, 0, 1);
  r.finish(0, false);
  check(r.count.withdrawn == 1 && r.entry(0).hist == 0x6, "bad end withdraws the number");
  check(r.lookup(1, 0, 1) == CbResult::kPass, "later second copy is forwarded");
  r.finish(1, true);

  // committed first copy: the second copy is discarded, held or not
  r.lookup(0, 0, 2);
  r.finish(0, true);
  check(r.lookup(1, 0, 2) == CbResult::kDrop, "copy after a commit is a duplicate");
  r.finish(1, true);
  r.lookup(0, 0, 3);
  r.lookup(1, 0, 3);
  r.finish(1, true);
  check(r.copy(1) == CbCopy::kHeldGood, "held copy ended good while held");
  rel = r.finish(0, true);
  check(rel.valid && rel.red == 1 && !rel.forward && r.copy(1) == CbCopy::kIdle, "commit discards the held copy");

  // held copy ends good, first copy ends bad: the whole held frame is forwarded
  r.lookup(0, 0, 4);
  r.lookup(1, 0, 4);
  r.finish(1, true);
  rel = r.finish(0, false);
  check(rel.valid && rel.forward && r.count.held_forwarded == 2, "held whole frame forwarded after a bad first copy");
  check((r.entry(0).hist & 1) == 1, "its number stays set");

  // both copies bad: the held one is discarded and the number withdrawn
  r.lookup(0, 0, 5);
  r.lookup(1, 0, 5);
  r.finish(1, false);
  rel = r.finish(0, false);
  check(rel.valid && !rel.forward, "bad held copy discarded");
  check((r.entry(0).hist & 1) == 0, "number withdrawn when both copies ended bad");
  check(r.lookup(0, 0, 5) == CbResult::kPass, "a third copy of it would still pass");
  r.finish(0, true);

  // a held port takes no lookup, and a lookup there is an error
  r.lookup(0, 0, 6);
  r.lookup(1, 0, 6);
  r.lookup(1, 0, 7);
  check(r.count.protocol_errors == 1, "lookup while the port holds a copy is an error");
  Recovery q;
  q.finish(0, true);
  check(q.count.protocol_errors == 1, "end without a copy is an error");
}

static void test_reset_sweep() {
  Recovery r;
  r.lookup(0, 2, 40);
  r.finish(0, true);
  for (int i = 0; i < 3; i++) r.sweep();
  check(!r.entry(2).take_any && r.entry(2).age == 3, "three visits age the stream");
  r.sweep();
  check(r.entry(2).take_any && r.count.resets == 1, "the fourth visit resets it");
  check(r.lookup(0, 2, 7) == CbResult::kPass, "reset stream takes any number");
  for (int i = 0; i < 6; i++) r.sweep();
  check(!r.entry(2).take_any, "a stream that a port is handling is never reset");
  r.finish(0, true);
  r.host_reset(3);
  check(r.entry(3).take_any, "host reset");
  r.core_reset();
  check(r.entry(2).take_any && r.copy(0) == CbCopy::kIdle, "core reset resets every stream and copy");
}

static void test_held_copy_timing() {
  uint64_t release = 10000;
  check(held_copy_start(release - kHoldLeadTicks, false, release) == Start::kOnTime, "first copy ended 96 ticks ahead");
  check(held_copy_start(release - kHoldLeadTicks + 1, false, release) == Start::kEither, "95 ticks ahead is not sure");
  check(held_copy_start(release, false, release) == Start::kLate, "first copy ended at the release: late");
  check(held_copy_start(release - kHoldLeadTicks - kClockLossTicks, true, release) == Start::kOnTime,
        "clock loss counts 64 ticks later");
  check(held_copy_start(release - kHoldLeadTicks, true, release) != Start::kOnTime, "and then 96 ticks is not enough");

  // two copies to one egress: the later one needs the wire free, s >= n + 20
  unsigned n = 200;
  TransmitMac mac;
  mac.sent(5000, n);
  check(mac.start(5000 + n + 19) == Start::kLate, "later copy overlapping the first on the wire is late");
  check(mac.start(5000 + n + 20) == Start::kOnTime, "n + 20 ticks apart it leaves on time");
}

static void test_cb_registers() {
  Model m;
  check(m.cb_history == 16 && m.cb_reset_interval == 26, "history and sweep interval at their reset values");
  m.reg_write(0x060000, 4);
  m.reg_write(0x060001, 2);
  check(cb_history_length(m.cb_history) == 4 && m.cb_reset_interval == 2, "history and interval written");
  check(cb_history_length(0) == 1 && cb_history_length(31) == 16, "0 acts as 1, above 16 as 16");
  m.reg_write(cb_seq_addr(1, 3), 65534);
  m.reg_write(cb_seq_addr(7, 63), 12);
  check(m.cb_seq.peek(1, 3) == 65534 && m.cb_seq.peek(7, 63) == 12 && m.cb_seq.peek(1, 4) == 0,
        "CB_SEQ sets the next number of one port and stream");
  m.reg_write(kCbNumbered, 5);
  check(m.cb_seq.peek(0, 0) == 0, "CB_NUMBERED is no counter of numbers");
}

static void test_cb_sweep_reset() {
  // interval 2: 3,276.8 ticks, reset between 9,830.4 and 13,107.2 ticks of silence
  check(cb_sweep_reset(9000, 2) == CbSweep::kKept, "under three intervals the stream is kept");
  check(cb_sweep_reset(9830, 2) == CbSweep::kEither, "three intervals may reset it");
  check(cb_sweep_reset(13100, 2) == CbSweep::kEither, "just under four intervals may keep it");
  check(cb_sweep_reset(13200, 2) == CbSweep::kReset, "four intervals reset it");
  check(cb_sweep_reset(uint64_t(1) << 30, 0) == CbSweep::kKept, "interval 0 stops the sweep");
  // default: reset after 1.02 to 1.36 ms
  check(cb_sweep_reset(127000, 26) == CbSweep::kKept && cb_sweep_reset(171000, 26) == CbSweep::kReset,
        "default interval resets after 1.02 to 1.36 ms");
}

static bool counted(const CounterEvents &c, int port, int unit, int reg, int64_t lo, int64_t hi) {
  auto it = c.find(counter_addr(port, unit, reg));
  CountRange r = it == c.end() ? CountRange{} : it->second;
  return r.lo == lo && r.hi == hi;
}

static void test_frame_counts() {
  Model m = setup();
  RateState none;
  uint64_t tick = kOpen / 8 + 5;

  // scheduled, whole on port 2
  Arrival a = frame_at(1, tick, 100);
  CounterEvents c = frame_counts(m.decide(a, 0, none), a);
  check(counted(c, 1, kUnitReceive, 0x00, 1, 1) && counted(c, 1, kUnitReceive, 0x01, 0, 0), "frame received, good FCS");
  check(counted(c, 1, kUnitClassifier, 0x10, 1, 1) && counted(c, 1, kUnitClassifier, 0x11, 1, 1), "classified and hit");
  check(counted(c, 1, kUnitBuffer, 0x10, 1, 1), "scheduled frame queued at binding");
  check(counted(c, 2, kUnitFabric, 0x00, 1, 1) && counted(c, 2, kUnitFabric, 0x01, 0, 0), "scheduled start on egress 2");
  check(counted(c, 2, kUnitTransmit, 0x00, 1, 1) && counted(c, 2, kUnitTransmit, 0x01, 0, 0), "sent whole on 2");
  check(c.count(counter_addr(3, kUnitTransmit, 0x00)) == 0, "nothing on a port outside the mask");

  // scheduled with a bad FCS: stomped, ended with err once, DROP_RX open
  a.bytes.back() ^= 1;
  c = frame_counts(m.decide(a, 0, none), a);
  check(counted(c, 1, kUnitReceive, 0x01, 1, 1), "FCS error counted");
  check(counted(c, 1, kUnitClassifier, 0x17 + kDropRx, 0, 1), "DROP_RX left open for a bad status");
  check(counted(c, 1, kUnitBuffer, 0x16, 1, 1), "ended with err, one lane");
  check(counted(c, 2, kUnitTransmit, 0x01, 1, 1), "stomped on 2");

  // cut at the deadline, then outside the window
  a = frame_at(1, kClose / 8 - 20, 300);
  Fate f = m.decide(a, 0, none);
  c = frame_counts(f, a);
  check(f.port[2].wire == Wire::kCut && counted(c, 2, kUnitTransmit, 0x04, 1, 1) &&
            counted(c, 2, kUnitTransmit, 0x05, 0, 0) && counted(c, 2, kUnitTransmit, 0x01, 1, 1),
        "cut at the deadline counts a cut and a stomp");
  a = frame_at(1, kClose / 8 + 5, 100);
  c = frame_counts(m.decide(a, 0, none), a);
  check(counted(c, 1, kUnitClassifier, 0x17 + kDropWindow, 1, 1) && counted(c, 1, kUnitBuffer, 0x13, 1, 1) &&
            counted(c, 1, kUnitBuffer, 0x10, 0, 0) && counted(c, 2, kUnitFabric, 0x00, 0, 0),
        "window drop counted by classifier and buffer, not queued or started");

  // store and forward to two ports, with an uncorrectable error
  add_stream(m, 3, 0, 200, 0, 0, (1u << 5) | (1u << 6), 0, 0, 0, 200);
  a = frame_at(3, tick, 100, 200, 0);
  a.ecc = 2;
  c = frame_counts(m.decide(a, 0, none), a);
  check(counted(c, 3, kUnitBuffer, 0x15, 1, 1) && counted(c, 3, kUnitBuffer, 0x16, 2, 2), "uncorrectable, err per copy");
  check(counted(c, 5, kUnitFabric, 0x01, 1, 1) && counted(c, 6, kUnitTransmit, 0x01, 1, 1),
        "store-and-forward start and stomp per egress");

  // runt, RX_ER and over the maximum length
  a = frame_at(3, tick, 63, 200, 0);
  c = frame_counts(m.decide(a, 0, none), a);
  check(counted(c, 3, kUnitReceive, 0x02, 1, 1) && counted(c, 3, kUnitBuffer, 0x10, 0, 1), "runt, queued left open");
  a = frame_at(3, tick, 100, 200, 0);
  a.rx_er = true;
  c = frame_counts(m.decide(a, 0, none), a);
  check(counted(c, 3, kUnitReceive, 0x04, 1, 1) && counted(c, 3, kUnitReceive, 0x01, 0, 1), "RX_ER, FCS error open");
  a = frame_at(3, tick, 201, 200, 0);
  c = frame_counts(m.decide(a, 0, none), a);
  check(counted(c, 3, kUnitClassifier, 0x17 + kDropLength, 1, 1) && counted(c, 3, kUnitBuffer, 0x13, 1, 1),
        "length drop counted once");

  // an eliminated copy: received and classified, queued or dropped left open, nothing at the egress
  a = frame_at(1, tick, 100);
  Fate eliminated = m.decide(a, 0, none);
  eliminated.drop = kDropEliminated;
  eliminated.port = {};
  c = frame_counts(eliminated, a);
  check(counted(c, 1, kUnitClassifier, 0x11, 1, 1) && counted(c, 1, kUnitBuffer, 0x10, 0, 1) &&
            counted(c, 1, kUnitBuffer, 0x13, 0, 1) && counted(c, 2, kUnitFabric, 0x00, 0, 0) &&
            counted(c, 2, kUnitTransmit, 0x00, 0, 0),
        "eliminated copy never started, queued or dropped left open");

  check(clock_losses(2000).lo == 1 && clock_losses(2000).hi == 1, "a 2 us stop is one clock loss");
  check(clock_losses(300).hi == 0, "a 300 ns stop is none");
  check(clock_losses(600).lo == 0 && clock_losses(600).hi == 1, "a 600 ns stop may be one");
}

static void test_dedicated_egress_occupancy() {
  const unsigned mask = 0xFE;
  std::vector<SfArrival> frames;
  for (int i = 0; i < 1600; i++) frames.push_back({1000 + uint64_t(i) * 84, 64, mask});
  auto occ = dedicated_egress_occupancy(frames);
  check(occ.size() == frames.size(), "one occupancy per frame");
  check(occ[0][1].queue_hi == 0 && occ[0][1].free_lo == kCells, "first frame sees an empty buffer");
  check(occ[1][3].queue_hi == 1 && occ[1][0].queue_hi == 0, "second frame counts the first on the mask only");

  unsigned worst_queue = 0, worst_free = kCells;
  bool all_admitted = true;
  for (const auto &o : occ)
    for (int e = 1; e < kPorts; e++) {
      worst_queue = std::max(worst_queue, o[e].queue_hi);
      worst_free = std::min(worst_free, o[e].free_lo);
      all_admitted &= admission(o[e], 96, 52, nullptr) == Admit::kAdmit;
    }
  check(all_admitted, "64-byte frames back to back to seven idle ports are all admitted");
  check(worst_queue == 13 && worst_free == kCells - 13, "and a queue holds at most 13 cells");

  // the rule still decides against a cap below the bound
  check(admission(occ[100][1], 4, 52, nullptr) == Admit::kEither, "a cap of 4 cells may refuse");

  frames.clear();
  for (int i = 0; i < 50; i++) frames.push_back({1000 + uint64_t(i) * 1538, 1518, 0x06});
  occ = dedicated_egress_occupancy(frames);
  check(occ[49][1].queue_hi == 48 && occ[49][2].queue_hi == 48, "1,518-byte frames: two frames of 24 cells queued");
  check(admission(occ[49][2], 96, 52, nullptr) == Admit::kAdmit, "and admitted at the default cap");

  // a short frame behind a long one waits for the wire
  frames = {{1000, 1518, 0x02}, {2538, 64, 0x02}, {4000, 64, 0x02}};
  occ = dedicated_egress_occupancy(frames);
  check(occ[2][1].queue_hi == 25, "a 64-byte frame queued behind a 1,518-byte one is still held");

  // a frame that arrives after the egress has drained sees nothing
  frames = {{1000, 64, 0x02}, {1000 + 64 + kIdleEgressTicks + 84 + 1, 64, 0x02}};
  occ = dedicated_egress_occupancy(frames);
  check(occ[1][1].queue_hi == 0 && occ[1][1].free_lo == kCells, "drained queue is empty");
  frames[1].sfd_tick -= 2;
  occ = dedicated_egress_occupancy(frames);
  check(occ[1][1].queue_hi == 1, "one tick earlier the first copy may still be queued");
}

static void test_host_receive() {
  HostReceive r;
  check(r.free_words() == 512 && r.frames() == 0 && !r.head_length(), "host receive buffer empty");
  check(r.arrive(64, false), "gPTP frame kept");
  check(r.free_words() == 512 - 9, "64 bytes take a descriptor and eight words");
  check(!r.arrive(100, true), "err frame dropped");
  check(r.dropped_err == 1 && r.frames() == 1, "err frame counted, not kept");
  check(r.arrive(1518, false) && r.arrive(1518, false), "two maximum frames fit behind it");
  check(r.free_words() == 512 - 9 - 2 * 191, "maximum frame takes 191 words");
  check(!r.arrive(1000, false), "a 1,000-byte frame does not fit the 121 words left");
  check(r.arrive(900, false), "a 900-byte frame takes 114 of them");
  check(!r.arrive(64, false), "a frame of nine words does not fit the seven left");
  check(r.dropped_full == 2 && r.received == 4, "full drops counted");
  r.pop();
  check(r.head_length().value_or(0) == 1518 && r.free_words() == 16, "pop frees the head frame's words");
  check(r.arrive(64, false), "a frame of nine words fits after the pop");
  check(!r.arrive(64, false), "and the next does not");
  for (int i = 0; i < 4; i++) r.pop();
  check(r.frames() == 0 && r.free_words() == 512, "every frame popped");
  r.pop();
  check(r.free_words() == 512, "a pop with no frame does nothing");

  HostReceive small;
  int kept = 0;
  while (small.arrive(64, false)) kept++;
  check(kept == 56, "56 gPTP frames of 64 bytes fit");
}

static void test_host_send() {
  check(host_send_accepted(64, 16, false, 0, 0), "64-byte send accepted");
  check(host_send_accepted(14, 4, false, 7, 2), "shortest send with seven waiting");
  check(!host_send_accepted(13, 4, false, 0, 0), "13 bytes refused");
  check(host_send_accepted(1518, 380, false, 0, 1), "maximum send accepted");
  check(!host_send_accepted(1519, 380, false, 0, 0), "1,519 bytes refused");
  check(!host_send_accepted(64, 15, false, 0, 0), "a word short refused");
  check(!host_send_accepted(64, 17, false, 0, 0), "a word over refused");
  check(!host_send_accepted(64, 16, true, 0, 0), "dropped word refused");
  check(!host_send_accepted(64, 16, false, 8, 0), "ninth waiting send refused");
  check(!host_send_accepted(64, 16, false, 0, 3), "class 3 refused");
}

static void test_host_stamps() {
  TimeLine t;
  t.anchor(0, {1000, 0xFFFFFF00ull, 0, 8, 0});
  check(host_egress_stamp(t, 1000).value_or(0) == 0xFFFFFF00u, "egress stamp at the pin tick");
  check(host_egress_stamp(t, 1040).value_or(1) == 0x40u, "egress stamp wraps in 32 bits");
  auto in = host_ingress_stamps(t, 1000, 0, 1);
  check(in.size() == 2 && in[0] == 0xFFFFFF00u && in[1] == 0xFFFFFF08u, "ingress stamp at the pin tick or one later");
  in = host_ingress_stamps(t, 1000, -1, 2);
  check(in.size() == 4 && in.front() == 0xFFFFFEF8u, "ingress stamps near a tick edge");
  t.anchor(2000, {2000, 5000, 0x80000000u, 8, 0x40000000u});
  check(host_egress_stamp(t, 2002).value_or(0) == 5017, "egress stamp drops the fraction");
  t.unknown(3000);
  check(!host_egress_stamp(t, 3001), "no stamp while time is unknown");
  check(host_ingress_stamps(t, 3001, 0, 1).empty(), "no ingress stamp while time is unknown");
}

int main() {
  test_crc_and_frames();
  test_effective_table();
  test_timeline();
  test_window();
  test_release_deadline();
  test_cut_at_close();
  test_egress_gate();
  test_stomp_and_status();
  test_oversize();
  test_lookup();
  test_no_schedule();
  test_rate();
  test_admission();
  test_guard_band();
  test_lookahead();
  test_swap();
  test_register_decode();
  test_band();
  test_time_unknown();
  test_discard_after_late_drop();
  test_discard_after_gate_drop();
  test_discard_after_cut();
  test_discard_still_arriving();
  test_discard_other_port();
  test_rtag_words();
  test_sequence_generator();
  test_rtag_insert_deadline();
  test_rtag_remove_deadline();
  test_redundant_length();
  test_vector_recovery();
  test_provisional_numbers();
  test_reset_sweep();
  test_held_copy_timing();
  test_cb_registers();
  test_cb_sweep_reset();
  test_frame_counts();
  test_dedicated_egress_occupancy();
  test_host_receive();
  test_host_send();
  test_host_stamps();
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
