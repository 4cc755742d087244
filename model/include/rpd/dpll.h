#pragma once

#include <cstdint>
#include <optional>

#include "rpd/ptp_clock.h"
#include "rpd/timebase.h"
#include "rpd/types.h"

namespace rpd {

enum class DpllMode : uint8_t { acquire = 0, track = 1, holdover = 2, recover = 3 };

const char* mode_name(DpllMode mode);

// window 0x0200
struct DpllRegisters {
  uint32_t latency_ns = 4000;
  int32_t cal_ns = 0;
  uint32_t kp = 2684;
  uint32_t ki = 10737;
  uint32_t step_limit = 13744;
  uint32_t early_limit = 12500;
};

struct DpllCapture {
  PtpTime latch;          // t_latch
  SampleTime time;        // T_cap
  uint8_t k = 0;
  bool ptp_valid = false;
  bool ptp_locked = false;
};

// trace record of one capture, trace_dpll[71:0]
struct DpllTrace {
  uint16_t number = 0;        // captures since the sys_clk reset, from 0, wrapping
  DpllMode mode = DpllMode::acquire;
  bool locked = false;
  bool ptp_locked = false;
  int32_t error = 0;          // e in 1/16 ns, 24 bits signed, saturated
  int32_t ratio = 0;          // r - 2^38, 28 bits signed, saturated

  u128 bits() const;
  bool operator==(const DpllTrace& other) const { return bits() == other.bits(); }
  bool operator!=(const DpllTrace& other) const { return !(*this == other); }
};

// e x 5 / 2^31 rounded down, saturated to 24 bits
int32_t trace_error(int64_t error);
// r - 2^38 saturated to 28 bits
int32_t trace_ratio(uint64_t ratio);

// 1588 time of the tx_clk edge that caught the capture toggle: the time read in sys_clk less
// the distance back to that edge, with the fraction of a nanosecond dropped
PtpTime capture_edge_time(const PtpTime& read, uint32_t distance_ns);

// round(2^40 / (64 * slots per capture)), 687195 for 25,000 slots
uint64_t frequency_gain(uint32_t slots_per_capture);

// e = S(t_latch) - k/16 - S(LATENCY_NS + CAL_NS) + 11 - T_cap, signed 88 bits
i128 phase_error(const PtpTime& latch, SampleTime capture_time, uint8_t k,
                 uint32_t latency_ns, int32_t cal_ns);

// 1 us in track and 160 ns in recover, in sample-time units
constexpr i128 kPhaseLoadLimit = i128(25) << (kTimeFracBits - 2);
constexpr i128 kRecoverLoadLimit = i128(1) << kTimeFracBits;
// long-term average with 12 more fraction bits than r
constexpr int kAverageFracBits = 12;
// 64 errors with a mean of 10 ns
constexpr int64_t kLockBlockLimit = int64_t(1) << 42;
constexpr int kLockBlockCaptures = 64;
constexpr int kLockGoodBlocks = 16;
constexpr int kAcquireCaptures = 64;

class Dpll {
 public:
  enum class AcquireState : uint8_t { wait, start, measure, release };
  enum class LoadState : uint8_t { none, load, release };

  explicit Dpll(uint32_t slots_per_capture = kSlotsPerCapture, const DpllRegisters& registers = {});

  // one capture; every capture sends exactly one message
  DpllMessage capture(const DpllCapture& input);
  // TOD_SET or TOD_STEP seen from the 1588 clock; in track or recover with no phase load
  // running the ports are held at once by the returned message
  std::optional<DpllMessage> step_reported();
  // DAC clock return and resets of res_clk or dac_clk; the ratio is kept
  void enter_acquire();
  // the tx_clk side of the capture path was reset or lost its phase, so a capture may be
  // missing; a running acquire starts again
  void capture_path_lost();

  DpllRegisters& registers() { return registers_; }
  const DpllRegisters& registers() const { return registers_; }

  DpllMode mode() const { return mode_; }
  bool locked() const { return locked_; }
  bool held() const { return held_; }
  uint64_t ratio() const { return ratio_; }
  int64_t integral() const { return integral_; }
  uint64_t average() const { return accumulator_ >> kAverageFracBits; }
  int64_t last_error() const { return last_error_; }
  uint64_t phase_loads() const { return phase_loads_; }
  uint64_t captures() const { return captures_; }
  // record of the last capture
  const DpllTrace& trace() const { return trace_; }
  uint64_t frequency_gain() const { return frequency_gain_; }
  AcquireState acquire_state() const { return acquire_state_; }
  LoadState load_state() const { return load_state_; }
  int good_blocks() const { return good_blocks_; }
  uint32_t status_bits() const;

 private:
  DpllMessage message(SampleTime step, bool hold);
  DpllMessage phase_load(i128 error);
  DpllMessage process(const DpllCapture& input, i128 error);
  DpllMessage run_acquire(const DpllCapture& input, i128 error);
  DpllMessage run_locked_modes(const DpllCapture& input, i128 error);
  void filter(int64_t error);
  void judge_lock(int64_t error);
  void clear_lock();
  void add_to_ratio(int64_t delta);

  uint32_t slots_per_capture_;
  uint64_t frequency_gain_;
  DpllRegisters registers_;

  DpllMode mode_ = DpllMode::acquire;
  AcquireState acquire_state_ = AcquireState::wait;
  LoadState load_state_ = LoadState::none;
  uint64_t ratio_ = kRatioNominal;
  int64_t integral_ = int64_t(kRatioNominal);
  uint64_t accumulator_ = kRatioNominal << kAverageFracBits;
  bool tracked_ = false;
  int64_t first_error_ = 0;
  int acquire_count_ = 0;
  bool held_ = true;

  bool locked_ = false;
  int good_blocks_ = 0;
  int block_count_ = 0;
  int64_t block_sum_ = 0;

  int64_t last_error_ = 0;
  uint64_t phase_loads_ = 0;
  uint64_t captures_ = 0;
  DpllTrace trace_;
};

}  // namespace rpd
