# Tile partition, 1.25 GHz grade

include = "signoff/tile_fast.limits.toml"
design = "designs/tile_fast.json"

[files]
synth = "build/tile/1_synth.v"
def = "build/tile/6_final.def"
gds = "build/tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tile_func.sdc"]
vars = { GRADE = "fast" }

[[mode]]
name = "shift"
sdc = ["constraints/tile_shift.sdc"]
vars = { GRADE = "fast" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# Port budgets
# The spine registers every link next to the tile, so 40% of the period is left to each side. The
# earliest input arrives 6.9 ps after the tile's mean register clock on the routed cluster at FF, and
# the inputs' minimum delay keeps half of that.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.003, 0.320]
output_ns = [0.0, 0.320]

# The spine flops that drive the functional inputs are the same in the shift mode, on the same tree, so
# those inputs keep the functional minimum delay there too.
[[timing.port]]
name = "link_*"
modes = ["shift"]
input_ns = [0.003, 4.0]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.003, 4.0]

[[timing.port]]
name = "result_ready"
modes = ["shift"]
input_ns = [0.003, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement, and the RTL ties scan_out low"

# SRAM port checks
# The checker is bound into the store modules, which the design check does not allow in the main bench.
[[extra_bench]]
top = "npu_tile_tb"
files = ["model/npu_tile_model_pkg.sv", "tb/common/sram_port_checker.sv", "tb/common/sram_port_binds.sv",
         "tb/tile/npu_tile_tb.sv"]
plusargs = ["+test=workload", "+test=random", "+test=bounds", "+test=selftest", "+test=layers", "+test=extremes",
            "+test=malformed", "+test=counters", "+test=reset", "+test=weights_behind_load", "+test=leading_zero_pixels",
            "+test=rate_k8"]

# Power at the fast grade
# The measured total of revision D's tile on the workload at 800 ps, at TT (runs, Repairs 1).
[[goal]]
figure = "power_mw"
max = 75.359
