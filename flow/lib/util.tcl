# Flow helpers shared by Yosys and OpenROAD

proc read_lines {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  set channel [open $path r]
  set lines {}
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend lines $line }
  }
  close $channel
  return $lines
}

proc write_text {path text} {
  file mkdir [file dirname $path]
  set channel [open $path.tmp w]
  puts $channel $text
  close $channel
  file rename -force $path.tmp $path
}

# Read one key of design.json through Python, since Tcl has no JSON reader
proc design_value {design_json key} {
  set script {import json, sys; value = json.load(open(sys.argv[1])).get(sys.argv[2]); print("\n".join(value) if isinstance(value, list) else (value or ""))}
  return [split [string trim [exec $::env(PYTHON_EXE) -c $script $design_json $key]] \n]
}
