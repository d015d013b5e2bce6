#include "gptp.hpp"

namespace tb {

namespace {

constexpr uint16_t kEtherGptp = 0x88F7;
constexpr uint8_t kMulticast[6] = {0x01, 0x80, 0xC2, 0x00, 0x00, 0x0E};
constexpr size_t kHeaderBytes = 34;
constexpr uint64_t kNsPerSecond = 1000000000ull;

void put(std::vector<uint8_t> &b, uint64_t value, int bytes) {
  for (int i = bytes - 1; i >= 0; i--) b.push_back(uint8_t(value >> (8 * i)));
}

uint64_t get(const std::vector<uint8_t> &b, size_t at, int bytes) {
  uint64_t value = 0;
  for (int i = 0; i < bytes; i++) value = value << 8 | b[at + size_t(i)];
  return value;
}

void zeros(std::vector<uint8_t> &b, size_t count) { b.insert(b.end(), count, 0); }

void put_stamp(std::vector<uint8_t> &b, uint64_t ns) {
  put(b, ns / kNsPerSecond, 6);
  put(b, ns % kNsPerSecond, 4);
}

void put_identity(std::vector<uint8_t> &b, const PortIdentity &id) {
  put(b, id.clock, 8);
  put(b, id.port, 2);
}

PortIdentity get_identity(const std::vector<uint8_t> &b, size_t at) { return {get(b, at, 8), uint16_t(get(b, at + 8, 2))}; }

size_t body_bytes(PtpType type) {
  switch (type) {
    case kPtpSync: return 10;
    case kPtpFollowUp: return 10 + 32;
    case kPtpPdelayReq:
    case kPtpPdelayResp:
    case kPtpPdelayRespFollowUp: return 20;
  }
  return 0;
}

}  // namespace

std::vector<uint8_t> gptp_frame(const PtpMessage &m) {
  std::vector<uint8_t> b(kMulticast, kMulticast + 6);
  b.insert(b.end(), {0x02, 0x00, 0x00, 0x00, 0x0A, m.src_mac});
  put(b, kEtherGptp, 2);

  // COMMON HEADER
  size_t length = kHeaderBytes + body_bytes(m.type);
  bool two_step = m.type == kPtpSync || m.type == kPtpPdelayResp;
  uint8_t control = m.type == kPtpSync ? 0 : m.type == kPtpFollowUp ? 2 : 5;
  uint8_t interval = m.type == kPtpSync || m.type == kPtpFollowUp ? 0xFD : 0x7F;
  b.push_back(uint8_t(0x10 | m.type));                 // transportSpecific 1
  b.push_back(0x12);                                   // version 2.1
  put(b, length, 2);
  b.insert(b.end(), {0x00, 0x00});                     // domain, minorSdoId
  b.push_back(two_step ? 0x02 : 0x00);
  b.push_back(0x08);                                   // ptpTimescale
  put(b, 0, 8);                                        // correction
  put(b, 0, 4);
  put_identity(b, m.source);
  put(b, m.sequence, 2);
  b.push_back(control);
  b.push_back(interval);

  // BODY
  switch (m.type) {
    case kPtpSync:
    case kPtpPdelayReq:
      zeros(b, body_bytes(m.type));
      break;
    case kPtpFollowUp:
      put_stamp(b, m.stamp_ns);
      put(b, 0x0003, 2);                               // Follow_Up information TLV
      put(b, 28, 2);
      b.insert(b.end(), {0x00, 0x80, 0xC2, 0x00, 0x00, 0x01});
      zeros(b, 4 + 2 + 12 + 4);
      break;
    case kPtpPdelayResp:
    case kPtpPdelayRespFollowUp:
      put_stamp(b, m.stamp_ns);
      put_identity(b, m.requester);
      break;
  }
  return b;
}

std::optional<PtpMessage> gptp_parse(const std::vector<uint8_t> &frame) {
  if (frame.size() < 14 + kHeaderBytes || get(frame, 12, 2) != kEtherGptp) return std::nullopt;
  const size_t at = 14;
  PtpMessage m;
  m.type = PtpType(frame[at] & 0x0F);
  size_t body = body_bytes(m.type);
  if (body == 0) return std::nullopt;
  if (get(frame, at + 2, 2) != kHeaderBytes + body || frame.size() < at + kHeaderBytes + body) return std::nullopt;
  m.src_mac = frame[11];
  m.source = get_identity(frame, at + 20);
  m.sequence = uint16_t(get(frame, at + 30, 2));
  size_t data = at + kHeaderBytes;
  if (m.type == kPtpFollowUp || m.type == kPtpPdelayResp || m.type == kPtpPdelayRespFollowUp)
    m.stamp_ns = get(frame, data, 6) * kNsPerSecond + get(frame, data + 6, 4);
  if (m.type == kPtpPdelayResp || m.type == kPtpPdelayRespFollowUp) m.requester = get_identity(frame, data + 10);
  return m;
}

}  // namespace tb
