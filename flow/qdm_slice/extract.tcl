# qdm_slice extraction of a saved stage

source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/openroad.tcl
source $root/flow/lib/extract.tcl
open_stage $env(EXTRACT_STAGE)
extract_corners $env(EXTRACT_STAGE)
puts "extract: wrote the SPEF of $env(EXTRACT_STAGE) for both corners"
