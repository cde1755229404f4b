#!/usr/bin/env bash
set -euo pipefail

def=${1:-build/helenium_port/placed.def}
config=${2:-flow/helenium_port/config.mk}
out=build/constraints/floorplan_test
mkdir -p "$out"
passed=0
failed=0

run_check() {
  FLOORPLAN_DEF=$1 FLOORPLAN_CONFIG=$2 openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > "$3" 2>&1
}

expect_miss() {
  local name=$1 rule=$2 log=$out/$1.log
  shift 2
  if run_check "$@" "$log"; then
    echo "FAIL $name: the check passed"
    failed=$((failed + 1))
  elif grep -q "^MISS  $rule " "$log"; then
    echo "ok   $name: $(grep "^MISS  $rule " "$log" | head -1)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: the check failed without a miss of $rule"
    tail -5 "$log"
    failed=$((failed + 1))
  fi
}

if run_check "$def" "$config" "$out/placed.log"; then
  echo "ok   placed: $(tail -1 "$out/placed.log")"
  passed=$((passed + 1))
else
  echo "FAIL placed: the check failed on $def"
  grep "^MISS\|Error" "$out/placed.log" || tail -5 "$out/placed.log"
  failed=$((failed + 1))
fi

awk -f tests/cases/floorplan_pin_east.awk "$def" > "$out/pin_east.def"
expect_miss pin_east pins "$out/pin_east.def" "$config"

sed -f tests/cases/floorplan_top_layer_m7.sed "$config" > "$out/top_layer_m7.mk"
expect_miss top_layer_m7 layers "$def" "$out/top_layer_m7.mk"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
