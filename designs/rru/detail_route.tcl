# first routed pass
# The first iteration of detailed routing left 110,761 violations and took 94
# minutes on eight threads, and the second had done a tenth of its work after
# 20 more (run route-1). This pass stops after the first iteration, so that
# sign-off measures a routed block now. The last iteration is counted from 0
# and is routed too. Its routing and drc checks count what
# is left, and the next pass starts from the grid's stacked vias.
set route_end_iteration 0
