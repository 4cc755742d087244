# PTP slave firmware

The firmware is an IEEE 1588-2008 ordinary clock in the slave state, using the end-to-end delay mechanism, two-step Sync and the Ethernet transport (EtherType 0x88F7, multicast 01-1B-19-00-00-00, domain 0). It disciplines the 1588 clock through `RATE_ADJ`, `TOD_STEP` and `TOD_SET` and reports its state to the DPLL through `CONTROL`. The same C sources are built for the RV32IM core and, compiled as C++ with C linkage, for the host, where the loop simulation in `model/` runs them against the bit-exact 1588 clock.

| File | Contents |
|---|---|
| `src/ptp_msg.c`, `src/ptp.h` | parsing and building of Sync, Follow_Up, Delay_Req, Delay_Resp and Announce, timestamp arithmetic |
| `src/ptp_slave.c`, `src/ptp_slave.h` | master selection, message exchange, loss detection, `CONTROL` |
| `src/servo.c`, `src/servo.h` | frequency estimate, PI servo, step decisions, lock |
| `src/hal.h`, `src/regs.h` | hardware access layer and register bus addresses |
| `src/hal_rv32.c`, `src/main.c`, `src/start.S`, `src/string.c`, `link.ld` | core build only: register access, cycle counter, frame driver, start-up |
| `elf2hex.py` | memory image generator |

## Operation

The best master among the Announce senders is chosen by priority 1, clock class, accuracy, variance, priority 2, identity and steps removed, lower values winning. Messages from other ports are ignored. Every Follow_Up is answered by one Delay_Req, so every Sync gives one exchange with a master-to-slave delay `t2 - t1` and a slave-to-master delay `t4 - t3`, both corrected by their correction fields.

Queueing in the network only ever adds delay, so of every 8 exchanges (one second at 8 Sync messages a second) only those whose round trip lies within 20 ns of the shortest are used. The mean of their offsets `((t2 - t1) - (t4 - t3)) / 2` is handed to the servo with the mean local receive time of their Syncs, and half of the shortest round trip is kept as the mean path delay. The round trip contains the quantization of `t2` less that of `t3`, so the shortest exchange alone favours late transmit timestamps. On a link whose delay does not vary it is always one of the latest of the five transmit phases, which holds the clock 4 ns behind. The band of one `sys_clk` period is wider than the 16 ns over which those phases spread, so on such a link every exchange of the window is averaged.

### Servo

| State | Entered | Action per sample |
|---|---|---|
| start | reset | opens a 4 s frequency window |
| frequency | first sample, after a step in tracking, first sample after holding | least-squares fit of offset against time. At the end of the window the rate is set from the slope, and the clock is stepped to the fitted offset when it exceeds 10 ns or has never been set. |
| tracking | end of the frequency window | loop update, or a step and a new frequency window when the offset exceeds 10 us |
| locked | lock test passed | as tracking |
| holding | loss of the master | integral term kept as the rate |

Every sample in tracking and locked updates three terms, in `RATE_ADJ` units:

    drift    = drift + KD * offset
    integral = integral + KI * offset + drift
    rate     = -(integral + KP * offset)

with `KP` = 0.33 ppb per ns, `KI` = 0.052 ppb per ns per sample and `KD` = 0.00256 ppb per ns per sample squared. They place two poles at 0.18 rad/s with a damping of 0.7 and a third at 0.08 s^-1. The drift term is there because a loop with only proportional and integral terms stands off by the oscillator's frequency ramp over its integral gain, 16 ns for 0.5 ppb/s at 0.032 per sample, which alone exceeds the lock bound below. The rate is limited to ±500 ppm. One ppb is 85.9 `RATE_ADJ` units. The first correction after reset uses `TOD_SET` (the time read through the `TOD_SEC_HI` snapshot, plus the offset), every later one `TOD_STEP`, which covers ±2^31 s.

After holding, the frequency is measured again and the phase stepped, as after reset. Driven through the loop, the phase and frequency error of a holdover make the clock swing through zero for tens of seconds (to -57 ns after 30 s at 0.5 ppb/s). The DPLL is in holdover by then, and it ignores a step there.

### Lock

The lock test is applied to the last 12 samples since the clock was last set, stepped or held. The filtered offset is the mean of 8 consecutive samples.

| Test | Bound |
|---|---|
| every sample | below 100 ns |
| every filtered offset in the window (5 of them) | below 10 ns |
| least-squares slope over the window | below 2 ns per sample (2 ppb) |

Lock is lost when the filtered offset of the last 8 samples exceeds 30 ns on 4 samples in a row, and at every step and loss of the master. `PTP_LOCKED` must mean that the 1588 clock has settled within the launch budget. The servo cannot see a timestamp bias, so at lock the clock can differ from the filtered offset by up to 7.75 ns more. The launch budget (budgets, Launch error after lock) carries the bound of 10 ns with that bias and leaves 13.8 ns of margin. The slope bound rejects a clock that passes through zero on its way elsewhere, which 8 samples with a small mean cannot. Lock is kept up to 30 ns, which with the DPLL's own share of the launch error (within ±10 ns in the loop runs) reaches 40 ns.

The earliest lock is 12 samples after the clock was set, about 17 s after the first Sync. A frequency ramp delays the first lock until the drift term has learned it (31 s at 0.5 ppb/s in the loop model).

The master is lost when no Announce arrives for 3 s or no Sync for 1 s. `PTP_VALID` is set at the first lock and stays set. `PTP_LOCKED` is set while the servo is locked to a present master.

## Hardware access

| Function | Core build |
|---|---|
| `hal_read32`, `hal_write32` | register bus at 0x8000_0000 plus the bus address |
| `hal_millis` | `cycle` and `cycleh` CSRs at 50 MHz |
| `hal_frame_receive` | PTP receive buffer, window 0x0900 |
| `hal_frame_send` | transmit MAC, window 0x0A00 |

The cycle counter is read with raw `csrrs` encodings because `-march=rv32im` does not enable Zicntr.

`hal_frame_receive` returns 0 when no frame is held. Otherwise it copies the oldest frame and its receive timestamp, releases it and returns its length. A frame longer than 192 bytes or than the caller's buffer is released unread and gives -1. `hal_frame_send` waits until the transmitter is idle, writes the frame into `TX_DATA`, sets `TX_LENGTH`, writes `TX_START` and waits for the timestamp of that frame. Both waits end after 1 ms, and the send then returns -1 without a timestamp, which is what happens when a reset of the `tx_clk` domain cuts the frame. The slave then takes no delay measurement from that exchange. Both timestamps are referred to the pins by the hardware and are used as read.

The main loop polls the receive buffer, hands every frame to the slave and runs the slave's timeouts on `hal_millis`. Handling one Sync and its Follow_Up, including the Delay_Req, takes about 9,700 `sys_clk` cycles (0.2 ms) on the core.

## Building

    make -C firmware

compiles every source with `riscv64-unknown-elf-gcc -march=rv32im -mabi=ilp32 -Os -ffreestanding`, links `firmware.elf` with `link.ld` in `build/timing-model/firmware/` and prints its size. The link fails when the image with a stack reserve of 4 KB exceeds the 32 KB memory, and when the image contains initialized writable data, because the memory is not reloaded at a reset and such data would keep the values of the last run.

    make -C firmware image
    make -C firmware image-check

`image` writes the memory image `rtl/cpu/firmware.hex` with `elf2hex.py`: 8,192 words, one per line, for `$readmemh`, with unused words zero. `image-check` rebuilds it in the build folder and fails unless it equals the committed file. The committed image is built with the Debian package of `riscv64-unknown-elf-gcc` 14.2. The host build is part of the model (`model/src/servo.cpp`).
