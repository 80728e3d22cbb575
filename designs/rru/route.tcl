set route_bottom_layer M2
set route_top_layer M7
set clock_bottom_layer M4

# global route
# With 0.25 on every layer the placed design used about 30% of M2 to M4 and
# 10% of M5 to M7, without overflow. M2 and M3 give up more, so the long
# nets climb and the pin access keeps its tracks. At 0.40 on M2 and 0.30 on
# M3, M2 still held 45% of the violations of the first detailed-route
# iteration (31.8k of 71.2k, eolKeepOut and pin-access rechecks the largest
# types) and M3 19%, while M5 to M7 used 10% to 32% of their tracks at
# global route (run route-2a). With nets cut at 50 um, 0.15 on M6 left 18
# overflowed edges over the checkpoint pair after 100 congestion iterations
# (grt-10, grt-11), and 0.10 routed without overflow in 19 (grt-12).
set layer_adjustments {M2 0.55 M3 0.40 M4 0.20 M5 0.15 M6 0.10 M7 0.15}
set congestion_iterations 100

set slew_margin_percent 20
set cap_margin_percent 20
# the slew pass after timing and hold repair cuts no wire shorter than this
set late_max_wire_length_um 1000
# Clock gates whose registers' clock pins read more slew than this on
# global-route estimates, at either corner, take the ladder's largest size
# (flow/scripts/global_route.tcl). It is sign-off's limit at the typical
# corner. On route-7's global route the two small gates that broke that
# limit in sign-off (up to 64.5 ps) read 96.5 and 88.1 ps, and six more
# small gates read over 60 ps; the largest gates read up to 72.7 ps and
# passed.
set clock_sink_slew_ps 60
set clock_gate_ladder {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set setup_margin_ps $setup_guard_band(global_route)
set hold_margin_ps 10
set max_utilization 75
# Each move at global route costs about 15 s, because the routes of the
# touched nets are redone. The worst path is repaired here within a budget,
# and what is left goes to the routed database. In grt-21 the budget of 50
# moves ended with 84 endpoints failing (-50.1 ps) and the ECO's swaps then
# stopped at -22.6 ps on the routed block, so the budget is 100 moves.
set repair_tns_percent 1
set repair_max_iterations 100

# detailed route
# In route-3 (ten threads) the router's count fell to 6 by iteration 4 and
# stood at 3 (metal spacing on M6) from iteration 21 to iteration 53, at up
# to 3:49 an iteration: the iterations after 21 changed nothing. The route
# ends at iteration 25, and every fifth iteration writes its violations
# (reports/5_route_drc.rpt-N.rpt), so a class that stays can be read while
# the route runs.
set route_end_iteration 25
set route_report_step 5
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
