include = "signoff/romblon.limits.toml"
name = "romblon_eco1"
design = "design_eco1.json"

# March C- on all 16 macros, start to done, in core cycles, the same
# 2,620 cycles as revision 1 (record route-16)
[[goal]]
figure = "bench_mbist_cycles"
min = 2620
max = 2620

# No word lost while all four curves load during gapless video
[[goal]]
figure = "bench_burst_words_lost"
max = 0

# Input rate during the fastest burst: 37 beats in every 40 cycles
[[goal]]
figure = "bench_burst_pixels_per_kcycle"
min = 1850

# A check on an earlier database: -D layout=3_place
[vars]
layout = "6_final"

# Revision 2 is laid out from its own netlist in revision 1's outline and
# pins (VARIANT=rev2).
[files]
synth = "build/flow/results/asap7/romblon/rev2/1_2_yosys.v"
odb = "build/flow/results/asap7/romblon/rev2/$layout.odb"
gds = "build/flow/results/asap7/romblon/rev2/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/romblon_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/romblon_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/romblon_shift.sdc"]

# PORTS IN SHIFT
# Capture cycles keep the at-speed budgets, now against core_clk
[[timing.port]]
name = ["pix_in_data*", "pix_in_valid", "pix_in_sof", "pix_in_eol", "pix_in_ready"]
modes = ["shift"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]

[[timing.port]]
name = ["pix_out_data*", "pix_out_valid", "pix_out_sof", "pix_out_eol", "pix_out_ready"]
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["ring_in_data*", "ring_in_frame", "ring_out_data*", "ring_out_frame"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan budgets: the tester drives 2 ns after its edge and samples 2 ns
# before the next, and drives the resets and ring_clk like scan_en
[[timing.port]]
name = ["scan_in*", "scan_en", "core_rst_n", "ring_rst_n", "ring_clk"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

# Scan ports at speed: the chain ends reach flops in every mode, and half
# a period each way keeps those paths timed
[[timing.port]]
name = "scan_in*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.5]

# MACROS

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/sram_model.sv", "tb/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/sram_model.sv", "tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/sram_model.sv", "tb/models/fakeram7_64x28.sv"]

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.run", "u_ring.commit_request", "u_ring.table_request", "u_ring.bist_request",
        "u_params.commit_ack", "u_tables.table_ack", "u_mbist.bist_ack", "u_mbist.bist_done",
        "u_core_reset.u_sync.q", "u_mbist.bist_active"]
reason = "four-phase requests and acknowledges, the run level, BIST busy (the BIST select register) and done and the core's reset level, each through a two-stage synchronizer in the receiving domain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func", "mbist"]
reason = "asynchronous reset ports, each through a two-stage synchronizer of its own clock, which test mode bypasses"

[[crossing]]
scheme = "qualified"
from = ["u_ring.shadow_exponent", "u_ring.shadow_rescale", "u_ring.shadow_options",
        "u_ring.table_curve", "u_ring.table_address", "u_ring.table_word"]
reason = "held stable while the commit or table request is high, and copied by the core only on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_tables.table_result", "u_mbist.bist_refused",
        "u_lane0.u_decode_r.u_ram.u_access.bist_fail", "u_lane0.u_decode_g.u_ram.u_access.bist_fail",
        "u_lane0.u_decode_b.u_ram.u_access.bist_fail", "u_lane0.u_gain.u_log2_ram.u_access.bist_fail",
        "u_lane0.u_gain.u_exp2_ram.u_access.bist_fail", "u_lane0.u_encode_r.u_ram.u_access.bist_fail",
        "u_lane0.u_encode_g.u_ram.u_access.bist_fail", "u_lane0.u_encode_b.u_ram.u_access.bist_fail",
        "u_lane1.u_decode_r.u_ram.u_access.bist_fail", "u_lane1.u_decode_g.u_ram.u_access.bist_fail",
        "u_lane1.u_decode_b.u_ram.u_access.bist_fail", "u_lane1.u_gain.u_log2_ram.u_access.bist_fail",
        "u_lane1.u_gain.u_exp2_ram.u_access.bist_fail", "u_lane1.u_encode_r.u_ram.u_access.bist_fail",
        "u_lane1.u_encode_g.u_ram.u_access.bist_fail", "u_lane1.u_encode_b.u_ram.u_access.bist_fail"]
reason = "held while the acknowledge or BIST done is high, and read by the ring only on its synchronized level"

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the registers after synthesis, and the chains are stitched after placement"


# HAND-OFF VIEWS
# Built by make views-eco1 into build/views_eco1 under revision 1's file
# names, and committed by make update-views-eco1 under eco1 names.

[[rebuilt]]
committed = "views/romblon_eco1.lef"
built = "build/views_eco1/romblon.lef"

[[rebuilt]]
committed = "views/romblon_eco1_func_SS.lib"
built = "build/views_eco1/romblon_func_SS.lib"

[[rebuilt]]
committed = "views/romblon_eco1_func_SS_early.lib"
built = "build/views_eco1/romblon_func_SS_early.lib"

[[rebuilt]]
committed = "views/romblon_eco1_func_TT.lib"
built = "build/views_eco1/romblon_func_TT.lib"

[[rebuilt]]
committed = "views/romblon_eco1_func_TT_early.lib"
built = "build/views_eco1/romblon_func_TT_early.lib"

[[rebuilt]]
committed = "views/romblon_eco1_func_FF.lib"
built = "build/views_eco1/romblon_func_FF.lib"

[[rebuilt]]
committed = "views/romblon_eco1_func_FF_early.lib"
built = "build/views_eco1/romblon_func_FF_early.lib"

# The spare cells of revision 2, with the used ones and the pins they drive
[[rebuilt]]
committed = "views/romblon_eco1_spares.csv"
built = "build/views_eco1/romblon_spares.csv"

# FAULTS
# Each is caught by the bench or by one of our own checks.

# Revision 2's ready term, taken out of the patched RTL copy
[[fault]]
name = "ready_ignores_token"
build = "python3 tests/faults/ready_ignores_token.py"
fails = "bench"

# The patch damages rtl/, and the build copies it into build/eco1 with
# revision 2's patch on top.
[[fault]]
patch = "tests/faults/sof_without_reset.patch"
build = "make eco1-sources"
command = "python3 scripts/xcheck.py --design design_eco1.json --out build/xcheck_eco1"
says = "XCHECK FAIL"

# Revision 1's outline and pins
[[fault]]
name = "moved_pin"
build = "python3 tests/faults/moved_pin.py build/views_eco1/romblon.lef"
command = "python3 scripts/check_pins.py views/romblon.lef build/views_eco1/romblon.lef"
says = "PINS FAIL"
needs = ["build/views_eco1/romblon.lef"]

# An outline of one row more than revision 1's 396
[[fault]]
name = "extra_core_row"
build = "python3 tests/faults/extra_core_row.py build/flow/results/asap7/romblon/rev2"
command = "python3 scripts/check_floorplan.py build/flow/results/asap7/romblon/rev2 --variant rev2"
says = "FAIL core rows"
needs = ["build/flow/results/asap7/romblon/rev2/2_6_scan.odb",
         "build/flow/results/asap7/romblon/rev2/3_1_global_place.odb"]

# Revision 2's own chains and their description
[[fault]]
name = "broken_scan_chain"
build = "python3 tests/faults/break_scan_chain.py --netlist build/flow/results/asap7/romblon/rev2/6_final.v --chains build/flow/results/asap7/romblon/rev2/scan_chains.txt"
command = "python3 scripts/scan_shift.py --netlist build/flow/results/asap7/romblon/rev2/6_final.v --chains build/flow/results/asap7/romblon/rev2/scan_chains.txt --out build/scan_shift_eco1"
says = "SCAN FAIL"
needs = ["build/flow/results/asap7/romblon/rev2/6_final.v",
         "build/flow/results/asap7/romblon/rev2/scan_chains.txt",
         "build/flow/results/asap7/romblon/rev2/scan_parity.txt"]

[[fault]]
name = "broken_scan_observe"
build = "python3 tests/faults/break_scan_observe.py --netlist build/flow/results/asap7/romblon/rev2/6_final.v"
command = "python3 scripts/scan_capture.py --netlist build/flow/results/asap7/romblon/rev2/6_final.v --chains build/flow/results/asap7/romblon/rev2/scan_chains.txt --out build/scan_capture_eco1"
says = "SCAN CAPTURE FAIL"
needs = ["build/flow/results/asap7/romblon/rev2/6_final.v",
         "build/flow/results/asap7/romblon/rev2/scan_chains.txt",
         "build/flow/results/asap7/romblon/rev2/scan_parity.txt"]

[[fault]]
name = "spare_register"
build = "python3 tests/faults/spare_register.py build/flow/results/asap7/romblon/rev2/6_final.odb"
command = "python3 scripts/check_targets.py build/flow/results/asap7/romblon/rev2/6_final.odb --spares views/romblon_eco1_spares.csv"
says = "FAIL spares"
needs = ["build/flow/results/asap7/romblon/rev2/6_final.odb"]

[[fault]]
name = "slvt_cells"
build = "python3 tests/faults/slvt_cells.py build/flow/results/asap7/romblon/rev2/6_final.odb"
command = "python3 scripts/check_targets.py build/flow/results/asap7/romblon/rev2/6_final.odb --spares views/romblon_eco1_spares.csv"
says = "FAIL slvt share"
needs = ["build/flow/results/asap7/romblon/rev2/6_final.odb"]

# The view check reads revision 2's models back against its flat netlist
# with its SPEF.
[[fault]]
name = "shifted_liberty_arc"
build = "python3 tests/faults/shifted_liberty_arc.py --liberty build/views_eco1/romblon_func_SS.lib"
command = "python3 scripts/check_views.py --views build/views_eco1"
says = "read better than flat"
needs = ["build/views_eco1/romblon.gds", "build/views_eco1/romblon.v", "build/views_eco1/romblon_supply.v",
         "build/views_eco1/romblon.spef"]

[[fault]]
name = "raised_early_arc"
build = "python3 tests/faults/raised_early_arc.py --liberty build/views_eco1/romblon_func_TT_early.lib"
command = "python3 scripts/check_views.py --views build/views_eco1"
says = "read better than flat"
needs = ["build/views_eco1/romblon.gds", "build/views_eco1/romblon.v", "build/views_eco1/romblon_supply.v",
         "build/views_eco1/romblon.spef"]
