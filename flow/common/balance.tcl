# ============================================================================
# balance.tcl : delay chains ahead of early clock tree units
# ============================================================================

# The tree builder balances gated against free branches coarsely. A unit
# of the tree is a leaf buffer of the free tree, a clock gate with all that
# it clocks, or a hard block's clock pin with the block's own tree. Every
# unit whose registers arrive before the target gets a chain of buffers
# ahead of it, the target being a percentile of all register arrivals at
# the slow corner.

# Clock source of a net: the first cell above it that is not a buffer or
# an inverter, or the net itself at a port
proc balance_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [balance_driver $net]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set master [[$driver getMaster] getName]
        if {![string match {BUF*} $master] && ![string match {INV*} $master]} {
            return [$driver getName]
        }
        set input [balance_input $driver]
        if {$input eq "NULL"} {
            return [$driver getName]
        }
        set net $input
    }
    return [$net getName]
}

proc balance_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}

proc balance_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# Clock tree path of each hard block, from the models in LIBS
proc balance_block_latency {libs} {
    set latency {}
    foreach lib $libs {
        if {[string match *.gz $lib]} continue
        set file [open $lib]
        set text [read $file]
        close $file
        if {[regexp {cell\s*\(\s*"?(\w+)"?\s*\)} $text -> cell]
            && [regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> value]} {
            dict set latency $cell $value
        }
    }
    return $latency
}

# Units of one clock: a dict from the pin ahead of which a chain goes to
# the slow-corner arrivals of the registers that it clocks
proc balance_units {block block_latency clock} {
    set units {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} continue
        set iterm [sta::sta_to_db_pin $pin]
        set inst  [$iterm getInst]
        if {[$inst findITerm GCLK] ne "NULL"} continue
        set cell [[$inst getMaster] getName]
        if {[dict exists $block_latency $cell]} {
            dict lappend units $iterm [expr {$arrival + [dict get $block_latency $cell]}]
            continue
        }
        set net  [$iterm getNet]
        set gate [$block findInst [balance_root $net]]
        if {$gate ne "NULL" && [$gate findITerm GCLK] ne "NULL"} {
            dict lappend units [$gate findITerm CLK] $arrival
            continue
        }

        # A free leaf counts only when it drives registers alone. The tree's
        # dummy loads, whose outputs have no net, don't count.
        set driver [balance_driver $net]
        if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} continue
        set mixed 0
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set load_inst [$load getInst]
            if {[balance_dummy $load_inst]} continue
            if {[[$load getMTerm] getName] ni {CLK clk} || [$load_inst findITerm GCLK] ne "NULL"
                || [dict exists $block_latency [[$load_inst getMaster] getName]]} {
                set mixed 1
            }
        }
        if {!$mixed} {
            dict lappend units [$driver findITerm A] $arrival
        }
    }
    return $units
}

proc balance_dummy {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return [expr {![$inst isBlock]}]
}

proc balance_mean {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [expr {$sum / [llength $values]}]
}

proc balance_percentile {units percentile} {
    set arrivals {}
    dict for {point list} $units {
        lappend arrivals {*}$list
    }
    set arrivals [lsort -real $arrivals]
    return [lindex $arrivals [expr {int([llength $arrivals] * $percentile / 100.0)}]]
}

# Chain buffers ahead of a unit's pin, nearest first
proc balance_chain {point prefix} {
    set chain {}
    set net [$point getNet]
    while {$net ne "NULL"} {
        set driver [balance_driver $net]
        if {$driver eq "NULL" || ![string match "${prefix}_*" [$driver getName]]} break
        lappend chain $driver
        set net [balance_input $driver]
    }
    return $chain
}

proc balance_unit_name {point} {
    return "[[$point getInst] getName]/[[$point getMTerm] getName]"
}

# Buffers added ahead of a unit's pin, placed at the pin
proc balance_add {block point stages prefix index} {
    set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
    set net [$point getNet]
    lassign [$point getAvgXY] found x y
    $point disconnect
    for {set stage 0} {$stage < $stages} {incr stage} {
        set buffer [odb::dbInst_create $block $master "${prefix}_${index}_$stage"]
        set output [odb::dbNet_create $block "${prefix}_net_${index}_$stage"]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        set net $output
    }
    $point connect $net
}

# A chain buffer taken out: its loads join its input net.
proc balance_remove {block buffer} {
    set input  [balance_input $buffer]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $buffer} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

# Inserts the chains and returns the number of buffers. PERCENTILE sets
# the target, STAGE_DELAY the delay in ps of one chain buffer at the slow
# corner, and PREFIX starts the new cells' names.
proc balance_clock {block libs percentile stage_delay prefix} {
    set block_latency [balance_block_latency $libs]
    set inserted 0
    foreach clock [all_clocks] {
        set units [balance_units $block $block_latency $clock]
        if {![dict size $units]} continue
        set target [balance_percentile $units $percentile]
        puts [format "balance: %s target %.1f ps, %d units" [get_full_name $clock] $target [dict size $units]]

        set index 0
        dict for {point list} $units {
            set mean   [balance_mean $list]
            set stages [expr {int(($target - $mean) / $stage_delay + 0.5)}]
            if {$stages < 1} continue
            balance_add $block $point $stages $prefix $index
            puts [format "balance: %s at %.1f ps, %d buffers" [balance_unit_name $point] $mean $stages]
            incr inserted $stages
            incr index
        }
    }
    return $inserted
}

# Arrival report of every unit: pin, registers, mean, spread and chain
proc balance_report {block libs prefix} {
    set block_latency [balance_block_latency $libs]
    foreach clock [all_clocks] {
        set units [balance_units $block $block_latency $clock]
        dict for {point list} $units {
            set sorted [lsort -real $list]
            puts [format "unit %-60s %-8s n %5d mean %7.1f min %7.1f max %7.1f chain %2d" \
                      [balance_unit_name $point] [get_full_name $clock] [llength $list] [balance_mean $list] \
                      [lindex $sorted 0] [lindex $sorted end] [llength [balance_chain $point $prefix]]]
        }
    }
}
