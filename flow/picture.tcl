# ----------------------------------------------------------------------------
# picture.tcl : PNG of a layout stage from its DEF
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common.tcl

read_physical_views
read_def $::env(LAYOUT_DEF)

# Without a window the display controls do not apply, so the supply wires
# are dropped from this session to keep the cells visible.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    foreach pin [$net getBTerms] { odb::dbBTerm_destroy $pin }
}

save_image -resolution 0.1 $::env(PICTURE)
