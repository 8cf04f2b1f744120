# ============================================================================
# pdn.tcl : top power grid, rails to an M8 and M9 mesh, pins on M9
# ============================================================================

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------

# Rails, M5 and M6 serve the strip. M7 straps cross the whole die and meet
# the lanes' M6 supply pins. The via arrays get the deck's cut pitches from
# M6 to M7 and from M8 to M9. M8 and M9 carry three pairs of straps in each
# 25 um: with one pair, the current of the lanes (72% of the block's) spread
# through 25 um of thin M9 to the bumps, and the static drop read 4.2% on
# VDD and 4.0% on VSS against the top's share of 2%.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
foreach layer {M8 M9} {
    foreach offset {5.0 13.4 21.8} {
        add_pdn_stripe -grid core -layer $layer -width 1.6 -spacing 0.4 \
            -pitch 25.0 -offset $offset
    }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Lane grid
# ----------------------------------------------------------------------------

define_pdn_grid -name lane -macro -cells bpe_lane -voltage_domains CORE \
    -orient R0 -halo {0 0 0 0}
# A lane's current leaves through its M6 supply stripes. Dense M7 straps
# over each lane take it up to M8 near where it enters, rather than along
# the M6 stripes to the core's M7 straps 10.8 um apart, which held a third
# of the drop. No top signal crosses a lane on M7.
add_pdn_stripe -grid lane -layer M7 -width 0.544 -spacing 0.096 -pitch 2.16 -offset 1.0
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lane -layers {M7 M8}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# Denser M5 straps across each SRAM reach its M4 supply pins.
define_pdn_grid -name sram -macro -cells {fakeram7_2048x39 fakeram_256x128} \
    -orient {R0 MY} -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
