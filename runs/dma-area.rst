DMA engine area
===============

The engine was synthesized alone with yosys 0.69, ``read_slang`` and
``synth_ecp5 -nowidelut -top dma_engine`` over ``rtl/lib``, ``rtl/cells/fpga``
and ``rtl/dma``. The first run, on the sources as they stood before this
work, gave 19,589 LUT4, 1,281 CCU2C, 622 TRELLIS_DPR16X4 and 10,221
flip-flops with no EBR, which is 22,151 LUT positions (LUT4 plus two per carry
cell) against the 7,200 LUTs and 12 EBRs of the resource plan. The reference
chapter had quoted 20,217 LUT4 from an earlier run.

Cause
-----

Every channel kept a queue table of four slots in flip-flops, 148 bits a slot,
with up to five write sources per field and 4-way read multiplexers for the
dispatch, retire, halt and token sides. Removing only the buffer, address, tag
and control fields from channel 7 took it from 2,294 to 1,657 LUT4 and from
1,265 to 744 flip-flops. Each channel also had its own descriptor check (155
LUT4 and 40 carry cells), two actual-bytes adders per slot (226 LUT4) and two
64-entry stream FIFOs or one in distributed RAM. The FIFOs were a smaller share
than expected, 205 LUT4 and 64 DPR16X4 each.

Changes
-------

The stream FIFOs moved into one ``cell_ram_sdp_512x72`` each, with the output
register as the head word. The first version let the unit testbench see a
random word on ``core_rd_valid`` before the first clock of reset, because
valid came straight from a flop with a random initial value. Valid is now
gated by reset, as in ``sync_fifo``. It also left a gap in a channel 7 write
burst (``bench.write_gap_faults is 1``), because a word written while the
head waited could not enter the empty stage behind it. An idle write FIFO in
that state now reads its head again, and a write burst waits until the head
and the next word are in the read stages.

The descriptor check and the buffer, address, tag and control fields moved
into one shared table in EBR. A channel looks up the fields of the slot at its
dispatch pointer and at its retire pointer before it needs them. The two
actual-bytes adders of a channel became one, because read completions and
write tokens never meet in one channel. Write-back and ownership words are now
formed while they leave, from fields that stay put until the token returns,
which removed 128 flip-flops a channel.

The shifted lookup timing exposed a race in the core-reset rewind on seed 2
of the unit testbench (``core reset in mid-frame``, descriptor 0x07000400 left
with status 0x52). When the last ownership token of a release walk and the
rewind fall in the same cycle, the frame-start table shifts at that edge but
the rewind read the entry before the shift and restarted one frame early, at
a frame that the walk had just released. The rewind now indexes past the
shift. The same race was present before, at timings that no seed reached.

The first place and route of the result, ``flow/ooc.sh`` at 62.5 MHz on
seed 1, failed with ``Max frequency for clock 'clk_sys': 60.27 MHz (FAIL at
62.50 MHz)``. The critical path ran from the dispatch pointer of channel 6
through its lookup request and the round-robin grant of the table into the
read address of the table RAM (16.59 ns). The granted row is now registered
before the RAM, which adds one cycle to every lookup, and the run then gave
``clock clk_sys: 69.83 MHz achieved, 62.50 MHz constraint``.

.. list-table:: ``dma_engine`` alone
   :header-rows: 1

   * - Step
     - LUT4
     - CCU2C
     - LUT positions
     - DPR16X4
     - Flip-flops
     - EBR
   * - before
     - 19,589
     - 1,281
     - 22,151
     - 622
     - 10,221
     - 0
   * - EBR stream FIFOs
     - 18,174
     - 1,302
     - 20,778
     - 46
     - 10,302
     - 18
   * - shared check and table, one adder
     - 14,707
     - 1,090
     - 16,887
     - 46
     - 7,057
     - 20
   * - words formed on the way out
     - 14,345
     - 1,090
     - 16,525
     - 46
     - 6,431
     - 20
   * - table row registered
     - 14,242
     - 1,090
     - 16,422
     - 46
     - 6,438
     - 20

The summary of the last out-of-context run reads::

    clock clk_sys: 69.83 MHz achieved, 62.50 MHz constraint
    LUT4 14242, CCU2C 1090 (2180 LUT positions), LUT total 16422, FF 6438
    placed TRELLIS_COMB 17328 of 83640, TRELLIS_FF 6438

The remaining DPR16X4 are the eight-entry tag FIFOs.

Checks
------

The unit testbench passed 378 checks on seeds 1 to 20 in the FPGA view and on
seed 3 in the ASIC view, and ``--plants`` caught all nine planted faults. The
smoke testbench passed 44 checks, including the new channel 6 case, and its
plant failed 2. Built against a channel 6 that does not wait for
``display_vblank`` it failed 3 checks, and the two stop-rule mutants still
failed 2 and 4. A channel that looks up its retire slot while the slot is
still free made the table assertion ``row read in the cycle of its write``
stop the smoke run. ``flow/lint.sh`` reported both views clean. Out of context
timing was run on seed 1 only.

Not done
--------

The target was not reached. The engine is at 16,422 LUT positions and 20 EBRs
against 7,200 and 12. The reference chapter (Resources) gives the split of the
rest and the redesign that would remove it. The Murphi models were not run
again, since the descriptor protocol did not change, and the added lookup
latency is covered only by the testbenches. The whole design was neither
synthesized nor packed again, so its LUT position count after this change is
not measured.

Shared counts and frame starts
==============================

The second pass started from 16,422 LUT positions (commit 9d7f997) with the
aim of about 7,000, so that the whole design packs to about 76,000 of the
83,640 LUT positions of the device.

Channels 4 and 5 in the whole design
------------------------------------

The second whole-design synthesis named 4,723 LUT positions after channel 4
and 2,773 after channel 5, against about 1,100 for a read channel. The
netlist names each LUT after one net of its cone, and these LUTs were named
after the register write decode of the two channels::

    ch 4 4723
       3858 write_control
        274 next_address
    ch 5 2773
       2000 write_control
        262 next_address

Synthesized alone, channel 4 gives 2,071 LUT positions and channel 0 gives
2,015, so the excess is the naming of shared logic and not logic of the write
channels. Nothing was cut for it.

Where a channel spends its LUTs
-------------------------------

Channel 0 was synthesized alone with one feature removed at a time. The
counts and frame tag in the register read path cost 159 LUT positions, all
register reads 196, the frame-start table with its compare, shift, head and
rewind selects 377, the actual-bytes count 99, the descriptor words of the
write multiplexer 89 and the release walk 50. The rest of about 1,200 is
spread over the prefetcher, slot states, lookups, dispatcher, command
register and credits, with no part above 100.

Changes
-------

The descriptor count, byte count and last status of all eight channels moved
into one store of eight 66-bit rows in distributed RAM, with one incrementer
and one adder. A row is read and written back in one cycle, first in the
cycle of the write-back token and since the timing fix below in the cycle
after it. A pushed descriptor that completes in the cycle of a token waits a
cycle. Register reads share the read port and wait for a cycle without an
update. Distributed RAM was chosen over block RAM because its read needs no
bypass of the two previous writes. The frame tag stayed in each channel,
because moving it would add a 32-bit, eight-way multiplexer in front of the
store for about the same saving in the read path.

The frame-start tables of channels 0 to 5 moved into one store of four
banks in distributed RAM, with entry n of every channel in bank n, because
the hold compare needs all four entries of a channel in one cycle. The channels take turns, one
a cycle, and a channel compares, fetches, starts a walk or rewinds only in
its turn. A table became a ring from a base index. The shift register it
replaces also lost an entry appended in the cycle in which a walk ended,
because the shift of entries 0 to 2 overwrote it. No seed of the unit
testbench reached that cycle.

Both steps failed once in yosys ``read_slang`` on identifiers used before
their declaration, which Verilator accepts. The declarations moved up.

.. list-table:: ``dma_engine`` alone, second pass
   :header-rows: 1

   * - Step
     - LUT4
     - CCU2C
     - LUT positions
     - DPR16X4
     - Flip-flops
     - EBR
   * - before
     - 14,242
     - 1,090
     - 16,422
     - 46
     - 6,438
     - 20
   * - shared count store
     - 14,223
     - 858
     - 15,939
     - 63
     - 5,906
     - 20
   * - shared frame-start store
     - 12,428
     - 858
     - 14,144
     - 87
     - 5,393
     - 20
   * - compare and count update registered
     - 12,467
     - 858
     - 14,183
     - 87
     - 5,438
     - 20

Timing
------

``flow/ooc.sh`` was run at 83 MHz on seed 1, a third above the 62.5 MHz sys
clock. The first run after the frame-start store failed with
``Max frequency for clock 'clk_sys': 65.45 MHz (FAIL at 83.00 MHz)``. Its
critical path ran from the turn counter through the fetch-pointer select and
the entry compare into the command register of a channel. The compare is now
registered and the fetch follows in the cycle after the turn, which is
skipped when the edge before it may have moved the fetch pointer or added a
frame start. The second run gave 63.70 MHz, with the path from the write-back
tokens through the count-store port gating into the register writes of every
channel. The count update now follows its token by one cycle, so the gating
reads a flop. The third run gave::

    clock clk_sys: 71.33 MHz achieved, 83.00 MHz constraint
    LUT4 12481, CCU2C 858 (1716 LUT positions), LUT total 14197, FF 5438
    placed TRELLIS_COMB 15289 of 83640, TRELLIS_FF 5438

Its critical path (14.0 ns) is the burst-size arithmetic of channel 0, from
the remaining words through the 256-byte boundary select and the address
carry chain, which is older than this pass.

Checks
------

After each step the unit testbench passed 378 checks on seeds 1 to 10 in the
FPGA view, ``--plants`` caught all nine faults, and the smoke testbench passed
44 checks with its plant failing 2. The unit testbench also passed seed 3 in
the ASIC view, and the system test (``tests/top/run.sh --view fpga``) passed
352 checks. Verilator ``--lint-only -Wall`` in both views and yosys
``read_slang`` were clean. The first version of the turn guard also skipped
every turn while ``restart`` was high, which it is whenever no channel is
aborting, and the unit testbench failed 117 of 378 checks on seeds 1 to 3.
The guard now counts ``restart`` only while the channel is aborting. The new
assertion of the frame-start store stopped the unit testbench on a copy of
the engine in which a frame start of channel 0 was also written for
channel 1.

Not done
--------

The target was not reached. The engine is at 14,183 LUT positions and 20
EBRs against about 7,000 and 12, and at 71.3 MHz against 83 MHz. The shared
descriptor processor with per-channel state in block RAM, which the control
of the channels would need to come near 7,000, was not started. The Murphi
models were not run again, and neither models the frame-start turns or the
rewinds spread over six cycles. The smoke mutants of the stop rule and of
channel 6 were not rebuilt. The whole design was not synthesized or packed
again.

Running sums and slots in pointer order
=======================================

The third pass started from commit 07d3289. The figures of this section come
from one script, ``read_slang`` of ``rtl/lib`` and ``rtl/cells/fpga``, then
``dma_pkg.sv`` and the other DMA files in name order, with ``synth_ecp5 -nowidelut -top dma_engine``. Read in
the order of ``flow/filelist.sh`` the same sources give results within about
50 LUT positions of these (14,202 instead of 14,253 before the first step),
which is the spread of ``abc`` with input order.

Cause
-----

Channel 0 was synthesized alone with one feature removed at a time, and its
LUTs were attributed to the registers that their cones feed. The largest
groups were the slot states (97 LUTs), the fetch pointer multiplexer (122),
the command address (78), the per-slot actual-bytes sums with their write
decoders and read multiplexers (removing the sums saved 93 LUT positions) and
the write-word multiplexer (109). Every channel also carried tag fields and
write-word sources that its role never uses, because channels 0 to 3 and 6
never write data, channels 4 and 5 never read it, and only channels 6 and 7
return ownership at once. Removing the release walk saved 242 LUT positions
in channel 0, but a shared walker would keep most of that logic in every
channel for its command and write word, so it was not built.

Changes
-------

Data bursts of a channel complete in dispatch order, so one running sum and
one adder count the descriptor whose bursts are completing, including a
pushed descriptor of channel 7, and each slot keeps a copy of its sum. The
copies then moved into a four-entry distributed RAM per channel, written by
the running sum and read only at the retire slot, with a flag per slot for a
descriptor that has no counted burst.

Tags and write words lost the fields that a channel's role cannot produce,
and channels 0 to 5 no longer take the release word of channels 6 and 7.

The running descriptor is held as its next and end word address instead of
an address and a word count. The end is written into half 0 of the table
from the sum that the descriptor check already forms, a burst runs to the
block boundary or to the end, and the next address is the following block,
so the dispatcher has no subtractor and no 24-bit compare.

Slots are taken, dispatched and freed in pointer order, so the seven-state
register of every slot gave way to pointers one bit wider than the slot index
and a four-state phase of the retire slot. A slot between the retire and
dispatch pointers is running if the dispatcher works on it and issued
otherwise, and the slots up to the allocate pointer are queued.

The engine now reads DMA_CONTROL, DMA_STATUS, DMA_NEXT and DMA_FRAME_TAG from
the channel outputs, selected by channel before the register index, and takes
the fetch pointer of channels 0 to 5 from the frame-start store, whose turn
an access to these channels waits for anyway. Per-slot counts of outstanding
bursts are three bits wide, since at most seven data bursts are in flight, and
the direction of a transfer is a constant on every channel but channel 7.

A simulation assertion in every channel stops the run when a counted burst
completes while the previous descriptor of the running sum still has a burst
outstanding.

.. list-table:: ``dma_engine`` alone, third pass
   :header-rows: 1

   * - Step
     - LUT4
     - CCU2C
     - LUT positions
     - DPR16X4
     - Flip-flops
     - EBR
   * - before
     - 12,527
     - 863
     - 14,253
     - 87
     - 5,440
     - 20
   * - one running sum
     - 11,372
     - 834
     - 13,040
     - 87
     - 5,695
     - 20
   * - tags and write words by role
     - 10,705
     - 834
     - 12,373
     - 75
     - 5,647
     - 20
   * - slot sums in distributed RAM
     - 10,271
     - 834
     - 11,939
     - 123
     - 4,879
     - 20
   * - end word address
     - 10,552
     - 668
     - 11,888
     - 123
     - 4,895
     - 20
   * - slot states from pointers
     - 9,749
     - 663
     - 11,075
     - 123
     - 4,839
     - 20
   * - register reads by field, 3-bit burst counts, fixed direction
     - 9,608
     - 655
     - 10,918
     - 123
     - 4,751
     - 20

The distributed RAM was checked against flip-flops by placing both. With the
slot sums in flip-flops the engine took 12,544 TRELLIS_COMB, and in
distributed RAM 12,260, so the 48 added DPR16X4 cost about six TRELLIS_COMB
each against twelve LUT4 removed.

Timing
------

``flow/ooc.sh`` was run at 83 MHz on seed 1. Every run misses 83 MHz and
passes the 62.5 MHz sys clock.

.. list-table:: Out of context, 83 MHz, seed 1
   :header-rows: 1

   * - State
     - Fmax
     - TRELLIS_COMB
     - TRELLIS_FF
   * - second pass (7b8369d)
     - 71.33 MHz
     - 15,289
     - 5,438
   * - tags and write words by role
     - 73.24 MHz
     - 13,482
     - 5,647
   * - slot states from pointers
     - 73.01 MHz
     - 12,260
     - 4,839
   * - same, slot sums in flip-flops
     - 71.67 MHz
     - 12,544
     - 5,607
   * - register reads by field
     - 74.55 MHz
     - 12,066
     - 4,751

The last run reads::

    ERROR: Max frequency for clock 'clk_sys': 74.55 MHz (FAIL at 83.00 MHz)

Its critical path (13.4 ns, 10.0 ns of it routing) runs from a carry chain
of channel 0 through the shared frame-pair decision into the command
selection of channels 1 and 4. In the run before it the path ran from the
frame-start turn counter through the register access decode into the count
store (13.7 ns). The burst-size path of the second pass no longer limits.

Whole design
------------

``flow/synth_top.sh`` on a clean export of bde474a, the last change that
reaches synthesis, packed the design to::

    LUT4 and carry       80419 of   83640   96%
    flip-flops           53202 of   83640   64%
    EBR                    151 of     208   73%

against 83,630 LUT positions recorded before this pass, with other units
also changed in between, so 3,221 LUT positions are free for placement. It was not placed or routed.

Checks
------

After each commit the unit testbench passed 378 checks on seeds 1 to 10 in
the FPGA view and on seed 3 in the ASIC view, ``--plants`` caught all nine
faults in the FPGA view and on seed 3 in the ASIC view, and the smoke
testbench passed 44 checks with its plant failing 2. ``tests/top/run.sh
--view both`` passed 1,693 checks on the first commit and 1,725 on the later
ones, with both views agreeing. It was run on a clean export of the commit
under test with the DMA sources in place, because the top-level scripts
changed in the working tree during the runs. ``flow/lint.sh`` was clean up
to the second commit. From 147aff4 on it fails on a file outside the DMA::

    %Warning-PROCASSINIT: rtl/core/flow_store.sv:158:20: Procedural assignment
    to declaration with initial value: 'checking'

With that file taken from the commit before 147aff4 the lint is clean, and no
run reported a line in ``rtl/dma``. The first version of the end-address step
failed the lint on a ``supply_walk`` register that no longer had a reader and
on unused bits of the check function, and both were removed before its
commit.

The new assertion stopped the unit testbench on seed 1 on a copy of the
channel that counts every read completion for the inverted slot index::

    dma_channel 2: a burst completed ahead of the running descriptor

Not done
--------

The target was not reached. The engine is at 10,918 LUT positions and 20 EBRs
against 7,200 and 12. The shared descriptor processor, which the channel
control would need to come near 7,200, was again not started. The Murphi
models were not run again, because the queue pointers, the retire phase and
the running sum keep the tables and stalls of ``murphi/dma_pipeline.m`` and
no cycle was added, but equal cycle behaviour was not proven. Out-of-context
timing was run on seed 1 only, and the whole design was packed but not
placed.

Register port stage
===================

Cause
-----

The first routed run of the whole design (seed 3 of 9c0ce0e) missed clk_sys
at 58.19 MHz. Its worst path took 17.18 ns, 14.47 ns of it routing, over ten
LUT levels. It started at the offset register of the register interconnect,
ran over the offset bus that all six slaves share (net core_cfg_addr[9]) into
the register decode of the engine, and from there through the write decode of
channels 2 and 5 into the frame-start store. Its cells lay between x 28 and
x 67, and the path crossed that span four times.

Change
------

The engine now registers ``cfg_valid``, ``cfg_write``, ``cfg_addr`` and
``cfg_wdata`` at its port, with a one-hot channel select and the window check
decoded ahead of the flops, and decodes every access from them. A channel's
register write is gated by its own refusal instead of the refusal selected by
channel number. The interconnect holds ``cfg_valid`` through the cycle of
``cfg_done``, so the staged valid is cleared in that cycle. A copy without the
clear repeated each access once and failed 30 of 433 checks of the unit
testbench on seed 1. The busy flag of the old decode always equalled
``cfg_done`` and was removed.

An access now ends two cycles after it arrives at the earliest instead of one.
The 4096-cycle time-out of the interconnect is far above that. A request
abandoned at the time-out could already be executed in its last held cycle,
and now also in the cycle after it, with a ``cfg_done`` that the interconnect
ignores. In the system test, FRAME_CYCLES went from 4,163 to 4,190 and
STALL_CYCLES from 1,923 to 1,950 in both views, and the frame pairs took
178.9 us instead of 178.0 us. The figures before the change come from the
same test run on an export of the unchanged commit.

Timing
------

``flow/ooc.sh`` was run at 83.33 MHz, a third above the 62.5 MHz sys clock,
on seeds 1 to 3 before and after the change, with the sources read as in the
third pass. In this flow the ports are not timed, so the offset bus path
itself is not seen out of context. Two more runs on seed 1 drove the
``cfg_*`` ports from flops added to a copy of the engine, standing in for the
interconnect.

.. list-table:: ``dma_engine`` alone, 83.33 MHz
   :header-rows: 1

   * - Run
     - Fmax before
     - Fmax after
   * - seed 1
     - 76.49 MHz
     - 77.37 MHz
   * - seed 2
     - 72.58 MHz
     - 75.27 MHz
   * - seed 3
     - 74.54 MHz
     - 75.95 MHz
   * - seed 1, ``cfg_*`` from flops
     - 70.76 MHz
     - 75.83 MHz

.. list-table:: Resources out of context
   :header-rows: 1

   * - State
     - LUT positions
     - TRELLIS_COMB
     - Flip-flops
   * - before
     - 11,821
     - 12,589
     - 5,375
   * - after
     - 11,786
     - 12,554
     - 5,426

The summaries of seed 1 read::

    before  clock clk_sys: 76.49 MHz achieved, 83.33 MHz constraint
            LUT4 10505, CCU2C 658 (1316 LUT positions), LUT total 11821, FF 5375
    after   clock clk_sys: 77.37 MHz achieved, 83.33 MHz constraint
            LUT4 10470, CCU2C 658 (1316 LUT positions), LUT total 11786, FF 5426

Before the change the worst path of seeds 1 and 2 ran from the fetch flops of
the descriptor table through the descriptor check and its end-address carry
chain into the fetch pointer of channel 2 or 7 (13.07 and 13.78 ns). On seed 3
it ran from a flop of channel 0 through the register decode (cells named
after ``cfg_write``) and the write decode of channel 1 into its fetch pointer::

    Info:   clk-to-q  0.40  0.40 Source g_channel[0].u_channel.write_control_TRELLIS_FF_CE.Q
    Info:                          Sink g_channel[1].u_channel.fetch_pointer_TRELLIS_FF_Q_14.DI
    Info: 3.10 ns logic, 10.32 ns routing

After it the worst path of seed 1 stays in channel 7, from the burst size
through the write credit compare into the burst registers (12.93 ns, 8.90 ns
routing). That of seed 2 runs from the input FIFO level of channel 4 into the
fetch pointer of channel 3 (13.29 ns, 9.85 ns routing), and that of seed 3
again through the descriptor check into a channel flop that feeds the write
word (13.17 ns, 10.01 ns routing). No worst path after the change, and none of
the runs with the stand-in flops, passes through a cell named after ``cfg_*``
or the staged request.

Checks
------

``flow/lint.sh`` reported both views clean. The unit testbench passed 433
checks on seeds 1 to 10 in the FPGA view and on seed 3 in the ASIC view, and
``--plants`` caught all ten planted faults. The smoke testbench passed 44
checks and its plant failed 2. The host unit testbench passed 492 checks, and
the host and sys smoke tests passed. ``tests/top/run.sh --view both`` passed
1,965 checks with both views agreeing, as before the change, and the one
failure in each view is the listed miss top-control-trace-dma-errors.

Not done
--------

The whole design was not placed or routed again, so the effect on the routed
clk_sys path is not measured. The out-of-context runs cannot show it, and
their spread over seeds (72.6 to 77.4 MHz) is larger than any difference
between before and after. The
Murphi models were not run again, since they do not model the register
port. Every out-of-context run still misses 83.33 MHz.

Shared descriptor processor
===========================

The register port stage left the engine at 11,786 LUT positions out of
context and between 75.27 and 77.37 MHz against the 83.33 MHz aim, with the
worst paths running from shared structures into the control of channels
spread over the die. The chapter DMA engine plans one descriptor processor
for all eight channels, reviewed as R21 to R33 of the design review, and
this pass builds it.

Change
------

``dma_channel`` is gone. ``dma_processor`` visits one channel a cycle and
runs at most one action per visit from the channel's row in the state and
count tables. Eight ``dma_master`` instances keep the stream FIFOs, burst
engines, tag FIFOs, command registers and mailboxes. ``dma_completion``
counts actual words in distributed RAM, and ``dma_held_store`` replaces
``dma_frame_starts``. The register port follows the slave port rules of the
interface chapter, so the engine keeps its port list.

The first build passed 339 of the 433 unit checks on seed 1. Channels 4 and
5 dropped the slot of their read tags, so every fetch landed in slot 0 and
the next fetch return read a stale row with the read error bit set. A pushed
descriptor never completed, because its running flag stayed set after its
last burst. With both fixed, the unit testbench passed.

Timing
------

``flow/ooc.sh`` was run at 83.33 MHz on seeds 1 to 3, one core each, three
seeds side by side. Two intermediate commits missed, and each miss pointed
at the next change.

.. list-table:: ``dma_engine`` alone, 83.33 MHz
   :header-rows: 1

   * - Commit
     - Seed 1
     - Seed 2
     - Seed 3
     - Worst path
   * - c4eca2d, per-channel design
     - 77.37 MHz
     - 75.27 MHz
     - 75.95 MHz
     - as recorded for 7b8cb55, whose engine sources are the same, and the
       same three figures
   * - 1927dbb, first processor
     - 77.89 MHz
     - 66.37 MHz
     - 68.78 MHz
     - command register of master 5 or 7 through the burst size and credit
       sums into its load, 10.7 to 11.3 ns of routing
   * - ea33d40, burst decided a cycle ahead
     - stopped before routing ended
     - 80.51 MHz
     - 76.94 MHz
     - S1 flops through the action choice into the address pins of the
       descriptor-table EBR, 9.5 to 10.1 ns of routing
   * - 83593e4, table address from a flop, execution in S4
     - 86.92 MHz
     - 84.27 MHz
     - 87.11 MHz
     - S1 flops through the action choice into the table address flop,
       8.6 to 9.0 ns of routing

The summary of seed 3 of 83593e4 reads::

    clock clk_sys: 87.11 MHz achieved, 83.33 MHz constraint
    LUT4 6504, CCU2C 601 (1202 LUT positions), LUT total 7706, FF 6048
    placed TRELLIS_COMB 8744 of 83640, TRELLIS_FF 6048

The burst decision a cycle ahead first granted a write burst one cycle
early. The owed words only counted bursts already accepted, so a burst still
in the command register was missed and the memory waited for data (the unit
testbench saw gaps in write bursts of port 5). The words of a write burst in
the command register now count as owed. Moving execution to S4 removed the
delivery register of the masters, which now load from the S4 output flops,
so the boundary gap and the master timing are unchanged by it. Register
accesses take one cycle more.

Commit 75b31fe adds a bit to the state row (next written) and the record of
a slot that an abort drops before its first burst, both in S4 of the
processor. ``flow/ooc.sh`` ran seed 2 alone on it, one core, beside the
Murphi runs of ab7ae96, in 1,918 s::

    clock clk_sys: 90.79 MHz achieved, 83.33 MHz constraint
    LUT4 6597, CCU2C 601 (1202 LUT positions), LUT total 7799, FF 6060
    placed TRELLIS_COMB 8837 of 83640, TRELLIS_FF 6060

Its worst path (3.33 ns of logic, 7.68 ns of routing) runs inside master 7,
from a flop of its burst address through the burst size into a flop beside
its input FIFO, so no processor path is among the slowest. Synthesis alone
gives 6,597 LUT4 and 6,060 flip-flops against 6,489 and 6,056 for its parent
406408a (the four flip-flops are the new bit in S1 to S4). Seeds 1 and 3 were
not run.

Resources
---------

.. list-table:: ``synth_ecp5 -nowidelut`` of ``dma_engine`` alone
   :header-rows: 1

   * - Commit
     - LUT4
     - CCU2C
     - LUT positions
     - DPR16X4
     - FF
     - EBR
   * - c4eca2d
     - 10,405
     - 655
     - 11,715
     - 123
     - 5,426
     - 20
   * - 83593e4
     - 6,447
     - 601
     - 7,649
     - 166
     - 6,048
     - 20

The engine shrinks by 4,066 LUT positions (35%) but misses both the plan's
estimate of 5,510 and the requirement's 7,200. The parts and their estimates
are in the chapter DMA engine (Resources).

Whole design
------------

``flow/synth_top.sh`` packed the whole design before and after.

.. list-table:: Whole design, packed
   :header-rows: 1

   * - Commit
     - LUT positions
     - Flip-flops
     - EBR
   * - c4eca2d
     - 74,559 of 83,640 (89%)
     - 55,341
     - 151
   * - 83593e4
     - 70,797 of 83,640 (85%)
     - 55,963
     - 151

Checks
------

At 83593e4 ``flow/lint.sh`` reported both views clean, and ``make -j2 test``
passed. The unit testbench passed 433 checks on seeds 1 to 10 in the FPGA
and in the ASIC view, and ``--plants`` caught all ten planted faults. The
rewind plant now sets the frame head to the oldest entry of the ring, because
the line it planted into belonged to ``dma_channel``; run on the tree before
the plant was moved, it reported its line as not found and failed. Two race
cases read engine internals and were retimed to the rotation (the walk token
released in the cycle of its channel's rewind, and the core reset raised while
a dispatch of channel 0 is in S2), with their outcome checks unchanged. The
smoke testbench passed 45 checks and its plant failed 2. Its display case
follows the new display rule and failed when the old latch rule was planted
back. The simulation assertions on the turn sequence, row writes in the
visit's S4, one trace event a cycle and a burst grant that still holds at its
load each stopped a unit testbench run when planted.

``tests/top/run.sh --view both`` passed 1,965 checks, with the views agreeing
on 71 and 14 compared entries and the listed miss
top-control-trace-dma-errors failing as before in each view.

.. list-table:: System test, short frames, both views
   :header-rows: 1

   * - Figure
     - 7b8cb55
     - 83593e4
   * - FRAME_CYCLES
     - 4,190
     - 4,170
   * - STALL_CYCLES
     - 1,950
     - 1,930

The frame is 20 cycles shorter, although a descriptor boundary now costs up
to 25 cycles. Short frames have few descriptors per frame, and the cause of
the difference was not traced. The figures come from one seed and are not a
rate measurement.

Not done
--------

The whole design was not placed or routed with the shared processor, so its
effect on the routed ``clk_sys`` is not measured. The Murphi pipeline model of
the shared processor does not exist yet, so the wait bounds of the actions and
the review cases R21 to R28 are not model-checked, and the unit tests of those
cases are not written. The DMA unit and smoke testbenches do not abandon a
register request, and no property check proves the register latency bound. The display
frame rule is tested only against pulses that the smoke testbench raises,
not against the display. The engine misses the plan's LUT estimate and the
requirement's 7,200 LUTs, and keeps 20 EBR against 12.
