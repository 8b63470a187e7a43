# Detailed routing of an edited, routed database with its unchanged wires kept, restarted when a pin has no
# access point
#
# The router can stop with DRT-1231 (a pin without access point) on a net that the edits did not touch. In run
# g2's repair stage, routing again in the same session after removing that net's wires gave 93,000 to 120,000
# violations per pass and did not converge. So the session that meets DRT-1231 writes the cells of the pins down
# and stops; the caller starts it again, its edits repeat exactly, and the wires of every net on those cells are
# removed as well, inside the incremental global route.

# Cells whose nets lose their wires before routing, one name a line, from earlier attempts
proc access_cells {path} {
  if {![file exists $path]} { return {} }
  return [read_lines $path]
}

# Remove the wires of every signal net on the given cells (inside an incremental global route)
proc unroute_cell_nets {names} {
  if {![llength $names]} return
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    # The router prints names with escaped brackets, as the database may or may not hold them
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
    if {$inst eq "NULL"} { error "route_access: no cell $name" }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "route_access: $count nets of [llength $names] cells without access point lose their wires"
}

# Route; on DRT-1231 add the cells of the pins without access point to the list and return 0, else return 1
# Any other router error stops the session, as does a pin that had no access point with its nets unrouted.
proc route_or_note_access {route_args path} {
  if {![catch {tee -variable output [list detailed_route {*}$route_args]} message]} { return 1 }
  set pins [regexp -all -inline -line {Pin (\S+) does not have access point} $output]
  if {![string match *DRT-1231* $message] || ![llength $pins]} { error $message }
  set names [access_cells $path]
  foreach {line pin} $pins {
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    if {$name in $names} { error "route_access: $pin has no access point with its nets unrouted" }
    lappend names $name
    puts "route_access: $pin has no access point"
  }
  write_text $path [join [lsort -unique $names] \n]
  return 0
}

# Route; on a pin without access point, write "access" to status_path and end the session, for the caller to start
# it again
proc route_or_restart {route_args access status_path tag} {
  if {[route_or_note_access $route_args $access]} return
  write_text $status_path access
  puts "$tag: pins without access point, the session starts again"
  exit
}

# Route the nets without wires, then repair the antennas of the new wires, routing again after each antenna round
# while the count falls; return the nets that still break the antenna rule
proc route_kept_wires {route_args access antenna_rounds status_path tag} {
  route_or_restart $route_args $access $status_path $tag
  set antenna_nets [check_antennas]
  for {set round 1} {$round <= $antenna_rounds && $antenna_nets} {incr round} {
    puts "$tag: antenna round $round, $antenna_nets nets"
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10
    route_or_restart $route_args $access $status_path $tag
    set previous $antenna_nets
    set antenna_nets [check_antennas]
    if {$antenna_nets >= $previous} break
  }
  return $antenna_nets
}
