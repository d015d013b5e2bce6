#pragma once

#include <cstdint>
#include <optional>
#include <vector>

namespace tb {

// GPTP MESSAGES
enum PtpType : uint8_t {
  kPtpSync = 0x0,
  kPtpPdelayReq = 0x2,
  kPtpPdelayResp = 0x3,
  kPtpFollowUp = 0x8,
  kPtpPdelayRespFollowUp = 0xA,
};

struct PortIdentity {
  uint64_t clock = 0;
  uint16_t port = 0;

  bool operator==(const PortIdentity &other) const { return clock == other.clock && port == other.port; }
};

struct PtpMessage {
  PtpType type = kPtpSync;
  uint16_t sequence = 0;
  PortIdentity source;
  uint8_t src_mac = 0;              // last byte of the source address
  uint64_t stamp_ns = 0;            // origin or receipt timestamp, PTP nanoseconds
  PortIdentity requester;           // Pdelay_Resp and Pdelay_Resp_Follow_Up
};

// Frame without FCS, addressed to the 802.1AS multicast address and shorter than 60 bytes
// where the message is, so that the transmit pad is exercised.
std::vector<uint8_t> gptp_frame(const PtpMessage &m);

// Message of a frame with or without its FCS, nullopt unless it is a gPTP frame of a known type.
std::optional<PtpMessage> gptp_parse(const std::vector<uint8_t> &frame);

}  // namespace tb
