# qdm_slice global placement

source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/openroad.tcl
open_stage 2_floorplan

# Read the functional constraints with scan and test left free, so that shift paths are timed too
set ::flow_free_test 1
read_constraints $func_sdc

# Keep tie cells one site clear of their neighbours, since a tie cell abutting some cells breaks npc.2
set_placement_padding -masters $tie_cell -left 1 -right 1

# Place globally, timing driven
global_placement -timing_driven -density 0.60

save_stage 3_1_global
