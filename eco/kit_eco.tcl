# Kit-update ECO on the frozen database, in two rounds
# Round 1 repairs the frozen database on the update's parasitics and writes kit_eco_1.odb. Round 2 repairs that
# database on its own extraction with the updated rules, which times every kept wire as it is, and writes kit_eco.odb.

source [file join [file dirname [info script]] .. flow qdm_slice setup.tcl]
source $root/flow/lib/openroad.tcl
source $root/flow/lib/route_access.tcl
source $root/flow/lib/kept_wires.tcl
source $root/flow/lib/eco_round.tcl
set eco_build $build/qdm_slice_eco
set kit_update $build/kit_update
set round [expr {[info exists env(ECO_ROUND)] ? $env(ECO_ROUND) : 1}]
switch $round {
  1 { lassign [list $eco_build/frozen.odb $kit_update/cost/update kit_eco_1] source_db spef_dir output }
  2 { lassign [list $eco_build/kit_eco_1.odb $eco_build/round_1 kit_eco] source_db spef_dir output }
  default { error "kit_eco: ECO_ROUND is $round, not 1 or 2" }
}
set reports $eco_build/reports/round_$round
file mkdir $reports
set_thread_count 8
puts "kit_eco: round $round on [file tail $source_db], parasitics of [file tail $spef_dir]"

# Read every corner and the database
read_eco_corners $eco_build/views kit_eco
read_db $source_db
puts "kit_eco: read [file tail $source_db], [llength [[ord::get_db_block] getInsts]] instances"

# Keep the flow's and the kit update's banned cells out, and time estimated wires with the updated layer RC
set banned [read_lines $kit_update/dont_use.txt]
set_dont_use [get_lib_cells [lsort -unique [concat [read_lines $dont_use_file] $banned]]]
source $kit_update/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_cell -left 1 -right 1

# Swap every banned instance to the same family at drive 2, and stop where the family has no drive 2
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $banned} continue
  if {![regsub {_1$} $master {_2} replacement] || [[ord::get_db] findMaster $replacement] eq "NULL"} {
    error "kit_eco: [$inst getName] is a banned $master with no surviving drive 2"
  }
  replace_cell [$inst getName] $replacement
  puts "kit_eco: [$inst getName] $master -> $replacement"
  incr swapped
}
puts "kit_eco: $swapped banned instances swapped"

# Read the parasitics that the updated rules give, and the constraints
# Nets that repair changes are then timed with the Liberty's wire load (EST-0027). Placement estimates made ahead of
# the SPEF would serve them better, but repair_design then stops with EST-0104.
read_eco_parasitics $spef_dir kit_eco

report_eco_timing before kit_eco

# Take the fill out and record every remaining cell's master and placement
remove_fillers
set frozen [cell_records]
set before [net_signatures]
global_route -start_incremental

# Upsize the driver of each signal net that misses slew or capacitance, one drive step, ahead of any buffer
set dont_use_names [concat [read_lines $dont_use_file] $banned]
upsize_miss_drivers $reports/sizing_electrical.txt $dont_use_names kit_eco

# Buffer what sizing left, then repair setup with scan and test held off as in both sign-off modes
# Setup is repaired by sizing and pin swaps alone. Changed nets have no parasitics in this session, so in run u2
# a cloned gate was placed 435 um from its inputs, and the new wires cost 2.3 ns of setup once extracted.
# In run u6, one round on run g3's database ended at +0.056 ns on its own estimate with a margin of 0.05 ns, and the
# extracted ECO database missed by 0.064 ns on five tap-bank endpoints (0.12 ns apart); repair_design left two pins
# 0.01 to 0.02 ns over the slew limit. Run u7 sought the margins in one round instead (slew 20%, capacitance 15%,
# setup 0.2 ns): repair_design then resized 133 cells and added 17 buffers, setup repair 84 more, and the detailed
# route of the 653 changed nets began with 35,653 violations and still had 8,094 after eight passes, when it was
# stopped. Round 2 therefore mends what round 1 leaves, on its own extraction, with small margins.
# Pins are not swapped, since a swapped pin may have no node in the read parasitics. In run u8, round 2 swapped
# pins on 3 cells and resized 6, and ended at +0.007 ns on its own estimate; the same 6 resizes alone on the same
# parasitics gave -0.018 ns, and the extracted result -0.054 ns. Without swaps (run u9), round 1 still ended
# 0.105 ns above its extraction (+0.052 against -0.053 ns), a gap not traced to its cause; round 2, which changed
# 3 cells and routed 6 nets again, came within 0.020 ns (+0.050 against +0.030 ns).
if {$round == 1} {
  repair_design
} else {
  repair_design -slew_margin 5 -cap_margin 5
  buffer_slow_nets $reports/slow_nets.txt kit_eco
}
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_pin_swap -skip_gate_cloning -skip_buffering \
  -skip_buffer_removal

# Repair hold at every corner
set before_hold [repair_eco_hold kit_eco]

# Put each hold buffer beside its load, and each buffer of repair_design beside its driver
place_new_buffers $frozen $before_hold kit_eco

# Legalize new and resized cells around the unchanged ones, and count what changed against the frozen cells
legalize_around $frozen kit_eco
lassign [count_changes $frozen kit_eco] added removed resized moved

# Route the nets whose pins changed or moved, then the antenna rounds, then fill
set rerouted [route_changed_nets $before kit_eco]
fill_and_connect

# Write the round's changes, then its database; round 1's database goes to extraction and to round 2
write_text $reports/changes.txt [join [list "round $round" "cells_added $added" "cells_removed $removed" \
  "cells_resized $resized" "cells_moved $moved" "nets_rerouted $rerouted" "banned_swapped $swapped"] \n]
if {$round == 1} {
  write_eco_database $eco_build $output kit_eco
  exit
}
write_eco_final $eco_build kit_eco kit_eco
