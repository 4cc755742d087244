#ifndef RPD_REGS_H
#define RPD_REGS_H

/* register bus byte addresses */
#define REG_ID              0x0000u
#define REG_CONTROL         0x0004u
#define REG_STATUS          0x0008u

#define CONTROL_PTP_VALID   (1u << 0)
#define CONTROL_PTP_LOCKED  (1u << 1)

#define REG_TOD_SEC_HI      0x0100u
#define REG_TOD_SEC_LO      0x0104u
#define REG_TOD_NS          0x0108u
#define REG_TOD_CTRL        0x010Cu
#define REG_RATE_ADJ        0x0110u
#define REG_STEP_SEC        0x0114u
#define REG_STEP_NS         0x0118u

#define TOD_CTRL_SET        (1u << 0)
#define TOD_CTRL_SNAPSHOT   (1u << 1)
#define TOD_CTRL_STEP       (1u << 2)

#define REG_PTP_STATUS      0x0900u
#define REG_PTP_LENGTH      0x0904u
#define REG_PTP_TS_SEC_HI   0x0908u
#define REG_PTP_RELEASE     0x0914u
#define REG_PTP_DATA        0x0940u

#define PTP_STATUS_AVAILABLE (1u << 0)

#define REG_TX_STATUS       0x0A00u
#define REG_TX_LENGTH       0x0A04u
#define REG_TX_START        0x0A08u
#define REG_TX_TS_SEC_HI    0x0A0Cu
#define REG_TX_REJECTS      0x0A28u
#define REG_TX_DATA         0x0A40u

#define TX_STATUS_BUSY      (1u << 0)
#define TX_STATUS_TIMESTAMP (1u << 1)

#endif
