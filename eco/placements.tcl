# Instance placements of a database

set db_path $env(PLACEMENTS_DATABASE)
set out $env(PLACEMENTS_OUT)
if {![file readable $db_path]} { error "placements: cannot read $db_path" }
read_db $db_path
set block [ord::get_db_block]
if {$block eq "NULL"} { error "placements: $db_path holds no design" }

# Write name, master, class, place, orientation and status of each instance
set channel [open $out.tmp w]
puts $channel "# name master class x y orient status"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set class [expr {[$master isBlock] ? "BLOCK" : [$master getType]}]
  lassign [$inst getLocation] x y
  puts $channel [join [list [$inst getName] [$master getName] $class $x $y [$inst getOrient] [$inst getPlacementStatus]] \t]
}
close $channel
file rename -force $out.tmp $out
puts "placements: [llength [$block getInsts]] instances of [file tail $db_path] written to $out"
