# ----------------------------------------------------------------------------
# pdn.tcl : rails, straps and macro grid on VDD and VSS
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Strap pitch on M6 and M7
# ============================================================================

# A strap centred on a track closes every track whose minimum-width wire
# would come nearer than the wide-wire spacing.
proc strap_pitch {layer_name width share} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set track   [ord::dbu_to_microns [$layer getPitch]]
    set minimum [ord::dbu_to_microns [$layer getWidth]]
    set spacing [ord::dbu_to_microns [$layer getSpacing [ord::microns_to_dbu $width]]]
    set reach   [expr {$width / 2 + $spacing + $minimum / 2}]
    set closed  [expr {2 * int(floor($reach / $track - 1e-9)) + 1}]
    set tracks  [expr {int(ceil(2.0 * $closed / $share))}]
    set pitch   [expr {$tracks * $track}]
    puts [format "  %-3s width %.3f  spacing %.3f  track %.3f  closes %d tracks a strap" \
        $layer_name $width $spacing $track $closed]
    puts [format "      VDD and VSS every %d tracks = %.3f um, share %.3f" \
        $tracks $pitch [expr {2.0 * $closed / $tracks}]]
    return $pitch
}

puts "Strap derivation"
set m6_pitch [strap_pitch M6 $m6_width $strap_share]
set m7_pitch [strap_pitch M7 $m7_width $strap_share]

# ============================================================================
# Core grid
# ============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset [expr {$m5_pitch / 4}] -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset [expr {$m6_pitch / 4}] -snap_to_grid
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset [expr {$m7_pitch / 4}] -snap_to_grid

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays stand 34 nm apart, the deck wants 45 nm between cuts.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6m7_cut_pitch

# ============================================================================
# Macro grid
# ============================================================================

define_pdn_grid -name memories -voltage_domains CORE -macro \
    -cells {fakeram.*} -halo $macro_grid_halo
add_pdn_stripe -grid memories -layer M5 -width $m5_width -pitch $macro_m5_pitch \
    -offset [expr {$macro_m5_pitch / 2}] -snap_to_grid
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# A via that overlaps a strap end only partly is reported and left out;
# check_power_grid decides whether the grid still holds together.
pdngen -failed_via_report $reports/pdn_failed_vias.rpt
