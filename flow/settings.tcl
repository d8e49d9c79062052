# ----------------------------------------------------------------------------
# settings.tcl : libraries, corners and knobs by layout stage
# ----------------------------------------------------------------------------

set design        mcdi
set platform_dir  $::env(PLATFORM_DIR)
set tech_dir      $::env(TECH_DIR)
set flow_dir      $::env(FLOW_DIR)
set threads       $::env(THREADS)

# ============================================================================
# Physical views
# ============================================================================

set tech_lef      $tech_dir/mcdi_tech.lef
set tracks_tcl    $tech_dir/mcdi_tracks.tcl
set rc_tcl        $tech_dir/mcdi_rc.tcl
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
    $platform_dir/lef/fakeram7_128x64.lef \
    $platform_dir/lef/fakeram_256x64.lef]

# ============================================================================
# Timing views and corners
# ============================================================================

# Kit corner names, SS at 0.63 V and 100 C, TT, FF
set corner_process {slow SS typical TT fast FF}
set vt_flavours    {RVT LVT SLVT}
set cell_groups    {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}

# Corners loaded by each stage
set stage_corners {
    floorplan {slow}
    place     {slow}
    cts       {slow fast}
    route     {slow fast}
}

# The memories have one view for every corner
set macro_libs [list \
    $platform_dir/lib/NLDM/fakeram7_128x64.lib \
    $platform_dir/lib/NLDM/fakeram_256x64.lib]

# ============================================================================
# Floorplan
# ============================================================================

set site_name        asap7sc7p5t
set core_utilization 0.50
set aspect_min       1.0
set aspect_max       1.3
# On the macro grid (2.16 um, rows and M4 tracks), as the south macro row
# sits on the core edge
set core_margin      2.16

# Outline, pins and macros of the released base (scripts/check_frozen.py
# wrote the file from the release 1.1 layout); empty to derive them anew
set released_floorplan flow/floorplan_release_1.1.txt

# Southwest keep-out, measured from the die corner
set keepout_width    24.0
set keepout_height   24.0

set channel_min      14.0

# Luma columns' distance from the core's west and east edges. The east
# column stands under the chip's VDD bump column at x = 175 um, with a full
# channel outside it, which took its static drop from 5.2% to 2.2%.
set luma_inset_west  0.0
set luma_inset_east  14.58
set macro_halo_x     0.54
set macro_halo_y     1.08

# Macros that face no pins across a gap may stand closer than a channel:
# at least a site apart for M4 spacing, at most one macro grid step
set macro_gap_max    2.16

set tap_cell         TAPCELL_ASAP7_75t_R
set tap_distance     25

set pin_layer_hor    M4
set pin_layer_ver    M5
set pin_spacing      0.096

# ============================================================================
# Power grid
# ============================================================================

set rail_width       0.018
set m5_width         0.12
# Half the first pitch, to shorten the M1 and M2 rail runs between M5
# straps, after the first whole sign-off read 6.4% of static drop on VDD
set m5_pitch         2.7
set macro_m5_pitch   2.16

# Narrower than the row halo, so that core straps still cross the rails
# of the rows beside a macro
set macro_grid_halo  0.54

set m6_width         0.288
set m7_width         0.544
set strap_share      0.24
set strap_share_max  0.25

# V6 cuts are 32 nm square and the DRC deck wants 45 nm between them, while
# the technology LEF allows 34 nm. A 78 nm cut pitch leaves 46 nm.
set m6m7_cut_pitch   {0.078 0.078}

# ============================================================================
# Placement
# ============================================================================

set min_route_layer  M2
set max_route_layer  M7
set clock_min_layer  M4
set place_density    0.62
set dont_use_cells   {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
# Clock gate of each macro, sized for the macro's clock pin
set memory_gate_cell ICGx4_ASAP7_75t_L
set scan_chain_count 16

# ============================================================================
# Spare cells
# ============================================================================

# Clusters at about 30 um over the core, each about 3.5 um2, about 1% of
# the standard-cell area in all. The kit has no two-input multiplexer, so
# AO22x1 with an inverter of the cluster stands in for one.
set spare_prefix     spare_
set spare_pitch      30.0
set spare_face_clear 10.0
set spare_cells {
    INVx2_ASAP7_75t_R   6
    BUFx2_ASAP7_75t_R   6
    NAND2x1_ASAP7_75t_R 4
    NOR2x1_ASAP7_75t_R  4
    AOI22x1_ASAP7_75t_R 2
    OAI22x1_ASAP7_75t_R 2
    AO22x1_ASAP7_75t_R  2
    XOR2x1_ASAP7_75t_R  2
    SDFHx1_ASAP7_75t_R  2
}
set spare_tie        TIELOx1_ASAP7_75t_R
