# ============================================================================
# handoff_abstract.tcl : abstract LEF of a final database, M6 bands open
# ============================================================================

# ABSTRACT_DB names the database and ABSTRACT_LEF the file to write.

read_db $::env(ABSTRACT_DB)
set block [ord::get_db_block]
set path  $::env(ABSTRACT_LEF)
write_abstract_lef -bloat_occupied_layers $path

# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------

if {[$block getName] eq "bpe_lane"} {
    source [file join $::env(COMMON_FLOW_DIR) .. bpe_lane abstract.tcl]
    exit
}

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# The top keeps the lanes' bands free on M6 across the whole die, channels
# included, so its abstract opens them over its full width for the cluster
# buses that cross the row.
source [file join $::env(COMMON_FLOW_DIR) bands.tcl]

set lane [$block findInst u_lane0]
if {$lane eq "NULL"} {
    error "abstract: no instance u_lane0 in [$block getName]"
}
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set box   [$lane getBBox]
set bands [m6_bands [expr {([$box yMin] - [$die yMin]) / double($dbu)}] [expr {[$box getDY] / double($dbu)}]]

set file [open $path]
set lines [split [read $file] "\n"]
close $file

set result {}
set opened 0
set in_obs 0
set layer ""
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
    if {[regexp {^\s*END\s*$} $line]} { set in_obs 0 }
    if {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        lappend result $line
        continue
    }
    if {$in_obs && $layer eq "M6" && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
        set low $y1
        foreach band $bands {
            lassign $band band_low band_high
            if {$band_low > $low} {
                lappend result [format "%sRECT  %s %.3f %s %.3f ;" $indent $x1 $low $x2 [expr {min($band_low, $y2)}]]
            }
            set low [expr {max($low, $band_high)}]
        }
        if {$low < $y2} {
            lappend result [format "%sRECT  %s %.3f %s %s ;" $indent $x1 $low $x2 $y2]
        }
        incr opened
        continue
    }
    lappend result $line
}
if {$opened != 1} {
    error "abstract: expected one M6 blockage in $path, found $opened"
}

set file [open $path w]
puts -nonewline $file [join $result "\n"]
close $file
set words {}
foreach band $bands {
    lappend words [format "%.3f to %.3f" {*}$band]
}
puts "abstract: M6 bands [join $words {, }] um opened in $path"
