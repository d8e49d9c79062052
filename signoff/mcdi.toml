# ============================================================================
# mcdi.toml  Sign-off configuration of the mcdi block
# ============================================================================

include = "signoff/mcdi.limits.toml"
design  = "design.json"

# ---------------------------------------------------------------------------
# Layout files
# ---------------------------------------------------------------------------

[files]
synth = "build/mcdi/synth/mcdi.v"
def   = "build/mcdi/final/mcdi.def"
gds   = "build/mcdi/final/mcdi.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mcdi_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mcdi_shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# The kit ships no usable behavioural model of either memory.
[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan chains are swapped in and stitched after the floorplan"
