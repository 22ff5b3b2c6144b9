source /opt/signoff/sdc.tcl

# CLOCK
# In test mode the ring-domain registers take core_clk through the clock
# mux, so shift has this one clock and no crossing.
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# TEST INPUTS
# In test mode the clock gates are transparent and the reset synchronizers
# and macro outputs are bypassed. scan_en stays free, so that shift and
# capture paths are both timed.
set_case_analysis 1 [get_ports test_mode]

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so their delays get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# SCAN PORTS
# The tester drives scan_in and scan_en 2 ns after its clock edge and
# samples scan_out 2 ns before the next one, which leaves 6 ns of the
# 10 ns shift cycle inside the block.
set outside [at_mean_arrival core_clk]
set scan_inputs [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$outside -max 2000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# RESETS
# The reset synchronizers are bypassed in test mode, so the reset ports
# act directly and are driven by the tester like scan_en.
set reset_inputs [get_ports {core_rst_n ring_rst_n}]
set_input_delay {*}$outside -max 2000 $reset_inputs
set_input_delay {*}$outside -min 0 $reset_inputs

# RING CLOCK PORT
# The clock mux passes core_clk in test mode, so ring_clk reaches nothing
# that is timed. The tester drives it like the other test inputs.
set_input_delay {*}$outside -max 2000 [get_ports ring_clk]
set_input_delay {*}$outside -min 0 [get_ports ring_clk]

# FUNCTIONAL PORTS
# Capture cycles see the functional ports with their at-speed budgets,
# the ring ports against core_clk.
set pixel_inputs [get_ports {pix_in_data[*] pix_in_valid pix_in_sof pix_in_eol}]
set_input_delay {*}$outside -max 650 $pixel_inputs
set_input_delay {*}$outside -min 0 $pixel_inputs
set_output_delay {*}$outside -max 650 [get_ports pix_in_ready]
set_output_delay {*}$outside -min 0 [get_ports pix_in_ready]

set pixel_outputs [get_ports {pix_out_data[*] pix_out_valid pix_out_sof pix_out_eol}]
set_output_delay {*}$outside -max 450 $pixel_outputs
set_output_delay {*}$outside -min 0 $pixel_outputs
set_input_delay {*}$outside -max 450 [get_ports pix_out_ready]
set_input_delay {*}$outside -min 0 [get_ports pix_out_ready]

set ring_inputs [get_ports {ring_in_data[*] ring_in_frame}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set_input_delay {*}$outside -max 2000 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max 2000 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs
