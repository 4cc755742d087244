#ifndef RPD_SERVO_H
#define RPD_SERVO_H

#include <stdint.h>

#ifdef __cplusplus
extern "C" {
#endif

/* RATE_ADJ units are 2^-32 ns per 20 ns cycle, about 85.9 per ppb */
#define SERVO_RATE_LIMIT          42949673      /* 500 ppm */
#define SERVO_STEP_THRESHOLD_NS   10000
#ifndef SERVO_FREQUENCY_WINDOW_MS
#define SERVO_FREQUENCY_WINDOW_MS 4000
#endif
/* time unit of the frequency fit, 1 ms */
#ifndef SERVO_FIT_UNIT_NS
#define SERVO_FIT_UNIT_NS         1000000
#endif
#define SERVO_LOCK_THRESHOLD_NS   100
#define SERVO_FILTER_SAMPLES      8
#define SERVO_LOCK_FILTERED_NS    10
#define SERVO_LOCK_SAMPLES        12
#define SERVO_LOCK_SLOPE_PPB      2
#define SERVO_UNLOCK_FILTERED_NS  30
#define SERVO_UNLOCK_SAMPLES      4

enum servo_state {
  SERVO_START,       /* no sample yet */
  SERVO_FREQUENCY,   /* measuring the clock against the master */
  SERVO_TRACKING,
  SERVO_LOCKED,
  SERVO_HOLDING      /* master lost, rate kept */
};

enum servo_action {
  SERVO_NONE,
  SERVO_ADJUST,      /* write the rate */
  SERVO_STEP,        /* TOD_STEP by step_ns, then write the rate */
  SERVO_SET          /* TOD_SET to the time plus step_ns, then write the rate */
};

struct servo {
  enum servo_state state;
  int64_t kp_q16;              /* RATE_ADJ units per ns of offset, Q16 */
  int64_t ki_q16;
  int64_t kd_q16;
  int64_t integral_q16;        /* RATE_ADJ units, Q16 */
  int64_t drift_q16;           /* RATE_ADJ units per sample, Q16 */
  int32_t rate;

  /* least-squares fit of offset against time over the frequency window */
  int64_t window_offset;
  int64_t window_time;
  int64_t count;
  int64_t sum_t;
  int64_t sum_o;
  int64_t sum_tt;
  int64_t sum_to;

  /* the last offsets, newest at recent[(samples - 1) % SERVO_LOCK_SAMPLES] */
  int64_t recent[SERVO_LOCK_SAMPLES];
  int samples;
  int bad_samples;
  int64_t filtered;
  int ever_set;
  int ever_locked;
  uint32_t steps;
};

void servo_init(struct servo *servo);
/* offset = slave - master at local time local_ns, handed over at local time now_ns;
   step_ns is what to add to the clock */
enum servo_action servo_sample(struct servo *servo, int64_t offset, int64_t local_ns, int64_t now_ns,
                               int64_t *step_ns);
void servo_hold(struct servo *servo);
int servo_locked(const struct servo *servo);

#ifdef __cplusplus
}
#endif

#endif
