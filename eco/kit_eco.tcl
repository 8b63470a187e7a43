# Kit-update ECO on the frozen database, in two rounds
# Round 1 repairs the frozen database on the update's parasitics and writes kit_eco_1.odb. Round 2 repairs that
# database on its own extraction with the updated rules, which times every kept wire as it is, and writes kit_eco.odb.

source [file join [file dirname [info script]] .. flow qdm_slice setup.tcl]
source $root/flow/lib/openroad.tcl
source $root/flow/lib/route_access.tcl
source $root/flow/lib/kept_wires.tcl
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

# Read every corner, each with its own copy of the SRAM's typical view
# OpenSTA binds a library to one corner, so the typical corner reads a third copy under its own library name.
set channel [open $sram_lib r]
set text [read $channel]
close $channel
if {[regsub {library\s*\(\s*(\w+)\s*\)} $text {library (\1_third)} text] != 1} {
  error "kit_eco: no library name in $sram_lib"
}
write_text $eco_build/views/$sram.third.lib $text
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
define_corners ss tt ff
foreach {corner cell_lib macro_lib} [list \
    ss $slow_lib $sram_lib \
    tt $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib $eco_build/views/$sram.third.lib \
    ff $fast_lib [file rootname $sram_lib].second.lib] {
  read_liberty -corner $corner $cell_lib
  read_liberty -corner $corner $macro_lib
}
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

# Read the parasitics that the updated rules give, each extracted in a session of its own
# Nets that repair changes are then timed with the Liberty's wire load (EST-0027). Placement estimates made ahead of
# the SPEF would serve them better, but repair_design then stops with EST-0104.
foreach {corner name} {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95} {
  if {![file readable $spef_dir/$name.spef]} { error "kit_eco: no parasitics $spef_dir/$name.spef" }
  read_spef -corner $corner $spef_dir/$name.spef
}
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]

# Buffer each signal net that still misses slew once its driver is at its largest drive
# In the second round of run u8, a nand3_4 drove one buffer 490 um away with 1.51 ns of slew at ss; neither upsizing nor
# repair_design mended it on the extracted wire. A buffer on the driver's net takes the wire and the loads, and
# place_new_buffers then puts it beside the driver and sizes it for the wire.
proc buffer_slow_nets {report_path tag} {
  report_check_types -max_slew -violators > $report_path
  set channel [open $report_path r]
  set miss_pins [regexp -all -line -inline {^\S+(?=\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\))} [read $channel]]
  close $channel
  set nets [dict create]
  foreach pin_name [lsort -unique $miss_pins] {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} continue
    set net [get_nets -of_objects $pin]
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} continue
    set driven 0
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} { set driven 1 }
    }
    if {$driven} { dict set nets [get_full_name $net] $net }
  }
  dict for {name net} $nets {
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net $net -buffer_name slew_buffer -net_name slew_net
    puts "$tag: buffered $name, whose pins miss slew"
  }
  return [dict size $nets]
}

# Write setup and hold at every corner, and the electrical misses
proc report_eco_timing {stage} {
  global reports
  set lines {}
  foreach corner {ss tt ff} {
    lappend lines [format "%s setup_wns_ns %.3f setup_tns_ns %.3f hold_wns_ns %.3f hold_tns_ns %.3f" $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
  set channel [open $reports/${stage}_electrical.txt r]
  set text [read $channel]
  close $channel
  lappend lines "electrical_misses [regexp -all -line {\(VIOLATED\)\s*$} $text]"
  lappend lines "instances [llength [[ord::get_db_block] getInsts]]"
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {capacitance slew fanout net} \
    -digits 3 > $reports/${stage}_setup_paths.txt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {capacitance slew fanout net} \
    -digits 3 > $reports/${stage}_hold_paths.txt
  write_text $reports/${stage}_summary.txt [join $lines \n]
  puts "kit_eco: $stage\n  [join $lines "\n  "]"
}
report_eco_timing before

# Take the fill out and record every remaining cell's master and placement
remove_fillers
set frozen [dict create]
foreach inst [$block getInsts] {
  dict set frozen [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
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

# Note which cells exist ahead of hold repair, to tell its buffers from those of repair_design
set before_hold [dict create]
foreach inst [$block getInsts] { dict set before_hold [$inst getName] 1 }

# Repair hold at every corner with scan and test free, so that the shift paths are repaired too
# The case analysis of the first reading outlasts a second reading of the SDC, so it is removed first.
unset_case_analysis [get_ports {scan_en test_mode}]
set ::flow_free_test 1
read_constraints $func_sdc
repair_timing -hold -hold_margin 0.05 -allow_setup_violations
# Delay each endpoint that hold repair left with a delay buffer on its own pin, where setup has room
# The ECO on run g2g's database (run u5) ended with hold 0.055 ns short at tt and 0.025 ns at ff on two endpoints
# that repair_timing had given up on.
patch_hold sky130_fd_sc_hd__clkdlybuf4s25_2 0.6 kit_eco

# Put each hold buffer beside its load, and each buffer of repair_design beside its driver
place_new_buffers $frozen $before_hold kit_eco

# Legalize new and resized cells around the unchanged ones, which stay locked
set locked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $frozen $name] || [lindex [dict get $frozen $name] 0] ne [[$inst getMaster] getName]} continue
  # Tie cells stay free for their placement padding: in the ECO on run g2g's database, five SRAM tie cells
  # that the repair stage had legalized with every cell free failed the padding check against locked neighbours
  # (DPL-0033).
  if {[[$inst getMaster] getName] eq $tie_cell} continue
  $inst setPlacementStatus LOCKED
  incr locked
}
puts "kit_eco: $locked unchanged instances locked"
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $frozen $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $frozen $name] 3]
  }
}
check_placement -verbose

# Count what changed against the frozen cells
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $frozen $name]} {
    incr added
    continue
  }
  lassign [dict get $frozen $name] master location orient
  if {$master ne [[$inst getMaster] getName]} { incr resized }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} { incr moved }
}
set removed [expr {[dict size $frozen] + $added - [llength [$block getInsts]]}]

# Name every frozen cell that legalization moved by more than 10 um
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $frozen $name]} continue
  lassign [lindex [dict get $frozen $name] 1] x y
  lassign [$inst getLocation] new_x new_y
  set distance [expr {(abs($x - $new_x) + abs($y - $new_y)) / 1000.0}]
  if {$distance > 10} { puts [format "kit_eco: %s moved %.1f um" $name $distance] }
}
puts "kit_eco: $added cells added, $removed removed, $resized resized, $moved moved"

# Remove the wires of every net whose pins changed or moved, and route those nets again
set rerouted [unroute_changed_nets $before]
puts "kit_eco: $rerouted nets to route again"

# Remove also the wires of the nets on cells whose pins an earlier attempt found without access point
# (DRT-1231); eco/eco.mk starts the ECO again after such an attempt, and its edits repeat exactly.
set access $reports/access.txt
unroute_cell_nets [access_cells $access]
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
set route_args [list -droute_end_iter 64 -verbose 1 -output_drc $reports/route_drc.rpt -drc_report_iter_step 10]

# Route the changed nets, then the antenna rounds
set antenna_rounds [expr {[info exists env(ECO_ANTENNA_ROUNDS)] ? $env(ECO_ANTENNA_ROUNDS) : 2}]
route_kept_wires $route_args $access $antenna_rounds $reports/status.txt kit_eco
check_antennas -report_file $reports/antennas.txt
if {![design_is_routed -verbose]} { error "kit_eco: some nets are not routed" }

# Fill the free sites and connect the supplies
filler_placement [lmap size {8 4 2 1} {format sky130_fd_sc_hd__fill_%d $size}]
check_placement -verbose
global_connect
check_supplies

# Write the round's changes, then its database; round 1's database goes to extraction and to round 2
write_text $reports/changes.txt [join [list "round $round" "cells_added $added" "cells_removed $removed" \
  "cells_resized $resized" "cells_moved $moved" "nets_rerouted $rerouted" "banned_swapped $swapped"] \n]
if {$round == 1} {
  write_db $eco_build/$output.odb.tmp
  file rename -force $eco_build/$output.odb.tmp $eco_build/$output.odb
  puts "kit_eco: wrote $output.odb"
  exit
}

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
