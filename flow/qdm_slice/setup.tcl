# qdm_slice block setup

set design qdm_slice
set root [file normalize [file join [file dirname [info script]] .. ..]]
source $root/flow/lib/util.tcl

# Build folders
set build $root/build
set results $build/$design
set reports $build/$design/reports
set logs $build/$design/logs
file mkdir $results $reports $logs

# Design sources
if {[info exists env(DESIGN_JSON)] && $env(DESIGN_JSON) ne ""} {
  set design_json [file normalize $env(DESIGN_JSON)]
} else {
  set design_json $root/design.json
}

# Kit views
set platform $env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform/lef/sky130_fd_sc_hd_merged.lef
set layer_rc $platform/setRC.tcl
set cell_lib_dir $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set slow_corner ss_100C_1v60
set fast_corner ff_n40C_1v95
set typical_corner tt_025C_1v80
set slow_lib $cell_lib_dir/sky130_fd_sc_hd__$slow_corner.lib
set fast_lib $cell_lib_dir/sky130_fd_sc_hd__$fast_corner.lib
set typical_lib $cell_lib_dir/sky130_fd_sc_hd__$typical_corner.lib

# SRAM views, run-time copies with the pin slew limit removed and antenna gate area added
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lef $build/flow/views/$sram.lef
set sram_lib $build/flow/views/$sram.lib

# Cells kept out of synthesis and repair
set dont_use_file $build/flow/dont_use.txt

# Cells of the flow
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell sky130_fd_sc_hd__conb_1
set site unithd

# Constraints by mode
set func_sdc $root/constraints/$design.func.sdc
set shift_sdc $root/constraints/$design.shift.sdc

# Routing layers, met5 being left to the power grid
set signal_layers met1-met4
set clock_layers met3-met4

# OpenROAD threads, fixed so that runs repeat
set threads 8

# Inputs bounded by set_max_delay rather than an input delay
set asynchronous_inputs {core_rst_n}
