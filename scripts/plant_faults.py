#!/usr/bin/env python3
"""Planted faults: draw fault sites into tests/faults.tsv, then show that the checks catch each."""

import argparse
from concurrent.futures import ThreadPoolExecutor
import csv
import os
import random
import re
import shutil
import signal
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "faults.tsv"
# "equivalent" holds the reason why a fault cannot change any output; such a row stays listed
FIELDS = ["id", "file", "occurrence", "anchor", "operator", "check", "equivalent"]


# fault operators, each a (name, pattern, replacement) applied to the first match on the line
def _bump(match):
    return str(int(match.group(0)) + 1)


OPERATORS = {
    "eq_to_ne": (r"==", "!="),
    "ne_to_eq": (r"!=", "=="),
    "add_to_sub": (r"(?<=[\w\)\]]) \+ (?=[\w\(\{'])", " - "),
    "sub_to_add": (r"(?<=[\w\)\]]) - (?=[\w\(\{'])", " + "),
    "and_to_or": (r"&&", "||"),
    "or_to_and": (r"\|\|", "&&"),
    "invert_if": (r"\bif \((.*)\)(\s*(begin)?\s*)$", r"if (!(\1))\2"),
    "bit_flip": (r"1'b([01])", None),
    "const_bump": (r"(?<![\w'\.\[:])\b([1-9][0-9]*)\b(?![\w'\.\]:])", None),
    "freq_scale": (r"FREQUENCY (PORT|NET) \"([^\"]+)\" ([0-9.]+) MHZ", None),
    "iotype_swap": (r"IO_TYPE=(LVCMOS25|LVCMOS33|LVDS)", None),
}

RTL_OPERATORS = ["eq_to_ne", "ne_to_eq", "add_to_sub", "sub_to_add", "and_to_or", "or_to_and",
                 "invert_if", "bit_flip", "const_bump"]
CONSTRAINT_OPERATORS = ["freq_scale", "iotype_swap"]

IO_SWAP = {"LVCMOS25": "LVCMOS33", "LVCMOS33": "LVCMOS25", "LVDS": "LVCMOS25"}


def mutate_line(line, operator):
    pattern, replacement = OPERATORS[operator]
    match = re.search(pattern, line)
    if not match:
        return None
    if operator == "bit_flip":
        new = "1'b1" if match.group(1) == "0" else "1'b0"
    elif operator == "const_bump":
        new = str(int(match.group(1)) + 1)
    elif operator == "freq_scale":
        value = float(match.group(3))
        new = f"FREQUENCY {match.group(1)} \"{match.group(2)}\" {value * 0.8:g} MHZ"
    elif operator == "iotype_swap":
        new = "IO_TYPE=" + IO_SWAP[match.group(1)]
    else:
        new = match.expand(replacement)
    return line[:match.start()] + new + line[match.end():]


def code_lines(path):
    in_block = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if in_block:
            in_block = "*/" not in text
            continue
        if text.startswith("/*"):
            in_block = "*/" not in text
            continue
        if not text or text.startswith("//") or text.startswith("#"):
            continue
        if re.match(r"(module|endmodule|package|import|input|output|localparam|parameter|logic|typedef|`)", text):
            continue
        yield number, line


def find_line(path, anchor, occurrence):
    seen = 0
    lines = path.read_text().splitlines(keepends=True)
    for index, line in enumerate(lines):
        if line.strip() == anchor:
            seen += 1
            if seen == occurrence:
                return lines, index
    return lines, None


def read_table():
    if not TABLE.exists():
        return []
    with TABLE.open() as handle:
        return [row for row in csv.DictReader((l for l in handle if not l.startswith("#")), delimiter="\t")]


def write_table(rows):
    with TABLE.open("w", newline="") as handle:
        handle.write("# fault sites drawn by scripts/plant_faults.py draw; rows are only ever added\n")
        writer = csv.DictWriter(handle, fieldnames=FIELDS, delimiter="\t", lineterminator="\n", restval="")
        writer.writeheader()
        writer.writerows(rows)


def draw(args):
    rows = read_table()
    rng = random.Random(args.seed)
    files = sorted({p for pattern in args.files for p in ROOT.glob(pattern)})
    operators = CONSTRAINT_OPERATORS if args.kind == "constraints" else RTL_OPERATORS
    sites = []
    for path in files:
        for number, line in code_lines(path):
            for operator in operators:
                if mutate_line(line, operator) is not None:
                    sites.append((path, number, line, operator))
    if not sites:
        sys.exit(f"no fault site in {args.files}")
    chosen_lines = set()
    for _ in range(args.count):
        candidates = [s for s in sites if (s[0], s[1]) not in chosen_lines]
        path, number, line, _ = rng.choice(candidates)
        chosen_lines.add((path, number))
        operator = rng.choice([s[3] for s in sites if s[0] == path and s[1] == number])
        anchor = line.strip()
        text = path.read_text().splitlines()
        occurrence = sum(1 for l in text[:number] if l.strip() == anchor)
        rows.append({"id": f"F{len(rows) + 1:02d}", "file": str(path.relative_to(ROOT)),
                     "occurrence": occurrence, "anchor": anchor, "operator": operator,
                     "check": args.check})
        print(f"{rows[-1]['id']} {rows[-1]['file']}:{number} {operator}: {anchor}")
    write_table(rows)


def plant(row, tree):
    path = tree / row["file"]
    if not path.exists():
        return f"file {row['file']} is gone"
    lines, index = find_line(path, row["anchor"], int(row["occurrence"]))
    if index is None:
        return f"anchor not found in {row['file']}: {row['anchor']}"
    mutated = mutate_line(lines[index].rstrip("\n"), row["operator"])
    if mutated is None:
        return f"operator {row['operator']} no longer applies to: {row['anchor']}"
    lines[index] = mutated + "\n"
    path.write_text("".join(lines))
    return None


# Outside a git checkout of its own (an archive of a commit) every file below the root is the
# project, less the build folder.
def project_files(untracked):
    top = subprocess.run(["git", "rev-parse", "--show-toplevel"], cwd=ROOT, capture_output=True, text=True)
    if top.returncode == 0 and Path(top.stdout.strip()).resolve() == ROOT:
        listing = ["git", "ls-files"] + (["--cached", "--others", "--exclude-standard"] if untracked else [])
        return subprocess.run(listing, cwd=ROOT, capture_output=True, text=True, check=True).stdout.split()
    files = []
    for folder, subfolders, names in os.walk(ROOT):
        subfolders[:] = [name for name in subfolders
                         if not (Path(folder) == ROOT and name in ("build", ".git"))]
        files += [str((Path(folder) / name).relative_to(ROOT)) for name in names]
    return sorted(files)


def run(args):
    rows = read_table()
    if not rows:
        sys.exit("fault table is empty")
    work = Path(args.work).resolve()
    tracked = project_files(args.untracked)
    rows = [row for row in rows if not args.only or row["id"] in args.only]

    # a tracked file deleted in the working tree is left out, as the next commit will leave it
    def copy_tree(tree):
        shutil.rmtree(tree, ignore_errors=True)
        for name in tracked:
            if not (ROOT / name).exists():
                continue
            target = tree / name
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(ROOT / name, target)

    # the check runs in a session of its own, so that a time-out also stops the simulator below make
    def check(tree, target, log):
        with log.open("w") as handle:
            process = subprocess.Popen(["make", "-C", str(tree), target, f"BUILD={tree}/build"],
                                       stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
            try:
                return process.wait(timeout=args.timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                return None

    # a failure only counts against an unplanted copy that passes the same check
    def baseline(target):
        tree = work / f"baseline-{target}"
        copy_tree(tree)
        log = work / f"baseline-{target}.log"
        return target, log, check(tree, target, log)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(baseline, sorted({row["check"] for row in rows})))
    for target, log, status in results:
        if status != 0:
            print(f"baseline: make {target} fails or times out without a fault, log {log}")
            print(f"0 passed, {len(rows)} failed")
            return 1

    def planted(row):
        tree = work / row["id"]
        copy_tree(tree)
        problem = plant(row, tree)
        if problem:
            return problem, None
        return None, check(tree, row["check"], work / f"{row['id']}.log")

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(planted, rows))

    caught = missed = equivalent = 0
    for row, (problem, status) in zip(rows, outcomes):
        reason = row.get("equivalent") or ""
        log = work / f"{row['id']}.log"
        if problem:
            print(f"{row['id']}: cannot plant ({problem})")
            missed += 1
            continue
        if status is None:
            missed += 1
            print(f"{row['id']}: make {row['check']} timed out, log {log}")
        elif status != 0 and reason:
            missed += 1
            print(f"{row['id']}: caught by make {row['check']}, so it is not equivalent as listed ({reason})")
        elif status != 0:
            caught += 1
            print(f"{row['id']}: caught by make {row['check']} ({row['operator']} in {row['file']})")
        elif reason:
            equivalent += 1
            print(f"{row['id']}: not caught, equivalent ({reason})")
        else:
            missed += 1
            print(f"{row['id']}: MISSED by make {row['check']} ({row['operator']} in {row['file']}), log {log}")
    print(f"{caught} passed, {missed} failed, {equivalent} equivalent and not caught")
    return 0 if missed == 0 else 1


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--count", type=int, default=1)
    draw_parser.add_argument("--kind", choices=["rtl", "constraints"], default="rtl")
    draw_parser.add_argument("--check", required=True)
    draw_parser.add_argument("files", nargs="+")
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--work", default=str(ROOT / "build" / "faults"))
    run_parser.add_argument("--timeout", type=int, default=1200)
    run_parser.add_argument("--jobs", type=int, default=1, help="checks run side by side")
    run_parser.add_argument("--only", nargs="*")
    # for a run on a working tree whose new files are not yet committed
    run_parser.add_argument("--untracked", action="store_true", help="copy untracked files as well")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
        return 0
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
