# ----------------------------------------------------------------------------
# backend.tcl : clock, timing and summary reports after placement
# ----------------------------------------------------------------------------

# ============================================================================
# Constraint check
# ============================================================================

# Input ports that the RTL leaves unread carry a budget but reach nothing.
# Once the budgets refer to a register clock pin the timer lists them as
# unconstrained endpoints. Those are accepted here, every other fault is not.
proc check_constrained {report} {
    if {![catch {check_timing_setup $report} message]} { return }
    set handle [open $report]
    set lines [split [read $handle] \n]
    close $handle

    set block [ord::get_db_block]
    set unread {}
    set faults {}
    set counted 0
    foreach line $lines {
        if {[string match "Faults: *" $line]} { set counted 1; continue }
        if {!$counted || [string trim $line] eq ""} continue
        set item [string trim $line]
        if {[scan $item "unconstrained endpoint %s" port] == 1} {
            set bterm [$block findBTerm $port]
            if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && ![llength [[$bterm getNet] getITerms]]} {
                lappend unread $port
                continue
            }
        }
        lappend faults $item
    }
    if {!$counted} { error "no fault list in $report: $message" }

    set out [open $report a]
    puts $out "Unread input ports among the faults, accepted: [llength $unread]"
    foreach port $unread { puts $out "  $port" }
    puts $out "Faults left: [llength $faults]"
    foreach item $faults { puts $out "  $item" }
    close $out
    if {[llength $faults]} {
        error "timing setup has [llength $faults] faults besides unread inputs, see $report"
    }
}

# ============================================================================
# Clock arrivals
# ============================================================================

proc arrival_figures {clock arrivals_by_corner {instances {}}} {
    set lines {}
    dict for {corner arrivals} $arrivals_by_corner {
        set values {}
        dict for {pin time} $arrivals {
            if {![dict size $instances] || [dict exists $instances [get_full_name [$pin instance]]]} {
                lappend values $time
            }
        }
        if {![llength $values]} continue
        set low  [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        lappend lines [format "%-8s %-5s %6d registers  insertion min %6.1f  mean %6.1f  max %6.1f  skew %5.1f ps" \
            $clock $corner [llength $values] $low $mean $high [expr {$high - $low}]]
    }
    return $lines
}

proc instance_set {cells} {
    set names {}
    foreach cell $cells { dict set names [get_full_name $cell] 1 }
    return $names
}

proc mean_arrival {clock corner} {
    set arrivals [dict get [::clock_arrival::sinks $clock] $corner]
    expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}
}

proc report_clock_arrivals {file} {
    set core [::clock_arrival::sinks core_clk]
    set axil [::clock_arrival::sinks axil_clk]
    set out [open $file w]
    puts $out "Register clock arrivals, mean of early and late (ps)"
    foreach line [concat [arrival_figures core_clk $core] [arrival_figures axil_clk $axil]] { puts $out "  $line" }

    puts $out "Registers on port paths"
    set groups [list \
        s_axis_in  core_clk [get_fanout -from [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser* s_axis_tdest*}] -endpoints_only -only_cells] \
        s_axis_out core_clk [get_fanin -to [get_ports s_axis_tready] -startpoints_only -only_cells] \
        m_axis_in  core_clk [get_fanout -from [get_ports m_axis_tready] -endpoints_only -only_cells] \
        m_axis_out core_clk [get_fanin -to [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser* m_axis_tdest*}] -startpoints_only -only_cells] \
        s_axil_in  axil_clk [get_fanout -from [get_ports {s_axil_a* s_axil_w* s_axil_bready s_axil_rready}] -endpoints_only -only_cells] \
        s_axil_out axil_clk [get_fanin -to [get_ports {s_axil_*ready s_axil_b* s_axil_r* irq}] -startpoints_only -only_cells]]
    foreach {name clock cells} $groups {
        set arrivals [expr {$clock eq "core_clk" ? $core : $axil}]
        foreach line [arrival_figures $clock $arrivals [instance_set $cells]] {
            puts $out [format "  %-10s %s" $name $line]
        }
    }

    with_output_to_variable latency_text { report_clock_latency -digits 1 }
    with_output_to_variable skew_text { report_clock_skew -digits 1 }
    puts $out $latency_text
    puts $out $skew_text
    close $out
}

# ============================================================================
# Stage summary
# ============================================================================

proc write_summary {file title start} {
    set out [open $file w]
    puts $out $title
    foreach corner [lmap scene [sta::scenes] { $scene name }] {
        set scene [sta::find_scene $corner]
        puts $out [format "  %-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
    }
    with_output_to_variable area_text { report_design_area }
    puts $out "  [string trim $area_text]"
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] { incr cells }
    puts $out "  instances $cells"
    puts $out "  stage run time [expr {[clock seconds] - $start}] s"
    close $out
}
