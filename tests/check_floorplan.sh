#!/usr/bin/env bash
set -euo pipefail

def=${1:-build/helenium_port/placed.def}
config=${2:-flow/helenium_port/config.mk}
lefs=${3:-}
design=$(awk '$1 == "DESIGN" { print $2; exit }' "$def")
out=build/constraints/floorplan_test/$design
mkdir -p "$out"
passed=0
failed=0

run_check() {
  FLOORPLAN_DEF=$1 FLOORPLAN_CONFIG=$2 FLOORPLAN_LEFS=$lefs openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > "$3" 2>&1
}

# the miss is matched from the rule's name on, so a case can name its cause
expect_miss() {
  local name=$1 miss=$2 log=$out/$1.log
  shift 2
  if run_check "$@" "$log"; then
    echo "FAIL $name: the check passed"
    failed=$((failed + 1))
  elif grep -q "^MISS  $miss" "$log"; then
    echo "ok   $name: $(grep "^MISS  $miss" "$log" | head -1)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: the check failed without a miss of '$miss'"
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

case $design in
  helenium_port)
    awk -f tests/cases/floorplan_pin_east.awk "$def" > "$out/pin_east.def"
    expect_miss pin_east "pins " "$out/pin_east.def" "$config"

    sed -f tests/cases/floorplan_top_layer_m7.sed "$config" > "$out/top_layer_m7.mk"
    expect_miss top_layer_m7 "layers " "$def" "$out/top_layer_m7.mk"
    ;;
  helenium)
    awk -f tests/cases/floorplan_band_macro_on_rows.awk "$def" > "$out/band_macro_on_rows.def"
    expect_miss band_macro_on_rows "partitions .*12.040 um channel between u_databuf.u_ram2.u_macro and u_port2" "$out/band_macro_on_rows.def" "$config"
    ;;
  *)
    echo "FAIL $def: no cases for design '$design'"
    failed=$((failed + 1))
    ;;
esac

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
