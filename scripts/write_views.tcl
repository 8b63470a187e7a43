# Hand-off views of a routed database

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/lib/util.tcl

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "views: $name is not set" }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path]} { error "views: cannot read $path" }
  return $path
}

set step [setting VIEW_STEP]
set database [readable [setting VIEW_ODB]]
set cell_libraries $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_library [readable $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]
set_thread_count 1
puts "views: $step from $database"

proc write_file {path lines} {
  write_text $path [join $lines \n]
  puts "views: wrote $path"
}

switch $step {
  extract {
    # Extract as sign-off does: the corner's rules and the kit's resistance per cut in ohms
    set rules [readable [setting VIEW_RULES]]
    set spef [setting VIEW_SPEF]
    read_db $database
    foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $spef.tmp
    file rename -force $spef.tmp $spef
    puts "views: wrote $spef with $rules"
  }

  lef {
    set lef [setting VIEW_LEF]
    read_db $database
    write_abstract_lef -bloat_occupied_layers $lef.tmp
    file rename -force $lef.tmp $lef
    puts "views: wrote $lef"
  }

  sdc {
    # Time every corner at once, so that the reference register is the one nearest the mean at all three
    set corners [setting VIEW_CORNERS]
    set spefs [setting VIEW_SPEFS]
    set source_sdc [readable [setting VIEW_SOURCE_SDC]]
    set handoff_sdc [setting VIEW_SDC]
    set model_sdc [setting VIEW_MODEL_SDC]
    define_corners {*}$corners

    # Give each corner its own copy of the SRAM view, since the timer reads a library name only once
    set channel [open $sram_library r]
    set sram_text [read $channel]
    close $channel
    foreach corner $corners {
      set copy [file dirname $model_sdc]/sram_$corner.lib
      if {![regsub {library\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $sram_text "library (\\1_$corner)" renamed]} {
        error "views: no library name in $sram_library"
      }
      write_text $copy $renamed
      read_liberty -corner $corner [readable $cell_libraries/sky130_fd_sc_hd__$corner.lib]
      read_liberty -corner $corner $copy
    }
    read_db $database
    foreach corner $corners spef $spefs { read_spef -corner $corner [readable $spef] }
    set ::clock_tree_built 1
    cd $root
    read_sdc $source_sdc
    set_propagated_clock [all_clocks]

    # Read back what the timer holds, with each port group's budget as numbers
    set written [file dirname $model_sdc]/[file tail [file rootname $handoff_sdc]].readback.sdc
    write_sdc -no_timestamp -digits 4 $written
    set reader [interp create -safe]
    foreach kind {ports clocks pins cells nets lib_cells lib_pins} {
      $reader eval [list proc get_$kind {args} "return \[list get_$kind \[lindex \$args end\]\]"]
    }
    $reader eval {
      set commands {}
      proc current_design {args} { return {current_design {}} }
      proc unknown {command args} {
        global commands
        set objects {}
        set last [lindex $args end]
        if {[llength $last] == 2 && [lindex $last 0] in {get_ports get_pins get_cells get_nets get_lib_cells get_clocks}} {
          set objects $last
          set args [lrange $args 0 end-1]
        }
        lappend commands [list $command $args $objects]
      }
    }
    $reader invokehidden source $written
    set commands [$reader eval {set commands}]
    interp delete $reader

    # Merge commands that differ only in their objects
    set groups {}
    foreach entry $commands {
      lassign $entry command options objects
      set key [list $command $options [lindex $objects 0]]
      set names [lindex $objects 1]

      # Name library cells in any library, since the corners' library names are this session's own
      if {[lindex $objects 0] eq "get_lib_cells"} { set names [lmap name $names { regsub {^[^/]*/} $name {*/} }] }
      dict lappend groups $key {*}$names
    }
    set sections {
      Clocks {create_clock create_generated_clock set_propagated_clock set_clock_latency}
      Uncertainty {set_clock_uncertainty}
      Mode {set_case_analysis}
      "Drivers and loads" {set_driving_cell set_load}
      Limits {set_max_transition set_max_capacitance set_max_fanout}
      Derates {set_timing_derate}
      "Port budgets, from the mean clock arrival at the registers" {set_input_delay set_output_delay}
      Exceptions {set_max_delay set_min_delay set_false_path set_multicycle_path set_clock_groups set_disable_timing}
    }
    set known [concat {*}[dict values $sections]]
    dict for {key objects} $groups {
      if {[lindex $key 0] ni $known} { error "views: the readback holds [lindex $key 0], which no section takes" }
    }
    proc quoted {words} {
      lmap word $words {
        if {$word eq {current_design {}}} {
          string cat {[current_design]}
        } elseif {[llength $word] == 2 && [lindex $word 0] in {get_ports get_pins get_clocks get_cells get_nets get_lib_cells}} {
          string cat "\[[lindex $word 0] [list [lindex $word 1]]\]"
        } else {
          list $word
        }
      }
    }

    # Emit a section's commands in its own order, so that clocks are made before they are named
    proc section_lines {title names} {
      global groups
      set lines [list "" "# $title"]
      foreach name $names {
        dict for {key objects} $groups {
          lassign $key command options kind
          if {$command ne $name} continue
          set line [join [concat $command [quoted $options]]]
          if {$kind ne ""} { append line " \[$kind [list [lsort -dictionary -unique $objects]]\]" }
          lappend lines $line
        }
      }
      return $lines
    }

    set digest [lindex [exec md5sum $database] 0]
    set mode [lindex [split [file tail $source_sdc] .] end-1]
    set header [list "# qdm_slice, $mode mode" \
      "# Generated by scripts/write_views.tcl (make views) from [file tail $source_sdc] on $database," \
      "# MD5 $digest, with the corners $corners. Self-contained: it sources no other file."]
    set lines $header
    dict for {title names} $sections { lappend lines {*}[section_lines $title $names] }
    write_file $handoff_sdc $lines

    # The timing model gets clocks, mode and exceptions alone: a driving cell on the clock port would enter every arc,
    # and the chip applies its own uncertainty and derates to the model
    set lines [lreplace $header 0 0 "# qdm_slice, $mode mode, for the timing model"]
    foreach title {Clocks Mode Exceptions} { lappend lines {*}[section_lines $title [dict get $sections $title]] }
    write_file $model_sdc $lines
  }

  model {
    # One corner a session, so that no other corner's clock-to-output leaks into the view
    set corner [setting VIEW_CORNER]
    set spef [readable [setting VIEW_SPEF]]
    set model_sdc [readable [setting VIEW_MODEL_SDC]]
    set library [setting VIEW_LIB]
    read_liberty [readable $cell_libraries/sky130_fd_sc_hd__$corner.lib]
    read_liberty $sram_library
    read_db $database
    read_spef $spef
    read_sdc $model_sdc
    foreach command {set_driving_cell set_input_delay set_output_delay set_timing_derate} {
      if {![catch {exec grep -q "^$command" $model_sdc}]} { error "views: $model_sdc holds $command" }
    }
    set_propagated_clock [all_clocks]
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name [file rootname [file tail $library]] -cell_name qdm_slice $library.tmp
    file rename -force $library.tmp $library
    puts "views: wrote $library"
  }

  default { error "views: unknown step $step" }
}
