# Clock insertion delay at one corner

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/lib/util.tcl
foreach name {HANDOFF_ODB HANDOFF_SPEF HANDOFF_CORNER HANDOFF_SDC INSERTION_REPORT} {
  if {![info exists env($name)] || $env($name) eq ""} { error "clock_insertion: $name is not set" }
}
set corner $env(HANDOFF_CORNER)
foreach path [list $env(HANDOFF_ODB) $env(HANDOFF_SPEF) $env(HANDOFF_SDC)] {
  if {![file readable $path]} { error "clock_insertion: cannot read $path" }
}
set_thread_count 1

# Load the corner, the layout and its parasitics
set libraries $env(PDK_ROOT)/sky130A/libs.ref
read_liberty $libraries/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $libraries/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $env(HANDOFF_ODB)
read_spef $env(HANDOFF_SPEF)
set ::clock_tree_built 1
cd $root
read_sdc $env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
puts "clock_insertion: timing $corner"

# Gather the rising-edge latency at each register and macro clock pin
set found {}
foreach pin [all_registers -clock_pins] {
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {[llength $clocks] != 1} continue
  set master [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
  set kind [expr {$master ? "macros" : "registers"}]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} { error "clock_insertion: [get_full_name $pin] has no arrival" }
  dict lappend found [list [lindex $clocks 0] $kind] [list $early $late [get_full_name $pin]]
}
if {![dict size $found]} { error "clock_insertion: no clock pin has an arrival" }

# Report count, earliest, mean of early and late, and latest, in ns
set lines [list "# clock kind pins earliest_ns mean_ns latest_ns earliest_pin latest_pin ($corner, [file tail $env(HANDOFF_SPEF)], propagated clocks)"]
foreach key [lsort [dict keys $found]] {
  set entries [dict get $found $key]
  set sum 0.0
  foreach entry $entries { set sum [expr {$sum + ([lindex $entry 0] + [lindex $entry 1]) / 2.0}] }
  set first [lindex [lsort -real -index 0 $entries] 0]
  set last [lindex [lsort -real -index 1 $entries] end]
  lappend lines [format "%s %s %d %.3f %.3f %.3f %s %s" {*}$key [llength $entries] [lindex $first 0] \
    [expr {$sum / [llength $entries]}] [lindex $last 1] [lindex $first 2] [lindex $last 2]]
}
write_text $env(INSERTION_REPORT) [join $lines \n]
puts [join $lines \n]
puts "clock_insertion: wrote $env(INSERTION_REPORT)"
