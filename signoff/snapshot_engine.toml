# ============================================================================
# snapshot_engine.toml
# Sign-off configuration of the snapshot engine
# ============================================================================

include = "signoff/snapshot_engine.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/asap7/snapshot_engine/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/snapshot_engine/base/6_final.odb"
gds   = "build/flow/results/asap7/snapshot_engine/base/6_final.gds"

# Directory and bitmap memories
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after synthesis"

# Asynchronous resets
[[crossing]]
scheme = "reset"
from   = ["rst_n", "axil_rst_n", "dma_rst_n"]
modes  = ["func"]
reason = "outside reset pins, each synchronized in its own domain"
