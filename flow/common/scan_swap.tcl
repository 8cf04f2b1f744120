# ============================================================================
# scan_swap.tcl : every flop replaced by its scan twin
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# DFFHQN to SDFH
# The kit's scan flops have QN only, as DFFHQN does, so the data sense is
# kept and each chain inverts from one flop to the next. SI stays open
# until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name] && ![string match DFFHQNx* $master_name]} {
        error "scan_swap: [$inst getName] is a $master_name, which has no scan twin here"
    }
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} continue

    set name    [$inst getName]
    set clock   [[$inst findITerm CLK] getNet]
    set data    [[$inst findITerm D] getNet]
    set output  [[$inst findITerm QN] getNet]
    set master  [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $master $name]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm D]   connect $data
    [$flop findITerm SE]  connect $scan_enable
    if {$output ne "NULL"} {
        [$flop findITerm QN] connect $output
    }
    incr swapped
}

if {$swapped == 0} {
    error "scan_swap: no DFFHQN found"
}
puts "scan_swap: $swapped flops now SDFH"
