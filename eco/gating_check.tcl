# Gating check of the state store's port gates

set root [file normalize [file join [file dirname [info script]] ..]]
set corner $env(GATING_CORNER)
set out $env(GATING_OUT)
set db_path $env(GATING_DATABASE)
set spef $env(GATING_SPEF)
set cell_lib $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set sram_lib $root/build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib
set sdc $root/constraints/qdm_slice.func.sdc
foreach path [list $db_path $spef $cell_lib $sram_lib $sdc] {
  if {![file readable $path]} { error "gating_check: cannot read $path" }
}
set_thread_count 1

# Read the layout at the corner with its extracted parasitics
read_liberty $cell_lib
read_liberty $sram_lib
read_db $db_path
read_spef $spef
set ::clock_tree_built 1
cd $root
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "gating_check: functional mode at $corner on [file tail $spef]"

# Write the enable's setup slack at each gate, and the worst hold of each macro's inputs
set gate_pins [get_pins -quiet {u_state_store.g_macro*.u_port*_gate.u_cell/GATE}]
if {[llength $gate_pins] != 16} { error "gating_check: [llength $gate_pins] port gates, 16 expected" }
set lines [list "# corner $corner" "# pin enable_setup_slack_ns enable_hold_slack_ns"]
set worst 1e9
foreach pin $gate_pins {
  set slacks {}
  foreach side {max min} {
    set path [find_timing_paths -path_delay $side -to $pin]
    if {![llength $path]} { error "gating_check: no $side path to [get_full_name $pin]" }
    lappend slacks [get_property [lindex $path 0] slack]
  }
  set worst [expr {min($worst, [lindex $slacks 0])}]
  lappend lines [format "%s %.3f %.3f" [get_full_name $pin] {*}$slacks]
}
lappend lines "# macro input_hold_slack_ns"
foreach macro [get_cells {u_state_store.g_macro*.u_sram.u_macro}] {
  set path [find_timing_paths -path_delay min -to [get_pins -of_objects $macro -filter "direction == input"]]
  if {![llength $path]} { error "gating_check: no timed path into [get_full_name $macro]" }
  lappend lines [format "%s %.3f" [get_full_name $macro] [get_property [lindex $path 0] slack]]
}
lappend lines [format "worst_enable_setup_slack_ns %.3f" $worst]
set channel [open $out.tmp w]
puts $channel [join $lines \n]
close $channel
file rename -force $out.tmp $out
report_checks -path_delay max -to $gate_pins -group_path_count 16 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {capacitance slew fanout net} -digits 3 > [file rootname $out].paths.rpt
puts [format "gating_check: worst enable setup slack %.3f ns at %s" $worst $corner]
