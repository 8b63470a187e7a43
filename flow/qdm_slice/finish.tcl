# qdm_slice finish

source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/openroad.tcl
source $root/flow/lib/reports.tcl
source $root/flow/lib/extract.tcl
open_stage 5_repair

# Fill the free sites
set fillers [lmap size {8 4 2 1} {format sky130_fd_sc_hd__fill_%d $size}]
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies

# Write the final database, DEF and netlist before extraction, which drops the router's patches
# The database keeps a temporary name until the end, so that make reruns the stage after any failure.
write_db $results/6_final.odb.tmp
write_def $results/6_final.def
write_verilog $results/6_final.v

# Stream the GDS from the kit's cell and SRAM layouts
set kit_gds [list $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
  $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$sram.gds]
exec $env(PYTHON_EXE) $root/flow/lib/stream_gds.py --design $design --def $results/6_final.def \
  --tech $platform/sky130hd.lyt --lef $tech_lef $cell_lef $sram_lef --gds {*}$kit_gds \
  --out $results/6_final.gds.tmp >@ stdout 2>@ stderr
file rename -force $results/6_final.gds.tmp $results/6_final.gds

# Extract parasitics and report the final timing at both corners
set ::flow_free_test 1
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
extract_corners 6_final
read_corners 6_final
report_clock_tree $reports/final_tree.txt
report_stage_timing final

# Report the functional mode alone, as sign-off times it
report_functional_timing final

file rename -force $results/6_final.odb.tmp $results/6_final.odb
puts "flow: saved 6_final"
