#!/bin/sh
set -eu
withdrawn=fakeram7_256x256
[ $# -gt 0 ] || { echo "usage: $0 NETLIST_OR_GDS..." >&2; exit 2; }
status=0
for file in "$@"; do
  [ -f "$file" ] || { echo "$file: missing" >&2; status=1; continue; }
  case "$file" in
    *.gds|*.gds.gz|*.gdsii)
      found=$("${PYTHON_EXE:-python3}" -c '
import sys, klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
names = {layout.cell(i).name for i in range(layout.cells())}
hits = [c.name for c in layout.each_cell() for inst in c.each_inst() if inst.cell.name.startswith(sys.argv[2])]
print(len(hits) + sum(1 for n in names if n.startswith(sys.argv[2])))
' "$file" "$withdrawn") ;;
    *.gz)
      found=$(zcat "$file" | grep -c "\b$withdrawn\b" || true) ;;
    *)
      found=$(grep -c "\b$withdrawn\b" "$file" || true) ;;
  esac
  if [ "$found" -ne 0 ]; then
    echo "$file: $found reference(s) to $withdrawn" >&2
    status=1
  else
    echo "$file: no $withdrawn"
  fi
done
exit $status
