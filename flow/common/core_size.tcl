# ============================================================================
# core_size.tcl : core outline from the synthesized cell area
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Cell and macro area
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$cell_area <= 0.0} {
    error "core_size: no standard cells in 1_synth.odb"
}

# Outline
# Scan, the clock tree and repair add about 15% to the synthesized cells.
set utilization 0.52
set growth      1.15
set aspect      1.6
set core_area   [expr {($cell_area * $growth + $macro_area) / $utilization}]
set width       [expr {sqrt($core_area / $aspect)}]

# Width on the 0.432 um grid (sites, M3 and M5 tracks), height on 2.16 um
# (eight rows, M4 tracks), margin of four rows.
set width  [expr {ceil($width / 0.432) * 0.432}]
set height [expr {ceil($width * $aspect / 2.16) * 2.16}]
set margin 1.08

set die_width  [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]

puts [format "core_size: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um needed" \
          $cell_area $macro_area $width $height]

# The outline was frozen with the RTL and handed to integration, so a
# netlist that needs less keeps it, and one that needs more stops here.
lassign $::env(FROZEN_DIE_SIZE) frozen_width frozen_height
if {$die_width > $frozen_width + 1e-6 || $die_height > $frozen_height + 1e-6} {
    error [format "core_size: needs %.3f x %.3f um, over the frozen %.3f x %.3f um" \
               $die_width $die_height $frozen_width $frozen_height]
}
set die_width  $frozen_width
set die_height $frozen_height
set width      [expr {$die_width - 2 * $margin}]
set height     [expr {$die_height - 2 * $margin}]

puts [format "core_size: die %.3f x %.3f um" $die_width $die_height]

set out [open $::env(RESULTS_DIR)/core_size.sh w]
puts $out [format "die_area='0 0 %.3f %.3f'" $die_width $die_height]
puts $out [format "core_area='%.3f %.3f %.3f %.3f'" $margin $margin \
               [expr {$margin + $width}] [expr {$margin + $height}]]
close $out
