# SRAM interface placement

proc sram_instances {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend names [$inst getName] }
  }
  return [lmap name [lsort -dictionary $names] {[ord::get_db_block] findInst $name}]
}

proc sram_is_clock_pin {iterm} {
  return [string match clk* [[$iterm getMTerm] getName]]
}

proc sram_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# Give every SRAM a buffer of its own on each input net that it shares with another SRAM
# Constant nets are left to repair_tie_fanout, and clock pins to the tree.
proc split_shared_sram_nets {cell} {
  set loads [dict create]
  foreach inst [sram_instances] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [sram_is_clock_pin $iterm]} continue
      if {[$net getSigType] ni {SIGNAL}} continue
      set driver [sram_net_driver $net]
      if {$driver eq "NULL" || [string match *__conb_* [[$driver getMaster] getName]]} continue
      dict lappend loads [$net getName] [list [$inst getName] $iterm]
    }
  }
  set buffers 0
  set nets 0
  dict for {net_name entries} $loads {
    set macros [lsort -unique [lmap entry $entries {lindex $entry 0}]]
    if {[llength $macros] < 2} continue
    incr nets
    foreach macro $macros {
      set pins {}
      foreach entry $entries {
        if {[lindex $entry 0] eq $macro} { lappend pins [sta_pin [lindex $entry 1]] }
      }
      set net_option [expr {[llength $pins] > 1 ? [list -net [get_nets $net_name]] : {}}]
      insert_buffer -buffer_cell $cell {*}$net_option -load_pins $pins -buffer_name sram_driver -net_name sram_driver_net
      incr buffers
    }
  }
  puts "sram: $nets nets shared between SRAMs, $buffers buffers inserted, one per SRAM and net"
  return $buffers
}

# Cells that belong against an SRAM's pins: the drivers of its inputs and the loads of its outputs,
# with the clock gates of those registers
proc sram_pin_cells {inst} {
  set cells [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [sram_is_clock_pin $iterm] || [$net getSigType] ni {SIGNAL}} continue
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal]} {
      set driver [sram_net_driver $net]
      if {$driver eq "NULL" || [[$driver getMaster] isBlock]} continue
      if {[string match *__conb_* [[$driver getMaster] getName]]} continue
      # Only a driver that serves this SRAM alone is pulled to it, its own scan input aside
      set others 0
      foreach other [$net getITerms] {
        set load [$other getInst]
        if {[$other isInputSignal] && $load ne $inst && $load ne $driver} { incr others }
      }
      if {!$others} { dict lappend cells $pin $driver }
    } elseif {[$iterm isOutputSignal]} {
      set loads [lmap other [$net getITerms] {expr {[$other isInputSignal] ? [$other getInst] : [continue]}}]
      if {[llength $loads] == 1} { dict lappend cells $pin [lindex $loads 0] }
    }
  }
  return $cells
}

proc sram_clock_gate {register} {
  set clock [$register findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { return NULL }
  set driver [sram_net_driver [$clock getNet]]
  if {$driver ne "NULL" && [string match *__sdlclkp_* [[$driver getMaster] getName]]} { return $driver }
  return NULL
}

# Place each SRAM's interface cells in strips just outside its halo, at the x of their pins: the outer
# strip along the port 0 edge and the inner one along the port 1 edge, in the macro's own frame
# The cells are fixed through global placement and legalized later. Fence regions stopped the global placer
# with GPL-0304 on strips this small, so the cells are placed directly.
proc place_sram_interfaces {halo rows} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
  set halo_dbu [expr {round($halo * $units)}]
  set placed {}
  foreach inst [sram_instances] {
    set box [$inst getBBox]
    set mirrored [expr {[$inst getOrient] eq "MX"}]
    set master [$inst getMaster]

    # Sort each pin's cells by the edge that its pin lies on, with the pin's x on the die
    set wanted [dict create outer {} inner {}]
    dict for {pin cells} [sram_pin_cells $inst] {
      set pin_box [lindex [[lindex [[$master findMTerm $pin] getMPins] 0] getGeometry] 0]
      set side [expr {[$pin_box yMax] > [$master getHeight] / 2 ? "inner" : "outer"}]
      set x [expr {[$box xMin] + ([$pin_box xMin] + [$pin_box xMax]) / 2}]
      foreach cell $cells {
        dict lappend wanted $side [list $x $cell]
        set gate [sram_clock_gate $cell]
        if {$gate ne "NULL"} { dict lappend wanted $side [list $x $gate] }
      }
    }

    foreach side {outer inner} {
      # Rows of the strip, nearest the macro first
      set below [expr {$mirrored ? $side eq "inner" : $side eq "outer"}]
      set first_row [expr {$below
        ? ([$box yMin] - $halo_dbu - [$core yMin]) / $row_height - 1
        : ([$box yMax] + $halo_dbu - [$core yMin] + $row_height - 1) / $row_height}]
      set step [expr {$below ? -1 : 1}]

      # Gates go to the mean x of their registers, every other cell to its pin, one row after another
      set xs [dict create]
      foreach entry [dict get $wanted $side] {
        lassign $entry x cell
        dict lappend xs $cell $x
      }
      set entries {}
      dict for {cell values} $xs {
        lappend entries [list [expr {round([tcl::mathop::+ {*}$values] / double([llength $values]))}] $cell]
      }
      set entries [lsort -integer -index 0 $entries]
      set index 0
      foreach entry $entries {
        lassign $entry x cell
        set row [expr {$first_row + $step * ($index % $rows)}]
        set y [expr {[$core yMin] + $row * $row_height}]
        set x [expr {[$core xMin] + (($x - [[$cell getMaster] getWidth] / 2 - [$core xMin]) / $site_width) * $site_width}]
        $cell setLocation $x $y
        $cell setPlacementStatus FIRM
        lappend placed $cell
        incr index
      }
      puts [format "sram: %d %s interface cells of %s placed" [llength $entries] $side [$inst getName]]
    }
  }
  puts "sram: [llength $placed] interface cells placed beside their SRAM pins"
  return $placed
}
