# ----------------------------------------------------------------------------
# backend.tcl : clock, timing and summary reports after placement
# ----------------------------------------------------------------------------

# ============================================================================
# Case values of the SDC
# ============================================================================

# The timer gives a net that case analysis holds constant no slew, while
# sign-off judges its slew all the same (the scan_en and test_mode trees).
# The values are kept as the SDC sets them, so that limits can be judged and
# repaired with them lifted.
if {[info commands sdc_case_analysis] eq ""} { rename set_case_analysis sdc_case_analysis }
set ::case_values {}
proc set_case_analysis {value pins} {
    lappend ::case_values [list $value $pins]
    sdc_case_analysis $value $pins
}
proc lift_case_values {} {
    foreach item $::case_values { unset_case_analysis [lindex $item 1] }
}
proc restore_case_values {} {
    foreach item $::case_values { sdc_case_analysis {*}$item }
}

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

# ============================================================================
# Hold endpoints by class
# ============================================================================

# Endpoints under the repair margin, worst over the loaded corners, split
# into scan inputs, memory inputs, reset synchronizers and the rest
proc report_hold_classes {report margin_ps} {
    if {$margin_ps > 15} { error "report_hold_classes: bins end at 15 ps" }
    set classes {scan memory reset functional}
    set bins {0 5 10 15}
    foreach class $classes {
        dict set count $class 0
        dict set worst $class 1e9
        foreach bin $bins { dict set binned $class $bin 0 }
    }
    set checked 0
    foreach pin [all_registers -data_pins] {
        set slack [get_property $pin slack_min]
        if {$slack eq "" || ![string is double -strict $slack]} continue
        incr checked
        if {$slack >= $margin_ps} continue
        set inst [$pin instance]
        set inst_name [get_full_name $inst]
        if {[string match fakeram* [get_property [get_property $inst liberty_cell] name]]} {
            set class memory
        } elseif {[get_property $pin lib_pin_name] eq "SI"} {
            set class scan
        } elseif {[string match "u_*_reset.*" $inst_name]} {
            set class reset
        } else {
            set class functional
        }
        dict incr count $class
        if {$slack < [dict get $worst $class]} { dict set worst $class $slack }
        foreach bin $bins {
            if {$slack < $bin} {
                dict set binned $class $bin [expr {[dict get $binned $class $bin] + 1}]
                break
            }
        }
    }
    if {!$checked} { error "report_hold_classes: no register data pin has a hold slack" }
    set out [open $report w]
    puts $out [format "Hold endpoints under %.0f ps before repair, of %d timed register and memory inputs" $margin_ps $checked]
    puts $out [format "  %-11s %9s %9s %9s %9s %9s %10s" class endpoints "< 0" "0 to 5" "5 to 10" "10 to 15" "worst ps"]
    foreach class $classes {
        set figure [expr {[dict get $count $class] ? [format %.1f [dict get $worst $class]] : "-"}]
        puts $out [format "  %-11s %9d %9d %9d %9d %9d %10s" $class [dict get $count $class] \
            {*}[dict values [dict get $binned $class]] $figure]
    }
    close $out
}
