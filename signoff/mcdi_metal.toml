# ============================================================================
# mcdi_metal.toml  Sign-off of release 1.3, the metal-only ECO
# ============================================================================

include = ["signoff/mcdi.limits.toml", "signoff/mcdi.sources.toml", "signoff/mcdi.common.toml"]
name    = "mcdi-metal"

# The patched copy of the RTL, testbench and cases, named from the root
design  = "build/metal/design.json"

# ---------------------------------------------------------------------------
# Layout files
# ---------------------------------------------------------------------------

[vars]
build = "build/metal"

[files]
synth = "$build/synth/mcdi.v"
def   = "$build/final/mcdi.def"
gds   = "$build/final/mcdi.gds"

# ---------------------------------------------------------------------------
# Release 1.2's final layout
# ---------------------------------------------------------------------------
# Every cell keeps its master, place and orientation, fill included, and the
# ports, pins, their order and the outline stay as released; M5 and above
# are unchanged, so the change lies on M1 to M4 and their vias.

[frozen]
start  = "build/mcdi/final/mcdi.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["M5", "V5", "M6", "V6", "M7"]

# ---------------------------------------------------------------------------
# ECO goals
# ---------------------------------------------------------------------------
# Derived in the specification's section on release 1.3: no cell added,
# removed, moved or resized, and at most three times the about 50 nets that
# the change needs itself

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 150
