# qdm_slice synthesis

yosys -import
source [file join [file dirname [info script]] setup.tcl]

# Write a patched copy of the RTL to its own folder
if {[info exists env(SYNTH_RESULTS)] && $env(SYNTH_RESULTS) ne ""} {
  set results [file normalize $env(SYNTH_RESULTS)]
  set reports $results/reports
  file mkdir $reports
}
set dont_use [read_lines $dont_use_file]
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }

# Read cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib $slow_lib
read_liberty -overwrite -setattr liberty_cell -lib $sram_lib

# Read the RTL from the design's file list
set files {}
foreach file [design_value $design_json files] { lappend files [file join $root $file] }
set include_args {}
foreach folder [design_value $design_json inc] { lappend include_args -I [file join $root $folder] }
set define_args {}
foreach define [design_value $design_json defines] { lappend define_args -D $define }
puts "synth: [llength $files] files from $design_json"
read_slang --top $design --compat=vcs --ignore-assertions -D SYNTHESIS {*}$include_args {*}$define_args {*}$files
hierarchy -check -top $design

# Elaborate and optimize flat, with Booth multipliers and Kogge-Stone carry logic, leaving mapping to ABC
synth -top $design -flatten -booth -noabc -extra-map +/choices/kogge-stone.v
opt_clean -purge

# Name flops after the registers they hold
splitnets
yosys rename -wire t:*DFF*

# Map flops and logic for the slow corner
# Enable flops are left out because their scan twins (sedfxtp) are much slower than a mux ahead of sdfxtp.
set flop_args $dont_use_args
foreach cell {edfxtp_1 edfxbp_1} { lappend flop_args -dont_use sky130_fd_sc_hd__$cell }
dfflibmap -liberty $slow_lib {*}$flop_args
opt
set period_ps 12500
write_text $build/flow/abc.constr "set_driving_cell sky130_fd_sc_hd__buf_2\nset_load 5.0"
write_text $build/flow/abc.script [join [list strash dch "map -D $period_ps -B 0.9" topo "stime -c" "buffer -c" "upsize -c" "dnsize -c"] \n]
abc -script $build/flow/abc.script -liberty $slow_lib {*}$dont_use_args -constr $build/flow/abc.constr
setundef -zero
splitnets
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell $tie_cell HI -locell $tie_cell LO
insbuf -buf sky130_fd_sc_hd__buf_2 A X
check -assert -mapped

# Report size
tee -q -o $reports/synth_stat.txt stat -liberty $slow_lib -liberty $sram_lib
set pattern {Chip area for (?:top )?module '\\?[^']*':\s*([\d.]+)}
regexp $pattern [tee -q -s result.string stat -liberty $slow_lib -liberty $sram_lib] -> area
regexp $pattern [tee -q -s result.string stat -liberty $slow_lib t:* t:$sram %d] -> cell_area
set total [lindex [tee -q -s result.string select -count t:*] 0]
set buffers [lindex [tee -q -s result.string select -count t:sky130_fd_sc_hd__buf_* t:sky130_fd_sc_hd__clkbuf_* t:sky130_fd_sc_hd__conb_*] 0]
set macros [lindex [tee -q -s result.string select -count t:$sram] 0]
set flops [lindex [tee -q -s result.string select -count t:sky130_fd_sc_hd__*df*] 0]
set summary [format "cells %d\ncells_without_buffers_and_ties %d\nflops %d\nmacros %d\narea_um2 %.1f\nstandard_cell_area_um2 %.1f" \
  $total [expr {$total - $buffers}] $flops $macros $area $cell_area]
write_text $reports/synth_summary.txt $summary
puts "synth: [string map {\n "\nsynth: "} $summary]"

write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v.tmp
file rename -force $results/1_synth.v.tmp $results/1_synth.v
