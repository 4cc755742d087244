#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor, as_completed
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# unit, yosys script, clock constraints, clocks the routed log must report
UNITS = [
    ("resampler", "flow/ooc/resampler.ys", ["--freq", "67"], ["clk"]),
    ("cpu", "flow/ooc/cpu.ys", ["--freq", "67"], ["clk"]),
    ("mac_rx", "flow/ooc/mac_rx.ys", ["--pre-pack", "flow/ooc/mac_rx_clocks.py"], ["rx_clk", "sys_clk"]),
    ("mac_tx", "flow/ooc/mac_tx.ys", ["--pre-pack", "flow/ooc/mac_tx_clocks.py"], ["tx_clk", "sys_clk"]),
    ("queue", "flow/ooc/queue.ys", ["--freq", "67"], ["sys_clk", "res_clk"]),
    ("scheduler", "flow/ooc/scheduler.ys", ["--freq", "67"], ["clk"]),
    ("port_sched", "flow/ooc/port_sched.ys", ["--pre-pack", "flow/ooc/port_sched_clocks.py"], ["sys_clk", "res_clk"]),
    ("trace", "flow/ooc/trace.ys", ["--pre-pack", "flow/ooc/trace_clocks.py"],
     ["sdram_clk", "sys_clk", "res_clk", "usb_clk"]),
    ("usb", "flow/ooc/usb.ys", ["--pre-pack", "tests/unit/usb/ooc_clocks.py"], ["usb_clk", "sys_clk"]),
]

CELLS = ["TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D"]
CELL_LINE = re.compile(r"^Info:\s+(\w+):\s+(\d+)/\s*\d+")
FREQ_LINE = re.compile(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")


def run(command, log):
    with open(log, "w") as out:
        return subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT).returncode


def synth_command(unit, script, out):
    return ["yosys", "-q", "-l", str(out / "yosys.log"),
            "-p", f"script {script}; write_json {out / unit}.json"]


def pnr_command(netlist, clocks, seed, placer, out):
    return ["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8", "--out-of-context",
            "--json", str(netlist), *clocks, "--seed", str(seed), "--placer", placer, "--threads", "1",
            "--report", str(out / "report.json"), "-l", str(out / "nextpnr.log"), "-q"]


def read_log(log):
    cells = {}
    freqs = {}
    if not log.exists():
        return cells, freqs
    lines = log.read_text().splitlines()

    # only the figures after routing count
    routed = max((i for i, line in enumerate(lines) if "Routing complete" in line), default=len(lines))
    for i, line in enumerate(lines):
        cell = CELL_LINE.match(line)
        if cell and cell.group(1) in CELLS:
            cells[cell.group(1)] = int(cell.group(2))
        freq = FREQ_LINE.search(line)
        if freq and i > routed:
            name = freq.group(1).replace("$glbnet$", "")
            freqs[name] = (float(freq.group(2)), float(freq.group(4)))
    return cells, freqs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("outdir", type=Path)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2])
    parser.add_argument("--placer", default="static")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--units", nargs="+", help="a subset of the units")
    parser.add_argument("--netlists", type=Path, help="take UNIT/UNIT.json from here and skip synthesis")
    args = parser.parse_args()

    outdir = args.outdir.resolve()
    units = [unit for unit in UNITS if not args.units or unit[0] in args.units]
    unknown = set(args.units or []) - {unit[0] for unit in UNITS}
    if unknown:
        sys.exit(f"ooc: no such unit {' '.join(sorted(unknown))}")
    constraints = {name: clocks for name, _, clocks, _ in units}
    errors = []
    os.environ.setdefault("TMPDIR", "/tmp")

    # synthesis, then both seeds of a unit as soon as its netlist is written
    with ThreadPoolExecutor(args.jobs) as pool:
        synth = {}
        for name, script, _, _ in units:
            (outdir / name).mkdir(parents=True, exist_ok=True)
            if args.netlists:
                continue
            synth[pool.submit(run, synth_command(name, script, outdir / name), outdir / name / "yosys.out")] = name

        places = {}

        def place(name, netlist, clocks):
            for seed in args.seeds:
                out = outdir / name / f"seed-{seed}"
                out.mkdir(exist_ok=True)
                (out / "nextpnr.log").unlink(missing_ok=True)
                places[pool.submit(run, pnr_command(netlist, clocks, seed, args.placer, out), out / "nextpnr.out")] = (name, seed)

        if args.netlists:
            for name, _, clocks, _ in units:
                place(name, args.netlists.resolve() / name / f"{name}.json", clocks)
        for done in as_completed(synth):
            name = synth[done]
            if done.result() != 0:
                errors.append(f"{name}: yosys failed, see {outdir / name / 'yosys.log'}")
                continue
            place(name, outdir / name / f"{name}.json", constraints[name])

        for done in as_completed(places):
            name, seed = places[done]
            if done.result() != 0:
                errors.append(f"{name} seed {seed}: nextpnr failed, see {outdir / name / f'seed-{seed}' / 'nextpnr.log'}")

    # one table, a row per clock
    seeds = " | ".join(f"seed {seed} (MHz)" for seed in args.seeds)
    rows = [f"| Unit | LUT | FF | EBR | MULT | Clock | Target (MHz) | {seeds} | Result |",
            "|---|---|---|---|---|---|---|" + "---|" * len(args.seeds) + "---|"]
    for name, _, _, clocks in units:
        logs = {seed: read_log(outdir / name / f"seed-{seed}" / "nextpnr.log") for seed in args.seeds}
        cells = logs[args.seeds[0]][0]
        counts = [f"{cells[cell]:,}" if cell in cells else "no figure" for cell in CELLS]
        if len(cells) < len(CELLS):
            errors.append(f"{name}: cell counts missing from the seed {args.seeds[0]} log")
        for seed in args.seeds:
            for clock in sorted(set(logs[seed][1]) - set(clocks)):
                errors.append(f"{name} seed {seed}: {clock} is timed but has no row")
        for index, clock in enumerate(clocks):
            figures = []
            targets = set()
            missed = []
            for seed in args.seeds:
                freq = logs[seed][1].get(clock)
                if freq is None:
                    figures.append("no figure")
                    errors.append(f"{name} seed {seed}: no routed figure for {clock}")
                    continue
                figures.append(f"{freq[0]:.2f}")
                targets.add(freq[1])
                if freq[0] < freq[1]:
                    missed.append(str(seed))
            if len(targets) > 1:
                errors.append(f"{name}: {clock} has different targets on the seeds")
            target = f"{min(targets):.2f}" if targets else "no figure"
            if "no figure" in figures:
                result = "no figure"
            elif missed:
                result = "missed on seed " + ", ".join(missed)
                errors.append(f"{name}: {clock} missed its target on seed {', '.join(missed)}")
            else:
                result = "met"
            unit = [name, *counts] if index == 0 else ["", "", "", "", ""]
            rows.append("| " + " | ".join([*unit, clock, target, *figures, result]) + " |")

    table = "\n".join(rows) + "\n"
    (outdir / "table.md").write_text(table)
    print(table, end="")
    for error in errors:
        print(f"ooc: {error}", file=sys.stderr)
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
