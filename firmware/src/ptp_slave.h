#ifndef RPD_PTP_SLAVE_H
#define RPD_PTP_SLAVE_H

#include <stdint.h>

#include "hal.h"
#include "ptp.h"
#include "servo.h"

#ifdef __cplusplus
extern "C" {
#endif

#ifndef PTP_ANNOUNCE_TIMEOUT_MS
#define PTP_ANNOUNCE_TIMEOUT_MS 3000u
#endif
#ifndef PTP_SYNC_TIMEOUT_MS
#define PTP_SYNC_TIMEOUT_MS     1000u
#endif
#define PTP_FRAME_BYTES         128
#ifndef PTP_EXCHANGES_PER_SAMPLE
#define PTP_EXCHANGES_PER_SAMPLE 8
#endif
/* one sys_clk period, wider than the 16 ns spread of the five transmit phases */
#define PTP_ROUND_TRIP_BAND_NS  20

enum ptp_port_state { PTP_LISTENING, PTP_UNCALIBRATED, PTP_SLAVE };

struct ptp_master {
  int valid;
  struct ptp_port_id port;
  struct ptp_announce announce;
  uint32_t last_announce_ms;
};

struct ptp_slave {
  enum ptp_port_state state;
  uint8_t mac[6];
  struct ptp_port_id self;
  uint8_t domain;
  struct ptp_master master;

  /* sync in flight */
  int sync_pending;
  uint16_t sync_sequence;
  struct ptp_ts t2;
  int64_t sync_correction;
  uint32_t last_sync_ms;

  int64_t master_to_slave;

  /* delay request in flight, with the sync it pairs with */
  int delay_pending;
  uint16_t delay_sequence;
  struct ptp_ts t3;
  struct ptp_ts request_t2;
  int64_t request_m2s;

  /* exchanges of the present window */
  int window_count;
  int64_t window_round_trip[PTP_EXCHANGES_PER_SAMPLE];
  int64_t window_offset[PTP_EXCHANGES_PER_SAMPLE];
  int64_t window_time[PTP_EXCHANGES_PER_SAMPLE];
  int64_t best_round_trip;

  /* last sample: its exchanges as a mask of the window, mean offset and local time */
  uint32_t sample_exchanges;
  int64_t sample_offset;
  int64_t sample_time;

  int64_t mean_path_delay;
  int64_t last_offset;
  struct servo servo;
  uint32_t control;

  /* counters */
  uint32_t syncs;
  uint32_t delay_responses;
  uint32_t bad_frames;
  uint32_t losses;
};

void ptp_slave_init(struct ptp_slave *slave, const uint8_t mac[6], uint8_t domain);
void ptp_slave_receive(struct ptp_slave *slave, const uint8_t *frame, int length, const struct ptp_ts *rx);
void ptp_slave_poll(struct ptp_slave *slave, uint32_t now_ms);

#ifdef __cplusplus
}
#endif

#endif
