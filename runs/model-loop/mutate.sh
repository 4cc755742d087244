#!/bin/sh
# Plants one fault at a time in a copy of model/ and firmware/ and requires a named check to
# fail on it. Usage: runs/model-loop/mutate.sh [build folder]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/timing-model/mutants}
rm -rf "$work"
mkdir -p "$work"
cp -r "$root/model" "$root/firmware" "$work/"
mkdir -p "$work/rtl"
cp -r "$root/rtl/coeff" "$work/rtl/" 2>/dev/null
cmake -S "$work/model" -B "$work/build" -DCMAKE_BUILD_TYPE=Release > "$work/cmake.log" || exit 1
make -C "$work/build" -j2 > "$work/make.log" 2>&1 || { echo "FAIL: clean copy does not build"; exit 1; }

caught=0
missed=0
units="ptp_clock_test timebase_test dpll_test loop_firmware_test servo_lock_test"
for unit in $units; do
  (cd "$work/build" && ./$unit) | sed -n 's/^pass //p' | sed "s/^/$unit: /" >> "$work/unit_checks"
done
: > "$work/unit_failures"

# every unit check that fails under any fault is recorded
record_units() {
  for unit in $units; do
    (cd "$work/build" && timeout 60 ./$unit) | sed -n 's/^FAIL //p' | sed "s/^/$unit: /" >> "$work/unit_failures"
  done
  true
}

# mutant NAME FILE SED-EXPRESSION COMMAND PATTERN
mutant() {
  name=$1 file=$work/$2 expression=$3 command=$4 pattern=$5
  cp "$file" "$file.orig"
  sed -i "$expression" "$file"
  if cmp -s "$file" "$file.orig"; then
    echo "MISSED $name: the expression changed nothing"
    missed=$((missed + 1))
  elif ! make -C "$work/build" -j2 > "$work/$name.make.log" 2>&1; then
    echo "MISSED $name: does not build"
    missed=$((missed + 1))
  elif (cd "$work/build" && timeout 300 sh -c "$command" > "$work/$name.log" 2>&1; true) &&
       record_units &&
       grep -q -- "$pattern" "$work/$name.log"; then
    echo "caught $name: $(grep -m1 -- "$pattern" "$work/$name.log")"
    caught=$((caught + 1))
  else
    echo "MISSED $name"
    missed=$((missed + 1))
  fi
  mv "$file.orig" "$file"
  touch "$file"
}

mutant step-borrow model/src/ptp_clock.cpp 's/    carry = -1;/    carry = 0;/' \
  ./ptp_clock_test "FAIL TOD_STEP with a borrow"
mutant increment model/src/ptp_clock.cpp 's/int64_t(kSysClockNs) << 32/int64_t(kSysClockNs + 1) << 32/' \
  ./ptp_clock_test "FAIL one cycle adds 20 ns"
mutant lfsr-tap model/include/rpd/timebase.h 's/(value >> 3) ^ (value >> 5)/(value >> 3) ^ (value >> 4)/' \
  ./timebase_test "FAIL LFSR sequence"
mutant slot-wrap model/src/timebase.cpp 's/  until_capture_ = slots_per_capture_;/  until_capture_ = (uint64_t(1) << 32) - slot_count_ < slots_per_capture_ ? (uint64_t(1) << 32) - slot_count_ : slots_per_capture_;/' \
  ./timebase_test "FAIL the interval across the wrap"
mutant kf-floor model/src/dpll.cpp 's/((u128(1) << 41) + denominator) \/ (2 \* denominator)/(u128(1) << 40) \/ denominator/' \
  ./dpll_test "FAIL KF for 25,000"
mutant lock-bound model/src/dpll.cpp 's/ < kLockBlockLimit;/ <= kLockBlockLimit;/' \
  ./dpll_test "FAIL a block summing to exactly"
mutant load-bound model/src/dpll.cpp 's/  if (magnitude(error) > load_limit) {/  if (magnitude(error) >= load_limit) {/' \
  ./dpll_test "FAIL exactly 1 us"
mutant holdover-jump model/src/dpll.cpp 's/add_to_ratio(clamp(int64_t(average()) - int64_t(ratio_), -limit, limit));/ratio_ = average();/' \
  ./dpll_test "FAIL holdover slews toward ravg"
mutant filter-clamp model/src/dpll.cpp 's/add_to_ratio(clamp(target - int64_t(ratio_), -limit, limit));/add_to_ratio(target - int64_t(ratio_));/' \
  "./loop --short --r7-between" "FAIL ratio change per update"
mutant holdover-load model/src/dpll.cpp 's/  if (mode_ == DpllMode::holdover) {/  if (mode_ == DpllMode::holdover \&\& magnitude(error) <= kPhaseLoadLimit) {/' \
  "./loop --short --holdover" "FAIL no phase load in holdover"
mutant acquire-track model/src/dpll.cpp 's/mode_ = input.ptp_locked ? DpllMode::track : DpllMode::holdover;/mode_ = DpllMode::track;/' \
  "./loop --short --r2" "FAIL acquire completes into holdover"
mutant never-lock model/include/rpd/dpll.h 's/constexpr int64_t kLockBlockLimit = int64_t(1) << 42;/constexpr int64_t kLockBlockLimit = int64_t(1) << 30;/' \
  "./loop --short --r7-between" "FAIL DPLL lock within 60 s"
mutant calibration model/src/loop.cpp 's/constexpr int kCalNs = 4;/constexpr int kCalNs = 54;/' \
  "./loop --short --r7-standing" "FAIL launch error under 40 ns"
mutant phase-check model/src/loop.cpp 's/stream_phase_ += SampleTime(u128(ratio)) + step;/stream_phase_ += SampleTime(u128(ratio) + (stream_slots == 1000)) + step;/' \
  "./loop --short --r3" "FAIL port phase equals"
mutant seam-check model/src/loop.cpp 's/    if (distance < 0 || distance >= i128(ratio))/    if (distance < 0 || distance >= i128(ratio) - 100000)/' \
  "./loop --short --r3" "FAIL run-on bursts"
mutant seam-half model/src/loop.cpp 's/    if (distance < 0 || distance >= i128(ratio))/    if (distance < 0 || distance >= i128(ratio) \/ 2)/' \
  "./loop --short --r3" "FAIL run-on bursts"
mutant no-resync firmware/src/servo.h 's/#define SERVO_STEP_THRESHOLD_NS   10000/#define SERVO_STEP_THRESHOLD_NS   100000000/' \
  ./servo_lock_test "FAIL an offset above 10 us in tracking is stepped"
mutant servo-sign firmware/src/servo.c 's/servo->rate = limit_rate(-((servo->integral_q16 + servo->kp_q16 \* offset) >> 16));/servo->rate = limit_rate(-((servo->integral_q16 - servo->kp_q16 * offset) >> 16));/' \
  ./loop_firmware_test "FAIL PI and drift update"
mutant correction firmware/src/ptp_msg.c 's/get32(p + 8) << 32) | get32(p + 12)/get32(p + 8) << 32) | get32(p + 16)/' \
  ./loop_firmware_test "FAIL Sync header fields"
mutant relock model/src/loop.cpp 's/t < scenario_.outage_end);/t < scenario_.outage_end + 1000);/' \
  "./loop --lock" "FAIL lock again after PTP returns"
mutant no-step firmware/src/ptp_slave.c 's/  if (action == SERVO_STEP)/  if (0)/; s/  else if (action == SERVO_SET)/  else if (0)/' \
  "./loop --short --r1" "FAIL boot step"
mutant no-load model/src/dpll.cpp 's/  return message(from_signed(error), true);/  return message(SampleTime(), true);/' \
  "./loop --short --r1" "FAIL phase load and relaunch after boot"
mutant no-restart model/src/loop.cpp 's/constexpr Real kDacRestartDelay = 100e-6L;/constexpr Real kDacRestartDelay = 100.0L;/' \
  "./loop --short --r2" "FAIL ports relaunch without host action"
mutant no-restart-timebase model/src/loop.cpp 's/constexpr Real kDacRestartDelay = 100e-6L;/constexpr Real kDacRestartDelay = 100.0L;/' \
  "./loop --short --r2" "FAIL timebase restarts"
mutant holdover-held model/src/dpll.cpp '/  if (mode_ == DpllMode::holdover) {/,/return message/s/return message(SampleTime(), false);/return message(SampleTime(), true);/' \
  "./loop --short --holdover" "FAIL ports never held in holdover"
mutant holdover-dark model/src/dpll.cpp '/  if (mode_ == DpllMode::holdover) {/,/return message/s/return message(SampleTime(), false);/return message(SampleTime(), true);/' \
  "./loop --short --holdover" "FAIL outputs keep running"
mutant holdover-leaves model/src/dpll.cpp 's/  } else if (mode_ == DpllMode::holdover \&\& input.ptp_locked) {/  } else if (mode_ == DpllMode::holdover) {/' \
  "./loop --short --holdover" "FAIL DPLL stays in holdover"
mutant r2-leaves model/src/dpll.cpp 's/  } else if (mode_ == DpllMode::holdover \&\& input.ptp_locked) {/  } else if (mode_ == DpllMode::holdover) {/' \
  "./loop --short --r2" "FAIL DPLL stays in holdover after the relaunch"
mutant stream-held model/include/rpd/dpll.h 's/kPhaseLoadLimit = i128(25) << (kTimeFracBits - 2);/kPhaseLoadLimit = i128(25) << (kTimeFracBits - 10);/' \
  "./loop --short --r3" "FAIL stream ran its whole length"
mutant stream-loads model/include/rpd/dpll.h 's/kPhaseLoadLimit = i128(25) << (kTimeFracBits - 2);/kPhaseLoadLimit = i128(25) << (kTimeFracBits - 10);/' \
  "./loop --short --r3" "FAIL no phase load during the stream"
mutant stream-launch model/src/loop.cpp 's/constexpr int kCalNs = 4;/constexpr int kCalNs = 54;/' \
  "./loop --short --r3" "FAIL launch error under 40 ns during the stream"
mutant relock-launch model/src/loop.cpp 's/constexpr int kCalNs = 4;/constexpr int kCalNs = 54;/' \
  "./loop --lock" "FAIL launch error under 40 ns after relock"
mutant r1-relock model/include/rpd/dpll.h 's/constexpr int64_t kLockBlockLimit = int64_t(1) << 42;/constexpr int64_t kLockBlockLimit = int64_t(1) << 30;/' \
  "./loop --short --r1" "FAIL lock again within 60 s of the return"
mutant r1-relaunch model/src/dpll.cpp 's/  if (magnitude(error) > load_limit) {/  if (magnitude(error) > load_limit * 100000) {/' \
  "./loop --short --r1" "FAIL phase load and relaunch after the return"
mutant tx-latency model/src/loop.cpp 's/constexpr int kTxStampLatencyNs = 21;/constexpr int kTxStampLatencyNs = 27;/' \
  ./loop_offset_test "FAIL standing offset"
mutant tx-rotation model/src/loop.cpp 's/    transmit_rotation_ = (transmit_rotation_ + 1) % 5;/    transmit_rotation_ = 0;/' \
  ./loop_offset_test "FAIL standing offset"

# faults aimed at single unit checks
unit_mutant() {
  mutant "$1" "$2" "$3" "./$4" "FAIL $5"
}
unit_mutant set-count model/src/ptp_clock.cpp '/void PtpClock::tick_with_set/,/^}/s/  steps_++;//' ptp_clock_test "TOD_SET and TOD_STEP are counted"
unit_mutant set-flag model/src/ptp_clock.cpp '/void PtpClock::tick_with_set/,/^}/s/  step_flag_ = true;//' ptp_clock_test "TOD_SET is reported as a step"
unit_mutant step-flag model/src/ptp_clock.cpp '/void PtpClock::tick_with_step/,/^}/s/  step_flag_ = true;//' ptp_clock_test "TOD_STEP is reported as a step"
unit_mutant flag-sticks model/src/ptp_clock.cpp 's/  step_flag_ = false;/  step_flag_ = flag;/' ptp_clock_test "a step is reported once"
unit_mutant set-seconds model/src/ptp_clock.cpp 's/  time_.sec = sec \& kSecondsMask;/  time_.sec = sec \& 0xffffffffull;/' ptp_clock_test "TOD_SET loads seconds"
unit_mutant set-at-once model/src/ptp_clock.cpp 's/      pending_ctrl_ = value \& (kCtrlSet | kCtrlStep);/      pending_ctrl_ = value \& kCtrlStep;\n      if (value \& kCtrlSet)\n        tick_with_set(snapshot_sec_, snapshot_ns_);/' ptp_clock_test "TOD_SET waits for the next cycle"
unit_mutant tick-rate model/src/ptp_clock.cpp 's/^void PtpClock::tick() { advance(1); }/void PtpClock::tick() { add_units(u128(kSysClockNs) << 32); }/' ptp_clock_test "advance(n) equals n cycles"
unit_mutant reset-hold model/src/timebase.cpp '/void Timebase::reset()/,/^}/s/  hold_ = true;/  hold_ = false;/' timebase_test "reset state"
unit_mutant slot-add model/src/timebase.cpp 's/  time_ += SampleTime(u128(ratio_)) + step;/  time_ += SampleTime(u128(ratio_) + 1) + step;/' timebase_test "one slot adds r"
unit_mutant old-ratio model/src/timebase.cpp '/void Timebase::next/,/^}/{s/    ratio_ = message->ratio \& kRatioMask;/    next_ratio = message->ratio \& kRatioMask;/;s/  time_ += SampleTime(u128(ratio_)) + step;/  time_ += SampleTime(u128(ratio_)) + step;\n  ratio_ = next_ratio;/;s/  SampleTime step;/  SampleTime step;\n  uint64_t next_ratio = ratio_;/}' timebase_test "a message applies its ratio"
unit_mutant unsigned-step model/src/timebase.cpp 's/    step = message->step;/    step = SampleTime(message->step.raw() \& ((u128(1) << 80) - 1));/' timebase_test "a negative step and the new ratio"
unit_mutant capture-late model/src/timebase.cpp '/void Timebase::reset()/,/^}/s/  slot_count_ = 0;/  slot_count_ = 1;/' timebase_test "no capture before slot 25000"
unit_mutant capture-time model/src/timebase.cpp 's/  capture_time_ = time_;/  capture_time_ = time_ + SampleTime(u128(ratio_));/' timebase_test "capture at slot 25000 holds T"
unit_mutant capture-early model/src/timebase.cpp 's/  capture_k_ = uint8_t(lfsr_ \& 3);/  capture_k_ = uint8_t(lfsr_ \& 3);\n  until_capture_ += captures_ == 1;/' timebase_test "next capture 25000 slots on"
unit_mutant advance-time model/src/timebase.cpp 's/    time_ += SampleTime(u128(ratio_) \* run);/    time_ += SampleTime(u128(ratio_) * run + (run > 1));/' timebase_test "advance(n) equals n slots"
unit_mutant advance-count model/src/timebase.cpp 's/    slot_count_ = uint32_t(slot_count_ + run);/    slot_count_ = uint32_t(slot_count_ + run - (run > 10000));/' timebase_test "slot count before the last capture"
unit_mutant advance-capture model/src/timebase.cpp '/void Timebase::advance/,/^}/s/      take_capture();/      until_capture_ = slots_per_capture_;/' timebase_test "capture at slot count 7,704"
unit_mutant acquire-step model/src/dpll.cpp 's/      if (acquire_state_ != AcquireState::wait)/      if (acquire_state_ == AcquireState::release)/' dpll_test "a step restarts acquire"
unit_mutant acquire-holdover model/src/dpll.cpp 's/  mode_ = input.ptp_locked ? DpllMode::track : DpllMode::holdover;/  mode_ = DpllMode::holdover;/' dpll_test "acquire ends in track"
unit_mutant acquire-nominal model/src/dpll.cpp '/void Dpll::enter_acquire/,/^}/s/  held_ = true;/  held_ = true;\n  ratio_ = kRatioNominal;/' dpll_test "acquire keeps the ratio"
unit_mutant wait-released model/src/dpll.cpp '/  if (!input.ptp_valid) {/,/  }/s/    return message(SampleTime(), true);/    return message(SampleTime(), false);/' dpll_test "acquire waits for PTP_VALID with the ports held"
unit_mutant start-released model/src/dpll.cpp '/    case AcquireState::start:/,/return/s/      return message(SampleTime(), true);/      return message(SampleTime(), false);/' dpll_test "e0 is taken with the ports held"
unit_mutant average-shift model/src/dpll.cpp 's/(accumulator_ >> kAverageFracBits)) \& kAverageMask/(accumulator_ >> 11)) \& kAverageMask/' dpll_test "integral step and ravg below its resolution"
unit_mutant valid-sticky model/src/dpll.cpp '/  if (!input.ptp_valid) {/,/  }/s/    acquire_state_ = AcquireState::wait;//' dpll_test "loss of PTP_VALID restarts acquire"
unit_mutant integral-division model/src/dpll.cpp 's/  integral_ += (scaled \* int64_t(registers_.ki)) >> 28;/  integral_ += (scaled * int64_t(registers_.ki)) \/ (int64_t(1) << 28);/' dpll_test "negative integral step rounds down"
unit_mutant lock-early model/src/dpll.cpp 's/  if (good_blocks_ >= kLockGoodBlocks)/  if (good_blocks_ >= kLockGoodBlocks - 1)/' dpll_test "no lock before the 16th good block"
unit_mutant valid-ignored model/src/dpll.cpp 's/  if (!input.ptp_valid) {/  if (false) {/' dpll_test "no phase load before PTP_VALID"
unit_mutant holdover-step model/src/dpll.cpp '/^    case DpllMode::holdover:$/{n;s/      return std::nullopt;/      load_state_ = LoadState::load;\n      return message(SampleTime(), true);/}' dpll_test "no phase load in holdover"
unit_mutant dither-scale model/src/dpll.cpp 's/  SampleTime dither(u128(k \& 3) << (kTimeFracBits - 4));/  SampleTime dither(u128(k \& 3) << (kTimeFracBits - 5));/' dpll_test "phase error from a hand-worked capture"
unit_mutant measure-drift model/src/dpll.cpp 's/      if (++acquire_count_ < kAcquireCaptures)/      add_to_ratio(acquire_count_ == 5);\n      if (++acquire_count_ < kAcquireCaptures)/' dpll_test "ratio untouched while measuring"
unit_mutant recover-average model/src/dpll.cpp 's/^  if (mode_ == DpllMode::track) {$/  if (mode_ != DpllMode::holdover) {/' dpll_test "ravg does not follow recover updates"
unit_mutant no-recover model/src/dpll.cpp 's/    mode_ = DpllMode::recover;/    mode_ = DpllMode::track;/' dpll_test "recover"
unit_mutant seconds-32 model/src/dpll.cpp 's/  SampleTime latched = SampleTime::from_1588(latch.sec, latch.ns);/  SampleTime latched = SampleTime::from_1588(latch.sec \& 0xffffffffull, latch.ns);/' dpll_test "seconds times 6,250,000 wrap"
unit_mutant no-holdover model/src/dpll.cpp 's/  if (mode_ != DpllMode::holdover \&\& !input.ptp_locked) {/  if (mode_ != DpllMode::holdover \&\& !input.ptp_locked \&\& false) {/' dpll_test "then holdover"
unit_mutant announce-field firmware/src/ptp_msg.c 's/    a->priority2 = p\[52\];/    a->priority2 = p[51];/' loop_firmware_test "Announce data set"
unit_mutant announce-length firmware/src/ptp_msg.c 's/    case PTP_ANNOUNCE: return PTP_ANNOUNCE_BYTES;/    case PTP_ANNOUNCE: return PTP_ANNOUNCE_BYTES + 1;/' loop_firmware_test "Announce parses"
unit_mutant sync-length firmware/src/ptp_msg.c 's/  if (message->length < needed || message->length > length)/  if (message->length < needed || message->length >= length)/' loop_firmware_test "Sync parses"
unit_mutant source-port firmware/src/ptp_msg.c 's/  id->port = get16(p + 8);/  id->port = get16(p + 7);/' loop_firmware_test "Sync origin timestamp and source port"
unit_mutant master-order firmware/src/ptp_slave.c 's/compare_masters(\&message.announce, \&slave->master.announce) < 0)/compare_masters(\&message.announce, \&slave->master.announce) > 0)/; s/          (!slave->master.valid ||/          (slave->master.valid \&\&/' loop_firmware_test "Announce selects the master"
unit_mutant control-start firmware/src/ptp_slave.c '/void ptp_slave_init/,/^}/s/  hal_write32(REG_CONTROL, 0);//' loop_firmware_test "CONTROL cleared at start"
unit_mutant control-field firmware/src/ptp_msg.c 's/    case PTP_DELAY_REQ: return 1;/    case PTP_DELAY_REQ: return 0;/' loop_firmware_test "Delay_Req is built byte for byte"
unit_mutant eui64 firmware/src/ptp_slave.c 's/  slave->self.clock\[3\] = 0xFF;/  slave->self.clock[3] = 0xFE;/' loop_firmware_test "Follow_Up answered by a Delay_Req"
unit_mutant sync-early firmware/src/ptp_slave.c 's/      if (!from_master || slave->state == PTP_LISTENING)/      if (slave->master.valid \&\& !from_master)/' loop_firmware_test "Sync ignored before an Announce"
unit_mutant short-sync firmware/src/ptp_msg.c 's/#define NS_PER_SECOND 1000000000LL/#define NS_PER_SECOND 1000000000LL\n#undef PTP_SYNC_BYTES\n#define PTP_SYNC_BYTES 43/' loop_firmware_test "a Sync shorter than 44 bytes"
unit_mutant cut-short firmware/src/ptp_msg.c 's/  if (message->length < needed || message->length > length)/  if (message->length < needed)/' loop_firmware_test "a frame cut short is refused"
unit_mutant lock-mean firmware/src/servo.h 's/#define SERVO_LOCK_FILTERED_NS    10/#define SERVO_LOCK_FILTERED_NS    20/' servo_lock_test "12 samples at 10 ns do not lock"
unit_mutant never-mean firmware/src/servo.h 's/#define SERVO_LOCK_FILTERED_NS    10/#define SERVO_LOCK_FILTERED_NS    0/' servo_lock_test "12 samples at 9 ns lock"
unit_mutant negative-fix firmware/src/ptp_msg.c '/  if (total < 0) {/,/  }/s/    seconds -= 1;/    seconds -= 0;/' loop_firmware_test "adding a negative count"
unit_mutant minus-epoch firmware/src/ptp_msg.c 's/      seconds -= (int64_t)1 << shift;/      seconds -= ((int64_t)1 << shift) + (shift == 12);/' loop_firmware_test "adding minus the epoch"
unit_mutant plus-seconds firmware/src/ptp_msg.c 's/      seconds += (int64_t)1 << shift;/      seconds += ((int64_t)1 << shift) + (shift == 0);/' loop_firmware_test "adding several seconds"
unit_mutant announce-timeout firmware/src/ptp_slave.h 's/#define PTP_ANNOUNCE_TIMEOUT_MS 3000u/#define PTP_ANNOUNCE_TIMEOUT_MS 30000u/' loop_firmware_test "announce timeout loses the master"
unit_mutant unsigned-diff firmware/src/ptp_msg.c 's/((int64_t)a->ns - (int64_t)b->ns)/(int64_t)(uint32_t)(a->ns - b->ns)/' loop_firmware_test "difference across a second"
unit_mutant units-per-ppb firmware/src/servo.c 's/#define SERVO_UNITS_PER_NS_PER_MS 85899LL/#define SERVO_UNITS_PER_NS_PER_MS 85900LL/' loop_firmware_test "first window sets the time and the rate"
unit_mutant hold-state firmware/src/servo.c 's/    servo->state = SERVO_HOLDING;/    servo->state = SERVO_TRACKING;/' loop_firmware_test "holding on master loss"
unit_mutant lock-seven firmware/src/servo.h 's/#define SERVO_LOCK_SAMPLES        12/#define SERVO_LOCK_SAMPLES        11/' servo_lock_test "no lock after 11 samples at zero"
unit_mutant lock-nine firmware/src/servo.h 's/#define SERVO_LOCK_SAMPLES        12/#define SERVO_LOCK_SAMPLES        13/' loop_firmware_test "lock after 12 samples at zero"
unit_mutant unlock-three firmware/src/servo.h 's/#define SERVO_UNLOCK_SAMPLES      4/#define SERVO_UNLOCK_SAMPLES      3/' servo_lock_test "three filtered offsets above 30 ns keep lock"
unit_mutant unlock-five firmware/src/servo.h 's/#define SERVO_UNLOCK_SAMPLES      4/#define SERVO_UNLOCK_SAMPLES      5/' servo_lock_test "the fourth clears it"
unit_mutant version-two firmware/src/ptp_msg.c 's/  if (message->version != 2)/  if (message->version > 2)/' loop_firmware_test "version 1 is refused"
unit_mutant sync-timeout firmware/src/ptp_slave.h 's/#define PTP_SYNC_TIMEOUT_MS     1000u/#define PTP_SYNC_TIMEOUT_MS     10000u/' loop_firmware_test "sync timeout loses the master"
unit_mutant sync-tight firmware/src/ptp_slave.h 's/#define PTP_SYNC_TIMEOUT_MS     1000u/#define PTP_SYNC_TIMEOUT_MS     998u/' loop_firmware_test "1 s without a Sync is tolerated"
unit_mutant announce-tight firmware/src/ptp_slave.h 's/#define PTP_ANNOUNCE_TIMEOUT_MS 3000u/#define PTP_ANNOUNCE_TIMEOUT_MS 2850u/' loop_firmware_test "3 s without an Announce is tolerated"
unit_mutant ns-bound firmware/src/ptp_msg.c 's/  if (message->timestamp.ns >= NS_PER_SECOND)/  if (message->timestamp.ns > NS_PER_SECOND)/' loop_firmware_test "nanoseconds of 10^9 or more"
unit_mutant kf-ceiling model/src/dpll.cpp 's/((u128(1) << 41) + denominator) \/ (2 \* denominator)/((u128(1) << 40) + denominator - 1) \/ denominator/' dpll_test "KF for 1,000"
unit_mutant load-count model/src/dpll.cpp '/DpllMessage Dpll::phase_load/,/^}/s/  phase_loads_++;//' dpll_test "PHASE_LOADS counts it"
unit_mutant negative-ns model/src/types.cpp 's/  if (scaled % 5 != 0 \&\& scaled < 0)/  if (false)/' dpll_test "S() of a negative count floors"
unit_mutant second-step model/src/dpll.cpp '/Dpll::step_reported/,/^}/{/^  load_state_ = LoadState::load;$/{n;s/  return std::nullopt;/  return message(SampleTime(), true);/}}' dpll_test "a second step before the load"

# capture counter, long-term average and recover limit
unit_mutant recover-limit model/include/rpd/dpll.h 's/kRecoverLoadLimit = i128(1) << kTimeFracBits;/kRecoverLoadLimit = i128(25) << (kTimeFracBits - 2);/' dpll_test "recover holds the ports above 2^40"
unit_mutant average-integer model/src/dpll.cpp 's/    accumulator_ = (accumulator_ + ratio_ - (accumulator_ >> kAverageFracBits)) \& kAverageMask;/    accumulator_ = (accumulator_ + (uint64_t((int64_t(ratio_) - int64_t(average())) >> 12) << kAverageFracBits)) \& kAverageMask;/' dpll_test "ravg settles on r exactly"
unit_mutant average-width model/src/dpll.cpp 's/(accumulator_ >> kAverageFracBits)) \& kAverageMask;/(accumulator_ >> kAverageFracBits)) \& kRatioMask;/' dpll_test "ravg keeps 12 fraction bits"
unit_mutant average-power-on model/include/rpd/dpll.h 's/  uint64_t accumulator_ = kRatioNominal << kAverageFracBits;/  uint64_t accumulator_ = kRatioNominal;/' dpll_test "ri takes the measured ratio and ravg keeps its power-on value"
unit_mutant average-at-measure model/src/dpll.cpp 's/      integral_ = int64_t(ratio_);/      integral_ = int64_t(ratio_);\n      accumulator_ = ratio_ << kAverageFracBits;/' dpll_test "acquire into track restarts ravg at the release"
unit_mutant average-restart model/src/dpll.cpp 's/  if (mode_ == DpllMode::track || !tracked_)/  if (true)/' dpll_test "acquire into holdover after track keeps ravg"
unit_mutant average-slew model/src/dpll.cpp 's/  if (mode_ == DpllMode::track || !tracked_)/  if (true)/' dpll_test "holdover slews from the measured ratio toward the kept ravg"
unit_mutant average-never-restarts model/src/dpll.cpp 's/    accumulator_ = ratio_ << kAverageFracBits;//' dpll_test "the release into track restarts ravg at r"
unit_mutant average-reset-flag model/src/dpll.cpp 's/  if (mode_ == DpllMode::track || !tracked_)/  if (mode_ == DpllMode::track)/' dpll_test "acquire into holdover from reset restarts ravg"
unit_mutant average-recover-flag model/src/dpll.cpp 's/^  if (mode_ == DpllMode::track) {$/  tracked_ = true;\n  if (mode_ == DpllMode::track) {/' dpll_test "without a track update since reset"
unit_mutant recover-release model/src/dpll.cpp '/  if (load_state_ == LoadState::release) {/,/  }/s/    return message(SampleTime(), false);/    filter(int64_t(error));\n    return message(SampleTime(), false);/' dpll_test "and releases at the capture after it without a filter update"
unit_mutant recover-negative model/src/dpll.cpp 's/  if (magnitude(error) > load_limit) {/  if (error > load_limit) {/' dpll_test "below -2^40 recover holds the ports"
unit_mutant capture-reset model/src/timebase.cpp '/void Timebase::reset()/,/^}/s/  take_capture();/  take_capture();\n  until_capture_ = 1;/' timebase_test "slot 0 is a capture"

# PTP lock test, drift term and the frequency window after holding
unit_mutant lock-equal firmware/src/servo.c 's/SERVO_FILTER_SAMPLES)) >= SERVO_LOCK_FILTERED_NS)/SERVO_FILTER_SAMPLES)) > SERVO_LOCK_FILTERED_NS)/' servo_lock_test "12 samples at 10 ns do not lock"
unit_mutant lock-newest firmware/src/servo.c 's/  for (age = 0; age + SERVO_FILTER_SAMPLES <= SERVO_LOCK_SAMPLES; age++)/  for (age = 0; age < 1; age++)/' servo_lock_test "one sample of 80 ns puts an early filtered offset"
unit_mutant lock-inverted firmware/src/servo.c '/^static int settled/,/^}/s/      return 0;/      return 1;/' servo_lock_test "a swing from +99 ns through zero"
unit_mutant lock-raw firmware/src/servo.h 's/#define SERVO_LOCK_THRESHOLD_NS   100/#define SERVO_LOCK_THRESHOLD_NS   101/' servo_lock_test "a single sample of 100 ns does not lock"
unit_mutant slope-loose firmware/src/servo.h 's/#define SERVO_LOCK_SLOPE_PPB      2/#define SERVO_LOCK_SLOPE_PPB      4/' servo_lock_test "a ramp of 3 ns per sample"
unit_mutant slope-tight firmware/src/servo.h 's/#define SERVO_LOCK_SLOPE_PPB      2/#define SERVO_LOCK_SLOPE_PPB      1/' servo_lock_test "a ramp of 1 ns per sample locks"
unit_mutant unlock-bound firmware/src/servo.h 's/#define SERVO_UNLOCK_FILTERED_NS  30/#define SERVO_UNLOCK_FILTERED_NS  31/' servo_lock_test "and on four clears it"
unit_mutant unlock-early firmware/src/servo.h 's/#define SERVO_UNLOCK_FILTERED_NS  30/#define SERVO_UNLOCK_FILTERED_NS  29/' servo_lock_test "a filtered offset of -30 ns keeps lock"
unit_mutant resync-equal firmware/src/servo.c 's/  if (magnitude(offset) > SERVO_STEP_THRESHOLD_NS)/  if (magnitude(offset) >= SERVO_STEP_THRESHOLD_NS)/' servo_lock_test "an offset of 10 us in tracking is not stepped"
unit_mutant no-drift firmware/src/servo.c 's/#define SERVO_KD_Q16  14411LL/#define SERVO_KD_Q16  0LL/' servo_lock_test "a ramp of 0.5 ppb/s"
unit_mutant drift-gain firmware/src/servo.c 's/#define SERVO_KD_Q16  14411LL/#define SERVO_KD_Q16  14412LL/' loop_firmware_test "PI and drift update in RATE_ADJ units"
unit_mutant hold-refit firmware/src/servo.c '/    case SERVO_HOLDING:/,/return SERVO_NONE;/s/      servo->state = SERVO_FREQUENCY;/      servo->state = SERVO_TRACKING;/' loop_firmware_test "the first sample after holding opens a frequency window"
unit_mutant refit-bound firmware/src/servo.c 's/magnitude(fitted) > SERVO_LOCK_FILTERED_NS)/magnitude(fitted) > SERVO_LOCK_THRESHOLD_NS)/' servo_lock_test "after holding, a fitted offset of 11 ns is stepped"
unit_mutant refit-equal firmware/src/servo.c 's/magnitude(fitted) > SERVO_LOCK_FILTERED_NS)/magnitude(fitted) >= SERVO_LOCK_FILTERED_NS)/' servo_lock_test "and one of 10 ns is not"
unit_mutant refit-no-step firmware/src/servo.c 's/      if (!servo->ever_set || magnitude(fitted) > SERVO_LOCK_FILTERED_NS)/      if (!servo->ever_set)/' loop_firmware_test "a large offset is stepped at the end of the window"

# capture latched in tx_clk and the trace record
unit_mutant edge-no-borrow model/src/dpll.cpp 's/    edge.sec = (edge.sec - 1) \& ((uint64_t(1) << 48) - 1);/    edge.sec = edge.sec \& ((uint64_t(1) << 48) - 1);/' dpll_test "edge time borrows a second"
unit_mutant edge-no-wrap model/src/dpll.cpp 's/    edge.sec = (edge.sec - 1) \& ((uint64_t(1) << 48) - 1);/    edge.sec = edge.sec - 1;/' dpll_test "edge time wraps the 48-bit seconds"
unit_mutant edge-fraction model/src/dpll.cpp 's/  edge.ns = read.ns;/  edge.ns = read.ns;\n  edge.frac = read.frac;/' dpll_test "edge time 44 ns before the read, fraction dropped"
unit_mutant path-ignored model/src/dpll.cpp '/^void Dpll::capture_path_lost() {/,/^}/s/    acquire_state_ = AcquireState::wait;/    acquire_state_ = acquire_state_;/' dpll_test "a lost capture path restarts the acquire measurement"
unit_mutant path-reacquires model/src/dpll.cpp '/^void Dpll::capture_path_lost() {/,/^}/s/  if (mode_ == DpllMode::acquire)/  enter_acquire();\n  if (mode_ == DpllMode::acquire)/' dpll_test "a lost capture path leaves track alone"
unit_mutant trace-shift model/src/dpll.cpp 's/  i128 sixteenths = (i128(error) \* 5) >> 31;/  i128 sixteenths = (i128(error) * 5) >> 30;/' dpll_test "trace error is e x 5 / 2^31 rounded down"
unit_mutant trace-error-width model/src/dpll.cpp 's/sixteenths > 0x7FFFFF ? 0x7FFFFF/sixteenths > 0xFFFFFF ? 0xFFFFFF/' dpll_test "trace error saturates at 24 bits"
unit_mutant trace-ratio-width model/src/dpll.cpp 's/  return int32_t(clamp(offset, -0x8000000, 0x7FFFFFF));/  return int32_t(clamp(offset, -0x8000000, 0xFFFFFFF));/' dpll_test "trace ratio saturates at 28 bits"
unit_mutant trace-ratio-unsigned model/src/dpll.cpp 's/  return int32_t(clamp(offset, -0x8000000, 0x7FFFFFF));/  return int32_t(clamp(offset, 0, 0x7FFFFFF));/' dpll_test "ratio field is signed"
unit_mutant trace-ratio-scale model/src/dpll.cpp 's/  int64_t offset = int64_t(ratio) - int64_t(kRatioNominal);/  int64_t offset = (int64_t(ratio) - int64_t(kRatioNominal)) \/ 2;/' dpll_test "trace ratio at +-100 ppm"
unit_mutant trace-sample model/src/dpll.cpp 's/  i128 sixteenths = (i128(error) \* 5) >> 31;/  i128 sixteenths = ((i128(error) * 5) >> 31) - (error >> 40);/' dpll_test "one sample of error is 2,560 sixteenths of a ns"
unit_mutant trace-number model/src/dpll.cpp 's/  trace_.number = uint16_t(captures_ - 1);/  trace_.number = uint16_t(captures_);/' dpll_test "first record is number 0"
unit_mutant trace-ptp model/src/dpll.cpp 's/  trace_.ptp_locked = input.ptp_locked;/  trace_.ptp_locked = input.ptp_valid;/' dpll_test "first record is number 0"
unit_mutant trace-mode-bits model/src/dpll.cpp 's/u128(uint8_t(mode) \& 3) << 54/u128(uint8_t(mode) \& 3) << 53/' dpll_test "record of a track capture"
unit_mutant trace-first-bits model/src/dpll.cpp 's/u128(uint32_t(error) \& 0xFFFFFF) << 28/u128(uint32_t(error) \& 0xFFFFFF) << 27/' dpll_test "record bits of the first capture"
unit_mutant trace-saturate model/src/dpll.cpp 's/  trace_.number = uint16_t(captures_ - 1);/  trace_.number = uint16_t(captures_ - 1 < 0xFFFF ? captures_ - 1 : 0xFFFF);/' dpll_test "capture number wraps at 2^16"

# exchange selection and the link without delay variation
mutant band-zero firmware/src/ptp_slave.h 's/#define PTP_ROUND_TRIP_BAND_NS  20/#define PTP_ROUND_TRIP_BAND_NS  0/' \
  "./loop --short --g4" "FAIL 1588 clock within the timestamp bias"
mutant g4-launch model/src/loop.cpp 's/constexpr int kCalNs = 4;/constexpr int kCalNs = 54;/' \
  "./loop --short --g4" "FAIL launch error under 40 ns from PTP lock"
unit_mutant band-edge firmware/src/ptp_slave.c 's/slave->best_round_trip > PTP_ROUND_TRIP_BAND_NS)/slave->best_round_trip >= PTP_ROUND_TRIP_BAND_NS)/' loop_firmware_test "exchanges within 20 ns of the shortest round trip are used"
unit_mutant mean-rounding firmware/src/ptp_slave.c 's/  return (sum < 0 ? sum - count \/ 2 : sum + count \/ 2) \/ count;/  return sum \/ count;/' loop_firmware_test "their mean offset goes to the servo"
unit_mutant mean-time firmware/src/ptp_slave.c 's/window_time\[first\] + divide_rounded(time_sum, count);/window_time[first];/' loop_firmware_test "at their mean receive time"
unit_mutant shortest-update firmware/src/ptp_slave.c 's/  if (index == 0 || round_trip < slave->best_round_trip)/  if (index == 0)/' loop_firmware_test "a window of 8 exchanges gives one sample"

echo "$caught caught, $missed missed"
sort -u "$work/unit_failures" > "$work/unit_failures.sorted"
sort -u "$work/unit_checks" > "$work/unit_checks.sorted"
never=$(comm -23 "$work/unit_checks.sorted" "$work/unit_failures.sorted" | wc -l)
echo "$(wc -l < "$work/unit_checks.sorted") unit checks, $never never seen failing:"
comm -23 "$work/unit_checks.sorted" "$work/unit_failures.sorted" | sed 's/^/  /'
[ "$missed" -eq 0 ] && [ "$never" -eq 0 ]
