# ECO on the routed database (flow/scripts/eco.tcl), by threshold-flavour
# swaps only. Repair aims at sign-off's own margin of 0 ps plus a little, since
# the flow's extraction and sign-off's differ by a few picoseconds a path.
set eco_setup_margin_ps 10
set eco_hold_margin_ps 5
# A swap opens no net, so every failing endpoint is worked. Sixty passes
# took 232 s on grt-19's database at its global-route estimate and left
# -5.4 ps from -37.2 ps.
set eco_repair_tns_percent 100
set eco_repair_max_iterations 60
# rounds of the slew and hold swaps (flow/scripts/eco_flavour.tcl)
set eco_slew_rounds 3
set eco_hold_rounds 10
# rounds of the setup, skew and clock slew swaps that follow the resizer's
set eco_setup_rounds 3
set eco_skew_rounds 2
set eco_clock_slew_rounds 2
# Sign-off's clock slew limit (60 ps) holds at TT; the ECO times SS and FF.
# On route-8's layout the register clock pins read 0.79 to 0.82 times at TT
# what they read at SS, so 70 ps at SS stands for about 56 ps at TT.
set eco_clock_slew_slow_ps 70
