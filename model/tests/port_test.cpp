#include <cstdio>
#include <functional>
#include <random>
#include <vector>

#include "check.h"
#include "rpd/port.h"

using namespace rpd;

namespace {

constexpr i128 kOne = i128(1) << kTimeFracBits;
constexpr uint64_t kQuarter = kRatioNominal;
// 100 ppm of 2^38
constexpr int64_t kHundredPpm = 27487791;
constexpr uint64_t kSpan = 2 * kHundredPpm + 1;

const Coefficients* table = nullptr;

SampleTime at(i128 units) { return from_signed(units); }
SampleTime samples(double value) { return from_signed(i128(value * 1024.0) << 30); }

Burst burst(SampleTime launch, int count, int16_t base, uint16_t sequence = 0) {
  Burst result;
  result.sequence = sequence;
  result.count = uint16_t(count);
  result.launch = launch;
  for (int n = 0; n < count; ++n)
    result.samples.push_back(IQ{int16_t(base + 7 * n), int16_t(-base - 3 * n)});
  return result;
}

// steps a port from slot 0 with T_0 = start; ratio(j) is the r that takes T_{j-1} to T_j
struct Run {
  explicit Run(SampleTime start = SampleTime()) : port(*table), time(start) {}

  std::vector<SlotResult> go(int slots, const std::function<bool(uint32_t)>& hold = nullptr) {
    std::vector<SlotResult> results;
    for (int n = 0; n < slots; ++n) {
      SlotInput input{slot, time, ratio, hold ? hold(slot) : false};
      results.push_back(port.step(input));
      ++slot;
      ratio = next_ratio ? next_ratio(slot) : ratio;
      time += SampleTime(u128(ratio));
    }
    return results;
  }

  Port port;
  SampleTime time;
  uint64_t ratio = kQuarter;
  uint32_t slot = 0;
  std::function<uint64_t(uint32_t)> next_ratio;
};

int first_event(const std::vector<SlotResult>& results, bool SlotEvents::*event) {
  for (size_t j = 0; j < results.size(); ++j)
    if (results[j].events.*event)
      return int(j);
  return -1;
}

int count_events(const std::vector<SlotResult>& results, bool SlotEvents::*event) {
  int count = 0;
  for (const SlotResult& result : results)
    count += result.events.*event;
  return count;
}

void launch_row() {
  check::begin("launch: 0 <= d < r, samples on the phase, zeros while waiting");
  Run run;
  run.port.push(burst(samples(2.375), 30, 100), 0);
  std::vector<SlotResult> results = run.go(200);
  CHECK_EQ(first_event(results, &SlotEvents::launch), 10);
  CHECK_EQ(count_events(results, &SlotEvents::launch), 1);
  // T_j = j/4, so sample n is taken at slot 4n + 10
  int wrong = 0;
  for (int j = 0; j < 200; ++j) {
    const SlotResult& r = results[j];
    i128 phase = i128(j) * kQuarter - i128(2.375 * 1024) * (kOne >> 10);
    bool due = j >= 10 && (j - 10) % 4 == 0;
    int n = (j - 10) / 4;
    if (j < 10) {
      // old phase of a port that has launched nothing advances at T = 1, 2
      wrong += r.advance != (j == 4 || j == 8);
      wrong += r.sample != IQ{};
    } else if (n < 30) {
      wrong += r.advance != due;
      if (due)
        wrong += r.sample != IQ({int16_t(100 + 7 * n), int16_t(-100 - 3 * n)});
      wrong += r.frac != uint16_t((phase & (kOne - 1)) >> 24);
    } else {
      // waiting after the burst: zeros at the old phase
      wrong += r.advance != due;
      wrong += r.sample != IQ{};
    }
  }
  CHECK_EQ(wrong, 0);
  CHECK_EQ(results[10].frac, uint16_t(0.125 * 65536));
  CHECK_EQ(run.port.queue().level_words(), 0u);
  CHECK_EQ(run.port.queue().level_descriptors(), 0u);
  check::end();
}

void late_row() {
  check::begin("late: d >= r drops and releases");
  // seen first at slot 11 with d = r exactly
  Run late;
  late.port.push(burst(samples(2.5), 20, 1, 7), 11);
  std::vector<SlotResult> results = late.go(40);
  CHECK_EQ(first_event(results, &SlotEvents::late_drop), 11);
  CHECK_EQ(results[11].sequence, 7);
  CHECK_EQ(results[11].released_words, 20u);
  CHECK(results[11].released_descriptor);
  CHECK_EQ(count_events(results, &SlotEvents::launch), 0);
  CHECK_EQ(late.port.counters().late_drops, uint64_t(1));
  CHECK_EQ(late.port.queue().level_words(), 0u);

  // one LSB less than r still launches
  Run edge;
  edge.port.push(burst(at(11 * i128(kQuarter) - kQuarter + 1), 20, 1), 11);
  results = edge.go(40);
  CHECK_EQ(first_event(results, &SlotEvents::launch), 11);
  CHECK_EQ(count_events(results, &SlotEvents::late_drop), 0);
  check::end();
}

void early_row() {
  check::begin("early: -d > EARLY_LIMIT drops, the limit itself waits");
  Run early;
  early.port.push(burst(at(12500 * kOne + 1), 5, 1), 0);
  std::vector<SlotResult> results = early.go(4);
  CHECK_EQ(first_event(results, &SlotEvents::early_drop), 0);
  CHECK_EQ(early.port.counters().early_drops, uint64_t(1));

  Run limit;
  limit.port.push(burst(at(12500 * kOne), 5, 1), 0);
  results = limit.go(50);
  CHECK_EQ(count_events(results, &SlotEvents::early_drop), 0);
  CHECK_EQ(count_events(results, &SlotEvents::launch), 0);
  CHECK_EQ(limit.port.pending(), size_t(1));

  Run shorter;
  shorter.port.set_early_limit(100);
  shorter.port.push(burst(samples(101), 5, 1), 0);
  results = shorter.go(10);
  CHECK_EQ(first_event(results, &SlotEvents::early_drop), 0);
  check::end();
}

void wait_row() {
  check::begin("wait: a future burst is held until its slot");
  Run run;
  run.port.push(burst(samples(500.0), 3, 1), 0);
  std::vector<SlotResult> results = run.go(2010);
  CHECK_EQ(first_event(results, &SlotEvents::launch), 2000);
  CHECK_EQ(count_events(results, &SlotEvents::early_drop) + count_events(results, &SlotEvents::late_drop), 0);
  int nonzero = 0;
  for (int j = 0; j < 2000; ++j)
    nonzero += results[j].out != IQ{};
  CHECK_EQ(nonzero, 0);
  check::end();
}

void run_on() {
  check::begin("run-on: L = L_prev + N_prev continues without a seam");
  std::mt19937_64 random(5);
  std::vector<uint64_t> ratios(2000);
  for (uint64_t& ratio : ratios)
    ratio = kQuarter + int64_t(random() % kSpan) - kHundredPpm;

  // three bursts end to end against one burst of all their samples
  SampleTime start = samples(3.2);
  Burst whole = burst(start, 150, 300);
  Burst first = whole, second = whole, third = whole;
  first.samples.assign(whole.samples.begin(), whole.samples.begin() + 50);
  second.samples.assign(whole.samples.begin() + 50, whole.samples.begin() + 61);
  third.samples.assign(whole.samples.begin() + 61, whole.samples.end());
  second.launch = start + SampleTime::from_samples(50);
  third.launch = start + SampleTime::from_samples(61);

  Run split, single;
  for (Run* run : {&split, &single})
    run->next_ratio = [&](uint32_t slot) { return ratios[slot % ratios.size()]; };
  split.port.push(first, 0);
  split.port.push(second, 0);
  split.port.push(third, 0);
  single.port.push(whole, 0);
  std::vector<SlotResult> a = split.go(800);
  std::vector<SlotResult> b = single.go(800);
  int differ = 0;
  for (size_t j = 0; j < a.size(); ++j)
    differ += a[j].out != b[j].out || a[j].advance != b[j].advance || a[j].sample != b[j].sample ||
              a[j].frac != b[j].frac;
  CHECK_EQ(differ, 0);
  CHECK_EQ(count_events(a, &SlotEvents::launch), 3);
  CHECK_EQ(count_events(a, &SlotEvents::underrun), 1);
  CHECK_EQ(count_events(a, &SlotEvents::grid_violation), 0);
  CHECK_EQ(count_events(a, &SlotEvents::late_drop), 0);
  int shifted = 0;
  for (const SlotResult& result : a)
    shifted += result.advance && result.sample != IQ{};
  CHECK_EQ(shifted, 150);
  check::end();
}

void gap_and_underrun() {
  check::begin("gap filled with zeros, underrun after the last sample");
  // on the grid 5 samples after the end: zeros in between, no underrun, no violation
  Run gap;
  gap.port.push(burst(samples(2.375), 10, 50), 0);
  gap.port.push(burst(samples(17.375), 10, 900), 0);
  std::vector<SlotResult> results = gap.go(120);
  int launch_two = -1;
  for (int j = 11; j < 120; ++j)
    if (results[j].events.launch)
      launch_two = j;
  CHECK_EQ(launch_two, 4 * 15 + 10);
  int zeros = 0;
  for (int j = 4 * 10 + 10; j < launch_two; ++j)
    zeros += results[j].advance && results[j].sample == IQ{};
  CHECK_EQ(zeros, 5);
  // each word goes back as it is read, the descriptor with the last sample
  uint32_t words = 0;
  for (int j = 0; j <= 46; ++j)
    words += results[j].released_words;
  CHECK_EQ(words, 10u);
  CHECK_EQ(results[46].released_words, 1u);
  CHECK(results[46].released_descriptor);
  CHECK_EQ(results[10].released_words, 1u);
  CHECK(!results[10].released_descriptor);
  CHECK_EQ(results[11].released_words, 0u);
  // only the end of the second burst underruns, in the slot after its last sample
  CHECK_EQ(first_event(results, &SlotEvents::underrun), 4 * 24 + 10 + 1);
  CHECK_EQ(count_events(results, &SlotEvents::underrun), 1);
  CHECK_EQ(count_events(results, &SlotEvents::grid_violation), 0);

  // nothing queued in the slot after the last sample: one underrun there
  Run empty;
  empty.port.push(burst(samples(2.375), 10, 50), 0);
  results = empty.go(200);
  CHECK_EQ(first_event(results, &SlotEvents::underrun), 4 * 9 + 10 + 1);
  CHECK_EQ(count_events(results, &SlotEvents::underrun), 1);
  CHECK_EQ(empty.port.counters().underruns, uint64_t(1));

  // a descriptor seen one slot too late does not hide the underrun
  Run slow;
  slow.port.push(burst(samples(2.375), 10, 50), 0);
  slow.port.push(burst(samples(12.375), 10, 50), 48);
  results = slow.go(200);
  CHECK_EQ(first_event(results, &SlotEvents::underrun), 47);
  // the second burst still runs on at slot 50 and underruns at its own end
  CHECK(results[50].events.launch);
  CHECK_EQ(count_events(results, &SlotEvents::underrun), 2);

  // a burst that is seen in that slot, even one still waiting, is no underrun
  Run waiting;
  waiting.port.push(burst(samples(2.375), 10, 50), 0);
  waiting.port.push(burst(samples(30.0), 10, 50), 47);
  results = waiting.go(100);
  CHECK_EQ(first_event(results, &SlotEvents::underrun), -1);
  CHECK_EQ(first_event(results, &SlotEvents::launch), 10);
  check::end();
}

void grid() {
  check::begin("grid violation within 22 samples off the grid");
  struct Case {
    double second_launch;
    int violations;
  } cases[] = {{2.375 + 10 + 21.5, 1}, {2.375 + 10 + 22.5, 0}, {2.375 + 10 + 3, 0}, {2.375 + 10 + 0.25, 1}};
  for (const Case& item : cases) {
    Run run;
    run.port.push(burst(samples(2.375), 10, 50), 0);
    run.port.push(burst(samples(item.second_launch), 10, 50), 0);
    std::vector<SlotResult> results = run.go(300);
    CHECK_EQ(count_events(results, &SlotEvents::grid_violation), item.violations);
    CHECK_EQ(count_events(results, &SlotEvents::launch), 2);
    int launch_two = -1;
    for (int j = 11; j < 300; ++j)
      if (results[j].events.launch)
        launch_two = j;
    CHECK(launch_two > 0 && results[launch_two].events.grid_violation == (item.violations == 1));
  }
  check::end();
}

void hold() {
  check::begin("hold: zeros, cleared line, abandoned burst, late drops, relaunch");
  Run run;
  run.port.push(burst(samples(2.375), 40, 50), 0);
  run.port.push(burst(samples(45.0), 10, 70, 2), 0);
  run.port.push(burst(samples(80.0), 10, 90, 3), 0);
  auto held = [](uint32_t slot) { return slot >= 60 && slot < 200; };
  std::vector<SlotResult> results = run.go(400, held);
  int bad = 0;
  for (int j = 60; j < 200; ++j)
    bad += results[j].out != IQ{} || !results[j].clear || results[j].advance || results[j].events.launch;
  CHECK_EQ(bad, 0);
  // slot 60 gives back the 27 words of the first burst not yet read, and its descriptor
  CHECK_EQ(results[60].released_words, 27u);
  CHECK(results[60].released_descriptor);
  uint32_t words = 0;
  for (int j = 0; j <= 60; ++j)
    words += results[j].released_words;
  CHECK_EQ(words, 40u);
  // burst 2 comes due at slot 180 while held and is dropped as late at slot 181
  CHECK_EQ(first_event(results, &SlotEvents::late_drop), 181);
  CHECK_EQ(results[181].sequence, 2);
  CHECK_EQ(count_events(results, &SlotEvents::launch), 2);
  CHECK_EQ(count_events(results, &SlotEvents::grid_violation), 0);
  // the abandoned burst does not underrun, the end of the third one does
  CHECK_EQ(first_event(results, &SlotEvents::underrun), 4 * 89 + 1);
  CHECK_EQ(count_events(results, &SlotEvents::underrun), 1);

  // after release the third burst plays as on a fresh port
  Run fresh;
  fresh.port.push(burst(samples(80.0), 10, 90, 3), 0);
  std::vector<SlotResult> reference = fresh.go(400);
  int differ = 0;
  for (int j = 200; j < 400; ++j)
    differ += results[j].out != reference[j].out;
  CHECK_EQ(differ, 0);
  CHECK_EQ(first_event(results, &SlotEvents::launch) >= 0, true);
  CHECK_EQ(run.port.queue().level_words(), 0u);

  // the slot whose hold ends a playing burst looks at no descriptor
  Run ending;
  ending.port.push(burst(samples(2.375), 40, 50), 0);
  ending.port.push(burst(samples(5.0), 3, 70, 9), 0);
  auto held_at_30 = [](uint32_t slot) { return slot == 30; };
  results = ending.go(40, held_at_30);
  CHECK_EQ(first_event(results, &SlotEvents::late_drop), 31);
  CHECK_EQ(results[31].sequence, 9);
  CHECK_EQ(ending.port.queue().level_words(), 0u);

  // a hold in the slot after a last sample hides the underrun
  Run quiet;
  quiet.port.push(burst(samples(2.375), 10, 50), 0);
  auto held_at_47 = [](uint32_t slot) { return slot == 47; };
  results = quiet.go(100, held_at_47);
  CHECK_EQ(count_events(results, &SlotEvents::underrun), 0);
  check::end();
}

void full_drop() {
  check::begin("full rule through the port");
  Run run;
  int accepted = 0;
  for (int n = 0; n < 19; ++n)
    accepted += run.port.offer(burst(samples(1000.0 + 368 * n), 368, 1), 0);
  CHECK_EQ(accepted, 18);
  CHECK_EQ(run.port.counters().full_drops, uint64_t(1));
  CHECK_EQ(run.port.queue().level_words(), 18u * 368);
  CHECK(run.port.offer(burst(samples(9000.0), 32, 1), 0));
  CHECK(!run.port.offer(burst(samples(9100.0), 1, 1), 0));
  run.port.reset();
  CHECK_EQ(run.port.queue().level_words(), 0u);
  CHECK_EQ(run.port.pending(), size_t(0));
  check::end();
}

// a trim of t, in 2^-16 samples, as a sample-time offset
SampleTime trim_time(int trim) { return at(i128(trim) * (kOne >> 16)); }

int differing_slots(const std::vector<SlotResult>& a, const std::vector<SlotResult>& b) {
  int differ = 0;
  for (size_t j = 0; j < a.size() && j < b.size(); ++j) {
    const SlotResult& x = a[j];
    const SlotResult& y = b[j];
    differ += x.out != y.out || x.clear != y.clear || x.advance != y.advance || x.sample != y.sample ||
              x.frac != y.frac || x.events.launch != y.events.launch ||
              x.events.late_drop != y.events.late_drop || x.events.early_drop != y.events.early_drop ||
              x.events.underrun != y.events.underrun || x.events.grid_violation != y.events.grid_violation ||
              x.sequence != y.sequence || x.released_words != y.released_words ||
              x.released_descriptor != y.released_descriptor;
  }
  return differ + int(a.size() != b.size());
}

void trim_equals_moved_launch() {
  check::begin("delay trim: trim t plays exactly as launch times moved by t");
  std::mt19937_64 random(11);
  std::vector<uint64_t> ratios(3000);
  for (uint64_t& ratio : ratios)
    ratio = kQuarter + int64_t(random() % kSpan) - kHundredPpm;
  const int trims[] = {0, 1, -1, 0x4000, -0x8000, 0x7fff, 12345, -23456};
  int launches = 0, grid = 0;
  for (int trim : trims) {
    // a run-on pair, a gap on the grid, an off-grid burst and a late one
    SampleTime first = samples(6.3) + at(i128(random() % (uint64_t(1) << 40)));
    std::vector<Burst> bursts = {burst(first, 40, 100, 1),
                                 burst(first + SampleTime::from_samples(40), 25, 300, 2),
                                 burst(first + SampleTime::from_samples(70), 30, 500, 3),
                                 burst(first + SampleTime::from_samples(110) + at(kOne / 3), 12, 700, 4),
                                 burst(first + SampleTime::from_samples(100), 9, 900, 5),
                                 burst(first + SampleTime::from_samples(140), 20, 1100, 6)};
    Run trimmed, moved;
    for (Run* run : {&trimmed, &moved})
      run->next_ratio = [&](uint32_t slot) { return ratios[slot % ratios.size()]; };
    trimmed.port.set_delay_trim(int16_t(trim));
    for (const Burst& item : bursts) {
      Burst shifted = item;
      shifted.launch = item.launch + trim_time(trim);
      trimmed.port.push(item, 0);
      moved.port.push(shifted, 0);
    }
    std::vector<SlotResult> a = trimmed.go(900);
    std::vector<SlotResult> b = moved.go(900);
    CHECK_EQ(differing_slots(a, b), 0);
    CHECK(trimmed.port.launch_time() == moved.port.launch_time());
    CHECK(trimmed.port.tagged_launch_time() == bursts.back().launch);
    CHECK_EQ(int(trimmed.port.launch_trim()), trim);
    CHECK_EQ(count_events(a, &SlotEvents::late_drop), 1);
    launches += count_events(a, &SlotEvents::launch);
    grid += count_events(a, &SlotEvents::grid_violation);
  }
  CHECK_EQ(launches, 5 * 8);
  // the off-grid burst and the one after it, within 22 samples of its end
  CHECK_EQ(grid, 2 * 8);
  check::end();
}

void trim_moves_launch() {
  check::begin("delay trim: launch slot and fraction at the nominal ratio");
  // untrimmed, d = 0.125 at slot 10 (T_j = j/4)
  Run plain;
  plain.port.push(burst(samples(2.375), 30, 100), 0);
  std::vector<SlotResult> reference = plain.go(200);
  CHECK_EQ(first_event(reference, &SlotEvents::launch), 10);
  CHECK_EQ(reference[10].frac, 0x2000);

  struct Case {
    int trim;
    int slot;
    uint16_t frac;
  } cases[] = {{0x4000, 11, 0x2000}, {-0x8000, 8, 0x2000}, {1, 10, 0x1fff}, {-1, 10, 0x2001},
               {0x2000, 10, 0x0000}, {0x2001, 11, 0x3fff}, {0x7fff, 12, 0x2001}};
  for (const Case& item : cases) {
    Run run;
    run.port.set_delay_trim(int16_t(item.trim));
    run.port.push(burst(samples(2.375), 30, 100), 0);
    std::vector<SlotResult> results = run.go(200);
    int slot = first_event(results, &SlotEvents::launch);
    CHECK_EQ(slot, item.slot);
    if (slot >= 0)
      CHECK_EQ(results[slot].frac, item.frac);
    // the last sample leaves 116 slots after the launch, whatever the trim
    int last = -1;
    for (int j = 0; j < 200; ++j)
      if (results[j].released_descriptor)
        last = j;
    CHECK_EQ(last, item.slot + 116);
  }
  check::end();
}

void trim_taken_at_launch() {
  check::begin("delay trim: taken when the descriptor is, never in the middle of a burst");
  // a change while the first burst plays leaves it alone and moves the second
  Run run;
  run.port.push(burst(samples(2.375), 30, 100, 1), 0);
  run.port.push(burst(samples(60.375), 30, 200, 2), 0);
  std::vector<SlotResult> results = run.go(50);
  run.port.set_delay_trim(0x4000);
  std::vector<SlotResult> rest = run.go(300);
  results.insert(results.end(), rest.begin(), rest.end());

  Run reference;
  reference.port.push(burst(samples(2.375), 30, 100, 1), 0);
  reference.port.push(burst(samples(60.375 + 0.25), 30, 200, 2), 0);
  std::vector<SlotResult> expected = reference.go(350);
  CHECK_EQ(differing_slots(results, expected), 0);
  CHECK_EQ(first_event(rest, &SlotEvents::launch) + 50, 4 * 58 + 10 + 1);

  // a waiting descriptor uses the trim of the slot in which it is taken
  Run waiting;
  waiting.port.push(burst(samples(30.0), 10, 100), 0);
  waiting.go(100);
  waiting.port.set_delay_trim(-0x8000);
  results = waiting.go(100);
  CHECK_EQ(first_event(results, &SlotEvents::launch) + 100, 118);
  check::end();
}

void trim_change_between_bursts() {
  check::begin("delay trim: a change between continuing bursts");
  struct Case {
    int before;
    int after;
    int grid;
    int launches;
    int late;
  } cases[] = {{0x1234, 0x1234, 0, 2, 0}, {0, 0x0100, 1, 2, 0}, {0, 0x7fff, 1, 2, 0},
               {0x4000, -0x4000, 1, 2, 0}, {0x7fff, -0x8000, 0, 1, 1}};
  for (const Case& item : cases) {
    Run run;
    run.port.set_delay_trim(int16_t(item.before));
    run.port.push(burst(samples(2.375), 20, 100, 1), 0);
    run.port.push(burst(samples(22.375), 20, 300, 2), 0);
    std::vector<SlotResult> results = run.go(40);
    run.port.set_delay_trim(int16_t(item.after));
    std::vector<SlotResult> rest = run.go(200);
    results.insert(results.end(), rest.begin(), rest.end());
    CHECK_EQ(count_events(results, &SlotEvents::grid_violation), item.grid);
    CHECK_EQ(count_events(results, &SlotEvents::launch), item.launches);
    CHECK_EQ(count_events(results, &SlotEvents::late_drop), item.late);
    // zeros shifted in between the two bursts
    int first_end = -1, second = -1, zeros = 0;
    for (int j = 0; j < int(results.size()); ++j) {
      if (results[j].released_descriptor && first_end < 0)
        first_end = j;
      if (results[j].events.launch && j > 10)
        second = j;
    }
    for (int j = first_end + 1; second > 0 && j < second; ++j)
      zeros += results[j].advance;
    CHECK_EQ(zeros, item.after > item.before && item.after - item.before >= 0x4000 ? 1 : 0);
  }
  check::end();
}

void trim_lowered_at_head() {
  check::begin("delay trim: a lowered trim that comes into use near the due slot");
  // continuing pair: burst 2 is due in slot 90 (d = 0.125); -1/4 from slot 90 drops it, from
  // slot 89 it launches off the grid
  for (int from : {90, 89}) {
    Run run;
    run.port.push(burst(samples(2.375), 20, 100, 1), 0);
    run.port.push(burst(samples(22.375), 20, 300, 2), 0);
    std::vector<SlotResult> results = run.go(from);
    run.port.set_delay_trim(-0x4000);
    std::vector<SlotResult> rest = run.go(200);
    results.insert(results.end(), rest.begin(), rest.end());
    CHECK_EQ(count_events(results, &SlotEvents::late_drop), from == 90 ? 1 : 0);
    CHECK_EQ(count_events(results, &SlotEvents::launch), from == 90 ? 1 : 2);
    CHECK_EQ(count_events(results, &SlotEvents::grid_violation), from == 90 ? 0 : 1);
  }

  // idle port: due in slot 121 with d = 0.25 - 2^-16; one LSB less from slot 121 makes d = r
  for (int from : {121, 120, 60}) {
    Run run;
    run.port.push(burst(samples(30.0) + at(kOne >> 16), 10, 100), 0);
    std::vector<SlotResult> results = run.go(from);
    run.port.set_delay_trim(-1);
    std::vector<SlotResult> rest = run.go(100);
    results.insert(results.end(), rest.begin(), rest.end());
    CHECK_EQ(count_events(results, &SlotEvents::late_drop), from == 121 ? 1 : 0);
    CHECK_EQ(first_event(results, &SlotEvents::launch), from == 121 ? -1 : 120);
  }
  check::end();
}

void trim_gap_on_effective_times() {
  check::begin("delay trim: the gap rule on effective launch times");
  // the first burst ends at 22.375, the second is tagged 22 or 23 sample periods later
  struct Case {
    double second;
    int before;
    int after;
    int grid;
  } cases[] = {{44.375, 0, -1, 1}, {44.375, 0, 1, 0}, {45.375, 0x7fff, -0x8000, 0}, {45.375, -0x8000, 0x7fff, 0}};
  for (const Case& item : cases) {
    Run run;
    run.port.set_delay_trim(int16_t(item.before));
    run.port.push(burst(samples(2.375), 20, 100, 1), 0);
    run.port.push(burst(samples(item.second), 20, 300, 2), 0);
    std::vector<SlotResult> results = run.go(40);
    run.port.set_delay_trim(int16_t(item.after));
    std::vector<SlotResult> rest = run.go(300);
    results.insert(results.end(), rest.begin(), rest.end());
    CHECK_EQ(count_events(results, &SlotEvents::launch), 2);
    CHECK_EQ(count_events(results, &SlotEvents::grid_violation), item.grid);
  }
  check::end();
}

}  // namespace

int main() {
  Coefficients coefficients;
  try {
    coefficients = Coefficients::load_default();
  } catch (const std::exception& error) {
    std::printf("FAIL loading coefficients: %s\n", error.what());
    return 1;
  }
  table = &coefficients;
  launch_row();
  late_row();
  early_row();
  wait_row();
  run_on();
  gap_and_underrun();
  grid();
  hold();
  full_drop();
  trim_equals_moved_launch();
  trim_moves_launch();
  trim_taken_at_launch();
  trim_change_between_bursts();
  trim_lowered_at_head();
  trim_gap_on_effective_times();
  return check::summary("port_test");
}
