#!/bin/sh
# usage: tests/cases/hold/run.sh OUTDIR
# Places and routes the two orientations of hold_case with the options of flow/pnr.sh and
# exits non-zero unless nextpnr reports a hold violation in at least one of them.
set -e
cd "$(dirname "$0")"
out=$1
mkdir -p "$out"
export TMPDIR=${TMPDIR:-/tmp}

fired=0
for launch in 0 1; do
  yosys -q -l "$out/yosys_$launch.log" -p "read_slang -G DELAY_LAUNCH=$launch lut4_cell.sv hold_case.sv --top hold_case; \
    synth_ecp5 -nowidelut -top hold_case; write_json $out/hold_case_$launch.json"

  status=0
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf hold_case.lpf --json "$out/hold_case_$launch.json" \
    --placer static --router router1 --threads 1 --seed 1 --report "$out/report_$launch.json" \
    -l "$out/nextpnr_$launch.log" -q || status=$?

  if ! grep -q "Critical path report" "$out/nextpnr_$launch.log"; then
    echo "delayed $( [ $launch = 1 ] && echo launch || echo capture ) clock: no timing report, nextpnr exit $status"
    exit 1
  fi
  count=$(sed -n 's/^Info: \([0-9]*\) Hold\/min time violations.*/\1/p' "$out/nextpnr_$launch.log")
  echo "delayed $( [ $launch = 1 ] && echo launch || echo capture ) clock: ${count:-0} hold violations, nextpnr exit $status"
  if [ -n "$count" ] && [ "$count" -gt 0 ] && [ "$status" -ne 0 ]; then
    fired=1
  fi
done

if [ "$fired" -ne 1 ]; then
  echo "FAIL no hold violation reported in either orientation"
  exit 1
fi
echo "PASS the hold analysis of nextpnr reports a violation"
