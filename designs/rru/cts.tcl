# Global route gives leaf nets the signal layers, and they land on M2 and M3.
# The tree is built with M3 wire so that leaf clusters are sized for them.
set clock_wire_layer M3
set clock_root_buffer BUFx16f_ASAP7_75t_L
set cts_sink_cluster_size 20
set cts_sink_cluster_diameter 25
# With 64 registers a gate, the enables of the split gates were the worst
# paths at global route, since each enable spreads over all its copies.
set clock_gate_max_sinks 128
set clock_max_wire_length 40

set setup_margin_ps $setup_guard_band(cts)
set hold_margin_ps 10
set max_utilization 70

# About 15,000 endpoints lie inside the guard band, most of them scan enable
# pins, and a full pass over them takes hours. Repair works on the worst 1%
# and stops after a fixed number of moves, since it was seen to stall on one
# path for hundreds of them.
set repair_tns_percent 1
set repair_max_iterations 600
