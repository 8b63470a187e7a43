# qdm_slice floorplan

source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/openroad.tcl
set_thread_count $threads

read_views
read_verilog $results/1_synth.v
link_design $design
prepare_design

# Make every flop a scan flop before the outline is sized
set scan_step replace
source $root/flow/qdm_slice/scan.tcl

# Measure the standard cells and find the macros
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[$master getName] ne $sram} { error "floorplan: unexpected macro [$inst getName] ([$master getName])" }
    lappend macros [$inst getName]
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != 8} { error "floorplan: [llength $macros] SRAMs found, 8 expected" }
set sram_master [[ord::get_db] findMaster $sram]
set macro_width [expr {double([$sram_master getWidth]) / $units}]
set macro_height [expr {double([$sram_master getHeight]) / $units}]
set macro_area [expr {8 * $macro_width * $macro_height}]
puts [format "floorplan: standard cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Outline fixed at RTL freeze, a 3:2 die at 46% starting utilization
set die_width 3100.86
set die_height 2067.20
set core_width 3060.38
set core_height 2023.68
set site_width 0.46
set row_height 2.72
set margin_x [expr {($die_width - $core_width) / 2.0}]
set margin_y [expr {($die_height - $core_height) / 2.0}]
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6 ||
    abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
  error "floorplan: core $core_width x $core_height um is off the site grid"
}

# Macro targets
set gcell 6.9
# The side halo is kept to 5 um so that each channel row between two macros holds a met4 strap of both supplies.
set halo_x 5.0
set halo_y 10.0
set south_offset 160.0
set north_offset 100.0
set wide_channel 60.0
set narrow_channel 40.0
set end_channel 20.0
set tap_distance 14

# Snap a coordinate in um to the manufacturing grid
proc on_grid {value} {
  return [expr {round($value * 200.0) / 200.0}]
}

# Lower edge that puts a macro's port 1 edge 0.8 um past a gcell boundary, nearest the nominal place
# The sign-off tool's closing notes (sky130hd at size) give this offset as the one whose SRAM pins route without overflow.
proc aligned_y {nominal edge_offset direction} {
  global gcell
  set edge [expr {$nominal + $edge_offset}]
  set aligned [expr {round(($edge - 0.8 * $direction) / $gcell) * $gcell + 0.8 * $direction}]
  return [on_grid [expr {$aligned - $edge_offset}]]
}

# Build rows, macros and taps for one outline, returning the utilization
proc build_outline {core_width core_height} {
  global margin_x margin_y die_width die_height macros macro_width macro_height wide_channel narrow_channel end_channel
  global south_offset north_offset halo_x halo_y site site_width tap_cell tap_distance channel end

  # Work in sites, since the macro is exactly 1485 sites wide and every x then stays on the site grid
  set core_sites [expr {round($core_width / $site_width)}]
  set macro_sites [expr {round($macro_width / $site_width)}]
  set end_sites [expr {int(ceil($end_channel / $site_width))}]
  set wide_sites [expr {int(floor($wide_channel / $site_width))}]
  set narrow_sites [expr {int(ceil($narrow_channel / $site_width))}]
  set spare [expr {$core_sites - 4 * $macro_sites - 2 * $end_sites}]
  set channel_sites [expr {min($wide_sites, $spare / 3)}]
  if {$channel_sites < $narrow_sites} {
    error [format "floorplan: core width %.2f um is below the %.2f um that a macro row needs" \
      $core_width [expr {(4 * $macro_sites + 3 * $narrow_sites + 2 * $end_sites) * $site_width}]]
  }
  set west_sites [expr {$end_sites + ($spare - 3 * $channel_sites) / 2}]
  set channel [expr {$channel_sites * $site_width}]
  set end [expr {$west_sites * $site_width}]

  initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
    -site $site

  # Tracks for every routing layer, li1 included, since the global router checks them all
  make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
  make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
  make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
  make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
  make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
  make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

  # Place macro m in column m mod 4, south row R0 and north row MX, port 1 toward the center band
  set south_y [aligned_y [expr {$margin_y + $south_offset}] $macro_height 1]
  set north_y [aligned_y [expr {$margin_y + $core_height - $north_offset - $macro_height}] 0 -1]
  foreach name $macros index {0 1 2 3 4 5 6 7} {
    set column [expr {$index % 4}]
    set x [on_grid [expr {$margin_x + ($west_sites + $column * ($macro_sites + $channel_sites)) * $site_width}]]
    if {$index < 4} {
      place_macro -macro_name $name -location [list $x $south_y] -orientation R0 -exact
    } else {
      place_macro -macro_name $name -location [list $x $north_y] -orientation MX -exact
    }
  }

  # Cut rows around the macros and drop fragments too short for a tap
  cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width [expr {2 * $tap_distance}]
  tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x $halo_x -halo_width_y $halo_y
  return [utilization]
}

# Build the fixed outline and report the starting utilization that it gives
set measured [build_outline $core_width $core_height]
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_area 0.0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    set tap_area [expr {$tap_area + double([$tap_master getWidth]) * [$tap_master getHeight] / $units / $units}]
  }
}
puts [format "floorplan: core %.2f x %.2f um, taps %.0f um2, starting utilization %.2f%%" \
  $core_width $core_height $tap_area [expr {100 * $measured}]]

# Report the outline
set lines [list \
  [format "die_um %.2f x %.2f" $die_width $die_height] \
  [format "core_um %.2f x %.2f" $core_width $core_height] \
  [format "utilization_pct %.2f" [expr {100 * $measured}]] \
  [format "standard_cell_area_um2 %.0f" $cell_area] \
  [format "tap_area_um2 %.0f" $tap_area] \
  [format "macro_area_um2 %.0f" $macro_area] \
  [format "channel_um %.2f" $channel]]
foreach name $macros {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  lappend lines [format "macro %s %.3f %.3f %s" $name [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] [$inst getOrient]]
}
set west [expr {([[[$block findInst [lindex $macros 0]] getBBox] xMin] - [[$block getCoreArea] xMin]) / double($units)}]
set east [expr {([[$block getCoreArea] xMax] - [[[$block findInst [lindex $macros 3]] getBBox] xMax]) / double($units)}]
lappend lines [format "end_channels_um %.2f %.2f" $west $east]
write_text $reports/floorplan.txt [join $lines \n]
puts "floorplan: [join $lines "\nfloorplan: "]"

# Fix the macros and keep the placer out of the channels between neighbours
# Logic placed in these channels overflows their mouths at global route, so they get soft blockages.
foreach name $macros { [$block findInst $name] setPlacementStatus FIRM }
foreach first {0 4} {
  set row_box [[$block findInst [lindex $macros $first]] getBBox]
  for {set column 0} {$column < 3} {incr column} {
    set left [[$block findInst [lindex $macros [expr {$first + $column}]]] getBBox]
    set right [[$block findInst [lindex $macros [expr {$first + $column + 1}]]] getBBox]
    set blockage [odb::dbBlockage_create $block [$left xMax] [$row_box yMin] [$right xMin] [$row_box yMax]]
    $blockage setSoft
  }
}
check_macros 8

save_stage 2_1_floorplan
