# ----------------------------------------------------------------------------
# views.tcl : abstract, timing model and constraints of one corner
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common.tcl
set_thread_count $threads
set corner  $::env(VIEW_CORNER)
set mode    $::env(VIEW_MODE)
set views   $::env(VIEWS_DIR)
set final   $::env(FINAL_DIR)

# ============================================================================
# One corner alone
# ============================================================================

# With several corners loaded the fast model takes the slow clock-to-output
# times, so each corner has a session of its own.
define_corners $corner
foreach lib [liberty_files $corner] { read_liberty -corner $corner $lib }
read_db $final/$design.odb

# The SDC copy has no set_driving_cell, whose cell would be counted into
# every arc of the model.
source $rc_tcl
read_spef $final/$design.spef
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Views
# ============================================================================

if {$mode eq "func"} {
    write_timing_model -corner $corner -library_name ${design}_$corner $views/${design}_$corner.lib
}
if {$corner eq "slow"} {
    write_sdc -no_timestamp $views/${design}_$mode.sdc
}
if {$corner eq "slow" && $mode eq "func"} {
    write_abstract_lef $views/$design.lef
    write_verilog $views/$design.v
}
