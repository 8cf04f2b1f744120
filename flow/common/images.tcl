# ============================================================================
# images.tcl : floorplan and placement pictures of one database
# ============================================================================

# IMAGE_DB names the database and IMAGE_DIR the folder. The floorplan view
# shows the SRAMs, blockages, pins and supply grid, the placement view the
# cells without the grid.

read_db $::env(IMAGE_DB)
set name [[ord::get_db_block] getName]

set floorplan_view {
    {Layers/M7 false}
    {Layers/M8 false}
    {Layers/M9 false}
    {Nets/Signal false}
    {Instances/StdCells/* false}
    {Instances/Macro true}
    {Misc/Instances/Blockages true}
    {{Misc/Scale bar} true}
}
set placement_view {
    {Nets/Power false}
    {Nets/Ground false}
    {Nets/Signal false}
    {Instances/StdCells/* true}
    {Instances/Macro true}
    {{Misc/Detailed view} true}
    {{Misc/Scale bar} true}
}

foreach {view options} [list floorplan $floorplan_view placement $placement_view] {
    set arguments {}
    foreach option $options {
        lappend arguments -display_option $option
    }
    save_image -width 460 {*}$arguments [file join $::env(IMAGE_DIR) ${name}_$view.png]
}
