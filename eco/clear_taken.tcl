# ----------------------------------------------------------------------------
# clear_taken.tcl : taken-clear interrupt on release 1.2's spare cells
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/backend.tcl
source $::env(ECO_DIR)/clear_taken_change.tcl
source $::env(ROUTE_HOOKS)
set_thread_count $threads
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set start [clock seconds]

# ============================================================================
# Released layout
# ============================================================================

read_timing_views route
read_db $::env(START_DB)
source $rc_tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { format %.2f [expr {double($value) / $::dbu}] }

proc find_iterm {spec} {
    lassign [split $spec /] name pin
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $name has no pin $pin" }
    return $iterm
}

proc iterm_xy {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc inst_xy {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Wire shapes of a net, a list of {layer xmin ymin xmax ymax}, vias by name
proc net_shapes {net} {
    set wire [$net getWire]
    set shapes {}
    if {$wire eq "NULL"} { return $shapes }
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set name [expr {$via eq "NULL" ? [[$shape getVia] getName] : [$via getName]}]
        } else {
            set name [[$shape getTechLayer] getName]
        }
        lappend shapes [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    return [lsort $shapes]
}

proc layout_snapshot {} {
    set nets [dict create]
    foreach net [$::block getNets] { dict set nets [$net getName] [net_shapes $net] }
    set cells [dict create]
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    list $nets $cells
}

# Layers that the change may draw on; the rest stay as released
set upper_layers {M5 M6 M7 V5 V6 VIA56 VIA67}
proc is_upper {name} {
    foreach layer {M5 M6 M7} { if {$name eq $layer} { return 1 } }
    return [string match {VIA[56]*} $name]
}

proc distance_to_net {net x y} {
    set best 1e12
    foreach shape [net_shapes $net] {
        lassign $shape layer x0 y0 x1 y1
        if {$layer ni {M2 M3 M4}} continue
        set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
        set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
        set best [expr {min($best, $dx + $dy)}]
    }
    if {$best == 1e12} {
        foreach iterm [$net getITerms] {
            lassign [iterm_xy $iterm] px py
            set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
        }
    }
    return $best
}

set before [layout_snapshot]
set dont_touch_before {}
foreach inst [$block getInsts] { if {[$inst isDoNotTouch]} { lappend dont_touch_before [$inst getName] } }
puts "released layout: [llength [$block getInsts]] cells, [llength $dont_touch_before] marked dont_touch"

# ============================================================================
# Signals of the released netlist
# ============================================================================
# A signal is served by every net of its driver's tree of buffers and
# inverters with the wanted polarity.

proc is_repeater {master} {
    set name [$master getName]
    expr {[string match BUF* $name] || [string match HB* $name] || [string match INV* $name]
          || [string match CKINV* $name]}
}

proc signal_nets {spec} {
    lassign $spec pin polarity
    if {[string match port:* $pin]} {
        set root [[$::block findBTerm [string range $pin 5 end]] getNet]
    } else {
        set root [[find_iterm $pin] getNet]
    }
    set found {}
    set queue [list [list $root 1]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net parity
        if {$parity == $polarity} { lappend found $net }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match $::spare_prefix* [$inst getName]]} continue
            set master [$inst getMaster]
            if {![is_repeater $master]} continue
            set inverting [string match *INV* [$master getName]]
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [list [$out getNet] [expr {$inverting ? !$parity : $parity}]]
                }
            }
        }
    }
    if {![llength $found]} { error "eco: no net of polarity $polarity in the tree of $pin" }
    return $found
}

proc has_upper_shapes {net} {
    foreach shape [net_shapes $net] { if {[is_upper [lindex $shape 0]]} { return 1 } }
    return 0
}

set signal_trees [dict create]
dict for {name spec} $change_signals {
    dict set signal_trees $name [signal_nets $spec]
    set low 0
    foreach net [dict get $signal_trees $name] { if {![has_upper_shapes $net]} { incr low } }
    puts [format "signal %-15s %3d nets, %3d without upper wire" $name [llength [dict get $signal_trees $name]] $low]
}

# ============================================================================
# Clock leaves and scan chains
# ============================================================================

# A leaf serves a new flip-flop only with no clock gate between it and its
# clock port
proc leaf_domain {net} {
    set seen 0
    while {[incr seen] < 64} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return "" }
        set master [[$driver getInst] getMaster]
        if {![is_repeater $master]} { return "" }
        set input ""
        foreach iterm [[$driver getInst] getITerms] { if {[$iterm isInputSignal]} { set input [$iterm getNet] } }
        if {$input eq "" || $input eq "NULL"} { return "" }
        set net $input
    }
    return ""
}

set free_leaves [dict create]
foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} continue
    set domain [leaf_domain $net]
    if {$domain ne ""} { dict lappend free_leaves $domain $net }
}
dict for {domain nets} $free_leaves { puts "clock $domain: [llength $nets] leaves with no gate above" }

set chains [dict create]
set in [open $::env(START_CHAINS)]
while {[gets $in line] >= 0} {
    if {[string trim $line] eq ""} continue
    lassign $line chain position name
    dict lappend chains $chain $name
}
close $in

# Clock port of a chain, through buffers and clock gates
proc clock_root {net} {
    for {set step 0} {$step < 64} {incr step} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[is_repeater [$driver getMaster]]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc chain_domain {members} {
    set inst [$::block findInst [lindex $members 0]]
    if {$inst eq "NULL"} { error "eco: no chain member [lindex $members 0]" }
    clock_root [[$inst findITerm CLK] getNet]
}

set chain_domains [dict create]
dict for {chain members} $chains {
    dict set chain_domains $chain [chain_domain $members]
    puts [format "chain %2d: %5d flip-flops, %s" $chain [llength $members] [dict get $chain_domains $chain]]
}

# ============================================================================
# Clusters
# ============================================================================

proc cluster_of {name} { lindex [split [string range $name [string length $::spare_prefix] end] _] 0 }

set clusters [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $spare_prefix* $name]} continue
    set kind [string map {_ASAP7_75t_R ""} [[$inst getMaster] getName]]
    dict lappend clusters [cluster_of $name] [list $kind $inst]
}

proc cluster_xy {cluster} {
    set sx 0; set sy 0; set count 0
    foreach item [dict get $::clusters $cluster] {
        lassign [inst_xy [lindex $item 1]] x y
        incr sx $x; incr sy $y; incr count
    }
    list [expr {$sx / $count}] [expr {$sy / $count}]
}

# Released pins and signals that each group reaches
set group_needs [dict create]
foreach {name kind group pins} $change_gates {
    dict lappend group_needs $group $kind
}
foreach {name group domain d chain} $change_flops { dict lappend group_needs $group SDFHx1 }

proc group_anchors {group} {
    set anchors {}
    foreach {name kind gate_group pins} $::change_gates {
        if {$gate_group ne $group} continue
        foreach {pin source} $pins {
            if {[dict exists $::signal_trees $source]} { lappend anchors [list signal $source] }
        }
    }
    foreach {cut target} $::change_cuts {
        foreach {gate kind gate_group pins} $::change_gates {
            if {$gate eq $target && $gate_group eq $group} { lappend anchors [list pin [join $cut /]] }
        }
    }
    return $anchors
}

proc anchor_distance {anchor x y} {
    lassign $anchor type what
    if {$type eq "between"} {
        lassign [cluster_xy [dict get $::group_cluster [lindex $what 0]]] x0 y0
        lassign [cluster_xy [dict get $::group_cluster [lindex $what 1]]] x1 y1
        return [expr {abs(($x0 + $x1) / 2 - $x) + abs(($y0 + $y1) / 2 - $y)}]
    }
    if {$type eq "pin"} {
        lassign [iterm_xy [find_iterm $what]] px py
        return [expr {abs($px - $x) + abs($py - $y)}]
    }
    set best 1e12
    foreach net [dict get $::signal_trees $what] { set best [expr {min($best, [distance_to_net $net $x $y])}] }
    return $best
}

# Each group takes the cluster that needs the least wire to what it reads
# and drives, among those with its kinds still free
set taken {}
set group_cluster [dict create]
foreach group [dict keys $group_needs] {
    set anchors [group_anchors $group]
    if {[dict exists $change_relays $group]} { set anchors [list [list between [dict get $change_relays $group]]] }
    set best ""
    dict for {cluster items} $clusters {
        set free [dict create]
        foreach item $items {
            if {[lindex $item 1] ni $taken} { dict lappend free [lindex $item 0] [lindex $item 1] }
        }
        set fits 1
        foreach kind [lsort -unique [dict get $group_needs $group]] {
            set count [llength [lsearch -all [dict get $group_needs $group] $kind]]
            if {![dict exists $free $kind] || [llength [dict get $free $kind]] < $count} { set fits 0 }
        }
        if {!$fits} continue
        lassign [cluster_xy $cluster] x y
        set cost 0
        foreach anchor $anchors { set cost [expr {$cost + [anchor_distance $anchor $x $y]}] }
        if {$best eq "" || $cost < [lindex $best 1]} { set best [list $cluster $cost $free] }
    }
    if {$best eq ""} { error "eco: no cluster holds the spares of group $group" }
    lassign $best cluster cost free
    dict set group_cluster $group $cluster
    puts [format "group %-6s cluster %s, %.1f um of wire to its anchors" $group $cluster [expr {$cost / double($dbu)}]]
    foreach kind [lsort -unique [dict get $group_needs $group]] {
        set count [llength [lsearch -all [dict get $group_needs $group] $kind]]
        set list [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $free $kind]]
        foreach inst [lrange $list 0 [expr {$count - 1}]] { lappend taken $inst }
        dict set group_spares $group $kind [lrange $list 0 [expr {$count - 1}]]
    }
}

proc take_spare {group kind} {
    set list [dict get $::group_spares $group $kind]
    dict set ::group_spares $group $kind [lrange $list 1 end]
    return [lindex $list 0]
}

# ============================================================================
# Timing of the released clock leaves
# ============================================================================

read_spef $::env(START_SPEF)
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# Sinks, worst slew and arrival spread of a leaf at the slow corner
proc leaf_figures {net} {
    set scene [lindex [sta::scenes] 0]
    set slews {}
    set arrivals {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins -quiet [$iterm getName]]
        if {![llength $pin]} continue
        lappend slews [get_property $pin slew_max_rise]
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival ne "INF"} { set arrival [expr {double($arrival)}] }
        if {$arrival ne "" && $arrival ne "INF"} { lappend arrivals $arrival }
    }
    set skew [expr {[llength $arrivals] ? [tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals] : 0}]
    list [llength $slews] [tcl::mathfunc::max {*}$slews] $skew
}

# ============================================================================
# The change
# ============================================================================

# No cell may move, fill included
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "LOCKED"} { $inst setPlacementStatus LOCKED }
}
eco_route_open

set new_nets {}
set cut_nets {}
set tapped_nets {}
set used_spares {}
set left_ties {}
set gate_net [dict create]

proc use_spare {inst} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial]} continue
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[string match $::spare_prefix* [$net getName]]} {
            $net setDoNotTouch 0
            if {$net ni $::left_ties} { lappend ::left_ties $net }
        }
        $iterm disconnect
    }
    lappend ::used_spares $inst
}

proc new_net {name} {
    set net [odb::dbNet_create $::block eco_$name]
    if {$net eq "NULL"} { error "eco: net eco_$name exists" }
    lappend ::new_nets $net
    return $net
}

# Spares of each gate and flip-flop, and their output nets
set gate_spare [dict create]
foreach {name group domain d chain} $change_flops {
    set inst [take_spare $group SDFHx1]
    use_spare $inst
    dict set gate_spare $name $inst
    dict set gate_net ${name}_qn [new_net ${name}_qn]
    [$inst findITerm QN] connect [dict get $gate_net ${name}_qn]
}
foreach {name kind group pins} $change_gates {
    set inst [take_spare $group $kind]
    use_spare $inst
    dict set gate_spare $name $inst
    dict set gate_net $name [new_net $name]
    [$inst findITerm Y] connect [dict get $gate_net $name]
}

# A released net that gains a load is routed again on M2 to M4 with the
# change's own nets. Only nets of a signal's tree that have no wire on M5 or
# above are taken, so that no upper layer changes.
proc tap {net iterm} {
    $iterm connect $net
    if {$net ni $::new_nets && $net ni $::cut_nets && $net ni $::tapped_nets} { lappend ::tapped_nets $net }
}

proc nearest_net {nets inst} {
    lassign [inst_xy $inst] x y
    set best ""
    foreach net $nets {
        if {$net ni $::new_nets && $net ni $::cut_nets && [has_upper_shapes $net]} continue
        set distance [distance_to_net $net $x $y]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance] }
    }
    if {$best eq ""} { error "eco: no net without upper wire among [llength $nets] of a signal's tree" }
    return [lindex $best 0]
}

# Released pins moved to a new gate's output
foreach {cut target} $change_cuts {
    set iterm [find_iterm [join $cut /]]
    set old [$iterm getNet]
    $iterm disconnect
    if {$old ni $cut_nets} { lappend cut_nets $old }
    $iterm connect [dict get $gate_net $target]
}

# Gate inputs: the nearest net of a released signal's tree, or a new net
foreach {name kind group pins} $change_gates {
    set inst [dict get $gate_spare $name]
    foreach {pin source} $pins {
        if {[dict exists $signal_trees $source]} {
            set net [nearest_net [dict get $signal_trees $source] $inst]
        } elseif {[dict exists $gate_net $source]} {
            set net [dict get $gate_net $source]
        } else {
            error "eco: gate $name reads unknown $source"
        }
        tap $net [$inst findITerm $pin]
    }
}

set scan_enable_nets [signal_nets {port:scan_en 1}]

# Flip-flops: clock, data, scan enable, and a link of a chain of their domain
set flop_chain [dict create]
set leaf_before [dict create]
foreach {name group domain d chain_rule} $change_flops {
    set inst [dict get $gate_spare $name]
    set leaf [nearest_net [dict get $free_leaves $domain] $inst]
    if {![dict exists $leaf_before [$leaf getName]]} { dict set leaf_before [$leaf getName] [leaf_figures $leaf] }
    tap $leaf [$inst findITerm CLK]
    tap [dict get $gate_net $d] [$inst findITerm D]
    tap [nearest_net $scan_enable_nets $inst] [$inst findITerm SE]

    set candidates {}
    dict for {chain members} $chains {
        if {[dict get $chain_domains $chain] eq $domain} { lappend candidates $chain }
    }
    switch $chain_rule {
        shortest {
            set candidates [list [lindex [lsort -command {apply {{a b} {
                expr {[llength [dict get $::chains $a]] - [llength [dict get $::chains $b]]}}}} $candidates] 0]]
        }
        other {
            set candidates [lsearch -all -inline -not -exact $candidates [dict get $flop_chain first]]
        }
        only {
            if {[llength $candidates] != 1} { error "eco: $domain has [llength $candidates] chains, not one" }
        }
    }
    lassign [inst_xy $inst] x y
    set best ""
    foreach chain $candidates {
        set members [dict get $chains $chain]
        for {set position 1} {$position < [llength $members]} {incr position} {
            set next [$block findInst [lindex $members $position]]
            if {[string match $spare_prefix* [$next getName]]} continue
            set link [[$next findITerm SI] getNet]
            if {$link in $new_nets || $link in $cut_nets || [has_upper_shapes $link]} continue
            lassign [inst_xy $next] nx ny
            set cost [expr {abs($nx - $x) + abs($ny - $y) + [distance_to_net $link $x $y]}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $chain $position $link $next] }
        }
    }
    if {$best eq ""} { error "eco: no chain link for $name" }
    lassign $best cost chain position link next
    [$next findITerm SI] disconnect
    if {$link ni $cut_nets} { lappend cut_nets $link }
    tap $link [$inst findITerm SI]
    [$next findITerm SI] connect [dict get $gate_net ${name}_qn]
    dict set chains $chain [linsert [dict get $chains $chain] $position [$inst getName]]
    dict set flop_chain $name $chain
    puts [format "flip-flop %-7s %s on %s, chain %d after %s (%d flip-flops)" $name [$inst getName] \
        [$leaf getName] $chain [lindex [dict get $chains $chain] [expr {$position - 1}]] \
        [llength [dict get $chains $chain]]]
}

# Tie nets that the used spares left, and the spares that stay unused
set cut_nets [concat $cut_nets $left_ties]
foreach net $cut_nets { set tapped_nets [lsearch -all -inline -not -exact $tapped_nets $net] }

foreach inst $used_spares {
    if {[$inst isDoNotTouch]} { error "eco: used spare [$inst getName] still dont_touch" }
}
set unused_marked 0
foreach inst [$block getInsts] {
    if {[string match $spare_prefix* [$inst getName]] && $inst ni $used_spares} {
        if {![$inst isDoNotTouch]} { error "eco: unused spare [$inst getName] lost its dont_touch" }
        incr unused_marked
    }
}
puts "spares: [llength $used_spares] used, $unused_marked unused and still dont_touch"
puts "nets: [llength $new_nets] new, [llength $cut_nets] cut, [llength $tapped_nets] tapped"

# ============================================================================
# Route of the new, cut and tapped nets on M2 to M4
# ============================================================================

# The routing layers are set for these nets alone, since a layer range for
# the whole design would route every net with wire above it again
# Every other net is held dont_touch meanwhile, so that the router can not
# move a neighbour's wire to make way
set routed [concat $new_nets $cut_nets $tapped_nets]
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || $net in $routed} continue
    $net setDoNotTouch 1
    lappend held $net
}
puts "route of the change: [eco_route_nets [lmap net $routed { $net getName }] M2-M4]"
foreach net $held { $net setDoNotTouch 0 }
set wiring_faults [eco_wiring_faults]
if {$wiring_faults} { error "eco: $wiring_faults wiring faults after the route" }

# ============================================================================
# What the change touched
# ============================================================================

lassign $before nets_before cells_before
lassign [layout_snapshot] nets_after cells_after

# Cells: none added, removed, moved, turned or resized
set cell_faults 0
dict for {name place} $cells_before {
    if {![dict exists $cells_after $name]} { puts "cell $name removed"; incr cell_faults; continue }
    if {[dict get $cells_after $name] ne $place} { puts "cell $name changed: $place"; incr cell_faults }
}
dict for {name place} $cells_after {
    if {![dict exists $cells_before $name]} { puts "cell $name added"; incr cell_faults }
}

# Area left of rectangle a once rectangle b is taken out
proc subtract {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    if {$bx0 >= $ax1 || $bx1 <= $ax0 || $by0 >= $ay1 || $by1 <= $ay0} { return [list $a] }
    set parts {}
    if {$by0 > $ay0} { lappend parts [list $ax0 $ay0 $ax1 $by0] }
    if {$by1 < $ay1} { lappend parts [list $ax0 $by1 $ax1 $ay1] }
    set y0 [expr {max($ay0, $by0)}]
    set y1 [expr {min($ay1, $by1)}]
    if {$bx0 > $ax0} { lappend parts [list $ax0 $y0 $bx0 $y1] }
    if {$bx1 < $ax1} { lappend parts [list $bx1 $y0 $ax1 $y1] }
    return $parts
}

# A shape of the released net that the new wiring no longer covers
proc uncovered {old new} {
    set lost {}
    foreach shape $old {
        set layer [lindex $shape 0]
        set left [list [lrange $shape 1 4]]
        foreach other $new {
            if {[lindex $other 0] ne $layer} continue
            set next {}
            foreach part $left { lappend next {*}[subtract $part [lrange $other 1 4]] }
            set left $next
            if {![llength $left]} break
        }
        if {[llength $left]} { lappend lost $shape }
    }
    return $lost
}

set touched {}
set upper_faults 0
set tap_faults 0
set out [open $reports/eco_nets.rpt w]
puts $out [format "%-40s %-7s %s" net role "shapes removed and added by layer"]
dict for {name shapes} $nets_after {
    set old [expr {[dict exists $nets_before $name] ? [dict get $nets_before $name] : {}}]
    if {$old eq $shapes} continue
    lappend touched $name
    set net [$block findNet $name]
    set role other
    if {$net in $new_nets} { set role new } elseif {$net in $cut_nets} { set role cut } elseif {$net in $tapped_nets} { set role tapped }
    set layers [dict create]
    foreach shape $old { if {$shape ni $shapes} { dict incr layers "-[lindex $shape 0]" } }
    foreach shape $shapes { if {$shape ni $old} { dict incr layers "+[lindex $shape 0]" } }
    puts $out [format "%-40s %-7s %s" $name $role $layers]
    foreach shape [concat $old $shapes] {
        if {[is_upper [lindex $shape 0]] && (($shape in $old) != ($shape in $shapes))} {
            puts "net $name: upper shape $shape changed"
            incr upper_faults
            break
        }
    }
    if {$role ne "new" && $role ne "cut"} {
        set lost [uncovered $old $shapes]
        if {[llength $lost]} {
            puts "net $name ($role): [llength $lost] released shapes no longer covered, first [lindex $lost 0]"
            incr tap_faults
        }
    }
}
close $out
puts "nets rerouted: [llength $touched]; cells changed: $cell_faults; upper-layer faults: $upper_faults; tapped nets cut back: $tap_faults"
if {$cell_faults || $upper_faults} { error "eco: $cell_faults cell and $upper_faults upper-layer changes" }

# ============================================================================
# Clock leaves and timing after the change
# ============================================================================

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set out [open $reports/eco_leaves.rpt w]
puts $out "Clock leaves that gained a new flip-flop, slow corner, extracted wires"
puts $out [format "%-28s %-7s %6s %10s %10s" leaf when sinks "slew (ps)" "skew (ps)"]
dict for {name figures} $leaf_before {
    foreach {when values} [list released $figures ECO [leaf_figures [$block findNet $name]]] {
        lassign $values sinks slew skew
        puts $out [format "%-28s %-7s %6d %10.1f %10.1f" $name $when $sinks $slew $skew]
    }
}
close $out
report_checks -path_delay max -through [get_nets [lmap net $new_nets { $net getName }]] -group_path_count 5 \
    -fields {slew cap fanout} -digits 1 > $reports/eco_setup_paths.rpt
report_checks -path_delay min -through [get_nets [lmap net $new_nets { $net getName }]] -group_path_count 5 \
    -digits 1 > $reports/eco_hold_paths.rpt

# ============================================================================
# Results
# ============================================================================

write_stage
set out [open $results/scan_chains.txt w]
foreach chain [lsort -integer [dict keys $chains]] {
    set position 0
    foreach name [dict get $chains $chain] { puts $out "$chain $position $name"; incr position }
}
close $out
set out [open $results/dont_touch.txt w]
foreach inst [$block getInsts] { if {[$inst isDoNotTouch]} { puts $out [$inst getName] } }
close $out
set out [open $results/used_spares.txt w]
puts $out "# spare kind cluster gate"
dict for {name inst} $gate_spare {
    puts $out [format "%-28s %-8s %-4s %s" [$inst getName] [string map {_ASAP7_75t_R ""} [[$inst getMaster] getName]] \
        [cluster_of [$inst getName]] $name]
}
close $out

set out [open $results/register_names.txt w]
puts $out "# used spare flip-flop, the patched RTL's register in synthesis"
dict for {name register} $change_registers {
    puts $out "[[dict get $gate_spare $name] getName] $register"
}
close $out

set out [open $reports/eco_edit_summary.rpt w]
puts $out "ECO on the released layout: taken-clear interrupt"
puts $out [format "%-34s %s" "spares used" [llength $used_spares]]
puts $out [format "%-34s %s" "unused spares still dont_touch" $unused_marked]
puts $out [format "%-34s %s" "nets new, cut, tapped" "[llength $new_nets], [llength $cut_nets], [llength $tapped_nets]"]
puts $out [format "%-34s %s" "nets rerouted" [llength $touched]]
puts $out [format "%-34s %s" "cells added, removed, moved" $cell_faults]
puts $out [format "%-34s %s" "upper-layer shapes changed" $upper_faults]
puts $out [format "%-34s %s" "tapped nets routed again" $tap_faults]
close $out
write_summary $reports/eco_timing_summary.rpt "Layout of the ECO, func constraints, extracted wires" $start
