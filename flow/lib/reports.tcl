# Stage reports from the clock tree onwards

# Write skew and latency of both clocks at both corners
proc report_clock_tree {path} {
  set lines {}
  foreach command {
    {report_cts}
    {report_clock_skew -setup -scenes slow -digits 3}
    {report_clock_skew -hold -scenes fast -digits 3}
    {report_clock_latency -scenes slow -digits 3}
    {report_clock_latency -scenes fast -digits 3}
  } {
    tee -variable output -quiet $command
    lappend lines "# $command" $output
  }
  write_text $path [join $lines \n]
}

# Area of the hold buffers that repair_timing inserted, and of all standard cells but taps, fill and decap
proc hold_buffer_area {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set hold 0.0
  set cells 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_ANTENNACELL} || [string match *decap* [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    set cells [expr {$cells + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold [expr {$hold + $area}]
      incr count
    }
  }
  return [list $count $hold $cells]
}

# Write setup at the slow corner, hold at both corners, electrical misses and the size of the design
proc report_stage_timing {stage} {
  global reports
  report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
    -fields {capacitance slew fanout input_pin net} -digits 3 > $reports/${stage}_setup_paths.txt
  report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
    -fields {capacitance slew fanout input_pin net} -digits 3 > $reports/${stage}_hold_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
  report_path_summary $reports/${stage}_worst_paths.txt 40

  lassign [hold_buffer_area] hold_count hold_area cell_area
  set lines [list \
    [format "setup_wns_slow_ns %.3f" [sta::worst_slack -max -scene slow]] \
    [format "setup_tns_slow_ns %.3f" [sta::total_negative_slack -max -scene slow]] \
    [format "hold_wns_fast_ns %.3f" [sta::worst_slack -min -scene fast]] \
    [format "hold_wns_slow_ns %.3f" [sta::worst_slack -min -scene slow]] \
    [format "hold_tns_fast_ns %.3f" [sta::total_negative_slack -min -scene fast]] \
    [format "instances %d" [llength [[ord::get_db_block] getInsts]]] \
    [format "cell_area_um2 %.0f" $cell_area] \
    [format "hold_buffers %d" $hold_count] \
    [format "hold_buffer_area_um2 %.0f" $hold_area] \
    [format "hold_buffer_share_pct %.2f" [expr {100.0 * $hold_area / $cell_area}]] \
    [format "utilization_pct %.2f" [expr {100 * [utilization]}]]]
  if {"typical" in $::flow_corners} {
    lappend lines [format "hold_wns_typical_ns %.3f" [sta::worst_slack -min -scene typical]]
  }
  write_text $reports/${stage}_summary.txt [join $lines \n]
  puts "$stage: [join $lines "\n$stage: "]"
}

# Report the functional mode as sign-off times it, with scan and test held off
# The flow leaves both free, so that repair also sees the shift paths, and its own figures include them.
proc report_functional_timing {stage} {
  global func_sdc
  unset -nocomplain ::flow_free_test
  read_constraints $func_sdc
  report_stage_timing ${stage}_func
}
