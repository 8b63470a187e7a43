# Floorplan with planted faults

# Moves one south macro 30 um east, which breaks the equal channels, and moves
# ahb_hsel to the north edge, so that the floorplan check must fail on the copy.
set root [file normalize [file join [file dirname [info script]] .. ..]]
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $root/build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Shift the second macro of the south row
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [list [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1] $inst] }
}
set south [lrange [lsort -integer -index 1 $macros] 0 3]
set victim [lindex [lsort -integer -index 0 $south] 1 2]
lassign [$victim getLocation] x y
$victim setPlacementStatus PLACED
$victim setLocation [expr {$x + 30 * $units}] $y
puts "plant: moved [$victim getName] 30 um east"

# Move one AHB pin to the north edge
set die [$block getDieArea]
foreach pin [[$block findBTerm ahb_hsel] getBPins] {
  foreach box [$pin getBoxes] {
    set width [$box getDX]
    set height [$box getDY]
    set x [$box xMin]
    set layer [$box getTechLayer]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
  }
}
puts "plant: moved ahb_hsel to the north edge"
write_db $::env(CHECK_BAD_DB)
