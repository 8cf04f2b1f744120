# ============================================================================
# rebalance.tcl : clock units set again on routed parasitics
# ============================================================================

source $::env(COMMON_FLOW_DIR)/balance.tcl

# Chains of every unit set again to the target from the arrivals of the
# present parasitics, by adding buffers at the pin or taking out chain
# buffers. In the first round only, a unit still late with no chain left
# moves to the clock net that has a load within 100 um whose arrival, with
# the wire to it, comes nearest its need. Large moves in a first round on
# the top landed 100 ps or more from their aim, so later rounds correct
# with chains alone. With ADD 0 no chain grows, and LATE_LIMIT sets how
# late a unit may be before it moves (half a stage by default). Returns
# the numbers of buffers added and removed and of units moved.
proc balance_adjust {block libs percentile stage_delay prefix round {add 1} {late_limit ""}} {
    if {$late_limit eq ""} {
        set late_limit [expr {$stage_delay / 2.0}]
    }
    set block_latency [balance_block_latency $libs]
    set dbu     [$block getDbUnitsPerMicron]
    set added   0
    set removed 0
    set moved   0
    foreach clock [all_clocks] {
        set units [balance_units $block $block_latency $clock]
        if {![dict size $units]} continue
        set target [balance_percentile $units $percentile]
        puts [format "balance: %s target %.1f ps, %d units" [get_full_name $clock] $target [dict size $units]]

        # Points that a unit may move to: the loads of the clock's own nets
        # driven by buffers, each with its arrival
        set taps {}
        foreach inst [$block getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
            set root [balance_root $output]
            foreach iterm [$output getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                if {$pin eq ""} continue
                set arrival [get_property $pin arrival_max_rise]
                if {$arrival eq "" || $arrival eq "INF"} continue
                lassign [$iterm getAvgXY] found x y
                lappend taps [list $output $root $arrival $x $y]
            }
        }

        set index 0
        dict for {point list} $units {
            set mean   [balance_mean $list]
            set chain  [balance_chain $point $prefix]
            set stages [expr {int(round(($target - $mean) / $stage_delay))}]
            if {$stages > 0 && !$add} continue
            if {$stages > 0} {
                balance_add $block $point $stages ${prefix}_r${round} $index
                incr added $stages
                incr index
                puts [format "balance: %s at %.1f ps, %d buffers added" [balance_unit_name $point] $mean $stages]
                continue
            }
            if {$stages == 0 && $mean - $target < $late_limit} continue

            set taken [expr {min(-$stages, [llength $chain])}]
            foreach buffer [lrange $chain 0 [expr {$taken - 1}]] {
                balance_remove $block $buffer
            }
            incr removed $taken
            set late [expr {$mean - $target - $taken * $stage_delay}]
            if {$taken} {
                puts [format "balance: %s at %.1f ps, %d chain buffers removed" [balance_unit_name $point] $mean $taken]
            }
            if {$late < $late_limit || $round > 1} continue

            # Move to an earlier net: the pin's arrival less its lateness
            set net  [$point getNet]
            set root [balance_root $net]
            set pin_arrival ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver_pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                    if {$driver_pin ne ""} {
                        set pin_arrival [get_property $driver_pin arrival_max_rise]
                    }
                }
            }
            if {$pin_arrival eq "" || $taken} continue
            set need [expr {$pin_arrival - $late}]
            lassign [$point getAvgXY] found px py
            set own "NULL"
            if {[[$point getInst] findITerm Y] ne "NULL"} {
                set own [[[$point getInst] findITerm Y] getNet]
            }
            set best "NULL"
            set best_cost 1e30
            foreach tap $taps {
                lassign $tap tap_net tap_root arrival x y
                if {$tap_root ne $root || $tap_net eq $net || $tap_net eq $own} continue
                set distance [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
                if {$distance > 100} continue
                set cost [expr {abs($arrival + 0.2 * $distance - $need)}]
                if {$cost < $best_cost} {
                    set best $tap_net
                    set best_cost $cost
                }
            }
            if {$best eq "NULL" || $best_cost > $late / 2} {
                puts [format "balance: %s at %.1f ps, %.1f ps late, no earlier net within 100 um" \
                          [balance_unit_name $point] $mean $late]
                continue
            }
            $point disconnect
            $point connect $best
            incr moved
            puts [format "balance: %s at %.1f ps, %.1f ps late, moves from %s to %s" \
                      [balance_unit_name $point] $mean $late [$net getName] [$best getName]]
        }
    }
    return [list $added $removed $moved]
}

# Buffers whose output net was left with no load after units moved, and
# the buffers that fed only them. The detailed router stops on such a pin
# (DRT-0222), since the global router gives a net with no load no guide.
# The tree's dummy loads, whose outputs have no net, stay. Returns the
# number removed.
proc balance_drop_unloaded {block} {
    set dropped 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL" || [llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} continue
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr dropped
            set found 1
        }
    }
    return $dropped
}
