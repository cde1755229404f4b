#!/usr/bin/env bash
set -uo pipefail

inputs=${TRUNK_INPUTS:-build/signoff}
out=${TRUNK_OUT:-build/trunk_plan}
modes=${TRUNK_MODES:-func shift}
corners=${TRUNK_CORNERS:-slow fast}
openroad=${OPENROAD:-openroad}
sta=${STA:-sta}
threads=${THREADS:-4}
rm -rf "$out"
mkdir -p "$out"

commit=$(git log -1 --format=%h 2>/dev/null)
[ -z "$(git status --porcelain -- scripts/trunk_plan.tcl constraints 2>/dev/null)" ] || commit="$commit with local changes"
export TRUNK_INPUTS=$inputs TRUNK_OUT=$out TRUNK_SOURCE="scripts and constraints at ${commit:-unknown}"

# The trunk comes from the top's database. Each partition is timed alone from
# its own database, and the block flat in OpenSTA with both netlists, one
# session for each mode and corner, since a session with several corners
# mixes their clock latencies.
TRUNK_STEP=layout "$openroad" -no_init -no_splash -threads "$threads" -exit scripts/trunk_plan.tcl > "$out/layout.log" 2>&1
for mode in $modes; do
  for corner in $corners; do
    TRUNK_STEP=partition TRUNK_MODE=$mode TRUNK_CORNER=$corner \
      "$openroad" -no_init -no_splash -threads "$threads" -exit scripts/trunk_plan.tcl > "$out/partition_${mode}_$corner.log" 2>&1
    TRUNK_STEP=flat TRUNK_MODE=$mode TRUNK_CORNER=$corner \
      "$sta" -no_init -no_splash -threads "$threads" -exit scripts/trunk_plan.tcl > "$out/flat_${mode}_$corner.log" 2>&1
  done
done

# a session that crashed leaves no results, which the summary fails
TRUNK_STEP=summary tclsh scripts/trunk_plan.tcl
