# ----------------------------------------------------------------------------
# power_estimate.tcl : workload power of a stage's database at TT
# ----------------------------------------------------------------------------

# The estimate between layouts: the clock tree stage's database with the
# workload's simulated activity on its own netlist, at TT, with wires
# estimated from placement (or a SPEF where one is given). It writes one
# row an instance, in watts, for scripts/power_split.py.

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common.tcl
set_thread_count $threads

define_corners typical
foreach lib [liberty_files typical] { read_liberty -corner typical $lib }
read_db $::env(STAGE_DB)
read_constraints $::env(SDC_FUNC)
source $rc_tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

if {[info exists ::env(STAGE_SPEF)] && $::env(STAGE_SPEF) ne ""} {
    read_spef $::env(STAGE_SPEF)
} else {
    estimate_parasitics -placement
}

# Outputs drive the load that the sign-off's port budget gives them
set_load 10 [all_outputs]

read_saif -scope activity_top/tb/dut $::env(ACTIVITY_SAIF)

set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set corner [sta::cmd_corner]
foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    puts $table [join [list [get_full_name $inst] $cell {*}[sta::instance_power $inst $corner]] \t]
}
close $table

report_power > $::env(POWER_TABLE).report
puts "power table written: $::env(POWER_TABLE)"
