#!/bin/sh
# usage: shift_sim.sh NETLIST CHAIN_FILE WORK_DIR
set -eu
bench=$(realpath "$(dirname "$0")")/shift_tb.v
netlist=$(realpath "$1")
chains=$(realpath "$2")
work=$3
mkdir -p "$work"
cd "$work"

# the kit's cell models for every Vt, each primitive defined once
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
awk '
  /^primitive/ { name = $2; sub(/[ (].*/, "", name); keep = !(name in seen); seen[name] = 1; inside = 1 }
  inside { if (keep) print > "primitives.v"; if (/^endprimitive/) inside = 0; next }
  { print > "cells_R.v" }
' "$cells"/asap7sc7p5t_*_RVT_*.v
cat "$cells"/empty.v >> cells_R.v

# Every flop output is delayed by 10 ps. With zero-delay models, a flop on a
# deeper branch of the clock tree or behind a clock gate would otherwise take
# its neighbor's new value in the same time step.
sed -i 's/buf (\(QN*\), int_fwire_IQ/buf #0.01 (\1, int_fwire_IQ/' cells_R.v
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' cells_R.v > cells_L.v
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' cells_R.v > cells_SL.v

# the SRAMs hold no scan flops, so a stub with their ports stands in for them
cat > sram_stub.v <<'STUB'
module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [127:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [127:0] wd_in;
  input clk;
  input ce_in;
  assign rd_out = 128'd0;
endmodule
STUB

lengths=""
for chain in 0 1 2 3 4 5 6 7; do
  count=$(awk -v c=$chain '$1 == c' "$chains" | wc -l)
  lengths="$lengths +length$chain=$count"
done

iverilog -g2012 -o shift.vvp -s shift_tb "$bench" "$netlist" primitives.v cells_R.v cells_L.v cells_SL.v sram_stub.v > compile.log 2>&1 || { cat compile.log; exit 1; }
vvp -n shift.vvp $lengths | tee shift.log
grep -q "^SHIFT PASS" shift.log
