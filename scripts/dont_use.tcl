# Don't-use list from the cell Liberty

set liberty $env(DONT_USE_LIBERTY)
set output $env(DONT_USE_OUTPUT)
if {![file readable $liberty]} {
  error "dont_use: cannot read $liberty"
}
read_liberty $liberty
set cells [get_lib_cells */sky130_fd_sc_hd__*]
if {[llength $cells] < 300} {
  error "dont_use: only [llength $cells] sky130_fd_sc_hd cells in $liberty"
}
puts "dont_use: [llength $cells] cells in [file tail $liberty]"

# Evaluate a Liberty function for one input assignment
proc evaluate {function values} {
  set expression [string map {* && + || ^ ^ ' ""} $function]
  dict for {pin value} $values {
    set expression [regsub -all "\\m$pin\\M" $expression $value]
  }
  return [expr $expression]
}

# Truth table of an output over the named inputs
proc truth_table {function inputs} {
  set table {}
  set count [llength $inputs]
  for {set row 0} {$row < (1 << $count)} {incr row} {
    set values {}
    for {set bit 0} {$bit < $count} {incr bit} {
      dict set values [lindex $inputs $bit] [expr {($row >> $bit) & 1}]
    }
    lappend table [expr {[evaluate $function $values] ? 1 : 0}]
  }
  return $table
}

proc drive {name} {
  if {![regexp {_(\d+)$} $name -> strength]} { return 0 }
  return $strength
}

proc family {name} {
  regsub {^sky130_fd_sc_hd__} $name {} short
  regsub {_\d+$} $short {} short
  return $short
}

# Reference functions of the 2111 gates
set inputs_2111 {A1 A2 B1 C1 D1}
set reference [dict create \
  a2111o  [truth_table {(A1*A2)+B1+C1+D1} $inputs_2111] \
  a2111oi [truth_table {!((A1*A2)+B1+C1+D1)} $inputs_2111] \
  o2111a  [truth_table {(A1+A2)*B1*C1*D1} $inputs_2111] \
  o2111ai [truth_table {!((A1+A2)*B1*C1*D1)} $inputs_2111]]

set banned {}
set counts [dict create delay 0 clock1 0 gate2111 0 platform 0]
foreach cell $cells {
  set name [get_property $cell name]
  set inputs {}
  set outputs {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd]} continue
    set direction [get_property [get_lib_pins -of_objects $cell -filter "name == [$port name]"] direction]
    if {$direction eq "input"} { lappend inputs [$port name] }
    if {$direction eq "output"} { lappend outputs [list [$port name] [$port function]] }
  }
  $iterator finish
  set is_buffer [get_property $cell is_buffer]
  set is_inverter [get_property $cell is_inverter]
  set short [family $name]
  set reason ""

  # Delay gates and delay-metal buffers
  if {$is_buffer && [regexp {^(dlygate|dlymetal)} $short]} {
    set reason "delay buffer"
    dict incr counts delay
  }

  # Clock buffers and inverters of drive 1
  if {$reason eq "" && ($is_buffer || $is_inverter) && [string match *clk* $short] && [drive $name] == 1} {
    set reason "clock [expr {$is_buffer ? {buffer} : {inverter}}] of drive 1"
    dict incr counts clock1
  }

  # Five-input AOI and OAI gates of the 2111 form
  if {$reason eq "" && [lsort $inputs] eq $inputs_2111 && [llength $outputs] == 1} {
    set table [truth_table [lindex $outputs 0 1] $inputs_2111]
    dict for {form expected} $reference {
      if {$table eq $expected} {
        set reason "$form function"
        dict incr counts gate2111
      }
    }
  }

  # Cells that the sky130hd platform keeps out of synthesis and repair
  if {$reason eq "" && [regexp {^(lpflow_|probe)} $short]} {
    set reason "power-management or probe cell"
    dict incr counts platform
  }

  if {$reason ne ""} {
    lappend banned $name
    puts [format "dont_use: %-40s %s" $name $reason]
  }
}

# Stop if any rule found nothing, since that means the Liberty is not the expected one
dict for {rule count} $counts {
  if {$count == 0} { error "dont_use: rule $rule matched no cell in $liberty" }
}

set banned [lsort -unique $banned]
file mkdir [file dirname $output]
set channel [open $output.tmp w]
puts $channel [join $banned \n]
close $channel
file rename -force $output.tmp $output
puts "dont_use: [llength $banned] cells written to $output"
