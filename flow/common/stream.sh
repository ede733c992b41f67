#!/usr/bin/env bash
set -euo pipefail
level=$1
shift
macro_lefs=()
macro_gds=()
for macro in "$@"; do
  case $macro in
    *.lef) macro_lefs+=("$(realpath "$macro")") ;;
    *.gds) macro_gds+=("$(realpath "$macro")") ;;
  esac
done

platform=$FLOW_HOME/platforms/asap7
final=${FINAL_DIR:-build/$level/final}
tags=()
for vt in $ASAP7_USE_VT; do
  tags+=("${vt%VT}")
done

# TECHNOLOGY
# The LEF paths in the layer file count from the DEF's folder, so the file
# is written there. A path that does not resolve loses the vias silently.
cell_lefs=()
cell_gds=()
for tag in "${tags[@]}"; do
  cell_lefs+=("$platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef")
  cell_gds+=("$platform/gds/asap7sc7p5t_28_${tag}_220121a.gds")
done
cp "$platform/lef/asap7_tech_1x_201209.lef" "$final/klayout_tech.lef"
$PYTHON_EXE "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$final/klayout.lyt" \
  --lef-files "$final/klayout_tech.lef" "${cell_lefs[@]}" "${macro_lefs[@]}" \
  --reference-dir "$final"

# HARDENED BLOCKS
# The merge adds each file's cells to those of the same name, so a block's
# GDS, which holds the kit's cells that it uses, drew every shape of them
# twice (sign-off's LVS found the tile not drawn as in its library), and its
# vias took the shapes of the top's vias of the same name (VIA45_1_2_58_58
# has another M4 enclosure in the tile than at the top). Each block's GDS is
# merged from a copy in which the kit's cells are emptied and the block's
# other cells, its own top cell aside, carry the block's name before theirs.
block_gds=()
for gds in "${macro_gds[@]}"; do
  copy="$final/block_$(basename "$gds")"
  $PYTHON_EXE - "$gds" "$copy" "${cell_gds[@]}" <<'PY'
import os
import sys
import klayout.db as db
block, copy, kit = sys.argv[1], sys.argv[2], sys.argv[3:]
names = set()
for path in kit:
    layout = db.Layout()
    layout.read(path)
    names.update(cell.name for cell in layout.each_cell())
layout = db.Layout()
layout.read(block)
top = layout.top_cell().name
emptied = []
renamed = []
for cell in layout.each_cell():
    if cell.name in names:
        cell.clear()
        emptied.append(cell.name)
    elif cell.name != top:
        renamed.append(cell.name)
        cell.name = f"{top}_{cell.name}"
if not emptied:
    sys.exit(f"{block}: no cell of the kit's libraries")
layout.write(copy)
print(f"[INFO] {block}: {len(emptied)} kit cells emptied, {len(renamed)} cells renamed {top}_*: {' '.join(renamed)}")
PY
  block_gds+=("$copy")
done

# STREAM
klayout -zz -rd design_name="$level" \
  -rd in_def="$final/$level.def" \
  -rd in_files="${cell_gds[*]} ${block_gds[*]}" \
  -rd seal_file="" \
  -rd out_file="$final/$level.gds" \
  -rd tech_file="$final/klayout.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"
test -s "$final/$level.gds"
