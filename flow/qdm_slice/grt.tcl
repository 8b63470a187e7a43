# qdm_slice global route

source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/openroad.tcl
source $root/flow/lib/reports.tcl
open_stage 4_cts

# Read the functional constraints against the built tree, with scan and test left free
set ::flow_free_test 1
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
set_placement_padding -masters $tie_cell -left 1 -right 1

# Reserve part of each layer for the detailed router, most on met1 where the cell pins are
# The centre band holds the equalizer at the placer's 60% density. With 0.45, 0.35, 0.2 and 0.15 its overflow
# had not cleared after 50 rounds, and these values routed it with none. Pin access is left to the detailed
# router, because run before global routing it kept the overflow from clearing in 70 rounds.
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.10
global_route -congestion_iterations 100 -congestion_report_file $reports/grt_congestion.rpt -verbose

# Repair slew and capacitance with global route parasitics, and reroute what legalization moved
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_design.rpt

# Repair setup at the slow corner, then hold at both corners
# The setup margin is kept toward the 0.4 ns that the repair stage leaves for the kit update.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.3 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -allow_setup_violations
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_timing.rpt

# Repair antennas on the routed guides, the SRAM inputs included through the run-time LEF
# Run before timing repair, the diodes left repair_design rerouting each new buffer for over 45 minutes.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30

# Repair the slew and capacitance that the diodes add to long nets, then the hold that they and their
# legalization cost
# In run g2 the diodes came after the last slew repair, and 2,065 of the 2,290 pins over the slew limit at global
# route were diode pins (2.55 ns at worst); the routed database kept them (2,382 pins at sign-off's ss).
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 15
repair_timing -hold -hold_margin 0.05 -allow_setup_violations
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_hold.rpt

# Check placement, antennas and supplies
check_placement -verbose
check_antennas -report_file $reports/grt_antennas.txt
global_connect
check_supplies

# Report timing with global route parasitics
estimate_parasitics -global_routing
report_clock_tree $reports/grt_tree.txt
report_stage_timing grt

save_stage 5_1_grt

# Report the functional mode alone, as sign-off times it
report_functional_timing grt
