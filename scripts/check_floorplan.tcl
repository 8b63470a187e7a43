# Floorplan and scan targets

# Usage: openroad -exit scripts/check_floorplan.tcl, with CHECK_STAGE set to
# floorplan (starting utilization, outline, macros, keep-outs, pins, layers) or
# placed (the same plus scan flops and chains), and CHECK_DB naming the database.

set root [file normalize [file join [file dirname [info script]] ..]]
set stage $::env(CHECK_STAGE)
set path $::env(CHECK_DB)
set failures 0

proc fail {what} {
  global failures
  puts "check_floorplan: FAIL $what"
  incr failures
}

proc pass {what} {
  puts "check_floorplan: ok   $what"
}

proc expect {condition what} {
  if {[uplevel 1 [list expr $condition]]} { pass $what } else { fail $what }
}

if {$stage ni {floorplan placed}} { error "check_floorplan: CHECK_STAGE must be floorplan or placed" }
if {![file readable $path]} { error "check_floorplan: cannot read $path" }
puts "check_floorplan: $stage checks on $path"

# Read the database and the kit views it was made with
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $root/build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_db $path
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} { return [expr {$value / $::units}] }

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_xmin [um [$core xMin]]
set core_ymin [um [$core yMin]]
set core_xmax [um [$core xMax]]
set core_ymax [um [$core yMax]]

# Outline: 3:2 die, 20 um margin for pins
expect {abs($die_width / $die_height - 1.5) < 0.005} [format "die %.2f x %.2f um is 3:2" $die_width $die_height]
set margins [list $core_xmin $core_ymin [expr {$die_width - $core_xmax}] [expr {$die_height - $core_ymax}]]
expect {[tcl::mathfunc::min {*}$margins] >= 20.0} [format "core margins %s um are at least 20 um" [lmap m $margins {format %.2f $m}]]

# Utilization as sign-off counts it: cells, taps and macros over the core
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_SPACER}} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / (($core_xmax - $core_xmin) * ($core_ymax - $core_ymin))}]
if {$stage eq "floorplan"} {
  expect {abs($utilization - 46.0) <= 0.3} [format "starting utilization %.2f%% is 46%%" $utilization]
} else {
  puts [format "check_floorplan: note placed utilization %.2f%%" $utilization]
}

# Macros: two rows of four, south R0 and north MX, port 1 toward the center band
expect {[llength $macros] == 8} "[llength $macros] macros, 8 expected"
set south {}
set north {}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} { fail "[$inst getName] is not the state store SRAM" }
  set box [$inst getBBox]
  set entry [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient] [$inst getName]]
  if {[um [$box yMin]] < ($core_ymin + $core_ymax) / 2} { lappend south $entry } else { lappend north $entry }
}
set south [lsort -real -index 0 $south]
set north [lsort -real -index 0 $north]
expect {[llength $south] == 4 && [llength $north] == 4} "four macros in each row"
foreach row {south north} orient {R0 MX} {
  set entries [set $row]
  if {[llength $entries] != 4} continue
  expect {[llength [lsort -unique [lmap e $entries {lindex $e 1}]]] == 1} "$row row macros share one y"
  expect {[lsort -unique [lmap e $entries {lindex $e 4}]] eq $orient} "$row row orientation is $orient"
  set west_end [expr {[lindex $entries 0 0] - $core_xmin}]
  set east_end [expr {$core_xmax - [lindex $entries 3 2]}]
  expect {$west_end >= 20.0 && $east_end >= 20.0} [format "$row row end channels %.2f and %.2f um are at least 20 um" $west_end $east_end]
  set channels {}
  for {set i 0} {$i < 3} {incr i} { lappend channels [expr {[lindex $entries [expr {$i + 1}] 0] - [lindex $entries $i 2]}] }
  set narrowest [tcl::mathfunc::min {*}$channels]
  set widest [tcl::mathfunc::max {*}$channels]
  expect {$narrowest >= 40.0 && $widest <= 60.0 && $widest - $narrowest <= 0.5} \
    [format "$row row channels %s um are equal and within 40 to 60 um" [lmap c $channels {format %.2f $c}]]
}
if {[llength $south] == 4 && [llength $north] == 4} {
  set south_gap [expr {[lindex $south 0 1] - $core_ymin}]
  set north_gap [expr {$core_ymax - [lindex $north 0 3]}]
  expect {abs($south_gap - 160.0) <= 10.0} [format "south row %.2f um above the core edge (about 160)" $south_gap]
  expect {abs($north_gap - 100.0) <= 10.0} [format "north row %.2f um below the core edge (about 100)" $north_gap]
  expect {[lmap e $south {lindex $e 0}] eq [lmap e $north {lindex $e 0}]} "macro columns line up between the rows"
  set band_bottom [lindex $south 0 3]
  set band_top [lindex $north 0 1]
}

# Keep-outs: a soft blockage over each channel between neighbours
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$blockage isSoft]]
}
foreach row {south north} {
  set entries [set $row]
  for {set i 0} {$i < [llength $entries] - 1} {incr i} {
    set left [lindex $entries $i]
    set right [lindex $entries [expr {$i + 1}]]
    set covered 0
    foreach b $blockages {
      lassign $b bx0 by0 bx1 by1 soft
      if {$bx0 <= [lindex $left 2] + 0.01 && $bx1 >= [lindex $right 0] - 0.01
          && $by0 <= [lindex $left 1] + 0.01 && $by1 >= [lindex $left 3] - 0.01} { set covered 1 }
    }
    expect {$covered} "$row channel $i has a placement blockage"
  }
}

# Keep-outs: no standard cell within the halo of a macro
set halo_x 5.0
set halo_y 10.0
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  foreach entry [concat $south $north] {
    lassign $entry mx0 my0 mx1 my1
    if {[um [$box xMax]] > $mx0 - $halo_x && [um [$box xMin]] < $mx1 + $halo_x
        && [um [$box yMax]] > $my0 - $halo_y && [um [$box yMin]] < $my1 + $halo_y} {
      incr intruders
      if {$intruders <= 5} { puts "check_floorplan: [$inst getName] is inside the halo of [lindex $entry 5]" }
    }
  }
}
expect {$intruders == 0} "$intruders standard cells inside a macro halo"

# Pins: edge by interface, layers met1 to met4
set wrong_edge {}
set wrong_layer {}
set outside_band {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  switch -glob -- $name {
    rs_* - core_clk - core_rst_n { set edge west }
    fec_* { set edge east }
    ahb_* - scan_* - test_mode { set edge south }
    default { set edge none }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} { lappend wrong_edge $name; continue }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {met1 met2 met3 met4}} { lappend wrong_layer "$name:$layer" }
      set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
      set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
      set actual [expr {[um [$box xMin]] < 0.01 ? "west" : [um [$box xMax]] > $die_width - 0.01 ? "east"
        : [um [$box yMin]] < 0.01 ? "south" : [um [$box yMax]] > $die_height - 0.01 ? "north" : "inside"}]
      if {$actual ne $edge} { lappend wrong_edge "$name:$actual" }
      if {$edge in {west east} && [info exists band_bottom] && ($y < $band_bottom || $y > $band_top)} { lappend outside_band $name }
    }
  }
}
expect {[llength $wrong_edge] == 0} "every port on its interface's edge [lrange $wrong_edge 0 5]"
expect {[llength $wrong_layer] == 0} "every pin on met1 to met4 [lrange $wrong_layer 0 5]"
expect {[llength $outside_band] == 0} "west and east pins within the center band [lrange $outside_band 0 5]"

# Flow settings: signal and clock routing below met5
set settings [read [open $root/flow/qdm_slice/setup.tcl]]
foreach key {signal_layers clock_layers} {
  if {![regexp "set $key met(\\d)-met(\\d)" $settings -> low high]} {
    fail "setup.tcl has no $key setting"
  } else {
    expect {$low >= 1 && $high <= 4} "flow setting $key is met$low-met$high"
  }
}

# Scan: every flop a scan flop, eight chains by domain, no synchronizer first stage at an end
if {$stage eq "placed"} {
  set flops {}
  set plain {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__s?e?df} $master]} {
      if {[string match sky130_fd_sc_hd__sdf* $master] || [string match sky130_fd_sc_hd__sedf* $master]} {
        dict set flops $inst 0
      } else {
        lappend plain [$inst getName]
      }
    }
  }
  expect {[llength $plain] == 0} "every flop is a scan flop ([llength $plain] plain, [dict size $flops] scan)"

  # Follow a net through buffers to the pins it feeds
  proc loads_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {__(clk)?buf_\d+$} [[$inst getMaster] getName]]} {
        set found [concat $found [loads_of [[$inst findITerm X] getNet]]]
      } else {
        lappend found $iterm
      }
    }
    foreach bterm [$net getBTerms] { lappend found $bterm }
    return $found
  }

  # Trace a clock pin back through buffers and clock gates to its port
  proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
      foreach bterm [$net getBTerms] { return [$bterm getName] }
      set driver ""
      foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
      if {$driver eq ""} { return none }
      set input [expr {[string match *sdlclkp* [[$driver getMaster] getName]] ? "CLK" : "A"}]
      set net [[$driver findITerm $input] getNet]
    }
    return none
  }

  set lengths {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} { fail "no port scan_in\[$chain\]"; continue }
    set net [$port getNet]
    set count 0
    set clocks {}
    set last ""
    set ended 0
    while {$count <= [dict size $flops]} {
      set next ""
      foreach load [loads_of $net] {
        if {[string match *BTerm* [$load getName]] || [catch {$load getMTerm}]} {
          if {[$load getName] eq "scan_out\[$chain\]"} { set ended 1 }
          continue
        }
        if {[[$load getMTerm] getName] eq "SCD"} { set next [$load getInst] }
      }
      if {$next eq ""} break
      if {[dict get $flops $next]} { fail "[$next getName] is on two chains"; break }
      dict set flops $next 1
      dict set clocks [clock_of $next] 1
      set last $next
      incr count
      set net [[$next findITerm Q] getNet]
    }
    set expected [expr {$chain < 7 ? "core_clk" : "ahb_hclk"}]
    expect {$ended && $count > 0} "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] through $count flops"
    expect {[dict keys $clocks] eq $expected} "chain $chain is on $expected alone ([dict keys $clocks])"
    if {$last ne ""} {
      expect {![string match *sync*stage* [$last getName]]} "chain $chain does not end on a synchronizer first stage"
    }
    if {$chain < 7} { lappend lengths $count }
  }
  set unchained 0
  dict for {inst on_chain} $flops { if {!$on_chain} { incr unchained } }
  expect {$unchained == 0} "$unchained scan flops on no chain"
  if {[llength $lengths] == 7} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    expect {$longest - $shortest <= 2} "core chains balanced ($shortest to $longest flops)"
  }
}

if {$failures} {
  puts "check_floorplan: FAIL ($failures)"
  exit 1
}
puts "check_floorplan: PASS"
