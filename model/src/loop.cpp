#include <algorithm>
#include <cmath>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <queue>
#include <random>
#include <string>
#include <vector>

#include "rpd/loop.h"

#include "rpd/dpll.h"
#include "rpd/ptp_clock.h"
#include "rpd/servo.h"
#include "rpd/timebase.h"
#include "rpd/types.h"

using namespace rpd;

namespace {

using Real = long double;

constexpr Real kPi = 3.141592653589793238462643383279502884L;
constexpr uint64_t kEpochSeconds = 1700000000;

// model assumptions of the loop, not of the design
constexpr int kPipelineDacCycles = 93;
constexpr int kCalNs = 4;
constexpr int kDpllComputeCycles = 64;
constexpr Real kTimebaseSyncDelay = 40e-9L;
constexpr int kAckSlots = 4;
constexpr Real kLossDetectDelay = 1e-6L;
constexpr Real kDacRestartDelay = 100e-6L;
constexpr Real kNetworkDelay = 2e-6L;
constexpr Real kSlowExchangeDelay = 10e-6L;
constexpr int kTxStampLatencyNs = 21;
constexpr Real kTxOutputDelay = 2.6e-9L;
// the firmware's lock-test build shortens its time constants by PTP_LOCK_TEST, and the
// grandmaster of the loop follows it
#ifdef PTP_LOCK_TEST
constexpr Real kTimeScale = PTP_LOCK_TEST;
#else
constexpr Real kTimeScale = 1;
#endif
constexpr Real kSyncInterval = 0.125L / kTimeScale;
constexpr Real kAnnounceInterval = 1.0L / kTimeScale;
constexpr Real kPollInterval = 0.01L / kTimeScale;
constexpr Real kAnnounceStart = 0.05L / kTimeScale;
constexpr Real kSyncStart = 0.3L / kTimeScale;
constexpr Real kFollowUpDelay = 20e-6L;
constexpr Real kResponseDelay = 20e-6L;

// timestamp bias after lock that the launch budget carries: 5 ns of t2, 2 ns of t3 and 0.75 ns
// of whole nanoseconds
constexpr Real kBiasLimit = 7.75L;

// free-running clock: fractional frequency offset per segment plus a common sinusoidal wander
class PhysicalClock {
 public:
  PhysicalClock(Real hz, Real offset, Real slope, Real wander, Real period)
      : hz_(hz), wander_(wander), period_(period) {
    segments_.push_back({0, 0, offset, slope});
  }

  Real phase(Real t) const { return phase_in(find_time(t), t); }

  Real time_of(Real target) const {
    size_t index = find_phase(target);
    const Segment& s = segments_[index];
    if (target <= s.phase0)
      return s.t0;
    Real t = s.t0 + (target - s.phase0) / (hz_ * (1 + s.offset + (s.offset <= -1 ? 1 : 0)));
    for (int i = 0; i < 4; i++) {
      Real rate = hz_ * (1 + offset_in(s, t));
      if (rate <= 0)
        break;
      t -= (phase_in(index, t) - target) / rate;
    }
    return t;
  }

  Real offset(Real t) const { return offset_in(segments_[find_time(t)], t); }

  // from time t on, the clock runs at `offset` plus `slope` per second, after a phase jump
  void change(Real t, Real offset, Real slope, Real jump = 0) {
    Real p = phase(t) + jump;
    segments_.push_back({t, p, offset, slope});
  }

 private:
  struct Segment {
    Real t0;
    Real phase0;
    Real offset;
    Real slope;
  };

  Real wander_phase(Real t) const {
    if (wander_ == 0)
      return 0;
    return -wander_ * period_ / (2 * kPi) * std::cos(2 * kPi * t / period_);
  }

  Real offset_in(const Segment& s, Real t) const {
    if (s.offset <= -1)
      return -1;
    Real w = wander_ == 0 ? 0 : wander_ * std::sin(2 * kPi * t / period_);
    return s.offset + s.slope * (t - s.t0) + w;
  }

  Real phase_in(size_t index, Real t) const {
    const Segment& s = segments_[index];
    Real dt = t - s.t0;
    if (s.offset <= -1)
      return s.phase0;
    return s.phase0 + hz_ * (dt * (1 + s.offset) + s.slope * dt * dt / 2 + wander_phase(t) - wander_phase(s.t0));
  }

  size_t find_time(Real t) const {
    size_t index = segments_.size() - 1;
    while (index > 0 && segments_[index].t0 > t)
      index--;
    return index;
  }

  size_t find_phase(Real p) const {
    size_t index = segments_.size() - 1;
    while (index > 0 && segments_[index].phase0 > p)
      index--;
    // inside a phase jump the first edge is at the start of the next segment
    if (index + 1 < segments_.size() && phase_in(index, segments_[index + 1].t0) <= p)
      index++;
    return index;
  }

  Real hz_;
  Real wander_;
  Real period_;
  std::vector<Segment> segments_;
};

// 1588 time less grandmaster time, without the rounding of a sum near 1.7e18 ns
Real clock_error(const PtpTime& time, Real t) {
  Real whole = std::floor(t);
  return Real(int64_t(time.sec) - int64_t(kEpochSeconds) - int64_t(whole)) * 1e9L + Real(time.ns) +
         Real(time.frac) / 4294967296.0L - (t - whole) * 1e9L;
}

struct Statistics {
  uint64_t count = 0;
  Real sum = 0;
  Real sum_squares = 0;
  Real minimum = 1e30L;
  Real maximum = -1e30L;

  void add(Real x) {
    count++;
    sum += x;
    sum_squares += x * x;
    minimum = std::min(minimum, x);
    maximum = std::max(maximum, x);
  }
  Real mean() const { return count ? sum / count : 0; }
  Real rms() const { return count ? std::sqrt(sum_squares / count) : 0; }
  Real deviation() const { return count ? std::sqrt(std::max(Real(0), sum_squares / count - mean() * mean())) : 0; }
  Real worst() const { return count ? std::max(std::fabs(minimum), std::fabs(maximum)) : 0; }
};

struct Scenario {
  std::string name;
  Real duration = 150;
  Real osc_offset = 20e-6L;
  Real osc_slope = 0;
  Real osc_wander = 0;
  Real osc_period = 1200;
  Real dac_offset = 50e-6L;
  Real dac_slope = 0;
  Real dac_wander = 0;
  Real dac_period = 1500;
  Real delay_mean = 50e-9L;   // exponential, each direction
  uint32_t seed = 1;
  uint32_t slots_per_capture = kSlotsPerCapture;
  DpllRegisters dpll_registers;

  Real outage_start = -1;
  Real outage_end = -1;
  // oscillator ramp during the outage, per second
  Real outage_osc_slope = 0;
  Real outage_dac_slope = 0;
  // phase added at the end of a shortened outage so that it leaves what the long one would
  Real outage_osc_jump = 0;
  Real outage_dac_jump = 0;
  Real outage_osc_offset = 0;
  Real outage_dac_offset = 0;

  Real dac_drop_at = -1;
  Real dac_drop_length = 5e-6L;

  Real stream_start = -1;
  Real stream_end = -1;

  LoopOptions options;
};

struct Message {
  uint64_t apply_slot;
  DpllMessage message;
};

// one Sync and Delay_Req exchange, with the errors of its four timestamps as the firmware reads
// them (ns) and its two network delays beyond the fixed part
struct Exchange {
  uint16_t sync_sequence = 0;
  uint16_t delay_sequence = 0;
  int64_t t2_key = -1;
  bool slowed = false;
  bool sent = false;
  bool answered = false;
  Real master_to_slave = 0;
  Real slave_to_master = 0;
  Real t1_error = 0;
  Real t2_error = 0;
  Real t3_error = 0;
  Real t4_error = 0;
};

struct ServoSample {
  Real time;
  int64_t offset;
  bool known;
  Exchange exchange;
};

struct RatioEvent {
  Real time;
  DpllMode mode;
  uint64_t ratio;
  bool hold;
  bool step;
};

class Loop : public FirmwarePlatform {
 public:
  explicit Loop(const Scenario& scenario)
      : scenario_(scenario),
        oscillator_(50e6L, scenario.osc_offset, scenario.osc_slope, scenario.osc_wander, scenario.osc_period),
        dac_(100e6L, scenario.dac_offset, scenario.dac_slope, scenario.dac_wander, scenario.dac_period),
        timebase_(scenario.slots_per_capture),
        dpll_(scenario.slots_per_capture, scenario.dpll_registers),
        random_(scenario.seed),
        firmware_(*this, {{0x02, 0x52, 0x50, 0x44, 0x00, 0x01}}, 0) {
    dpll_.registers().cal_ns = kCalNs;
    master_port_.port = 1;
    const uint8_t identity[8] = {0x00, 0x1B, 0x19, 0xFF, 0xFE, 0x00, 0x00, 0x01};
    std::memcpy(master_port_.clock, identity, 8);
  }

  void run();

  // platform for the firmware
  uint32_t read32(uint32_t address) override;
  void write32(uint32_t address, uint32_t value) override;
  bool send_frame(const uint8_t* frame, int length, ptp_ts* timestamp) override;
  uint32_t millis() override { return uint32_t(uint64_t(oscillator_.phase(now_)) / 50000); }

  bool trace = false;
  Real trace_interval = 0.5L;

  // results
  Real ptp_sync_time = -1;
  Real dpll_lock_time = -1;
  std::vector<std::pair<Real, Real>> lock_intervals;
  std::vector<RatioEvent> ratio_events;
  std::vector<Real> launch_times;
  std::vector<Real> launch_errors;
  std::vector<std::pair<Real, PtpTime>> clock_steps;
  std::vector<Real> step_sizes_ns;
  std::vector<Real> clock_errors;
  std::vector<std::pair<Real, Real>> timed_clock_errors;
  std::vector<ServoSample> servo_samples;
  std::vector<std::pair<Real, std::string>> log;
  struct Transition {
    Real time;
    DpllMode from;
    DpllMode to;
    int64_t error;
  };
  std::vector<Transition> transitions;
  // ravg less an unquantized average of r with the same weight, at each entry to holdover
  std::vector<std::pair<Real, Real>> average_bias;
  Real exact_average = Real(kRatioNominal);
  uint64_t max_ratio_change = 0;
  Real max_ratio_change_time = 0;
  uint64_t stream_slots = 0;
  uint64_t stream_launches = 0;
  uint64_t stream_phase_errors = 0;
  uint64_t stream_seam_errors = 0;
  bool stream_done = false;
  Real dac_restart_time = -1;

  const Dpll& dpll() const { return dpll_; }
  const PtpSlaveFirmware& firmware() const { return firmware_; }

 private:
  struct Event {
    Real time;
    uint64_t order;
    std::function<void()> action;
    bool operator<(const Event& other) const {
      return time != other.time ? time > other.time : order > other.order;
    }
  };

  void at(Real time, std::function<void()> action) { events_.push({time, order_++, std::move(action)}); }
  void note(const std::string& text) { log.emplace_back(now_, text); }

  // 1588 clock
  struct Instant {
    uint64_t sec;
    Real ns;
  };
  int64_t edge_at_or_before(Real t) const { return int64_t(std::floor(oscillator_.phase(t))); }
  void clock_to_edge(int64_t edge);
  PtpTime clock_at_edge(int64_t edge);
  Instant clock_at(Real t);
  ptp_ts latched(const PtpTime& time, int less_ns) const;
  static ptp_ts rounded(const Instant& instant);
  static Real error(const ptp_ts& stamp, const Instant& truth);
  ptp_ts receive_stamp(Real t, Real* error_ns);
  Exchange* exchange_by_sync(uint16_t sequence);
  Exchange* exchange_by_key(int64_t key);
  Exchange* exchange_by_request(uint16_t sequence);
  void receive(const std::vector<uint8_t>& frame, const ptp_ts& stamp);

  // timebase
  Real slot_time(uint64_t slot) const { return dac_.time_of(Real(dac_base_ + 4 * slot)); }
  uint64_t slot_at_or_after(Real t) const;
  void timebase_to(uint64_t slot);
  void timebase_step(const DpllMessage* message);
  void stream_slot(SampleTime time, uint64_t ratio, SampleTime step);
  void stream_run(uint64_t count);
  void send(const DpllMessage& message, Real time, bool measured = false);
  void schedule_capture();
  void capture(uint64_t slot, uint64_t generation);
  void latch(int64_t edge, uint32_t distance_ns, SampleTime time, uint8_t k, uint64_t generation);
  void follow_average(DpllMode before, bool loading, const DpllMessage& message);
  void restart_timebase();

  // network
  bool ptp_up(Real t) const {
    return !(scenario_.outage_start >= 0 && t >= scenario_.outage_start && t < scenario_.outage_end);
  }
  Real delay() {
    Real fixed = scenario_.options.path_given ? Real(scenario_.options.path_ns) * 1e-9L : kNetworkDelay;
    if (scenario_.delay_mean <= 0)
      return fixed;
    return fixed + std::exponential_distribution<double>(1.0 / double(scenario_.delay_mean))(random_);
  }
  void master_sync();
  void master_announce();
  void deliver(std::vector<uint8_t> frame, Real arrival, std::function<void(const ptp_ts&, Real)> stamped = nullptr);
  ptp_ts grandmaster_time(Real t) const;
  std::vector<uint8_t> build(const ptp_message& message);

  void observe_lock();

  Scenario scenario_;
  PhysicalClock oscillator_;
  PhysicalClock dac_;
  PtpClock clock_;
  int64_t clock_edge_ = 0;
  uint32_t control_ = 0;

  Timebase timebase_;
  uint64_t slot_ = 0;           // timebase slot since its reset
  int64_t dac_base_ = 0;        // dac_clk cycle of slot 0
  bool timebase_running_ = true;
  uint64_t generation_ = 0;
  std::vector<Message> pending_;
  std::vector<bool> held_at_capture_;
  uint64_t last_apply_slot_ = 0;
  bool have_last_message_ = false;
  DpllMessage last_message_;

  Dpll dpll_;
  std::mt19937_64 random_;
  ptp_port_id master_port_{};
  uint16_t sync_sequence_ = 0;
  uint16_t announce_sequence_ = 0;

  std::deque<Exchange> exchanges_;
  uint32_t transmit_rotation_ = 0;

  std::priority_queue<Event> events_;
  uint64_t order_ = 0;
  Real now_ = 0;
  bool was_locked_ = false;
  Real next_trace_ = 0;

  // run-on stream
  bool stream_active_ = false;
  SampleTime stream_launch_;
  SampleTime stream_phase_;

  // last, because its constructor already writes registers through this platform
  PtpSlaveFirmware firmware_;
};

ptp_ts Loop::grandmaster_time(Real t) const {
  Real whole = std::floor(t);
  ptp_ts ts;
  ts.sec = kEpochSeconds + uint64_t(whole);
  ts.ns = uint32_t(std::floor((t - whole) * 1e9L));
  return ts;
}

void Loop::clock_to_edge(int64_t edge) {
  while (clock_edge_ < edge) {
    if (!clock_.command_pending()) {
      clock_.advance(uint64_t(edge - clock_edge_));
      clock_edge_ = edge;
      break;
    }
    PtpTime before = clock_.now();
    clock_.cycle();
    clock_edge_++;
    if (clock_.take_step()) {
      step_sizes_ns.push_back(to_ns(clock_.now()) - to_ns(before) - Real(kSysClockNs));
      Real t = oscillator_.time_of(Real(clock_edge_));
      clock_steps.emplace_back(t, clock_.now());
      auto message = dpll_.step_reported();
      if (message)
        send(*message, t);
    }
  }
}

// The 1588 clock at a later edge is read from a copy, so that the clock itself never runs
// ahead of the present event and a capture latched meanwhile still reads its own edge.
PtpTime Loop::clock_at_edge(int64_t edge) {
  if (edge <= clock_edge_ || clock_.command_pending()) {
    clock_to_edge(edge);
    return clock_.now();
  }
  PtpClock ahead = clock_;
  ahead.advance(uint64_t(edge - clock_edge_));
  return ahead.now();
}

// the 1588 clock between its edges, as the truth against which timestamps are measured
Loop::Instant Loop::clock_at(Real t) {
  Real phase = oscillator_.phase(t);
  int64_t edge = int64_t(std::floor(phase)) + 1;
  PtpTime next = clock_at_edge(edge);
  Real increment = Real(kSysClockNs) + Real(clock_.rate_adjust()) / 4294967296.0L;
  return {next.sec, Real(next.ns) + Real(next.frac) / 4294967296.0L - (Real(edge) - phase) * increment};
}

// the design latches whole nanoseconds and subtracts its latency constant
ptp_ts Loop::latched(const PtpTime& time, int less_ns) const {
  ptp_ts ts;
  ts.sec = time.sec;
  ts.ns = time.ns;
  int64_t round = scenario_.options.rounded_fraction && time.frac >= 0x80000000u ? 1 : 0;
  return ptp_ts_add_ns(ts, round - less_ns);
}

ptp_ts Loop::rounded(const Instant& instant) {
  ptp_ts ts;
  ts.sec = instant.sec;
  ts.ns = 0;
  return ptp_ts_add_ns(ts, int64_t(std::llround(instant.ns)));
}

Real Loop::error(const ptp_ts& stamp, const Instant& truth) {
  return Real(int64_t(stamp.sec - truth.sec)) * 1e9L + Real(stamp.ns) - truth.ns;
}

// receive SFD timestamp: the 1588 clock at the first sys_clk edge after the event, less the
// mean 10 ns of that quantization, because rx_clk is unrelated to sys_clk
ptp_ts Loop::receive_stamp(Real t, Real* error_ns) {
  Instant truth = clock_at(t);
  ptp_ts stamp = scenario_.options.exact_receive ? rounded(truth) : latched(clock_at_edge(edge_at_or_before(t) + 1), 10);
  *error_ns = error(stamp, truth);
  return stamp;
}

Exchange* Loop::exchange_by_sync(uint16_t sequence) {
  for (auto& exchange : exchanges_)
    if (exchange.sync_sequence == sequence)
      return &exchange;
  return nullptr;
}

Exchange* Loop::exchange_by_key(int64_t key) {
  for (auto& exchange : exchanges_)
    if (exchange.t2_key == key)
      return &exchange;
  return nullptr;
}

Exchange* Loop::exchange_by_request(uint16_t sequence) {
  for (auto& exchange : exchanges_)
    if (exchange.sent && exchange.delay_sequence == sequence)
      return &exchange;
  return nullptr;
}

uint32_t Loop::read32(uint32_t address) {
  clock_to_edge(edge_at_or_before(now_));
  if (address == 0x0004)
    return control_;
  if ((address & 0xff00) == 0x0100)
    return clock_.read(uint8_t(address));
  return 0;
}

void Loop::write32(uint32_t address, uint32_t value) {
  clock_to_edge(edge_at_or_before(now_));
  if (address == 0x0004) {
    bool was_locked = control_ & 2;
    control_ = value & 3;
    if ((control_ & 2) && !was_locked) {
      note("PTP locked");
      if (ptp_sync_time < 0)
        ptp_sync_time = now_;
    }
    if (!(control_ & 2) && was_locked)
      note("PTP lost");
    return;
  }
  if ((address & 0xff00) == 0x0100) {
    clock_.write(uint8_t(address), value);
    if (clock_.command_pending())
      clock_to_edge(clock_edge_ + 1);
  }
}

bool Loop::send_frame(const uint8_t* frame, int length, ptp_ts* timestamp) {
  const LoopOptions& options = scenario_.options;
  Real departure = now_;
  Instant truth;
  if (options.sys_clk_transmit) {
    truth = clock_at(departure);
    *timestamp = latched(clock_at_edge(edge_at_or_before(now_) + 1), 10);
  } else {
    // The transmitter can start the frame at the first tx_clk edge after the sys_clk edge that
    // completes its copy, and waits from there for the edge that follows the frame's slot of
    // the 40 ns period, a count that advances by one per frame. The slots count tx_clk edges
    // modulo 5 from the reset of tx_clk, here from edge 0. The toggle at the start edge is
    // latched at the second sys_clk edge after it, the later edge where the two coincide, and
    // the first byte after the SFD reaches the pins one tx_clk cycle and the output delay later.
    int64_t copy = edge_at_or_before(now_) + 1;
    int64_t earliest = (5 * copy + 1) / 2;
    int64_t start = earliest + ((int64_t(transmit_rotation_) - (earliest - 1)) % 5 + 5) % 5;
    transmit_rotation_ = (transmit_rotation_ + 1) % 5;
    departure = oscillator_.time_of(Real(2 * (start + 1)) / 5) + kTxOutputDelay;
    truth = clock_at(departure);
    int64_t edge = (2 * start) / 5 + 2;
    if (options.earlier_coincident && (2 * start) % 5 == 0)
      edge--;
    *timestamp = latched(clock_at_edge(edge), kTxStampLatencyNs);
  }
  if (options.exact_transmit)
    *timestamp = rounded(truth);
  Real stamp_error = error(*timestamp, truth);

  if (!ptp_up(now_))
    return true;
  ptp_message request;
  if (ptp_parse(frame, length, &request) != 0 || request.type != PTP_DELAY_REQ)
    return true;
  Real path = delay();
  Exchange* exchange = exchange_by_key(int64_t(firmware_.state().request_t2.sec) * 1000000000LL +
                                       firmware_.state().request_t2.ns);
  if (exchange) {
    if (exchange->slowed)
      path += kSlowExchangeDelay;
    exchange->sent = true;
    exchange->delay_sequence = request.sequence;
    exchange->slave_to_master = path - kNetworkDelay;
    exchange->t3_error = stamp_error;
  }
  Real arrival = departure + path;
  at(arrival, [this, request, arrival]() {
    if (!ptp_up(now_))
      return;
    ptp_message response;
    std::memset(&response, 0, sizeof response);
    response.type = PTP_DELAY_RESP;
    response.source = master_port_;
    response.sequence = request.sequence;
    response.requesting = request.source;
    response.timestamp = grandmaster_time(arrival);
    response.log_interval = -3;
    // sub-nanosecond part of t4 goes into the correction field
    Real fraction = (arrival - std::floor(arrival)) * 1e9L;
    response.correction = -int64_t(std::llround((fraction - std::floor(fraction)) * 65536));
    if (scenario_.options.exact_master) {
      response.timestamp = grandmaster_time(std::floor(arrival));
      response.timestamp = ptp_ts_add_ns(response.timestamp, std::llround(fraction));
      response.correction = 0;
    }
    Exchange* exchange = exchange_by_request(request.sequence);
    if (exchange) {
      exchange->answered = true;
      exchange->t4_error = Real(response.timestamp.ns) - Real(response.correction >> 16) - fraction;
    }
    deliver(build(response), now_ + kResponseDelay + delay());
  });
  return true;
}

std::vector<uint8_t> Loop::build(const ptp_message& message) {
  std::vector<uint8_t> frame(PTP_FRAME_BYTES);
  static const uint8_t mac[6] = {0x02, 0x00, 0x00, 0x00, 0x00, 0x47};
  int length = ptp_build(frame.data(), int(frame.size()), mac, &message);
  frame.resize(size_t(length));
  return frame;
}

void Loop::deliver(std::vector<uint8_t> frame, Real arrival, std::function<void(const ptp_ts&, Real)> stamped) {
  at(arrival, [this, frame, stamped]() {
    Real stamp_error;
    ptp_ts stamp = receive_stamp(now_, &stamp_error);
    if (stamped)
      stamped(stamp, stamp_error);
    receive(frame, stamp);
  });
}

// Every servo sample is recorded with the mean of the exchanges that the firmware took for it.
void Loop::receive(const std::vector<uint8_t>& frame, const ptp_ts& stamp) {
  if (scenario_.options.no_integrator) {
    struct servo& servo = firmware_.mutable_state().servo;
    servo.ki_q16 = 0;
    servo.kd_q16 = 0;
    servo.drift_q16 = 0;
  }
  uint32_t responses = firmware_.state().delay_responses;
  firmware_.receive(frame, stamp);
  const ptp_slave& slave = firmware_.state();
  if (slave.delay_responses == responses || slave.window_count != 0)
    return;
  ServoSample sample{now_, slave.last_offset, slave.sample_exchanges != 0, Exchange()};
  Exchange& mean = sample.exchange;
  int count = 0;
  for (int i = 0; i < PTP_EXCHANGES_PER_SAMPLE; i++) {
    if (!(slave.sample_exchanges >> i & 1))
      continue;
    const Exchange* used = exchange_by_key(slave.window_time[i]);
    if (!used || !used->answered) {
      sample.known = false;
      break;
    }
    mean.master_to_slave += used->master_to_slave;
    mean.slave_to_master += used->slave_to_master;
    mean.t1_error += used->t1_error;
    mean.t2_error += used->t2_error;
    mean.t3_error += used->t3_error;
    mean.t4_error += used->t4_error;
    count++;
  }
  if (sample.known) {
    mean.master_to_slave /= count;
    mean.slave_to_master /= count;
    mean.t1_error /= count;
    mean.t2_error /= count;
    mean.t3_error /= count;
    mean.t4_error /= count;
  }
  servo_samples.push_back(sample);
}

void Loop::master_sync() {
  Real next = now_ + kSyncInterval;
  at(next, [this]() { master_sync(); });
  if (!ptp_up(now_))
    return;

  ptp_message sync;
  std::memset(&sync, 0, sizeof sync);
  sync.type = PTP_SYNC;
  sync.flags = PTP_FLAG_TWO_STEP;
  sync.source = master_port_;
  sync.sequence = ++sync_sequence_;
  sync.log_interval = -3;
  Exchange exchange;
  exchange.sync_sequence = sync.sequence;
  exchange.slowed = scenario_.options.first_exchange && firmware_.state().window_count != 0;
  Real path = delay() + (exchange.slowed ? kSlowExchangeDelay : 0);
  exchange.master_to_slave = path - kNetworkDelay;
  exchanges_.push_back(exchange);
  if (exchanges_.size() > 64)
    exchanges_.pop_front();
  Real arrival = now_ + path;
  deliver(build(sync), arrival, [this, sequence = sync.sequence](const ptp_ts& stamp, Real stamp_error) {
    Exchange* exchange = exchange_by_sync(sequence);
    if (exchange) {
      exchange->t2_key = int64_t(stamp.sec) * 1000000000LL + stamp.ns;
      exchange->t2_error = stamp_error;
    }
  });

  ptp_message follow = sync;
  follow.type = PTP_FOLLOW_UP;
  follow.flags = 0;
  follow.timestamp = grandmaster_time(now_);
  Real fraction = (now_ - std::floor(now_)) * 1e9L;
  follow.correction = int64_t(std::llround((fraction - std::floor(fraction)) * 65536));
  if (scenario_.options.exact_master) {
    follow.timestamp = ptp_ts_add_ns(grandmaster_time(std::floor(now_)), std::llround(fraction));
    follow.correction = 0;
  }
  exchanges_.back().t1_error = Real(follow.timestamp.ns) + Real(follow.correction >> 16) - fraction;
  deliver(build(follow), std::max(arrival, now_ + kFollowUpDelay) + 1e-9L);
}

void Loop::master_announce() {
  at(now_ + kAnnounceInterval, [this]() { master_announce(); });
  if (!ptp_up(now_))
    return;
  ptp_message announce;
  std::memset(&announce, 0, sizeof announce);
  announce.type = PTP_ANNOUNCE;
  announce.source = master_port_;
  announce.sequence = ++announce_sequence_;
  announce.timestamp = grandmaster_time(now_);
  announce.announce.utc_offset = 37;
  announce.announce.priority1 = 128;
  announce.announce.quality.clock_class = 6;
  announce.announce.quality.accuracy = 0x21;
  announce.announce.quality.variance = 0x4E5D;
  announce.announce.priority2 = 128;
  std::memcpy(announce.announce.grandmaster, master_port_.clock, 8);
  announce.announce.time_source = 0x20;
  deliver(build(announce), now_ + delay());
}

uint64_t Loop::slot_at_or_after(Real t) const {
  Real cycles = dac_.phase(t) - Real(dac_base_);
  if (cycles <= 0)
    return 0;
  return uint64_t(std::ceil(cycles / 4));
}

// a measured ratio is the one acquire sets, the only change allowed beyond STEP_LIMIT
void Loop::send(const DpllMessage& message, Real time, bool measured) {
  if (!timebase_running_)
    return;
  uint64_t slot = slot_at_or_after(time + kDpllComputeCycles * 20e-9L + kTimebaseSyncDelay);
  if (have_last_message_)
    slot = std::max(slot, last_apply_slot_ + kAckSlots);
  slot = std::max(slot, slot_ + 1);
  last_apply_slot_ = slot;
  pending_.push_back({slot, message});

  if (have_last_message_ && !measured) {
    uint64_t change = message.ratio > last_message_.ratio ? message.ratio - last_message_.ratio
                                                          : last_message_.ratio - message.ratio;
    if (change > max_ratio_change) {
      max_ratio_change = change;
      max_ratio_change_time = time;
    }
  }
  ratio_events.push_back({time, dpll_.mode(), message.ratio, message.hold, message.step != SampleTime()});
  last_message_ = message;
  have_last_message_ = true;
}

// one slot of the run-on stream, with the timebase after the slot
void Loop::stream_slot(SampleTime time, uint64_t ratio, SampleTime step) {
  stream_slots++;
  stream_phase_ += SampleTime(u128(ratio)) + step;
  if (stream_phase_ != time - stream_launch_)
    stream_phase_errors++;

  // run-on: the next burst starts where this one ends
  if (stream_phase_.integer() >= kMaxBurst && stream_phase_.integer() < (uint64_t(1) << 47)) {
    SampleTime next = stream_launch_ + SampleTime::from_samples(kMaxBurst);
    i128 distance = diff(time, next);
    if (distance < 0 || distance >= i128(ratio))
      stream_seam_errors++;
    stream_launch_ = next;
    stream_phase_ = from_signed(distance);
    stream_launches++;
  }
}

// Slots without a message are summed here and the timebase jumps over them in closed form,
// which must land on the same time.
void Loop::stream_run(uint64_t count) {
  uint64_t ratio = timebase_.ratio();
  SampleTime increment{u128(ratio)};
  SampleTime time = timebase_.time();
  for (uint64_t i = 0; i < count; i++) {
    time += increment;
    stream_slot(time, ratio, SampleTime());
  }
  timebase_.advance(count);
  slot_ += count;
  if (timebase_.time() != time)
    stream_phase_errors++;
}

void Loop::timebase_step(const DpllMessage* message) {
  timebase_.next(message);
  slot_++;
  if (!stream_active_)
    return;
  if (timebase_.hold()) {
    stream_active_ = false;
    return;
  }
  stream_slot(timebase_.time(), timebase_.ratio(), message ? message->step : SampleTime());
}

void Loop::timebase_to(uint64_t slot) {
  while (slot_ < slot) {
    if (!pending_.empty() && pending_.front().apply_slot <= slot) {
      uint64_t apply = pending_.front().apply_slot;
      if (apply > slot_ + 1) {
        if (stream_active_) {
          stream_run(apply - 1 - slot_);
        } else {
          timebase_.advance(apply - 1 - slot_);
          slot_ = apply - 1;
        }
      }
      DpllMessage message = pending_.front().message;
      pending_.erase(pending_.begin());
      timebase_step(&message);
      continue;
    }
    if (stream_active_) {
      stream_run(slot - slot_);
    } else {
      timebase_.advance(slot - slot_);
      slot_ = slot;
    }
  }
}

void Loop::schedule_capture() {
  uint64_t slot = slot_ + timebase_.slots_to_capture();
  uint64_t generation = generation_;
  at(slot_time(slot), [this, slot, generation]() { capture(slot, generation); });
}

void Loop::capture(uint64_t slot, uint64_t generation) {
  if (generation != generation_)
    return;
  timebase_to(slot);
  SampleTime time = timebase_.capture_time();
  uint8_t k = timebase_.capture_k();

  // stream window
  if (scenario_.stream_start >= 0 && !stream_done) {
    if (!stream_active_ && now_ >= scenario_.stream_start && now_ < scenario_.stream_end && !timebase_.hold()) {
      stream_active_ = true;
      stream_launch_ = timebase_.time();
      stream_phase_ = SampleTime();
      stream_launches++;
    } else if (stream_active_ && now_ >= scenario_.stream_end) {
      stream_active_ = false;
      stream_done = true;
    }
  }

  // launch error of this slot's sample at the pins
  Real pin = dac_.time_of(Real(dac_base_ + int64_t(4 * slot) + kPipelineDacCycles));
  if (!timebase_.hold()) {
    SampleTime ideal = time - SampleTime::from_samples(kGroupDelay) +
                       SampleTime::from_ns(dpll_.registers().latency_ns) -
                       SampleTime::from_1588(kEpochSeconds, 0);
    Real ideal_samples = Real(diff(ideal, SampleTime())) / Real(u128(1) << kTimeFracBits);
    Real error_ns = (pin * 6.25e6L - ideal_samples) * 160;
    launch_times.push_back(now_);
    launch_errors.push_back(error_ns);
  }
  held_at_capture_.push_back(timebase_.hold());

  // Capture toggle after k dac_clk cycles, caught at the next tx_clk edge. Five tx_clk edges
  // fall in two sys_clk cycles, one of them on every even sys_clk edge. Two tx_clk flops later
  // the event is toggled to sys_clk, which reads the 1588 time at its second edge after that and
  // subtracts the distance back to the catching edge.
  Real flip = dac_.time_of(Real(dac_base_ + int64_t(4 * slot) + kPipelineDacCycles + k));
  int64_t tx_edge = int64_t(std::floor(oscillator_.phase(flip) * 5 / 2)) + 1;
  int64_t edge = (2 * (tx_edge + 2)) / 5 + 2;
  uint32_t distance_ns = uint32_t(20 * edge - 8 * tx_edge);
  at(oscillator_.time_of(Real(edge)),
     [this, edge, distance_ns, time, k, generation]() { latch(edge, distance_ns, time, k, generation); });
  schedule_capture();
}

void Loop::latch(int64_t edge, uint32_t distance_ns, SampleTime time, uint8_t k, uint64_t generation) {
  if (generation != generation_)
    return;
  clock_to_edge(edge);
  DpllCapture input;
  input.latch = capture_edge_time(clock_.now(), distance_ns);
  input.time = time;
  input.k = k;
  input.ptp_valid = control_ & 1;
  input.ptp_locked = control_ & 2;
  if (!held_at_capture_.empty()) {
    bool held = held_at_capture_.front();
    held_at_capture_.erase(held_at_capture_.begin());
    if (!held) {
      clock_errors.push_back(clock_error(clock_.now(), oscillator_.time_of(Real(edge))));
      timed_clock_errors.emplace_back(now_, clock_errors.back());
    }
  }
  DpllMode before = dpll_.mode();
  bool loading = dpll_.load_state() != Dpll::LoadState::none;
  DpllMessage message = dpll_.capture(input);
  send(message, now_, before == DpllMode::acquire);
  follow_average(before, loading, message);
  if (dpll_.mode() != before) {
    note(std::string("DPLL ") + mode_name(before) + " to " + mode_name(dpll_.mode()));
    transitions.push_back({now_, before, dpll_.mode(), dpll_.last_error()});
  }
  if (message.step != SampleTime())
    note("phase load");
  observe_lock();

  if (trace && now_ >= next_trace_) {
    next_trace_ = now_ + trace_interval;
    Real clock_error = ::clock_error(clock_.now(), oscillator_.time_of(Real(edge)));
    Real error_ns = Real(dpll_.last_error()) / Real(uint64_t(1) << kTimeFracBits) * 160;
    Real launch = launch_errors.empty() ? 0 : launch_errors.back();
    std::printf("  trace %10.3Lf s  %-8s lock %d  1588 %+12.2Lf ns  e %+10.2Lf ns  r %+9.4Lf ppm  launch %+10.2Lf ns  offset %+8lld ns  rate %+d\n",
                now_, mode_name(dpll_.mode()), dpll_.locked(), clock_error, error_ns,
                (Real(dpll_.ratio()) / Real(kRatioNominal) - 1) * 1e6L, launch,
                (long long)firmware_.state().last_offset, clock_.rate_adjust());
  }
}

// A track update is a track capture outside a phase load that releases the ports. It is
// recognized from the public state of the DPLL, which needs no hook for it.
void Loop::follow_average(DpllMode before, bool loading, const DpllMessage& message) {
  DpllMode after = dpll_.mode();
  if (before == DpllMode::acquire && after != DpllMode::acquire) {
    if (dpll_.average() == dpll_.ratio())
      exact_average = Real(dpll_.ratio());
  } else if (before == DpllMode::track && after == DpllMode::track && !loading &&
             dpll_.load_state() == Dpll::LoadState::none && !message.hold) {
    exact_average += (Real(dpll_.ratio()) - exact_average) / 4096;
  }
  if (before == DpllMode::track && after == DpllMode::holdover)
    average_bias.emplace_back(now_, Real(dpll_.average()) - exact_average);
}

void Loop::observe_lock() {
  bool locked = dpll_.locked();
  if (locked && !was_locked_) {
    note("DPLL locked");
    if (dpll_lock_time < 0)
      dpll_lock_time = now_;
    lock_intervals.emplace_back(now_, scenario_.duration);
  }
  if (!locked && was_locked_) {
    note("DPLL lock lost");
    lock_intervals.back().second = now_;
  }
  was_locked_ = locked;
}

void Loop::restart_timebase() {
  timebase_.reset();
  slot_ = 0;
  dac_base_ = int64_t(std::ceil(dac_.phase(now_)));
  timebase_running_ = true;
  pending_.clear();
  have_last_message_ = false;
  dac_restart_time = now_;
  note("res_clk and dac_clk domains out of reset");
  schedule_capture();
}

void Loop::run() {
  at(kAnnounceStart, [this]() { master_announce(); });
  at(kSyncStart, [this]() { master_sync(); });
  std::function<void()> poll = [this, &poll]() {
    firmware_.poll();
    at(now_ + kPollInterval, poll);
  };
  at(0, poll);
  schedule_capture();

  if (scenario_.outage_start >= 0) {
    at(scenario_.outage_start, [this]() {
      note("grandmaster silent");
      if (scenario_.outage_osc_slope != 0)
        oscillator_.change(now_, oscillator_.offset(now_), scenario_.outage_osc_slope);
      if (scenario_.outage_dac_slope != 0)
        dac_.change(now_, dac_.offset(now_), scenario_.outage_dac_slope);
    });
    at(scenario_.outage_end, [this]() {
      note("grandmaster back");
      if (scenario_.outage_osc_slope != 0 || scenario_.outage_osc_jump != 0 || scenario_.outage_osc_offset != 0)
        oscillator_.change(now_, oscillator_.offset(now_) + scenario_.outage_osc_offset, 0,
                           scenario_.outage_osc_jump * 50e6L);
      if (scenario_.outage_dac_slope != 0 || scenario_.outage_dac_jump != 0 || scenario_.outage_dac_offset != 0)
        dac_.change(now_, dac_.offset(now_) + scenario_.outage_dac_offset, 0, scenario_.outage_dac_jump * 100e6L);
    });
  }

  if (scenario_.dac_drop_at >= 0) {
    at(scenario_.dac_drop_at, [this]() {
      note("DAC clock stops");
      Real offset = dac_.offset(now_);
      dac_.change(now_, -1, 0);
      timebase_running_ = false;
      generation_++;
      pending_.clear();
      held_at_capture_.clear();
      at(now_ + kLossDetectDelay, [this]() {
        note("DAC clock loss declared, DPLL to acquire");
        dpll_.enter_acquire();
      });
      at(now_ + scenario_.dac_drop_length, [this, offset]() {
        note("DAC clock back");
        dac_.change(now_, offset, 0, 0.37L);
        at(now_ + kDacRestartDelay, [this]() { restart_timebase(); });
      });
    });
  }

  while (!events_.empty()) {
    Event event = events_.top();
    if (event.time > scenario_.duration)
      break;
    events_.pop();
    now_ = event.time;
    event.action();
  }
  if (stream_active_) {
    stream_active_ = false;
    stream_done = true;
  }
}

// checks

struct Verdict {
  int failures = 0;
  void check(bool pass, const char* what, const std::string& detail) {
    std::printf("  %-4s %-44s %s\n", pass ? "pass" : "FAIL", what, detail.c_str());
    if (!pass)
      failures++;
  }
};

std::string format(const char* pattern, ...) __attribute__((format(printf, 1, 2)));
std::string format(const char* pattern, ...) {
  char text[256];
  va_list args;
  va_start(args, pattern);
  std::vsnprintf(text, sizeof text, pattern, args);
  va_end(args);
  return text;
}

Statistics launch_between(const Loop& loop, Real from, Real to) {
  Statistics stats;
  for (size_t i = 0; i < loop.launch_times.size(); i++)
    if (loop.launch_times[i] >= from && loop.launch_times[i] < to)
      stats.add(loop.launch_errors[i]);
  return stats;
}

void print_log(const Loop& loop, bool verbose) {
  size_t shown = 0;
  for (const auto& entry : loop.log) {
    if (!verbose && shown >= 40)
      break;
    std::printf("  %12.6Lf s  %s\n", entry.first, entry.second.c_str());
    shown++;
  }
  if (shown < loop.log.size())
    std::printf("  ... %zu more events\n", loop.log.size() - shown);
}

void print_launch(const char* label, const Statistics& stats) {
  if (stats.count == 0) {
    std::printf("  launch error %-28s none\n", label);
    return;
  }
  std::printf("  launch error %-28s n %-9llu mean %+7.2Lf ns  rms %6.2Lf ns  min %+7.2Lf  max %+7.2Lf\n", label,
              (unsigned long long)stats.count, stats.mean(), stats.rms(), stats.minimum, stats.maximum);
}

void print_switches(const LoopOptions& options) {
  std::string text;
  if (options.first_exchange)
    text += " first-exchange";
  if (options.exact_receive)
    text += " exact-receive";
  if (options.exact_transmit)
    text += " exact-transmit";
  if (options.rounded_fraction)
    text += " rounded-fraction";
  if (options.exact_master)
    text += " exact-master";
  if (options.no_integrator)
    text += " no-integrator";
  if (options.sys_clk_transmit)
    text += " sys-clk-transmit";
  if (options.earlier_coincident)
    text += " earlier-coincident";
  if (!text.empty())
    std::printf("  switches:%s\n", text.c_str());
}

// The servo drives the mean of the offsets that it is given to zero, so the 1588 clock stands
// at minus the mean error of the exchanges it used, less what the servo leaves.
LoopFigures standing_offset(const Loop& loop, Real from, Real to) {
  LoopFigures figures;
  Statistics clock;
  for (const auto& entry : loop.timed_clock_errors)
    if (entry.first >= from && entry.first < to)
      clock.add(entry.second);
  figures.captures = clock.count;
  figures.clock_error_mean = double(clock.mean());
  figures.clock_error_sd = double(clock.deviation());

  Statistics measured, asymmetry, receive, transmit, master, error;
  for (const auto& sample : loop.servo_samples) {
    if (sample.time < from || sample.time >= to)
      continue;
    measured.add(Real(sample.offset));
    if (!sample.known)
      continue;
    const Exchange& e = sample.exchange;
    Real path = (e.master_to_slave - e.slave_to_master) / 2 * 1e9L;
    asymmetry.add(path);
    receive.add(e.t2_error);
    transmit.add(e.t3_error);
    master.add((e.t1_error + e.t4_error) / 2);
    error.add(path + (e.t2_error + e.t3_error) / 2 - (e.t1_error + e.t4_error) / 2);
  }
  figures.samples = measured.count;
  figures.measured_offset_mean = double(measured.mean());
  figures.predicted_offset = double(measured.mean() - error.mean());
  figures.asymmetry = double(asymmetry.mean());
  figures.receive_error = double(receive.mean());
  figures.transmit_error = double(transmit.mean());
  figures.master_error = double(master.mean());
  return figures;
}

void print_offset(const LoopFigures& f) {
  std::printf("  1588 clock error from %s after lock: mean %+.2f ns, sd %.2f ns over %llu captures\n",
              kTimeScale == 1 ? "10 s" : "10 s scaled",
              f.clock_error_mean, f.clock_error_sd, (unsigned long long)f.captures);
  std::printf("  servo input: mean offset %+.2f ns over %llu samples; used exchanges: t2 %+.2f, t3 %+.2f, "
              "master %+.2f, path asymmetry %+.2f ns; predicted clock error %+.2f ns\n",
              f.measured_offset_mean, (unsigned long long)f.samples, f.receive_error, f.transmit_error,
              f.master_error, f.asymmetry, f.predicted_offset);
}

Real ppm_of_ratio(uint64_t change) { return Real(change) / Real(kRatioNominal) * 1e6L; }

uint64_t phase_loads_between(const Loop& loop, Real from, Real to) {
  uint64_t count = 0;
  for (const auto& event : loop.ratio_events)
    if (event.step && event.time >= from && event.time < to)
      count++;
  return count;
}

bool held_between(const Loop& loop, Real from, Real to) {
  for (const auto& event : loop.ratio_events)
    if (event.hold && event.time >= from && event.time < to)
      return true;
  return false;
}

// first release of the ports at or after a time
Real release_after(const Loop& loop, Real from) {
  bool held = false;
  for (const auto& event : loop.ratio_events) {
    if (event.time < from)
      continue;
    if (event.hold)
      held = true;
    else if (held)
      return event.time;
  }
  return -1;
}

Real lock_after(const Loop& loop, Real from) {
  for (const auto& interval : loop.lock_intervals)
    if (interval.first >= from)
      return interval.first;
  return -1;
}

// launch error after each lock until the next loss of PTP or of lock, with the settling
// of the first second after lock included
Statistics launch_while_locked(const Loop& loop, Real until) {
  Statistics stats;
  for (const auto& interval : loop.lock_intervals) {
    for (size_t i = 0; i < loop.launch_times.size(); i++)
      if (loop.launch_times[i] >= interval.first && loop.launch_times[i] < std::min(interval.second, until))
        stats.add(loop.launch_errors[i]);
  }
  return stats;
}

int run_case(const std::string& name, const LoopOptions& options, LoopFigures* figures) {
  const bool short_run = options.short_run;
  Scenario s;
  s.name = name;
  s.options = options;
  s.seed = options.seed;
  Verdict verdict;
  const Real lock_limit = 60 / kTimeScale;
  const Real launch_limit = 40;
  uint64_t step_limit = DpllRegisters().step_limit;

  if ((kTimeScale != 1) != (name == "ptp-lock-scaled")) {
    std::fprintf(stderr, "case %s needs the %s firmware build\n", name.c_str(), kTimeScale != 1 ? "default" : "lock-test");
    return -1;
  }

  if (name == "ptp-lock-scaled") {
    // the top-level run of make -C tb ptp-lock: firmware scaled by PTP_LOCK_TEST, capture
    // interval of the CI testbench, and KP, KI and STEP_LIMIT scaled with that interval as KF is
    const uint32_t gain_scale = kSlotsPerCapture / 1000;
    s.slots_per_capture = 1000;
    s.dpll_registers.kp *= gain_scale;
    s.dpll_registers.ki *= gain_scale;
    s.dpll_registers.step_limit *= gain_scale;
    step_limit = s.dpll_registers.step_limit;
    s.delay_mean = 0;
    s.duration = 0.3L;
    s.outage_start = 0.1L;
    s.outage_end = 0.105L;
  } else if (name == "lock") {
    // the short outage starts after the first lock, which the ramp puts near 30 s
    s.duration = short_run ? 100 : 150;
    s.osc_slope = 0.5e-9L;
    s.dac_slope = -0.5e-9L;
    s.outage_start = short_run ? 45 : 70;
    s.outage_end = short_run ? 55 : 100;
  } else if (name == "r1") {
    // over the hour the oscillator ramps to +2 ppm (3.6 ms) and the DAC clock to +0.2 ppm;
    // the short run ramps at the same rates for 100 s and adds the rest of the phase and of
    // the frequency as a jump at the end
    const Real hour = 3600;
    const Real osc_slope = 2e-6L / hour;
    const Real dac_slope = 0.2e-6L / hour;
    Real hold = short_run ? 100 : hour;
    s.outage_start = 30;
    s.outage_end = s.outage_start + hold;
    s.outage_osc_slope = osc_slope;
    s.outage_dac_slope = dac_slope;
    s.outage_osc_jump = osc_slope * (hour * hour - hold * hold) / 2;
    s.outage_dac_jump = dac_slope * (hour * hour - hold * hold) / 2;
    s.outage_osc_offset = osc_slope * (hour - hold);
    s.outage_dac_offset = dac_slope * (hour - hold);
    s.duration = s.outage_end + 60;
  } else if (name == "r2") {
    s.outage_start = 25;
    s.outage_end = 1e9L;
    s.dac_drop_at = short_run ? 30.0004321L : 40.0004321L;
    s.duration = short_run ? 35 : 60;
  } else if (name == "r3") {
    s.dac_wander = 0.5e-6L;
    s.dac_period = 1200;
    // the stream starts after the first PTP lock near 20 s, whose phase load relaunches the ports
    s.stream_start = 30;
    s.stream_end = short_run ? 40 : 3630;
    s.duration = s.stream_end + 1;
  } else if (name == "r7-standing") {
    // 100,000 dac_clk cycles per capture span exactly 49,998 sys_clk cycles, 40 ppm apart
    s.dac_offset = (1 + s.osc_offset) * 50000 / 49998 - 1;
    s.duration = short_run ? 40 : 120;
  } else if (name == "r7-between") {
    s.dac_offset = 50e-6L;
    s.duration = short_run ? 40 : 120;
  } else if (name == "g4") {
    // a link whose delay does not vary, the receive latch phase standing at +20 ppm and the
    // capture phase standing 40 ppm from the oscillator, as in R7 standing
    s.delay_mean = 0;
    s.dac_offset = (1 + s.osc_offset) * 50000 / 49998 - 1;
    s.duration = 120;
  } else if (name == "holdover") {
    s.outage_start = 30;
    s.outage_end = 1e9L;
    s.outage_dac_slope = 0.1e-6L / (short_run ? 60 : 300);
    s.duration = short_run ? 90 : 330;
  } else {
    std::fprintf(stderr, "unknown case %s\n", name.c_str());
    return -1;
  }

  if (options.oscillator_given)
    s.osc_offset = Real(options.oscillator_ppm) * 1e-6L;
  if (options.delay_given)
    s.delay_mean = Real(options.delay_mean_ns) * 1e-9L;

  std::printf("case %s%s: %.4Lg s, oscillator %+.4Lf ppm, DAC %+.4Lf ppm, delay %.0f ns + exponential mean %.0Lf ns, seed %u\n",
              name.c_str(), short_run ? " (short)" : "", s.duration, s.osc_offset * 1e6L, s.dac_offset * 1e6L,
              options.path_given ? options.path_ns : 2000.0, s.delay_mean * 1e9L, s.seed);
  print_switches(options);
  Loop loop(s);
  loop.trace = options.trace;
  loop.trace_interval = options.trace_interval;
  loop.run();
  print_log(loop, options.verbose);

  Real sync = loop.ptp_sync_time;
  Real lock = loop.dpll_lock_time;
  std::printf("  PTP sync %.3Lf s, DPLL lock %.3Lf s, phase loads %llu, captures %llu\n", sync, lock,
              (unsigned long long)loop.dpll().phase_loads(), (unsigned long long)loop.dpll().captures());
  for (size_t i = 0; i < loop.clock_steps.size(); i++)
    std::printf("  1588 clock step at %.3Lf s by %+.3Lf us\n", loop.clock_steps[i].first, loop.step_sizes_ns[i] / 1e3L);
  for (const auto& bias : loop.average_bias)
    std::printf("  ravg at holdover entry %.3Lf s, %+.1Lf LSB (%+.3Lf ppb) from the exact average of r\n", bias.first,
                bias.second, bias.second / Real(kRatioNominal) * 1e9L);
  std::printf("  largest ratio change outside acquire %llu LSB (%.4Lf ppm) at %.3Lf s\n",
              (unsigned long long)loop.max_ratio_change, ppm_of_ratio(loop.max_ratio_change),
              loop.max_ratio_change_time);

  LoopFigures offset = standing_offset(loop, lock >= 0 ? lock + 10 / kTimeScale : s.duration,
                                      s.outage_start >= 0 ? std::min(s.outage_start, s.duration) : s.duration);
  print_offset(offset);
  if (figures)
    *figures = offset;

  bool locked_in_time = sync >= 0 && lock >= 0 && lock - sync <= lock_limit;
  if (name != "r2" && name != "holdover" && name != "r1") {
    verdict.check(locked_in_time, kTimeScale == 1 ? "DPLL lock within 60 s of PTP sync" : "DPLL lock within 60 ms of PTP sync",
                  format("%.3Lf s", lock - sync));
  }
  verdict.check(loop.max_ratio_change <= step_limit, "ratio change per update within STEP_LIMIT",
                format("%llu of %llu LSB", (unsigned long long)loop.max_ratio_change, (unsigned long long)step_limit));

  Real end_locked = s.outage_start >= 0 ? s.outage_start : s.duration;
  if (name == "lock" || name == "ptp-lock-scaled") {
    Statistics first = launch_while_locked(loop, end_locked);
    print_launch("locked, before PTP loss", first);
    verdict.check(first.count > 0 && first.worst() < launch_limit, "launch error under 40 ns after lock",
                  format("worst %.2Lf ns", first.worst()));
    Statistics holdover = launch_between(loop, s.outage_start, s.outage_end);
    print_launch("holdover", holdover);
    for (const auto& transition : loop.transitions)
      if (transition.to == DpllMode::recover)
        std::printf("  phase error at recover entry %+.1Lf ns\n",
                    Real(transition.error) / Real(uint64_t(1) << kTimeFracBits) * 160);
    std::printf("  phase loads after PTP returns %llu\n",
                (unsigned long long)phase_loads_between(loop, s.outage_end, s.duration));
    bool holdover_seen = false, recover_seen = false;
    for (const auto& transition : loop.transitions) {
      holdover_seen |= transition.from == DpllMode::track && transition.to == DpllMode::holdover;
      recover_seen |= transition.from == DpllMode::holdover && transition.to == DpllMode::recover;
    }
    verdict.check(holdover_seen && recover_seen, "holdover while the grandmaster is silent, then recover",
                  format("holdover %d, recover %d", holdover_seen, recover_seen));
    verdict.check(loop.dpll().mode() == DpllMode::track, "recover returns to track", mode_name(loop.dpll().mode()));
    Real relock = lock_after(loop, s.outage_end);
    verdict.check(relock >= 0, "lock again after PTP returns", format("%.3Lf s after return", relock - s.outage_end));
    Statistics second = launch_between(loop, relock >= 0 ? relock : s.duration, s.duration);
    print_launch("after relock", second);
    verdict.check(second.count > 0 && second.worst() < launch_limit, "launch error under 40 ns after relock",
                  format("worst %.2Lf ns", second.worst()));
  }

  if (name == "r1") {
    bool boot_set = !loop.clock_steps.empty() && loop.clock_steps.front().second.sec >= kEpochSeconds - 1;
    verdict.check(boot_set, "boot step of the 1588 clock to the epoch",
                  loop.clock_steps.empty() ? "no step" : format("to %llu s", (unsigned long long)loop.clock_steps.front().second.sec));
    verdict.check(locked_in_time, "DPLL lock within 60 s of PTP sync", format("%.3Lf s", lock - sync));
    Real boot_release = release_after(loop, 0);
    verdict.check(phase_loads_between(loop, 0, s.outage_start) >= 1 && boot_release > 0,
                  "phase load and relaunch after boot", format("ports released at %.3Lf s", boot_release));
    Statistics before = launch_while_locked(loop, s.outage_start);
    print_launch("locked, before holdover", before);
    verdict.check(before.count > 0 && before.worst() < launch_limit, "launch error under 40 ns after lock",
                  format("worst %.2Lf ns", before.worst()));
    Statistics holdover = launch_between(loop, s.outage_start, s.outage_end);
    print_launch("holdover", holdover);
    size_t steps_after = 0;
    for (const auto& step : loop.clock_steps)
      if (step.first > s.outage_end)
        steps_after++;
    Real first_step = 0;
    for (size_t i = 0; i < loop.clock_steps.size(); i++)
      if (loop.clock_steps[i].first > s.outage_end) {
        first_step = loop.step_sizes_ns[i];
        break;
      }
    verdict.check(steps_after >= 1 && std::fabs(first_step) > 3.5e6L && std::fabs(first_step) < 3.7e6L,
                  "1588 clock stepped by 3.6 ms when PTP returns",
                  format("%zu steps, first %+.3Lf ms", steps_after, first_step / 1e6L));
    Real release = release_after(loop, s.outage_end);
    verdict.check(phase_loads_between(loop, s.outage_end, s.duration) >= 1 && release > 0,
                  "phase load and relaunch after the return", format("ports released at %.3Lf s", release));
    Real relock = lock_after(loop, s.outage_end);
    verdict.check(relock >= 0 && relock - s.outage_end <= lock_limit, "lock again within 60 s of the return",
                  format("%.3Lf s", relock - s.outage_end));
    Statistics after = launch_between(loop, relock >= 0 ? relock : s.duration, s.duration);
    print_launch("after relock", after);
    verdict.check(after.count > 0 && after.worst() < launch_limit, "launch error under 40 ns after relock",
                  format("worst %.2Lf ns", after.worst()));
  }

  if (name == "r2") {
    verdict.check(loop.dac_restart_time > 0, "timebase restarts after the DAC clock returns",
                  format("%.6Lf s", loop.dac_restart_time));
    Real release = release_after(loop, s.dac_drop_at);
    verdict.check(release > 0 && release - s.dac_drop_at < 0.2L, "ports relaunch without host action",
                  format("released %.3Lf ms after the drop", (release - s.dac_drop_at) * 1e3L));
    const Loop::Transition* exit = nullptr;
    for (const auto& transition : loop.transitions)
      if (transition.time > s.dac_drop_at && transition.from == DpllMode::acquire) {
        exit = &transition;
        break;
      }
    verdict.check(exit && exit->to == DpllMode::holdover, "acquire completes into holdover",
                  exit ? format("acquire to %s at %.6Lf s", mode_name(exit->to), exit->time) : "acquire never ends");
    size_t exits = 0;
    for (const auto& transition : loop.transitions)
      if (exit && transition.time > exit->time && transition.from == DpllMode::holdover)
        exits++;
    verdict.check(exits == 0 && loop.dpll().mode() == DpllMode::holdover, "DPLL stays in holdover after the relaunch",
                  format("%zu exits, ends in %s", exits, mode_name(loop.dpll().mode())));
    Statistics before = launch_between(loop, s.outage_start, s.dac_drop_at);
    Statistics after = launch_between(loop, release, s.duration);
    print_launch("holdover, before the drop", before);
    print_launch("holdover, after the relaunch", after);
  }

  if (name == "r3") {
    std::printf("  stream: %llu slots, %llu bursts, %llu phase mismatches, %llu seam errors\n",
                (unsigned long long)loop.stream_slots, (unsigned long long)loop.stream_launches,
                (unsigned long long)loop.stream_phase_errors, (unsigned long long)loop.stream_seam_errors);
    Real span = s.stream_end - s.stream_start;
    uint64_t expected = uint64_t(span * 25e6L * 0.2L);
    verdict.check(loop.stream_done && loop.stream_slots >= expected, "stream ran its whole length",
                  format("%.3Lf s of slots", Real(loop.stream_slots) / 25e6L));
    verdict.check(loop.stream_phase_errors == 0, "port phase equals timebase minus launch time",
                  format("%llu mismatches", (unsigned long long)loop.stream_phase_errors));
    verdict.check(loop.stream_seam_errors == 0 && loop.stream_launches > 1, "run-on bursts launch without a seam",
                  format("%llu seam errors", (unsigned long long)loop.stream_seam_errors));
    Statistics during = launch_between(loop, s.stream_start, s.stream_end);
    print_launch("during the stream", during);
    verdict.check(during.count > 0 && during.worst() < launch_limit, "launch error under 40 ns during the stream",
                  format("worst %.2Lf ns", during.worst()));
    verdict.check(!held_between(loop, s.stream_start, s.stream_end), "no phase load during the stream", "");
  }

  if (name == "r7-standing" || name == "r7-between") {
    Statistics locked = launch_while_locked(loop, s.duration);
    print_launch("locked", locked);
    verdict.check(locked.count > 0 && locked.worst() < launch_limit, "launch error under 40 ns after lock",
                  format("worst %.2Lf ns", locked.worst()));
    Real settle = lock >= 0 ? lock + 10 : s.duration;
    Statistics settled = launch_between(loop, settle, s.duration);
    std::printf("  mean launch error from 10 s after lock %+.2Lf ns over %llu captures\n", settled.mean(),
                (unsigned long long)settled.count);
    Statistics bias;
    for (size_t i = 0; i < loop.launch_times.size() && i < loop.clock_errors.size(); i++)
      if (loop.launch_times[i] >= settle)
        bias.add(loop.launch_errors[i] + loop.clock_errors[i]);
    std::printf("  residual capture bias (launch error less 1588 clock error) %+.2Lf ns, rms %.2Lf ns\n",
                bias.mean(), bias.rms());
    Real average_bias = Real(loop.dpll().average()) - loop.exact_average;
    std::printf("  ravg at the end %+.1Lf LSB (%+.3Lf ppb) from the exact average of r\n", average_bias,
                average_bias / Real(kRatioNominal) * 1e9L);
  }

  if (name == "g4") {
    Real at_lock = 0;
    for (const auto& entry : loop.timed_clock_errors)
      if (entry.first >= sync) {
        at_lock = entry.second;
        break;
      }
    std::printf("  1588 clock error at the first capture after PTP lock %+.2Lf ns\n", at_lock);
    Statistics from_ptp = launch_between(loop, sync >= 0 ? sync : s.duration, s.duration);
    print_launch("from PTP lock", from_ptp);
    verdict.check(from_ptp.count > 0 && from_ptp.worst() < launch_limit, "launch error under 40 ns from PTP lock",
                  format("worst %.2Lf ns", from_ptp.worst()));
    print_launch("from DPLL lock", launch_while_locked(loop, s.duration));
    verdict.check(offset.captures > 0 && std::fabs(offset.clock_error_mean) < kBiasLimit,
                  "1588 clock within the timestamp bias of the budget",
                  format("%+.2f ns against %.2Lf ns", offset.clock_error_mean, kBiasLimit));
  }

  if (name == "holdover") {
    verdict.check(phase_loads_between(loop, s.outage_start + 5, s.duration) == 0, "no phase load in holdover", "");
    verdict.check(!held_between(loop, s.outage_start + 5, s.duration), "ports never held in holdover", "");
    size_t exits = 0;
    for (const auto& transition : loop.transitions)
      if (transition.time > s.outage_start + 5 && transition.from == DpllMode::holdover)
        exits++;
    verdict.check(exits == 0 && loop.dpll().mode() == DpllMode::holdover, "DPLL stays in holdover",
                  format("%zu exits, ends in %s", exits, mode_name(loop.dpll().mode())));
    Statistics start = launch_between(loop, s.outage_start + 5, s.outage_start + 6);
    Statistics end = launch_between(loop, s.duration - 1, s.duration);
    print_launch("first second of holdover", start);
    print_launch("last second of holdover", end);
    verdict.check(end.count > 0, "outputs keep running to the end", format("%llu captures in the last second", (unsigned long long)end.count));
  }

  std::printf("case %s%s: %s (%d failed)\n", name.c_str(), short_run ? " (short)" : "",
              verdict.failures ? "FAIL" : "PASS", verdict.failures);
  return verdict.failures ? 1 : 0;
}

// The DPLL alone in recover against an ideal timebase: the error grows by the ratio error
// every capture and a phase load removes the loaded error. No bar, a table for the record.
int recover_sweep() {
  const i128 sample = i128(1) << kTimeFracBits;
  std::printf("recover from a standing phase error, DPLL model alone, 30 s per run\n");
  std::printf("  %10s %12s %12s %14s %10s\n", "error ns", "ratio ppm", "phase loads", "locked after s", "final ns");
  for (Real ppm : {0.0L, 0.2L}) {
    for (int error_ns : {100, 150, 200, 300, 400, 500, 600, 700, 800, 900}) {
      Dpll dpll;
      auto capture = [&](i128 e, bool locked) {
        DpllCapture input;
        input.latch.sec = 100;
        input.time = SampleTime(u128(625000000 - 25 + 11) << 40) - from_signed(e);
        input.ptp_valid = true;
        input.ptp_locked = locked;
        return dpll.capture(input);
      };
      for (int i = 0; i < 67; i++)
        capture(0, true);
      capture(0, false);
      int64_t truth = int64_t(dpll.ratio()) - int64_t(std::llround(ppm * 1e-6L * Real(kRatioNominal)));
      i128 e = i128(error_ns) * sample / 160;
      uint64_t loads = dpll.phase_loads();
      Real locked_at = -1;
      for (int n = 0; n < 30000; n++) {
        DpllMessage message = capture(e, true);
        if (message.step != SampleTime())
          e -= diff(message.step, SampleTime());
        e -= i128(int64_t(message.ratio) - truth) * kSlotsPerCapture;
        if (dpll.locked() && locked_at < 0)
          locked_at = Real(n) / 1000;
      }
      std::string lock_text = locked_at < 0 ? "never" : format("%.3Lf", locked_at);
      std::printf("  %10d %12.2Lf %12llu %14s %10.2Lf\n", error_ns, ppm,
                  (unsigned long long)(dpll.phase_loads() - loads), lock_text.c_str(), Real(e) / Real(sample) * 160);
    }
  }
  return 0;
}

}  // namespace

namespace rpd {

const std::vector<std::string>& loop_case_names() {
  static const std::vector<std::string> names = {"lock", "r1", "r2", "r3", "r7-standing", "r7-between", "g4", "holdover"};
  return names;
}

int run_loop_case(const std::string& name, const LoopOptions& options, LoopFigures* figures) {
  if (name == "recover-sweep")
    return recover_sweep();
  return run_case(name, options, figures);
}

}  // namespace rpd
