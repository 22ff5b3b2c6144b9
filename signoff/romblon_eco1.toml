include = "signoff/romblon.limits.toml"
name = "romblon_eco1"
design = "design_eco1.json"

# March C- on all 16 macros, start to done, in core cycles
[[goal]]
figure = "bench_mbist_cycles"
max = 4000

# A check on an earlier database: -D layout=3_place
[vars]
layout = "6_final"

[files]
synth = "build/flow/results/asap7/romblon/eco1/1_2_yosys.v"
odb = "build/flow/results/asap7/romblon/eco1/$layout.odb"
gds = "build/flow/results/asap7/romblon/eco1/6_final.gds"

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

