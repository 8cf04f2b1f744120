# ============================================================================
# eco_route.tcl : a repair round routed over the wires that it leaves
# ============================================================================

# Sourced by flow/common/eco.tcl (ECO_ROUTE_TCL, the top) and by
# flow/common/eco_fix.tcl, after each has defined its full route as
# eco_route. A full detailed route of the top takes 75 to 95 minutes and
# the lane's about 40, while a repair round adds some hundred buffers and
# resizes a few cells. Here only the nets that the round
# touched lose their wires, and the detailed router routes them among the
# wires of the rest, from the guides that the global router keeps for
# every net and brings up to date for the changed ones.
#
# A net is touched when its pins changed, or when one of its cells is new,
# moved, resized or turned. The pin access of a cell is chosen with its
# neighbours in the row, so a cell that abuts a touched cell
# (ECO_ROUTE_HALO, in um, to each side in its row) has its nets' wires
# removed too. A pin that still finds no access point stops the router
# with DRT-1231: the nets of that pin's cell then lose their wires as well
# and the route runs again, at most ECO_ROUTE_RETRIES times. A route that
# still stops, or ends with violations, gives way to the caller's full
# route (every signal wire removed).

rename eco_route eco_route_full

proc eco_route_snapshot {} {
    global eco_route_cells eco_route_pins
    array unset eco_route_cells
    array unset eco_route_pins
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set eco_route_cells([$inst getName]) \
            [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set eco_route_pins([$net getName]) [eco_route_net_pins $net]
    }
    puts "eco_route: [array size eco_route_cells] cells and [array size eco_route_pins] nets recorded"
}

proc eco_route_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# Signal nets on the cell's pins
proc eco_route_cell_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        lappend nets $net
    }
    return $nets
}

proc eco_route_clear {net} {
    global eco_route_cleared
    if {[info exists eco_route_cleared([$net getName])]} {
        return 0
    }
    set eco_route_cleared([$net getName]) 1
    if {[$net getWire] eq "NULL"} {
        return 0
    }
    odb::dbWire_destroy [$net getWire]
    return 1
}

proc eco_route_detailed {route_args} {
    detailed_route {*}$route_args
}

proc eco_route {route_args} {
    global eco_route_cells eco_route_pins eco_route_cleared
    array unset eco_route_cleared
    set block [ord::get_db_block]
    set halo [$block micronsToDbu $::env(ECO_ROUTE_HALO)]

    # Cells that the round added, moved, resized or turned
    set touched {}
    set rows [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
        if {![info exists eco_route_cells($name)] || $eco_route_cells($name) ne $now} {
            lappend touched $inst
        }
        if {[[$inst getMaster] isCore]} {
            set box [$inst getBBox]
            dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
        }
    }

    # Their neighbours in the row
    set neighbours {}
    foreach inst $touched {
        set box [$inst getBBox]
        if {![dict exists $rows [$box yMin]]} continue
        set x0 [expr {[$box xMin] - $halo}]
        set x1 [expr {[$box xMax] + $halo}]
        foreach entry [dict get $rows [$box yMin]] {
            lassign $entry xmin xmax other
            if {$xmax >= $x0 && $xmin <= $x1 && $other ne $inst} {
                lappend neighbours $other
            }
        }
    }

    set cleared 0
    set changed 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![info exists eco_route_pins($name)] || $eco_route_pins($name) ne [eco_route_net_pins $net]} {
            incr cleared [eco_route_clear $net]
            incr changed
        }
    }
    foreach inst [concat $touched $neighbours] {
        foreach net [eco_route_cell_nets $inst] {
            incr cleared [eco_route_clear $net]
        }
    }
    puts "eco_route: [llength $touched] cells touched, [llength [lsort -unique $neighbours]] neighbours,\
          $changed nets changed, wires of $cleared nets removed"

    for {set attempt 0} {1} {incr attempt} {
        set start [clock seconds]
        # tee keeps the router's messages, which name the pin of DRT-1231
        if {![catch {tee -variable output [list eco_route_detailed $route_args]} message]} {
            set counts [regexp -all -inline {Number of violations = (\d+)\.} $output]
            set violations [expr {[llength $counts] ? [lindex $counts end] : -1}]
            puts "eco_route: detailed route [expr {[clock seconds] - $start}] s, $violations violations"
            if {$violations == 0} {
                return
            }
            puts "eco_route: incremental route left violations, routing every net again"
            eco_route_full $route_args
            return
        }
        puts "eco_route: detailed route stopped after [expr {[clock seconds] - $start}] s: $message"
        if {$attempt >= $::env(ECO_ROUTE_RETRIES)} {
            puts "eco_route: no route after $attempt retries, routing every net again"
            eco_route_full $route_args
            return
        }
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
        set again 0
        foreach {match pin} $pins {
            set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
            set inst "NULL"
            foreach form [list $name [string map {\\\\ \\} $name] [string map {\\ {}} $name]] {
                if {$inst eq "NULL"} {
                    set inst [$block findInst $form]
                }
            }
            if {$inst eq "NULL"} {
                puts "eco_route: no cell for pin $pin"
                continue
            }
            foreach net [eco_route_cell_nets $inst] {
                incr again [eco_route_clear $net]
            }
        }
        if {$again == 0} {
            puts "eco_route: no pin to clear, routing every net again"
            eco_route_full $route_args
            return
        }
        puts "eco_route: wires of $again more nets removed"
    }
}
