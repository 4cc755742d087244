#include "hal.h"
#include "regs.h"

/* the register bus appears at this base in the core's address space */
#define REGBUS_BASE 0x80000000u
#define SYS_CLOCK_HZ 50000000u

#define FRAME_MIN_BYTES 14
#define FRAME_MAX_BYTES 192
#define SEND_TIMEOUT_CYCLES (SYS_CLOCK_HZ / 1000u)

uint32_t hal_read32(uint32_t address) {
  return *(volatile uint32_t *)(REGBUS_BASE + address);
}

void hal_write32(uint32_t address, uint32_t value) {
  *(volatile uint32_t *)(REGBUS_BASE + address) = value;
}

/* csrrs of cycle and cycleh, written as raw encodings because -march=rv32im has no Zicntr */
static uint32_t cycles_low(void) {
  uint32_t low;
  __asm__ volatile(".insn i 0x73, 2, %0, x0, -1024" : "=r"(low));
  return low;
}

static uint64_t cycles(void) {
  uint32_t high;
  uint32_t low;
  uint32_t again;
  do {
    __asm__ volatile(".insn i 0x73, 2, %0, x0, -896" : "=r"(high));
    low = cycles_low();
    __asm__ volatile(".insn i 0x73, 2, %0, x0, -896" : "=r"(again));
  } while (high != again);
  return ((uint64_t)high << 32) | low;
}

uint32_t hal_millis(void) { return (uint32_t)(cycles() / (SYS_CLOCK_HZ / 1000u)); }

/* the three timestamp registers follow one another in both buffers */
static void read_timestamp(uint32_t address, struct ptp_ts *timestamp) {
  timestamp->sec = (uint64_t)(hal_read32(address) & 0xFFFFu) << 32;
  timestamp->sec |= hal_read32(address + 4);
  timestamp->ns = hal_read32(address + 8);
}

int hal_frame_receive(uint8_t *frame, int capacity, struct ptp_ts *timestamp) {
  uint32_t word;
  int length;
  int i;

  if (!(hal_read32(REG_PTP_STATUS) & PTP_STATUS_AVAILABLE))
    return 0;

  length = (int)hal_read32(REG_PTP_LENGTH);
  if (length > FRAME_MAX_BYTES || length > capacity) {
    hal_write32(REG_PTP_RELEASE, 1);
    return -1;
  }
  read_timestamp(REG_PTP_TS_SEC_HI, timestamp);

  /* byte 0 of each word is in bits 31:24 */
  for (i = 0; i + 4 <= length; i += 4) {
    word = hal_read32(REG_PTP_DATA + (uint32_t)i);
    frame[i] = (uint8_t)(word >> 24);
    frame[i + 1] = (uint8_t)(word >> 16);
    frame[i + 2] = (uint8_t)(word >> 8);
    frame[i + 3] = (uint8_t)word;
  }
  if (i < length) {
    word = hal_read32(REG_PTP_DATA + (uint32_t)i);
    for (; i < length; i++) {
      frame[i] = (uint8_t)(word >> 24);
      word <<= 8;
    }
  }

  hal_write32(REG_PTP_RELEASE, 1);
  return length;
}

/* A frame that is cut by a reset of the transmit side never gets its timestamp, so both
   waits give up after 1 ms and the exchange is dropped. */
int hal_frame_send(const uint8_t *frame, int length, struct ptp_ts *timestamp) {
  uint32_t word;
  uint32_t start;
  int i;
  int j;

  if (length < FRAME_MIN_BYTES || length > FRAME_MAX_BYTES)
    return -1;

  start = cycles_low();
  while (hal_read32(REG_TX_STATUS) & TX_STATUS_BUSY)
    if (cycles_low() - start > SEND_TIMEOUT_CYCLES)
      return -1;

  for (i = 0; i < length; i += 4) {
    word = 0;
    for (j = 0; j < 4; j++)
      word = (word << 8) | (i + j < length ? frame[i + j] : 0u);
    hal_write32(REG_TX_DATA + (uint32_t)i, word);
  }
  hal_write32(REG_TX_LENGTH, (uint32_t)length);

  /* a refused start leaves the timestamp of the previous frame valid, so refusals are counted */
  hal_write32(REG_TX_REJECTS, 0);
  hal_write32(REG_TX_START, 1);
  if (hal_read32(REG_TX_REJECTS) != 0)
    return -1;

  start = cycles_low();
  while (!(hal_read32(REG_TX_STATUS) & TX_STATUS_TIMESTAMP))
    if (cycles_low() - start > SEND_TIMEOUT_CYCLES)
      return -1;

  read_timestamp(REG_TX_TS_SEC_HI, timestamp);
  return 0;
}
