kind = "block"
kit = "asap7"
cells = 96000

# Static drop per rail
[limits]
ir_drop_pct = 2

# Signals up to M7, supplies on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power at full read rate, scaled from 1.0 GHz to 1.2 GHz
[power]
macro_mw.fakeram7_256x34 = 1.8
macro_mw.fakeram7_256x32 = 1.8
macro_mw.fakeram7_64x28 = 0.72

# CLOCKS

# Speed grade: 1.2 GHz at SS for an 8K60 channel
[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "mbist"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

# Scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# PORTS

# West edge, pixel input
[[timing.port]]
name = ["pix_in_data*", "pix_in_valid", "pix_in_sof", "pix_in_eol"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.650]

[[timing.port]]
name = "pix_in_ready"
modes = ["func", "mbist"]
output_ns = [0.0, 0.650]

# East edge, pixel output
[[timing.port]]
name = ["pix_out_data*", "pix_out_valid", "pix_out_sof", "pix_out_eol"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "pix_out_ready"
modes = ["func", "mbist"]
input_ns = [0.0, 0.450]

# North edge, ring
[[timing.port]]
name = ["ring_in_data*", "ring_in_frame"]
modes = ["func", "mbist"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["ring_out_data*", "ring_out_frame"]
modes = ["func", "mbist"]
output_ns = [0.0, 2.0]

# Drive and load at every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# GOALS

# Two pixels per cycle sustained
[[goal]]
figure = "bench_pixels_per_kcycle"
min = 2000

# Port to port, in core cycles
[[goal]]
figure = "bench_latency_cycles"
max = 34

# Revision 2's outline, so that either grade takes the same slot
# (222.48 x 111.24 um, width twice the height)
[[goal]]
figure = "die_area_um2"
min = 24740
max = 24760

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.995
max = 2.005

# Revision 2's table loads during active video: no word lost, and the
# input gives up at most 3 cycles in each word slot of 8 ring cycles,
# 48 core cycles at 0.833 ns: 45 of 48 beats, 2 pixels a beat
[[goal]]
figure = "bench_burst_words_lost"
max = 0

[[goal]]
figure = "bench_burst_pixels_per_kcycle"
min = 1875
