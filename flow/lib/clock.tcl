# Clock gate branches around clock_tree_synthesis

# Run without insertion delay, the tree builder hangs every clock gate on a leaf beside the registers, so
# a gated register arrives late by the gate and its own subtree. The gates therefore get a tree of their
# own, and balance_clock then pads whichever side is early until every branch ends near the mean of the
# ungated registers.

proc clock_cell_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} { return macro }
  if {[string match *__sdlclkp_* $name]} { return gate }
  if {[regexp {__(sdf|df)} $name]} { return register }
  if {[regexp {__(clkbuf|clkinv|clkinvlp|bufinv|buf|inv|clkdlybuf4s\d+)_\d+$} $name]} { return buffer }
  return other
}

# Walk a clock net down through buffers, collecting register clock pins and the gate and macro pins on it
proc clock_walk {net sinks_var} {
  upvar $sinks_var sinks
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    switch [clock_cell_kind $inst] {
      buffer {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { clock_walk [$output getNet] sinks }
        }
      }
      register { lappend sinks(register) $iterm }
      gate { if {[[$iterm getMTerm] getName] eq "CLK"} { lappend sinks(gate) $iterm } }
      macro { lappend sinks(macro) $iterm }
    }
  }
}

proc clock_sinks {net} {
  array set sinks {register {} gate {} macro {}}
  clock_walk $net sinks
  return [array get sinks]
}

proc sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} { error "clock: no single pin $name" }
  return $pins
}

# Latest rising arrival at an instance pin in ns, which is the slow corner's
proc clock_arrival {iterm} {
  return [get_property [sta_pin $iterm] arrival_max_rise]
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms { set total [expr {$total + [clock_arrival $iterm]}] }
  return [expr {$total / [llength $iterms]}]
}

# Move every clock gate of a clock onto a net of its own, driven by one buffer at the gates' centre
proc split_clock_gates {clock cell} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $clock] getNet]
  array set sinks [clock_sinks $root]
  if {![llength $sinks(gate)]} return
  set net [odb::dbNet_create $block ${clock}_gates]
  $net setSigType CLOCK
  set x 0
  set y 0
  foreach gate $sinks(gate) {
    lassign [[$gate getInst] getLocation] gate_x gate_y
    incr x $gate_x
    incr y $gate_y
    $gate disconnect
    $gate connect $net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${clock}_gate_root]
  [$buffer findITerm A] connect $root
  [$buffer findITerm X] connect $net
  $buffer setLocation [expr {$x / [llength $sinks(gate)]}] [expr {$y / [llength $sinks(gate)]}]
  $buffer setPlacementStatus PLACED
  puts "clock: $clock has [llength $sinks(gate)] gates on ${clock}_gates"
}

# Delay the given loads of a net by one cell placed beside the first of them
# Names are given because insert_buffer crashes without them, and it numbers them itself.
proc pad_loads {net iterms cell} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[[lindex $iterms 0] getInst] getLocation] x y
  insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins [lmap iterm $iterms {sta_pin $iterm}] \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] -buffer_name clock_pad -net_name clock_pad_net
}

# Largest pad cell whose delay fits in the gap, the smallest one otherwise
proc pad_cell {gap pad_cells} {
  foreach {cell delay} $pad_cells {
    if {$gap >= $delay} { return $cell }
  }
  return $cell
}

# Insert one buffer for all loads of a clock port, placed at the port
proc buffer_clock_port {clock cell} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $clock]
  set net [$bterm getNet]
  lassign [$bterm getFirstPinLocation] found x y
  set units [$block getDbUnitsPerMicron]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [sta_pin $iterm] : [continue]}}]
  insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins $loads \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
    -buffer_name ${clock}_port_buffer -net_name ${clock}_port_net
  estimate_parasitics -placement
}

# Net below the buffers that a clock port drives alone
proc clock_root {clock} {
  set net [[[ord::get_db_block] findBTerm $clock] getNet]
  while {[llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {[clock_cell_kind $inst] ne "buffer"} break
    set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
  }
  return $net
}

proc balance_clock {clock tolerance pad_cells} {
  set block [ord::get_db_block]
  set root [clock_root $clock]
  set gate_root [$block findInst ${clock}_gate_root]

  # Feed the gate tree from the clock root, since the tree builder takes its root buffer for a sink
  if {$gate_root ne "NULL" && [[$gate_root findITerm A] getNet] ne $root} {
    [$gate_root findITerm A] disconnect
    [$gate_root findITerm A] connect $root
    estimate_parasitics -placement
  }

  # Pad the gate tree or the register tree as a whole, until the gate branches straddle the target
  for {set round 1} {$round <= 12} {incr round} {
    array set sinks [clock_sinks $root]
    set target [mean_arrival $sinks(register)]
    set branches {}
    foreach gate $sinks(gate) {
      array set gated [clock_sinks [[[$gate getInst] findITerm GCLK] getNet]]
      if {[llength $gated(register)]} { lappend branches [list $gate $gated(register)] }
    }
    if {$gate_root eq "NULL" || ![llength $branches]} break
    set offsets [lmap branch $branches {expr {[mean_arrival [lindex $branch 1]] - $target}}]
    set early [expr {-[tcl::mathfunc::max {*}$offsets]}]
    set late [tcl::mathfunc::min {*}$offsets]
    puts [format "clock: %s round %d, ungated registers at %.3f ns, gate branches %+.3f to %+.3f ns" \
      $clock $round $target [expr {-$early}] $late]
    if {$early > $tolerance} {
      pad_loads $root [list [$gate_root findITerm A]] [pad_cell $early $pad_cells]
    } elseif {$late > $tolerance} {
      set loads {}
      foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $gate_root} { lappend loads $iterm }
      }
      pad_loads $root $loads [pad_cell $late $pad_cells]
    } else {
      break
    }
    estimate_parasitics -placement
  }

  # Pad each gate and macro pin that is still early, a cell a round
  foreach pin $sinks(macro) { lappend branches [list $pin [list $pin]] }
  set padded 0
  for {set round 1} {$round <= 12} {incr round} {
    set changed 0
    foreach branch $branches {
      lassign $branch entry registers
      set gap [expr {$target - [mean_arrival $registers]}]
      if {$gap < $tolerance} continue
      pad_loads [$entry getNet] [list $entry] [pad_cell $gap $pad_cells]
      incr padded
      incr changed
    }
    if {!$changed} break
    estimate_parasitics -placement
  }

  # Report the branches that end outside the tolerance
  set outside 0
  foreach branch $branches {
    lassign $branch entry registers
    set offset [expr {[mean_arrival $registers] - $target}]
    if {abs($offset) > $tolerance} {
      puts [format "clock: %s branch at %s ends %+.3f ns from the target" $clock [[$entry getInst] getName] $offset]
      incr outside
    }
  }
  puts [format "clock: %s target %.3f ns, %d pad cells on branches, %d branches outside %.2f ns" \
    $clock $target $padded $outside $tolerance]
}
