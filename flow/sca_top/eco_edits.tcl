# ECO EDITS OF THE TOP
# Sourced by flow/common/eco.tcl inside the incremental global route, before
# the repairs. eco_edit_nets returns the signal nets whose wires must go, so
# that the ECO routes them again.
set eco_edit_nets {}

# CLOCK LEAVES OVER THE SLEW LIMIT
# Sign-off holds clock-pin slew to 60 ps at the typical corner. On the first
# routed top, 39 pins were over (141 ps at g_tile[4].tile_wload[44], whose
# leaf buffer drives 24 registers over 138 um of the south band); the SS
# slew that this session reads on those pins was within 3 ps of sign-off's
# typical figure, since the leaves' wires set it. A leaf with a sink over the
# limit below is cut at the widest gaps between its sinks until no buffer
# drives sinks spread over more than the span below: at each cut, the part
# nearer the driver stays, and the other goes behind a new buffer at its
# centre.
set clock_slew_limit 55.0   ;# ps at SS
set clock_span_limit 60.0   ;# um of sinks behind one leaf buffer
source flow/common/clock_tree.tcl
split_slow_clock_leaves $clock_slew_limit $clock_span_limit BUFx8_ASAP7_75t_SL eco_clock_split
