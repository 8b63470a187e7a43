# Run-time SRAM views

lassign $argv macro source_lib source_lef target_dir
file mkdir $target_dir

proc slurp {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc spill {path text} {
  set channel [open $path.tmp w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $path.tmp $path
}

# Drop the 0.04 ns pin slew limit
set text [slurp $source_lib]
set removed [regsub -all -line {^\s*max_transition\s*:\s*0\.04\s*;\s*\n} $text {} text]
if {$removed == 0} {
  error "sram_views: no 0.04 ns max_transition in $source_lib"
}
spill $target_dir/$macro.lib $text
puts "sram_views: removed $removed pin slew limits, wrote $target_dir/$macro.lib"

# Copy the typical view under a second library name, since OpenSTA binds a library to one corner only
if {[regsub {library\s*\(\s*(\w+)\s*\)} $text {library (\1_second)} text] != 1} {
  error "sram_views: no library name in $source_lib"
}
spill $target_dir/$macro.second.lib $text
puts "sram_views: wrote $target_dir/$macro.second.lib"
regsub {library \((\w+)_second\)} $text {library (\1_third)} text
spill $target_dir/$macro.third.lib $text
puts "sram_views: wrote $target_dir/$macro.third.lib"

# Give every input pin a gate area for antenna repair
set text [slurp $source_lef]
set inputs [regexp -all -line {^\s*DIRECTION INPUT ;} $text]
set added [regsub -all -line {^(\s*)DIRECTION INPUT ;} $text "&\n\\1ANTENNAGATEAREA 0.06 ;" text]
if {$added == 0 || $added != $inputs} {
  error "sram_views: $added antenna entries for $inputs input pins in $source_lef"
}
spill $target_dir/$macro.lef $text
puts "sram_views: added ANTENNAGATEAREA to $added input pins, wrote $target_dir/$macro.lef"
