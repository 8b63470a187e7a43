# SRAM-pin repairs for the ECO on the routed database
#
# On the f2 layout, pad buffers of the SRAM clock pins stood at the macros' origins, far from the pins,
# and SRAM pins on nets that span several macros, or outputs with long nets, broke the slew, capacitance
# and antenna limits. These procedures mend them in place. Cells that they add or move are legalised by
# the caller, and the nets that they touch are routed again.

proc eco_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc eco_microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc eco_is_diode {inst} {
  return [string match *__diode_* [[$inst getMaster] getName]]
}

# Move a buffer that drives one SRAM clock pin alone next to that pin
proc place_macro_clock_drivers {distance} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || ![string match clk* [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set driver NULL
      set others 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst]; continue }
        if {$other ne $iterm && ![eco_is_diode [$other getInst]]} { incr others }
      }
      if {$driver eq "NULL" || $others || [clock_cell_kind $driver] ne "buffer"} continue
      lassign [eco_location $iterm] px py
      lassign [$driver getLocation] dx dy
      if {[eco_microns [expr {abs($px - $dx) + abs($py - $dy)}]] < $distance} continue
      $driver setLocation $px $py
      $driver setPlacementStatus PLACED
      puts [format "eco: moved %s to %s/%s" [$driver getName] [$inst getName] [[$iterm getMTerm] getName]]
      incr moved
    }
  }
  puts "eco: $moved SRAM clock drivers moved to their pins"
  return $moved
}

# SRAM pins to buffer: each input whose net reaches further than the input distance from the pin, and
# each output with loads further than the output distance, as a list of pin and direction
proc macro_pin_plan {in_distance out_distance} {
  set plan {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[string match clk* [[$iterm getMTerm] getName]]} continue
      lassign [eco_location $iterm] px py
      set far 0.0
      set loads 0
      foreach other [$net getITerms] {
        if {$other eq $iterm || [eco_is_diode [$other getInst]]} continue
        lassign [eco_location $other] x y
        set far [expr {max($far, [eco_microns [expr {abs($x - $px) + abs($y - $py)}]])}]
        if {[$other isInputSignal]} { incr loads }
      }
      if {[$iterm isInputSignal] && $far > $in_distance} {
        lappend plan $iterm input
      } elseif {[$iterm isOutputSignal] && $far > $out_distance && $loads} {
        lappend plan $iterm output
      }
    }
  }
  return $plan
}

# Drive each planned SRAM input from a buffer beside its pin, and buffer each planned output beside it
proc buffer_macro_pins {plan cell} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set counts [dict create input 0 output 0]
  foreach {iterm direction} $plan {
    set net [$iterm getNet]
    lassign [eco_location $iterm] px py
    set location [list [expr {double($px) / $units}] [expr {double($py) / $units}]]
    if {$direction eq "input"} {
      insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins [list [sta_pin $iterm]] \
        -location $location -buffer_name sram_in_buffer -net_name sram_in_net
    } else {
      set loads {}
      foreach other [$net getITerms] {
        if {$other ne $iterm && [$other isInputSignal]} { lappend loads [sta_pin $other] }
      }
      insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins $loads \
        -location $location -buffer_name sram_out_buffer -net_name sram_out_net
    }
    dict incr counts $direction
  }
  puts "eco: [dict get $counts input] SRAM inputs and [dict get $counts output] SRAM outputs buffered beside their pins"
}

# Instances with their master and place, to tell later which ones the ECO added, resized or moved
proc instance_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Legalise with every cell that the ECO left alone locked, so that only new, resized and moved cells move
# Cells of the padded masters stay free: the legaliser placed a new buffer against a locked tie cell's
# padding (DPL-0011) in a trial.
proc legalise_changed {before padded} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getName] in $padded} continue
    if {![dict exists $before $name]} continue
    if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  puts "eco: [llength $locked] cells locked for legalisation"
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}
