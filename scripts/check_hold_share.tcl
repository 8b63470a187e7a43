# Hold-buffer share of the cell area

set root [file normalize [file join [file dirname [info script]] ..]]
set path $env(CHECK_DB)
set limit_pct 8.0

proc fail {message} {
  puts "hold_share: FAIL: $message"
  exit 1
}

# Read the database with the views it was made with
if {![file readable $path]} { fail "cannot read $path" }
set platform $env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $root/build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_db $path
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$path holds no design" }
set units [$block getDbUnitsPerMicron]
puts "hold_share: reading $path"

# Sum the cell area, leaving out macros, taps, fill and decap as sign-off's cell area does
# Hold buffers are the instances that repair_timing -hold named hold*, and any delay cell outside the clock tree's pads.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_ANTENNACELL} || [string match *decap* [$master getName]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  set cell_area [expr {$cell_area + $area}]
  set name [$inst getName]
  if {[string match hold* $name] || ([regexp {__(dlygate|dlymetal|clkdlybuf)} [$master getName]] && ![string match clock_pad* $name])} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr hold_masters [$master getName]
  }
}
if {$cell_area <= 0} { fail "no standard cells in $path" }

# Report and judge
set share [expr {100.0 * $hold_area / $cell_area}]
dict for {name count} $hold_masters { puts [format "hold_share: %6d %s" $count $name] }
puts [format "hold_share: %d hold buffers, %.0f of %.0f um2, %.2f%% (limit %.1f%%)" \
  $hold_count $hold_area $cell_area $share $limit_pct]
if {$share >= $limit_pct} { fail [format "hold buffers take %.2f%% of the cell area" $share] }
puts "hold_share: PASS"
