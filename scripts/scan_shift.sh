#!/bin/bash
# scan_shift.sh LEVEL NETLIST [PARTITION_NETLIST]
# Shifts a random pattern through every chain of a stitched netlist and
# compares what comes out. SIMULATE is the simulator's command line, set by
# the make include.
set -euo pipefail

level=$1
netlist=$2
partition_netlist=${3:-}
: "${SIMULATE:?SIMULATE names the simulator command}"
: "${FLOW_HOME:?FLOW_HOME names the flow installation}"
build=${BUILD:-build}
work=$build/scan_shift/${SCAN_NAME:-$level}
rm -rf "$work"
mkdir -p "$work"

# The kit ships models of its RVT cells only. The LVT and SLVT cells have the
# same logic, so the models are copied under their names, with the shared
# primitives kept in the first copy alone.
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
for file in "$models"/asap7sc7p5t_*_RVT_TT_*.v; do
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$file" >> "$work/cells_lvt.v"
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$file" \
    | awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' >> "$work/cells_slvt.v"
done

# chain lengths from the stitching lists; the top's chains 0 to 7 run
# through the partitions, two chains each
length_args=()
case $level in
  helenium_port)
    bench=tests/scan_shift_port_tb.sv
    top=scan_shift_port_tb
    files=("$netlist")
    while read -r word chain count; do
      length_args+=("+length$chain=$count")
    done < <(grep '^chain' "$build/helenium_port/scan_chains.txt")
    ;;
  helenium)
    bench=tests/scan_shift_top_tb.sv
    top=scan_shift_top_tb
    files=("$netlist" "$partition_netlist" tb/macros/fakeregfile_64x64.sv tb/macros/fakeregfile_128x64.sv)
    declare -A port_length
    while read -r word chain count; do
      port_length[$chain]=$count
    done < <(grep '^chain' "$build/helenium_port/scan_chains.txt")
    for port in 0 1 2 3; do
      length_args+=("+length$((2 * port))=${port_length[0]}" "+length$((2 * port + 1))=${port_length[1]}")
    done
    while read -r word chain count; do
      length_args+=("+length$chain=$count")
    done < <(grep '^chain' "$build/helenium/scan_chains.txt")
    ;;
  *)
    echo "scan_shift.sh: unknown level $level" >&2
    exit 2
    ;;
esac

$SIMULATE --timescale 1ns/1ps --top "$top" \
  "$work/cells_lvt.v" "$work/cells_slvt.v" "${files[@]}" tests/scan_shift_check.sv "$bench" \
  "${length_args[@]}" 2>&1 | tee "$work/shift.log"
grep -q '^SCAN PASS' "$work/shift.log"
