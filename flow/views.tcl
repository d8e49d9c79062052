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

    # The abstract keeps routing layers only, so the keep-out's cut-layer
    # obstructions of the floorplan are added to its OBS
    set cut_lines {}
    foreach obstruction [[ord::get_db_block] getObstructions] {
        set box [$obstruction getBBox]
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "CUT"} continue
        lappend cut_lines "    LAYER [$layer getName] ;" [format "     RECT  %g %g %g %g ;" \
            {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]]
    }
    if {![llength $cut_lines]} { error "no cut-layer obstruction in the final database" }
    set handle [open $views/$design.lef]
    set text [read $handle]
    close $handle
    if {[regsub -line {^  OBS$} $text "  OBS\n[join $cut_lines \n]" text] != 1} {
        error "no single OBS section in $views/$design.lef"
    }
    set handle [open $views/$design.lef w]
    puts -nonewline $handle $text
    close $handle
    write_verilog $views/$design.v
}
