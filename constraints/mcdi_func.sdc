# ==============================================================================
# mcdi_func.sdc -- functional mode at 1.1 GHz
# ==============================================================================
set core_period 909
set axil_period 1818
source [file join [file dirname [file normalize [info script]]] mcdi_common.sdc]

# ------------------------------------------------------------------------------
# Test ports
# ------------------------------------------------------------------------------
# Clock gates follow their own enables in functional operation.
set_case_analysis 0 [get_ports test_mode]
# Every scan flip-flop captures its D input in functional operation.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
functional_budgets

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------
# Scan ports take the fabric's budget in this mode. The minimum of zero keeps
# the first stage of each chain held to its hold check.
port_budget core_clk 455 {scan_in* scan_out*}

# With scan_en held at 0 scan_out only mirrors the last stage of each chain
# for a tester that is absent in this mode. Shift mode times it.
set_false_path -to [get_ports scan_out*]
