# Steps of an ECO round on a routed database
#
# Used by the kit-update ECO and the power ECO. A round reads the database with the parasitics of an earlier
# extraction, edits and repairs, legalizes the new and resized cells around locked unchanged ones, routes the nets
# whose pins changed or moved (flow/lib/kept_wires.tcl, flow/lib/route_access.tcl), fills and writes.

# Read the technology, the cells and every sign-off corner, the typical one with its own copy of the SRAM's view
# OpenSTA binds a library to one corner, so the typical corner reads a third copy under its own library name.
proc read_eco_corners {views_dir tag} {
  global sram_lib sram tech_lef cell_lef sram_lef slow_lib fast_lib cell_lib_dir
  set channel [open $sram_lib r]
  set text [read $channel]
  close $channel
  if {[regsub {library\s*\(\s*(\w+)\s*\)} $text {library (\1_third)} text] != 1} {
    error "$tag: no library name in $sram_lib"
  }
  write_text $views_dir/$sram.third.lib $text
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  define_corners ss tt ff
  foreach {corner cell_lib macro_lib} [list \
      ss $slow_lib $sram_lib \
      tt $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib $views_dir/$sram.third.lib \
      ff $fast_lib [file rootname $sram_lib].second.lib] {
    read_liberty -corner $corner $cell_lib
    read_liberty -corner $corner $macro_lib
  }
}

# Read each corner's parasitics, each extracted in a session of its own, and the functional constraints
proc read_eco_parasitics {spef_dir tag} {
  global func_sdc
  foreach {corner name} {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95} {
    if {![file readable $spef_dir/$name.spef]} { error "$tag: no parasitics $spef_dir/$name.spef" }
    read_spef -corner $corner $spef_dir/$name.spef
  }
  set ::clock_tree_built 1
  read_constraints $func_sdc
  set_propagated_clock [all_clocks]
}

# Write setup and hold at every corner, and the electrical misses
proc report_eco_timing {stage tag} {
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
  puts "$tag: $stage\n  [join $lines "\n  "]"
}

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

# Each cell's master, placement, orientation and status
proc cell_records {} {
  set records [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set records [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $records
}

# Repair hold at every corner with scan and test free, so that the shift paths are repaired too, and return the
# cells that stood ahead of it
# The case analysis of the first reading outlasts a second reading of the SDC, so it is removed first. Each
# endpoint that hold repair leaves then gets a delay buffer on its own pin, where setup has room: the ECO on run
# g2g's database (run u5) ended with hold 0.055 ns short at tt and 0.025 ns at ff on two endpoints that
# repair_timing had given up on.
proc repair_eco_hold {tag} {
  global func_sdc
  set before_hold [dict create]
  foreach inst [[ord::get_db_block] getInsts] { dict set before_hold [$inst getName] 1 }
  unset_case_analysis [get_ports {scan_en test_mode}]
  set ::flow_free_test 1
  read_constraints $func_sdc
  repair_timing -hold -hold_margin 0.05 -allow_setup_violations
  patch_hold sky130_fd_sc_hd__clkdlybuf4s25_2 0.6 $tag
  return $before_hold
}

# Legalize new and resized cells around the unchanged ones, which stay locked
# Tie cells stay free for their placement padding: in the ECO on run g2g's database, five SRAM tie cells that the
# repair stage had legalized with every cell free failed the padding check against locked neighbours (DPL-0033).
proc legalize_around {start tag} {
  global tie_cell
  set block [ord::get_db_block]
  set locked 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name] || [lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} continue
    if {[[$inst getMaster] getName] eq $tie_cell} continue
    $inst setPlacementStatus LOCKED
    incr locked
  }
  puts "$tag: $locked unchanged instances locked"
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus [lindex [dict get $start $name] 3]
    }
  }
  check_placement -verbose
}

# Count the cells added, removed, resized and moved against the round's start, and name every cell that
# legalization moved by more than 10 um
proc count_changes {start tag} {
  set block [ord::get_db_block]
  set added 0
  set resized 0
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
      incr added
      continue
    }
    lassign [dict get $start $name] master location orient
    if {$master ne [[$inst getMaster] getName]} { incr resized }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} { incr moved }
  }
  set removed [expr {[dict size $start] + $added - [llength [$block getInsts]]}]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} continue
    lassign [lindex [dict get $start $name] 1] x y
    lassign [$inst getLocation] new_x new_y
    set distance [expr {(abs($x - $new_x) + abs($y - $new_y)) / 1000.0}]
    if {$distance > 10} { puts [format "$tag: %s moved %.1f um" $name $distance] }
  }
  puts "$tag: $added cells added, $removed removed, $resized resized, $moved moved"
  return [list $added $removed $resized $moved]
}

# Remove the wires of every net whose pins changed or moved, route those nets again with the antenna rounds, and
# return how many there were
# The wires of the nets on cells whose pins an earlier attempt found without access point (DRT-1231) go too; the
# make rule starts the round again after such an attempt, and its edits repeat exactly.
proc route_changed_nets {before tag} {
  global reports env
  set rerouted [unroute_changed_nets $before]
  puts "$tag: $rerouted nets to route again"
  set access $reports/access.txt
  unroute_cell_nets [access_cells $access]
  global_route -end_incremental -congestion_report_file $reports/congestion.rpt
  set route_args [list -droute_end_iter 64 -verbose 1 -output_drc $reports/route_drc.rpt -drc_report_iter_step 10]
  set antenna_rounds [expr {[info exists env(ECO_ANTENNA_ROUNDS)] ? $env(ECO_ANTENNA_ROUNDS) : 2}]
  route_kept_wires $route_args $access $antenna_rounds $reports/status.txt $tag
  check_antennas -report_file $reports/antennas.txt
  if {![design_is_routed -verbose]} { error "$tag: some nets are not routed" }
  return $rerouted
}

# Fill the free sites and connect the supplies
proc fill_and_connect {} {
  filler_placement [lmap size {8 4 2 1} {format sky130_fd_sc_hd__fill_%d $size}]
  check_placement -verbose
  global_connect
  check_supplies
}

# Write a round's database
proc write_eco_database {folder name tag} {
  write_db $folder/$name.odb.tmp
  file rename -force $folder/$name.odb.tmp $folder/$name.odb
  puts "$tag: wrote $name.odb"
}

# Write the final database, DEF and netlist before any extraction, which drops the router's patches, then stream
# the GDS from the kit's cell and SRAM layouts
proc write_eco_final {folder name tag} {
  global env root design platform tech_lef cell_lef sram_lef sram
  write_db $folder/$name.odb.tmp
  write_def $folder/$name.def
  write_verilog $folder/$name.v
  set kit_gds [list $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
    $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$sram.gds]
  exec $env(PYTHON_EXE) $root/flow/lib/stream_gds.py --design $design --def $folder/$name.def \
    --tech $platform/sky130hd.lyt --lef $tech_lef $cell_lef $sram_lef --gds {*}$kit_gds \
    --out $folder/$name.gds.tmp >@ stdout 2>@ stderr
  file rename -force $folder/$name.gds.tmp $folder/$name.gds
  file rename -force $folder/$name.odb.tmp $folder/$name.odb
  puts "$tag: wrote $name.odb, .def, .v and .gds"
}
