#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <tuple>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "frame.hpp"
#include "model.hpp"

namespace tb {

using namespace marsala;

constexpr int64_t kFsPerNs = 1000000;
constexpr int64_t kTickFs = 8 * kFsPerNs;
constexpr uint64_t kStartNs = 2000000000ull;    // PTP time set at bring-up

// Host operation codes, as in tb_dpi.sv
enum HostOpKind { kOpEnd = 0, kOpWrite = 1, kOpRead = 2, kOpStatus = 3, kOpWait = 4, kOpWaitTick = 5,
                  kOpResetPin = 6, kOpDrain = 7, kOpPpsIn = 8, kOpPpsLevel = 9,
                  kOpCall = 100 };

// Pins reported through tb_pin_edge, as in tb_dpi.sv
enum PinKind { kPinPpsOut = 0, kPinIrqN = 1 };

constexpr uint8_t kReadValid = 0xA5;

// REGISTER ADDRESSES
constexpr uint32_t kRegId = 0x000000;
constexpr uint32_t kRegVersion = 0x000001;
constexpr uint32_t kRegScratch = 0x000002;
constexpr uint32_t kRegControl = 0x000003;
constexpr uint32_t kRegStatus = 0x000004;
constexpr uint32_t kRegError = 0x000005;
constexpr uint32_t kRegIrqStatus = 0x000006;
constexpr uint32_t kRegIrqMask = 0x000007;
constexpr uint32_t kRegCtDelay = 0x000008;
constexpr uint32_t kRegPhyReset = 0x000009;
constexpr uint32_t kRegTimeCapture = 0x040000;
constexpr uint32_t kRegTimeNsLo = 0x040001;
constexpr uint32_t kRegIncrNs = 0x040005;
constexpr uint32_t kRegIncrFrac = 0x040006;
constexpr uint32_t kRegStepLo = 0x040007;
constexpr uint32_t kRegStepGo = 0x040009;
constexpr uint32_t kRegSetLo = 0x04000A;
constexpr uint32_t kRegSetGo = 0x04000C;
constexpr uint32_t kRegSchedCtrl = 0x040010;
constexpr uint32_t kRegBaseLo = 0x040011;
constexpr uint32_t kRegCycleTime = 0x040013;
constexpr uint32_t kRegSwapLo = 0x040015;
constexpr uint32_t kRegSwapCtrl = 0x040017;
constexpr uint32_t kRegHoldover = 0x040019;
constexpr uint32_t kRegPpsInLo = 0x04001A;
constexpr uint32_t kRegMdio = 0x050000;         // master 0, master 1 at 0x050010
constexpr uint32_t kIdValue = 0x4D54534E;

inline uint32_t port_reg(int port, int unit, int reg) { return 0x010000u | port << 12 | unit << 8 | reg; }
inline uint32_t stream_reg(int port, int entry, int field) { return 0x020000u | port << 12 | (entry * 8 + field); }
inline uint32_t cycle_reg(int port, int entry, int half) { return 0x030000u | port << 12 | (entry * 2 + half); }

struct HostResult {
  uint64_t tick_start = 0, tick_end = 0;
  int64_t fs_start = 0, fs_end = 0;
  std::vector<uint32_t> data;
  std::vector<uint8_t> status;
  int attempts = 0;
};

struct HostOp {
  HostOpKind kind = kOpCall;
  uint32_t addr = 0;
  std::vector<uint32_t> data;
  unsigned count = 0;
  int64_t arg = 0;
  std::function<void(const HostResult &)> done;
  std::function<void()> call;
};

// One frame, or one clock stop, handed to a receive BFM.
struct RxItem {
  int slot = 0;
  int port = 0;
  uint32_t id = 0;
  bool clock_stop = false;
  std::vector<uint8_t> bytes;
  bool at_tick = false;
  uint64_t target_tick = 0;
  int64_t target_fs = 0;            // absolute, or offset from the target tick
  bool exact = false;               // SFD on its target to the femtosecond, needs a steady clock
  bool aligned = false;             // the receive clock has been shifted for it
  int preamble = 7;
  int er_at = -1;
  int stop_at = -1;
  int64_t stop_fs = 0;
  int ecc = 0;
  std::string tag;                  // case label in reports
  bool guard = false;               // subject to the guard-band refusal check
  bool taken = false;               // handed to the receive model, which may hold it for its start
  bool started = false, done = false;
  int64_t sfd_fs = 0, end_fs = 0;
  uint64_t sfd_tick = 0;
  int64_t sfd_in_tick_fs = 0;       // SFD time after the start of its tick
  unsigned sent = 0;
};

struct TxRecord {
  int port = 0;
  std::vector<uint8_t> bytes;
  int64_t sfd_fs = 0;
  uint64_t sfd_tick = 0;
  int preamble = 0;
  bool sfd_seen = false, er = false, bad_preamble = false, idle_error = false;
  int matched = -1;                 // slot
};

// A window in which a reset or a clock stop excuses frames from the model's fate.
struct Disturbance {
  enum Kind { kRxPort, kCore, kTx } kind;
  int port = -1;
  int64_t fs_lo = 0, fs_hi = 0;
  std::string what;
};

struct PinEdge {
  int level = 0;
  uint64_t tick = 0;                // tick in force at the edge
  int64_t tick_fs = 0;              // start of that tick
  int64_t fs = 0;
};

// A PPS_OUT edge due when PTP time first reaches ptp_ns, in the time line known from from_tick on.
struct PpsExpect {
  int level = 1;
  uint64_t ptp_ns = 0;
  uint64_t from_tick = 0;
  std::string what;
};

struct MdioFrame {
  int op = 0, phy = 0, reg = 0;
  uint32_t data = 0;
  int preamble = 0;
  int64_t start_fs = 0, end_fs = 0;
};

constexpr int kMdioWrite = 1;
constexpr int kMdioRead = 2;
constexpr int kMdioPolls = 100;             // a frame takes 26 us, polled every 2 us

// Register contents of the PHY models after reset, shared with mdio_phy.sv.
uint16_t phy_reset_value(int bus, int phy, int reg);
uint32_t mdio_command(int op, int phy, int reg, uint16_t data);

struct CounterCheck {
  uint32_t addr;
  int64_t lo, hi;
  std::string what;
};

class Bench;

class Scenario {
 public:
  virtual ~Scenario() = default;
  virtual void start(Bench &b) = 0;
};

using ScenarioFactory = std::function<std::unique_ptr<Scenario>(bool full)>;
void register_scenarios(std::map<std::string, ScenarioFactory> &list);
std::unique_ptr<Scenario> ptp_host_scenario(bool full);

class Bench {
 public:
  explicit Bench(uint32_t seed) : rng(seed) {}

  Model model;
  std::mt19937 rng;
  bool full = false;
  std::string name;

  // HOST
  void op(HostOp o);
  void then(std::function<void()> f);
  void write(uint32_t addr, uint32_t value, std::function<void(const HostResult &)> done = {});
  void write_block(uint32_t addr, const std::vector<uint32_t> &values, std::function<void(const HostResult &)> done = {});
  void read(uint32_t addr, unsigned count, std::function<void(const HostResult &)> done, int retries = 8);
  void status(std::function<void(const HostResult &)> done);
  void wait_ns(double ns);
  void wait_tick(uint64_t tick);
  void drain(double quiet_ns = 20000);
  void expect_reg(uint32_t addr, uint32_t value, uint32_t mask, const std::string &what);
  void end();

  // BRING-UP AND TIME
  void power_up(double reset_ns = 1000);
  void power_on(const double (&offsets)[kPorts], double wander, uint64_t epoch_ns);
  void wait_ready(int polls = 200);
  void set_time(uint64_t ns);
  void capture_time(std::function<void()> done = {});
  void write_base(uint64_t ns);
  void enable_schedule();
  std::optional<uint64_t> tick_of_ptp(uint64_t ns) const;
  uint64_t next_cycle_tick(uint64_t after_tick, uint32_t phase_ns) const;

  // CONFIGURATION CALLS
  void stream(int port, int entry, unsigned vid, unsigned pcp, unsigned tclass, unsigned mask,
              uint32_t open = 0, uint32_t close = 0, uint32_t bag = 0, unsigned max_len = 1522);
  void gate_table(int port, const std::vector<std::pair<uint32_t, uint8_t>> &entries);
  void all_gates_open(uint32_t cycle);

  // TRAFFIC
  uint32_t next_id() { return ++last_id; }
  RxItem &send(int port, const FrameSpec &spec);
  RxItem &send_at_tick(int port, const FrameSpec &spec, uint64_t tick, int64_t offset_fs = 50000);
  RxItem &send_at_fs(int port, const FrameSpec &spec, int64_t fs);
  RxItem &stop_clock(int port, int64_t duration_fs);
  void set_ppm(int port, double ppm, double wander = 0) { ppm_base[port] = ppm, ppm_wander[port] = wander; }
  double ppm(int port, int64_t fs) const;
  void disturb(Disturbance::Kind kind, int port, int64_t lo, int64_t hi, const std::string &what) {
    disturbances.push_back({kind, port, lo, hi, what});
  }
  void expect_counter(uint32_t addr, int64_t lo, int64_t hi, const std::string &what) {
    counters.push_back({addr, lo, hi, what});
  }
  void fail(const std::string &msg);
  void info(const std::string &msg) { infos.push_back(msg); }

  // STATE SEEN BY THE DPI LAYER
  void run_callback(const std::function<void()> &f);
  std::deque<HostOp> host;
  std::deque<HostOp> *sink = nullptr;
  std::map<uint32_t, uint32_t> counter_values;
  uint32_t incr_ns = 8, incr_frac = 0;
  TimeLine::Anchor captured;         // the last TIME_CAPTURE
  void set_increment(uint32_t ns, uint32_t frac);

  // PPS, INTERRUPT AND MDIO
  void pps_in_pulse(double high_ns, std::function<void(const HostResult &)> done = {});
  void pps_in_level(int level, std::function<void(const HostResult &)> done = {});
  std::optional<int> pps_in_band(uint64_t rise_tick, uint64_t captured_ns, std::string &accepted) const;
  void expect_pps(int level, uint64_t ptp_ns, const std::string &what);
  int pin_level(const std::vector<PinEdge> &edges, int64_t fs, int initial) const;
  void mdio(int bus, int op, int phy, int reg, uint16_t data = 0, std::function<void(uint16_t)> done = {});
  void mdio_start(int bus, int op, int phy, int reg, uint16_t data = 0);
  void mdio_result(int bus, std::function<void(uint16_t)> done = {}, bool busy_first = true);
  void mdio_wait(int bus, std::function<void(uint32_t)> done, bool busy_first, int polls = kMdioPolls);
  uint16_t phy_value(int bus, int phy, int reg) const;
  std::vector<PinEdge> pps_edges, irq_edges;
  std::vector<PpsExpect> pps_expect;
  uint64_t pps_check_from = UINT64_MAX;   // PPS_OUT edges from this tick on must all be expected
  std::array<std::vector<MdioFrame>, 2> mdio_seen, mdio_expect;
  std::map<std::tuple<int, int, int>, uint16_t> phy_written;
  std::array<uint32_t, 2> phy_present = {0x0000000F, 0x000000F0};   // as tb_top places the PHY models
  void step_time(int64_t ns);
  void read_counters(const std::vector<int> &ports);
  HostOp current;
  std::vector<std::deque<int>> rx_queue = std::vector<std::deque<int>>(kPorts);
  std::deque<RxItem> items;
  std::vector<TxRecord> tx;
  std::vector<Disturbance> disturbances;
  std::vector<CounterCheck> counters;
  std::vector<std::string> errors;
  std::vector<std::string> infos;
  double ppm_base[kPorts] = {0};
  double ppm_wander[kPorts] = {0};
  uint64_t now_tick = 0;
  int64_t now_tick_fs = 0;
  int64_t now_fs = 0;
  int64_t last_tx_fs = 0;
  uint32_t last_id = 0;
  bool guard_check = false;
  bool trace = false;                // +trace: one line per frame in the report
  bool swap_check = false;

  int64_t edge_fs(uint64_t tick) const { return now_tick_fs + (int64_t(tick) - int64_t(now_tick)) * kTickFs; }
  int64_t item_target_fs(const RxItem &item) const {
    return item.at_tick ? edge_fs(item.target_tick) + item.target_fs : item.target_fs;
  }
};

// Common scenario parts: a tagged test frame, and power-up with drifting receive clocks and the PTP
// time set to 2 s.
FrameSpec frame(unsigned vid, unsigned pcp, unsigned length, uint8_t dst = 0);
void bring_up(Bench &b);
// Tagged test frame of a stream, the last byte of its destination address naming the egress port.
inline FrameSpec stream_frame(unsigned vid, unsigned pcp, unsigned length, int dest) {
  FrameSpec s;
  s.vid = vid;
  s.pcp = pcp;
  s.length = length;
  s.dst_port = uint8_t(dest);
  return s;
}

// Test frames at the transmit pins, by egress port and frame id in order of their SFD, with the
// counts that the multicast scenarios judge each port's copies by.
struct CopyLedger {
  explicit CopyLedger(const std::vector<TxRecord> &tx);
  std::array<std::map<uint32_t, std::vector<const TxRecord *>>, kPorts> seen;
  std::array<std::vector<uint32_t>, kPorts> order;

  // copies on the port that left ahead of a frame sent before theirs
  int reordered(int port, const std::vector<const RxItem *> &sent) const;
  // copies of the frames before sent[i] still to leave the port at the end of sent[i]
  unsigned pending(int port, const std::vector<const RxItem *> &sent, size_t i) const;
};

// Reads the buffer counters 0x10 to 0x12 of a port (frames queued, dropped at the queue cap,
// dropped for the reserve), hands them to judge, then reads every port's counters.
void read_buffer_counters(Bench &b, int port, std::function<void(const std::vector<uint32_t> &)> judge);

// Ticks of one frame of length bytes on the wire, with preamble, SFD and gap.
constexpr uint64_t wire_ticks(unsigned length) { return kPreambleBytes + 1 + length + kIfgBytes; }

// 1,518-byte frames back to back from ingress to egress, tagged "load", from tick first for at
// least span ticks.
void load_for(Bench &b, int ingress, int egress, unsigned vid, uint64_t first, uint64_t span);

// Post-run comparison of the pins against the model, returns the number of failures.
int check_run(Bench &b);

}  // namespace tb
