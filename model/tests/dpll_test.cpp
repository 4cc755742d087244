#include <cstdio>

#include "rpd/dpll.h"

using namespace rpd;

namespace {

int passed = 0;
int failed = 0;

void check(bool condition, const char* name) {
  std::printf("%s %s\n", condition ? "pass" : "FAIL", name);
  (condition ? passed : failed)++;
}

constexpr uint64_t R = kRatioNominal;
constexpr i128 kSample = i128(1) << 40;
constexpr i128 kLimit = i128(25) << 38;   // 1 us

// a capture whose phase error is exactly e with the default registers
DpllCapture with_error(i128 e, bool valid = true, bool locked = true) {
  DpllCapture input;
  input.latch.sec = 100;
  input.latch.ns = 0;
  input.k = 0;
  input.time = SampleTime(u128(625000000 - 25 + 11) << 40) - from_signed(e);
  input.ptp_valid = valid;
  input.ptp_locked = locked;
  return input;
}

bool is(const DpllMessage& message, uint64_t ratio, i128 step, bool hold) {
  return message.ratio == ratio && message.step == from_signed(step) && message.hold == hold;
}

// acquire with e0 = 0 and e64 = drift, up to the capture that releases the ports
void measure(Dpll& dpll, i128 drift) {
  dpll.capture(with_error(12345));
  dpll.capture(with_error(0));
  for (int i = 0; i < 63; i++)
    dpll.capture(with_error(0));
  dpll.capture(with_error(drift));
}

// acquire from reset, ending in the mode that `locked` selects
Dpll acquired(i128 drift, bool locked = true, uint32_t slots = kSlotsPerCapture) {
  Dpll dpll(slots);
  measure(dpll, drift);
  dpll.capture(with_error(0, true, locked));
  return dpll;
}

}  // namespace

int main() {
  // phase error, worked by hand
  {
    PtpTime latch;
    latch.sec = 1;
    latch.ns = 165;
    // S = 6,250,001 + 5/160 samples, k/16 = 2^36, S(4000) = 25 samples
    SampleTime capture(u128(6250001 - 25 + 11) << 40);
    i128 e = phase_error(latch, capture, 1, 4000, 0);
    check(e == (i128(1) << 35) - (i128(1) << 36), "phase error from a hand-worked capture");
    check(phase_error(latch, capture, 1, 4000, 5) == -(i128(1) << 36), "CAL_NS enters through S()");
    PtpTime zero;
    check(phase_error(zero, SampleTime(u128(11) << 40), 0, 0, -1) == i128(6871947674),
          "S() of a negative count floors toward minus infinity");
    PtpTime wrap;
    wrap.sec = (uint64_t(1) << 48) - 1;
    // (2^48 - 1) * 6,250,000 mod 2^48 = 2^48 - 6,250,000
    check(phase_error(wrap, SampleTime(((u128(1) << 48) - 6250000 + 11) << 40), 0, 0, 0) == 0,
          "seconds times 6,250,000 wrap at 2^48");
  }

  check(frequency_gain(25000) == 687195, "KF for 25,000 slots per capture");
  check(frequency_gain(1000) == 17179869, "KF for 1,000 slots per capture");
  check(frequency_gain(100) == 171798692, "KF for 100 slots per capture");

  // acquire
  {
    Dpll dpll;
    check(is(dpll.capture(with_error(777, false)), R, 0, true), "acquire waits for PTP_VALID with the ports held");
    check(dpll.acquire_state() == Dpll::AcquireState::wait && dpll.phase_loads() == 0, "no phase load before PTP_VALID");
    check(is(dpll.capture(with_error(12345)), R, 12345, true), "first phase load carries all of e");
    check(dpll.phase_loads() == 1, "PHASE_LOADS counts it");
    check(is(dpll.capture(with_error(1000)), R, 0, true), "e0 is taken with the ports held");
    for (int i = 0; i < 63; i++)
      dpll.capture(with_error(-5));
    check(dpll.acquire_state() == Dpll::AcquireState::measure && dpll.ratio() == R, "ratio untouched while measuring");
    // e64 - e0 = 2^40: ((2^40 >>> 12) * 687195) >>> 28 = 687195
    DpllMessage load = dpll.capture(with_error(kSample + 1000));
    check(is(load, R + 687195, kSample + 1000, true), "second phase load with the measured ratio");
    check(dpll.integral() == int64_t(R + 687195) && dpll.average() == R,
          "ri takes the measured ratio and ravg keeps its power-on value");
    check(is(dpll.capture(with_error(99, true, true)), R + 687195, 0, false), "the next capture releases the ports");
    check(dpll.average() == R + 687195, "the release into track restarts ravg at r");
    check(dpll.mode() == DpllMode::track && dpll.phase_loads() == 2 && dpll.captures() == 68, "acquire ends in track");
  }
  {
    Dpll dpll = acquired(-kSample - 1, false);
    // (-2^40 - 1) >>> 12 = -2^28 - 1, times 687195, >>> 28 rounds down to -687196
    check(dpll.ratio() == R - 687196 && dpll.mode() == DpllMode::holdover, "negative drift, acquire ends in holdover");
  }
  {
    Dpll dpll = acquired(kSample, true, 1000);
    check(dpll.ratio() == R + 17179869, "KF follows the capture interval");
  }
  {
    Dpll dpll;
    dpll.capture(with_error(5));
    dpll.capture(with_error(0));
    dpll.capture(with_error(0));
    check(!dpll.step_reported() && dpll.acquire_state() == Dpll::AcquireState::wait, "a step restarts acquire");
    check(is(dpll.capture(with_error(321)), R, 321, true), "acquire loads again after a step");
    dpll.capture(with_error(0, false));
    check(dpll.acquire_state() == Dpll::AcquireState::wait, "loss of PTP_VALID restarts acquire");
  }

  // track filter
  {
    Dpll dpll = acquired(0);
    int64_t ri = dpll.integral();
    // es = 2^20: ri += (2^20 * 10737) >>> 28 = 41, rn = ri + 2684
    check(is(dpll.capture(with_error(i128(1) << 32)), R + 2725, 0, false), "PI update for e = 2^32");
    check(dpll.integral() == ri + 41 && dpll.average() == R, "integral step and ravg below its resolution");
    // es = -2^20: ri += -42 (rounded down), rn = ri - 2684 = R - 1 - 2684, step -5410
    check(is(dpll.capture(with_error(-(i128(1) << 32))), R - 2685, 0, false), "PI update for e = -2^32");
    check(dpll.integral() == ri - 1, "negative integral step rounds down");
    // es = 2^26: ri += 2684, KP term 171776, step clamped to STEP_LIMIT
    check(is(dpll.capture(with_error(i128(1) << 38)), R - 2685 + 13744, 0, false), "step clamped to STEP_LIMIT");
    check(dpll.integral() == ri - 1 + 2684, "integral is not clamped");
    dpll.registers().step_limit = 5;
    check(is(dpll.capture(with_error(i128(1) << 38)), R - 2685 + 13749, 0, false), "STEP_LIMIT register");
  }
  {
    Dpll dpll = acquired(0);
    for (int i = 0; i < 3; i++)
      dpll.capture(with_error(i128(1) << 38));
    // A - (R << 12) goes 13744, 13744 + 27488 - 3 = 41229 and 41229 + 41232 - 10 = 82451
    check(dpll.ratio() == R + 41232 && dpll.average() == R + 20, "ravg keeps 12 fraction bits of A");
  }
  {
    Dpll dpll = acquired(0);
    dpll.capture(with_error(i128(1) << 38));
    // ri = R + 2684 and r = R + 13744; with e = 0 the filter then holds r at ri
    dpll.capture(with_error(0));
    // A - (R << 12) = 13744 + 2684 - 3 = 16425
    check(dpll.ratio() == R + 2684 && dpll.average() == R + 4, "ravg gains on r less than 2^12 LSB away");
    // the recurrence reaches r at the 34,695th update with r = R + 2684
    for (int i = 1; i < 34694; i++)
      dpll.capture(with_error(0));
    bool below = dpll.average() == R + 2683;
    dpll.capture(with_error(0));
    check(below && dpll.average() == R + 2684 && dpll.ratio() == R + 2684, "ravg settles on r exactly");
  }

  // phase load in track
  {
    Dpll dpll = acquired(0);
    DpllMessage filtered = dpll.capture(with_error(kLimit));
    check(is(filtered, dpll.ratio(), 0, false) && dpll.ratio() == R + 13744, "exactly 1 us goes through the filter");
    uint64_t r = dpll.ratio();
    uint64_t loads = dpll.phase_loads();
    check(is(dpll.capture(with_error(-kLimit - 1)), r, 0, true), "above 1 us holds the ports at once");
    check(is(dpll.capture(with_error(77777)), r, 77777, true), "the next capture is loaded");
    check(is(dpll.capture(with_error(5)), r, 0, false), "the capture after that releases the ports");
    check(dpll.phase_loads() == loads + 1 && dpll.ratio() == r, "no filter update during a phase load");

    auto held = dpll.step_reported();
    check(held && is(*held, r, 0, true), "a reported step holds the ports at once");
    check(!dpll.step_reported(), "a second step before the load adds no message");
    check(is(dpll.capture(with_error(-4242, true, false)), r, -4242, true), "the load runs before PTP loss is seen");
    check(is(dpll.capture(with_error(0, true, false)), r, 0, false), "release");
    dpll.capture(with_error(0, true, false));
    check(dpll.mode() == DpllMode::holdover, "then holdover");
    check(!dpll.step_reported(), "no phase load in holdover");
  }

  // holdover, recover and lock
  {
    Dpll dpll = acquired(0);
    for (int i = 0; i < 4; i++)
      dpll.capture(with_error(i128(1) << 38));
    uint64_t average = dpll.average();
    // A - (R << 12) = 82451 + 54976 - 20 = 137407
    check(dpll.ratio() == R + 4 * 13744 && average == R + 33, "ratio pulled away from ravg");
    check(is(dpll.capture(with_error(kSample * 100, true, false)), R + 3 * 13744, 0, false),
          "holdover slews toward ravg by STEP_LIMIT and ignores e");
    dpll.capture(with_error(0, true, false));
    dpll.capture(with_error(0, true, false));
    check(dpll.ratio() == R + 13744 + 0, "three holdover updates");
    dpll.capture(with_error(0, true, false));
    check(dpll.ratio() == average && dpll.mode() == DpllMode::holdover, "held at ravg");
    check(is(dpll.capture(with_error(0, true, false)), average, 0, false), "and stays there");

    check(is(dpll.capture(with_error(i128(1) << 32)), average + 2725, 0, false),
          "recover starts from ri = r and filters the same capture");
    check(dpll.mode() == DpllMode::recover, "recover");
    // the recover entry capture is the first of block 0; every error is just below 10 ns
    uint64_t before = dpll.average();
    for (int i = 1; i < 16 * 64; i++) {
      if (i == 16 * 64 - 1)
        check(!dpll.locked() && dpll.mode() == DpllMode::recover, "no lock before the 16th good block");
      dpll.capture(with_error((i128(1) << 36) - 1));
    }
    check(dpll.locked() && dpll.mode() == DpllMode::track, "lock after 16 good blocks, recover becomes track");
    check(dpll.average() == before, "ravg does not follow recover updates");
    for (int i = 0; i < 64; i++)
      dpll.capture(with_error(i128(1) << 36));
    check(!dpll.locked() && dpll.mode() == DpllMode::track, "a block summing to exactly 2^42 clears lock");
  }

  // phase load in recover
  {
    Dpll dpll = acquired(0);
    dpll.capture(with_error(0, true, false));
    check(is(dpll.capture(with_error(kSample + 1)), R, 0, true) && dpll.mode() == DpllMode::recover,
          "recover holds the ports above 2^40 (160 ns)");
    check(is(dpll.capture(with_error(-777)), R, -777, true), "recover loads the next capture");
    check(is(dpll.capture(with_error(i128(1) << 32)), R, 0, false) && dpll.integral() == int64_t(R),
          "and releases at the capture after it without a filter update");
    // es = 2^28: ri += 10737, KP term 687104, step clamped to STEP_LIMIT
    check(is(dpll.capture(with_error(kSample)), R + 13744, 0, false) && dpll.integral() == int64_t(R + 10737),
          "exactly 2^40 goes through the recover filter");
    check(is(dpll.capture(with_error(-kSample - 1)), R + 13744, 0, true) && dpll.mode() == DpllMode::recover,
          "below -2^40 recover holds the ports");
  }

  // long-term average across acquire
  {
    Dpll dpll;
    measure(dpll, kSample);
    bool kept = dpll.average() == R;
    dpll.capture(with_error(0, true, false));
    check(kept && dpll.mode() == DpllMode::holdover && dpll.average() == R + 687195,
          "acquire into holdover from reset restarts ravg at the release");
  }
  {
    Dpll dpll = acquired(0);
    for (int i = 0; i < 4; i++)
      dpll.capture(with_error(i128(1) << 38));
    dpll.enter_acquire();
    // r = R + 54976 + 687195 = R + 742171
    measure(dpll, kSample);
    dpll.capture(with_error(0, true, false));
    check(dpll.mode() == DpllMode::holdover && dpll.ratio() == R + 742171 && dpll.average() == R + 33,
          "acquire into holdover after track keeps ravg");
    check(is(dpll.capture(with_error(0, true, false)), R + 742171 - 13744, 0, false),
          "holdover slews from the measured ratio toward the kept ravg");
  }
  {
    Dpll dpll = acquired(0);
    for (int i = 0; i < 4; i++)
      dpll.capture(with_error(i128(1) << 38));
    dpll.enter_acquire();
    measure(dpll, kSample);
    bool kept = dpll.average() == R + 33;
    dpll.capture(with_error(0));
    check(kept && dpll.mode() == DpllMode::track && dpll.average() == R + 742171,
          "acquire into track restarts ravg at the release");
  }
  {
    Dpll dpll = acquired(kSample, false);
    // recover updates are no track updates
    for (int i = 0; i < 3; i++)
      dpll.capture(with_error(i128(1) << 32));
    bool recovering = dpll.mode() == DpllMode::recover && dpll.average() == R + 687195;
    uint64_t r = dpll.ratio();
    dpll.enter_acquire();
    measure(dpll, kSample);
    bool kept = dpll.average() == R + 687195;
    dpll.capture(with_error(0, true, false));
    check(recovering && kept && dpll.mode() == DpllMode::holdover && dpll.average() == r + 687195,
          "without a track update since reset acquire into holdover restarts ravg");
  }

  // reset paths
  {
    Dpll dpll = acquired(kSample);
    uint64_t r = dpll.ratio();
    dpll.enter_acquire();
    check(dpll.mode() == DpllMode::acquire && dpll.ratio() == r && !dpll.locked(), "acquire keeps the ratio");
    check(is(dpll.capture(with_error(9)), r, 9, true), "and loads phase at its first capture");
  }

  // lost capture path
  {
    Dpll dpll;
    dpll.capture(with_error(12345));
    dpll.capture(with_error(0));
    for (int i = 0; i < 10; i++)
      dpll.capture(with_error(0));
    dpll.capture_path_lost();
    check(dpll.acquire_state() == Dpll::AcquireState::wait && dpll.phase_loads() == 1,
          "a lost capture path restarts the acquire measurement");
    check(is(dpll.capture(with_error(55)), R, 55, true), "acquire loads again after a lost capture path");
    Dpll tracking = acquired(0);
    uint64_t r = tracking.ratio();
    tracking.capture_path_lost();
    check(tracking.mode() == DpllMode::track && tracking.load_state() == Dpll::LoadState::none &&
              is(tracking.capture(with_error(0)), r, 0, false),
          "a lost capture path leaves track alone");
  }

  // 1588 time of the catching tx_clk edge
  {
    PtpTime read;
    read.sec = 7;
    read.ns = 100;
    read.frac = 0x80000000u;
    PtpTime edge = capture_edge_time(read, 44);
    check(edge.sec == 7 && edge.ns == 56 && edge.frac == 0, "edge time 44 ns before the read, fraction dropped");
    read.ns = 40;
    edge = capture_edge_time(read, 56);
    check(edge.sec == 6 && edge.ns == 999999984, "edge time borrows a second");
    read.sec = 0;
    edge = capture_edge_time(read, 56);
    check(edge.sec == (uint64_t(1) << 48) - 1 && edge.ns == 999999984, "edge time wraps the 48-bit seconds");
  }

  // trace record
  {
    check(trace_error(429496729) == 0 && trace_error(429496730) == 1 && trace_error(int64_t(1) << 31) == 5 &&
              trace_error(-1) == -1,
          "trace error is e x 5 / 2^31 rounded down");
    check(trace_error(int64_t(1) << 40) == 2560, "one sample of error is 2,560 sixteenths of a ns");
    check(trace_error(int64_t(0x7FFFFF) << 31) == 0x7FFFFF && trace_error(int64_t(0x800000) << 31) == 0x7FFFFF &&
              trace_error(-(int64_t(0x800001) << 31)) == -0x800000,
          "trace error saturates at 24 bits");
    check(trace_ratio(R + 27487791) == 27487791 && trace_ratio(R - 27487791) == -27487791,
          "trace ratio at +-100 ppm");
    check(trace_ratio(R + 0x8000000) == 0x7FFFFFF && trace_ratio(0) == -0x8000000,
          "trace ratio saturates at 28 bits");

    Dpll dpll;
    dpll.capture(with_error(3 * kSample, true, false));
    DpllTrace first = dpll.trace();
    check(first.number == 0 && first.mode == DpllMode::acquire && !first.ptp_locked && first.error == 7680,
          "first record is number 0 with its error and PTP_LOCKED");
    check(first.bits() == ((u128(0) << 56) | (u128(0) << 54) | (u128(7680) << 28) | u128(0)),
          "record bits of the first capture");
    Dpll tracked = acquired(0);
    tracked.capture(with_error(-kSample));
    DpllTrace record = tracked.trace();
    u128 expected = u128(67) << 56 | u128(1) << 54 | u128(1) << 52 | u128(uint32_t(-2560) & 0xFFFFFF) << 28 |
                    u128(uint32_t(trace_ratio(tracked.ratio())) & 0xFFFFFFF);
    check(record.number == 67 && record.mode == DpllMode::track && record.ptp_locked && record.bits() == expected,
          "record of a track capture, mode in 55:54 and PTP_LOCKED in 52");
    check(tracked.ratio() < R && record.ratio < 0, "ratio field is signed");
    for (int i = 0; i < 65536; i++)
      tracked.capture(with_error(0));
    check(tracked.trace().number == 67, "capture number wraps at 2^16");
  }

  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
