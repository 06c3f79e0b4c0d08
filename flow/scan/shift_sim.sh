#!/bin/sh
# usage: shift_sim.sh NETLIST CHAIN_FILE WORK_DIR [MODEL ...]
set -e
bench=$(realpath "$(dirname "$0")")/shift_tb.v
netlist=$(realpath "$1")
chains=$(realpath "$2")
work=$3
shift 3
mkdir -p "$work"
cd "$work"

# run-time cell models for every Vt, each primitive defined once
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
awk '
  /^primitive/ { name = $2; sub(/[ (].*/, "", name); keep = !(name in seen); seen[name] = 1; inside = 1 }
  inside { if (keep) print > "primitives.v"; if (/^endprimitive/) inside = 0; next }
  { print > "cells_R.v" }
' "$cells"/asap7sc7p5t_*_RVT_*.v
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' cells_R.v > cells_L.v
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' cells_R.v > cells_SL.v

lengths=""
for chain in 0 1 2 3 4 5 6 7; do
  count=$(awk -v c=$chain '$1 == c' "$chains" | wc -l)
  lengths="$lengths +length$chain=$count"
done

iverilog -g2012 -o shift.vvp -s shift_tb "$bench" "$netlist" primitives.v cells_R.v cells_L.v cells_SL.v "$@" > compile.log 2>&1 || { cat compile.log; exit 1; }
vvp -n shift.vvp $lengths | tee shift.log
grep -q "^SHIFT PASS" shift.log
