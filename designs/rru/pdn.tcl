add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The rails reach M9 through single-cut stacks, which take one track on each
# layer from M3 to M7. At a pitch of 4.8 um for each net (run route-1) the
# stacks' landings caused 92% of the M6 routing violations, while the worst
# drop was 0.80% at clock leaf buffers beside the macros. A pitch of 7.2 um
# takes a third of the stacks away and still puts every macro, the narrowest
# 8.93 um wide, under a whole strap of both nets.
add_pdn_stripe -grid core -layer M9 -width 0.8 -pitch 7.2 -offset 1.6 -extend_to_boundary

# M8 runs along the rails and a stack cannot pass through an M8 strap, so the
# M8 straps are narrow and centred between two rails, clear of the stack pads.
add_pdn_stripe -grid core -layer M8 -width 0.08 -pitch 13.5 -offset 0.095 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_rows 1 -max_columns 1
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grid
# fakeram supply pins are M4 stripes across the macro, joined to the M9
# straps above them by the same single-cut stacks.
define_pdn_grid -name macro -voltage_domains CORE -macro -default -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid macro -layers {M4 M9} -max_rows 1 -max_columns 1
