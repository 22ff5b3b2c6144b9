source /opt/signoff/sdc.tcl

# CLOCKS
# The speed grade runs core_clk at 1.2 GHz. The port budgets stay as
# absolute delays, because the upstream link and the mixer keep their
# timing, and the bounds of one core period follow the clock.
set core_period 833
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# TEST INPUTS
# Out of test mode the clock mux passes ring_clk, the clock gates and
# the reset synchronizers work, and the macro outputs are not bypassed.
set_case_analysis 0 [get_ports test_mode]
# Scan does not shift in the at-speed modes, so every scan flop takes D.
set_case_analysis 0 [get_ports scan_en]

# With test_mode at 0 the AO22 of the ring clock mux passes only ring_clk,
# but the timer still carries core_clk through its A1 input into the ring
# registers. The arc is cut so that the ring registers have one clock.
set_disable_timing -from A1 -to Y [get_cells u_ring_clock_mux/u_mux]

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so their delays get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# CORE CLOCK: WEST EDGE
set core_outside [at_mean_arrival core_clk]
set pixel_inputs [get_ports {pix_in_data[*] pix_in_valid pix_in_sof pix_in_eol}]
set_input_delay {*}$core_outside -max 650 $pixel_inputs
set_input_delay {*}$core_outside -min 0 $pixel_inputs
set_output_delay {*}$core_outside -max 650 [get_ports pix_in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports pix_in_ready]

# CORE CLOCK: EAST EDGE
set pixel_outputs [get_ports {pix_out_data[*] pix_out_valid pix_out_sof pix_out_eol}]
set_output_delay {*}$core_outside -max 450 $pixel_outputs
set_output_delay {*}$core_outside -min 0 $pixel_outputs
set_input_delay {*}$core_outside -max 450 [get_ports pix_out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports pix_out_ready]

# CORE CLOCK: RESET
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
# core_rst_n is asynchronous and reaches only the first stage of its
# synchronizer. The bound keeps the wire short enough for the second stage.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# A metastable first stage is resolved by the second, so hold is not checked.
set_false_path -hold -from [get_ports core_rst_n]

# CORE CLOCK: SCAN PORTS
# The chains shift only at 100 MHz, but scan_in and scan_out reach flops
# in every mode. Half a period each way keeps those paths timed at speed
# without an exception.
set scan_budget [expr {$core_period / 2.0}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max $scan_budget $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs

# CORE CLOCK: FROM THE RING
# Requests and the run level reach the core through two-stage
# synchronizers. One core period bounds the wire into each first stage.
set core_synchronizers [get_pins {
  u_run_sync/first_stage*/D
  u_params/u_sync_request/first_stage*/D
  u_tables/u_request_sync/first_stage*/D
  u_mbist/u_request_sync/first_stage*/D
}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to $core_synchronizers
# A metastable first stage is resolved by the second, so hold is not checked.
set_false_path -hold -from [get_clocks ring_clk] -to $core_synchronizers

# The shadow parameters and the table word are held stable from before
# their request rises until after the acknowledge returns. One core period
# keeps them settled before the synchronized request is seen.
set ring_held [get_cells {
  u_ring/shadow_exponent*
  u_ring/shadow_rescale*
  u_ring/shadow_options*
  u_ring/table_curve*
  u_ring/table_address*
  u_ring/table_word*
}]
set_max_delay $core_period -ignore_clock_latency -from $ring_held -to [get_clocks core_clk]
# Held data cannot change at the capturing edge, so hold is not checked.
set_false_path -hold -from $ring_held -to [get_clocks core_clk]

# RING CLOCK: NORTH EDGE
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set_input_delay {*}$ring_outside -max 2000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 2000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# RING CLOCK: RESET
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
# ring_rst_n is asynchronous and reaches only the first stage of its
# synchronizer. One core period is well inside the ring period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports ring_rst_n]
# A metastable first stage is resolved by the second, so hold is not checked.
set_false_path -hold -from [get_ports ring_rst_n]

# RING CLOCK: FROM THE CORE
# Acknowledges, the BIST status levels and the core's reset level reach
# the ring through two-stage synchronizers.
set ring_synchronizers [get_pins {
  u_ring/u_sync_commit_ack/first_stage*/D
  u_ring/u_sync_table_ack/first_stage*/D
  u_ring/u_sync_bist_ack/first_stage*/D
  u_ring/u_sync_bist_busy/first_stage*/D
  u_ring/u_sync_bist_done/first_stage*/D
  u_ring/u_sync_core_reset/first_stage*/D
}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $ring_synchronizers
# A metastable first stage is resolved by the second, so hold is not checked.
set_false_path -hold -from [get_clocks core_clk] -to $ring_synchronizers

# Scan chains pass from core registers into ring registers. scan_en is 0
# in the at-speed modes, so these links carry no data, but against the
# 5 ns ring clock the timer's nearest core edge comes 2 ps before the
# capture. One core period bounds them like the crossings above. Until
# the chains are stitched each scan input takes its own flop's output,
# so only the inputs that a core register drives, through buffers, are
# named.
set core_registers {}
foreach register [all_registers -clock core_clk] {
  dict set core_registers [get_full_name $register] 1
}
set ring_scan_inputs {}
foreach pin [get_pins -quiet -of_objects [all_registers -clock ring_clk] -filter "name == SI"] {
  set current $pin
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $current] -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {[dict exists $core_registers [get_full_name $cell]]} {
      lappend ring_scan_inputs $pin
      break
    }
    set current [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[llength $current] != 1} {
      break
    }
  }
}
if {[llength $ring_scan_inputs]} {
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $ring_scan_inputs
  # A scan link in an at-speed mode captures nothing, so hold is not checked.
  set_false_path -hold -from [get_clocks core_clk] -to $ring_scan_inputs
}

# The table result and the BIST refusal are held while their acknowledge
# is high, and the fail flags while BIST done is high, so they are settled
# before the ring sees the synchronized level.
set core_held [get_cells {
  u_tables/table_result*
  u_mbist/bist_refused*
  u_lane0/u_decode_r/u_ram/u_access/bist_fail*
  u_lane0/u_decode_g/u_ram/u_access/bist_fail*
  u_lane0/u_decode_b/u_ram/u_access/bist_fail*
  u_lane0/u_gain/u_log2_ram/u_access/bist_fail*
  u_lane0/u_gain/u_exp2_ram/u_access/bist_fail*
  u_lane0/u_encode_r/u_ram/u_access/bist_fail*
  u_lane0/u_encode_g/u_ram/u_access/bist_fail*
  u_lane0/u_encode_b/u_ram/u_access/bist_fail*
  u_lane1/u_decode_r/u_ram/u_access/bist_fail*
  u_lane1/u_decode_g/u_ram/u_access/bist_fail*
  u_lane1/u_decode_b/u_ram/u_access/bist_fail*
  u_lane1/u_gain/u_log2_ram/u_access/bist_fail*
  u_lane1/u_gain/u_exp2_ram/u_access/bist_fail*
  u_lane1/u_encode_r/u_ram/u_access/bist_fail*
  u_lane1/u_encode_g/u_ram/u_access/bist_fail*
  u_lane1/u_encode_b/u_ram/u_access/bist_fail*
}]
set_max_delay $core_period -ignore_clock_latency -from $core_held -to [get_clocks ring_clk]
# Held data cannot change at the capturing edge, so hold is not checked.
set_false_path -hold -from $core_held -to [get_clocks ring_clk]
