include = "signoff/romblon_1g2.limits.toml"
name = "romblon_1g2"
design = "design_1g2.json"

# March C- on all 16 macros, start to done as the ring master sees it.
# The ring's share (crossings and the wait for the next poll) is more core
# cycles at 0.833 ns than the 2,620 cycles of 1.0 ns.
[[goal]]
figure = "bench_mbist_cycles"
min = 2666
max = 2666

# LAYOUT
# The speed grade's synthesis, constraints, modes and layout are still to
# come, so these databases do not exist yet and design_1g2.json names no
# flow. A check on an earlier database: -D layout=3_place
[vars]
layout = "6_final"

[files]
synth = "build/flow/results/asap7/romblon/1g2/1_2_yosys.v"
odb = "build/flow/results/asap7/romblon/1g2/$layout.odb"
gds = "build/flow/results/asap7/romblon/1g2/6_final.gds"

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
