# ==============================================================================
# mcdi_shift.sdc -- scan shift mode at 100 MHz
# ==============================================================================
set core_period 10000
set axil_period 10000
source [file join [file dirname [file normalize [info script]]] mcdi_common.sdc]

# ------------------------------------------------------------------------------
# Test ports
# ------------------------------------------------------------------------------
# Clock gates are held open by their test enable while shifting.
# OpenSTA then passes no rising edge through the ICG cells, and the registers
# behind them go unclocked, unless the condition on the cell's falling-edge
# CLK to GCLK arc is dropped from a run-time copy of its Liberty, as sign-off
# does.
set_case_analysis 1 [get_ports test_mode]
# Every scan flip-flop loads its SI input while shifting.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
functional_budgets

# Scan ports against the tester, 30% of the shift period each way
port_budget core_clk 3000 {scan_in* scan_out*}
