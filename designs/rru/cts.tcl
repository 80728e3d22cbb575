# Global route gives leaf nets the signal layers, and they land on M2 and M3.
# The tree is built with M3 wire so that leaf clusters are sized for them.
set clock_wire_layer M3
set clock_root_buffer BUFx16f_ASAP7_75t_L
set cts_sink_cluster_size 20
set cts_sink_cluster_diameter 25
# Gates split to 128 registers kept up to four levels of buffers below them,
# and their clock pins arrived about 300 ps ahead of their registers (run
# cts-6). Each gate now drives at most one leaf cluster. Extracted, gates of
# ICGx4 with 15 registers and ICGx3 with 9 read 60 to 76 ps of leaf slew at
# TT (route-4), so the sizes step up at fewer registers.
set clock_gate_max_sinks $cts_sink_cluster_size
# A group is also cut while one of its registers stands more than this
# (Manhattan) from the group's centre, where the gate is placed
# (flow/scripts/clock_gates.tcl).
set clock_gate_max_reach 20
set clock_gate_sizes {5 ICGx2_ASAP7_75t_L 8 ICGx3_ASAP7_75t_L 12 ICGx4_ASAP7_75t_L 20 ICGx5_ASAP7_75t_L}
# Long nets cut after the tree put up to three more buffers on some trunk
# branches and not on their neighbours, about 80 ps of skew. Leaf nets are
# short by construction, the gates' groups and the builder's clusters both
# within the cluster diameter, and the builder spaces trunk buffers itself.
set clock_buffer_distance 40

set setup_margin_ps $setup_guard_band(cts)
set hold_margin_ps 10
set max_utilization 70

# About 15,000 endpoints lie inside the guard band, most of them scan enable
# pins, and a full pass over them takes hours. Repair works on the worst 1%
# and stops after a fixed number of moves, since it was seen to stall on one
# path for hundreds of them.
set repair_tns_percent 1
set repair_max_iterations 600
