# ==============================================================================
# scan_reorder.tcl -- order the scan chains by clock tree leaf
# ==============================================================================

set block [ord::get_db_block]

if {[info exists ::env(SCAN_CHAINS)]} {
    set chain_file $::env(SCAN_CHAINS)
} else {
    set chain_file build/mcdi/scan_chains.txt
}

# ------------------------------------------------------------------------------
# Net helpers
# ------------------------------------------------------------------------------
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    return ""
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend loads $bterm }
    }
    return $loads
}

proc is_buffer {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

# The clock port behind a net, through buffers, inverters and clock gates
proc clock_port {net} {
    global clock_port_of
    set key [$net getName]
    if {[info exists clock_port_of($key)]} { return $clock_port_of($key) }
    set driver [net_driver $net]
    if {$driver eq ""} { error "scan_reorder: clock net $key has no driver" }
    if {[string match *dbBTerm* $driver]} {
        set port [$driver getName]
    } else {
        set inst  [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL" && [is_buffer $inst]} { set input [$inst findITerm A] }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            error "scan_reorder: clock net $key comes from [$inst getName], which is no buffer or clock gate"
        }
        set port [clock_port [$input getNet]]
    }
    set clock_port_of($key) $port
    return $port
}

# The one flip-flop D pin that a net reaches through buffers alone, or ""
proc single_register_sink {net} {
    set loads [net_loads $net]
    if {[llength $loads] != 1 || [string match *dbBTerm* [lindex $loads 0]]} { return "" }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "D" && [string match SDFH* [[$inst getMaster] getName]]} { return $inst }
    if {![is_buffer $inst]} { return "" }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { return "" }
    return [single_register_sink [$output getNet]]
}

# The cell or port that drives a net through buffers and inverters, or ""
proc data_source {net} {
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    if {[string match *dbBTerm* $driver]} { return $driver }
    set inst [$driver getInst]
    if {[is_buffer $inst]} {
        set input [$inst findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} { return [data_source [$input getNet]] }
        return ""
    }
    return $inst
}

proc source_name {source} {
    if {$source eq ""} { return "nothing" }
    if {[string match *dbBTerm* $source]} { return "port [$source getName]" }
    return [plain_name $source]
}

# Removes the buffers and inverters left without load on a net, towards
# its source
proc remove_unloaded_buffers {net_name} {
    set block [ord::get_db_block]
    set removed 0
    while {1} {
        set net [$block findNet $net_name]
        if {$net eq "NULL" || [llength [net_loads $net]]} break
        set driver [net_driver $net]
        if {$driver eq "" || [string match *dbBTerm* $driver] || ![is_buffer [$driver getInst]]} break
        set inst  [$driver getInst]
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
        incr removed
        if {$input eq "NULL"} break
        set net_name [$input getName]
    }
    return $removed
}

proc hop_length {from to} {
    expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}
}

proc clock_leaf {inst} {
    [[$inst findITerm CLK] getNet] getName
}

proc leaf_changes {order} {
    set changes 0
    set previous ""
    foreach inst $order {
        set leaf [clock_leaf $inst]
        if {$previous ne "" && $leaf ne $previous} { incr changes }
        set previous $leaf
    }
    return $changes
}

proc chain_length {order} {
    set length 0
    set here [[lindex $order 0] getLocation]
    foreach inst $order {
        set there [$inst getLocation]
        incr length [hop_length $here $there]
        set here $there
    }
    return $length
}

# Every scan input must come from the port or the flip-flop before it, and
# scan_out from the last flip-flop.
proc check_chain {index order} {
    set block [ord::get_db_block]
    set faults {}
    set expected "port scan_in\[$index\]"
    foreach inst $order {
        set net [[$inst findITerm SI] getNet]
        set found [expr {$net eq "NULL" ? "nothing" : [source_name [data_source $net]]}]
        if {$found ne $expected} { lappend faults "SI of [plain_name $inst] from $found, not $expected" }
        set expected [plain_name $inst]
    }
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set found [expr {$net eq "NULL" ? "nothing" : [source_name [data_source $net]]}]
    if {$found ne $expected} { lappend faults "scan_out\[$index\] from $found, not $expected" }
    return $faults
}

# The input pin where the scan output path leaves the last flip-flop's
# logic: the repair may have replaced the stitched output buffer, or fed
# it from an inverter that also drives functional loads. Past this pin the
# path up to the port drives nothing else.
proc scan_out_entry {index} {
    set block [ord::get_db_block]
    set load [$block findBTerm "scan_out\[$index\]"]
    set net  [$load getNet]
    if {[llength [net_loads $net]] > 1} { error "scan_reorder: the net of scan_out\[$index\] has other loads" }
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "" || [string match *dbBTerm* $driver]} { error "scan_reorder: scan_out\[$index\] is not driven by a cell" }
        set inst [$driver getInst]
        if {![is_buffer $inst]} { return $load }
        set load [$inst findITerm A]
        set net  [$load getNet]
        if {[llength [net_loads $net]] > 1} { return $load }
    }
}

# ------------------------------------------------------------------------------
# Chains as wired
# ------------------------------------------------------------------------------
# The order is traced in the netlist from each scan_in port, since the
# chain file may already hold the order of an earlier run of this stage.
# The file must still place every flip-flop in the same chain.
set flop_named {}
set domain_of {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match ${::spare_prefix}* [$inst getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] eq "NULL"} { error "scan_reorder: [$inst getName] has no clock" }
    dict set flop_named [plain_name $inst] $inst
    dict set domain_of [plain_name $inst] [clock_port [$clock_pin getNet]]
}

set heads {}
set successor {}
dict for {name inst} $flop_named {
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} { error "scan_reorder: $name has no scan input" }
    set source [data_source $net]
    if {$source ne "" && [string match *dbBTerm* $source]} {
        if {![regexp {^scan_in\[(\d+)\]$} [$source getName] -> index]} {
            error "scan_reorder: SI of $name comes from port [$source getName]"
        }
        if {[dict exists $heads $index]} { error "scan_reorder: scan_in\[$index\] drives two scan inputs" }
        dict set heads $index $inst
        continue
    }
    set source_flop [source_name $source]
    if {![dict exists $flop_named $source_flop]} { error "scan_reorder: SI of $name comes from $source_flop" }
    if {[dict exists $successor $source_flop]} { error "scan_reorder: $source_flop drives two scan inputs" }
    dict set successor $source_flop $inst
}

set chains {}
set listed {}
foreach index [lsort -integer [dict keys $heads]] {
    set order {}
    set inst [dict get $heads $index]
    while {1} {
        set name [plain_name $inst]
        if {[dict exists $listed $name]} { error "scan_reorder: chain $index runs into a loop at $name" }
        dict set listed $name $index
        lappend order $inst
        if {![dict exists $successor $name]} break
        set inst [dict get $successor $name]
    }
    set domains [lsort -unique [lmap inst $order { dict get $domain_of [plain_name $inst] }]]
    if {[llength $domains] != 1} { error "scan_reorder: chain $index spans the clock domains $domains" }
    set faults [check_chain $index $order]
    if {[llength $faults]} { error "scan_reorder: chain $index: [lindex $faults 0]" }
    dict set chains $index [list [lindex $domains 0] $order]
}
if {[dict size $listed] != [dict size $flop_named]} {
    error "scan_reorder: [expr {[dict size $flop_named] - [dict size $listed]}] scan flip-flops lie on no chain from scan_in"
}

set channel [open $chain_file]
set number 0
set filed {}
foreach line [split [read $channel] \n] {
    incr number
    if {[string trim $line] eq ""} continue
    set fields [split [string trim $line] " "]
    lassign $fields index position name
    if {[llength $fields] != 3 || ![string is digit -strict $index] || ![string is digit -strict $position]} {
        error "scan_reorder: $chain_file:$number: expected 'CHAIN POSITION INSTANCE', read '$line'"
    }
    if {[dict exists $filed $name]} { error "scan_reorder: $chain_file:$number: $name given twice" }
    dict set filed $name $index
}
close $channel
set moved [lmap name [dict keys $listed] {
    expr {[dict exists $filed $name] && [dict get $filed $name] == [dict get $listed $name] ? [continue] : $name}
}]
if {[llength $moved] || [dict size $filed] != [dict size $listed]} {
    error "scan_reorder: $chain_file and the netlist differ in the chains of [llength $moved] flip-flops\
        ([dict size $filed] listed, [dict size $listed] wired), first: [lindex $moved 0]"
}

# ------------------------------------------------------------------------------
# Synchronizer stages
# ------------------------------------------------------------------------------
# As at stitching, a flip-flop that samples another domain and feeds one
# flip-flop of its own stays directly ahead of it.
set follower {}
dict for {name inst} $flop_named {
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL"} continue
    set source [data_source $data]
    if {$source eq "" || [string match *dbBTerm* $source]} continue
    set source_flop [plain_name $source]
    set domain [dict get $domain_of $name]
    if {![dict exists $domain_of $source_flop] || [dict get $domain_of $source_flop] eq $domain} continue
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} continue
    set next [single_register_sink $output]
    if {$next eq ""} continue
    set next_name [plain_name $next]
    if {[dict get $domain_of $next_name] ne $domain} continue
    if {[dict get $listed $next_name] != [dict get $listed $name]} {
        puts "scan_reorder: synchronizer $name and $next_name lie in different chains and are kept apart"
        continue
    }
    dict set follower $name $next
}
set followed {}
dict for {name next} $follower { dict set followed [plain_name $next] 1 }

# ------------------------------------------------------------------------------
# Order by leaf
# ------------------------------------------------------------------------------
# An open path from start to end through the points, by nearest neighbour
# and then 2-opt; returns the point indices in path order.
proc path_order {points start end} {
    set count [llength $points]
    if {$count < 2} { return [lsort -integer [lsearch -all $points *]] }

    set remaining [lsearch -all $points *]
    set here $start
    set path {}
    while {[llength $remaining]} {
        set best 0
        set best_distance ""
        set slot 0
        foreach index $remaining {
            set distance [hop_length $here [lindex $points $index]]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $slot
                set best_distance $distance
            }
            incr slot
        }
        set index [lindex $remaining $best]
        set remaining [lreplace $remaining $best $best]
        lappend path $index
        set here [lindex $points $index]
    }

    set tour [list $start {*}[lmap index $path { lindex $points $index }] $end]
    set last [expr {$count + 1}]
    for {set pass 0} {$pass < 20} {incr pass} {
        set improved 0
        for {set i 0} {$i < $count} {incr i} {
            set a [lindex $tour $i]
            set b [lindex $tour [expr {$i + 1}]]
            set ab [hop_length $a $b]
            for {set j [expr {$i + 2}]} {$j < $last} {incr j} {
                set c [lindex $tour $j]
                set d [lindex $tour [expr {$j + 1}]]
                if {[hop_length $a $c] + [hop_length $b $d] < $ab + [hop_length $c $d]} {
                    set tour [lreplace $tour [expr {$i + 1}] $j {*}[lreverse [lrange $tour [expr {$i + 1}] $j]]]
                    set path [lreplace $path $i [expr {$j - 1}] {*}[lreverse [lrange $path $i [expr {$j - 1}]]]]
                    set b  [lindex $tour [expr {$i + 1}]]
                    set ab [hop_length $a $b]
                    set improved 1
                }
            }
        }
        if {!$improved} break
    }
    return $path
}

proc centre {locations} {
    set x 0
    set y 0
    foreach location $locations {
        incr x [lindex $location 0]
        incr y [lindex $location 1]
    }
    list [expr {$x / [llength $locations]}] [expr {$y / [llength $locations]}]
}

# A unit is one flip-flop, or a synchronizer's first stage with the stages
# that must follow it. Units are grouped by the leaf net at their first
# clock pin. The groups are visited in a short path between the ends of
# the scan path, and the units of each group in a short path from where
# the last group was left towards the centre of the next.
proc leaf_order {order follower followed start end} {
    set groups {}
    foreach inst $order {
        if {[dict exists $followed [plain_name $inst]]} continue
        set unit [list $inst]
        while {[dict exists $follower [plain_name [lindex $unit end]]]} {
            set next [dict get $follower [plain_name [lindex $unit end]]]
            if {$next in $unit} break
            lappend unit $next
        }
        dict lappend groups [clock_leaf $inst] $unit
    }

    set members [dict values $groups]
    set centres [lmap units $members { centre [lmap unit $units { [lindex $unit 0] getLocation }] }]
    set group_path [path_order $centres $start $end]

    set result {}
    set here $start
    foreach group $group_path next [lrange $group_path 1 end] {
        set units [lindex $members $group]
        set towards [expr {$next eq "" ? $end : [lindex $centres $next]}]
        foreach index [path_order [lmap unit $units { [lindex $unit 0] getLocation }] $here $towards] {
            lappend result {*}[lindex $units $index]
        }
        set here [[lindex $result end] getLocation]
    }
    return $result
}

# ------------------------------------------------------------------------------
# Restitch
# ------------------------------------------------------------------------------
# Each scan input is tied straight to the QN of the flip-flop before it, as
# at stitching. The chain head keeps the net that the scan_in port buffer
# drives, and the scan output path is taken over by the new last flip-flop.
set stale_nets {}
set summary {}
foreach index [dict keys $chains] {
    lassign [dict get $chains $index] domain old_order
    set head  [[[lindex $old_order 0] findITerm SI] getNet]
    set entry [scan_out_entry $index]
    set path_start [[lindex $old_order 0] getLocation]
    set driver [net_driver $head]
    if {$driver ne "" && [string match *dbITerm* $driver]} { set path_start [[$driver getInst] getLocation] }
    set path_end [[lindex $old_order end] getLocation]
    if {[string match *dbITerm* $entry]} { set path_end [[$entry getInst] getLocation] }
    set new_order [leaf_order $old_order $follower $followed $path_start $path_end]
    if {[lsort [lmap inst $new_order { plain_name $inst }]] ne [lsort [lmap inst $old_order { plain_name $inst }]]} {
        error "scan_reorder: chain $index lost or gained flip-flops in the new order"
    }

    set previous $head
    foreach inst $new_order {
        set scan_input [$inst findITerm SI]
        set net [$scan_input getNet]
        if {$net ne $previous} {
            lappend stale_nets [$net getName]
            $scan_input disconnect
            $scan_input connect $previous
        }
        set previous [[$inst findITerm QN] getNet]
    }
    if {[$entry getNet] ne $previous} {
        lappend stale_nets [[$entry getNet] getName]
        $entry disconnect
        $entry connect $previous
    }

    dict set chains $index [list $domain $new_order]
    dict set summary $index [list $domain [llength $new_order] \
        [llength [lsort -unique [lmap inst $new_order { clock_leaf $inst }]]] \
        [leaf_changes $old_order] [leaf_changes $new_order] \
        [chain_length $old_order] [chain_length $new_order]]
}

set removed 0
foreach net_name [lsort -unique $stale_nets] {
    incr removed [remove_unloaded_buffers $net_name]
}

# ------------------------------------------------------------------------------
# Checks and report
# ------------------------------------------------------------------------------
set chain_lines {}
dict for {index entry} $chains {
    set order [lindex $entry 1]
    set faults [check_chain $index $order]
    if {[llength $faults]} {
        error "scan_reorder: chain $index broken in [llength $faults] places after reordering, first: [lindex $faults 0]"
    }
    set position 0
    foreach inst $order {
        set name [plain_name $inst]
        if {[dict exists $follower $name] && ($inst eq [lindex $order end]
                || [lindex $order [expr {$position + 1}]] ne [dict get $follower $name])} {
            error "scan_reorder: synchronizer first stage $name not followed by its second stage"
        }
        lappend chain_lines "$index $position $name"
        incr position
    }
}

set channel [open $chain_file w]
puts $channel [join [lsort -dictionary $chain_lines] \n]
close $channel

set units_per_micron [$block getDbUnitsPerMicron]
set totals {0 0 0 0}
puts "scan_reorder: chain domain    flip-flops leaves  leaf changes before after  length um before after"
dict for {index entry} $summary {
    lassign $entry domain length leaves changes_before changes_after length_before length_after
    puts [format "scan_reorder: %5d %-9s %10d %6d %20d %5d %16.0f %5.0f" $index $domain $length $leaves \
        $changes_before $changes_after \
        [expr {double($length_before) / $units_per_micron}] [expr {double($length_after) / $units_per_micron}]]
    lset totals 0 [expr {[lindex $totals 0] + $changes_before}]
    lset totals 1 [expr {[lindex $totals 1] + $changes_after}]
    lset totals 2 [expr {[lindex $totals 2] + $length_before}]
    lset totals 3 [expr {[lindex $totals 3] + $length_after}]
}
puts [format "scan_reorder: %d hops change leaf, %d before; %.0f um between stages, %.0f um before" \
    [lindex $totals 1] [lindex $totals 0] \
    [expr {double([lindex $totals 3]) / $units_per_micron}] [expr {double([lindex $totals 2]) / $units_per_micron}]]
puts "scan_reorder: [dict size $follower] synchronizer first stages kept ahead of their second stage"
puts "scan_reorder: $removed buffers and inverters removed from former scan paths"
puts "scan_reorder: chain order written to $chain_file"
