#!/usr/bin/env bash
set -euo pipefail

inputs=${FLAT_INPUTS:-build/signoff}
sta=${STA:-sta}
out=${BUILD:-build}/flat_timing/bad
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

level_file() {
  if [ -e "$inputs/$1/$2" ]; then
    echo "$inputs/$1/$2"
  else
    echo "$inputs/$1/$3"
  fi
}

expect_failure() {
  local name=$1 verdict=$2 pattern=$3 report=$out/$1.rpt
  shift 3
  if env "$@" FLAT_MODE=func FLAT_CORNER=slow FLAT_INPUTS="$inputs" FLAT_REPORT="$report" \
      "$sta" -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl > "$out/$name.log" 2>&1; then
    echo "FAIL $name: the check passed"
    failed=$((failed + 1))
  elif grep -q "^verdict *$verdict\$" "$report" && grep -q -- "$pattern" "$report"; then
    echo "ok   $name: $verdict, $(grep -m1 -- "$pattern" "$report" | sed 's/^ *//')"
    passed=$((passed + 1))
  else
    echo "FAIL $name: the check failed without $verdict and '$pattern'"
    tail -5 "$out/$name.log"
    failed=$((failed + 1))
  fi
}

sed -f tests/cases/flat_timing_half_period.sed constraints/helenium.func.sdc > "$out/half_period.sdc"
expect_failure half_period FAIL "^setup WNS  -" FLAT_SDC="$out/half_period.sdc"

expect_failure missing_spef ERROR "is missing" FLAT_PORT_SPEF="$out/absent.spef"

sed -f tests/cases/flat_timing_spef_half_nets.sed "$(level_file helenium_port parasitics/SS.spef final.spef)" > "$out/half_nets.spef"
expect_failure spef_half_nets ERROR "lack parasitics" FLAT_PORT_SPEF="$out/half_nets.spef"

sed -f tests/cases/flat_timing_partition_renamed.sed "$(level_file helenium_port layout/final.v final.v)" > "$out/renamed.v"
expect_failure partition_renamed ERROR "not linked\|no timing view" FLAT_PORT_NETLIST="$out/renamed.v"

# the helper sourced by another path escapes the restriction of the port
# references to the top's own registers, which the check must notice
ln -sfn /opt/signoff "$out/helper_link"
sed "s|^source /opt/signoff/sdc.tcl|source $out/helper_link/sdc.tcl|" constraints/helenium.func.sdc > "$out/helper_elsewhere.sdc"
expect_failure helper_elsewhere ERROR "not restricted to the top's own registers" FLAT_SDC="$out/helper_elsewhere.sdc"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
