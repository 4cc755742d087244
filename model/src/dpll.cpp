#include "rpd/dpll.h"

namespace rpd {

namespace {

constexpr uint64_t kRatioMask = (uint64_t(1) << kRatioBits) - 1;
constexpr uint64_t kAverageMask = (uint64_t(1) << (kRatioBits + kAverageFracBits)) - 1;

int64_t clamp(int64_t value, int64_t low, int64_t high) {
  return value < low ? low : value > high ? high : value;
}

i128 magnitude(i128 value) { return value < 0 ? -value : value; }

}  // namespace

const char* mode_name(DpllMode mode) {
  switch (mode) {
    case DpllMode::acquire: return "acquire";
    case DpllMode::track: return "track";
    case DpllMode::holdover: return "holdover";
    case DpllMode::recover: return "recover";
  }
  return "?";
}

u128 DpllTrace::bits() const {
  return u128(number) << 56 | u128(uint8_t(mode) & 3) << 54 | u128(locked) << 53 | u128(ptp_locked) << 52 |
         u128(uint32_t(error) & 0xFFFFFF) << 28 | u128(uint32_t(ratio) & 0xFFFFFFF);
}

int32_t trace_error(int64_t error) {
  i128 sixteenths = (i128(error) * 5) >> 31;
  return int32_t(sixteenths > 0x7FFFFF ? 0x7FFFFF : sixteenths < -0x800000 ? -0x800000 : sixteenths);
}

int32_t trace_ratio(uint64_t ratio) {
  int64_t offset = int64_t(ratio) - int64_t(kRatioNominal);
  return int32_t(clamp(offset, -0x8000000, 0x7FFFFFF));
}

PtpTime capture_edge_time(const PtpTime& read, uint32_t distance_ns) {
  PtpTime edge;
  edge.sec = read.sec;
  edge.ns = read.ns;
  if (edge.ns < distance_ns) {
    edge.ns += kNsPerSecond;
    edge.sec = (edge.sec - 1) & ((uint64_t(1) << 48) - 1);
  }
  edge.ns -= distance_ns;
  return edge;
}

uint64_t frequency_gain(uint32_t slots_per_capture) {
  u128 denominator = u128(kAcquireCaptures) * slots_per_capture;
  return uint64_t(((u128(1) << 41) + denominator) / (2 * denominator));
}

i128 phase_error(const PtpTime& latch, SampleTime capture_time, uint8_t k,
                 uint32_t latency_ns, int32_t cal_ns) {
  SampleTime latched = SampleTime::from_1588(latch.sec, latch.ns);
  SampleTime dither(u128(k & 3) << (kTimeFracBits - 4));
  SampleTime offset = SampleTime::from_ns(i128(latency_ns) + cal_ns);
  SampleTime delay = SampleTime::from_samples(kGroupDelay);
  return diff(latched - dither - offset + delay, capture_time);
}

Dpll::Dpll(uint32_t slots_per_capture, const DpllRegisters& registers)
    : slots_per_capture_(slots_per_capture),
      frequency_gain_(rpd::frequency_gain(slots_per_capture)),
      registers_(registers) {}

uint32_t Dpll::status_bits() const {
  return uint32_t(mode_) | (locked_ ? 1u << 2 : 0) | (held_ ? 1u << 5 : 0);
}

DpllMessage Dpll::message(SampleTime step, bool hold) {
  held_ = hold;
  DpllMessage result;
  result.ratio = ratio_;
  result.step = step;
  result.hold = hold;
  return result;
}

DpllMessage Dpll::phase_load(i128 error) {
  phase_loads_++;
  return message(from_signed(error), true);
}

void Dpll::clear_lock() {
  locked_ = false;
  good_blocks_ = 0;
  block_count_ = 0;
  block_sum_ = 0;
}

void Dpll::add_to_ratio(int64_t delta) { ratio_ = (ratio_ + uint64_t(delta)) & kRatioMask; }

void Dpll::enter_acquire() {
  mode_ = DpllMode::acquire;
  acquire_state_ = AcquireState::wait;
  load_state_ = LoadState::none;
  held_ = true;
  clear_lock();
}

void Dpll::capture_path_lost() {
  if (mode_ == DpllMode::acquire)
    acquire_state_ = AcquireState::wait;
}

std::optional<DpllMessage> Dpll::step_reported() {
  switch (mode_) {
    case DpllMode::acquire:
      if (acquire_state_ != AcquireState::wait)
        acquire_state_ = AcquireState::wait;
      return std::nullopt;
    case DpllMode::holdover:
      return std::nullopt;
    case DpllMode::track:
    case DpllMode::recover:
      break;
  }
  clear_lock();
  if (load_state_ == LoadState::none) {
    load_state_ = LoadState::load;
    return message(SampleTime(), true);
  }
  load_state_ = LoadState::load;
  return std::nullopt;
}

DpllMessage Dpll::capture(const DpllCapture& input) {
  captures_++;
  i128 error = phase_error(input.latch, input.time, input.k, registers_.latency_ns, registers_.cal_ns);
  last_error_ = int64_t(error);
  DpllMessage result = process(input, error);

  trace_.number = uint16_t(captures_ - 1);
  trace_.mode = mode_;
  trace_.locked = locked_;
  trace_.ptp_locked = input.ptp_locked;
  trace_.error = trace_error(last_error_);
  trace_.ratio = trace_ratio(ratio_);
  return result;
}

DpllMessage Dpll::process(const DpllCapture& input, i128 error) {
  if (mode_ == DpllMode::acquire)
    return run_acquire(input, error);
  return run_locked_modes(input, error);
}

DpllMessage Dpll::run_acquire(const DpllCapture& input, i128 error) {
  if (!input.ptp_valid) {
    acquire_state_ = AcquireState::wait;
    return message(SampleTime(), true);
  }

  switch (acquire_state_) {
    case AcquireState::wait:
      acquire_state_ = AcquireState::start;
      return phase_load(error);

    case AcquireState::start:
      first_error_ = int64_t(error);
      acquire_count_ = 0;
      acquire_state_ = AcquireState::measure;
      return message(SampleTime(), true);

    case AcquireState::measure: {
      if (++acquire_count_ < kAcquireCaptures)
        return message(SampleTime(), true);
      int64_t drift = int64_t(uint64_t(int64_t(error)) - uint64_t(first_error_));
      i128 product = i128(drift >> 12) * i128(frequency_gain_);
      add_to_ratio(int64_t(product >> 28));
      integral_ = int64_t(ratio_);
      acquire_state_ = AcquireState::release;
      return phase_load(error);
    }

    case AcquireState::release:
      break;
  }

  acquire_state_ = AcquireState::wait;
  mode_ = input.ptp_locked ? DpllMode::track : DpllMode::holdover;
  clear_lock();

  // acquire into holdover keeps an average that track has built, because this measurement
  // was taken against an undisciplined 1588 clock
  if (mode_ == DpllMode::track || !tracked_)
    accumulator_ = ratio_ << kAverageFracBits;
  return message(SampleTime(), false);
}

DpllMessage Dpll::run_locked_modes(const DpllCapture& input, i128 error) {
  // a phase load runs to its end before PTP state is looked at
  if (load_state_ == LoadState::load) {
    load_state_ = LoadState::release;
    return phase_load(error);
  }
  if (load_state_ == LoadState::release) {
    load_state_ = LoadState::none;
    return message(SampleTime(), false);
  }

  if (mode_ != DpllMode::holdover && !input.ptp_locked) {
    mode_ = DpllMode::holdover;
    clear_lock();
  } else if (mode_ == DpllMode::holdover && input.ptp_locked) {
    mode_ = DpllMode::recover;
    integral_ = int64_t(ratio_);
    clear_lock();
  }

  if (mode_ == DpllMode::holdover) {
    int64_t limit = registers_.step_limit;
    add_to_ratio(clamp(int64_t(average()) - int64_t(ratio_), -limit, limit));
    return message(SampleTime(), false);
  }

  i128 load_limit = mode_ == DpllMode::recover ? kRecoverLoadLimit : kPhaseLoadLimit;
  if (magnitude(error) > load_limit) {
    load_state_ = LoadState::load;
    clear_lock();
    return message(SampleTime(), true);
  }

  filter(int64_t(error));
  if (mode_ == DpllMode::track) {
    accumulator_ = (accumulator_ + ratio_ - (accumulator_ >> kAverageFracBits)) & kAverageMask;
    tracked_ = true;
  }
  judge_lock(int64_t(error));
  if (mode_ == DpllMode::recover && locked_)
    mode_ = DpllMode::track;
  return message(SampleTime(), false);
}

void Dpll::filter(int64_t error) {
  int64_t scaled = clamp(error >> 12, INT32_MIN, INT32_MAX);
  integral_ += (scaled * int64_t(registers_.ki)) >> 28;
  int64_t target = integral_ + ((scaled * int64_t(registers_.kp)) >> 20);
  int64_t limit = registers_.step_limit;
  add_to_ratio(clamp(target - int64_t(ratio_), -limit, limit));
}

void Dpll::judge_lock(int64_t error) {
  block_sum_ += error;
  if (++block_count_ < kLockBlockCaptures)
    return;
  bool good = (block_sum_ < 0 ? -block_sum_ : block_sum_) < kLockBlockLimit;
  block_count_ = 0;
  block_sum_ = 0;
  if (!good) {
    good_blocks_ = 0;
    locked_ = false;
    return;
  }
  if (good_blocks_ < kLockGoodBlocks)
    good_blocks_++;
  if (good_blocks_ >= kLockGoodBlocks)
    locked_ = true;
}

}  // namespace rpd
