Turquino-RRU protocol models
============================

The rewind and reissue rules of ``rru`` are model-checked with two Murphi
models in ``models/``. The first, ``rru_protocol.m``, checks the messages that
pass between the DMA cluster, the unit, the translation cache and the host. The
second, ``rru_pipeline.m``, follows the commit and rewind pipeline cycle by cycle
and checks the checkpoint macros, the staging register and the undo log. Both
are checked with Rumur. ``make -C models`` generates each verifier, compiles it
with ``cc -O2 -mcx16 -pthread``, runs it on 4 threads with a limit of 300 s, and
prints its state count and run time. The make fails if a verifier reports an
error or an unreached cover, or runs out of time. The protocol model runs three
times, selected by its ``RUN`` constant. Build products and logs are written to
``build/murphi/``.

Every model variable that no rule reads in the current state is undefined, so
that equal states compare equal. Unexpected messages are errors. Where this
manual says that the unit drops a message, the model drops it, and where a drop
can be reached by a channel that keeps the DMA cluster rules, a ``cover``
statement counts it.

Protocol model
--------------

The model contains two DMA channels, the unit, the translation cache and the
host. Each channel follows the DMA cluster rules: it opens with an arm, arms its
next checkpoint before the last write of its current descriptor, stops on
REWIND, re-arms, and reissues from the rewind point after RESUME or ABORT. A
burst is one message that carries the channel, the epoch and the checkpoint.
The write port and the checkpoint port are shared by both channels and hold one
transfer each. A transfer stays in its port until the unit accepts it.

The unit keeps for each channel the open flag, the epoch, the remaining and
armed counts, W and C (as checkpoint numbers), and the commit pending and
waiting flags. The write buffer holds two writes in acceptance order. The
translation cache decides the oldest undecided write, hit or miss, in
acceptance order. Decided writes leave at any later point, in order. A miss
takes a free token, sends REWIND and queues a page request. Page requests leave
in order of their misses and the host answers them in any order, with success
or failure. Each channel has its own command queue, in which a REWIND may pass
an earlier command and every other command keeps its place.

A core reset can happen at any point. It empties the buffer, the command queues,
the page request queue and the allocated tokens. A token whose request had
already been sent is withheld until its response arrives. ABORT cause 3 is
presented to each channel in order, and the ports reopen once the translation
cache has answered every lookup issued before the reset and the unit has
discarded the results. The power-up reset (both
reset inputs held together) also clears the record of outstanding requests. A
register-port reset alone changes no state that the model holds, so it is not a
separate rule.

.. list-table:: Protocol model sizes
   :header-rows: 1

   * - Item
     - Size
   * - Channels, tokens
     - 2, 2
   * - Epoch
     - 2 bits
   * - Write buffer, each port, each command queue
     - 2 writes, 1 transfer, 4 commands
   * - Descriptors, run 0
     - one write on each channel
   * - Descriptors, run 1
     - channel 0: one and one write, channel 1: one write
   * - Descriptors, run 2
     - channel 0: two and one write, channel 1: one and two writes
   * - Core or power-up resets
     - at most one in runs 0 and 1, none in run 2
   * - Epoch taken when a channel reopens
     - 0 in runs 0 and 2, 0 or 1 in run 1

The properties are listed below. The liveness property is checked in run 0
only, because Rumur's liveness proof does not finish within the time limit for
the larger runs.

.. list-table:: Protocol model properties
   :header-rows: 1

   * - Group
     - Property
   * - Ownership
     - An allocated token belongs to an open, waiting channel. A channel holds
       at most one token, and a waiting channel holds one.
   * - Data
     - The rewind point equals the last checkpoint whose every write passed
       the gate. Every write that passes is the next one of its channel after
       the last write passed in the same epoch. C never names a checkpoint
       whose writes have not all passed. A channel that reopens after a reset
       ABORT restarts at or before the first write that never left.
   * - Order
     - A write leaves only after every earlier write of its channel has left.
       No write of a retired epoch passes, even when the 2-bit epoch wraps.
       Each command reaches its channel in a state that expects it: REWIND
       only while running, RESUME and ABORT only while stopped and with the
       channel's epoch, COMMIT only for the armed checkpoint or repeated after
       a REWIND that passed it.
   * - Responses
     - A response retires the request that its token was allocated for. A
       group index is never sent while the host still holds a request with
       that index.
   * - Progress
     - From every reachable state, every channel can finish its descriptors
       with every write delivered, and every token can be freed. This includes
       the states after a core reset while a channel waits for RESUME and
       after a response that the reset made stale.

The model leaves out the payload and headers, the lookup tag check, the
cycle timing of the 8-cycle REWIND bound and of the 26-cycle drain window
(the drain ends when the translation cache has answered every earlier lookup),
channels at or above ``NUM_CHANNELS``, count beats with count 0, partial
bursts, the dropped-header FIFO, the register port and its counters, the
invalidation drain handshake, and group indices with bit 8 set. A page request
is one message rather than two beats.

Pipeline model
--------------

The model is one rule for each ``core_clk`` cycle, with the result presented to
R1 as its parameter (none, hit or miss). The DMA cluster starts bursts, issues
writes, lets decided writes leave and answers RESUME in separate rules between
cycles. Every register that the pipeline reads in one cycle and writes in a
later one is held in the state: the staging register with its channel, epoch
and field mask, the arm register, the pending undo pushes, the miss register
(M1), the rewind point register, the restore sequencer and its data register,
and the commit request queue and copy register.

Each macro takes one access a cycle. W is granted in the order rewind read, arm,
commit, restore, and C in the order rewind read, commit, arm, restore. The undo
log takes one push or pop a cycle, pushes first. The arm reads W, then writes
the merged value and queues the undo pushes. The epoch is checked again at the
write. A commit reads W and then writes C. The rewind read takes W when a
commit of the channel is pending and C otherwise. The restore waits for that
commit, for the channel's pushes and for its arm, then reads W, pops the undo
stack into its data register one entry a cycle and writes W once. A flagged
channel copies C instead. Beats of a restoring channel wait, and a count beat
waits while the arm register is busy.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - Item
     - Size
   * - Channels
     - 2
   * - Checkpoint
     - fields 0 and 1 (2 bits each) and the count field (1 or 2)
   * - Descriptors on each channel
     - 3, of 1 or 2 writes. The third is armed only after the second has been
       issued, so its arm can find no current count.
   * - Bursts
     - odd checkpoints carry fields 0 and 1, even checkpoints field 1. Channel
       0's first burst may pause before its count beat.
   * - Undo log
     - 2 entries shared by both channels
   * - Lookups in flight
     - 2, each decided at least 3 cycles after it was issued
   * - Epoch
     - 2 bits

.. list-table:: Pipeline model properties
   :header-rows: 1

   * - Property
     - Checked at
   * - The rewind point is the last checkpoint whose writes all passed.
     - rewind read
   * - W equals the rewind point, the remaining count equals its count field,
       and nothing is armed.
     - end of every restore
   * - C takes only a checkpoint whose descriptor's writes all passed.
     - every C write
   * - Every field that an arm writes to W came from a beat of the same
       channel and of the channel's current epoch.
     - every arm write
   * - An arm reads the W that the channel's earlier updates left.
     - every arm write
   * - An arm that finds no current count writes C in the same cycle.
     - every arm write
   * - An arm takes effect within 3 cycles of its count beat, and no write
       accepted after that beat is decided before it.
     - every cycle, every result
   * - Every channel finishes its descriptors with the port and the engines
       idle, from every reachable state, so no stall lasts forever.
     - liveness

The property that an arm finding no current count writes C in the same cycle
was the design's rule until such an arm was made to wait for the channel's
last write to leave the unit. The model has not been brought up to that
change, nor run since.

The model leaves out core resets, closed channels and opening arms, tokens and
page requests (RESUME is allowed once the restore has ended), the write buffer
and the transaction layer (a write that brought a count to zero leaves at any
later point), fields 2 to 6, and register reads of the checkpoint macros.

Results
-------

Measured with ``make -C models`` on 4 threads:

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time (s)
   * - ``rru_protocol`` (run 0)
     - 1,391,940
     - 7,098,138
     - 28
   * - ``rru_protocol_resets`` (run 1)
     - 19,690,429
     - 112,238,710
     - 142
   * - ``rru_protocol_traffic`` (run 2)
     - 16,802,704
     - 79,683,542
     - 124
   * - ``rru_pipeline``
     - 14,206,672
     - 38,117,404
     - 226

Every run passes. The covers reached in every protocol run are ABORT after a
failed page request and a COMMIT passed by a REWIND. The pipeline covers reach
an arm cut off by a rewind, an arm without a current count, a full undo log,
stale updates, a partial burst discarded by a foreign beat, ``ck_ready`` low,
squashed results, and a count that reaches zero in the cycle in which its arm
is applied.

Findings
--------

Each finding below was shown by a counterexample, or is an outcome that this
manual leaves open. The models check the decision given.

.. list-table::
   :header-rows: 1

   * - No.
     - Case
     - Decision
   * - 1
     - A checkpoint beat held at ``ck_valid`` when a core reset arrives is
       accepted when ``ck_ready`` rises, and opens the closed channel with the
       old epoch and checkpoint. A held write can pass in the same way.
     - The unit accepts and discards the transfer held at each port in the
       cycle in which the last reset ABORT is presented. A channel presents
       nothing after its reset ABORT until the last reset ABORT.
   * - 2
     - A REWIND with bit 21 set names a rewind point whose last write may not
       have left. A core reset empties the buffer, so a channel that restarts
       there loses that write.
     - After a reset ABORT the channel restarts at the checkpoint of its last
       COMMIT, or at the rewind point of its last REWIND with bit 21 clear,
       whichever came later.
   * - 3
     - Both resets held together while the host holds a page request clear
       the outstanding record, and the token is sent again with the same group
       index.
     - Both resets are applied together only while the host holds no page
       request of the unit, as at power-up.
   * - 4
     - A page request queued but not yet sent at a core reset has no stated
       outcome.
     - A request is outstanding once its second beat is taken. A core reset
       discards the queued requests and frees their tokens.
   * - 5
     - The channel state after ABORT cause 4 is not stated.
     - As after cause 0, the channel stays open at its rewind point and
       reissues.
   * - 6
     - With 2-bit epochs, a count beat held through four rewinds of its channel
       matches the epoch again and arms a stale checkpoint.
     - A beat waits only for a restore, which is far shorter than the page
       request round trip of one rewind, so it is taken before its channel can
       miss again. The model keeps this as an assumption. With 4-bit epochs
       sixteen rewinds would be needed.
   * - 7
     - With the planned W priority (commit ahead of arm), a rewind read of W
       and the commit that it completes take W in the two cycles after an
       arm's read, so the arm takes effect later than 3 cycles after its count
       beat.
     - The arm is placed ahead of the commit on W: rewind read, arm, commit,
       restore.
   * - 8
     - An arm applied in the cycle in which a result brings its channel's count
       to zero has no stated outcome.
     - The arm is applied first. The result takes the new armed count, and the
       armed descriptor commits when the write leaves.
   * - 9
     - The undo log only ever returns W to the rewind point that the rewind
       read has already fetched.
     - The undo log is kept as specified. The model checks that the pops
       restore exactly the rewind point, so a restore that writes the fetched
       point into W in one access is an equivalent design.

Counterexamples and testbench cases
-----------------------------------

Each counterexample was produced on a copy of a model with one rule changed.
The protocol traces list the rules fired, and the pipeline traces give the
events cycle by cycle.

.. list-table::
   :header-rows: 1

   * - Changed rule
     - Trace
     - Property that fails
     - Testbench case
   * - Rewind point read from C while a commit is pending
     - Channel 1 opens at checkpoint 0 and arms checkpoint 1. Its first write
       hits and brings the count to zero, and the next write misses before the
       first leaves.
     - rewind point is not the last fully passed checkpoint
     - ``+test=rewind_mid``, ``+test=miss_burst``
   * - Staging register not cleared on a foreign beat
     - Channel 0 stages field 0 and pauses. Its earlier write misses, and it
       drops the rest of the burst. Channel 1 then sends field 1 and its count.
     - a field of another burst reaches W
     - ``+test=rewind_mid``, ``+test=random +seed=1``
   * - Held transfers not discarded after a core reset (finding 1)
     - Channel 0 presents its opening beat, a core reset follows, both reset
       ABORTs are presented, and the held beat is accepted.
     - beat held across a core reset opens the channel
     - ``+test=core_reset``
   * - Restart at a bit-21 rewind point (finding 2)
     - Channel 0's first write hits with checkpoint 1 armed, its second write
       misses, REWIND with bit 21 is delivered, and a core reset empties the
       buffer before the first write leaves.
     - channel restarts past a write that never left
     - ``+test=core_reset``, ``+test=miss_burst``
   * - Power-up reset with a request at the host (finding 3)
     - Channel 0 misses and sends its request on token 0. Both resets follow,
       and channel 0 reopens and misses again on token 0.
     - group index reused while the host still holds it
     - ``+test=reg_reset``
   * - Held beat not taken before the next miss (finding 6)
     - Channel 0 arms checkpoint 1 and the beat waits while four writes miss
       and fail. The beat is then accepted with the wrapped epoch, and the
       re-arm after the last REWIND finds it armed.
     - arm while armed or while a commit is pending
     - ``+test=miss_burst``
   * - Commit ahead of arm on W (finding 7)
     - Channel 0's count beat is accepted, and the arm reads W in the cycle in
       which channel 1 misses with a commit pending. The rewind read of
       channel 1 takes W in the next cycle, and the commit that it completes
       reads W in the cycle after.
     - arm takes effect later than 3 cycles after its count beat
     - ``+test=short_desc``

Findings 4, 5, 8 and 9 have no counterexample, because they fix an open outcome
or describe an equivalent design. Finding 8 is covered by ``+test=short_desc``
and finding 4 by ``+test=core_reset``. Finding 5 needs every token withheld,
which no listed run reaches with 256 tokens.
