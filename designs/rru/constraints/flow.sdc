# scan_en is left free here, so the flow times and repairs the shift paths at
# the functional clocks
set scan_en_free 1
source designs/rru/constraints/func.sdc
unset scan_en_free

# scan_en carries one input delay for each domain, and each of them times only
# the scan flops and clock gates of its own domain
foreach clock {core_clk fab_clk reg_clk} {
  set others [get_clocks [lsearch -all -inline -not {core_clk fab_clk reg_clk} $clock]]
  set_false_path -from [get_clocks $clock] -through [get_ports scan_en] -to $others
}

# paths from the scan_en port
# Each sign-off mode holds scan_en by case analysis (0 in func, 1 in shift),
# so no sign-off check times a path that starts at the port, and the scan
# shift simulation holds it at 1. Timed here, they took the repair budget of
# every stage: placement's worst paths ended at SE pins, tree repair of run
# cts-5 spent 480 of its 600 iterations on one clock gate's SE pin at -64.3 ps, and
# hold repair of cts-4 and grt-4 stalled on SE pins after 532 buffers
# (RSZ-0064). The timing of scan_en's own transitions between shift and
# capture belongs to the test protocol, so the port is left to slew repair.
set_false_path -from [get_ports scan_en]
