# Resampler out of context

The resampler of one port was synthesized alone and placed and routed out of context on the
LFE5U-85F-8 in CABGA554 against a 67 MHz constraint on `clk`, a third above the 50 MHz of
`res_clk`. Four ports together were run in the same way to see the effect of 88 hard
multipliers spread over the device.

## Setup

The runs were made on commit 6b1fa2b with the working tree as it stood, that is with the
uncommitted `rtl/resampler/`, `flow/ooc/` and the coefficient images in `rtl/coeff/`. Runs 1
and 2 and the first four-port run used stand-in images of the same format, because the images
were not yet generated. Image contents change the block RAM initial values only, not the
logic.

| Tool | Version |
|---|---|
| Yosys | 0.69 (`read_slang` built in) |
| nextpnr-ecp5 | 0.11.1 |

Commands, from the repository root:

    mkdir -p build/ooc
    yosys -p "script flow/ooc/resampler.ys; write_json build/ooc/resampler.json"
    flow/ooc/pnr.sh build/ooc/resampler.json build/ooc/seed-1 1
    flow/ooc/pnr.sh build/ooc/resampler.json build/ooc/static-1 1 static

`flow/ooc/pnr.sh` runs `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context
--freq 67` with the seed and placer given, and fails when the constraint is missed. The four
port netlist comes from `flow/ooc/resampler_x4.ys` in the same way.

## Results

| Run | Netlist | Seed | Placer | Fmax (MHz) |
|---|---|---|---|---|
| 1 | first version, stand-in images | 1 | heap | 157.51 |
| 1 | | 2 | heap | 152.00 |
| 1 | | 1 | static | 143.78 |
| 2 | first slot after reset clears, stand-in images | 1 | heap | 158.38 |
| 2 | | 2 | heap | 166.56 |
| 3 | final, generated images | 1 | heap | 158.38 |
| 3 | | 2 | heap | 166.56 |
| 3 | | 3 | heap | 156.81 |
| 3 | | 1 | static | 154.13 |
| x4 | four ports, run 2 logic, stand-in images | 1 | heap | 129.52 |
| x4 | | 1 | static | 104.31 |
| x4 | four ports, final | 1 | heap | 129.52 |
| x4 | | 2 | heap | 140.06 |

Every single-port run reaches more than twice the 67 MHz constraint.
Runs 2 and 3 have the same logic and gave the same figures on seeds 1 and 2. Four ports also
close on every run. The static placer gave the slowest result with four ports, and its route
took 1,851 s against 264 to 380 s after the default placer.

## Utilisation

| Resource | One port | Four ports | Architecture estimate per port |
|---|---|---|---|
| LUT sites (`TRELLIS_COMB`) | 5,336 | 21,338 | 5,500 plus 1,000 to 1,500 for interpolation |
| Flip-flops | 5,533 | 22,132 | |
| DP16KD | 11 | 44 | 11 |
| MULT18X18D | 22 | 88 | 22 |

Synthesis gives 3,140 LUT4 and 965 CCU2C per port. One interpolator takes 250 LUT4 and 49
CCU2C, so the 11 of a port take about 3,830 LUT sites, well above the 1,000 to 1,500 of the
architecture, while the rest of the resampler takes about 1,500 against 5,500. The total stays
below the estimate. Yosys builds the eight partial products and their sum as a carry-save tree
with a ripple adder at the end. Two-operand adder trees were tried on the interpolator alone
and took more LUT sites (308 LUT4 and 85 CCU2C, or 269 LUT4 and 55 CCU2C), and so did a
plain `d * mu` through the Yosys `booth` pass (368 LUT4 and 13 CCU2C), so the first form was
kept.

## Critical paths

The limit of most seeds is a hard multiplier, which yosys leaves without its input and output
registers, so the product of two fabric registers goes through the MULT18X18D as
combinational logic (run 3, seed 1):

    clk-to-q  0.40  0.40 Source g_tap[16].u_tap.weight_TRELLIS_FF_Q_8.Q
     routing  1.77  2.16 Net g_tap[16].u_tap.weight[8] (73,17) -> (73,34)
       logic  3.07  5.23 Source g_tap[16].u_tap.operand_MULT18X18D_B9.P30
     routing  1.09  6.31 Net g_tap[16].u_tap.operand_MULT18X18D_B9_P9[30] (73,34) -> (73,35)

On seed 2 the limit is the block RAM clock to output, which is why `h` and `d` are registered
in fabric before the interpolation:

    clk-to-q  4.26  4.26 Source g_rom[0].u_coeff.u_rom.mem.0.0.DOB13
     routing  1.74  6.00 Net g_rom[0].u_coeff.rom_word[31] (26,22) -> (26,5)

With four ports the same multiplier path is the limit, with 3.17 ns of routing from a weight
register placed 34 columns away from its MULT18X18D. The 40-bit partial sums, the
interpolator adders and the rounding never appear among the worst paths.

## Changes between runs

| Change | Reason | Before | After |
|---|---|---|---|
| First slot after reset clears the delay line | the delay line has no reset and kept old samples across a reset | 157.51, 152.00 MHz | 158.38, 166.56 MHz |
| Pipeline constants renamed, generated images | clarity, images became available | 158.38, 166.56 MHz | 158.38, 166.56 MHz |

No change was made for timing. The first version already carried the branch, `mu`, the slot
marker and the shift and clear pulses down the tap chain one register per tap, registered the
block RAM output and both multiplier operands and the product, and started the accumulator at
the rounding constant, so the path through each stage is one register to one adder or one
multiplier.

## Registers moved into the multipliers

The single-port runs closed at more than twice their constraint, so the fabric pipeline was cut
back to what the timing needs, to lower the slice count of the full device. These runs were
made on commit a5f2aba with `rtl/resampler/`, `rtl/wrap/rpd_mult18.sv`,
`rtl/wrap/ecp5_cells.sv` and `flow/ooc/` as changed in the working tree, with the same tools
and commands as above.

Every tap held its operand (16 bits), weight (18) and product (34) in fabric flip-flops, and
each coefficient memory registered its three group sums (81 bits) before the final sum. The
taps now reach the MULT18X18D through `rpd_mult18`, whose A input register takes the operand
and whose output register takes the product. The weight stays in fabric, because a DSP block
(the four MULT18X18D at columns x, x+1, x+4 and x+5 of a DSP row) shares its four CE inputs,
and four adjacent taps with a load enable each need five distinct enables, the constant
included. The first version, with the weight in the B input register, placed out of context
only because the placer spread the taps. Pinned in tap order it failed:

    ERROR: DSP block containing MULT18X18D 'g_tap[3].u_tap.u_mult.u_mult' has more than four distinct CE signals.

The group registers were removed, and each memory now reads one cycle later (branch and tap
select from stage 2e+1 of the control chains, `mu` from stage 2e+3), so the coefficient is
summed in the cycle in which the tap loads it and `RES_LATENCY` stays 30. `make
unit-resampler` compares 190,949 outputs bit for bit with the model, 12 of 12 cases pass, and
its bench checks every `out_valid` at exactly `RES_LATENCY` cycles after its slot.

| Netlist | Seed | Placer | FF | LUT sites | Fmax (MHz) | Time (s) |
|---|---|---|---|---|---|---|
| run 3 above, JSON 3482a6c1 | 1 | heap | 5,533 | 5,336 | 158.38 | 101 |
| | 1 | static | | | 154.13 | 96 |
| operand, weight and product in the MULT18X18D, JSON bfbde176 | 1 | heap | 4,046 | 5,344 | 167.87 | 92 |
| | 2 | heap | | | 172.29 | 99 |
| | 1 | static | | | 182.85 | 86 |
| weight in the B register, group registers removed | 1 | heap | 3,204 | 5,326 | 109.81 | 117 |
| | 2 | heap | | | 108.45 | 138 |
| | 1 | static | | | 112.35 | 120 |
| final: weight in fabric, group registers removed, JSON f61e03db | 1 | heap | 3,600 | 5,324 | 126.77 | 147 |
| | 2 | heap | | | 125.20 | 128 |
| | 1 | static | | | 127.15 | 131 |

The final version uses 1,933 fewer flip-flops per port and closes at 1.87 times the
constraint. Its worst path runs from the `mu` chain through the partial products, the group
sums and the final sum into a tap's weight register (heap, seed 1):

    clk-to-q  0.40  0.40 Source mu[7]_TRELLIS_FF_Q_5.Q
     routing  0.72  7.89 Net coeff[157] (60,8) -> (60,9)
       setup  0.00  7.89 Source g_tap[4].u_tap.weight_TRELLIS_FF_Q_12.M
    2.80 ns logic, 5.09 ns routing

nextpnr-ecp5 has no timing model for a multiplier with only its A input registered. It warns
that it times such a cell "as though neither input were registered", which charges the path
into the A register with the whole multiplier delay, so the figures above are pessimistic for
that path and exact for the others. Removing the `h` and `d` registers instead of the group
registers would have saved 36 flip-flops per memory instead of 81 and put the block RAM's
4.26 ns clock-to-output in front of the adders.

## Not checked

nextpnr-ecp5 reports no hold analysis, so hold was not checked. The runs are out of context,
so the resampler inputs and outputs are unconstrained and the placement is not the one it will
have in the full design, where the scheduler and the transmitter compete for the same area.
