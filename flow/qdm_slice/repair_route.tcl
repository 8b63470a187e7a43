# qdm_slice repair: route one repair round's edited database again, then repair its antennas

source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/openroad.tcl
set round $env(REPAIR_ROUND)
open_stage 5_repair_${round}_edited

# Remove every signal wire and route the whole design again
# Keeping the unchanged nets' wires did not serve. With the route stage's guides kept on them, the router routed
# every net again over its wire (round 1 of run g2, 1,177 changed nets: 49,707 violations after the first pass,
# 16,534 after the fifth, where the route stage had 694); with those guides dropped, it routed only the 2,289
# unrouted nets but could not move the kept wires that new and resized cells now overlap (38,112 violations at 80%
# of the first pass). Both were stopped. The setup that round 1 lost on a full route in run g2 (-1.087 ns, carrier
# stage into the tap bank) came from its clone of a gate-tree driver, which took the tap bank's clock 0.76 ns
# earlier, not from the new wires.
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

# Route every net globally again, with the global route stage's settings
# The incremental global route of the edit session gives the changed nets thinner guides. In run g2 the full route
# of round 1's edited database on those guides stood at 27,364 violations at 30% of its first pass and 54,720 at 60%;
# after a full global route (3.6 minutes, no overflow) it stood at 13,415 at 50% and 26,984 at 60%, as the route
# stage's 13,829 and 28,055.
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.10
global_route -congestion_iterations 100 -congestion_report_file $reports/repair_${round}_route_congestion.rpt -verbose

# Repair antennas on the global route first, as the global route stage does
# In run g2's first round without this, the detailed route's wires broke the antenna rule on 595 nets, and each
# antenna round after it cost another detailed route.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30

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
