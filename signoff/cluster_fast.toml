# Cluster top, 1.25 GHz grade

include = "signoff/cluster_fast.limits.toml"
design = "designs/cluster_fast.json"

[files]
synth = "build/cluster/1_synth.v"
def = "build/cluster/6_final.def"
gds = "build/cluster/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cluster_func.sdc"]
vars = { GRADE = "fast" }

[[mode]]
name = "shift"
sdc = ["constraints/cluster_shift.sdc"]
vars = { GRADE = "fast" }

# Hardened tile, placed eight times
[[macro]]
name = "npu_tile"
lef = "build/tile/tile.lef"
gds = "build/tile/6_final.gds"
lib = { slow = "build/tile/views/npu_tile_SS.lib", typical = "build/tile/views/npu_tile_TT.lib", fast = "build/tile/views/npu_tile_FF.lib" }
# The tile's sign-off run at the same grade, which gives each copy's power and the levels check
report = "build/signoff/tile_fast/report.json"

# SRAMs inside the tile
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# Scan port budgets in functional mode
# The chains shift only in shift mode, and their ports keep the shift mode's share of the period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Clock domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_safety_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and enter a two-flop synchronizer in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_collector.record_request*", "u_reporter.record_acknowledge*"]
reason = "request and acknowledge of the error record handshake between clk_core and clk_safety"

[[crossing]]
scheme = "qualified"
from = ["u_collector.record[*]*"]
reason = "the record is held stable until acknowledged, and the reporter captures it through a clock gate enabled from the synchronized request"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["g_tile[*].u_tile.scan_in"]
modes = ["func"]
reason = "chains 0 to 15 pass straight to the tiles' scan inputs, which no flop reads while scan_en is low in functional mode"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's two chains are stitched after global placement, and the RTL ties their outputs low"

# SRAM port checks in every tile and the error crossing's handshake
# The checkers are bound into the tile's store modules and the error collector and reporter, which the design check does not allow in the
# main bench. The safety reset sweep is the run that reaches the crossing's reset hazards.
[[extra_bench]]
top = "npu_cluster_tb"
files = ["model/npu_tile_model_pkg.sv", "model/npu_cluster_model_pkg.sv", "tb/cluster/npu_cluster_tb_pkg.sv",
         "tb/common/sram_port_checker.sv", "tb/common/sram_port_binds.sv", "tb/common/error_crossing_checker.sv",
         "tb/common/error_request_checker.sv", "tb/cluster/error_crossing_binds.sv", "tb/cluster/npu_cluster_tb.sv"]
plusargs = ["+test=random", "+test=selftest", "+test=layers", "+test=reset_core", "+test=reset_safety",
            "+test=weights_behind_load", "+test=bad_header_held_link", "+test=rate_k8"]
timescale = "1ns/1ps"

# Power at the fast grade
# Eight tiles at their fast-grade runs' power plus the top's own, the measured total of revision D on
# the workload at 800 ps, at TT, rounded up (runs, Repairs 1).
[[goal]]
figure = "power_mw"
max = 610.418
