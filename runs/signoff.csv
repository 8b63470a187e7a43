name,figure,value
qdm_slice,bench_cycles_per_symbol,11
qdm_slice,cell_area_um2,653712
qdm_slice,core_area_um2,6.19323e+06
qdm_slice,die_area_um2,6.4101e+06
qdm_slice,excepted_endpoints,12286
qdm_slice,exceptions,16
qdm_slice,hold_slack_ns,0.045444
qdm_slice,max_delays_ns,12.5
qdm_slice,period_ns,12.5
qdm_slice,power_mw,123.098
qdm_slice,setup_slack_ns,0.115852
qdm_slice,synth_cells,69599
qdm_slice,timed_endpoints,35793
qdm_slice,wire_length_um,4.32867e+06
qdm_slice_eco,bench_cycles_per_symbol,11
qdm_slice_eco,cell_area_um2,653995
qdm_slice_eco,core_area_um2,6.19323e+06
qdm_slice_eco,die_area_um2,6.4101e+06
qdm_slice_eco,excepted_endpoints,12286
qdm_slice_eco,exceptions,16
qdm_slice_eco,frozen_cells_displaced_pct,0.0147987
qdm_slice_eco,hold_slack_ns,0.053773
qdm_slice_eco,max_delays_ns,12.5
qdm_slice_eco,period_ns,12.5
qdm_slice_eco,power_mw,124.79
qdm_slice_eco,setup_slack_ns,0.029647
qdm_slice_eco,synth_cells,69599
qdm_slice_eco,timed_endpoints,35793
qdm_slice_eco,wire_length_um,4.3286e+06
qdm_slice_fix,bench_cycles_per_symbol,11
qdm_slice_fix,cell_area_um2,654409
qdm_slice_fix,core_area_um2,6.19323e+06
qdm_slice_fix,die_area_um2,6.4101e+06
qdm_slice_fix,excepted_endpoints,12286
qdm_slice_fix,exceptions,16
qdm_slice_fix,handed_over_cells_displaced_pct,0.0246627
qdm_slice_fix,hold_slack_ns,0.053371
qdm_slice_fix,max_delays_ns,12.5
qdm_slice_fix,period_ns,12.5
qdm_slice_fix,power_mw,124.81
qdm_slice_fix,setup_slack_ns,0.056591
qdm_slice_fix,synth_cells,69514
qdm_slice_fix,timed_endpoints,35789
qdm_slice_fix,wire_length_um,4.33104e+06
qdm_slice_power,bench_cycles_per_symbol,11
qdm_slice_power,cell_area_um2,654871
qdm_slice_power,core_area_um2,6.19323e+06
qdm_slice_power,die_area_um2,6.4101e+06
qdm_slice_power,excepted_endpoints,12400
qdm_slice_power,exceptions,16
qdm_slice_power,handed_over_cells_displaced_pct,0.0105697
qdm_slice_power,hold_slack_ns,0.05277
qdm_slice_power,max_delays_ns,12.5
qdm_slice_power,period_ns,12.5
qdm_slice_power,power_mw,89.3898
qdm_slice_power,setup_slack_ns,0.053332
qdm_slice_power,synth_cells,69720
qdm_slice_power,timed_endpoints,35871
qdm_slice_power,wire_length_um,4.34774e+06
