# qdm_slice repair: route the changed nets of one repair round, then repair their antennas

source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/openroad.tcl
source $root/flow/lib/route_access.tcl
set round $env(REPAIR_ROUND)
open_stage 5_repair_${round}_edited

# Remove also the wires of the nets on cells whose pins an earlier session found without access point
set access $reports/repair_${round}_access.txt
unroute_cell_nets [access_cells $access]

set route_args [list -droute_end_iter 64 -verbose 1 -output_drc $reports/repair_${round}_drc.rpt -drc_report_iter_step 10]
proc route_round {route_args access round} {
  if {[route_or_note_access $route_args $access]} { return 1 }
  write_text $::reports/repair_${round}_status.txt access
  puts "repair: round $round, pins without access point, the next session routes again"
  return 0
}
if {![route_round $route_args $access $round]} exit

# Repair the antennas of the rerouted nets
for {set antenna_round 1} {$antenna_round <= 2 && [check_antennas]} {incr antenna_round} {
  puts "repair: round $round, antenna round $antenna_round"
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10
  if {![route_round $route_args $access $round]} exit
}
if {![design_is_routed -verbose]} { error "repair: some nets are not routed" }
global_connect
save_stage 5_repair_$round
write_text $reports/repair_${round}_status.txt routed
