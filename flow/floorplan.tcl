# ----------------------------------------------------------------------------
# floorplan.tcl : outline, macros, keep-out, pins, taps and grid
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common.tcl
set_thread_count $threads
set reports $::env(REPORTS_DIR)
set start [clock seconds]

# ============================================================================
# Design
# ============================================================================

read_physical_views
read_timing_views floorplan
read_verilog $::env(NETLIST)
link_design $design
read_constraints $::env(SDC_FUNC)
source $rc_tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set site  ""
foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite $site_name]] ne "NULL" && $found ne ""} { set site $found }
}
if {$site eq ""} { error "no site $site_name in the LEFs" }
set site_width  [ord::dbu_to_microns [$site getWidth]]
set row_height  [ord::dbu_to_microns [$site getHeight]]

# ============================================================================
# Macro grid
# ============================================================================

# The memory pins lie on M4 at a multiple of the M4 pitch from the macro's
# edge. A macro whose y is not on that pitch as well as on the row grid has
# every pin half a track off, and the router reaches none of them.
proc gcd {a b} { while {$b} { lassign [list $b [expr {$a % $b}]] a b }; return $a }
set m4_pitch [[$tech findLayer M4] getPitch]
set row_dbu  [$site getHeight]
set macro_grid_dbu [expr {$row_dbu / [gcd $row_dbu $m4_pitch] * $m4_pitch}]
set macro_y_grid   [ord::dbu_to_microns $macro_grid_dbu]
puts [format "Macro y grid %.3f um = rows of %.3f um and M4 tracks of %.3f um" \
    $macro_y_grid $row_height [ord::dbu_to_microns $m4_pitch]]

# The south row sits on the core edge, so that edge is on the grid too
if {[ord::microns_to_dbu $core_margin] % $macro_grid_dbu} {
    error [format "core margin %.3f um is no multiple of the macro grid %.3f um" $core_margin $macro_y_grid]
}

proc um {value} { ord::microns_to_dbu $value }
proc snap_up   {value step} { expr {ceil($value / $step - 1e-9) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }

# ============================================================================
# Macros by query
# ============================================================================

proc find_macros {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {![llength $found]} { error "no instance of $master matches $pattern" }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

set luma_prev   [find_macros fakeram7_128x64 {u_lp[0-9]*}]
set luma_next   [find_macros fakeram7_128x64 {u_ln[0-9]*}]
set chroma_row  [concat \
    [find_macros fakeram_256x64 {u_cp[0-9]*}] \
    [find_macros fakeram_256x64 {u_cn[0-9]*}] \
    [find_macros fakeram_256x64 {u_cf[0-9]*}]]

set macro_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { incr macro_count }
}
set placed_count [expr {[llength $luma_prev] + [llength $luma_next] + [llength $chroma_row]}]
if {$macro_count != $placed_count} {
    error "$macro_count macros in the netlist, $placed_count found by the placement queries"
}

# ============================================================================
# Outline derivation
# ============================================================================

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set luma_master   [[lindex $luma_prev 0] getMaster]
set chroma_master [[lindex $chroma_row 0] getMaster]
set luma_width    [ord::dbu_to_microns [$luma_master getWidth]]
set luma_height   [ord::dbu_to_microns [$luma_master getHeight]]
set chroma_width  [ord::dbu_to_microns [$chroma_master getWidth]]
set chroma_height [ord::dbu_to_microns [$chroma_master getHeight]]

set pair_channel [snap_up $channel_min $site_width]
set pair_count   [expr {[llength $chroma_row] / 2}]
set pair_width   [expr {[snap_up $chroma_width $site_width] * 2 + $pair_channel}]
# One site between neighbouring pairs keeps their M4 obstructions apart
set pair_pitch   [expr {$pair_width + $site_width}]
set row_start    [snap_up [expr {$keepout_width - $core_margin}] $site_width]
set width_min    [expr {$row_start + $pair_count * $pair_pitch - $site_width}]

set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width [expr {sqrt($core_area * $aspect_min)}]
if {$core_width < $width_min} { set core_width $width_min }

# East of the chroma row the core is flush or leaves a full channel
set channel_full [expr {$channel_min + $macro_halo_x}]
if {$core_width - $width_min > 1e-6 && $core_width - $width_min < $channel_full} {
    set core_width [expr {$width_min + $channel_full}]
}
set core_width  [snap_up $core_width $site_width]
set core_height [snap_up [expr {$core_area / $core_width}] $row_height]

# Row snapping may leave the core taller than wide
if {$core_width / $core_height < $aspect_min - 1e-9} {
    set core_width [snap_up [expr {$core_height * $aspect_min}] $site_width]
}

# A new base keeps the released outline, pins and macros, so that the
# chip's top is not planned again: the die comes from the released
# floorplan, and the macros follow from it as they did there.
set released {}
if {$released_floorplan ne ""} {
    set handle [open $released_floorplan]
    foreach line [split [read $handle] \n] {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        lappend released $line
    }
    close $handle
    set die_line [lsearch -inline $released "die *"]
    if {$die_line eq ""} { error "$released_floorplan gives no die" }
    lassign $die_line - die_lx die_ly die_ux die_uy
    set core_width  [expr {[ord::dbu_to_microns [expr {$die_ux - $die_lx}]] - 2 * $core_margin}]
    set core_height [expr {[ord::dbu_to_microns [expr {$die_uy - $die_ly}]] - 2 * $core_margin}]
    puts [format "released outline from %s: core %.3f x %.3f um" $released_floorplan $core_width $core_height]
}
set aspect [expr {$core_width / $core_height}]

# The lowest memory pin is 0.048 um above the macro edge, too near the
# obstruction of a macro right below it: stacked macros stand one macro grid
# step apart.
set luma_pitch  [expr {[snap_up $luma_height $macro_y_grid] + $macro_y_grid}]
set height_min [expr {$chroma_height + $channel_min + [llength $luma_prev] * $luma_pitch - $macro_y_grid + $channel_min}]
if {$core_height < $height_min} {
    error [format "core height %.2f um leaves no room for the luma columns (%.2f um)" $core_height $height_min]
}
if {$aspect < $aspect_min - 1e-9 || $aspect > $aspect_max + 1e-9} {
    error [format "core aspect %.3f is outside %.1f to %.1f" $aspect $aspect_min $aspect_max]
}

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

puts "Outline derivation"
puts [format "  standard cells        %10.1f um2" $cell_area]
puts [format "  macros                %10.1f um2" $macro_area]
puts [format "  utilization target    %10.2f" $core_utilization]
puts [format "  core area             %10.1f um2  = (cells + macros) / utilization" $core_area]
puts [format "  south row width       %10.2f um   = %.2f to the keep-out + %d pairs x %.2f" \
    $width_min $row_start $pair_count $pair_pitch]
puts [format "  core                  %7.3f x %7.3f um  (aspect %.3f)" $core_width $core_height $aspect]
puts [format "  die                   %7.3f x %7.3f um" $die_width $die_height]
puts [format "  utilization at start  %10.4f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_tcl

# Memory pins on M4 tracks for a macro at y = 0
set m4_grid  [$block findTrackGrid [$tech findLayer M4]]
set m4_track [lindex [$m4_grid getGridPatternY 0] 0]
foreach master [lsort -unique [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : ""}
}]] {
    if {$master eq ""} continue
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M4"} continue
                set centre [expr {([$box yMin] + [$box yMax]) / 2}]
                if {($centre - $m4_track) % $m4_pitch} {
                    error "pin [$mterm getName] of $master is off the M4 tracks on the macro grid"
                }
            }
        }
    }
}

set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_margin + $core_width}]
set core_uy [expr {$core_margin + $core_height}]

# ============================================================================
# Macro placement
# ============================================================================

# Fakeram pins sit on the left edge: R0 faces them west, MY east.
proc put_macro {inst x y orient} {
    global core_lx site_width
    set x [expr {$core_lx + [snap_up [expr {$x - $core_lx}] $site_width]}]
    set y [snap_up $y $::macro_y_grid]
    $inst setOrient $orient
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus FIRM
    puts [format "  %-16s %-4s %9.3f %9.3f" [$inst getName] $orient $x $y]
}

puts "Macro placement"

# Chroma row along the south edge, in face-to-face pairs
set x [expr {$core_lx + $row_start}]
foreach {west east} $chroma_row {
    put_macro $west $x $core_ly MY
    put_macro $east [expr {$x + [snap_up $chroma_width $site_width] + $pair_channel}] $core_ly R0
    set x [expr {$x + $pair_pitch}]
}
set chroma_top [expr {$core_ly + [snap_up $chroma_height $row_height]}]

# Channels between facing pins carry wires only
set x [expr {$core_lx + $row_start + [snap_up $chroma_width $site_width]}]
for {set pair 0} {$pair < $pair_count} {incr pair} {
    odb::dbBlockage_create $block [um $x] [um $core_ly] [um [expr {$x + $pair_channel}]] \
        [um [expr {$chroma_top + $macro_halo_y}]]
    set x [expr {$x + $pair_pitch}]
}

# Luma columns centred in the height above the chroma row and its channel
set column_height [expr {[llength $luma_prev] * $luma_pitch - $macro_y_grid}]
set column_floor  [expr {$chroma_top + $channel_min + $macro_halo_y}]
set column_y [snap_down [expr {$column_floor + ($core_uy - $column_floor - $column_height) / 2}] $macro_y_grid]
if {$column_y < $column_floor} { set column_y [snap_up $column_floor $macro_y_grid] }

set y $column_y
foreach inst $luma_prev {
    put_macro $inst [expr {$core_lx + $luma_inset_west}] $y MY
    set y [expr {$y + $luma_pitch}]
}
set column_top $y

set luma_x [expr {$core_lx + [snap_down [expr {$core_ux - $luma_width - $core_lx - $luma_inset_east}] $site_width]}]
set y $column_y
foreach inst $luma_next {
    put_macro $inst $luma_x $y R0
    set y [expr {$y + $luma_pitch}]
}

# ============================================================================
# Southwest keep-out
# ============================================================================

set keepout [list 0 0 [um $keepout_width] [um $keepout_height]]
odb::dbBlockage_create $block {*}$keepout
# Every routing and cut layer up to the top routing layer; the kit's V9 and
# Pad, which the reduced stack keeps, lie above the block
foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        odb::dbObstruction_create $block $layer {*}$keepout
    }
    if {[$layer getName] eq $max_route_layer} break
}

# Rows under the keep-out, and the first above it, start at its east edge:
# vias up from a rail on its north edge would reach into the keep-out.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [um [expr {$keepout_height + $row_height}]] || [$box xMin] >= [um $keepout_width]} continue
    set first [expr {int(ceil(double([um $keepout_width] - [$box xMin]) / [$site getWidth]))}]
    set sites [expr {[$row getSiteCount] - $first}]
    set name [$row getName]
    set origin_y [$box yMin]
    set origin_x [expr {[$box xMin] + $first * [$site getWidth]}]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites [$site getWidth]
}

# ============================================================================
# Rows and taps
# ============================================================================

tapcell -distance $tap_distance \
    -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y \
    -row_min_width $channel_min

set short_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[ord::dbu_to_microns [expr {[$box xMax] - [$box xMin]}]] < $channel_min - 1e-6} { incr short_rows }
}
if {$short_rows} { error "$short_rows row pieces are shorter than $channel_min um" }

# ============================================================================
# Pins
# ============================================================================

proc ports_like {patterns} {
    set found {}
    foreach pattern $patterns {
        set ports [get_ports -quiet $pattern]
        if {![llength $ports]} { error "no port matches $pattern" }
        foreach port $ports { lappend found [get_full_name $port] }
    }
    return $found
}

set die_mid_x [expr {$die_width / 2}]
set edge_gap  2.0

set north_ports [ports_like {s_axis_*}]
set clock_ports [ports_like {core_clk core_rst_n}]
set east_ports  [ports_like {m_axis_*}]
set west_ports  [ports_like {s_axil_* axil_clk axil_rst_n irq}]
set south_ports [ports_like {test_mode scan_en scan_in* scan_out*}]

set all_ports [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]
set assigned [concat $north_ports $clock_ports $east_ports $west_ports $south_ports]
foreach port $all_ports {
    if {$port ni $assigned} { error "port $port has no edge" }
}

# South test pins run east of the last chroma pair where that strip is wide enough
set south_from [expr {$core_lx + $width_min + $macro_halo_x}]
if {$die_width - $edge_gap - $south_from < 5.0} { set south_from [expr {$keepout_width + $edge_gap}] }

set_io_pin_constraint -pin_names $clock_ports \
    -region [format "top:%.3f-%.3f" [expr {$die_mid_x - 3}] [expr {$die_mid_x + 3}]]
set_io_pin_constraint -pin_names $north_ports \
    -region [format "top:%.3f-%.3f" $edge_gap [expr {$die_width - $edge_gap}]]
set_io_pin_constraint -pin_names $east_ports \
    -region [format "right:%.3f-%.3f" $edge_gap [expr {$die_height - $edge_gap}]]
set_io_pin_constraint -pin_names $west_ports \
    -region [format "left:%.3f-%.3f" [expr {$keepout_height + $edge_gap}] [expr {$die_height - $edge_gap}]]
set_io_pin_constraint -pin_names $south_ports \
    -region [format "bottom:%.3f-%.3f" $south_from [expr {$die_width - $edge_gap}]]

# Edges beside the luma columns stay free, as their M4 obstructions reach the core edge.
place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver \
    -min_distance $pin_spacing -corner_avoidance $edge_gap \
    -exclude [format "left:%.3f-%.3f" [expr {$column_y - 1}] [expr {$column_top + 1}]] \
    -exclude [format "right:%.3f-%.3f" [expr {$column_y - 1}] [expr {$column_top + 1}]] \
    -exclude [format "bottom:0-%.3f" [expr {$keepout_width + 1}]] \
    -exclude [format "left:0-%.3f" [expr {$keepout_height + 1}]]

# The released pins replace those just placed, each on its layer and spot
set pins_moved 0
foreach line $released {
    lassign $line kind name layer x y orient rect_lx rect_ly rect_ux rect_uy
    if {$kind ne "pin" || $name in {VDD VSS}} continue
    if {![llength [get_ports -quiet $name]]} { error "released pin $name is no port of the design" }
    place_pin -pin_name $name -layer $layer \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -pin_size [list [ord::dbu_to_microns [expr {$rect_ux - $rect_lx}]] [ord::dbu_to_microns [expr {$rect_uy - $rect_ly}]]]
    incr pins_moved
}
if {[llength $released]} {
    if {$pins_moved != [llength $all_ports]} {
        error "$pins_moved released pins for [llength $all_ports] ports"
    }
    puts "released pins placed: $pins_moved"
}

# ============================================================================
# Scan flip-flops
# ============================================================================

source $::env(SCAN_SWAP)

# ============================================================================
# Power grid
# ============================================================================

source $flow_dir/pdn.tcl

# ============================================================================
# Checks and results
# ============================================================================

check_macros $reports/floorplan_macros.rpt
check_supplies $reports -floorplanning
report_design_area
write_stage
puts "floorplan stage run time [expr {[clock seconds] - $start}] s"
