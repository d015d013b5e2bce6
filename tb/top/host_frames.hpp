#pragma once

#include <cstdint>
#include <functional>
#include <optional>
#include <vector>

#include "bench.hpp"

namespace tb {

// HOST FRAME BLOCK (0x07)
constexpr uint32_t kRegHfRxStatus = 0x070000;
constexpr uint32_t kRegHfRxInfo = 0x070001;
constexpr uint32_t kRegHfRxTs = 0x070002;
constexpr uint32_t kRegHfRxPop = 0x070003;
constexpr uint32_t kRegHfTxStatus = 0x070008;
constexpr uint32_t kRegHfTxSend = 0x070009;
constexpr uint32_t kRegHfTsStatus = 0x07000A;
constexpr uint32_t kRegHfTsInfo = 0x07000B;
constexpr uint32_t kRegHfTsNs = 0x07000C;
constexpr uint32_t kRegHfTsPop = 0x07000D;
constexpr uint32_t kRegHfCounters = 0x070010;
constexpr unsigned kHfCounters = 8;
constexpr uint32_t kRegHfTxData = 0x070200;
constexpr uint32_t kRegHfRxData = 0x070400;
constexpr unsigned kHfBufferWords = 512;

constexpr uint32_t kIrqHostFrame = 1u << 4;
constexpr uint32_t kIrqHostStamp = 1u << 5;
constexpr uint32_t kIrqHostDrop = 1u << 6;

// A frame the host handed to the transmit buffer, and the record that came back for it.
struct HostSend {
  int port = 0;
  unsigned tclass = 0;
  std::vector<uint8_t> bytes;       // without FCS, as written
  uint8_t sequence = 0;             // the number the send should get
  uint64_t tick_sent = 0;
  bool recorded = false;
  bool lost = false;
  int record_port = -1;
  uint8_t record_sequence = 0;
  uint32_t stamp = 0;               // HF_TS_NS
};

// A frame read from the receive buffer.
struct HostReceived {
  int port = 0;
  uint32_t stamp = 0;               // HF_RX_TS
  std::vector<uint8_t> bytes;       // without FCS
  uint64_t tick_read = 0;
};

// The host's side of the frame path: sends, and the service of the receive buffer and the
// timestamp FIFO. The callbacks run inside host operations, so they may queue more.
class HostFramePath {
 public:
  explicit HostFramePath(Bench &bench) : b(bench) {}

  // Index into sent(), valid at once.
  size_t send(int port, unsigned tclass, const std::vector<uint8_t> &frame);
  // Reads every waiting record and frame, pops each one and clears IRQ_STATUS bits 4 and 5.
  void service();

  std::function<void(size_t send_index)> on_record;
  std::function<void(size_t received_index)> on_frame;

  const std::vector<HostSend> &sent() const { return sends; }
  const std::vector<HostReceived> &received() const { return frames; }
  size_t unanswered() const;        // sends still without a record
  int stray_records = 0;            // records that matched no send

 private:
  void read_records();
  void read_frames();

  Bench &b;
  std::vector<HostSend> sends;
  std::vector<HostReceived> frames;
  unsigned accepted = 0;
};

// Low 32 bits of PTP nanoseconds placed in the full time line around a tick, as the host does
// with the upper word of TIME_NS_HI.
uint64_t extend_stamp(const Bench &b, uint32_t stamp, uint64_t near_tick);

}  // namespace tb
