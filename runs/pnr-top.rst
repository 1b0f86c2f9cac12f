Whole-design place and route
============================

The top level (``flowref_top``, FPGA view) was placed and routed with
``flow/pnr_top.sh`` on nextpnr-ecp5 0.11.1 (LFE5U-85F, CABGA381, speed grade
8, the constraints of ``constraints/flowref.lpf``, no allow-fail or
allow-unconstrained option), one nextpnr per seed and one core each, side by
side. The first three netlists (bd10efd, 7ebd050, 16b95a3, 96 to 99.99% of
the LUT positions) placed on every seed but never finished routing. After the
carry mapping and the color distance cell brought the design down to 89%,
seed 3 of commit 9c0ce0e routed completely, and its routed figures are given
under Routed run below. clk_mem and clk_sys miss, the other three clocks and
hold are met, and every crossing is within its bound.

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

The placements were drawn by ``flow/placement_png.py --units``, from the
placement that ``flow/placement_dump.py`` writes before routing or from the
routed netlist. Each tile takes the colour of the unit that holds most of its cells: the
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

Commits 9c0ce0e and e9aefec
---------------------------

The carry mapping of synthesis (``flow/ecp5_carry_map.v`` with
``flow/carry_trim.py``) removed the feed-in and feed-out slices that nextpnr
adds to carry chains with a constant carry in, and the color distance cell
took the weight generators from about 3,300 to 2,200 LUT positions each. The
design at 9c0ce0e packs into 74,723 LUT positions (89%), 55,198 flip-flops
(66%), 151 EBR, 76 multipliers, 107 I/O pins and 86 I/O registers. e9aefec
adds the registered arbiter grant and the early write ready of the bridge
FIFO (74,572 LUT positions). A run on da23822 (92%) was ended by a machine
stop while routing, and its logs were lost.

.. list-table:: Fmax estimate after placement, MHz, without the SDRAM region unless named
   :header-rows: 1

   * - Commit, seed
     - clk_mem (125)
     - clk_sys (62.5)
     - clk_core (50)
     - clk_usb (60)
     - clk_pix (71)
   * - 9c0ce0e, 1 (region)
     - 103.32
     - 40.35
     - 52.13
     - 88.97
     - 84.05
   * - 9c0ce0e, 2 (region)
     - 102.22
     - 38.22
     - 46.94
     - 93.62
     - 103.46
   * - 9c0ce0e, 3
     - 83.35
     - 46.02
     - 66.42
     - 85.21
     - 163.00
   * - 9c0ce0e, 4
     - 93.34
     - 54.15
     - 44.23
     - 87.38
     - 156.35
   * - 9c0ce0e, 7 (region)
     - 102.66
     - 45.06
     - 48.91
     - 83.02
     - 96.64
   * - 9c0ce0e, 8
     - 95.39
     - 53.09
     - 52.83
     - 69.14
     - 81.09
   * - 9c0ce0e, 10
     - 91.10
     - 51.01
     - 48.19
     - 75.13
     - 128.32
   * - e9aefec, 3
     - 101.57
     - 42.69
     - 57.73
     - 72.57
     - 109.05
   * - e9aefec, 11
     - 81.55
     - 49.32
     - 59.17
     - 65.20
     - 109.05
   * - e9aefec, 12 (region)
     - 74.50
     - 43.65
     - 61.00
     - 52.40
     - 148.10

Seed 5 (``--no-tmdriv`` for placement as well) stayed in the analytic
placement for 20 minutes with a rising penalty and was stopped. Seed 6 with
router2 had 61,482 overused wires at its seventh iteration, up from 58,758
at the fifth, and was stopped. Seed 9 with the HeAP placer failed to
legalize (``Unable to find legal placement for cell ...weights.entry_16... of
type 'TRELLIS_FF' after 10001 attempts``). The placements with the region
(seeds 1, 2, 7, 12) routed slowest and were stopped first.

.. list-table:: Routing with router1, arcs still to route (split runs route with ``--no-tmdriv``)
   :header-rows: 1

   * - Commit, seed
     - At 1,000 s
     - At 3,600 s
     - Last reading, then stopped
   * - 9c0ce0e, 3
     - 97,479
     - 36,762
     - routed after 9,214 s
   * - 9c0ce0e, 8
     - 138,965
     - 73,833
     - 15,212 at 15,187 s
   * - 9c0ce0e, 10
     - 133,610
     - 73,462
     - 27,854 at 13,952 s
   * - 9c0ce0e, 7 (region)
     - 144,489
     - 78,014
     - 52,568 at 8,519 s
   * - 9c0ce0e, 4
     - 147,175
     - 97,275
     - 61,421 at 9,283 s
   * - 9c0ce0e, 1 (region)
     - 197,248
     - 147,226
     - 143,318 at 3,838 s
   * - 9c0ce0e, 2 (region)
     - 197,717
     - 158,623
     - 152,811 at 3,948 s
   * - e9aefec, 11
     - 144,742
     - 70,863
     - 34,797 at 13,397 s
   * - e9aefec, 13 (split)
     - 127,324
     - 62,664
     - 29,735 at 9,116 s
   * - e9aefec, 14 (split)
     - 173,816
     - 87,469
     - 76,395 at 5,071 s
   * - e9aefec, 3
     - 201,336
     - stopped before
     - 135,721 at 3,419 s
   * - e9aefec, 12 (region)
     - 201,264
     - stopped before
     - 138,228 at 3,440 s
   * - 868c2c5, 15 (split)
     - 107,677
     - 55,684
     - 36,603 at 7,091 s
   * - 868c2c5, 16 (split)
     - 161,125
     - 61,474
     - 36,308 at 7,417 s
   * - 868c2c5, 3 (split)
     - 155,757
     - stopped before
     - 82,522 at 2,828 s

The count still to route falls fast for the first hour and then by a few
hundred a minute, because router1 rips up about half of every batch of 1,000
arcs in the congested median networks. On seed 3 the rate rose again in the
last 40 minutes, from 13,135 arcs to none.

router1 lowers the rip-up cost of an arc by its criticality, down to a
twentieth, and with two clocks failing most arcs of those domains are
critical. The placement of seed 3 was therefore written again and routed in
a second nextpnr with ``--no-tmdriv`` (``ROUTE_TIMING=0`` of
``flow/pnr_top.sh``, the same placement, estimates equal to the last digit).
After 2,106 s it had 50,418 arcs still to route against 53,439 for the
timing-driven router at the same time, a small gain, and it was stopped
there because the same placement had already routed. The split runs of
e9aefec and 868c2c5 in the table did no better than the timing-driven ones.
Every run except pnr F was stopped, the last ones after four hours of
routing with 15,000 to 37,000 arcs left, because the work had to be handed
in.

Routed run
----------

Run pnr F, seed 3 of 9c0ce0e, without the SDRAM region, placed in about 22
minutes and routed in 9,214 s (2 h 34 min). No other seed has finished yet
(see Not done).

::

  Info:          TRELLIS_FF:   55198/  83640    65%
  Info:        TRELLIS_COMB:   74723/  83640    89%
  Info:        TRELLIS_RAMW:     298/  10455     2%
  Info:              DP16KD:     151/    208    72%
  Info:          MULT18X18D:      76/    156    48%
  Info:          TRELLIS_IO:     107/    365    29%
  Info:             IOLOGIC:      86/    224    38%
  Info:             EHXPLLL:       3/      4    75%
  Info:                DCCA:       6/     56    10%
  Info:    1597456 |   575762    1011236 |  205   250 |         0|       3.99    9214.39|
  Info: Routing complete.
  ERROR: Max frequency for clock  '$glbnet$clk_mem': 91.77 MHz (FAIL at 125.00 MHz)
  Info: Max frequency for clock '$glbnet$clk_core': 83.73 MHz (PASS at 50.00 MHz)
  Info: Max frequency for clock  '$glbnet$clk_usb': 87.46 MHz (PASS at 60.00 MHz)
  Info: Max frequency for clock  '$glbnet$clk_pix': 145.10 MHz (PASS at 71.00 MHz)
  ERROR: Max frequency for clock  '$glbnet$clk_sys': 58.19 MHz (FAIL at 62.50 MHz)

.. list-table:: Routed clocks of pnr F
   :header-rows: 1

   * - Clock
     - Target (MHz)
     - Fmax (MHz)
     - Worst path (ns)
     - Result
   * - clk_mem
     - 125.00
     - 91.77
     - 10.90
     - fails
   * - clk_sys
     - 62.50
     - 58.19
     - 17.18
     - fails
   * - clk_core
     - 50.00
     - 83.73
     - 11.94
     - met
   * - clk_pix
     - 71.00
     - 145.10
     - 6.89
     - met
   * - clk_usb
     - 60.00
     - 87.46
     - 11.43
     - met

nextpnr reported no hold violation, and ``flow/pnr_top.sh`` found none in the
log. It prints hold paths only when one fails, so no worst hold slack figure
exists beyond that none is negative. The routed crossing report
(``flow/crossing_report.py <build> --seed 3``) finds 95 crossing registers
with 1,114 bits, 87 within their bound and 8 listed asynchronous inputs. The
longest bounded crossing is the sys-to-mem reset request into the read FIFO's
reset, 6.75 ns against 8.00 ns. The bitstream was not packed by the flow,
because it packs only a seed that meets every clock. ecppack run by hand on
the configuration aborts (``no word named 'IOLOGICA.DELAY.DEL_VALUE'``),
because the output register of usb_wr_n sits in the I/O cell of pin T3, whose
tile has no IOLOGIC in the Trellis database (listed miss ``bitstream-pack``).

The placement of pnr F, read from its routed netlist and drawn with the
colours given under Utilization (the picture is replaced by that of pnr G),
showed the median networks (blue and red) and the rest of the core in most
of the lower two thirds of the die, the DMA (amber) in the upper left and the
memory system (purple) along the left edge beside the SDRAM pins.

The two misses were read from the routed critical paths:

* clk_mem, 10.90 ns (3.08 ns logic, 7.69 ns routing). The level of the
  speed bridge's read-data FIFO is formed from its pointers in two carry
  chains and drives the write enable of the FIFO's block RAM
  (``bridge.read_fifo.gen_ram[1].ram.ram_low.WEA``), within x 3 to 13 and y
  17 to 35. This is the path that the placed reading of 16b95a3 found. The
  write ready formed a cycle ahead from a registered level (e9aefec) removes
  it, and the memory system alone then reaches 121.77 to 134.79 MHz, and
  142.80 to 156.30 MHz after the registered read-side levels of 868c2c5
  (``mem-ooc.rst``). No routed whole-design run of those commits has
  finished.
* clk_sys, 17.18 ns (2.74 ns logic, 14.47 ns routing, ten LUT levels). A
  register write address of the register interconnect
  (``u_register_interconnect.offset``, net ``core_cfg_addr[9]``) goes through
  the DMA engine's register decode (``access``) and the descriptor table and
  frame-start selects of channels 2 and 5 into
  ``u_frame_starts.write_channel``. The cells sit between x 28 and 67, and
  the path crosses that span four times with hops of 1.6 to 2.0 ns each. The
  arbiter path of the placed reading is no longer the worst. The fix is a
  register stage on the DMA's register port, so that the address and write
  strobe are decoded from flops near the channels. It is not made yet.

The met clocks have the following worst paths. clk_core runs from
``core_clock_enable`` of the core control (x 78, y 38) to the core's input
crossings and stream state at x 48 to 56, y 63 to 77, with 9.39 ns of its
11.94 ns in routing. clk_usb runs from the received-byte counter of the USB
FIFO port to the output register of ``usb_wr_n``, and clk_pix stays inside
the display scanout.

The asynchronous button reset reaches the reset synchronizers of all five
domains in 4.71 to 9.98 ns. These are the listed asynchronous assertions,
whose release is synchronized in each domain.

Commit c4eca2d: where routing is congested
------------------------------------------

Commit c4eca2d carries the memory fixes of e9aefec and 868c2c5 and the DMA
register stage of 7b8cb55, and packs into 74,559 LUT positions (89%). It was
placed on seeds 3, 1, 2 and 13 for router1, and on seed 5 for router2 with
``--router2-heatmap`` and three threads, to read where the routing demand
exceeds the wires. Seed 13 places each median network in its own quarter of
the die (``flow/floorplan_networks.py``), the two networks of one direction
side by side.

router2 on seed 5 fell from 120,449 overused wires at its first iteration to
51,599 at its sixth and was then stopped, as on the earlier netlists. Its
heatmaps were mapped onto the placement by the unit that holds most cells of
each tile (``flow/heatmap_png.py`` draws a heatmap, the mapping was a
one-off script).

.. list-table:: Overuse at router2 iteration 6, seed 5 of c4eca2d, by the unit of each tile
   :header-rows: 1

   * - Unit
     - Tiles
     - Share of tiles
     - Share of overuse
     - Overuse per tile
   * - median networks
     - 6,114
     - 57%
     - 34.3%
     - 5.7
   * - rest of the core
     - 1,910
     - 18%
     - 18.4%
     - 9.7
   * - DMA
     - 1,566
     - 15%
     - 36.3%
     - 23.4
   * - memory system
     - 302
     - 3%
     - 4.1%
     - 13.9
   * - host bridge and registers
     - 153
     - 1%
     - 2.2%
     - 14.7
   * - trace
     - 321
     - 3%
     - 2.3%
     - 7.3

The DMA is the congested unit. It holds 15% of the tiles and 36% of the
overuse, four times the overuse per tile of the median networks, and the
heatmap shows one hot area where the DMA was placed (x 35 to 75, y 65 to 90)
and no other. Counted by net, the DMA channels and the count and frame-start
stores give about 25,000 of the overuse over 7,800 nets, and the arbiter of
the memory system 3,300 over 781 nets. The per-channel descriptor control,
which fans the register bus, the descriptor table and the count store out to
eight channels, is what the shared descriptor processor of the DMA chapter
replaces. The median networks, which the earlier records blamed, carry
the most overuse in total but the least per tile.

.. list-table:: Fmax estimate after placement, c4eca2d, MHz
   :header-rows: 1

   * - Seed
     - clk_mem (125)
     - clk_sys (62.5)
     - clk_core (50)
     - clk_usb (60)
     - clk_pix (71)
     - Wire length estimate
   * - 1
     - 78.83
     - 48.56
     - 56.28
     - 70.84
     - 140.27
     - 760,762
   * - 2
     - 100.13
     - 52.85
     - 67.71
     - 83.28
     - 104.80
     - 698,252
   * - 3
     - 82.84
     - 58.52
     - 51.88
     - 58.83
     - 134.52
     - 696,697
   * - 13 (network quarters)
     - 100.43
     - 56.28
     - 49.60
     - 89.32
     - 149.37
     - 685,306

.. list-table:: Routing of c4eca2d with router1, arcs still to route
   :header-rows: 1

   * - Seed
     - At about 1,900 s
     - Last reading, then stopped
   * - 3
     - 145,112
     - 69,260 at 6,772 s
   * - 2
     - 128,135
     - 21,508 at 10,335 s
   * - 13 (network quarters)
     - 143,161
     - 44,672 at 10,569 s
   * - 1
     - 191,481
     - 180,138 at 4,334 s

The machine carried up to eleven test and synthesis jobs beside these runs,
so their times are not comparable with the earlier tables. None finished,
and all were stopped once the rebuilt DMA was placed.

Commit fb5f06b: the shared DMA processor, first routed clk_sys
---------------------------------------------------------------

Commit fb5f06b replaces the per-channel DMA control by the shared descriptor
processor of the DMA chapter and packs into 70,988 LUT positions (84%). It
was placed on seeds 3, 2 and 13 (network quarters) and routed with router1.
Seed 13 routed in 3,146 s, a third of the time of pnr F, while seeds 3 and 2
were still at 21,355 and 55,117 arcs after the same time, and its placement
had the shortest wire length (626,879 against 657,389 and 715,158).

.. list-table:: Routed clocks of seed 13 of fb5f06b (pnr G)
   :header-rows: 1

   * - Clock
     - Target (MHz)
     - Fmax (MHz)
     - Worst path (ns)
     - Result
   * - clk_mem
     - 125.00
     - 106.26
     - 9.41
     - fails
   * - clk_sys
     - 62.50
     - 77.58
     - 12.89
     - met
   * - clk_core
     - 50.00
     - 68.62
     - 14.57
     - met
   * - clk_pix
     - 71.00
     - 157.06
     - 6.37
     - met
   * - clk_usb
     - 60.00
     - 88.56
     - 11.29
     - met

::

  Info: 	          TRELLIS_FF:   56044/  83640    67%
  Info: 	        TRELLIS_COMB:   70988/  83640    84%
  Info: 	        TRELLIS_RAMW:     343/  10455     3%
  Info: 	              DP16KD:     151/    208    72%
  Info: 	          MULT18X18D:      76/    156    48%
  Info: 	          TRELLIS_IO:     107/    365    29%
  Info: 	             IOLOGIC:      86/    224    38%
  Info: 	            SIOLOGIC:      13/    141     9%
  Info:     867166 |   260693     595945 |    5   156 |         0|       2.19    3146.44|
  Info: Routing complete.

clk_sys is met for the first time in a routed whole design, with 3.11 ns of
slack. Its worst path now stays inside the trace unit (offer word to capture
word, 9.76 of 12.89 ns in routing). nextpnr reported no hold violation, and
the half-cycle check of the TXE_N paths found 5.52 ns against 8.33 ns. The
routed crossing report finds 97 crossing registers with 1,123 bits, 89 within
their bound and 8 listed asynchronous inputs. The tightest bounded crossing
is the core's range table write from sys, 9.91 ns against 16.00 ns.

clk_mem misses on one path, local to x 42 to 44 and y 17 to 23. The read
pointer of the read-data bridge FIFO, synchronized into the mem domain, is
decoded from gray code, subtracted from the write pointer in a carry chain
and compared for the registered write ready (9.41 ns, 3.08 ns logic in
fifteen levels). The memory system alone does not show it as its worst path,
because there the routing of those levels is shorter. Commit 4e44238
decodes the pointer into a flop of its own, as the read side already did. Its run is pnr I below.

Seed 3 of fb5f06b, the committed seed without a floorplan, routed in 5,128 s
(pnr H). It meets clk_sys at 73.41 MHz, clk_core at 62.84, clk_pix at 150.26
and clk_usb at 84.52 MHz with no hold violation, and misses clk_mem at
104.19 MHz on another path of the memory system: the burst length read from
the command FIFO's distributed RAM is compared in a carry chain with the
level of the write-data FIFO for the write-room flag (9.60 ns, eleven levels,
6.93 ns in routing across x 6 to 46). This is the path that the memory
chapter names as the controller's worst, which the controller alone meets at
speed grade 8. Its routed crossing report gives the same 97 registers and
1,123 bits, all within bound or listed, the tightest again 10.04 ns of 16.00
ns on the range table, and the TXE_N half-cycle paths take 5.03 of 8.33 ns.
Seed 2 was stopped with 55,117 arcs left at 3,831 s.

.. list-table:: Routed seeds of fb5f06b, MHz
   :header-rows: 1

   * - Seed
     - clk_mem (125)
     - clk_sys (62.5)
     - clk_core (50)
     - clk_pix (71)
     - clk_usb (60)
     - Routing time
   * - 13 (network quarters), pnr G
     - 106.26
     - 77.58
     - 68.62
     - 157.06
     - 88.56
     - 3,146 s
   * - 3, pnr H
     - 104.19
     - 73.41
     - 62.84
     - 150.26
     - 84.52
     - 5,128 s

Both seeds of fb5f06b used the old pin of WR_N (T3), so their configurations
are not packed.

Seed 3 of 4e44238, with the read pointer of the write side decoded into a
flop and WR_N on P1, routed in 2,810 s (pnr I): clk_mem 112.31 MHz (104.19
on pnr H), clk_sys 69.54, clk_core 70.48, clk_pix 157.08 and clk_usb
93.84 MHz, no hold violation, TXE_N half-cycle paths 4.01 of 8.33 ns. The
FIFO paths left the top of the clk_mem list. Its worst path now runs from the
reset synchronizer of the read FIFO's write side (``read_fifo.wr_reset``)
into the controller's command choice, 8.90 ns with 7.25 ns of routing across
x 2 to 46. Seed 13 of 4e44238 was stopped at hand-in with 40,744 arcs left
at 2,845 s. No crossing report or pack was made of pnr I.

Commit 5623497: the four-seed table
-----------------------------------

Commit 5623497 adds three changes to 4e44238 and its successors: the DMA
processor names a descriptor that a stop drops before its first burst (one
state-row bit), the 58 SDRAM outputs drive 12 mA with fast slew, and the
SDRAM clock phase and the read DELAYG become 3 steps and 80 taps. It was
synthesized and placed and routed by ``make pnr`` (``flow/pnr_seeds.sh`` on
seeds 3, 1, 2 and 4, static placer, router1, no floorplan, one core each,
side by side with a fifth run of the crossing plant and the release
simulations). Synthesis gives 71,055 LUT positions (85%), 56,078
flip-flops, 151 EBR and 76 multipliers, 67 LUT positions more than fb5f06b.
Each seed took 11 to 14 minutes of annealing after the static placer and
about 24 minutes to place in all.

.. list-table:: ``flow/pnr_seeds.sh`` on 5623497, MHz (pnr J)
   :header-rows: 1

   * - Seed
     - clk_mem (125)
     - clk_sys (62.5)
     - clk_core (50)
     - clk_pix (71)
     - clk_usb (60)
     - Routing time
   * - 3 (committed)
     - 119.49
     - 70.00
     - 71.25
     - 154.11
     - 83.42
     - 4,542 s
   * - 1
     - 115.98
     - 67.81
     - 64.13
     - 158.86
     - 87.73
     - 7,687 s
   * - 2
     - 105.61
     - 77.07
     - 55.41
     - 149.52
     - 76.10
     - 6,560 s
   * - 4
     - 110.46
     - 73.20
     - 79.96
     - 138.91
     - 83.65
     - 5,821 s

No seed reports a hold violation. The TXE_N half-cycle paths take 4.82 to
7.15 ns of 8.33 ns. clk_mem misses on every seed, so the script ends with
"no seed meets every clock" and writes no release seed. The worst clk_mem
path of seeds 3, 4 and 2 is the controller's write-room compare: the read
pointer of the command FIFO addresses its LUT RAM, and the burst length read
there is compared with the level of the write-data FIFO (8.37, 9.05 and
9.47 ns, of which 2.66 ns is logic and 5.71 to 6.81 ns routing). Seed 1's
is the path of pnr I, from the mem domain's reset register into the
controller's command choice (8.62 ns, 6.97 ns of routing). Neither path was
changed in this commit.

The routed crossing report (``flow/crossing_report.py <build> --seed N``,
with the handshake rows that name their registers) was run on all four
seeds. Each gives 97 crossing registers and 1,123 bits, 89 within their
bound and 8 listed asynchronous inputs. The tightest bounded crossing is
the range table's zero flag from sys to core, 8.30 to 11.72 ns against
16.00 ns. ``flow/pack_bitstream.sh`` packs only a seed that meets every
clock, so ``make bitstream`` fails and ``bitstream-pack`` stays listed.
ecppack run by hand on the configuration of each seed (not through the
flow) wrote a bitstream of 2,277,743 bytes without an error, so the
routing, block RAM, multiplier and slice words of the whole design do pack.
No bitstream is kept.

The crossing plant (``tests/crossings/plant.sh --routed 3``, the RTL of
5623497 with the two planted levels, commit 564bd4f) was placed and routed
on seed 3 beside the four seeds. Its routing took 15,824 s, three and a half
times that of the unplanted seed 3, and stalled twice near 20,000 and
12,000 arcs; no cause was read from the log. The routed report fails with
exactly the two planted levels unlisted, sys to core in 1.33 ns and sys to
pix in 2.03 ns, beside 89 crossings within their bound and 8 listed (99
registers, 1,125 bits), so the check passes. A second planted run on seed 4
was stopped with 58,490 arcs left after 3,312 s once seed 3 had routed.

``pnr-5623497-placement.png`` is the placement of seed 3, read from the
routed netlist. The forward median networks (blue) fill the upper right and
the bottom, the backward ones (red) run across the middle, the DMA (amber) takes the upper left corner with the trace
(brown) beside it, and the memory system (purple) lies below the DMA toward
the SDRAM pins on the left edge.

Not done
--------

The committed seed and the three others of 5623497 route with clk_sys,
clk_core, clk_pix, clk_usb and hold met, and all four miss clk_mem (105.61
to 119.49 MHz against 125). No release seed exists, so no bitstream was
packed by the flow. The controller's write-room compare and the reset path
into its command choice have no fix yet. nextpnr gives no worst hold slack
figure when no hold path fails, so the hold result is only that none is
negative in its model.
