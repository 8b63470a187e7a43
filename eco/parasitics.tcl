# Parasitics of a routed database

set db_path $env(RC_DATABASE)
set rules $env(RC_RULES)
set spef $env(RC_SPEF)
foreach path [list $db_path $rules] {
  if {![file readable $path]} { error "parasitics: cannot read $path" }
}
set_thread_count 1
read_db $db_path
puts "parasitics: read $db_path"

# Give each cut layer the kit's resistance per cut, which the technology LEF lacks
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract with one corner's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
file mkdir [file dirname $spef]
write_spef $spef.tmp
file rename -force $spef.tmp $spef
puts "parasitics: wrote $spef with [file tail $rules]"
