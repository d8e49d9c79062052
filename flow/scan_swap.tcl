# ==============================================================================
# scan_swap.tcl -- replace flip-flops by the kit's scan flip-flops
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
    error "scan_swap: the design has no scan_en port"
}
set scan_enable_net [$scan_enable_port getNet]

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------
# DFFHQNx<n> becomes SDFHx<n> of the same flavour, under the same name and
# place. The masters differ in pin count, so each instance is made anew and
# its connections are carried over pin by pin. SI stays open for stitching.
set swapped   {}
set kept      {}
set unscanned {}

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]

    if {[string match DFFASRHQN* $master_name]} {
        dict incr kept $master_name
        continue
    }
    if {![regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} $master_name -> drive suffix]} {
        if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} { lappend unscanned "[$inst getName] ($master_name)" }
        continue
    }

    set scan_master [$db findMaster SDFHx${drive}_$suffix]
    if {$scan_master eq "NULL"} { error "scan_swap: no scan master SDFHx${drive}_$suffix" }

    set name      [$inst getName]
    set location  [$inst getLocation]
    set orient    [$inst getOrient]
    set status    [$inst getPlacementStatus]
    set nets      {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
    dict for {pin net} $nets {
        set iterm [$scan_inst findITerm $pin]
        if {$iterm eq "NULL"} { error "scan_swap: $name has no pin $pin on [$scan_master getName]" }
        $iterm connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable_net
    dict incr swapped [$scan_master getName]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
if {[llength $unscanned]} {
    error "scan_swap: flip-flops without a scan twin: [lrange $unscanned 0 9]"
}

set swap_total 0
dict for {master count} $swapped {
    puts [format "scan_swap: %-24s %6d" $master $count]
    incr swap_total $count
}
dict for {master count} $kept {
    puts [format "scan_swap: %-24s %6d kept (reset synchronizers)" $master $count]
}
puts "scan_swap: $swap_total flip-flops replaced, SE on scan_en"
if {$swap_total == 0} { error "scan_swap: no flip-flop was replaced" }
