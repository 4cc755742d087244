#pragma once

#include <array>
#include <cstdint>
#include <vector>

#include "../../../firmware/src/ptp_slave.h"

namespace rpd {

// what the host gives the firmware in place of the core's bus and MAC
class FirmwarePlatform {
 public:
  virtual ~FirmwarePlatform() = default;
  virtual uint32_t read32(uint32_t address) = 0;
  virtual void write32(uint32_t address, uint32_t value) = 0;
  // returns false if the frame cannot be sent
  virtual bool send_frame(const uint8_t* frame, int length, ptp_ts* timestamp) = 0;
  virtual uint32_t millis() = 0;
};

// the PTP slave firmware, built from the same C source as the core's image
class PtpSlaveFirmware {
 public:
  PtpSlaveFirmware(FirmwarePlatform& platform, const std::array<uint8_t, 6>& mac, uint8_t domain = 0);

  void receive(const std::vector<uint8_t>& frame, const ptp_ts& timestamp);
  void poll();

  const ptp_slave& state() const { return slave_; }
  // for loop runs that change the servo's gains
  ptp_slave& mutable_state() { return slave_; }

 private:
  FirmwarePlatform& platform_;
  ptp_slave slave_;
};

}  // namespace rpd
