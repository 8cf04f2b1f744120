# ============================================================================
# damage_floorplan.tcl : a placed lane with one SRAM turned, one pin moved
# ============================================================================

# DAMAGE_IN names the placed database and DAMAGE_OUT the copy to write.
# check_floorplan.tcl must fail on the copy.

read_db $::env(DAMAGE_IN)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        puts "damage_floorplan: [$inst getName] turned to R180"
        break
    }
}

set die   [$block getDieArea]
set bterm [$block findBTerm clk_core]
set pin   [lindex [$bterm getBPins] 0]
set box   [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x     [expr {([$box xMin] + [$box xMax]) / 2}]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer [expr {$x - 9}] [expr {[$die yMax] - 200}] [expr {$x + 9}] [$die yMax]
$pin setPlacementStatus PLACED
puts "damage_floorplan: clk_core moved to the north edge"

write_db $::env(DAMAGE_OUT)
