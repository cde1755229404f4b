#!/usr/bin/env bash
set -uo pipefail

# the hierarchy's drop check must fail on a top over its share and on a report without the figure
port=${1:-build/signoff/helenium_port/report.json}
status=0
for case in tests/cases/ir_total_top_high.json tests/cases/ir_total_no_figure.json; do
  if python3 scripts/ir_total.py "$port" "$case"; then
    echo "ir total passed on $case"
    status=1
  fi
done
[ "$status" -eq 0 ] && echo "ir total: each bad case fails as it must"
exit "$status"
