# ============================================================================
# reserved_bands.tcl : reserved M6 bands in the lane, its abstract and top
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set limit "no lane or top M6"

proc band_words {block band} {
    return [format "%.3f to %.3f um" [um $block [lindex $band 0]] [um $block [lindex $band 1]]]
}

# Signal and supply metal of a level on M6 in its bands. A level with
# unrouted signal nets cannot be judged.
proc judge_level {level block bands} {
    lassign [signal_m6_in_bands $block $bands] found routed unrouted
    item $level/routed [expr {$routed > 0 && $unrouted == 0}] "$routed signal nets routed, $unrouted not"

    set shapes 0
    set length 0
    foreach entry $found {
        incr shapes [lindex $entry 1]
        incr length [lindex $entry 2]
    }
    item $level/signal_wires [expr {$shapes == 0}] \
        [format "%d M6 shapes, %.2f um, on %d nets [lrange [lmap entry $found {lindex $entry 0}] 0 3]" \
             $shapes [um $block $length] [llength $found]]

    set supply [supply_m6_in_bands $block $bands]
    item $level/supply_shapes [expr {$supply == 0}] "$supply M6 supply shapes"

    set m6 [[[$block getDb] getTech] findLayer M6]
    set pins {}
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[$box getTechLayer] ne $m6} continue
                foreach band $bands {
                    if {[overlaps [$box yMin] [$box yMax] {*}$band]} { lappend pins [$bterm getName] }
                }
            }
        }
    }
    item $level/pins [expr {![llength $pins]}] "[llength $pins] M6 pin shapes [lrange [lsort -unique $pins] 0 3]"
    return [expr {$shapes + $supply + [llength $pins]}]
}

# Part of [left, right] that M6 obstructions cover over the whole band
proc blocked_width {block band left right} {
    set m6 [[[$block getDb] getTech] findLayer M6]
    set spans {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $m6 && [$box yMin] <= [lindex $band 0] && [$box yMax] >= [lindex $band 1]} {
            lappend spans [list [$box xMin] [$box xMax]]
        }
    }
    set covered 0
    set reach $left
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span low high
        set low  [expr {max($low, $reach)}]
        set high [expr {min($high, $right)}]
        if {$high > $low} {
            incr covered [expr {$high - $low}]
            set reach $high
        }
    }
    return $covered
}

judge bands {
    # ------------------------------------------------------------------------
    # Routed lane
    # ------------------------------------------------------------------------

    set lane_block [open_block LANE_DB bpe_lane]
    set die        [$lane_block getDieArea]
    set bands      [lane_bands $lane_block [$die yMin] [$die dy]]
    foreach band $bands {
        puts "  band  [band_words $lane_block $band] of the lane"
    }
    set lane_used [judge_level lane $lane_block $bands]

    # ------------------------------------------------------------------------
    # Lane abstract
    # ------------------------------------------------------------------------

    set path [input_file LANE_LEF]
    puts "  read  [format %-24s LANE_LEF] $path"
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file

    # RECTs on M6 in the OBS and pin sections of the bpe_lane macro, in
    # micrometers from the macro's origin
    set in_macro 0
    set section  ""
    set layer    ""
    set size     ""
    set rects    {}
    set unread   {}
    set number {(-?[0-9.]+)}
    set dbu    [$lane_block getDbUnitsPerMicron]
    foreach line $lines {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
            set in_macro [expr {$name eq "bpe_lane"}]
            continue
        }
        if {!$in_macro} continue
        if {[regexp {^\s*END\s+bpe_lane\s*$} $line]} {
            set in_macro 0
            continue
        }
        if {[regexp "^\\s*SIZE\\s+$number\\s+BY\\s+$number\\s*;" $line -> width height]} {
            set size [list $width $height]
        } elseif {[regexp {^\s*(OBS|PORT)\s*$} $line -> section]} {
            set layer ""
        } elseif {[regexp {^\s*END\s*$} $line]} {
            set section ""
        } elseif {$section ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        } elseif {$section ne "" && $layer eq "M6" && [regexp {^\s*(RECT|POLYGON|VIA)\M} $line]} {
            if {[regexp "^\\s*RECT\\s+(?:MASK\\s+\\d+\\s+)?$number\\s+$number\\s+$number\\s+$number\\s*;" \
                     $line -> x1 y1 x2 y2]} {
                lappend rects [list $section [expr {round(min($y1, $y2) * $dbu)}] [expr {round(max($y1, $y2) * $dbu)}]]
            } else {
                lappend unread [string trim $line]
            }
        }
    }
    if {$size eq ""} {
        error "no MACRO bpe_lane with a SIZE in $path"
    }
    item lef/unread [expr {![llength $unread]}] "[llength $unread] M6 statements not read [lrange $unread 0 2]"

    lassign $size width height
    item lef/size [expr {round($width * $dbu) == [$die dx] && round($height * $dbu) == [$die dy]}] \
        [format "%s x %s um, lane database %.3f x %.3f um" $width $height [um $lane_block [$die dx]] [um $lane_block [$die dy]]]

    # An abstract with no M6 blockage at all was not cut from the lane's
    # blockage, so its bands cannot be told apart from a missing layer.
    set blockages 0
    set inside {}
    foreach rect $rects {
        lassign $rect section low high
        if {$section eq "OBS"} { incr blockages }
        foreach band [lane_bands $lane_block 0 [expr {round($height * $dbu)}]] {
            if {[overlaps $low $high {*}$band]} {
                lappend inside [format "%s %.3f to %.3f um" $section [um $lane_block $low] [um $lane_block $high]]
            }
        }
    }
    item lef/m6_blockage [expr {$blockages > 0}] "$blockages M6 blockage rectangles"
    item lef/bands_open [expr {![llength $inside]}] "[llength $inside] M6 rectangles in a band [lrange $inside 0 2]"

    # ------------------------------------------------------------------------
    # Top
    # ------------------------------------------------------------------------

    set top_block [open_block TOP_DB bpe_top]
    set lane [$top_block findInst u_lane0]
    if {$lane eq "NULL"} {
        error "no instance u_lane0 in the top"
    }
    set box      [$lane getBBox]
    set top_die  [$top_block getDieArea]
    set top_bands [lane_bands $top_block [$box yMin] [$box getDY]]
    set top_used [judge_level top $top_block $top_bands]

    # How each band is kept at the top
    set number 0
    foreach band $top_bands {
        incr number
        set covered [blocked_width $top_block $band [$top_die xMin] [$top_die xMax]]
        set tracks  [expr {int(round(([lindex $band 1] - [lindex $band 0]) / (0.064 * [$top_block getDbUnitsPerMicron])))}]
        item top/band_$number [expr {$covered == [$top_die dx]}] \
            [format "%s, %d M6 tracks, blocked on M6 over %.3f of %.3f um" [band_words $top_block $band] \
                 $tracks [um $top_block $covered] [um $top_block [$top_die dx]]]
    }

    set figure "lane $lane_used, top $top_used M6 shapes"
}
