set signal_layers {M2 M7}
set clock_layers {M4 M7}

set place_density 0.60
set place_timing_driven 1
set place_routability_driven 1

set setup_margin_ps $setup_guard_band(place)
# In route-4 the placement buffers on nets of about 90 um were routed over
# two to three times their length, a third to a half on M2 and M3, and read
# 100 to 118 ps of wire delay at global route that the estimate did not see.
# Repair cuts nets at 50 um, so that such a detour costs about 35 ps.
set max_wire_length_um 50
# Placement repair splits every signal net of more loads than this, ahead of
# its own and every later timing repair. In eco-6's sign-off all but three of
# the 90 pins over the slew limit, at any corner, were loads of three nets of
# 61 to 103 loads that placement repair had built (66 to 129 um of wire, most
# of it on M2 and M3), which global route estimated at 176 to 241 ps of slew
# at the slow corner and sign-off read at up to 349 ps. The same limit at
# global route cost 110 ps of setup slack, which global route's short timing
# repair could not win back (grt-20).
set max_fanout 48
set max_utilization 70
set gate_clock core_clk
