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

Pipeline model of the shared descriptor processor
=================================================

``murphi/dma_pipeline.m`` was rebuilt for the shared descriptor processor of
the chapter DMA engine, first from the plan of f2878b8 (model adbfc2f) and
then from the plan as amended by its design review and built on the dma
branch (model 8a722f6). The per-channel pipeline model of the sections above
is gone with ``dma_channel.sv``. The message model was not changed.

Model
-----

Two channels of one kind share the rotation of eight turns with the six
other turns empty: channels 0 and 1 or 2 and 3 (``KIND=0``), 4 and 5
(``KIND=1``), or 6 and 7 (``KIND=3``, channel 6 outside display mode). Each
cycle steps the sample register, S0 to S5, the state row, the held store, the
descriptor-table rows written by the capture at the last word + 2 to + 4 with
the flag a cycle later, the walk row, the completion rows with C1 and C2, the
input flags with their set and clear, the masters (mailbox, command register,
descriptor words, burst boundary, completed count, discard and cut masks,
local halt), the engine's frame counts, frame-pair number and restart grants,
the register port with its staged request and live copy, and the
interconnect. The state row is read at S0 and written back at the end of S4
from the copy that travelled down the pipeline, so a write from anywhere else
would be lost, and no stall or bypass is modelled because the plan states
none.

The environment chooses in each cycle whether the memory executes its oldest
command, whether a data burst fails, when a core reset begins, when the host
sets OWNED again, and when a register request arrives or is abandoned. When
only channel 4 runs, channel 5's end-of-frame tokens come from the
environment in S4 of channel 5's visits, and for channels 0 to 3 the frame
pairs come from the tokens of channels 4 and 5 in S4 of their visits, once the
core has read the frame. The checks are those of the per-channel model
(ownership, stale copies, list order, actual bytes and status against the
bursts that landed) and, new, the word that each descriptor write takes, the
register request that each commit and ``cfg_done`` belong to, a request
abandoned without effect, the register latency of 21 cycles, and the wait of
every action class against the bounds of the chapter (Scheduling and
fairness), scaled to two slots and counted from each core reset.

Sizes
-----

Every configuration finished within five minutes only after these cuts, each
of which came from a run that did not. Those runs were of intermediate
versions of the model between adbfc2f and 8a722f6, which were not committed.

.. list-table:: Cuts and the runs that forced them
   :header-rows: 1

   * - Cut
     - Before
   * - rings run on one channel, the partner's frames from the environment;
       both channels together only on chains
     - channels 6 and 7 on the ring of two, past 14 million states at 300 s
   * - host writes of OWNED in one turn of the rotation (the memory may still
       execute a fetch in any later cycle, so every order is reached)
     - the same, past 12 million
   * - one core reset a run, ending once every running channel has recorded
       it (a rotation at least)
     - channel 4 on the ring of two: 60,000 states without a core reset,
       7.5 million with one of any length
   * - frame-pair numbers kept relative to the engine's number
     - halved channel 4's ring of two
   * - the ring of three with three one-descriptor frames left out
     - 5.5 million states and 151 s with four runs at once, past 300 s
       with registers
   * - register traffic on short lists only (self loop, chain of one)
     - the ring of two with stop, DMA_NEXT and start past 15 million

Findings against the first plan
-------------------------------

The model of adbfc2f, run on the plan of f2878b8, found four faults. The
amended plan of the dma branch no longer has three of them, and the fourth
stays in its text. Plants 3, 6 and 7 put the first plan's rules back.

* A register request abandoned in the cycle in which S0 samples it was
  executed at S3 against the next request, because the live bit belonged to
  whichever request was staged. ``cfg_valid`` was low for one cycle and the
  next request staged in S3's cycle, so the commit test passed and
  ``cfg_done`` ended the next request. The amended port carries a live copy
  down the pipeline (plant 3 removes it, ``register request executed for
  another request`` after 503 states).
* The completion generation flipped at the queue, so a slot queued and
  dropped by an abort, then queued again, came back to the generation of the
  descriptor that had last run in it, and C2 added the new bursts to the old
  count. The amended plan flips at the dispatch (plant 7 flips at the queue
  again, ``completion row counts more than its descriptor``), which leaves the
  case below.
* The one word register of a master was reloaded by a walk ownership write
  while a write-back still waited in the memory for its data (below).
* Channel 0 sampled the restart level in the cycle after channel 4's token
  completed a frame pair whose number stepped only at the next edge, and
  rewound one frame early. The amended grants are set at the edge at which
  the number steps. Plant 6 steps the number a cycle later, which channels 2
  and 3 see in S0 (``rewind target is not the frame head``), and channels 0
  and 1 do not, because their S0 never falls in that cycle.

Findings against the amended plan
---------------------------------

The model of 8a722f6 finds three faults in the plan as amended. Each has a
switch, 0 for the plan as written and 1 for the fix, and ``murphi/run.sh``
checks with all three fixes and runs each fault alone among the planted runs.

A slot dispatched but stopped before its first burst revives the completion
row of the descriptor before it (``GENERATION``). Channel 4 alone, ring of
two, descriptor 1 ending the frame, two slots:

.. code-block:: text

   cycle  33  master 4 takes d0 in slot 0, generation flipped to 1
   cycle  41  d0's burst completes, row {4, 0} = generation 1, one burst
   cycle 241  S4 dispatches d0 again into slot 0, generation flipped to 0
   cycle 242  core_in_reset rises, master 4 loads no burst
   cycle 251  master 4 stops d0 before its first burst (discard mask)
   cycle 265  drop retires slot 0, row {4, 0} still generation 1
   cycle 338  S4 dispatches d1 into slot 0, generation flipped back to 1
   cycle 343  C2 adds d1's burst to d0's: completion row counts more than
              its descriptor

The write-back of d1 would report d0's bytes as well. The fix is that a
retired slot takes the generation of its completion row, which the retire
action reads in S1 anyway, so the next dispatch always differs from the row.
The same holds after a stop or a halt of a dispatched descriptor, on every
channel. ``dma_processor.sv`` and ``dma_completion.sv`` of the dma branch flip
at the dispatch and replace only a row of another generation, so by reading
they have this fault. No simulation was run.

The word of a descriptor write is taken from one word register of the master
(``WORD_COPY``). Channel 4 alone, ring of two:

.. code-block:: text

   cycle 121  mailbox of master 4 gets the write-back of d1, its word in the
              word register
   cycle 122  the command register takes it, the memory queues it behind the
              walk read of d0
   cycle 136  S4 of the walk clear of d0 (S0 saw the mailbox empty)
   cycle 137  mailbox gets the ownership write of d0, its word in the word
              register
   cycle 138  the memory executes the write-back of d1 with d0's ownership
              word: descriptor word written from another command

The chapter (Masters) still describes one word register loaded with the
mailbox. ``dma_master.sv`` keeps a word with the mailbox and one with the
command register and loads no command while a descriptor word is owed, which
is what ``WORD_COPY=1`` models and what the chapter should say.

A squashed action leaves the last-register bit set, so a register access gives
way twice (``REGISTER_TURN``). Channel 4 alone, chain of one, DMA_NEXT writes:

.. code-block:: text

   cycle   8  S4 commits the first request, last register set
   cycle  11  the second request raises cfg_valid
   cycle  12  S0 of channel 4 samples it; last register is set and fetch
              issue is enabled, so fetch issue is chosen
   cycle  13  core_in_reset rises
   cycle  16  S4 squashes the fetch issue and writes nothing
   cycle  20  S0 samples the request again with last register still set
   cycle  21  S1 chooses the abort: an enabled action waits longer than its
              bound

The request commits in the visit after, so ``cfg_done`` comes 22 cycles after
the first cycle of ``cfg_valid`` against the bound of 21. The fix is that S4
writes the last-register bit (cleared) also when it squashes an action.
``dma_processor.sv`` keeps the whole row on a squash, so by reading it has
this fault too. The request is still far within the 4,096-cycle time-out.

What the writer decided
-----------------------

* The master keeps the cut mask (a descriptor stopped after its first burst)
  in its status, as ``dma_master.sv`` does, because the chapter does not say
  where the abort of a running descriptor is recorded for its code 5.
* The partner channels that are not modelled count as drained, except channel
  5 beside channel 4, which reports itself drained in S4 of one of its visits
  after the core reset began.
* The interconnect keeps ``cfg_valid`` low for at least one cycle after
  ``cfg_done`` and waits two cycles for a late answer after an abandon, as the
  interface chapter (Register slave port) gives on main.
* The wait bounds count a pass only while the action stays enabled, take an
  abort or rewind as the end of a dispatch wait, and leave out passes by a
  register action that is squashed, since a request is abandoned only at the
  time-out.
* A write one stage late needs no bypass: plant 5 writes the state row at the
  end of S5 and is caught only with four turns (``TURNS=4``). With eight it
  passes (334,343 states), which is the three cycles in hand of the chapter.

Runs
----

``murphi/run.sh`` on 8a722f6 ended with ``murphi: all check runs as
required`` after 31 min 50 s, with three place and route runs and other tests
sharing the machine (load about 10). Times include generation and compilation
(about 35 s for a pipeline configuration) and two verifier threads. The
message model gave the state counts of the first section.

.. list-table:: ``murphi/run.sh``, pipeline model, all three fixes
   :header-rows: 1

   * - Channels, list, other settings
     - States
     - Time
   * - 7, every shape, one failed burst
     - 331,362
     - 54 s
   * - 7, self loop, one failed burst, liveness
     - 4,072
     - 39 s
   * - 6 and 7, chain of three, one failed burst
     - 1,574,168
     - 87 s
   * - 7, self loop, stop, DMA_NEXT and start with one abandon
     - 731,630
     - 64 s
   * - 6 and 7 idle, DMA_NEXT writes to both with one abandon, latency
     - 2,716
     - 41 s
   * - 4, ring of two
     - 1,908,440
     - 107 s
   * - 4, ring of three as one frame
     - 1,644,183
     - 99 s
   * - 4, lead-in
     - 5,414,136
     - 200 s
   * - 4, self loop, liveness
     - 87,464
     - 51 s
   * - 4, self loop, one failed burst (a core reset of a halted channel)
     - 105,001
     - 38 s
   * - 4, chain of three
     - 1,435,623
     - 80 s
   * - 4, chain of one, DMA_NEXT writes with one abandon, latency
     - 1,239,088
     - 79 s
   * - 4 and 5, chain of one
     - 36,996
     - 38 s
   * - 0, ring of two
     - 2,157,846
     - 102 s
   * - 2, ring of two
     - 2,345,606
     - 99 s
   * - 0, ring of three as one frame
     - 1,008,335
     - 60 s
   * - 0, lead-in
     - 5,775,009
     - 229 s
   * - 0, self loop, liveness
     - 68,725
     - 44 s
   * - 0 and 1, chain of one
     - 137,910
     - 40 s

The two lead-ins are the largest, 200 and 229 s with compilation on a
machine at load 10.

``murphi/run.sh --planted`` on 81da4c7 ended with ``murphi: all planted runs
as required`` after 7 min 52 s, all 19 caught. The nine plants of the message
model were caught as before, in at most 9 s each. On 8a722f6 the same run had
reported the second and third plan faults as missed, because the script took
its reason only from assertion lines and both verifiers had stopped on error
statements; 81da4c7 reads the line after the trace heading instead. The
number of states explored before an error varies between runs on two
threads.

.. list-table:: Planted runs of the pipeline model
   :header-rows: 1

   * - Plant
     - Configuration
     - Caught by
     - States
   * - plan as written, ``GENERATION=0``
     - 4, ring of two
     - ``completion row counts more than its descriptor``
     - 229,859
   * - plan as written, ``WORD_COPY=0``
     - 4, ring of two
     - ``descriptor word written from another command``
     - 90,413
   * - plan as written, ``REGISTER_TURN=0``
     - 4, chain of one, DMA_NEXT writes
     - ``an enabled action waits longer than its bound``
     - 5,884
   * - held-store compare without the entry of the last queued slot
       (``BUG=1``)
     - 7, self loop
     - ``descriptor run twice in one ownership period``
     - 380
   * - C2 reads the row a cycle before its update, the bypass removed
       (``BUG=2``)
     - 7, chain of one, two bursts a descriptor
     - ``actual bytes differ from the bursts that landed``
     - 236
   * - register commit without the live copy, the first plan (``BUG=3``)
     - 6 and 7 idle, DMA_NEXT writes
     - ``register request executed for another request``
     - 503
   * - complete on the last burst loaded (``BUG=4``)
     - 7, chain of one
     - ``actual bytes differ from the bursts that landed``
     - 218
   * - state row written at the end of S5, a stage late (``BUG=5``), with
       four turns
     - 7, every shape, one failed burst
     - ``descriptor run twice in one ownership period``
     - 2,032
   * - frame-pair number a cycle after the grants, the first plan
       (``BUG=6``)
     - 2, ring of two
     - ``rewind target is not the frame head``
     - 83,754
   * - generation flipped at the queue, the first plan (``BUG=7``)
     - 4, ring of two
     - ``completion row counts more than its descriptor``
     - 170,746

Not checked
-----------

The pipeline model runs two queue slots and two frame starts instead of four,
one burst a descriptor, a memory that holds two granted commands and grants
at once, one core reset and one failed burst a run, and host writes of OWNED
in one turn of the rotation. Rings run on one channel at a time, with the
partner's frames or the core's from the environment, and two channels of one
kind only on chains. The ring of three with three one-descriptor frames is
left out. Display mode of channel 6, pushed descriptors, descriptor check
codes, a failed fetch, the count table, registers other than DMA_CONTROL and
DMA_NEXT, the direction switch of channel 7, stream credits and stalls, and
the sys reset are not modelled. Liveness runs on the self loops only, and the
wait bounds are those of two slots. No RTL test was written or run for the
three faults, and what is said of the RTL of the dma branch comes from
reading it.

A stop before the first burst
-----------------------------

A stop that found the running descriptor dispatched but before its first
burst let the master discard it, and the retire action dropped it without a
write-back. Stop final then set DMA_NEXT to the queued descriptor dropped
behind it, or left the fetch pointer, which was past it too. Commit 75b31fe
makes the drop step record the first slot that an abort drops as the halt
slot, unless halt pending is set or DMA_NEXT has been written since the abort
began (a new next-written bit), and makes the rewind clear the dropped and
halt pending bits. The model of ab7ae96 follows it and asserts at every stop
final without a halt or core abort beside it that DMA_NEXT is the first
descriptor that was not run, the ghost that the list-order check keeps.

The stops of ``murphi/run.sh`` run on the self loop of channel 7, on which
every descriptor is descriptor 0, so the new assertion cannot fail there.
Other shapes with stops were run by hand with the three fixes.

.. list-table:: Channel 7 with stop, DMA_NEXT and start, outside ``murphi/run.sh``
   :header-rows: 1

   * - List
     - Drop step without the record
     - Model of ab7ae96
   * - ring of two
     - fails after 416,974 states (13 s), ``DMA_NEXT after a stop is not
       the first descriptor that was not run``
     - no error in 49.2 million states when a time-out of 1,500 s stopped
       it
   * - chain of two
     - passes, 3,265,496 states
     - passes, 4,653,940 states, 147 s
   * - chain of three
     - not run
     - no error in 9.4 million states at the time-out of 300 s

The chain of two stops before a first burst only at its END_OF_CHAIN
descriptor, at which the fetch pointer already stands, so it passes without
the record as well. A probe assertion in the drop step showed that such a
stop is reached (108,030 states).

``murphi/run.sh`` on ab7ae96 ended with ``murphi: all check runs as
required`` after 1,729 s, beside a place and route run and unit tests.
The message model gave the state counts of the first section. The pipeline
model explores fewer states on channels 0 to 5, because the rewind now
clears the dropped and halt pending bits, and more where DMA_NEXT is
written, because of the next-written bit. ``murphi/run.sh --planted`` on
ab7ae96 ended with ``murphi: all planted runs as required`` after 527 s, all
19 caught.

.. list-table:: ``murphi/run.sh``, pipeline model, states
   :header-rows: 1

   * - Channels, list, other settings
     - 8a722f6
     - ab7ae96
     - Time
   * - 7, every shape, one failed burst
     - 331,362
     - 331,362
     - 45 s
   * - 7, self loop, one failed burst, liveness
     - 4,072
     - 4,072
     - 33 s
   * - 6 and 7, chain of three, one failed burst
     - 1,574,168
     - 1,574,168
     - 81 s
   * - 7, self loop, stop, DMA_NEXT and start with one abandon
     - 731,630
     - 755,680
     - 51 s
   * - 6 and 7 idle, DMA_NEXT writes to both with one abandon, latency
     - 2,716
     - 6,346
     - 30 s
   * - 4, ring of two
     - 1,908,440
     - 1,657,591
     - 79 s
   * - 4, ring of three as one frame
     - 1,644,183
     - 1,387,976
     - 72 s
   * - 4, lead-in
     - 5,414,136
     - 4,536,243
     - 185 s
   * - 4, self loop, liveness
     - 87,464
     - 81,083
     - 52 s
   * - 4, self loop, one failed burst (a core reset of a halted channel)
     - 105,001
     - 97,371
     - 41 s
   * - 4, chain of three
     - 1,435,623
     - 1,187,022
     - 71 s
   * - 4, chain of one, DMA_NEXT writes with one abandon, latency
     - 1,239,088
     - 1,161,117
     - 76 s
   * - 4 and 5, chain of one
     - 36,996
     - 29,850
     - 38 s
   * - 0, ring of two
     - 2,157,846
     - 1,907,111
     - 102 s
   * - 2, ring of two
     - 2,345,606
     - 2,062,220
     - 107 s
   * - 0, ring of three as one frame
     - 1,008,335
     - 873,401
     - 66 s
   * - 0, lead-in
     - 5,775,009
     - 4,942,107
     - 211 s
   * - 0, self loop, liveness
     - 68,725
     - 64,461
     - 51 s
   * - 0 and 1, chain of one
     - 137,910
     - 118,419
     - 50 s

Neither a write of DMA_NEXT while a stop drains a descriptor dropped before
its first burst nor the rewind's clear of the two bits is reached by a run of
``murphi/run.sh`` that would fail without it, and no unit case covers them.
