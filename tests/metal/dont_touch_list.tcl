# ==============================================================================
# dont_touch_list.tcl  Instances marked dont_touch in a database
# ==============================================================================

read_db $::env(LAYOUT_DB)

set handle [open $::env(DONT_TOUCH_LIST) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        puts $handle [$inst getName]
        incr count
    }
}
close $handle
puts "dont_touch_list: $count instances marked dont_touch in $::env(LAYOUT_DB)"
