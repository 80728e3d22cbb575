# timing ECO on the routed database (flow/scripts/eco.tcl)
# Repair aims at sign-off's own margin of 0 ps plus a little for the change
# from the ECO's estimates on the rerouted nets to their extraction.
set eco_setup_margin_ps 10
set eco_hold_margin_ps 5
# Each move costs a reroute of its nets, so the worst 2% of the failing
# endpoints are worked, within a fixed number of moves. A move took about
# 15 s at global route, so 100 keep the repair near half an hour.
set eco_repair_tns_percent 2
set eco_repair_max_iterations 100
# Wires of untouched nets within this distance of a new, resized or moved
# cell on M1 or M2 are routed again (the M2 spacing of the technology LEF
# is 0.018 um; the margin covers the end-of-line keep-outs).
set eco_cell_clearance_um 0.1
