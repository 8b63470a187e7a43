# Pin order by edge and interface

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($units)}]
set die_height [expr {[$die dy] / double($units)}]

# Find the center band between the macro rows
set band_bottom 0.0
set band_top $die_height
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set bottom [expr {[$box yMin] / double($units)}]
  set top [expr {[$box yMax] / double($units)}]
  if {$top < $die_height / 2} { set band_bottom [expr {max($band_bottom, $top)}] }
  if {$bottom > $die_height / 2} { set band_top [expr {min($band_top, $bottom)}] }
}
if {$band_bottom == 0.0 || $band_top == $die_height} { error "pin_order: no macro rows found" }
puts [format "pin_order: center band %.2f to %.2f um" $band_bottom $band_top]

# Expand a bus into its bits, most significant first
proc bits {name width} {
  set list {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} { lappend list "$name\[$bit\]" }
  return $list
}

# West edge, north to south: correction out, clock and reset, samples in
set west [concat [bits rs_phase 16] [bits rs_rate 16] rs_corr_valid core_rst_n core_clk rs_valid [bits rs_i 10] [bits rs_q 10]]

# East edge, north to south: decisions out
set east [concat fec_valid [bits fec_symbol 8] [bits fec_soft 8]]

# South edge, west to east: AHB-Lite in the middle, one scan pair under each chain's stripe
set ahb [concat ahb_hclk ahb_hresetn ahb_hsel [bits ahb_htrans 2] ahb_hwrite [bits ahb_hsize 3] ahb_hready \
  [bits ahb_haddr 12] [bits ahb_hwdata 32] ahb_hreadyout ahb_hresp [bits ahb_hrdata 32]]
set test [concat scan_en test_mode "scan_in\[7\]" "scan_out\[7\]"]

# Every port must land on exactly one edge
set listed [concat $west $east $ahb $test]
for {set chain 0} {$chain < 7} {incr chain} { lappend listed "scan_in\[$chain\]" "scan_out\[$chain\]" }
set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} { lappend ports [$bterm getName] }
}
set missing {}
foreach port $ports { if {$port ni $listed} { lappend missing $port } }
set extra {}
foreach port $listed { if {$port ni $ports} { lappend extra $port } }
if {[llength $missing] || [llength $extra] || [llength [lsort -unique $listed]] != [llength $listed]} {
  error "pin_order: ports without an edge: $missing; listed ports the design lacks: $extra"
}

# Write one file an edge: pin, direction, layer and centre in um
proc write_edge {path edge layer places} {
  global block
  set lines [list "# $edge edge on $layer: pin direction x_um y_um"]
  foreach {pin x y} $places {
    set direction [string tolower [[$block findBTerm $pin] getIoType]]
    lappend lines [format "%s %s %.3f %.3f" $pin $direction $x $y]
  }
  write_text $path [join $lines \n]
  puts "pin_order: [expr {[llength $places] / 3}] pins on the $edge edge written to $path"
}

# Snap a coordinate onto the tracks of a layer, in the direction that crosses the edge
proc on_track {value layer axis} {
  global block units
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  lassign [expr {$axis eq "x" ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}] origin count step
  set index [expr {round(($value * $units - $origin) / double($step))}]
  return [expr {($origin + $index * $step) / double($units)}]
}

# Pins are 2 um long, so their centres sit 1 um inside the die edge
set pitch_side 6.8
set pitch_south 4.6
set inset 1.0
set folder $results/pins

set middle [expr {($band_bottom + $band_top) / 2}]
set places {}
set y [expr {$middle + ([llength $west] - 1) * $pitch_side / 2}]
foreach pin $west { lappend places $pin $inset [on_track $y met3 y]; set y [expr {$y - $pitch_side}] }
if {$y + $pitch_side < $band_bottom || $y > $band_top} { error "pin_order: west pins leave the center band" }
write_edge $folder/$design.west.pins west met3 $places

set places {}
set y [expr {$middle + ([llength $east] - 1) * $pitch_side / 2}]
foreach pin $east { lappend places $pin [expr {$die_width - $inset}] [on_track $y met3 y]; set y [expr {$y - $pitch_side}] }
write_edge $folder/$design.east.pins east met3 $places

# Scan pairs sit under the middle of each core chain's stripe, and chain 7 and the test pins beside the AHB pins
# A pair whose stripe centre falls on the AHB pins joins the west end of that group instead.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($units)}]
set stripe [expr {[$core dx] / double($units) / 7}]
set group [concat $test $ahb]
set span [expr {([llength $group] + 2) * $pitch_south / 2}]
set places {}
for {set chain 0} {$chain < 7} {incr chain} {
  set x [expr {$core_left + ($chain + 0.5) * $stripe}]
  if {abs($x - $die_width / 2) < $span + $pitch_south} {
    set group [concat "scan_in\[$chain\]" "scan_out\[$chain\]" $group]
    continue
  }
  lappend places "scan_in\[$chain\]" [on_track [expr {$x - $pitch_south}] met2 x] $inset
  lappend places "scan_out\[$chain\]" [on_track [expr {$x + $pitch_south}] met2 x] $inset
}
set x [expr {$die_width / 2 - ([llength $group] - 1) * $pitch_south / 2}]
foreach pin $group { lappend places $pin [on_track $x met2 x] $inset; set x [expr {$x + $pitch_south}] }
write_edge $folder/$design.south.pins south met2 $places
