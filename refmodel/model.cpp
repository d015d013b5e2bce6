#include "model.hpp"

#include <algorithm>

namespace marsala {

const char *drop_name(int drop) {
  switch (drop) {
    case kDropNone: return "none";
    case kDropWindow: return "DROP_WINDOW";
    case kDropRate: return "DROP_RATE";
    case kDropLength: return "DROP_LENGTH";
    case kDropNoRoute: return "DROP_NO_ROUTE";
    case kDropNoTs: return "DROP_NO_TS";
    case kDropDisabled: return "DROP_DISABLED";
    case kDropRx: return "DROP_RX";
    case kDropNoSched: return "DROP_NO_SCHED";
    case kDropRxStatus: return "receive status";
    case kDropQueueCap: return "queue cap";
    case kDropReserve: return "reserve";
    case kDropGateClosed: return "gate closed at release";
    case kDropLate: return "late";
    case kDropEliminated: return "eliminated";
  }
  return "?";
}

uint32_t crc32(const uint8_t *data, size_t length) {
  uint32_t crc = 0xFFFFFFFFu;
  for (size_t i = 0; i < length; i++) {
    crc ^= data[i];
    for (int b = 0; b < 8; b++) crc = (crc >> 1) ^ (0xEDB88320u & (0u - (crc & 1u)));
  }
  return ~crc;
}

// GATE TABLES
std::vector<GateRun> effective_table(const std::array<GateEntry, kEntries> &table, uint32_t cycle_time) {
  std::vector<GateRun> runs;
  uint32_t start = 0;
  for (int i = 0; i < kEntries && start < cycle_time; i++) {
    uint32_t interval = table[i].interval;
    if (interval == 0) break;
    interval = std::max(interval, kMinInterval);
    uint64_t end = std::min<uint64_t>(uint64_t(start) + interval, cycle_time);
    runs.push_back({start, uint32_t(end), table[i].gates});
    start = uint32_t(end);
  }
  // An empty list keeps every gate open (assumption, the specification is silent).
  if (runs.empty()) runs.push_back({0, cycle_time, 0xFF});
  runs.back().end = cycle_time;
  return runs;
}

// TIME LINE
void TimeLine::anchor(uint64_t from_tick, const Anchor &a) {
  while (!segments_.empty() && segments_.back().from_tick >= from_tick) segments_.pop_back();
  segments_.push_back({from_tick, true, a});
}

void TimeLine::unknown(uint64_t from_tick) {
  while (!segments_.empty() && segments_.back().from_tick >= from_tick) segments_.pop_back();
  segments_.push_back({from_tick, false, {}});
}

const TimeLine::Segment *TimeLine::find(uint64_t tick) const {
  const Segment *found = nullptr;
  for (const auto &s : segments_) {
    if (s.from_tick > tick) break;
    found = &s;
  }
  return found;
}

static __int128 fixed_at(const TimeLine::Anchor &a, uint64_t tick) {
  __int128 base = (__int128(a.ns) << 32) | a.frac;
  __int128 rate = (__int128(a.incr_ns) << 32) | a.incr_frac;
  return base + (__int128(int64_t(tick - a.tick))) * rate;
}

std::optional<uint64_t> TimeLine::ptp_ns(uint64_t tick) const {
  const Segment *s = find(tick);
  if (!s || !s->known) return std::nullopt;
  __int128 v = fixed_at(s->a, tick);
  if (v < 0) return std::nullopt;
  return uint64_t(v >> 32);
}

std::optional<uint64_t> TimeLine::first_tick_at(uint64_t ns, uint64_t from_tick) const {
  for (size_t i = 0; i < segments_.size(); i++) {
    const Segment &s = segments_[i];
    uint64_t seg_end = (i + 1 < segments_.size()) ? segments_[i + 1].from_tick : kNever;
    if (seg_end <= from_tick) continue;
    uint64_t lo = std::max(from_tick, s.from_tick);
    if (!s.known) return std::nullopt;
    __int128 target = __int128(ns) << 32;
    __int128 rate = (__int128(s.a.incr_ns) << 32) | s.a.incr_frac;
    __int128 at_lo = fixed_at(s.a, lo);
    uint64_t tick;
    if (at_lo >= target || rate <= 0) {
      if (at_lo >= target) return lo;
      continue;
    }
    __int128 steps = (target - at_lo + rate - 1) / rate;
    tick = lo + uint64_t(steps);
    if (tick < seg_end) return tick;
  }
  return std::nullopt;
}

// HEADER
Header parse_header(const std::vector<uint8_t> &b) {
  Header h;
  if (b.size() < 14) return h;
  size_t at = 12;
  uint16_t type = uint16_t(b[at] << 8 | b[at + 1]);
  if (type == kEtherVlan) {
    if (b.size() < 18) return h;
    unsigned tci = unsigned(b[14] << 8 | b[15]);
    h.tagged = true;
    h.pcp = tci >> 13;
    h.vid = tci & 0xFFF;
    at = 16;
    type = uint16_t(b[at] << 8 | b[at + 1]);
  }
  if (type == kEtherRtag) {
    if (b.size() < at + 8) return h;
    h.rtag = true;
    at += 6;
    type = uint16_t(b[at] << 8 | b[at + 1]);
  }
  h.ethertype = type;
  h.ok = true;
  return h;
}

bool Fate::same_outcome(const Fate &o) const {
  if (indeterminate || o.indeterminate) return false;
  if (drop != o.drop || sched != o.sched || mask != o.mask) return false;
  for (int p = 0; p < kPorts; p++) {
    const PortExpect &a = port[p], &b = o.port[p];
    if (a.wire != b.wire || a.drop != b.drop) return false;
    if (a.wire == Wire::kCut && a.cut_bytes != b.cut_bytes) return false;
  }
  return true;
}

// ADMISSION AND GUARD BAND
unsigned frame_cells(unsigned length) {
  unsigned bytes = length > 4 ? length - 4 : 1;
  return std::max(1u, (bytes + kCellBytes - 1) / kCellBytes);
}

unsigned wire_ticks(unsigned length, bool rtag) {
  return std::max(length, kMinFrame) + (rtag ? 6 : 0) + kWireOverhead;
}

// "Over its cap" is read as more cells than the cap; a queue exactly at its cap may go either way.
Admit admission(const Occupancy &occ, unsigned cap, unsigned reserve, int *reason) {
  if (occ.queue_lo > cap) {
    if (reason) *reason = kDropQueueCap;
    return Admit::kDrop;
  }
  if (occ.free_hi <= reserve) {
    if (reason) *reason = kDropReserve;
    return Admit::kDrop;
  }
  if (occ.queue_hi < cap && occ.free_lo > reserve) {
    if (reason) *reason = kDropNone;
    return Admit::kAdmit;
  }
  if (reason) *reason = occ.queue_hi >= cap ? kDropQueueCap : kDropReserve;
  return Admit::kEither;
}

// Every earlier frame of one port has ended before the next SFD, so it counts on a queue until its copy
// has left that egress and in the store until its last copy has left. Both ends are taken at their latest.
std::vector<std::array<Occupancy, kPorts>> dedicated_egress_occupancy(const std::vector<SfArrival> &frames) {
  struct Held {
    std::array<uint64_t, kPorts> gone{};
    uint64_t last_gone = 0;
    unsigned cells = 0, mask = 0;
  };
  std::vector<Held> held;
  std::array<uint64_t, kPorts> egress_free{};
  std::vector<std::array<Occupancy, kPorts>> result;

  for (const SfArrival &f : frames) {
    uint64_t sfd = f.sfd_tick, end = f.sfd_tick + f.length;

    // occupancy seen by this frame
    std::array<Occupancy, kPorts> occ{};
    unsigned store = 0;
    for (const Held &h : held) {
      if (h.last_gone > sfd) store += h.cells;
      for (int e = 0; e < kPorts; e++)
        if ((f.mask >> e & 1) && (h.mask >> e & 1) && h.gone[e] > sfd) occ[e].queue_hi += h.cells;
    }
    for (auto &o : occ) {
      o.queue_lo = 0;
      o.free_lo = store >= kCells ? 0 : kCells - store;
      o.free_hi = kCells;
    }
    result.push_back(occ);

    // departures, back to back behind the frames before it
    Held h;
    h.cells = frame_cells(f.length);
    h.mask = f.mask;
    for (int e = 0; e < kPorts; e++) {
      if (!(f.mask >> e & 1)) continue;
      uint64_t start = std::max(end + kIdleEgressTicks, egress_free[e]);
      egress_free[e] = start + wire_ticks(f.length, false);
      h.gone[e] = egress_free[e];
      h.last_gone = std::max(h.last_gone, h.gone[e]);
    }
    held.push_back(h);
  }
  return result;
}

bool guard_admits(uint64_t start, unsigned bytes_no_fcs, bool rtag, uint64_t close) {
  return start + std::max(bytes_no_fcs, 60u) + 4 + kWireOverhead + kGuardGapTicks + (rtag ? 6 : 0) + kCoreErrTicks <=
         close;
}

// TRANSMIT MAC
unsigned transmit_words(unsigned length, bool stomp) {
  unsigned data = length > 4 ? length - 4 : 0;
  return 1 + (stomp ? data / 4 + 1 : std::max(1u, (data + 3) / 4));
}

TickRange last_word_range(uint64_t rx_sfd_tick, uint64_t release, unsigned length, bool stomp) {
  unsigned data_words = transmit_words(length, stomp) - 1;
  TickRange r;
  r.lo = rx_sfd_tick + length + 1;
  r.hi = release + 1 + 4 * uint64_t(data_words - 1) - kMacPipeTicks;
  r.hi = std::max(r.hi, r.lo);
  return r;
}

static TickRange later(TickRange a, TickRange b) { return {std::max(a.lo, b.lo), std::max(a.hi, b.hi)}; }

void TransmitMac::sent(uint64_t sfd_tick, unsigned bytes) {
  uint64_t end = sfd_tick + bytes;
  wire_free_ = std::max(wire_free_, end + kWireOverhead);
  uint64_t next = end - kMacPipeTicks + kNextFrameTicks;
  ready_ = later(ready_, {next, next});
}

TickRange TransmitMac::decision(uint64_t release) const {
  uint64_t start = release > kStartLeadTicks ? release - kStartLeadTicks : 0;
  return later(ready_, {start, start});
}

Start TransmitMac::start(uint64_t release) const {
  if (release < wire_free_ || ready_.lo + kStartLeadTicks > release) return Start::kLate;
  if (ready_.hi + kStartLeadTicks > release) return Start::kEither;
  return Start::kOnTime;
}

void TransmitMac::dropped(uint64_t release, unsigned words, TickRange last_word) {
  TickRange d = decision(release);
  TickRange next;
  next.lo = std::max(std::max(d.lo + words, last_word.lo) + kNextFrameTicks, d.lo + kEventGapTicks);
  next.hi = std::max(std::max(d.hi + words, last_word.hi) + kNextFrameTicks, d.hi + kEventGapTicks);
  ready_ = later(ready_, next);
}

void TransmitMac::cut(uint64_t end_tick, unsigned words_left, TickRange last_word) {
  // The rest is read from the tick after the last stomped FCS symbol, and the cut event
  // was raised with the first one, three ticks before.
  uint64_t last_symbol = end_tick - kMacPipeTicks;
  uint64_t event = last_symbol - 3;
  TickRange pop = {last_symbol + words_left, last_symbol + words_left};
  if (words_left) pop = later(pop, last_word);
  TickRange next = {pop.lo + kNextFrameTicks, pop.hi + kNextFrameTicks};
  ready_ = later(ready_, later(next, {event + kEventGapTicks, event + kEventGapTicks}));
}

void TransmitMac::either(const TransmitMac &other) {
  wire_free_ = std::min(wire_free_, other.wire_free_);
  ready_ = {std::min(ready_.lo, other.ready_.lo), std::max(ready_.hi, other.ready_.hi)};
}

// 802.1CB
int rtag_change(unsigned cb_role, bool has_rtag, int egress) {
  if (cb_role == kRoleReplicate && (egress == 0 || egress == 4)) return 1;
  if (cb_role == kRoleEliminate && has_rtag) return -1;
  return 0;
}

// Offset of the R-tag in a frame, after the 802.1Q tag or the source address.
static size_t rtag_offset(const std::vector<uint8_t> &b) {
  return (b.size() >= 16 && b[12] == 0x81 && b[13] == 0x00) ? 16 : 12;
}

static std::vector<uint8_t> with_fcs(std::vector<uint8_t> body) {
  uint32_t crc = crc32(body.data(), body.size());
  for (int i = 0; i < 4; i++) body.push_back(uint8_t(crc >> (8 * i)));
  return body;
}

std::vector<uint8_t> insert_rtag(const std::vector<uint8_t> &frame, uint16_t seq) {
  std::vector<uint8_t> body(frame.begin(), frame.end() - 4);
  size_t at = rtag_offset(body);
  const uint8_t tag[kRtagBytes] = {0xF1, 0xC1, 0x00, 0x00, uint8_t(seq >> 8), uint8_t(seq)};
  body.insert(body.begin() + long(at), tag, tag + kRtagBytes);
  return with_fcs(body);
}

std::vector<uint8_t> remove_rtag(const std::vector<uint8_t> &frame) {
  if (!rtag_seq(frame)) return frame;
  std::vector<uint8_t> body(frame.begin(), frame.end() - 4);
  size_t at = rtag_offset(body);
  body.erase(body.begin() + long(at), body.begin() + long(at + kRtagBytes));
  return with_fcs(body);
}

std::optional<uint16_t> rtag_seq(const std::vector<uint8_t> &frame) {
  size_t at = rtag_offset(frame);
  if (frame.size() < at + kRtagBytes + 4 || frame[at] != 0xF1 || frame[at + 1] != 0xC1) return std::nullopt;
  return uint16_t(frame[at + 4] << 8 | frame[at + 5]);
}

bool Recovery::in_history(const Entry &e, uint16_t seq, unsigned *behind) const {
  uint16_t back = uint16_t(e.recov - seq);
  *behind = back;
  return back < history;
}

void Recovery::withdraw(Entry &e, uint16_t seq) {
  count.withdrawn++;
  unsigned back;
  if (!e.take_any && in_history(e, seq, &back)) e.hist &= uint16_t(~(1u << back));
}

CbResult Recovery::lookup(int red, int stream, uint16_t seq) {
  int other = 1 - red;
  if (copy_[red] != CbCopy::kIdle) count.protocol_errors++;
  cstream_[red] = stream;
  cseq_[red] = seq;

  if (copy_[other] == CbCopy::kPassing && cstream_[other] == stream && cseq_[other] == seq) {
    copy_[red] = CbCopy::kHeldRx;
    count.held++;
    return CbResult::kHold;
  }

  Entry &e = entries_[stream];
  unsigned mask = (1u << history) - 1;
  uint16_t ahead = uint16_t(seq - e.recov);
  unsigned back;
  bool pass = true;
  if (e.take_any) {
    e.take_any = false;
    e.recov = seq;
    e.hist = 1;
  } else if (ahead != 0 && ahead < history) {
    e.recov = seq;
    e.hist = uint16_t(((unsigned(e.hist) << ahead) | 1u) & mask);
  } else if (in_history(e, seq, &back) && !((e.hist >> back) & 1)) {
    e.hist |= uint16_t(1u << back);
  } else {
    pass = false;
    if (in_history(e, seq, &back)) count.duplicates++;
    else count.rogues++;
  }
  if (!pass) {
    copy_[red] = CbCopy::kDropping;
    return CbResult::kDrop;
  }
  e.age = 0;
  copy_[red] = CbCopy::kPassing;
  count.passed++;
  return CbResult::kPass;
}

CbRelease Recovery::finish(int red, bool good) {
  int other = 1 - red;
  CbRelease r;
  switch (copy_[red]) {
    case CbCopy::kPassing: {
      Entry &e = entries_[cstream_[red]];
      bool held = copy_[other] == CbCopy::kHeldRx || copy_[other] == CbCopy::kHeldGood ||
                  copy_[other] == CbCopy::kHeldBad;
      copy_[red] = CbCopy::kIdle;
      if (held && cstream_[other] == cstream_[red] && cseq_[other] == cseq_[red]) {
        r.valid = true;
        r.red = other;
        if (good) {
          copy_[other] = copy_[other] == CbCopy::kHeldRx ? CbCopy::kDropping : CbCopy::kIdle;
          count.held_discarded++;
        } else if (copy_[other] == CbCopy::kHeldBad) {
          copy_[other] = CbCopy::kIdle;
          withdraw(e, cseq_[red]);
          count.held_discarded++;
        } else {
          copy_[other] = copy_[other] == CbCopy::kHeldRx ? CbCopy::kPassing : CbCopy::kIdle;
          r.forward = true;
          e.age = 0;
          count.held_forwarded++;
        }
      } else if (!good) {
        withdraw(e, cseq_[red]);
      }
      break;
    }
    case CbCopy::kDropping:
      copy_[red] = CbCopy::kIdle;
      break;
    case CbCopy::kHeldRx:
      copy_[red] = good ? CbCopy::kHeldGood : CbCopy::kHeldBad;
      break;
    default:
      count.protocol_errors++;
      break;
  }
  return r;
}

void Recovery::sweep() {
  for (int s = 0; s < kStreams; s++) {
    Entry &e = entries_[s];
    bool active = (copy_[0] != CbCopy::kIdle && cstream_[0] == s) || (copy_[1] != CbCopy::kIdle && cstream_[1] == s);
    if (e.take_any || active) continue;
    if (e.age == 3) {
      e.take_any = true;
      count.resets++;
    } else {
      e.age++;
    }
  }
}

void Recovery::host_reset(int stream) {
  entries_[stream].take_any = true;
  entries_[stream].age = 0;
}

void Recovery::core_reset() {
  *this = Recovery{};
}

Start held_copy_start(uint64_t first_end_tick, bool clock_loss, uint64_t release) {
  uint64_t end = first_end_tick + (clock_loss ? kClockLossTicks : 0);
  if (end + kHoldLeadTicks <= release) return Start::kOnTime;
  if (end >= release) return Start::kLate;
  return Start::kEither;
}

unsigned cb_history_length(unsigned written) {
  return std::min<unsigned>(std::max<unsigned>(written & 0x1F, 1), kHistoryMax);
}

// One interval is 1,024 core cycles of 12.8 ns, 1,638.4 ticks. A few ticks of margin cover the
// pipeline between the pins and the unit.
CbSweep cb_sweep_reset(uint64_t silent_ticks, unsigned interval) {
  if (interval == 0) return CbSweep::kKept;
  const uint64_t margin = 32;
  uint64_t unit_x5 = uint64_t(interval) * 8192;   // five intervals in ticks
  uint64_t silent_x5 = silent_ticks * 5;
  if (silent_x5 + 5 * margin < 3 * unit_x5) return CbSweep::kKept;
  if (silent_x5 >= 4 * unit_x5 + 5 * margin) return CbSweep::kReset;
  return CbSweep::kEither;
}

// MODEL
Model::Model() {
  for (auto &pc : port) pc = PortConfig{};
  sched.push_back({0, false, true, 0, 0, 0});
  gates_sched = sched;
}

void Model::reg_write(uint32_t addr, uint32_t data) {
  unsigned block = (addr >> 16) & 0xFF;
  unsigned p = (addr >> 12) & 0xF;
  unsigned unit = (addr >> 8) & 0xF;
  unsigned reg = addr & 0xFF;
  unsigned offset = addr & 0xFFF;

  switch (block) {
    case 0x00:
      if ((addr & 0xFFFF) == 0x0008) ct_delay = data & 0xFFFF;
      break;

    case 0x01:
      if (p >= kPorts) break;
      if (unit == 0 && reg == 0x00) {
        port[p].rx_enable = data & 1;
        port[p].trap_ptp = data & 2;
      } else if (unit == 0 && reg == 0x01) {
        port[p].default_mask = data & 0x1FF;
      } else if (unit == 0 && reg == 0x02) {
        port[p].default_vid = data & 0xFFF;
      } else if (unit == 2 && reg == 0x00) {
        port[p].reserve = data;
      } else if (unit == 2 && reg == 0x01) {
        port[p].cap = data;
      }
      break;

    case 0x02: {
      if (p >= kPorts || (addr & 0xF000) != (p << 12)) break;
      unsigned entry = offset / 8, field = offset % 8;
      if (entry >= kStreams) break;
      StreamEntry &s = port[p].streams[entry];
      switch (field) {
        case 0:
          s.valid = data >> 31;
          s.pcp = (data >> 12) & 7;
          s.vid = data & 0xFFF;
          break;
        case 1:
          s.mask = data & 0x1FF;
          s.tclass = (data >> 12) & 3;
          s.cb_role = (data >> 16) & 3;
          s.trap = (data >> 20) & 1;
          break;
        case 2:
          if (!swap_pending) s.win_open[shadow] = data;
          break;
        case 3:
          if (!swap_pending) s.win_close[shadow] = data;
          break;
        case 4: s.bag = data & 0xFFFFFF; break;
        case 5: s.max_len = data & 0x7FF; break;
      }
      break;
    }

    case 0x03: {
      if (p >= kPorts || swap_pending) break;
      unsigned entry = offset / 2;
      if (entry >= kEntries) break;
      if (offset % 2 == 0)
        table[shadow][p][entry].interval = data & 0x0FFFFFFF;
      else
        table[shadow][p][entry].gates = data & 0xFF;
      break;
    }

    case 0x06:
      if (addr == 0x060000) {
        cb_history = data & 0x1F;
      } else if (addr == 0x060001) {
        cb_reset_interval = data & 0xFFFF;
      } else if (addr >= cb_seq_addr(0, 0) && addr < cb_seq_addr(kPorts, 0)) {
        unsigned index = addr - cb_seq_addr(0, 0);
        cb_seq.set(int(index / kStreams), int(index % kStreams), uint16_t(data));
      }
      break;

    case 0x04:
      switch (addr & 0xFFFF) {
        case 0x11: base_ns = (base_ns & ~0xFFFFFFFFull) | data; break;
        case 0x12: base_ns = (base_ns & 0xFFFFFFFFull) | (uint64_t(data) << 32); break;
        case 0x13: if (!swap_pending) cycle_time[shadow] = data; break;
        case 0x15: swap_ns = (swap_ns & ~0xFFFFFFFFull) | data; break;
        case 0x16: swap_ns = (swap_ns & 0xFFFFFFFFull) | (uint64_t(data) << 32); break;
      }
      break;
  }
}

static void push_segment(std::vector<SchedSegment> &list, const SchedSegment &s) {
  while (!list.empty() && list.back().from_tick >= s.from_tick) list.pop_back();
  list.push_back(s);
}

void Model::sched_enable(uint64_t tick_lo, uint64_t tick_hi) {
  int bank = shadow;
  SchedSegment unsure = {tick_lo, false, false, bank, base_ns, cycle_time[bank]};
  for (auto *list : {&sched, &gates_sched}) {
    push_segment(*list, unsure);
    push_segment(*list, {tick_hi + 1, true, true, bank, base_ns, cycle_time[bank]});
  }
  shadow = 1 - bank;
  sched_enabled = true;
}

void Model::sched_disable(uint64_t tick_lo, uint64_t tick_hi) {
  const SchedSegment *now = sched_at(tick_lo);
  int bank = now ? now->bank : 0;
  for (auto *list : {&sched, &gates_sched}) {
    push_segment(*list, {tick_lo, false, false, bank, 0, 0});
    push_segment(*list, {tick_hi + 1, false, true, bank, 0, 0});
  }
  sched_enabled = false;
}

std::optional<uint64_t> Model::request_swap(uint64_t at_ns, uint64_t tick_lo, uint64_t tick_hi) {
  const SchedSegment *seg = sched_at(tick_hi);
  if (!seg || !seg->on || !seg->known || seg->cycle_time == 0) return std::nullopt;
  auto ptp_lo = time_.ptp_ns(tick_lo);
  auto ptp_hi = time_.ptp_ns(tick_hi);
  if (!ptp_lo || !ptp_hi) return std::nullopt;

  auto cycle_start_at_or_after = [&](uint64_t ns) {
    if (ns <= seg->origin_ns) return seg->origin_ns;
    uint64_t m = (ns - seg->origin_ns + seg->cycle_time - 1) / seg->cycle_time;
    return seg->origin_ns + m * seg->cycle_time;
  };
  uint64_t early = cycle_start_at_or_after(std::max(at_ns, *ptp_lo + kSwapLeadNs));
  uint64_t late = cycle_start_at_or_after(std::max(at_ns, *ptp_hi + kSwapLeadNs));
  if (early != late) return std::nullopt;

  auto tick = time_.first_tick_at(early, tick_hi);
  if (!tick) return std::nullopt;
  int bank = shadow;
  push_segment(sched, {*tick, true, true, bank, early, cycle_time[bank]});
  // the gates keep the old table, on the new cycle start, for CT_DELAY ticks
  const SchedSegment *old = gate_sched_at(*tick);
  SchedSegment held = *old;
  held.from_tick = *tick;
  held.origin_ns = early;
  push_segment(gates_sched, held);
  push_segment(gates_sched, {*tick + ct_delay, true, true, bank, early, cycle_time[bank]});
  shadow = 1 - bank;
  swap_pending = true;
  swap_tick = *tick;
  return tick;
}

const SchedSegment *Model::sched_at(uint64_t tick) const {
  const SchedSegment *found = nullptr;
  for (const auto &s : sched) {
    if (s.from_tick > tick) break;
    found = &s;
  }
  return found;
}

const SchedSegment *Model::gate_sched_at(uint64_t tick) const {
  const SchedSegment *found = nullptr;
  for (const auto &s : gates_sched) {
    if (s.from_tick > tick) break;
    found = &s;
  }
  return found;
}

std::optional<uint64_t> Model::phase_in(const SchedSegment *s, uint64_t tick) const {
  if (!s || !s->known || !s->on || s->cycle_time == 0) return std::nullopt;
  auto ptp = time_.ptp_ns(tick);
  if (!ptp || *ptp < s->origin_ns) return std::nullopt;
  return (*ptp - s->origin_ns) % s->cycle_time;
}

int Model::bank_in_force(uint64_t tick) const {
  const SchedSegment *s = sched_at(tick);
  return s ? s->bank : 0;
}

std::optional<uint64_t> Model::phase(uint64_t tick) const { return phase_in(sched_at(tick), tick); }

std::optional<std::pair<GateRun, uint64_t>> Model::run_at(int p, uint64_t tick, const SchedSegment **segment) const {
  const SchedSegment *s = gate_sched_at(tick);
  *segment = s;
  if (!s || !s->known) return std::nullopt;
  if (!s->on) return std::make_pair(GateRun{0, 0, 0xFF}, uint64_t(0));
  auto ph = phase_in(s, tick);
  if (!ph) return std::nullopt;
  uint64_t cycle_start = *time_.ptp_ns(tick) - *ph;
  auto runs = effective_table(table[s->bank][p], s->cycle_time);
  for (const auto &r : runs)
    if (*ph >= r.start && *ph < r.end) return std::make_pair(r, cycle_start);
  return std::nullopt;
}

// A class whose gate is the same in every entry does not depend on the phase.
static std::optional<bool> uniform_gate(const std::vector<GateRun> &runs, unsigned tclass) {
  bool first = (runs[0].gates >> tclass) & 1;
  for (const auto &r : runs)
    if (bool((r.gates >> tclass) & 1) != first) return std::nullopt;
  return first;
}

std::optional<bool> Model::gate(int p, unsigned tclass, uint64_t tick) const {
  const SchedSegment *s;
  auto r = run_at(p, tick, &s);
  if (!r) {
    if (!s || !s->known || !s->on || s->cycle_time == 0) return std::nullopt;
    return uniform_gate(effective_table(table[s->bank][p], s->cycle_time), tclass);
  }
  return bool((r->first.gates >> tclass) & 1);
}

std::optional<uint64_t> Model::gate_change(int p, unsigned tclass, uint64_t tick, uint64_t horizon) const {
  auto first = gate(p, tclass, tick);
  if (!first) return std::nullopt;
  uint64_t t = tick;
  for (int guard = 0; guard < 100000; guard++) {
    const SchedSegment *s = gate_sched_at(t);
    if (!s || !s->known) return std::nullopt;
    uint64_t next = kNever;
    for (const auto &x : gates_sched)
      if (x.from_tick > t) {
        next = x.from_tick;
        break;
      }
    // a gate that is the same in every entry holds to the next schedule change, whatever the time
    bool constant = !s->on || s->cycle_time == 0 ||
                    uniform_gate(effective_table(table[s->bank][p], s->cycle_time), tclass).has_value();
    if (!constant) {
      const SchedSegment *unused;
      auto r = run_at(p, t, &unused);
      if (!r) return std::nullopt;
      auto end = time_.first_tick_at(r->second + r->first.end, t);
      if (!end) return std::nullopt;
      next = std::min(next, *end);
    }
    if (next == kNever || next > horizon) return kNever;
    t = next;
    auto g = gate(p, tclass, t);
    if (!g) return std::nullopt;
    if (*g != *first) return t;
  }
  return std::nullopt;
}

std::optional<uint64_t> Model::lookahead_close(int p, unsigned tclass, uint64_t tick) const {
  const SchedSegment *s = gate_sched_at(tick);
  if (!s || !s->known) return std::nullopt;
  if (!s->on) return kNever;
  auto ph = phase_in(s, tick);
  if (!ph) return std::nullopt;
  uint64_t cycle_start = *time_.ptp_ns(tick) - *ph;

  auto runs = effective_table(table[s->bank][p], s->cycle_time);
  size_t i = 0;
  while (i < runs.size() && !(*ph >= runs[i].start && *ph < runs[i].end)) i++;
  if (i == runs.size()) return std::nullopt;
  if (!((runs[i].gates >> tclass) & 1)) return tick;

  uint64_t close_ns = 0;
  for (int seen = 0; seen < 4; seen++) {
    if ((runs[i].gates >> tclass) & 1) {
      close_ns = cycle_start + runs[i].end;
    } else {
      close_ns = cycle_start + runs[i].start;
      break;
    }
    if (++i == runs.size()) {
      // the table in force after the cycle start
      cycle_start += s->cycle_time;
      auto t_next = time_.first_tick_at(cycle_start, tick);
      if (!t_next) return std::nullopt;
      const SchedSegment *n = gate_sched_at(*t_next);
      if (!n || !n->known || !n->on) break;
      s = n;
      runs = effective_table(table[s->bank][p], s->cycle_time);
      i = 0;
    }
  }
  return time_.first_tick_at(close_ns, tick);
}

PortExpect Model::sched_transmit(int p, uint64_t release, uint64_t deadline, unsigned length, bool stomp,
                                 int rtag) const {
  PortExpect e;
  e.sfd_tick = release;
  e.rtag = rtag;
  if (rtag > 0) {
    length += kRtagBytes;
    deadline += kRtagBytes;
  } else if (rtag < 0) {
    length -= kRtagBytes;
    deadline -= kRtagBytes;
  }
  auto g = gate(p, kClassSched, release);
  if (!g) {
    e.drop = -1;
    return e;
  }
  if (!*g) {
    e.drop = kDropGateClosed;
    return e;
  }
  uint64_t last = release + length;
  uint64_t cut = deadline;
  auto change = gate_change(p, kClassSched, release, last);
  if (!change) {
    e.drop = -1;
    return e;
  }
  // The copy with an inserted tag is 6 bytes longer than the frame policed against its window.
  if (rtag > 0 && *change != kNever) *change += kRtagBytes;
  cut = std::min(cut, *change);
  if (cut <= last) {
    e.wire = Wire::kCut;
    e.cut_bytes = unsigned(cut > release ? cut - release - 1 : 0);
    e.end_tick = cut - 1;

    // words left behind the cut byte, which is popped when it ends its word
    unsigned data = length > 4 ? length - 4 : 0;
    unsigned tested = stomp ? data / 4 * 4 : data;
    unsigned k = e.cut_bytes;
    if (k < tested) {
      bool word_end = k % 4 == 3 || (!stomp && k + 1 == data);
      e.left_words = transmit_words(length, stomp) - 1 - k / 4 - (word_end ? 1 : 0);
    }
  } else {
    e.wire = stomp ? Wire::kStomped : Wire::kWhole;
    e.end_tick = release + std::max(length, kMinFrame);
  }
  return e;
}

Fate Model::decide(const Arrival &a, int offset, const RateState &rate) const {
  Fate f;
  f.offset = offset;
  f.recorded_tick = a.sfd_tick + uint64_t(int64_t(offset));
  const PortConfig &pc = port[a.port];
  const unsigned n = unsigned(a.bytes.size());

  // RECEIVE STATUS
  bool fcs_bad = true;
  if (n >= 4) {
    uint32_t crc = crc32(a.bytes.data(), n - 4);
    uint32_t fcs = uint32_t(a.bytes[n - 4]) | uint32_t(a.bytes[n - 3]) << 8 | uint32_t(a.bytes[n - 2]) << 16 |
                   uint32_t(a.bytes[n - 1]) << 24;
    fcs_bad = crc != fcs;
  }
  unsigned limit = (a.port == 0 || a.port == 4) ? kMaxFrameRtag : kMaxFrame;
  bool runt = n < kMinFrame;
  bool oversize = n > limit;
  f.status_bad = fcs_bad || runt || oversize || a.rx_er || a.truncated;
  f.fcs_bad = fcs_bad;
  f.runt = runt;
  f.oversize = oversize;

  if (!pc.rx_enable) {
    f.drop = kDropDisabled;
    return f;
  }

  // LOOKUP
  Header h = parse_header(a.bytes);
  // A priority tag (VID 0) carries the PCP and takes the port's VID, as 802.1Q classifies it.
  unsigned vid = h.tagged && h.vid != 0 ? h.vid : pc.default_vid;
  unsigned pcp = h.tagged ? h.pcp : 0;
  for (int i = 0; i < kStreams; i++) {
    const StreamEntry &s = pc.streams[i];
    if (s.valid && s.vid == vid && s.pcp == pcp) {
      f.hit = true;
      f.stream = i;
      break;
    }
  }
  const StreamEntry *s = f.hit ? &pc.streams[f.stream] : nullptr;
  f.tclass = s ? s->tclass : 0;
  f.mask = s ? s->mask : pc.default_mask;
  f.trap = (h.ok && h.ethertype == kEtherPtp && pc.trap_ptp) || (s && s->trap);
  f.out_drop = s && n > s->max_len;

  if ((f.mask & 0x1FF) == 0) {
    f.drop = kDropNoRoute;
    return f;
  }

  // SCHEDULED
  if (f.tclass == kClassSched) {
    f.sched = true;
    const SchedSegment *seg = sched_at(f.recorded_tick);
    if (!seg || !seg->known) {
      f.indeterminate = true;
      f.why = "schedule changing at the SFD";
      return f;
    }
    if (!seg->on) {
      f.drop = kDropNoSched;
      return f;
    }
    auto ph = phase(f.recorded_tick);
    if (!ph) {
      f.indeterminate = true;
      f.why = "PTP time unknown at the SFD";
      return f;
    }
    f.phase = *ph;
    uint32_t open = s->win_open[seg->bank], close = s->win_close[seg->bank];
    if (!(open <= *ph && *ph < close)) {
      f.drop = kDropWindow;
      return f;
    }
    f.release = f.recorded_tick + ct_delay;
    f.deadline = f.release + (close - *ph) / kTickNs;
    bool stomp = f.status_bad || f.out_drop || a.ecc == 2;
    f.words = transmit_words(n, stomp);
    f.last_word = last_word_range(a.sfd_tick, f.release, n, stomp);
    for (int p = 0; p < kPorts; p++) {
      if (!((f.mask >> p) & 1)) continue;
      f.port[p] = sched_transmit(p, f.release, f.deadline, n, stomp, rtag_change(s->cb_role, h.rtag, p));
      if (f.port[p].drop < 0) {
        f.indeterminate = true;
        f.why = "PTP time unknown at the release";
      }
    }
    return f;
  }

  // RATE CONSTRAINED
  if (s && (f.tclass == 1 || f.tclass == 2) && rate.any && f.recorded_tick - rate.last_tick < s->bag) {
    f.drop = kDropRate;
    return f;
  }

  // STORE AND FORWARD
  if (f.status_bad) {
    f.drop = kDropRxStatus;
    return f;
  }
  if (f.out_drop) {
    f.drop = kDropLength;
    return f;
  }
  for (int p = 0; p < kPorts; p++)
    if ((f.mask >> p) & 1) {
      f.port[p].wire = a.ecc == 2 ? Wire::kStomped : Wire::kWhole;
      f.port[p].rtag = s ? rtag_change(s->cb_role, h.rtag, p) : 0;
    }
  return f;
}

// COUNTERS
CounterEvents frame_counts(const Fate &f, const Arrival &a) {
  CounterEvents c;
  const int in = a.port;
  auto add = [&c](uint32_t addr, int64_t lo, int64_t hi) {
    CountRange &r = c[addr];
    r.lo += lo;
    r.hi += hi;
  };
  auto one = [&add](uint32_t addr, bool event) {
    if (event) add(addr, 1, 1);
  };

  // RECEIVE
  // The MAC may take the byte under RX_ER as changed, so such a frame may count an FCS error.
  add(counter_addr(in, kUnitReceive, 0x00), 1, 1);
  add(counter_addr(in, kUnitReceive, 0x01), f.fcs_bad, f.fcs_bad || a.rx_er);
  one(counter_addr(in, kUnitReceive, 0x02), f.runt);
  one(counter_addr(in, kUnitReceive, 0x03), f.oversize);
  one(counter_addr(in, kUnitReceive, 0x04), a.rx_er);
  one(counter_addr(in, kUnitReceive, 0x05), a.truncated);

  // CLASSIFIER
  // A receive error known while the header is parsed drops the frame as DROP_RX, so a frame with a bad
  // status may or may not count DROP_RX, its hit and its length drop.
  bool classifier_drop = f.drop >= kDropWindow && f.drop <= kDropNoSched;
  add(counter_addr(in, kUnitClassifier, 0x10), 1, 1);
  if (f.drop == kDropDisabled)
    add(counter_addr(in, kUnitClassifier, 0x11), 0, 1);
  else if (f.hit)
    add(counter_addr(in, kUnitClassifier, 0x11), f.status_bad ? 0 : 1, 1);
  if (f.trap && !classifier_drop) add(counter_addr(in, kUnitClassifier, 0x12), f.status_bad ? 0 : 1, 1);
  if (classifier_drop && f.drop != kDropLength) one(counter_addr(in, kUnitClassifier, 0x17 + f.drop), true);
  if (f.drop == kDropLength || f.out_drop) add(counter_addr(in, kUnitClassifier, 0x17 + kDropLength), f.status_bad ? 0 : 1, 1);
  if (f.status_bad) add(counter_addr(in, kUnitClassifier, 0x17 + kDropRx), 0, 1);

  // BUFFER
  bool forwarded = f.drop == kDropNone;
  bool err_end = f.sched ? (f.status_bad || f.out_drop || a.ecc == 2) : a.ecc == 2;
  unsigned lanes = 0;
  for (int e = 0; e <= kFabricHost; e++) lanes += (f.mask >> e) & 1;
  one(counter_addr(in, kUnitBuffer, 0x10), forwarded);
  if (f.drop == kDropRxStatus) add(counter_addr(in, kUnitBuffer, 0x10), 0, 1);
  one(counter_addr(in, kUnitBuffer, 0x11), f.drop == kDropQueueCap);
  one(counter_addr(in, kUnitBuffer, 0x12), f.drop == kDropReserve);
  one(counter_addr(in, kUnitBuffer, 0x13), classifier_drop);
  if (f.status_bad && !classifier_drop) add(counter_addr(in, kUnitBuffer, 0x13), 0, 1);
  one(counter_addr(in, kUnitBuffer, 0x14), a.ecc == 1 && forwarded);
  one(counter_addr(in, kUnitBuffer, 0x15), a.ecc == 2 && forwarded);
  if (forwarded && err_end) add(counter_addr(in, kUnitBuffer, 0x16), lanes, lanes);
  // The register map does not say whether an eliminated copy counts as queued or as dropped.
  if (f.drop == kDropEliminated) {
    add(counter_addr(in, kUnitBuffer, 0x10), 0, 1);
    add(counter_addr(in, kUnitBuffer, 0x13), 0, 1);
  }

  // FABRIC AND TRANSMIT
  // Every lane of a forwarded frame is started, also where the transmit port drops it.
  for (int e = 0; e <= kFabricHost; e++) {
    if (!forwarded || !((f.mask >> e) & 1)) continue;
    one(counter_addr(e, kUnitFabric, f.sched ? 0x00 : 0x01), true);
  }
  for (int e = 0; e < kPorts; e++) {
    const PortExpect &x = f.port[e];
    // An inserted or removed R-tag moves the deadline by 6 ticks on that port.
    bool at_deadline = x.wire == Wire::kCut && x.end_tick + 1 == f.deadline + int64_t(6 * x.rtag);
    one(counter_addr(e, kUnitTransmit, 0x00), x.wire != Wire::kNone);
    one(counter_addr(e, kUnitTransmit, 0x01), x.wire == Wire::kStomped || x.wire == Wire::kCut);
    one(counter_addr(e, kUnitTransmit, 0x02), x.drop == kDropGateClosed);
    one(counter_addr(e, kUnitTransmit, 0x03), x.drop == kDropLate);
    one(counter_addr(e, kUnitTransmit, 0x04), at_deadline);
    one(counter_addr(e, kUnitTransmit, 0x05), x.wire == Wire::kCut && !at_deadline);
  }
  return c;
}

CountRange clock_losses(int64_t stop_ns) {
  if (stop_ns >= 1000) return {1, 1};
  if (stop_ns < 400) return {0, 0};
  return {0, 1};
}

// HOST FRAME PATH
bool HostReceive::arrive(unsigned bytes, bool err) {
  if (err) {
    dropped_err++;
    return false;
  }
  unsigned need = 1 + (bytes + 7) / 8;
  if (used_ + need > kWords) {
    dropped_full++;
    return false;
  }
  used_ += need;
  frames_.push_back(bytes);
  received++;
  return true;
}

void HostReceive::pop() {
  if (frames_.empty()) return;
  used_ -= 1 + (frames_.front() + 7) / 8;
  frames_.erase(frames_.begin());
}

std::optional<unsigned> HostReceive::head_length() const {
  if (frames_.empty()) return std::nullopt;
  return frames_.front();
}

bool host_send_accepted(unsigned length, unsigned words_written, bool word_dropped, unsigned queued,
                        unsigned tclass) {
  return length >= 14 && length <= 1518 && words_written == (length + 3) / 4 && !word_dropped && queued < 8 &&
         tclass < 3;
}

std::optional<uint32_t> host_egress_stamp(const TimeLine &time, uint64_t sfd_tick) {
  auto ns = time.ptp_ns(sfd_tick);
  if (!ns) return std::nullopt;
  return uint32_t(*ns);
}

std::vector<uint32_t> host_ingress_stamps(const TimeLine &time, uint64_t sfd_tick, int offset_lo, int offset_hi) {
  std::vector<uint32_t> out;
  for (int off = offset_lo; off <= offset_hi; off++) {
    auto ns = time.ptp_ns(uint64_t(int64_t(sfd_tick) + off));
    if (ns) out.push_back(uint32_t(*ns));
  }
  return out;
}

}  // namespace marsala
