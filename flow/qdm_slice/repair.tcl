# qdm_slice timing and antenna ECO on the routed database

source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/openroad.tcl
source $root/flow/lib/reports.tcl
source $root/flow/lib/extract.tcl
open_stage 5_route

# Read the functional constraints against the built tree, with scan and test left free
set ::flow_free_test 1
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
set_placement_padding -masters $tie_cell -left 1 -right 1

# Time the routed wires as sign-off extracts them, extracted in a session of its own
exec env EXTRACT_STAGE=5_route openroad -no_init -no_splash -exit $root/flow/qdm_slice/extract.tcl >@ stdout 2>@ stderr
read_corners 5_route
report_stage_timing eco_before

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
set before [net_signatures]
global_route -start_incremental

# Buffer each SRAM input that still breaks the antenna rule, beside its pin
# Diodes did not clear these nets in three rounds, because one long met4 wire ends on the macro pin.
check_antennas -report_file $reports/eco_antennas_before.txt
set channel [open $reports/eco_antennas_before.txt r]
set antenna_nets {}
foreach {line name} [regexp -all -inline -line {^Net: (\S+)} [read $channel]] {
  if {$name ni $antenna_nets} { lappend antenna_nets $name }
}
close $channel
set units [[ord::get_db_block] getDbUnitsPerMicron]
set antenna_buffers 0
foreach name $antenna_nets {
  set net [[ord::get_db_block] findNet $name]
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock] || ![$iterm isInputSignal]} continue
    set box [$iterm getBBox]
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets $name] -load_pins $pin \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]] \
      -buffer_name antenna_buffer -net_name antenna_net
    incr antenna_buffers
  }
}
puts "eco: $antenna_buffers antenna buffers at SRAM inputs"

# Repair slew and capacitance on the extracted wires, which global route parasitics underestimated
repair_design

# Repair setup at the slow corner in the functional mode, as sign-off times it
# With scan_en free, the worst endpoints are scan enables behind hold buffers, which stopped the repair there.
unset ::flow_free_test
read_constraints $func_sdc
repair_timing -setup -setup_margin 0.05 -repair_tns 100

# Repair hold at both corners with scan and test free again, so that the shift paths are repaired too
set ::flow_free_test 1
read_constraints $func_sdc
repair_timing -hold -hold_margin 0.05 -allow_setup_violations
detailed_placement
check_placement -verbose

# Remove the wires of every net whose pins changed or moved, and route those nets again
set rerouted 0
dict for {name pins} [net_signatures] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [[ord::get_db_block] findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: $rerouted nets lose their wires"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

set route_args [list -droute_end_iter 64 -verbose 1 -output_drc $reports/eco_drc.rpt -drc_report_iter_step 10]
detailed_route {*}$route_args

# Repair the antennas of the rerouted nets
for {set round 1} {$round <= 2 && [check_antennas]} {incr round} {
  puts "eco: antenna round $round"
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/eco_antennas.txt
if {![design_is_routed -verbose]} { error "eco: some nets are not routed" }
global_connect
check_supplies

save_stage 5_eco

# Report timing on the new wires
extract_corners 5_eco
read_corners 5_eco
report_stage_timing eco

# Report the functional mode alone, as sign-off times it
report_functional_timing eco
