# qdm_slice scan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan: no scan_en net" }

# Pin a net to an instance pin, stopping on a pin that the master lacks
proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "scan: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin" }
  $iterm disconnect
  $iterm connect $net
}

if {$scan_step eq "replace"} {

  # Swap every flop for its scan twin, keeping its name and nets
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__df\w+$} [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  set counts {}
  foreach inst $flops {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    set scan_name [string map {__df __sdf} $master_name]
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} { error "scan: $name ($master_name) has no scan twin $scan_name" }
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $pins { connect_pin $scan_inst $pin $net }
    connect_pin $scan_inst SCE $scan_enable

    # Loop the scan input to the flop's own output until the chains are stitched
    set output [$scan_inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block ${name}_scan_q]
    }
    connect_pin $scan_inst SCD [$output getNet]
    dict incr counts $scan_name
  }
  dict for {name count} $counts { puts "scan: $count $name" }
  puts "scan: [llength $flops] flops replaced"

} elseif {$scan_step eq "stitch"} {

  # Sort the scan flops by clock domain
  set domain {}
  foreach clock {core_clk ahb_hclk} {
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
      if {[dict exists $domain $inst]} { error "scan: [$inst getName] is clocked by two clocks" }
      dict set domain $inst $clock
    }
  }
  foreach clock {core_clk ahb_hclk} {
    foreach cell [all_registers -fall_clock $clock -edge_triggered -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {![[$inst getMaster] isBlock]} { error "scan: [$inst getName] is a falling-edge register" }
    }
  }
  foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]] && ![dict exists $domain $inst]} {
      error "scan: [$inst getName] is on neither core_clk nor ahb_hclk"
    }
  }

  # Find the driver of a net, looking through buffers
  proc source_of {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
      if {$net eq "NULL"} { return none }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return port }
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq ""} { return none }
      if {![regexp {__(clk)?buf_\d+$} [[$driver getMaster] getName]]} { return $driver }
      set net [[$driver findITerm A] getNet]
    }
    return none
  }

  # Mark synchronizer first stages: fed by the other domain, a port or a constant
  set first_stages {}
  dict for {inst clock} $domain {
    set feeder [source_of [[$inst findITerm D] getNet]]
    if {$feeder in {port none}
        || [string match sky130_fd_sc_hd__conb* [[$feeder getMaster] getName]]
        || ([dict exists $domain $feeder] && [dict get $domain $feeder] ne $clock)} {
      dict set first_stages $inst 1
    }
  }

  # Order flops up and down lanes of a stripe, so that a chain starts and ends at the south edge
  proc serpentine {insts lane_width} {
    set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
    set left [tcl::mathfunc::min {*}$xs]
    set right [tcl::mathfunc::max {*}$xs]
    set lanes [expr {max(2, 2 * int(round(($right - $left) / (2.0 * $lane_width))))}]
    set step [expr {($right - $left + 1) / double($lanes)}]
    set members {}
    foreach inst $insts {
      lassign [$inst getLocation] x y
      dict lappend members [expr {min($lanes - 1, int(($x - $left) / $step))}] [list $inst $y]
    }
    set order {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
      if {![dict exists $members $lane]} continue
      set direction [expr {$lane % 2 ? "-decreasing" : "-increasing"}]
      foreach entry [lsort -index 1 -integer $direction [dict get $members $lane]] { lappend order [lindex $entry 0] }
    }
    return $order
  }

  # Split the core flops into seven stripes of equal count from west to east, and keep the fabric flops as chain 7
  set units [$block getDbUnitsPerMicron]
  set lane_width [expr {60 * $units}]
  set core_flops {}
  set fabric_flops {}
  dict for {inst clock} $domain {
    lassign [$inst getLocation] x y
    if {$clock eq "core_clk"} { lappend core_flops [list $inst $x] } else { lappend fabric_flops $inst }
  }
  set core_flops [lmap entry [lsort -index 1 -integer $core_flops] {lindex $entry 0}]
  set chains {}
  set count [llength $core_flops]
  for {set chain 0} {$chain < 7} {incr chain} {
    set first [expr {$chain * $count / 7}]
    set last [expr {($chain + 1) * $count / 7 - 1}]
    lappend chains [serpentine [lrange $core_flops $first $last] $lane_width]
  }
  lappend chains [serpentine $fabric_flops $lane_width]

  # Keep synchronizer first stages off the end of a chain
  set chains [lmap order $chains {
    set end [expr {[llength $order] - 1}]
    while {$end >= 0 && [dict exists $first_stages [lindex $order $end]]} { incr end -1 }
    if {$end < 0} { error "scan: a chain holds only synchronizer first stages" }
    concat [lreplace $order $end $end] [list [lindex $order $end]]
  }]

  # Stitch each chain from scan_in to scan_out
  set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
  set lines {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set order [lindex $chains $chain]
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL"} { error "scan: no port scan_in\[$chain\] or scan_out\[$chain\]" }
    set net [$input getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in_net_$chain"]
      $input connect $net
    }
    foreach inst $order {
      connect_pin $inst SCD $net
      set net [[$inst findITerm Q] getNet]
    }

    # Drive scan_out from the last flop, replacing the constant that stood there
    # A tie that drives other loads too keeps its net, and the port moves to a net of its own.
    set port_net [$output getNet]
    set iterms [$port_net getITerms]
    if {[llength $iterms] == 1 && [regexp {__buf_\d+$} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      odb::dbInst_destroy [[lindex $iterms 0] getInst]
    } elseif {[llength $iterms] > 0} {
      set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
      $output connect $port_net
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    connect_pin $buffer A $net
    connect_pin $buffer X $port_net
    lassign [[lindex $order end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    set clock [dict get $domain [lindex $order 0]]
    puts "scan: chain $chain on $clock, [llength $order] flops"
    lappend lines "chain $chain $clock [llength $order] scan_in\[$chain\] scan_out\[$chain\]"
    foreach inst $order { lappend lines "  [$inst getName]" }
  }
  write_text $reports/scan_chains.txt [join $lines \n]

} else {
  error "scan: unknown step $scan_step"
}
