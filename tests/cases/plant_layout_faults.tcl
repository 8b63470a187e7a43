# Planted faults for the hold-share and banned-cell checks

set root [file normalize [file join [file dirname [info script]] .. ..]]
set path $env(CHECK_DB)
set out $env(CHECK_BAD_DIR)
file mkdir $out

set platform $env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $root/build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_db $path
set block [ord::get_db_block]
set db [ord::get_db]

# Swap one buffer for a delay gate that the kit update bans
set banned [$db findMaster sky130_fd_sc_hd__dlygate4sd3_1]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__buf_2" && [$inst swapMaster $banned]} {
    puts "plant_layout_faults: [$inst getName] is now a dlygate4sd3_1"
    break
  }
}
write_db $out/banned_cell.odb

# Add unplaced hold buffers worth 9% of the cell area
set buffer [$db findMaster sky130_fd_sc_hd__clkdlybuf4s50_2]
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
}
set each [expr {double([$buffer getWidth]) * [$buffer getHeight] / $units / $units}]
set count [expr {int(ceil(0.09 * $cell_area / $each))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $buffer hold_planted_$index
}
puts "plant_layout_faults: added $count hold buffers"
write_db $out/hold_buffers.odb
