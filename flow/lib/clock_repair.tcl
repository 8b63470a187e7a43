# Clock repairs on the extracted wires of the routed tree, ahead of timing repair
#
# Sign-off's timing of run g2's routed database found two things that the tree stage, judged on placement
# parasitics, could not see:
# - ten leaf buffers of the save clock hang at the end of a 550 um branch with 1.20 to 1.29 ns of input slew
#   at ss, so the state store's write-data registers below them end 0.52 ns after the mean clock arrival at
#   ss, against 0.5 ns for registers on port paths;
# - six configuration registers on an upper net of the configuration clock, 460 um from its driver, see
#   157 ps of clock slew at tt, against 150 ps.
# The slow corner's slew is the one read here (the typical one was 0.64 times it on those six pins).
# Changed and new nets lose or lack their wires, and the repair stage routes them again.

# Every net of the given clocks' trees, or below the given nets, walked down through buffers and gates
proc clock_tree_nets {clocks} {
  set block [ord::get_db_block]
  return [clock_tree_nets_from [lmap clock $clocks {[$block findBTerm $clock] getNet}]]
}

proc clock_tree_nets_from {pending} {
  set nets {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || $net in $nets} continue
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      switch [clock_cell_kind $inst] {
        buffer {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
          }
        }
        gate { if {[[$iterm getMTerm] getName] eq "CLK"} { lappend pending [[$inst findITerm GCLK] getNet] } }
      }
    }
  }
  return $nets
}

proc centre_of {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# Clock pins of every register below a net, through buffers and gates
proc registers_below {net} {
  set registers {}
  foreach below [clock_tree_nets_from [list $net]] {
    foreach iterm [$below getITerms] {
      if {[$iterm isInputSignal] && [clock_cell_kind [$iterm getInst]] eq "register"} { lappend registers $iterm }
    }
  }
  return $registers
}

# Move the clock buffers whose input slew exceeds the limit, and below which some register ends more than
# the lateness after the mean arrival of all the clock's registers, onto a clone of their driver placed at
# their centre, fed from the driver's own input, so that the long wire carries one load in place of many
# Slow buffers whose registers end on time are left alone: in a first version, cloning those of the gate tree
# as well moved the tap bank's arrivals, and hold repair then added 520 buffers on scan links.
# Only the registers named in judged count, both for the mean and for lateness: sign-off holds registers on port
# paths to the mean of their own arrivals, and the tap bank's late gate tree was what met its setup. In run
# g2's round 1, judging every register cloned the driver of 13 tap-bank gates, whose registers then took the
# clock 0.76 ns earlier at ss, and the carrier stage decode into the tap bank missed setup by 1.087 ns.
proc clone_far_clock_drivers {clocks limit lateness judged} {
  set block [ord::get_db_block]
  set cloned 0
  set moved 0
  foreach name $judged { set is_judged($name) 1 }
  foreach clock $clocks {
    set registers [judged_registers [registers_below [[$block findBTerm $clock] getNet]] is_judged]
    if {![llength $registers]} { error "clock: no judged register on $clock" }
    set mean($clock) [mean_arrival $registers]
    puts [format "clock: %s mean arrival %.3f ns over %d judged registers" $clock $mean($clock) [llength $registers]]
  }
  foreach clock $clocks {
   foreach net [clock_tree_nets [list $clock]] {
    set driver [clock_net_driver $net]
    if {$driver eq "NULL" || [clock_cell_kind $driver] ne "buffer"} continue
    set slow {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [clock_cell_kind [$iterm getInst]] ne "buffer"} continue
      if {[get_property [sta_pin $iterm] slew_max] <= $limit} continue
      set output [lindex [lmap term [[$iterm getInst] getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
      set below [judged_registers [registers_below [$output getNet]] is_judged]
      if {![llength $below]} continue
      set latest [tcl::mathfunc::max {*}[lmap register $below {clock_arrival $register}]]
      if {$latest - $mean($clock) > $lateness} { lappend slow $iterm }
    }
    if {[llength $slow] < 2} continue
    set input [[$driver findITerm A] getNet]
    # Names that an earlier round took are skipped: in run g2, round 2 met round 1's clock_far_1 and
    # dbInst_create returned NULL
    incr cloned
    set index 0
    while {[$block findInst clock_far_[incr index]] ne "NULL" || [$block findNet clock_far_net_$index] ne "NULL"} {}
    set clone [odb::dbInst_create $block [$driver getMaster] clock_far_$index]
    if {$clone eq "NULL"} { error "clock: cannot create clock_far_$index" }
    [$clone findITerm A] connect $input
    set clone_net [odb::dbNet_create $block clock_far_net_$index]
    $clone_net setSigType CLOCK
    [$clone findITerm X] connect $clone_net
    foreach iterm $slow {
      $iterm disconnect
      $iterm connect $clone_net
    }
    $clone setLocation {*}[centre_of $slow]
    $clone setPlacementStatus PLACED
    incr moved [llength $slow]
    puts "clock: [llength $slow] buffers on [$net getName] over [format %.2f $limit] ns of slew moved to [$clone getName]"
   }
  }
  puts "clock: $cloned clock buffers cloned for $moved far buffers"
  return $cloned
}

# The clock pins among iterms whose cell is named in the array judged_var
proc judged_registers {iterms judged_var} {
  upvar 1 $judged_var judged
  return [lmap iterm $iterms {expr {[info exists judged([[$iterm getInst] getName])] ? $iterm : [continue]}}]
}

# Registers on port paths: those that an input other than a clock or the named controls reaches at a data pin
# through logic, and those from which logic reaches an output
# The netlist is walked in the database (OpenROAD's timer has no all_fanin or all_fanout); macros and clock
# gates end a walk.
proc is_register {inst} {
  return [regexp {__(sdf|df|edf|sedf|dlx|dlr)} [[$inst getMaster] getName]]
}

proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![regexp {__(sdf|df|edf|sedf|dlx|dlr|dlclkp|sdlclkp)} [$master getName]]}]
}

proc port_registers {controls} {
  set block [ord::get_db_block]
  set found {}
  # Forward from the data inputs
  set pending {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $controls || [$bterm getSigType] eq "CLOCK"} continue
    if {[$bterm getNet] ne "NULL"} { lappend pending [$bterm getNet] }
  }
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        if {[[$iterm getMTerm] getName] in {D SCD DE}} { dict set found [$inst getName] 1 }
      } elseif {[is_logic $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      }
    }
  }
  # Backward from the outputs
  set pending {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} { lappend pending [$bterm getNet] }
  }
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        dict set found [$inst getName] 1
      } elseif {[is_logic $inst]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend pending [$input getNet] }
        }
      }
    }
  }
  puts "clock: [dict size $found] registers on port paths"
  return [dict keys $found]
}

# Give the registers whose clock pin's slew exceeds the limit a buffer for each group within 60 um,
# placed at the group's centre
proc isolate_slow_clock_pins {clocks limit cell} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set isolated 0
  foreach net [clock_tree_nets $clocks] {
    set slow {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [clock_cell_kind [$iterm getInst]] ne "register"} continue
      if {[get_property [sta_pin $iterm] slew_max] > $limit} { lappend slow $iterm }
    }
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
      lassign [centre_of $group] x y
      insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins [lmap iterm $group {sta_pin $iterm}] \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name clock_wire_isolate -net_name clock_wire_isolate_net
      incr isolated
      puts "clock: [llength $group] registers on [$net getName] over [format %.3f $limit] ns of slew given a $cell"
    }
  }
  puts "clock: $isolated buffers for registers with slow clock pins"
  return $isolated
}
