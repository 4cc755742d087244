#include "ptp_slave.h"
#include "regs.h"

#define NS_PER_SECOND 1000000000LL

static int64_t ts_ns(const struct ptp_ts *ts) { return (int64_t)ts->sec * NS_PER_SECOND + ts->ns; }

static void set_control(struct ptp_slave *slave) {
  uint32_t control = 0;
  if (slave->servo.ever_locked)
    control |= CONTROL_PTP_VALID;
  if (slave->state == PTP_SLAVE && servo_locked(&slave->servo))
    control |= CONTROL_PTP_LOCKED;
  if (control != slave->control) {
    slave->control = control;
    hal_write32(REG_CONTROL, control);
  }
}

void ptp_slave_init(struct ptp_slave *slave, const uint8_t mac[6], uint8_t domain) {
  uint8_t *p = (uint8_t *)slave;
  unsigned i;

  for (i = 0; i < sizeof *slave; i++)
    p[i] = 0;
  for (i = 0; i < 6; i++)
    slave->mac[i] = mac[i];

  /* EUI-64 from the MAC address */
  slave->self.clock[0] = mac[0];
  slave->self.clock[1] = mac[1];
  slave->self.clock[2] = mac[2];
  slave->self.clock[3] = 0xFF;
  slave->self.clock[4] = 0xFE;
  slave->self.clock[5] = mac[3];
  slave->self.clock[6] = mac[4];
  slave->self.clock[7] = mac[5];
  slave->self.port = 1;

  slave->domain = domain;
  slave->state = PTP_LISTENING;
  servo_init(&slave->servo);
  hal_write32(REG_CONTROL, 0);
}

/* negative when a is the better master */
static int compare_masters(const struct ptp_announce *a, const struct ptp_announce *b) {
  int i;
  if (a->priority1 != b->priority1)
    return (int)a->priority1 - (int)b->priority1;
  if (a->quality.clock_class != b->quality.clock_class)
    return (int)a->quality.clock_class - (int)b->quality.clock_class;
  if (a->quality.accuracy != b->quality.accuracy)
    return (int)a->quality.accuracy - (int)b->quality.accuracy;
  if (a->quality.variance != b->quality.variance)
    return (int)a->quality.variance - (int)b->quality.variance;
  if (a->priority2 != b->priority2)
    return (int)a->priority2 - (int)b->priority2;
  for (i = 0; i < 8; i++)
    if (a->grandmaster[i] != b->grandmaster[i])
      return (int)a->grandmaster[i] - (int)b->grandmaster[i];
  return (int)a->steps_removed - (int)b->steps_removed;
}

static void lose_master(struct ptp_slave *slave) {
  slave->master.valid = 0;
  slave->state = PTP_LISTENING;
  slave->sync_pending = 0;
  slave->delay_pending = 0;
  slave->window_count = 0;
  slave->losses++;
  servo_hold(&slave->servo);
  hal_write32(REG_RATE_ADJ, (uint32_t)slave->servo.rate);
  set_control(slave);
}

static void write_step(int64_t step_ns) {
  int64_t seconds = step_ns / NS_PER_SECOND;
  hal_write32(REG_STEP_SEC, (uint32_t)(int32_t)seconds);
  hal_write32(REG_STEP_NS, (uint32_t)(int32_t)(step_ns - seconds * NS_PER_SECOND));
  hal_write32(REG_TOD_CTRL, TOD_CTRL_STEP);
}

/* reading TOD_SEC_HI takes the snapshot, so the three reads are one instant */
static void write_set(int64_t step_ns) {
  struct ptp_ts now;
  now.sec = (uint64_t)(hal_read32(REG_TOD_SEC_HI) & 0xffff) << 32;
  now.sec |= hal_read32(REG_TOD_SEC_LO);
  now.ns = hal_read32(REG_TOD_NS);
  now = ptp_ts_add_ns(now, step_ns);
  hal_write32(REG_TOD_SEC_HI, (uint32_t)(now.sec >> 32));
  hal_write32(REG_TOD_SEC_LO, (uint32_t)now.sec);
  hal_write32(REG_TOD_NS, now.ns);
  hal_write32(REG_TOD_CTRL, TOD_CTRL_SET);
}

static void send_delay_request(struct ptp_slave *slave) {
  uint8_t frame[PTP_FRAME_BYTES];
  struct ptp_message message;
  uint8_t *p = (uint8_t *)&message;
  unsigned i;
  int length;

  for (i = 0; i < sizeof message; i++)
    p[i] = 0;
  message.type = PTP_DELAY_REQ;
  message.domain = slave->domain;
  message.source = slave->self;
  message.sequence = ++slave->delay_sequence;
  message.log_interval = 0x7f;
  length = ptp_build(frame, sizeof frame, slave->mac, &message);
  if (length > 0 && hal_frame_send(frame, length, &slave->t3) == 0) {
    slave->delay_pending = 1;
    slave->request_m2s = slave->master_to_slave;
  }
}

static void act(struct ptp_slave *slave, int64_t offset, int64_t sample_ns) {
  int64_t step_ns;
  enum servo_action action;

  slave->last_offset = offset;
  action = servo_sample(&slave->servo, offset, sample_ns, ts_ns(&slave->t2), &step_ns);
  if (action == SERVO_STEP)
    write_step(step_ns);
  else if (action == SERVO_SET)
    write_set(step_ns);
  if (action != SERVO_NONE)
    hal_write32(REG_RATE_ADJ, (uint32_t)slave->servo.rate);

  /* exchanges that span a step measure nothing */
  if (action == SERVO_STEP || action == SERVO_SET) {
    slave->delay_pending = 0;
    slave->window_count = 0;
  }

  if (servo_locked(&slave->servo))
    slave->state = PTP_SLAVE;
  else if (slave->state == PTP_SLAVE)
    slave->state = PTP_UNCALIBRATED;
  set_control(slave);
}

static void take_sync(struct ptp_slave *slave, const struct ptp_ts *t1, int64_t correction) {
  slave->syncs++;
  slave->master_to_slave = ptp_ts_diff(&slave->t2, t1) - (correction >> 16);
  slave->request_t2 = slave->t2;
  send_delay_request(slave);
}

static int64_t divide_rounded(int64_t sum, int count) {
  return (sum < 0 ? sum - count / 2 : sum + count / 2) / count;
}

/* Each Sync and Delay_Req pair is one exchange. Queueing in the network only adds delay, so
   of every window the exchanges whose round trip lies within PTP_ROUND_TRIP_BAND_NS of the
   shortest carry the least of it, and their mean offset goes to the servo. The shortest alone
   is not taken, because its round trip holds the quantization of t2 less that of t3. On a link
   whose delay does not vary it is always an exchange of the latest transmit phase, which would
   hold the clock 4 ns behind. */
static void take_sample(struct ptp_slave *slave) {
  int64_t offset_sum = 0;
  int64_t time_sum = 0;
  int first = -1;
  int count = 0;
  int i;

  slave->sample_exchanges = 0;
  for (i = 0; i < PTP_EXCHANGES_PER_SAMPLE; i++) {
    if (slave->window_round_trip[i] - slave->best_round_trip > PTP_ROUND_TRIP_BAND_NS)
      continue;
    if (first < 0)
      first = i;

    /* sums of differences, because offsets before the first TOD_SET are near 1.7e18 ns */
    offset_sum += slave->window_offset[i] - slave->window_offset[first];
    time_sum += slave->window_time[i] - slave->window_time[first];
    slave->sample_exchanges |= (uint32_t)1 << i;
    count++;
  }

  slave->sample_offset = slave->window_offset[first] + divide_rounded(offset_sum, count);
  slave->sample_time = slave->window_time[first] + divide_rounded(time_sum, count);
  slave->mean_path_delay = slave->best_round_trip / 2;
  act(slave, slave->sample_offset, slave->sample_time);
}

static void take_delay_response(struct ptp_slave *slave, const struct ptp_message *message) {
  int64_t slave_to_master;
  int64_t round_trip;
  int index;

  if (!slave->delay_pending || message->sequence != slave->delay_sequence ||
      !ptp_port_id_equal(&message->requesting, &slave->self))
    return;
  slave->delay_pending = 0;
  slave->delay_responses++;

  slave_to_master = ptp_ts_diff(&message->timestamp, &slave->t3) - (message->correction >> 16);
  round_trip = slave->request_m2s + slave_to_master;
  index = slave->window_count;
  slave->window_round_trip[index] = round_trip;
  slave->window_offset[index] = (slave->request_m2s - slave_to_master) / 2;
  slave->window_time[index] = ts_ns(&slave->request_t2);
  if (index == 0 || round_trip < slave->best_round_trip)
    slave->best_round_trip = round_trip;

  slave->window_count++;
  if (slave->window_count < PTP_EXCHANGES_PER_SAMPLE)
    return;
  slave->window_count = 0;
  take_sample(slave);
}

void ptp_slave_receive(struct ptp_slave *slave, const uint8_t *frame, int length, const struct ptp_ts *rx) {
  struct ptp_message message;
  int from_master;

  if (ptp_parse(frame, length, &message) != 0) {
    slave->bad_frames++;
    return;
  }
  if (message.domain != slave->domain)
    return;
  from_master = slave->master.valid && ptp_port_id_equal(&message.source, &slave->master.port);

  switch (message.type) {
    case PTP_ANNOUNCE:
      if (!from_master &&
          (!slave->master.valid || compare_masters(&message.announce, &slave->master.announce) < 0)) {
        slave->master.valid = 1;
        slave->master.port = message.source;
        slave->sync_pending = 0;
        slave->delay_pending = 0;
        slave->window_count = 0;
        slave->last_sync_ms = hal_millis();
        from_master = 1;
      }
      if (from_master) {
        slave->master.announce = message.announce;
        slave->master.last_announce_ms = hal_millis();
        if (slave->state == PTP_LISTENING)
          slave->state = PTP_UNCALIBRATED;
      }
      break;

    case PTP_SYNC:
      if (!from_master || slave->state == PTP_LISTENING)
        break;
      slave->last_sync_ms = hal_millis();
      slave->t2 = *rx;
      slave->sync_sequence = message.sequence;
      slave->sync_correction = message.correction;
      if (message.flags & PTP_FLAG_TWO_STEP)
        slave->sync_pending = 1;
      else
        take_sync(slave, &message.timestamp, message.correction);
      break;

    case PTP_FOLLOW_UP:
      if (!from_master || !slave->sync_pending || message.sequence != slave->sync_sequence)
        break;
      slave->sync_pending = 0;
      take_sync(slave, &message.timestamp, slave->sync_correction + message.correction);
      break;

    case PTP_DELAY_RESP:
      if (from_master)
        take_delay_response(slave, &message);
      break;

    default:
      break;
  }
}

void ptp_slave_poll(struct ptp_slave *slave, uint32_t now_ms) {
  if (!slave->master.valid)
    return;
  if (now_ms - slave->master.last_announce_ms > PTP_ANNOUNCE_TIMEOUT_MS ||
      (slave->state != PTP_LISTENING && now_ms - slave->last_sync_ms > PTP_SYNC_TIMEOUT_MS))
    lose_master(slave);
}
