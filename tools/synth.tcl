# ==============================================================================
# synth.tcl -- gatesyn synthesis of mcdi at the SS corner
# ==============================================================================
# gatesyn tools/synth.tcl OUT_DIR TOP SDC RTL_FILE...

lassign $argv out_dir top sdc_file
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# LVT first (it sets the units), then SLVT for late paths and RVT for the
# rest; the SRAM views come last.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT SLVT RVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib.gz] 0]
    }
}
read_liberty $lib_dir/fakeram7_128x64.lib
read_liberty $lib_dir/fakeram_256x64.lib

set_thread_count 6

# ------------------------------------------------------------------------------
# Cell choice
# ------------------------------------------------------------------------------
# Fractional-drive cells are barred as in the platform.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Flip-flops must have a scan twin (DFFHQNx1-3 -> SDFHx1-3). DFFHQx4 has
# none, negative-edge and reset flops and latches are not wanted, and scan
# cells and clock gates come only from the RTL or the scan swap.
set_dont_use {DFFHQx4_* DFFL* DHL* DLL* DFFASRHQN* SDF* ICG*}

# The specification caps SLVT at a quarter of the cells. A leakage price of
# 0.3 (default 0.04) keeps it to late paths; the run fails above the cap.
set_layout_estimate -figures {leak_price 0.3}
set slvt_cap_percent 25

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
read_rtl -top $top {*}$rtl_files

# Top-level units
# Each module instantiated in the top stays a level during synthesis, so
# every gate of the flat netlist carries its unit's instance name.
set defined {}
set top_text ""
foreach rtl_file $rtl_files {
    set channel [open $rtl_file]
    set text [read $channel]
    close $channel
    foreach {match name} [regexp -all -inline {\mmodule\s+([A-Za-z_]\w*)} $text] { lappend defined $name }
    if {[regexp "\\mmodule\\s+$top\\M.*?\\mendmodule" $text body]} { set top_text $body }
}
set units {}
set instance_pattern {\m([A-Za-z_]\w*)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?([A-Za-z_]\w*)\s*(?:\[[^\]]*\]\s*)?\(}
foreach {match module instance} [regexp -all -inline $instance_pattern $top_text] {
    if {$module in $defined && $module ni $units} { lappend units $module }
}
if {[llength $units]} { set_keep_hierarchy {*}$units }
puts "units kept as levels: $units"

# Registers keep their RTL names and are neither merged nor dropped when
# constant, so the register-by-register comparison with the RTL can follow.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates and reset synchronizers stay as instantiated, also where a gate
# is always enabled.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ DFFASRHQN*"]
# The reset synchronizers' test bypass is built of instantiated kit cells,
# which are the only INVx1 and AO22x1 cells before mapping
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ INVx1_ASAP7_75t_L"]
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ AO22x1_ASAP7_75t_L"]

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
synthesize -effort high -stages $out_dir/stages

write_netlist -flat -paths $out_dir/$top.v
report_results                > $out_dir/results.rpt
report_estimate               > $out_dir/estimate.rpt
report_cell_usage -flat       > $out_dir/cell_usage.rpt
report_design_area            > $out_dir/area.rpt
report_checks -path_count 20  > $out_dir/timing.rpt
report_wns                    > $out_dir/wns.rpt
report_tns                    > $out_dir/tns.rpt

# ------------------------------------------------------------------------------
# Cells and area by unit
# ------------------------------------------------------------------------------
# A unit is the first level of an instance name; the top's own glue logic is
# listed as (top). SLVT cells are counted against all standard cells.
set cell_area {}
foreach lib_cell [get_lib_cells */*] {
    dict set cell_area [get_name $lib_cell] [get_property $lib_cell area]
}
set count {}
set area {}
set standard_cells 0
set slvt_cells 0
set channel [open $out_dir/$top.v]
while {[gets $channel line] >= 0} {
    if {![regexp {^\s*([A-Za-z_]\w*)\s+\\?(\S+)\s*\($} $line -> cell_name instance]} continue
    if {![dict exists $cell_area $cell_name]} continue
    set unit [expr {[string first . $instance] > 0 ? [lindex [split $instance .] 0] : "(top)"}]
    if {![dict exists $count $unit]} {
        dict set count $unit 0
        dict set area $unit 0.0
    }
    dict incr count $unit
    dict set area $unit [expr {[dict get $area $unit] + [dict get $cell_area $cell_name]}]
    if {[string match *_ASAP7_75t_* $cell_name]} {
        incr standard_cells
        if {[string match *_ASAP7_75t_SL $cell_name]} { incr slvt_cells }
    }
}
close $channel

set report [open $out_dir/units.rpt w]
puts $report [format "%-24s %8s %12s" unit cells "area (um2)"]
set total_cells 0
set total_area 0.0
foreach unit [lsort [dict keys $count]] {
    puts $report [format "%-24s %8d %12.1f" $unit [dict get $count $unit] [dict get $area $unit]]
    incr total_cells [dict get $count $unit]
    set total_area [expr {$total_area + [dict get $area $unit]}]
}
puts $report [format "%-24s %8d %12.1f" total $total_cells $total_area]
set slvt_percent [expr {100.0 * $slvt_cells / max($standard_cells, 1)}]
puts $report [format "SLVT cells %d of %d standard cells (%.1f%%)" $slvt_cells $standard_cells $slvt_percent]
close $report

if {$slvt_percent > $slvt_cap_percent} {
    error [format "SLVT share %.1f%% is over the cap of %d%%" $slvt_percent $slvt_cap_percent]
}
