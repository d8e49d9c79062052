# ==============================================================================
# synth_patch.tcl -- gatesyn mapping of an ECO's gate module
# ==============================================================================
# gatesyn tools/synth_patch.tcl OUT_NETLIST TOP SDC RTL_FILE...

lassign $argv out_netlist top sdc_file
set rtl_files [lrange $argv 3 end]

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# The patch joins logic that met timing in LVT and RVT, so SLVT is left out.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib.gz] 0]
    }
}
set_thread_count 2
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# ------------------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------------------
read_rtl -top $top {*}$rtl_files
read_sdc $sdc_file
synthesize -effort high
write_netlist -flat $out_netlist
report_cell_usage -flat
report_checks -path_count 5
