# qdm_slice detailed route

source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/openroad.tcl
open_stage 5_1_grt
if {![grt::have_routes]} { error "route: 5_1_grt holds no global route" }

# Route on the signal layers that prepare_design sets, leaving met5 to the grid
set route_args [list -droute_end_iter 64 -verbose 1 \
  -output_drc $reports/route_drc.rpt -drc_report_iter_step 10]
detailed_route {*}$route_args

# Repair the antennas that the final wires show, rerouting after each round
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  puts "route: antenna round $round"
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/route_antennas.txt

# Count the router's markers and stop on an unrouted net
set markers 0
if {[file exists $reports/route_drc.rpt]} {
  set channel [open $reports/route_drc.rpt r]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
write_text $reports/route_summary.txt "router_markers $markers\nantenna_nets [check_antennas]"
puts "route: $markers router markers"
if {![design_is_routed -verbose]} { error "route: some nets are not routed" }

save_stage 5_route
