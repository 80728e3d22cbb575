Turquino-RRU interface
======================

This manual gives what is seen at the ports and registers of ``rru``. It is the
reference for the RTL, the reference model and the testbench. ``NUM_CHANNELS``
is 48 in this design (it may be set from 48 to 64), and a channel number is 7
bits on every port whatever the parameter.

Transfers
---------

Every channel port uses valid and ready. A transfer takes place at a rising edge
of ``core_clk`` where both are high. Once valid is high, the payload is held and
valid stays high until the transfer. The unit keeps this rule on its outputs and
the testbench keeps it on the inputs. The command port has no ready and the
read-return bus has neither.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 850 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``fab_clk``
     - in
     - 1
     -
     - read-return bus clock, 1 GHz
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 100 MHz
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``dma_wr_valid``, ``dma_wr_ready``
     - in, out
     - 1, 1
     - core
     - write from the DMA cluster
   * - ``dma_wr_hdr``
     - in
     - 128
     - core
     - write header, untranslated
   * - ``dma_wr_data``, ``dma_wr_be``
     - in
     - 512, 64
     - core
     - write data and byte enables
   * - ``ck_valid``, ``ck_ready``
     - in, out
     - 1, 1
     - core
     - checkpoint update beat
   * - ``ck_channel``, ``ck_epoch``, ``ck_field``, ``ck_value``
     - in
     - 7, 4, 3, 32
     - core
     - channel, epoch, field index and field value of the beat
   * - ``rw_cmd_valid``, ``rw_cmd``
     - out
     - 1, 64
     - core
     - channel command, one a cycle, no ready
   * - ``tl_wr_valid``, ``tl_wr_ready``
     - out, in
     - 1, 1
     - core
     - write to the transaction layer
   * - ``tl_wr_hdr``, ``tl_wr_data``, ``tl_wr_be``
     - out
     - 128, 512, 64
     - core
     - translated header, data, byte enables
   * - ``tc_req_valid``, ``tc_req_ready``, ``tc_req``
     - out, in, out
     - 1, 1, 96
     - core
     - translation cache lookup
   * - ``tc_rsp_valid``, ``tc_rsp_ready``, ``tc_rsp``
     - in, out, in
     - 1, 1, 128
     - core
     - translation cache result
   * - ``tc_drain_req``, ``tc_drain_ack``
     - in, out
     - 1, 1
     - core
     - invalidation drain handshake
   * - ``pr_req_valid``, ``pr_req_ready``, ``pr_req``
     - out, in, out
     - 1, 1, 64
     - core
     - page request beat to the host
   * - ``pr_rsp_valid``, ``pr_rsp_ready``, ``pr_rsp``
     - in, out, in
     - 1, 1, 32
     - core
     - page request group response
   * - ``fab_rr_in``, ``fab_rr_out``
     - in, out
     - 576, 576
     - fab
     - read-return bus, north in and south out
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 16, 32
     - reg
     - register request
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - reg
     - register acknowledge and read data
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 16, 16
     - each chain's clock
     - scan shift enable and chains

In functional mode ``scan_en`` is 0. The RTL drives ``scan_out`` low; the chains
are stitched after placement.

Formats
-------

Write header (``dma_wr_hdr`` and ``tl_wr_hdr``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - page offset, passed through
   * - 63:12
     - page number: untranslated at ``dma_wr_hdr``, translated at ``tl_wr_hdr``
   * - 70:64
     - channel
   * - 74:71
     - epoch
   * - 94:75
     - PASID
   * - 95
     - PASID valid
   * - 127:96
     - attributes, passed through

Every bit of ``tl_wr_hdr`` other than the page number, and every bit of
``tl_wr_data`` and ``tl_wr_be``, equals the accepted write's.

Lookup request (``tc_req``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 51:0
     - untranslated page number
   * - 71:52
     - PASID
   * - 72
     - PASID valid
   * - 81:73
     - tag, the write's log index
   * - 88:82
     - channel
   * - 95:89
     - zero

Lookup result (``tc_rsp``): bits 8:0 are the tag of the request answered, bit 9
is set on a hit (a translation with write permission), and bits 61:10 hold the
translated page number on a hit. Bits 127:62 are ignored. The translation cache
answers every accepted request exactly once, in request order, 2 to 10 cycles
after accepting it.

Page request beat (``pr_req``). Each page request is two beats, sent back to back
in this order:

.. list-table::
   :header-rows: 1

   * - Bits
     - First beat
     - Second beat
   * - 51:0
     - untranslated page number
     - bits 19:0 PASID, bit 20 PASID valid, bits 27:21 channel, rest zero
   * - 60:52
     - group index: bit 8 zero, bits 7:0 the token
     - group index, as in the first beat
   * - 61
     - 1 (write access)
     - 1
   * - 62
     - 0
     - 1 (last beat)
   * - 63
     - 0
     - 0

Group response (``pr_rsp``): bits 8:0 are the group index, bits 12:9 the response
code (0 for success), bits 31:13 are ignored.

Channel command (``rw_cmd``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - opcode: 0 REWIND, 1 RESUME, 2 ABORT, 3 COMMIT
   * - 8:2
     - channel
   * - 12:9
     - epoch: the new epoch for REWIND, the channel's epoch when the command
       is presented otherwise, 0 for ABORT cause 1 and for a reset ABORT
   * - 20:13
     - token (REWIND, RESUME and ABORT cause 0 or 4), else 0
   * - 23:21
     - ABORT cause: 0 page request failed, 1 channel closed, 2 no current
       count, 3 core reset, 4 no free token. REWIND: bit 21 set when the
       rewind includes the channel's pending commit, or while a write whose
       commit an earlier REWIND included has not left. Else 0
   * - 27:24
     - response code (ABORT cause 0), else 0
   * - 31:28
     - zero
   * - 63:32
     - field 0 of the rewind point (REWIND) or of the checkpoint just
       committed (COMMIT), else 0

Checkpoint. A checkpoint is eight 32-bit fields. Field 7 is the count field,
whose bits 15:0 give the number of writes of the descriptor that starts at that
checkpoint. Fields 0 to 6 are opaque to the unit. Each channel has a working
checkpoint (W) and a committed checkpoint (C).

Channel state
-------------

Each channel has an epoch (4 bits, counting modulo 16), a remaining count of its
current descriptor (16 bits, 0 meaning no current descriptor), an armed count of
its next descriptor (0 meaning nothing armed), and the flags open, waiting (a
token is held for it) and commit pending.

After a core reset every channel is closed. A channel opens with its first arm,
and takes that arm's epoch. Channels at and above ``NUM_CHANNELS`` are always
closed and never open.

Checkpoint updates
------------------

The DMA cluster posts a checkpoint as a burst of beats for one channel and
epoch: any of fields 0 to 6, then the count field (field 7), which ends the burst
and arms it. The beats collect in one staging register, tagged with the burst's
channel and epoch.

.. list-table::
   :header-rows: 1

   * - Beat
     - Outcome
   * - channel at or above ``NUM_CHANNELS``
     - dropped, PROTOCOL_ERRORS counts it
   * - open channel, epoch other than the channel's
     - dropped, STALE_UPDATES counts it; a partial burst of that channel is
       discarded with it
   * - count field accepted at or after the edge at which a miss result of its
       channel is accepted
     - checked against the new epoch, so one with the old epoch is dropped as
       above. One accepted earlier is applied, and the miss then clears it
   * - channel or epoch other than the staging tag, partial burst held
     - the partial burst is discarded (STALE_UPDATES counts it) and the beat
       starts a new one
   * - fields 0 to 6
     - collected; a later beat of the same field replaces the value
   * - count field with count 0
     - the burst is dropped, PROTOCOL_ERRORS counts it
   * - count field, channel closed
     - opening arm: fields outside the burst become 0, W and C take the
       checkpoint, the remaining count takes its count, and COMMIT is sent
   * - count field, no current count, nothing armed and no commit pending
     - as the opening arm, but fields outside the burst keep W's values. While
       the write that brought the count to zero is still in the unit, only W
       takes the checkpoint, and the commit is pending until that write leaves
   * - count field, current count running, nothing armed, no commit pending
     - the armed count takes the count and W takes the burst's fields; the old
       value of each field written for the first time since the last commit is
       pushed to the channel's undo stack
   * - count field while something is armed or a commit is pending
     - the burst is dropped, PROTOCOL_ERRORS counts it

The first row that matches a beat decides it. A beat that starts a new burst
under the fourth row is then decided by the rows below it. So a beat out of
range leaves a partial burst of another channel held, and a stale beat discards
only its own channel's partial burst, which STALE_UPDATES counts once with the
beat.

The epoch is checked again when the arm is applied, so a burst cut off by a
rewind never reaches W. An arm's counts and the opening of a channel take
effect at most 3 cycles after the count beat is accepted. A write reaches its
count at least 5 cycles after its acceptance, so it sees an arm whose count beat
was accepted before it. The entry check comes earlier, so a channel's first
write must be accepted at least 3 cycles after its opening arm. Beats of
a channel whose restore is in progress wait, and ``ck_ready`` falls for every
channel while such a beat waits. The undo log holds 256 entries shared by all
channels. When it is full the arm is applied without capture and the channel is
flagged, and its next rewind then copies C to W.

Write path
----------

An accepted write is decided in two steps.

At entry, with the channel's state in the cycle in which the write enters the
buffer (the cycle after acceptance, or later while the buffer is full):

.. list-table::
   :header-rows: 1

   * - Condition
     - Outcome
   * - channel closed or at or above ``NUM_CHANNELS``
     - dropped; ABORT cause 1 is queued for the channel unless one is already
       queued; CLOSED_ABORTS counts the write
   * - epoch other than the channel's
     - squashed without a sign
   * - otherwise
     - enters the buffer, is given the next log index, is logged and looked up

On its lookup result, in the order of acceptance and with the state at that
moment:

.. list-table::
   :header-rows: 1

   * - Condition
     - Outcome
   * - result's tag is not the write's log index
     - the result is discarded and TAG_ERRORS counts it; the write waits
   * - write's epoch other than the channel's
     - squashed without a sign
   * - channel has no current count
     - dropped; ABORT cause 2 queued unless one is queued; PROTOCOL_ERRORS
       counts it
   * - hit
     - the remaining count falls by one. At zero the armed count becomes
       current, and if it was nonzero the descriptor commits when this write
       leaves. The write leaves with its translated header
   * - miss
     - the write is dropped, the channel's epoch advances by one, a token is
       allocated and a REWIND is sent; see below

Writes leave at ``tl_wr_*`` in the order in which they were accepted. A result is
accepted in every cycle outside reset whatever the transaction layer is doing,
so back-pressure at ``tl_wr_ready`` delays only departures and, once the buffer
is full, ``dma_wr_ready``. With results within 10 cycles and the transaction
layer always ready, one write is accepted and one leaves every cycle.

Two results for one channel in consecutive cycles are decided one after the
other: the second sees the count and epoch that the first left.

Commit. When the write that brought the count to zero leaves (is taken by the
transaction layer), W is copied to C, the channel's undo entries are discarded,
its history of written fields is cleared, and COMMIT is queued with field 0 of
the new C. The same happens when that write leaves after an arm that found no
current count.

Miss. With the channel's current epoch and a current count:

- the epoch advances and the channel waits;
- a free token is taken for the page request, which carries the write's page
  number, PASID and channel; if no token is free, REWIND carries token 0,
  ABORT cause 4 follows in place of a page request, and waiting stays clear;
- ``rw_cmd_valid`` is high for REWIND just before the fifth rising edge after
  the edge at which the result is accepted (at most the eighth), and REWIND
  never waits for the other commands or for the transaction layer;
- the rewind point is C, or W when a commit of the channel is pending; the
  pending commit is completed first, and the REWIND then has bit 21 set and no
  COMMIT follows for it;
- W is restored to the rewind point, the armed count and the history are
  cleared, and the remaining count is reloaded from the rewind point's count
  field. CHANNEL bits 6 and 23:8 and CKPT W of the channel may show their
  values from before the miss until the restore ends, within 2,000 cycles;
- the page request is queued; requests leave in the order of their misses;
- MISSES counts the miss when it is decided. The write's header and token
  join the dropped-header FIFO when it leaves the buffer, after every write
  accepted before it has left. A hit leaves the buffer when it moves into the
  output stage, which holds two writes.

Retire. A group response whose index has bit 8 set, or names a token with no
request outstanding, is dropped and RSP_DROPS counts it. Otherwise the token's
request is no longer outstanding. If the token was allocated since the last
core reset, its record is read, RESUME (code 0) or ABORT cause 0 (any other code)
is queued for its channel if the channel's epoch still equals the record's, and
the token is freed. The response code of ABORT cause 0 is that of the group
response that retired its token, whatever responses arrive before the ABORT is
presented. After ABORT cause 0 or 4 the channel stays open at its rewind point.

A page request is outstanding from the transfer of its second beat. An arm whose
count beat is accepted at or before the edge at which a result that brings its
channel's count to zero is accepted is applied first. One accepted later finds
no current count.

Commands. REWIND is presented in the cycle that its pipeline sets. The other
commands queue, at most one of each kind for each channel, and are presented in
free order between channels whenever no REWIND is presented. Commits and restores
are served in turn between channels, so every queued command is presented within
2,000 cycles. The commands of one
channel keep the order of their causes, except that a REWIND may pass an earlier
queued command of its channel. A COMMIT is caused by the arm that commits at
once, or by the departure of the write that its commit waits for. An ABORT
cause 2 waits for every COMMIT of its channel caused before it, and the
channel's later commands other than ABORT cause 1 wait with it.

Invalidation drain. While ``tc_drain_req`` is high the unit raises
``tc_drain_ack`` once every write whose lookup result was accepted before the
cycle in which ``tc_drain_req`` rose has left or has been discarded. The ack
stays high until ``tc_drain_req`` falls and falls in the next cycle. The endpoint
raises the request again only after the ack has fallen. No time bound is given
for the ack, because the writes that it waits for leave only as
``tl_wr_ready`` allows.

Read-return bus
---------------

``fab_rr_out`` is ``fab_rr_in`` two ``fab_clk`` cycles later. Bit 575 is the valid
flag. When it is 0 the other bits of the output are undefined. The bus has no
reset and no ready; it is clear two cycles after power-up once the input's bit
575 is low.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. The requester drives
``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, and holds all of
them until ``reg_ack`` rises. ``reg_rdata`` is valid while ``reg_ack`` is high. The
requester then lowers ``reg_req``, and the unit lowers ``reg_ack``. ``reg_addr`` is a
word address. Unmapped addresses read 0 and ignore writes. A write takes effect at
some time between the rise of ``reg_req`` and the rise of ``reg_ack``. No time
bound is given for an access, because a CKPT read waits for a spare cycle of the
checkpoint macros and an access that meets a core reset completes after it.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0000
     - ID
     - RO
     - 0x52525501
   * - 0x0001
     - STATUS
     - RO
     - bit 0 accepting (drain and reset aborts done); bits 2:0 of 15:8 dropped
       FIFO occupancy; bits 24:16 tokens taken by misses and not yet freed. A
       token is freed after its group response is accepted and before its
       RESUME or ABORT is presented. Tokens withheld across a core reset are not
       counted
   * - 0x0002
     - DROP_POP
     - WO
     - any write removes the oldest dropped header
   * - 0x0008 to 0x000F
     - counters
     - RO
     - MISSES, COMMITS, CLOSED_ABORTS, PROTOCOL_ERRORS, RSP_DROPS, TAG_ERRORS,
       STALE_UPDATES, WRITES_OUT; 16 bits each, wrapping, cleared by a core
       reset. COMMITS counts COMMIT commands presented, so a commit completed
       by a REWIND with bit 21 is not counted
   * - 0x0010 to 0x0013
     - DROP_HDR0 to 3
     - RO
     - oldest dropped header, bits 31:0 to 127:96. They read 0 while the FIFO
       is empty
   * - 0x0014
     - DROP_INFO
     - RO
     - bits 7:0 its token (0 when no token was free), bit 8 the FIFO holds an
       entry. It reads 0 while the FIFO is empty
   * - 0x0100 + c
     - CHANNEL
     - RO
     - channel c: bit 0 open, bits 4:1 epoch, bit 5 waiting, bit 6 armed, bit 7
       commit pending, bits 23:8 remaining count
   * - 0x1000 + 512 s + 8 c + f
     - CKPT
     - RO
     - field f of channel c's checkpoint: C for s = 0, W for s = 1

DROP_POP, and CHANNEL and CKPT of channels at or above ``NUM_CHANNELS``, read
0. The dropped-header FIFO holds the last four missed writes. When a fifth arrives
the oldest is discarded. CKPT reads take the macros' spare cycles, so they wait
behind the write path's accesses but always complete.

Resets
------

No port accepts a transfer while the logic behind it is in reset.

A core reset alone (``core_rst_n`` low, ``reg_rst_n`` high) clears every channel to
closed and empties the buffer, the staging register, the command queues, the
dropped-header FIFO, the undo log and the allocated tokens, and clears the
counters. A transfer can still take place at each of the first three rising edges of
``core_clk`` after ``core_rst_n`` falls. After the third, and for as long as the
reset is held, every valid output of the core is low and every ready output is
low. Until then at power-up the outputs are undefined and must be ignored. When it ends:

- ``tc_rsp_ready`` and ``pr_rsp_ready`` are high from the first cycle, and results
  are discarded for 26 cycles, counted from the first cycle with
  ``tc_rsp_ready`` high, the longest time in which the translation cache can
  still answer lookups issued before the reset;
- ABORT cause 3 with epoch 0 is presented for channels 0 to ``NUM_CHANNELS`` - 1,
  one a cycle in channel order, so that a channel that was waiting for RESUME
  learns that its state is lost;
- ``dma_wr_ready`` and ``ck_ready`` rise in the cycle in which the last reset
  ABORT is presented, and STATUS bit 0 is set in the next cycle.

Page requests stay outstanding across a core reset alone. A token whose request
was outstanding at the reset is withheld from allocation until its response
arrives, and that response is dropped silently, without a command and without
a count in RSP_DROPS. A response accepted before the core reset reached the
unit, while ``pr_rsp_ready`` was still high, ends its request in the same way.
A request whose first beat the host has taken, at the latest on the third
rising edge after ``core_rst_n`` falls, is completed. Its second beat is
presented from the first cycle after the reset, ahead of any other request,
unless the host took it on the second or third edge. The request is outstanding
from the transfer of its second beat, and its token is withheld in the same
way. The record of
outstanding requests is cleared only while both resets are held together, as at
power-up. Both resets are held together only while the host holds no page request of
the unit. Requests still queued at a core reset are discarded and their tokens
freed.

A write or checkpoint beat held at its port across a core reset is accepted in
the cycle in which the last reset ABORT is presented, and discarded with no
effect, no count and no command. From the next cycle each port takes transfers
as usual.

A register access that meets a core reset completes after the reset ends. The
core side clears its acknowledge and read data only while the request that it
sees is low, so a reset cannot tear a read.

A register-port reset alone (``reg_rst_n`` low, ``core_rst_n`` high) returns the
front end to idle with ``reg_ack`` low and leaves the core running. The core side
sees the request fall. A write in flight when the reset arrives takes effect
or not, and no later access is affected.

The fabric domain has no reset.

DMA cluster rules
-----------------

The testbench keeps these rules and checks the unit against them.

- A channel opens by arming its first checkpoint, and issues its first write at
  least 3 cycles after that arm's count beat.
- It arms the next descriptor's checkpoint before it issues the current
  descriptor's last write, unless it has no next descriptor, and arms nothing
  more until COMMIT or REWIND.
- Writes and updates carry the channel's epoch.
- After REWIND the channel stops, re-arms its next checkpoint with the new
  epoch, waits for RESUME or ABORT, and then reissues from the rewind point.
  A COMMIT presented after a REWIND and before the RESUME or ABORT that follows
  it is one that the REWIND passed. It names the rewind point, and the channel
  takes no action on it.
- After its reset ABORT a channel presents nothing new until the last reset
  ABORT has been presented. A transfer that it still holds then is discarded.
- After a reset ABORT the channel is closed and reopens with any epoch. It
  restarts at its last COMMIT, or at its last REWIND without bit 21 if that came
  later, because a write behind a REWIND with bit 21 may not have left before
  the reset.
