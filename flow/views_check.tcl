# ----------------------------------------------------------------------------
# views_check.tcl : hand-off views read as a top-level block
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common.tcl
set_thread_count $threads
set step  $::env(CHECK_STEP)
set views $::env(VIEWS_DIR)
set out   $::env(CHECK_OUT)

# Clock of each port's budget in the mode file, resets with their own clock
set port_clocks {
    core_clk {s_axis_* m_axis_* scan_in* scan_out* core_rst_n}
    axil_clk {s_axil_* irq axil_rst_n}
}

proc port_clock {name} {
    foreach {clock patterns} $::port_clocks {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { return $clock }
        }
    }
    return ""
}

# Port delays of zero against each port's clock, without uncertainty, so
# that a port's slack is the arc itself. The budgets are read before the
# tree counts, so that none has a reference pin to replace.
proc time_ports {file} {
    foreach clock [all_clocks] {
        set_clock_uncertainty 0 $clock
        foreach other [all_clocks] {
            set_clock_uncertainty -setup 0 -from $clock -to $other
            set_clock_uncertainty -hold  0 -from $clock -to $other
        }
    }
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        set clock [port_clock $name]
        if {$clock eq "" || [string match *_rst_n $name]} continue
        if {[get_property $port direction] eq "input"} {
            set_input_delay 0 -clock $clock $port
        } else {
            set_output_delay 0 -clock $clock $port
        }
    }

    set handle [open $file w]
    puts $handle "# port direction clock period slack_max slack_min"
    foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} \
                      [concat [all_inputs] [all_outputs]]] {
        set name [get_full_name $port]
        set clock [port_clock $name]
        set period [expr {$clock eq "" ? "-" : [get_property [get_clocks $clock] period]}]
        puts $handle [format "%s %s %s %s %s %s" $name [get_property $port direction] \
            [expr {$clock eq "" ? "-" : $clock}] $period \
            [get_property $port slack_max] [get_property $port slack_min]]
    }
    close $handle
}

# ============================================================================
# Abstract: the block placed in an empty top with every corner's model
# ============================================================================

if {$step eq "abstract"} {
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    read_lef $views/$design.lef

    set corners {slow typical fast}
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [liberty_files $corner] { read_liberty -corner $corner $lib }
        read_liberty -corner $corner $views/${design}_$corner.lib
    }
    read_verilog $::env(TOP_VERILOG)
    link_design ${design}_top

    # Block at an offset inside a larger die, so that placed and master
    # coordinates differ
    set master [[ord::get_db] findMaster $design]
    set width  [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    set margin 21.6
    initialize_floorplan -site $site_name \
        -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
        -core_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
    set block [ord::get_db_block]
    set inst [$block findInst u_$design]
    $inst setOrigin [ord::microns_to_dbu $margin] [ord::microns_to_dbu $margin]
    $inst setPlacementStatus FIRM

    # Shapes in placed coordinates, moved by the instance's origin (R0)
    lassign [$inst getLocation] x y
    proc placed {shape x y} {
        lmap value [list [expr {[$shape xMin] + $x}] [expr {[$shape yMin] + $y}] \
                         [expr {[$shape xMax] + $x}] [expr {[$shape yMax] + $y}]] { ord::dbu_to_microns $value }
    }

    set handle [open $out w]
    set box [$inst getBBox]
    puts $handle "instance [$inst getOrient] [$master getType] $margin $margin [placed $box 0 0]"
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
        set head "pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] $net_name"
        set shapes 0
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                puts $handle "$head [[$shape getTechLayer] getName] [placed $shape $x $y]"
                incr shapes
            }
        }
        if {!$shapes} { puts $handle $head }
    }
    foreach shape [$master getObstructions] {
        puts $handle "obs [[$shape getTechLayer] getName] [placed $shape $x $y]"
    }

    # Liberty pins of the block in each corner
    foreach corner $corners {
        set cell [get_lib_cells ${design}_$corner/$design]
        puts $handle "linked $corner [get_name $cell]"
        foreach pin [get_lib_pins -of_objects $cell] {
            puts $handle "libpin $corner [get_name $pin] [get_property $pin direction]"
        }
    }
    close $handle
    exit
}

# ============================================================================
# Constraints of one mode with nothing but the views
# ============================================================================

if {$step eq "sdc"} {
    read_physical_views
    define_corners slow
    foreach lib [liberty_files slow] { read_liberty -corner slow $lib }
    read_verilog $views/$design.v
    link_design $design

    # Every file that the constraints open, source or load is listed, and
    # one outside the views stops the read.
    set ::views_root [file normalize $views]
    set ::outside {}
    proc ::views_check_file {command path} {
        set path [file normalize $path]
        if {[string first $::views_root/ $path] != 0} {
            lappend ::outside "$command $path"
            error "$command of $path, outside $::views_root"
        }
    }
    set trapped {source open load exec}
    foreach command $trapped {
        rename ::$command ::views_check_$command
    }
    proc ::source {args} {
        ::views_check_file source [lindex $args end]
        uplevel 1 [list ::views_check_source {*}$args]
    }
    proc ::open {args} {
        ::views_check_file open [lindex $args 0]
        uplevel 1 [list ::views_check_open {*}$args]
    }
    proc ::load {args} {
        ::views_check_file load [lindex $args 0]
        uplevel 1 [list ::views_check_load {*}$args]
    }
    proc ::exec {args} {
        lappend ::outside "exec $args"
        error "exec $args"
    }
    set failed [catch {read_constraints $::env(CHECK_SDC)} message]
    foreach command $trapped {
        rename ::$command {}
        rename ::views_check_$command ::$command
    }

    foreach clock [all_clocks] {
        puts [format "clock %s period %.1f" [get_name $clock] [get_property $clock period]]
    }
    foreach item $::outside { puts "outside file: $item" }
    set name [file tail $::env(CHECK_SDC)]
    if {$failed || [llength $::outside]} {
        puts "FAIL $name: read with the views alone ($message)"
        exit 1
    }
    if {![llength [all_clocks]]} {
        puts "FAIL $name: no clock"
        exit 1
    }
    puts "PASS $name: read with the views alone, no file outside $::views_root"
    exit
}

# ============================================================================
# Port timing of the model in an empty top, one corner a session
# ============================================================================

set corner $::env(CHECK_CORNER)
define_corners $corner
foreach lib [liberty_files $corner] { read_liberty -corner $corner $lib }

if {$step eq "model"} {
    read_lef $tech_lef
    read_lef $views/$design.lef
    read_liberty -corner $corner $::env(CHECK_MODEL)
    read_verilog $::env(TOP_VERILOG)
    link_design ${design}_top

    set ::clock_tree_built 0
    read_constraints $::env(CHECK_SDC)
    set_propagated_clock [all_clocks]
    time_ports $out
    exit
}

# ============================================================================
# Port timing of the flat block with its extracted wires
# ============================================================================

if {$step eq "flat"} {
    read_db $::env(FINAL_DIR)/$design.odb
    source $rc_tcl
    read_spef $::env(FINAL_DIR)/$design.spef

    set ::clock_tree_built 0
    read_constraints $::env(CHECK_SDC)
    set_propagated_clock [all_clocks]
    time_ports $out
    exit
}

error "unknown CHECK_STEP $step"
