# qdm_slice scan shift mode

# Clocks
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.4 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name ahb_hclk -period 40.0 [get_ports ahb_hclk]
set_clock_uncertainty -setup 0.6 [get_clocks ahb_hclk]
set_clock_uncertainty -hold 0.05 [get_clocks ahb_hclk]

# Mode
# Shift mode holds scan enable and test mode on, which also bypasses the core reset synchronizer.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# Resampler and FEC interfaces
set core_inputs [get_ports {rs_valid rs_i[*] rs_q[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {rs_corr_valid rs_rate[*] rs_phase[*] fec_valid fec_symbol[*] fec_soft[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 16.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 16.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# AHB-Lite slave and chain 7
set fabric_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_in[7]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_out[7]}]
set_input_delay {*}$fabric_outside -max 16.0 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0.0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 16.0 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0.0 $fabric_outputs

# Test controls
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max 16.0 $test_controls
set_input_delay {*}$core_outside -min 0.0 $test_controls

# Core reset
# core_rst_n is asynchronous and, with the synchronizer bypassed in test mode, resets the core flops directly, so it is bounded and has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 12.5
set_false_path -hold -from [get_ports core_rst_n]

# Clock crossings
# Every crossing is a toggle handshake through a two-flop synchronizer with held data, so each direction is bounded by one core period.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_hclk] 12.5
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
set_max_delay -ignore_clock_latency -from [get_clocks ahb_hclk] -to [get_clocks core_clk] 12.5
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
