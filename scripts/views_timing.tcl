# Worst setup and hold of a view set at one corner, read as a chip team reads it:
# the views' netlist, the corner's SPEF and the self-contained SDC, with no database

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/lib/util.tcl
foreach name {VIEWS_NETLIST VIEWS_SPEF VIEWS_SDC VIEWS_CORNER VIEWS_REPORT} {
  if {![info exists env($name)] || $env($name) eq ""} { error "views_timing: $name is not set" }
}
foreach path [list $env(VIEWS_NETLIST) $env(VIEWS_SPEF) $env(VIEWS_SDC)] {
  if {![file readable $path]} { error "views_timing: cannot read $path" }
}
set corner $env(VIEWS_CORNER)


set libraries $env(PDK_ROOT)/sky130A/libs.ref
read_liberty $libraries/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $libraries/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_verilog $env(VIEWS_NETLIST)
link_design qdm_slice
read_spef $env(VIEWS_SPEF)
read_sdc $env(VIEWS_SDC)
report_parasitic_annotation -report_unannotated

set lines [list "# worst slack in ns ($corner, [file tail $env(VIEWS_NETLIST)], [file tail $env(VIEWS_SPEF)], [file tail $env(VIEWS_SDC)])"]
foreach {kind delay} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} { error "views_timing: no $kind path at $corner" }
  set slack [get_property $path slack]
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  lappend lines [format "%s %.4f %s %s" $kind $slack $from $to]
}
write_text $env(VIEWS_REPORT) [join $lines \n]
puts [join $lines \n]
puts "views_timing: wrote $env(VIEWS_REPORT)"
