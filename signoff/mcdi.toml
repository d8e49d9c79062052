# ============================================================================
# mcdi.toml  Sign-off configuration of the mcdi block
# ============================================================================

include = ["signoff/mcdi.limits.toml", "signoff/mcdi.sources.toml", "signoff/mcdi.common.toml"]
design  = "design.json"

# ---------------------------------------------------------------------------
# Layout files
# ---------------------------------------------------------------------------

[vars]
build = "build/mcdi"               # -D build=FOLDER judges another build of the layout

[files]
synth = "$build/synth/mcdi.v"
def   = "$build/final/mcdi.def"
gds   = "$build/final/mcdi.gds"

