# ============================================================================
# pdn.tcl : lane power grid, M1 to M6, pins on M6
# ============================================================================

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------

# M6 straps stop at the reserved bands, whose routing blockages pdngen
# keeps clear, so across a band the M5 straps alone carry the supply. Rows
# that end at an SRAM halo also hang on their M1 and M2 rails out to the
# next M5 strap. At 0.12 um every 5.4 um the rows east of box SRAM 0 hung
# 4.2 um to the next pair and the routed lane dropped 1.077% (VDD) and
# 0.989% (VSS) in sign-off's ir check; at 0.12 um every 3.6 um the same
# lane's 43 mW dropped 0.61% and 0.57% in OpenROAD's own analysis, for
# 15% of the lane's M5 tracks against 11%. The ir check of sign-off
# measures it.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 3.6 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# Denser M5 straps across each SRAM reach its M4 supply pins.
define_pdn_grid -name sram -macro -cells {fakeram7_256x32 fakeram_256x128} \
    -orient {R0 MY} -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
