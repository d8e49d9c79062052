# ============================================================================
# mcdi.common.toml  Modes, macros, scan and ports of every mcdi sign-off
# ============================================================================

# The RTL comparison of 86,000 cells runs for over half an hour: every
# time-out is multiplied by this factor
patience = 4

# axil_clk is core_clk divided by two outside the block, with rising edges
# aligned, so the two keep a fixed phase
related_clocks = [["axil_clk", "core_clk"]]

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

# ---------------------------------------------------------------------------
# Ports that the specification's limits leave open
# ---------------------------------------------------------------------------

# Clocks, resets and test controls are driven like every other input
[[timing.port]]
name   = "*_clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name   = "*_rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name   = "test_mode"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name   = "scan_en"
driver = "BUFx2_ASAP7_75t_L"

# Scan data is idle in functional mode, with scan_en held at 0, and takes
# the fabric's budget
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# Shift at 100 MHz: the tester strobes scan data 3 ns from its edge, and the
# functional ports keep their functional budgets
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "s_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "m_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "s_axil_*"
modes     = ["shift"]
input_ns  = [0.0, 0.820]
output_ns = [0.0, 0.820]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "irq"
modes     = ["shift"]
output_ns = [0.0, 0.820]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axis_tdata[12*]", "s_axis_tuser[7]"]
reason = "the interface specification ignores address bits 1 and 0, the top eight bits of a fabric beat and its reserved marker bit"

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite response is OKAY, as the interface specification states"

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "axil_rst_n"]
modes  = ["func"]
reason = "each reset pin is synchronized in its own domain, on both edges"
