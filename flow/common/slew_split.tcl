# ============================================================================
# slew_split.tcl : split the loads of nets that miss slew on extraction
# ============================================================================

# The resizer's repair_design cannot read extracted parasitics: on a routed
# database it falls back to wire load models (EST-0027) and sees nets bare.
# On the lane of the ninth pass it then found 3 slew misses where the
# extraction showed 42, and sizing the drivers up left 30 pins, on three
# nets of 47 to 72 loads behind BUFx5 and BUFx10 placement buffers (up to
# 347 ps against 320). Their wires, not their drivers, make the slew.
#
# The same nets read 0 misses after the repair round's detailed route and
# 33 after the last fix's, so a net within a few percent of the limit goes
# over or under with each route. A net of more than SLEW_SPLIT_LOADS loads
# is therefore split when its worst load reaches SLEW_SPLIT_FRACTION of
# the limit, not only when it misses.
#
# split_slew_nets takes each such net, sorts its loads
# along the longer side of their bounding box, cuts them into groups of at
# most SLEW_SPLIT_LOADS, and drives each group from a new buffer at the
# group's centre, of the driver's threshold voltage. The net that the
# driver keeps then has only the new buffers as loads. The new nets have no
# wire until they are routed, so the caller routes and extracts again.
# The buffers and their nets take different names: insert_buffer appends
# the same number to both, and a cell and a net of one name stopped the
# sign-off's netlist reader (ninth pass).

proc slew_split_violating_nets {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 3
    set report [sta::redirect_string_end]
    set nets {}
    foreach line [split $report \n] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            lappend nets [get_full_name $net]
        }
    }
    return [lsort -unique $nets]
}

# Nets of more than SLEW_SPLIT_LOADS loads whose worst load reaches
# SLEW_SPLIT_FRACTION of the slew limit
proc slew_split_crowded_nets {} {
    set slew_limit [sta::max_slew_check_limit]
    if {$slew_limit <= 0.0} {
        error "slew_split: no slew limit found"
    }
    set threshold [expr {$::env(SLEW_SPLIT_FRACTION) * $slew_limit}]
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        if {[$net getITermCount] <= $::env(SLEW_SPLIT_LOADS)} continue
        set worst 0.0
        foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
            set slew [get_property $pin slew_max]
            if {$slew > $worst} {
                set worst $slew
            }
        }
        if {$worst >= $threshold} {
            lappend nets [$net getName]
        }
    }
    return $nets
}

proc split_slew_nets {} {
    set block [ord::get_db_block]
    set limit $::env(SLEW_SPLIT_LOADS)
    set inserted 0
    set split 0
    set violating [slew_split_violating_nets]
    foreach name [lsort -unique [concat $violating [slew_split_crowded_nets]]] {
        set net [get_nets $name]
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] != 1} {
            puts "slew_split: $name has [llength $drivers] drivers, left alone"
            continue
        }
        set driver_cell [get_property [get_cells -of_objects $drivers] ref_name]
        if {![regexp {_(ASAP7_75t_[A-Z]+)$} $driver_cell -> suffix]} {
            puts "slew_split: $name is driven by $driver_cell, left alone"
            continue
        }
        set loads {}
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set iterm [sta::sta_to_db_pin $pin]
            lassign [$iterm getAvgXY] ok x y
            if {!$ok} {
                set box [[$iterm getInst] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            lappend loads [list [get_full_name $pin] $x $y]
        }
        set count [llength $loads]

        # A net of few loads that misses slew is a long wire behind a weak
        # driver, as the 50 um nets of one load behind AO221x2 cells that
        # the routed top of the ninth pass left, where no stronger cell of
        # the family exists. A buffer beside the driver takes the wire.
        if {$count <= $limit} {
            if {[lsearch -exact $violating $name] < 0} {
                puts "slew_split: $name has $count loads, left alone"
                continue
            }
            set driver_box [[sta::sta_to_db_inst [get_cells -of_objects $drivers]] getBBox]
            set dx [$block dbuToMicrons [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]]
            set dy [$block dbuToMicrons [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]]
            insert_buffer -buffer_cell BUFx8_$suffix -net $net \
                -load_pins [lmap load $loads {get_pins [lindex $load 0]}] \
                -location [list $dx $dy] -buffer_name slew_split_buf -net_name slew_split_net
            incr inserted
            incr split
            puts "slew_split: $name ($count loads behind $driver_cell) buffered at its driver"
            continue
        }
        set xs [lmap load $loads {lindex $load 1}]
        set ys [lmap load $loads {lindex $load 2}]
        set xspan [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set yspan [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set axis [expr {$xspan >= $yspan ? 1 : 2}]
        set loads [lsort -integer -index $axis $loads]
        set groups [expr {($count + $limit - 1) / $limit}]
        set size [expr {($count + $groups - 1) / $groups}]
        for {set first 0} {$first < $count} {incr first $size} {
            set group [lrange $loads $first [expr {$first + $size - 1}]]
            set sx 0
            set sy 0
            set pins {}
            foreach load $group {
                lassign $load pin x y
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
                lappend pins [get_pins $pin]
            }
            set cx [$block dbuToMicrons [expr {$sx / [llength $group]}]]
            set cy [$block dbuToMicrons [expr {$sy / [llength $group]}]]
            insert_buffer -buffer_cell BUFx8_$suffix -net $net -load_pins $pins \
                -location [list $cx $cy] -buffer_name slew_split_buf -net_name slew_split_net
            incr inserted
        }
        incr split
        puts "slew_split: $name ($count loads behind $driver_cell) cut into $groups groups"
    }
    puts "slew_split: $inserted buffers on $split nets"
    return $inserted
}
