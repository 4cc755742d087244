#include "rpd/port.h"

namespace rpd {

namespace {

constexpr i128 kOneSample = i128(1) << kTimeFracBits;

bool visible(uint32_t slot_count, uint32_t visible_slot) {
  return int32_t(slot_count - visible_slot) >= 0;
}

// the trim weighs 2^-16 samples, fraction bits 39:24
SampleTime trim_offset(int16_t trim) {
  return from_signed(i128(trim) * (i128(1) << (kTimeFracBits - 16)));
}

}  // namespace

Port::Port(const Coefficients& coefficients, uint32_t early_limit)
    : resampler_(coefficients), early_limit_(early_limit) {}

bool Port::offer(const Burst& burst, uint32_t visible_slot) {
  if (!queue_.fits(uint32_t(burst.samples.size()))) {
    ++counters_.full_drops;
    return false;
  }
  push(burst, visible_slot);
  return true;
}

void Port::push(const Burst& burst, uint32_t visible_slot) {
  queue_.commit(uint32_t(burst.samples.size()));
  pending_.push_back(Pending{burst, visible_slot});
}

void Port::reset() {
  resampler_.clear();
  queue_.clear();
  pending_.clear();
  current_ = Burst();
  playing_ = false;
  next_sample_ = 0;
  examine_ = true;
  exhausted_burst_ = false;
  has_previous_ = false;
  launch_ = SampleTime();
  launch_trim_ = 0;
  previous_count_ = 0;
  last_phase_ = SampleTime();
}

// the words not yet read and the descriptor of the burst being played
uint32_t Port::release_current() {
  uint32_t words = uint32_t(current_.samples.size() - next_sample_);
  queue_.release_words(words);
  queue_.release_descriptor();
  next_sample_ = current_.samples.size();
  playing_ = false;
  return words;
}

SlotResult Port::step(const SlotInput& input) {
  SlotResult result;
  SampleTime phase = input.time - launch_;
  bool old_advance = phase.integer() != last_phase_.integer();
  bool first_look = examine_ && exhausted_burst_;
  exhausted_burst_ = false;

  // a hold ends the burst being played, and the queue waits for the next slot
  if (input.hold) {
    if (playing_) {
      result.released_words = release_current();
      result.released_descriptor = true;
    }
    has_previous_ = false;
    result.clear = true;
  }

  // head of the queue
  bool launched = false;
  bool head_visible = !pending_.empty() && visible(input.slot_count, pending_.front().visible_slot);
  if (first_look && !input.hold && !head_visible) {
    result.events.underrun = true;
    ++counters_.underruns;
  }
  if (examine_ && head_visible) {
    Burst& head = pending_.front().burst;
    SampleTime head_launch = head.launch + trim_offset(delay_trim_);
    i128 distance = diff(input.time, head_launch);
    uint32_t count = uint32_t(head.samples.size());
    if (distance >= 0 && distance < i128(input.ratio)) {
      if (!input.hold) {
        if (has_previous_ && head_launch.fraction() != launch_.fraction() &&
            diff(head_launch, launch_ + SampleTime::from_samples(previous_count_)) < 22 * kOneSample) {
          result.events.grid_violation = true;
          ++counters_.grid_violations;
        }
        result.events.launch = true;
        result.sequence = head.sequence;
        ++counters_.launches;
        launched = true;
        current_ = std::move(head);
        pending_.pop_front();
        launch_ = head_launch;
        launch_trim_ = delay_trim_;
        previous_count_ = count;
        has_previous_ = true;
        playing_ = true;
        next_sample_ = 0;
        phase = input.time - launch_;
      }
    } else if (distance >= i128(input.ratio) || -distance > i128(early_limit_) * kOneSample) {
      bool late = distance >= i128(input.ratio);
      result.events.late_drop = late;
      result.events.early_drop = !late;
      ++(late ? counters_.late_drops : counters_.early_drops);
      result.sequence = head.sequence;
      result.released_words = count;
      result.released_descriptor = true;
      queue_.release_words(count);
      queue_.release_descriptor();
      pending_.pop_front();
    }
  }

  // sample for the delay line; each word is released as it is read, the descriptor with the last
  if (!input.hold && (launched || old_advance)) {
    result.advance = true;
    if (playing_) {
      result.sample = current_.samples[next_sample_++];
      queue_.release_words(1);
      result.released_words = 1;
      if (next_sample_ == current_.samples.size()) {
        release_current();
        result.released_descriptor = true;
        exhausted_burst_ = true;
      }
    }
  }

  result.frac = uint16_t(phase.fraction() >> 24);
  result.out = resampler_.step(result.clear, result.advance, result.sample, result.frac);

  examine_ = !playing_;
  last_phase_ = phase;
  return result;
}

}  // namespace rpd
