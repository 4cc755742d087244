#!/bin/sh
# Plants one fault at a time in a copy of the 1588 clock or of its bench, and requires every
# named check to fail.
# Usage: tests/unit/ptp_clock/mutate.sh [build folder]
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${1:-$root/build/unit-ptp_clock/mutants}
rm -rf "$work"
mkdir -p "$work"

caught=0
missed=0

# mutant NAME FILE SED-EXPRESSION PATTERN...
mutant() {
  name=$1 file=$2 expression=$3
  shift 3
  copy=$work/$name
  mkdir -p "$copy/rtl/timing" "$copy/rtl/sys" "$copy/tests/unit"
  cp "$root/rtl/rpd_regs_pkg.sv" "$copy/rtl/"
  cp "$root/rtl/timing/ptp_clock.sv" "$copy/rtl/timing/"
  cp "$root/rtl/sys/regbus.sv" "$root/rtl/sys/reg_slave.sv" "$copy/rtl/sys/"
  cp -r "$root/tests/unit/ptp_clock" "$root/tests/unit/common" "$copy/tests/unit/"
  sed -i "$expression" "$copy/$file"
  if cmp -s "$copy/$file" "$root/$file"; then
    echo "MISSED $name: the expression changed nothing"
    missed=$((missed + 1))
    return
  fi
  make -C "$copy/tests/unit/ptp_clock" ROOT="$copy" BUILD="$copy/build" test > "$copy/run.log" 2>&1
  for pattern in "$@"; do
    if grep -q -- "FAIL.*$pattern" "$copy/build/test.log" 2>/dev/null; then
      echo "caught $name: $(grep -m1 -- "FAIL.*$pattern" "$copy/build/test.log")"
      caught=$((caught + 1))
    else
      echo "MISSED $name: no failure of \"$pattern\""
      missed=$((missed + 1))
    fi
  done
  rm -rf "$copy/build/obj"
}

design=rtl/timing/ptp_clock.sv
bus=rtl/sys/regbus.sv
bench=tests/unit/ptp_clock/tb_ptp_clock.sv

mutant one-copy $design "s/\[reg_master\]/[0]/g" \
  "case_t6_host_read: the firmware's TOD_SET loads the firmware's time" \
  "case_interleaved_snapshots: every master's three words" \
  "case_bus_t6: through the register bus, the firmware's TOD_SET" \
  "case_bus_snapshots: through the register bus, every master's three words"
mutant reset-value $design "s/      set_sec_lo <= '0;/      set_sec_lo <= '1;/" \
  "case_reset_values"
mutant write-copy-0 $design "/^        \(8'h..\|[A-Z_]*_OFFSET\): /s/\[reg_master\]/[0]/" \
  "case_write_own_copy"
mutant read-copy-0 $design "/register_value/s/\[reg_master\]/[0]/g" \
  "case_write_own_copy" \
  "case_snapshot_read: the CPU's snapshot holds the time of its own access"
mutant set-copy-0 $design "/tod_sec  <= {set_sec_hi/s/\[reg_master\]/[0]/g; s/tod_ns   <= set_ns\[reg_master\]/tod_ns   <= set_ns[0]/" \
  "case_set_per_master: the CPU's TOD_SET" \
  "case_t6_host_read: the firmware's TOD_SET"
mutant set-copy-1 $design "/tod_sec  <= {set_sec_hi/s/\[reg_master\]/[1]/g; s/tod_ns   <= set_ns\[reg_master\]/tod_ns   <= set_ns[1]/" \
  "case_set_per_master: the bridge's TOD_SET"
mutant step-copy-0 $design "/step_addend  <= increment +/s/\[reg_master\]/[0]/; /step_seconds <= 48'(signed'(step_sec/s/\[reg_master\]/[0]/" \
  "case_step_per_master: the CPU's TOD_STEP"
mutant step-copy-1 $design "/step_addend  <= increment +/s/\[reg_master\]/[1]/; /step_seconds <= 48'(signed'(step_sec/s/\[reg_master\]/[1]/" \
  "case_step_per_master: the bridge's TOD_STEP"
mutant snapshot-other $design "/<= tod_sec\[47:32\];\|<= tod_sec\[31:0\];\|<= tod_ns;/s/\[reg_master\]/[!reg_master]/" \
  "case_snapshot_ctrl: the CPU's snapshot holds the time of its own access" \
  "case_snapshot_ctrl: the bridge's snapshot holds the time of its own access" \
  "case_snapshot_read: the bridge's snapshot holds the time of its own access" \
  "case_snapshot_read: the CPU's snapshot holds the time of its own access"
mutant snapshot-both $design "s/set_sec_hi\[reg_master\] <= tod_sec\[47:32\];/set_sec_hi <= {2{tod_sec[47:32]}};/; s/set_sec_lo\[reg_master\] <= tod_sec\[31:0\];/set_sec_lo <= {2{tod_sec[31:0]}};/; s/set_ns\[reg_master\]     <= tod_ns;/set_ns <= {2{tod_ns}};/" \
  "case_snapshot_ctrl: the CPU's snapshot leaves the other master's words" \
  "case_snapshot_ctrl: the bridge's snapshot leaves the other master's words" \
  "case_snapshot_read: the bridge's snapshot leaves the other master's words" \
  "case_snapshot_read: the CPU's snapshot leaves the other master's words"
mutant snapshot-ctrl-only $design "s/ *|| (read \&\& reg_addr == \(8'h00\|TOD_SEC_HI_OFFSET\))//" \
  "case_snapshot_read: the bridge's snapshot holds" \
  "case_t6_host_read: the host reads the running time"
mutant rate-cpu-only $design "s/\(8'h10\|RATE_ADJ_OFFSET\): *rate_adj *<= reg_wdata;/\1: if (reg_master) rate_adj <= reg_wdata;/" \
  "case_rate_shared: the CPU reads the bridge's RATE_ADJ" \
  "case_rate_shared: the last write of RATE_ADJ sets the increment"
mutant rate-bridge-only $design "s/\(8'h10\|RATE_ADJ_OFFSET\): *rate_adj *<= reg_wdata;/\1: if (!reg_master) rate_adj <= reg_wdata;/" \
  "case_rate_shared: the bridge reads the CPU's RATE_ADJ"
mutant set-unreported $design "/tod_frac <= '0;/{n;s/tod_step <= 1'b1;/tod_step <= 1'b0;/}" \
  "1588 time follows the reference every cycle"
mutant no-carry $bench "s/\$urandom_range(3, 8)/\$urandom_range(300, 308)/" \
  "case_interleaved_snapshots: 0 of 40 rounds"

mutant bus-master-0 $bus "s/slave_master\[index\] <= !usb_req;/slave_master[index] <= 1'b0;/" \
  "case_bus_t6: through the register bus, the firmware's TOD_SET" \
  "case_bus_t6: every host snapshot" \
  "case_bus_snapshots: through the register bus, every master's three words"
mutant no-overlap $bench "s/^        bus_snapshot_pair(CPU);/        begin repeat (80) @(posedge clk); bus_snapshot_pair(CPU); end/" \
  "case_bus_snapshots: the arbiter chose between both masters 0 times"
mutant staging-unseen $bench "s/^        firmware_staging = 1;/        firmware_staging = 0;/" \
  "case_bus_t6: every host snapshot during the sequence is consistent, 0 of them"

echo "$caught caught, $missed missed"
[ "$missed" -eq 0 ]
