# ============================================================================
# outline.tcl : top outline from the lane abstract and the strip
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

set db   [ord::get_db]
set dbu  [[$db getTech] getDbUnitsPerMicron]
set lane [$db findMaster bpe_lane]
if {$lane eq "NULL"} {
    error "outline: no bpe_lane abstract loaded"
}
set lane_width  [expr {[$lane getWidth] / double($dbu)}]
set lane_height [expr {[$lane getHeight] / double($dbu)}]

# Four lanes in one row with 8.64 um channels, over a strip whose height
# the upright box store sets: 166.6 um of SRAM and about 17 um either side.
# The strip height is a multiple of 8.64 um, so the lanes' M4 and M6
# tracks meet the top's and the lanes stay inside the top's last row.
set channel 8.64
set strip   198.72
set width   [expr {4 * $lane_width + 3 * $channel}]
set height  [expr {$strip + $lane_height}]

puts [format "outline: lane %.3f x %.3f um, die %.3f x %.3f um" $lane_width $lane_height $width $height]

set out [open $::env(RESULTS_DIR)/outline.sh w]
puts $out [format "die_area='0 0 %.3f %.3f'" $width $height]
# The lanes reach the die's north, east and west edges, so only the south
# edge keeps a margin of four rows, which holds the bottom rail's vias.
puts $out [format "core_area='0 1.080 %.3f %.3f'" $width $height]
close $out
