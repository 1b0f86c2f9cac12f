Whole-design place and route
============================

The top level (``flowref_top``, FPGA view) was placed and routed with
``flow/pnr_top.sh`` on nextpnr-ecp5 0.11.1 (LFE5U-85F, CABGA381, speed grade
8, the constraints of ``constraints/flowref.lpf``, no allow-fail or
allow-unconstrained option), one nextpnr per seed and one core each, side by
side. Three netlists were run as the design grew back into the device after
the DMA reductions and the trace connection. Every seed placed. No seed
finished routing in the time it was given, so no routed Fmax, hold slack or
routed crossing delay exists yet, and no bitstream was written.

Utilization
-----------

.. list-table:: Packed and placed cells (nextpnr device utilisation)
   :header-rows: 1

   * - Commit
     - TRELLIS_COMB
     - TRELLIS_FF
     - DP16KD
     - MULT18X18D
     - TRELLIS_IO
     - IOLOGIC
     - EHXPLLL
     - DCCA
   * - bd10efd
     - 83,630 (99.99%)
     - 53,856 (64%)
     - 151 (72%)
     - 76 (48%)
     - 107 (29%)
     - 86 (38%)
     - 3
     - 6
   * - 7ebd050
     - 80,419 (96%)
     - 53,202 (63%)
     - 151
     - 76
     - 107
     - 86
     - 3
     - 6
   * - 16b95a3
     - 82,855 (99%)
     - 55,202 (65%)
     - 151
     - 76
     - 107
     - 86
     - 3
     - 6

Between bd10efd and 7ebd050 the DMA lost 3,300 LUT positions (third area
pass, ``dma-area.rst``) and the core step decision gained 55. The trace
connection of the DMA, memory, USB and display sources then added 2,436,
most of it logic of the trace unit that synthesis had removed while those
inputs were tied off.

``pnr-16b95a3-placement.png`` is the placement of seed 1 on 16b95a3, read
from the placement that ``flow/placement_dump.py`` writes before routing.
Each tile takes the colour of the unit that holds most of its cells: the
median networks of the forward direction (blue) and the backward direction
(red), their prefix sums and selects (green), the rest of the core (light
blue), the DMA (amber), the memory system (purple), the trace (brown), the
display (magenta) and the host bridge and registers (teal).

Placement estimates
-------------------

On every seed the annealing that follows the analytic placement took 12 to
22 minutes. nextpnr prints an Fmax estimate after placement, from its delay
model of unrouted nets. These are not routed figures.

.. list-table:: Fmax estimate after placement, MHz
   :header-rows: 1

   * - Commit, seed
     - clk_mem (125)
     - clk_sys (62.5)
     - clk_core (50)
     - clk_usb (60)
     - clk_pix (71)
   * - bd10efd, 1
     - 60.73
     - 46.95
     - 44.76
     - 82.55
     - 131.35
   * - bd10efd, 2
     - 93.94
     - 51.04
     - 57.46
     - 113.74
     - 109.79
   * - bd10efd, 3
     - 60.05
     - 48.09
     - 50.34
     - 93.41
     - 132.43
   * - bd10efd, 4
     - 74.09
     - 50.79
     - 51.14
     - 89.91
     - 132.64
   * - 7ebd050, 1
     - 84.05
     - 48.50
     - 65.24
     - 73.17
     - 118.68
   * - 7ebd050, 2
     - 63.78
     - 47.71
     - 49.28
     - 100.25
     - 127.10
   * - 7ebd050, 3
     - 97.21
     - 52.52
     - 58.46
     - 61.70
     - 116.37
   * - 7ebd050, 4
     - 84.50
     - 53.40
     - 62.71
     - 62.64
     - 149.48
   * - 7ebd050, 6 (HeAP placer)
     - 65.89
     - 45.54
     - 46.32
     - 92.97
     - 165.07
   * - 16b95a3, 1
     - 56.83
     - 41.92
     - 56.81
     - 75.80
     - 125.22
   * - 16b95a3, 2
     - 85.61
     - 52.60
     - 69.46
     - 67.58
     - 104.33

clk_sys and clk_mem miss on every seed, clk_core on some, and clk_usb is
close on two. nextpnr 0.11 prints its critical paths only after routing, and
a run with ``--no-route`` writes none to its report either. The paths below
were therefore read from the placed netlists of seed 2 on 16b95a3, written by
``--no-route --write`` with and without the region below, by following the
longest register-to-register cone of each clock with a delay that grows with
the distance between placed cells. Its delays are rough, so only the
structure and the placement of each path are stated here.

* clk_sys: the command valid of a DMA channel goes through the round-robin
  grant of the memory arbiter and the ready of the speed bridge, and comes
  back in the same cycle as the push of the channel's tag FIFO, which feeds
  the completion logic and the carry chain of the running actual-bytes sum.
  In the two placements read (with and without the region below) the
  arbiter cells of the path sat at x 9 to 35 beside the bridge and the
  channel cells at x 37 to 66, so the path crosses a large part of the die
  twice. The DMA alone already leaves little margin on its burst
  arithmetic (74.55 MHz against 83 out of context). The fix is a register slice
  between the channels and the arbiter, so that no grant returns in the
  cycle of its request.
* clk_mem: the write side of the speed bridge's read-data FIFO forms its
  level from the pointers in two carry chains and drives the write enable of
  its two block RAMs from it, 20 rows away at y 46. The fix is a write ready
  formed a cycle ahead from a registered level with one word of slack.
* clk_core: not read. The core alone reaches 91 to 96 MHz out of context
  (``core-ooc.rst``), so its misses come from placement in a full device.

A floorplan region (x 1 to 18) for the SDRAM controller, its PHY and the
speed bridge (``flow/floorplan.py``) was then tried on seeds 1 and 2 of
16b95a3, because those units spread to x 97 (seed 1, 90th percentile) and x
50 (seed 2) while their pins are on the left edge. The controller then
stayed within x 2 to 17.

.. list-table:: Estimates after placement on 16b95a3 without and with the region, MHz
   :header-rows: 1

   * - Seed
     - clk_mem
     - clk_sys
     - clk_core
     - clk_usb
     - clk_pix
   * - 1
     - 56.83 to 77.77
     - 41.92 to 53.66
     - 56.81 to 66.34
     - 75.80 to 81.18
     - 125.22 to 142.86
   * - 2
     - 85.61 to 91.73
     - 52.60 to 48.11
     - 69.46 to 56.75
     - 67.58 to 69.68
     - 104.33 to 107.03

clk_mem rose on both seeds. On seed 2 clk_sys and clk_core fell, because the
arbiter followed the bridge to the left edge while the DMA channels that it
answers in the same cycle stayed near the middle. The region stays in the
flow, since the clock with the largest deficit gains on both seeds, but two
seeds do not settle its effect on the others, and the clk_mem path is set by
logic depth as well as by the spread.

Routing
-------

.. list-table:: Routing state when each run was stopped
   :header-rows: 1

   * - Commit, seed, placer and router
     - Router time
     - Arcs still to route
   * - bd10efd, 1, static, router1
     - 9,386 s
     - 34,129, of about 1.0 million routed so far
   * - bd10efd, 2, static, router1
     - 3,032 s
     - 149,919
   * - bd10efd, 3, static, router1
     - 2,849 s
     - 131,597
   * - bd10efd, 4, static, router1
     - 5,664 s
     - 72,596
   * - 7ebd050, 1, static, router2
     - 16 iterations
     - 57,385 overused wires, rising from 35,694 at iteration 10
   * - 7ebd050, 2, static, router2
     - 15 iterations
     - 59,226 overused wires
   * - 7ebd050, 3, static, router1
     - 7,774 s
     - 42,760
   * - 7ebd050, 4, static, router1
     - 7,878 s
     - 62,450
   * - 16b95a3, 1, static, router1
     - 3,559 s
     - 121,674
   * - 16b95a3, 2, static, router1
     - 3,369 s
     - 86,054
   * - 16b95a3, 1, static with the region, router1
     - 1,597 s
     - 234,355
   * - 16b95a3, 2, static with the region, router1
     - 1,880 s
     - 186,413

Seeds 5 and 6 on 7ebd050 used the HeAP placer and were stopped before or
early in routing, because their estimates (seed 6 in the table above) and
their wire length were worse than those of the static placer.

router1 rips up about half of each batch of 1,000 arcs in its late phase
and the count still to route falls by a few hundred a minute on the best
seed. router2 diverged after its tenth iteration. The cause is the fill.
At 96 to 99.99% of the LUT positions every slice is taken, and the four
median networks (about 43,500 LUT positions, more than half of the device)
carry the butterfly wiring of their stages, 23 payload bits a lane, through
their own area. The requirement's estimate for the sorter units is 26,000
LUTs, and the median select chapter shows that a 153-cell network of 15-bit
keys needs about 9,500 LUT positions of cells alone.

Not done
--------

No seed completed routing, so the routed Fmax of every clock, the worst hold
slack, the seed table of ``flow/pnr_seeds.sh``, the routed crossing report
and the bitstream do not exist for the whole design. The Fmax figures above
are placement estimates, and the paths were read from placed cells, not from
a timing report. Neither fix of the paths above is made yet.
