# Edits on a routed database whose unchanged nets keep their wires
#
# Used by the repair stage of the main flow and by the kit-update ECO. The session reads the database with its
# extracted parasitics, records each net's pins, edits, legalizes the new and resized cells around locked
# unchanged ones, removes the wires of the nets whose pins changed or moved, and routes those nets again in the
# same session (flow/lib/route_access.tcl).

# Each signal net's pins, with the master, location and orientation of their cells
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Every instance's name, as the keys of a dictionary
proc instance_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] { dict set names [$inst getName] 1 }
  return $names
}

# The next surviving drive of a cell's family, or "" where there is none
proc next_drive {master banned} {
  if {![regexp {^(.*)_(\d+)$} $master -> family drive]} { return "" }
  set best ""
  foreach library [[ord::get_db] getLibs] {
    foreach cell [$library getMasters] {
      set name [$cell getName]
      if {![string match ${family}_* $name] || ![regexp {_(\d+)$} $name -> size]} continue
      if {[string length $name] != [string length $family] + [string length $size] + 1} continue
      if {$size <= $drive || $name in $banned} continue
      if {$best eq "" || $size < $best_size} {
        set best $name
        set best_size $size
      }
    }
  }
  return $best
}

# Upsize the driver of each signal net that misses slew or capacitance, one drive step, ahead of any buffer
# Clock nets, ports and macros are left as they stand. A swap keeps the net and its routed wire, whereas a buffer
# splits the net into new nets that the session can time only on the Liberty's wire load. The report of the misses
# is written to report_path; a name in it that is neither pin nor port stops the session.
proc upsize_miss_drivers {report_path banned tag} {
  set block [ord::get_db_block]
  report_check_types -max_slew -max_capacitance -violators > $report_path
  set channel [open $report_path r]
  set miss_pins [regexp -all -line -inline {^\S+(?=\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\))} [read $channel]]
  close $channel
  set drivers [dict create]
  set port_misses 0
  foreach pin_name [lsort -unique $miss_pins] {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      if {[get_ports -quiet $pin_name] eq ""} { error "$tag: no pin or port $pin_name in the electrical report" }
      incr port_misses
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || [regexp {clkbuf|clkinv|dlclkp|dlygate|clkdlybuf} $master]} continue
      dict set drivers [$inst getName] $master
    }
  }
  set upsized 0
  dict for {name master} $drivers {
    set replacement [next_drive $master $banned]
    if {$replacement eq ""} continue
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $replacement]
    incr upsized
  }
  puts "$tag: [llength [lsort -unique $miss_pins]] pins miss slew or capacitance ($port_misses of them ports, left as\
    they stand), [dict size $drivers] signal drivers, $upsized upsized"
  return $upsized
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Half-perimeter of a net's pins in um
proc load_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [pin_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} { return 0 }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
}

# Put each new hold buffer beside its load, and each new buffer of repair_design beside its driver
# Cells named in before_design existed ahead of repair_design, and cells named in before_hold ahead of hold repair.
# Both nets of a new buffer are timed on the Liberty's wire load, so the buffer is kept where one of them is short.
# A repeater of repair_design then drives the long part of its net, so it is sized for 0.25 fF of wire per um of
# its net's half-perimeter, within the ss capacitance that keeps the buffer's output under the 1.5 ns slew limit.
proc place_new_buffers {before_design before_hold tag} {
  set repeater_sizes {sky130_fd_sc_hd__buf_2 0.12 sky130_fd_sc_hd__buf_4 0.25 sky130_fd_sc_hd__buf_6 0.35
    sky130_fd_sc_hd__buf_8 0.50 sky130_fd_sc_hd__buf_12 0.75 sky130_fd_sc_hd__buf_16 1e9}
  set relocated 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before_design [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} continue
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set input [$iterm getNet] }
      if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    }
    if {$input eq "" || $output eq "" || $input eq "NULL" || $output eq "NULL"} continue
    set hold [expr {![dict exists $before_hold [$inst getName]]}]
    set loads [lmap iterm [$output getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    set target ""
    if {$hold && [llength $loads] == 1} {
      set target [pin_location [lindex $loads 0]]
    } elseif {!$hold} {
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} { set target [pin_location $iterm] }
      }
    }
    if {$target eq ""} continue
    lassign [$inst getLocation] x y
    lassign $target target_x target_y
    set distance [expr {(abs($x - $target_x) + abs($y - $target_y)) / 1000.0}]
    $inst setLocation $target_x $target_y
    incr relocated
    set master [[$inst getMaster] getName]
    if {!$hold} {
      set span [load_span $output]
      set load [expr {0.25e-3 * $span + 0.003 * [llength $loads]}]
      foreach {size limit} $repeater_sizes {
        if {$load <= $limit} break
      }
      regexp {_(\d+)$} $master -> drive
      regexp {_(\d+)$} $size -> needed
      if {[string match *__buf_* $master] && $needed > $drive} {
        $inst swapMaster [[ord::get_db] findMaster $size]
      }
      puts [format "$tag: %s moved %.1f um to its driver, %s to %s for %.0f um and %d loads" [$inst getName] \
        $distance $master [[$inst getMaster] getName] $span [llength $loads]]
    } else {
      puts [format "$tag: %s (%s) moved %.1f um to its load" [$inst getName] $master $distance]
    }
  }
  puts "$tag: $relocated new buffers placed beside their load or driver"
  return $relocated
}

# Delay each hold endpoint that repair_timing left, with a delay buffer on its own pin
# repair_timing -hold can give up on a few endpoints (RSZ-0064). The buffer goes only where setup has room for it.
proc patch_hold {cell setup_room tag} {
  set patched 0
  foreach path_end [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 200 -endpoint_path_count 1] {
    set pin [$path_end pin]
    if {[get_property $pin is_port]} continue
    if {[get_property $pin slack_max] < $setup_room} continue
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins [list $pin] \
      -buffer_name hold_patch -net_name hold_patch_net
    incr patched
  }
  puts "$tag: $patched hold endpoints patched with $cell"
}

# Remove the wires of every net whose pins changed or moved since the signatures in before were taken
# (inside an incremental global route), and return how many nets are to be routed again
proc unroute_changed_nets {before} {
  set block [ord::get_db_block]
  set rerouted 0
  dict for {name pins} [net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  return $rerouted
}
