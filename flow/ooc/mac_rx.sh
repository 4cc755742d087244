#!/bin/sh
# usage: flow/ooc/mac_rx.sh OUTDIR SEED [PLACER]
set -e
out=$1
seed=$2
placer=${3:-heap}

mkdir -p "$out"
TMPDIR=${TMPDIR:-/tmp} yosys -q -l "$out/yosys.log" -p "script flow/ooc/mac_rx.ys; write_json $out/mac_rx.json"

nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
  --json "$out/mac_rx.json" --pre-pack flow/ooc/mac_rx_clocks.py --seed "$seed" --placer "$placer" \
  --report "$out/report.json" -l "$out/nextpnr.log" -q

grep 'Max frequency' "$out/nextpnr.log" | tail -2 | sed "s#^Info: #$out: #"
