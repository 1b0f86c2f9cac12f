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
close on two. The estimates were not broken down into paths, because
nextpnr 0.11 prints its critical paths only after routing. What the
placements show is read from the placed cells. The SDRAM controller (867
cells) spreads over x 3 to 97 and the speed bridge over x 3 to 97 (10th to
90th percentile on 16b95a3 seed 1), while every SDRAM pin is on the left
edge (x 0, y 11 to 89), so 125 MHz paths between the controller, its I/O
registers and the bridge cross most of the die. The DMA (16,697 cells)
spreads over x 4 to 58 and y 4 to 59. Out of context the controller reaches
151 to 157 MHz and the DMA 74.55 MHz (``mem-ooc.rst``, ``dma-area.rst``),
so the spread, not the logic depth, takes the margin. With the die 96 to
99.99% full the placer has no free area near either unit.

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
     - 4,575 s
     - 60,363
   * - 7ebd050, 4, static, router1
     - 4,682 s
     - 82,960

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
are placement estimates. The critical paths were not read, since nextpnr
does not report them before routing.
