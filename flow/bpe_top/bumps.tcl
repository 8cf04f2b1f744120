# ============================================================================
# bumps.tcl : bump feed points of the top's supplies for sign-off
# ============================================================================

# Each rail has bumps on a 50 um pitch, VDD and VSS offset by half a pitch
# in both directions. A bump is modeled by five points along the M9 strap
# of its net under a 16 um pad. The lines printed form the [power] sources
# of signoff/bpe_top.toml.

read_db $::env(BUMPS_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set pitch 50.0
set pad   16.0
set width  [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

# M9 strap centers of a net, west to east
proc strap_centers {block net_name} {
    set dbu [$block getDbUnitsPerMicron]
    set centers {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            lappend centers [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
    }
    if {[llength $centers] == 0} {
        error "bumps: no M9 straps on $net_name"
    }
    return [lsort -real -unique $centers]
}

foreach net {VDD VSS} offset {0.0 0.5} {
    set centers [strap_centers $block $net]
    set points {}
    for {set row 0} {($row + 0.5 + $offset) * $pitch < $height} {incr row} {
        set y [expr {($row + 0.5 + $offset) * $pitch}]
        for {set column 0} {($column + 0.5 + $offset) * $pitch < $width} {incr column} {
            set x [expr {($column + 0.5 + $offset) * $pitch}]

            # The strap nearest the bump center, which the pad must cover
            set strap [lindex $centers 0]
            foreach center $centers {
                if {abs($center - $x) < abs($strap - $x)} {
                    set strap $center
                }
            }
            if {abs($strap - $x) > $pad / 2} {
                error "bumps: no $net strap under the pad at $x $y"
            }
            foreach step {-6.0 -3.0 0.0 3.0 6.0} {
                lappend points [format {["M9", %.3f, %.3f]} $strap [expr {$y + $step}]]
            }
        }
    }
    puts "sources.$net = \["
    foreach point [lrange $points 0 end-1] {
        puts "  $point,"
    }
    puts "  [lindex $points end]"
    puts "\]"
}
