# ============================================================================
# views.tcl : timing model of a hardened block at one corner
# ============================================================================

# Run through ORFS 'make run' with CORNER set, one session a corner, since
# a session with several corners gives every view the slow clock-to-output.
# VIEW_DB names the database, VIEW_SDC its functional constraints and
# VIEW_LIB the model to write. VIEW_IDEAL_CLOCK=1 marks a database that has
# no clock tree yet, and VIEW_SPEF gives the extracted parasitics of a routed
# one. VIEW_CLOCK_LAYER estimates the wires of a tree not yet routed on
# that layer, as the tree builder did.

set ideal_clock [expr {[info exists ::env(VIEW_IDEAL_CLOCK)] && $::env(VIEW_IDEAL_CLOCK)}]

source $::env(PLATFORM_TCL)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)
if {!$ideal_clock} {
    set ::clock_tree_built 1
}

# A driving cell on a clock port would count into every arc of the model,
# so the constraints leave it off for a view.
set ::timing_view 1
set ::timing_view_clock_free 0
read_sdc $::env(VIEW_SDC)
if {!$::timing_view_clock_free} {
    error "views: $::env(VIEW_SDC) does not leave the clock port undriven for a view"
}

# The functional constraints declare the scan ports' paths false, but the
# top times its shift mode through this model too, so it keeps their arcs.
unset_path_exceptions -from [get_ports -quiet scan_in*]
unset_path_exceptions -to   [get_ports -quiet scan_out*]

source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(VIEW_CLOCK_LAYER)]} {
    set_wire_rc -clock -layer $::env(VIEW_CLOCK_LAYER)
}
if {[info exists ::env(VIEW_SPEF)]} {
    read_spef $::env(VIEW_SPEF)
} else {
    estimate_parasitics -placement
}
write_timing_model $::env(VIEW_LIB)

# The top's tree builder and its balance count a block by its clock tree
# path, and the model gives the earliest and the latest register, 260 ps
# apart in the lane. What the top must meet is the lane's port registers,
# which launch or capture through a pin other than the clock and scan
# pins, so both paths are set to their mean late arrival. They came 20 to
# 30 ps after the mean over all the lane's registers. Before the clock tree
# one bare net reaches every register, and the model gives its delay,
# several ns, as the clock tree path. There the data arcs count from an
# ideal clock, so the path is set to zero.
if {[llength [all_clocks]] != 1} {
    error "views: expected one clock, found [llength [all_clocks]]"
}
set latency 0.0
if {!$ideal_clock} {
    set all_mean [mean_clock_arrival [get_full_name [all_clocks]]]
    set excluded {scan_en test_mode scan_in scan_out}
    set inputs {}
    set outputs {}
    foreach port [all_inputs -no_clocks] {
        if {[regsub {\[[0-9]+\]$} [get_full_name $port] {}] ni $excluded} {
            lappend inputs $port
        }
    }
    foreach port [all_outputs] {
        if {[regsub {\[[0-9]+\]$} [get_full_name $port] {}] ni $excluded} {
            lappend outputs $port
        }
    }
    set port_registers [concat \
        [get_fanout -from $inputs -endpoints_only -flat -only_cells] \
        [get_fanin -to $outputs -startpoints_only -flat -only_cells]]
    set sum 0.0
    set count 0
    foreach cell [lsort -unique $port_registers] {
        if {[string match fakeram* [get_property $cell ref_name]]} continue
        set pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
        if {[llength $pin] != 1} continue
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "" || $path eq "NULL"} continue
        set sum [expr {$sum + [sta::time_sta_ui [$path arrival]]}]
        incr count
    }
    if {$count == 0} {
        error "views: no port register with a clock arrival"
    }
    set latency [format %.3f [expr {$sum / $count}]]
    puts [format "views: %d port registers, mean late arrival %s, all registers %.3f" \
              $count $latency $all_mean]
}

set file [open $::env(VIEW_LIB)]
set text [read $file]
close $file
set count [regsub -all {(timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*(")} \
               $text "\\1$latency\\3$latency\\4" text]
if {$count == 0} {
    error "views: no clock tree path in $::env(VIEW_LIB)"
}
set file [open $::env(VIEW_LIB) w]
puts -nonewline $file $text
close $file
puts "views: $count clock tree paths set to $latency"
