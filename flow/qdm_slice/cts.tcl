# qdm_slice clock tree

source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/openroad.tcl
source $root/flow/lib/clock.tcl
source $root/flow/lib/reports.tcl
open_stage 3_place

# Read the functional constraints with scan and test left free, so that shift paths get hold repair too
set ::flow_free_test 1
read_constraints $func_sdc
set_placement_padding -masters $tie_cell -left 1 -right 1

# Size the clock gates and place them at their registers, then legalize
size_clock_gates sky130_fd_sc_hd__sdlclkp_4
detailed_placement

# Give the clock gates of each clock a tree of their own
foreach clock {core_clk ahb_hclk} {
  split_clock_gates $clock sky130_fd_sc_hd__clkbuf_16
}

# Build the trees of core_clk and ahb_hclk, into the registers, the gates and the SRAM clock pins
# Insertion delay is left out, because the builder's estimate of the gated subtrees missed by up to 2 ns.
# Non-default rules are left off the tree, since they stop the later repair with ODB-0445 and GRT-0183.
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
# Leaves of at most 12 registers within 60 um keep the clock-pin slew under the 150 ps at tt.
clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_enable -sink_clustering_size 12 \
  -sink_clustering_max_diameter 60 -no_insertion_delay -apply_ndr none -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
report_clock_tree $reports/cts_tree_unbalanced.txt

# Split the leaves whose registers see too much slew, judged at ss for the limit at tt, and drive each
# SRAM clock pin from beside it
split_slow_leaves {core_clk ahb_hclk} 0.22
drive_macro_clock_pins 60 sky130_fd_sc_hd__clkbuf_8
detailed_placement
estimate_parasitics -placement

# Drive each clock from a buffer at its port, since the port alone left a 1.4 ns slew at the far tree roots
foreach clock {core_clk ahb_hclk} {
  buffer_clock_port $clock sky130_fd_sc_hd__clkbuf_16
}

# Pad the gate trees and the early branches up to the mean of the ungated registers
# The pad cells are the clock delay buffers of drive 2, which survive the kit update.
# Their delays are as measured at ss on placement parasitics.
set pad_cells {sky130_fd_sc_hd__clkdlybuf4s50_2 1.0 sky130_fd_sc_hd__clkdlybuf4s25_2 0.64 sky130_fd_sc_hd__clkbuf_2 0.32}
foreach clock {ahb_hclk core_clk} {
  balance_clock $clock 0.1 $pad_cells
}
detailed_placement

# Read the constraints again, so that port delays count from the mean arrival of the built tree
set ::clock_tree_built 1
read_constraints $func_sdc
check_constraints $reports/cts_check_setup.txt $asynchronous_inputs

# Repair slew and capacitance, then setup at the slow corner
# The setup margin covers what routing detours cost, about 0.6 ns in the centre band at global route.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.3 -repair_tns 100
detailed_placement

# Repair hold at both corners with cells that the kit update keeps
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05 -allow_setup_violations
detailed_placement
check_placement -verbose
check_macros 8
global_connect
check_supplies

# Report timing at both corners with estimated parasitics
estimate_parasitics -placement
report_clock_tree $reports/cts_tree.txt
report_stage_timing cts

save_stage 4_cts

# Report the functional mode alone, as sign-off times it
report_functional_timing cts
