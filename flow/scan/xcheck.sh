#!/bin/sh
# usage: xcheck.sh WORK_DIR [RTL ...]
set -e
root=$(realpath "$(dirname "$0")/../..")
work=$1
shift
if [ $# -eq 0 ]; then
  set -- "$root"/rtl/rcg_pkg.sv $(ls "$root"/rtl/*.sv | grep -v rcg_pkg.sv)
fi
sources=$(realpath "$@")
mkdir -p "$work"
cd "$work"

# the kit's models of the cells that the RTL instantiates
awk '
  /^primitive/ { name = $2; sub(/[ (].*/, "", name); keep = !(name in seen); seen[name] = 1; inside = 1 }
  inside { if (keep) print > "primitives.v"; if (/^endprimitive/) inside = 0; next }
  { print > "cells_R.v" }
' "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v

# Icarus cannot parse the SRAM model's specify block, so it reads a copy without it
sed '/^ *specify/,/^ *endspecify/d' "$FLOW_HOME"/platforms/asap7/verilog/fakeram_256x128.v > fakeram_256x128.v

iverilog -g2012 -o xcheck.vvp -s xcheck_tb "$root"/flow/scan/xcheck_tb.sv $sources primitives.v cells_R.v fakeram_256x128.v > compile.log 2>&1 || { cat compile.log; exit 1; }
vvp -n xcheck.vvp | tee xcheck.log
grep -q "^XCHECK PASS" xcheck.log
