#!/bin/sh
# Usage: runs/regmap/equiv.sh BEFORE AFTER WORK MODULE [BLACKBOX...]
# BEFORE and AFTER are checkouts or archives. Prints "MODULE: equivalent" or fails.
set -u

before=$1 after=$2 work=$3 module=$4
shift 4
boxes="$*"
mkdir -p "$work"
work=$(cd "$work" && pwd)

# flattened netlist of one side, with the named submodules left as black boxes
dump() {
  tree=$1 name=$2
  files=$(cd "$tree" && scripts/rtl_files.sh | tr '\n' ' ')
  keep=""
  blackbox=""
  memory="memory -nomap"
  if [ -n "$boxes" ]; then
    keep="--keep-hierarchy"
    blackbox="blackbox $boxes;"
    memory="memory"
  fi
  (cd "$tree" && yosys -q -l "$work/${module}_$name.log" -p "read_slang $keep -DSYNTHESIS $files --top $module; \
    hierarchy -top $module; $blackbox prep -flatten -top $module; $memory; async2sync; opt_clean; \
    rename $module $name; write_rtlil $work/${module}_$name.il")
}

dump "$before" gold || exit 1
dump "$after" gate || exit 1

# Induction has no model of a memory cell, so a module whose proof reaches one (the CPU register
# file, the capture latch's table) is run with its large RAM and arithmetic as black boxes and its
# memories mapped to flops.
if yosys -q -l "$work/${module}_equiv.log" -p "read_rtlil $work/${module}_gold.il; read_rtlil $work/${module}_gate.il; \
    equiv_make gold gate equiv; hierarchy -top equiv; equiv_simple -seq 5; equiv_induct -seq 5; \
    equiv_status -assert" > /dev/null 2>&1; then
  cells=$(grep -m1 -o "Found [0-9]* unproven .equiv cells" "$work/${module}_equiv.log" | grep -o "[0-9]*")
  echo "$module: equivalent, $cells equivalence points"
else
  grep "unproven\|ERROR" "$work/${module}_equiv.log" | tail -3
  echo "$module: NOT PROVEN"
  exit 1
fi
