Turquino-RRU integration notes
==============================

``rru`` is delivered as one hard block on ASAP7. It sits between the DMA cluster
on its west side and the PCIe endpoint on its east side, and the memory fabric's
read-return bus passes through it from north to south. The core outline is a
rectangle 1.5 wide by 1 high, about 218 by 145 um at the planned utilization.
That size is an estimate until the outline is fixed at RTL freeze. Ports,
formats and behaviour are specified in *Turquino-RRU interface*, and the
floorplan, grid and budgets are derived in *Turquino-RRU plan*.

Hand-off views
--------------

Each view is built by a make target of the same name from the block's own
checkout. No view exists yet, because the flow has not yet produced a routed
block.

.. list-table::
   :header-rows: 1

   * - View
     - Target
     - Contents
     - State
   * - GDS
     - ``make gds``
     - routed layout, macros as references without layout
     - to come
   * - LEF
     - ``make lef``
     - abstract with pins, supply straps and obstructions
     - to come
   * - Liberty
     - ``make lib``
     - timing model at the SS, TT and FF corners, each written with that
       corner alone loaded
     - to come
   * - Netlist
     - ``make netlist``
     - Verilog netlist of the routed block, scan stitched
     - to come
   * - SPEF
     - ``make spef``
     - extracted parasitics for each corner
     - to come
   * - SDC
     - ``make sdc``
     - constraints of the ``func`` and ``shift`` modes
     - to come

Edges and pins
--------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pin layers
   * - west
     - ``dma_*``, ``ck_*``, ``rw_*``, ``reg_*``, ``core_clk``, ``core_rst_n``,
       ``reg_clk``, ``reg_rst_n``
     - M4, M6
   * - east
     - ``tl_*``, ``tc_*``, ``pr_*``
     - M4, M6
   * - north
     - ``fab_rr_in`` in a 37 um window at mid-width, ``fab_clk`` west of it
     - M5, M7
   * - south
     - ``fab_rr_out`` in a 37 um window at mid-width, ``scan_*`` west of it
     - M5, M7
   * - top
     - ``VDD``, ``VSS``
     - M9

Signals inside the block use M1 to M7, and M8 and M9 carry only the supply. The
level above can route across the block only on layers above M9.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Source
   * - ``core_clk``
     - 850 MHz
     - the endpoint's core clock, shared with the DMA cluster and the endpoint
       ports
   * - ``fab_clk``
     - 1.0 GHz
     - the memory fabric clock of the read-return bus segments north and south
   * - ``reg_clk``
     - 100 MHz
     - the register network clock

The three clocks are asynchronous to each other, and the block has its own
synchronizers for the register port and the resets. No clock is divided or
generated inside the block. The port budgets assume that each neighbour's port
registers are clocked from the same tree as the block and balanced to the
block's mean clock arrival. The setup uncertainty is 35 ps on ``core_clk`` and
``reg_clk`` and 30 ps on ``fab_clk``, and the hold uncertainty is 8 ps on all
three.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are asynchronous and active low, and need no
synchronizer outside the block. Each is synchronized by two flops in its own
domain and applied synchronously, so the domain's clock must run while its reset
is held. At power-up both are asserted together, which also clears the record of
outstanding page requests. They may be released in either order.

Each reset can also be asserted alone, in mid-traffic. The full behaviour is
given in *Turquino-RRU interface*, section Resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - core reset alone
     - Every channel is closed and the core's queues and counters are emptied.
       While it is held every valid and ready output of the core is low. After
       it ends, lookup results are discarded for 26 cycles, ABORT cause 3 is
       sent to each channel in turn, and then ``dma_wr_ready`` and ``ck_ready``
       rise and STATUS bit 0 is set. Page requests stay outstanding, and their
       responses are dropped without a command.
   * - register-port reset alone
     - The front end returns to idle with ``reg_ack`` low and the core runs on.
       A register write in flight may or may not take effect.
   * - fabric
     - There is no fabric reset.

The 26-cycle window assumes that the translation cache holds at most 16 lookups
and answers each within 10 cycles of accepting it. A cache that holds more needs
a longer window.

Port budgets
------------

The block assumes these external delays of its neighbours, counted from the mean
clock arrival at the block's registers. Minimum delays are 0. Every port is
assumed to be driven by a BUFx2_ASAP7_75t_R and to carry a 5 fF load.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Neighbour
     - Input and output delay
   * - DMA cluster
     - ``dma_*``, ``ck_*``, ``rw_*``
     - DMA cluster, adjacent
     - 420 ps
   * - endpoint
     - ``tc_*``, ``tl_*``, ``pr_*``
     - transaction layer, translation cache and page request logic, across the
       endpoint
     - 620 ps
   * - read-return bus
     - ``fab_rr_in``, ``fab_rr_out``
     - bus segments north and south
     - 450 ps
   * - register port
     - ``reg_*``
     - register network
     - 4 ns
   * - scan
     - ``scan_*``
     - test controller
     - 40% of the shift period

Every input ends in a register at its pin and every output is driven from one,
so a neighbour sees no combinational path through the block.

Supply
------

``VDD`` and ``VSS`` are M9 straps, which are block pins along their whole
length. Each net has a strap every 7.2 um, the two nets alternating every
3.6 um, and a whole strap of each net lies over every macro. The level above connects to
them from above M9.

The static drop allowed on each rail is 3% of 0.63 V, 18.9 mV. The block's grid
is designed to take 9.45 mV of it from its M9 pins down, and the level above
must hold its own drop down to those pins to the other 9.45 mV. The block draws
about 48 mA on each rail, with 1.5 mW taken for each of the ten macros. Both
figures are estimates.

Read-return bus
---------------

``fab_rr_out`` is ``fab_rr_in`` two ``fab_clk`` cycles later, through one
register stage at the north end of the bus column and one at the south end. Bit
575 is the valid flag. The bus has no ready and no reset. After power-up the
output is undefined until two cycles after the input's bit 575 is low, and the
payload bits are undefined whenever bit 575 is 0. The segments north and south
must meet 450 ps on their side of each pin.

SRAM views
----------

The ten macros are the kit's fakeram macros (four fakeram_256x64, two
fakeram7_256x34, two fakeram7_64x256 and two fakeram7_128x64). They are
abstract. Each has a LEF and a typical-only Liberty view but no layout, and the
GDS holds them as references to be replaced by real memories of the same
footprint and pins. Every timing, power and drop figure that rests on them is an
estimate. At the slow corner their Liberty delays are derated by 1.45 and at the
fast corner by 10%, and each is taken to draw 1.5 mW.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Function
   * - ``scan_en``
     - 1
     - 0 in functional mode, 1 to shift
   * - ``scan_in``
     - 16
     - chain inputs
   * - ``scan_out``
     - 16
     - chain outputs, low until the chains are stitched

The block is full scan with 16 chains, each within one clock domain: 13 on
``core_clk``, 2 on ``fab_clk`` and 1 on ``reg_clk``. Chains are balanced within
a domain. In the ``shift`` mode ``scan_en`` is 1 and each clock port carries a
100 MHz shift clock. Clock gates pass the clock whenever ``scan_en`` is high.
