# ----------------------------------------------------------------------------
# place.tcl : global and detailed placement with scan stitching
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common.tcl
set_thread_count $threads
set reports $::env(REPORTS_DIR)
set start [clock seconds]

# ============================================================================
# Design
# ============================================================================

read_timing_views place
read_db $::env(FLOORPLAN_DB)
read_constraints $::env(SDC_FUNC)
source $rc_tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_min_layer-$max_route_layer
set_dont_use $dont_use_cells

# ============================================================================
# Global placement and scan chains
# ============================================================================

global_placement -timing_driven -routability_driven -density $place_density
source $::env(SCAN_STITCH)
global_placement -incremental -timing_driven -density $place_density

# ============================================================================
# Repair and legalisation
# ============================================================================

estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
global_connect

check_placement -verbose
check_macros $reports/place_macros.rpt
check_supplies $reports
check_timing_setup $reports/place_setup.rpt

# ============================================================================
# Reports at the slow corner
# ============================================================================

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -sort_by_slack \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/place_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $reports/place_hold_paths.rpt
with_output_to_variable slack_text { report_wns; report_tns; report_worst_slack -min }

global_route -verbose -allow_congestion -congestion_report_file $reports/place_congestion.rpt

with_output_to_variable area_text { report_design_area }
set seconds [expr {[clock seconds] - $start}]

set congested 0
if {[file exists $reports/place_congestion.rpt]} {
    set handle [open $reports/place_congestion.rpt]
    foreach line [split [read $handle] \n] { if {[string match *violation* $line]} { incr congested } }
    close $handle
}

set out [open $reports/place_summary.rpt w]
puts $out "Placement at the slow corner, func constraints"
foreach line [split "$slack_text\n$area_text" \n] {
    if {[string trim $line] ne ""} { puts $out "  [string trim $line]" }
}
puts $out "  congested global cells $congested"
puts $out "  stage run time $seconds s"
close $out

write_stage
