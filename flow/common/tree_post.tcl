# ============================================================================
# tree_post.tcl : SRAM clocks on the register tree, then timing repair
# ============================================================================

set block [ord::get_db_block]

# Leaf nets of the tree that reach their source through buffers and
# inverters alone, so not through a clock gate
proc ungated_leaf {block buffer source} {
    set inst $buffer
    for {set depth 0} {$depth < 64} {incr depth} {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        if {[llength $inputs] != 1} {
            return 0
        }
        set input [lindex $inputs 0]
        if {[$input getName] eq $source} {
            return 1
        }
        set driver "NULL"
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return 0
        }
        set inst $driver
    }
    return 0
}

# A clock buffer of the given master, with its input on the given net and
# its output on a new clock net. Returns the buffer and the net.
proc clock_buffer {block master inst_name net_name input} {
    set buffer [odb::dbInst_create $block $master $inst_name]
    set net    [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    foreach pin [$buffer getITerms] {
        set mterm [$pin getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            $pin connect $input
        } else {
            $pin connect $net
        }
    }
    return [list $buffer $net]
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# Each SRAM gets a buffer of the leaf kind beside its clock pin, fed from
# the net above the nearest ungated leaf. Hung on a leaf net directly, the
# SRAMs lay up to 100 um of wire on it and saw up to 370 ps of clock slew.
# Hung on the net above the leaf itself, five SRAM buffers stretched that
# net to 260 um and 71 fF, and the lane's port registers on its leaves came
# up to 51 ps after the mean arrival. The SRAM buffers therefore hang on a
# branch of their own: a copy of that net's driver, fed from the driver's
# own input and placed beside it, so that they stay at the depth of the
# leaves and the leaves' net carries leaves alone.
set branches [dict create]
set dbu [$block getDbUnitsPerMicron]
set gap [expr {round(3.0 * $dbu)}]
set index 0
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name source
    set sram  [$block findInst $inst_name]
    set iterm [$sram findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y
    set nearest  "NULL"
    set distance 1e30
    set leaves   0
    foreach buffer [$block getInsts] {
        if {![string match {clkbuf_leaf_*} [$buffer getName]]} {
            continue
        }
        incr leaves
        lassign [$buffer getLocation] bx by
        set d [expr {abs($bx - $x) + abs($by - $y)}]
        if {$d < $distance && [ungated_leaf $block $buffer $source]} {
            set nearest  $buffer
            set distance $d
        }
    }
    if {$nearest eq "NULL"} {
        error "tree_post: none of $leaves leaf buffers reaches $source ungated, for $inst_name/$pin_name"
    }

    set parent "NULL"
    foreach leaf_pin [$nearest getITerms] {
        if {[$leaf_pin isInputSignal]} {
            set parent [$leaf_pin getNet]
        }
    }
    set master [$nearest getMaster]
    set driver "NULL"
    foreach parent_pin [$parent getITerms] {
        if {[$parent_pin isOutputSignal]} {
            set driver [$parent_pin getInst]
        }
    }
    if {$driver ne "NULL"} {
        if {![dict exists $branches [$parent getName]]} {
            set above "NULL"
            foreach driver_pin [$driver getITerms] {
                if {[$driver_pin isInputSignal]} {
                    set above [$driver_pin getNet]
                }
            }
            set branch_index [dict size $branches]
            lassign [clock_buffer $block [$driver getMaster] "clkbuf_sram_branch_${branch_index}_$source" \
                         "clknet_sram_branch_${branch_index}_$source" $above] branch branch_net
            lassign [$driver getLocation] dx dy
            $branch setLocation $dx $dy
            $branch setPlacementStatus PLACED
            puts "tree_post: [$branch getName] beside [$driver getName], fed from [$above getName]"
            dict set branches [$parent getName] $branch_net
        }
        set parent [dict get $branches [$parent getName]]
    }
    set name "clkbuf_sram_${index}_$source"
    lassign [clock_buffer $block $master $name "clknet_sram_${index}_$source" $parent] buffer net
    $iterm connect $net

    # Outside the SRAM edge that holds the pin, left to legalisation
    set box [$sram getBBox]
    if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
        set bx [expr {[$box xMin] - $gap - [$master getWidth]}]
    } else {
        set bx [expr {[$box xMax] + $gap}]
    }
    $buffer setLocation $bx $y
    $buffer setPlacementStatus PLACED
    puts [format "tree_post: %s/%s on %s from %s, %.1f um from its leaf" $inst_name $pin_name \
              $name [$parent getName] [expr {$distance / double($dbu)}]]
    incr index
}

# ----------------------------------------------------------------------------
# Leaves spread apart
# ----------------------------------------------------------------------------

# The tree builder put 28 registers of the lane's scatter clock on one leaf
# 93 um tall (twelfth pass), and the far ones saw 79 ps of clock slew at TT
# against 60. Where a leaf's loads stand more than LEAF_SPLIT_SPAN um apart
# along its longer side, those beyond the widest gap take a copy of the
# leaf buffer, fed from its input and placed at their centre, so that they
# stay at the depth of the other leaves. Nets that drive buffers are the
# tree's trunk and are left alone; the tree's dummy loads drive nothing.
if {[env_var_exists_and_non_empty LEAF_SPLIT_SPAN]} {
    set span_limit [expr {$::env(LEAF_SPLIT_SPAN) * $dbu}]
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                continue
            }
            set load_output [[$iterm getInst] findITerm Y]
            if {$load_output ne "NULL" && [$load_output getNet] ne "NULL"} {
                set loads {}
                break
            }
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                set box [[$iterm getInst] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            lappend loads [list $iterm $x $y]
        }
        if {$driver eq "" || [llength $loads] < 2} continue
        set source [$driver getInst]
        if {![string match BUF* [[$source getMaster] getName]]} continue
        set xs [lmap load $loads {lindex $load 1}]
        set ys [lmap load $loads {lindex $load 2}]
        set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set axis [expr {$width >= $height ? 1 : 2}]
        if {max($width, $height) <= $span_limit} continue

        set loads [lsort -integer -index $axis $loads]
        set cut 1
        set widest -1
        for {set index 1} {$index < [llength $loads]} {incr index} {
            set gap [expr {[lindex $loads $index $axis] - [lindex $loads [expr {$index - 1}] $axis]}]
            if {$gap > $widest} {
                set widest $gap
                set cut $index
            }
        }
        lassign [$source getLocation] sx sy
        set low  [lrange $loads 0 [expr {$cut - 1}]]
        set high [lrange $loads $cut end]
        set source_position [expr {$axis == 1 ? $sx : $sy}]
        set low_mean  [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap load $low {lindex $load $axis}]]] / [llength $low]}]
        set high_mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap load $high {lindex $load $axis}]]] / [llength $high]}]
        set far [expr {abs($high_mean - $source_position) > abs($low_mean - $source_position) ? $high : $low}]

        set input [[$source findITerm A] getNet]
        set name [$source getName]
        lassign [clock_buffer $block [$source getMaster] "${name}_split" "[$net getName]_split" $input] copy copy_net
        set cx 0
        set cy 0
        foreach load $far {
            lassign $load iterm x y
            $iterm disconnect
            $iterm connect $copy_net
            set cx [expr {$cx + $x}]
            set cy [expr {$cy + $y}]
        }
        $copy setLocation [expr {$cx / [llength $far]}] [expr {$cy / [llength $far]}]
        $copy setPlacementStatus PLACED
        incr split
        puts [format "tree_post: %s spans %.1f um, %d of its %d loads moved to %s" [$net getName] \
                  [expr {max($width, $height) / double($dbu)}] [llength $far] [llength $loads] [$copy getName]]
    }
    puts "tree_post: $split leaves split"
}

detailed_placement

# ----------------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------------

# The port budgets follow the tree's mean arrival, so the constraints are
# read again now that it stands.
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------

# Ports that meet logic get their buffer here, ahead of routing. The
# lane's repair round used to find 20 of them after the detailed route.
source $::env(COMMON_FLOW_DIR)/port_buffers.tcl
puts "tree_post: [buffer_bare_ports [ord::get_db_block] BUFx4_ASAP7_75t_R] ports buffered"

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

# Slack after repair
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# SRAM clock pins
foreach entry $::sram_clock_pins {
    set pin [get_pins [lindex $entry 0]/[lindex $entry 1]]
    puts [format "tree_post: %s slew %.1f ps arrival %.1f ps" [get_full_name $pin] \
              [get_property $pin slew_max] [get_property $pin arrival_max_rise]]
}
