#!/usr/bin/env bash
# Placement picture with the SRAM interface cells and clock gates
set -euo pipefail
cd "$(dirname "$0")/.."

database=${1:-build/qdm_slice/4_cts.odb}
picture=${2:-runs/placement.png}
out=build/picture
mkdir -p "$out"
[[ -f $database ]] || { echo "placement_picture: FAIL no database $database"; exit 1; }

# List each cell's box and class
echo "placement_picture: listing the cells of $database"
cat > "$out/list_cells.tcl" <<TCL
source flow/lib/clock.tcl
source flow/lib/sram_interface.tcl
read_lef \$::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef \$::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
read_lef build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_db $database
set block [ord::get_db_block]
set interface {}
foreach sram [sram_instances] {
  dict for {pin cells} [sram_pin_cells \$sram] {
    foreach cell \$cells { lappend interface [\$cell getName] }
  }
}
set channel [open $out/cells.txt w]
set die [\$block getDieArea]
puts \$channel "die [\$die xMin] [\$die yMin] [\$die xMax] [\$die yMax]"
set counts [dict create]
foreach inst [\$block getInsts] {
  set master [\$inst getMaster]
  if {[\$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  set kind [clock_cell_kind \$inst]
  if {\$kind eq "macro"} {
    set class macro
  } elseif {\$kind eq "gate"} {
    set class gate
  } elseif {[\$inst getName] in \$interface} {
    set class interface
  } elseif {[\$inst getName] eq "" || ![\$inst isPlaced]} {
    continue
  } else {
    set class cell
  }
  dict incr counts \$class
  set box [\$inst getBBox]
  puts \$channel "\$class [\$box xMin] [\$box yMin] [\$box xMax] [\$box yMax]"
}
close \$channel
puts "placement_picture: \$counts"
TCL
openroad -no_init -no_splash -exit "$out/list_cells.tcl" > "$out/list_cells.log" 2>&1 || { echo "placement_picture: FAIL, see $out/list_cells.log"; exit 1; }
grep '^placement_picture:' "$out/list_cells.log"

# Draw each class on a layer of its own, interface cells and gates enlarged to be seen
echo "placement_picture: rendering $picture"
cat > "$out/render_cells.py" <<'PY'
import sys
import klayout.db as db
import klayout.lay as lay

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
styles = {"cell": ("#b0b0b0", 0), "macro": ("#4060a0", 0), "interface": ("#d02020", 3000), "gate": ("#20a020", 4000)}
layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(styles)}
with open(sys.argv[1]) as listing:
    for line in listing:
        fields = line.split()
        if fields[0] == "die":
            die = db.Box(*map(int, fields[1:]))
            continue
        grow = styles[fields[0]][1]
        box = db.Box(*map(int, fields[1:])).enlarged(grow, grow)
        top.shapes(layers[fields[0]]).insert(box)
outline = layout.layer(10, 0)
top.shapes(outline).insert(db.Path([die.p1, db.Point(die.left, die.top), die.p2, db.Point(die.right, die.bottom), die.p1], 2000))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "placement"
for name, (color, grow) in list(styles.items()) + [("outline", ("#000000", 0))]:
    properties = lay.LayerPropertiesNode()
    number = list(styles).index(name) + 1 if name in styles else 10
    properties.source = f"{number}/0@1"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(sys.argv[2], 900, 600)
PY
"${PYTHON_EXE:-python3}" "$out/render_cells.py" "$out/cells.txt" "$picture"
[[ -s $picture ]] || { echo "placement_picture: FAIL no picture written"; exit 1; }
echo "placement_picture: wrote $picture"
