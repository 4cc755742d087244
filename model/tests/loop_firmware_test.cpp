#include <cstdio>
#include <cstring>
#include <vector>

#include "rpd/servo.h"

using namespace rpd;

namespace {

int passed = 0;
int failed = 0;

void check(bool condition, const char* name) {
  std::printf("%s %s\n", condition ? "pass" : "FAIL", name);
  (condition ? passed : failed)++;
}

// Sync, two-step, sequence 0x1234, correction 1.5 ns, origin 1,700,000,000 s 999,999,999 ns
const uint8_t kSync[] = {
    0x01, 0x1B, 0x19, 0x00, 0x00, 0x00, 0x02, 0x00, 0x00, 0x00, 0x00, 0x47, 0x88, 0xF7,
    0x00, 0x02, 0x00, 0x2C, 0x00, 0x00, 0x02, 0x00,
    0x00, 0x00, 0x00, 0x00, 0x00, 0x01, 0x80, 0x00,
    0x00, 0x00, 0x00, 0x00,
    0x00, 0x1B, 0x19, 0xFF, 0xFE, 0x00, 0x00, 0x01, 0x00, 0x01,
    0x12, 0x34, 0x00, 0xFD,
    0x00, 0x00, 0x65, 0x53, 0xF1, 0x00, 0x3B, 0x9A, 0xC9, 0xFF};

// Announce: UTC offset 37, priority1 128, class 6, accuracy 0x21, variance 0x4E5D,
// priority2 127, steps removed 2, time source GPS
const uint8_t kAnnounce[] = {
    0x01, 0x1B, 0x19, 0x00, 0x00, 0x00, 0x02, 0x00, 0x00, 0x00, 0x00, 0x47, 0x88, 0xF7,
    0x0B, 0x02, 0x00, 0x40, 0x00, 0x00, 0x00, 0x00,
    0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00,
    0x00, 0x00, 0x00, 0x00,
    0x00, 0x1B, 0x19, 0xFF, 0xFE, 0x00, 0x00, 0x01, 0x00, 0x01,
    0x00, 0x07, 0x05, 0x01,
    0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00,
    0x00, 0x25, 0x00, 0x80, 0x06, 0x21, 0x4E, 0x5D, 0x7F,
    0x00, 0x1B, 0x19, 0xFF, 0xFE, 0x00, 0x00, 0x01,
    0x00, 0x02, 0x20};

// Delay_Req from 02:52:50:44:00:01, port 1, sequence 7, zero origin
const uint8_t kDelayReq[] = {
    0x01, 0x1B, 0x19, 0x00, 0x00, 0x00, 0x02, 0x52, 0x50, 0x44, 0x00, 0x01, 0x88, 0xF7,
    0x01, 0x02, 0x00, 0x2C, 0x00, 0x00, 0x00, 0x00,
    0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00,
    0x00, 0x00, 0x00, 0x00,
    0x02, 0x52, 0x50, 0xFF, 0xFE, 0x44, 0x00, 0x01, 0x00, 0x01,
    0x00, 0x07, 0x01, 0x7F,
    0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00};

class Platform : public FirmwarePlatform {
 public:
  uint32_t read32(uint32_t) override { return 0; }
  void write32(uint32_t address, uint32_t value) override { writes.push_back({address, value}); }
  bool send_frame(const uint8_t* frame, int length, ptp_ts* timestamp) override {
    sent.assign(frame, frame + length);
    *timestamp = transmit;
    return true;
  }
  uint32_t millis() override { return now_ms; }

  std::vector<std::pair<uint32_t, uint32_t>> writes;
  std::vector<uint8_t> sent;
  uint32_t now_ms = 0;
  ptp_ts transmit{50, 1000};
};

std::vector<uint8_t> frame_of(const ptp_message& message) {
  static const uint8_t mac[6] = {0x02, 0, 0, 0, 0, 0x47};
  std::vector<uint8_t> frame(128);
  frame.resize(size_t(ptp_build(frame.data(), int(frame.size()), mac, &message)));
  return frame;
}

// one Sync, Follow_Up, Delay_Req and Delay_Resp, with a master to slave delay of 2,000 ns plus
// extra_in and a slave to master delay of 2,000 ns plus extra_out
void exchange(PtpSlaveFirmware& firmware, Platform& platform, uint16_t sequence, const ptp_ts& t1,
              int64_t extra_in, int64_t extra_out) {
  ptp_message sync;
  ptp_parse(kSync, sizeof kSync, &sync);
  sync.sequence = sequence;
  sync.correction = 0;
  ptp_message follow = sync;
  follow.type = PTP_FOLLOW_UP;
  follow.flags = 0;
  follow.timestamp = t1;

  firmware.receive(frame_of(sync), ptp_ts_add_ns(t1, 2000 + extra_in));
  platform.transmit = ptp_ts_add_ns(t1, 30000);
  firmware.receive(frame_of(follow), ptp_ts_add_ns(t1, 2000 + extra_in));

  ptp_message request;
  ptp_parse(platform.sent.data(), int(platform.sent.size()), &request);
  ptp_message response = request;
  response.type = PTP_DELAY_RESP;
  response.source = sync.source;
  response.requesting = request.source;
  response.timestamp = ptp_ts_add_ns(platform.transmit, 2000 + extra_out);
  firmware.receive(frame_of(response), platform.transmit);
}

}  // namespace

int main() {
  // messages
  {
    ptp_message m;
    check(ptp_parse(kSync, sizeof kSync, &m) == 0, "Sync parses");
    check(m.type == PTP_SYNC && m.sequence == 0x1234 && m.correction == 0x18000 &&
              (m.flags & PTP_FLAG_TWO_STEP) && m.log_interval == -3,
          "Sync header fields");
    check(m.timestamp.sec == 1700000000 && m.timestamp.ns == 999999999 && m.source.port == 1 &&
              m.source.clock[3] == 0xFF && m.source.clock[7] == 0x01,
          "Sync origin timestamp and source port");

    check(ptp_parse(kAnnounce, sizeof kAnnounce, &m) == 0, "Announce parses");
    check(m.type == PTP_ANNOUNCE && m.sequence == 7 && m.log_interval == 1 && m.announce.utc_offset == 37 &&
              m.announce.priority1 == 128 && m.announce.quality.clock_class == 6 &&
              m.announce.quality.accuracy == 0x21 && m.announce.quality.variance == 0x4E5D &&
              m.announce.priority2 == 127 && m.announce.steps_removed == 2 && m.announce.time_source == 0x20 &&
              m.announce.grandmaster[7] == 0x01,
          "Announce data set");

    uint8_t bad[sizeof kSync];
    std::memcpy(bad, kSync, sizeof bad);
    bad[15] = 0x01;
    check(ptp_parse(bad, sizeof bad, &m) != 0, "version 1 is refused");
    std::memcpy(bad, kSync, sizeof bad);
    bad[17] = 0x2B;
    check(ptp_parse(bad, sizeof bad, &m) != 0, "a Sync shorter than 44 bytes is refused");
    std::memcpy(bad, kSync, sizeof bad);
    bad[56] = 0xCA;
    bad[57] = 0x00;
    check(ptp_parse(bad, sizeof bad, &m) != 0, "nanoseconds of 10^9 or more are refused");
    check(ptp_parse(kSync, sizeof kSync - 1, &m) != 0, "a frame cut short is refused");

    ptp_message request;
    std::memset(&request, 0, sizeof request);
    request.type = PTP_DELAY_REQ;
    const uint8_t clock[8] = {0x02, 0x52, 0x50, 0xFF, 0xFE, 0x44, 0x00, 0x01};
    std::memcpy(request.source.clock, clock, 8);
    request.source.port = 1;
    request.sequence = 7;
    request.log_interval = 0x7f;
    const uint8_t mac[6] = {0x02, 0x52, 0x50, 0x44, 0x00, 0x01};
    uint8_t frame[128];
    int length = ptp_build(frame, sizeof frame, mac, &request);
    check(length == int(sizeof kDelayReq) && std::memcmp(frame, kDelayReq, sizeof kDelayReq) == 0,
          "Delay_Req is built byte for byte");

    ptp_message response = request;
    response.type = PTP_DELAY_RESP;
    response.requesting = request.source;
    response.timestamp.sec = 0x123456789ABCull;
    response.timestamp.ns = 5;
    response.correction = -3;
    length = ptp_build(frame, sizeof frame, mac, &response);
    ptp_message back;
    check(length == 14 + 54 && ptp_parse(frame, length, &back) == 0 && back.type == PTP_DELAY_RESP &&
              back.timestamp.sec == 0x123456789ABCull && back.correction == -3 &&
              ptp_port_id_equal(&back.requesting, &request.source) && frame[14 + 32] == 3,
          "Delay_Resp round trip with its control field");
  }

  // time arithmetic
  {
    ptp_ts a{10, 5};
    ptp_ts b{9, 999999990};
    check(ptp_ts_diff(&a, &b) == 15 && ptp_ts_diff(&b, &a) == -15, "difference across a second");
    ptp_ts c = ptp_ts_add_ns(a, -20);
    check(c.sec == 9 && c.ns == 999999985, "adding a negative count");
    c = ptp_ts_add_ns(a, 3500000000ll);
    check(c.sec == 13 && c.ns == 500000005, "adding several seconds");
    ptp_ts epoch{1700000000, 0};
    c = ptp_ts_add_ns(epoch, -1700000000000000000ll);
    check(c.sec == 0 && c.ns == 0, "adding minus the epoch");
  }

  // servo
  {
    servo s;
    servo_init(&s);
    int64_t step = 0;
    int64_t second = 1000000000;
    // the clock gains 20 ppm against the master: 20,000 ns a second
    enum servo_action action = SERVO_NONE;
    for (int i = 0; i <= 4; i++)
      action = servo_sample(&s, -1000 + 20000 * i, i * second, i * second, &step);
    // slope 20 ns/ms times 85,899 RATE_ADJ units
    check(action == SERVO_SET && step == -79000 && s.rate == -1717980, "first window sets the time and the rate");

    for (int i = 0; i < 12; i++)
      servo_sample(&s, 0, (5 + i) * second, (5 + i) * second, &step);
    check(servo_locked(&s), "lock after 12 samples at zero");

    int32_t rate = s.rate;
    int64_t integral = s.integral_q16;
    int64_t drift = s.drift_q16;
    action = servo_sample(&s, -40, second, second, &step);
    // drift += 14411 * -40, integral += 292733 * -40 + drift, rate = -((integral + 1857727 * -40) >> 16)
    check(action == SERVO_ADJUST && s.drift_q16 == drift - 576440 &&
              s.integral_q16 == integral - 11709320 + drift - 576440 &&
              s.rate == int32_t(-((integral - 11709320 + drift - 576440 - 74309080) >> 16)) && s.rate > rate,
          "PI and drift update in RATE_ADJ units");

    servo_hold(&s);
    check(s.state == SERVO_HOLDING && !servo_locked(&s), "holding on master loss");
    int32_t held = s.rate;
    action = servo_sample(&s, 3600000, 100 * second, 100 * second, &step);
    check(action == SERVO_NONE && s.state == SERVO_FREQUENCY, "the first sample after holding opens a frequency window");
    for (int i = 1; i <= 4; i++)
      action = servo_sample(&s, 3600000, (100 + i) * second, (100 + i) * second, &step);
    check(action == SERVO_STEP && step == -3600000 && s.rate == held, "a large offset is stepped at the end of the window");
  }

  // slave: announce, exchange and control register
  {
    Platform platform;
    PtpSlaveFirmware firmware(platform, {{0x02, 0x52, 0x50, 0x44, 0x00, 0x01}});
    check(platform.writes.size() == 1 && platform.writes[0].first == 0x0004 && platform.writes[0].second == 0,
          "CONTROL cleared at start");
    ptp_ts stamp{1, 0};
    platform.now_ms = 5;
    firmware.receive(std::vector<uint8_t>(kSync, kSync + sizeof kSync), stamp);
    check(!firmware.state().sync_pending && firmware.state().last_sync_ms == 0 && firmware.state().syncs == 0,
          "Sync ignored before an Announce");
    firmware.receive(std::vector<uint8_t>(kAnnounce, kAnnounce + sizeof kAnnounce), stamp);
    check(firmware.state().state == PTP_UNCALIBRATED && firmware.state().master.valid, "Announce selects the master");

    firmware.receive(std::vector<uint8_t>(kSync, kSync + sizeof kSync), stamp);
    ptp_message follow;
    ptp_parse(kSync, sizeof kSync, &follow);
    follow.type = PTP_FOLLOW_UP;
    follow.flags = 0;
    follow.correction = 0;
    std::vector<uint8_t> frame(128);
    const uint8_t mac[6] = {0x02, 0, 0, 0, 0, 0x47};
    frame.resize(size_t(ptp_build(frame.data(), int(frame.size()), mac, &follow)));
    firmware.receive(frame, stamp);
    ptp_message sent;
    check(ptp_parse(platform.sent.data(), int(platform.sent.size()), &sent) == 0 && sent.type == PTP_DELAY_REQ &&
              sent.sequence == 1 && sent.source.clock[3] == 0xFF && sent.source.clock[4] == 0xFE,
          "Follow_Up answered by a Delay_Req with the EUI-64 identity");
    // t2 - t1 = 1 s - (1,700,000,000 s + 999,999,999 ns) - 1 ns of correction
    check(firmware.state().master_to_slave == -1700000000ll * 1000000000ll, "master to slave delay");

    ptp_message response = sent;
    response.type = PTP_DELAY_RESP;
    response.source = follow.source;
    response.requesting = sent.source;
    response.timestamp.sec = 1700000050;
    response.timestamp.ns = 5000;
    frame.resize(128);
    frame.resize(size_t(ptp_build(frame.data(), int(frame.size()), mac, &response)));
    firmware.receive(frame, stamp);
    check(firmware.state().window_count == 1 && firmware.state().delay_responses == 1 &&
              firmware.state().best_round_trip == 4000,
          "Delay_Resp completes one exchange");

    platform.now_ms = 1004;
    firmware.poll();
    check(firmware.state().state == PTP_UNCALIBRATED && firmware.state().losses == 0, "1 s without a Sync is tolerated");
    platform.now_ms = 1006;
    firmware.poll();
    check(firmware.state().state == PTP_LISTENING && firmware.state().losses == 1, "sync timeout loses the master");

    // Syncs keep coming but Announce messages stop
    platform.now_ms = 1100;
    firmware.receive(std::vector<uint8_t>(kAnnounce, kAnnounce + sizeof kAnnounce), stamp);
    for (uint32_t ms = 1500; ms <= 4100; ms += 500) {
      platform.now_ms = ms;
      firmware.receive(std::vector<uint8_t>(kSync, kSync + sizeof kSync), stamp);
      firmware.poll();
    }
    check(firmware.state().state == PTP_UNCALIBRATED && firmware.state().losses == 1, "3 s without an Announce is tolerated");
    platform.now_ms = 4101;
    firmware.poll();
    check(firmware.state().state == PTP_LISTENING && firmware.state().losses == 2, "announce timeout loses the master");
  }

  // Of a window of 8 exchanges those within 20 ns of the shortest round trip are averaged:
  // round trips 4,000 ns plus 60, 10, 0, 20, 21, 16, 100 and 14, offsets 0, 5, 0, 10, 10, -8,
  // 50 and -1 ns, so exchanges 1, 2, 3, 5 and 7 give a mean offset of 1.2 ns.
  {
    Platform platform;
    PtpSlaveFirmware firmware(platform, {{0x02, 0x52, 0x50, 0x44, 0x00, 0x01}});
    ptp_ts stamp{1, 0};
    firmware.receive(std::vector<uint8_t>(kAnnounce, kAnnounce + sizeof kAnnounce), stamp);
    const int64_t in[8] = {30, 10, 0, 20, 21, 0, 100, 6};
    const int64_t out[8] = {30, 0, 0, 0, 0, 16, 0, 8};
    ptp_ts t1{1700000000, 0};
    int64_t times[8];
    for (int i = 0; i < 8; i++) {
      exchange(firmware, platform, uint16_t(100 + i), t1, in[i], out[i]);
      ptp_ts t2 = ptp_ts_add_ns(t1, 2000 + in[i]);
      times[i] = int64_t(t2.sec) * 1000000000 + t2.ns;
      t1 = ptp_ts_add_ns(t1, 125000000);
    }
    const ptp_slave& slave = firmware.state();
    int64_t mean_time = times[1] + (times[2] + times[3] + times[5] + times[7] - 4 * times[1]) / 5;
    check(slave.delay_responses == 8 && slave.window_count == 0 && slave.best_round_trip == 4000 &&
              slave.mean_path_delay == 2000,
          "a window of 8 exchanges gives one sample");
    check(slave.sample_exchanges == 0xAE, "exchanges within 20 ns of the shortest round trip are used");
    check(slave.last_offset == 1 && slave.sample_offset == 1, "their mean offset goes to the servo");
    check(slave.sample_time == mean_time, "at their mean receive time");
  }

  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
