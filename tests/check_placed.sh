#!/usr/bin/env bash
set -euo pipefail

# The symmetry rule of the placed-design check on a top with mirrored
# partitions: with the partition's abstract as written it must not refuse the
# turned partitions, and with the abstract's SYMMETRY line taken out it must.
placer=${PLACER:?PLACER must name the placer-router}
libs=${LIB_FILES:?LIB_FILES must list the Liberty views of the top}
def=${1:?a placed top DEF with mirrored partitions}
lef=${2:-build/helenium_port/helenium_port.lef}
sdc=${3:-constraints/helenium.func.sdc}
threads=${THREADS:-2}
out=${BUILD:-build}/check_placed_test
mkdir -p "$out"
passed=0
failed=0
refused="^FAIL macro u_port[0-3] is turned [A-Z0-9]*, which its LEF does not allow"

# a database of the DEF on an abstract, then the check on it
check_with() {
  local name=$1 abstract=$2
  COPY_LEF=$abstract COPY_DEF=$def COPY_ODB=$out/$name.odb FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
    "$placer" -no_init -no_splash -threads "$threads" -exit tests/placed_from_def.tcl > "$out/${name}_odb.log" 2>&1 || {
    echo "FAIL $name: the database could not be written from $def"
    tail -5 "$out/${name}_odb.log"
    return 2
  }
  ODB_FILE=$out/$name.odb SDC_FILE=$sdc REPORT_DIR=$out/reports LIB_FILES=$libs \
    "$placer" -no_init -no_splash -threads "$threads" -exit flow/check_placed.tcl > "$out/$name.log" 2>&1 || true
  grep -q "^Placed design check with" "$out/$name.log" || {
    echo "FAIL $name: the check did not finish"
    tail -5 "$out/$name.log"
    return 2
  }
}

if ! grep -q "^ *SYMMETRY X" "$lef"; then
  echo "FAIL symmetry: $lef gives no X symmetry"
  failed=$((failed + 1))
elif check_with abstract "$lef"; then
  if grep -q "$refused" "$out/abstract.log"; then
    echo "FAIL abstract: $(grep "$refused" "$out/abstract.log" | head -1)"
    failed=$((failed + 1))
  else
    echo "ok   abstract: no turned partition refused"
    passed=$((passed + 1))
  fi
else
  failed=$((failed + 1))
fi

sed -f tests/cases/placed_partition_no_symmetry.sed "$lef" > "$out/no_symmetry.lef"
if grep -q "^ *SYMMETRY " "$out/no_symmetry.lef"; then
  echo "FAIL no_symmetry: the abstract still gives a symmetry"
  failed=$((failed + 1))
elif check_with no_symmetry "$out/no_symmetry.lef"; then
  if grep -q "$refused" "$out/no_symmetry.log"; then
    echo "ok   no_symmetry: $(grep "$refused" "$out/no_symmetry.log" | head -2 | paste -sd ' ')"
    passed=$((passed + 1))
  else
    echo "FAIL no_symmetry: the check refused no turned partition"
    failed=$((failed + 1))
  fi
else
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
