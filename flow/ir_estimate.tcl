# ----------------------------------------------------------------------------
# ir_estimate.tcl : static drop of one rail, for judging grid changes
# ----------------------------------------------------------------------------
# Not a sign-off figure: the layer resistances are the flow's own wire
# values, and the instance powers come from a file (a TSV of instance and
# watts, such as one written by scripts/ir_layers.py from a sign-off run).
# The feed points are those of scripts/power_sources.py.
#   IR_DB       layout database
#   IR_NET      VDD or VSS
#   IR_POWER    TSV: instance <tab> watts
#   IR_VSRC     sources: x, y, size, volts a line
#   IR_OUT      folder for the voltage and current files

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common.tcl
set_thread_count $threads

read_timing_views place
read_db $::env(IR_DB)
source $rc_tcl

set net $::env(IR_NET)
set out $::env(IR_OUT)
file mkdir $out

set count 0
set missing 0
set block [ord::get_db_block]
set stream [open $::env(IR_POWER)]
while {[gets $stream line] >= 0} {
    lassign [split $line "\t"] name watts
    if {[$block findInst $name] eq "NULL"} { incr missing; continue }
    set_pdnsim_inst_power -inst $name -power $watts
    incr count
}
close $stream
puts "instance powers set: $count, not in this layout: $missing"

# The drop limit is read at the typical supply
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Layers taken as ideal, to see how much of the drop each one carries
if {[info exists ::env(IR_IDEAL_LAYERS)]} {
    foreach layer $::env(IR_IDEAL_LAYERS) { set_layer_rc -layer $layer -resistance 1e-6 }
}

analyze_power_grid -net $net -vsrc $::env(IR_VSRC) \
    -voltage_file $out/$net.voltage.csv -enable_em -em_outfile $out/$net.current.csv
