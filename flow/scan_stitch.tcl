# ==============================================================================
# scan_stitch.tcl -- stitch the scan chains by placement
# ==============================================================================
# The chain order is written to scan_chains.txt (SCAN_CHAINS in the
# environment, else build/mcdi/scan_chains.txt), one line per flip-flop in
# shift order, fields separated by one space:
#
#   CHAIN POSITION INSTANCE
#
# CHAIN is the index i of scan_in[i] and scan_out[i]. POSITION counts from 0
# at the flip-flop whose SI is driven by scan_in[i]; the QN of the last
# position drives scan_out[i] through a buffer. INSTANCE is the name as the
# netlist and timer give it, without the backslashes that DEF puts before
# brackets (dest_q[0]$_SDFF_PP0_ for dest_q\[0\]$_SDFF_PP0_).

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_chain_count [expr {[info exists ::scan_chain_count] ? $::scan_chain_count : 16}]
if {[info exists ::env(SCAN_CHAINS)]} {
    set chain_file $::env(SCAN_CHAINS)
} else {
    set chain_file build/mcdi/scan_chains.txt
}
set scan_out_buffer BUFx2_ASAP7_75t_R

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

# The clock port behind a net, through buffers, inverters and clock gates
proc clock_port {net} {
    global clock_port_of
    set key [$net getName]
    if {[info exists clock_port_of($key)]} { return $clock_port_of($key) }
    set driver [net_driver $net]
    if {$driver eq ""} { error "scan_stitch: clock net $key has no driver" }
    if {[string match *dbBTerm* $driver]} {
        set port [$driver getName]
    } else {
        set inst  [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL" && [is_buffer $inst]} { set input [$inst findITerm A] }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            error "scan_stitch: clock net $key comes from [$inst getName], which is no buffer or clock gate"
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

# The flip-flop that drives a net through buffers, or ""
proc data_source {net} {
    set driver [net_driver $net]
    if {$driver eq "" || [string match *dbBTerm* $driver]} { return "" }
    set inst [$driver getInst]
    if {[is_buffer $inst]} {
        set input [$inst findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} { return [data_source [$input getNet]] }
        return ""
    }
    return $inst
}

# Removes a cell whose outputs nobody reads, then its drivers in turn
proc remove_unloaded {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$iterm isOutputSignal] && [llength [net_loads $net]]} { return }
        if {[$iterm isInputSignal]} { lappend inputs $net }
    }
    puts "scan_stitch: removed [$inst getName] ([[$inst getMaster] getName]), which drove only a scan output"
    odb::dbInst_destroy $inst
    foreach net $inputs {
        if {[llength [net_loads $net]]} continue
        set driver [net_driver $net]
        if {$driver ne "" && [string match *dbITerm* $driver]} { remove_unloaded [$driver getInst] }
    }
}

# ------------------------------------------------------------------------------
# Scan flip-flops by clock domain
# ------------------------------------------------------------------------------
set flops_of {}
set domain_of {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] eq "NULL"} { error "scan_stitch: [$inst getName] has no clock" }
    set domain [clock_port [$clock_pin getNet]]
    dict lappend flops_of $domain $inst
    dict set domain_of [$inst getName] $domain
}
set flop_total [dict size $domain_of]
if {$flop_total == 0} { error "scan_stitch: no scan flip-flop in the design" }

# Synchronizer stages
# A flip-flop that samples another domain and feeds one flip-flop of its own
# is taken as a synchronizer's first stage. Its second stage follows it
# directly in the chain, so that no chain ends on it.
set follower {}
dict for {domain flops} $flops_of {
    foreach inst $flops {
        set data [[$inst findITerm D] getNet]
        if {$data eq "NULL"} continue
        set source [data_source $data]
        if {$source eq ""} continue
        set source_name [$source getName]
        if {![dict exists $domain_of $source_name] || [dict get $domain_of $source_name] eq $domain} continue
        set output [[$inst findITerm QN] getNet]
        if {$output eq "NULL"} continue
        set next [single_register_sink $output]
        if {$next ne "" && [dict get $domain_of [$next getName]] eq $domain} {
            dict set follower [$inst getName] $next
        }
    }
}
set followers [dict values $follower]

# ------------------------------------------------------------------------------
# Chains per domain
# ------------------------------------------------------------------------------
# Each domain gets at least one chain. Of all splits of the chains among the
# domains, the one with the least spread of lengths (then the shortest
# longest chain) stands; its spread is the best that the domain sizes allow.
set domains [lsort [dict keys $flops_of]]
if {[llength $domains] > $scan_chain_count} { error "scan_stitch: more clock domains than chains" }

proc chain_splits {count parts} {
    if {$parts == 1} { return [list [list $count]] }
    set splits {}
    for {set first 1} {$first <= $count - $parts + 1} {incr first} {
        foreach rest [chain_splits [expr {$count - $first}] [expr {$parts - 1}]] {
            lappend splits [concat $first $rest]
        }
    }
    return $splits
}

set best ""
foreach split [chain_splits $scan_chain_count [llength $domains]] {
    set shortest ""
    set longest 0
    foreach domain $domains chains $split {
        set size [llength [dict get $flops_of $domain]]
        set low  [expr {$size / $chains}]
        set high [expr {($size + $chains - 1) / $chains}]
        set shortest [expr {$shortest eq "" ? $low : min($shortest, $low)}]
        set longest  [expr {max($longest, $high)}]
    }
    set score [list [expr {$longest - $shortest}] $longest]
    if {$best eq "" || [lindex $score 0] < [lindex $best 0]
            || ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] < [lindex $best 1])} {
        set best $score
        set chains_of {}
        foreach domain $domains chains $split { dict set chains_of $domain $chains }
    }
}

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------
# A domain is cut into vertical strips of equal count, one per chain. Each
# strip runs up its west half and down its east half, so that both ends lie
# at the south edge with the scan ports. Within a half, flip-flops go by
# bands of four rows, alternating east and west.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_height [expr {4 * $row_height}]

# A unit is {x y flip-flop ...}: one flip-flop, or a synchronizer's first
# stage with the stages that must follow it.
proc serpentine {units upward band_height} {
    set by_y [lsort -integer -index 1 $units]
    if {!$upward} { set by_y [lreverse $by_y] }
    set bands {}
    foreach unit $by_y { dict lappend bands [expr {[lindex $unit 1] / $band_height}] $unit }
    set ordered {}
    set eastward 1
    dict for {band members} $bands {
        set members [lsort -integer -index 0 $members]
        lappend ordered {*}[expr {$eastward ? $members : [lreverse $members]}]
        set eastward [expr {!$eastward}]
    }
    return $ordered
}

set chains {}
foreach domain $domains {
    set units {}
    foreach inst [dict get $flops_of $domain] {
        if {$inst in $followers} continue
        set unit [concat [$inst getLocation] $inst]
        while {[dict exists $follower [[lindex $unit end] getName]]} {
            set next [dict get $follower [[lindex $unit end] getName]]
            if {$next in $unit} break
            lappend unit $next
        }
        lappend units $unit
    }
    set units [lsort -integer -index 0 $units]

    set count [llength [dict get $flops_of $domain]]
    set strips [dict get $chains_of $domain]
    set next_unit 0
    for {set strip 0} {$strip < $strips} {incr strip} {
        set size [expr {$count / $strips + ($strip < $count % $strips ? 1 : 0)}]
        set members {}
        set filled 0
        while {$filled < $size && $next_unit < [llength $units]} {
            set unit [lindex $units $next_unit]
            lappend members $unit
            incr filled [expr {[llength $unit] - 2}]
            incr next_unit
        }
        if {$strip == $strips - 1} {
            lappend members {*}[lrange $units $next_unit end]
        }
        set half [expr {[llength $members] / 2}]
        set west [serpentine [lrange $members 0 [expr {$half - 1}]] 1 $band_height]
        set east [serpentine [lrange $members $half end] 0 $band_height]
        set order {}
        foreach unit [concat $west $east] { lappend order {*}[lrange $unit 2 end] }
        lappend chains [list $domain $order]
    }
}

# ------------------------------------------------------------------------------
# Port assignment
# ------------------------------------------------------------------------------
# Chains sorted by the x of their first flip-flop take scan_in ports sorted by
# x, so that each chain starts at the nearest free port.
proc port_x {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { error "scan_stitch: no port $name" }
    set box [$port getBBox]
    return [$box xMin]
}

set port_order {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
    lappend port_order [list $index [port_x $block "scan_in\[$index\]"]]
}
set port_order [lsort -integer -index 1 $port_order]
set chain_order [lsort -integer -index 1 [lmap chain $chains {
    list $chain [lindex [[lindex [lindex $chain 1] 0] getLocation] 0]
}]]

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------
set buffer_master [$db findMaster $scan_out_buffer]
if {$buffer_master eq "NULL"} { error "scan_stitch: no master $scan_out_buffer" }

set chain_lines {}
set lengths {}
set chain_length 0
foreach port_entry $port_order chain_entry $chain_order {
    set index  [lindex $port_entry 0]
    set domain [lindex [lindex $chain_entry 0] 0]
    set order  [lindex [lindex $chain_entry 0] 1]

    set scan_in_port [$block findBTerm "scan_in\[$index\]"]
    set previous [$scan_in_port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in_port connect $previous
    }

    set position 0
    set here [[lindex $order 0] getLocation]
    foreach inst $order {
        set there [$inst getLocation]
        set chain_length [expr {$chain_length + abs([lindex $there 0] - [lindex $here 0]) + abs([lindex $there 1] - [lindex $here 1])}]
        set here $there
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
        $scan_input connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
            $output connect $net
        }
        set previous [$output getNet]
        lappend chain_lines "$index $position [string map {\\ {}} [$inst getName]]"
        incr position
    }

    # Scan output: the tie of the RTL goes, a buffer takes its place
    set scan_out_port [$block findBTerm "scan_out\[$index\]"]
    set port_net [$scan_out_port getNet]
    if {$port_net ne "NULL" && [llength [net_loads $port_net]] > 1} {
        $scan_out_port disconnect
        set port_net "NULL"
    }
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_out_net_$index"]
        $scan_out_port connect $port_net
    }
    foreach iterm [$port_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set tie [$iterm getInst]
        $iterm disconnect
        remove_unloaded $tie
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net

    dict set lengths $index [list $domain [llength $order]]
}
global_connect

# ------------------------------------------------------------------------------
# Checks and report
# ------------------------------------------------------------------------------
set open_inputs 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} { incr open_inputs }
}
if {$open_inputs} { error "scan_stitch: $open_inputs scan flip-flops left without a chain" }

file mkdir [file dirname $chain_file]
set channel [open $chain_file w]
puts $channel [join [lsort -dictionary $chain_lines] \n]
close $channel

set stitched 0
set shortest $flop_total
set longest 0
foreach index [lsort -integer [dict keys $lengths]] {
    lassign [dict get $lengths $index] domain length
    puts [format "scan_stitch: chain %2d  %-9s %6d flip-flops" $index $domain $length]
    incr stitched $length
    set shortest [expr {min($shortest, $length)}]
    set longest  [expr {max($longest, $length)}]
}
foreach domain $domains {
    puts [format "scan_stitch: %-9s %6d flip-flops in %2d chains" $domain \
        [llength [dict get $flops_of $domain]] [dict get $chains_of $domain]]
}
puts "scan_stitch: [dict size $follower] synchronizer first stages kept ahead of their second stage"
puts [format "scan_stitch: %.0f um between successive stages, %.1f um per stage" \
    [expr {double($chain_length) / [$block getDbUnitsPerMicron]}] \
    [expr {double($chain_length) / [$block getDbUnitsPerMicron] / $flop_total}]]
puts "scan_stitch: $stitched of $flop_total scan flip-flops in $scan_chain_count chains, lengths $shortest to $longest"
if {$stitched != $flop_total} { error "scan_stitch: $stitched flip-flops stitched, $flop_total expected" }
if {$longest - $shortest > 1} {
    puts "scan_stitch: lengths differ by [expr {$longest - $shortest}], since chains stay within one clock domain"
}
puts "scan_stitch: chain order written to $chain_file"
