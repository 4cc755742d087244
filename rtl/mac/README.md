# Ethernet MAC and speed bridges

`rgmii_rx` decodes RGMII at 1 Gb/s in `rx_clk` from the outputs of the input registers, which
the top level places in the I/O cells, behind one dynamic input delay that `rgmii_rx_cal` sets at
link-up (specification, Receive eye calibration). In the normal pairing a byte is
`{rxd_fall, rxd_rise}`, RX_DV is `rx_ctl_rise` and RX_ER is `rx_ctl_rise ^ rx_ctl_fall`. In the
swapped pairing the low nibble comes from the falling edge of the cycle before, and a byte is
`{rxd_rise, rxd_fall of the cycle before}`.
`rx_bridge` packs the bytes into 32-bit words and carries them to `sys_clk` through one block
RAM of 512 x 36 with Gray-coded pointers.

| File | Module | Contents |
|---|---|---|
| `rgmii_rx.sv` | `rgmii_rx` | preamble and SFD detection in either nibble pairing, CRC-32 check, four-byte FCS hold-back, SFD toggle |
| `rgmii_rx_cal.sv` | `rgmii_rx_cal` | receive eye calibration: delay sweep, window choice, stamp correction, result and its toggle |
| `rx_bridge.sv` | `rx_bridge` | word packing, frame markers, EBR FIFO, two-entry output buffer |
| `mac_tx.sv` | `mac_tx` | window 0x0A00, PTP transmit buffer, transmit timestamp latch and correction, PHY reset, MDIO registers |
| `tx_bridge.sv` | `tx_bridge` | `sys_clk` to `tx_clk` frame FIFO with a Gray-coded write pointer, cleared on both sides by either reset |
| `rgmii_tx.sv` | `rgmii_tx` | preamble, SFD, pad to 60 bytes, FCS, inter-frame gap, ODDRX1F outputs, TXC from `tx_clk90`, SFD and frame-end toggles |
| `mdio_master.sv` | `mdio_master` | clause 22 read and write, MDC at `sys_clk` / 24 (2.08 MHz) |

The transmit side and both timestamps are specified in the specification (Transmit MAC and
timestamps) and the window in the interface reference.

## Receive

A frame starts at the first 0xD5 with RX_DV high that follows RX_DV low or 0x55 bytes. Any
other byte in the preamble, or RX_ER there, discards the carrier event until RX_DV falls or a
new 0x55 arrives. The second way out is needed after a receive reset in the middle of a frame,
when the next preamble can follow the remainder without a gap. The frame ends when RX_DV falls.
It is good when the CRC register holds the residue 0xDEBB20E3, no byte carried RX_ER, and at
least four bytes were received. The last four bytes are the FCS and are never passed on, so
the byte stream carries the frame from the destination address to the end of the payload.
Destination addresses are not filtered, and no minimum length is enforced here.

| Signal | Direction | Width | Meaning |
|---|---|---|---|
| `clk`, `rst` | in | 1 | `rx_clk` and the calibration's reset, a `sys_clk` reset seen in `rx_clk` |
| `clear` | in | 1 | the `rx_clk` reset, taken at `clk` edges |
| `rxd_rise`, `rxd_fall` | in | 4 | data nibbles of one byte, registered in `rx_clk` |
| `rx_ctl_rise`, `rx_ctl_fall` | in | 1 | RX_CTL of both edges |
| `frame_start` | out | 1 | one cycle at the SFD, before the first byte |
| `byte_valid`, `byte_data` | out | 1, 8 | one frame byte |
| `frame_end`, `frame_good` | out | 1 | one cycle after the last byte, with the frame status |
| `sfd_toggle` | out | 1 | flips at every SFD |
| `sfd_tag` | out | 2 | frame tag, incremented at every SFD and held until the next |
| `accept_normal`, `accept_swapped` | in | 1 | pairings in which an SFD is taken, 1 and 0 when left open |
| `attempt_start`, `attempt_end`, `attempt_good` | out | 1 | one RX_DV period, its end and whether it held a good frame |
| `frame_swapped` | out | 1 | the pairing of the frame, from its SFD to the next |

## Receive timestamp

The SFD toggle and its tag cross to `sys_clk` in the parser, which synchronizes the toggle
through two flops and latches `{tod_sec, tod_ns}` into one of four entries selected by the
tag. The parser copies the entry of a PTP frame at its end. The tag is held for at least one
minimum frame time (672 ns), far longer than the synchronizer.

| Step | Delay |
|---|---|
| SFD low nibble sampled at the pin to the I/O register outputs | 1 `rx_clk` cycle, 8 ns |
| I/O register outputs to the toggle | 2 `rx_clk` cycles, 16 ns |
| toggle to the second `sys_clk` edge, whose 1588 time is latched | 1 to 2 `sys_clk` cycles, 20 to 40 ns |
| pin to latched time | 44 to 64 ns, mean 54 ns, uniform over one `sys_clk` period |

The 1588 time latched is the value the clock register takes at the second `sys_clk` edge
after the toggle. The parser subtracts `RX_STAMP_LATENCY_NS` (52 ns at the top level, 0 in the
unit bench) from it, so the stored timestamp refers to the first byte after the SFD at the
RXD pins. The unit testbench measures 36 to 56 ns from the I/O register outputs.

## Bridge

The write side packs bytes big-endian (the first byte in bits 31:24) and writes one FIFO word
per frame start, per four bytes and per frame end. A start word carries the tag, an end word
carries the 0 to 3 trailing bytes and the status.

| Bits 35:34 | Kind | Bits 33:32 | Bits 31:0 |
|---|---|---|---|
| 0 | data | 0 | four bytes |
| 1 | start | 0 | tag in 1:0 |
| 2 | end, good | trailing bytes | trailing bytes from bit 31 down |
| 3 | end, bad | trailing bytes | trailing bytes from bit 31 down |

The reader takes one word per `sys_clk` cycle, which is 1.6 times the line rate, so the FIFO
stays nearly empty. If the parser stalls for long, a frame that finds no room for its start
word is skipped whole and not counted, and a frame that runs out of room is closed with a bad
end word and counted in `CRC_ERRORS`. One entry is always kept for the end word, so frames
are never merged.

| Signal | Direction | Width | Meaning |
|---|---|---|---|
| `rx_clk`, `rx_rst` | in | 1 | write clock and reset |
| `frame_start`, `sfd_tag`, `byte_valid`, `byte_data`, `frame_end`, `frame_good` | in | | from `rgmii_rx` |
| `sys_clk`, `sys_rst` | in | 1 | read clock and reset |
| `rd_clear` | out | 1 | read side cleared because `rx_clk` is in reset |
| `word_valid`, `word_ready` | out, in | 1 | word handshake, taken when both are high |
| `word_kind`, `word_bytes`, `word_data` | out | 2, 2, 32 | the fields of the table above |

A reset of either side clears both. The `sys_clk` side sees an `rx_clk` reset through a
`clear_sync`, so `rd_clear` changes only at `sys_clk` edges, and the `rx_clk` side sees a
`sys_clk` reset through a `reset_sync`. The `rx_clk` side also sees its own reset through a
`clear_sync`, so the block RAM never takes a write whose address or data is partly cleared. A
frame cut by a reset ends as a CRC error in the parser and the next frame starts clean.

## Results

| Unit, out of context | LUT | FF | EBR | Clocks (seed 1, seed 2) |
|---|---|---|---|---|
| `rgmii_rx`, `rx_bridge` and `payload_parser` together (`make ooc`, `flow/ooc/mac_rx.sv`) | 2,283 | 1,503 | 2 | `rx_clk` 200.48, 200.08 MHz; `sys_clk` 91.93, 88.43 MHz |
| the same with `rgmii_rx_cal`, out of context only for `mac_rx` | 2,806 | 1,817 | 2 | `rx_clk` 194.93, 188.79 MHz; `sys_clk` 90.33, 90.26 MHz |
| `mac_tx` (`flow/ooc/mac_tx.sh`) | 1,074 | 652 | 2 | `tx_clk` 197.08, 191.31 MHz; `sys_clk` 153.68, 157.26 MHz |

The figures are those of `make ooc` on the RTL of commit f631050 (`runs/ooc`), and the row with
the calibration those of `flow/ooc/all.py --units mac_rx` on the RTL that added it, with
`synth_ecp5 -nowidelut` and `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context
--placer static`. `rx_clk` and `tx_clk` are constrained to 167 MHz and `sys_clk` to 67 MHz. LUT is
the packed `TRELLIS_COMB` count. The receive wrapper registers the 1588 time and the queue status
(171 flops), because nextpnr times no path from a port out of context. Out of context the ODDRX1F
cells are replaced by fabric flops (`flow/ooc/rpd_oddr_fabric.sv`), because nextpnr does not place
them without their pins. The estimate for the MAC, timestamps and bridge is 2,500 LUTs and 4 EBR,
against about 3,360 LUTs and 4 EBR for both sides.

The receive side is tested by `tests/unit/ingress` (`make` there), described in the parser notes,
the calibration by `tests/unit/rx_cal`, and the transmit side by `tests/unit/mac_tx`.
