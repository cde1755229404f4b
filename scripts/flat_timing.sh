#!/usr/bin/env bash
set -uo pipefail

inputs=${FLAT_INPUTS:-build/signoff}
out=${FLAT_OUT:-build/flat_timing}
modes=${FLAT_MODES:-func shift}
corners=${FLAT_CORNERS:-slow typical fast}
sta=${STA:-sta}
mkdir -p "$out"

# One session for each mode and corner, since a session with several
# corners loaded mixes their clock latencies. The sessions run in OpenSTA
# itself: OpenROAD keeps a partition's instance name only when it links with
# -hier, and then leaves the boundary nets without the partition's parasitics.
status=0
rows=()
for mode in $modes; do
  for corner in $corners; do
    report=$out/${mode}_${corner}.rpt
    rm -f "$report"
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_INPUTS=$inputs FLAT_REPORT=$report \
      "$sta" -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl > "$out/${mode}_${corner}.log" 2>&1 \
      || status=1
    setup=$(sed -n 's/^setup WNS *//p' "$report" 2>/dev/null)
    hold=$(sed -n 's/^hold WNS *//p' "$report" 2>/dev/null)
    verdict=$(sed -n 's/^verdict *//p' "$report" 2>/dev/null)
    if [ -z "$verdict" ]; then
      verdict=ERROR
      status=1
    fi
    [ "$verdict" = PASS ] || status=1
    rows+=("$(printf '%-6s %-6s %14s %14s  %s' "$mode" "$corner" "${setup:-none}" "${hold:-none}" "$verdict")")
  done
done

constraints=$(git log -1 --format=%h -- constraints 2>/dev/null)
git diff --quiet -- constraints 2>/dev/null || constraints="$constraints with local changes"

{
  echo "flat timing of helenium and its partitions, from $inputs, constraints at ${constraints:-unknown}"
  echo
  printf '%-6s %-6s %14s %14s  %s\n' mode corner "setup WNS, ps" "hold WNS, ps" verdict
  printf '%s\n' "${rows[@]}"
  echo
  if [ "$status" -eq 0 ]; then
    echo "flat timing: PASS"
  else
    echo "flat timing: FAIL"
  fi
} > "$out/summary.txt"
cat "$out/summary.txt"
exit "$status"
