#include "host_frames.hpp"

#include <algorithm>
#include <cstdio>
#include <memory>

namespace tb {

// SENDS
size_t HostFramePath::send(int port, unsigned tclass, const std::vector<uint8_t> &frame) {
  std::vector<uint32_t> words((frame.size() + 3) / 4, 0);
  for (size_t i = 0; i < frame.size(); i++) words[i / 4] |= uint32_t(frame[i]) << (8 * (i % 4));

  HostSend s;
  s.port = port;
  s.tclass = tclass;
  s.bytes = frame;
  s.sequence = uint8_t(accepted++);
  s.tick_sent = b.now_tick;
  sends.push_back(s);

  b.write_block(kRegHfTxData, words);
  b.write(kRegHfTxSend, uint32_t(frame.size()) | uint32_t(port) << 12 | tclass << 16);
  return sends.size() - 1;
}

size_t HostFramePath::unanswered() const {
  size_t n = 0;
  for (const HostSend &s : sends) n += !s.recorded;
  return n;
}

// SERVICE
void HostFramePath::service() {
  read_records();
  read_frames();
  b.write(kRegIrqStatus, kIrqHostFrame | kIrqHostStamp);
}

// Records come back in the order of the sends, so a record names the oldest send without one.
void HostFramePath::read_records() {
  b.read(kRegHfTsStatus, 3, [this](const HostResult &r) {
    if (!(r.data[0] & 1)) return;
    uint32_t info = r.data[1];
    size_t index = 0;
    while (index < sends.size() && sends[index].recorded) index++;
    if (index == sends.size()) {
      stray_records++;
    } else {
      HostSend &s = sends[index];
      s.recorded = true;
      s.record_sequence = uint8_t(info);
      s.record_port = int((info >> 8) & 0xF);
      s.lost = (info >> 16) & 1;
      s.stamp = r.data[2];
    }
    b.write(kRegHfTsPop, 1);
    if (index < sends.size() && on_record) on_record(index);
    read_records();
  });
}

void HostFramePath::read_frames() {
  b.read(kRegHfRxStatus, 3, [this](const HostResult &r) {
    if (!(r.data[0] & 1)) return;
    auto received = std::make_shared<HostReceived>();
    unsigned length = r.data[1] & 0x7FF;
    received->port = int((r.data[1] >> 12) & 0xF);
    received->stamp = r.data[2];
    received->tick_read = r.tick_end;
    unsigned words = std::max(1u, (length + 3) / 4);
    b.read(kRegHfRxData, words, [this, received, length](const HostResult &data) {
      for (unsigned i = 0; i < length; i++) received->bytes.push_back(uint8_t(data.data[i / 4] >> (8 * (i % 4))));
      frames.push_back(*received);
      b.write(kRegHfRxPop, 1);
      if (on_frame) on_frame(frames.size() - 1);
      read_frames();
    });
  });
}

uint64_t extend_stamp(const Bench &b, uint32_t stamp, uint64_t near_tick) {
  uint64_t now = b.model.time().ptp_ns(near_tick).value_or(0);
  uint64_t full = (now & ~0xFFFFFFFFull) | stamp;
  if (full > now + 0x80000000ull) full -= 0x100000000ull;
  else if (full + 0x80000000ull < now) full += 0x100000000ull;
  return full;
}

}  // namespace tb
