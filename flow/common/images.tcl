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

set routed_view {
    {Nets/Power false}
    {Nets/Ground false}
    {Nets/Signal true}
    {Nets/Clock true}
    {Instances/StdCells/* true}
    {Instances/Macro true}
    {{Misc/Scale bar} true}
}

# IMAGE_VIEWS picks the views, floorplan and placement by default.
set views {floorplan placement}
if {[info exists ::env(IMAGE_VIEWS)]} {
    set views $::env(IMAGE_VIEWS)
}
foreach view $views {
    set options [set ${view}_view]
    set arguments {}
    foreach option $options {
        lappend arguments -display_option $option
    }
    save_image -width 460 {*}$arguments [file join $::env(IMAGE_DIR) ${name}_$view.png]
}
