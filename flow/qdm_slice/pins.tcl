# qdm_slice pins

source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/openroad.tcl
open_stage 2_1_floorplan

# Write the pin orders, then place every pin where they say
source $root/scripts/pin_order.tcl
set pin_size(met2) {0.14 2.0}
set pin_size(met3) {2.0 0.30}
foreach edge {west east south} {
  set path $results/pins/$design.$edge.pins
  set channel [open $path r]
  regexp {on (met\d)} [gets $channel] -> layer
  close $channel
  foreach line [read_lines $path] {
    lassign $line pin direction x y
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size $pin_size($layer) -force_to_die_boundary
  }
}

# Stop on a port that is left unplaced
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set placed 0
  foreach pin [$bterm getBPins] { if {[$pin getPlacementStatus] ne "NONE"} { set placed 1 } }
  if {!$placed} { error "pins: [$bterm getName] is not placed" }
}
write_pin_placement $results/pins/$design.place_pins.tcl
puts "pins: every port placed"

save_stage 2_2_pins
