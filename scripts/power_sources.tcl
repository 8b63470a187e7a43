# IR analysis feed points at both ends of each met5 strap

set root [file normalize [file join [file dirname [info script]] ..]]
set path $env(CHECK_DB)

# Read the database with the views it was made with
if {![file readable $path]} { error "power_sources: cannot read $path" }
set platform $env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $root/build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_db $path
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# List a point half a strap width in from each end of every met5 strap, where the chip's strap continues
foreach name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
      set inset [expr {[$box getDY] / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
      foreach x [list [expr {([$box xMin] + $inset) / $units}] [expr {([$box xMax] - $inset) / $units}]] {
        lappend points [format {["met5", %.2f, %.2f]} $x $y]
      }
    }
  }
  if {![llength $points]} { error "power_sources: $name has no met5 straps" }
  puts "sources.$name = \[\n  [join $points ",\n  "],\n\]"
}
