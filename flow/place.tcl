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
source $::env(FLOW_DIR)/spares.tcl
global_placement -incremental -timing_driven -density $place_density

# ============================================================================
# Memory clock gates at their macros
# ============================================================================

# Each macro's clock gate goes in front of the macro's clock pin, outside
# its halo, so that the gated clock wire stays short. Legalisation below
# moves it to the nearest free site.
set block [ord::get_db_block]
set gates_moved 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set gate ""
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq ""} { error "macro [$inst getName] is not clocked by a clock gate" }
    lassign [$pin getAvgXY] found pin_x pin_y
    set box [$inst getBBox]
    set width [[$gate getMaster] getWidth]
    set halo [ord::microns_to_dbu [expr {$macro_halo_x + 0.5}]]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set x [expr {[$box xMin] - $halo - $width}]
    } else {
        set x [expr {[$box xMax] + $halo}]
    }
    $gate setLocation $x $pin_y
    incr gates_moved
}
puts "memory clock gates put at their macros' clock pins: $gates_moved"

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
