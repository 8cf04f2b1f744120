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
