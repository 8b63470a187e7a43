# Banned-cell check against the kit update

set root [file normalize [file join [file dirname [info script]] ..]]
set path $env(CHECK_DB)
set out $root/build/backend/banned_cells
file mkdir $out

proc fail {message} {
  puts "banned_cells: FAIL: $message"
  exit 1
}

# Build the ban list with the project's don't-use rules, keeping every reason but the platform's own
# The kit update bans delay cells, drive-1 clock buffers and inverters, and the 2111 gates.
set liberty $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set env(DONT_USE_LIBERTY) $liberty
set env(DONT_USE_OUTPUT) $out/dont_use.txt
if {[catch {exec openroad -no_init -no_splash -exit $root/scripts/dont_use.tcl 2>@1} log]} {
  fail "the don't-use rules did not run: $log"
}
set banned {}
set families {delay 0 clock 0 gate2111 0}
foreach line [split $log \n] {
  if {![regexp {^dont_use: (sky130_fd_sc_hd__\S+)\s+(.+)$} $line -> cell reason]} continue
  switch -glob -- $reason {
    "delay buffer" { dict incr families delay }
    "clock * of drive 1" { dict incr families clock }
    "*2111* function" { dict incr families gate2111 }
    "power-management or probe cell" { continue }
    default { fail "unknown reason '$reason' for $cell" }
  }
  lappend banned $cell
}
dict for {family count} $families {
  if {$count == 0} { fail "the ban list has no $family cell, so it was not read right" }
}
foreach cell {sky130_fd_sc_hd__lpflow_clkbufkapwr_1 sky130_fd_sc_hd__lpflow_clkinvkapwr_1} {
  if {$cell ni $banned} { fail "the ban list lacks $cell" }
}
set channel [open $out/banned.txt w]
puts $channel [join $banned \n]
close $channel
puts "banned_cells: [llength $banned] banned cells ([join [lmap {family count} $families {format "%s %d" $family $count}] {, }])"

# Read the database with the views it was made with
if {![file readable $path]} { fail "cannot read $path" }
set platform $env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $root/build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_db $path
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$path holds no design" }
puts "banned_cells: reading $path, [llength [$block getInsts]] instances"

# List every instance of a banned cell
set found {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $banned} { dict lappend found $master [$inst getName] }
}
dict for {master names} $found {
  puts [format "banned_cells: %6d %s, first %s" [llength $names] $master [lindex $names 0]]
}
if {[dict size $found]} {
  fail "[tcl::mathop::+ {*}[lmap names [dict values $found] {llength $names}]] instances of [dict size $found] banned cells"
}
puts "banned_cells: PASS"
