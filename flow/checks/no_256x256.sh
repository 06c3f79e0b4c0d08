#!/bin/sh
# usage: no_256x256.sh NETLIST_OR_GDS...
set -eu
checks=$(dirname "$0")
[ $# -gt 0 ] || { echo "usage: $0 NETLIST_OR_GDS..." >&2; exit 2; }

# Any cell named for the withdrawn shape counts, whatever its prefix, and in a
# GDS so does any cell with the withdrawn SRAM's footprint.
pattern='[a-z0-9_]*256x256[a-z0-9_]*'
withdrawn_lef=$FLOW_HOME/platforms/asap7/lef/fakeram7_256x256.lef

status=0
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "$file: missing" >&2
    status=1
    continue
  fi
  case "$file" in
    *.gds|*.gds.gz|*.gdsii)
      found=$("${PYTHON_EXE:-python3}" "$checks/no_256x256_gds.py" "$file" "$withdrawn_lef") || { echo "$file: unreadable" >&2; status=1; continue; } ;;
    *.gz)
      found=$(zcat "$file" | grep -Eoi "$pattern" | sort | uniq -c || true) ;;
    *)
      found=$(grep -Eoi "$pattern" "$file" | sort | uniq -c || true) ;;
  esac
  if [ -n "$found" ]; then
    echo "$file: FAIL, 256x256 cells found:" >&2
    echo "$found" >&2
    status=1
  else
    echo "$file: PASS, no 256x256 cell"
  fi
done
exit $status
