#pragma once

#include <array>
#include <cstdint>
#include <map>
#include <optional>
#include <string>
#include <vector>

namespace marsala {

// SIZES AND LIMITS
constexpr int kPorts = 8;
constexpr int kHost = 8;
constexpr int kStreams = 64;
constexpr int kEntries = 256;
constexpr int kClassSched = 3;
constexpr int kTickNs = 8;
constexpr uint32_t kCtDelayReset = 125;
constexpr int kG2WTicks = 72;
constexpr int kCoreErrTicks = 4;
constexpr int kWireOverhead = 20;
constexpr int kGuardGapTicks = 8;            // keeps the gap whole before a scheduled preamble at the close
constexpr uint64_t kCommitHorizonTicks = 3200;
constexpr int kIfgBytes = 12;
constexpr int kPreambleBytes = 7;
constexpr unsigned kMinFrame = 64;
constexpr unsigned kMaxFrame = 1522;
constexpr unsigned kMaxFrameRtag = 1528;
constexpr unsigned kCells = 384;
constexpr unsigned kCellBytes = 64;
constexpr uint32_t kMinInterval = 64;
constexpr uint64_t kSwapLeadNs = 32000;
constexpr uint16_t kEtherVlan = 0x8100;
constexpr uint16_t kEtherRtag = 0xF1C1;
constexpr uint16_t kEtherPtp = 0x88F7;
constexpr uint64_t kNever = UINT64_MAX;

// Classifier reasons as in tsn_pkg, then the fates decided later.
enum Drop : int {
  kDropNone = 0,
  kDropWindow = 1,
  kDropRate = 2,
  kDropLength = 3,
  kDropNoRoute = 4,
  kDropNoTs = 5,
  kDropDisabled = 6,
  kDropRx = 7,
  kDropNoSched = 8,
  kDropRxStatus = 16,   // store and forward, bad status at the end
  kDropQueueCap = 17,
  kDropReserve = 18,
  kDropGateClosed = 19, // scheduled, class 3 gate closed at the release
  kDropLate = 20,       // scheduled, start tick passed or the wire busy past the start wait
  kDropEliminated = 21, // 802.1CB duplicate or rogue copy, or a held copy discarded
};

const char *drop_name(int drop);

uint32_t crc32(const uint8_t *data, size_t length);

// CONFIGURATION
struct StreamEntry {
  bool valid = false;
  unsigned pcp = 0;
  unsigned vid = 0;
  unsigned mask = 0;
  unsigned tclass = 0;
  unsigned cb_role = 0;
  bool trap = false;
  uint32_t win_open[2] = {0, 0};    // physical banks
  uint32_t win_close[2] = {0, 0};
  uint32_t bag = 0;                 // ticks
  unsigned max_len = 0;             // with FCS
};

struct GateEntry {
  uint32_t interval = 0;            // ns, 0 ends the list
  uint8_t gates = 0;                // bit c = class c
};

struct PortConfig {
  bool rx_enable = true;
  bool trap_ptp = true;
  unsigned default_mask = 0;
  unsigned default_vid = 1;
  unsigned reserve = 52;
  unsigned cap = 96;
  std::array<StreamEntry, kStreams> streams{};
};

// One run of a gate table, flattened over the cycle with the specification's rules applied.
struct GateRun {
  uint32_t start;                   // ns after the cycle start
  uint32_t end;
  uint8_t gates;
};

// Effective entries of one port's table for one cycle time.
std::vector<GateRun> effective_table(const std::array<GateEntry, kEntries> &table, uint32_t cycle_time);

// TIME
// PTP time as a function of the free-running tick count, piecewise.
class TimeLine {
 public:
  struct Anchor {
    uint64_t tick = 0;
    uint64_t ns = 0;
    uint32_t frac = 0;
    uint32_t incr_ns = 8;
    uint32_t incr_frac = 0;
  };

  void anchor(uint64_t from_tick, const Anchor &a);
  void unknown(uint64_t from_tick);
  void clear() { segments_.clear(); }

  std::optional<uint64_t> ptp_ns(uint64_t tick) const;
  // First tick at or after from_tick whose PTP time is at or after ns, inside one known segment.
  std::optional<uint64_t> first_tick_at(uint64_t ns, uint64_t from_tick) const;

 private:
  struct Segment {
    uint64_t from_tick;
    bool known;
    Anchor a;
  };
  const Segment *find(uint64_t tick) const;
  std::vector<Segment> segments_;
};

// Cycle lattice in force from a tick on: phase = (ptp - origin) mod cycle_time.
struct SchedSegment {
  uint64_t from_tick;
  bool on;
  bool known;                       // false inside an uncertain change
  int bank;
  uint64_t origin_ns;
  uint32_t cycle_time;
};

// FRAMES
struct Arrival {
  uint32_t id = 0;
  int port = 0;
  std::vector<uint8_t> bytes;       // after the SFD, FCS included, as sent
  uint64_t sfd_tick = 0;            // tick in force when the SFD was at the receive pins
  int64_t sfd_fs = 0;
  bool rx_er = false;
  bool truncated = false;           // the sender stopped inside the frame
  int ecc = 0;                      // 1 or 2 bits injected into one of its buffer words
};

struct Header {
  bool ok = false;
  bool tagged = false;
  unsigned pcp = 0;
  unsigned vid = 0;
  bool rtag = false;
  uint16_t ethertype = 0;
};

Header parse_header(const std::vector<uint8_t> &bytes);

enum class Wire { kNone, kWhole, kStomped, kCut };

struct PortExpect {
  Wire wire = Wire::kNone;
  int drop = kDropNone;             // transmit-side drop on this port
  unsigned cut_bytes = 0;           // kCut: bytes of data and fresh FCS sent before the stomp
  uint64_t sfd_tick = 0;            // scheduled: the release
  uint64_t end_tick = 0;            // scheduled: tick of the last byte before any stomp
  unsigned left_words = 0;          // kCut: transmit FIFO words of the frame still to discard
  int rtag = 0;                     // 1 R-tag inserted, -1 removed
};

// TRANSMIT MAC
constexpr uint64_t kStartLeadTicks = 10;     // start decision to the release
constexpr uint64_t kMacPipeTicks = 3;        // symbol decision to the pins
constexpr uint64_t kNextFrameTicks = 4;      // last pop of a frame to the start decision of the next
constexpr uint64_t kEventGapTicks = 10;      // drop or cut event to the next start decision, at least
constexpr uint64_t kStartWaitTicks = 2;      // a start tick in the tail of the gap waits up to this long

struct TickRange {
  uint64_t lo = 0, hi = 0;
};

enum class Start { kOnTime, kLate, kEither };

// Transmit FIFO words of a frame after TF_RELEASE: TF_DEADLINE and the data words, ending with
// TF_LAST_ERR when the frame is stomped.
unsigned transmit_words(unsigned length, bool stomp);

// Ticks at which the last word of a scheduled frame can first be at the head of the transmit FIFO:
// after its last byte at the receive pins, and no later than the tick at which that word's first byte
// would be issued if the frame were sent whole.
TickRange last_word_range(uint64_t rx_sfd_tick, uint64_t release, unsigned length, bool stomp);

// One port's transmit MAC as the start of the next scheduled frame sees it. The MAC takes frames in
// transmit FIFO order and reads out a dropped frame, or the rest of a cut one, at one word a tick,
// but never ahead of its words' arrival.
class TransmitMac {
 public:
  // A frame on the wire: SFD tick and bytes after it at the pins, FCS included.
  void sent(uint64_t sfd_tick, unsigned bytes);
  // A scheduled frame dropped at its start decision, late or for its gate.
  void dropped(uint64_t release, unsigned words, TickRange last_word);
  // A scheduled frame cut, whose stomped FCS ends at the pins on end_tick.
  void cut(uint64_t end_tick, unsigned words_left, TickRange last_word);
  // Either this state or the other, for a frame whose fate at the port is not certain.
  void either(const TransmitMac &other);

  Start start(uint64_t release) const;
  // SFD tick of a frame that starts: the release, or the end of the gap when the release falls in
  // the last kStartWaitTicks of it.
  uint64_t sfd_tick(uint64_t release) const { return std::max(release, wire_free_); }
  TickRange decision(uint64_t release) const;   // tick of the start decision
  TickRange ready() const { return ready_; }    // earliest start decision of the next frame
  uint64_t wire_free() const { return wire_free_; }

 private:
  uint64_t wire_free_ = 0;                     // earliest release with the wire and its gap free
  TickRange ready_;
};

struct Fate {
  int offset = 0;                   // recorded tick minus the tick at the pins
  uint64_t recorded_tick = 0;
  bool indeterminate = false;
  std::string why;
  bool hit = false;
  int stream = -1;
  unsigned tclass = 0;
  unsigned mask = 0;
  bool sched = false;
  bool trap = false;
  int drop = kDropNone;             // classifier drop, or store-and-forward drop at the end
  bool out_drop = false;            // over the stream's maximum length
  bool status_bad = false;          // FCS, runt, oversize, RX_ER, truncated
  bool fcs_bad = false, runt = false, oversize = false;
  uint64_t phase = 0;
  uint64_t release = 0;
  uint64_t deadline = 0;
  unsigned length = 0;              // scheduled: bytes with the FCS, as received
  bool stomp = false;               // scheduled: ends with TF_LAST_ERR
  unsigned words = 0;               // scheduled: transmit FIFO words after TF_RELEASE
  TickRange last_word;              // scheduled: first tick of the last word at the head of the transmit FIFO
  std::array<PortExpect, kPorts> port{};

  bool same_outcome(const Fate &other) const;
};

struct RateState {
  bool any = false;
  uint64_t last_tick = 0;
};

// ADMISSION
enum class Admit { kAdmit, kDrop, kEither };

struct Occupancy {
  unsigned queue_lo = 0, queue_hi = 0;     // cells of the virtual output queue
  unsigned free_lo = kCells, free_hi = kCells;
};

Admit admission(const Occupancy &occ, unsigned cap, unsigned reserve, int *reason);

unsigned frame_cells(unsigned length_with_fcs);
unsigned wire_ticks(unsigned length_with_fcs, bool rtag);

// Store-and-forward frames of one ingress port whose egress ports carry no other traffic and keep
// their gates open. Every egress then sends its copies back to back at line rate, so the cells at
// each admission decision are bounded from the arrivals alone, whatever the pins show.
struct SfArrival {
  uint64_t sfd_tick = 0;
  unsigned length = 0;              // with FCS
  unsigned mask = 0;                // egress ports 0 to 7
  unsigned cb_role = 0;             // role 1 leaves ports 0 and 4 with an R-tag
};

// Last byte at the receive pins to the preamble at an idle egress. It is loose on purpose, so that the
// bound never fails a design that keeps up with the line.
constexpr uint64_t kIdleEgressTicks = 1000;

// Occupancy that each frame's admission may see on every egress of its mask, from its SFD on, for the
// frames of one port in arrival order.
std::vector<std::array<Occupancy, kPorts>> dedicated_egress_occupancy(const std::vector<SfArrival> &frames);

// Guard-band test of the fabric, all terms in ticks.
bool guard_admits(uint64_t start, unsigned bytes_no_fcs, bool rtag, uint64_t close);

// 802.1CB
constexpr unsigned kRtagBytes = 6;
constexpr unsigned kRoleReplicate = 1;
constexpr unsigned kRoleEliminate = 2;
constexpr int kHistoryMax = 16;
constexpr uint64_t kHoldLeadTicks = 96;      // first copy's end to the held copy's release, on time
constexpr uint64_t kClockLossTicks = 64;     // a copy ended by clock loss ends this much after its last byte

// R-tag change made by the egress lane of a port for a stream's role: 1 inserted, -1 removed, 0 none.
int rtag_change(unsigned cb_role, bool has_rtag, int egress);

// Frames with FCS: the R-tag after the 802.1Q tag or the source address, FCS computed afresh.
std::vector<uint8_t> insert_rtag(const std::vector<uint8_t> &frame, uint16_t seq);
std::vector<uint8_t> remove_rtag(const std::vector<uint8_t> &frame);
std::optional<uint16_t> rtag_seq(const std::vector<uint8_t> &frame);

// Next sequence number of every port and stream, from 0 and modulo 2^16.
class SequenceGenerator {
 public:
  uint16_t next(int port, int stream) { return counter_[port][stream]++; }
  void set(int port, int stream, uint16_t value) { counter_[port][stream] = value; }
  uint16_t peek(int port, int stream) const { return counter_[port][stream]; }

 private:
  std::array<std::array<uint16_t, kStreams>, kPorts> counter_{};
};

enum class CbResult { kPass, kDrop, kHold };
enum class CbCopy { kIdle, kPassing, kDropping, kHeldRx, kHeldGood, kHeldBad };

struct CbRelease {
  bool valid = false;
  int red = 0;                      // 0 for port 0, 1 for port 4
  bool forward = false;
};

// Vector recovery of the streams arriving on ports 0 and 4, with numbers provisional until their
// copy ends and copies held behind a provisional copy of the same number on the other port.
class Recovery {
 public:
  struct Entry {
    bool take_any = true;
    uint16_t recov = 0;
    uint16_t hist = 0;              // bit i is recov - i
    unsigned age = 0;               // sweep visits since the last passed copy
  };

  struct Counters {
    unsigned passed = 0, duplicates = 0, rogues = 0, held = 0;
    unsigned held_forwarded = 0, held_discarded = 0, withdrawn = 0, resets = 0;
    unsigned protocol_errors = 0;   // a message that the copy state does not expect
  };

  CbResult lookup(int red, int stream, uint16_t seq);
  CbRelease finish(int red, bool good);
  void sweep();                     // one visit of every stream by the reset sweep
  void host_reset(int stream);
  void core_reset();

  const Entry &entry(int stream) const { return entries_[stream]; }
  CbCopy copy(int red) const { return copy_[red]; }

  unsigned history = kHistoryMax;   // CB_HISTORY, 1 to 16
  Counters count;

 private:
  bool in_history(const Entry &e, uint16_t seq, unsigned *behind) const;
  void withdraw(Entry &e, uint16_t seq);

  std::array<Entry, kStreams> entries_{};
  CbCopy copy_[2] = {CbCopy::kIdle, CbCopy::kIdle};
  int cstream_[2] = {0, 0};
  uint16_t cseq_[2] = {0, 0};
};

// Start of a held scheduled copy that is released for forwarding, from the end of the first copy at
// the receive pins: on time with at least kHoldLeadTicks to spare, late when the first copy ended at
// or after the release, either in between. The wire is the TransmitMac's concern.
Start held_copy_start(uint64_t first_end_tick, bool clock_loss, uint64_t release);

// 802.1CB REGISTERS AND RESET SWEEP
constexpr unsigned kCbResetIntervalReset = 26;
constexpr uint32_t kCbCounters = 0x060010;      // eight elimination counters
constexpr uint32_t kCbNumbered = 0x061200;

inline uint32_t cb_entry_addr(int stream) { return 0x060100u + 2u * uint32_t(stream); }
inline uint32_t cb_seq_addr(int port, int stream) { return 0x061000u + 64u * uint32_t(port) + uint32_t(stream); }

// CB_HISTORY as the unit applies it: 0 acts as 1 and values above 16 as 16.
unsigned cb_history_length(unsigned written);

enum class CbSweep { kKept, kReset, kEither };

// Whether the reset sweep has reset a stream whose last passed copy lies silent_ticks back. The sweep
// visits every CB_RESET_INTERVAL units of 1,024 core cycles at a phase that the pins do not show, and
// resets on the fourth visit, so a silence of 3 to 4 intervals may go either way.
CbSweep cb_sweep_reset(uint64_t silent_ticks, unsigned interval);

// COUNTERS
// Address of counter reg of port unit u, as the register map places it.
inline uint32_t counter_addr(int port, int unit, int reg) {
  return 0x010000u | uint32_t(port) << 12 | uint32_t(unit) << 8 | uint32_t(reg);
}

constexpr int kUnitClassifier = 0, kUnitReceive = 1, kUnitBuffer = 2, kUnitTransmit = 3, kUnitFabric = 4;
constexpr int kFabricHost = 8;               // the host lane's fabric counters sit at port 8

struct CountRange {
  int64_t lo = 0, hi = 0;
};

using CounterEvents = std::map<uint32_t, CountRange>;

// Counter events of one received frame with the fate it took, by counter address: the receive,
// classifier and buffer counters of its ingress port, and the fabric and transmit counters of each
// egress port. Where the specification leaves a count open, lo and hi differ. The guard-band refusals
// are not included, because the pins do not show how often a head was tested.
CounterEvents frame_counts(const Fate &f, const Arrival &a);

// Clock losses counted for a receive clock stopped for stop_ns: the watchdog takes 64 ticks without a
// change of a bit that changes every four receive cycles.
CountRange clock_losses(int64_t stop_ns);

// MODEL
// HOST FRAME PATH
// Receive buffer of 512 words of 64 bits: a frame of n bytes without FCS takes a descriptor word and
// ceil(n / 8) data words, and is kept whole at its end or dropped and counted.
class HostReceive {
 public:
  static constexpr unsigned kWords = 512;

  // A frame that reached the host lane. Returns true when it is kept.
  bool arrive(unsigned bytes, bool err);
  // HF_RX_POP: releases the oldest kept frame, if any.
  void pop();
  unsigned free_words() const { return kWords - used_; }
  size_t frames() const { return frames_.size(); }
  std::optional<unsigned> head_length() const;

  uint64_t received = 0, dropped_full = 0, dropped_err = 0;

 private:
  std::vector<unsigned> frames_;   // lengths in bytes, oldest first
  unsigned used_ = 0;
};

// HF_TX_SEND: refused unless the length is 14 to 1,518, the words written since the last send are the
// length in whole 32-bit words, none was dropped, fewer than eight sends wait and the class is not 3.
bool host_send_accepted(unsigned length, unsigned words_written, bool word_dropped, unsigned queued,
                        unsigned tclass);

// Timestamps in the PTP time scale, low 32 bits of the nanoseconds. The egress stamp is the PTP time of
// the SFD's pin tick. The ingress stamp is that of the record's tick, which is the pin tick plus an offset
// from ts_offset_lo to ts_offset_hi (wider near a tick edge, as the checker allows).
std::optional<uint32_t> host_egress_stamp(const TimeLine &time, uint64_t sfd_tick);
std::vector<uint32_t> host_ingress_stamps(const TimeLine &time, uint64_t sfd_tick, int offset_lo, int offset_hi);

class Model {
 public:
  Model();

  // Configuration by register writes, as the host sends them.
  void reg_write(uint32_t addr, uint32_t data);

  // Schedule events, each with the ticks that bound the moment it took effect.
  void sched_enable(uint64_t tick_lo, uint64_t tick_hi);
  void sched_disable(uint64_t tick_lo, uint64_t tick_hi);
  // Returns the tick of the cycle start at which the banks swap.
  std::optional<uint64_t> request_swap(uint64_t swap_ns, uint64_t tick_lo, uint64_t tick_hi);

  TimeLine &time() { return time_; }
  const TimeLine &time() const { return time_; }

  int bank_in_force(uint64_t tick) const;
  const SchedSegment *sched_at(uint64_t tick) const;        // windows
  const SchedSegment *gate_sched_at(uint64_t tick) const;   // gate engines
  std::optional<uint64_t> phase(uint64_t tick) const;

  // Gate state of a class on an egress port at a tick; nullopt if time or schedule is unknown.
  std::optional<bool> gate(int port, unsigned tclass, uint64_t tick) const;
  // First tick at or after tick at which the gate state differs, kNever if it stays.
  std::optional<uint64_t> gate_change(int port, unsigned tclass, uint64_t tick, uint64_t horizon) const;
  // End of the open run as the look-ahead reports it (current entry and the next three).
  std::optional<uint64_t> lookahead_close(int port, unsigned tclass, uint64_t tick) const;

  // Fate of one frame for a recorded tick offset; rate state is read, not written.
  Fate decide(const Arrival &arrival, int offset, const RateState &rate) const;
  // Scheduled transmit on one port, from release and deadline. rtag is 1 when the egress lane inserts
  // an R-tag and -1 when it removes one, which moves the length and the deadline by 6 and, for an
  // inserted tag, applies the class 3 gate close 6 ticks late.
  PortExpect sched_transmit(int port, uint64_t release, uint64_t deadline, unsigned length, bool stomp,
                            int rtag = 0) const;
  // The same for a frame whose start waited for the gap to end, with its SFD on sfd_tick. The gate
  // is taken there and the deadline moves by the wait.
  PortExpect held_transmit(int port, const Fate &f, uint64_t sfd_tick) const;

  uint32_t ct_delay = kCtDelayReset;
  unsigned cb_history = kHistoryMax;          // as written
  unsigned cb_reset_interval = kCbResetIntervalReset;
  SequenceGenerator cb_seq;                   // the counters as the host last wrote them
  std::array<PortConfig, kPorts> port{};
  std::array<std::array<std::array<GateEntry, kEntries>, kPorts>, 2> table{};
  uint32_t cycle_time[2] = {0, 0};
  uint64_t base_ns = 0;
  uint64_t swap_ns = 0;
  int shadow = 1;                   // bank the host writes
  bool sched_enabled = false;
  bool swap_pending = false;
  uint64_t swap_tick = 0;
  int ts_offset_lo = 0;             // recorded tick minus tick at the pins
  int ts_offset_hi = 1;

  std::vector<SchedSegment> sched;
  std::vector<SchedSegment> gates_sched;  // the gate engines change bank CT_DELAY ticks after the windows

 private:
  std::optional<std::pair<GateRun, uint64_t>> run_at(int port, uint64_t tick, const SchedSegment **segment) const;
  std::optional<uint64_t> phase_in(const SchedSegment *s, uint64_t tick) const;
  TimeLine time_;
};

}  // namespace marsala
