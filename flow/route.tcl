# ----------------------------------------------------------------------------
# route.tcl : global route, repair on routes and detailed route
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/backend.tcl
set_thread_count $threads
set reports $::env(REPORTS_DIR)
set start [clock seconds]

# ============================================================================
# Design
# ============================================================================

read_timing_views route
read_db $::env(CTS_DB)
source $rc_tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_min_layer-$max_route_layer
set_dont_use $dont_use_cells

# The port budgets refer to the register whose arrival lies nearest the
# mean, which is chosen when the SDC is read: wires must be known by then.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# ============================================================================
# Global route
# ============================================================================

# Overflow stops the stage here, before hours go into detailed routing.
global_route -verbose -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
write_summary $reports/route_global_summary.rpt "Global route, func constraints, estimated wires" $start

# ============================================================================
# Repair on global routes
# ============================================================================

# The test_mode and scan_en trees are held constant by the SDC, so their
# slew is repaired with the case values lifted. The 10% margin covers the
# extracted slew of 99% of the pins over 200 ps.
lift_case_values
repair_design -slew_margin 10
restore_case_values
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 15
detailed_placement
global_connect
check_placement -verbose

global_route -verbose -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
check_constrained $reports/route_setup.rpt
write_summary $reports/route_repaired_summary.rpt "Global route after repair, func constraints" $start

# A slow-corner miss beyond this is for the logic or the floorplan, not
# for the router.
set setup_floor -30.0
set slack [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
if {$slack < $setup_floor} {
    error [format "setup slack %.1f ps at global route is below %.1f ps, see %s" \
        $slack $setup_floor $reports/route_repaired_summary.rpt]
}

# ============================================================================
# Detailed route
# ============================================================================

detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set markers 0
if {[file exists $reports/route_drc.rpt]} {
    set handle [open $reports/route_drc.rpt]
    foreach line [split [read $handle] \n] {
        if {[string match "violation type:*" [string trim $line]]} { incr markers }
    }
    close $handle
}
puts "router markers left: $markers"

# ============================================================================
# Results and extracted timing
# ============================================================================

# Written ahead of extraction, which drops the router's patches
write_stage
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/$design.spef
# Read back, so that every loaded corner is annotated alike
read_spef $::env(RESULTS_DIR)/$design.spef
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count 10 -sort_by_slack \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/route_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $reports/route_hold_paths.rpt
report_clock_arrivals $reports/route_clocks.rpt
write_summary $reports/route_summary.rpt "Detailed route, func constraints, extracted wires" $start
set out [open $reports/route_summary.rpt a]
puts $out "  router markers $markers"
close $out
