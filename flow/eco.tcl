# ----------------------------------------------------------------------------
# eco.tcl : timing repair round on the routed design
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/backend.tcl
set_thread_count $threads
set reports $::env(REPORTS_DIR)
set start [clock seconds]
set routed_db  $::env(ROUTED_DB)
set routed_def [file rootname $routed_db].def
set results    $::env(RESULTS_DIR)

# ============================================================================
# Design and parasitics
# ============================================================================

read_timing_views route
read_db $routed_db
source $rc_tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_min_layer-$max_route_layer
set_dont_use $dont_use_cells

# Sign-off's own parasitics serve only if they are newer than this route.
set signoff_spef [dict create slow $::env(SIGNOFF_PARASITICS)/SS.spef fast $::env(SIGNOFF_PARASITICS)/FF.spef]
set fresh 1
dict for {corner file} $signoff_spef {
    if {![file exists $file] || [file mtime $file] < [file mtime $routed_def]} { set fresh 0 }
}
if {$fresh} {
    dict for {corner file} $signoff_spef { read_spef -corner $corner $file }
    set source "sign-off parasitics"
} else {
    read_spef [file rootname $routed_db].spef
    set source "parasitics of the route stage"
}
puts "ECO timing from the $source"

# Read once the wires are known, as the port budgets pick their reference
# register by its arrival
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# ============================================================================
# Decision
# ============================================================================

proc worst_slacks {} {
    set worst {}
    foreach scene [sta::scenes] {
        dict set worst [$scene name] [list \
            [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
    }
    return $worst
}

proc timing_met {worst} {
    dict for {corner slacks} $worst {
        if {[lindex $slacks 0] < 0 || [lindex $slacks 1] < 0} { return 0 }
    }
    return 1
}

set before [worst_slacks]
if {[timing_met $before]} {
    # Nothing to mend: the routed views pass on unchanged. They are copied,
    # not written again, so that the timing session leaves no trace in them.
    # The copies keep the route's dates: they are dated now, or make would
    # take this stage as older than its inputs.
    foreach suffix {odb def v spef} {
        file copy -force [file rootname $routed_db].$suffix $results/$design.$suffix
        file mtime $results/$design.$suffix [clock seconds]
    }
    set out [open $reports/eco_summary.rpt w]
    puts $out "ECO stage: timing met on the $source, no change"
    dict for {corner slacks} $before {
        puts $out [format "  %-5s setup WNS %8.1f ps  hold WNS %8.1f ps" $corner {*}$slacks]
    }
    close $out
    puts "ECO: timing met, routed design passed on unchanged"
    exit 0
}

# ============================================================================
# Repair
# ============================================================================

set block [ord::get_db_block]
proc placement_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    return $state
}
set original [placement_state]

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5

# Only new and resized cells move in legalisation
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $original $name] || [lindex [dict get $original $name] 3] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Nets of every cell that is new, resized or moved lose their wires
set rerouted {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {[dict exists $original $name] && [dict get $original $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [dict exists $rerouted [$net getName]]} continue
        dict set rerouted [$net getName] 1
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}
puts "ECO: [llength $changed] new or resized cells, [dict size $rerouted] nets to route again"
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
global_connect
check_placement -verbose

# ============================================================================
# Results
# ============================================================================

# Written ahead of extraction, which drops the router's patches
write_stage
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/$design.spef
# Read back, so that every loaded corner is annotated alike
read_spef $results/$design.spef
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set after [worst_slacks]

set out [open $reports/eco_summary.rpt w]
puts $out "ECO stage on the $source: [llength $changed] cells new or resized, [dict size $rerouted] nets routed again"
dict for {corner slacks} $before {
    puts $out [format "  before %-5s setup WNS %8.1f ps  hold WNS %8.1f ps" $corner {*}$slacks]
}
dict for {corner slacks} $after {
    puts $out [format "  after  %-5s setup WNS %8.1f ps  hold WNS %8.1f ps" $corner {*}$slacks]
}
puts $out "  stage run time [expr {[clock seconds] - $start}] s"
close $out
