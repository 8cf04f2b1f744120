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
# M6 to M7 and from M8 to M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 0.4   -pitch 25.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 0.4   -pitch 25.0 -offset 5.0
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
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# Denser M5 straps across each SRAM reach its M4 supply pins.
define_pdn_grid -name sram -macro -cells {fakeram7_2048x39 fakeram_256x128} \
    -orient {R0 MY} -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
