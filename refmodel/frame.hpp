#pragma once

#include <cstdint>
#include <optional>
#include <vector>

#include "model.hpp"

namespace marsala {

constexpr uint16_t kEtherTest = 0x88B5;
constexpr uint8_t kMagic0 = 0x4D;
constexpr uint8_t kMagic1 = 0x54;

struct FrameSpec {
  uint32_t id = 0;
  unsigned length = 64;             // with FCS
  bool tagged = true;
  unsigned pcp = 0;
  unsigned vid = 1;
  uint16_t ethertype = kEtherTest;
  uint8_t dst_port = 0;             // last address byte, for reading traces
  uint8_t src_port = 0;
  bool bad_fcs = false;
};

inline uint8_t fill_byte(uint32_t id, unsigned index) {
  return uint8_t((id * 31u) ^ (index * 7u) ^ (index >> 8));
}

inline void put_fcs(std::vector<uint8_t> &b) {
  uint32_t crc = crc32(b.data(), b.size());
  for (int i = 0; i < 4; i++) b.push_back(uint8_t(crc >> (8 * i)));
}

// Test frame: addresses, optional 802.1Q tag, EtherType, magic, id, length, fill, FCS.
inline std::vector<uint8_t> build_frame(const FrameSpec &f) {
  std::vector<uint8_t> b = {0x02, 0x00, 0x00, 0x00, 0x00, f.dst_port, 0x02, 0x00, 0x00, 0x00, 0x01, f.src_port};
  if (f.tagged) {
    unsigned tci = (f.pcp & 7) << 13 | (f.vid & 0xFFF);
    b.insert(b.end(), {0x81, 0x00, uint8_t(tci >> 8), uint8_t(tci)});
  }
  b.push_back(uint8_t(f.ethertype >> 8));
  b.push_back(uint8_t(f.ethertype));
  b.insert(b.end(), {kMagic0, kMagic1, uint8_t(f.id), uint8_t(f.id >> 8), uint8_t(f.id >> 16), uint8_t(f.id >> 24),
                     uint8_t(f.length), uint8_t(f.length >> 8)});
  unsigned body = f.length >= 4 ? f.length - 4 : 0;
  while (b.size() < body) b.push_back(fill_byte(f.id, unsigned(b.size())));
  b.resize(body);
  put_fcs(b);
  if (f.bad_fcs) b.back() ^= 0x5A;
  return b;
}

// Id of a frame seen on the wire, from its magic after the EtherType.
inline std::optional<uint32_t> frame_id(const std::vector<uint8_t> &b) {
  size_t at = 12;
  if (b.size() >= 14 && b[12] == 0x81 && b[13] == 0x00) at = 16;
  if (b.size() >= at + 8 && b[at] == 0xF1 && b[at + 1] == 0xC1) at += 6;
  if (b.size() < at + 8) return std::nullopt;
  if (b[at + 2] != kMagic0 || b[at + 3] != kMagic1) return std::nullopt;
  return uint32_t(b[at + 4]) | uint32_t(b[at + 5]) << 8 | uint32_t(b[at + 6]) << 16 | uint32_t(b[at + 7]) << 24;
}

inline bool fcs_good(const std::vector<uint8_t> &b, size_t length) {
  if (length < 4 || length > b.size()) return false;
  uint32_t crc = crc32(b.data(), length - 4);
  for (int i = 0; i < 4; i++)
    if (b[length - 4 + i] != uint8_t(crc >> (8 * i))) return false;
  return true;
}

inline bool fcs_stomped(const std::vector<uint8_t> &b, size_t length) {
  if (length < 4 || length > b.size()) return false;
  uint32_t crc = ~crc32(b.data(), length - 4);
  for (int i = 0; i < 4; i++)
    if (b[length - 4 + i] != uint8_t(crc >> (8 * i))) return false;
  return true;
}

}  // namespace marsala
