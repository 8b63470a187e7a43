# qdm_slice repair: routing of a round's changed nets, restarted when a pin has no access point
#
# The router can stop with DRT-1231 (a pin without access point) on a net that the edits did not touch. In
# run g2's repair stage, routing again in the same session after removing that net's wires gave 93,000 to
# 120,000 violations per pass and did not converge, and a new session on the saved edited database routed
# every net again. So the session that meets DRT-1231 writes the cells of the pins down and stops, and
# flow/qdm_slice/repair.sh starts the round again: its edits repeat exactly, and the wires of every net on
# those cells are removed as well.

# Drop the guides of every net that keeps its wire, so that the router routes only the nets without one
# The database holds the global route stage's guides for every net, and detailed_route routes each net that has
# guides. In run g2's repair, with every guide kept, a round that had changed 1,177 nets gave the router 573,815
# guides: its first pass ended at 49,707 violations, its fifth at 16,534 (the route stage's at 694), and it was
# stopped.
proc drop_routed_guides {} {
  set dropped 0
  set kept 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      $net clearGuides
      incr dropped
    } elseif {[llength [$net getGuides]]} {
      incr kept
    }
  }
  puts "repair: guides dropped on $dropped routed nets, kept on $kept nets to route"
  if {!$kept} { error "repair: no net left to route" }
}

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
    if {$inst eq "NULL"} { error "repair: no cell $name" }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "repair: $count nets of [llength $names] cells without access point lose their wires"
}

# Route; on DRT-1231 add the cells of the pins without access point to the list and return 0, else return 1
# Any other router error stops the session, as does a pin that had no access point with its nets unrouted.
proc route_or_note_access {route_args path} {
  drop_routed_guides
  if {![catch {tee -variable output [list detailed_route {*}$route_args]} message]} { return 1 }
  set pins [regexp -all -inline -line {Pin (\S+) does not have access point} $output]
  if {![string match *DRT-1231* $message] || ![llength $pins]} { error $message }
  set names [access_cells $path]
  foreach {line pin} $pins {
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    if {$name in $names} { error "repair: $pin has no access point with its nets unrouted" }
    lappend names $name
    puts "repair: $pin has no access point"
  }
  write_text $path [join [lsort -unique $names] \n]
  return 0
}
