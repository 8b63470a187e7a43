# Kit-update ECO: route the changed nets of the edited database, repair their antennas, fill and write it out
# A session that meets a pin without access point (DRT-1231) notes its cell and stops; eco/eco.mk then starts
# another from kit_eco_edited.odb with that cell's nets unrouted (flow/lib/route_access.tcl).

source [file join [file dirname [info script]] .. flow qdm_slice setup.tcl]
source $root/flow/lib/openroad.tcl
source $root/flow/lib/route_access.tcl
set eco_build $build/qdm_slice_eco
set reports $eco_build/reports
set_thread_count 4
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $eco_build/kit_eco_edited.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_cell -left 1 -right 1

set access $reports/route_access.txt
unroute_cell_nets [access_cells $access]
set route_args [list -droute_end_iter 64 -verbose 1 -output_drc $reports/route_drc.rpt -drc_report_iter_step 10]
proc route_once {route_args access} {
  if {[route_or_note_access $route_args $access]} { return 1 }
  write_text $::reports/route_status.txt access
  puts "kit_eco: pins without access point, the next session routes again"
  return 0
}
if {![route_once $route_args $access]} exit

# Repair the antennas of the new wires, routing again after each round while the count falls
set antenna_rounds [expr {[info exists env(ECO_ANTENNA_ROUNDS)] ? $env(ECO_ANTENNA_ROUNDS) : 2}]
set antenna_nets [check_antennas]
for {set round 1} {$round <= $antenna_rounds && $antenna_nets} {incr round} {
  puts "kit_eco: antenna round $round, $antenna_nets nets"
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10
  if {![route_once $route_args $access]} exit
  set previous $antenna_nets
  set antenna_nets [check_antennas]
  if {$antenna_nets >= $previous} break
}
check_antennas -report_file $reports/antennas.txt
if {![design_is_routed -verbose]} { error "kit_eco: some nets are not routed" }

# Fill the free sites and connect the supplies
filler_placement [lmap size {8 4 2 1} {format sky130_fd_sc_hd__fill_%d $size}]
check_placement -verbose
global_connect
check_supplies

# Write the database, DEF and netlist before any extraction, which drops the router's patches
write_db $eco_build/kit_eco.odb.tmp
write_def $eco_build/kit_eco.def
write_verilog $eco_build/kit_eco.v

# Stream the GDS from the kit's cell and SRAM layouts
set kit_gds [list $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
  $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$sram.gds]
exec $env(PYTHON_EXE) $root/flow/lib/stream_gds.py --design $design --def $eco_build/kit_eco.def \
  --tech $platform/sky130hd.lyt --lef $tech_lef $cell_lef $sram_lef --gds {*}$kit_gds \
  --out $eco_build/kit_eco.gds.tmp >@ stdout 2>@ stderr
file rename -force $eco_build/kit_eco.gds.tmp $eco_build/kit_eco.gds
file rename -force $eco_build/kit_eco.odb.tmp $eco_build/kit_eco.odb
puts "kit_eco: wrote kit_eco.odb, .def, .v and .gds"
write_text $reports/route_status.txt routed
