DMA engine
==========

The DMA engine moves every stream of the prototype between SDRAM and its
consumer or producer. It has eight channels in the sys domain, each with its
own memory port to the arbiter. A channel follows a linked list of 32-byte
descriptors (layout in the Descriptors section of the specification). Its
prefetcher reads descriptors into a queue of four, its dispatcher splits each
descriptor into bursts, its read or write master moves the data through a
stream FIFO in block RAM, and its write-back stores the actual bytes and the
status of every descriptor and returns ownership to the host. One descriptor
table serves all eight channels. It checks every fetched descriptor and keeps
the fields that a channel needs only at dispatch and at write-back, so that a
queue slot in the channel holds little more than its state.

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
     - Contents
   * - ``dma_engine``
     - register decode, count store, frame-pair counting, restart after a core reset, descriptor table,
       frame-start store, eight channels
   * - ``dma_channel``
     - one channel, parameter ``CHANNEL`` (0 to 7) and ``FIFO_LOG2`` (6)
   * - ``dma_descriptor_table``
     - descriptor capture and check, table of queued descriptors in one ``cell_ram_sdp_512x72``
   * - ``dma_frame_starts``
     - frame-start tables of channels 0 to 5 in distributed RAM, read for one channel a cycle
   * - ``dma_stream_fifo``
     - stream FIFO of 64-bit words in one ``cell_ram_sdp_512x72``
   * - ``dma_pkg``
     - control bits, error codes, register indices, command tags, descriptor check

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
   * - ``cfg_*``
     - in, out
     - register slave port, window 0x0001_0000, 0x800 bytes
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
     - frame tag of the last end-of-frame descriptor written back by channel 4
   * - ``display_vblank``
     - in
     - one-cycle pulse from the display at the start of vertical blanking
   * - ``mp_*[7:0]``
     - in, out
     - memory ports of the specification, indexed by channel
   * - ``trace_valid/code/payload[7:0]``
     - out
     - one trace event per channel and cycle, code 1 to 5 (3 bits) and
       24-bit payload as the trace chapter defines them
   * - ``stream_level[7:0]``
     - out
     - 16 bits per channel, memory-to-stream FIFO level in bits 7:0 and
       stream-to-memory FIFO level in bits 15:8, in 64-bit words

Stream words are 64 bits with the earlier pixel in bits 31:0. ``core_rd_valid``
is low and ``core_wr_ready`` is low while ``core_in_reset`` is high and until
the channels have rewound.

Each channel raises its trace events from state that it already holds.
DESCRIPTOR_FETCH is raised when an owned descriptor is queued, DISPATCH in
the first cycle of its transfer, COMPLETE when the retire stage finds every
burst of the descriptor back, WRITE_BACK when its write-back command is
loaded, and DMA_ERROR in the cycle after an error code is recorded. A flag
per kind holds an event until the channel presents it, one per cycle in that
order, and the address payloads are read from the descriptor address of the
slot. A simulation assertion stops the testbench when a kind is raised again
while its flag still waits, since that event would be lost.

Registers
---------

Channel n occupies 0x100 bytes at 0x0001_0000 + 0x100 * n. The engine
registers ``cfg_valid``, ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` at its
port, together with a one-hot channel select and the window check, and
decodes every access from these flops. The offset bus of the interconnect,
which all six slaves share, therefore ends at a flop and does not reach into
the channels. An access is executed at the earliest in the cycle after the
request arrives, in a cycle without a count update (see Counts), and an
access to channels 0 to 5 also waits for the turn of its channel in the
frame-start store, which comes every six cycles. The engine raises
``cfg_done`` in the cycle after the access is executed, so an access ends
two cycles after it arrives at the earliest.

Because the interconnect holds ``cfg_valid`` through the cycle of
``cfg_done``, the registered request is cleared in that cycle to avoid a
second access. A request that the interconnect abandons at its time-out is
still executed when its access falls in the last cycle of ``cfg_valid`` or in
the cycle after it, and its ``cfg_done`` then comes in one of the two cycles
after ``cfg_valid`` fell, in which the interconnect still takes it as the
response. The registered request follows ``cfg_valid`` of the cycle before,
so no access is executed later. The chapter Interface (section Register
slave port) states this as the rule of every slave port, and a rebuilt
register port must keep it. After
a sys reset, accesses wait eight cycles while the count store is cleared. An
access ends with an error response for an offset outside the table, a push
register on channels 0 to 6, a write to a read-only register, a read of
PUSH_CONTROL, a write of DMA_NEXT while RUN is set and a write of PUSH_CONTROL
while a pushed descriptor is busy. A refused write changes nothing.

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
       again at once. Clearing RUN stops the channel (see Stopping).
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
back.

Counts
~~~~~~

DMA_DESC_COUNT, DMA_BYTE_COUNT and DMA_LAST_STATUS of all eight channels are
kept in one store of eight rows in distributed RAM, with one incrementer and
one adder. A row is updated in the cycle after the write-back token, or for a
pushed descriptor in the cycle after it completes. Write-back tokens return
one a cycle, so at most one row changes in a cycle. A pushed descriptor that
completes in the cycle of a write-back token of any channel waits for the next
cycle without one, together with its PUSH_STATUS and PUSH_ACTUAL. A register
read uses the read port of the store, so it waits for a cycle without an
update. A read in the cycle of a token sees neither the token in BUSY nor its
counts, and a read two cycles later sees both. After a sys reset the rows are
cleared, one a cycle.

Normal operation
----------------

Prefetcher
~~~~~~~~~~

The prefetcher reads a descriptor with one 4-word burst and has at most one
fetch in flight. It fetches only when a queue slot is free. A descriptor whose
OWNED bit is clear is not queued, and the prefetcher reads it again every 256
cycles until it is owned. An owned descriptor is checked and queued. The
prefetcher then follows the next pointer, or stops at END_OF_CHAIN. The check
is made once for all channels in the descriptor table, from the words it
captured on the way in.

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
descriptor halts the channel when it reaches the dispatcher.

Queue slots are taken, dispatched and freed in order. A channel keeps an
allocate, a dispatch and a retire pointer, one bit wider than the slot index,
and only the slot at the retire pointer has a state of its own (issued,
writing back, waiting for its release, releasing). The slots from the retire
pointer up to the dispatch pointer are running, if the dispatcher works on
one of them, or issued, and the slots from the dispatch pointer up to the
allocate pointer are queued. A stop, a halt or a core reset drops the queued
slots by setting the allocate pointer to the dispatch pointer.

Stop rule
~~~~~~~~~

A queue slot stays occupied from the fetch of a descriptor until its ownership
is returned. The prefetcher does not fetch a descriptor that it still holds. On
channel 7, and on channel 6 before its first frame boundary, the held
descriptors are the addresses in the four queue slots. On channels 0 to 5 they
are the first descriptor of every frame in the frame-start table and the
descriptor that the release walk is clearing. A held descriptor is read again
only after the write-done token of its ownership write has returned, so a
short ring of one-frame descriptors (A and B, double-buffered) never holds A
twice. The rule applies to every fetch, including the first fetch after a
rewind, except the refetch of the retained frame head itself.

On channels 0 to 5 only frame starts are compared. A list may therefore close
a loop only from an END_OF_FRAME descriptor into a descriptor that starts a
frame on every pass. A link into the middle of a frame that is still held is
not detected.

Descriptor table
~~~~~~~~~~~~~~~~

The table captures words 0, 1 and 3 of every fetch (not of the release walk)
from the channel that returns them, checks the descriptor and hands the result
to that channel in the cycle after the last word. When the channel queues the
descriptor, the table writes two rows for its slot, one in that cycle and one
in the next.

.. list-table:: Table rows, address {channel, slot, half}
   :header-rows: 1

   * - Half
     - Bits
     - Contents
   * - 0
     - 48:0
     - end word address (buffer address plus length, bits 27:3), then buffer
       address (bits 26:3)
   * - 1
     - 60:0
     - descriptor address (bits 26:5), control bits 7:1, frame tag

A channel looks up half 0 of the slot at its dispatch pointer once the slot is
queued, and half 1 of the slot at its retire pointer once the slot is
occupied. The dispatcher starts a descriptor only after its lookup, and the
write-back and ownership writes wait for theirs. A channel has one lookup in
flight. The table grants one lookup a cycle, in turn from the channel after
the last one granted, registers the row before the RAM, and returns the data
three cycles after the grant. A slot is looked up only from the cycle after it
is queued, so no row is read in the cycle of its second write. A lookup that
returns for a slot that has meanwhile been freed or passed is dropped, and so
is an answer that arrives in an abort cycle for a slot that the abort drops
(every dispatch answer, and a retire answer when the retire slot is also the
dispatch slot). The slot is then looked up again. A halt looks up the failing
descriptor's address for DMA_NEXT the same way, and HALTED waits for it.
The descriptor addresses that the stop rule compares on channels 6 and 7 stay
in flip-flops written with the slot, so the compare still sees a slot in the
cycle after it is queued.

The table relies on the single return path of the memory system. Descriptor
words of two channels never arrive in one cycle, so two channels never queue
a descriptor within four cycles of each other. Simulation asserts both, and
that no row is read in the cycle of its write.

Dispatcher and masters
~~~~~~~~~~~~~~~~~~~~~~

The dispatcher takes queued descriptors in order and splits each into bursts
of at most 32 words that never cross a 256-byte boundary, so no burst crosses
a 4 KB row. A read burst is issued only when the stream FIFO level plus the
words of every read burst in flight plus the new burst fit the 64-word FIFO. A
write burst is issued only when the FIFO holds the whole burst beyond the
words owed to bursts already issued, so the write data follow at one word per
cycle from the cycle after the grant. At most seven data bursts are in flight
per channel. On channel 7 a descriptor whose direction differs from the
previous one starts only when every data burst of the channel has completed.

The running descriptor is held as its next word address and its end word
address. A burst ends at the end when both lie in one 256-byte block,
otherwise at the block boundary, and the next burst starts at the following
block. The end is computed once in the descriptor table, from the same sum
that the descriptor check uses, and for a pushed descriptor when it starts.

A stream FIFO holds 64 words in one 512x72 block RAM. Both read stages of the
RAM move together, and the output register holds the head word while the
consumer waits. A word written while the head waits cannot enter the empty
stage behind it, so an idle write FIFO in that state reads its head again
(two cycles). A write burst is therefore issued only when the head and the
word after it, if there is one, sit in the read stages, which keeps the write
data free of gaps.

Every channel presents one command at a time from a command register, which
loads only when empty and only when the tag FIFO of its kind (read or write,
eight entries each) has room. The tags return read data and write-done tokens
to their descriptors in command order. When several requests are ready the
command register takes, in this order, a write-back, an ownership write, a
release-walk read, a release-walk ownership write, a fetch and a data burst.

Write-back
~~~~~~~~~~

A descriptor is written back after the last of its data bursts has completed,
which for a write burst means that its write-done token has returned. The
write-back is one word at descriptor offset 0x10 (actual bytes in bits 31:0,
status in bits 63:32). Descriptors are written back in queue order. On channel
7, and on channel 6 outside display lists, ownership follows at once as one
word at offset 0x18 (frame tag, then the control word with OWNED clear). The
status word is 0x1 on success and 0x2 with the code in bits 7:4 on error.
Actual bytes count the bursts that completed without error.

Data bursts of a channel complete in the order in which they were dispatched,
because read data return in command order, write-done tokens return in
write-command order and channel 7 changes direction only with no data burst
in flight. One adder and one running sum per channel therefore count the
descriptor whose bursts are completing, and every sum is also written into
the slot's row of a four-entry distributed RAM, which the write-back reads at
the retire slot. A flag per slot, cleared when the slot is queued, marks a
row that has been written, so a descriptor without a counted burst reports
zero. The pushed descriptor of channel 7 uses the same adder. Simulation
asserts that no counted burst completes while the previous descriptor of the
running sum still has a burst outstanding.

Frames on channels 0 to 5
~~~~~~~~~~~~~~~~~~~~~~~~~

Each of channels 0 to 5 records the first descriptor of every frame it enters
in a frame-start table of four entries. The first descriptor after RUN and
every descriptor after an END_OF_FRAME descriptor start a frame. The
prefetcher waits while the table is full. The engine counts end-of-frame
write-backs of channels 4 and 5 and signals a frame pair once both have
completed a frame. Every channel then releases its oldest frame as soon as it
has itself written back that frame's end-of-frame descriptor. The release
walk reads each descriptor of the frame again (4 words), writes its ownership
word at offset 0x18 and waits for the write-done token before the next, up to
the END_OF_FRAME descriptor. DMA_FRAME_HEAD is the first descriptor of the
oldest frame not covered by a frame pair.

The six tables share one store (``dma_frame_starts``). Each table is a ring
from a base index held by its channel, and entry n of every channel sits in
bank n, so that all four entries of one channel are read in one cycle. The
channels take turns, one a cycle. In its turn a channel compares its fetch
pointer with its valid entries (Stop rule), starts a release walk or rewinds.
The compare is registered, and the fetch it allows is issued in the cycle
after the turn. That cycle is skipped when the edge before it may have moved
the fetch pointer or added a frame start (a fetch return, a register write,
a lookup return or a rewind), and the channel waits for its next turn. A
frame start is written in the cycle after its last descriptor word, from the
address that the descriptor table stores with the slot, and the store is
read without a register, so the next compare already sees it. The compare
with the descriptor that the release walk is clearing stays in the channel.
Simulation asserts that two channels never write a frame start in one
cycle.

Display channel
~~~~~~~~~~~~~~~

Channel 6 runs the list at DMA_NEXT as an ordinary list, at once and without
waiting for the display, until its first END_OF_FRAME descriptor without
END_OF_CHAIN. From then on the prefetcher stops at every frame boundary and
fetches nothing until a ``display_vblank`` pulse has arrived. It then enters
the display list that starts at the frame tag of channel 4 latched with that
pulse (``display_frame_tag``), or the list at the original DMA_NEXT while
channel 4 had not completed a frame since reset. One pulse starts one frame. A
pulse that arrives while the prefetcher is still inside a frame is kept, and
the next frame starts at the boundary. A second pulse before then replaces
the latched tag and does not start a further frame. Setting RUN drops a kept
pulse.

In display lists ownership is neither tested nor cleared and no descriptor is
held, so the same frame can be shown at every refresh while the core is
stopped. Status is still written back. The frame tags of channel 4 must
therefore be descriptor addresses of display lists. A frame boundary of the
display stream falls at the end of the last word of the END_OF_FRAME
descriptor. The display counts words to find its lines, so every display list
and the list started by RUN must describe exactly 128,000 words (400 lines of
320 words). The engine does not check this.

Pushed descriptors
~~~~~~~~~~~~~~~~~~

A write of PUSH_CONTROL on channel 7 checks the pushed fields like a fetched
descriptor. A pushed descriptor that fails sets PUSH_STATUS at once and does
not run. Otherwise it runs at the next descriptor boundary, ahead of queued
list descriptors and whether or not RUN is set. It has no memory image, so it
is neither held nor written back. PUSH_STATUS, PUSH_ACTUAL, DMA_DESC_COUNT and
DMA_BYTE_COUNT are updated once its last burst has completed.

Special cases
-------------

Errors and halt
~~~~~~~~~~~~~~~

A descriptor that fails its check, a read word with ``mp_rd_error`` and a
write-done token with ``mp_wd_error`` end the descriptor with the error code
and halt the channel. A failing fetch, or a bad DMA_NEXT pointer, halts the
channel without a write-back. The dispatcher stops at the next burst boundary.
Bursts already issued complete, descriptors after the failing one are dropped
without a write-back (their read data are dropped too), and the failing
descriptor is written back and, on channel 7, returned. HALTED is then set and
DMA_NEXT holds the failing descriptor. CLEAR_ERROR leaves the halt, and the
channel fetches again at DMA_NEXT if RUN is set.

Stopping
~~~~~~~~

Clearing RUN stops the dispatcher at the next burst boundary. The running
descriptor is written back with code 5 once its issued bursts complete, queued
descriptors are dropped, and a fetch in flight is dropped when it returns. The
descriptors that were dropped stay owned by hardware in memory.

Core reset
~~~~~~~~~~

While ``core_in_reset`` is high, channels 0 to 5 abort at a burst boundary. The
running descriptor is written back with code 5 after its issued bursts
complete. Read data returned meanwhile are accepted and dropped, a descriptor
that loses read data this way is also written back with code 5, and the
stream FIFOs of channels 0 to 3 are emptied.
Channels 4 and 5 finish every write burst already issued from their sys-side
FIFO and then drop the words left in it, so the crossing FIFO can be flushed at
once. Ownership writes of the release walk go on.

The drop also applies to a channel 4 or 5 that is not running. A stopped
channel keeps accepting words from its crossing, and after a sys reset these
can be the late output of a frame pair that the core had not finished. Such
words would otherwise open the next frame. From the first cycle of
``core_in_reset`` until its sys-side FIFO is empty and ``core_in_reset`` is
low, the channel accepts no stream word, starts no write burst and does not
report itself drained.

Channels 0 to 3 empty their stream FIFOs whether they run or not. A channel
that the host stopped while the core was behind it keeps the words it has
read, and these would otherwise open the next frame pair. From the first
cycle of ``core_in_reset`` until its FIFO is empty, no read data is in flight
and ``core_in_reset`` is low, the channel presents no stream word, drops the
read data returning and starts no read burst. A descriptor that loses read
data this way is written back with code 5.

The six channels restart once ``core_in_reset`` is low, all six have drained
and no frame pair is pending or being signalled, so that a frame pair
completed by the last write-backs of the drain moves the frame head first.
Each channel then rewinds in its turn, so the six rewinds fall within six
cycles. A channel that rewinds goes back to its frame head, which is still
owned, and fetches it even though it is held. If the frame head has not been
fetched yet, the channel continues at its fetch pointer and the stop rule
still applies. A frame that only one of channels 4 and 5 completed before the
reset is discarded from the frame-pair count and run again by both.

Model checking
--------------

The descriptor protocol was model-checked in Murphi with rumur before the RTL
was written, and the pipeline model was rebuilt from the RTL once the
frame-start checks took turns. ``murphi/run.sh`` builds both models into
``build/murphi`` (or the folder given with ``--build``) and exits non-zero on
any error, failed liveness property or run past five minutes.
``murphi/run.sh --planted`` runs each planted bug and exits non-zero unless
every one is caught.

``murphi/dma_messages.m`` models one channel and its surroundings at message
level. Commands, read data and write-done tokens travel in bounded in-order
queues, and a message that the receiving state does not expect is an error.
The constant ``KIND`` selects channels 0 to 3, 4 and 5, 6 or 7. The lists are a
ring of two, a ring of three, a lead-in into a ring of two and a chain, with
every placement of END_OF_FRAME. Three descriptors, two bursts each, two queue
slots (four for the lead-in on channel 7), three port entries and a read FIFO
of two bursts are the smallest sizes at which requests collide. The host
re-arms returned descriptors with a new generation, memory may cut one write
burst, the core may reset at any time, and for channels 4 and 5 the other
output channel either completes a frame or loses it. Assertions check
ownership, stale copies, list order, stream order, status against the landed
data and the rewind target, and two liveness properties require write-backs
to keep coming.

``murphi/dma_pipeline.m`` steps one channel one sys cycle per rule, with
every table that the RTL reads and writes later: the command register, a
two- or three-deep in-order memory, the registered read and write-done
returns, both tag FIFOs, the queue slots in pointer order with the retire
phase, the descriptor table rows with one lookup in flight and its answer
three cycles after the grant, the running sum with the slot copies, and for
channels 4 and 5 the frame-start ring with its base, count, frame pairs and
completed frames, the turn, the registered compare with its settle guard,
the release walk and the core-reset abort with its rewind in the turn of the
channel. Decisions use only registered state, and the only stalls and
bypasses are those of the RTL. The constant ``KIND`` selects channel 7 or
channels 4 and 5. The environment chooses in every cycle whether the arbiter
takes the command, memory serves, write data are buffered, the table grants
a lookup, a frame pair completes, the core is in reset and the other five
channels have drained. Assertions check ownership, stale copies, list order,
the actual bytes and status written back against the landed bursts, the
descriptor address of every write-back against its slot, the rewind target
against the frame head, releases against frame pairs and that the walk only
waits for a command it has issued. One liveness property requires
write-backs to keep coming.

The pipeline of channels 4 and 5 runs with two queue slots, a turn every
third cycle, an at-once table grant and a two-deep memory, each configuration
on one list shape, and the liveness property only on the self loop. The ring
of three is left out on channels 4 and 5 in both models, because it runs past
five minutes (more than 20 million states in the pipeline model). The
pipeline model leaves out channels 0 to 3 (read data, the stream FIFO and
its credits), stopping, the halt after an error and the pushed descriptor of
channel 7. Channel 7 runs with four slots and delayed grants for safety, and
with two slots and at-once grants for liveness. The message model leaves out
channel 5 as a second channel.

.. list-table:: Findings and decisions
   :header-rows: 1

   * - Finding
     - Decision
   * - Stopping only at the oldest held descriptor lets a lead-in list (A into
       the ring B, C) queue B twice once A, B and C are held (channel 7 with
       four slots, channels 0 to 5 with frames A and B, C)
     - compare the fetch pointer with every held descriptor
   * - A ring of one frame rewinds onto a descriptor that the release walk is
       still clearing
     - apply the stop rule to the fetch after a rewind as well
   * - A link into the middle of a held frame escapes a comparison of frame
       starts
     - list rule for channels 0 to 5 (Stop rule)
   * - A write-back issued before the write-done tokens reports success for a
       cut burst
     - write back after the last token
   * - A channel that restarts before the others have drained rewinds to a
       frame head that moves just after
     - restart the six channels together, after pending frame pairs
   * - Channel 5 may lose a frame that channel 4 completed before a core reset
     - clear one-sided frame counts at the rewind
   * - The chain ends with its last frame already released
     - the channel stays at the end of the chain after a rewind
   * - A hold compare that misses the slot written in the previous cycle
       fetches a self-linked descriptor twice
     - the queue table is compared after its write, with no pipeline stage
   * - More commands in flight than tag entries overrun the tag FIFO
     - load the command register only when its tag FIFO has room
   * - The rewind read the frame-start entry with the count after a walk
       that ended at the same edge and restarted one frame early
     - index the head with the base and count before that edge
   * - A release walk in WALK_READ or WALK_CLEAR moves on when the command
       register loads a write-back in the same cycle, so the walk waits for
       a command that was never issued and its frame is never released
     - the walk steps only when its own request is loaded
   * - A lookup that answers in the first cycle of an abort loads the slot
       that the abort drops, so the next descriptor queued in that slot
       runs with the dropped descriptor's buffer or is written back to its
       address
     - the abort drops a lookup that answers in that cycle, and the slot is
       looked up again
   * - A channel 0 to 3 stopped while the core was behind it keeps its stream
       words through a core reset, and they open the next frame pair
     - a core reset empties the stream FIFO of a stopped channel and drops
       its returning read data

.. list-table:: Counterexamples as test cases
   :header-rows: 1

   * - Counterexample (model switch)
     - Test case
     - Run on the RTL
   * - ring of two without the stop rule (``STOP_RULE=0``)
     - unit testbench, ring of two frames and rewind to stale copies, ring on channel 7
     - yes
   * - lead-in with the oldest-only rule (``STOP_RULE=1``)
     - ``lead_in_ring_channel7`` (smoke)
     - yes
   * - rewind onto a descriptor being released (``REWIND_CHECK=0``)
     - ``rewind_onto_releasing_descriptor`` (smoke)
     - yes
   * - write-back before write-done (``BUG=1``, both models)
     - unit testbench, memory errors, and its write-back monitor
     - yes
   * - restart before the other channels drain (``BUG=2``), and the rewind
       with the count after the walk (pipeline ``BUG=3``)
     - ``core_reset_while_frame_pair_completes``
     - yes
   * - held-slot compare one cycle late (pipeline ``BUG=2``)
     - ``self_loop_channel7`` (smoke)
     - yes
   * - link into the middle of a held frame (``LIST_RULE=0``)
     - none, a rule for the host
     - no
   * - walk step beside a write-back (pipeline ``WALK_ORDER=0``)
     - ``core_reset_while_frame_pair_completes`` on seed 2
     - yes
   * - lookup answer in the first abort cycle (pipeline ``ABORT_DROP=0``)
     - ``core_reset_while_retire_lookup_answers``
     - yes

Verification
------------

``tests/unit/dma/run.sh`` runs the unit testbench, which drives ``dma_engine``
from a memory responder with random latency and error injection. Two cases
time a core reset against engine state, which ``tests/unit/dma/dma_tb.vlt``
makes visible to the testbench.
``core_reset_while_frame_pair_completes`` holds the last ownership token of
the frame-0 release walk of every channel 0 to 5 until the turn in which that
channel rewinds, so all six rewinds fall in the cycle of their token (the
testbench counts them and requires six), and then checks that every channel
fetches frame 1 first, reports it as DMA_FRAME_HEAD, streams or stores frames
1 and 2 and returns all three frames (41 checks). A held token lets the
tokens of other ports pass, while each port keeps its own order.
``core_reset_while_retire_lookup_answers`` raises ``core_in_reset`` so that
the abort of channel 0 begins in the cycle in which the table answers the
retire lookup of a slot that the abort drops, and checks that the frame head
queued into that slot after the rewind is written back to its own address
(14 checks). The core reset of stopped channels holds the sinks of channels
0 to 3 while they read ahead, stops the four channels, raises
``core_in_reset`` for 100 cycles and then runs a fresh list on each, which
must stream from its own first word. ``--plants`` also builds a copy of ``dma_channel.sv`` that
indexes the rewind with the count after a walk that ends at the same edge,
which must fail a check.
``tests/unit/dma_smoke/run.sh`` runs the four smoke cases with a simple
in-order responder and exits non-zero on any failed check. Three come from
the Murphi models (Model checking). The fourth, ``display_frames_on_vblank``,
runs a 128,000-word frame from RUN, checks that channel 6 reads nothing for
2,000 cycles after it, then sends pulses and compares every word of the
following frames with the list named by the frame tag latched with each pulse,
including a pulse that arrives inside a frame. Its ``--plant`` option corrupts
one expected stream of channel 7 and one of channel 6 and must fail. Before
the counts and frame starts moved into shared stores, the smoke testbench was
also built against two mutants of the stop rule (oldest held descriptor only,
and no hold at all) and one of channel 6 that does not wait for the pulse,
which failed 2, 4 and 3 checks.

.. list-table:: Results
   :header-rows: 1

   * - Run
     - Result
   * - Murphi, 17 configurations
     - before the walk and abort fixes, 15 pass, 102,822 to 5,536,932
       states, at most 302 s each, and the two runs of channels 4 and 5
       without the fixes fail. Those two now run among the planted bugs. The
       lead-in with two bursts per descriptor ran past five minutes and runs
       with one.
   * - Murphi, 16 planted bugs
     - all caught
   * - Unit testbench, FPGA view, seeds 1 to 10
     - before the fixes 432 of 433 checks passed (431 on seed 2), the misses
       being the two counterexample tests. With the fixes 433 pass on seeds 1
       and 2.
   * - Unit testbench, ASIC view, seed 3
     - before the fixes 432 of 433 checks passed
   * - Unit testbench, FPGA view, seed 1, commit 8a3b8a4
     - 452 checks passed, among them the core reset of stopped channels,
       which failed on each of channels 0 to 3 with the previous
       ``dma_channel.sv`` (352 to 359 words instead of 300, different from
       the first word)
   * - Unit testbench, 10 planted faults, FPGA view seed 1
     - all caught, the rewind plant by 23 checks of
       ``core_reset_while_frame_pair_completes``
   * - Smoke testbench
     - 44 checks passed, plant caught (2 checks fail)
   * - System test (``tests/top/run.sh --view both``), short frames
     - 1,965 checks passed, views agree, the listed miss
       top-control-trace-dma-errors in each view
   * - Out-of-context place and route at 83.33 MHz, seeds 1 to 3
     - 77.37, 75.27 and 75.95 MHz
   * - Verilator ``--lint-only -Wall``, yosys ``read_slang``
     - no finding in ``rtl/dma``

Resources
---------

``synth_ecp5 -nowidelut`` of ``dma_engine`` alone (FPGA view cells) gives
9,608 LUT4, 655 CCU2C, 123 TRELLIS_DPR16X4, 4,751 flip-flops and 20 PDPW16KD.
Counted as LUT positions (LUT4 plus two per carry cell) this is 10,918,
against 7,200 LUTs and 12 EBRs in the resource plan, so the engine misses its
budget by about 3,700 LUT positions and 8 EBRs. Placed out of context
(``flow/ooc.sh``, seeds 1 to 3) it takes 12,554 TRELLIS_COMB and reaches 75.3
to 77.4 MHz, above the 62.5 MHz sys clock and below the 83.33 MHz that would
give a third in hand. The critical paths take 12.9 to 13.3 ns, about 9 to
10 ns of it routing, and run through the descriptor check into a channel, from
the input FIFO of channel 4 into the fetch pointer of channel 3, or through the
burst size and write credit compare of channel 7.

.. list-table:: Parts synthesized alone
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

A channel holds its tag FIFOs and its slot sums in distributed RAM, and the
count store takes the remaining 17 DPR16X4. Placed, a DPR16X4 costs about six
TRELLIS_COMB, half of the multiplexers it replaces in the slot sums. Each
stream FIFO takes two EBRs for 64 words, because the 64-bit word needs the
72-bit port of a PDPW16KD pair and every FIFO needs a read and a write port
of its own. Nine FIFOs therefore take 18 EBRs.

The rest is the control of each channel, repeated eight times: the
prefetcher, the slot pointers and their per-slot codes and burst counts, the
lookups, the burst address and credit arithmetic, the command multiplexer,
the write-word multiplexer, the release walk and the frame counts. No single
part of it is above about 100 LUTs. The memory side grants one command and
returns one word or token per cycle for all channels together, so this
control could serve the channels in turn from per-channel state in block RAM,
with only the burst engines (address, credits and stream FIFO pointers) left
in each channel. That engine has not been built and would need the Murphi
pipeline model rebuilt for it.
