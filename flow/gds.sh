#!/bin/bash
set -euo pipefail
[ $# -eq 2 ] || { echo "usage: $0 DATABASE GDS" >&2; exit 2; }

odb=$1
gds=$2
design=rcg
view=$PLATFORM_VIEW
work=$(dirname "$gds")/gds
mkdir -p "$work"

# def from the database
cat > "$work/def.tcl" <<EOF
read_db $odb
write_def $work/$design.def
EOF
openroad -no_init -no_splash -exit -log "$work/def.log" "$work/def.tcl" > /dev/null

# standard-cell libraries in use
tags=$(awk '/^COMPONENTS/,/^END COMPONENTS/' "$work/$design.def" | grep -o '_ASAP7_75t_[A-Z]*' | sort -u | sed 's/_ASAP7_75t_//')
tech_lef=$view/lef/asap7_tech_1x_201209.lef
lefs=$tech_lef
cells=
for tag in $tags; do
  lefs="$lefs $view/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef"
  cells="$cells $view/gds/asap7sc7p5t_28_${tag}_220121a.gds"
done
lefs="$lefs $view/lef/fakeram_256x128.lef"
echo "cell libraries:$cells"

# KLayout resolves the LEF paths of the .lyt from the DEF's folder and drops
# every via it cannot resolve with a warning only, so both stay in one folder.
"${PYTHON_EXE:-python3}" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$FLOW_HOME/platforms/asap7/KLayout/asap7.lyt" \
  --output "$work/$design.lyt" \
  --lef-files $lefs \
  --reference-dir "$work"

# merge
# The kit has no layout of the SRAM, so it stays an empty abstract cell.
rm -f "$work/$design.gds"
if ! GDS_ALLOW_EMPTY='^fakeram_256x128$' klayout -b \
  -rd design_name=$design \
  -rd in_def="$work/$design.def" \
  -rd in_files="$cells" \
  -rd seal_file= \
  -rd out_file="$work/$design.gds" \
  -rd tech_file="$work/$design.lyt" \
  -rd layer_map= \
  -r "$FLOW_HOME/util/def2stream.py" > "$work/merge.log" 2>&1; then
  grep ERROR "$work/merge.log" | head -20 >&2 || true
  echo "merge failed, see $work/merge.log" >&2
  exit 1
fi
if grep -q 'not found in LEF' "$work/merge.log"; then
  grep 'not found in LEF' "$work/merge.log" | head -5 >&2 || true
  echo "the DEF names objects that no LEF of the .lyt holds" >&2
  exit 1
fi

# components, vias and empty cells
# def2stream.py exits with its error count, which wraps at 256, so the
# missing cells are counted here again.
"${PYTHON_EXE:-python3}" - "$work/$design.def" "$tech_lef" "$work/$design.gds" $design <<'EOF'
import collections
import re
import sys
import klayout.db as db

def_file, tech_lef, gds_file, design = sys.argv[1:]
text = open(def_file).read()

def section(name):
    return re.search(rf"^{name} .*?^END {name}", text, re.M | re.S).group(0)

via_names = set(re.findall(r"^\s*- (\S+)", section("VIAS"), re.M))
via_names |= set(re.findall(r"^VIA (\S+)", open(tech_lef).read(), re.M))
vias_wanted = collections.Counter()
for routes in (section("SPECIALNETS"), section("NETS")):
    for name, columns, rows in re.findall(r"\)\s+(?:MASK \d+\s+)?(\S+)(?:\s+DO (\d+) BY (\d+))?", routes):
        if name in via_names:
            vias_wanted[name] += int(columns or 1) * int(rows or 1)
components = int(re.search(r"^COMPONENTS (\d+)", text, re.M).group(1))

layout = db.Layout()
layout.read(gds_file)
top = layout.cell(design)
vias_found = collections.Counter()
instances = 0
for inst in top.each_inst():
    name = inst.cell.name
    if name.startswith("VIA_"):
        vias_found[name[4:]] += inst.size()
    elif not name.endswith("_DEF_FILL"):
        instances += inst.size()
empty = sorted({cell.name for cell in layout.each_cell() if cell.is_empty()} - {"fakeram_256x128"})

print(f"components {instances} of {components}, vias {sum(vias_found.values())} of {sum(vias_wanted.values())}")
failed = False
for name in sorted(set(vias_wanted) | set(vias_found)):
    if vias_found[name] != vias_wanted[name]:
        print(f"via {name}: {vias_found[name]} in the stream, {vias_wanted[name]} in the DEF", file=sys.stderr)
        failed = True
if instances != components:
    print(f"{components - instances} components missing", file=sys.stderr)
    failed = True
if empty:
    print(f"cells without layout: {' '.join(empty[:10])}", file=sys.stderr)
    failed = True
sys.exit(failed)
EOF

mv "$work/$design.gds" "$gds"
ls -l "$gds"
