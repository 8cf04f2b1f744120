# ============================================================================
# abstract.tcl : reserved M6 bands opened in the lane's abstract LEF
# ============================================================================

# The abstract blocks every layer that the lane uses over its whole
# outline. Its M6 blockage is cut back to leave the three reserved bands
# open, so the cluster buses can cross the lane there.

source [file join $::env(COMMON_FLOW_DIR) bands.tcl]

set path $::env(ABSTRACT_LEF)
set file [open $path]
set lines [split [read $file] "\n"]
close $file

set height ""
foreach line $lines {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} break
}
if {$height eq ""} {
    error "abstract: no SIZE in $path"
}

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
        foreach band [m6_bands 0.0 $height] {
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
puts "abstract: M6 bands opened in $path"
