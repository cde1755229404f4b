#!/bin/bash
# SIMULATE is the simulator's command line, from the make include.
set -euo pipefail

: "${SIMULATE:?SIMULATE names the simulator command}"
build=${BUILD:-build}
work=$build/xcheck
rm -rf "$work"
mkdir -p "$work/broken"

mapfile -t rtl < <(python3 -c "import json; print('\n'.join(json.load(open('${XCHECK_DESIGN:-designs/helenium.json}'))['files']))")
models=(tb/cells/*.sv tb/macros/*.sv)

simulate() {
  local name=$1
  local release=$2
  shift 2
  $SIMULATE --timescale 1ns/1ps --top xcheck_tb "${models[@]}" "$@" tests/xcheck_tb.sv $release \
    > "$work/$name.log" 2>&1 || true
  grep -q '^XCHECK PASS' "$work/$name.log"
}

# the design as it stands, with the configuration reset released after the
# core reset and together with it
status=0
for release in staggered together; do
  if simulate "rtl_$release" "+$release" "${rtl[@]}"; then
    echo "xcheck: rtl passes, $release release"
  else
    echo "xcheck: rtl has control outputs unknown or active in reset, $release release, see $work/rtl_$release.log"
    grep '^at \|^XCHECK' "$work/rtl_$release.log" | head -20
    status=1
  fi
done

# the same with axi_bvalid left out of the configuration reset
broken=()
for file in "${rtl[@]}"; do
  if [ "$(basename "$file")" = helenium_cfg_regs.sv ]; then
    sed -f tests/cases/xcheck_no_reset.sed "$file" > "$work/broken/helenium_cfg_regs.sv"
    if cmp -s "$file" "$work/broken/helenium_cfg_regs.sv"; then
      echo "xcheck: the reset to remove was not found in $file"
      exit 1
    fi
    broken+=("$work/broken/helenium_cfg_regs.sv")
  else
    broken+=("$file")
  fi
done
if simulate broken +staggered "${broken[@]}"; then
  echo "xcheck: a copy without the reset of axi_bvalid passed, so the check sees nothing"
  status=1
else
  echo "xcheck: a copy without the reset of axi_bvalid fails as it must"
  grep '^at \|^XCHECK' "$work/broken.log" | head -3
fi

exit $status
