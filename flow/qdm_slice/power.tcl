# qdm_slice power grid

source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/openroad.tcl
open_stage 2_2_pins

# Connect cell and macro supplies
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid: met1 rails, met4 straps between the macros, met5 straps across the die
# The met4 pitch keeps a strap of each net in every channel row between two macros.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.6 -offset 13.8
add_pdn_stripe -grid core -layer met5 -width 3.2 -pitch 54.4 -offset 27.2 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM grid: the met5 straps land on the macro's met4 supply ring
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Check that every met5 strap ends in a pin at both die edges, where the chip continues it and feeds the block
set block [ord::get_db_block]
set die [$block getDieArea]
foreach name {VDD VSS} {
  set ends {}
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "power: $name has no pins" }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMin] == [$die xMin]} { dict set ends [$box yMin] west 1 }
      if {[$box xMax] == [$die xMax]} { dict set ends [$box yMin] east 1 }
    }
  }
  set straps 0
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
      incr straps
      if {![dict exists $ends [$box yMin] west] || ![dict exists $ends [$box yMin] east]} {
        error "power: the $name met5 strap at y [$box yMin] lacks a pin at a die edge"
      }
    }
  }
  if {$straps == 0} { error "power: $name has no met5 straps" }
  puts "power: $name has $straps met5 straps with pins at both die edges"
}

check_supplies
save_stage 2_floorplan
