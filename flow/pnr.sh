#!/bin/sh
# usage: flow/pnr.sh NETLIST.json OUTDIR [SEED]
set -e
cd "$(dirname "$0")/.."
netlist=$1
out=$2
seed=${3:-$(cat flow/seed)}
mkdir -p "$out"

nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf constr/rpd_top.lpf \
  --json "$netlist" --pre-place flow/floorplan.py \
  --placer static --router router2 --threads 1 --seed "$seed" \
  --report "$out/report.json" --detailed-timing-report --write "$out/routed.json" --textcfg "$out/rpd_top.config" \
  -l "$out/nextpnr.log" -q

python3 flow/slices.py "$out/routed.json" > "$out/slices.txt"
python3 scripts/placement_png.py "$out/routed.json" "$out/placement.png"

ecppack --compress "$out/rpd_top.config" "$out/rpd_top.bit"
