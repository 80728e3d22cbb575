add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The rails climb to M5 straps under the M9 straps, and the M5 straps reach
# M8 and M9 only where an M8 strap crosses them. The single-cut stacks from
# the M2 rails to M9 at every rail crossing of route-2 left 5,576 M6 spacing
# markers at their landings in the first routing iteration (run route-2a),
# while the worst drop was 1.67% of the 3% allowed.
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 7.2 -offset 1.94
add_pdn_stripe -grid core -layer M8 -width 0.4 -pitch 6.75 -offset 0.2 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 0.8 -pitch 7.2 -offset 1.6 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grid
# fakeram supply pins are M4 stripes across the macro, joined to the M9
# straps above them by the same single-cut stacks.
define_pdn_grid -name macro -voltage_domains CORE -macro -default -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid macro -layers {M4 M9} -max_rows 1 -max_columns 1

# The stacks on the M9 strap nearest each pin edge, 1.4 um to 1.8 um inside
# the macro, held all 77 router violations after iteration 5 of route-5
# (M6 spacing, shorts and end-of-line keep-outs against their M6 pads, at
# the pin edges of u_working and u_committed). Those stacks are removed
# (flow/scripts/pdn.tcl). Route-6 left its last 2 violations (M6 spacing
# to VSS, iterations 5 to 25) at the stacks of the next strap, 5.4 um inside
# u_committed's west pin edge, where the signal wires cross the macro on M5
# and M6: on the checkpoint pair (33.25 um wide) the keep-out now takes that
# strap's stacks too. The other macros keep 3 um, since the 8.93 um wide
# token records hold one strap a net beyond it.
set pin_edge_stack_keepout_um {fakeram7_64x256 6.5 * 3.0}
set pin_edge_stack_top_layer M7
