# ----------------------------------------------------------------------------
# cts.tcl : clock trees, timing repair and legalisation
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

read_timing_views cts
read_db $::env(PLACE_DB)
read_constraints $::env(SDC_FUNC)
source $rc_tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_min_layer-$max_route_layer
set_dont_use $dont_use_cells

# The platform value (51 ohm/um) is far above that of M5, which carries
# the trunks of the tree.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# ============================================================================
# Port buffers
# ============================================================================

# Every switching port meets a buffer first. Clock inputs and the ports
# held by case analysis are left out.
buffer_ports -inputs -outputs

# ============================================================================
# Memory clock gates off the tree
# ============================================================================

# Each macro is clocked through a clock gate of its own. The tree builder
# would give those gates a tree of their own, clocked well ahead of the
# registers, so their clock pins are taken off here and joined to the
# register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { error "macro [$inst getName] has no clock net" }
    set gate ""
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq ""} { error "macro [$inst getName] is not clocked by a clock gate" }
    set gate_clock [$gate findITerm CLK]
    lappend macro_clocks [list $gate_clock [[$gate_clock getNet] getName] $inst]
    $gate_clock disconnect
    lassign [$pin getAvgXY] found pin_x pin_y
    set box [$gate getBBox]
    puts [format "  %-28s %6.2f um from the clock pin of %s" [$gate getName] \
        [ord::dbu_to_microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]] \
        [$inst getName]]
}
puts "memory clock gates taken off the tree: [llength $macro_clocks]"
if {[llength $macro_clocks] != 14} { error "expected 14 memory clock gates, found [llength $macro_clocks]" }

# ============================================================================
# Clock trees
# ============================================================================

# Registers on port paths must stay within 30 ps of the mean arrival.
# Sign-off reads the DEF against the full stack, where a non-default rule
# without M8 and M9 widths stops the reader, so the tree gets none.
clock_tree_synthesis -max_skew 30 -apply_ndr none

# ============================================================================
# Memory clock gates onto copies of the nearest register leaf driver
# ============================================================================

proc leaf_nets {root_name} {
    set block [ord::get_db_block]
    set leaves {}
    set queue [list [$block findNet $root_name]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set drives_register 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential] && ![string match ICG* [$master getName]]} {
                set drives_register 1
            } elseif {[string match {BUF*} [$master getName]] || [string match {INV*} [$master getName]]} {
                foreach out [[$iterm getInst] getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            }
        }
        if {$drives_register} { lappend leaves $net }
    }
    return $leaves
}

proc net_driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set box [[$iterm getInst] getBBox]
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return {}
}

set leaf_cache {}
set macro_leaf_count 0
foreach entry $macro_clocks {
    lassign $entry iterm root macro
    if {![dict exists $leaf_cache $root]} { dict set leaf_cache $root [leaf_nets $root] }
    set gate_box [[$iterm getInst] getBBox]
    set pin_x [expr {([$gate_box xMin] + [$gate_box xMax]) / 2}]
    set pin_y [expr {([$gate_box yMin] + [$gate_box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach net [dict get $leaf_cache $root] {
        set where [net_driver_location $net]
        if {![llength $where]} continue
        set distance [expr {abs([lindex $where 0] - $pin_x) + abs([lindex $where 1] - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no register leaf of $root for [[$iterm getInst] getName]" }

    # A copy of the leaf's driver, fed from the same net, drives the gate
    # alone. Put on the leaf itself, the memory's pin and wire slowed the
    # edges of every register there past the clock slew limit.
    foreach driver_pin [$best getITerms] {
        if {[$driver_pin isOutputSignal]} break
    }
    set driver [$driver_pin getInst]
    foreach driver_input [$driver getITerms] {
        if {[$driver_input isInputSignal]} break
    }
    set index [incr macro_leaf_count]
    set copy [odb::dbInst_create $block [$driver getMaster] clkbuf_memory_$index]
    set leaf [odb::dbNet_create $block clknet_memory_$index]
    $leaf setSigType CLOCK
    foreach pin [$copy getITerms] {
        if {[$pin isInputSignal]} { $pin connect [$driver_input getNet] }
        if {[$pin isOutputSignal]} { $pin connect $leaf }
    }
    $iterm connect $leaf
    $copy setLocation {*}[$driver getLocation]

    # The RTL's gate is the smallest; at the macro's 25 fF clock pin its
    # edge took 311 ps at the slow corner
    [$iterm getInst] swapMaster [[ord::get_db] findMaster $memory_gate_cell]
    $copy setPlacementStatus PLACED
    puts [format "  %-28s on a copy of %-24s %7.2f um away" [[$iterm getInst] getName] [$driver getName] \
        [ord::dbu_to_microns $best_distance]]
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Insertion delay of axil_clk matched to core_clk
# ============================================================================

# Registers of the two clocks exchange data directly. The small axil_clk
# tree gets a chain of buffers at its root until its mean arrival at the
# slow corner reaches that of core_clk.
proc add_root_buffer {port_name index} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $::clock_delay_buffer]
    set net    [$block findNet $port_name]
    set bterm  [$block findBTerm $port_name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set inst [odb::dbInst_create $block $master ${port_name}_delay_$index]
    # A net named as its instance appears twice in the SPEF name map
    set next [odb::dbNet_create $block ${port_name}_delayed_$index]
    $next setSigType CLOCK
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $next
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $next
    $inst setLocation [expr {$x + $index * [ord::microns_to_dbu 1.0]}] $y
    $inst setPlacementStatus PLACED
    return $inst
}

set clock_delay_buffer BUFx4_ASAP7_75t_R
set core_mean [mean_arrival core_clk slow]
set axil_mean [mean_arrival axil_clk slow]
puts [format "mean arrival at the slow corner: core_clk %.1f ps, axil_clk %.1f ps" $core_mean $axil_mean]
set index 0
while {$axil_mean < $core_mean - 5.0} {
    if {[incr index] > 40} { error "axil_clk still $axil_mean ps against $core_mean ps after 40 buffers" }
    add_root_buffer axil_clk $index
    estimate_parasitics -placement
    set axil_mean [mean_arrival axil_clk slow]
}
puts [format "axil_clk root buffers: %d, mean arrival %.1f ps against %.1f ps" $index $axil_mean $core_mean]

# ============================================================================
# Scan chains by clock leaf
# ============================================================================

# Neighbours in a chain on one leaf see no skew on their SI path, which
# took the scan inputs under the hold margin from 6,594 to 1,125.
source $::env(FLOW_DIR)/scan_reorder.tcl

# ============================================================================
# Constraints with the built tree
# ============================================================================

# Port budgets count from the mean register arrival once the tree exists.
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_arrivals $reports/cts_clocks_before_repair.rpt

# ============================================================================
# Timing repair
# ============================================================================

# Memory inputs need 50 ps of hold at every corner, so hold is repaired
# with both corners loaded and a margin for the routed wires.
repair_design -case_ports
repair_timing -setup -setup_margin 5
report_hold_classes $reports/cts_hold_classes.rpt 15
repair_timing -hold -hold_margin 15
detailed_placement
optimize_mirroring
global_connect

check_placement -verbose
check_macros $reports/cts_macros.rpt
check_supplies $reports
check_constrained $reports/cts_setup.rpt

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_clock_arrivals $reports/cts_clocks.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/cts_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $reports/cts_hold_paths.rpt

write_summary $reports/cts_summary.rpt "Clock tree stage, func constraints, estimated wires" $start

write_stage
