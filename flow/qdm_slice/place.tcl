# qdm_slice placement

source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/openroad.tcl
open_stage 3_1_global

# Read the functional constraints with scan and test left free, so that shift paths are timed too
set ::flow_free_test 1
read_constraints $func_sdc
set_placement_padding -masters $tie_cell -left 1 -right 1

# Stitch the scan chains by placement
set scan_step stitch
source $root/flow/qdm_slice/scan.tcl
check_constraints $reports/place_check_setup.txt $asynchronous_inputs

# Buffer ports, repair slew, capacitance and fanout, split tie fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
repair_design
repair_tie_fanout -separation 2 $tie_cell/LO
repair_tie_fanout -separation 2 $tie_cell/HI

# Legalize, repair setup on placement parasitics, and legalize again
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
detailed_placement
check_placement -verbose
check_macros 8
global_connect
check_supplies

# Report timing at the slow corner with estimated parasitics
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {capacitance slew fanout input_pin net} -digits 3 > $reports/place_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/place_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_path_summary $reports/place_worst_paths.txt 40
report_worst_slack -max -digits 3 > $reports/place_summary.txt
report_tns -max -digits 3 >> $reports/place_summary.txt
report_worst_slack -min -digits 3 >> $reports/place_summary.txt
report_design_area >> $reports/place_summary.txt
set channel [open $reports/place_summary.txt a]
puts $channel [format "utilization_pct %.2f" [expr {100 * [utilization]}]]
close $channel
puts [exec cat $reports/place_summary.txt]

# Check the shift constraints on the placed design too
sta::clear_sta
read_constraints $shift_sdc
check_constraints $reports/place_check_setup_shift.txt $asynchronous_inputs

save_stage 3_place
