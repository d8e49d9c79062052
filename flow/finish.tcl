# ----------------------------------------------------------------------------
# finish.tcl : fill, final views and extracted timing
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
read_db $::env(ROUTED_DB)
source $rc_tcl

# ============================================================================
# Fill
# ============================================================================

# Plain fillers only: decap cells carry M1 shapes that can break spacing
# to the routed wires.
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
global_connect

check_placement -verbose
check_macros $reports/finish_macros.rpt
check_supplies $reports

# Every site of every row is taken
set block [ord::get_db_block]
set row_area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set cell_area [expr {$cell_area + double([$box dx]) * [$box dy]}]
}
set dbu [ord::microns_to_dbu 1.0]
set row_um2  [expr {$row_area / $dbu / $dbu}]
set cell_um2 [expr {$cell_area / $dbu / $dbu}]
puts [format "rows %.2f um2, standard cells and fill %.2f um2" $row_um2 $cell_um2]
if {abs($row_um2 - $cell_um2) > 0.01} {
    error [format "rows and cells differ by %.2f um2 after fill" [expr {$row_um2 - $cell_um2}]]
}

# ============================================================================
# Results
# ============================================================================

# Written ahead of extraction, which drops the router's patches
write_stage

# ============================================================================
# Extracted timing
# ============================================================================

# One set of rules serves every corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/$design.spef
# Read back, so that every loaded corner is annotated alike
read_spef $::env(RESULTS_DIR)/$design.spef

# Read once the wires are known, as the port budgets pick their reference
# register by its arrival
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
check_constrained $reports/finish_setup.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/finish_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $reports/finish_hold_paths.rpt
report_clock_arrivals $reports/finish_clocks.rpt

# Worst hold slack of each path group at each corner, with the ports and
# the memory inputs in groups of their own, for the margin a top keeps
group_path -name input_ports -from [all_inputs]
group_path -name output_ports -to [all_outputs]
group_path -name memory_inputs -to [get_cells *u_macro]
with_output_to_variable text {
    foreach scene [sta::scenes] {
        puts "corner [$scene name]"
        report_checks -path_delay min -group_path_count 1 -format end -scenes [$scene name] -digits 1
    }
}
set out [open $reports/finish_hold_groups.rpt w]
puts $out $text
close $out
write_summary $reports/finish_summary.rpt "Final layout, func constraints, extracted wires" $start
