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
     - ``estimate_parasitics -global_routing`` on 5_1_grt.odb, each cell
       given its master in 6_final.odb
     - the slack of the same 500 endpoints
   * - layer fit
     - OpenRCX on 6_final.odb, net by net (flow/tech/fit_rc.tcl)
     - resistance and capacitance per um of M2 to M7, fitted over every
       routed signal net by least squares
   * - paths
     - both of the above
     - the worst path to each of the ten endpoints furthest apart, with
       input pins, net capacitance and the lengths of both routes

Global route's netlist is the routed one. The only stage after global
route that changes cells is the ECO, which swaps them between threshold
flavours of one outline and pin shapes; the global-route session gives
each cell the master it has in 6_final.odb before it times, and stops if a
cell of the global route is missing from the final block or its master
differs other than by flavour. Its slack is compared endpoint by endpoint, and each of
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

Results on route-4
------------------

The figures below come from ``make correlation`` on the release run route-4
(databases of commit 6f1c53a, 5_1_grt.odb and 6_final.odb). The endpoint and
layer figures are those of the run's own ``make signoff``; the net-by-net
table comes from the same databases with tests/correlation.tcl of the commit
that adds this report.

Endpoint slack
~~~~~~~~~~~~~~

Global route reads +22.2 ps above extraction on average over the 500 worst
endpoints, with a deviation of 11.7 ps. The largest difference is +49.8 ps,
and no endpoint lies beyond 50 ps. The worst slack of core_clk is -122.4 ps
at global route and -140.2 ps extracted.

Layer figures
~~~~~~~~~~~~~

The set-up's per-layer figures (flow/tech/layer_rc_fit.csv, fitted on route-1)
against a fit of route-4's routed nets to OpenRCX:

.. list-table::
   :header-rows: 1

   * - Layer
     - Set-up C (fF/um)
     - Extracted C (fF/um)
     - Difference
     - Set-up R (ohm/um)
     - Extracted R (ohm/um)
   * - M2
     - 0.1829
     - 0.1700
     - +7.6%
     - 29.76
     - 29.76
   * - M3
     - 0.1745
     - 0.1676
     - +4.1%
     - 31.31
     - 31.30
   * - M4
     - 0.2030
     - 0.1966
     - +3.3%
     - 18.02
     - 18.02
   * - M5
     - 0.1896
     - 0.1912
     - -0.8%
     - 18.99
     - 18.99
   * - M6
     - 0.1884
     - 0.1947
     - -3.2%
     - 11.87
     - 11.87
   * - M7
     - 0.1967
     - 0.1889
     - +4.1%
     - 12.50
     - 12.50

Resistance per um is a property of each layer's width and matches to the
fourth figure. Capacitance depends on the neighbours, and route-4's M2 and
M3 read 4 to 8% below route-1's fit. Every layer is within the 10%
limit, so the set-up keeps route-1's figures. Via resistance is the
platform's (17.2 ohm for V1 to V3).

Net by net
~~~~~~~~~~

The ten endpoints furthest apart all end in the channel state of u_rewind
and u_ckpt, and global route follows the same path as extraction on each.
Their difference splits as follows (ps, global route minus extracted):

.. code-block:: text

     slack    launch   capture  wires    cells    endpoint
     +49.8    +43.2    +38.7    -47.2     -4.4    u_control.u_rewind.channel_epochs[161]
     +42.8    +43.2    +40.2    -39.8     -3.0    u_control.u_rewind.remaining_q[57]
     +42.0    +41.7    +39.0    -27.8    -13.8    u_control.u_rewind.remaining_q[464]
     +39.2    +43.2    +38.8    -42.0     +0.8    u_control.u_ckpt.restore_commit[40]
   mean: slack +41.6, launch clock +43.0, capture clock +39.6, wire delay -39.7, cell delay -2.7

Two parts remain. Global route puts the clock about 40 ps later at both
ends of each path, so the clock estimate is pessimistic but cancels within
4 ps. The data path's wires are 39.7 ps faster at global route than
extracted, while cell delays agree within 3 ps. The nets with the largest
change:

.. code-block:: text

   driver        fanout  capacitance (fF)   length (um)       vias
                         global  extracted  global  routed    global  routed
   _151347_/Y        2    18.38   21.11     102.6    90.2      29      49
   place25203/Y     23    34.07   32.88     106.0    86.7      59     123
   place21673/Y     19    33.42   34.52     123.7   111.7      60     124
   place25202/Y     43    42.01   40.98      75.8    61.6      65     165
   place27342/Y      5    33.68   34.68     157.9   142.0      43      53

Capacitance agrees within 15% net by net, and the routed wire is shorter
than global route's guides, which count whole routing cells. The routed
nets carry up to 2.5 times the vias of global route, most on the fanout
nets. The extra wire
delay therefore lies in resistance that the global-route estimate does not
count: vias, and the lower layers on which the routed branches end. This is
read from these nets and not yet proved by a fit; the next step is to fit
via resistance and the per-branch layer use of routed nets in
flow/tech/fit_rc.tcl, as the layer figures already are. The difference is
within the 50 ps limit on all 500 endpoints, so the set-up is unchanged.

Stage losses
~~~~~~~~~~~~

The larger error lies earlier. On the same netlist, the placement estimate
misses 262 ps of data-path delay on the 200 worst endpoints at global route
and 3 to 5 ps of clock (``make estimate-compare``, runs/route-4.rst). The
estimate's single signal wire figure (22.5 ohm/um, the length-weighted mean
of every layer) and its Steiner length miss the detours and the M2 and M3
share of long buffered nets. This is the cause of the stage guard bands that
doc/plan.rst derives.
