# ============================================================================
# port_groups.tcl : lane port groups and their directions
# ============================================================================

# A lane port belongs to the first group whose name starts its own. The
# clock, the scan enable and test mode carry no budget.
set port_groups {
    ctrl_        in
    sort_in_     in
    sort_out_    out
    box_in_      in
    fetch_req_   out
    serve_req_   in
    serve_resp_  out
    lookup_req_  out
    lookup_resp_ in
    pair_        out
    rst_core_n   in
    scan_in      in
    scan_out     out
}
set port_unbudgeted {clk_core scan_en test_mode}

# The group of a port, none for an unbudgeted one, or empty
proc port_group {port} {
    regsub {\[[0-9]+\]$} $port {} base
    if {$base in $::port_unbudgeted} {
        return none
    }
    foreach group [dict keys $::port_groups] {
        if {[string match "$group*" $port]} {
            return $group
        }
    }
    return ""
}
