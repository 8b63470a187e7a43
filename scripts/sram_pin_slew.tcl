# Slew at the SRAM address and mask pins of a view set at one corner

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/lib/util.tcl
foreach name {VIEWS_NETLIST VIEWS_SPEF VIEWS_SDC VIEWS_CORNER VIEWS_REPORT} {
  if {![info exists env($name)] || $env($name) eq ""} { error "sram_pin_slew: $name is not set" }
}
foreach path [list $env(VIEWS_NETLIST) $env(VIEWS_SPEF) $env(VIEWS_SDC)] {
  if {![file readable $path]} { error "sram_pin_slew: cannot read $path" }
}
set corner $env(VIEWS_CORNER)

# Read the views with the kit's own SRAM view, whose 0.04 ns limit stays in
set libraries $env(PDK_ROOT)/sky130A/libs.ref
read_liberty $libraries/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $libraries/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_verilog $env(VIEWS_NETLIST)
link_design qdm_slice
read_spef $env(VIEWS_SPEF)
read_sdc $env(VIEWS_SDC)

# Take the worst slew of every address and mask pin of the eight macros
set pins [get_pins -hierarchical {*u_macro/addr0[*] *u_macro/addr1[*] *u_macro/wmask0[*]}]
if {[llength $pins] != 8 * (9 + 9 + 4)} { error "sram_pin_slew: [llength $pins] pins found, 176 expected" }
set worst 0.0
set worst_pin ""
set over 0
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || ![string is double $slew]} { error "sram_pin_slew: no slew at [get_full_name $pin]" }
  if {$slew > 0.04} { incr over }
  if {$slew > $worst} { lassign [list $slew [get_full_name $pin]] worst worst_pin }
}
set lines [list "# SRAM addr0, addr1 and wmask0 pins ($corner, [file tail $env(VIEWS_NETLIST)], [file tail $env(VIEWS_SPEF)])" \
  [format "pins %d over_0.04ns %d worst_slew_ns %.3f %s" [llength $pins] $over $worst $worst_pin]]
write_text $env(VIEWS_REPORT) [join $lines \n]
puts [join $lines \n]
puts "sram_pin_slew: wrote $env(VIEWS_REPORT)"
