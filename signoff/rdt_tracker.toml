# ============================================================================
# rdt_tracker.toml : sign-off configuration of the flat block
# ============================================================================
include = "signoff/rdt_tracker.limits.toml"
design  = "design.json"
patience = 4

# The locked planned size is 100,000 cells, twice the specification's 50,000
# placed instances, so the synthesized-size bar is tightened back to 1.5 x
# 50,000 cells.
[limits]
size_ratio = 0.75

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# ----------------------------------------------------------------------------
# Power: the steady window of the sustained workload
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
