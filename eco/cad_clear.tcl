# ----------------------------------------------------------------------------
# cad_clear.tcl : cadence clear gates added to the release 1.0 layout
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/backend.tcl
set_thread_count $threads
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set start [clock seconds]
source $::env(PATCH_CELLS)

# ============================================================================
# Released layout and its timing
# ============================================================================

read_timing_views route
read_db $::env(START_DB)
source $rc_tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_min_layer-$max_route_layer
read_spef $::env(START_SPEF)
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# The layout is changed and repaired as before fill, as the release's own
# repair round inserts buffers in free sites only. The finish stage fills
# every gap again.
set removed_fill 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        odb::dbInst_destroy $inst
        incr removed_fill
    }
}
puts "ECO: $removed_fill filler cells taken out"

proc fail {message} { error "ECO: $message" }

proc instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { fail "no instance $name in the released layout" }
    return $inst
}

proc pin_net {name pin} {
    set iterm [[instance $name] findITerm $pin]
    if {$iterm eq "NULL"} { fail "$name has no pin $pin" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { fail "$name/$pin is not connected" }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return "NULL"
}

proc is_buffer {inst} {
    return [string match {BUF*} [[$inst getMaster] getName]]
}

# Net of a port after its input buffer
proc buffered_port {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { fail "no port $name" }
    set sinks [[$bterm getNet] getITerms]
    if {[llength $sinks] != 1 || ![is_buffer [[lindex $sinks 0] getInst]]} {
        fail "port $name does not drive one input buffer"
    }
    set buffer [[lindex $sinks 0] getInst]
    foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    fail "input buffer of $name has no output"
}

# Net driven by the first cell above a chain of repair buffers
proc root_net {net} {
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { fail "net [$net getName] has no driver" }
        set inst [$driver getInst]
        if {![is_buffer $inst]} { return $net }
        set net [[$inst findITerm A] getNet]
    }
}

# Pins of every net and places of every cell before the change
proc net_pins {} {
    set pins {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set names [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
        foreach bterm [$net getBTerms] { lappend names [$bterm getName] }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}
set original_pins [net_pins]
global_route -start_incremental

# ============================================================================
# Clock leaves
# ============================================================================
# Each new flip-flop joins the nearest leaf buffer of the core clock tree.
# The per-channel contexts sit under clock gates, so a leaf is taken only if
# nothing but buffers lies between it and the clock port.

proc ungated_leaf {net} {
    set seen [$net getName]
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            set ports [$net getBTerms]
            return [expr {[llength $ports] == 1 && [[lindex $ports 0] getName] eq "core_clk"}]
        }
        set inst [$driver getInst]
        if {![string match {BUF*} [[$inst getMaster] getName]]} { return 0 }
        set net [[$inst findITerm A] getNet]
    }
}

set leaves {}
foreach net [$block getNets] {
    if {![string match {clknet_leaf_*_core_clk} [$net getName]]} continue
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![ungated_leaf $net]} continue
    lassign [$driver getAvgXY] ok x y
    dict set leaves [$net getName] [list $x $y]
}
if {![dict size $leaves]} { fail "no ungated leaf of core_clk" }
puts "ECO: [dict size $leaves] ungated leaves of core_clk"

# Leaf loads from the released extraction, in ps
proc leaf_figures {leaf} {
    set pins [get_pins -of_objects [get_nets $leaf] -filter "direction == input"]
    set slew 0.0
    set early {}
    set late {}
    foreach pin $pins {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
        lappend late [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
    }
    return [list [llength $pins] $slew [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
}
set leaf_before {}
dict for {leaf xy} $leaves { dict set leaf_before $leaf [leaf_figures $leaf] }

# ============================================================================
# Taps
# ============================================================================
# Each input of the gate module is a net of the released layout. Flip-flops
# drive only QN in the kit, and inputs named _n take it as it is.

set flop_names {
    address_held_n        {u_regs.address_held$_SDFF_PP0_ QN}
    data_held_n           {u_regs.data_held$_SDFF_PP0_ QN}
    bvalid_n              {u_regs.s_axil_bvalid$_SDFF_PP0_ QN}
    arready_n             {u_regs.s_axil_arready$_SDFF_PP0_ QN}
    rdata5_d              {u_regs.s_axil_rdata[5]$_DFFE_PP_ D}
    write_pointer_d       {u_loader.u_job_queue.write_pointer[0]$_SDFFE_PP0P_ D}
    write_pointer_n       {u_loader.u_job_queue.write_pointer[0]$_SDFFE_PP0P_ QN}
    field_start_n         {u_stream_in.in_user[1]$_DFFE_PP_ QN}
    engine_pointer_d      {u_loader.u_job_queue.engine_pointer[0]$_SDFFE_PP0P_ D}
    engine_pointer_n      {u_loader.u_job_queue.engine_pointer[0]$_SDFFE_PP0P_ QN}
    blender_pointer_d     {u_loader.u_job_queue.blender_pointer[0]$_SDFFE_PP0P_ D}
    blender_pointer_n     {u_loader.u_job_queue.blender_pointer[0]$_SDFFE_PP0P_ QN}
    job_mode_force0_d     {u_engine.u_search.job_mode_force[0]$_SDFFE_PP0P_ D}
    cad_valid_n           {u_blender.u_comb_sum.cad_valid$_SDFF_PP0_ QN}
    read_valid_n          {u_cadence.read_valid$_SDFF_PP0_ QN}
    change_d              {u_cadence.ev_cadence_change$_SDFF_PP0_ D}
}
# Job descriptor bits 76:75 hold mode_force
foreach entry {0 1} {
    foreach bit {0 1} index {75 76} {
        dict set flop_names "entry${entry}_mode_force_n\[$bit\]" \
            [list "u_loader.u_job_queue.entries\[$entry\]\[$index\]\$_DFFE_PP_" QN]
    }
}
for {set bit 0} {$bit < 16} {incr bit} {
    dict set flop_names "write_data_n\[$bit\]" [list "u_regs.write_data\[$bit\]\$_DFFE_PP_" QN]
}
for {set bit 0} {$bit < 10} {incr bit} {
    dict set flop_names "write_address_n\[$bit\]" [list "u_regs.write_address\[$bit\]\$_DFFE_PP_" QN]
}
foreach bit {0 1} {
    dict set flop_names "write_strobe_n\[$bit\]" [list "u_regs.write_strobe\[$bit\]\$_DFFE_PP_" QN]
}
for {set bit 0} {$bit < 4} {incr bit} {
    dict set flop_names "dest_n\[$bit\]" [list "u_stream_in.in_dest\[$bit\]\$_DFFE_PP_" QN]
    dict set flop_names "channel_n\[$bit\]" [list "u_cadence.channel\[$bit\]\$_DFFE_PP_" QN]
}
for {set bit 0} {$bit < 6} {incr bit} {
    dict set flop_names "block_row_n\[$bit\]" [list "u_blender.u_line_order.block_row\[$bit\]\$_SDFFE_PP0P_" QN]
}
foreach bit {0 1} {
    dict set flop_names "block_column_n\[$bit\]" [list "u_blender.u_line_order.block_column\[$bit\]\$_SDFFE_PP0P_" QN]
}
# Channel state bits: lock32 is bit 11 and lock22 bit 10
for {set channel 0} {$channel < 16} {incr channel} {
    set state "u_cadence.g_context\[$channel\].context_state"
    dict set flop_names "lock32_n\[$channel\]" [list "$state\[11\]\$_SDFF_PP0_" QN]
    dict set flop_names "lock22_n\[$channel\]" [list "$state\[10\]\$_SDFF_PP0_" QN]
}

set taps {}
dict for {port place} $flop_names {
    dict set taps $port [pin_net {*}$place]
}
dict set taps core_reset [pin_net u_core_reset.u_logic_select Y]
dict set taps arvalid [buffered_port s_axil_arvalid]
for {set bit 0} {$bit < 10} {incr bit} {
    dict set taps "araddr\[$bit\]" [buffered_port "s_axil_araddr\[[expr {$bit + 2}]\]"]
}

# ============================================================================
# New flip-flops
# ============================================================================
# Names as synthesis gives them from the release 1.1 RTL, so that the
# comparison pairs them by name.

set flop_master [$db findMaster SDFHx1_ASAP7_75t_R]
set new_flops {}
for {set channel 0} {$channel < 16} {incr channel} {
    lappend new_flops [list "u_loader.cad_clear_held\[$channel\]\$_SDFF_PP0_" "held_n\[$channel\]" "held_d\[$channel\]"]
}
foreach entry {0 1} {
    lappend new_flops [list "u_loader.u_job_queue.clear_entries\[$entry\]\$_SDFFE_PP0P_" \
        "clear_entry_n\[$entry\]" "clear_entry_d\[$entry\]"]
}
lappend new_flops [list {u_blender.u_line_order.job_cad_clear$_DFFE_PP_} job_clear_n job_clear_d]
lappend new_flops [list {u_cadence.clear$_DFFE_PP_} clear_n clear_d]

# The database keeps the brackets of an instance name escaped, as in the
# released names; the chain file writes them plain
set new_flops [lmap flop $new_flops { lreplace $flop 0 0 [string map {[ \\[ ] \\]} [lindex $flop 0]] }]

set added {}
set new_nets {}
proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} { fail "net $name exists already" }
    set net [odb::dbNet_create $::block $name]
    lappend ::new_nets $net
    return $net
}
proc new_inst {master name} {
    set lib_cell [$::db findMaster $master]
    if {$lib_cell eq "NULL"} { fail "no cell $master" }
    if {[$::block findInst $name] ne "NULL"} { fail "instance $name exists already" }
    set inst [odb::dbInst_create $::block $lib_cell $name]
    lappend ::added $inst
    return $inst
}

foreach flop $new_flops {
    lassign $flop name output input
    set inst [new_inst SDFHx1_ASAP7_75t_R $name]
    set net [new_net "eco_[regsub -all {[^A-Za-z0-9]} $output _]"]
    [$inst findITerm QN] connect $net
    dict set taps $output $net
}

# ============================================================================
# Nets to split
# ============================================================================
# A gate output that replaces a net takes the net over, with its sinks and
# wires, and the old driver moves to a new net that feeds the gate.

set replaced {}
proc take_over {input output net} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { fail "net [$net getName] has no driver" }
    set feed [new_net "eco_[regsub -all {[^A-Za-z0-9]} $input _]"]
    $driver disconnect
    $driver connect $feed
    dict set ::taps $input $feed
    dict set ::replaced $output $net
}

# Shared next state of the channel contexts, at the driver above the
# repair buffers, common to all sixteen channels
for {set bit 0} {$bit < 22} {incr bit} {
    set roots {}
    for {set channel 0} {$channel < 16} {incr channel} {
        set net [pin_net "u_cadence.g_context\[$channel\].context_state\[$bit\]\$_SDFF_PP0_" D]
        lappend roots [root_net $net]
    }
    set roots [lsort -unique $roots]
    if {[llength $roots] != 1} { fail "state bit $bit has [llength $roots] next-state drivers" }
    take_over "state_d\[$bit\]" "state_d_new\[$bit\]" [lindex $roots 0]
}

# Enables of the state clock gates and the single D pins
proc split_pin {port input inst_name pin} {
    set iterm [[instance $inst_name] findITerm $pin]
    set old [$iterm getNet]
    if {$old eq "NULL"} { fail "$inst_name/$pin is not connected" }
    set net [new_net "eco_[regsub -all {[^A-Za-z0-9]} $port _]"]
    $iterm disconnect
    $iterm connect $net
    if {$input ne ""} { dict set ::taps $input $old }
    dict set ::replaced $port $net
}
for {set channel 0} {$channel < 16} {incr channel} {
    split_pin "state_enable_new\[$channel\]" "state_enable\[$channel\]" \
        "u_cadence.g_context\[$channel\].u_state_gate.u_icg" ENA
}
split_pin change_d_new "" {u_cadence.ev_cadence_change$_SDFF_PP0_} D
split_pin rdata5_d_new "" {u_regs.s_axil_rdata[5]$_DFFE_PP_} D
split_pin job_mode_force0_d_new "" {u_engine.u_search.job_mode_force[0]$_SDFFE_PP0P_} D
foreach flop $new_flops {
    lassign $flop name output input
    set net [new_net "eco_[regsub -all {[^A-Za-z0-9]} $input _]"]
    [[instance $name] findITerm D] connect $net
    dict set replaced $input $net
}

# These taps were read before their pins moved
foreach port {change_d rdata5_d job_mode_force0_d} {
    if {![dict exists $taps $port]} { fail "tap $port missing" }
}

# ============================================================================
# Gates
# ============================================================================

set missing {}
foreach port $patch_inputs {
    if {![dict exists $taps $port]} { lappend missing $port }
}
foreach port $patch_outputs {
    if {![dict exists $replaced $port]} { lappend missing $port }
}
if {[llength $missing]} { fail "module ports without a net: $missing" }

foreach cell $patch_cells {
    lassign $cell name master pins
    set inst [new_inst $master "eco_cad_clear_$name"]
    foreach {pin port} $pins {
        if {[dict exists $taps $port]} {
            set net [dict get $taps $port]
        } elseif {[dict exists $replaced $port]} {
            set net [dict get $replaced $port]
        } else {
            set net_name "eco_cad_clear_net[regsub -all {[^A-Za-z0-9]} $port _]"
            set net [$block findNet $net_name]
            if {$net eq "NULL"} { set net [new_net $net_name] }
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { fail "$master has no pin $pin" }
        $iterm connect $net
    }
}


# ============================================================================
# Places
# ============================================================================
# Each new cell goes to the centre of the pins that it connects, found by
# averaging from the released pins inwards.

proc pin_xy {iterm} {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "NONE"} { return {} }
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        set box [$inst getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
    }
    return [list $x $y]
}

set flop_names_new [lmap flop $new_flops { lindex $flop 0 }]
set places {}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $added {
        set sum_x 0.0; set sum_y 0.0; set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
            if {[llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                if {[dict exists $places [$other_inst getName]]} {
                    lassign [dict get $places [$other_inst getName]] x y
                } else {
                    set xy [pin_xy $other]
                    if {![llength $xy]} continue
                    lassign $xy x y
                }
                set sum_x [expr {$sum_x + $x}]; set sum_y [expr {$sum_y + $y}]; incr count
            }
        }
        if {$count} { dict set places [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
    }
}
foreach inst $added {
    if {![dict exists $places [$inst getName]]} { fail "no place found for [$inst getName]" }
}

# ============================================================================
# Clock and scan of the new flip-flops
# ============================================================================

proc distance {a b} {
    lassign $a ax ay; lassign $b bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# Chains of the released layout, position by position
set chains {}
set chain_of {}
set handle [open $::env(START_CHAINS)]
while {[gets $handle line] >= 0} {
    if {[string trim $line] eq ""} continue
    lassign $line chain position name
    dict lappend chains $chain $name
    dict set chain_of $name $chain
}
close $handle
set core_chains {}
foreach chain [lsort -integer [dict keys $chains]] {
    set first [instance [lindex [dict get $chains $chain] 0]]
    if {![string match *axil* [[[$first findITerm CLK] getNet] getName]]} { lappend core_chains $chain }
}
puts "ECO: core clock chains $core_chains"

set leaf_report {}
set stitch_report {}
foreach flop $new_flops {
    set name [lindex $flop 0]
    set inst [instance $name]
    set here [dict get $places $name]

    # Nearest ungated leaf
    set best ""
    dict for {leaf xy} $leaves {
        set gap [distance $here $xy]
        if {$best eq "" || $gap < $best_gap} { set best $leaf; set best_gap $gap }
    }
    [$inst findITerm CLK] connect [$block findNet $best]
    dict lappend leaf_report $best $name

    # Shortest core chain, then the member nearest to the new flip-flop
    set shortest [tcl::mathfunc::min {*}[lmap chain $core_chains { llength [dict get $chains $chain] }]]
    set best_member ""
    foreach chain $core_chains {
        set members [dict get $chains $chain]
        if {[llength $members] != $shortest} continue
        set index 0
        foreach member $members {
            if {$index < [llength $members] - 1} {
                if {[dict exists $places $member]} {
                    set xy [dict get $places $member]
                } else {
                    set xy [pin_xy [[instance $member] findITerm QN]]
                }
                set gap [distance $here $xy]
                if {$best_member eq "" || $gap < $best_member_gap} {
                    set best_member $member; set best_member_gap $gap; set best_chain $chain; set best_index $index
                }
            }
            incr index
        }
    }
    set members [dict get $chains $best_chain]
    set next [instance [lindex $members [expr {$best_index + 1}]]]
    set previous [instance $best_member]
    # The link may pass buffers and inverters, some shared with the
    # function. The new flip-flop takes the link at the last shared net, so
    # that only cells of the scan path move behind it.
    set link [[$previous findITerm QN] getNet]
    set sink [$next findITerm SI]
    set cut ""
    while 1 {
        set net [$sink getNet]
        if {$cut eq "" && ($net eq $link || [llength [$net getITerms]] > 2 || [llength [$net getBTerms]])} {
            set cut $sink
        }
        if {$net eq $link} break
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![string match {BUF*} [[[$driver getInst] getMaster] getName]]
                && ![string match {INV*} [[[$driver getInst] getMaster] getName]]} {
            fail "chain $best_chain is not linked at $best_member"
        }
        set sink [[$driver getInst] findITerm A]
    }
    set feed [$cut getNet]
    $cut disconnect
    $cut connect [[$inst findITerm QN] getNet]
    [$inst findITerm SI] connect $feed
    [$inst findITerm SE] connect [[$previous findITerm SE] getNet]
    dict set chains $best_chain [linsert $members [expr {$best_index + 1}] $name]
    lappend stitch_report [list $name $best_chain [expr {$best_index + 1}] $best_member]
}

# Chain file of the changed layout
set handle [open $results/scan_chains.txt w]
foreach chain [lsort -integer [dict keys $chains]] {
    set position 0
    foreach name [dict get $chains $chain] {
        puts $handle "$chain $position [string map {\\[ [ \\] ]} $name]"
        incr position
    }
}
close $handle
set lengths [lmap chain $core_chains { llength [dict get $chains $chain] }]
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
puts "ECO: core chain lengths $lengths"
if {$spread > 1} { fail "core chains differ by $spread flip-flops" }

# ============================================================================
# Legal places in free sites
# ============================================================================
# Every released cell stays where it is; the new cells take the nearest free
# sites.

foreach inst $added {
    lassign [dict get $places [$inst getName]] x y
    $inst setOrient R0
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {$inst ni $added && $status in {PLACED FIRM}} {
        $inst setPlacementStatus LOCKED
        lappend locked [list $inst $status]
    }
}
detailed_placement
foreach entry $locked { [lindex $entry 0] setPlacementStatus [lindex $entry 1] }
global_connect
check_placement -verbose

set moved 0
set worst_move 0
foreach inst $added {
    lassign [$inst getLocation] x y
    lassign [dict get $places [$inst getName]] tx ty
    set move [expr {(abs($x - $tx) + abs($y - $ty)) / double($dbu)}]
    if {$move > $worst_move} { set worst_move $move }
}
puts [format "ECO: largest move from the centre of a new cell's pins %.2f um" $worst_move]

# ============================================================================
# Route of the changed nets
# ============================================================================

set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set names [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    foreach bterm [$net getBTerms] { lappend names [$bterm getName] }
    if {![dict exists $original_pins $name] || [dict get $original_pins $name] ne [lsort $names]} {
        dict set rerouted $name 1
    }
}
foreach name [dict keys $rerouted] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [llength $added] new cells, [dict size $rerouted] nets to route"
global_route -end_incremental
detailed_route -output_drc $reports/eco_edit_drc.rpt -verbose 1
global_connect
check_placement -verbose

set markers 0
if {[file exists $reports/eco_edit_drc.rpt]} {
    set handle [open $reports/eco_edit_drc.rpt]
    foreach line [split [read $handle] \n] {
        if {[string match "violation type:*" [string trim $line]]} { incr markers }
    }
    close $handle
}
puts "router markers left: $markers"

# ============================================================================
# Results
# ============================================================================

write_stage
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/$design.spef
read_spef $results/$design.spef
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

set out [open $reports/eco_edit_summary.rpt w]
puts $out "Cadence clear ECO on the released layout"
puts $out "  new cells [llength $added] ([llength $new_flops] flip-flops), filler cells taken out $removed_fill"
puts $out "  nets routed again or new [dict size $rerouted], router markers $markers"
puts $out [format "  largest move from the centre of a new cell's pins %.2f um" $worst_move]
puts $out "Scan: new flip-flop, chain, position, after"
foreach row $stitch_report { puts $out "  [join $row {  }]" }
puts $out "  core chain lengths $lengths"
puts $out "Clock leaves (ps): leaf, new sinks, then sinks, worst slew, late arrival min-max, early arrival min-max"
dict for {leaf names} $leaf_report {
    puts $out "  $leaf: [join $names {, }]"
    puts $out [format "    before  %3d sinks  slew %6.1f  late %6.1f-%6.1f  early %6.1f-%6.1f" {*}[dict get $leaf_before $leaf]]
    puts $out [format "    after   %3d sinks  slew %6.1f  late %6.1f-%6.1f  early %6.1f-%6.1f" {*}[leaf_figures $leaf]]
}
puts $out "  stage run time [expr {[clock seconds] - $start}] s"
close $out
if {$markers > 0} { fail "router markers left, see $reports/eco_edit_drc.rpt" }
