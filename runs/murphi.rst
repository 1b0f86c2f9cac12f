Murphi runs of the DMA descriptor protocol
==========================================

The two models were run with rumur v2025.02.02, the generated C compiled with
``gcc -O2 -mcx16`` and each verifier on two threads. ``murphi/run.sh`` gives
every configuration at most five minutes.

Sizes
-----

The first message model with three port entries checked channels 0 to 3 in
143 s and ran past five minutes for channels 4 and 5 (47 million states when
stopped). Three port entries became two, the write buffer of channels 4 and 5
became one burst, and each list shape got a run of its own. The ring of three
on channels 4 and 5 still ran past five minutes and is left out. Channel 7 runs
with two queue slots on every shape and with four slots on the lead-in, which
is the only shape that needs them.

.. list-table:: ``murphi/run.sh``
   :header-rows: 1

   * - Configuration
     - States
     - Time
   * - messages, channels 0 to 3, ring of two
     - 204,120
     - 15 s
   * - messages, channels 0 to 3, ring of three
     - 5,536,932
     - 113 s
   * - messages, channels 0 to 3, lead-in
     - 1,100,175
     - 32 s
   * - messages, channels 0 to 3, chain
     - 892,556
     - 22 s
   * - messages, channels 4 and 5, ring of two
     - 735,064
     - 22 s
   * - messages, channels 4 and 5, lead-in
     - 4,303,640
     - 111 s
   * - messages, channels 4 and 5, chain
     - 3,379,780
     - 74 s
   * - messages, channel 6, both list patterns
     - 122,900
     - 10 s
   * - messages, channel 7, every shape
     - 1,960,300
     - 32 s
   * - messages, channel 7, four slots, lead-in
     - 455,088
     - 14 s
   * - pipeline, every shape
     - 99,453
     - 12 s

Times include generation and compilation. The run ended with
``murphi: all check runs as required``.

Findings
--------

The first full run of the message model failed on channels 0 to 3 with
``dispatch of a descriptor hardware does not own``. On a ring of one frame
(descriptors 0 and 1, END_OF_FRAME on 1) a core reset arrived while the release
walk was clearing descriptor 0. The rewind target was descriptor 0, which the
prefetcher fetched without a link and so without the stop rule. The fix
applies the stop rule to every fetch except the refetch of a retained frame
head. The next run failed on a chain whose last frame was already released
when the core reset came. The rewind restarted at the fetch pointer, which
still named the END_OF_CHAIN descriptor, and fetched it again after its
release. A channel that has reached the end of its chain now stays there.

The stop rule as first stated (stop at the oldest descriptor fetched but not
released) fails on a lead-in into a ring. Channel 7 needs four queue slots to
show it, because with fewer slots the queue is full before the link returns.
Comparing every held descriptor passes. The same run with END_OF_FRAME only on
the last descriptor showed that comparing frame starts cannot catch a link
into the middle of a held frame, which is now a list rule.

The pipeline model first failed with ``write tag overrun``. A command register
loaded without regard to the tag FIFO can put a fifth write in flight behind
four pending tokens. The register now loads only when its tag FIFO has room.

.. list-table:: Before and after
   :header-rows: 1

   * - Configuration
     - Before
     - After
   * - channels 0 to 3, ring of two, stop rule only on links
     - fails after 11,527 states
     - passes, 204,120 states
   * - channels 0 to 3, lead-in, oldest held descriptor only
     - fails after 53,064 states
     - passes, 1,100,175 states
   * - channel 7, lead-in, four slots, oldest held descriptor only
     - fails after 32,505 states
     - passes, 455,088 states
   * - pipeline, command register loaded without tag room
     - fails after 513 states
     - passes, 99,453 states

Planted bugs
------------

``murphi/run.sh --planted`` ended with ``murphi: all planted runs as required``.

.. list-table::
   :header-rows: 1

   * - Planted bug
     - Configuration
     - Caught by
   * - write-back before write-done
     - channels 4 and 5, channel 7, pipeline
     - ``status done before every burst landed``, ``pushed descriptor done before its data landed``
   * - restart before the other channels drain
     - channels 0 to 3, channels 4 and 5
     - ``rewind target is not the frame head``
   * - no stop rule
     - channels 0 to 3, ring of two
     - ``descriptor run twice in one ownership period``
   * - stop at the oldest held descriptor only
     - channels 0 to 3 and channel 7, lead-in
     - ``descriptor run twice in one ownership period``
   * - stop rule only on links
     - channels 0 to 3, ring of two
     - ``dispatch of a descriptor hardware does not own``
   * - link into the middle of a held frame
     - channels 0 to 3, lead-in
     - ``descriptor run twice in one ownership period``
   * - hold compare one cycle late
     - pipeline
     - ``descriptor run twice in one ownership period``

Not checked
-----------

Channel 5 is not modelled beside channel 4. Its frames appear only as a choice
of the environment. The ring of three is not checked on channels 4 and 5. The
pipeline model covers neither the frame-start table, the release walk nor core
reset. The restart before drain has no RTL test yet.

Pipeline model against the turn-based DMA
=========================================

The DMA had changed twice since the runs above. Frame-start checks take
turns, one channel a cycle, and a channel compares, fetches, starts a walk or
rewinds only in its turn, with the compare registered and the fetch in the
cycle after the turn. Table lookups answer three cycles after the grant, the
actual bytes come from one running sum per channel, and slot states derive
from the allocate, dispatch and retire pointers. The message model was rerun
unchanged. ``murphi/dma_pipeline.m`` was rebuilt from the RTL.

Model changes
-------------

The pipeline model now steps channels 4 and 5 (``KIND=1``) as well as
channel 7 (``KIND=3``). Both have the queue slots in pointer order with the
retire phase, separate write-back and ownership commands on channel 7, the
descriptor table rows with one lookup in flight that is voided when its slot
is freed or passed, the registered last descriptor word before a fetch is
queued, and the running sum with its slot copies. Channels 4 and 5 add the
frame-start ring with base, count, frame pairs and completed frames, a turn
counter, the registered compare and its settle guard, the release walk and
the core-reset abort, drain and rewind in the turn of the channel. The
environment grants lookups, completes frame pairs, holds the core in reset
and reports the other channels drained in any cycle. Inputs that cannot
matter in a state are held low, which cut the rules fired per state from
about 128 to 5.

New assertions compare the actual bytes of every write-back with the bursts
that landed, the address of every write-back with its slot, every walk
release with the frame pairs, and require that a walk waits only for a
command it has issued. The two liveness properties became one on a pulse of
the write-back token. The liveness check of rumur took more than five
minutes above about 300,000 states (1.6 million constraints left after 300 s
on channel 7 with four slots), so the larger configurations run with
``PROGRESS_CHECK=0`` and liveness runs on reduced ones.

Findings
--------

The first run of channels 4 and 5 on the ring of two failed after 10,501
states with ``walk waits for a command it never issued``. In the trace a
frame pair arrives, the walk enters WALK_READ in the turn of the channel, and
in the next cycle the write-back of the following slot becomes ready. The
command register loads the write-back, which has priority, but the walk
moves to WALK_READING because ``dma_channel`` steps it on
``load_command && request_walk_read`` without the priority terms. The walk
then waits for a read that was never issued, the frame is never released,
and the frame-start table fills. The same holds for WALK_CLEAR. The unit
testbench shows it on seed 2 of ``core_reset_while_frame_pair_completes``,
where channel 4 stays in WALK_READING and keeps frames 1 and 2 owned.

With the walk stepped only on its own load (``WALK_ORDER=1``) the run failed
after 281,088 states with ``write-back to another descriptor than its slot's``.
A descriptor is queued into an empty queue, so its slot is both the retire and
the dispatch slot, and the table answers its retire lookup in the first cycle
of a core-reset abort. The abort drops the slot, but the answer is applied
after the drop in the same clocked block and sets ``retire_loaded``, and no
later cycle clears it, because the queue is then empty. After the rewind the
frame head is queued into that slot, is not looked up again and is written
back to the address, tag and control of the dropped descriptor. The unit
testbench case ``core_reset_while_retire_lookup_answers`` reproduces it on
every seed. A dispatch answer in the same cycle is cleared again by the next
abort cycle, so only a one-cycle abort would keep it.

With both taken out (``ABORT_DROP=1``) every configuration passes. Neither
fault was changed in the RTL by this run. A scratch copy of ``dma_channel.sv``
with the two changes that the switches model passed all 433 checks of the unit
testbench on seeds 1 and 2.

.. list-table:: ``murphi/run.sh``, pipeline model
   :header-rows: 1

   * - Configuration
     - Result
     - States
     - Time
   * - channel 7, four slots, delayed grants, every shape, no liveness
     - pass
     - 2,115,916
     - 117 s
   * - channel 7, two slots, grants at once, every shape
     - pass
     - 212,561
     - 47 s
   * - channels 4 and 5, ring of two, RTL as it stands
     - fails, ``walk waits for a command it never issued``
     - 10,501
     - 7 s
   * - same, walk stepped on its own load
     - fails, ``write-back to another descriptor than its slot's``
     - 281,088
     - 20 s
   * - same, abort also drops the lookup
     - pass
     - 3,671,096
     - 224 s
   * - same, lead-in, two bursts per descriptor
     - time-out
     - 
     - 305 s
   * - same, lead-in, one burst per descriptor
     - pass
     - 5,078,541
     - 77 s
   * - same, self loop, with liveness
     - pass
     - 102,822
     - 28 s

Channels 4 and 5 run with ``KIND=1 SLOTS=2 TURNS=3 GRANT_DELAY=0
MEMORY_DEPTH=2 TAG_DEPTH=2``. Times include generation and compilation, on
two threads with other jobs sharing the machine, and the same ring of two ran
in 45 s on four threads. The run ended with ``murphi: 3 failing``, the two
faults and the lead-in, which was then cut to one burst per descriptor and run
alone.

The whole script was then run again with the cut lead-in and ended with
``murphi: 2 failing``, the two faults. Under a machine load of about 16 the
lead-in took 302 s from generation to verdict (its verifier within the 300 s
limit), the ring of two 214 s, and the failing ring of two stopped after
282,706 states, since the number of states explored before an error varies
between runs on two threads. The lead-in is therefore at the five-minute
limit when the machine is busy.

The ten message model configurations passed with the state counts of the
first section, in 5 to 75 s each.

.. list-table:: Planted bugs of the pipeline model
   :header-rows: 1

   * - Planted bug
     - Configuration
     - Caught by
   * - write-back before the write-done tokens (``BUG=1``)
     - channel 7, every shape
     - ``actual bytes differ from the bursts that landed``
   * - hold compare one cycle late (``BUG=2``)
     - channel 7, self loop
     - ``descriptor run twice in one ownership period``
   * - rewind indexed with the count after a walk that ends at the same edge
       (``BUG=3``)
     - channels 4 and 5, ring of two
     - ``rewind target is not the frame head``
   * - fetch after the turn without the settle guard (``BUG=4``)
     - channels 4 and 5, ring of two
     - ``descriptor run twice in one ownership period``
   * - lookup answer taken without the slot compare (``BUG=5``)
     - channels 4 and 5, ring of two
     - ``descriptor out of list order``

``murphi/run.sh --planted`` ended with ``murphi: all planted runs as
required``. The nine plants of the message model were caught as before, in
at most 6 s each, and the five of the pipeline model in at most 14 s
(182,867 states for the missing settle guard).

Tests
-----

``core_reset_while_frame_pair_completes`` in the unit testbench holds the last
ownership token of the frame-0 release walk of each channel 0 to 5 until the
turn in which that channel rewinds. On seeds 1 to 10 and on seed 3 in the
ASIC view it printed ``6 of 6 channels rewind with their last ownership
token``, and its 41 checks passed except on seed 2, where the walk fault
above leaves frames 1 and 2 of channel 4 owned (``still_owned is 2``). Built
against a copy of ``dma_channel.sv`` that indexes the rewind with the count
after the walk, it failed 23 checks, the first being
``first is 117440512, expected 117440544``, and ``--plants`` reported
``plant rewind: caught``.

``core_reset_while_retire_lookup_answers`` raises the core reset so that the
abort of channel 0 begins in the cycle of the retire lookup answer, which it
reports with ``abort begins with the retire lookup answer of channel 0``. It
fails on every seed with ``first_write_back is 117440544, expected
117440512``, the address of the dropped descriptor instead of the frame head.
The 378 earlier checks passed on every seed.

Not checked
-----------

The pipeline model of channels 4 and 5 runs with two queue slots instead of
four, a turn every third cycle instead of every sixth, a table that grants at
once, a two-deep memory and two-entry tag FIFOs, one list shape per run, and
one burst per descriptor on the lead-in. The ring of three ran past five
minutes (more than 20 million states) and is left out, and the liveness
property runs only on the self loop. The model leaves
out channels 0 to 3 with their read data, stream FIFO and credits, stopping,
the halt after an error, a memory error on channels 4 and 5, the pushed
descriptor of channel 7 and register accesses. Channel 7 with four slots is
checked for safety only.

Fixes
-----

Both faults were then fixed in ``dma_channel.sv`` as the switches model
them. The walk steps only when its own command is the one loaded, and a
table answer that meets an abort is dropped with its slot and asked for again
(dispatch answers in every abort cycle, retire answers when the abort drops
the retire slot). ``murphi/run.sh`` now checks channels 4 and 5 with both
switches set, as the RTL stands, and runs the two configurations without them
among the planted bugs, where they must fail. The unit testbench passed 433
checks on seeds 1 to 10 in the FPGA view and on seed 3 in the ASIC view, with
both counterexample tests passing, its three plants caught, and the smoke
testbench passed 44 checks.

The defaults of ``WALK_ORDER`` and ``ABORT_DROP`` became 1, the RTL as it now
stands, and the two planted runs name both switches. ``murphi/run.sh
--planted`` then ended with ``murphi: all planted runs as required``, all 16
caught, the walk fault after 10,630 states and the abort fault after 279,506.
The unit testbench on the fixed RTL passed 433 checks on seeds 1 and 2, with
all six rewinds on their token and the abort on the retire answer. The check
run was not repeated after the fix, since its configurations did not change.
