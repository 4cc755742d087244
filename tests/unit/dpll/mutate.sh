#!/bin/sh
# Plants one fault at a time in a copy of the capture latch, the DPLL and the model, and
# requires a named check of the DPLL bench or of its replay to fail.
# Usage: tests/unit/dpll/mutate.sh [build folder]
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${1:-$root/build/timing-rtl/dpll-mutants}
rm -rf "$work"
mkdir -p "$work"

caught=0
missed=0

# mutant NAME FILE SED-EXPRESSION TARGET PATTERN
mutant() {
  name=$1 file=$2 expression=$3 target=$4 pattern=$5
  copy=$work/$name
  mkdir -p "$copy"
  cp -r "$root/rtl" "$root/model" "$root/tests" "$copy/"
  sed -i "$expression" "$copy/$file"
  if cmp -s "$copy/$file" "$root/$file"; then
    echo "MISSED $name: the expression changed nothing"
    missed=$((missed + 1))
    return
  fi
  make -C "$copy/tests/unit/dpll" ROOT="$copy" BUILD="$copy/build" JOBS="${JOBS:-3}" "$target" > "$copy/run.log" 2>&1
  if grep -q -- "$pattern" "$copy/run.log" "$copy/build/test.log" "$copy/build/model.log" 2>/dev/null; then
    echo "caught $name: $(grep -h -m1 -- "$pattern" "$copy/run.log" "$copy/build/test.log" "$copy/build/model.log" 2>/dev/null | head -1)"
    caught=$((caught + 1))
  else
    echo "MISSED $name"
    missed=$((missed + 1))
  fi
  rm -rf "$copy/build/obj"
}

mutant distance rtl/timing/capture_latch.sv "s/{3'd2, 1'b1}: distance = 7'd40;/{3'd2, 1'b1}: distance = 7'd44;/" \
  test "FAIL.*the DPLL latches the 1588 time of the tx_clk edge"
mutant run-of-two rtl/timing/capture_latch.sv "s/history\[1\] == history\[2\] \&\&$/history[1] != history[2] \&\&/; s/history\[2\] != history\[3\] \&\& history\[3\] == history\[4\]/history[2] == history[3] \&\& history[3] == history[4]/" \
  test "FAIL.*the DPLL latches the 1588 time of the tx_clk edge"
mutant event-phase rtl/timing/capture_latch.sv "s/event_phase     <= phase == 3'd0 ? 3'd4 : phase - 3'd1;/event_phase     <= phase;/" \
  test "FAIL.*the DPLL latches the 1588 time of the tx_clk edge"
mutant never-known rtl/timing/capture_latch.sv "s/known            <= found \&\& phase == 3'd4/known            <= found \&\& phase == 3'd3/" \
  test "FAIL.*the tx_clk phase is found within 1 us"
mutant fault-count rtl/timing/capture_latch.sv "s/if (known \&\& !(phase == 3'd4 \&\& history\[0\] == reference_parity)/if (known \&\& (phase == 3'd4 \&\& history[0] == reference_parity)/" \
  test "FAIL.*the tx_clk phase is found and never contradicted"
mutant path-ignored rtl/timing/dpll.sv "/end else if (path_lost) begin/,/end/s/                acquire_state <= ACQ_WAIT;/                acquire_state <= acquire_state;/" \
  test "FAIL.*a tx_clk reset during the measurement starts acquire again"
mutant trace-shift rtl/timing/dpll.sv "s/assign error_trace      = 36'(error_sixteenths >>> 31);/assign error_trace      = 36'(error_sixteenths >>> 30);/" \
  test "FAIL.*every trace record matches the reference"
mutant trace-stuck rtl/timing/dpll.sv "s/      trace_valid <= 1'b0;/      trace_valid <= trace_valid;/" \
  test "FAIL.*trace_valid lasts one cycle"
mutant trace-early rtl/timing/dpll.sv "s/assign trace_ready = res_running \&\& state == IDLE \&\& trace_pending/assign trace_ready = res_running \&\& (state == IDLE || state == SEND) \&\& trace_pending/" \
  test "FAIL.*every trace record follows its capture's message"
mutant model-trace model/src/dpll.cpp "s/  i128 sixteenths = (i128(error) \* 5) >> 31;/  i128 sixteenths = (i128(error) * 5) >> 30;/" \
  model "RTL trace record .* differs from the model's"
mutant model-path model/src/dpll.cpp "/^void Dpll::capture_path_lost() {/,/^}/s/    acquire_state_ = AcquireState::wait;/    acquire_state_ = acquire_state_;/" \
  model "^0 passed, 1 failed"

echo "$caught caught, $missed missed"
[ "$missed" -eq 0 ]
