#!/usr/bin/env bash
# Layout picture for the README
set -euo pipefail
cd "$(dirname "$0")/.."

database=${1:-build/qdm_slice/3_place.odb}
picture=${2:-runs/layout.png}
out=build/picture
mkdir -p "$out"
[[ -f $database ]] || { echo "layout_picture: FAIL no database $database"; exit 1; }

# Write a DEF of the database
echo "layout_picture: writing a DEF of $database"
cat > "$out/write_def.tcl" <<TCL
read_lef \$::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef \$::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
read_lef build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_db $database
write_def $out/layout.def
TCL
openroad -no_init -no_splash -exit "$out/write_def.tcl" > "$out/write_def.log" 2>&1 || { echo "layout_picture: FAIL, see $out/write_def.log"; exit 1; }

# Render cells, macros and the grid without labels
echo "layout_picture: rendering $picture"
cat > "$out/render.py" <<'PY'
import os
import sys
import klayout.db as db
import klayout.lay as lay

platform = os.environ["FLOW_HOME"] + "/platforms/sky130hd/lef/"
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [platform + "sky130_fd_sc_hd.tlef", platform + "sky130_fd_sc_hd_merged.lef",
                                   os.path.abspath("build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef")]
options.lefdef_config.read_lef_with_def = False
view = lay.LayoutView()
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")
view.load_layout(sys.argv[1], options, True)
view.max_hier()

# Hide the power straps, which would cover the cells
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current().dup()
    if node.source.split()[0].split(".")[0] in ("met4", "met5", "via3", "via4"):
        node.visible = False
        view.set_layer_properties(layers, node)
    layers.next()
view.zoom_fit()
view.save_image(sys.argv[2], 900, 600)
PY
"${PYTHON_EXE:-python3}" "$out/render.py" "$out/layout.def" "$picture"
[[ -s $picture ]] || { echo "layout_picture: FAIL no picture written"; exit 1; }
echo "layout_picture: wrote $picture"
