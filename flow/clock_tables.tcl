# ============================================================================
# clock_tables.tcl : clock arrival tables for the integration notes
# ============================================================================

# Run in tclsh by clock_figures.sh, after its sta sessions. Reads their
# figure files from CLOCK_OUT and the clock tree path of the lane's views
# in CLOCK_FINAL_VIEWS and CLOCK_ROUTE_VIEWS, and writes
# CLOCK_OUT/clock_figures.rst.

set out     $::env(CLOCK_OUT)
set corners {slow typical fast}

# ----------------------------------------------------------------------------
# Session figures
# ----------------------------------------------------------------------------

proc read_text {path} {
    if {![file readable $path]} {
        error "clock_tables: missing input '$path'"
    }
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# Every line of a figure file must parse, each figure once, and its level
# and corner must be the ones its name gives.
proc read_figures {level corner} {
    set path $::out/${level}_$corner.figures
    set figures [dict create]
    set number 0
    foreach line [split [string trimright [read_text $path] \n] \n] {
        incr number
        if {[regexp {^level (\S+)$} $line -> value]} {
            if {$value ne $level} {
                error "clock_tables: $path is of level $value, not $level"
            }
            set key level
        } elseif {[regexp {^corner (\S+)$} $line -> value]} {
            if {$value ne $corner} {
                error "clock_tables: $path is of corner $value, not $corner"
            }
            set key corner
        } elseif {[regexp {^(netlist|parasitics) (\S+)$} $line -> key value]} {
        } elseif {[regexp {^registers (\S+) (-?[0-9]+\.[0-9]+)$} $line -> clock value]} {
            set key [list registers $clock]
        } elseif {[regexp {^port_registers (\S+) ([0-9]+) (-?[0-9]+\.[0-9]+)$} $line -> clock count value]} {
            set key [list port_registers $clock]
            dict set figures port_count $clock $count
        } elseif {[regexp {^lane_pin (\S+) (-?[0-9]+\.[0-9]+)$} $line -> lane value]} {
            set key [list lane_pin $lane]
        } else {
            error "clock_tables: unparsed line $number of $path: '$line'"
        }
        if {[dict exists $figures {*}$key]} {
            error "clock_tables: line $number of $path gives '$key' again"
        }
        dict set figures {*}$key $value
    }
    foreach key {level corner netlist parasitics} {
        if {![dict exists $figures $key]} {
            error "clock_tables: $path gives no $key"
        }
    }
    return $figures
}

proc figure {figures args} {
    if {![dict exists $figures {*}$args]} {
        error "clock_tables: [dict get $figures level] at [dict get $figures corner] has no figure '$args'"
    }
    return [format %.1f [dict get $figures {*}$args]]
}

foreach corner $corners {
    set top($corner)  [read_figures bpe_top $corner]
    set lane($corner) [read_figures bpe_lane $corner]
}

# ----------------------------------------------------------------------------
# Clock tree path of the lane's views
# ----------------------------------------------------------------------------

# views.tcl sets the minimum and maximum clock tree path, rise and fall,
# to one value, the port registers' mean arrival.
proc view_path {folder corner} {
    set path $folder/bpe_lane_$corner.lib
    set text [read_text $path]
    if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
        error "clock_tables: $path does not give its time in ps"
    }
    set values {}
    foreach kind {min max} {
        set pattern "timing_type : ${kind}_clock_tree_path;"
        append pattern {\s*cell_rise\(scalar\) \{\s*values\("([^"]*)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([^"]*)"\)}
        set paths [regexp -all "${kind}_clock_tree_path;" $text]
        set read [regexp -all -inline $pattern $text]
        if {!$paths || [llength $read] != 3 * $paths} {
            error "clock_tables: $path has $paths $kind clock tree paths, [expr {[llength $read] / 3}] of them read"
        }
        foreach {match rise fall} $read {
            lappend values $rise $fall
        }
    }
    foreach value $values {
        if {![string is double -strict $value] || $value != [lindex $values 0]} {
            error "clock_tables: $path gives clock tree paths of [lsort -unique $values]"
        }
    }
    return [format %.1f [lindex $values 0]]
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

proc rst_table {header rows} {
    set widths {}
    foreach cell $header {
        lappend widths [string length $cell]
    }
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set rule {}
    foreach width $widths {
        lappend rule [string repeat = $width]
    }
    set lines [list [join $rule " "]]
    foreach row [concat [list $header] [list {}] $rows] {
        if {![llength $row]} {
            lappend lines [join $rule " "]
            continue
        }
        set cells {}
        foreach cell $row width $widths {
            lappend cells [format "%-*s" $width $cell]
        }
        lappend lines [string trimright [join $cells " "]]
    }
    lappend lines [join $rule " "]
    return "[join $lines \n]\n"
}

# One figure at each corner, by a command that takes the corner last
proc by_corner {args} {
    set row {}
    foreach corner $::corners {
        lappend row [{*}$args $corner]
    }
    return $row
}

proc session {level args} {
    set corner [lindex $args end]
    if {$level eq "bpe_top"} {
        return [figure $::top($corner) {*}[lrange $args 0 end-1]]
    }
    return [figure $::lane($corner) {*}[lrange $args 0 end-1]]
}

set rows {}
lappend rows [list "Top, ``clk_core``, mean over its registers" \
    {*}[by_corner session bpe_top registers clk_core] "sta session, top"]
lappend rows [list "Top, ``clk_reg``, mean over its registers" \
    {*}[by_corner session bpe_top registers clk_reg] "sta session, top"]
lappend rows [list "Lane, mean over all its registers" \
    {*}[by_corner session bpe_lane registers clk_core] "sta session, lane"]
lappend rows [list "Lane, mean over its port registers" \
    {*}[by_corner session bpe_lane port_registers clk_core] "sta session, lane"]
lappend rows [list "Lane, mean over its port registers (views)" \
    {*}[by_corner view_path $::env(CLOCK_FINAL_VIEWS)] "Final views"]
lappend rows [list "Lane counted by the top's tree and balance (views)" \
    {*}[by_corner view_path $::env(CLOCK_ROUTE_VIEWS)] "Route views"]
set arrival_table [rst_table {Figure {SS (ps)} {TT (ps)} {FF (ps)} {Read from}} $rows]

if {![dict exists $top(slow) lane_pin]} {
    error "clock_tables: bpe_top at slow gives no lane clock pin"
}
set rows {}
foreach name [lsort [dict keys [dict get $top(slow) lane_pin]]] {
    lappend rows [list "``$name``" {*}[by_corner session bpe_top lane_pin $name]]
}
if {[llength $rows] != 4} {
    error "clock_tables: [llength $rows] lane clock pins, not 4"
}
set pin_table [rst_table {Lane {SS (ps)} {TT (ps)} {FF (ps)}} $rows]

set counts {}
foreach corner $corners {
    lappend counts [dict get $lane($corner) port_count clk_core]
}
if {[llength [lsort -unique $counts]] != 1} {
    error "clock_tables: the lane's port registers number $counts at the three corners"
}

# Sources
set sources {}
foreach corner $corners {
    foreach level {top lane} {
        foreach key {netlist parasitics} {
            lappend sources [dict get [set ${level}($corner)] $key]
        }
    }
}
lappend sources $::env(CLOCK_FINAL_VIEWS) $::env(CLOCK_ROUTE_VIEWS)

set file [open $out/clock_figures.rst w]
puts $file "Written by flow/clock_figures.sh from"
foreach source [lsort -unique $sources] {
    puts $file "  $source"
}
puts $file ""
puts $file "Mean clock arrival by corner, the lane with [lindex $counts 0] port registers"
puts $file ""
puts $file $arrival_table
puts $file "Late rising arrival of ``clk_core`` at each lane's clock pin in the top"
puts $file ""
puts $file $pin_table
close $file
puts "clock_tables: wrote $out/clock_figures.rst"
