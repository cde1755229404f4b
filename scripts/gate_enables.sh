#!/usr/bin/env bash
set -uo pipefail

inputs=${GATE_INPUTS:-build/signoff}
out=${GATE_OUT:-build/gate_enables}
modes=${GATE_MODES:-func shift}
corners=${GATE_CORNERS:-slow fast}
sta=${STA:-sta}
threads=${THREADS:-4}
rm -rf "$out"
mkdir -p "$out"

commit=$(git log -1 --format=%h 2>/dev/null)
[ -z "$(git status --porcelain -- scripts/gate_enables.tcl constraints 2>/dev/null)" ] || commit="$commit with local changes"
export GATE_INPUTS=$inputs GATE_OUT=$out GATE_SOURCE="scripts and constraints at ${commit:-unknown}"

# one flat session for each mode and corner, as for flat timing
for mode in $modes; do
  for corner in $corners; do
    GATE_MODE=$mode GATE_CORNER=$corner \
      "$sta" -no_init -no_splash -threads "$threads" -exit scripts/gate_enables.tcl > "$out/${mode}_$corner.log" 2>&1
  done
done

# a session that crashed leaves no results, which the summary fails
GATE_STEP=summary tclsh scripts/gate_enables.tcl
