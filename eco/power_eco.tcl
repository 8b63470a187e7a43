# Power ECO on the handed-over database: state store clock gating
# Round 1 gates the sixteen macro clock pins of the kit-update ECO's database and repairs what that costs, on its
# parasitics. Round 2 repairs round 1's database on its own extraction with the updated rules.

source [file join [file dirname [info script]] .. flow qdm_slice setup.tcl]
source $root/flow/lib/openroad.tcl
source $root/flow/lib/route_access.tcl
source $root/flow/lib/kept_wires.tcl
set power_build $build/qdm_slice_power
set kit_update $build/kit_update
set round [expr {[info exists env(ECO_ROUND)] ? $env(ECO_ROUND) : 1}]
switch $round {
  1 { lassign [list $build/qdm_slice_eco/kit_eco.odb $build/qdm_slice_eco/timing power_eco_1] source_db spef_dir output }
  2 { lassign [list $power_build/power_eco_1.odb $power_build/round_1 power_eco] source_db spef_dir output }
  default { error "power_eco: ECO_ROUND is $round, not 1 or 2" }
}
set reports $power_build/reports/round_$round
file mkdir $reports $power_build/views
set_thread_count 8
puts "power_eco: round $round on [file tail $source_db], parasitics of [file tail $spef_dir]"

# Read every corner, the typical one with its own copy of the SRAM's typical view
set channel [open $sram_lib r]
set text [read $channel]
close $channel
if {[regsub {library\s*\(\s*(\w+)\s*\)} $text {library (\1_third)} text] != 1} {
  error "power_eco: no library name in $sram_lib"
}
write_text $power_build/views/$sram.third.lib $text
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
define_corners ss tt ff
foreach {corner cell_lib macro_lib} [list \
    ss $slow_lib $sram_lib \
    tt $typical_lib $power_build/views/$sram.third.lib \
    ff $fast_lib [file rootname $sram_lib].second.lib] {
  read_liberty -corner $corner $cell_lib
  read_liberty -corner $corner $macro_lib
}
read_db $source_db
set block [ord::get_db_block]
puts "power_eco: read [file tail $source_db], [llength [$block getInsts]] instances"

# Keep the flow's and the kit update's banned cells out, and time estimated wires with the updated layer RC
set banned [read_lines $kit_update/dont_use.txt]
set dont_use_names [lsort -unique [concat [read_lines $dont_use_file] $banned]]
set_dont_use [get_lib_cells $dont_use_names]
source $kit_update/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_cell -left 1 -right 1

# Read the parasitics that the updated rules give, each extracted in a session of its own
foreach {corner name} {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95} {
  if {![file readable $spef_dir/$name.spef]} { error "power_eco: no parasitics $spef_dir/$name.spef" }
  read_spef -corner $corner $spef_dir/$name.spef
}
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]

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
  puts "power_eco: $stage\n  [join $lines "\n  "]"
}

# Write the gating check of every port gate at ss, and the worst hold of each macro's inputs at every corner
proc report_gates {stage} {
  global reports
  set lines [list "# pin setup_slack_ss_ns"]
  set gate_pins [get_pins -quiet {u_state_store.g_macro*.u_port*_gate.u_cell/GATE}]
  if {[llength $gate_pins] != 16} { error "power_eco: [llength $gate_pins] port gates, 16 expected" }
  foreach pin $gate_pins {
    set path [find_timing_paths -path_delay max -to $pin -scenes ss]
    if {![llength $path]} { error "power_eco: no timed path to [get_full_name $pin]" }
    lappend lines [format "%s %.3f" [get_full_name $pin] [get_property [lindex $path 0] slack]]
  }
  lappend lines "# macro corner hold_slack_ns"
  foreach corner {ss tt ff} {
    foreach macro [get_cells {u_state_store.g_macro*.u_sram.u_macro}] {
      set path [find_timing_paths -path_delay min -to [get_pins -of_objects $macro -filter "direction == input"] -scenes $corner]
      if {![llength $path]} { error "power_eco: no timed path into [get_full_name $macro]" }
      lappend lines [format "%s %s %.3f" [get_full_name $macro] $corner [get_property [lindex $path 0] slack]]
    }
  }
  write_text $reports/${stage}_gates.txt [join $lines \n]
  report_checks -path_delay max -to [get_pins {u_state_store.g_macro*.u_port*_gate.u_cell/GATE}] -scenes ss \
    -group_path_count 16 -endpoint_path_count 1 -format full_clock_expanded -fields {capacitance slew fanout net} \
    -digits 3 > $reports/${stage}_gating_paths.txt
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

proc find_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "power_eco: no instance $name" }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "power_eco: [$inst getName]/$pin is not connected" }
  return $net
}

proc new_instance {master name location} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} { error "power_eco: cannot create $name ($master)" }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc connect_pin_net {inst pin net} {
  [$inst findITerm $pin] connect $net
}

# Copy the buffer tree below a net for a twin net, cell for cell and place for place, and return a dictionary from
# each net of the tree to its twin
proc copy_buffer_tree {net twin prefix} {
  set twins [dict create [$net getName] [$twin getName]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isInputSignal] || ![regexp {__(clk)?buf_\d+$} [$master getName]]} continue
    set copy [new_instance [$master getName] ${prefix}_[$inst getName] [$inst getLocation]]
    set output [pin_net $inst X]
    set copy_net [odb::dbNet_create [ord::get_db_block] ${prefix}_[$output getName]]
    connect_pin_net $copy A $twin
    connect_pin_net $copy X $copy_net
    set twins [dict merge $twins [copy_buffer_tree $output $copy_net $prefix]]
  }
  return $twins
}

if {$round == 1} {
  # Copy the write select one edge later, in the scan chain right behind the select's register
  # The copy's enable keeps port 0 clocked for the edge after its last write. Its name is the one that synthesis
  # of the patched RTL gives the register.
  set select [find_instance {u_state_store.g_macro\[0\].u_sram.csb0$_DFF_PN1_}]
  set select_net [pin_net $select Q]
  set successors [lmap iterm [$select_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { set iterm } else continue
  }]
  if {[llength $successors] != 1} { error "power_eco: [llength $successors] scan successors of [$select getName]" }
  set last_net [odb::dbNet_create $block u_state_store.write_select_last_n]
  set last [new_instance sky130_fd_sc_hd__sdfstp_1 {u_state_store.write_select_last_n$_DFF_PN1_} [$select getLocation]]
  foreach pin {CLK SET_B SCE} { connect_pin_net $last $pin [pin_net $select $pin] }
  connect_pin_net $last D $select_net
  connect_pin_net $last SCD $select_net
  connect_pin_net $last Q $last_net
  set successor [lindex $successors 0]
  $successor disconnect
  $successor connect $last_net
  puts "power_eco: [$last getName] follows [$select getName] in its chain, ahead of [[$successor getInst] getName]"

  # Drive the copy to the eight macros through a copy of the select's own buffer tree
  # A single register driving the eight enables across the die misses the slew limit once extracted, while the
  # session times the new net on the Liberty's wire load and repair_design sees nothing to mend.
  set last_twins [copy_buffer_tree $select_net $last_net write_select_last]
  puts "power_eco: [expr {[dict size $last_twins] - 1}] buffers copied from the select's tree"

  # Write the chain report of the new netlist, with the copy behind the select's register
  set chains {}
  set chains_lines {}
  set inserted 0
  foreach line [read_lines $results/reports/scan_chains.txt] {
    if {[regexp {^chain (\d+) (\S+) (\d+) (.*)$} $line -> number clock length rest]} {
      lappend chains [list $number $clock $length $rest]
      lappend chains_lines {}
      continue
    }
    lset chains_lines end [concat [lindex $chains_lines end] [list $line]]
    if {[string trim $line] eq {u_state_store.g_macro\[0\].u_sram.csb0$_DFF_PN1_}} {
      lset chains_lines end [concat [lindex $chains_lines end] [list {  u_state_store.write_select_last_n$_DFF_PN1_}]]
      lset chains end 2 [expr {[lindex $chains end 2] + 1}]
      incr inserted
    }
  }
  if {$inserted != 1} { error "power_eco: the select's register stands $inserted times in the chain report" }
  set text {}
  foreach chain $chains lines $chains_lines {
    lappend text "chain [join $chain " "]" {*}$lines
  }
  file mkdir $power_build/reports
  write_text $power_build/reports/scan_chains.txt [join $text \n]

  # Gate each macro clock pin in place of the clock buffer beside it
  # Where a leaf buffer of the tree drives the pin with other sinks, the gate goes on a net of its own beside the pin.
  # Port 1's enable is its select or the capture gate's enable (the capture register or reset). Port 0's is its
  # select, the copy of the select, or reset.
  set gates 0
  foreach macro [lsort [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]] {
    set prefix [regsub {\.u_sram\.u_macro$} [$macro getName] ""]
    set capture_gate [find_instance $prefix.u_capture_gate.u_cell]
    set scan_net [pin_net $capture_gate SCE]
    set reset_net [pin_net [find_instance [string cat $prefix {.u_sram.din0\[0\]$_DFF_PN0_}]] RESET_B]
    foreach port {0 1} {
      set clock_pin [$macro findITerm clk$port]
      set clock_net [$clock_pin getNet]
      set driver ""
      foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq ""} { error "power_eco: [$macro getName]/clk$port has no driver" }
      if {[string match clock_macro* [$driver getName]] && [llength [$clock_net getITerms]] == 2} {
        set location [$driver getLocation]
        set tree_net [pin_net $driver A]
        puts "power_eco: $prefix clk$port, gate in place of [$driver getName] ([[$driver getMaster] getName])"
        odb::dbInst_destroy $driver
        set gated_net $clock_net
      } else {
        lassign [pin_location $clock_pin] x y
        set location [list $x [expr {$y < [lindex [$macro getLocation] 1] + 200000 ? $y - 10000 : $y + 10000}]]
        set tree_net $clock_net
        $clock_pin disconnect
        set gated_net [odb::dbNet_create $block $prefix.port${port}_clock]
        $clock_pin connect $gated_net
        puts "power_eco: $prefix clk$port, gate on a net of its own below [$driver getName] ([[$driver getMaster] getName])"
      }
      $gated_net setSigType CLOCK
      set gate [new_instance sky130_fd_sc_hd__sdlclkp_4 $prefix.u_port${port}_gate.u_cell $location]
      set enable_net [odb::dbNet_create $block $prefix.u_port${port}_gate.enable]
      connect_pin_net $gate CLK $tree_net
      connect_pin_net $gate GATE $enable_net
      connect_pin_net $gate SCE $scan_net
      connect_pin_net $gate GCLK $gated_net
      if {$port == 0} {
        set enable [new_instance sky130_fd_sc_hd__nand3_2 ${prefix}.port0_enable $location]
        set select_pin_net [pin_net $macro csb0]
        if {![dict exists $last_twins [$select_pin_net getName]]} {
          error "power_eco: [$macro getName]/csb0 is not below the select's buffer tree"
        }
        connect_pin_net $enable A $select_pin_net
        connect_pin_net $enable B [$block findNet [dict get $last_twins [$select_pin_net getName]]]
        connect_pin_net $enable C $reset_net
      } else {
        set enable [new_instance sky130_fd_sc_hd__nand2b_2 ${prefix}.port1_enable $location]
        connect_pin_net $enable A_N [pin_net $capture_gate GATE]
        connect_pin_net $enable B [pin_net $macro csb1]
      }
      connect_pin_net $enable Y $enable_net
      incr gates
    }
  }
  if {$gates != 16} { error "power_eco: $gates macro clock pins gated, 16 expected" }
  puts "power_eco: $gates macro clock pins gated"
}
report_eco_timing edits
report_gates edits
set after_edits [instance_names]

# Buffer the new nets that miss slew, capacitance or fanout, then repair setup with scan and test held off
# Pins are not swapped and gates not cloned, since a new pin may have no node in the read parasitics (see the
# kit-update ECO's record).
repair_design -slew_margin 5 -cap_margin 5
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
patch_hold sky130_fd_sc_hd__clkdlybuf4s25_2 0.6 power_eco

# Put each hold buffer beside its load, and each buffer of repair_design beside its driver
place_new_buffers $after_edits $before_hold power_eco

# Legalize new and resized cells around the unchanged ones, which stay locked
set locked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $frozen $name] || [lindex [dict get $frozen $name] 0] ne [[$inst getMaster] getName]} continue
  if {[[$inst getMaster] getName] eq $tie_cell} continue
  $inst setPlacementStatus LOCKED
  incr locked
}
puts "power_eco: $locked unchanged instances locked"
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $frozen $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $frozen $name] 3]
  }
}
check_placement -verbose

# Count what changed against the round's start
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
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $frozen $name]} continue
  lassign [lindex [dict get $frozen $name] 1] x y
  lassign [$inst getLocation] new_x new_y
  set distance [expr {(abs($x - $new_x) + abs($y - $new_y)) / 1000.0}]
  if {$distance > 10} { puts [format "power_eco: %s moved %.1f um" $name $distance] }
}
puts "power_eco: $added cells added, $removed removed, $resized resized, $moved moved"
report_eco_timing placed
report_gates placed

# Remove the wires of every net whose pins changed or moved, and route those nets again
set rerouted [unroute_changed_nets $before]
puts "power_eco: $rerouted nets to route again"
set access $reports/access.txt
unroute_cell_nets [access_cells $access]
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
set route_args [list -droute_end_iter 64 -verbose 1 -output_drc $reports/route_drc.rpt -drc_report_iter_step 10]

# Route the changed nets, then the antenna rounds
set antenna_rounds [expr {[info exists env(ECO_ANTENNA_ROUNDS)] ? $env(ECO_ANTENNA_ROUNDS) : 2}]
route_kept_wires $route_args $access $antenna_rounds $reports/status.txt power_eco
check_antennas -report_file $reports/antennas.txt
if {![design_is_routed -verbose]} { error "power_eco: some nets are not routed" }

# Fill the free sites and connect the supplies
filler_placement [lmap size {8 4 2 1} {format sky130_fd_sc_hd__fill_%d $size}]
check_placement -verbose
global_connect
check_supplies

# Write the round's changes, then its database; round 1's database goes to extraction and to round 2
write_text $reports/changes.txt [join [list "round $round" "cells_added $added" "cells_removed $removed" \
  "cells_resized $resized" "cells_moved $moved" "nets_rerouted $rerouted"] \n]
if {$round == 1} {
  write_db $power_build/$output.odb.tmp
  file rename -force $power_build/$output.odb.tmp $power_build/$output.odb
  puts "power_eco: wrote $output.odb"
  exit
}

# Write the database, DEF and netlist before any extraction, which drops the router's patches
write_db $power_build/power_eco.odb.tmp
write_def $power_build/power_eco.def
write_verilog $power_build/power_eco.v

# Stream the GDS from the kit's cell and SRAM layouts
set kit_gds [list $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
  $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$sram.gds]
exec $env(PYTHON_EXE) $root/flow/lib/stream_gds.py --design $design --def $power_build/power_eco.def \
  --tech $platform/sky130hd.lyt --lef $tech_lef $cell_lef $sram_lef --gds {*}$kit_gds \
  --out $power_build/power_eco.gds.tmp >@ stdout 2>@ stderr
file rename -force $power_build/power_eco.gds.tmp $power_build/power_eco.gds
file rename -force $power_build/power_eco.odb.tmp $power_build/power_eco.odb
puts "power_eco: wrote power_eco.odb, .def, .v and .gds"
