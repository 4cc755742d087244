#pragma once

#include <cstdint>
#include <deque>

#include "rpd/queue.h"
#include "rpd/resampler.h"
#include "rpd/types.h"

namespace rpd {

// One output slot as the timebase presents it, ratio being tb_ratio of the slot. A run-on
// launch is exactly seamless only when ratio is the increment from T_{j-1} to T_j.
struct SlotInput {
  uint32_t slot_count = 0;
  SampleTime time;
  uint64_t ratio = kRatioNominal;
  bool hold = false;
};

struct SlotEvents {
  bool launch = false;
  bool late_drop = false;
  bool early_drop = false;
  bool underrun = false;
  bool grid_violation = false;
};

struct SlotResult {
  IQ out;

  // resampler inputs of this slot
  bool clear = false;
  bool advance = false;
  IQ sample;
  uint16_t frac = 0;

  SlotEvents events;
  uint16_t sequence = 0;          // descriptor launched or dropped in this slot
  uint32_t released_words = 0;
  bool released_descriptor = false;
};

struct PortCounters {
  uint64_t launches = 0;
  uint64_t late_drops = 0;
  uint64_t early_drops = 0;
  uint64_t full_drops = 0;
  uint64_t underruns = 0;
  uint64_t grid_violations = 0;
};

// Queue, launch scheduler and resampler of one port, stepped once per output slot.
// Where the launch rules leave a choice, the port behaves as follows. A burst's words and
// descriptor are released together with its last sample, or when it is dropped or ended by
// a hold. UNDERRUNS counts in the slot after a last sample if no descriptor is visible then.
// A hold ends a playing burst without counting it, and that slot looks at no descriptor.
class Port {
 public:
  explicit Port(const Coefficients& coefficients, uint32_t early_limit = kEarlyLimitDefault);

  // applies the full rule to the release totals of this model; counts FULL_DROPS on refusal
  bool offer(const Burst& burst, uint32_t visible_slot);
  // a committed burst whose descriptor the scheduler sees from slot visible_slot on
  void push(const Burst& burst, uint32_t visible_slot);
  void count_full_drop() { ++counters_.full_drops; }

  SlotResult step(const SlotInput& input);

  // reset of the port's domain or queue flush: queue, delay line and scheduler state, not
  // the counters or the delay trim
  void reset();

  void set_early_limit(uint32_t samples) { early_limit_ = samples; }
  // DELAY_TRIM as the scheduler sees it, in 2^-16 input samples, used from the next step on
  void set_delay_trim(int16_t trim) { delay_trim_ = trim; }
  int16_t delay_trim() const { return delay_trim_; }
  const PortCounters& counters() const { return counters_; }
  const Queue& queue() const { return queue_; }
  const Resampler& resampler() const { return resampler_; }
  size_t pending() const { return pending_.size(); }
  bool playing() const { return playing_; }
  // effective launch time L + trim of the burst that sets the phase (the last one launched)
  SampleTime launch_time() const { return launch_; }
  // its tagged launch time and the trim it was launched with
  SampleTime tagged_launch_time() const { return current_.launch; }
  int16_t launch_trim() const { return launch_trim_; }

 private:
  struct Pending {
    Burst burst;
    uint32_t visible_slot;
  };

  uint32_t release_current();

  Resampler resampler_;
  Queue queue_;
  std::deque<Pending> pending_;
  PortCounters counters_;
  uint32_t early_limit_;
  int16_t delay_trim_ = 0;

  Burst current_;
  bool playing_ = false;          // samples of current_ still to shift in
  uint32_t next_sample_ = 0;
  bool examine_ = true;           // no burst playing at the start of this slot
  bool exhausted_burst_ = false;  // last sample of a burst went in during the previous slot
  bool has_previous_ = false;     // last launched burst still defines the grid
  SampleTime launch_;             // L' of the phase
  int16_t launch_trim_ = 0;
  uint32_t previous_count_ = 0;
  SampleTime last_phase_;
};

}  // namespace rpd
