# qdm_slice repair on the routed database

source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/openroad.tcl
source $root/flow/lib/reports.tcl
source $root/flow/lib/extract.tcl
source $root/flow/lib/clock.tcl
source $root/flow/lib/clock_repair.tcl
open_stage $env(REPAIR_FROM) {slow typical fast}

# Read the functional constraints against the built tree, with scan and test left free
set ::flow_free_test 1
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
set_placement_padding -masters $tie_cell -left 1 -right 1

# Setup margin at ss, kept for the kit update, whose 10% more met1 to met3 capacitance cost 0.40 ns on the
# worst path of run f3
set setup_margin 0.4

# Record each signal net's pins and where their cells stand
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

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

# Delay each hold endpoint that repair_timing left, with a delay buffer on its own pin
# repair_timing -hold can give up on a few endpoints (RSZ-0064). The buffer goes only where setup has room for it.
proc patch_hold {cell setup_room} {
  set patched 0
  foreach path_end [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 200 -endpoint_path_count 1] {
    set pin [$path_end pin]
    if {[get_property $pin is_port]} continue
    if {[get_property $pin slack_max] < $setup_room} continue
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins [list $pin] \
      -buffer_name hold_patch -net_name hold_patch_net
    incr patched
  }
  puts "repair: $patched hold endpoints patched with $cell"
}

# Whether setup, hold at every corner, slew and capacitance are all met on the extracted wires
# Setup is judged in the functional mode as sign-off times it, hold with scan and test free.
proc timing_met {} {
  global flow_corners func_sdc
  unset ::flow_free_test
  read_constraints $func_sdc
  set met [expr {[sta::worst_slack -max -scene slow] >= 0.0}]
  set ::flow_free_test 1
  read_constraints $func_sdc
  foreach corner $flow_corners {
    if {[sta::worst_slack -min -scene $corner] < 0.0} { set met 0 }
  }
  tee -variable electrical -quiet {report_check_types -max_slew -max_capacitance -violators}
  if {[string trim $electrical] ne ""} { set met 0 }
  return $met
}

# One round of repair on the extracted wires of the last routed stage, saved for routing in a session of its own
# flow/qdm_slice/repair.sh runs the rounds: this script for the edits, repair_route.tcl for the route and its
# antenna rounds, and repair_report.tcl for the stage's database and reports.
set round $env(REPAIR_ROUND)
set stage $env(REPAIR_FROM)
time_extracted $stage
report_stage_timing repair_${round}_before
if {$round > 1 && [timing_met]} {
  write_text $reports/repair_${round}_status.txt met
  puts "repair: round $round, timing met on $stage"
  exit
}
set before [net_signatures]
set unchanged [cell_signatures]

# Reserve the same share of each layer as the global route stage
# In run g2's first round the incremental global route gave the same guides with and without these settings: its
# 3,215 changed nets got a third of their met3 guides and 40% of their met4 guides of the routed database either way.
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

# Repair slew and capacitance on the extracted wires, which global route parasitics underestimated
# The margins leave room for the diodes that the antenna rounds add to rerouted nets; in run g2
# the route stage's diodes, added after its last slew repair, left 2,382 pins over the slew limit at ss.
repair_design -slew_margin 20 -cap_margin 15

# Repair setup at the slow corner in the functional mode, as sign-off times it
# With scan_en free, the worst endpoints are scan enables behind hold buffers, which stopped the repair there.
unset ::flow_free_test
read_constraints $func_sdc
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Repair hold at all three corners with scan and test free again, so that the shift paths are repaired too
set ::flow_free_test 1
read_constraints $func_sdc
repair_timing -hold -hold_margin 0.05 -allow_setup_violations
patch_hold sky130_fd_sc_hd__clkdlybuf4s25_2 0.6
legalize_changed $unchanged
check_placement -verbose

# Remove the wires of every net whose pins changed or moved, for the route session to route them again
set rerouted 0
dict for {name pins} [net_signatures] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [[ord::get_db_block] findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "repair: round $round, $rerouted nets lose their wires"

global_route -end_incremental -congestion_report_file $reports/repair_${round}_congestion.rpt
save_stage 5_repair_${round}_edited
write_text $reports/repair_${round}_status.txt edited
