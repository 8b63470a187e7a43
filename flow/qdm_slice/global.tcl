# qdm_slice global placement

source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/openroad.tcl
source $root/flow/lib/clock.tcl
source $root/flow/lib/sram_interface.tcl
open_stage 2_floorplan

# Read the functional constraints with scan and test left free, so that shift paths are timed too
set ::flow_free_test 1
read_constraints $func_sdc

# Drive each SRAM's address and control pins from buffers of its own
# Address and select nets shared by all eight macros ran over 500 um with up to 2 ns of slew in run f3.
split_shared_sram_nets sky130_fd_sc_hd__buf_4

# Place each SRAM's capture registers, write-data registers, clock gates and drivers against its pin edges
# They stand in four rows just outside the 10 um halo, so that SRAM outputs and inputs stay short.
set interface_cells [place_sram_interfaces 10.0 4]

# Keep tie cells one site clear of their neighbours, since a tie cell abutting some cells breaks npc.2
set_placement_padding -masters $tie_cell -left 1 -right 1

# Place globally, timing driven
# At a target density of 0.60 the placer packed the equalizer into the middle of the centre band at 55 to 61%,
# which left 12,755 gcells of overflow at global route. At 0.45 the same layer adjustments left 5 gcells, each
# over by one track at the south macro row's port 1 edge, and setup still met at placement.
global_placement -timing_driven -density 0.45

# Free the interface cells for legalization
foreach cell $interface_cells { $cell setPlacementStatus PLACED }

save_stage 3_1_global
