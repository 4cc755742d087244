# Multiplier register modes on the release route

Each resampler tap takes its sample operand through the A input register of its MULT18X18D and its
weight straight from a fabric register into B, and keeps the product in the output register
(`rtl/resampler/resampler_tap.sv`, `rtl/wrap/rpd_mult18.sv`). nextpnr-ecp5 has no timing class for
one input registered and the other not, so on every seed of the release route of 316e1aa it warns
twice for each of the 88 resampler multipliers, and prints the pair three times per run (264 lines
of each kind in every `nextpnr.log`):

    Warning: MULT18X18D g_port[3].u_resampler.g_tap[9].u_tap.u_mult.u_mult has unsupported mixed input register modes (reg_inputa_clk=CLK0, reg_inputb_clk=NONE)
    Warning: Timings for MULT18X18D g_port[3].u_resampler.g_tap[9].u_tap.u_mult.u_mult will be calculated as though neither input were registered

The other five multipliers (four in the CPU, one in the DPLL) have no register in use and no warning.

## How nextpnr times these multipliers

The installed nextpnr-ecp5 0.11.1 has no source beside it. Its timing code was read in the nextpnr
source (`ecp5/arch.cc`, `getCellDelay`, `getPortTimingClass` and `getPortClockingInfo`), and the
class that it took was read back from the SDF that the same binary wrote for seed 1. The text of
the warning is in the binary. The place in the source where it is printed was not found, so the
selection below is taken from the SDF and not from that line of code.

A multiplier with any register in use is clocked for nextpnr. Every A, B, CE, RST and SIGNED pin is
then a register input of CLK0 and every P pin a register output, with the setup, hold and
clock-to-output figures of one of five timing classes of the Project Trellis database
(`MULT18X18D:REGS=ALL`, `INPUT`, `OUTPUT`, `PIPELINE` or `NONE`). No arc runs from A or B to P
while the cell is clocked. For the mixed taps nextpnr took the class `REGS=OUTPUT`, the one for
unregistered inputs and a registered product. The SDF of seed 1 has for every tap multiplier:

    (SETUPHOLD (posedge A10) (posedge CLK0) (2363:2499:2635) (0:0:0))
    (SETUPHOLD (posedge B15) (posedge CLK0) (2363:2499:2635) (0:0:0))
    (IOPATH CLK0 P9 (483:530:578) (483:530:578))

Figures of the database for speed grade 8, in ps (minimum, typical, maximum):

| Class | A setup | A hold | B setup | B hold | CLK0 to P | A or B to P |
|---|---|---|---|---|---|---|
| `REGS=ALL` | 21, 31, 42 | 0, 5, 32 | 21, 31, 42 | 0, 5, 32 | 483, 530, 578 | none |
| `REGS=INPUT` | 21, 31, 42 | 0, 5, 32 | 21, 31, 42 | 0, 5, 32 | 2310, 2677, 3045 | none |
| `REGS=OUTPUT`, used for the taps | 2363, 2499, 2635 | 0, 0, 0 | 2363, 2499, 2635 | 0, 0, 0 | 483, 530, 578 | none |
| `REGS=NONE`, the CPU and DPLL multipliers | none | none | none | none | none | 2331, 2698, 3066 |

What this does to each path of a tap:

| Path | Hardware | Timed by nextpnr as | Setup | Hold |
|---|---|---|---|---|
| operand multiplexer to A | ends at the A input register, setup 0.042 ns | through the multiplier array into the output register, setup 2.635 ns | pessimistic by 2.593 ns (2.342 ns at the minimum figures) | optimistic by at most 0.032 ns, the A register's hold |
| weight register to B | through the array into the output register | the same | correct | correct |
| output register to the partial sum | clock-to-output of the output register | the same, 0.578 ns | correct | correct |
| A register through the array to the output register | inside the DSP block | not timed in any class | not checked | not checked |

No path runs combinationally through a tap multiplier from fabric to fabric, because the product
register is in use. The A operand path is the one timed as though it went through the array. On
seed 1 its worst arrival is 8.764 ns (`g_port[3].u_resampler.g_tap[5]`, pin A10), so nextpnr
requires it by 11.399 ns where the A register needs it by 8.806 ns, against the 20 ns period of
`res_clk`. The worst B arrival is 3.038 ns, required by 5.673 ns. Neither limits the clock, whose
worst path on seed 1 is 12.71 ns in the scheduler of port 0, so the reported `res_clk` figures are
not lowered by the warning. These arrivals were summed from the SDF and router delays of seed 1
with the crossing check's graph and leave out clock network delays, which nextpnr gives as zero on
the `res_clk` global.

The hold error is too small to matter in nextpnr's own model. The shortest A path starts at a
flip-flop (0.329 ns minimum clock-to-output) and passes the operand multiplexer (0.153 ns minimum),
against a hold time of at most 0.032 ns, with both ends on one global. Whether nextpnr's hold
analysis covers MULT18X18D pins at all was not shown (`runs/hold`). The internal path from the A
register to the output register is left to the DSP block's own timing. The database has no figure
for it, and only the `REGS=INPUT` clock-to-P of 3.045 ns gives its order, far inside 20 ns.

## Register modes in the routed design, the configuration and the bits

`flow/multipliers.py check` shows that every multiplier is built as the netlist asks. It compares,
for every MULT18X18D:

1. the synthesized netlist with the routed JSON: every cell on both sides, `RESETMODE`, `GSR` and
   the clock selection of each of the five registers (A, B, C, pipeline, output), and for each
   register in use the signal on the clock, CE and RST line that it selects. nextpnr moves registers
   to other CE lines of the same block, so the signal on the selected line is compared and not
   the line name. Constants are compared by value, and nets by name.
2. the routed JSON with the textual configuration of `--textcfg`: the cell's site gives its tile
   group and `MULT18_n` prefix, and the group must set `MODE`, `RESETMODE`, `GSR`, every clock
   selection, and for each register in use its CE and RST selection and the `CLKnMUX`, `CEnMUX` and
   `RSTnMUX` of the lines it uses (not inverted) to the routed values. A setting that the group
   leaves out fails unless no tile of the group has it in the bit database.
3. the configuration with the bitstream: every compared setting is read from the bits with
   pytrellis. In every tile of the group whose database holds the setting, the bits of the chosen
   value must match, and no other value whose bits are a superset of them may match, so a default
   with no bits of its own cannot hide a set value. Then the configuration is packed again with
   `ecppack --compress`, as `flow/pnr.sh` does, and the result must equal the bitstream byte for
   byte.

The decoded text of `ecpunpack` was not used for step 3. It decodes each of the ten tiles of a DSP
block alone, and a setting whose bits lie in other tiles comes out with a wrong value there (seed 1
reads `MULT18_1.REG_OUTPUT_CLK CLK3` in `MIB_R58C89:MIB2_DSP2`, where the configuration and the
bits of the other tiles give `CLK0`).

Results on the four seeds of 316e1aa (`build/rel3`, netlist `synth/rpd_top.json`):

| Seed | Multipliers | Settings, netlist to routed | Registers in use | Lines compared by signal | Lines moved by nextpnr | Settings in the configuration | Absent from the bit database | Settings read from the bits | Repacked bitstream | Findings |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 93 | 651 | 176 (A 88, output 88) | 528 | 88 | 1,228 | 132 | 1,228 | identical | 0 |
| 2 | 93 | 651 | 176 | 528 | 88 | 1,228 | 132 | 1,228 | identical | 0 |
| 3 | 93 | 651 | 176 | 528 | 88 | 1,228 | 132 | 1,228 | identical | 0 |
| 4 | 93 | 651 | 176 | 528 | 88 | 1,228 | 132 | 1,228 | identical | 0 |

    multipliers: netlist and routed design: 93 multipliers (93 in the netlist, 93 routed), 651 settings, 176 registers in use (INPUTA 88, OUTPUT 88), 528 selected lines compared by signal, 88 of them moved by nextpnr
    multipliers: configuration: 93 multipliers placed, 1228 settings compared, 132 absent from the bit database (REG_OUTPUT_CE 88, REG_OUTPUT_RST 44)
    multipliers: bitstream: 1228 settings read from the bits, 0 of them with another value of the same bits; the bitstream is the packing of the configuration
    multipliers: every multiplier as the netlist asks

nextpnr rewrote the CE selections of the taps: the netlist has the B register on CE1 and the
pipeline and output registers on CE2, all three lines tied high, and the routed design has every
register on CE0, which is tied high, with CE1 to CE3 left without a net. The 88 moved lines are
the output registers' enables. The B and pipeline registers are not in use, so their lines are not
compared.

## Open points

- The bit database has no `REG_OUTPUT_CE` for any MULT18 and no `REG_OUTPUT_RST` for `MULT18_1`
  and `MULT18_5` (44 of the taps), so the bits cannot show which CE line the output register of a
  tap takes, nor which RST line half of them take. nextpnr writes neither setting for them. If
  the silicon takes the output enable from CE2, as the netlist asked, that line has no net in the
  routed design, and its level is not known from the database. It was not checked. All the
  netlist's RST lines are tied low and its CE lines high.
- The check compares the settings at each multiplier's own site and does not check its
  connections. A design with seed 1's routed JSON and seed 2's configuration and bits failed on
  one multiplier, because 92 of the 93 sit on the same site in both seeds.
- The figures above are nextpnr's and the Project Trellis database's, not measured ones.

## Commands

    python3 flow/multipliers.py check --netlist build/rel3/synth/rpd_top.json \
      --routed build/rel3/pnr-1/routed.json --config build/rel3/pnr-1/rpd_top.config \
      --bitstream build/rel3/pnr-1/rpd_top.bit --work build/routedchecks/multipliers-s1
    make multipliers-selftest

`make pnr-seeds` runs the check on every seed through `flow/summarize_pnr.py --netlist`, and a
seed with a finding fails there. pytrellis is found in the Trellis library beside `ecppack`
(`TRELLIS_LIB` overrides it) by the first Python that can import it (`TRELLIS_PYTHON` overrides
it), which on this machine is Python 3.13, not the default 3.11. A check that finds none fails.

## Self-test

`make multipliers-selftest` synthesizes `tests/cases/multipliers/mult_case.sv` with three
multipliers (a tap's mixed modes, every register with an A enable from fabric, and a product that
synthesis maps without registers), routes and packs it, and checks it (17 checks, about 35 s).
The case must pass, and each of these copies must fail with its own message:

| Planted fault | Caught as |
|---|---|
| netlist with the B register of the mixed multiplier set | `REG_INPUTB_CLK is CLK0 in the netlist and NONE in the routed design` |
| netlist without one multiplier | in the routed design but not in the netlist |
| routed design without a pipeline register | `REG_PIPELINE_CLK is CLK0 in the netlist and NONE in the routed design` |
| routed design whose A register takes a CE line with another signal | `REG_INPUTA_CE selects ...` |
| configuration without the output register of the mixed multiplier | `REG_OUTPUT_CLK NONE, the routed design CLK0` |
| bits packed from a configuration without the A register, against the true configuration | `the bits of MULT18_n.REG_INPUTA_CLK read as ...` and not the packing |
| no Python with pytrellis | exit status 2 |
| no configuration file | exit status 2 |

On the release route, the same check failed on a run folder with seed 1's routed design and seed
2's configuration and bits, as above.
