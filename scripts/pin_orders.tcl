# Pin orders for the neighbours

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/lib/util.tcl
foreach name {HANDOFF_ODB HANDOFF_RUN HANDOFF_SDC PINS_OUT PINS_WORK} {
  if {![info exists env($name)] || $env($name) eq ""} { error "pin_orders: $name is not set" }
}
set database $env(HANDOFF_ODB)
set run $env(HANDOFF_RUN)
set sdc $env(HANDOFF_SDC)
if {![file readable $database]} { error "pin_orders: cannot read $database" }
if {![file readable $sdc]} { error "pin_orders: cannot read $sdc" }
set digest [lindex [exec md5sum $database] 0]
puts "pin_orders: reading $database (MD5 $digest), run $run"

# Load the layout and the functional constraints
set libraries $env(PDK_ROOT)/sky130A/libs.ref
read_liberty $libraries/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $libraries/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $database
cd $root
read_sdc $sdc

# Read back the port constraints as the timer holds them
# Before the tree is marked built the helper gives each budget its clock alone, so no timing is run here.
set written $env(PINS_WORK)/pins.sdc
file mkdir $env(PINS_WORK)
write_sdc -no_timestamp $written
set reader [interp create -safe]
foreach kind {ports clocks pins cells nets lib_cells lib_pins} {
  $reader eval [list proc get_$kind {args} "return \[list $kind \[lindex \$args end\]\]"]
}
$reader eval {
  set found {}
  proc current_design {args} {}
  proc unknown {args} {}
  proc option {words name} {
    set at [lsearch -exact $words $name]
    expr {$at < 0 ? "" : [lindex $words $at+1]}
  }
  proc ports {objects} { expr {[lindex $objects 0] eq "ports" ? [lindex $objects 1] : ""} }
  proc delay {kind value args} {
    global found
    set sides [lmap side {max min} { if {"-$side" in $args || !("-max" in $args || "-min" in $args)} { set side } else continue }]
    foreach port [ports [lindex $args end]] {
      dict set found $port kind $kind
      dict set found $port clock [lindex [option $args -clock] 1]
      foreach side $sides {
        if {[dict exists $found $port $side] && [dict get $found $port $side] != $value} {
          error "$port has rise and fall $side delays that differ"
        }
        dict set found $port $side $value
      }
    }
  }
  proc set_input_delay {value args} { delay input $value {*}$args }
  proc set_output_delay {value args} { delay output $value {*}$args }
  proc create_clock {args} {
    global found
    foreach port [ports [lindex $args end]] {
      dict set found $port kind clock
      dict set found $port clock [option $args -name]
      dict set found $port period [option $args -period]
    }
  }
  proc set_max_delay {args} {
    global found
    set value [lindex $args end]
    foreach port [ports [option $args -from]] { dict set found $port kind bound; dict set found $port bound $value }
  }
}
$reader invokehidden source $written
set constraints [$reader eval {set found}]
interp delete $reader

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($units)}]
set die_height [expr {[$die dy] / double($units)}]

# Collect each signal pin: edge, layer, centre and size
set pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set boxes [concat {*}[lmap pin [$bterm getBPins] { $pin getBoxes }]]
  if {[llength $boxes] != 1} { error "pin_orders: $name has [llength $boxes] shapes, one expected" }
  set box [lindex $boxes 0]
  set edge ""
  if {[$box xMin] == [$die xMin]} { set edge west }
  if {[$box xMax] == [$die xMax]} { set edge east }
  if {[$box yMin] == [$die yMin]} { set edge south }
  if {[$box yMax] == [$die yMax]} { set edge north }
  if {$edge eq ""} { error "pin_orders: $name does not touch the die edge" }
  lappend pins [dict create name $name edge $edge direction [string tolower [$bterm getIoType]] \
    layer [[$box getTechLayer] getName] \
    x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}] \
    width [expr {([$box xMax] - [$box xMin]) / double($units)}] height [expr {([$box yMax] - [$box yMin]) / double($units)}]]
}
puts "pin_orders: [llength $pins] signal pins, die $die_width x $die_height um"

# Describe the constraint on a port: clock, outside delays and what they leave inside
proc timing_of {name} {
  global constraints
  if {![dict exists $constraints $name]} { error "pin_orders: the SDC puts no delay, clock or bound on $name" }
  set entry [dict get $constraints $name]
  switch [dict get $entry kind] {
    clock { return [list "[dict get $entry clock] itself, [format %.2f [dict get $entry period]] ns period" none none] }
    bound { return [list "none, asynchronous" "[format %.2f [dict get $entry bound]] (set_max_delay)" "none (no hold check)"] }
  }
  foreach side {max min} {
    if {![dict exists $entry $side]} { error "pin_orders: $name has no -$side delay" }
  }
  return [list [dict get $entry clock] [format %.2f [dict get $entry max]] [format %.2f [dict get $entry min]]]
}

# Lay out one document an edge, pins numbered from the north or west end
proc edge_document {edge title owner} {
  global pins run database digest die_width die_height sdc constraints
  set chosen [lmap pin $pins { if {[dict get $pin edge] eq $edge} { set pin } else continue }]
  if {![llength $chosen]} { error "pin_orders: no pins on the $edge edge" }
  if {$edge in {west east}} {
    set keyed [lmap pin $chosen { list [expr {-[dict get $pin y]}] $pin }]
    set start "north"
  } else {
    set keyed [lmap pin $chosen { list [dict get $pin x] $pin }]
    set start "west"
  }
  set chosen [lmap entry [lsort -real -index 0 $keyed] { lindex $entry 1 }]
  set layers [lsort -unique [lmap pin $chosen { dict get $pin layer }]]
  set sizes [lsort -unique [lmap pin $chosen { format "%.2f x %.2f" [dict get $pin width] [dict get $pin height] }]]
  set clocks [lsort -unique [lmap pin $chosen { lindex [timing_of [dict get $pin name]] 0 }]]

  set underline [string repeat = [string length $title]]
  set lines [list \
    ".. Generated by scripts/pin_orders.tcl (make pin-orders) from the database of run $run," \
    "   $database, MD5 $digest, and [file tail $sdc]. Do not edit." \
    "" $title $underline "" \
    "These are the [llength $chosen] pins of \`\`qdm_slice\`\` on its $edge edge, which the $owner connects to, as" \
    "placed in the signed layout of run $run. The die is [format %.2f $die_width] x [format %.2f $die_height] um, with its origin at the lower" \
    "left corner. Every pin is a [join $layers ", "] rectangle of [join $sizes ", "] um on the die edge, and its position is" \
    "the rectangle's centre. Order 1 is the pin nearest the $start end of the edge." \
    "" \
    "The budget of a pin is its input or output delay in the functional mode constraints: the time" \
    "that the $owner may take outside the slice, counted from the mean arrival of the clock at" \
    "the slice's registers. The slice takes the rest of the clock period. A minimum of 0.00 ns means" \
    "that an input must not change before the clock reaches the slice's registers, and that an output" \
    "is held at least until then." \
    "" \
    ".. list-table::" \
    "   :header-rows: 1" \
    "" \
    "   * - Order" "     - Pin" "     - Direction" "     - Layer" "     - Edge" "     - x (um)" "     - y (um)" \
    "     - Clock" "     - Budget, max (ns)" "     - Budget, min (ns)"]
  set order 0
  foreach pin $chosen {
    incr order
    lassign [timing_of [dict get $pin name]] clock maximum minimum
    lappend lines "   * - $order" "     - ``[dict get $pin name]``" "     - [dict get $pin direction]" "     - [dict get $pin layer]" "     - $edge" \
      "     - [format %.3f [dict get $pin x]]" "     - [format %.3f [dict get $pin y]]" \
      "     - $clock" "     - $maximum" "     - $minimum"
  }
  puts "pin_orders: $order pins on the $edge edge, clocks [join $clocks {; }]"
  return [join $lines \n]
}

# Write both documents only once both are complete
set documents [list $env(PINS_OUT)/pins_resampler.rst [edge_document west "Resampler pin order" "resampler"] \
  $env(PINS_OUT)/pins_fec.rst [edge_document east "FEC pin order" "FEC decoder"]]
foreach {path text} $documents {
  write_text $path $text
  puts "pin_orders: wrote $path"
}
