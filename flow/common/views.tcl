# ============================================================================
# views.tcl : timing model of a hardened block at one corner
# ============================================================================

# Run through ORFS 'make run' with CORNER set, one session a corner, since
# a session with several corners gives every view the slow clock-to-output.
# VIEW_DB names the database, VIEW_SDC its functional constraints and
# VIEW_LIB the model to write. VIEW_IDEAL_CLOCK=1 marks a database that has
# no clock tree yet.

source $::env(PLATFORM_TCL)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)
read_sdc $::env(VIEW_SDC)

# A driving cell on a clock port would count into every arc of the model.
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set_drive 0 [get_ports [get_full_name $source]]
    }
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
write_timing_model $::env(VIEW_LIB)

# Before the clock tree one bare net reaches every register, and the model
# gives its delay, several ns, as the clock tree path. The data arcs count
# from an ideal clock at the registers, so that path is set to zero to
# match them, and the top sees the lane with an ideal clock as its own.
if {[info exists ::env(VIEW_IDEAL_CLOCK)] && $::env(VIEW_IDEAL_CLOCK)} {
    set file [open $::env(VIEW_LIB)]
    set text [read $file]
    close $file
    set count [regsub -all {(timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*(")} \
                   $text {\10.0\30.0\4} text]
    if {$count == 0} {
        error "views: no clock tree path in $::env(VIEW_LIB)"
    }
    set file [open $::env(VIEW_LIB) w]
    puts -nonewline $file $text
    close $file
    puts "views: $count clock tree paths set to an ideal clock"
}
