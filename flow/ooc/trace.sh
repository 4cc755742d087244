#!/bin/sh
# usage: flow/ooc/trace.sh OUTDIR SEED [PLACER]
set -e
out=$1
seed=$2
placer=${3:-heap}

mkdir -p "$out"
TMPDIR=${TMPDIR:-/tmp} yosys -q -l "$out/yosys.log" -p "script flow/ooc/trace.ys; tee -q -o $out/stat.txt stat; write_json $out/trace.json"

# Out of context no port reaches an I/O cell, so the pin registers are counted as fabric flops.
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
  --json "$out/trace.json" --pre-pack flow/ooc/trace_clocks.py --seed "$seed" --placer "$placer" \
  --threads 1 --report "$out/report.json" -l "$out/nextpnr.log" -q

grep -E "(TRELLIS_(COMB|FF|RAMW)|DP16KD): " "$out/nextpnr.log" | sed "s#^Info: #$out: #"
grep 'Max frequency' "$out/nextpnr.log" | tail -4 | sed "s#^Info: #$out: #"
