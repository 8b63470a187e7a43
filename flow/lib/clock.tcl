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

# Nets of a clock's tree that drive register clock pins, found by walking down from the port
proc clock_leaf_nets {clock} {
  set leaves {}
  set pending [list [[[ord::get_db_block] findBTerm $clock] getNet]]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || $net in $seen} continue
    lappend seen $net
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      switch [clock_cell_kind $inst] {
        buffer {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} { lappend pending [$output getNet] }
          }
        }
        gate { if {[[$iterm getMTerm] getName] eq "CLK"} { lappend pending [[$inst findITerm GCLK] getNet] } }
        register { incr registers }
      }
    }
    if {$registers} { lappend leaves $net }
  }
  return $leaves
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

# Give every clock gate one drive for a subtree, and move it to the centre of the cells that it clocks
# The drive-1 gates of the tap bank left 1.19 ns of slew on their outputs at tt in run f3.
proc size_clock_gates {cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set sized 0
  foreach inst [$block getInsts] {
    if {[clock_cell_kind $inst] ne "gate"} continue
    if {[$inst getMaster] ne $master} {
      $inst swapMaster $master
      incr sized
    }
    set x 0
    set y 0
    set loads 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
      incr loads
    }
    if {$loads} {
      $inst setLocation [expr {$x / $loads}] [expr {$y / $loads}]
      $inst setPlacementStatus PLACED
    }
  }
  puts "clock: $sized clock gates sized to $cell and placed at their loads"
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

# Mend the clock pins that see more than the limit of slew at the slow corner
# The tree builder gave each tap-bank gate two leaves of 13 to 16 registers spread over the multiplier
# array, 0.17 to 0.22 ns of slew at tt against the 0.15 ns limit, and hung single registers on upper
# nets that span 900 um. A leaf is split in two by a clone of its buffer, each half along the longer side
# of the registers' box. Registers on an upper net get a buffer for each group within 60 um.
proc split_slow_leaves {clocks limit} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set split 0
  set isolated 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set leaves {}
    set branches {}
    foreach net [concat {*}[lmap clock $clocks {clock_leaf_nets $clock}]] {
      set driver [clock_net_driver $net]
      if {$driver eq "NULL" || [clock_cell_kind $driver] ni {buffer gate}} continue
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      set upper 0
      set slow {}
      foreach iterm $loads {
        set kind [clock_cell_kind [$iterm getInst]]
        if {$kind in {buffer gate}} { set upper 1; continue }
        if {$kind ne "macro" && [get_property [sta_pin $iterm] slew_max] > $limit} { lappend slow $iterm }
      }
      if {![llength $slow]} continue
      if {$upper} {
        lappend branches [list $net $slow]
      } elseif {[clock_cell_kind $driver] eq "buffer" && [llength $loads] >= 4
                && [get_property [sta_pin [$driver findITerm A]] slew_max] < $limit} {
        lappend leaves [list $net $driver $loads]
      }
    }
    if {![llength $leaves] && ![llength $branches]} break

    foreach leaf $leaves {
      lassign $leaf net driver loads
      set places [lmap iterm $loads {concat [[$iterm getInst] getLocation] [list $iterm]}]
      set xs [lmap place $places {lindex $place 0}]
      set ys [lmap place $places {lindex $place 1}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
      set places [lsort -integer -index $axis $places]
      set half [expr {[llength $places] / 2}]
      set clone [odb::dbInst_create $block [$driver getMaster] clock_split_[incr split]]
      [$clone findITerm A] connect [[$driver findITerm A] getNet]
      set clone_net [odb::dbNet_create $block clock_split_net_$split]
      $clone_net setSigType CLOCK
      [$clone findITerm X] connect $clone_net
      foreach place [lrange $places $half end] {
        set iterm [lindex $place 2]
        $iterm disconnect
        $iterm connect $clone_net
      }
      foreach {inst group} [list $driver [lrange $places 0 [expr {$half - 1}]] $clone [lrange $places $half end]] {
        set x [expr {round([tcl::mathop::+ {*}[lmap place $group {lindex $place 0}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap place $group {lindex $place 1}]] / double([llength $group]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
      }
    }

    estimate_parasitics -placement
    foreach branch $branches {
      lassign $branch net slow
      set slow [lsort -command compare_location $slow]
      while {[llength $slow]} {
        lassign [[[lindex $slow 0] getInst] getLocation] seed_x seed_y
        set group {}
        set rest {}
        foreach iterm $slow {
          lassign [[$iterm getInst] getLocation] x y
          if {abs($x - $seed_x) + abs($y - $seed_y) <= 60 * $units} { lappend group $iterm } else { lappend rest $iterm }
        }
        set slow $rest
        set x [expr {[tcl::mathop::+ {*}[lmap iterm $group {lindex [[$iterm getInst] getLocation] 0}]] / double([llength $group]) / $units}]
        set y [expr {[tcl::mathop::+ {*}[lmap iterm $group {lindex [[$iterm getInst] getLocation] 1}]] / double([llength $group]) / $units}]
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -net [get_nets [$net getName]] \
          -load_pins [lmap iterm $group {sta_pin $iterm}] -location [list $x $y] \
          -buffer_name clock_isolate -net_name clock_isolate_net
        incr isolated
      }
    }
    estimate_parasitics -placement
    puts "clock: pass $pass split [llength $leaves] leaves and buffered [llength $branches] upper nets over [format %.3f $limit] ns"
  }
  puts "clock: $split leaf buffers cloned, $isolated buffers for registers on upper nets"
}

proc compare_location {first second} {
  lassign [[$first getInst] getLocation] first_x first_y
  lassign [[$second getInst] getLocation] second_x second_y
  if {$first_x != $second_x} { return [expr {$first_x < $second_x ? -1 : 1}] }
  return [expr {$first_y < $second_y ? -1 : ($first_y > $second_y ? 1 : 0)}]
}

proc clock_net_driver {net} {
  if {[$net getSigType] in {POWER GROUND}} { return NULL }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# Drive each SRAM clock pin from a buffer beside it when the tree left its driver further away
# The tree builder hung three SRAM clock pins on an upper net whose driver stood 390 to 890 um away.
proc drive_macro_clock_pins {distance cell} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set driven 0
  foreach inst [$block getInsts] {
    if {[clock_cell_kind $inst] ne "macro"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || ![string match clk* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      set driver [clock_net_driver $net]
      if {$driver eq "NULL"} continue
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lassign [$driver getLocation] driver_x driver_y
      if {abs($driver_x - $x) + abs($driver_y - $y) <= $distance * $units} continue
      insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins [list [sta_pin $iterm]] \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name clock_macro -net_name clock_macro_net
      incr driven
    }
  }
  estimate_parasitics -placement
  puts "clock: $driven SRAM clock pins given a driver beside them"
}

# Delay the given loads of a net by one cell placed beside the first of them
# Names are given because insert_buffer crashes without them, and it numbers them itself.
# A macro's pad goes to the pin itself, since the macro's origin can lie 650 um from its clock pin.
proc pad_loads {net iterms cell} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set first [lindex $iterms 0]
  if {[[[$first getInst] getMaster] isBlock]} {
    set box [$first getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    lassign [[$first getInst] getLocation] x y
  }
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

  # Take each late gate off the gate tree's leaves onto its root net, which gains the tree's depth
  if {$gate_root ne "NULL" && [llength $branches]} {
    set gate_net [[$gate_root findITerm X] getNet]
    set target [mean_arrival $sinks(register)]
    set lifted 0
    foreach branch $branches {
      lassign $branch entry registers
      set offset [expr {[mean_arrival $registers] - $target}]
      if {$offset <= $tolerance || [$entry getNet] eq $gate_net} continue
      puts [format "clock: %s gate %s ends %+.3f ns late, moved onto %s" $clock [[$entry getInst] getName] $offset [$gate_net getName]]
      $entry disconnect
      $entry connect $gate_net
      incr lifted
    }
    if {$lifted} { estimate_parasitics -placement }
  }

  # Delay the ungated registers until no gate branch ends late, so that late branches are met from the
  # other side too, and the early ones are padded up below
  for {set round 1} {$round <= 12 && [llength $branches]} {incr round} {
    set target [mean_arrival $sinks(register)]
    set latest [tcl::mathfunc::max {*}[lmap branch $branches {expr {[mean_arrival [lindex $branch 1]] - $target}}]]
    if {$latest <= $tolerance} break
    puts [format "clock: %s round %d, latest gate branch %+.3f ns after the ungated registers" $clock $round $latest]
    set loads {}
    foreach iterm [$root getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $gate_root} { lappend loads $iterm }
    }
    pad_loads $root $loads [pad_cell $latest $pad_cells]
    estimate_parasitics -placement
    array set sinks [clock_sinks $root]
  }
  set target [mean_arrival $sinks(register)]

  # Pad each gate and macro pin that is still early, a cell a round, while a pad brings it nearer the target
  foreach pin $sinks(macro) { lappend branches [list $pin [list $pin]] }
  set padded 0
  for {set round 1} {$round <= 12} {incr round} {
    set changed 0
    foreach branch $branches {
      lassign $branch entry registers
      set gap [expr {$target - [mean_arrival $registers]}]
      if {$gap < max($tolerance, [lindex $pad_cells end] / 2)} continue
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
