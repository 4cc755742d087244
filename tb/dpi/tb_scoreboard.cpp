#include <svdpi.h>

#include <algorithm>
#include <array>
#include <cmath>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "rpd/dpll.h"
#include "rpd/frame.h"
#include "rpd/framer.h"
#include "rpd/port.h"
#include "rpd/queue.h"
#include "rpd/ptp_clock.h"
#include "rpd/resampler.h"
#include "rpd/timebase.h"
#include "rpd/types.h"
#include "tb_scoreboard.h"

using namespace rpd;

namespace {

constexpr int kMaxReports = 8;

struct Frame {
  std::vector<uint8_t> bytes;
  FrameKind kind = FrameKind::other;
  Burst burst;
  int rx_error_at = -1;
  int cut_at = -1;
  Commit commit = Commit::never;
  bool ended = false;
  double end_ns = 0.0;
  bool decided = false;
};

struct Expected {
  double time_ns = 0.0;
  uint32_t slot = 0;
  std::array<IQ, kPorts> samples{};
  std::array<bool, kPorts> measure{};
  std::array<double, kPorts> launch_ns{};
  std::array<double, kPorts> trim_ns{};
  std::array<uint16_t, kPorts> sequence{};
};

struct TrimWrite {
  int16_t value = 0;
  bool acknowledged = false;
  double acknowledged_ns = 0.0;
};

struct Message {
  double time_ns = 0.0;
  uint64_t ratio = 0;
  SampleTime step;
  bool hold = false;
};

struct Blackout {
  double begin_ns;
  double end_ns;
  double after_ns;
};

struct ReleaseMark {
  double time_ns;
  uint64_t words;
  uint64_t descriptors;
};

struct EventMatch {
  std::deque<uint32_t> model;
  std::deque<uint32_t> rtl;
  bool have_offset = false;
  int64_t offset = 0;
  uint64_t matched = 0;
};

u128 vec_to_u128(const svBitVecVal* v, int bits) {
  u128 value = 0;
  for (int w = (bits + 31) / 32 - 1; w >= 0; --w)
    value = (value << 32) | uint32_t(v[w]);
  if (bits < 128)
    value &= (u128(1) << bits) - 1;
  return value;
}

std::string hex(u128 value, int digits) {
  std::string s(digits, '0');
  for (int i = digits - 1; i >= 0; --i) {
    s[i] = "0123456789abcdef"[int(value & 15)];
    value >>= 4;
  }
  return s;
}

uint64_t mix(uint64_t x) {
  x += 0x9e3779b97f4a7c15ull;
  x = (x ^ (x >> 30)) * 0xbf58476d1ce4e5b9ull;
  x = (x ^ (x >> 27)) * 0x94d049bb133111ebull;
  return x ^ (x >> 31);
}

class Scoreboard {
 public:
  explicit Scoreboard(const Config& config)
      : config_(config), coefficients_(Coefficients::load_default()) {
    for (int p = 0; p < kPorts; ++p)
      ports_.emplace_back(std::make_unique<Port>(coefficients_, kEarlyLimitDefault));
    epoch_time_ = SampleTime::from_1588(config.epoch_sec, 0);
  }

  // reporting

  void error(const char* format, ...) {
    ++errors_;
    if (errors_ > 40)
      return;
    char text[512];
    va_list args;
    va_start(args, format);
    vsnprintf(text, sizeof text, format, args);
    va_end(args);
    std::printf("[%12.3f ns] ERROR %s\n", now_ns_, text);
    if (errors_ == 40)
      std::printf("[%12.3f ns] further errors are counted only\n", now_ns_);
  }

  void external_error(const char* text) {
    ++errors_;
    if (errors_ <= 40)
      std::printf("ERROR %s\n", text);
  }

  void note(const char* text) { std::printf("[%12.3f ns] %s\n", now_ns_, text); }
  int errors() const { return errors_; }
  void set_now(double ns) { now_ns_ = std::max(now_ns_, ns); }

  // frames

  int build(int kind, int port, int sequence, int count, uint64_t sec, uint32_t ns) {
    Frame frame;
    Burst burst;
    burst.port = uint8_t(port);
    burst.sequence = uint16_t(sequence);
    burst.count = uint16_t(count);
    burst.launch_sec = sec;
    burst.launch_ns = ns;
    burst.launch = SampleTime::from_1588(sec, ns);
    int samples = count;
    if (kind == kCountAbove)
      samples = kMaxBurst + 1;
    if (kind == kCountZero)
      samples = 0;
    uint64_t state = mix(config_.seed * 1000003ull + port * 65537ull + sequence + 7ull * kind);
    for (int i = 0; i < samples; ++i) {
      state = mix(state);
      IQ iq{int16_t(state & 0xffff), int16_t((state >> 16) & 0xffff)};
      if (((state >> 40) & 7) == 0)   // some full-scale words drive the output into saturation
        iq = IQ{int16_t((state >> 43) & 1 ? 32767 : -32768), int16_t((state >> 44) & 1 ? 32767 : -32768)};
      burst.samples.push_back(iq);
    }
    burst.count = uint16_t(kind == kCountAbove ? kMaxBurst + 1 : kind == kCountZero ? 0 : count);

    FrameOptions options;
    switch (kind) {
      case kBadVersion: options.version = 2; break;
      case kReserved: options.reserved = 1; break;
      case kPadded: options.extra_padding = 24; break;
      default: break;
    }
    Burst header = burst;
    if (kind == kBadPort)
      header.port = 4;
    if (kind == kBadNs)
      header.launch_ns = 1000000000u + (ns % 1000);
    if (kind == kShort) {
      header.samples.resize(count > 0 ? count - 1 : 0);
      options.minimum_length = 0;
    }

    if (kind == kOther || kind == kPtp) {
      std::vector<uint8_t> payload(kind == kPtp ? 44 : 46 + count % 64);
      for (size_t i = 0; i < payload.size(); ++i)
        payload[i] = uint8_t(mix(state + i));
      if (kind == kPtp) {
        payload[0] = 0x00;   // Sync
        payload[1] = 0x02;
        payload[2] = 0x00;
        payload[3] = 44;
      }
      frame.bytes = build_frame(kind == kPtp ? kEtherTypePtp : 0x0800, payload, options);
    } else {
      frame.bytes = build_payload_frame(header, options);
    }
    if (kind == kBadFcs || (config_.fault == "lost_frame" && kind == kGood && ++good_built_ == 3))
      frame.bytes.back() ^= 0x5a;
    if (kind == kRxError)
      frame.rx_error_at = int(frame.bytes.size()) / 2;
    if (kind == kCut)
      frame.cut_at = int(frame.bytes.size()) - 9;

    ParsedFrame parsed = parse_frame(frame.bytes, kind == kRxError || kind == kCut);
    if (config_.fault == "lost_frame" && kind == kGood && parsed.kind == FrameKind::crc_error)
      parsed.kind = FrameKind::payload;
    frame.kind = parsed.kind;
    frame.burst = burst;
    frame.commit = (kind == kGood || kind == kPadded) ? Commit::yes : Commit::never;
    if ((kind == kGood || kind == kPadded) && parsed.kind != FrameKind::payload)
      error("frame builder: a good frame parses as %s", kind_name(parsed.kind));
    if (!(kind == kGood || kind == kPadded) && parsed.kind == FrameKind::payload)
      error("frame builder: a damaged frame (kind %d) parses as payload", kind);
    if ((kind == kGood || kind == kPadded) && config_.fault != "lost_frame") {
      if (parsed.burst.samples.size() != burst.samples.size() || parsed.burst.launch != burst.launch)
        error("frame builder: parse of a built frame differs from its burst");
    }
    frames_.push_back(std::move(frame));
    return int(frames_.size()) - 1;
  }

  const Frame& frame(int id) const { return frames_.at(id); }
  void set_commit(int id, Commit commit) { frames_.at(id).commit = commit; }

  void frame_end(int id, double ns) {
    Frame& frame = frames_.at(id);
    frame.ended = true;
    frame.end_ns = ns;
    switch (frame.kind) {
      case FrameKind::payload: ++sent_good_; break;
      case FrameKind::crc_error: ++sent_crc_; break;
      case FrameKind::format_error: ++sent_format_; break;
      case FrameKind::other: ++sent_other_; break;
      case FrameKind::ptp: ++sent_ptp_; break;
    }
    double start_ns = frame_start_ns(frame);
    for (const Blackout& b : blackouts_) {
      if (frame.commit == Commit::never)
        break;
      if (start_ns < b.end_ns && ns > b.begin_ns)
        frame.commit = Commit::never;
      else if (start_ns >= b.end_ns && start_ns < b.end_ns + b.after_ns)
        frame.commit = Commit::maybe;
    }
    if (frame.commit == Commit::never)
      return;
    pending_commits_[frame.burst.port].push_back(id);
  }

  // The frame behind a commit or full drop strobe of the parser: the oldest outstanding frame
  // of the port that has ended, unless it may have been lost to a reset and a later one fits
  // the commit latency seen so far.
  int take_frame(int port, double ns, const char* what) {
    auto& pending = pending_commits_[port];
    while (!pending.empty()) {
      Frame& frame = frames_[pending.front()];
      if (!frame.ended || frame.end_ns >= ns)
        break;
      double delay = ns - frame.end_ns;
      bool stale = delay > kCommitBoundNs || (have_latency_ && delay > commit_latency_max_ + 100.0);
      if (stale && pending.size() > 1 && frames_[pending[1]].ended && frames_[pending[1]].end_ns < ns) {
        if (frame.commit == Commit::yes)
          error("port %d: frame of sequence %u (ended %.1f ns) was neither committed nor dropped", port,
                frame.burst.sequence, frame.end_ns);
        frame.decided = true;
        pending.pop_front();
        continue;
      }
      if (delay > kCommitBoundNs)
        error("port %d: %s %.0f ns after the end of the frame of sequence %u (bound %.0f ns)", port, what, delay,
              frame.burst.sequence, kCommitBoundNs);
      int id = pending.front();
      pending.pop_front();
      frame.decided = true;
      if (frame.commit == Commit::yes) {
        have_latency_ = true;
        commit_latency_max_ = std::max(commit_latency_max_, delay);
      }
      return id;
    }
    error("port %d: %s with no good frame outstanding", port, what);
    return -1;
  }

  void commit(int port, double ns) {
    int id = take_frame(port, ns, "commit");
    if (id < 0)
      return;
    Frame& frame = frames_[id];
    if (!resolve_full(port, frame) && frame.commit != Commit::maybe)
      error("port %d: frame of sequence %u committed although %u words and a descriptor cannot fit", port,
            frame.burst.sequence, frame.burst.count);
    committed_[port].commit(frame.burst.count);
    awaiting_visible_[port].push_back({frame.burst, ns});
    ++commits_;
  }

  void full_drop(int port, double ns) {
    int id = take_frame(port, ns, "full drop");
    if (id < 0)
      return;
    Frame& frame = frames_[id];
    const Queue& queue = committed_[port];
    ReleaseMark early = release_at(port, header_ns(frame) - kReleaseWindowNs);
    if (queue.fits(frame.burst.count, early.words, early.descriptors))
      error("port %d: frame of sequence %u (%u words) dropped as full although it fits: %llu words and %llu "
            "descriptors committed and not released %.0f ns before its header", port, frame.burst.sequence,
            frame.burst.count, (unsigned long long)(queue.committed_words() - early.words),
            (unsigned long long)(queue.committed_descriptors() - early.descriptors), kReleaseWindowNs);
    ports_[port]->count_full_drop();
    ++full_drops_;
  }

  // the parser decides on space when the sample count of the header arrives, with the releases
  // that have crossed to sys_clk by then
  static double header_ns(const Frame& frame) {
    return frame_start_ns(frame) + double(8 + kHeaderEndByte) * 8.0;
  }

  // first preamble byte on the wire, 8 ns a byte at 1 Gb/s
  static double frame_start_ns(const Frame& frame) {
    return frame.end_ns - double(frame.bytes.size() + 8) * 8.0;
  }

  // false when the frame cannot fit even with every release up to shortly after its header
  bool resolve_full(int port, const Frame& frame) {
    ReleaseMark late = release_at(port, header_ns(frame) + kReleaseWindowNs);
    return committed_[port].fits(frame.burst.count, late.words, late.descriptors);
  }

  ReleaseMark release_at(int port, double ns) const {
    const auto& marks = releases_[port];
    for (auto it = marks.rbegin(); it != marks.rend(); ++it)
      if (it->time_ns <= ns)
        return *it;
    return ReleaseMark{0.0, 0, 0};
  }

  // a reset of the receive path: frames that overlap it must leave no trace, those at its edges may
  void blackout_begin(double ns, double before_ns, double after_ns) {
    blackouts_.push_back({ns, 1e300, after_ns});
    for (int p = 0; p < kPorts; ++p)
      for (int id : pending_commits_[p]) {
        Frame& frame = frames_[id];
        if (!frame.decided && frame.commit == Commit::yes && frame.end_ns > ns - before_ns)
          frame.commit = Commit::maybe;
      }
  }

  void blackout_end(double ns) {
    if (!blackouts_.empty())
      blackouts_.back().end_ns = ns;
  }

  // The scheduler may see a committed descriptor late only while older ones of its port
  // are still waiting in front of it.
  void desc_seen(int port, double ns) {
    auto& waiting = awaiting_visible_[port];
    if (waiting.empty()) {
      error("port %d: a descriptor became visible with no committed frame behind it", port);
      return;
    }
    auto [burst, commit_ns] = waiting.front();
    waiting.pop_front();
    double delay = ns - commit_ns;
    double since_pop = ns - last_pop_ns_[port];
    if (delay > kVisibleBoundNs && since_pop > kVisibleBoundNs)
      error("port %d: descriptor of sequence %u visible %.0f ns after its commit and %.0f ns after the last "
            "launch or drop (bound %.0f ns)", port, burst.sequence, delay, since_pop, kVisibleBoundNs);
    ++descriptors_seen_;
    visible_next_slot_[port].push_back(burst);
  }

  // delay trim

  // A value written is allowed at once; once its write has been acknowledged, it must be the
  // one the scheduler uses within the bound.
  void trim_write(int port, int16_t value, double ns, bool acknowledged) {
    auto& writes = trim_writes_[port];
    if (!acknowledged) {
      writes.push_back({value, false, 0.0});
      trim_register_[port] = value;
      return;
    }
    for (auto it = writes.rbegin(); it != writes.rend(); ++it)
      if (!it->acknowledged && it->value == value) {
        it->acknowledged = true;
        it->acknowledged_ns = ns;
        return;
      }
    if (trim_register_[port] != value)
      error("port %d: acknowledge of a DELAY_TRIM write of %d that was never announced", port, value);
  }

  // the trim that the scheduler reads in this slot
  void trim_seen(int port, int16_t value, double ns) {
    if (!have_slot_)
      trim_start_ns_ = ns;
    auto& writes = trim_writes_[port];
    if (value != trim_in_use_[port]) {
      auto match = std::find_if(writes.begin(), writes.end(), [&](const TrimWrite& w) { return w.value == value; });
      if (match == writes.end())
        error("port %d: the scheduler uses a trim of %d, which was never written (last written %d)", port, value,
              trim_register_[port]);
      else
        writes.erase(writes.begin(), match);
      trim_in_use_[port] = value;
      ++trim_changes_;
    }
    if (!writes.empty() && writes.back().acknowledged &&
        ns - std::max(writes.back().acknowledged_ns, trim_start_ns_) > kTrimBoundNs) {
      if (writes.back().value != value)
        error("port %d: trim %d in use %.0f ns after the write of %d was acknowledged (bound %.0f ns)", port,
              value, ns - writes.back().acknowledged_ns, writes.back().value, kTrimBoundNs);
      trim_in_use_[port] = writes.back().value;
      writes.clear();
    }
    ports_[port]->set_delay_trim(trim_in_use_[port]);
  }

  // slots

  void res_reset(double ns) {
    have_slot_ = false;
    lfsr_ = 0xACE1;
    have_capture_ = false;
    message_.reset();
    expected_.clear();
    aligned_ = false;
    pin_buffer_.clear();
    res_reset_ns_ = ns;
    for (int p = 0; p < kPorts; ++p) {
      trim_in_use_[p] = 0;
      trim_writes_[p].push_back({trim_register_[p], true, ns});
      ports_[p]->reset();
      committed_[p].clear();
      releases_[p].clear();
      released_words_[p] = released_descriptors_[p] = 0;
      for (int id : pending_commits_[p]) {
        Frame& frame = frames_[id];
        if (!frame.decided && frame.commit == Commit::yes && frame.end_ns < ns - kCommitBoundNs)
          error("port %d: frame of sequence %u never committed", p, frame.burst.sequence);
      }
      pending_commits_[p].clear();
      awaiting_visible_[p].clear();
      visible_next_slot_[p].clear();
      measure_pending_[p] = false;
      for (auto& kind : events_) {
        kind[p].model.clear();
        kind[p].rtl.clear();
      }
    }
    ++epoch_;
  }

  void message(double ns, uint64_t ratio, u128 step, bool hold) {
    if (message_)
      error("DPLL message changed before the previous one was applied");
    message_ = std::make_unique<Message>(Message{ns, ratio, SampleTime(step), hold});
    ++messages_;
  }

  void slot(double ns, uint32_t count, u128 time_raw, uint64_t ratio, bool hold) {
    if (config_.fault == "timebase" && slots_ == 3000)
      time_raw += 1;
    SampleTime time(time_raw);
    if (!have_slot_) {
      if (count != 0 || time.raw() != 0 || ratio != kRatioNominal || !hold)
        error("first slot after reset: count %u T %s r %010llx hold %d (expected 0, 0, nominal, held)",
              count, hex(time.raw(), 22).c_str(), (unsigned long long)ratio, hold);
      model_time_ = SampleTime();
      model_ratio_ = kRatioNominal;
      model_hold_ = true;
      have_slot_ = true;
    } else {
      if (count != slot_count_ + 1)
        error("slot count %u after %u", count, slot_count_);
      SampleTime run_on = model_time_ + SampleTime(model_ratio_);
      bool applied = false;
      bool resynchronized = false;
      if (message_) {
        double age = ns - message_->time_ns;
        SampleTime stepped = model_time_ + SampleTime(message_->ratio) + message_->step;
        bool matches_apply = time == stepped && ratio == message_->ratio && hold == message_->hold;
        bool matches_run = time == run_on && ratio == model_ratio_ && hold == model_hold_;
        if (matches_apply && age >= kMessageMinNs) {
          applied = true;
          if (age > kMessageMaxNs)
            error("DPLL message applied %.1f ns after its toggle (bound %.0f ns)", age, kMessageMaxNs);
        } else if (!matches_run) {
          error("slot %u: timebase T %s r %010llx hold %d matches neither run-on nor the message "
                "(T %s r %010llx hold %d) sent %.1f ns earlier",
                count, hex(time.raw(), 22).c_str(), (unsigned long long)ratio, hold,
                hex(stepped.raw(), 22).c_str(), (unsigned long long)message_->ratio, message_->hold, age);
          // follow the design from here, so that one fault is reported once
          model_time_ = time;
          model_ratio_ = ratio;
          model_hold_ = hold;
          resynchronized = true;
        } else if (age > kMessageMaxNs) {
          error("DPLL message not applied %.1f ns after its toggle (bound %.0f ns)", age, kMessageMaxNs);
          message_.reset();
        }
        if (applied) {
          model_time_ = stepped;
          model_ratio_ = message_->ratio;
          model_hold_ = message_->hold;
          message_.reset();
          ++messages_applied_;
        }
      }
      if (!applied && !resynchronized) {
        model_time_ = run_on;
        if (time != run_on || ratio != model_ratio_ || hold != model_hold_) {
          error("slot %u: timebase T %s r %010llx hold %d, model T %s r %010llx hold %d", count,
                hex(time.raw(), 22).c_str(), (unsigned long long)ratio, hold,
                hex(run_on.raw(), 22).c_str(), (unsigned long long)model_ratio_, model_hold_);
          model_time_ = time;
          model_ratio_ = ratio;
          model_hold_ = hold;
        }
      }
    }
    slot_count_ = count;
    ++slots_;
    if (!hold)
      ++released_slots_;

    if (count % uint32_t(config_.slots_per_capture) == 0) {
      lfsr_ = uint16_t((lfsr_ >> 1) | (((lfsr_ ^ (lfsr_ >> 2) ^ (lfsr_ >> 3) ^ (lfsr_ >> 5)) & 1) << 15));
      capture_time_ = model_time_;
      capture_k_ = lfsr_ & 3;
      capture_slot_ns_ = ns;
      have_capture_ = true;
    }

    // descriptors seen before this slot
    for (int p = 0; p < kPorts; ++p) {
      for (const Burst& burst : visible_next_slot_[p]) {
        if (p == trace_port_ && count >= trace_from_ && count <= trace_to_)
          std::printf("[%12.3f ns] trace port %d slot %u: descriptor of sequence %u visible\n", ns, p, count,
                      burst.sequence);
        ports_[p]->push(burst, count);
        last_visible_slot_[p] = count;
      }
      visible_next_slot_[p].clear();
    }

    Expected entry;
    entry.time_ns = ns;
    entry.slot = count;
    SlotInput input{count, model_time_, model_ratio_, model_hold_};
    for (int p = 0; p < kPorts; ++p) {
      SlotResult result = ports_[p]->step(input);
      entry.samples[p] = result.out;
      if (p == trace_port_ && count >= trace_from_ && count <= trace_to_)
        std::printf("[%12.3f ns] trace port %d slot %u: hold %d launch %d late %d early %d underrun %d grid %d "
                    "advance %d pending %zu\n", ns, p, count, model_hold_, result.events.launch,
                    result.events.late_drop, result.events.early_drop, result.events.underrun,
                    result.events.grid_violation, result.advance, ports_[p]->pending());
      const SlotEvents& events = result.events;
      if (events.underrun)
        events_[2][p].model.push_back(count);
      if (events.grid_violation)
        events_[3][p].model.push_back(count);
      if (events.launch) {
        events_[0][p].model.push_back(count);
        measure_pending_[p] = true;
        measure_launch_[p] = ports_[p]->launch_time();
        measure_trim_ns_[p] = double(ports_[p]->launch_trim()) * kNsPerSample / 65536.0;
        measure_sequence_[p] = result.sequence;
        if (ports_[p]->launch_trim() != 0)
          ++trimmed_launches_;
      }
      if (events.late_drop || events.early_drop)
        events_[1][p].model.push_back(count);
      if (events.launch || events.late_drop || events.early_drop)
        last_pop_ns_[p] = ns;
      if (result.released_words || result.released_descriptor) {
        released_words_[p] += result.released_words;
        released_descriptors_[p] += result.released_descriptor ? 1 : 0;
        releases_[p].push_back({ns, released_words_[p], released_descriptors_[p]});
        // marks older than the release window are dropped, keeping the last of them
        if (releases_[p].size() > 4096) {
          auto keep = releases_[p].begin();
          while (keep + 1 != releases_[p].end() && (keep + 1)->time_ns < ns - 4.0 * kReleaseWindowNs - kCommitBoundNs)
            ++keep;
          releases_[p].erase(releases_[p].begin(), keep);
        }
      }
      if (model_hold_)
        measure_pending_[p] = false;
      if (measure_pending_[p]) {
        i128 phase = diff(model_time_, measure_launch_[p]);
        i128 centre = i128(kGroupDelay) << kTimeFracBits;
        if (phase >= centre) {
          double fraction = double(phase - centre) / double(u128(1) << kTimeFracBits);
          double launch_ns = double(diff(measure_launch_[p], epoch_time_)) /
                             double(u128(1) << kTimeFracBits) * kNsPerSample;
          // from the tagged launch time, so that the trim shows in the latency
          entry.measure[p] = true;
          entry.launch_ns[p] = launch_ns + fraction * kNsPerSample - measure_trim_ns_[p];
          entry.trim_ns[p] = measure_trim_ns_[p];
          entry.sequence[p] = measure_sequence_[p];
          measure_pending_[p] = false;
        }
      }
    }
    match_events();
    expected_.push_back(entry);
    while (!aligned_ && !expected_.empty() && expected_.front().time_ns < ns - kPipelineMaxNs) {
      for (int p = 0; p < kPorts; ++p)
        if (expected_.front().samples[p] != IQ{}) {
          error("slot %u: port %d output never appeared at the pins", expected_.front().slot, p);
          break;
        }
      expected_.pop_front();
    }
  }

  void capture_check(u128 cap_time, int cap_k) {
    if (!have_capture_)
      return;
    if (config_.fault == "capture" && captures_checked_ == 3)
      cap_k ^= 1;
    ++captures_checked_;
    if (SampleTime(cap_time) != capture_time_ || cap_k != capture_k_)
      error("capture: cap_time %s k %d, model %s k %d", hex(cap_time, 22).c_str(), cap_k,
            hex(capture_time_.raw(), 22).c_str(), capture_k_);
  }

  // scheduler observations

  // kind: 0 launch, 1 late or early drop, 2 underrun, 3 grid violation
  void set_trace(int port, uint32_t from, uint32_t to) {
    trace_port_ = port;
    trace_from_ = from;
    trace_to_ = to;
  }

  void event_seen(int port, int kind) {
    if (port == trace_port_ && slot_count_ >= trace_from_ && slot_count_ <= trace_to_)
      std::printf("[%12.3f ns] trace port %d design event %d after slot %u\n", now_ns_, port, kind, slot_count_);
    events_[kind][port].rtl.push_back(slot_count_);
    match_events();
  }

  void match_events() {
    static const char* const names[kEventKinds] = {"launch", "drop", "underrun", "grid violation"};
    for (int kind = 0; kind < kEventKinds; ++kind)
      for (int p = 0; p < kPorts; ++p) {
        EventMatch* match = &events_[kind][p];
        while (!match->model.empty() && !match->rtl.empty()) {
          int64_t offset = int64_t(match->rtl.front()) - int64_t(match->model.front());
          if (!match->have_offset) {
            match->have_offset = true;
            match->offset = offset;
            if (offset < -8 || offset > 8)
              error("port %d: %s observed %lld slots from the model's slot", p, names[kind], (long long)offset);
          } else if (offset != match->offset) {
            error("port %d: %s in slot %u, model slot %u (offset %lld, was %lld)", p, names[kind],
                  match->rtl.front(), match->model.front(), (long long)offset, (long long)match->offset);
          }
          match->model.pop_front();
          match->rtl.pop_front();
          ++match->matched;
        }
        if (match->rtl.size() > 4 || (!match->model.empty() && slot_count_ - match->model.front() > 16) ||
            (!match->rtl.empty() && slot_count_ - match->rtl.front() > 16)) {
          error("port %d: %s in %s slot %u has no counterpart (last descriptor visible from slot %u)", p,
                names[kind], match->rtl.empty() ? "model" : "design",
                match->rtl.empty() ? match->model.front() : match->rtl.front(), last_visible_slot_[p]);
          match->model.clear();
          match->rtl.clear();
        }
      }
  }

  // pins

  void pin_sample(double ns, const DacSlot& bits) {
    ++pin_samples_;
    std::array<IQ, kPorts> samples{};
    if (!deframe_slot(bits, samples))
      error("pins: frame pair is not one bit time high per sample");
    if (!aligned_) {
      // The forwarded clock lags its data by half a bit time, so a sample that left before a
      // res_clk reset can complete at the card just after it. It belongs to no slot since the reset.
      if (ns < res_reset_ns_)
        return;
      bool zero = std::all_of(samples.begin(), samples.end(), [](const IQ& s) { return s == IQ{}; });
      if (zero && pin_buffer_.empty())
        return;
      pin_buffer_.push_back({ns, bits});
      if (pin_buffer_.size() < kAlignWindow)
        return;
      align();
      return;
    }
    consume(ns, bits);
  }

  void align() {
    std::vector<size_t> candidates;
    for (size_t k = 0; k + kAlignWindow <= expected_.size(); ++k) {
      double latency = pin_buffer_[0].first - expected_[k].time_ns;
      if (latency < 0.0 || latency > kPipelineMaxNs)
        continue;
      bool same = true;
      for (size_t i = 0; i < kAlignWindow && same; ++i)
        same = frame_slot(expected_[k + i].samples) == pin_buffer_[i].second;
      if (same)
        candidates.push_back(k);
    }
    if (candidates.size() != 1) {
      std::array<IQ, kPorts> s{};
      deframe_slot(pin_buffer_[0].second, s);
      error("pins: %zu slots of the model match the first %zu non-zero pin samples "
            "(first: %04x %04x / %04x %04x / %04x %04x / %04x %04x)",
            candidates.size(), kAlignWindow, uint16_t(s[0].i), uint16_t(s[0].q), uint16_t(s[1].i),
            uint16_t(s[1].q), uint16_t(s[2].i), uint16_t(s[2].q), uint16_t(s[3].i), uint16_t(s[3].q));
      pin_buffer_.clear();
      return;
    }
    expected_.erase(expected_.begin(), expected_.begin() + candidates[0]);
    pipeline_ns_ = pin_buffer_[0].first - expected_.front().time_ns;
    alignment_delays_.push_back(pipeline_ns_);
    aligned_ = true;
    ++alignments_;
    char text[160];
    std::snprintf(text, sizeof text, "pins aligned to slot %u, slot to pin %.3f ns", expected_.front().slot,
                  pipeline_ns_);
    note(text);
    auto buffer = pin_buffer_;
    pin_buffer_.clear();
    for (auto& [ns, bits] : buffer)
      consume(ns, bits);
  }

  void consume(double ns, const DacSlot& received) {
    DacSlot bits = received;
    if (config_.fault == "pin_bit" && compared_ == 5000)
      bits[5] ^= 1u << 4;
    if (expected_.empty()) {
      error("pins: a sample with no slot of the model behind it");
      return;
    }
    Expected entry = expected_.front();
    expected_.pop_front();
    double latency = ns - entry.time_ns;
    if (std::fabs(latency - pipeline_ns_) > kPipelineJitterNs)
      error("pins: slot %u left after %.3f ns, not %.3f ns", entry.slot, latency, pipeline_ns_);
    DacSlot want = frame_slot(entry.samples);
    ++compared_;
    if (want != bits) {
      std::array<IQ, kPorts> got{};
      deframe_slot(bits, got);
      for (int p = 0; p < kPorts; ++p)
        if (got[p] != entry.samples[p])
          error("pins: slot %u port %d I %04x Q %04x, model I %04x Q %04x", entry.slot, p,
                uint16_t(got[p].i), uint16_t(got[p].q), uint16_t(entry.samples[p].i),
                uint16_t(entry.samples[p].q));
      ++mismatches_;
    }
    for (int p = 0; p < kPorts; ++p)
      if (entry.measure[p]) {
        double value = ns - entry.launch_ns[p];
        latencies_.push_back({ns, p, entry.sequence[p], value});
        double required = latency_nominal_ + entry.trim_ns[p];
        if (latency_check_ && std::fabs(value - required) > latency_tolerance_)
          error("port %d sequence %u: launch to pin %.3f ns, required %.3f +- %.0f ns (trim %.3f ns)", p,
                entry.sequence[p], value, required, latency_tolerance_, entry.trim_ns[p]);
      }
  }

  void set_latency_check(bool enable, double nominal, double tolerance) {
    latency_check_ = enable;
    latency_nominal_ = nominal + (config_.fault == "latency" ? 100.0 : 0.0);
    latency_tolerance_ = tolerance;
  }

  uint64_t counter(int port, int which) const {
    const PortCounters& c = ports_[port]->counters();
    const uint64_t values[6] = {c.launches, c.late_drops, c.early_drops, c.full_drops, c.underruns,
                                c.grid_violations};
    uint64_t planted = config_.fault == "counter" && port == 0 && which == 0 ? 1 : 0;
    return which >= 0 && which < 6 ? values[which] - counter_base_[port][which] + planted : 0;
  }

  uint64_t sent(int which) const {
    const uint64_t values[5] = {sent_good_, sent_crc_, sent_format_, sent_other_, sent_ptp_};
    return which >= 0 && which < 5 ? values[which] - sent_base_[which] : 0;
  }

  // counters are compared from here on, after the testbench has cleared those of the design
  void counter_baseline() {
    for (int p = 0; p < kPorts; ++p)
      for (int which = 0; which < 6; ++which)
        counter_base_[p][which] += counter(p, which);
    for (int which = 0; which < 5; ++which)
      sent_base_[which] += sent(which);
  }

  double last_latency(int port) const {
    for (auto it = latencies_.rbegin(); it != latencies_.rend(); ++it)
      if (it->port == port)
        return it->value;
    return std::nan("");
  }

  int latency_count() const { return int(latencies_.size()); }
  double latency_value(int index) const { return latencies_.at(index).value; }
  int latency_port(int index) const { return latencies_.at(index).port; }
  double latency_time(int index) const { return latencies_.at(index).time_ns; }

  int finish() {
    for (int p = 0; p < kPorts; ++p)
      for (int id : pending_commits_[p]) {
        const Frame& frame = frames_[id];
        if (frame.commit == Commit::yes && frame.end_ns < now_ns_ - kCommitBoundNs)
          error("port %d: frame of sequence %u never committed", p, frame.burst.sequence);
      }
    for (int p = 0; p < kPorts; ++p)
      for (const auto& [burst, commit_ns] : awaiting_visible_[p])
        if (now_ns_ - commit_ns > kVisibleBoundNs && now_ns_ - last_pop_ns_[p] > kVisibleBoundNs)
          error("port %d: committed descriptor of sequence %u never became visible", p, burst.sequence);
    std::printf("checked: %llu slots of the timebase (%llu released), %llu messages applied of %llu, "
                "%llu captures\n",
                (unsigned long long)slots_, (unsigned long long)released_slots_,
                (unsigned long long)messages_applied_, (unsigned long long)messages_,
                (unsigned long long)captures_checked_);
    std::printf("checked: %llu pin samples received, %llu compared bit for bit (%llu differ), "
                "%d alignments\n",
                (unsigned long long)pin_samples_, (unsigned long long)compared_,
                (unsigned long long)mismatches_, alignments_);
    uint64_t launches = 0, drops = 0, underruns = 0, grid = 0;
    for (int p = 0; p < kPorts; ++p) {
      launches += events_[0][p].matched;
      drops += events_[1][p].matched;
      underruns += events_[2][p].matched;
      grid += events_[3][p].matched;
    }
    std::printf("checked: %llu commits, %llu descriptors seen, %llu full drops; matched slot by slot: %llu "
                "launches, %llu drops, %llu underruns, %llu grid violations\n", (unsigned long long)commits_,
                (unsigned long long)descriptors_seen_, (unsigned long long)full_drops_,
                (unsigned long long)launches, (unsigned long long)drops, (unsigned long long)underruns,
                (unsigned long long)grid);
    std::printf("scheduler events in the design's slot less the model's:");
    for (int kind = 0; kind < kEventKinds; ++kind)
      for (int p = 0; p < kPorts; ++p)
        if (events_[kind][p].have_offset) {
          std::printf(" %s %+lld", kind == 0 ? "launch" : kind == 1 ? "drop" : kind == 2 ? "underrun" : "grid",
                      (long long)events_[kind][p].offset);
          break;
        }
    std::printf("\n");
    std::printf("checked: %llu trim changes taken from the scheduler, %llu launches with a trim\n",
                (unsigned long long)trim_changes_, (unsigned long long)trimmed_launches_);
    // one message can still be on its way from the last capture
    size_t undelivered = 0;
    for (const DpllMessage& message : dpll_expected_)
      if (!no_op(message))
        ++undelivered;
    if (undelivered > 1)
      error("%zu DPLL messages of the model never sent by the design", undelivered);
    std::printf("checked: %llu DPLL captures, %llu DPLL messages and %llu trace records equal to the model\n",
                (unsigned long long)dpll_captures_, (unsigned long long)dpll_compared_,
                (unsigned long long)dpll_records_checked_);
    if (!latencies_.empty()) {
      double low = 1e30, high = -1e30;
      for (const auto& l : latencies_) {
        low = std::min(low, l.value);
        high = std::max(high, l.value);
      }
      std::printf("checked: %zu launch-to-pin latencies, %.3f to %.3f ns\n", latencies_.size(), low, high);
    }
    return errors_;
  }

  // DPLL against the model, fed with the latched 1588 time and the capture of the timebase

  void dpll_reset() {
    dpll_ = std::make_unique<Dpll>(uint32_t(config_.slots_per_capture));
    dpll_expected_.clear();
    dpll_records_.clear();
    dpll_last_ = DpllMessage{};
  }

  void dpll_capture(double ns, const PtpTime& latch, SampleTime cap_time, int cap_k, bool valid, bool locked,
                    const DpllRegisters& registers, int rtl_mode, bool rtl_locked) {
    if (!dpll_)
      dpll_reset();
    ++dpll_captures_;
    if (!have_capture_ || cap_time != capture_time_ || cap_k != capture_k_)
      error("DPLL read capture T %s k %d, timebase model %s k %d", hex(cap_time.raw(), 22).c_str(), cap_k,
            hex(capture_time_.raw(), 22).c_str(), capture_k_);
    double age = ns - capture_slot_ns_;
    if (have_capture_ && (age < 0.0 || age > kLatchMaxNs))
      error("DPLL latched a capture %.1f ns after its slot (bound %.0f ns)", age, kLatchMaxNs);
    if (int(dpll_->mode()) != rtl_mode || dpll_->locked() != rtl_locked)
      error("DPLL mode %d lock %d, model %s lock %d", rtl_mode, rtl_locked, mode_name(dpll_->mode()),
            dpll_->locked());
    dpll_->registers().latency_ns = registers.latency_ns;
    dpll_->registers().cal_ns = registers.cal_ns;
    dpll_->registers().kp = registers.kp;
    dpll_->registers().ki = registers.ki;
    dpll_->registers().step_limit = registers.step_limit;
    DpllCapture input;
    input.latch = latch;
    input.time = cap_time;
    input.k = uint8_t(cap_k);
    input.ptp_valid = valid;
    input.ptp_locked = locked;
    dpll_expected_.push_back(dpll_->capture(input));
    dpll_records_.push_back(dpll_->trace());
  }

  void dpll_path_lost() {
    if (!dpll_)
      dpll_reset();
    dpll_->capture_path_lost();
  }

  // trace record of each capture against the model's
  void dpll_trace(u128 record) {
    if (dpll_records_.empty()) {
      error("DPLL trace record %s with no capture", hex(record, 18).c_str());
      return;
    }
    if (dpll_records_.front().bits() != record)
      error("DPLL trace record %s, model %s", hex(record, 18).c_str(), hex(dpll_records_.front().bits(), 18).c_str());
    else
      ++dpll_records_checked_;
    dpll_records_.pop_front();
  }

  void dpll_step() {
    if (!dpll_)
      dpll_reset();
    if (auto message = dpll_->step_reported())
      dpll_expected_.push_back(*message);
  }

  void dpll_acquire() {
    if (!dpll_)
      dpll_reset();
    dpll_->enter_acquire();
    dpll_expected_.clear();
    dpll_records_.clear();
    dpll_last_.step = SampleTime();
    dpll_last_.hold = true;
  }

  bool no_op(const DpllMessage& message) const {
    return message.step == SampleTime() && message.ratio == dpll_last_.ratio && message.hold == dpll_last_.hold;
  }

  void dpll_message(double ns, uint64_t ratio, u128 step, bool hold) {
    if (!dpll_)
      dpll_reset();
    if (config_.fault == "dpll_message" && ratio_log_.size() == 2)
      ratio ^= 1;
    if (config_.fault == "dpll_unsent" && ratio_log_.size() >= 2)
      return;
    DpllMessage sent{ratio, SampleTime(step), hold};
    ratio_log_.push_back({ns, ratio, hold});
    while (!dpll_expected_.empty() && dpll_expected_.front() != sent && no_op(dpll_expected_.front()))
      dpll_expected_.pop_front();
    if (dpll_expected_.empty()) {
      error("DPLL sent r %010llx step %s hold %d, the model sent nothing", (unsigned long long)ratio,
            hex(step, 22).c_str(), hold);
    } else {
      const DpllMessage& want = dpll_expected_.front();
      if (want != sent)
        error("DPLL sent r %010llx step %s hold %d, model r %010llx step %s hold %d", (unsigned long long)ratio,
              hex(step, 22).c_str(), hold, (unsigned long long)want.ratio, hex(want.step.raw(), 22).c_str(),
              want.hold);
      else
        ++dpll_compared_;
      dpll_expected_.pop_front();
    }
    dpll_last_ = sent;
  }

  uint64_t max_ratio_step(double since_ns) const {
    uint64_t largest = 0;
    for (size_t i = 1; i < ratio_log_.size(); ++i)
      if (ratio_log_[i - 1].time_ns >= since_ns) {
        int64_t change = int64_t(ratio_log_[i].ratio) - int64_t(ratio_log_[i - 1].ratio);
        largest = std::max<uint64_t>(largest, uint64_t(change < 0 ? -change : change));
      }
    return largest;
  }

  uint64_t dpll_phase_loads() const { return dpll_ ? dpll_->phase_loads() : 0; }
  int dpll_mode() const { return dpll_ ? int(dpll_->mode()) : 0; }

  uint64_t compared() const { return compared_; }
  int alignment_count() const { return int(alignment_delays_.size()); }
  double alignment_delay(int index) const { return alignment_delays_.at(index); }

 private:
  static constexpr size_t kAlignWindow = 8;
  static constexpr double kPipelineMaxNs = 3000.0;
  static constexpr double kPipelineJitterNs = 2.0;
  static constexpr double kMessageMinNs = 20.0;
  static constexpr double kMessageMaxNs = 200.0;
  static constexpr double kCommitBoundNs = 4000.0;
  static constexpr double kReleaseWindowNs = 2000.0;
  static constexpr int kHeaderEndByte = 20;
  static constexpr double kVisibleBoundNs = 2000.0;
  static constexpr double kLatchMaxNs = 4000.0;
  static constexpr double kTrimBoundNs = 1000.0;

  struct RatioMark {
    double time_ns;
    uint64_t ratio;
    bool hold;
  };

  std::unique_ptr<Dpll> dpll_;
  std::deque<DpllMessage> dpll_expected_;
  std::deque<DpllTrace> dpll_records_;
  DpllMessage dpll_last_;
  std::vector<RatioMark> ratio_log_;
  uint64_t dpll_captures_ = 0, dpll_compared_ = 0, dpll_records_checked_ = 0;
  double capture_slot_ns_ = 0.0;

  struct Latency {
    double time_ns;
    int port;
    uint16_t sequence;
    double value;
  };

  Config config_;
  Coefficients coefficients_;
  std::vector<std::unique_ptr<Port>> ports_;
  SampleTime epoch_time_;
  double now_ns_ = 0.0;
  int errors_ = 0;

  std::vector<Frame> frames_;
  int good_built_ = 0;
  std::vector<Blackout> blackouts_;
  std::array<std::deque<int>, kPorts> pending_commits_;
  std::array<std::deque<std::pair<Burst, double>>, kPorts> awaiting_visible_;
  std::array<double, kPorts> last_pop_ns_{};
  std::array<uint32_t, kPorts> last_visible_slot_{};
  int trace_port_ = -1;
  uint32_t trace_from_ = 0, trace_to_ = 0;
  bool have_latency_ = false;
  double commit_latency_max_ = 0.0;
  uint64_t commits_ = 0;
  std::array<std::vector<Burst>, kPorts> visible_next_slot_;
  std::array<Queue, kPorts> committed_;
  std::array<std::vector<ReleaseMark>, kPorts> releases_;
  std::array<uint64_t, kPorts> released_words_{};
  std::array<uint64_t, kPorts> released_descriptors_{};
  uint64_t sent_good_ = 0, sent_crc_ = 0, sent_format_ = 0, sent_other_ = 0, sent_ptp_ = 0;
  uint64_t descriptors_seen_ = 0, full_drops_ = 0;

  bool have_slot_ = false;
  uint32_t slot_count_ = 0;
  SampleTime model_time_;
  uint64_t model_ratio_ = kRatioNominal;
  bool model_hold_ = true;
  std::unique_ptr<Message> message_;
  uint16_t lfsr_ = 0xACE1;
  bool have_capture_ = false;
  SampleTime capture_time_;
  int capture_k_ = 0;
  int epoch_ = 0;

  static constexpr int kEventKinds = 4;
  std::array<std::array<EventMatch, kPorts>, kEventKinds> events_;
  std::array<bool, kPorts> measure_pending_{};
  std::array<SampleTime, kPorts> measure_launch_{};
  std::array<uint16_t, kPorts> measure_sequence_{};
  std::array<double, kPorts> measure_trim_ns_{};

  std::array<std::deque<TrimWrite>, kPorts> trim_writes_;
  std::array<int16_t, kPorts> trim_register_{};
  std::array<int16_t, kPorts> trim_in_use_{};
  double trim_start_ns_ = 0.0;
  uint64_t trim_changes_ = 0, trimmed_launches_ = 0;
  std::array<std::array<uint64_t, 6>, kPorts> counter_base_{};
  std::array<uint64_t, 5> sent_base_{};

  std::deque<Expected> expected_;
  std::vector<std::pair<double, DacSlot>> pin_buffer_;
  bool aligned_ = false;
  double res_reset_ns_ = -1.0;
  double pipeline_ns_ = 0.0;
  std::vector<double> alignment_delays_;
  std::vector<Latency> latencies_;
  bool latency_check_ = false;
  double latency_nominal_ = 4000.0;
  double latency_tolerance_ = 40.0;

  uint64_t slots_ = 0, released_slots_ = 0, messages_ = 0, messages_applied_ = 0, captures_checked_ = 0;
  uint64_t pin_samples_ = 0, compared_ = 0, mismatches_ = 0;
  int alignments_ = 0;
};

std::unique_ptr<Scoreboard> board;

Scoreboard& sb() {
  if (!board) {
    std::printf("ERROR scoreboard used before tb_init\n");
    std::fflush(stdout);
    std::abort();
  }
  return *board;
}

}  // namespace

extern "C" {

void tb_init(int slots_per_capture, int seed, long long epoch_sec, const char* fault) {
  Config config;
  config.fault = fault ? fault : "";
  if (!config.fault.empty())
    std::printf("planted testbench fault: %s\n", config.fault.c_str());
  config.slots_per_capture = slots_per_capture;
  config.seed = uint64_t(seed);
  config.epoch_sec = uint64_t(epoch_sec);
  board = std::make_unique<Scoreboard>(config);
}

void tb_error(const char* message) { sb().external_error(message); }
void tb_note(double ns, const char* message) {
  sb().set_now(ns);
  sb().note(message);
}
int tb_error_count() { return sb().errors(); }

int tb_build_frame(int kind, int port, int sequence, int count, long long sec, int ns) {
  return sb().build(kind, port, sequence, count, uint64_t(sec), uint32_t(ns));
}
int tb_frame_length(int id) { return int(sb().frame(id).bytes.size()); }
int tb_frame_byte(int id, int index) { return sb().frame(id).bytes.at(index); }
int tb_frame_rx_error_at(int id) { return sb().frame(id).rx_error_at; }
int tb_frame_cut_at(int id) { return sb().frame(id).cut_at; }
void tb_frame_commit(int id, int commit) { sb().set_commit(id, Commit(commit)); }
void tb_frame_end(int id, double ns) {
  sb().set_now(ns);
  sb().frame_end(id, ns);
}

void tb_blackout_begin(double ns, double before_ns, double after_ns) {
  sb().set_now(ns);
  sb().blackout_begin(ns, before_ns, after_ns);
}
void tb_blackout_end(double ns) {
  sb().set_now(ns);
  sb().blackout_end(ns);
}
void tb_commit(int port, double ns) {
  sb().set_now(ns);
  sb().commit(port, ns);
}
void tb_full_drop(int port, double ns) {
  sb().set_now(ns);
  sb().full_drop(port, ns);
}
void tb_desc_seen(int port, double ns) {
  sb().set_now(ns);
  sb().desc_seen(port, ns);
}
void tb_res_reset(double ns) {
  sb().set_now(ns);
  sb().res_reset(ns);
}
void tb_message(double ns, const svBitVecVal* ratio, const svBitVecVal* step, int hold) {
  sb().set_now(ns);
  sb().message(ns, uint64_t(vec_to_u128(ratio, kRatioBits)), vec_to_u128(step, kTimeBits), hold != 0);
}
void tb_slot(double ns, int count, const svBitVecVal* time, const svBitVecVal* ratio, int hold) {
  sb().set_now(ns);
  sb().slot(ns, uint32_t(count), vec_to_u128(time, kTimeBits), uint64_t(vec_to_u128(ratio, kRatioBits)),
            hold != 0);
}
void tb_capture_check(const svBitVecVal* cap_time, int cap_k) {
  sb().capture_check(vec_to_u128(cap_time, kTimeBits), cap_k);
}
void tb_trim_write(int port, int value, double ns, int acknowledged) {
  sb().set_now(ns);
  sb().trim_write(port, int16_t(value & 0xffff), ns, acknowledged != 0);
}
void tb_trim_seen(int port, int value, double ns) {
  sb().set_now(ns);
  sb().trim_seen(port, int16_t(value & 0xffff), ns);
}
void tb_event_seen(int port, int kind, double ns) {
  sb().set_now(ns);
  sb().event_seen(port, kind);
}
void tb_pin_sample(double ns, const svBitVecVal* bit_times) {
  sb().set_now(ns);
  DacSlot bits{};
  for (int t = 0; t < kBitTimes; ++t)
    for (int b = 0; b < 9; ++b) {
      int at = 9 * t + b;
      bits[t] |= uint16_t(((uint32_t(bit_times[at / 32]) >> (at % 32)) & 1) << b);
    }
  sb().pin_sample(ns, bits);
}
void tb_latency_check(int enable, double nominal_ns, double tolerance_ns) {
  sb().set_latency_check(enable != 0, nominal_ns, tolerance_ns);
}
double tb_last_latency(int port) { return sb().last_latency(port); }
int tb_latency_count() { return sb().latency_count(); }
double tb_latency_value(int index) { return sb().latency_value(index); }
int tb_latency_port(int index) { return sb().latency_port(index); }
long long tb_model_counter(int port, int which) { return (long long)sb().counter(port, which); }
void tb_counter_baseline() { sb().counter_baseline(); }
long long tb_sent_frames(int which) { return (long long)sb().sent(which); }
void tb_dpll_reset() { sb().dpll_reset(); }
void tb_dpll_capture(double ns, long long latch_sec, int latch_ns, const svBitVecVal* cap_time, int cap_k,
                     int valid, int locked, int latency_ns, int cal_ns, int kp, int ki, int step_limit,
                     int rtl_mode, int rtl_locked) {
  sb().set_now(ns);
  PtpTime latch;
  latch.sec = uint64_t(latch_sec);
  latch.ns = uint32_t(latch_ns);
  DpllRegisters registers;
  registers.latency_ns = uint32_t(latency_ns);
  registers.cal_ns = cal_ns;
  registers.kp = uint32_t(kp);
  registers.ki = uint32_t(ki);
  registers.step_limit = uint32_t(step_limit);
  sb().dpll_capture(ns, latch, SampleTime(vec_to_u128(cap_time, kTimeBits)), cap_k, valid != 0, locked != 0,
                    registers, rtl_mode, rtl_locked != 0);
}
void tb_dpll_path_lost(double ns) {
  sb().set_now(ns);
  sb().dpll_path_lost();
}
void tb_dpll_trace(double ns, const svBitVecVal* record) {
  sb().set_now(ns);
  sb().dpll_trace(vec_to_u128(record, 72));
}
void tb_dpll_step(double ns) {
  sb().set_now(ns);
  sb().dpll_step();
}
void tb_dpll_acquire(double ns) {
  sb().set_now(ns);
  sb().dpll_acquire();
}
void tb_dpll_message(double ns, const svBitVecVal* ratio, const svBitVecVal* step, int hold) {
  sb().set_now(ns);
  sb().dpll_message(ns, uint64_t(vec_to_u128(ratio, kRatioBits)), vec_to_u128(step, kTimeBits), hold != 0);
}
long long tb_max_ratio_step(double since_ns) { return (long long)sb().max_ratio_step(since_ns); }
long long tb_dpll_phase_loads() { return (long long)sb().dpll_phase_loads(); }
int tb_dpll_mode() { return sb().dpll_mode(); }
void tb_trace(int port, int from, int to) { sb().set_trace(port, uint32_t(from), uint32_t(to)); }
int tb_alignment_count() { return sb().alignment_count(); }
double tb_alignment_delay(int index) { return sb().alignment_delay(index); }
long long tb_compared() { return (long long)sb().compared(); }
int tb_finish() { return sb().finish(); }

}
