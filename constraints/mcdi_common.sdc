# ==============================================================================
# mcdi_common.sdc -- clocks, margins and drive shared by all modes
# ==============================================================================
# Units: ps and fF. The mode file sets core_period and axil_period first.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name core_clk -period $core_period [get_ports core_clk]

# axil_clk is divided from core_clk outside the block with rising edges
# aligned, so both are timed as one synchronous family and no clock groups
# are declared.
create_clock -name axil_clk -period $axil_period [get_ports axil_clk]

# Uncertainty
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 50 [get_clocks axil_clk]
set_clock_uncertainty -hold   8 [get_clocks {core_clk axil_clk}]

# Paths between the two clocks take the larger axil_clk margin both ways,
# plus the 20 ps that the integration notes allow between the two clock
# ports, because registers cross between the domains directly.
set_clock_uncertainty -setup 70 -from [get_clocks core_clk] -to [get_clocks axil_clk]
set_clock_uncertainty -setup 70 -from [get_clocks axil_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold  28 -from [get_clocks core_clk] -to [get_clocks axil_clk]
set_clock_uncertainty -hold  28 -from [get_clocks axil_clk] -to [get_clocks core_clk]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros ship one Liberty view for every corner, so their arcs take
# twice the standard derate.
foreach sram_cell {fakeram7_128x64 fakeram_256x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram_cell]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$sram_cell]
}

# ------------------------------------------------------------------------------
# Drive and load
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
# Both resets come from outside without a clock. In functional mode they
# reach only their synchronizers, under test_mode they bypass them to the
# reset nets. Their paths are bounded by one period of their own clock
# without clock latency, and hold is cut because the first stage may sample
# either value and the tester holds the reset still while it shifts.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay $axil_period -ignore_clock_latency -from [get_ports axil_rst_n]
set_false_path -hold -from [get_ports axil_rst_n]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the registers. The mode file
# applies them after its case analysis, once sdc.tcl is sourced.
proc port_budget {clock max ports} {
    set outside [at_mean_arrival $clock]
    foreach port [get_ports $ports] {
        if {[get_property $port direction] eq "input"} {
            # An input that drives nothing counts from the clock alone, since
            # OpenSTA lists it as an unconstrained endpoint once a reference pin
            # is given.
            set from $outside
            if {![llength [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]]]]} {
                set from [list -clock $clock]
            }
            set_input_delay  {*}$from -max $max $port
            set_input_delay  {*}$from -min 0    $port
        } else {
            set_output_delay {*}$outside -max $max $port
            set_output_delay {*}$outside -min 0    $port
        }
    }
}

proc functional_budgets {} {
    port_budget core_clk 455 {s_axis_*}
    port_budget core_clk 400 {m_axis_*}
    port_budget axil_clk 820 {s_axil_*}
    port_budget axil_clk 820 {irq}
}
