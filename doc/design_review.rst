Turquino-RRU design review
==========================

The plan was reviewed before design work began by reviewers with no part in it,
who worked concrete cases through it step by step. Rows 1 to 14 come from the
first review and rows 15 to 20 from a second, whose cases each held for the plan
and are fixed in *Turquino-RRU interface*.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 34 19

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Channel 5 runs descriptor N with N+1 armed when write 20 of N misses.
       The undo pops return W to N's checkpoint, but the remaining and armed
       counts keep their values and N+1 later commits N's checkpoint. A
       REWIND could also pass a queued COMMIT of its channel.
     - serious
     - The rewind completes a pending commit first, restores W, clears the
       armed count and history mask, and reloads the remaining count from the
       rewind point. The channel re-arms after REWIND, and updates carry the
       epoch.
     - pipeline model (``make model``), ``+test=rewind_mid``
   * - 2
     - With descriptors of 64, 1 and 64 writes, the one-write descriptor
       commits before the third can be armed, and the third's writes find no
       current count.
     - serious
     - The DMA cluster arms the next checkpoint before the current
       descriptor's last write. A write with no current count is dropped with
       ABORT cause 2 and counted.
     - ``+test=short_desc``, ``+test=protocol``
   * - 3
     - A miss writing a token record and a retire reading one fell on the
       same edge, as did a commit writing C and a rewind reading it. Every
       update beat read and wrote W, which limited the unit to one descriptor
       every 17 cycles.
     - serious
     - Each macro takes one access a cycle in a stated priority. Beats
       collect in a staging register, and an arm takes one read and one write
       of W.
     - one-hot grant assertions on the C and W ports, ``+test=workload`` (4 KB
       descriptors, 54.40 GB/s), ``+test=short_desc`` (512-byte descriptors,
       rate printed), ``+test=random +seed=1``
   * - 4
     - At full rate both log banks are busy every cycle. A register read of
       the log either hung the port or lost a held write, and the planned
       bypass could never fire.
     - serious
     - The register port never reads the log. The last four dropped headers
       are kept in a register FIFO, the bypass is removed, and an assertion
       holds every log read at least four cycles after its write.
     - ``+test=drop_regs``
   * - 5
     - The kit's macro models OR a write into the old word. Header and token
       reads returned unknown or stale bits once an entry was reused.
     - serious (verification)
     - The project keeps plain-write models of all four macro types.
     - every bench run, with W and C of all channels read back after quiesce
       in ``+test=miss_burst``
   * - 6
     - A lookup accepted before a core reset was answered after it, and every
       later write took its predecessor's translation. A page response from
       before the reset could retire a new token, and the reset epochs
       squashed a channel that kept its old epoch.
     - serious
     - The request carries the log index as a tag that the result echoes, and
       results are discarded for 26 cycles after the reset. Channels stay
       closed until their next arm, and a closed channel's write is dropped
       with ABORT cause 1. Stale page responses are handled as in row 19.
     - ``+test=core_reset``
   * - 7
     - With ``tl_wr_ready`` low for 50 cycles, a miss waited about 55 cycles
       behind a decided hit, far past the bound of 8.
     - serious
     - Results are decided on arrival, decided entries wait for the output,
       and ``tc_rsp_ready`` stays high outside reset.
     - ``+test=miss_burst``
   * - 8
     - After reset or scan, a miss in a channel's first descriptor read C
       before anything had been committed, and C was unknown.
     - serious
     - A channel opens with its first arm, which commits at once.
     - ``+test=first_miss``
   * - 9
     - The read-return bus has no ready, but its stages were held in reset for
       two cycles after the fabric reset rose, and a beat in those cycles was
       lost.
     - serious
     - The bus stages have no reset and ``fab_rst_n`` is removed. The stages
       clear in two cycles.
     - ``+test=workload``, ``+test=core_reset``
   * - 10
     - The core side cleared its read-data register while the register-port
       side was capturing it, and a core reset could tear a register read.
     - minor
     - The core side clears acknowledge and read data only while the request
       it sees is low.
     - ``+test=core_reset``
   * - 11
     - The north-west macro row needs 76.5 um and the south-east row over 71 um,
       but 30 um edge strips left 64 um on each side of the bus column.
     - serious
     - The strips are about 15 um, which leaves 79 um. The outline measured at
       RTL freeze is checked against the rows again.
     - floorplan stage (macro legality), the project's floorplan check
   * - 12
     - The 10 um channel between W and C could not hold their 528 input
       registers and the hold buffers behind them.
     - minor
     - W and C are mirrored so that their inputs face the middle band, where
       the registers and hold buffers are placed.
     - placement picture, hold repair counts at the fast corner
   * - 13
     - A 10% derate on the typical-only macros understates the slow corner,
       where the kit's buffers are about 1.45 times slower than at TT.
     - minor
     - The slow-corner macro derate follows the kit's ratio (1.45). The
       fast-corner derate stays at 10%.
     - the SDC, macro paths in the slack report
   * - 14
     - The global-route guard band was below the 50 ps that correlation
       allows. An endpoint at +30 ps after global route could read -20 ps
       after extraction.
     - minor
     - No guard band before routing is below 50 ps.
     - stage guard band check on the final run
   * - 15
     - Channel A's fields 0 and 1 sat in the staging register when a miss
       advanced A's epoch. A's remaining beats were dropped as stale with the
       mask bits still set, and channel B's arm wrote A's fields 0 and 1 into
       B's working checkpoint.
     - serious
     - The staging register is tagged with channel and epoch. Its mask is
       cleared when a stale beat of that channel is dropped or a beat of
       another channel or epoch arrives, and the epoch is checked again when
       the arm is applied (section Checkpoint updates).
     - ``+test=rewind_mid``, pipeline model (``make model``)
   * - 16
     - A hit waiting behind a low ``tl_wr_ready`` kept its translated page
       after the host invalidated it. The endpoint had no way to know when
       every write using that page had left, and its invalidation could
       complete too early.
     - serious
     - The ``tc_drain_req`` and ``tc_drain_ack`` handshake at the endpoint
       edge (section Write path, Invalidation drain).
     - ``+test=drain``
   * - 17
     - Page requests carried no PASID. Two channels with different PASIDs that
       missed on the same virtual page sent requests differing only in the
       group index, and the host could not resolve the address space.
     - serious
     - Each page request is two beats, and the second carries the PASID and the
       channel (section Formats).
     - ``+test=miss_burst``
   * - 18
     - A channel could not finish its last descriptor and continue later. An
       arm was required before the last write, and an arm made after the count
       ran out only set the armed count, which never became current.
     - serious
     - A channel may issue its last write with nothing armed, and an arm that
       finds no current count commits at once (sections Checkpoint updates
       and DMA cluster rules).
     - ``+test=short_desc``
   * - 19
     - The one-bit reset generation lost valid page responses and accepted
       stale ones. A register-port reset alone returned the bit to its reset
       value, and two core resets within one host round trip restored the old
       generation.
     - serious
     - A record of outstanding page requests replaces the generation and is
       cleared only while both resets are held. After a core reset alone,
       tokens with outstanding requests are withheld until their responses
       arrive, and those responses are dropped silently (section Resets).
     - ``+test=core_reset``, ``+test=reg_reset``
   * - 20
     - A core reset left channels that were waiting for RESUME hung. The reset
       closed each channel and freed its token, the response was then dropped,
       and a waiting channel issues no write that could draw an ABORT.
     - serious
     - After a core reset every channel receives ABORT cause 3 with epoch 0
       before writes and updates are accepted, and a channel reopens with any
       epoch (section Resets).
     - ``+test=core_reset``

Review of the implementation
----------------------------

Reviews of the routed passes found the faults in rows 21 to 39, and RTL
simulation at 48 and 64 channels those in rows 40 to 44. Each row gives the
fix made and the run or test that measures it; a row whose run has not ended
says so.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 34 19

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - Detailed routing stopped after its first iteration, so routing, DRC,
       LVS, slack, electrical and correlation were measured on wires that
       were still being ripped up.
     - serious
     - Detailed routing runs 25 iterations, past the point where route-3's
       count stopped changing (iteration 21 of 64), writes its violations
       every fifth iteration, and sign-off measures the block routed to
       that end.
     - route-3 (3 violations from iteration 21 to 53); route-4: 10
       violations after iteration 25 (3 after iteration 24), all at one
       macro pin edge; open
   * - 22
     - The first routing iteration left most violations at causes the
       records already showed: single-cut supply stacks from M2 to M9 at
       every rail crossing, pin access on M2, and the checkpoint pair's pin
       edges sending about 1,040 wires south into the hottest region.
     - serious
     - The rails climb to M5 straps and reach M8 and M9 only where an M8
       strap crosses; global route keeps back 55% of M2 and 40% of M3. The
       violations left sit at u_committed's pin edge, where the macro
       grid's stacks to an M9 strap 0.53 um inside the edge put a pad on M6
       every 0.768 um across the read data of u_working. Every pair now
       stands with its pin edges midway between two M9 straps, 1.4 um clear
       of both, and the floorplan check fails below 1.2 um.
     - route-2a (71,191), route-3 (40,763 after the first iteration, M6
       spacing 898 against 7,696), route-4 (cause of the last 10), route-5
       (check: -0.54 um on route-4, 1.38 to 1.42 um on place-7; 77 M6
       violations after iteration 5, all at the stack columns 1.4 um
       inside the pair's pin edges, so the stacks nearest each pin edge
       must go: open)
   * - 23
     - Global route after repair routed the whole design again, and the
       second route lost what repair had reached (grt-7: -27.8 ps became
       -46.7 ps).
     - moderate
     - Repair runs inside global_route -start_incremental and
       -end_incremental, so only touched nets are rerouted.
     - grt-8 and route-4: -122.4 ps after repair from -245.3 ps. On the
       same netlist the 200 worst endpoints lose 262 ps of data-path delay
       from the placement estimate to global route and 3 to 5 ps of clock:
       long placement buffers that global route takes over M2 and M3 with
       detours (route-4). The fix of that cause is open
   * - 24
     - Clock gates arrived about 300 ps ahead of their registers (setup
       skew 306.4 ps), which made gate enables critical, and the insertion
       delay of about 690 ps made OCV large.
     - serious
     - Each gate is split to one leaf cluster of at most 20 registers within
       25 um and sized for it, and only the clock ports' nets get a built
       tree.
     - cts-7a to cts-7e: setup skew 152.4 ps, source latency 441 ps;
       route-4: register clock pins of core_clk spread from 359.0 to
       463.2 ps after the tree, setup skew 183.1 ps extracted, and the tree
       costs 320.7 ps before its repair; the clock slew at TT is in the
       sign-off run of route-4; open
   * - 25
     - The correlation record named detailed-route detours as the cause of
       a 52.6 ps offset without a run that shows it.
     - moderate
     - make correlation compares the ten endpoints furthest apart pin by
       pin along the routed path, and doc/correlation.rst gives the result.
     - route-4 (doc/correlation.rst)
   * - 26
     - The comparison with the RTL failed behind 9 RTL registers that copied
       the rewind pipeline's miss_valid and miss_channel.
     - serious
     - The copies are removed and rru_ckpt reads miss_valid[0],
       miss_valid[1] and miss_channel[0]. rru_control is proved equivalent
       to the one before (tests/ckpt_equiv/run.sh), and its control fails on
       the planted signal.
     - tests/ckpt_equiv (current proved in 696 s, control unproven on
       u_ckpt.rewind_stage1); bench, coverage and mutants through signoff on
       the changed RTL; route-4: the comparison still fails, now on 467
       registers of u_rewind and u_ckpt (rewind_field0, abort_closed,
       rw_cmd, resume); route-5: the cause is a register merged by
       synthesis, row 28
   * - 27
     - make signoff had never run in one call, and its parts took about
       4 h 15 min with one routing iteration.
     - moderate
     - Every stage writes its wall time and peak memory; the tree stage runs
       no long-net cut and fewer repair moves; detailed routing is pinned at
       ten threads.
     - route-4: the flow took 3 h 12 min from a clean build to the final
       database (detailed routing 1 h 52 min, 43.2 GB on ten threads) and
       stopped at the GDS on a make-file fault of clean builds; after its
       fix the GDS, views, sign-off and own checks took 70 min, 4 h 23 min
       in all
   * - 28
     - The comparison with the RTL failed on 467 registers of u_rewind and
       u_ckpt. Synthesis merged miss_valid[1] into events[0], which
       registered miss_event (miss_valid[0]) and so copied it in every
       cycle, and the comparison lost the RTL register behind the rewind
       pipeline's second stage.
     - serious
     - events takes its miss bit from rewind_stage2, and rru_rewind loses
       miss_event.
     - tests/events_equiv (current proved in 654 s, control unproven on
       events); tests/rewind_equiv and tests/ckpt_equiv; bench, coverage
       and mutants through signoff (route-5); route-6: the comparison with
       the RTL passes
   * - 29
     - Two SRAM clock pins on one register leaf (50 fF of its 70 fF) slowed
       its far register to 118.9 ps of clock slew at TT against 60 ps, and
       gates of ICGx4 with 15 registers read up to 76 ps.
     - moderate
     - Each macro gets its own buffer on its leaf, and gate sizes step up
       at 5, 8 and 12 registers, with ICGx5 above 12.
     - route-5 (cts-9: ten macro buffers); the clock slew at sign-off is
       open
   * - 30
     - The 32 port registers of rw_cmd are clocked 90.7 ps after the mean
       of the port registers at SS, against 58.8 ps. Their leaf and three
       beside it in the west strip hang on a level-5 buffer about 117 um
       away across u_working, whose wire adds 125 ps at TT.
     - moderate
     - The driver of those leaves stood beside its parent, where the
       builder leaves a buffer whose branch point falls on a macro. Such a
       buffer now moves to the free spot nearest the centre of its loads.
     - route-5 (cause); cts-10 in route-6.rst (strip leaf input slew 72.0
       to 33.8 ps at SS, placement parasitics), not yet routed; route-6,
       on the tree before the move, passes port skew
   * - 31
     - The flow's OpenRCX read every via as a short, because the technology
       LEF has no cut resistance, while sign-off's extraction gives 6.3 to
       17.2 ohm a via.
     - moderate
     - Each extraction of the flow sets the cut layers from the set-up's
       via figures first.
     - route-5
   * - 32
     - Cutting nets at 50 um at placement added 6,053 long-wire buffers,
       720 of them over and beside the checkpoint pair, and global route
       then left 18 overflowed edges on M6 after 100 congestion iterations.
     - serious
     - M6 keeps back 0.10 of its tracks instead of 0.15, and the critical
       net priority is not used.
     - grt-10 and grt-11 (overflow), grt-12 (no overflow after 19
       iterations, -56.8 ps before repair and -13.6 ps after, against
       -245.3 and -122.4 ps in route-4)
   * - 33
     - The macro grid's stacks on the M9 strap nearest each pin edge, 1.4
       to 1.8 um inside the macro, held all 77 router violations left after
       iteration 5 of route-5 (M6 spacing, shorts and end-of-line keep-outs
       against their M6 pads).
     - serious
     - The power-grid stage removes every supply stack within 3 um of a
       macro edge that holds signal pins, 508 stacks, and checks the grid
       after it.
     - route-6 (2 router violations left, at the stacks of the next strap
       5.4 um inside u_committed's pin edge; LVS trace clean). Commit
       0c5faa3 widens the keep-out to 6.5 um on the checkpoint pair (630
       stacks removed, grid check passes in grt-15); not yet routed
   * - 34
     - Route-4's worst setup path ran from the entry's channel through the
       48-to-1 select of the 16-bit count, its decrement and its broadcast
       into every channel's count (-140.2 ps at SS).
     - serious
     - Each channel compares its own epoch and decrements its own count.
     - tests/rewind_equiv; bench, coverage and mutants through signoff;
       synth-9 to grt-14 in route-6.rst (placement before repair -93.1 ps
       against -134.0, global route before repair -127.9 ps against -66.5:
       the loop stays the worst at global route)
   * - 35
     - An ECO's detailed route can stop with DRT-1231 on a pin of a net
       that kept its wires, when a new or moved cell took its access.
     - moderate
     - The ECO stage removes that net's wires and routes again, up to
       three times.
     - not met: eco-2 stopped in its router's first iteration; two
       probes on route-6's database stopped on such a pin of an untouched
       net (runs/eco-probe.rst). The ECO no longer opens nets (row 45), and
       this fix is retired with it (flow/retired/eco_route.tcl)
   * - 36
     - Eco-2's router counted two million violations in its first
       iteration and outgrew the machine's memory. Wires of untouched nets
       stayed over the cells that the repair added or resized, and the
       router ran in the repair's session beside both corners' parasitics
       (39.8 GB at 10% of its first iteration in eco-3, against 18 to 19 GB
       in a session that read only the database).
     - serious
     - The ECO removes the wires of every net with a shape on M1 or M2
       within 0.1 um of a changed cell, and routes in a session of its own
       (5_3_eco_repair, then 5_3_eco).
     - not met: eco-3 on route-6's database (runs/eco-probe.rst) counted
       1,951,422 violations at 30% of the first iteration, as eco-2 did, and
       was stopped; the session of its own held 23.3 GB at 10% and 44.6 GB
       at 30%. The ECO no longer moves cells (row 45), and this fix is
       retired with it (flow/retired/eco_place_route.tcl)
   * - 37
     - Every scan flop stayed the x1 cell of the primary flavour, since the
       don't-use list that keeps them out of mapping also kept repair from
       sizing them.
     - moderate
     - The set-up lists the SDFH sizes of every flavour, which the repair
       steps may use after the scan swap; global placement keeps them at
       their size, since it took four times as long otherwise.
     - grt-15 in runs/grt-16.rst
   * - 38
     - 297 of route-6's 612 failing endpoints ran from the head count
       beat's channel through rru_ckpt's 48-to-1 selects of the channel
       state, its arm decision and the decision's broadcast into the
       channel table (-35.3 ps at SS).
     - serious
     - Each channel of rru_rewind decides the arm from its own state.
     - tests/ckpt_equiv; bench, coverage and mutants through signoff;
       grt-16 in runs/grt-16.rst
   * - 39
     - The core reset register reached the token search at its first
       level, behind a 400 ps buffer chain across the die, and ended the
       worst path of route-6 at sign-off (-36.7 ps) and of grt-15 (+0.7 ps
       at global route).
     - moderate
     - The reset selects last, between the search over the running maps and
       the search over the maps as a reset cycle leaves them.
     - tests/tokens_equiv; bench, coverage and mutants through signoff
   * - 40
     - Channel 13 arms checkpoint 1 with no current count while both writes
       of descriptor 0 are held at ``tl_wr``. C takes checkpoint 1 and its
       COMMIT is presented at once, so a core reset restarts the channel past
       two writes that never leave.
     - serious
     - An arm that finds the channel's last write still in the unit writes
       only W and leaves the commit pending until that write leaves. REWIND
       bit 21 also stands while a write whose commit an earlier REWIND took
       has not left.
     - ``+test=short_desc`` at 48 and 64 channels (tests/channels)
   * - 41
     - A count beat of channel 41 held at ``ck_valid`` across a core reset is
       taken two cycles after the last reset ABORT and opens the channel with
       the old epoch, so the DMA cluster's reopening burst is stale and the
       channel hangs. A held write draws ABORT cause 1 in the same way.
     - serious
     - Both readies rise in the cycle of the last reset ABORT, and the
       transfer taken in that cycle is discarded.
     - ``+test=core_reset`` at 48 and 64 channels
   * - 42
     - The host takes a page request's first beat in the first cycles of a
       core reset. The second beat is never presented and token 0 is free, so
       the next miss sends a request with the same group index while the host
       holds the first. A second beat taken on the third edge is not recorded.
     - serious
     - The request is completed after the reset and its token stays withheld
       until the host answers, whose response is dropped without a count.
     - ``+test=first_miss``, ``+test=reg_reset`` at 48 and 64 channels
   * - 43
     - A lookup answer taken in cycle 26 after a core reset is decided as a
       result and counted in TAG_ERRORS.
     - moderate
     - The drain window counts only cycles in which ``tc_rsp_ready`` is high.
     - ``+test=drain`` at 48 and 64 channels
   * - 44
     - Channel 44 owes a COMMIT while 38 REWINDs hold the command port, and
       then writes past its count. ABORT cause 2 is presented before the
       COMMIT.
     - moderate
     - An ABORT cause 2 queued while a COMMIT of its channel is owed or in a
       slot waits for that COMMIT, and the channel's later commands wait with
       it.
     - ``+test=miss_burst`` at 48 and 64 channels
   * - 45
     - No ECO that adds, resizes or moves cells reached a routed result on
       this block (rows 35 and 36), so route-6 went to sign-off unrepaired.
       A flavour-only repair, run in one session, lost the wires of the
       swapped cells' nets to the global router's incremental update.
     - serious
     - The ECO swaps cells only between their LVT, RVT and SLVT twins (same
       outline and pin shapes, compared for every swap): setup by the
       resizer's threshold swap, slew by a faster driver, hold by slower
       cells where setup allows. A session of its own puts the swaps onto
       the routed database and fails if any net loses its wires.
     - route-7 (runs/route-7.rst): 413 swaps, 0 nets without wires, setup
       on core_clk at SS from -36.3 to +10.0 ps on the flow's extraction
   * - 46
     - The ECO read hold on input paths 7.7 ps better than sign-off, since
       with both corners loaded the port budgets' reference register is
       clocked 9.4 ps after the fast corner's mean, and it looked the
       timer's instances up by name, so no register with a bus index in its
       name was ever swapped. Route-7 missed hold by 1.4 ps at FF.
     - moderate
     - Input paths are held to the hold margin plus the measured offset of
       their clock's reference at the fast corner; instances and nets are
       mapped by sta_to_db_inst and sta_to_db_net; a hold swap keeps the
       setup margin at every signal pin of the cell.
     - eco-6 (runs/eco-6.rst): flow hold at FF from -0.1 to +5.1 ps,
       sign-off hold +2.0 ps at FF
   * - 47
     - Eco-6's sign-off missed slew on 31 pins at SS (88 at FF), 87 of the
       90 at any corner on three nets of 61 to 103 loads built by placement
       repair, which global route estimated at 55 to 72% of sign-off's
       slew, and clock slew at TT on 4 register clock pins, one register on
       a trunk net of the tree and the rest on two small gates.
     - serious
     - Placement repair splits nets of more than 48 loads; global route
       moves registers off trunk nets before its first route, sizes gates
       whose registers read over 60 ps to ICGx5 after its last repair, and
       repairs pins still over the slew limit after hold repair. The same
       fanout limit at global route, and a late slew pass with margins,
       cost 64 to 165 ps of setup and were dropped.
     - grt-20 and grt-21 (runs/grt-20.rst), judged at global route;
       route-8 with eco-7 (runs/route-8.rst): no slew miss in sign-off,
       clock slew up to 72.8 ps at TT on 7 pins
   * - 48
     - Route-8's ECO stopped at -22.6 ps on core_clk at SS: the resizer's
       threshold swap left slower cells on the free-token search and
       swapped no register, and the capturing register there is clocked 63
       ps before the launching one. Clock slew at TT missed on two ICGx5
       gates, one of them driving a register 34 um away.
     - serious
     - After the resizer the ECO gives failing paths' cells and capturing
       registers a faster flavour, the capturing leaf's driver a slower
       one, and gates over the clock slew limit a faster one, each where
       hold and the other registers' margins allow. The far register
       needs a move or a split gate before detailed routing (open).
     - eco-8 (runs/route-8.rst): in sign-off setup -1.6 ps on 2 endpoints
       and one clock pin over the limit (69.65 ps); not signed off
   * - 49
     - Route-8's placement lost 20.3 ps to a fanout limit of 48 on every
       net, 535 of them, where the slew misses it was meant for lay on
       nets that placement repair builds; its global route ended at -50.1
       ps with 84 endpoints failing after 50 moves of repair; one register
       stood 34 um from its clock gate (72.8 ps of clock slew at TT); the
       ECO's setup pass held paths between registers to the input paths'
       hold margin; and the correlation compared global route before the
       ECO's flavour swaps with the extraction after them.
     - serious
     - Placement repair runs without the limit, then with it on the nets
       of more loads that it built, every other net held; the tree stage
       also splits a gate's group while one of its registers stands more
       than 20 um from the group's centre; global route's repair has 100
       moves; the ECO's setup pass holds input paths to the port margin
       and others to its hold margin; the correlation's global-route
       session takes the routed block's flavours first (commit 3a32893).
     - grt-22, route-9 and eco-9 (runs/route-9.rst): placement +73.6 ps,
       tree +41.1 ps, global route -42.7 ps, detailed routing with no
       violation; own timing run at TT on the routed block: no register clock pin over
       60 ps (54.80 ps); the ECO and sign-off not finished (open)
