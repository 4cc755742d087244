# Fractional resampler

The resampler forms one output sample per slot from a 22-sample delay line and 22
interpolated coefficients, as the specification defines in "Resampler arithmetic" and
"Coefficient storage". It runs on `res_clk` and serves one port. The taps form a linear
systolic chain in which tap `k` works one cycle after tap `k-1`. The slot marker, the shift
and clear pulses, the branch, `mu` and the new sample travel down the chain in registers, so
every control net ends in one tap or one coefficient memory.

| File | Module | Contents |
|---|---|---|
| `resampler_pkg.sv` | `resampler_pkg` | pipeline lengths and `RES_LATENCY` |
| `resampler.sv` | `resampler` | input register, control chains, 11 memories, 22 taps, rounding |
| `resampler_coeff.sv` | `resampler_coeff` | one 512 x 36 coefficient memory and its interpolator |
| `resampler_tap.sv` | `resampler_tap` | delay line stage, weight, hard multiplier, partial sum |

## Ports

| Signal | Direction | Width | Meaning |
|---|---|---|---|
| `clk` | in | 1 | `res_clk`, 50 MHz |
| `rst` | in | 1 | asserted asynchronously, released synchronously |
| `rs_slot` | in | 1 | one output is to be formed, never in two consecutive cycles |
| `rs_clear` | in | 1 | clear the delay line before this output |
| `rs_advance` | in | 1 | shift `rs_sample` in before this output, after any clear |
| `rs_sample` | in | 32 | `{I, Q}`, I in 31:16 |
| `rs_frac` | in | 16 | branch in 15:8, `mu` in 7:0 |
| `out_valid` | out | 1 | high for one cycle, `RES_LATENCY` (30) cycles after `rs_slot` |
| `out_i`, `out_q` | out | 16 | the output of that slot, held until the next one |

## Schedule

Cycle 0 is the cycle of `rs_slot`, and each step below is registered at the end of the cycle
given. Every stage handles the I rail in the first cycle of its slot and the Q rail in the
second, so one slot occupies each stage for exactly two cycles.

| End of cycle | Step |
|---|---|
| 0 | input register |
| 2 + 2e, 3 + 2e | memory `e` reads tap `2e`, then tap `2e+1` |
| 3 + 2e, 4 + 2e | `h` and `d` registered in fabric, because the block RAM output is slow |
| 3 + k | tap `k` shifts or clears its delay line stage |
| 4 + k | tap `k` loads its weight `h + d * mu / 256` and the I sample into the multiplier |
| 5 + k | I product in the multiplier's output register, and the Q sample loaded |
| 6 + k | I partial sum of tap `k`, the Q partial sum one cycle later |
| 28, 29 | I, then Q, rounded and saturated into `out_i`, `out_q` |

`out_valid` is high in cycle 30.

The accumulator starts at 2^15, which performs the rounding of the specification without an
extra adder. A delay line stage copies its predecessor one cycle after the predecessor has
shifted, so each stage keeps a one-cycle copy of its old value (`shift_out`) for the next tap.

The operand and product registers of each tap are the A input and output registers of its
MULT18X18D, reached through `rpd_mult18`. The weight is held in fabric with the load enable of
its tap, because the four multipliers of a DSP block share four CE inputs and four adjacent
taps would need five. The interpolation `h * 256 + d * mu` is summed without a register in
the cycle in which the tap loads it.

## Resets and special cases

Only the control chains and `out_valid` are reset. The delay line, the multipliers and the
block RAM have no reset, so the first slot after a reset clears the delay line as if
`rs_clear` were set. `out_i` and `out_q` have no reset either and are unknown in a four-state
simulation until the first `out_valid`. Slots that are in the pipeline when the reset is asserted produce no
`out_valid`. Slots may be further apart than two cycles. An interpolated coefficient that
does not fit 18 bits can only come from a wrong memory image, and is reported by a simulation
assertion.

## Resources

One port uses 11 DP16KD, 22 MULT18X18D, about 5,300 LUT sites and 3,600 flip-flops, of which
the 11 interpolators take about 3,800 LUT sites. The out-of-context runs, with their timing and
the comparison with the architecture estimate, are recorded in `runs/resampler-ooc`.
