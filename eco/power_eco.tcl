# Power ECO on the handed-over database: state store clock gating
# Round 1 gates the sixteen macro clock pins of the kit-update ECO's database and repairs what that costs, on its
# parasitics. Round 2 repairs round 1's database on its own extraction with the updated rules.

source [file join [file dirname [info script]] .. flow qdm_slice setup.tcl]
source $root/flow/lib/openroad.tcl
source $root/flow/lib/route_access.tcl
source $root/flow/lib/kept_wires.tcl
source $root/flow/lib/eco_round.tcl
set power_build $build/qdm_slice_power
set kit_update $build/kit_update
set round [expr {[info exists env(ECO_ROUND)] ? $env(ECO_ROUND) : 1}]
switch $round {
  1 { lassign [list $build/qdm_slice_eco/kit_eco.odb $build/qdm_slice_eco/timing power_eco_1] source_db spef_dir output }
  2 { lassign [list $power_build/power_eco_1.odb $power_build/round_1 power_eco] source_db spef_dir output }
  default { error "power_eco: ECO_ROUND is $round, not 1 or 2" }
}
set reports $power_build/reports/round_$round
file mkdir $reports $power_build/views
set_thread_count 8
puts "power_eco: round $round on [file tail $source_db], parasitics of [file tail $spef_dir]"

# Read every corner and the database
read_eco_corners $power_build/views power_eco
read_db $source_db
set block [ord::get_db_block]
puts "power_eco: read [file tail $source_db], [llength [$block getInsts]] instances"

# Keep the flow's and the kit update's banned cells out, and time estimated wires with the updated layer RC
set banned [read_lines $kit_update/dont_use.txt]
set dont_use_names [lsort -unique [concat [read_lines $dont_use_file] $banned]]
set_dont_use [get_lib_cells $dont_use_names]
source $kit_update/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_cell -left 1 -right 1

# Read the parasitics that the updated rules give, and the constraints
read_eco_parasitics $spef_dir power_eco

report_eco_timing before power_eco

# Take the fill out and record every remaining cell's master and placement
remove_fillers
set frozen [cell_records]
set before [net_signatures]
global_route -start_incremental

proc find_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "power_eco: no instance $name" }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "power_eco: [$inst getName]/$pin is not connected" }
  return $net
}

proc new_instance {master name location} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} { error "power_eco: cannot create $name ($master)" }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc connect_pin_net {inst pin net} {
  [$inst findITerm $pin] connect $net
}

# Copy the buffer tree below a net for a twin net, cell for cell and place for place, and return a dictionary from
# each net of the tree to its twin
proc copy_buffer_tree {net twin prefix} {
  set twins [dict create [$net getName] [$twin getName]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isInputSignal] || ![regexp {__(clk)?buf_\d+$} [$master getName]]} continue
    set copy [new_instance [$master getName] ${prefix}_[$inst getName] [$inst getLocation]]
    set output [pin_net $inst X]
    set copy_net [odb::dbNet_create [ord::get_db_block] ${prefix}_[$output getName]]
    connect_pin_net $copy A $twin
    connect_pin_net $copy X $copy_net
    set twins [dict merge $twins [copy_buffer_tree $output $copy_net $prefix]]
  }
  return $twins
}

if {$round == 1} {
  # Copy the write select one edge later, in the scan chain right behind the select's register
  # The copy's enable keeps port 0 clocked for the edge after its last write. Its name is the one that synthesis
  # of the patched RTL gives the register.
  set select [find_instance {u_state_store.g_macro\[0\].u_sram.csb0$_DFF_PN1_}]
  set select_net [pin_net $select Q]
  set successors [lmap iterm [$select_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { set iterm } else continue
  }]
  if {[llength $successors] != 1} { error "power_eco: [llength $successors] scan successors of [$select getName]" }
  set last_net [odb::dbNet_create $block u_state_store.write_select_last_n]
  set last [new_instance [[$select getMaster] getName] {u_state_store.write_select_last_n$_DFF_PN1_} [$select getLocation]]
  foreach pin {CLK SET_B SCE} { connect_pin_net $last $pin [pin_net $select $pin] }
  connect_pin_net $last D $select_net
  connect_pin_net $last SCD $select_net
  connect_pin_net $last Q $last_net
  set successor [lindex $successors 0]
  $successor disconnect
  $successor connect $last_net
  puts "power_eco: [$last getName] follows [$select getName] in its chain, ahead of [[$successor getInst] getName]"

  # Drive the copy to the eight macros through a copy of the select's own buffer tree
  # A single register driving the eight enables across the die misses the slew limit once extracted, while the
  # session times the new net on the Liberty's wire load and repair_design sees nothing to mend.
  set last_twins [copy_buffer_tree $select_net $last_net write_select_last]
  puts "power_eco: [expr {[dict size $last_twins] - 1}] buffers copied from the select's tree"

  # Write the chain report of the new netlist, with the copy behind the select's register
  set chains {}
  set chains_lines {}
  set inserted 0
  foreach line [read_lines $results/reports/scan_chains.txt] {
    if {[regexp {^chain (\d+) (\S+) (\d+) (.*)$} $line -> number clock length rest]} {
      lappend chains [list $number $clock $length $rest]
      lappend chains_lines {}
      continue
    }
    lset chains_lines end [concat [lindex $chains_lines end] [list $line]]
    if {[string trim $line] eq {u_state_store.g_macro\[0\].u_sram.csb0$_DFF_PN1_}} {
      lset chains_lines end [concat [lindex $chains_lines end] [list {  u_state_store.write_select_last_n$_DFF_PN1_}]]
      lset chains end 2 [expr {[lindex $chains end 2] + 1}]
      incr inserted
    }
  }
  if {$inserted != 1} { error "power_eco: the select's register stands $inserted times in the chain report" }
  set text {}
  foreach chain $chains lines $chains_lines {
    lappend text "chain [join $chain " "]" {*}$lines
  }
  file mkdir $power_build/reports
  write_text $power_build/reports/scan_chains.txt [join $text \n]

  # Gate each macro clock pin in place of the clock buffer beside it
  # Where a leaf buffer of the tree drives the pin with other sinks, the gate goes on a net of its own beside the pin.
  # Port 1's enable is its select or the capture gate's enable (the capture register or reset). Port 0's is its
  # select, the copy of the select, or reset.
  set gates 0
  # Take the macros in order of name, since a handle's string holds its address
  set macro_names [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { $inst getName } else continue }]
  foreach macro [lmap name [lsort -dictionary $macro_names] { $block findInst $name }] {
    set prefix [regsub {\.u_sram\.u_macro$} [$macro getName] ""]
    set capture_gate [find_instance $prefix.u_capture_gate.u_cell]
    set scan_net [pin_net $capture_gate SCE]
    set reset_net [pin_net [find_instance [string cat $prefix {.u_sram.din0\[0\]$_DFF_PN0_}]] RESET_B]
    foreach port {0 1} {
      set clock_pin [$macro findITerm clk$port]
      set clock_net [$clock_pin getNet]
      set driver ""
      foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq ""} { error "power_eco: [$macro getName]/clk$port has no driver" }
      if {[string match clock_macro* [$driver getName]] && [llength [$clock_net getITerms]] == 2} {
        set location [$driver getLocation]
        set tree_net [pin_net $driver A]
        puts "power_eco: $prefix clk$port, gate in place of [$driver getName] ([[$driver getMaster] getName])"
        odb::dbInst_destroy $driver
        set gated_net $clock_net
      } else {
        lassign [pin_location $clock_pin] x y
        set location [list $x [expr {$y < [lindex [$macro getLocation] 1] + 200000 ? $y - 10000 : $y + 10000}]]
        set tree_net $clock_net
        $clock_pin disconnect
        set gated_net [odb::dbNet_create $block $prefix.port${port}_clock]
        $clock_pin connect $gated_net
        puts "power_eco: $prefix clk$port, gate on a net of its own below [$driver getName] ([[$driver getMaster] getName])"
      }
      $gated_net setSigType CLOCK
      set gate [new_instance sky130_fd_sc_hd__sdlclkp_4 $prefix.u_port${port}_gate.u_cell $location]
      set enable_net [odb::dbNet_create $block $prefix.u_port${port}_gate.enable]
      connect_pin_net $gate CLK $tree_net
      connect_pin_net $gate GATE $enable_net
      connect_pin_net $gate SCE $scan_net
      connect_pin_net $gate GCLK $gated_net
      if {$port == 0} {
        set enable [new_instance sky130_fd_sc_hd__nand3_2 ${prefix}.port0_enable $location]
        set select_pin_net [pin_net $macro csb0]
        if {![dict exists $last_twins [$select_pin_net getName]]} {
          error "power_eco: [$macro getName]/csb0 is not below the select's buffer tree"
        }
        connect_pin_net $enable A $select_pin_net
        connect_pin_net $enable B [$block findNet [dict get $last_twins [$select_pin_net getName]]]
        connect_pin_net $enable C $reset_net
      } else {
        set enable [new_instance sky130_fd_sc_hd__nand2b_2 ${prefix}.port1_enable $location]
        connect_pin_net $enable A_N [pin_net $capture_gate GATE]
        connect_pin_net $enable B [pin_net $macro csb1]
      }
      connect_pin_net $enable Y $enable_net
      incr gates
    }
  }
  if {$gates != 16} { error "power_eco: $gates macro clock pins gated, 16 expected" }
  puts "power_eco: $gates macro clock pins gated"
}
report_eco_timing edits power_eco
set after_edits [instance_names]

# Upsize the drivers of nets that miss slew or capacitance, buffer what remains, then repair setup with scan and
# test held off
# Pins are not swapped and gates not cloned, since a new pin may have no node in the read parasitics (see the
# kit-update ECO's record). In run w1 the copy of the write select was a drive-1 register, which missed slew on
# round 1's extraction (2.89 ns on 0.21 pF) while this session, timing its new net on the Liberty's wire load, saw
# nothing to mend, so the copy now takes the select register's own cell.
upsize_miss_drivers $reports/sizing_electrical.txt $dont_use_names power_eco
repair_design -slew_margin 5 -cap_margin 5
buffer_slow_nets $reports/slow_nets.txt power_eco
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_pin_swap -skip_gate_cloning -skip_buffering \
  -skip_buffer_removal

# Repair hold at every corner
set before_hold [repair_eco_hold power_eco]

# Put each hold buffer beside its load, and each buffer of repair_design beside its driver
place_new_buffers $after_edits $before_hold power_eco

# Legalize new and resized cells around the unchanged ones, and count what changed against the round's start
legalize_around $frozen power_eco
lassign [count_changes $frozen power_eco] added removed resized moved
report_eco_timing placed power_eco

# Route the nets whose pins changed or moved, then the antenna rounds, then fill
set rerouted [route_changed_nets $before power_eco]
fill_and_connect

# Write the round's changes, then its database; round 1's database goes to extraction and to round 2
write_text $reports/changes.txt [join [list "round $round" "cells_added $added" "cells_removed $removed" \
  "cells_resized $resized" "cells_moved $moved" "nets_rerouted $rerouted"] \n]
if {$round == 1} {
  write_eco_database $power_build $output power_eco
  exit
}
write_eco_final $power_build power_eco power_eco
