# ----------------------------------------------------------------------------
# eco.tcl : timing and electrical repair round on the routed design
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/backend.tcl
set_thread_count $threads
set reports $::env(REPORTS_DIR)
set start [clock seconds]
set routed_db  $::env(ROUTED_DB)
set results    $::env(RESULTS_DIR)

# ============================================================================
# Design and parasitics
# ============================================================================

read_timing_views route
read_db $routed_db
source $rc_tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_min_layer-$max_route_layer
set_dont_use $dont_use_cells

# The route stage's own extraction. Sign-off's parasitics describe the
# finished layout of an earlier run and lie outside make's dependencies, so
# they are not read here.
read_spef [file rootname $routed_db].spef
set source "parasitics of the route stage"
puts "ECO judged on the $source"

# Read once the wires are known, as the port budgets pick their reference
# register by its arrival
proc read_func_constraints {} {
    set ::case_values {}
    read_constraints $::env(SDC_FUNC)
    set_propagated_clock [all_clocks]
}
set ::clock_tree_built 1
read_func_constraints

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

# Flat timing at a top has read hold 4 to 6 ps worse than the block alone,
# so the block keeps that much hold slack
set hold_floor 8.0

proc timing_met {worst} {
    dict for {corner slacks} $worst {
        if {[lindex $slacks 0] < 0 || [lindex $slacks 1] < $::hold_floor} { return 0 }
    }
    return 1
}

# Rows of report_check_types by kind, each {pin limit value slack status}
proc limit_rows {scene violators} {
    set options [list -max_slew -max_capacitance -max_fanout -scenes $scene -digits 1 -no_line_splits]
    if {$violators} { lappend options -violators }
    with_output_to_variable text { report_check_types {*}$options }
    set rows {slew {} capacitance {} fanout {}}
    set kind ""
    foreach line [split $text \n] {
        set item [string trim $line]
        if {$item eq "" || [string match Pin* $item] || [regexp {^-+$} $item]} continue
        if {[regexp {^max (slew|capacitance|fanout)$} $item -> kind]} continue
        if {$kind eq "" || ![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\((MET|VIOLATED)\)$} $item -> pin limit value slack status]} {
            error "unread line in the limit report of $scene: $line"
        }
        dict lappend rows $kind [list $pin $limit $value $slack $status]
    }
    return $rows
}

# Violations of each kind a corner, and the worst pin, judged with the case
# values lifted
proc limit_figures {} {
    lift_case_values
    set figures {}
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        set worst [limit_rows $scene 0]
        set over [limit_rows $scene 1]
        foreach kind {slew capacitance fanout} {
            set count 0
            foreach row [dict get $over $kind] {
                if {[lindex $row 4] ne "VIOLATED"} { error "limit report of $scene lists a $kind row that is met: $row" }
                incr count
            }
            dict set figures $scene $kind [list $count [lindex [dict get $worst $kind] 0]]
        }
    }

    # The timer's own totals cover every corner at once: each must lie
    # between the largest count of one corner and the sum of all
    foreach kind {slew capacitance fanout} {
        set total [sta::max_${kind}_violation_count]
        set counts [lmap scene [dict keys $figures] { lindex [dict get $figures $scene $kind] 0 }]
        if {$total < [tcl::mathfunc::max {*}$counts] || $total > [tcl::mathop::+ {*}$counts]} {
            error "the timer counts $total $kind violations, the corners' reports $counts"
        }
    }
    restore_case_values
    return $figures
}

proc limits_met {figures} {
    dict for {scene kinds} $figures {
        dict for {kind entry} $kinds {
            if {[lindex $entry 0] > 0} { return 0 }
        }
    }
    return 1
}

proc summary_lines {label slacks figures} {
    set lines {}
    dict for {corner pair} $slacks {
        set counts [lmap kind {slew capacitance fanout} { lindex [dict get $figures $corner $kind] 0 }]
        lappend lines [format "  %-6s %-5s %6d %6d %6d   %9.1f %9.1f" $label $corner {*}$counts {*}$pair]
    }
    return $lines
}

proc worst_lines {label figures} {
    set lines {}
    dict for {corner kinds} $figures {
        foreach kind {slew capacitance} unit {ps fF} {
            set row [lindex [dict get $kinds $kind] 1]
            if {![llength $row]} {
                lappend lines [format "  %-6s %-5s %-11s no limit" $label $corner $kind]
                continue
            }
            lassign $row pin limit value
            lappend lines [format "  %-6s %-5s %-11s worst %7.1f %s (limit %.1f) at %s" $label $corner $kind $value $unit $limit $pin]
        }
        if {![llength [lindex [dict get $kinds fanout] 1]]} {
            lappend lines [format "  %-6s %-5s %-11s no limit in Liberty or the SDC" $label $corner fanout]
        }
    }
    return $lines
}

set table_head [format "  %-6s %-5s %6s %6s %6s   %9s %9s" "" corner slew cap fanout "setup WNS" "hold WNS"]
set before [worst_slacks]
set before_limits [limit_figures]
if {[timing_met $before] && [limits_met $before_limits]} {
    # Nothing to mend: the routed views pass on unchanged. They are copied,
    # not written again, so that the timing session leaves no trace in them.
    # The copies keep the route's dates: they are dated now, or make would
    # take this stage as older than its inputs.
    foreach suffix {odb def v spef} {
        file copy -force [file rootname $routed_db].$suffix $results/$design.$suffix
        file mtime $results/$design.$suffix [clock seconds]
    }
    set out [open $reports/eco_summary.rpt w]
    puts $out "ECO stage: timing and limits met on the $source, no change"
    puts $out "Limit violations a corner and worst slack (ps)"
    puts $out $table_head
    puts $out [join [summary_lines "" $before $before_limits] \n]
    puts $out [join [worst_lines "" $before_limits] \n]
    close $out
    puts "ECO: timing and limits met, routed design passed on unchanged"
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
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set names [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
        foreach bterm [$net getBTerms] { lappend names [$bterm getName] }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}
set original [placement_state]
set original_pins [net_pins]

# Buffers and sizes against the limits first, then slack. Cells stay where
# they are in timing repair, as only new and resized cells are legalised.
global_route -start_incremental
lift_case_values
repair_design -slew_margin 10 -cap_margin 10
restore_case_values
repair_timing -setup -setup_margin 0 -skip_cell_moves -skip_placing_again
repair_timing -hold -hold_margin $hold_floor -skip_cell_moves -skip_placing_again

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
    set status [$inst getPlacementStatus]
    if {$inst ni $changed && $status in {PLACED FIRM}} {
        $inst setPlacementStatus LOCKED
        lappend locked [list $inst $status]
    }
}
detailed_placement
foreach entry $locked { [lindex $entry 0] setPlacementStatus [lindex $entry 1] }

# Nets of every cell that is new, resized or moved lose their wires, and so
# do nets whose pins changed, such as the net left behind a removed buffer
set rerouted {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {[dict exists $original $name] && [dict get $original $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set rerouted [$net getName] 1 }
    }
}
dict for {name pins} [net_pins] {
    if {![dict exists $original_pins $name] || [dict get $original_pins $name] ne $pins} {
        dict set rerouted $name 1
    }
}
foreach name [dict keys $rerouted] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [llength $changed] new or resized cells, [dict size $rerouted] nets to route again"
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
global_connect
check_placement -verbose

set markers 0
if {[file exists $reports/eco_drc.rpt]} {
    set handle [open $reports/eco_drc.rpt]
    foreach line [split [read $handle] \n] {
        if {[string match "violation type:*" [string trim $line]]} { incr markers }
    }
    close $handle
}
puts "router markers left: $markers"

# ============================================================================
# Results
# ============================================================================

# Written ahead of extraction, which drops the router's patches
write_stage
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/$design.spef
# Read back, so that every loaded corner is annotated alike
read_spef $results/$design.spef
read_func_constraints
set after [worst_slacks]
set after_limits [limit_figures]

set out [open $reports/eco_summary.rpt w]
puts $out "ECO stage on the $source: [llength $changed] cells new or resized, [dict size $rerouted] nets routed again"
puts $out "Limit violations a corner and worst slack (ps)"
puts $out $table_head
puts $out [join [summary_lines before $before $before_limits] \n]
puts $out [join [summary_lines after $after $after_limits] \n]
puts $out [join [worst_lines before $before_limits] \n]
puts $out [join [worst_lines after $after_limits] \n]
puts $out "  router markers $markers"
puts $out "  stage run time [expr {[clock seconds] - $start}] s"
close $out

# A round that leaves faults stops the flow here, with its summary written
if {![timing_met $after] || ![limits_met $after_limits] || $markers > 0} {
    error "ECO round left timing, limit or router faults, see $reports/eco_summary.rpt"
}
