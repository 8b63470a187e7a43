# OpenROAD stage helpers

proc read_views {{corners {slow fast}}} {
  global tech_lef cell_lef sram_lef slow_lib fast_lib typical_lib sram_lib flow_corners
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef

  # Slow corner for setup and fast corner for hold, with the SRAM's typical view in each
  # The typical corner joins them where hold is repaired on extracted wires, since sign-off times it too.
  set flow_corners $corners
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner [set ${corner}_lib]
    read_liberty -corner $corner [file rootname $sram_lib][dict get {slow {} fast .second typical .third} $corner].lib
  }
}

# Settings that need a linked design
proc prepare_design {} {
  global dont_use_file layer_rc signal_layers clock_layers
  set_dont_use [get_lib_cells [read_lines $dont_use_file]]
  source $layer_rc
  if {[ord::db_has_core_rows]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
  }
}

proc open_stage {name {corners {slow fast}}} {
  global results threads
  set_thread_count $threads
  read_views $corners
  read_db $results/$name.odb
  prepare_design
  puts "flow: opened $name"
}

proc save_stage {name} {
  global results
  write_db $results/$name.odb.tmp
  file rename -force $results/$name.odb.tmp $results/$name.odb
  puts "flow: saved $name"
}

# Read an SDC and stop on any object that it names but the design lacks
proc read_constraints {sdc} {
  tee -variable output -quiet [list read_sdc $sdc]
  puts $output
  set misses [regexp -all -line -inline {^.*(not found|matches nothing|no objects|cannot find).*$} $output]
  if {[llength $misses]} {
    error "flow: [file tail $sdc] names objects that the design lacks:\n[join $misses \n]"
  }
  puts "flow: read [file tail $sdc]"
}

# Stop on endpoints, inputs or outputs that no constraint reaches
# Asynchronous inputs carry a set_max_delay instead of an input delay, so they are the only names let through.
proc check_constraints {report asynchronous_inputs} {
  tee -variable inputs -quiet {check_setup -verbose -no_input_delay}
  tee -variable others -quiet {
    check_setup -verbose -unconstrained_endpoints -no_output_delay -no_clock -multiple_clock -generated_clocks -loops
  }
  set untimed {}
  foreach line [split $inputs \n] {
    set line [string trim $line]
    if {$line eq "" || [string match Warning:* $line] || $line in $asynchronous_inputs} continue
    lappend untimed $line
  }
  write_text $report "$inputs\n$others"
  if {[llength $untimed] || [string trim $others] ne ""} {
    puts "$inputs\n$others"
    error "flow: the constraints leave part of the design untimed, see $report"
  }
  puts "flow: every endpoint is constrained"
}

# Stop on a macro that is unplaced, off the grid, outside the core or overlapping another
proc check_macros {expected_count} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![$inst isPlaced]} { error "flow: macro $name is not placed" }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$x0 % $grid || $y0 % $grid} { error "flow: macro $name is off the manufacturing grid" }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      error "flow: macro $name lies outside the core"
    }
    foreach other $boxes {
      lassign $other other_name a0 b0 a1 b1
      if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} { error "flow: macros $name and $other_name overlap" }
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
  }
  if {[llength $boxes] != $expected_count} {
    error "flow: [llength $boxes] macros placed, $expected_count expected"
  }
  puts "flow: $expected_count macros placed legally"
}

# Stop on a supply pin that is not on VDD or VSS, or a supply net that check_power_grid rejects
proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        if {$open < 10} { puts "flow: [$inst getName]/[[$iterm getMTerm] getName] is not on $expected" }
        incr open
      }
    }
  }
  if {$open} { error "flow: $open supply pins are not connected" }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      error "flow: supply net $net fails check_power_grid: $message"
    }
  }
  puts "flow: every supply pin reaches VDD or VSS"
}

# Utilization as sign-off counts it: cells, taps and macros over the core
proc utilization {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
  return [expr {$area / $core_area}]
}

# Summarize the worst setup paths: slack, start, end, logic depth and the cells on the way
proc report_path_summary {report count} {
  set lines {}
  set path_ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  foreach path_end [lrange $path_ends 0 [expr {$count - 1}]] {
    set pins [[$path_end path] pins]
    set cells {}
    set depth 0
    foreach pin $pins {
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
      incr depth
      dict incr cells [regsub {^sky130_fd_sc_hd__} [get_property [get_cells -of_objects $pin] ref_name] {}]
    }
    set types [lmap {name number} [lsort -stride 2 -index 1 -integer -decreasing $cells] {format "%s x%d" $name $number}]
    lappend lines [format "%8.3f  %s -> %s  depth %d  %s" [expr {[$path_end slack] * 1e9}] \
      [get_full_name [[[$path_end path] start_path] pin]] [get_full_name [$path_end pin]] $depth [join [lrange $types 0 5] ", "]]
  }
  write_text $report "slack_ns  start -> end  cells on the path (including the launching flop), most used types\n[join $lines \n]"
}
