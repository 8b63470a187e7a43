# RTL fix ECO on the handed-over database
# Round 1 makes the netlist changes of the RTL patch in the kit-update ECO's database and repairs what they cost, on
# that database's parasitics. Round 2 repairs round 1's database on its own extraction with the updated rules.

source [file join [file dirname [info script]] .. flow qdm_slice setup.tcl]
source $root/flow/lib/openroad.tcl
source $root/flow/lib/route_access.tcl
source $root/flow/lib/kept_wires.tcl
source $root/flow/lib/eco_round.tcl
set fix_build $build/qdm_slice_fix
set kit_update $build/kit_update
set round [expr {[info exists env(ECO_ROUND)] ? $env(ECO_ROUND) : 1}]
switch $round {
  1 { lassign [list $build/qdm_slice_eco/kit_eco.odb $build/qdm_slice_eco/timing fix_eco_1] source_db spef_dir output }
  2 { lassign [list $fix_build/fix_eco_1.odb $fix_build/round_1 fix_eco] source_db spef_dir output }
  default { error "fix_eco: ECO_ROUND is $round, not 1 or 2" }
}
set reports $fix_build/reports/round_$round
file mkdir $reports $fix_build/views
set_thread_count 8
puts "fix_eco: round $round on [file tail $source_db], parasitics of [file tail $spef_dir]"

# Read every corner and the database
read_eco_corners $fix_build/views fix_eco
read_db $source_db
set block [ord::get_db_block]
puts "fix_eco: read [file tail $source_db], [llength [$block getInsts]] instances"

# Keep the flow's and the kit update's banned cells out, and time estimated wires with the updated layer RC
set banned [read_lines $kit_update/dont_use.txt]
set dont_use_names [lsort -unique [concat [read_lines $dont_use_file] $banned]]
set_dont_use [get_lib_cells $dont_use_names]
source $kit_update/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_cell -left 1 -right 1

# Read the parasitics that the updated rules give, and the constraints
read_eco_parasitics $spef_dir fix_eco

report_eco_timing before fix_eco

# Take the fill out and record every remaining cell's master and placement
remove_fillers
set frozen [cell_records]
set before [net_signatures]
global_route -start_incremental

proc find_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "fix_eco: no instance $name" }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "fix_eco: [$inst getName]/$pin is not connected" }
  return $net
}

# Replace a register by another cell of the same place and orientation under a new name, its pins on the old nets
# A pin that the new cell lacks is left off, and every pin of the new cell must find a net.
proc replace_register {name master_name new_name} {
  set inst [find_instance $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "fix_eco: no cell $master_name" }
  set connections {}
  foreach mterm [$master getMTerms] {
    set pin [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    dict set connections $pin [pin_net $inst $pin]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create [ord::get_db_block] $master $new_name]
  if {$new eq "NULL"} { error "fix_eco: cannot create $new_name ($master_name)" }
  $new setOrient $orient
  $new setLocation {*}$location
  $new setPlacementStatus PLACED
  dict for {pin net} $connections { [$new findITerm $pin] connect $net }
  return $new
}

if {$round == 1} {
  # Load the step registers on phase 7 alone, through a multiplexer ahead of each D pin
  # The top bit of step_half is a constant 0 and keeps its tie. Every register takes the name that synthesis of
  # the patched RTL gives it.
  set renamed [dict create]
  set phase_net [pin_net [find_instance {u_equalizer.g_lane\[0\].term_update\[7\]$_DFF_PN0_}] Q]
  set loads 0
  foreach {register width} {step_shift 5 step_half 26} {
    for {set bit 0} {$bit < $width} {incr bit} {
      set name [format {u_equalizer.%s\[%d\]$_DFF_PN0_} $register $bit]
      set flop [find_instance $name]
      if {$register ne "step_half" || $bit != 25} {
        set data_net [pin_net $flop D]
        set load_net [odb::dbNet_create $block u_equalizer.${register}_next_$bit]
        set load [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__mux2_1] \
          u_equalizer.${register}_load_$bit]
        $load setLocation {*}[$flop getLocation]
        $load setPlacementStatus PLACED
        [$load findITerm A0] connect [pin_net $flop Q]
        [$load findITerm A1] connect $data_net
        [$load findITerm S] connect $phase_net
        [$load findITerm X] connect $load_net
        [$flop findITerm D] disconnect
        [$flop findITerm D] connect $load_net
        incr loads
      }
      set new_name [string map {$_DFF_PN0_ $_DFFE_PN0P_} $name]
      if {![$flop rename $new_name]} { error "fix_eco: cannot rename $name" }
      dict set renamed $name $new_name
    }
  }
  if {$loads != 30} { error "fix_eco: $loads step registers given a load, 30 expected" }
  puts "fix_eco: $loads step registers load on [$phase_net getName]"

  # Take the fabric's synchronizer of the core reset flag out of the fabric reset
  foreach name {{u_ahb_slave.u_core_reset_sync.stage$_DFF_PN0_} {core_reset_seen$_DFF_PN0_}} {
    set flop [find_instance $name]
    set master [string map {sdfrtp sdfxtp} [[$flop getMaster] getName]]
    if {$master eq [[$flop getMaster] getName]} { error "fix_eco: $name is a [[$flop getMaster] getName]" }
    set new_name [string map {$_DFF_PN0_ $_DFF_P_} $name]
    replace_register $name $master $new_name
    dict set renamed $name $new_name
    puts "fix_eco: $new_name is a $master without reset"
  }

  # Write the chain report of the new netlist, with the registers under their new names
  set lines {}
  set found 0
  foreach line [read_lines $results/reports/scan_chains.txt] {
    set name [string trim $line]
    if {[dict exists $renamed $name]} {
      set line [string map [list $name [dict get $renamed $name]] $line]
      incr found
    }
    lappend lines $line
  }
  if {$found != [dict size $renamed]} {
    error "fix_eco: $found of [dict size $renamed] renamed registers found in the chain report"
  }
  file mkdir $fix_build/reports
  write_text $fix_build/reports/scan_chains.txt [join $lines \n]
}
report_eco_timing edits fix_eco
set after_edits [instance_names]

# Upsize the drivers of nets that miss slew or capacitance, buffer what remains, then repair setup with scan and
# test held off
# Pins are not swapped and gates not cloned, since a new pin may have no node in the read parasitics.
upsize_miss_drivers $reports/sizing_electrical.txt $dont_use_names fix_eco
repair_design -slew_margin 5 -cap_margin 5
buffer_slow_nets $reports/slow_nets.txt fix_eco
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_pin_swap -skip_gate_cloning -skip_buffering \
  -skip_buffer_removal

# Repair hold at every corner
set before_hold [repair_eco_hold fix_eco]

# Put each hold buffer beside its load, and each buffer of repair_design beside its driver
place_new_buffers $after_edits $before_hold fix_eco

# Legalize new and resized cells around the unchanged ones, and count what changed against the round's start
legalize_around $frozen fix_eco
lassign [count_changes $frozen fix_eco] added removed resized moved
report_eco_timing placed fix_eco

# Route the nets whose pins changed or moved, then the antenna rounds, then fill
set rerouted [route_changed_nets $before fix_eco]
fill_and_connect

# Write the round's changes, then its database; round 1's database goes to extraction and to round 2
write_text $reports/changes.txt [join [list "round $round" "cells_added $added" "cells_removed $removed" \
  "cells_resized $resized" "cells_moved $moved" "nets_rerouted $rerouted"] \n]
if {$round == 1} {
  write_eco_database $fix_build $output fix_eco
  exit
}
write_eco_final $fix_build fix_eco fix_eco
