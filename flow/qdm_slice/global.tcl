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
# At a target density of 0.60 the placer packed the equalizer into the middle of the centre band at 55 to 61%,
# which left 12,755 gcells of overflow at global route. At 0.45 the same layer adjustments left 5 gcells, each
# over by one track at the south macro row's port 1 edge, and setup still met at placement.
global_placement -timing_driven -density 0.45

save_stage 3_1_global
