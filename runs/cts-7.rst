cts-7: clock gates at the bottom of their branches
=================================================

Runs cts-7a to cts-7d built the tree on the placement of place-5 (commit
95dd902) with the tree stage's script as it was changed step by step, and
stopped before timing repair. Each read the same placement, so they differ
only in the tree. The baseline is cts-6, the same placement with the tree of
commit 95dd902.

In cts-6 the tree had 295 gated nets of up to 128 registers, and the builder
hung up to four levels of clustering below each gate. A gate's clock pin then
arrived about 300 ps ahead of its registers, so every gate enable lost that
time, and the insertion delay of about 690 ps at SS made the 5% OCV on the
unshared part of the tree large:

.. code-block:: text

   Clock core_clk
     689.7 source latency u_gate.log_header[70]$_DFF_P_/CLK ^
    -395.0 target latency u_lookup.u_log.g_bank[1].u_wdata_gate.icg/CLK ^
   --------------
     306.4 setup skew

Changes
-------

cts-7a
   Gates split to groups of one leaf cluster (20 registers) and each copy
   sized for its group: ICGx2 up to 6 registers, ICGx3 up to 12 and ICGx4 up
   to 20, in LVT. At 20 registers and a 25 um leaf net an ICGx4 gives about
   35 ps of slew at TT. The builder still hung two buffers below most
   gates, and the enables, which now drive every copy of their gate, were
   not buffered (an OAI21x1 driving 17 gates at 835 ps of slew).

cts-7b
   The enable nets are buffered by repair_design after the split, and only
   the nets of the three clock ports get a tree (``-clk_nets``), so each
   gate drives its own registers directly.

cts-7c
   Groups are also cut until they fit within the cluster diameter of 25 um,
   and the builder spaces trunk buffers 40 um apart. The cut of long clock
   nets after the tree (``repair_clock_nets -max_wire_length 40``) still
   added 70 buffers on 44 nets, most of them trunk nets, and some branches
   took up to three more buffers than their neighbours.

cts-7d
   The cut after the tree is left out. Leaf nets are short by construction.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Gates split, copies
     - Setup before repair (ps)
     - TNS (ps)
     - Source latency (ps)
     - Target latency (ps)
     - Setup skew (ps)
   * - cts-6
     - 29, 155
     - -583.6
     - -212,238
     - 689.7
     - 395.0
     - 306.4
   * - cts-7a
     - 122, 1,038
     - -1,112.1
     - -668,744
     - 587.4
     - 376.3
     - 223.0
   * - cts-7b
     - 122, 1,038
     - -391.5
     - -189,003
     - 617.7
     - 395.1
     - 238.4
   * - cts-7c
     - 124, 1,352
     - -411.6
     - -211,054
     - 543.9
     - 367.3
     - 193.2
   * - cts-7d
     - 124, 1,352
     - -367.5
     - -169,630
     - 441.0
     - 303.0
     - 152.4

All figures are at SS on core_clk, with placement parasitics, and the
latencies are the two ends of the setup skew report. Against cts-6, cts-7d
brings the source register 249 ps earlier and halves the setup skew.
Its worst path runs from u_gate.log_header[65] to the enables of the entry
fill gates, where repair_design had buffered the enable as a chain of seven
BUFx12f cells (about 300 ps). No register clock pin exceeded the SS slew
limit before repair. The flow now builds the tree as in cts-7d (commit
389b2b5), and the skew that is left lies in the builder's own tree between
ungated registers and gate clock pins.

The whole tree stage of commit 389b2b5 (cts-7e)
-----------------------------------------------

Run cts-7e took commit 389b2b5 from synthesis through the tree stage with
repair, on four threads. Its build folder was lost with the machine during
global route, before its reports could be committed; the figures are those
read from its logs at the time.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree stage wall time
     - Setup SS (ps)
     - Hold FF (ps)
     - Hold buffers
     - Setup skew (ps)
     - Cells
   * - cts-6 (commit 95dd902)
     - 3,326 s
     - +7.7
     - +4.7
     - 6,076
     - 306.4
     - 111,687
   * - cts-7e (commit 389b2b5)
     - 663 s
     - +38.4
     - -2.1
     - 3,962
     - 151.3
     - 107,401

The tree stage now takes a fifth of its time and a third fewer hold
buffers, and gains 30.7 ps of setup, but it still misses its guard band of
60 ps. Utilization after the tree is 55.7%.
