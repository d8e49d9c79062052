# ============================================================================
# mcdi_eco.toml  Sign-off of release 1.1, the cadence clear ECO
# ============================================================================

include = ["signoff/mcdi.limits.toml", "signoff/mcdi.sources.toml", "signoff/mcdi.common.toml"]
name    = "mcdi-eco"

# The patched copy of the RTL, testbench and cases, named from the root
design  = "build/eco/design.json"

# ---------------------------------------------------------------------------
# Layout files
# ---------------------------------------------------------------------------

[vars]
build = "build/eco"

[files]
synth = "$build/synth/mcdi.v"
def   = "$build/final/mcdi.def"
gds   = "$build/final/mcdi.gds"

# ---------------------------------------------------------------------------
# The released layout
# ---------------------------------------------------------------------------
# The ECO adds cells and wires only: released cells neither move nor go,
# and the ports, pins, their order and the outline stay as released.

[frozen]
start = "build/mcdi/final/mcdi.def"
keep  = ["ports", "pins", "pin_order", "outline", "placement"]

# ---------------------------------------------------------------------------
# ECO goals
# ---------------------------------------------------------------------------
# Derived from the size of the change in the specification's section on the
# ECO goals

[[goal]]
figure = "cells_added"
max    = 276

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 480
