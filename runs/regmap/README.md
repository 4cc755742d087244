# Register map and the move of the RTL decoders

Register addresses and field positions used to be written out separately in the RTL decoders,
the firmware header, the testbenches and the interface reference. `regmap/registers.toml` now
holds them once, and `scripts/gen_regmap.py` generates the register package, the firmware header,
the interface reference's register tables and the host register map from it (specification,
Host software). The decoders in `rtl/` take their offsets and field positions from
`rpd_regs_pkg`, and the bus compares host writes with the package's three firmware-owned addresses. The
testbenches and `tests/unit/*` still use their own address constants, and this record does not
cover them.

## Generated files

`make regmap-check` passes on commits 7120a21, 4dab88f and the archive of 4dab88f. It was seen to
fail on an archive of 7120a21 in which one address of one output had been edited by hand
(`TRACE_STATUS_ADDRESS` set to 16'h0B0C in `rtl/rpd_regs_pkg.sv` with `sed`):

    gen_regmap: rtl/rpd_regs_pkg.sv differs from its generator
    -  localparam logic [15:0] TRACE_STATUS_ADDRESS             = 16'h0B0C;
    +  localparam logic [15:0] TRACE_STATUS_ADDRESS             = 16'h0B08;
    FAIL: 1 of 4 generated files differ
    make: *** [Makefile:48: regmap-check] Error 1

In the same archive it also failed on `CAPTURES` moved onto the offset of `PHASE_LOADS` in the
map (`registers PHASE_LOADS and CAPTURES overlap at 0x0228`), on a deleted
`host/rpdhost/regmap.py` and on a deleted `regmap-end dac` marker. Each edit was undone by
extracting the archive again, after which the check passed.

The generated `firmware/src/regs.h` defines every macro of the header it replaced with the same
value. `make -C firmware image-check` passes with it on an archive of 7120a21 and on an archive of
4dab88f, whose image was rebuilt for the servo change in the meantime, so the image is byte for
byte the one of the hand-written header.

## RTL decoders

The move changed no behaviour. The runs below were made on an archive of 7120a21 with the change
applied, whose RTL was committed unchanged as 24dde9d, and again on an archive of 4dab88f, into
empty build folders.

| Check | 7120a21 with the change | 4dab88f |
|---|---|---|
| `make -C tb ci` | 34 of 35 pass, `t_ptp_lock` the listed miss, 616 s with 8 jobs | 34 of 35 pass, `t_ptp_lock` the listed miss, 794 s with 8 jobs |
| `make unit-tests` | every bench passes, 883 s with `JOBS=6` | every bench passes, 620 s with `JOBS=6` |
| `make faults` | 13 caught, F07, F08 and F13 equivalent as before | the same |
| `make lint` | 0 warnings outside the waivers | 0 warnings outside the waivers |
| `make pack` | passes | not run |
| `make icarus` | not run | compiles under Icarus, `PASS icarus_xcheck` |

The unit bench counts on 4dab88f differ from those on 7120a21 for `cpu`, `mac_tx`, `queue`,
`sched`, `trace` and `usb`, because their stimulus moved to the falling edge in e7856a4 between
the two.

Every row of `tests/faults.tsv` still finds its anchor on the same statement as before. No anchor
line was rewritten, and the rows in `dpll.sv`, `symbol_queue.sv`, `mac_tx.sv` and
`trace_unit.sv` moved down by the lines added above them (F14 and F15 by 18 lines).

`tests/unit/mac_tx/mutate.py` plants `buffer_written_while_busy` on the rewritten line
`reg_addr >= TX_DATA_OFFSET`, and the mutant scripts of `mac_tx`, `usb` and `ptp_clock` copy the
package with the design. On the archive of 4dab88f, `make -C tests/unit/mac_tx mutants` catches 9
of 9. `make -C tests/unit/usb mutants` catches 19 of 20 and fails on `trace_units_bytes`, which
is reported by the `readout` and `watchdog` checks instead of the expected `answer`
(13,632,823 passed, 23 failed). The same mutant gives the same counts on 61c08b4, the commit
before the RTL move, so the miss comes from the bench and its expectation, not from this change.
The `ptp_clock` mutants were not run.

## Synthesized netlist

`make synth` ran on the archive of 7120a21 before and after the change. The two netlists are not
the same file.

| Cells of `rpd_top` | Before | After |
|---|---|---|
| LUT4 | 28,932 | 28,977 |
| CCU2C | 7,617 | 7,618 |
| TRELLIS_FF | 28,921 | 28,921 |
| TRELLIS_DPR16X4 | 265 | 265 |
| DP16KD | 126 | 126 |
| MULT18X18D | 93 | 93 |
| all cells | 66,023 | 66,069 |

Flops, RAMs and multipliers are unchanged in number, and the difference of 45 LUT4 and one carry
cell is spread over many units, including ones whose source did not change (the resampler's
coefficient ROMs move by one or two LUT4 each). ABC maps the whole flattened design at once, so
a different order of the same logic in a few decoders moves the mapping elsewhere as well.

To show that the logic is the same, `runs/regmap/equiv.sh` reads each changed module from both
trees, flattens it and proves it equivalent with yosys `equiv_make`, `equiv_simple` and
`equiv_induct`. Every changed module was proven equal between 7120a21 and 4dab88f.

| Module | Equivalence points proven |
|---|---|
| `sysregs` | 167 |
| `regbus` | 775 |
| `dac_monitor` | 216 |
| `dac_tx` | 827 |
| `symbol_queue` | 4,300 |
| `payload_parser` (with the PTP receive buffer) | 1,871 |
| `usb_bridge` (with `usb_port` and `usb_pkg`) | 1,550 |
| `ptp_clock` | 1,163 |
| `mac_tx` | 1,266 |
| `trace_unit` | 2,814 |
| `rpd_cpu`, memory as a black box | 3,033 |
| `dpll`, multiplier and divider as black boxes | 2,751 |

The CPU's 32 KB memory and the DPLL's multiplier and divider are black boxes because induction
has no model of a memory cell and the full DPLL proof did not end within 25 minutes. Their
sources did not change, and the proof covers every net that reaches them. The script was seen to
fail on a copy of 4dab88f in which `STATUS` bit 3 read `dpll_locked` instead of `dac_lost`
(`Found 2 unproven $equiv cells`, `sysregs: NOT PROVEN`).

    runs/regmap/equiv.sh BEFORE AFTER WORK sysregs
    runs/regmap/equiv.sh BEFORE AFTER WORK rpd_cpu 'rpd_ram_1rw$rpd_cpu.u_memory'
    runs/regmap/equiv.sh BEFORE AFTER WORK dpll 'dpll_div$dpll.u_div' 'dpll_mul$dpll.u_mul'

The decoders were then written again with the statements, case items, defaults, slices and
expressions of the release commit f631050, and only the offsets, field positions and widths were
taken from the package. Read values built by concatenation keep their literal zero fills, because
the package has no constant for a fill. The end of the parser's counter block is written as
`RESET_DROPS_OFFSET + 8'd4`, since no 8-bit constant of the block has the value 8'h18. The bus
compares the host address with `CONTROL_ADDRESS`, `TOD_CTRL_ADDRESS` and `RATE_ADJ_ADDRESS`
instead of calling `firmware_owned`. With the call alone the netlist had 28,970 LUT4 and differed
from the release netlist throughout the design.

`make synth` then ran on an archive of b1394a3 with the rewritten decoders, which were committed
unchanged, and on an archive of f631050 with the firmware image of b1394a3. The image changed
after the release (f742b76). With every `src` attribute removed, the two `rpd_top.json` are
equal. Against f631050 with its own image only the initial contents of the 16 DP16KD of the CPU
memory differ. The release netlist of f631050 has the sha256 70f0b4f9fd313d51... as before.

| Cells of `rpd_top` | f631050 | ada49ee (decoders of 24dde9d) | Rewritten decoders |
|---|---|---|---|
| LUT4 | 28,932 | 28,977 | 28,932 |
| CCU2C | 7,617 | 7,618 | 7,617 |
| TRELLIS_FF | 28,921 | 28,921 | 28,921 |
| TRELLIS_DPR16X4 | 265 | 265 | 265 |
| DP16KD | 126 | 126 | 126 |
| MULT18X18D | 93 | 93 | 93 |
| all cells | 66,023 | 66,069 | 66,023 |

Place and route was not run on the rewritten decoders. The equivalence proofs above cover the
decoders of 24dde9d, not these, and were not repeated.

## Lint

Two waivers left `flow/lint_waivers.vlt`: the unused upper bits of `reg_wdata` in `trace_unit.sv`
and of `ptp_wdata` in `payload_parser.sv`. Verilator no longer reports those bits once they are
selected through package constants, although the bits are still unused. A waiver for the unused
parameters of the generated package was added.

## Not run

Place and route, the full-length simulations, coverage and the netlist smoke test were not run
for this change. The equivalence proof and the unchanged flop, RAM and multiplier counts are
the grounds for leaving them out.
