#!/usr/bin/env bash
set -euo pipefail

inputs=${GATE_INPUTS:-build/signoff}
sta=${STA:-sta}
threads=${THREADS:-4}
out=${BUILD:-build}/gate_enables/bad
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

# Each case times the enables in func at SS alone from a bad input, and the
# summary must fail it with the given line. The figures of the other modes
# and corners are missing as well, which the summary also fails.
expect_failure() {
  local name=$1 pattern=$2 dir=$out/$1
  shift 2
  mkdir -p "$dir"
  env "$@" GATE_INPUTS="$inputs" GATE_OUT="$dir" GATE_MODE=func GATE_CORNER=slow \
    "$sta" -no_init -no_splash -threads "$threads" -exit scripts/gate_enables.tcl > "$dir/flat.log" 2>&1 || true
  if GATE_OUT="$dir" GATE_STEP=summary tclsh scripts/gate_enables.tcl > "$dir/summary.log" 2>&1; then
    echo "FAIL $name: the enable check passed"
    failed=$((failed + 1))
  elif grep -q -- "$pattern" "$dir/summary.log"; then
    echo "ok   $name: $(grep -m1 -- "$pattern" "$dir/summary.log")"
    passed=$((passed + 1))
  else
    echo "FAIL $name: the enable check failed without '$pattern'"
    grep "^FAIL" "$dir/summary.log" | head -5
    failed=$((failed + 1))
  fi
}

sed -f tests/cases/flat_timing_half_period.sed constraints/helenium.func.sdc > "$out/half_period.sdc"
expect_failure half_period "^FAIL func_slow: .* setup slack -" GATE_SDC="$out/half_period.sdc"

expect_failure missing_spef "^FAIL func_slow: .* is missing" GATE_PORT_SPEF="$out/absent.spef"

sed -f tests/cases/gate_enables_enable_tied.sed "$inputs/helenium_port/layout/final.v" > "$out/enable_tied.v"
expect_failure enable_tied "^FAIL func_slow: .* gate: no setup check" GATE_PORT_NETLIST="$out/enable_tied.v"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
