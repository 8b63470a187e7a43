# qdm_slice repair on the routed database

source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/openroad.tcl
source $root/flow/lib/reports.tcl
source $root/flow/lib/extract.tcl
source $root/flow/lib/clock.tcl
source $root/flow/lib/clock_repair.tcl
source $root/flow/lib/kept_wires.tcl
source $root/flow/lib/route_access.tcl
open_stage $env(REPAIR_FROM) {slow typical fast}

# Read the functional constraints against the built tree, with scan and test left free
set ::flow_free_test 1
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
set_placement_padding -masters $tie_cell -left 1 -right 1

# Setup margin at ss, kept for the kit update, whose 10% more met1 to met3 capacitance cost 0.40 to 0.41 ns on
# the worst paths of runs f3 and g2g
# The round reaches it by sizing alone, and each resized cell sends its nets to the router again. The kit-update
# ECO on run g2g's database recovered the whole cost by sizing (-0.895 ns to -0.004 ns at ss), so the repair stage
# keeps part of it and leaves the rest to the ECO.
set setup_margin 0.15

# Record each placed cell's master and location
proc cell_signatures {} {
  set signatures [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    dict set signatures [$inst getName] "[[$inst getMaster] getName] [$inst getLocation]"
  }
  return $signatures
}

# Legalize the new and resized cells with every unchanged cell locked, so that no neighbour moves onto the
# wires of nets that keep their route
# In run g2's first repair, legalizing with every cell free moved cells by 10,040 um in all and sent 4,095
# nets to the router, whose first passes then held 95,000 to 110,000 violations.
# Tie cells stay free for their placement padding. Where a new tie cell's padding still fails against a locked
# neighbour (DPL-0033, seen once in run g2 on a tie cell that repair_design added for an SRAM pin), the
# legalizer runs again with every cell free, which moves only the cells that break a rule.
proc legalize_changed {unchanged} {
  global tie_cell
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $unchanged $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[[$inst getMaster] getName] eq $tie_cell} continue
    if {[dict get $unchanged $name] ne "[[$inst getMaster] getName] [$inst getLocation]"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  puts "repair: [llength $locked] unchanged cells locked for legalization"
  set failed [catch {detailed_placement} message]
  foreach inst $locked { $inst setPlacementStatus PLACED }
  if {$failed} {
    puts "repair: legalization with locked cells failed ($message), legalizing again with every cell free"
    detailed_placement
  }
}

# Extract a saved stage in a session of its own and time the wires as sign-off extracts them
# Extraction rewrites the router's patches, so this session never extracts a database that it routes again.
# SPEF files newer than the database are read as they stand.
proc time_extracted {stage} {
  global root results flow_corners
  set fresh 1
  foreach corner $flow_corners {
    set spef $results/${stage}_$corner.spef
    if {![file exists $spef] || [file mtime $spef] < [file mtime $results/$stage.odb]} { set fresh 0 }
  }
  if {$fresh} {
    puts "repair: reading the SPEF of $stage, newer than its database"
  } else {
    exec env EXTRACT_STAGE=$stage openroad -no_init -no_splash -exit $root/flow/qdm_slice/extract.tcl >@ stdout 2>@ stderr
  }
  read_corners $stage
}

# Read the functional constraints with scan and test held off, as sign-off times setup, or left free
# The case analysis of a held reading outlasts a later reading of the SDC, so it is removed first. The repair stage
# of runs g2 to g2g read the SDC free after a held reading, so its hold repair never saw the shift paths, and
# run g2g's sign-off found a scan link 0.044 ns short of hold at tt.
proc read_mode {free} {
  global func_sdc
  unset -nocomplain ::flow_free_test
  if {$free} {
    if {[info exists ::held_reading]} { unset_case_analysis [get_ports {scan_en test_mode}] }
    set ::flow_free_test 1
  } else {
    set ::held_reading 1
  }
  read_constraints $func_sdc
}

# Whether setup, hold at every corner, slew and capacitance are all met on the extracted wires
# Setup is judged in the functional mode as sign-off times it, hold with scan and test free.
proc timing_met {} {
  global flow_corners
  read_mode 0
  set met [expr {[sta::worst_slack -max -scene slow] >= 0.0}]
  read_mode 1
  foreach corner $flow_corners {
    if {[sta::worst_slack -min -scene $corner] < 0.0} { set met 0 }
  }
  tee -variable electrical -quiet {report_check_types -max_slew -max_capacitance -violators}
  if {[string trim $electrical] ne ""} { set met 0 }
  return $met
}

# Setup endpoints at ss in the functional mode with less slack than each given figure
proc setup_endpoint_counts {figures} {
  set counts {}
  foreach figure $figures {
    set ends [find_timing_paths -path_delay max -scenes slow -slack_max $figure -group_path_count 100000 -endpoint_path_count 1]
    lappend counts [format "below %.2f ns: %d" $figure [llength $ends]]
  }
  return [join $counts ", "]
}

# One round of repair on the extracted wires of the last routed stage
# The round edits, legalizes the new and resized cells around the locked unchanged ones, and routes the nets whose
# pins changed or moved in this session, every other net keeping its wire; then antenna rounds. Run g2's repair
# stage routed the whole design again after each round (56 to 64 minutes), and each full route gave back what the
# round had repaired: two rounds took setup from +0.010 ns to -0.490 ns at sign-off (run g2g). The kit-update ECO
# on run g2g's database routed 499 changed nets this way, from 12,336 violations to none in ten passes.
# flow/qdm_slice/repair.sh runs the rounds, starts a round again where the router finds a pin without access point,
# and runs repair_report.tcl for the stage's database and reports.
set round $env(REPAIR_ROUND)
set stage $env(REPAIR_FROM)
set access $reports/repair_${round}_access.txt
time_extracted $stage
read_mode 1
report_stage_timing repair_${round}_before
if {$round > 1 && [timing_met]} {
  write_text $reports/repair_${round}_status.txt met
  puts "repair: round $round, timing met on $stage"
  exit
}
read_mode 0
puts "repair: round $round, setup endpoints at ss [setup_endpoint_counts [list 0.0 $setup_margin 0.4]]"
read_mode 1
set before [net_signatures]
set unchanged [cell_signatures]

# Reserve the same share of each layer as the global route stage
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.10
global_route -start_incremental

# Mend the tree's far branches and slow clock pins on the extracted wires, ahead of timing repair
# A leaf buffer at 0.69 ns of input slew at ss ends on time; the far ones were at 1.20 ns and more.
# Lateness is judged on the registers of port paths only, as sign-off judges it.
clone_far_clock_drivers {core_clk ahb_hclk} 0.9 0.4 [port_registers {scan_en test_mode}]
isolate_slow_clock_pins {core_clk ahb_hclk} 0.22 sky130_fd_sc_hd__clkbuf_8

# Upsize the drivers of the nets that miss slew or capacitance, then buffer what sizing left
# The margins leave room for the diodes that the antenna rounds add to rerouted nets.
set dont_use_names [read_lines $dont_use_file]
upsize_miss_drivers $reports/repair_${round}_sizing_electrical.txt $dont_use_names repair
set before_design [instance_names]
repair_design -slew_margin 20 -cap_margin 15

# Repair setup at the slow corner in the functional mode, as sign-off times it, by sizing and pin swaps alone
# Nets that the round changes are timed on the Liberty's wire load until they are routed and extracted, so a new
# buffer or a cloned gate could stand far from where its wires will run; in the kit-update ECO's run u2 a cloned
# gate placed 435 um from its inputs cost 2.3 ns once extracted.
read_mode 0
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_gate_cloning -skip_buffering -skip_buffer_removal

# Repair hold at all three corners with scan and test free, so that the shift paths are repaired too
read_mode 1
set before_hold [instance_names]
repair_timing -hold -hold_margin 0.05 -allow_setup_violations
patch_hold sky130_fd_sc_hd__clkdlybuf4s25_2 0.6 repair
place_new_buffers $before_design $before_hold repair
legalize_changed $unchanged
check_placement -verbose

# Count what changed against the routed database
set added 0
set resized 0
set moved 0
dict for {name signature} $unchanged {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} continue
  lassign $signature master
  if {$master ne [[$inst getMaster] getName]} { incr resized }
  if {[lrange $signature 1 end] ne [$inst getLocation]} { incr moved }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $unchanged [$inst getName]]} { incr added }
}

# Remove the wires of every net whose pins changed or moved, and of the nets on cells whose pins an earlier attempt
# of this round found without access point, and route them again
set rerouted [unroute_changed_nets $before]
unroute_cell_nets [access_cells $access]
puts "repair: round $round, $added cells added, $resized resized, $moved moved, $rerouted nets to route again"
write_text $reports/repair_${round}_changes.txt [join [list "cells_added $added" "cells_resized $resized" \
  "cells_moved $moved" "nets_rerouted $rerouted"] \n]
global_route -end_incremental -congestion_report_file $reports/repair_${round}_congestion.rpt

set route_args [list -droute_end_iter 64 -verbose 1 -output_drc $reports/repair_${round}_drc.rpt -drc_report_iter_step 10]
# Route the changed nets, then up to three antenna rounds
route_kept_wires $route_args $access 3 $reports/repair_${round}_status.txt repair
if {![design_is_routed -verbose]} { error "repair: some nets are not routed" }
global_connect
save_stage 5_repair_$round
write_text $reports/repair_${round}_status.txt routed
