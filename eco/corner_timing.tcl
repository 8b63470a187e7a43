# Timing of one mode at one corner

set root [file normalize [file join [file dirname [info script]] ..]]
set corner $env(TIMING_CORNER)
set mode $env(TIMING_MODE)
set out $env(TIMING_OUT)
set db_path $env(TIMING_DATABASE)
set spef $env(TIMING_SPEF)
set cell_lib $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set sram_lib $root/build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib
set sdc $root/constraints/qdm_slice.$mode.sdc
foreach path [list $db_path $spef $cell_lib $sram_lib $sdc] {
  if {![file readable $path]} { error "corner_timing: cannot read $path" }
}
set_thread_count 1

# Read the layout with the corner's cells and the SRAM's run-time view
# The run-time view has no 0.04 ns slew limit on the SRAM inputs, so they are held to the SDC's 1.5 ns as sign-off holds them.
read_liberty $cell_lib
read_liberty $sram_lib
read_db $db_path
read_spef $spef
puts "corner_timing: $mode at $corner on [file tail $spef]"

# Read the mode's constraints against the built tree
set ::clock_tree_built 1
cd $root
read_sdc $sdc
set_propagated_clock [all_clocks]

# Write worst paths and electrical misses
set base [file rootname $out]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {capacitance slew fanout net} \
  -digits 3 > $base.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {capacitance slew fanout net} \
  -digits 3 > $base.hold.rpt
report_check_types -max_slew -violators > $base.slew.rpt
report_check_types -max_capacitance -violators > $base.capacitance.rpt
report_check_types -max_fanout -violators > $base.fanout.rpt

proc count_violations {path} {
  set channel [open $path r]
  set count [regexp -all -line {\(VIOLATED\)\s*$} [read $channel]]
  close $channel
  return $count
}

# Count failing endpoints
proc failing_endpoints {side} {
  set count 0
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    incr count
  }
  return $count
}

set lines [list \
  "mode $mode" "corner $corner" "spef [file tail [file dirname $spef]]/[file tail $spef]" \
  [format "setup_wns_ns %.3f" [sta::worst_slack -max]] \
  [format "setup_tns_ns %.3f" [sta::total_negative_slack -max]] \
  "setup_failing_endpoints [failing_endpoints max]" \
  [format "hold_wns_ns %.3f" [sta::worst_slack -min]] \
  [format "hold_tns_ns %.3f" [sta::total_negative_slack -min]] \
  "hold_failing_endpoints [failing_endpoints min]" \
  "slew_misses [count_violations $base.slew.rpt]" \
  "capacitance_misses [count_violations $base.capacitance.rpt]" \
  "fanout_misses [count_violations $base.fanout.rpt]"]
set channel [open $out.tmp w]
puts $channel [join $lines \n]
close $channel
file rename -force $out.tmp $out
puts "corner_timing: [join $lines {, }]"
