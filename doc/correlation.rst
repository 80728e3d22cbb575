Turquino-RRU correlation report
===============================

The flow times the block with three kinds of parasitics. Placement and the
clock tree use an estimate from each net's Steiner tree with one resistance
and capacitance per unit length for signal wires and one for clock wires.
Global route uses the routed guides with per-layer figures and via
resistance. Sign-off reads the SPEF that OpenRCX extracts from the detailed
route with the kit's rule file. The per-layer figures of the first two come
from a fit of the routed block to OpenRCX, and this report measures how
close each estimate comes to the extraction on the final routed block.

Method
------

``make correlation`` (tests/correlation.tcl) runs three kinds of session on
the final database (6_final.odb) and the global-route database (5_1_grt.odb)
of one run, each in its own OpenROAD process:

.. list-table::
   :header-rows: 1

   * - Session
     - Parasitics
     - Output
   * - extracted
     - OpenRCX on 6_final.odb, written as SPEF and read back
     - the 500 worst endpoints at the slow corner in every path group, and
       the worst slack of each clock
   * - global route
     - ``estimate_parasitics -global_routing`` on 5_1_grt.odb
     - the slack of the same 500 endpoints
   * - layer fit
     - OpenRCX on 6_final.odb, net by net (flow/tech/fit_rc.tcl)
     - resistance and capacitance per um of M2 to M7, fitted over every
       routed signal net by least squares
   * - paths
     - both of the above
     - the worst path to each of the ten endpoints furthest apart, with
       input pins, net capacitance and the lengths of both routes

Global route's netlist is the routed one, because no stage after global
route changes cells. Its slack is compared endpoint by endpoint, and each of
the ten endpoints furthest apart is compared pin by pin along the routed
path, so that the difference splits into launch clock, capture clock, wire
delay and cell delay. The limits are the specification's: global-route slack
within 50 ps of the extracted slack on each of the 500 worst endpoints, and
the estimate's wire capacitance within 10% of the extraction on each of M2
to M7.

``make estimate-compare`` times one stage's netlist under the placement
estimate and under global route in one session, and ``make clock-latency``
lists the clock arrival of every register, gate and macro. Both were used
for the stage losses below.
