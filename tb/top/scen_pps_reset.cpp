#include <cstdio>
#include <memory>

#include "bench.hpp"

namespace tb {

namespace {

// PPS_IN HELD HIGH THROUGH A RESET
// A level that is already high when RESET_N or a clk_tx reset ends is no rising edge. Neither reset may
// report a capture or raise HOST_IRQ_N, and the next real edge must be captured at its own time.
constexpr uint64_t kFirstNs = 5000000000ull + 1000000;
constexpr uint64_t kSecondNs = 7000000000ull + 1000000;
constexpr uint32_t kIrqPpsIn = 1u << 1;

struct PpsInReset : Scenario {
  explicit PpsInReset(bool full)
      : waits_us(full ? std::vector<int>{2, 4, 6} : std::vector<int>{2, 6}), tx_resets(full ? 4 : 1) {}
  std::vector<int> waits_us;        // checks after each reset, counted from the end of the reset
  int tx_resets;

  void start(Bench &b) override {
    // RESET_N released with PPS_IN high
    b.pps_in_level(1);
    b.power_up();
    b.wait_ns(2000);
    b.wait_ready();
    auto quiet_from = std::make_shared<int64_t>(0);
    b.write(kRegIrqMask, kIrqPpsIn, [quiet_from](const HostResult &r) { *quiet_from = r.fs_start; });
    no_capture(b, "RESET_N", quiet_from);
    b.set_time(kFirstNs);
    b.pps_in_level(0);
    b.wait_ns(1000);
    rising_edge(b, "the first edge after RESET_N");

    // clk_tx soft resets with PPS_IN still high, each after a real edge
    for (int k = 0; k < tx_resets; k++) {
      std::string reset = "clk_tx reset " + std::to_string(k + 1);
      b.write(kRegControl, 1u << 1, [&b, quiet_from](const HostResult &r) {
        b.model.time().unknown(r.tick_start);
        *quiet_from = r.fs_start;
      });
      wait_tx_ready(b, 200);
      no_capture(b, reset, quiet_from);
      b.read(kRegPpsInLo, 2, [&b, reset](const HostResult &r) {
        b.info("PPS_IN_LO/HI after " + reset + ": " + std::to_string(uint64_t(r.data[0]) | uint64_t(r.data[1]) << 32) +
               " ns");
      });
      b.set_time(kSecondNs + uint64_t(k) * 1000000000ull);
      b.pps_in_level(0);
      b.wait_ns(1000);
      rising_edge(b, "the first edge after " + reset);
    }

    b.pps_in_level(0);
    b.end();
  }

  // IRQ_STATUS bit 1 stays clear and HOST_IRQ_N stays high from quiet_from on.
  void no_capture(Bench &b, const std::string &reset, std::shared_ptr<int64_t> quiet_from) {
    int waited = 0;
    for (int us : waits_us) {
      b.wait_ns(1000.0 * (us - waited));
      waited = us;
      b.expect_reg(kRegIrqStatus, 0, kIrqPpsIn,
                   "IRQ_STATUS bit 1 " + std::to_string(us) + " us after " + reset + " with PPS_IN held high");
    }
    b.then([&b, reset, quiet_from] {
      for (const PinEdge &e : b.irq_edges)
        if (e.level == 0 && e.fs >= *quiet_from) {
          char text[160];
          std::snprintf(text, sizeof text, "HOST_IRQ_N fell at %.3f us after %s, with no edge on PPS_IN", e.fs / 1e9,
                        reset.c_str());
          b.fail(text);
          return;
        }
    });
  }

  // Raises PPS_IN a little into a tick and checks the capture, the status bit and the pin, then clears it.
  static void rising_edge(Bench &b, const std::string &what) {
    auto rise = std::make_shared<uint64_t>(0);
    b.then([&b] { b.wait_tick(b.now_tick + 20); });
    b.wait_ns(3.0);
    b.pps_in_level(1, [rise](const HostResult &r) { *rise = r.tick_start; });
    b.wait_ns(2000);
    b.read(kRegPpsInLo, 2, [&b, rise, what](const HostResult &r) {
      uint64_t got = uint64_t(r.data[0]) | uint64_t(r.data[1]) << 32;
      std::string band;
      if (!b.pps_in_band(*rise, got, band)) b.fail("PPS_IN_LO/HI at " + what + ": " + std::to_string(got) + " ns, expected one of" + band);
    });
    b.expect_reg(kRegIrqStatus, kIrqPpsIn, kIrqPpsIn, "IRQ_STATUS bit 1 at " + what);
    b.then([&b, what] {
      if (b.pin_level(b.irq_edges, b.now_fs, 1) != 0) b.fail("HOST_IRQ_N high after " + what);
    });
    b.write(kRegIrqStatus, kIrqPpsIn);
    b.wait_ns(500);
    b.then([&b, what] {
      if (b.pin_level(b.irq_edges, b.now_fs, 1) != 1) b.fail("HOST_IRQ_N low after IRQ_STATUS bit 1 was cleared at " + what);
    });
  }

  static void wait_tx_ready(Bench &b, int polls) {
    b.read(kRegStatus, 1, [&b, polls](const HostResult &r) {
      if (r.data[0] & 2) return;
      if (polls <= 0) {
        b.fail("STATUS bit 1 never showed clk_tx out of reset");
        return;
      }
      wait_tx_ready(b, polls - 1);
    });
  }
};

}  // namespace

std::unique_ptr<Scenario> make_pps_in_reset(bool full) { return std::make_unique<PpsInReset>(full); }

}  // namespace tb
