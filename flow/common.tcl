# ----------------------------------------------------------------------------
# common.tcl : views, constraints and stage checks
# ----------------------------------------------------------------------------

proc liberty_files {corner} {
    global corner_process vt_flavours cell_groups platform_dir macro_libs
    set process [dict get $corner_process $corner]
    set files {}
    foreach vt $vt_flavours {
        dict for {group version} $cell_groups {
            set name asap7sc7p5t_${group}_${vt}_${process}_nldm_$version.lib
            set path $platform_dir/lib/NLDM/$name
            if {![file exists $path]} { set path $path.gz }
            if {![file exists $path]} { error "no Liberty view $name for corner $corner" }
            lappend files $path
        }
    }
    concat $files $macro_libs
}

proc read_physical_views {} {
    global tech_lef cell_lefs macro_lefs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
}

proc read_timing_views {stage} {
    global stage_corners
    set corners [dict get $stage_corners $stage]
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [liberty_files $corner] { read_liberty -corner $corner $lib }
    }
}

# ============================================================================
# Constraints
# ============================================================================

# A query in the SDC that matches nothing is an error here, because the
# timer only warns and then drops the whole constraint.
namespace eval strict_sdc {
    variable queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    variable valued  {-of_objects -filter -hsc}
}

proc strict_sdc::check {command arguments} {
    variable valued
    set flags {}
    set patterns {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {$word in $valued} {
            lappend flags $word [lindex $arguments [incr index]]
        } elseif {[string match -* $word]} {
            lappend flags $word
        } else {
            lappend patterns {*}$word
        }
    }
    if {"-quiet" in $flags} { return }

    # A filter may leave nothing on purpose, the pattern itself must match
    if {[set at [lsearch -exact $flags -filter]] >= 0} { set flags [lreplace $flags $at [expr {$at + 1}]] }
    if {"-of_objects" in $flags} {
        if {![llength [::strict_sdc::orig_$command -quiet {*}$flags {*}$patterns]]} {
            error "SDC: $command $arguments matches nothing"
        }
        return
    }
    foreach pattern $patterns {
        if {![llength [::strict_sdc::orig_$command -quiet {*}$flags $pattern]]} {
            error "SDC: $command $pattern matches nothing"
        }
    }
}

proc read_constraints {sdc} {
    set ::case_values {}
    foreach command $::strict_sdc::queries {
        rename ::$command ::strict_sdc::orig_$command
        proc ::$command {args} [format {
            ::strict_sdc::check %1$s $args
            uplevel 1 [list ::strict_sdc::orig_%1$s {*}$args]
        } $command]
    }
    set failed [catch {read_sdc $sdc} message]
    foreach command $::strict_sdc::queries {
        rename ::$command {}
        rename ::strict_sdc::orig_$command ::$command
    }
    if {$failed} { error $message }
}

# ============================================================================
# Stage checks
# ============================================================================

# An endpoint whose setup is timed but whose hold check an SDC exception
# removes (the first stage of a reset synchronizer) is listed and passes.
proc check_timing_setup {report} {
    with_output_to_variable text {
        check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
    }
    set faults {}
    set hold_cut {}
    set spares {}
    set section ""
    foreach line [split $text \n] {
        if {[string match Warning:* $line]} {
            if {[string match "*unconstrained endpoint*" $line]} {
                set section endpoint
            } elseif {[string match "*unclocked register*" $line]} {
                set section unclocked
            } else {
                set section other
                lappend faults $line
            }
            continue
        }
        set item [string trim $line]
        if {$item eq ""} continue
        # Spare flip-flops have their clock pins tied
        if {$section eq "unclocked" && [string match ${::spare_prefix}* $item]} {
            lappend spares $item
            continue
        }
        if {$section ne "endpoint"} {
            lappend faults "  $item"
            continue
        }
        set pattern [string map {[ \\[ ] \\]} $item]
        set object [get_pins -quiet $pattern]
        if {![llength $object]} { set object [get_ports -quiet $pattern] }
        if {[llength $object] == 1 && [get_property $object slack_max] ne "INF"} {
            lappend hold_cut $item
        } else {
            lappend faults "  unconstrained endpoint $item"
        }
    }

    set out [open $report w]
    puts $out "Endpoints timed for setup with the hold check cut by an exception: [llength $hold_cut]"
    foreach item $hold_cut { puts $out "  $item" }
    puts $out "Spare flip-flops with their clock pins tied: [llength $spares]"
    puts $out "Faults: [llength $faults]"
    foreach item $faults { puts $out $item }
    close $out
    if {[llength $faults]} {
        puts [join $faults \n]
        error "timing setup has unconstrained endpoints, unclocked registers or loops, see $report"
    }
}

proc check_supplies {report_dir args} {
    foreach net {VDD VSS} {
        set file $report_dir/power_grid_$net.rpt
        file delete $file
        if {[catch {check_power_grid -net $net -error_file $file {*}$args} message]} {
            error "supply $net is not connected: $message"
        }
        if {[file exists $file] && [file size $file] > 0} {
            error "supply $net is not connected, see $file"
        }
    }
}

proc check_macros {report} {
    set block [ord::get_db_block]
    set out [open $report w]
    set faults 0
    set die [$block getDieArea]
    set instances [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
        [lsearch -all -inline -not [lmap inst [$block getInsts] {
            expr {[[$inst getMaster] isBlock] ? $inst : ""}
        }] {}]]
    foreach inst $instances {
        set box [$inst getBBox]
        set line [format "%-18s %-16s %-4s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
            [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
        if {![$inst isFixed]} { append line "  NOT FIXED"; incr faults }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || \
            [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            append line "  OUTSIDE DIE"; incr faults
        }
        foreach other $instances {
            if {$other eq $inst} continue
            set obox [$other getBBox]
            if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && \
                [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
                append line "  OVERLAPS [$other getName]"; incr faults
            }
        }
        puts $out $line
    }
    close $out
    if {$faults} { error "$faults macro placement faults, see $report" }
}

proc write_stage {} {
    global design
    write_db  $::env(RESULTS_DIR)/$design.odb
    write_def $::env(RESULTS_DIR)/$design.def
    write_verilog $::env(RESULTS_DIR)/$design.v
}
