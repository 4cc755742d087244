#!/bin/sh
# usage: flow/ooc/port_sched.sh OUTDIR SEED [PLACER]
set -e
out=$1
seed=$2
placer=${3:-heap}

mkdir -p "$out"
TMPDIR=${TMPDIR:-/tmp} yosys -q -l "$out/yosys.log" -p "script flow/ooc/port_sched.ys; tee -q -o $out/stat.txt stat; write_json $out/port_sched.json"

nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
  --json "$out/port_sched.json" --pre-pack flow/ooc/port_sched_clocks.py --seed "$seed" --placer "$placer" \
  --threads 1 --report "$out/report.json" -l "$out/nextpnr.log" -q

grep -E "(TRELLIS_(COMB|FF|RAMW)|DP16KD): " "$out/nextpnr.log" | sed "s#^Info: #$out: #"
grep 'Max frequency' "$out/nextpnr.log" | tail -2 | sed "s#^Info: #$out: #"
