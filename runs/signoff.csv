name,figure,value
qdm_slice,bench_cycles_per_symbol,11
qdm_slice,cell_area_um2,624379
qdm_slice,core_area_um2,6.19323e+06
qdm_slice,die_area_um2,6.4101e+06
qdm_slice,excepted_endpoints,12024
qdm_slice,exceptions,16
qdm_slice,hold_slack_ns,-0.122357
qdm_slice,max_delays_ns,12.5
qdm_slice,period_ns,12.5
qdm_slice,power_mw,121.607
qdm_slice,setup_slack_ns,0.099231
qdm_slice,synth_cells,69501
qdm_slice,timed_endpoints,35662
qdm_slice,wire_length_um,4.12123e+06
