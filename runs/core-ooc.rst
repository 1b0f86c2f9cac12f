Refinement core out of context
==============================

The whole refinement core (``refine_core``, FPGA view, both directions with
the four sorting networks, stores, checks, windows, weights and register file)
was synthesized and placed alone on commit 9d7f997 with::

  flow/ooc.sh refine_core build/core_ooc_s<seed> 67 <seed> $(flow/filelist.sh fpga core cells/fpga lib)

on yosys 0.69 and nextpnr-ecp5 0.11.1, 85k device, CABGA381, speed grade 8,
static placer, target 67 MHz (a third above the 50 MHz core clock). Seeds 1
and 2 ran side by side, each on one core.

::

  Info:           MULT18X18D:      72/    156    46%
  Info:           TRELLIS_FF:   44272/  83640    52%
  Info:         TRELLIS_COMB:   61187/  83640    73%
  Info: Max frequency for clock 'clk_core': 93.71 MHz (PASS at 67.00 MHz)

.. list-table::
   :header-rows: 1

   * - Seed
     - LUT positions (synthesis)
     - Placed TRELLIS_COMB
     - Flip-flops
     - Fmax
   * - 1
     - 55,439
     - 61,187
     - 44,272
     - 93.71 MHz
   * - 2
     - 55,439
     - 61,187
     - 44,272
     - 64.14 MHz (fails the 67 MHz target)

Seed 2 misses the margin target while still above 50 MHz. Its critical
path is the step decision loop: the registered decision drives ``advance``,
which updates the queue levels, from which the next decision is formed. The
placer put the decision flops at (25,9), ``advance`` at (106,32) and the
output queue logic at (38,33), so 13.94 ns of the 15.59 ns path is routing.
The loop is one cycle long by design (the decision is made one cycle ahead
from the levels as they will be), so it can only shrink by being kept
together or by deciding two cycles ahead with two words of slack in every
queue. That change is not made yet.

The critical path of seed 1 ends in the sorter, from a key register through
an unregistered network stage to a weight register of the next (10.67 ns).
The core alone fills 73% of the device, and packing adds about 10% to the
synthesized LUT count (route-through LUTs and carry halves). The picture
(``core-ooc-placement.png``) shows the two directions' networks (blue and
orange) at opposite ends of the die with their prefix sums and selects
(green), and the stores, checks and windows between them (grey).

Not checked here: hold (nextpnr reports hold paths only when one fails),
and the core beside the rest of the design, which does not fit yet
(``synth-fit-2.rst``).

Step decision loop copies
-------------------------

In the netlist of seed 2, synthesis had merged ``decision`` into one of the
kept section copies, so a single flop and the LUT that formed ``advance``
from it fed the queue pops, the output pushes, the position counters, the
frame accounting and the decision logic itself. The placer put that LUT where
the several hundred enables pulled it, far from both the flop and the queue
levels that close the loop, and one cycle crossed the die twice.

Commit 92259d3 gives the decision logic its own kept copies of the decision
and of every flop it reads: started, at_row_end, at_last_row, the write and
check flags of the current and next row, the six queue levels, the drain flag
and the output and last flags of the last token stage. The queues, the frame
accounting, the position counters and the new token each take a separate
decision copy. Each copy is loaded with the same value as its original, so no
cycle changes. The unit core test (43,627 checks), the core smoke test and the
top-level test (1,446 checks) pass in both views on that commit, and their
result files and logs, register reads and FRAME_CYCLES included, are
identical to those of the unchanged RTL. A simulation assertion compares every
copy with its original. It stopped the core smoke test on a copy of the
design whose loop took its last flag one token stage early.

The TRELLIS_FF cells of the synthesized netlist were counted by the source
line of their process. All 50 kept flops are present (3, 4, 2 and 19 in the
loop processes, 5 step copies, 3 advance copies, the drain flag and the 13
section copies), and no loop flop drives more than 14 cells. The same count
finds none of them in the netlist of seed 2 above. The count was made with a
short script on the yosys JSON that is not part of the flow, so CI does not
repeat it. The three seeds ran side by side on commit 92259d3 with the
command above, each on one core.

::

  LUT4 37378, CCU2C 9058 (18116 LUT positions), LUT total 55494, FF 44307
  placed TRELLIS_COMB 61242 of 83640, TRELLIS_FF 44307
  Info: Max frequency for clock 'clk_core': 91.35 MHz (PASS at 67.00 MHz)

.. list-table::
   :header-rows: 1

   * - Seed
     - Fmax on 9d7f997
     - Fmax on 92259d3
     - Placed loop flops (28) on 92259d3
   * - 1
     - 93.71 MHz
     - 95.94 MHz
     - x 2 to 5, y 38 to 44
   * - 2
     - 64.14 MHz
     - 91.35 MHz
     - x 11 to 36, y 2 to 4
   * - 3
     - not run
     - 95.41 MHz
     - x 51 to 74, y 2 to 7

The worst seed is now 2. Its critical path (10.95 ns, 9.11 ns of it routing)
starts at ``core_awake`` at (14,4), which the loop shares with the stream
ports, runs through the loop logic between x 14 and 36 and y 3 and 8, and
ends with one 3.48 ns hop to a window section copy at (53,57). Seed 1 ends in the sorter as before (10.42 ns) and seed 3 in
a weight generator, from the fail factor to a candidate weight (10.48 ns).

The copies cost 55 LUT positions and 35 flip-flops in synthesis. In the whole
design they took the pack from 83,630 LUT positions on 89c5083 to 83,746 on
92259d3, which is over the device. With the DMA reductions that landed after
it, commit d94313f packs to 80,654 of 83,640, and its top-level test passes
(1,725 checks in both views).

Not checked: hold, and the core placed and routed beside the rest of the
design.
