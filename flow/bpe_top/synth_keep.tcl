# ============================================================================
# synth_keep.tcl : crossbar slice outputs kept apart in synthesis
# ============================================================================

# Sourced by ORFS synthesis as SYNTH_CANONICALIZE_TCL, on the elaborated
# hierarchy. The four crossbar slices hold equal registers for their lanes,
# and synthesis merged them, so that one slice-0 flop drove the inputs of
# lanes 1 to 3 and the sign-off rtl comparison found 1,125 registers whose
# next state differed from the RTL's. The registers that drive a slice's or
# a queue's outputs, and the frame base, are kept, each in its own flop.

# A queue's granted flop loads the same grant as pair_credit or the slice's
# sort_in_credit, and the merge left the queue's pop on the other register.
# Both are kept. The frontend writes a continuous assignment as a $buf cell,
# so the walk from a queue output passes through it to reach the flop.

yosys proc
yosys select -set slice_out {top_xbar_slice*/o:*} %ci1:+\[Q\]
yosys select -set queue_out {top_queue*/o:*} %ci2:+\$buf\[A,Y\] %ci1:+\[Q\]
yosys select -set pair_credit {top_pairs*/o:pair_credit} %ci1:+\[Q\]
yosys select -set frame_base {top_frame*/w:base} %ci1:+\[Q\]
yosys select -set flops t:\$dff t:\$sdff t:\$dffe t:\$sdffe t:\$sdffce
yosys setattr -set keep 1 @slice_out @queue_out @pair_credit @frame_base %u %u %u @flops %i
yosys select -count @slice_out @queue_out @pair_credit @frame_base %u %u %u @flops %i
