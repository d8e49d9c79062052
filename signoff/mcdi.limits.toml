# Brevard-DEI motion-compensated deinterlacer slice: the specification's limits
kind  = "block"
kit   = "asap7"
cells = 100000                     # ceiling: twice the planned 50,000 cell instances

[limits]
ir_drop_pct = 3.0                  # static drop per rail

[routing]
top_layer        = "M7"            # reduced stack: M8, M9 and their vias removed
top_supply_layer = "M7"

[timing]

# functional mode
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.909             # 1.1 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "axil_clk"
modes          = ["func"]
period_ns      = 1.818             # 550 MHz, divided from the core clock
uncertainty_ns = [0.008, 0.050]

# scan shift mode
[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 10.0              # 100 MHz shift
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "axil_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.050]

# fabric stream, north edge
[[timing.port]]
name      = "s_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# encoder stream, east edge
[[timing.port]]
name      = "m_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# AXI4-Lite and interrupt, west edge
[[timing.port]]
name      = "s_axil_*"
modes     = ["func"]
input_ns  = [0.0, 0.820]
output_ns = [0.0, 0.820]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "irq"
modes     = ["func"]
output_ns = [0.0, 0.820]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[power]
macro_mw.fakeram7_128x64 = 2.5     # per SRAM, for static drop
macro_mw.fakeram_256x64  = 2.5

[[goal]]
figure = "bench_cycles_per_block"  # sustained output: one 16x16 field block per 256 core cycles
max    = 256

[[goal]]
figure = "die_area_um2"            # outline at 50% starting utilization, fixed at RTL freeze (206.28 x 206.28 um)
max    = 42600

[[goal]]
figure = "power_mw"                # release 1.2: workload power at TT, 10% below release 1.1's 116.9 mW
max    = 105
