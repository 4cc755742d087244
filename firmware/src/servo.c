#include "servo.h"

/* Gains for one sample a second. They place a pair of poles at 0.18 rad/s with a damping of
   0.7 and a real pole at 0.08 s^-1. The third, drift term removes the steady error that a
   frequency ramp of the oscillator leaves in a PI loop (16 ns at 0.5 ppb/s). */
#ifndef SERVO_KP_Q16
#define SERVO_KP_Q16  1857727LL       /* 0.33 ppb per ns */
#endif
#ifndef SERVO_KI_Q16
#define SERVO_KI_Q16  292733LL        /* 0.052 ppb per ns per sample */
#endif
#ifndef SERVO_KD_Q16
#define SERVO_KD_Q16  14411LL         /* 0.00256 ppb per ns per sample squared */
#endif

/* 20 ns * 2^32 / 10^6: RATE_ADJ units for a drift of 1 ns per ms, and per fit unit */
#define SERVO_UNITS_PER_NS_PER_MS 85899LL
#define SERVO_UNITS_PER_NS_PER_UNIT (SERVO_UNITS_PER_NS_PER_MS * (1000000 / SERVO_FIT_UNIT_NS))
#define SERVO_WINDOW_UNITS (SERVO_FREQUENCY_WINDOW_MS * (1000000 / SERVO_FIT_UNIT_NS))

static int64_t magnitude(int64_t value) { return value < 0 ? -value : value; }

static int32_t limit_rate(int64_t rate) {
  if (rate > SERVO_RATE_LIMIT)
    return SERVO_RATE_LIMIT;
  if (rate < -SERVO_RATE_LIMIT)
    return -SERVO_RATE_LIMIT;
  return (int32_t)rate;
}

void servo_init(struct servo *servo) {
  uint8_t *p = (uint8_t *)servo;
  unsigned i;
  for (i = 0; i < sizeof *servo; i++)
    p[i] = 0;
  servo->state = SERVO_START;
  servo->kp_q16 = SERVO_KP_Q16;
  servo->ki_q16 = SERVO_KI_Q16;
  servo->kd_q16 = SERVO_KD_Q16;
}

static void open_window(struct servo *servo, int64_t offset, int64_t local_ns) {
  servo->window_offset = offset;
  servo->window_time = local_ns;
  servo->count = 0;
  servo->sum_t = 0;
  servo->sum_o = 0;
  servo->sum_tt = 0;
  servo->sum_to = 0;
}

static void restart_lock(struct servo *servo) {
  servo->samples = 0;
  servo->bad_samples = 0;
  servo->filtered = 0;
}

/* returns 1 when the window is complete and the rate has been set from its slope, with
   the fitted offset at now_ns */
static int fit(struct servo *servo, int64_t offset, int64_t local_ns, int64_t now_ns, int64_t *fitted) {
  int64_t t = (local_ns - servo->window_time) / SERVO_FIT_UNIT_NS;
  int64_t o = offset - servo->window_offset;
  int64_t n;
  int64_t numerator;
  int64_t denominator;
  int64_t drift_units;

  servo->count++;
  servo->sum_t += t;
  servo->sum_o += o;
  servo->sum_tt += t * t;
  servo->sum_to += t * o;
  if (t < SERVO_WINDOW_UNITS)
    return 0;

  n = servo->count;
  numerator = n * servo->sum_to - servo->sum_t * servo->sum_o;
  denominator = n * servo->sum_tt - servo->sum_t * servo->sum_t;
  if (denominator <= 0)
    return 0;
  /* the offset grows by the clock's own error at the present rate */
  drift_units = numerator / 16 * SERVO_UNITS_PER_NS_PER_UNIT / (denominator / 16);
  t = (now_ns - servo->window_time) / SERVO_FIT_UNIT_NS;
  *fitted = servo->window_offset +
            (servo->sum_o * denominator + (t * n - servo->sum_t) * numerator) / (n * denominator);
  servo->integral_q16 = (drift_units - servo->rate) * 65536;
  servo->rate = limit_rate(-(servo->integral_q16 >> 16));
  return 1;
}

/* a step restarts the frequency window from the corrected clock */
static enum servo_action step(struct servo *servo, int64_t offset, int64_t local_ns, int64_t *step_ns,
                              enum servo_state next) {
  *step_ns = -offset;
  restart_lock(servo);
  servo->state = next;
  open_window(servo, 0, local_ns - offset);
  servo->steps++;
  if (!servo->ever_set) {
    servo->ever_set = 1;
    return SERVO_SET;
  }
  return SERVO_STEP;
}

static int64_t past_offset(const struct servo *servo, int age) {
  return servo->recent[(servo->samples - 1 - age) % SERVO_LOCK_SAMPLES];
}

static int64_t mean(const struct servo *servo, int age, int count) {
  int64_t sum = 0;
  int i;
  for (i = 0; i < count; i++)
    sum += past_offset(servo, age + i);
  return sum / count;
}

/* least-squares slope of the lock window in ns per sample, times n (n^2 - 1) / 6 */
static int64_t weighted_slope(const struct servo *servo) {
  int64_t sum = 0;
  int age;
  for (age = 0; age < SERVO_LOCK_SAMPLES; age++)
    sum += (SERVO_LOCK_SAMPLES - 1 - 2 * age) * past_offset(servo, age);
  return sum;
}

static int settled(const struct servo *servo) {
  int age;

  if (servo->samples < SERVO_LOCK_SAMPLES)
    return 0;
  for (age = 0; age < SERVO_LOCK_SAMPLES; age++)
    if (magnitude(past_offset(servo, age)) >= SERVO_LOCK_THRESHOLD_NS)
      return 0;
  for (age = 0; age + SERVO_FILTER_SAMPLES <= SERVO_LOCK_SAMPLES; age++)
    if (magnitude(mean(servo, age, SERVO_FILTER_SAMPLES)) >= SERVO_LOCK_FILTERED_NS)
      return 0;

  /* A window of small filtered offsets can still be a clock swinging slowly through zero
     after an outage, so its frequency error must be small too. */
  return magnitude(weighted_slope(servo)) <
         SERVO_LOCK_SLOPE_PPB * SERVO_LOCK_SAMPLES * (SERVO_LOCK_SAMPLES * SERVO_LOCK_SAMPLES - 1) / 6;
}

static void judge_lock(struct servo *servo, int64_t offset) {
  servo->recent[servo->samples % SERVO_LOCK_SAMPLES] = offset;
  servo->samples++;
  if (servo->samples >= 2 * SERVO_LOCK_SAMPLES)
    servo->samples -= SERVO_LOCK_SAMPLES;
  servo->filtered = mean(servo, 0, servo->samples < SERVO_FILTER_SAMPLES ? servo->samples : SERVO_FILTER_SAMPLES);

  if (magnitude(servo->filtered) > SERVO_UNLOCK_FILTERED_NS) {
    if (servo->bad_samples < SERVO_UNLOCK_SAMPLES)
      servo->bad_samples++;
  } else {
    servo->bad_samples = 0;
  }

  if (servo->state == SERVO_LOCKED) {
    if (servo->bad_samples >= SERVO_UNLOCK_SAMPLES)
      servo->state = SERVO_TRACKING;
  } else if (settled(servo)) {
    servo->state = SERVO_LOCKED;
    servo->ever_locked = 1;
  }
}

enum servo_action servo_sample(struct servo *servo, int64_t offset, int64_t local_ns, int64_t now_ns,
                               int64_t *step_ns) {
  int64_t fitted;

  *step_ns = 0;
  switch (servo->state) {
    case SERVO_START:
      open_window(servo, offset, local_ns);
      fit(servo, offset, local_ns, now_ns, &fitted);
      servo->state = SERVO_FREQUENCY;
      return SERVO_NONE;

    case SERVO_FREQUENCY:
      if (!fit(servo, offset, local_ns, now_ns, &fitted))
        return SERVO_NONE;
      /* A step here is cheaper than the settling of an initial phase error through the loop,
         and the lock window then starts with the clock inside the lock bound. */
      if (!servo->ever_set || magnitude(fitted) > SERVO_LOCK_FILTERED_NS)
        return step(servo, fitted, now_ns, step_ns, SERVO_TRACKING);
      servo->state = SERVO_TRACKING;
      return SERVO_ADJUST;

    /* After a holdover the frequency is measured again and the phase stepped, because the
       loop alone would swing through the holdover's phase and frequency error for tens of
       seconds (to -57 ns after 30 s at 0.5 ppb/s). */
    case SERVO_HOLDING:
      restart_lock(servo);
      open_window(servo, offset, local_ns);
      fit(servo, offset, local_ns, now_ns, &fitted);
      servo->state = SERVO_FREQUENCY;
      return SERVO_NONE;

    case SERVO_TRACKING:
    case SERVO_LOCKED:
      break;
  }

  if (magnitude(offset) > SERVO_STEP_THRESHOLD_NS)
    return step(servo, offset, now_ns, step_ns, SERVO_FREQUENCY);

  servo->drift_q16 += servo->kd_q16 * offset;
  servo->integral_q16 += servo->ki_q16 * offset + servo->drift_q16;
  servo->rate = limit_rate(-((servo->integral_q16 + servo->kp_q16 * offset) >> 16));
  judge_lock(servo, offset);
  return SERVO_ADJUST;
}

/* holdover keeps the integral alone, because the last proportional term only corrected a
   phase that is no longer measured */
void servo_hold(struct servo *servo) {
  if (servo->state == SERVO_TRACKING || servo->state == SERVO_LOCKED) {
    servo->state = SERVO_HOLDING;
    servo->rate = limit_rate(-(servo->integral_q16 >> 16));
  }
  restart_lock(servo);
}

int servo_locked(const struct servo *servo) { return servo->state == SERVO_LOCKED; }
