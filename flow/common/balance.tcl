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

# Inserts the chains and returns the number of buffers. PERCENTILE sets
# the target, STAGE_DELAY the delay in ps of one chain buffer at the slow
# corner, and PREFIX starts the new cells' names.
proc balance_clock {block libs percentile stage_delay prefix} {
    set block_latency [balance_block_latency $libs]
    set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
    set inserted 0
    foreach clock [all_clocks] {

        # Units: the pin ahead of which a chain goes, and its arrivals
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

            # A free leaf counts only when it drives registers alone.
            set driver [balance_driver $net]
            if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} continue
            set mixed 0
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set load_inst [$load getInst]
                if {[[$load getMTerm] getName] ni {CLK clk} || [$load_inst findITerm GCLK] ne "NULL"
                    || [dict exists $block_latency [[$load_inst getMaster] getName]]} {
                    set mixed 1
                }
            }
            if {!$mixed} {
                dict lappend units [$driver findITerm A] $arrival
            }
        }

        # Target
        set arrivals {}
        dict for {point list} $units {
            lappend arrivals {*}$list
        }
        if {![llength $arrivals]} continue
        set arrivals [lsort -real $arrivals]
        set target [lindex $arrivals [expr {int([llength $arrivals] * $percentile / 100.0)}]]
        puts [format "balance: %s target %.1f ps, registers from %.1f to %.1f ps, %d units" \
                  [get_full_name $clock] $target [lindex $arrivals 0] [lindex $arrivals end] [dict size $units]]

        # Chains
        set index 0
        dict for {point list} $units {
            set sum 0.0
            foreach arrival $list {
                set sum [expr {$sum + $arrival}]
            }
            set mean   [expr {$sum / [llength $list]}]
            set stages [expr {int(($target - $mean) / $stage_delay + 0.5)}]
            if {$stages < 1} continue
            set inst [$point getInst]
            set net  [$point getNet]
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
                incr inserted
            }
            $point connect $net
            puts [format "balance: %s/%s at %.1f ps, %d buffers" [$inst getName] \
                      [[$point getMTerm] getName] $mean $stages]
            incr index
        }
    }
    return $inserted
}
