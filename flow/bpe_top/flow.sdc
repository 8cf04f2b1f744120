# ============================================================================
# flow.sdc : bpe_top constraints for synthesis and implementation
# ============================================================================

source $::env(TOP_FLOW_DIR)/func.sdc

# The flow times capture and shift paths in one run, so the scan enable is
# left free here: the chains then get hold repair at the functional clock.
unset_case_analysis [get_ports scan_en]

# The scan enable is timed in no sign-off mode: func.sdc holds it at 0 and
# shift.sdc at 1, and no mode gives it an input delay, so its tree to the
# scan flops' SE pins and the clock gates' test enables is checked for
# neither setup nor hold, a listed miss (integration notes, section Scan
# chains). It changes only in scan test, never at the functional clock, so
# its setup against the functional period is no requirement here either.
set_false_path -setup -from [get_ports scan_en]
