# Hold analysis of nextpnr-ecp5

The release requires every clock to meet hold on the routed design. nextpnr-ecp5 0.11.1 prints
`N Hold/min time violations` only when N is above zero, and without `--timing-allow-fail` each
violation is an error that stops the run before the bitstream. A log without that line is
therefore no evidence by itself, because it reads the same whether the analysis found nothing or
never ran.

The tool's own output was read: `--help` has no hold option, and the binary holds the messages
`%zu Hold/min time violations`, `Hold/min time violation for path` and `Hold/min time violation
for clock`. Its source is not installed, so what the analysis covers was found from the cases
below.

## Constructed case

`tests/cases/hold/hold_case.sv` has two flip-flops, one clocked by `clk` and the other by `clk`
through eight LUT4 cells kept as placed fabric. `DELAY_LAUNCH` selects which of the two takes the
delayed clock. `tests/cases/hold/run.sh OUTDIR` synthesizes both orientations with
`synth_ecp5 -nowidelut`, places and routes them with the placer, router and seed options of
`flow/pnr.sh`, and exits non-zero unless nextpnr reports a hold violation in one of them.

    tests/cases/hold/run.sh build/hold-case

| Delayed clock | Physical hold | nextpnr hold | nextpnr exit |
|---|---|---|---|
| capture flop | fails: the launch arrives 0.9 ns after the shared edge, the capture edge about 4.6 ns later | 0 violations, nothing printed | 0 |
| launch flop | met: new data reaches the capture flop 5.5 ns after its edge | 1 violation | 1 |

With the delayed launch clock the report reads:

    Info: 1 Hold/min time violations (showing 10 worst paths):
    ERROR: Hold/min time violation for path 'posedge clock_chain[8]' -> 'posedge clk$TRELLIS_IO_IN':
    Info: clk-to-clk -1.44 -1.44 Net  (63,47) -> (64,47)
    Info:   clk-skew -4.23 -5.67 Net  (63,47) -> (64,47)
    Info:   clk-to-q  0.33 -5.34 Source launch_TRELLIS_FF_Q.Q
    Info:    routing  0.52 -4.82 Net launch (63,47) -> (64,47)
    Info:       hold -0.23 -5.05 Source q_TRELLIS_FF_Q.M

and with the delayed capture clock the setup report of the same pair adds the clock delay to
the arrival time instead of the required time:

    Info: clk-to-clk  1.44  1.44 Net  (66,47) -> (65,47)
    Info:   clk-skew  4.57  6.01 Net  (66,47) -> (65,47)
    Info:   clk-to-q  0.40  6.40 Source launch_TRELLIS_FF_Q.Q

## What the analysis covers

The hold analysis runs for TRELLIS_FF: it uses the minimum clock-to-output delay (0.33 ns
against 0.40 ns for setup), the routed net delay and the flip-flop hold time from the chip
database (-0.23 ns), and it includes the routed clock delay of the two flops. It ran with the
static placer and router1 as in `flow/pnr.sh`.

For a clock derived from another through fabric logic, the analysis takes the delay of the
derived clock with the wrong sign. It reports a violation on the path that is safe and passes the
path that fails, so no hold figure of such a pair can be trusted.

Not covered, or not shown:

- paths between two clocks that nextpnr treats as unrelated, which are every crossing of this
  design (PLL outputs, the PHY clock, the DAC clock and the USB clock). They are bounded by
  `flow/crossings.py` instead.
- hold times of DP16KD, MULT18X18D and IOLOGIC inputs. The case exercises only TRELLIS_FF, and no
  case was built for the others.
- a violation inside one clock domain. On a global clock net the skew between two flip-flops is
  far below the clock-to-output delay, and no case was found in which nextpnr reports one, so the
  analysis was seen to fire only on the derived-clock pair above.
- inputs and outputs at the pins, which nextpnr times as `<async>` paths.

The design has no clock derived through fabric logic (every clock comes from a PLL output, the
ECLKSYNCB, the CLKDIVF or a DCCA), so the sign fault above cannot hide a failing path of the
design, but it also means that the hold figure of a routed run covers only the flip-flop paths
inside each clock.

## Summary of place and route runs

`flow/summarize_pnr.py` runs the case above once with the installed nextpnr before it reads the
seeds, and reports hold for every seed.

| Condition | Reported for the seed |
|---|---|
| the log has `N Hold/min time violations` | `hold: N violations (FAIL)` and up to ten paths |
| no timing report in the log (`Critical path report`, `Max frequency for clock`) | `hold: no timing analysis in the log (FAIL)` |
| the case did not fire | `hold: not shown to be analysed (FAIL)` |
| no `nextpnr.log` | `no nextpnr.log, hold not analysed` and FAIL |
| otherwise | `hold: 0 violations` |

Each condition was seen to fail on a bad input: the log of the violating orientation copied as
a seed's log (1 violation, FAIL), a routed log of the full design with its timing report lines
removed (no timing analysis, FAIL), and `run.sh` cut to the delayed-capture orientation alone (the
case did not fire, every seed FAIL). The unedited routed log of a full-design run gave
`hold: 0 violations` and PASS.
