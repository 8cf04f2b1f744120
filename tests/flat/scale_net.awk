# ============================================================================
# scale_net.awk : one SPEF net's capacitance scaled up
# ============================================================================

# Usage: awk -v NET=name -v FACTOR=n -f scale_net.awk file.spef file.spef
# The first pass reads the name map, the second writes the SPEF with every
# capacitance of NET, and its total, multiplied by FACTOR.

# Name map
FNR == NR {
    if ($0 ~ /^\*NAME_MAP/) {
        in_map = 1
    } else if (in_map && $0 ~ /^\*[0-9]+[ \t]/) {
        names[$1] = $2
    } else if (in_map && $0 ~ /^\*/) {
        in_map = 0
    }
    next
}

# Net header
/^\*D_NET/ {
    name = ($2 in names) ? names[$2] : $2
    in_net = (name == NET)
    in_cap = 0
    if (in_net) {
        $3 = $3 * FACTOR
        found++
    }
    print
    next
}

# Capacitance section of the net
in_net && /^\*CAP/ { in_cap = 1; print; next }
in_net && /^\*/    { in_cap = 0; if ($0 ~ /^\*END/) in_net = 0; print; next }
in_cap && NF >= 3  { $NF = $NF * FACTOR; print; next }

{ print }

END {
    if (found != 1) {
        printf "scale_net: %d nets named %s\n", found, NET > "/dev/stderr"
        exit 1
    }
}
