# DAC transmitter

`dac_tx` takes one sample per port every second `res_clk` cycle, moves the four samples of a
slot into `dac_clk` together, and sends each port's I and Q on two LVDS pairs at 400 Mb/s with
4:1 gearing through the ODDRX2F wrapper. It also flips the capture toggle for the DPLL and
reports its alignment on the register bus.

## Sample crossing

The four samples of a slot, the capture marker and the dither `k` form one 131-bit entry. The
`res_clk` side writes the entries of a two-entry ping-pong register in turn and flips
`write_select` with every write, so each entry holds its value for two slots (80 ns). The
`dac_clk` side synchronizes `write_select` through two flops, and the first change it sees after
reset fixes the read phase. From then on a 2-bit beat counter runs free, because `res_clk` and
`dac_clk` come from the same PLL B VCO and keep their phase.

| Event, after the write at `t` | Time |
|---|---|
| first synchronizer flop takes the new `write_select` | `t + d`, with `d` from 0 to 10 ns |
| change seen by the beat logic | `t + d + 20 ns` |
| entry read into `captured` | `t + d + 40 ns`, 40 to 50 ns |
| same entry written again | `t + 80 ns` |

Every read therefore lands at least 40 ns after its entry was written and at least 30 ns before
it is written again. The synchronizer flop that resolves a coincident edge can only move the read
by one `dac_clk` cycle inside that window, never onto a write. Clock tree skew between `res_clk`
and `dac_clk` (a few ns) and the routed delay of the entry to `captured` (listed in the run
records) must stay below 30 ns together, which leaves a wide margin. Either parity of CLKDIVF
gives `d` of 0, 5 or 10 ns, and the resulting latency is seen by the DPLL, because the capture
toggle is flipped in `dac_clk` after the crossing.

After alignment, every write must be seen at beats 2, 3 or 0. A write seen at beat 1 means the
phase was lost (a `res_clk` reset alone, for example). The transmitter then takes the new phase
and counts a realign. If no write is seen for six `dac_clk` cycles, it stops framing and sends
zeros until the next write.

## Gearbox and pins

| Signal | Pins | Content |
|---|---|---|
| `dac_d[2p]` | I of port `p` | 16 bits, MSB first, one bit per 2.5 ns |
| `dac_d[2p+1]` | Q of port `p` | same bit times as I |
| `dac_frame` | frame | high in the first bit time of every sample |
| `dac_clk_out` | forwarded clock | 200 MHz, a clock edge in the middle of every bit time |

The beat counter loads the four 16-bit lanes in beat 2 and shifts out four bits per `dac_clk`
cycle, bit 15 first. All lanes and the frame use the same beat, so the four ports of one slot
leave in the same frame. The first bit of a sample leaves the pins two `dac_clk` cycles (20 ns)
after the edge that loads it into the gearbox, plus the output buffer delay. That figure is the
one ODDRX2F cycle of the simulation model and is the `TX_PIN_DELAY_NS` given to the DPLL.

The forwarded clock is the pattern 1010 through its own ODDRX2F, delayed by 50 taps of the
output delay (about 25 ps each, half a bit time). The data and frame lanes pass the same delay
element with no taps, so that only the 1.25 ns offset differs. The tap size is the datasheet's
nominal figure and must be checked on the bench with the DAC card's eye scan.

## Capture strobe

When a sample marked by `tx_mark` is loaded into the gearbox, `cap_toggle` flips `k` cycles
later (`k` from 0 to 3). It therefore flips `(2 - k)` `dac_clk` cycles before the marked
sample's first bit reaches the pins. A reset of `dac_clk` clears the toggle, and that change is
not a capture.

## Registers

The window 0x0880 to 0x08FF of the register bus belongs to the transmitter.

| Offset | Name | Access | Reset | Fields |
|---|---|---|---|---|
| 0x80 | `TX_STATUS` | RO | 0 | 0 read phase found and writes seen in time |
| 0x84 | `TX_REALIGNS` | RC | 0 | 15:0 read phase taken again after it was lost, saturating |

Both cross to `sys_clk` through two flops, and the realign count ignores toggle changes while
`dac_running` is low.

## Testbench

`tests/unit/dac_tx/tb_dac_tx.sv` drives the transmitter from `clock_ctrl` and its PLL model and
decodes the pins as the DAC card does. `make unit-dac_tx` runs it at 0 and +100 ppm and with a
3 us outage at -100 and +100 ppm, the CLKDIVF start parity changed during it.

| Check | Fails when |
|---|---|
| sample order | a sample is skipped or repeated on port 0 |
| sample content | any lane differs from the pattern of its port and sample number |
| latency | the write-to-pin latency moves by more than 0.1 ns without a realign |
| crossing window | an entry is read earlier than 30 ns or later than 50 ns after its write |
| capture strobe | a flip is not `(k - 2)` cycles from the marked first bit, or is missing, or has no marked sample |
| status | `TX_STATUS` is not 1 or `TX_REALIGNS` is not 0 while the clock runs |
| clock loss | PLL B still reports lock after its input has stopped |
| volume | fewer samples or strobes were checked than the run length gives |

Options are `+ppm=` for the DAC clock offset, `+outage_ns=` to stop the DAC clock halfway,
`+flip_parity` to change the CLKDIVF start parity during the outage, `+clkdivf_parity=` for the
first start, and `+run_ns=`.
