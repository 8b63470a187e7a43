# qdm_slice repair: the stage's database and its reports, from the last round's routed database

source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/openroad.tcl
source $root/flow/lib/reports.tcl
source $root/flow/lib/extract.tcl
open_stage $env(REPAIR_FROM) {slow typical fast}
set ::flow_free_test 1
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]

check_antennas -report_file $reports/repair_antennas.txt
check_supplies
if {![design_is_routed -verbose]} { error "repair: some nets are not routed" }
save_stage 5_repair

# Report timing on the final wires
extract_corners 5_repair
read_corners 5_repair
report_stage_timing repair

# Report the functional mode alone, as sign-off times it
report_functional_timing repair
