DMA engine
==========

The DMA engine moves every stream of the prototype between SDRAM and its
consumer or producer. It has eight channels in the sys domain. Each channel
keeps a master of its own, which holds its stream FIFO, its burst engine, its
command register and its memory port to the arbiter. The descriptor control of
all eight channels is one shared descriptor processor. It fetches descriptors,
queues and dispatches them, writes back actual bytes and status, returns
ownership and walks released frames for every channel, from per-channel state
kept in tables. The processor visits the channels in a fixed rotation, one
channel a cycle, and runs at most one action for the channel that it visits.

This chapter is the design of the shared processor. It replaced the
per-channel control of commit 7b8cb55, in which every channel had its own
prefetcher, queue, dispatcher, write-back and release walk, and whose measured
figures are kept under Baseline. The figures of the shared processor under
Resources and Timing are estimates where they are not marked as measured.

.. list-table:: Channels
   :header-rows: 1

   * - Channel
     - Direction
     - Stream
     - Ownership returned
   * - 0 to 3
     - memory to stream
     - ``core_rd`` 0 to 3 (forward flow, backward flow, guide t, guide t+1)
     - when the frame head moves past the frame pair
   * - 4, 5
     - stream to memory
     - ``core_wr`` 0, 1 (refined forward and backward flow)
     - when the frame head moves past the frame pair
   * - 6
     - memory to stream
     - ``display``
     - at once for the list started by RUN, never in display lists
   * - 7
     - either, per descriptor (TO_MEMORY)
     - ``host_rd`` and ``host_wr``
     - at once

.. list-table:: Modules
   :header-rows: 1

   * - Module
     - Change
     - Contents
   * - ``dma_engine``
     - changed
     - register port with withdrawal, frame-pair counting, restart after a
       core reset, display request latch, trace output, instances
   * - ``dma_processor``
     - new
     - rotation, sample register, pipeline S0 to S4, action choice and
       execution, state table, count table, push registers and the list
       head of channel 6
   * - ``dma_master``
     - new, replaces ``dma_channel``
     - one channel's stream FIFOs, burst engine with
       credits, command register with descriptor mailbox, tag FIFOs, write
       words, return steering, discard and cut masks, completed count,
       core-reset flush. Parameter ``CHANNEL`` (0 to 7) and ``FIFO_LOG2`` (6)
   * - ``dma_completion``
     - new
     - completion tables of the read and write sides with one adder each
   * - ``dma_descriptor_table``
     - changed
     - descriptor capture and check as before, three rows per queue slot and
       one walk row per channel in one ``cell_ram_sdp_512x72``. The lookup
       grant is removed and the read port belongs to the processor.
   * - ``dma_held_store``
     - replaces ``dma_frame_starts``
     - four banks of eight rows in distributed RAM. Rows 0 to 5 hold frame
       starts, rows 6 and 7 the queue slot addresses of channels 6 and 7. The
       turn counter moves to the processor.
   * - ``dma_stream_fifo``
     - kept
     - stream FIFO of 64-bit words in one ``cell_ram_sdp_512x72``
   * - ``dma_pkg``
     - changed
     - control bits, error codes, register indices, descriptor check, action
       codes, row layouts
   * - ``dma_channel``
     - removed
     -

Ports
-----

.. list-table:: dma_engine ports (all on ``clk_sys``)
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk_sys``, ``rst_sys_n``
     - in
     - sys clock and reset, asynchronous assertion
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr[15:0]``, ``cfg_wdata[31:0]``
     - in
     - register request, window 0x0001_0000, 0x800 bytes
   * - ``cfg_done``, ``cfg_rdata[31:0]``, ``cfg_error``
     - out
     - one-cycle response
   * - ``core_rd_valid/ready/data[3:0]``
     - out, in, out
     - channels 0 to 3 toward the core stream crossings
   * - ``core_wr_valid/ready/data[1:0]``
     - in, out, in
     - channels 4 and 5 from the core stream crossings
   * - ``display_valid/ready/data``
     - out, in, out
     - channel 6
   * - ``host_rd_valid/ready/data``
     - out, in, out
     - channel 7, memory to host
   * - ``host_wr_valid/ready/data``
     - in, out, in
     - channel 7, host to memory
   * - ``core_in_reset``
     - in
     - synchronized core reset, the same level that resets the sys side of the core crossings
   * - ``display_frame_tag``
     - out
     - frame tag of the last end-of-frame descriptor written back without
       error by channel 4, from a flop of its own
   * - ``display_vblank``
     - in
     - one-cycle pulse from the display at the start of vertical blanking
   * - ``mp_*[7:0]``
     - in, out
     - memory ports of the specification, indexed by channel, one per master
   * - ``trace_valid/code/payload[7:0]``
     - out
     - one trace event per channel and cycle, code 1 to 5 (3 bits) and
       24-bit payload as the trace chapter defines them. At most one bit of
       ``trace_valid`` is high in a cycle, and the eight code and payload
       buses carry the same value.
   * - ``stream_level[7:0]``
     - out
     - 16 bits per channel, memory-to-stream FIFO level in bits 7:0 and
       stream-to-memory FIFO level in bits 15:8, in 64-bit words

Stream words are 64 bits with the earlier pixel in bits 31:0. ``core_rd_valid``
is low and ``core_wr_ready`` is low while ``core_in_reset`` is high and until
the channels have rewound. On a stopped channel 0 to 3, ``core_rd_valid``
stays low until its FIFO is empty (Core reset).

Registers
---------

Channel n occupies 0x100 bytes at 0x0001_0000 + 0x100 * n. The register map
and the refusals are unchanged. An access ends with an error response for an
offset outside the table, a push register on channels 0 to 6, a write to a
read-only register, a read of PUSH_CONTROL, a write of DMA_NEXT while RUN is
set and a write of PUSH_CONTROL while a pushed descriptor is busy. A refused
write changes nothing.

.. list-table:: Channel registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - DMA_CONTROL
     - RW
     - 0
     - bit 0 RUN, bit 1 CLEAR_ERROR (reads as 0). Setting RUN starts the list
       at DMA_NEXT. Writing RUN while it is set makes a waiting channel fetch
       again at its next visit. Clearing RUN stops the channel (see Stopping).
   * - 0x04
     - DMA_STATUS
     - R
     - 0
     - bit 0 BUSY, bit 1 HALTED, bit 2 WAITING, bits 11:8 last error code
   * - 0x08
     - DMA_NEXT
     - RW
     - 0
     - next descriptor to fetch. While the channel waits it holds the
       descriptor waited for, after a halt the descriptor that failed.
   * - 0x0C
     - DMA_FRAME_HEAD
     - R
     - 0
     - channels 0 to 5, the rewind target (0 on channels 6 and 7)
   * - 0x10
     - DMA_DESC_COUNT
     - R
     - 0
     - descriptors written back, pushed descriptors included
   * - 0x14
     - DMA_BYTE_COUNT
     - R
     - 0
     - sum of the actual bytes of those descriptors
   * - 0x18
     - DMA_LAST_STATUS
     - R
     - 0
     - status word of the last descriptor written back
   * - 0x1C
     - DMA_FRAME_TAG
     - R
     - 0
     - tag of the last end-of-frame descriptor written back without error
   * - 0x20 to 0x28
     - PUSH_READ_ADDRESS, PUSH_WRITE_ADDRESS, PUSH_LENGTH
     - RW
     - 0
     - channel 7, fields of the pushed descriptor
   * - 0x2C
     - PUSH_CONTROL
     - W
     -
     - channel 7, queues the pushed descriptor. Bit 5 TO_MEMORY.
   * - 0x30
     - PUSH_STATUS
     - R
     - 0
     - channel 7, bits 7:0 status of the last pushed descriptor, bit 16 BUSY
   * - 0x34
     - PUSH_ACTUAL
     - R
     - 0
     - channel 7, actual bytes of the last pushed descriptor

BUSY is set while a descriptor is queued, running or waiting for its
write-back, or a pushed descriptor is busy. A descriptor that has been written
back no longer counts, although its ownership write may still follow. WAITING
is set from the first fetch that finds a descriptor not owned until a fetch
finds it owned, and at the end of a chain once every descriptor is written
back. Every register of a channel is read from the state row, the count row
and the master status of that channel as they stand in one visit, so a read
never sees a write-back token in BUSY without its counts, or the reverse.

Register port
~~~~~~~~~~~~~

The engine registers ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` at its port
together with a one-hot channel select and the window check, as in the
per-channel design, so the offset bus of the interconnect ends at a flop. The
staged request runs as the register action of its channel (Actions), which
has the highest priority in that channel's visit, except that a channel does
not take register actions in two consecutive visits while another action is
enabled. It reads its fields in S1 and commits in S4, where it writes the
state table, the count table or the push registers and forms ``cfg_rdata``
and ``cfg_error``. ``cfg_done`` rises from a flop at the edge that ends S4,
the edge of every effect of the request, as the slave port rules of the
interface chapter (Register slave port) require.

The interconnect abandons a request by dropping ``cfg_valid`` after its
time-out. The staged request is recomputed in every cycle as ``cfg_valid``
and not ``cfg_done`` and not the commit of that cycle, so it falls in the
cycle after ``cfg_valid`` falls, and the pipeline carries a live copy that is
cleared once it has fallen. The register action commits only when the live
copy is still set and ``cfg_valid`` is high in the commit cycle itself. A
register action that fails this test is squashed in S4. It writes nothing and
raises no ``cfg_done``. An abandoned request therefore never takes effect,
and ``cfg_done`` never comes after the cycle in which ``cfg_valid`` fell,
which is stricter than the two cycles that the slave port rules allow. A
request is executed at most once, because the commit and the cycle of
``cfg_done`` clear the staged request while the interconnect still holds
``cfg_valid``, and the next request may start in the cycle after
``cfg_done``.

.. list-table:: Register access latency, from the first cycle a of ``cfg_valid``
   :header-rows: 1

   * - Step
     - Cycle
   * - request staged at the edge that ends cycle a
     - visible from a + 1
   * - S0 of the channel's visit, which samples the staged request
     - a + 1 to a + 8, or the next visit (to a + 16) when the previous
       visit of the channel ran a register action
   * - S4, commit
     - S0 + 4
   * - ``cfg_done``
     - S0 + 5, so a + 6 to a + 21
   * - after a sys reset, the clearing pass takes cycles 0 to 31 and the
       first visit of channel c samples in cycle 32 + c
     - ``cfg_done`` at 44 at the latest for a request present in cycle 0

The pipeline never stalls and the register action gives way at most once,
so the bound of 21 cycles (44 after a sys reset) holds in every state of the
engine, well below the 4,096-cycle time-out. The DMA window therefore
times out only after a fault. No property check proves the bound yet (Open
points).

Descriptor processor
--------------------

Rotation and pipeline
~~~~~~~~~~~~~~~~~~~~~

A 3-bit turn counter advances in every cycle, and channel c enters S0 in
every cycle in which the counter equals c. A channel is therefore visited
exactly every eight cycles, whatever the other channels do. After a sys reset
the first 32 cycles form a clearing pass, in which the reset row is written to
every channel and the completion unit clears its rows, and no action is
chosen.

.. list-table:: Pipeline of the visit of channel c, entered at cycle t
   :header-rows: 1
   :widths: 8 8 84

   * - Stage
     - Cycle
     - Work
   * - S0
     - t
     - Reads the state row and the count row of c (distributed RAM,
       asynchronous read) and the four held-store entries of c. Takes the
       input flags and the master status of c from the sample register,
       which selected them from the flops of master c in cycle t - 1.
       Samples ``core_in_reset``, the frame-pair number, the restart grant
       of c, the display request latch (channel 6), the push flags (channel
       7) and the staged register request if it is for c. All of it is
       registered into S1.
   * - S1
     - t + 1
     - Compares the fetch pointer with the held entries. Forms the enable of
       every action and chooses the first in priority order. Registers the
       descriptor-table address of the chosen action, and reads the
       completion rows of the retire slot (asynchronous), registering them
       into S2.
   * - S2
     - t + 2
     - The address flop drives the table RAM, which registers it.
   * - S3
     - t + 3
     - The table RAM reads its array. The row and the choice move on.
   * - S4
     - t + 4
     - The table row leaves the RAM output register. A pending frame pair is
       taken and the poll count stepped (background updates), and the chosen
       action is executed on top of them. The action is squashed if a live
       condition forbids it (Squash). Otherwise the new state row, count row
       and held-store entry are written at the edge that ends cycle t + 4,
       consumed input flags are cleared, and the outputs toward the master,
       the trace and the register port are registered.
   * - S5
     - t + 5
     - Master c loads its burst engine, mailbox and word register from the
       S4 output flops, at the edge that ends t + 5. The trace event is
       presented on source c. ``cfg_done`` is high for a register action.

The next S0 of channel c is at t + 8 and reads rows written at the end of
t + 4, three cycles in hand. The sample register (t - 1) and the S4 output
flops are the only paths between the shared block and the masters, and the
address flop of S1 the only path into the table RAM, so the long routes
start or end at a flop with at most the select or load logic beside them.

Stalls and bypasses
~~~~~~~~~~~~~~~~~~~

The pipeline has no stall. Every stage advances in every cycle. An action
that could not finish is not chosen (its enable includes every resource it
needs, such as an empty mailbox or a free queue slot), or it is squashed in
S4 and leaves every table unchanged, and a later visit chooses it again.

The pipeline has no bypass either, because none is needed. The state table,
the count table, the held store, the descriptor-table rows of a channel's
slots and the completion rows of a channel are read for channel c only in
the visit of c and written by the processor only in S4 of a visit of c. Two
visits of c are eight cycles apart and a visit reads in S0 and S1 and writes
at the end of S4, so every read sees every write of the previous visit (three
cycles in hand) and no visit overlaps the next one of its channel. Rows of
different channels are disjoint. Writes from outside the pipeline are ordered
by flags.

* The descriptor capture writes the rows of the allocate slot of channel c
  and raises the fetch-return flag of c at the edge after its last row write.
  S0 samples the flag, S1 reads the row a cycle later. The allocate slot is
  free while its fetch is in flight (Descriptor table).
* The completion unit writes the completion rows. A row changes only while
  its slot has bursts in flight, and the retire actions that read it require
  the master's completed count to have passed the slot, after which the row
  no longer changes. A retire action that reads the row one visit early sees
  the slot as not complete and waits.
* The masters set token flags and status levels in flops of their own, and
  the sample register copies them one cycle before S0. An action that a
  level allows stays allowed until the master loads in S5, because only the
  processor's own outputs can take the level back (a master leaves idle only
  on a dispatch, and a mailbox fills only from the processor), so a sample
  one cycle older is as good as a live one. The master's status flops show a
  load of S5 from t + 7, in time for the sample of the next visit. The one level that a master changes on its own
  is its local halt, and the master refuses a dispatch while it is halted
  (Masters), so no squash is needed for it.

Simulation assertions check that the turn sequence is exact and every stage
holds the channel that the rotation gives it, that a row of channel c is
written by the processor only in S4 of a visit of c, and that at most one

trace event is presented in a cycle. Each stops a unit testbench run when
planted.

Input flags
~~~~~~~~~~~

Events that reach a channel between its visits are held in flags and latches
outside the tables. A flag is set when its event occurs and cleared in S4 of
the visit that consumed it, and only if that visit saw it set in its sample.
Setting wins over clearing in the same cycle. Each flag has at most one event
outstanding, so an event that is set after the sample is seen at the next
visit.

.. list-table:: Flags and latches per channel
   :header-rows: 1

   * - Flag
     - Set by
     - Consumed by
     - At most one event at a time because
   * - fetch returned (with the read error bit)
     - descriptor capture, after the last row write
     - fetch return action
     - one fetch in flight per channel
   * - walk returned
     - descriptor capture, after the walk row write
     - walk return action
     - one walk read in flight
   * - retire token
     - master, write-done token of a write-back or ownership write
     - token action
     - one retire-side descriptor write in flight
   * - walk token
     - master, write-done token of a walk ownership write
     - token action
     - one walk write in flight
   * - push done (channel 7)
     - master 7, last burst of the pushed descriptor back
     - push complete action
     - one pushed descriptor busy
   * - display request (channel 6), with its frame tag
     - ``display_vblank``
     - the first visit of channel 6 after the pulse that runs no register
       action, which starts a frame or drops the pulse (Display channel),
       or a register write that sets RUN
     - a second pulse before that visit replaces the tag
   * - frame-pair number (3 bits, one for all)
     - each frame pair
     - background update, one pair a visit
     - pairs come at most once per visit of channel 5, since each needs an
       end-of-frame token action of channel 5 (Frames on channels 0 to 5)

The master status is a set of levels held in master flops and sampled one
cycle before S0: idle (no descriptor in the burst engine), mailbox empty,
data bursts in flight, completed count (3 bits, descriptors whose last burst
has completed or that were stopped before their first burst, modulo 8), the
unstarted mask (one bit per slot, set when a dispatched descriptor was stopped
or refused before its first burst), locally halted, drained and the direction
of the last data burst (channel 7).


Actions
~~~~~~~

S1 chooses the first enabled action in this order. Each action raises at
most one trace event, so the engine presents at most one DMA event a cycle,
on the source of the visited channel, and two events of one channel are at
least eight cycles apart.

.. list-table:: Actions in priority order
   :header-rows: 1
   :widths: 4 14 30 22 18 12

   * - Order
     - Action
     - Enabled in S1 when
     - Table row read (S1 to S4)
     - Effect in S4
     - Event
   * - 1
     - register
     - a live staged request for the channel
     - none
     - register write or read, refusals, RUN set or cleared
     - none
   * - 2
     - abort
     - channel 0 to 5 with RUN set, ``core_in_reset`` high and no core abort
       recorded (also while halted, halting or stopping), or the master
       locally halted and no halt recorded
     - none
     - core abort or halt recorded, queued slots dropped with the dropped
       bit set, fetch in flight marked stale, the master's stop level set
     - none
   * - 3
     - rewind
     - core abort recorded, the channel's restart grant set,
       ``core_in_reset`` low, and no halt or stop abort in progress
     - none (the frame head comes from the held store)
     - fetch pointer, refetch head, frame start next, ring count, core
       abort, dropped and halt pending bits and restart grant cleared, master
       released
     - none
   * - 4
     - dispatch
     - master idle, a queued slot at the dispatch pointer, RUN set, not
       aborting or halting, no pushed descriptor waiting (channel 7), and
       on channel 7 the slot's direction equals the master's or no data
       burst is in flight
     - row 0 of the dispatch slot
     - slot generation flipped, master loaded with start, end, slot,
       generation and direction. A slot whose check code is set starts the
       halt instead and flips nothing.
     - DISPATCH
   * - 5
     - fetch return
     - fetch-returned flag
     - row 2 of the allocate slot
     - descriptor queued (the held entry written and the ring appended
       unless it is the refetched head), or poll, or dropped as stale, or
       halt with code 4
     - DESCRIPTOR_FETCH when queued, DMA_ERROR on a read error
   * - 6
     - fetch issue
     - fetch state READY, RUN set, not aborting or halted, no fetch in
       flight, mailbox empty, a free slot, the frame-start ring not full
       (channels 0 to 5), fetch pointer not held
     - none
     - mailbox loaded with a 4-word read of the fetch pointer, or halt with
       code 3 for a bad DMA_NEXT
     - DMA_ERROR for a bad DMA_NEXT
   * - 7
     - token
     - retire token or walk token flag
     - row 1 of the retire slot, or the walk row
     - counts and last status, error code, then for an END_OF_FRAME
       descriptor with status 0x1 only the frame tag and frame counts, then
       release phase or retire step, or the walk step
     - DMA_ERROR when an error code is recorded
   * - 8
     - retire
     - retire slot occupied and issued, and one of: completed count past the
       slot (complete), phase COMPLETE and mailbox empty (write-back), phase
       RELEASE and mailbox empty (release), a slot discarded by a halt or
       unstarted, with the completed count past it (drop)
     - row 1 of the retire slot for write-back and release
     - phase step, mailbox and write word, or retire step for a dropped slot,
       the first of an abort recorded as the halt slot (Stopping)
     - COMPLETE, or WRITE_BACK, or none
   * - 9
     - walk
     - walk idle with a released frame written back (start), walk READ and
       mailbox empty (read issue), walk-returned flag and mailbox empty
       (clear issue)
     - the walk row for a clear issue
     - walk state and pointer, mailbox and write word
     - none
   * - 10
     - control
     - display frame entry (channel 6, Display channel), halt final or stop
       final once drained, push complete (channel 7)
     - row 0 of the halt slot when halt pending is set, else row 0 of the
       allocate slot when the dropped bit is set
     - fetch pointer (Stopping, Errors and halt), HALTED, abort cleared,
       PUSH_STATUS and PUSH_ACTUAL with the counts
     - none

A visit in which no action is enabled still writes its row, with only the
background updates.

Squash
~~~~~~

Some conditions change between S1 and S4 without an action of the channel.
S4 therefore tests them again from live signals and squashes the action,
leaving every table, flag and output as it was.

.. list-table:: Live conditions tested in S4
   :header-rows: 1

   * - Action
     - Squashed when
   * - register
     - the live copy of the request is clear or ``cfg_valid`` is low

       high (Register port)
   * - dispatch and fetch issue of channels 0 to 5
     - ``core_in_reset`` is high, so no work is handed to a master that has
       started to abort

A squashed action is chosen again at a later visit if it is still enabled.
A squashed visit writes its state row back unchanged except that the
last-register bit is cleared, so a register request that gave way to the
squashed action does not give way again.
The abort action of the next visit then drops what the squashed dispatch
would have started. A local halt of the master is not tested here. A master
that is halted refuses a dispatch that reaches it, sets the slot in its
unstarted mask and steps its completed count, and the abort action of the
next visit records the halt. The slot is then retired without a write-back,
like a slot that an abort stopped before its first burst.


Scheduling and fairness
~~~~~~~~~~~~~~~~~~~~~~~

There is no arbitration between channels. The rotation gives each channel one
visit every eight cycles, so a channel waits at most seven cycles for its
turn, and eight channels that all have work in one cycle are served in the
next eight cycles in rotation order. The register port, the frame-pair
number, the core reset and the display request do not take slots of their
own. Each reaches a channel through its flags and is served in that
channel's visit.

Within a channel the priority order bounds every wait. A channel does not
take register actions in two consecutive visits while another action is
enabled (a bit of the state row records the last one), so register actions
take at most every other visit of a channel whatever the host sends. Every
other higher action consumes a unit of a finite budget that only a lower
action or a memory return can refill. The table
gives the resulting bounds, in visits of the channel after the action is
first enabled.

.. list-table:: Worst wait of an enabled action
   :header-rows: 1

   * - Action
     - Higher actions that can come first
     - Visits
     - Cycles
   * - register
     - one action of another class after a register action
     - 2
     - 16
   * - dispatch
     - one register access (abort and rewind disable dispatch)
     - 2
     - 16
   * - fetch return
     - registers, one abort, one rewind, up to four dispatches (the queue
       depth)
     - 13
     - 104
   * - fetch issue
     - registers, the above and one fetch return
     - 15
     - 120
   * - token
     - registers, the above and one fetch issue
     - 17
     - 136
   * - retire
     - registers, the above and two tokens
     - 21
     - 168
   * - walk and control
     - registers, the above and three retire steps for each of four slots
     - 45
     - 360

Only the dispatch bound touches the streams. The lower bounds delay the
return of ownership, the release walk and the restart after a halt, and the
Murphi pipeline model must confirm that no action starves (Model checking).

Tables
------

Channel state table
~~~~~~~~~~~~~~~~~~~

One row of 123 bits per channel in distributed RAM (31 ``TRELLIS_DPR16X4``,
8 of 16 rows used), read asynchronously in S0 and written at the end of S4,
one read and one write a cycle. Distributed RAM was chosen over a pair of
``cell_ram_sdp_512x72`` because it needs no address two cycles ahead and adds
no EBR. The EBR pair would save about 180 LUT positions placed and is the
fallback if the resource estimate is missed.

.. list-table:: State row
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - run, halted
     - 2
     - DMA_CONTROL RUN and DMA_STATUS HALTED
   * - error code
     - 4
     - last error code of DMA_STATUS
   * - abort core, abort stop, abort halt
     - 3
     - the aborts in progress. A core abort can be recorded beside a stop
       or a halt.
   * - dropped
     - 1
     - an abort dropped queued slots, so row 0 of the allocate slot names
       the first descriptor that was not run (Stopping)
   * - next written
     - 1
     - DMA_NEXT was written after the abort in progress began
   * - fetch state
     - 3
     - IDLE, READY, BUSY, POLL, END, STOP, FRAME
   * - fetch pointer
     - 22
     - DMA_NEXT bits 26:5
   * - fetch pointer bad, refetch head, frame start next, unowned wait,
       fetch in flight, fetch stale, display mode
     - 7
     - as in the per-channel design
   * - poll count
     - 5
     - visits left until the next poll (32 visits, 256 cycles)
   * - allocate, dispatch, retire pointers
     - 9
     - queue pointers, one bit wider than the slot index
   * - retire phase
     - 3
     - ISSUED, COMPLETE, WRITE_BACK, RELEASE, RELEASING
   * - slot check codes
     - 8
     - 2 bits per slot, codes 0 to 3 of the descriptor check
   * - slot direction, slot release, slot generation
     - 12
     - per slot, TO_MEMORY (channel 7), ownership returned at once
       (channels 6 and 7), generation bit of the completion rows, flipped
       at each dispatch of the slot and set to the row's generation when
       the slot is freed (read rows only on channel 7)
   * - halt slot, halt pending
     - 3
     - the slot whose row 0 names the first descriptor that was not run: the
       slot whose error halts the channel, or the first slot that an abort
       dropped before its first burst
   * - last register
     - 1
     - the previous visit ran a register action
   * - walk state
     - 3
     - IDLE, READ, READING, CLEAR, CLEARING
   * - walk pointer
     - 22
     - descriptor that the release walk is clearing
   * - frame base, start count, events, completed
     - 11
     - frame-start ring of channels 0 to 5
   * - frame pair taken
     - 3
     - last frame-pair number taken by the channel

Channel 7 keeps the push registers in flops of its own (PUSH_READ_ADDRESS,
PUSH_WRITE_ADDRESS, PUSH_LENGTH, PUSH_STATUS, PUSH_ACTUAL, busy and pending),
as in the per-channel design, with the push check beside them. Channel 6
keeps its list head (DMA_NEXT at RUN, the list entered while channel 4 has no
frame tag) in 22 flops beside the display request latch.

Count table
~~~~~~~~~~~

One row of 98 bits per channel in distributed RAM (25 ``TRELLIS_DPR16X4``):
DMA_DESC_COUNT (32 bits), DMA_BYTE_COUNT bits 31:3 (29), DMA_LAST_STATUS as a
written bit and a code (5) and DMA_FRAME_TAG (32). It is read in S0 and
written in S4 by the token action, the push complete action and the clearing
pass, with one incrementer and one adder. It replaces the count store and
the frame-tag flops of the channels. Channel 4's frame tag is also kept in
the flop that drives ``display_frame_tag``.

Descriptor table
~~~~~~~~~~~~~~~~

The capture and check of ``dma_descriptor_table`` stay as they are. The
capture registers words 0, 1 and 3 of every descriptor read from the channel
that returns them, and the check runs on these flops in the cycle after the
last word. Its result and the row contents are registered there (row
staging), so the next descriptor read may overwrite the capture from that
cycle on. The staged rows are written in the next three cycles. Descriptor
reads are four-word bursts on one in-order return path, so the last words of
two reads are at least four cycles apart and their row writes never overlap.

.. list-table:: Rows, address {channel, slot, row}
   :header-rows: 1

   * - Row
     - Bits
     - Contents
     - Written
     - Read by
   * - 0
     - 72
     - buffer start (word address bits 26:3, 24 bits), buffer end (bits 27:3,
       25 bits), TO_MEMORY, descriptor address (bits 26:5, 22 bits)
     - last word + 3
     - dispatch, halt final
   * - 1
     - 61
     - descriptor address, control bits 7:1, frame tag
     - last word + 4
     - write-back, release, token
   * - 2
     - 33
     - next pointer (22 bits), control bits 5:0, check code, read error
     - last word + 2
     - fetch return
   * - 3 of slot 0
     - 62
     - walk row of channels 0 to 5: next pointer, END_OF_FRAME, control bits
       7:1 and frame tag of the descriptor being released
     - last word + 2 of a walk read
     - walk clear issue, walk token

The fetch-returned flag is set at the edge after the row 1 write and the
walk-returned flag after the walk row write. The table is one
``cell_ram_sdp_512x72`` (2 EBR) with 128 of 512 rows used. Its write port
belongs to the capture and its read port to S1, one row a cycle.

A fetch is issued only into the slot at the allocate pointer, which is free,
and the slot index travels in the read tag. The allocate pointer moves only
when the fetch return action queues this descriptor, and an abort moves it
back to the dispatch pointer, which is not below it, so the slot stays free
while its fetch is in flight and the capture writes the rows even when the
descriptor is later dropped. A fetch that returns after an abort is stale and
its rows are never read.

Held store
~~~~~~~~~~

The store of ``dma_frame_starts`` grows to eight rows and becomes
``dma_held_store``. Entry n of every channel sits in bank n, so the four
entries of a channel are read in one cycle. On channels 0 to 5 the entries
are the frame-start ring (valid from the base for the start count), on
channel 7 and on channel 6 outside display mode they are the descriptor
addresses of the four queue slots (valid for the occupied slots), and on
channel 6 in display mode no entry is valid. S0 reads the four entries of the
visited channel, S1 compares them with the fetch pointer (and, on channels 0
to 5, the walk pointer while a walk runs), and the fetch return action writes
one entry in S4. The store is four banks of 22 bits in 24
``TRELLIS_DPR16X4``, as before. The compare always sees the entries and the
fetch pointer as the last visit left them, so the settle guard of the
per-channel design is not needed.

Completion tables
~~~~~~~~~~~~~~~~~

``dma_completion`` counts the actual words of every descriptor while its
bursts complete. It takes the read returns of all channels (at most one read
word a cycle on the shared return path) and the write-done tokens (at most
one a cycle), each with the tag that the master pops for it. Stage C1
registers the channel, slot, generation, word count, error and drop bits of a
completed burst. Stage C2 reads the row {channel, slot} asynchronously. When
the row's generation equals the burst's, it adds the words unless the burst
failed or was dropped and ORs in the error and drop bits. Otherwise the row
belongs to an earlier descriptor, and C2 replaces it with the burst's
generation, bits and words. The row is written back in the same cycle, so two
bursts of one slot in consecutive cycles add up without a bypass. The master
steps its completed count for a descriptor at the edge at which C2 writes the
row of its last burst, so a visit that sees the count also reads the final
row.

.. list-table:: Completion rows
   :header-rows: 1

   * - Table
     - Rows
     - Row
     - Cells
   * - read side
     - 32 (channels 0 to 7, four slots)
     - generation, error, dropped, actual words (24 bits), 27 bits
     - two copies of 14 ``TRELLIS_DPR16X4``
   * - write side
     - 12 (channels 4, 5 and 7, four slots)
     - the same
     - two copies of 7 ``TRELLIS_DPR16X4``

Both copies of a table are written by C2. One copy is read by C2 and the
other by S1 of the processor, because a ``TRELLIS_DPR16X4`` has one read
port. The dispatch action flips the slot's generation and hands it to the
master, which puts it into every burst tag, so the first burst of the
descriptor finds a row of the other generation and replaces it. Only a
dispatched descriptor writes the row. A descriptor that a stop, a halt or a
core reset ends before its first burst writes nothing, although its
dispatch flipped the generation. The action that frees a slot therefore sets
the slot's generation to that of the slot's row, and the next dispatch flips
it away from the row in every case. A slot queued and then dropped by an
abort before its dispatch changes neither. The retire action counts a row
whose generation differs from the slot's as zero.

Channel 7 uses the read row or the write row of a slot by the direction of
each descriptor. Its write rows have generations of their own, in four flops
of the processor beside the push registers, which the dispatch, the retire
lookup and the freeing of a slot use instead of the state row's bit for a
descriptor with TO_MEMORY. The clearing pass after a sys reset writes every
row with generation zero, and the reset row and the reset of the four flops
give every slot generation zero. A pushed descriptor of channel 7 is counted
in master 7, as in the per-channel design.

Queue and fetched fields
~~~~~~~~~~~~~~~~~~~~~~~~

Each channel keeps a queue of four slots, taken, dispatched and freed in
pointer order. The slots from the retire pointer up to the dispatch pointer
are running or issued, and those up to the allocate pointer are queued. The
fields of a fetched descriptor live in rows 0 to 2 of its slot in the
descriptor table. Only the check code, the direction, the release mode and
the generation of each slot are kept in the state row, because dispatch and
retire decide on them in S1.

.. list-table:: Storage per cycle
   :header-rows: 1

   * - Table
     - Depth x width
     - Cell
     - Reads a cycle
     - Writes a cycle
   * - state
     - 8 x 122
     - 31 ``TRELLIS_DPR16X4``


     - 1 (S0)
     - 1 (S4)
   * - count
     - 8 x 98
     - 25 ``TRELLIS_DPR16X4``
     - 1 (S0)
     - 1 (S4)
   * - descriptor
     - 128 x 72 (of 512)
     - ``cell_ram_sdp_512x72``, 2 EBR
     - 1 (address from S1, data in S4)
     - 1 (capture)
   * - held store
     - 4 banks x 8 x 22
     - 24 ``TRELLIS_DPR16X4``
     - 4 (S0, one per bank)
     - 1 (S4)
   * - completion, read side
     - 32 x 27, two copies
     - 28 ``TRELLIS_DPR16X4``
     - 2 (C2, S1)
     - 1 (C2)
   * - completion, write side
     - 12 x 27, two copies
     - 14 ``TRELLIS_DPR16X4``
     - 2 (C2, S1)
     - 1 (C2)
   * - stream FIFOs
     - 9 x 64 x 64
     - ``cell_ram_sdp_512x72``, 18 EBR
     - 1 each
     - 1 each
   * - tag FIFOs
     - 16 x 8 x 12
     - 48 ``TRELLIS_DPR16X4``
     - 1 each
     - 1 each

Masters
-------

A master is what stays of a channel. It holds the stream FIFO (two on
channel 7) unchanged, the burst engine, the read and write tag FIFOs, the
command register, a one-entry descriptor mailbox and a 64-bit descriptor word
register.

The burst engine keeps the running descriptor as its next word address and
its end word address, as in the per-channel design. A burst ends at the end
when both lie in one 256-byte block, otherwise at the block boundary, so no
burst crosses a 4 KB row. A read burst is issued only when the FIFO level plus
the words of every read burst in flight plus the new burst fit the 64-word
FIFO. A write burst is issued only when the FIFO holds the whole burst beyond
the words owed to bursts already issued. At most seven data bursts are in
flight. The burst size and both credit compares are registered one cycle
ahead of the command register load. Between the compare and the load the
read-side sum of level and reserved words can only fall and the write-side
level beyond the owed words can only rise, except at a load, and the cycle
after a load never loads. A compare one cycle old therefore never grants a
burst that the current values refuse. The flushes of a core reset lower
these figures too, but no burst is loaded while they run. A simulation assertion checks that no
word enters a full stream FIFO and that no write burst waits for data.

The master tags the last burst of each descriptor. When that burst completes,
or when an abort has stopped the descriptor and no data burst is in flight,
the master steps its completed count, which the processor compares with its
retire pointer. A descriptor that the master stops before its first burst,
or a dispatch that reaches it while it is locally halted, steps the count at
once and sets the slot in the master's discard mask. A local halt on slot s
also sets every other slot that the master has taken and not yet completed.
The mask bit of a slot is cleared when the slot is dispatched again. Read
words of channels 0 to 3 are dropped while ``core_in_reset`` is high or the
master's stop level for a core abort is set, and the words of slots in the
discard mask are dropped. A read or write error stops the master at the next
burst boundary without waiting for the processor's visit, as in the
per-channel design.

Every status level and token flag of a master comes from a flop of the
master, and the sample register of the processor selects those of the next
channel in the rotation one cycle before its S0. The output flops of S4 reach
every master, which loads from them in S5 with its own enable. The long
routes between the shared block and the masters therefore start at a flop and
end at a flop with at most a select or a load enable beside them.

The command register presents one command at a time and loads only when
empty and when the tag FIFO of its kind has room. The mailbox comes first,
then a data burst, so a descriptor command waits for at most one data burst.
The mailbox is loaded only by the processor in S5, and the write word with it
for a descriptor write (write-back, ownership or walk ownership). Channels 0
to 3 and 6 send only descriptor words, so their write data is the word
register. Channels 4, 5 and 7 select between the word register and the stream
FIFO. The shared buses from the processor carry the dispatch fields, the
mailbox command and the write word to all eight masters, which load them with
a per-channel enable and no multiplexer.

Channels 4 and 5 keep the flush of the per-channel design. From the first
cycle of ``core_in_reset`` until the sys-side FIFO is empty and
``core_in_reset`` is low, the master accepts no stream word, starts no write
burst and does not report itself drained. Bursts already issued complete from
the FIFO and the rest of the FIFO is dropped.

Channel 7 keeps its pushed descriptor in the master. A pushed descriptor runs
at the next descriptor boundary, ahead of queued list descriptors and whether
or not RUN is set, counted by a local running sum. The processor does not
dispatch to master 7 while a pushed descriptor waits. Both are decided on
channel 7 only, and PUSH_CONTROL is written by a register action of channel
7, so the two never meet in one cycle.

Normal operation
----------------

Prefetch
~~~~~~~~

A fetch is a 4-word read of the descriptor at the fetch pointer into the
allocate slot. It is issued by the fetch issue action when a slot is free and
the stop rule allows it. The fetch return action then reads row 2 of the slot.
A descriptor whose OWNED bit is clear is not queued, the channel enters POLL
and fetches again after 32 visits (256 cycles). An owned descriptor is
queued with its check code, the held store gets its entry, and the fetch
pointer follows the next pointer, or the channel stops at END_OF_CHAIN (or at
an error code, or on channel 6 at END_OF_FRAME).

The check uses the address of the direction the descriptor runs in (write
address for channels 4 and 5 and for TO_MEMORY on channel 7, read address
otherwise) and finds the first of these errors.

.. list-table:: Descriptor check
   :header-rows: 1

   * - Code
     - Condition
   * - 1 bad address
     - address or length not a multiple of 8, or the buffer reaches beyond 128 MB
   * - 2 zero length
     - length 0
   * - 3 bad next pointer
     - next pointer not a multiple of 32 or beyond 128 MB, unless the descriptor
       ends the chain (or, on channel 6, ends the frame)

A descriptor that fails is queued with its code, the prefetcher stops, and the
descriptor halts the channel at its dispatch.

Stop rule
~~~~~~~~~

The prefetcher does not fetch a descriptor that it still holds. On channels
6 and 7 a queue slot stays occupied, and its descriptor held, from the fetch
until the write-done token of its ownership write (or, in display lists, of
its write-back). On channels 0 to 5 the slot is retired at the write-back
token, and the frame start stays held in the frame-start ring until the
release walk has cleared it. On channel 7, and on channel 6 before its first frame boundary,
the held descriptors are the addresses in the four queue slots. On channels 0
to 5 they are the first descriptor of every frame in the frame-start ring and
the descriptor that the release walk is clearing. A held descriptor is read
again only after the write-done token of its ownership write has returned.
The rule applies to every fetch, including the first fetch after a rewind,
except the refetch of the retained frame head itself. On channels 0 to 5 only
frame starts are compared, so a list may close a loop only from an
END_OF_FRAME descriptor into a descriptor that starts a frame on every pass.

Dispatch and write-back
~~~~~~~~~~~~~~~~~~~~~~~

The dispatch action hands the slot at the dispatch pointer to an idle master,
from row 0 of the slot. On channel 7 a descriptor whose direction differs
from the previous one is dispatched only when no data burst of the channel is
in flight. Data bursts of a channel complete in dispatch order.

Once the master's completed count has passed the retire slot, the retire
action raises COMPLETE with the actual bytes from the completion row. At a
later visit it issues the write-back, one word at descriptor offset 0x10
(actual bytes in bits 31:0, status in bits 63:32), and raises WRITE_BACK. The
status word is 0x1 on success and 0x2 with the code in bits 7:4 on error. The
code is the check code, else code 4 when a burst failed, else code 5 when the
descriptor was aborted or lost read data to an abort. Actual bytes count the
bursts that completed without error and were not dropped. A write-back is
issued only after every write-done token of the descriptor has returned,
because the write side counts a burst at its token. Descriptors are written
back in queue order.

The token action of the write-back updates the count row, records an error
code other than 5 in DMA_STATUS, and for an END_OF_FRAME descriptor without
error stores the frame tag. On channel 7, and on channel 6 outside display
lists, the slot then goes to RELEASE, and the retire action writes the word
at offset 0x18 (frame tag, then the control word with OWNED clear) from row 1.
Its token retires the slot. On channels 0 to 5, and on channel 6 in display
lists, the write-back token retires the slot at once.

Frames on channels 0 to 5
~~~~~~~~~~~~~~~~~~~~~~~~~

Each of channels 0 to 5 records the first descriptor of every frame in its
frame-start ring of four entries in the held store. The first descriptor
after RUN and every descriptor after an END_OF_FRAME descriptor start a
frame. The fetch issue action waits while the ring is full.

The token actions of channels 4 and 5 count the write-backs of their
END_OF_FRAME descriptors with status 0x1 in two engine counters. A write-back
with any error code, code 5 of an abort included, completes no frame and
stores no frame tag. The engine signals a frame pair once both have
completed a frame, by stepping the 3-bit frame-pair number. A frame that only
one of them completed before a core reset is discarded at the rewind. Each
channel takes one pending pair in each visit as a background update and
counts it as an event if it has started that frame. A channel releases its
oldest frame once that frame is covered by a pair and the channel has
written back its END_OF_FRAME descriptor. The release walk reads each
descriptor of the frame again (4 words, into the walk row), writes its
ownership word at offset 0x18 and waits for the write-done token before the
next, up to the END_OF_FRAME descriptor. DMA_FRAME_HEAD is the first
descriptor of the oldest frame not covered by a pair.

After a rewind the frame head is already in the ring, counted by the ring
count that the rewind sets (Core reset). Its fetch is marked by refetch head,
which exempts it from the stop rule. The fetch return that queues it neither
appends it to the ring nor writes its held entry again, and clears refetch
head. Frame start next then follows the head's END_OF_FRAME bit, as after any
queued descriptor. A fetch return of the head that polls or is dropped as
stale leaves refetch head set, so the next fetch of the head is exempt too.

Display channel
~~~~~~~~~~~~~~~

Channel 6 runs the list at DMA_NEXT as an ordinary list, at once and without
waiting for the display, until its first END_OF_FRAME descriptor without
END_OF_CHAIN. From then on the fetch return action stops at every frame
boundary (state FRAME). A ``display_vblank`` pulse sets the display request
latch with the frame tag of channel 4, or marks it without tag while channel
4 has not completed a frame since reset. A second pulse before the latch is
consumed replaces the tag.

The latch is consumed in S4 of the first visit of channel 6 that samples it
and runs no register action. If channel 6 is then waiting at a frame
boundary, that is in state FRAME with RUN set, no abort or halt and every
queue slot retired, the display frame action enters the list at the tag (or
at the list head) and the frame starts. Otherwise the pulse is dropped. One
pulse starts at most one frame, and a frame is started only by a pulse that
comes after the previous frame has been written back, so the frame requested
at a pulse is the one shown from the next display line 0, and the display's
FRAME_TAG names it. A register write that sets RUN clears the latch, also
against a pulse in its commit cycle.

The display cannot take the last source line of a frame before its display
line 796 (Display, Line selection), so channel 6 has at least the last two
display lines before the pulse, about 2,500 sys cycles, for the last bursts,
the write-back round trip and the retire steps (at most 45 visits, 360
cycles). If the last write-back is later than the pulse, the pulse is
dropped, the display shows black for one refresh without counting an
underrun, and the next pulse starts a frame. Once started, the frame's line 0
must reach the display within the 23 blanking lines (about 29,000 sys
cycles). The display frame action runs within 16 cycles of the pulse, and the
fetch, dispatch and first bursts take a few hundred more.


In display lists ownership is neither tested nor cleared and no descriptor is
held, so the same frame can be shown at every refresh while the core is
stopped. Status is still written back. The frame tags of channel 4 must
therefore be descriptor addresses of display lists. The display counts words
to find its lines, so every display list and the list started by RUN must
describe exactly 128,000 words (400 lines of 320 words). The engine does not
check this.

Pushed descriptors
~~~~~~~~~~~~~~~~~~

A write of PUSH_CONTROL on channel 7 checks the pushed fields like a fetched
descriptor. A pushed descriptor that fails sets PUSH_STATUS at once and does
not run. It leaves DMA_STATUS and DMA_DESC_COUNT unchanged and does not halt
the channel. A pushed descriptor also runs while the channel is halted. It has no memory image, so it is neither held nor written back and
raises no trace event. Its last burst sets the push-done flag, and the push
complete action updates PUSH_STATUS, PUSH_ACTUAL, DMA_DESC_COUNT and
DMA_BYTE_COUNT together.

Special cases
-------------

Errors and halt
~~~~~~~~~~~~~~~

A descriptor that fails its check, a read word with ``mp_rd_error`` and a
write-done token with ``mp_wd_error`` end the descriptor with the error code
and halt the channel. For a data error the master stops at the next burst
boundary and puts every other slot it has taken into its discard mask, so the
read data of later slots are dropped at once. The abort action of the next
visit records the halt with the failing slot (halt pending) and drops the
queued slots. Bursts already issued complete, discarded slots are retired
without a write-back, and the failing descriptor is written back and, on
channel 7, returned. A check error halts in the same way at the dispatch of
the failing slot, which is written back with zero bytes.

A failing fetch, or a bad DMA_NEXT pointer, records code 4 or 3 at once in
the fetch return or fetch issue action and starts the halt in the same action,
without a slot and without a write-back of the failed descriptor. The master
stops at the next burst boundary, and the running descriptor and the queued
ones are treated as in a stop (Stopping).

Once the channel has drained, the halt final action sets HALTED and sets
DMA_NEXT to the first descriptor that was not run: the failing descriptor
(row 0 of the halt slot) for a data or check error, else a running
descriptor dropped before its first burst (row 0 of the halt slot, as in a
stop), else the first dropped queued descriptor (row 0 of the allocate slot)
when the dropped bit is set, else the descriptor of the failed fetch, at
which the fetch pointer still stands. The slots that a local halt discards
are dropped after the halt has set halt pending, so they leave the halt slot
as it is.
CLEAR_ERROR leaves the halt, and the channel fetches again at DMA_NEXT if RUN
is set.

Stopping
~~~~~~~~

A register write that clears RUN sets the stop abort in its own action,
drops the queued slots (the allocate pointer goes back to the dispatch
pointer, and the dropped bit is set when a slot was queued) and marks a fetch
in flight stale. The master stops at the next burst boundary. The running
descriptor is written back with code 5 once its issued bursts complete, and
a descriptor whose last burst has been issued completes normally. One that
has not issued its first burst goes into the master's discard mask and is
dropped like the queued ones. Dropped descriptors are not written back
and stay owned by hardware in memory, and a fetch in flight is dropped when
it returns. The fetch pointer only moves at a queued fetch return, so while a
fetch is in flight it still names that descriptor.

The stop final action ends the abort once the channel has drained and sets
DMA_NEXT to the first descriptor that was not run. The retire action that
drops a slot of the discard mask records it as the halt slot and sets halt
pending, unless halt pending is already set, so the halt slot is the first
slot that the abort dropped. Stop final reads row 0 of the halt slot when
halt pending is set, else row 0 of the allocate slot (the first dropped
queued slot) when the dropped bit is set, and otherwise leaves the fetch
pointer. No fetch has been issued into either slot since the drop, because a
channel with an abort in progress fetches nothing, so the row is still the
dropped descriptor's. RUN resumes there. Stop final does not change RUN or
the fetch state.

Writes of DMA_NEXT and RUN are taken while the stop is in progress. A write of
DMA_NEXT (RUN clear) clears the dropped and halt pending bits and sets the
next written bit, which the start of every abort clears. While it is set the
retire action records no halt slot, so stop final and halt final leave the
new pointer alone. A write that sets RUN sets
fetch state READY, and the first fetch waits for stop final. A host that
sends RUN = 0, DMA_NEXT = X and RUN = 1 in one transfer therefore restarts
the channel at X once the stop has drained.

Core reset
~~~~~~~~~~

While ``core_in_reset`` is high, masters 0 to 5 load no new data burst, the
stream side goes quiet as given under Ports, read data are accepted and
dropped, and the FIFOs of channels 0 to 3 are emptied.

Masters 0 to 3 empty their stream FIFOs whether RUN is set or not. A channel
that the host stopped while the core was behind it is not core-aborted, but
it keeps the words it has read, and these would otherwise open the next
frame pair. From the first cycle of ``core_in_reset`` until its FIFO is
empty, no read data is in flight and ``core_in_reset`` is low, such a master
presents no stream word, drops the read data returning and loads no read
burst. A descriptor that loses read data this way is written back with code
5. The discard is a flag of the master alone, so the processor, its rotation
and the restart conditions are unchanged by it.

Within eight cycles
(sixteen when a register access takes a visit) each of channels 0 to 5 with
RUN set records the core abort in its abort action, drops its queued slots
and marks the fetch in flight stale. This includes a channel that is halted,
halting or stopping, whose core abort is recorded beside the halt or stop.
The running descriptor is written back with code 5 after its issued bursts
complete, and so is a descriptor that lost read data. A running descriptor
without a burst is dropped as in a stop. Ownership writes of the release walk
go on.

The restart is a set of six grant flops in the engine, one per channel, and
the restart level is their OR. The grants are set together in the cycle in
which ``core_in_reset`` is low, no grant is set, at least one of channels 0
to 5 has a core abort recorded, channels 0 to 5 are all drained (a drained
bit per channel, written in S4), every channel has taken the latest
frame-pair number, and no end-of-frame token of channel 4 or 5 waits for its
action. Each channel with a core abort recorded gets its grant, and the
one-sided frame counts are cleared in the same cycle, once per restart. A
frame pair completed by the last write-backs of the drain therefore moves the
frame heads first. A channel's rewind action clears its grant. Every grant
is cleared while ``core_in_reset`` is high, so a channel that has not rewound
when the core is reset again waits with the others for the next restart.
Because the grant is held, a channel whose rewind visit is taken by a
register access, or by halt final or stop final, still rewinds at a later
visit, and no channel stays core-aborted while the level is low.

A channel that rewinds goes back to its frame head, the held-store entry at
the frame base plus its event count, which is still owned, and fetches it
even though it is held (Frames on channels 0 to 5). If the frame head has
not been fetched yet, the channel continues at its fetch pointer and the stop
rule still applies. No queued slot can have been dropped in that case,
because a frame covered by a pair has been fully dispatched, so the fetch
pointer names the next descriptor.

The rewind waits until a halt or stop abort of the channel has ended, so halt
final and stop final never overwrite its fetch pointer. It clears the dropped
and halt pending bits, because it sets the fetch pointer itself and a later
stop final must not read a slot that has been fetched into since. A halted
channel is rewound like the others: its fetch pointer, and so DMA_NEXT,
becomes the frame head, HALTED and the error code stay, and the failing
descriptor keeps its error status in memory. After CLEAR_ERROR it fetches from the frame head
with the other channels. A channel with RUN clear records no core abort and
is not rewound.

Sys reset
~~~~~~~~~

``rst_sys_n`` clears every flop of the engine: the rotation, the pipeline
stages, the masters with their FIFO pointers, the flags, the capture and the
push registers. The arbiter and the bridge FIFOs are cleared in the same
reset, so no return for an earlier command reaches the engine afterwards. The
distributed-RAM tables keep their contents through the reset, so the clearing
pass rewrites them. Every channel comes back with RUN clear, and descriptors
that were queued stay owned in memory. ``core_in_reset`` is high while the
sys datapath is in reset, so channels 4 and 5 take no stream word during it.
Their FIFOs are empty after the reset, so the flush ends as soon as
``core_in_reset`` falls, and output that a running core sends later enters
the FIFOs of channels 4 and 5. Nothing keeps that output out of a frame
except the core reset that the host must send after a sys reset (Clocks and
resets), which flushes the FIFOs again and restarts the core at a frame
start.


Rates
-----

The engine must carry the traffic of a full-size run: 640x400 frames of
1,024,000 bytes, four read and two written per frame pair at 30 frame pairs a
second, and one read frame per refresh for the display at 59.91 Hz. The
figures below assume one descriptor per row of 2,560 bytes, which is ten
256-byte bursts.

.. list-table:: Rates at full size (sys clock 62.5 MHz)
   :header-rows: 1

   * - Channel
     - MB/s
     - Words a cycle
     - Descriptors a second
     - Cycles a descriptor
     - Bursts a second
   * - each of 0 to 5
     - 30.72
     - 0.061
     - 12,000
     - 5,208
     - 120,000
   * - 6
     - 61.35
     - 0.123
     - 23,964
     - 2,608
     - 239,640
   * - 7
     - set by the USB bridge, no rate while the core runs
     -
     -
     -
     -
   * - all
     - 245.7
     - 0.49
     - 95,964
     - 651
     - 959,640

A descriptor of channels 0 to 5 needs at most nine actions (fetch issue,
fetch return, dispatch, complete, write-back, write-back token and, shared
over the frame, about three walk steps), and one of channels 6 and 7 at most
eight (with the release and its token in place of the walk). A channel
therefore needs at most 72 cycles of visits for a descriptor. The full-size
load is therefore 6 x 12,000 x 9 + 23,964 x 8 = 839,712 actions a second
against 62.5 million visits, 1.3% of the pipeline. Per channel it is 108,000
actions against 7.81 million visits (1.4%) on channels 0 to 5 and 191,712
(2.5%) on channel 6.

The visits are not what limits short descriptors. Each channel keeps one
fetch, one retire-side descriptor write and one walk command in flight, so
its descriptors pass three serial chains, each made of visits and memory
round trips. A descriptor command's round trip at full load is taken as 300
sys cycles: the command register, the display burst and up to six 32-word
bursts ahead of it at the arbiter (about 36 cycles each), the bridge
crossings and the row opening.

.. list-table:: Serial chains per descriptor at the worst arbiter wait
   :header-rows: 1

   * - Chain
     - Steps
     - Cycles
   * - fetch
     - fetch issue, read round trip, fetch return
     - 2 visits + 300 = 316
   * - write-back (channels 0 to 5, display lists)
     - complete, write-back issue, write round trip, token
     - 3 visits + 300 = 324
   * - write-back and release (channel 7, list started by RUN on channel 6)
     - as above, then release issue, write round trip, token
     - 4 visits + 600 = 632
   * - release walk (channels 0 to 5)
     - read issue, read round trip, clear issue, write round trip, walk
       token
     - 3 visits + 600 = 624

At 30.72 MB/s (0.49 bytes a cycle) the walk chain of channels 0 to 5 needs
at least 0.49 x 624 = 307 bytes a descriptor, and the write-back chain of
display lists at 61.35 MB/s (0.98 bytes a cycle) needs 0.98 x 324 = 318
bytes. Each descriptor also costs memory traffic of its own: on channels 0 to
5 a 4-word fetch, a 1-word write-back, a 4-word walk read and a 1-word
ownership write (80 bytes in four commands), and in display lists a fetch and
a write-back (40 bytes in two commands). At 1,024 bytes a descriptor this is
6 x 30,000 x 80 + 59,912 x 40 = 16.8 MB/s, so the whole load is 262.5 MB/s
against the 350 MB/s of the requirement. The row openings of the short
commands are not counted in that figure.

The list rule for the host is therefore at least 1,024 bytes a descriptor on
channels 0 to 6, twice the chain bound. The engine does not check it.
Shorter descriptors move their data exactly. Only the rates above need the
rule. The
full-size lists use one descriptor of 2,560 bytes per row.

The masters issue the data bursts themselves, one command a cycle at most as
before, so the burst rate (one in 65 cycles on average at full size) does
not pass through the processor.

The worst wait of a channel for the pipeline matters to the stream only at a
descriptor boundary. A master goes idle in the cycle after it loads its last
burst (L + 1), its status flop shows it from L + 2, and the sample of its next
visit takes it at the latest in L + 9, so that visit's S0 is at L + 10 at the
latest. A register access can take that visit (S0 at L + 18). The master loads
the dispatch at the end of S5, decides its first burst in the next cycle and
loads it in the one after. The next descriptor's first burst is therefore
loaded at most 25 cycles after the last burst of the previous one (17 without
a register access), against one cycle in the per-channel design.

.. list-table:: Stream FIFO cover at a descriptor boundary
   :header-rows: 1

   * - Channel
     - Consumption
     - Cover
   * - 6
     - 0.5 words a cycle while the display writer codes a line, 0.123 on
       average
     - The 64-word FIFO lasts 128 cycles at the writer's rate, against 25
       cycles of dispatch and about 50 cycles of arbiter wait and read
       latency for the display, which the arbiter serves first. A line also
       has 1,980 sys cycles of slack (Display, Writer).
   * - 0 to 3
     - up to 0.4 words a cycle while the core runs unstalled
     - The 25 cycles cost at most 10 words. The core stalls rather than
       loses data, at most 25 cycles per 800-cycle row, 3.1% of its running
       time. A frame pair moves 6.144 MB, which takes 21.3 ms at the
       288.65 MB/s left beside the display by the requirement's 350 MB/s,
       within its 33.3 ms.
   * - 4, 5
     - up to 0.4 words a cycle from the core
     - 10 words during the gap, in a 64-word FIFO that starts a burst at
       32 words, so the core is not stalled by the gap.

   * - 7
     - USB rate
     - not rate-bound

Worked cases
------------

A ring of two descriptors
~~~~~~~~~~~~~~~~~~~~~~~~~

Channel 7 runs the ring A, B, A. Both descriptors are owned, neither ends the
chain, and each describes one 256-byte read buffer.

#. The host writes DMA_NEXT with A and DMA_CONTROL with RUN. Each is a
   register action of channel 7. The second sets RUN and fetch state READY.
#. Next visit: fetch issue. No slot is occupied, so A is not held. The
   mailbox gets a 4-word read of A with slot 0 in its tag.
#. The master moves the mailbox into the command register, the arbiter grants
   it, and the four words return. The capture writes rows 2, 0 and 1 of
   slot 0 of channel 7 in the second to fourth cycle after the last word and sets the
   fetch-returned flag.
#. Next visit: fetch return. Row 2 shows A owned with code 0. Slot 0 is
   queued, bank 0 of row 7 of the held store gets A, and the fetch pointer
   becomes B. DESCRIPTOR_FETCH A.
#. Next visit: dispatch of slot 0 from row 0. The generation of slot 0 flips
   to 1. DISPATCH A. The master issues one 32-word burst tagged as the last
   of slot 0, generation 1.
#. Next visits: fetch issue of B (not held), then its fetch return queues B in
   slot 1 with entry B in bank 1. DESCRIPTOR_FETCH B. The fetch pointer
   becomes A.
#. Fetch issue is now disabled, because A matches the occupied slot 0 in
   bank 0. The channel is not polling. The compare is made again at every
   visit. B is dispatched when the master is idle.
#. The burst of A completes. Row {7, 0} still has generation 0, so C2
   replaces it with 32 words and generation 1, and the master's completed
   count steps to 1.
#. Next visit: retire, complete. COMPLETE with 256 bytes. Later visit:
   write-back of the word {status 0x1, actual 256} at A + 0x10. WRITE_BACK A.
#. Its token: the token action adds one descriptor and 256 bytes to the count
   row and sets phase RELEASE. Next visit: the retire action writes the
   ownership word at A + 0x18 from row 1. Its token retires slot 0, which
   ends the hold on A.
#. Next visit: fetch issue of A. If the host has not yet set OWNED again, the
   return finds it clear, sets WAITING and polls every 32 visits.

On channels 0 to 5 the same ring of two one-frame descriptors keeps A held as
a frame start until the release walk has cleared it after its frame pair and
the walk token has returned, so A is never queued twice.

A core reset in mid-frame with rewind
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Channels 0 to 5 run rings of frames F0 and F1. Frame pair F0 is complete and
its walk is running on channel 0. ``core_in_reset`` rises in cycle r while
every channel is at row 200 of F1.

#. From cycle r the masters 0 to 5 load no data burst. A burst already in a
   command register stays until granted, because a presented command cannot
   be withdrawn. Read words for channels 0 to 3 are dropped from then on, and
   the C1 stage marks their bursts as dropped. Channels 4 and 5 finish their
   issued write bursts and then drop their FIFO.
#. A dispatch or fetch issue of channels 0 to 5 that reaches S4 in or after
   cycle r is squashed.
#. In cycles r to r + 7 each channel's abort action sets the core abort, sets
   the allocate pointer to the dispatch pointer and marks a fetch in flight
   stale.
#. Issued bursts complete. The running descriptor's completed count steps
   when its last burst in flight completes, its completion row shows the
   dropped words, and the retire and token actions write it back with code 5.
   Channel 0's walk of F0 goes on.
#. Each channel reports drained once its master is drained and no slot,
   fetch or descriptor write is outstanding.
#. ``core_in_reset`` falls. When every channel has taken the latest
   frame-pair number, the six restart grants are set and the one-sided frame
   counts are cleared, in one cycle.
#. At its next visit each channel runs the rewind action. The fetch pointer
   becomes the held-store entry at the frame base plus the event count (the
   first descriptor of F1), refetch head is set, the ring count becomes the
   event count plus one, and the core abort, the grant and the master's stop
   level are cleared. The six rewinds fall within eight cycles, or later for
   a channel whose visit a register access takes, which keeps its grant.
#. The fetch issue of F1's head passes the hold test through refetch head.
   Its fetch return queues it without appending it to the ring, and all six
   streams start F1 again from row 0.

Channel 6 display lists at vertical blanking
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Channel 6 was started by RUN on list L, 400 row descriptors whose last is
END_OF_FRAME without END_OF_CHAIN. Channel 4 has completed a frame with tag D1,
the address of a display list.

#. L runs as an ordinary list with ownership returned at once. The display
   keeps L's line 0 at the head of its buffer until display line 0, so
   channel 6 is held inside L when pulse P1 starts the blanking before it.
   The first visit after P1 finds channel 6 inside a frame and drops P1.
#. The display shows L. The fetch return of L's END_OF_FRAME descriptor sets
   display mode and fetch state FRAME and fetches nothing further. L's last
   slots are written back and retired while the display shows its last
   lines.
#. ``display_vblank`` pulses in cycle v (P2). The display request latch takes
   D1 from the flop of channel 4's frame tag.
#. At the first visit of channel 6 after v, channel 6 is in state FRAME with
   every slot retired. The display frame action sets the fetch pointer to D1
   and state READY and clears the latch. This is at most 8 cycles after v,
   16 if a register access takes the visit.
#. D1 is fetched without OWNED test and without hold, its descriptors are
   written back but not returned, and the fetch return of its END_OF_FRAME
   descriptor sets state FRAME again. Its line 0 reaches the display within
   the 23 blanking lines (about 29,000 sys cycles), so D1 is shown from the
   display line 0 after P2, and the display's FRAME_TAG, latched with P2,
   names it.
#. A pulse that arrives while D1 is still being fetched or run is dropped at
   the next visit. The next frame starts at the pulse after D1 is written
   back.

An abort meeting a table lookup
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lookup is now part of the action that needs it (S1 to S4), and an abort is
an action of the same channel, so the two never overlap.

#. The visit of channel 0 with S0 at t chooses dispatch of slot 2 in t + 1,
   and row {0, 2, 0} is presented to the table from a flop in t + 2.
#. ``core_in_reset`` rises in t + 2.
#. In t + 4 the row leaves the RAM, and S4 squashes the dispatch because
   ``core_in_reset`` is high. Slot 2 stays queued, nothing reaches the master
   and no DISPATCH is raised.
#. The visit at t + 8 chooses the abort action, which drops slot 2 with the
   other queued slots.

A write-back or release of a completed retire slot in S4 when the abort
begins is not squashed. Its descriptor is complete and its fields belong to
it, and the abort does not drop a slot between the retire and dispatch
pointers. The fault in which a lookup answer arriving in the first abort
cycle loaded a dropped slot cannot arise, because no answer arrives outside
its own action. A local halt of the master is not tested in S4. The master
refuses a dispatch that reaches it while halted and puts the slot in its
discard mask (Squash).

A sys reset alone
~~~~~~~~~~~~~~~~~

#. ``rst_sys_n`` falls while channels 0 to 6 run. The engine, the arbiter and
   the bridge FIFOs are cleared, so no return of an earlier command arrives
   later. ``core_in_reset`` is high.
#. The reset is released in cycle 0. In cycles 0 to 31 the rotation runs the
   clearing pass, which writes the reset row of each channel into the state
   and count tables and generation zero into the 32 completion rows.
#. A register access held by the interconnect through the reset is staged in
   cycle 1 and commits at its channel's first visit from cycle 32, with
   ``cfg_done`` by cycle 44.
#. Every channel has RUN clear. Queued descriptors stay owned in memory.
   The FIFOs of channels 4 and 5 are empty from the reset and
   ``core_in_reset`` falls with it, so their flush ends at once, and late
   output of a running core enters the FIFOs. The core reset that the host
   sends after a sys reset (Clocks and resets) flushes them again and
   restarts the core at a frame start, and only that keeps the late output
   of the interrupted frame pair out of a frame.


All eight channels requesting in one cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In cycle t0 all eight masters go idle with a queued descriptor each, all
eight have a fetch returned, and a register access to channel 3 is staged.
The turn counter shows 5 in cycle t0 + 1.

.. list-table:: Visits
   :header-rows: 1

   * - S0
     - Channel
     - Action
     - Event presented
   * - t0 + 1 to t0 + 3
     - 5, 6, 7
     - dispatch
     - DISPATCH on sources 5, 6, 7 in t0 + 6 to t0 + 8
   * - t0 + 4 to t0 + 6
     - 0, 1, 2
     - dispatch
     - t0 + 9 to t0 + 11
   * - t0 + 7
     - 3
     - register
     - none, ``cfg_done`` in t0 + 12
   * - t0 + 8
     - 4
     - dispatch
     - t0 + 13
   * - t0 + 9 to t0 + 16
     - 5, 6, 7, 0, 1, 2, 3, 4
     - fetch return (dispatch on channel 3)
     - DESCRIPTOR_FETCH, DISPATCH on 3

The held-store writes of the fetch returns fall in eight different cycles,
one channel each, and the trace sources see one event a cycle in all. On the
memory side the eight command registers present their first bursts and the
arbiter serves the display first and the others round robin, as before.

Resources
---------

The estimate counts LUT positions as LUT4 plus two per carry cell, as
``synth_ecp5 -nowidelut`` reports them, with distributed RAM cells apart. It
starts from the measured parts of the per-channel design (DMA engine area,
third pass, and the part table under Baseline) and from a count of the logic
that each block keeps.

.. list-table:: Estimate
   :header-rows: 1
   :widths: 26 10 8 8 6 42

   * - Block
     - LUT positions
     - DPR16X4
     - FF
     - EBR
     - Derivation
   * - master, each of 0 to 3 and 6
     - 260
     - 6
     - 260
     - 2
     - burst address and end compares 120, credits and command select 60,
       tag FIFO pointers 25, return steering 20, FIFO pointers 35
   * - master, each of 4 and 5
     - 330
     - 6
     - 330
     - 2
     - the same with the write credit and a 64-bit word select
   * - master 7
     - 430
     - 6
     - 480
     - 4
     - both FIFOs and credits, direction, pushed descriptor and its sum
   * - processor, rotation and pipeline
     - 1,500
     - 55
     - 900
     - 0
     - one time-shared copy of the control of a channel (about 750 in the
       per-channel design once the master parts are removed), doubled for
       the channel kinds decided at run time and the row merge in S4.
       State and count tables as cells
   * - register port and read select
     - 150
     - 0
     - 110
     - 0
     - staging, live bit, decode, a 32-bit select over the row fields
   * - descriptor capture, check and table
     - 750
     - 0
     - 450
     - 2
     - 770 measured, less the lookup grant, plus the row staging
   * - held store
     - 320
     - 24
     - 10
     - 0
     - 393 measured, less the pointer select of the turn, plus the slot
       valid mask
   * - completion unit
     - 150
     - 42
     - 60
     - 0
     - two 24-bit adders, the tag select, generation compare, clearing
   * - push check and registers
     - 150
     - 0
     - 180
     - 0
     - descriptor check of the pushed fields and the push register reads
   * - frame pairs, restart, display latch, trace output
     - 100
     - 0
     - 80
     - 0
     - counters, restart level, latch, one shared event bus
   * - engine
     - 5,510
     - 169
     - 4,230
     - 20
     -

The processor is the least certain line (900 to 2,100), so the engine is
expected at 4,900 to 6,100 LUT positions against 10,918 measured at bde474a.
Placed, the 46 distributed RAM cells added to the 123 of bde474a cost about
280 ``TRELLIS_COMB`` more (about six each, as measured in the third pass). The
whole design, at 74,559 LUT positions on 4b8e0c1 (89%), would come to
74,559 - 10,918 + 5,510 + 280 = 69,431 (83%), 68,821 to 70,021 over the
range. Against the requirement's estimate of 7,200 LUTs the engine is
expected to pass.

The built engine was synthesized in the same way at commit 83593e4, whole
and part by part (each part alone, so the parts add up to more than the
whole, whose boundaries synthesis crosses).

.. list-table:: Measured at 83593e4 (``synth_ecp5 -nowidelut``)
   :header-rows: 1
   :widths: 30 14 10 10 10 26

   * - Part
     - LUT positions
     - DPR16X4
     - FF
     - EBR
     - Estimate
   * - master, each of 0 to 3
     - 490
     - 5
     - 434
     - 2
     - 260
   * - master, each of 4 and 5
     - 539
     - 6
     - 425
     - 2
     - 330
   * - master 6
     - 479
     - 4
     - 434
     - 2
     - 260
   * - master 7
     - 837
     - 8
     - 571
     - 4
     - 430
   * - processor with the held store, register port and push registers
     - 2,531
     - 80
     - 2,404
     - 0
     - 2,220
   * - descriptor capture, check and table
     - 821
     - 0
     - 381
     - 2
     - 750
   * - completion unit
     - 335
     - 42
     - 28
     - 0
     - 150
   * - engine, whole
     - 7,649
     - 166
     - 6,048
     - 20
     - 5,510

The engine comes out at 7,649 LUT positions, above the range of the estimate
and above the requirement's 7,200, against 11,715 for the per-channel design
synthesized in the same way (commit c4eca2d). The masters are the largest
miss. Each keeps a burst engine with both credit sums, two 64-bit word
registers (mailbox and command word) fed from the S4 output flops, and the
per-slot completion bookkeeping that the estimate left out. The processor
carries about 1,700 flip-flops of pipeline stages, because every stage holds
the whole state and count rows. The whole design packs into 70,797 of 83,640
LUT positions (85%) at 83593e4, against 74,559 (89%) at c4eca2d and the
69,431 (83%) estimated.

The engine keeps 20 EBR against the estimate of 12. The nine stream FIFOs
take 18, because a 64-bit word needs the 72-bit port of a PDPW16KD pair. Two
FIFOs could share one pair. On the memory side no alternation is needed,
because all read returns share one path at one word a cycle and only one
write burst supplies data at a time. Only the stream side, at up to 0.4 words
a cycle per stream, needs its reads arbitrated, with a second 64-bit output
register and a select per channel, about 400 LUT positions for six channels.
At about 83% of LUT positions (some 14,000 free) that is affordable, and it
would bring the engine to 12 EBR. It is not part of this step, because it
changes every master's FIFO and the credit rules that rest on it, and the
shared processor is built and measured first. The EBR estimate is missed
until then and stands in the known issues with this arithmetic.

Timing
------

The aim is 83.33 MHz out of context, 12.0 ns, a third above the 62.5 MHz of
``clk_sys``. In the per-channel design the worst paths took 12.9 to 13.3 ns,
9 to 10 ns of it routing, because each ran from a shared structure into the
control of channels spread over the die. In the shared design the control of
all channels is one block, and every path between it and the masters or the
table RAM starts and ends at a flop: the sample register takes the status
and flags of the next channel one cycle before S0, the table address is
registered in S1, and the masters load from the S4 output flops.

.. list-table:: Critical paths
   :header-rows: 1

   * - Path
     - Logic
     - Planned
     - Measured (run record DMA engine area)
   * - S1 choice: S1 flops, enables, priority, table address flop
     - about 6 LUT levels, local
     - 8 to 9 ns
     - worst path of every seed of 83593e4, 11.5 to 11.9 ns with 8.6 to
       9.0 ns of routing
   * - S4 execution: EBR output register, selection of the new row by
       action, distributed RAM write data
     - about 5 LUT levels and the sums
     - 9 to 10 ns
     - below the worst path
   * - sample: status and flag flops of eight masters through an 8:1
       select to the sample register
     - 3 LUT levels (``-nowidelut``), routing across the die
     - 9 to 11 ns
     - below the worst path
   * - S5 load: S4 output flops to the enables and data of the master
       registers
     - 1 to 2 LUT levels, routing across the die
     - 6 to 8 ns
     - below the worst path
   * - burst engine: burst size and credit decided a cycle ahead, to the
       command register
     - about 3 LUT levels
     - 6 ns
     - the worst path (10.7 to 11.3 ns of routing) before the decision
       moved a cycle ahead
   * - capture, descriptor check (33-bit sum and compare), row staging
     - carry chain and 3 LUT levels
     - 8 to 9 ns
     - below the worst path
   * - completion C2: C1 flops, row read, generation select, 24-bit sum,
       row write
     - 2 LUT levels and a carry chain
     - 7 to 8 ns
     - below the worst path
   * - register withdrawal: ``cfg_valid`` from the interconnect flops to
       the commit enables
     - 1 to 2 LUT levels, routing from the interconnect
     - 6 to 8 ns
     - not timed out of context (ports are not timed)

Out of context at 83.33 MHz the engine of commit 83593e4 reaches 86.92 MHz on
seed 1, 84.27 MHz on seed 2 and 87.11 MHz on seed 3, against 77.37, 75.27 and
75.95 MHz for the per-channel design (c4eca2d).

The discard flag of masters 0 to 3 (Core reset) ends at a flop and gates
only master logic. With it, commit 23d9710 reaches 88.22, 85.15 and
85.41 MHz on seeds 1 to 3, against 86.08, 87.45 and 90.74 MHz for commit
fe2ea12 in the same runs (7,673 against 7,674 LUT positions, 6,052 against
6,048 flip-flops). The worst path stays inside the processor, from the S1
flops into the table address flop on seeds 1 and 3 and from a processor flop
into the state-table write data on seed 2, with 8.6 to 9.0 ns of routing.
Seed 2 keeps 0.26 ns of margin. Both runs were made side by side, three
seeds at a time, on a machine shared with other place and route runs. Seed 2
of commit 75b31fe, which adds the next-written bit and the record of a
dropped slot, reaches 90.79 MHz (7,799 LUT positions, 6,060 flip-flops). Its
worst path lies in master 7, from its burst address through the burst size
into a flop beside its input FIFO, with 7.68 ns of routing. Seeds 1 and 3
were not run on that commit.

Changes of behaviour
--------------------

Every register, descriptor format, check, error code, ownership rule and
trace event stays as specified. These points change.

.. list-table::
   :header-rows: 1

   * - Point
     - Per-channel design
     - Shared processor
     - Reason
   * - register access latency
     - 2 cycles at the earliest, longer for the frame-start turn and count
       updates
     - 6 to 21 cycles, 44 after a sys reset
     - served in the channel's visit
   * - abandoned register request
     - executed when its access fell in the last cycle of ``cfg_valid`` or
       the cycle after
     - never executed once ``cfg_valid`` falls
     - the slave port rules forbid an effect under an error response
   * - trace timing
     - one cycle after the event (DISPATCH two), later while an earlier event
       of the channel waits
     - in S5 of the action that raises it, events of one channel at least
       eight cycles apart, and at most one DMA event in a cycle
     - one event per action
   * - poll interval
     - 256 cycles after the fetch found OWNED clear
     - 256 cycles after the fetch return action that found it
     - counted in visits
   * - rewinds after a core reset
     - within six cycles
     - within eight cycles, sixteen with a register access
     - rotation of eight
   * - descriptor boundary
     - next burst one cycle after the last
     - up to 25 cycles
     - dispatch is an action, with a sample register and execution in S4
   * - display frame start
     - a pulse during a frame is kept and starts the next frame at the
       boundary, which is then shown one refresh after the pulse
     - a pulse starts a frame only when channel 6 waits at a frame boundary
       with every slot retired, and is dropped otherwise
     - the frame shown after a blanking interval is the one its tag names
   * - DMA_NEXT after a stop or a fetch error
     - the fetch pointer, past dropped queued descriptors
     - the first descriptor that was not run
     - resume without skipping descriptors
   * - core reset on a halted channel
     - recorded only when not halting, DMA_NEXT kept otherwise
     - always recorded with RUN set, rewound to the frame head after its
       halt final
     - frame positions of channels 0 to 5 stay together
   * - minimum descriptor length
     - 40 bytes (channels 0 to 5), 64 bytes (channel 6), from visits
     - 1,024 bytes on channels 0 to 6, from the serial chains and memory
       traffic
     - Rates
   * - cycle counts per frame
     - as measured at 7b8cb55
     - longer by the boundary gaps
     - the above

The DMA latency sentence of the interface chapter (DMA registers), its
outcomes for a stop and a display list switch, and the presentation rule of
the trace chapter (Connections) follow these changes.


Open points
-----------

* No property check (sby) proves the register latency bound of 21 cycles or
  that an abandoned request leaves every table and register unchanged. The
  register bus test abandons DMA_NEXT and PUSH_CONTROL writes of channel 7
  from 48 cycles before the time-out to 3 after it, in every phase of the
  rotation (Host bridge chapter, Verification). The unit testbench checks
  the bound on every access it makes and abandons requests at every cycle
  on quiet channels, after a sys reset and on a busy channel 7
  (Verification). Both cover the states they reach and no more.
* A write-done error on a write-back or ownership write is ignored, as in
  the per-channel design, so the descriptor keeps its old status or its
  OWNED bit. The specification does not say what should happen.
* A read error on a release-walk read is ignored, as in the per-channel
  design, and the ownership word is built from the words as read. The
  specification does not say what should happen.
* The wait bounds of the actions below dispatch are derived for four slots.
  The Murphi pipeline model checks them for two slots, counted from each core
  reset, and only with the fix of the last-register bit (Model checking).
* The three faults found by the Murphi pipeline model are fixed in the RTL: a
  retired slot takes its row's generation, a word travels with the mailbox
  and with the command register, and a squashed visit writes its row back
  with the last-register bit clear. Each has a unit case (Verification).
* The minimum descriptor length under Rates is a list rule that the engine
  does not check. The round trip of 300 cycles behind it is an estimate and
  the row openings of short commands are not counted.
* The EBR count stays above the estimate (Resources).
* A display frame whose last write-back comes after the pulse costs one
  black refresh (Display channel). The margin of about 2,500 sys cycles is
  derived, not measured, and no test runs channel 6 against the real display.

* A link into the middle of a held frame on channels 0 to 5 stays a list rule
  for the host, as before.
* The engine misses its resource estimate (7,649 LUT positions against
  5,510) and the requirement's 7,200 (Resources).
* The shared design is measured out of context and packed, but the whole
  design has not been placed and routed with it, so its effect on the
  routed ``clk_sys`` is not known.

Model checking
--------------

The message model (``murphi/dma_messages.m``) checks the protocol at the
level of commands, read data and write-done tokens, which this design does not
change, and stays valid.

Pipeline model
~~~~~~~~~~~~~~

The pipeline model (``murphi/dma_pipeline.m``) steps the processor cycle by
cycle as this chapter describes it: the rotation, the sample register, S0 to
S5 with one action a visit in the stated priority and the squash rules, the
state row written back from the copy that travelled down the pipeline, the
held store, the descriptor-table rows and walk row written by the capture, the
completion rows with their generations, the input flags, the masters with
their mailbox, command register, completed count and masks, the frame counts,
frame-pair number and restart grants, the register port and the interconnect.
Two channels of one kind run with the other six turns empty, and nothing
stalls or bypasses. It checks ownership, stale copies, list order, the actual
bytes, status and word of every descriptor write, DMA_NEXT after a stop
final, the request that every commit and ``cfg_done`` belong to, the register
latency, and the wait of every action class against the table under
Scheduling and fairness, scaled to two slots. Its configurations, sizes and
run times are in the run record Murphi runs of the DMA descriptor protocol.

The model finds three faults in this plan. Each has a switch in the model,
and the checks run with the fixes.

.. list-table:: Faults found by the pipeline model
   :header-rows: 1

   * - Fault
     - Proposed fix
   * - A slot dispatched and stopped before its first burst (by a core reset,
       a stop or a halt) keeps its flipped generation, and the next dispatch of
       the slot flips it back to the generation of the row that the descriptor
       before it left. C2 then adds the new bursts to the old count, and the
       write-back reports both (``GENERATION``).
     - A retired slot takes the generation of its completion row, which the
       retire action reads in S1 anyway.
   * - One word register per master is loaded with the mailbox, so a walk
       ownership write replaces the word of a write-back that still waits in
       the memory (``WORD_COPY``). ``dma_master.sv`` does not have this fault.
     - A word travels with the mailbox and with the command register, and no
       command is loaded while a descriptor word is owed, as in
       ``dma_master.sv``.
   * - A squash leaves the last-register bit set, so a register access gives
       way to a squashed dispatch or fetch issue and then to the abort, and
       ``cfg_done`` comes 22 cycles after the first cycle of ``cfg_valid``
       (``REGISTER_TURN``).
     - S4 clears the last-register bit also when it squashes an action.

The plan of f2878b8 had three more faults, which the review amendments
removed: the completion generation flipped at the queue (R21), a live bit that
belonged to whichever request was staged, so a request abandoned in its S0
cycle was executed against the next one, and a restart level that a channel
could sample in the cycle before the frame-pair number stepped. The model
keeps each of the old rules as a planted bug.

Where the chapter leaves a choice open, the model takes these.

* The cut mask of a descriptor stopped after its first burst is master
  status, as in ``dma_master.sv``, and gives its code 5.
* Channels that are not modelled count as drained, except channel 5 beside
  channel 4 alone, which reports itself drained in S4 of one of its visits
  after the core reset began. Their end-of-frame tokens come in S4 of their
  own visits.
* The interconnect follows the slave port rules of the interface chapter:
  ``cfg_valid`` low for a cycle after ``cfg_done``, and two cycles in which an
  abandoned request may still be answered.
* A register action squashed because its request was abandoned does not count
  against the waits of other actions, since an abandon comes only at the
  time-out, and an abort or rewind ends a dispatch wait.

Its configurations include the slot queued, dropped and reused (R21), the
restart grants with register accesses taking the visits of channel 4 (R22),
the END_OF_FRAME write-back with code 5, which completes no frame (R23), and
a core reset of a halted channel (R28). A planted bug shows that the runs
reach R21 and the third fault above shows R22. No plant shows that R23 and
R28 are reached. It leaves out, to finish each
configuration within five minutes: four slots and four frame starts (two
each), more than one burst a descriptor (except one planted run), more than
one core reset and one failed burst a run, rings on two channels at once
(chains only), the ring of three with three one-descriptor frames, and host
writes of OWNED outside one turn of the rotation. It does not model channel
6 in display mode, pushed descriptors, descriptor check codes, a failed
fetch, the count table, registers other than DMA_CONTROL and DMA_NEXT, the
direction switch of channel 7, stream FIFO credits and stalls, or the sys
reset with its clearing pass. The liveness property (write-backs keep coming)
runs on the self loops only. The stops of ``murphi/run.sh`` run on the self
loop, on which DMA_NEXT cannot name a wrong descriptor. The ring of two with
stops runs past five minutes and is not among them.

.. list-table:: Findings of the per-channel models and their place here
   :header-rows: 1

   * - Finding
     - Decision
     - In the shared design
   * - Stopping only at the oldest held descriptor lets a lead-in list (A into
       the ring B, C) queue B twice once A, B and C are held
     - compare the fetch pointer with every held descriptor
     - the held store for all eight channels
   * - A ring of one frame rewinds onto a descriptor that the release walk is
       still clearing
     - apply the stop rule to the fetch after a rewind as well
     - kept, the walk pointer is compared in S1
   * - A link into the middle of a held frame escapes a comparison of frame
       starts
     - list rule for channels 0 to 5 (Stop rule)
     - kept
   * - A write-back issued before the write-done tokens reports success for a
       cut burst
     - write back after the last token
     - the write side counts a burst at its token
   * - A channel that restarts before the others have drained rewinds to a
       frame head that moves just after
     - restart the six channels together, after pending frame pairs
     - the restart level
   * - Channel 5 may lose a frame that channel 4 completed before a core reset
     - clear one-sided frame counts at the rewind
     - kept
   * - The chain ends with its last frame already released
     - the channel stays at the end of the chain after a rewind
     - kept
   * - A hold compare that misses the slot written in the previous cycle
       fetches a self-linked descriptor twice
     - the queue table is compared after its write, with no pipeline stage
     - by construction, the entry is written four cycles before the next
       compare of its channel
   * - More commands in flight than tag entries overrun the tag FIFO
     - load the command register only when its tag FIFO has room
     - kept in the master
   * - The rewind read the frame-start entry with the count after a walk
       that ended at the same edge and restarted one frame early
     - index the head with the base and count before that edge
     - by construction, the walk end and the rewind are actions of one
       channel in different visits
   * - A release walk moves on when the command register loads a write-back
       in the same cycle
     - the walk steps only when its own request is loaded
     - by construction, the walk steps in its own action and the mailbox
       holds one command
   * - A lookup that answers in the first cycle of an abort loads the slot
       that the abort drops
     - the abort drops a lookup that answers in that cycle
     - by construction (An abort meeting a table lookup)

Verification
------------

The unit testbench (``tests/unit/dma/run.sh``), the smoke testbench
(``tests/unit/dma_smoke/run.sh``) and the system test drive the engine at its
ports and stay. The counterexample tests stay with them. Two cases of the
unit testbench time a core reset against engine state made visible by
``tests/unit/dma/dma_tb.vlt``: ``core_reset_while_frame_pair_completes`` and
``core_reset_while_retire_lookup_answers``. They are retimed against the
rotation, the first so that the last walk token of every channel returns in
the cycle in which that channel's rewind executes, the second so that
``core_in_reset`` rises while a dispatch of channel 0 is in S2 and the
dispatch is squashed in S4 (An abort meeting a table lookup). Their checks on
the outcome are unchanged.

Two cases cover the core reset of stopped channels 0 to 3. In the first, the
four channels read ahead with their sinks held, are stopped and see a core
reset of 100 cycles. In the second, the memory answers after 150 to 200
cycles, so every channel still has reads in flight when it is stopped and
``core_in_reset`` pulses for two cycles. In both, a fresh list on each
channel must then stream from its own first word. On commit fe2ea12 the
first case failed on each of channels 0 to 3 (352 to 359 words received
instead of 300, wrong from word 0), and so did the second (354 to 364
words). The second also fails when the discard is made to end with
``core_in_reset``. No case reaches the burst hold of the discard, because
a stopped channel loads no burst and a restarted one waits for its stop
final, which comes after its reads have returned.

Two cases cover the completion rows. In the first, channel 7 is stopped while
a dispatched descriptor waits for stream room, so that it ends before its
first burst, and a fresh list then runs through every slot. In the second,
twelve descriptors on channel 7 give each slot a write, a read and a write.
Every descriptor must be written back with its own length and
DMA_BYTE_COUNT must grow by their sum. Before commit d179f67 the first case
failed on seeds 1 to 10 (512 actual bytes of 256), and before commit 295e9fc
the second failed on seed 1 (four descriptors with 512 of 256).

Three cases end a channel in another way while its second descriptor D1 is
dispatched and waits for room for its first burst, because D0 has filled the
stream FIFO with its 64 words and the sink is held. In
``fetch_error_before_first_burst`` a fetch on channel 7 fails, once with no
descriptor queued behind D1 and once with one. The halt must leave DMA_NEXT
at D1, or at D2 when D1 has been written back with code 5 and no bytes, and
CLEAR_ERROR must then stream the rest of the list. In
``check_error_behind_first_burst_wait`` D2 fails its check. No halt may come
while D1 waits, D1 must run once the sink is released, and D2 must halt the
channel, be written back with zero bytes and code 1 and be named by
DMA_NEXT. In ``core_reset_before_first_burst`` four short descriptors of
channel 0 first leave rows in every slot, then a core reset empties the FIFO.
D1 must end without a write-back or with code 5 and no bytes, DMA_NEXT must
name the frame head until its refetch returns, and the whole frame must
stream again and be written back once with its own bytes. The first case
fails on commit 406408a and passes from commit 75b31fe. The core reset
case fails under the planted fault ``retired_generation`` of ``run.sh
--plants``.

The unit testbench also watches the register port, the trace outputs and
every descriptor word written, in every cycle of every case. An answer must
come 6 to 21 cycles after the first cycle of its request, or by cycle 44
after a sys reset for a request present in cycle 0, never outside a request
and never after the cycle in which ``cfg_valid`` fell. At most one bit of
``trace_valid`` may be high, with a code of 1 to 5 and the same code and
payload on all eight buses, and two events of one channel must be at least
eight cycles apart. A write-back must carry status 0x1 or an error status
with a code of 1 to 5 and no more actual bytes than the length, and an
ownership word must carry the frame tag and the control word of its own
descriptor with OWNED clear.

The faults of the review of this design (Design review, R21 to R33), the
cases left open by the plan and the counterexamples of the Murphi pipeline
model are cases of the unit testbench, written from this chapter and the
Interface chapter with only the ports of ``dma_engine`` and the signals of
``dma_tb.vlt`` read. Each fails on a fault planted by reading the RTL
(``run.sh --plants``). R30 to R32 are arithmetic and resource figures and
have no test.

.. list-table:: Review findings and open cases as unit test cases
   :header-rows: 1
   :widths: 22 78

   * - Finding
     - Test case
   * - register requests withdrawn
     - ``register_request_withdrawn_at_every_cycle``: DMA_NEXT writes and
       reads on quiet channels 0, 3 and 6, arriving in each of the eight
       phases of the rotation and withdrawn after 1 cycle up to one cycle
       past the answer. The answer must come exactly five cycles after the
       first visit that samples the request, and a request withdrawn before
       its commit cycle must leave DMA_NEXT unchanged and raise no
       ``cfg_done``. The same for a write held through a sys reset and
       withdrawn after 1 to 46 cycles (answer in cycle 44 on channel 7), and
       for PUSH_READ_ADDRESS writes to a busy channel 7 withdrawn after 1 to
       22 cycles.
   * - R21, a dropped slot reused
     - ``dropped_slot_reused_after_core_reset``: channel 0 completes four
       short descriptors into its held stream FIFO, stalls on the fifth and
       queues three more in the slots of the first three. A core reset drops
       them, and the frame head is queued into the first dropped slot. Every
       descriptor written back after the rewind reports its own length,
       DMA_BYTE_COUNT is the sum of the written-back bytes and COMPLETE of
       the head carries its own words. ``unstarted_descriptor_after_stop``:
       the same fill on channel 1 stopped, then a list whose first
       descriptor is dispatched into the dropped slot while the FIFO is
       full and stopped before its first burst. It reports 0 bytes and
       DMA_BYTE_COUNT does not grow. "slot reused after a stop before the
       first burst" does the same on channel 7.
   * - R22, a rewind visit taken by a register access
     - ``register_access_takes_rewind_visit``: channels 0 to 5 are reset
       128 times, the core reset ending in each phase of the rotation and a
       DMA_STATUS read of channel 0 arriving 0 to 15 cycles later. Every
       channel must fetch its frame head first and stream it from its first
       word. The case requires a restart in which the read executes in a
       visit of channel 0 five cycles or more after another channel rewound.
   * - R23, aborted end-of-frame write-backs
     - ``core_reset_in_end_of_frame_rows``: frame pair F0 complete, channels
       4 and 5 both inside their F1 END_OF_FRAME rows at the core reset. The
       rows are written back with code 5, DMA_FRAME_TAG and
       ``display_frame_tag`` keep the F0 tags, every channel fetches the F1
       head first and F1 and F2 run whole.
   * - R24, the display frame one refresh late
     - ``display_frames_against_line_zero_hold``: channel 6 against a
       display model with a two-line buffer that holds line 0 until its
       display line 0, started by RUN during the active lines of the
       raster, with channel 4 changing its tag in every frame. After the list started by RUN,
       the frame shown after each pulse is the display list its latched tag
       names, whole and without underrun.
   * - R25, short descriptors
     - ``minimum_length_descriptors_at_full_load``: 1,024-byte descriptors on
       channels 0 to 6 with consumers and producers paced at the full-size
       rates of Rates and descriptor commands held 260 cycles at the
       arbiter. No stream may fall more than 64 words behind its rate.
   * - R26, the refetched head
     - ``frame_pairs_after_rewind``: core resets inside F0 and inside F1,
       then three frame pairs. After each pair DMA_FRAME_HEAD moves one
       frame and every descriptor before it has exactly one ownership write.
   * - R27, a quick restart and DMA_NEXT after a stop
     - ``quick_restart_after_stop``: RUN = 0, DMA_NEXT = X and RUN = 1 while
       the write-back of the stopped descriptor is held at the memory. X is
       not fetched before the stop drains and then runs.
       ``dma_next_after_stop`` and ``dma_next_after_fetch_error`` with two
       and with no queued descriptors: DMA_NEXT names the first descriptor
       that was not run and the list resumes there.
       ``resume_after_stop_before_first_burst``: after a stop before the
       first burst of the running descriptor, DMA_NEXT names that
       descriptor, or the next one if it was written back with code 5 and
       0 bytes, and RUN streams the list from there.
   * - R28, a core reset on a halted channel
     - ``core_reset_on_halting_channel`` (the write-back of the failing
       descriptor held at the memory across the core reset) and
       ``core_reset_on_halted_channel``: channel 2 fails a read in the
       second row of F1. DMA_NEXT becomes the F1 head with HALTED and code 4
       kept, and after CLEAR_ERROR it streams F1 and F2 like the others.
   * - R29, no live halt in S4
     - ``dispatch_to_locally_halted_master``: on channel 7 the read error of
       a descriptor's last burst returns 4 to 44 cycles after its command,
       so the next dispatch comes before, after or not at all. The next
       descriptor is never written back, DMA_NEXT names the failing one and
       CLEAR_ERROR runs the list again.
   * - R33, the flush after a sys reset
     - ``sys_reset_then_core_reset_flush``: late core words enter channel 4
       after a sys reset, and the core reset that follows keeps them out of
       the next list. A register write held through the reset is answered
       once by cycle 44.
   * - eight channels and the register port in one cycle
     - ``eight_channels_and_register_in_one_cycle``: every master presents
       its last burst in cycle t0 with a queued descriptor, and a read of
       channel 3 arrives in t0 - 1. Seven DISPATCH events come one a cycle
       in rotation order between t0 + 7 and t0 + 14, ``cfg_done`` in the
       remaining cycle and DISPATCH of channel 3 eight cycles after it. The
       first burst of the next descriptor is presented by t0 + 17, or
       t0 + 25 on channel 3.

.. list-table:: Counterexamples as test cases
   :header-rows: 1

   * - Counterexample (model switch)
     - Test case
   * - ring of two without the stop rule (``STOP_RULE=0``)
     - unit testbench, ring of two frames and rewind to stale copies, ring on channel 7
   * - lead-in with the oldest-only rule (``STOP_RULE=1``)
     - ``lead_in_ring_channel7`` (smoke)
   * - rewind onto a descriptor being released (``REWIND_CHECK=0``)
     - ``rewind_onto_releasing_descriptor`` (smoke)
   * - write-back before write-done (message ``BUG=1``, per-channel pipeline
       model of cb2cca4 ``BUG=1``)
     - unit testbench, memory errors, and its write-back monitor
   * - restart before the other channels drain (message ``BUG=2``), and the
       rewind with the count after the walk (per-channel pipeline ``BUG=3``)
     - ``core_reset_while_frame_pair_completes``
   * - held-slot compare one cycle late (per-channel pipeline ``BUG=2``)
     - ``self_loop_channel7`` (smoke)
   * - link into the middle of a held frame (``LIST_RULE=0``)
     - none, a rule for the host
   * - walk step beside a write-back (per-channel pipeline ``WALK_ORDER=0``)
     - ``core_reset_while_frame_pair_completes`` on seed 2
   * - lookup answer in the first abort cycle (per-channel pipeline
       ``ABORT_DROP=0``)
     - ``core_reset_while_retire_lookup_answers``
   * - dispatched slot stopped before its first burst revives the row before
       it (``GENERATION=0``)
     - ``unstarted_slot_after_core_reset``: channel 0 on one frame of eight
       descriptors, ``core_in_reset`` raised in S5 of the second dispatch of
       slot 0 and held 64 cycles, then the rewind runs until slot 0 is
       dispatched again. Every write-back after it carries its own length
       and DMA_BYTE_COUNT is the sum of all written-back bytes. The stop
       on channel 7 is "slot reused after a stop before the first burst",
       and the halt is ``dispatch_to_locally_halted_master`` (channel 7,
       not 6), which reuses every slot and checks every actual.
   * - one word register for the mailbox and the memory (``WORD_COPY=0``)
     - ``descriptor_words_with_grants_held``: channels 4 and 5 on eight
       one-descriptor frames with every descriptor command held 16 cycles
       at the arbiter, and the testbench's check of every descriptor word
       written. The case requires a descriptor write presented within four
       cycles of the grant of the one before, which was in the mailbox
       while the first waited.
   * - squashed action leaves the last-register bit set (``REGISTER_TURN=0``)
     - ``register_access_after_squashed_action``: as proposed, four times,
       with the DESCRIPTOR_FETCH event of the head giving visit v. Each
       attempt must see the dispatch of visit v + 1 squashed in S4, and
       ``cfg_done`` of the second access must come by cycle a + 21.

Baseline
--------

The per-channel design is the reference for every comparison in this
chapter. Its figures come from the run record DMA engine area.

.. list-table:: Per-channel design
   :header-rows: 1

   * - Figure
     - Value
     - Commit
   * - ``synth_ecp5 -nowidelut`` of ``dma_engine`` alone
     - 9,608 LUT4, 655 CCU2C (10,918 LUT positions), 123 DPR16X4, 4,751 FF,
       20 EBR
     - bde474a
   * - out of context at 83.33 MHz, seeds 1 to 3
     - 77.37, 75.27 and 75.95 MHz, 11,786 LUT positions, 12,554 TRELLIS_COMB
     - 7b8cb55
   * - whole design, packed
     - 74,559 of 83,640 LUT positions (89%)
     - 4b8e0c1
   * - system test, short frames
     - FRAME_CYCLES 4,190, STALL_CYCLES 1,950, 1,965 checks passed
     - 7b8cb55

.. list-table:: Parts synthesized alone (per-channel design)
   :header-rows: 1

   * - Part
     - LUT4
     - CCU2C
     - DPR16X4
     - Flip-flops
     - EBR
   * - each of channels 0 to 3
     - 944
     - 70
     - 10
     - 529
     - 2
   * - each of channels 4 and 5
     - 956
     - 64
     - 10
     - 522
     - 2
   * - channel 6
     - 885
     - 70
     - 10
     - 575
     - 2
   * - channel 7
     - 1,293
     - 126
     - 12
     - 713
     - 4
   * - descriptor table
     - 729
     - 20
     - 0
     - 220
     - 2
   * - frame-start store
     - 393
     - 0
     - 24
     - 10
     - 0
