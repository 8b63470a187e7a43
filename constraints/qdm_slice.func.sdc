# qdm_slice functional mode

# Clocks
create_clock -name core_clk -period 12.5 [get_ports core_clk]
set_clock_uncertainty -setup 0.4 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name ahb_hclk -period 20.0 [get_ports ahb_hclk]
set_clock_uncertainty -setup 0.6 [get_clocks ahb_hclk]
set_clock_uncertainty -hold 0.05 [get_clocks ahb_hclk]

# Mode
# Functional mode holds scan and test off. The flow may leave both free (flow_free_test) so that the shift
# paths are timed and repaired too. It then gives the two ports two cycles, since every sign-off mode holds them constant.
if {[info exists ::flow_free_test] && $::flow_free_test} {
  set_multicycle_path -setup 2 -from [get_ports {scan_en test_mode}]
  set_multicycle_path -hold 1 -from [get_ports {scan_en test_mode}]
} else {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {core_clk ahb_hclk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# Slew limit
# The kit's SRAM Liberty limits addr0, addr1 and wmask0 to a 0.04 ns slew, which no kit cell
# drives. The flow removes that limit from its run-time copy of the Liberty, and sign-off waives
# it with that reason, so this 1.5 ns limit holds at those pins.
set_max_transition 1.5 [current_design]

# Derates
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05
# The SRAM has only a typical view, so its own delays get twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival ahb_hclk]

# Resampler interface
set resampler_inputs [get_ports {rs_valid rs_i[*] rs_q[*]}]
set resampler_outputs [get_ports {rs_corr_valid rs_rate[*] rs_phase[*]}]
set_input_delay {*}$core_outside -max 8.1 $resampler_inputs
set_input_delay {*}$core_outside -min 0.0 $resampler_inputs
set_output_delay {*}$core_outside -max 8.1 $resampler_outputs
set_output_delay {*}$core_outside -min 0.0 $resampler_outputs

# FEC interface
set fec_outputs [get_ports {fec_valid fec_symbol[*] fec_soft[*]}]
set_output_delay {*}$core_outside -max 5.6 $fec_outputs
set_output_delay {*}$core_outside -min 0.0 $fec_outputs

# AHB-Lite slave, with ahb_hresetn timed as a synchronous release (recovery and removal)
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric_outside -max 9.0 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 9.0 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0.0 $ahb_outputs

# Test ports, at half the period of their chain's clock
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en test_mode}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 6.25 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_input_delay {*}$fabric_outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$core_outside -max 6.25 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_output_delay {*}$fabric_outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports {scan_out[7]}]

# Core reset
# core_rst_n is asynchronous and enters through a synchronizer, so it gets a bound of one core period and no hold check.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 12.5
set_false_path -hold -from [get_ports core_rst_n]

# Clock crossings
# Every crossing is a toggle handshake through a two-flop synchronizer with held data, so each direction is bounded by one core period.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_hclk] 12.5
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
set_max_delay -ignore_clock_latency -from [get_clocks ahb_hclk] -to [get_clocks core_clk] 12.5
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
