Release runs
============

A release is built from a clean checkout with ``make release``. The target
runs the full-size checks that are too long for CI, each as one script with
its own build directory under ``build/``. Every script exits non-zero on a
failed check, on a missing tool, input file or report section, on a build
error and on a run that ends without its result line. A script that
tabulates results removes those of an earlier run before it starts, so that
a part which fails to build cannot be judged on old files.

The bitstream and the routed crossing report follow place and route, because
both take the seed that ``flow/pnr_seeds.sh`` names. ``make release`` runs
them in a second make once every other part has passed. The full-length rate
run is the full-size run of the rates sequence, so ``make top-full`` runs it
with the other sequences.

.. list-table:: Parts of make release
   :header-rows: 1
   :widths: 16 34 50

   * - Target
     - Script
     - Checks
   * - occlusion
     - ``tests/cases/occlusion_figures.py``
     - model occlusion figures on the scene set, twelve held-out seeds
   * - top-full
     - ``tests/top/run.sh --view both --full-size``
     - 640x400 frame pairs in both views against the model, and the rates
       sequence: three pairs back to back under the running display, one of
       them loaded over USB, with the time per pair and the SDRAM load
   * - ooc
     - ``flow/ooc_units.sh``
     - out-of-context LUTs and Fmax of the median select, the check with
       its bank stores, the SDRAM controller and the USB FIFO port
   * - pnr
     - ``flow/pnr_seeds.sh``
     - place and route of the whole design on the seeds of ``SEEDS``
       (3, then 1, 2 and 4), Fmax of every clock and hold
   * - bitstream
     - ``flow/pack_bitstream.sh``
     - ecppack of the seed named by pnr, which must meet every clock
   * - coverage
     - ``tests/top/coverage.sh``
     - line coverage of ``rtl/`` by the top-level testbench
   * - netlist-smoke
     - ``tests/netlist/run.sh``
     - the short-frame sequence on the synthesized netlist
   * - four-state
     - ``tests/four_state/run.sh``
     - no unknown control output after reset, in Icarus
   * - crossings
     - ``flow/crossing_report.py``
     - every clock crossing of the packed seed classified and its routed
       delay bounded

Four-state run
--------------

Icarus Verilog 13 does not parse several SystemVerilog constructs of the RTL
(``inside``, automatic variables in loops, assignment patterns to unpacked
arrays and variable indices into multi-dimensional packed arrays). The script
therefore has yosys elaborate the ASIC view of ``flowref_system`` into plain
Verilog (``read_slang --keep-hierarchy``, ``proc``, ``pmuxtree``,
``bwmuxmap``) and simulates that netlist in Icarus with the models of
``sim/`` for the primitives that stay black boxes. A process becomes flops,
latches and two-input multiplexers, and a multiplexer with an unknown select
passes X on where the source would take a branch, so the run is at least as
strict as a run of the source. Flops and memories start at X.

The testbench ``tests/four_state/four_state_tb.sv`` drives the five clocks
at their nominal periods with different start offsets, raises the PLL lock
inputs at 1 us and releases the button at 2 us. The board buses are modeled
as wires. An SDRAM data bit that the FPGA does not drive floats (Z), because
no read is issued. A USB data bit is driven to zero by the device while OE_N
is low and floats otherwise. RXF_N is held high and TXE_N low.

From the button release on, every rising edge of the owning clock samples
the control outputs below, and any X or Z bit is a failure.

.. list-table:: Sampled control outputs
   :header-rows: 1

   * - Clock
     - Outputs
   * - clk_mem
     - sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
       sdram_dq_oe
   * - clk_usb
     - usb_rd_n, usb_wr_n, usb_oe_n, usb_d_oe
   * - clk_pix
     - video_hsync, video_vsync, video_de
   * - clk_sys
     - led, trace_trigger

The SDRAM power-up sequence is checked on the command pins. No command other
than NOP or inhibit may come within 100 us of the button release, the first
command must be PRECHARGE with A10 high, CKE must be high and A and BA known
at every command, and two AUTO REFRESH and a LOAD MODE REGISTER must come
before any ACTIVE, READ, WRITE or BURST TERMINATE. The run ends 200 mem
cycles after the mode register load, once every clock has run at least 4,000
cycles, and fails at 300 us without it.

``tests/four_state/run.sh <build-dir> --plant`` runs a copy of the RTL in
which the state register of ``sdram_controller`` has lost its reset.

Netlist smoke test
------------------

``tests/netlist/run.sh`` synthesizes ``flowref_system`` in the FPGA view with
``synth_ecp5 -nowidelut``, the same synthesis as the top level but without
PLLs and pads, and writes it with ``write_verilog``. The netlist is built in
Verilator with the top-level harness of ``tests/top`` and with these cell
models:

.. list-table:: Cell models of the netlist build
   :header-rows: 1

   * - Cells
     - Model
   * - LUT4, CCU2C, TRELLIS_FF, TRELLIS_DPR16X4
     - ``cells_sim.v`` of the yosys installation, read where it lies, with
       NO_INCLUDES defined
   * - DP16KD, PDPW16KD
     - ``sim/ecp5_ram_models.sv``
   * - ODDRX1F, DELAYG
     - ``sim/ecp5_io_models.sv``
   * - MULT18X18D
     - ``tests/netlist/ecp5_dsp_models.sv``, combinational mode only

``cells_sim.v`` declares DP16KD as an empty black box. Verilator keeps the
first of two declarations, so the project models are read first, and any
other duplicate module fails the build. The generated C++ is about 650 MB
and is compiled without optimization, because gcc takes hours to optimize
it.

The smoke test is the whole short-frame sequence of the top-level testbench
(64x24, two pairs, eight-row bands, seed 1, 20% USB stalls, 100 ppm drift).
The RTL of the FPGA view then runs the same sequence, and
``tests/top/compare_views.py`` must find the two results files equal in every
entry, so the netlist matches the RTL in its refined words, register reads
and cycle counts.

Line coverage
-------------

``tests/top/coverage.sh`` builds the top-level testbench with
``--coverage-line`` in both views and runs the short-frame sequence with
seeds 1 and 2 and the control sequence with seed 1. It builds with initial
edges kept, as the top-level run script does, so that resets reach the flops
under closed clock gates of the ASIC view. The harness does not write coverage
data, so the script binds a small module into ``flowref_system`` whose final
block writes it through a DPI call. The six data files are merged with ``verilator_coverage``, and the
lines of ``rtl/`` that carry a coverage point are counted per directory and
in total. The bar is 90% of those lines. A run that fails, a view that does
not build and a run without coverage data fail the script. The ten least
covered files are listed, and so are files without any coverage point, which
hold no process or are not part of ``flowref_system`` (``flowref_top``, the
out-of-context wrappers and the synthesis declarations of primitives).

Synthesis for place and route
-----------------------------

``flow/synth_top.sh`` (and ``flow/ooc.sh`` for a unit) runs ``synth_ecp5
-nowidelut`` in two parts, with ``flow/ecp5_carry_map.v`` applied to the
adders between them, and then passes the netlist through
``flow/carry_trim.py`` before nextpnr reads it. Both steps work around the
packer of nextpnr-ecp5 0.11.1, which adds a whole carry slice (two LUT
positions) ahead of every chain whose CIN is tied to a constant and another
behind every chain whose last carry out is connected, even to a net that
nothing reads. In the netlist of 16b95a3 that was 1,625 feed-in and 1,630
feed-out slices, 6,510 LUT positions, including four in each of the 612
compare cells of the median networks.

The mapping file takes every adder with a constant carry in and a constant
operand inversion. The first half of its chain head has a zero LUT4, so that
its carry out is the carry of bit 0 formed from the two operand bits alone,
and the carry arriving from the slice below is ignored. Sum bit 0 is a
separate XOR, which synthesis folds into the logic that reads it. When the
width is odd, the spare top half passes the final carry out as its sum. The
trim step then opens every carry out that no cell reads and the CIN of every
chain head built this way. With the RTL of 16b95a3 (run at da23822) the
packed design fell from 82,855 to 77,085 LUT positions, and 312 positions of
feed slices are left for adders whose carry in is a signal.

``tests/unit/carry_map/run.sh`` proves the mapping and the trim equal to the
adders they replace, and the netlist smoke test simulates the trimmed
netlist with the open carry inputs at random values.

Place and route on four seeds
-----------------------------

The clock targets have one source, the ``FREQUENCY`` constraints of
``constraints/flowref.lpf``, which ``flow/pin_plan.py`` generates from its
clock plan and checks with ``--check``. nextpnr reads them with the rest of
the LPF, and ``flow/clock_targets.py`` reads them for the scripts below.
After synthesis, ``flow/synth_top.sh`` computes the output frequency of every
PLL of the netlist from its dividers and the ``FREQUENCY PORT`` of its input,
and fails when a ``FREQUENCY NET`` differs from the clock its PLL makes. A
constraint can therefore be lowered only together with the PLL settings.

``flow/pnr_seeds.sh <build-dir> <seeds>`` takes exactly four seeds, the
committed one first. It synthesizes once with ``flow/synth_top.sh`` and runs
``flow/pnr_top.sh`` for every seed, one nextpnr per seed with ``--threads 1``
and at most ``PNR_JOBS`` at once (default all four). ``make pnr`` runs seeds
3, 1, 2 and 4, and seed 3 is the committed seed, because it is the one that
has routed. ``flow/pnr_summary.py`` judges every seed from its files and
makes the table, with the Fmax of every clock of the LPF and the hold result
of each seed.

A seed meets every clock when all of the following hold.

* Every ``FREQUENCY NET`` clock has an Fmax above its target in the nextpnr
  report, and was routed against that target (the periods agree to 1 ps).
  A clock that nextpnr lists as having no interior paths shows "none" and
  passes, which is the case of clk_mem_out, whose only loads are the output
  registers of the SDRAM clock pins. Any other clock missing from the report,
  and any clock of the report without a constraint, fails.
* The routed part of the log (after "Routing complete.") has the Fmax
  section, the critical path reports and the cross-domain delays, and every
  delay into a clock is below its period.
* No hold path fails. nextpnr prints hold violations with the critical path
  reports, after routing, and only when one fails, so a seed without a
  violation has no hold slack figure. The table says "no hold violation
  reported" only when the routed log holds the critical path reports, so
  that the hold check is known to have run. Otherwise it says "not checked"
  and the seed fails. A violation shows its count and the worst slack, which
  is the sum of the logic and routing delays of the first path listed.
* The half-cycle check of the falling-edge TXE_N register passes at the
  clk_usb target, and the bitstream configuration has the SPI and parallel
  configuration ports disabled.

The script passes when the committed seed and at least one of the three
others meet every clock. It writes the chosen seed to ``release_seed.txt``,
the committed seed when it meets every clock, else the first other seed that
does, and no file when none does. ``flow/pack_bitstream.sh`` packs that seed
with ecppack into ``flowref_top.bit`` of the build directory after judging
it again, and fails plainly when no seed meets every clock. The bitstream is
never committed.

``flow/pnr_top.sh`` takes its placer and router from ``PLACER`` (default
static) and ``ROUTER`` (default router1) and further nextpnr options from
``PNR_OPTIONS``. ``FLOORPLAN`` names a pre-place script, such as
``flow/floorplan.py`` with the SDRAM region, and by default none is run.

With ``ROUTE_TIMING=0`` the run is split in two nextpnr processes. The first
places with timing weights and writes the placed design, and the second
routes it with ``--no-tmdriv``. router1 scales the rip-up cost of an arc by
one minus its criticality, down to a twentieth, so while clocks miss, the
critical arcs take each other's wires over and over. The second process
loads no derived PLL constraints, so ``flow/route_clocks.py`` sets every
``FREQUENCY NET`` of the LPF again on its global net before routing, and
fails when a global net is missing. Timing analysis and the table are the
same in both modes. ``REPORT_ONLY=1`` makes the table again from the log and
report of a finished run, for one seed with ``flow/pnr_top.sh`` and for all
four, without synthesis, with ``flow/pnr_seeds.sh``. A run whose nextpnr
exits with an error after routing, which it does when a clock misses, still
gets its table, and fails.

Out-of-context units
--------------------

``flow/ooc_units.sh <build-dir> [seed]`` runs the out-of-context timing of
four units with the scripts and wrappers of their designers and tabulates
synthesis LUTs (a CCU2C counts as two) and Fmax against fixed targets, all at
speed grade 8. A unit whose script exits non-zero fails even when its row is
met.

.. list-table:: Out-of-context targets
   :header-rows: 1

   * - Unit
     - Script and top
     - LUT target
     - Fmax target
   * - median select
     - ``flow/ooc.sh median_ooc``, ENABLE_COPIES as in ``refine_core``
     - 13,000 (half of the sorter row of the requirements)
     - 67 MHz
   * - check and bank stores
     - ``flow/ooc.sh check_ooc``
     - 4,400 (the round-trip check row)
     - 67 MHz
   * - SDRAM controller
     - ``tests/unit/mem_smoke/ooc.sh``
     - 1,800 (the SDRAM controller and speed bridge row)
     - 167 MHz
   * - USB FIFO port
     - ``flow/usb_port_ooc.sh``, placed at its pins
     - 1,500 (the host bridge and register bus row)
     - 80 MHz, and the half-cycle paths from TXE_N

Clock crossing report
---------------------

nextpnr times two clocks as unrelated and reports only the worst path of
each clock pair, so ``flow/crossing_report.py`` finds every crossing itself.
It reads the routed netlist (``routed.json``, nextpnr ``--write``) and the
SDF (``flowref_top.sdf``, nextpnr ``--sdf``) of the seed in
``release_seed.txt``, which is the packed one, or of the seed given with
``--seed``. Every flop and RAM output is a launch point in the domain of its
clock net, and the PLL lock outputs and the reset button are asynchronous launch points.
The longest arrival from each launching domain is carried forward through
the combinational cells and routing delays of the SDF to every input that
has a setup check. An input reached from a domain other than that of its own
clock is a crossing, and its delay is the arrival plus the setup time, each
taken as the largest of the three SDF values.

Each crossing is classified by its capturing cell, or by its launching cell
for FIFO storage. The bounds are given below, where T is a clock period,
taken from the ``FREQUENCY`` constraints of the LPF.

.. list-table:: Accepted crossings
   :header-rows: 1
   :widths: 30 40 30

   * - Structure
     - Recognized by
     - Bound
   * - ``sync_level``
     - data input of a ``capture`` flop of ``rtl/lib/sync_level.sv``
     - T of the faster clock
   * - ``reset_sync`` assertion
     - LSR input of a flop of ``rtl/lib/reset_sync.sv``
     - T of the capturing clock
   * - ``async_fifo`` storage
     - launched by the ``storage`` of an ``async_fifo`` instance and
       captured anywhere on the read side
     - 2 T of the read clock
   * - handshake register
     - capturing register named by a row of the table "Handshake
       registers" of the crossing chapter, with the same pair of domains,
       launched only by registers that the row names
     - T of the faster clock

Any other crossing is unlisted and fails the report, and so does a delay at
or above its bound. Paths from the asynchronous sources are listed without a
bound. The crossing chapter gives the form of the handshake table and how
its registers are found in the netlist, and a chapter without that table
fails the report.

``flow/crossing_report.py --netlist <build-dir>`` runs the same
classification on the synthesized ``flowref_top.json`` without delays. It
needs no placement and is the check to run while the design does not fit.

Run times
---------

.. list-table:: Run times on the shared build machine
   :header-rows: 1

   * - Part
     - Time
   * - top-full
     - 36 min for both views, of which about 14 min per view is the rates
       sequence (top-full C, with five place and route runs sharing the
       machine)
   * - four-state
     - 24 s (elaboration 7 s, simulation of 104 us in 15 s), 46 s for the
       planted run, which goes on to its 300 us limit
   * - coverage
     - 6 min for both views, two seeds and the control sequence (coverage C,
       with ten place and route runs sharing the machine)
   * - netlist-smoke
     - 30 min (synthesis 7 min, netlist model build 10 min, sequence on
       the netlist 13 min, RTL build, run and comparison 2 min)
   * - ooc
     - 8 to 12 min with one nextpnr at a time, of which 7 min is the median
       select
   * - pnr
     - 7 to 8 min synthesis and pack, then for each seed of the four-seed
       table about 24 min placement and 76 to 128 min routing, the four
       seeds side by side on one core each (pnr J, run record Whole-design
       place and route)
   * - crossings
     - 7 s in the structural mode

Results
-------

The runs below were made from the commit named in each table. A clean export
of the commit (``git archive``) was used unless the table says otherwise.

Full-size frame pairs
~~~~~~~~~~~~~~~~~~~~~

Run top-full A, commit 16b95a3, failed five checks in each view, all of them
trace checks that assumed a clip loaded over USB and output data inside the
pairs recording. The refined fields were bit-exact. The verification chapter
gives the rules that replaced them for the backdoor run. Run top-full B, on
the working tree of commit 24b21b0, passes in both views with 1,795 checks,
the views agree on 71 and 14 entries, and the two frame pairs take 26.4 ms of
simulated time. It ran for 9.7 minutes beside other jobs.

Run top-full D, a clean clone of commit cc49bfc with the shared DMA
processor, passes in both views with 3,241 checks and no listed miss, in 34
minutes, and the views agree on every compared entry of the full, control,
display, reset and rates sequences. Run top-full E on fe2ea12 had failed two
checks of the reset sequence, which cc49bfc fixed (the DMA access delay after
a sys reset, now the specified bound, and a completion count fault).

Run top-full F, a clean clone of commit d46feba, whose RTL is that of
5623497, passes in both views with 3,430 checks and no listed miss, and the
views agree on every compared entry of the control, DMA stop, full, rates
and reset sequences (17, 10, 71, 17 and 11 entries).

Full-length rates
~~~~~~~~~~~~~~~~~

Run top-full C, a clean export of commit f159001, passes in both views with
1,986 checks and the listed trace miss of the control sequence, in 36
minutes. Its rates sequence gave the same figures in both views.

.. list-table:: Rates sequence of top-full C
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Result
   * - time per frame pair, pairs 21 to 23 back to back
     - 15.22, 15.14 and 15.14 ms (at most 33.3 ms)
   * - display during the pairs
     - five whole frames one refresh apart, each equal to the color coding
       of a refined forward field, no underrun
   * - SDRAM while the pairs run
     - 466.9 MB/s, data in 93.4% of the mem cycles, busy in 100.0%
   * - SDRAM load at 30 pairs per second with the display
     - 245.9 MB/s, 49.2% of the peak, busy 52.6% of the time (240 of
       350 MB/s in the requirements)
   * - top pair of the clip layout over USB
     - 4,096,000 bytes at 60.0 MB/s, intact
   * - refined fields
     - bit-exact with the model

In top-full F, with the shared DMA processor, the rates sequence gives
15.22, 15.14 and 15.14 ms for pairs 21 to 23, 467.0 MB/s with data in 93.4%
of the mem cycles and busy in 100.0%, the same load at 30 pairs per second
and the USB load at 60.0 MB/s. The display shows four whole frames one
refresh apart, where top-full C shows five.

The run record of the full-length rate run gives the planted faults that
each check failed on and what the run leaves out.

Four-state run
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Run
     - Commit
     - Result
   * - four-state A
     - 10fbe7a
     - Compile fails. Icarus 13 aborts on ``sim/ecp5_io_models.sv`` line 58
       (``failed assertion lv.len() == rv.len()``), which compares a
       ``parameter string`` with string literals of another length.
   * - four-state B
     - 10fbe7a, with ``parameter string GSR`` changed to ``parameter GSR``
       in the exported ``sim/ecp5_io_models.sv``
     - Passes. 135,794 samples, none unknown, from the button release over
       12,782 mem, 6,391 sys, 5,112 core, 7,260 pix and 6,135 usb edges. The
       first command is PRECHARGE ALL, 100.0 us after the release, followed
       by eight AUTO REFRESH and one LOAD MODE REGISTER (A = 0x037).
   * - four-state C, planted
     - as B, with ``--plant``
     - Fails. sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n and
       sdram_dq_oe are X from the first mem edge after the release, 186,225
       of 395,744 samples are unknown, and no PRECHARGE comes within 300 us.
   * - four-state D
     - 16b95a3
     - Passes with the same figures as B (135,794 samples, none unknown),
       with the trace sources and the DMA fixes in place.
   * - four-state E
     - d46feba, clean clone
     - Passes with the same figures as B, with the shared DMA processor.

Line coverage
~~~~~~~~~~~~~

Run coverage A, commit 10fbe7a, fails at 86.5% against the 90% bar. Only the
FPGA view with seed 1 passed (126 checks) and wrote coverage data. The other
three runs stop at the assertion ``write and center read meet in bank 0``
of ``rtl/core/flow_store.sv`` line 154, the ASIC view with seed 1 at
1.099 ms and both views with seed 2 at 14 ns, during reset, so the ASIC-view
cells have no coverage data.

.. list-table:: Coverage A, lines with a coverage point
   :header-rows: 1

   * - Directory
     - Lines
     - Covered
     - Percent
   * - rtl/cells/fpga
     - 5
     - 5
     - 100.0
   * - rtl/core
     - 533
     - 520
     - 97.6
   * - rtl/display
     - 328
     - 240
     - 73.2
   * - rtl/dma
     - 606
     - 491
     - 81.0
   * - rtl/host
     - 243
     - 231
     - 95.1
   * - rtl/lib
     - 78
     - 78
     - 100.0
   * - rtl/mem
     - 440
     - 430
     - 97.7
   * - rtl/sys
     - 194
     - 154
     - 79.4
   * - rtl/top
     - 26
     - 26
     - 100.0
   * - rtl/trace
     - 271
     - 181
     - 66.8
   * - total
     - 2,724
     - 2,356
     - 86.5

The least covered files are ``rtl/sys/reset_control.sv`` (48.3%), the
display unit (64.6%), the trace unit (66.8%) and the flow color coder
(70.4%). The top-level sequence does not yet reset single domains or read
the display and trace registers, which accounts for most of the gap. The
unit testbenches are not part of the figure.

Run coverage B, on the RTL and testbench of commit 3e5f14b with the control
sequence added to the script, meets the bar at 94.5%. All six runs pass (126
checks for each short-frame run and 529 for each control run) and write
coverage data. The time-zero stops of run A were fixed in the flow store
check, which now arms only after a reset.

.. list-table:: Coverage B, lines with a coverage point
   :header-rows: 1

   * - Directory
     - Lines
     - Covered
     - Percent
   * - rtl/cells/asic
     - 55
     - 47
     - 85.5
   * - rtl/cells/fpga
     - 5
     - 5
     - 100.0
   * - rtl/core
     - 598
     - 585
     - 97.8
   * - rtl/display
     - 328
     - 283
     - 86.3
   * - rtl/dma
     - 855
     - 818
     - 95.7
   * - rtl/host
     - 243
     - 231
     - 95.1
   * - rtl/lib
     - 78
     - 78
     - 100.0
   * - rtl/mem
     - 440
     - 440
     - 100.0
   * - rtl/sys
     - 194
     - 184
     - 94.8
   * - rtl/top
     - 26
     - 26
     - 100.0
   * - rtl/trace
     - 271
     - 226
     - 83.4
   * - total
     - 3,093
     - 2,923
     - 94.5

The least covered files are the flow color coder (71.3%), the read paths of
the two true dual-port RAM cells in the ASIC view (80.0%) and the trace unit
(83.4%), whose DMA, refresh, underrun and level sources are not connected.

Run coverage C, on a clean clone of 38da9fd, meets the bar at 95.2% (3,146
of 3,305 lines). The short-frame runs pass. The control runs pass with the
listed miss ``top-control-trace-dma-errors``, which the script now accepts
under the same rule as ``tests/top/run.sh``: a failed check passes only while
it is listed in ``tests/known_misses.txt``. The rule's commands, run on the
control log of this run with an empty list, report the miss as unlisted. The FPGA view of the color distance cell shows 0 of
22 lines, because those lines are its ``half_init`` function, which is
evaluated only at elaboration for the cell's INIT parameters. The memory
system is now at 100% of 518 lines and the trace unit at 98.5%. Run coverage
D, on a clean clone of 085e91a with the memory and DMA register changes, gives
95.2% again (3,172 of 3,331 lines) with the same listed miss. Run coverage
E, on a clean clone of d46feba with the shared DMA processor, gives 95.6%
(3,535 of 3,696 lines) with no listed miss. Its least covered files are the
FPGA color distance cell (0 of 22, as above), the flow color coder (71.3%)
and the two true dual-port RAM cells of the ASIC view (80.0%).

Out-of-context units
~~~~~~~~~~~~~~~~~~~~

.. list-table:: ooc A, commit 10fbe7a, seed 1
   :header-rows: 1

   * - Unit
     - LUT4
     - CCU2C
     - LUTs
     - EBR
     - Multipliers
     - Fmax (MHz)
     - Result
   * - median select
     - 15,100
     - 3,318
     - 21,736
     - 0
     - 0
     - 84.60
     - LUTs over 13,000
   * - check and bank stores
     - 2,788
     - 293
     - 3,374
     - 48
     - 24
     - 103.16
     - met
   * - SDRAM controller
     - 388
     - 57
     - 502
     - 0
     - 0
     - 153.30
     - Fmax under 167 MHz

Both misses are known to their units. The sorter cannot reach the
requirement's LUT figure, as the median select chapter derives. The SDRAM
controller figure of ooc A was timed at speed grade 6, because its script
passed no ``--speed`` and nextpnr defaults to the slowest grade.

Run ooc B, on the RTL of 9f8835d with the scripts of 1d0d5cd (speed grade 8
for every unit), seed 1, fails on the LUTs of the median select alone.

.. list-table:: ooc B, RTL of 9f8835d, seed 1
   :header-rows: 1

   * - Unit
     - LUTs
     - EBR
     - Multipliers
     - Fmax (MHz)
     - Result
   * - median select
     - 21,806
     - 0
     - 0
     - 107.84
     - LUTs over 13,000
   * - check and bank stores
     - 3,407
     - 48
     - 24
     - 137.31
     - met
   * - SDRAM controller
     - 506
     - 0
     - 0
     - 188.93
     - met
   * - USB FIFO port
     - 91
     - 0
     - 0
     - 185.43
     - met, half-cycle slack 2.78 ns at 80 MHz

The SDRAM controller alone reaches 188.93, 192.98, 201.49 and 173.19 MHz on
seeds 1 to 4 at speed grade 8, and 139.28 MHz on seed 1 at grade 6 with the
same netlist. The median select LUT figure had no entry in
``tests/known_misses.txt``, so ``make ooc`` and with it ``make release``
failed on it.

``flow/ooc_units.sh`` now reads the list, and the miss is listed as
``ooc-median-luts`` with the cost of the sorting networks as its cause. A
listed bar that its unit meets fails, as in the other lists. Run ooc C,
commit 46865d8, seed 1, passes with the known miss reported in the table and
with its reason after it.

.. list-table:: ooc C, commit 46865d8, seed 1
   :header-rows: 1

   * - Unit
     - LUTs
     - EBR
     - Multipliers
     - Fmax (MHz)
     - Result
   * - median select
     - 21,806
     - 0
     - 0
     - 107.84
     - known miss, LUTs over 13,000
   * - check and bank stores
     - 3,407
     - 48
     - 24
     - 137.31
     - met
   * - SDRAM controller
     - 603
     - 0
     - 0
     - 199.72
     - met
   * - USB FIFO port
     - 91
     - 0
     - 0
     - 208.94
     - met, half-cycle slack 2.85 ns at 80 MHz, WR_N on P1

Place and route
~~~~~~~~~~~~~~~

Run pnr A, commit 10fbe7a, stopped after synthesis and packing because the
design does not fit the device. The pack reports 90,233 LUT4 and carry cells
of 83,640 (108%), 58,750 flip-flops (70%), 149 EBR (72%), 76 multipliers
(49%), 3 PLLs, 6 global clocks, 107 I/O pins and 86 I/O registers. An
earlier run on the working tree at 463cbc0 packed 94,115 LUT4 and carry
cells (113%), and its placement of seeds 1 and 2 was stopped. Run pnr B,
commit 8afac53, packs 85,131 LUT4 and carry cells (102%) and 54,322
flip-flops (65%), and was also stopped after packing. Neither run routed a
seed, so neither has Fmax or hold figures. The table itself was checked
on report files made up for three seeds, where a seed below 125 MHz on
clk_mem and a seed with three hold violations each fail.

Runs pnr C, D and E, on commits bd10efd, 7ebd050 and 16b95a3, are recorded
in the run record of the whole-design place and route. The design packed to
83,630, 80,419 and 82,855 LUT positions of 83,640 and placed on every seed,
but no seed finished routing.

Run pnr F, seed 3 of commit 9c0ce0e at 89% of the LUT positions, routed in
2 h 34 min after 22 minutes of synthesis and placement. Its table from
``flow/pnr_top.sh``:

.. list-table:: pnr F, 9c0ce0e seed 3
   :header-rows: 1

   * - Clock
     - Target (MHz)
     - Fmax (MHz)
     - Result
   * - clk_mem
     - 125.00
     - 91.77
     - FAIL
   * - clk_sys
     - 62.50
     - 58.19
     - FAIL
   * - clk_core
     - 50.00
     - 83.73
     - PASS
   * - clk_pix
     - 71.00
     - 145.10
     - PASS
   * - clk_usb
     - 60.00
     - 87.46
     - PASS

No hold violation is reported, and every crossing path is within the period
of its destination clock. The causes of the two misses are read in the run
record of the whole-design place and route. Other seeds of 9c0ce0e, e9aefec
and 868c2c5 were stopped after up to four hours of routing with 15,000 to
37,000 arcs left. The later runs, the four-seed table among them, are in
the run record Whole-design place and route, and ``flow/pnr_seeds.sh`` has
not passed.

The scripts of 66b7e5f were run with ``REPORT_ONLY=1`` on a copy of the files
of pnr F. The table gives the same Fmax figures, "no interior path" for
clk_mem_out and "no hold violation reported", and fails on clk_mem and clk_sys
and on the missing half-cycle result, because pnr F predates the half-cycle
check. With clk_mem lowered to 90 MHz in a copy of the LPF the table fails
with ``clk_mem was routed against 125.00 MHz, the LPF asks 90.00 MHz``, and
``flow/clock_targets.py`` fails on the same LPF against the netlist of
9c0ce0e (``u_pll_a CLKOP makes 125 MHz``). The seed table was checked on four
copies of the pnr F files, three of them with clk_mem and clk_sys raised
above their targets in the report.

.. list-table:: Seed table checks on copies of pnr F (scripts of 66b7e5f)
   :header-rows: 1
   :widths: 50 50

   * - Files
     - Result
   * - seed 3 met, seed 1 as routed, seed 2 with two hold violations added
       to its log in the form nextpnr prints them, seed 4 met
     - passes, seed 2 shows "2, worst -0.14 ns", seed 3 is named for the
       bitstream
   * - the same with the critical path reports of seed 3 renamed
     - fails, seed 3 "not checked", seed 4 named for the bitstream
   * - seed 3 met, seed 4 without its half-cycle result
     - fails, no other seed meets every clock
   * - seed 3 at 49.90 MHz on clk_core as well
     - fails, no seed named, ``flow/pack_bitstream.sh`` refuses to pack
   * - three seeds given
     - usage error

ecppack, given the configuration of pnr F, aborts with ``no word named
'IOLOGICA.DELAY.DEL_VALUE'``. The word belongs to tile SPICB0 at pin T3,
which carries usb_wr_n with its output register in the I/O cell, and the
Trellis database has no IOLOGIC words for that tile (with the word removed,
ecppack stops on ``IOLOGICA.SRMODE``). A test design of six counters on the
three PLLs of ``flowref_top`` with the project LPF packs when a fabric flop
drives T3 and fails in the same way when the flop is an I/O register.

WR_N has since moved to P1 in bank 6 (93da5a6, chapter Pins and banks,
section I/O cell words), and T3 is unused. ``make synth`` now checks every
I/O cell of the packed whole design against the words of its tile and packs
a bitstream of the design's own top and pad modules on every pin of the
plan with ``flow/io_pack.sh``. Its 107 pads and 99 I/O cells are configured
exactly as in the whole design, and ecppack accepts them (run record I/O
pack). ``bitstream-pack`` stays listed, because no routed whole design that
meets every clock has been packed.

The same test design was routed by ``flow/pnr_top.sh`` in both modes. Every
clock met its target, route_clocks.py set all six clocks from the LPF in the
split mode, and with clk_core raised to 600 MHz in a copy of the LPF the
table failed with ``clk_core at 491.88 MHz against 600.00 MHz``. The
placements of the SDRAM controller (1,085 cells) and of the check with its
bank stores (6,255 cells) out of context were equal cell for cell with
``--threads 1`` and ``--threads 8`` on seed 1. Whether the whole design
places the same with one thread as pnr F did with nextpnr's default of eight
was not run.

Clock crossings
~~~~~~~~~~~~~~~

Run crossings A, commit 10fbe7a, is the structural mode on the synthesized
``flowref_top.json`` of pnr A. It finds 93 crossing registers with 997 bits.
76 of them are recognized, namely 44 ``sync_level`` capture registers (245
bits), 21 ``reset_sync`` assertions (51 bits) and 11 ``async_fifo`` storages
(421 bits). 17 registers with 280 bits are unlisted, so the report fails.
They are the payload paths of the toggle handshakes and the color handoff of
the display, listed below by instance, and none of them is in a handshake
register table yet.

.. list-table:: Unlisted crossings of crossings A
   :header-rows: 1
   :widths: 34 10 10 8 38

   * - Capturing registers
     - From
     - To
     - Bits
     - Launched by
   * - ``u_core_control``, core_clock_enable, step_ack_core and the step
       counter
     - sys
     - core
     - 26
     - step request and step count of ``u_system_registers``
   * - ``u_refine_core.registers``, WIDTH, HEIGHT, THRESHOLD, range
       write registers, error flags, the shadow RAM read port and
       request_meta
     - sys
     - core
     - 167
     - reg_req_toggle, reg_req_addr and reg_req_wdata of
       ``u_core_control``
   * - ``u_refine_core``, registers at ``core_registers.sv`` line 111
     - sys
     - core
     - 30
     - reg_req_addr of ``u_core_control``
   * - ``u_system_registers``, registers at ``core_control.sv`` line 109
     - core
     - sys
     - 33
     - acknowledge data of ``u_refine_core.registers``
   * - ``u_display.u_scanout``, frame_active and the video color
       registers
     - sys
     - pix
     - 24
     - color_transfer of ``u_display``

request_meta samples reg_req_toggle directly on the core clock, so it is the
first stage of a synchronizer that is not a ``sync_level``.

Run crossings B, commit 8afac53, follows the handshake register table that
the crossing chapter has since gained. Of 95 crossing registers with 997
bits, 93 are recognized, namely 44 ``sync_level`` capture registers (245
bits), 21 ``reset_sync`` assertions (51 bits), 17 handshake registers (247
bits) and 11 ``async_fifo`` storages (421 bits). Two remain unlisted and the
report fails. The acknowledge data of the core register port (launched at
``core_registers.sv`` line 111 and passed on at ``core_control.sv`` line 109)
reaches 31 registers of ``u_host_bridge.u_packet_engine`` and 2 of
``u_dma_engine.count_row`` on the sys clock, and neither instance is in the
table.

Run crossings C, the synthesis of ``make test`` on a clean clone of commit
9ab9bae, recognizes all 97 crossing registers with 1,028 bits. The core
acknowledge capture is matched to its handshake row through its source file,
since synthesis names those flops after nets of other instances.

The routed mode was checked on two small designs of its own, placed out of
context with ``--sdf`` and ``--write``. A design with a ``sync_level`` of four
bits from sys to core and a four-bit register that samples the sys counter
directly on the core clock fails with ``unlisted crossing sys -> core``,
while the ``sync_level`` passes at 0.97 ns against 16.00 ns. A design with an
8-bit ``async_fifo`` from sys to core and a two-clock ``cell_ram_tdp_1024x36``
passes with both pointer synchronizers (1.24 ns against 16.00 ns) and the
FIFO storage (0.12 ns against 40.00 ns). A RAM written on one clock and read
on the other has no timing arc through its array, so its safety rests on the
pointers that cross through ``sync_level``, which are reported. The write
time of a LUT RAM is not in the nextpnr timing model and is not part of the
storage delay.

Run crossings D is the routed mode on pnr F (``flow/crossing_report.py
<build> --seed 3``). It finds 95 crossing registers with 1,114 bits. 87 are
within their bound and 8 are listed asynchronous inputs, the button reset
and PLL lock into the reset synchronizers. The tightest is the reset
assertion of the read FIFO's write side, from the sys reset to the mem clock,
at 6.75 ns against 8.00 ns. The structural
count on the same netlist is 97 registers with 1,028 bits, because routing
and packing merge and rename some capture flops.

Run crossings E, commit 7916fe4, checks the handshake rows that name their
registers. On the synthesis of commit 406408a the structural mode gives the
same 99 crossing registers with 1,031 bits as the report of 406408a, line
for line. A copy of the design with two raw sys to pix paths in
``display_unit`` was synthesized whole. One is a flop on the pix clock that
samples ``enable`` and gates the scan-out, the other feeds ``enable`` into
bit 0 of ``underrun_color_pix``. The report of 406408a lists both as
handshake registers and passes, and that of 7916fe4 fails with both
unlisted, launched by ``u_display.u_registers.enable``. The routed mode was
run on a small design of its own with ``display_unit`` under
``u_system.u_display``, two PLLs with the design's settings and nextpnr
``--sdf`` on seed 1. It passes with 10 crossing registers and 65 bits, both
display rows matched, and with the two raw paths it fails with both unlisted
(0.94 and 1.24 ns), where the report of 406408a passes all 11 registers.
The routed reports of the four seeds of 5623497, which holds 7916fe4, are
given in the run record of the whole-design place and route.

Netlist smoke test
~~~~~~~~~~~~~~~~~~

Run netlist A, commit 3f0670a, passes. The netlist of ``flowref_system``
holds 56,190 LUT4, 10,810 CCU2C, 54,940 TRELLIS_FF, 221 TRELLIS_DPR16X4, 113
DP16KD, 38 PDPW16KD, 76 MULT18X18D, 56 ODDRX1F and 42 DELAYG cells. The
whole short-frame sequence passes on it (126 checks), and its results file
agrees with that of the RTL in all 65 entries, among them the output
checksum, FRAME_CYCLES 4,167, STALL_CYCLES 1,927 and CYCLE_COUNTER 45,003.

Run netlist B, commit 16b95a3, passes as well. The short-frame sequence
passes 207 checks on the netlist, and all 71 entries of its results file
agree with those of the RTL.

Run netlist C, on a clean clone of 38da9fd, synthesizes with the carry
mapping and the carry trim, writes the netlist back from the trimmed
netlist and passes as well: 207 checks on the netlist, 71 entries agreeing
with the RTL, FRAME_CYCLES 4,171 and STALL_CYCLES 1,931. It took 30 minutes
with other runs sharing the machine. Run netlist D, on a clean clone of
085e91a with the memory and DMA register changes, passes in the same way (207
checks, 71 entries agreeing). Run netlist E, on a clean clone of d46feba
with the shared DMA processor, passes with 209 checks on the netlist and on
the RTL, 71 entries agreeing, FRAME_CYCLES 4,167 and STALL_CYCLES 1,927.

Not run
-------

The occlusion figures were not run again for this chapter. The four-seed
table of ``flow/pnr_seeds.sh`` has run on the whole design (run record
Whole-design place and route) and fails on clk_mem, so the flow has packed
no bitstream. ecppack run by hand packs the configuration of each of its
seeds. Since 93da5a6 every ``make synth`` also packs the I/O cells of the
plan in a design of their own (run record I/O pack). Line coverage, the
netlist smoke test, the four-state run and the full-size pairs ran with the
shared DMA processor on d46feba (top-full F, four-state E, coverage E and
netlist E), which has the RTL of the routed 5623497. ``make release`` has
not been run from a clean checkout as a whole. The unit testbenches do not
contribute to the coverage figure.
