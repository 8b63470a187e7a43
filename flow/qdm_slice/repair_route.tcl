# qdm_slice repair: route one repair round's edited database again, then repair its antennas

source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/openroad.tcl
set round $env(REPAIR_ROUND)
open_stage 5_repair_${round}_edited

# Remove every signal wire and route the whole design again on the guides that the incremental global route left
# The database holds guides for every net. In run g2, a new session's detailed_route on the edited database with
# the unchanged nets' wires kept read all 564,883 guides, assigned tracks to every net and routed them on top of
# the kept wires: its first pass passed 65,000 violations at 80% (the full route's first pass ends at 61,844), as
# in every earlier start. The pin without access point (DRT-1231) came only with the kept wires.
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr unrouted
}
puts "repair: round $round, $unrouted nets lose their wires"

set route_args [list -droute_end_iter 64 -verbose 1 -output_drc $reports/repair_${round}_drc.rpt -drc_report_iter_step 10]
detailed_route {*}$route_args

# Repair the antennas of the new wires, routing again after each round in this session
for {set antenna_round 1} {$antenna_round <= 3 && [check_antennas]} {incr antenna_round} {
  puts "repair: round $round, antenna round $antenna_round"
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10
  detailed_route {*}$route_args
}
if {![design_is_routed -verbose]} { error "repair: some nets are not routed" }
global_connect
save_stage 5_repair_$round
write_text $reports/repair_${round}_status.txt routed
