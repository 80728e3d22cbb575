Turquino-RRU plan
=================

Turquino-RRU is the translation-fault rollback-and-reissue unit of the
accelerator's PCIe endpoint. Every 64-byte write from the DMA cluster passes
through it to the endpoint's transaction layer while the write's header is
looked up in the endpoint's translation cache. A write that hits leaves with its
translated header. A write that misses is not held for the host round trip. It
is dropped, a retry token is allocated, a page request goes to the host, and the
write's channel is told to rewind to its last committed descriptor checkpoint.
When the host answers, the token retires and the channel is told to resume or to
abort. The unit passes one write in every cycle of the 850 MHz core clock
(54.4 GB/s), and the memory fabric's 576-bit read-return bus crosses it from
north to south.

The design is one flat block, with level and top module ``rru``, built on the
ASAP7 PDK with about 48,000 cells and ten SRAM macros. Its ports, formats,
registers and reset behaviour are specified in *Turquino-RRU interface*, which
this plan does not repeat. No part of the design has been synthesized or placed
yet, so every cell count, area, power, drop and slack figure below is an
estimate, as is every figure that rests on the typical-only SRAM views. Measured
figures are recorded in runs/ as the flow reaches each stage.

Units and hierarchy
-------------------

``rru`` instantiates one module for each unit. Kit cells and macros are used
only behind the wrappers.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
     - Macros
     - Cells (estimate)
   * - Write gate
     - ``rru_gate``
     - input stage, 16-entry write buffer, decision store, output stage with
       header prefetch and skid buffer, invalidation drain
     -
     - 19,500
   * - Lookup and request log
     - ``rru_lookup``
     - lookup request and result, header log, dropped-header FIFO
     - 4 x fakeram_256x64
     - 3,500
   * - Token scoreboard
     - ``rru_tokens``
     - 256 tokens with free map and record of outstanding requests, page
       request queue, group response retire
     - 2 x fakeram7_256x34
     - 3,500
   * - Checkpoint store and commit engine
     - ``rru_ckpt``
     - remaining and armed counts (commit loop), staging register, working and
       committed checkpoints, undo log
     - 2 x fakeram7_64x256, 2 x fakeram7_128x64
     - 8,000
   * - Rewind sequencer
     - ``rru_rewind``
     - channel epochs and state, squash by epoch, restore, command queues and
       command port
     -
     - 4,000
   * - Register port
     - ``rru_regs``
     - ``reg_clk`` front end, crossing, counters, status and readback
     -
     - 3,000
   * - Read-return bus
     - ``rru_fabric``
     - two 576-bit register stages on ``fab_clk``
     -
     - 2,500
   * - Wrappers
     - ``rru_sram_*``, ``rru_clock_gate``, ``rru_sync``, ``rru_reset_sync``
     - macros, clock gates and synchronizers
     -
     - 500

The units add up to about 44,500 cells before synthesis adds buffers, which on
ASAP7 can add a fifth or more. About 150 cells depend on each channel.
``NUM_CHANNELS`` is 48. The checkpoint macros hold one entry for each channel in
64 words. This memory set therefore serves 48 to 64 channels, and a larger count
would need 128-word macros. The cell count of the first synthesis decides the
channel count within that range.

Pipeline
--------

Write path
~~~~~~~~~~

The write path takes one write a cycle. Cycle 0 is the cycle in which the
accepted write is held in G0.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Placed in
     - Work
   * - 0
     - G0
     - west strip
     - input register
   * - 1
     - G1
     - middle band
     - channel check (a closed channel's write is dropped with ABORT, a stale
       epoch is squashed), otherwise buffer tail written, log index given,
       header log written, request built
   * - 2
     - G2
     - east strip
     - ``tc_req`` presented from the request register
   * - 4 to 12
     -
     - outside
     - translation cache answers 2 to 10 cycles after accepting the request
   * - 5 to 13
     - R0
     - east strip
     - result register
   * - 6 to 14
     - R1
     - middle band
     - decision: channel state selected, tag checked, hit, miss or squash
       decided, remaining count decremented, decision and translated page
       written into the entry
   * - 7 to 15
     - output
     - east strip
     - ``tl_wr_*`` presented from the output register

The output stage reads the header of the entry at the head of the buffer once
its log write is four cycles old, and keeps it in a prefetch register. A log
write made in cycle 1 allows the read in cycle 5, so the header is ready for the
earliest decision in cycle 6 and the entry leaves in the next cycle without
waiting for the macro. A log write held back one cycle by a bank conflict can
delay that entry by one cycle. An assertion checks the four-cycle distance. The
header leaves with the translated page number in place of the untranslated one.
Back-pressure at ``tl_wr_ready`` stops only the output stage. Results are still
accepted and decided, and a full buffer lowers ``dma_wr_ready``.

An entry is held from G1 until it moves into the output register, which is at
most 13 cycles (cycles 2 to 14) with the transaction layer ready. The 16 entries
cover that with three to spare for the registered ready and the skid buffer.

Header log
~~~~~~~~~~

Each accepted write takes the next index of a 512-entry ring in two banks of
256, chosen by index bit 0. Each bank is two 256x64 macros side by side, giving
128 bits a word. At full rate each cycle has one log write and one prefetch
read. When both fall in the same bank, the read goes first and the write waits
one cycle in a holding register. One holding register is enough because
consecutive indices alternate banks. The register port never reads the log.
Dropped headers are copied with their tokens into a four-entry register FIFO,
which the register port reads.

Miss path
~~~~~~~~~

A miss is carried to the REWIND command without a stall. Edge 0 is the clock
edge at which the result is accepted into R0.

.. list-table::
   :header-rows: 1

   * - Edge
     - Registered
   * - 0
     - result in R0 at the east edge
   * - 1
     - R1 decision: epoch advanced, channel waiting, precomputed free token
       taken, token record write issued, rewind address of C, or of W when a
       commit of the channel is pending, at the checkpoint macros
   * - 2
     - rewind read in the checkpoint macros
   * - 3
     - field 0 and the count field, in the register below the macros
   * - 4
     - REWIND in the command register at the west edge, ``rw_cmd_valid`` high

The DMA cluster samples REWIND at edge 5, 5 cycles after the result's
acceptance, against the bound of 8 that the DMA cluster's squash window sets.
The rewind read has the highest priority on the checkpoint macros and REWIND has
the highest priority on the command port, and neither waits. The path needs no stall, because at most
one miss a cycle can arrive and later writes of the rewound channel are squashed
by epoch. The restore that follows (undo stack popped into W, or C copied to W
when the channel is flagged, then the count reloaded) runs over later cycles
while updates of the channel wait.

Commit loop
~~~~~~~~~~~

The remaining count and the epoch of each channel are one-cycle loops in R1. A
result selects its channel's 16-bit count through a 64-way select, decrements
it, detects zero, moves the armed count in at zero, and writes the result back
in the same cycle. A result for the same channel in the next cycle then sees the
new value. Because results come in request order, the channel of the next result
is read from the buffer one cycle ahead and the select starts at a register. The
loop has the full core path budget of 1,141 ps after uncertainty, or 1,087 ps
after the 5% late derate, less the register's clock-to-output and setup. The
restore after a rewind is a second writer of the count. It cannot collide with
the loop because the channel's writes in between are squashed.

Checkpoint updates
~~~~~~~~~~~~~~~~~~

Update beats collect in one 256-bit staging register with a field mask, tagged
with the burst's channel and epoch. A count beat arms the burst with one read
and one write of W, and the counts are registers that take effect without
waiting for the macro. On the first write of a field since the last commit,
found in an eight-bit history mask for each channel, the old value is pushed to
the channel's stack in the undo log as field index and value. The epoch is
checked again when the arm is applied.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Use
     - Accesses a cycle, in priority order
   * - fakeram_256x64
     - 4
     - 16.72 x 42.0
     - header log, two banks of 256 x 128
     - prefetch read, log write
   * - fakeram7_256x34
     - 2
     - 8.93 x 42.0
     - token records, 256 x 68, both macros in every access
     - miss write, page request read, retire read
   * - fakeram7_64x256
     - 2
     - 33.25 x 46.8
     - committed (C) and working (W) checkpoints
     - rewind read, commit copy, arm, restore, register readback
   * - fakeram7_128x64
     - 2
     - 16.72 x 21.6
     - undo log, 256 x 64
     - push or pop

Every macro is single-port with no write mask and takes one access a cycle,
granted in the order of the last column. The macro area is 7,394 um2.

The 68-bit token record holds the page number (52 bits), channel (7), epoch
(4), response code (4) and a valid bit. The PASID and its valid bit (21 bits)
for the second page request beat do not fit, and they wait beside the token in
the page request queue instead. The queue needs only ``NUM_CHANNELS`` entries of
29 bits in flops, because a channel that has missed waits and has its later
writes squashed, and so has at most one request in the queue.

The kit supplies a typical view only for these macros. At the slow corner they
are derated by 1.45, the kit's ratio of SS to TT delay for its RVT buffers
(BUFx2 averages 1.44 over its delay table), and at the fast corner by 10%. The
kit's simulation models OR a write into the old word, and some macros have none,
so the project keeps its own plain-write models of all four types for
simulation.

Each macro input is driven from a register placed near its pins, with room for
about five hold buffers an input at the fast corner.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Edge
     - Frequency
     - Period
     - Setup and hold uncertainty
     - Clocks
   * - ``core_clk``
     - west
     - 850 MHz
     - 1.1765 ns
     - 35 ps, 8 ps
     - every unit except the two below
   * - ``fab_clk``
     - north
     - 1.0 GHz
     - 1.0 ns
     - 30 ps, 8 ps
     - read-return bus stages
   * - ``reg_clk``
     - west
     - 100 MHz
     - 10.0 ns
     - 35 ps, 8 ps
     - register port front end

The three clocks are asynchronous to each other. The only data crossing is the
register port's four-phase handshake, whose address and data are held stable
while the synchronized request or acknowledge is high.

``core_rst_n`` and ``reg_rst_n`` are asynchronous inputs. Each is synchronized
by two flops in its own domain and then used as a synchronous reset, because the
kit's scan flops have no asynchronous reset. When a core reset ends, three
things follow.

- ``tc_rsp_ready`` is high from the first cycle and results are discarded for
  26 cycles. The translation cache can hold answers to 16 lookups accepted before
  the reset, delivers at most one a cycle once ready rises, and may take its full
  10 cycles for the last of them, which gives 16 + 10 = 26 cycles.
- ABORT cause 3 is presented for each channel in turn, one a cycle, which takes
  ``NUM_CHANNELS`` cycles.
- ``dma_wr_ready`` and ``ck_ready`` rise with the last reset ABORT. The
  transfer taken at each port in that cycle was held across the reset and is
  discarded, so the DMA cluster never has to withdraw a valid.

The record of outstanding page requests is cleared only while both resets are
held. A register-port reset alone returns the front end to idle and the core
runs on. The fabric domain has no reset, because its stages hold no state of
their own and a reset could only drop beats that the bus cannot refuse.

There are two modes. In ``func`` ``scan_en`` is 0. In ``shift`` ``scan_en`` is 1
and each clock port carries a 100 MHz shift clock. The design is full scan with
16 chains, each within one clock domain: 13 core chains, 2 fabric chains and 1
register-port chain. Chains are balanced within a domain. About 19,000 core
flops (an estimate, of which the write buffer holds 10,400) give core chains of
about 1,460 flops, and the 1,152 bus flops give fabric chains of 576. Clock
gates are the kit's ICG behind ``rru_clock_gate``, with the test enable on
``scan_en``. The chains are stitched after placement.

Floorplan
---------

.. code-block:: text

                 north edge: fab_rr_in (37 um window), fab_clk
          0    15                     94        124                    203  218
   145    +----+----------------------+---------+----------------------+----+
          |    | W (R180) ch  C (MX)  |   bus   | L0a     ch     L0b   |    |
          |    | 64x256       64x256  | stage 1 | 256x64        256x64 |    |
   98.2   |    +----------------------+         +----------------------+    |
          |    | W and C inputs       :         :                      |    |
          | W  | commit engine        :   bus   : lookup, tokens       | E  |
          |    | rewind sequencer     : column  : decision, output     |    |
          |    | write buffer         :         : write buffer         |    |
   42.0   |    +----------------------+         +----------------------+    |
          |    | U0   ch   U1         |   bus   | L1a ch L1b  T0 ch T1 |    |
          |    | 128x64    128x64     | stage 2 | 256x64      256x34   |    |
     0    +----+----------------------+---------+----------------------+----+
                 south edge: fab_rr_out (37 um window), scan ports

   W: west strip with the DMA, checkpoint, command and register port registers
   E: east strip with the transaction layer, lookup and page request registers

Macros stand in two rows flush with the north and south core edges. Every macro
of a pair faces its pin edge to the shared channel of about 10 um between them,
so the W to C copy, the two halves of a log bank and the token record stay
short. W and C are also mirrored about the x axis, which puts their input pins
(at the upper end of the pin edge in R0) on the side of the middle band. Their
528 input registers and hold buffers are placed in the band below them.

Core area
~~~~~~~~~

Utilization is the synthesized standard cells with scan, plus macros, over the
core area. With 9,000 um2 of cells (an estimate) and 7,394 um2 of macros at 52%,
the core is 16,394 / 0.52 = 31,527 um2. An outline 1.5 wide by 1 high then has a
height of (31,527 / 1.5) ^ 0.5 = 145 um and a width of 218 um. The outline is
fixed at RTL freeze from the measured area.

The cell area is the figure most likely to move. The write buffer alone holds
about 10,400 flops, which take 3,800 um2 as SDFHx1 scan flops.

The first synthesis measured far more. At 48 channels the netlist has 95,085
cells and 24,981 flops, and 15,744 um2 of cells once every flop is counted at
its scan flop's size (run synth-2 in runs/). The core is then (15,744 + 7,394)
/ 0.52 = 44,496 um2, and the floorplan stage gives 258.9 x 172.0 um (run
place-1). Each side of the bus column then has (258.9 - 2 x 15 - 30) / 2 =
99.4 um, so every macro row fits with more than 20 um to spare, and the middle
band is 172.0 - 46.8 - 42.0 = 83.2 um high.

The outline was fixed at RTL freeze (commit 280396f), whose netlist has 95,811
cells, 14,038.3 um2 of cells and 15,859.5 um2 once every flop is counted at its
scan flop's size (run synth-3). The core is (15,859.5 + 7,393.6) / 0.52 =
44,717 um2, taken as 259.524 x 172.260 um on the site and row grid, in a die of
261.684 x 174.420 um with the 1.08 um margin. The floorplan stage now sets
these figures instead of deriving them.

With the outline fixed, later RTL changes raise the utilization. The repairs
of commit 78becbb and the discard queue's handoff (6fec9bc) bring the cells
to 14,791.4 um2 and the floorplan's utilization to 53.75% (run grt-19). The
floorplan check allows up to 55%, which keeps the block under the repair
steps' 70% after taps, the tree and repair have added their share (7.2
points in grt-19, 60.9% after global route).

Macro rows
~~~~~~~~~~

With 15 um strips at the west and east edges and a 30 um bus column, each side
of the column has (218 - 2 x 15 - 30) / 2 = 79 um.

.. list-table::
   :header-rows: 1

   * - Row
     - Macros
     - Width (um)
     - Left of 79 um
   * - north-west
     - W, channel, C
     - 33.25 + 10 + 33.25 = 76.5
     - 2.5
   * - north-east
     - L0a, channel, L0b
     - 16.72 + 10 + 16.72 = 43.4
     - 35.6
   * - south-west
     - U0, channel, U1
     - 16.72 + 10 + 16.72 = 43.4
     - 35.6
   * - south-east
     - L1a, channel, L1b, gap, T0, channel, T1
     - 43.4 + 2.16 + 8.93 + 10 + 8.93 = 73.5
     - 5.5

Every macro has a halo of 1.08 um, and neighbouring pairs are two halos
(2.16 um) apart. The north-west row leaves only 2.5 um for halos. It needs a
core at least 213 um wide, and at 52% and an aspect of 1.5 to 1 a core that
wide needs at least 8,300 um2 of cells. With 30 um strips only 64 um would remain on each
side, which is why the strips are 15 um.

The middle band lies between the north row (46.8 um, set by W and C) and the
south row (42.0 um). Its height is 145 - 46.8 - 42.0 = 56.2 um, about 208 rows
of 0.27 um. The 10 um W and C channel has 641 vertical tracks (277 on M3, 208 on
M5 and 156 on M7) against about 1,040 wires to and from the two macros. Those
wires also run over the macros on M5 and M7, which the macros leave free (their
obstructions cover M1 to M4).

Pins
~~~~

Pins are spread evenly over their span and alternate between two layers. No two
pins on one layer may be closer than two tracks.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Span (um)
     - Spacing on each layer
   * - west
     - ``dma_*``, ``ck_*``, ``rw_*``, ``reg_*``, ``core_clk``, ``core_rst_n``,
       ``reg_clk``, ``reg_rst_n``
     - 906
     - M4, M6
     - 145
     - 0.32 um, 6.7 M4 or 5.0 M6 tracks
   * - east
     - ``tl_*``, ``tc_*``, ``pr_*``
     - 1,036
     - M4, M6
     - 145
     - 0.28 um, 5.8 M4 or 4.4 M6 tracks
   * - north and south
     - ``fab_rr_in``, ``fab_rr_out``
     - 576 each
     - M5, M7
     - 36.9
     - 0.128 um, 2.7 M5 or 2.0 M7 tracks
   * - north, west of the column
     - ``fab_clk``
     - 1
     - M5
     -
     -
   * - south, west of the column
     - ``scan_*``
     - 33
     - M5, M7
     - about 75
     - sparse

The bus pins are the tightest. A pair of pins takes two M7 tracks (0.128 um), so
576 pins need 576 x 0.064 = 36.9 um, centred on the bus column and a little
wider than it. Pins on the side edges are more than twice as far apart.

Bus column and layers
~~~~~~~~~~~~~~~~~~~~~

The read-return bus runs in a column at mid-width that is kept free of macros,
with stage 1 at its north end and stage 2 at its south end. M5 gives 20.8 tracks
per um and M7 15.6, 36.5 together, so the 576 wires would fill a column of 576 /
36.5 = 15.8 um. A 30 um column keeps them to 53% of its vertical tracks and
leaves the rest for the cells of the middle band and the supply via stacks.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Use
   * - M1, M2
     - horizontal rails
     - supply rails, cell pins, short signals
   * - M3
     - vertical
     - local signals
   * - M4, M6
     - horizontal
     - west to east write path, west and east pins (macro pins are on M4)
   * - M5, M7
     - vertical
     - read-return bus, north and south pins, wires over macros
   * - M8
     - horizontal
     - supply straps
   * - M9
     - vertical
     - supply straps and supply pins

Signals route on M2 to M7 and nothing but supply is placed on M8 and M9.

Power grid
----------

VDD and VSS run as M1 and M2 rails along the cell rows, with straps on M8 and M9
only. Stacked vias from M2 to M9 join the rails at each crossing with an M9
strap of the same net. Narrow M8 straps every 13.5 um, centred between two
rails, join the M9 straps. The M9 straps are the block's supply pins along
their whole length.

Budget
~~~~~~

The static drop allowed on each rail is 3% of 0.63 V, 18.9 mV, shared with the
level above because the two drops add. The block's grid is designed for half,
9.45 mV from its M9 pins to any cell or macro pin, and the other half is left to
the grid above down to those pins.

The current per rail follows from the power estimate.

.. list-table::
   :header-rows: 1

   * - Load
     - Power (estimate)
   * - ten macros at 1.5 mW
     - 15 mW
   * - clock network, including the bus stages
     - 6 mW
   * - write path and bus data
     - 6.5 mW
   * - control and leakage
     - 2.5 mW
   * - total
     - 30 mW

The logic figures assume about 5,400 flops clocked in every cycle (the 1,152 bus
flops among them) at about 1 fJ a cycle plus the clock tree, and random data on
the 700-bit write path and the 576-bit bus. The total is 30 mW / 0.63 V = 48 mA
in each of VDD and VSS, and a macro draws 1.5 mW / 0.63 V = 2.4 mA. The logic's
24 mA over the 24,133 um2 of core outside the macros averages 1.0 uA/um2, and
the grid is sized for 1.5 uA/um2 to allow for the dense middle band.

Strap pitch
~~~~~~~~~~~

The kit gives 1.268 ohm/sq on M1 and 0.832 on M2. The 18 nm rails therefore have
70.4 and 46.2 ohm/um, or 27.9 ohm/um in parallel. The kit states no resistance
for M8 and M9, and M7's 0.401 ohm/sq is used for them. A single-cut stack from
M2 to M9 is 80.7 ohm (V2 and V3 at 17.2, V4 and V5 at 11.8, V6 and V7 at 8.2, V8
at 6.3). A rail serves 0.54 um of row height and at 1.5 uA/um2 draws j = 0.81 uA
per um. With stacks at pitch P along the rail, each stack carries j x P, and a
rail of r ohm/um drops j x r x P^2 / 8 midway between two stacks. The drop is
then::

   D = j x P x 80.7 + j x 27.9 x P^2 / 8

.. list-table::
   :header-rows: 1

   * - Pitch P of each net (um)
     - Stack (mV)
     - Rail (mV)
     - Drop D (mV)
   * - 10
     - 0.65
     - 0.28
     - 0.94
   * - 20
     - 1.31
     - 1.13
     - 2.44
   * - 30
     - 1.96
     - 2.54
     - 4.50
   * - 47
     - 3.07
     - 6.24
     - 9.31

The share allows a pitch of up to 47 um on this estimate. The first routed
block (run route-1) drew 78.6 mW, 2.6 times the estimate, and with straps every
4.8 um for each net its worst drop was 0.80% on VDD and 0.89% on VSS, at clock
leaf buffers beside the macros, where rails end at a macro and are fed from one
side only. Its stacks, one at every rail under every strap, caused most of the
M6 routing violations. The M9 straps of each net are therefore placed every
7.2 um, with VDD and VSS alternating every 3.6 um, which removes a third of the
stacks. Rail drop grows with the square of the pitch and stack drop with the
pitch, so the worst drop is expected below 2.1% (2.25 times route-1's).

The macros' supply pins are horizontal M4 stripes across their full width. At a
7.2 um pitch every macro, the narrowest 8.93 um wide, lies under a whole strap
of each net, which joins each stripe it crosses by a stack from M4 to M9
(46.3 ohm). The worst case is fakeram7_128x64, whose 29 stripes a net give
46.3 / 29 = 1.6 ohm, and 2.4 mA x 1.6 ohm = 3.8 mV.

The stacks within 3 um of a macro edge that holds signal pins are left out,
because their M6 pads blocked the wires into the pins (run route-5); on the
checkpoint pair the distance is 6.5 um, since route-6 ended on two M6
spacing markers at the next strap's stacks, 5.4 um inside u_committed. Every
macro still has a strap of each net across it, the 8.93 um wide token
records exactly one, with 55 stacks, and the undo and log macros two, with
56 and 110 stacks a net.

Timing budgets
--------------

The core period is 1,176.5 ps, which leaves 1,141 ps after the 35 ps setup
uncertainty. Derates are 5% early and late on cells and nets, and on the macros
as given under Memories. The external delays are the specification's and are
locked. Port delays count from the mean clock arrival at the block's registers.
The insertion delay does not reduce the budgets below, but the skew among port
registers does. Every input is captured in a register at its pin and every
output is driven from one.

.. list-table::
   :header-rows: 1

   * - Ports
     - Period (ps)
     - Uncertainty (ps)
     - External delay (ps)
     - Inside the block (ps)
     - After 5% late derate (ps)
   * - DMA cluster (``dma_*``, ``ck_*``, ``rw_*``)
     - 1,176.5
     - 35
     - 420
     - 721
     - 687
   * - endpoint (``tc_*``, ``tl_*``, ``pr_*``)
     - 1,176.5
     - 35
     - 620
     - 521
     - 496
   * - read-return bus (``fab_*``)
     - 1,000
     - 30
     - 450
     - 520
     - 495
   * - register port (``reg_*``)
     - 10,000
     - 35
     - 4,000
     - 5,965
     - 5,681

The scan ports have 40% of the shift period outside the block in both modes.

Stage guard bands
~~~~~~~~~~~~~~~~~

At each stage the flow checks that the worst setup slack is at least the stage's
guard band.

.. list-table::
   :header-rows: 1

   * - Stage
     - Guard band (ps)
   * - placement
     - 75
   * - clock tree
     - 60
   * - global route
     - 50
   * - sign-off
     - 0

The correlation target allows 50 ps between global-route and extracted slack on
the 500 worst endpoints. An endpoint at +30 ps after global route can therefore
read -20 ps after extraction. For that reason no guard band before routing is
below 50 ps.

A stage's band must cover what the stages after it lose. The losses measured
on the routed run route-4 (core_clk, slow corner, worst slack after each
stage's repair) are:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Loss after repair (ps)
     - Loss before repair (ps)
   * - placement
     - clock tree
     - 66.5
     - 320.7
   * - clock tree
     - global route
     - 122.7
     - 245.6
   * - global route
     - extraction
     - 17.8
     - no repair

The band at global route stays at the 50 ps floor, since 17.8 ps lies under
it (route-2, with detailed routing stopped after one iteration, lost
63.8 ps). The band after the tree must then be 122.7 + 50 = 172.7 ps, and
after placement 66.5 + 172.7 = 239.2 ps. Both are far above the 60 ps and
75 ps above, which are the specification's minimum and are what the flow
checks, so no measured loss lowers a band. The next pass raises the flow's
bands to 175 ps and 240 ps unless it cuts the losses at their causes, which
runs/route-4.rst names (long wires that the placement estimate does not
foresee, and the tree's 104 ps spread at the register clock pins).

The first synthesized netlist, placed at the slow corner with scan, clock gates,
OCV and uncertainty, must reach a worst slack of -59 ps or better, 5% of the
core period. A netlist that misses this goes back to the RTL before the flow
goes further.

Vt mix
------

SLVT cells may make up at most 35% of instances. The share is reported after
placement, clock tree and routing, and timing repair may not take it past the
limit.

Hazards
-------

.. list-table::
   :header-rows: 1

   * - Hazard
     - How the design meets it
   * - Crossing buses. The 576 bus wires and their stages cross the write path
       of about 700 bits and the macro rows.
     - The bus has its own column free of macros and uses M5 and M7, while the
       write path uses M4 and M6. The congestion map at global placement is the
       first check.
   * - Commit loop. Back-to-back results for one channel must see the count
       that the first left, through a 64-way select, a 16-bit decrement and a
       zero detect.
     - Count and epoch are one-cycle loops in R1, designed for the clock from
       the first RTL, with the select starting at a register.
   * - Fixed latency. A miss must reach REWIND within 8 cycles, macro reads
       included.
     - Results are decided on arrival, the miss path has no stall and the highest
       priority on the macros and the command port, and it takes 5 cycles.
   * - Ready inputs. ``tl_wr_ready``, ``tc_req_ready`` and ``pr_req_ready``
       arrive with 620 ps of external delay.
     - Each ends in a register at the east edge, with a skid buffer behind it,
       and never reaches logic deep in the block.
   * - Macro hold. Every macro input needs hold buffers at the fast corner.
     - Input registers are placed near the pins, and the areas beside the pin
       edges are kept for them and their hold buffers.
