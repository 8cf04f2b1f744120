# ============================================================================
# synth_words.tcl : array registers kept one word each
# ============================================================================

# Sourced by ORFS synthesis as SYNTH_CANONICALIZE_TCL, on the elaborated
# hierarchy. Memory port sharing widened arrays written word by word, such
# as the three 12-bit row_end words of lane_query, into one register named
# after word 0, and the sign-off rtl comparison then started the bits of
# the other words apart from the RTL's. The arrays are mapped to flops
# here without widening, so each word keeps its own flops and its name.

yosys proc
yosys memory -nowiden
