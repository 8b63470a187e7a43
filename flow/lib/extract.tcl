# Parasitic extraction as sign-off does it

# Extract at maximum RC for the slow corner, nominal for the typical one and minimum for the fast one
# The technology LEF has no cut resistance, so each cut layer gets the kit's resistance per cut in ohms.
# Extraction rewrites the router's patches, so a database is never routed again after it in one session.
proc extract_corners {name} {
  global env results
  set rules $env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
  foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  foreach {corner rc} {slow max typical nom fast min} {
    extract_parasitics -ext_model_file $rules.$rc.calibre
    write_spef $results/${name}_$corner.spef
  }
}

proc read_corners {name} {
  global results flow_corners
  foreach corner $flow_corners {
    read_spef -corner $corner $results/${name}_$corner.spef
  }
}
