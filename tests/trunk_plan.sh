#!/usr/bin/env bash
set -euo pipefail

inputs=${TRUNK_INPUTS:-build/signoff}
sta=${STA:-sta}
openroad=${OPENROAD:-openroad}
threads=${THREADS:-4}
out=${BUILD:-build}/trunk_plan/bad
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

# Each case times the block flat in func at SS alone from a bad input, and
# the summary must fail it with the given line. The figures of the other
# modes and corners are missing as well, which the summary also fails.
expect_failure() {
  local name=$1 pattern=$2 dir=$out/$1
  shift 2
  mkdir -p "$dir"
  cp "$out/trunk.txt" "$dir/"
  env "$@" TRUNK_INPUTS="$inputs" TRUNK_OUT="$dir" TRUNK_STEP=flat TRUNK_MODE=func TRUNK_CORNER=slow \
    "$sta" -no_init -no_splash -threads "$threads" -exit scripts/trunk_plan.tcl > "$dir/flat.log" 2>&1 || true
  if TRUNK_OUT="$dir" TRUNK_STEP=summary tclsh scripts/trunk_plan.tcl > "$dir/summary.log" 2>&1; then
    echo "FAIL $name: the trunk plan passed"
    failed=$((failed + 1))
  elif grep -q -- "$pattern" "$dir/summary.log"; then
    echo "ok   $name: $(grep -m1 -- "$pattern" "$dir/summary.log")"
    passed=$((passed + 1))
  else
    echo "FAIL $name: the trunk plan failed without '$pattern'"
    grep "^FAIL" "$dir/summary.log" | head -5
    failed=$((failed + 1))
  fi
}

TRUNK_INPUTS="$inputs" TRUNK_OUT="$out" TRUNK_STEP=layout \
  "$openroad" -no_init -no_splash -threads "$threads" -exit scripts/trunk_plan.tcl > "$out/layout.log" 2>&1

awk -f tests/cases/trunk_plan_heavy_partition_tree.awk "$inputs/helenium_port/parasitics/SS.spef" > "$out/heavy_tree.spef"
expect_failure heavy_partition_tree "^FAIL skew at func_slow: .* limit 100 ps" TRUNK_PORT_SPEF="$out/heavy_tree.spef"

expect_failure missing_spef "^FAIL flat_func_slow: .* is missing" TRUNK_TOP_SPEF="$out/absent.spef"

sed -f tests/cases/flat_timing_partition_renamed.sed "$inputs/helenium_port/layout/final.v" > "$out/unlinked.v"
expect_failure unlinked_partition "^FAIL flat_func_slow: no flop of u_port[0-9] on clk" TRUNK_PORT_NETLIST="$out/unlinked.v"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
