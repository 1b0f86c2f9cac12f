# Flow refinement prototype

FPGA prototype of a vision processor's flow consistency and weighted-median
refinement unit on an LFE5U-85F (speed grade 8, CABGA381). The refinement core
checks forward and backward flow at 640x400 for round-trip consistency and
replaces each field by the weighted median of its 5x5 window, one pixel per
clock per direction. It is written as ASIC RTL with clock-gate, clock-divider
and memory wrapper cells that have an ASIC view and an FPGA view. Around it sit
a USB FIFO host bridge with a register bus, an eight-channel scatter-gather DMA,
an SDRAM controller with its speed bridge, a 1280x800 display with flow color
coding and a triggered trace buffer. A bit-exact C++ model and a synthetic
scene generator define the expected results.

The reference manual is in `doc/` (start at `doc/index.rst`). Run records are
in `runs/`.

## Commands

| Command | What it runs | Time |
|---|---|---|
| `make test` | the CI set: lint in both views, model tests, unit testbenches, the short-frame top-level test in both views with the view comparison, whole-design synthesis and pack with the crossing report of its netlist and the SDRAM budget check, the crossing plant (two raw crossings that the netlist report must reject), the planted-fault check, a small design with every I/O cell of the pin plan routed and packed with ecppack | 15.0 minutes for `.ci/run` with `-j6` on 15 cores while two place and route runs shared the machine (clean clone of 3de6acf: 4,056 top-level checks, 97 crossing registers and 1,031 bits listed, both planted crossings rejected) |
| `make release` | every full-size run: occlusion figures, 640x400 frame pairs in both views with the full-length rate run, out-of-context timing, place and route on four seeds, line coverage, netlist smoke test, four-state run, the crossing plant placed and routed, then the bitstream and the routed crossing report of the seed that meets every clock | several hours; each place and route seed of 5623497 took about 24 minutes to place and 76 to 128 minutes to route, and the seed table fails while clk_mem misses (`runs/pnr-top.rst`) |
| `make model` | the Murphi models of the descriptor protocol and of the shared descriptor processor's pipeline (rumur) | 32 minutes at a machine load of about 10 (commit 8a722f6) |

The test command that CI runs is `make -j6 --output-sync=target test`
(`.ci/run` installs the Debian packages it needs first). The FPGA tools
(yosys 0.69 with read_slang, nextpnr-ecp5 0.11, ecppack, Verilator 5.046,
Icarus Verilog 13) are expected on PATH.

## Layout

| Folder | Contents |
|---|---|
| `rtl/core` | refinement core: bank stores, round-trip checks, windows, weights, median select, register file |
| `rtl/cells/asic`, `rtl/cells/fpga` | wrapper cells, one folder per view |
| `rtl/dma`, `rtl/mem`, `rtl/host`, `rtl/display`, `rtl/trace`, `rtl/sys`, `rtl/lib`, `rtl/top` | prototype infrastructure and top level |
| `sim` | behavioural models of the ECP5 primitives used, for simulation only |
| `model` | bit-exact C++ model library and tool |
| `tests` | model tests, unit testbenches, top-level testbench, scene generator (`tests/cases`), mutation table, release checks |
| `murphi` | Murphi models of the descriptor protocol |
| `flow`, `constraints` | synthesis, place-and-route and lint scripts, pin plan generator and LPF |

Scripts of earlier place and route runs stay in `flow/` outside `make
release` and CI. Each was last run at the commit named, and none was run
since.

| Script | Use | Last run |
|---|---|---|
| `flow/floorplan.py` (`FLOORPLAN=` of `flow/pnr_top.sh`) | region for the SDRAM controller, its phy and the speed bridge | seeds 1 and 2 of 16b95a3 |
| `flow/floorplan_networks.py` | each median network in its own quarter | seed 13 of fb5f06b (pnr G) |
| `flow/route_clocks.py` (`ROUTE_TIMING=0` of `flow/pnr_top.sh`) | routing in a second nextpnr without timing weights | e9aefec and 868c2c5 |
| `flow/heatmap_png.py` | router2 congestion heatmaps | seed 5 of c4eca2d |

## Status

What is met, with the commit or run record each figure comes from. Figures
of earlier commits are named as such; the release runs were not all repeated
on the final commit (see Known issues).

- The bit-exact model passes its 132 tests (`tests/model`), written from the
  specification against an independent reference.
- Occlusion figures at 640x400 on six scenes with the default THRESHOLD of 29,
  on twelve held-out seeds that had no part in choosing the noise model or the
  threshold: at least 92.23% of true occlusions and at most 4.88% of visible
  pixels flagged in every scene, direction and seed (commit add02a6,
  `runs/occlusion.rst`, `doc/scenes.rst`).
- Top-level testbench, short frames in both views (`tests/top/run.sh --view
  both`, the sequences of `tests/top/sequences`): the full sequence (two
  pairs with 20% USB stalls and 100 ppm clock drift, clip loaded over USB,
  both refined fields bit-exact, two trace recordings checked), the control
  sequence (core stop and step, core reset with rewind, mem warm restart, a
  pair traced at the reset settings without a lost event, channel 7 errors,
  sys reset alone, display), the display sequence (channel 6 entering a list
  from the latched frame tag, a starved display with its underruns counted
  and traced, a held pix reset and the first VSYNC after it, the trace wrap
  marker, trigger rise and core control events) and the reset sequence (each
  domain reset alone and the core clock stop and step in mid-traffic with the
  display running, the first cycle after each counted inside the design,
  display sync, refresh interval and DMA resumption checked through each).
  and the DMA stop sequence (channel 7 stopped while a dispatched
  descriptor waits for its first burst, then restarted).
  4,056 checks pass with no listed miss (CI on clean clones of c2a190f and 3de6acf), and the views agree
  on outputs, cycle counts, register reads, display and trace checksums.
- Top-level testbench at full size in both views (`make top-full` on a clean
  clone of d46feba): 3,430 checks
  pass with no listed miss, both refined fields bit-exact, and the views
  agree on every compared entry of the full, control, reset, DMA stop and
  rates sequences.
- Full-length rate run in both views (rates sequence, `runs/rates.rst`):
  pairs 21 to 23 of a 24-pair clip in the specification's clip layout run
  back to back while the display scans out 1280x800 at 60 Hz. Each pair takes
  15.14 to 15.22 ms (33.3 ms allowed), the display shows four whole frames one
  refresh apart with no underrun, the top pair is loaded over USB at full size
  (60.0 MB/s), and both refined fields are bit-exact (commits fe2ea12 and
  cc49bfc, the same figures on a clean clone of d46feba; five frames on f159001 with the per-channel DMA). The SDRAM carries data in
  93.4% of its cycles while the pairs run, and 30 pairs per second with the
  display load it with 245.9 MB/s (busy 52.6% of the time) against the
  requirements' 240 MB/s of 350 MB/s.
- Unit testbenches written from the specification by engineers other than the
  designers pass: median select (285,882 checks), core in both views (43,627),
  DMA (1,266 a run on seeds 1 to 10 in both views, commit 9b21b2c, with the
  cases of the review findings R21 to R29 and R33, withdrawn register
  requests, eight channels with a register access in one cycle and the
  Murphi pipeline counterexamples and a stop, a failed fetch, a check error
  and a core reset while a dispatched descriptor waits for its first
  burst), memory
  system (27 on seeds 1 to 10 in both views, commit 2ac17cf, with a restart
  at every burst slot and the SDRAM pins through the power-up reset), host
  bridge (492), register bus with the time-out (2,114, both views, 734a244),
  register time-out of the interconnect alone (2,743), USB transmit (318),
  stall event former (1,167, a53e1a0), display (1,016), trace (196); smoke
  tests of every unit pass. The carry mapping of synthesis is proved equal to
  the adders it replaces and the color distance cell's FPGA view to its ASIC
  view.
- `make model` passes 29 Murphi configurations (message model and the
  pipeline model of the shared descriptor processor, with the ring of three
  and channels 0 to 3) and its planted run catches 19 plants (commit ab7ae96,
  `runs/murphi.rst`). The three plan faults it found are fixed
  in the RTL (generation on retire d179f67, two word registers in the
  masters, the register turn cleared by a squash in c177d16).
- The planted faults of `tests/mutation/table.csv` are all caught.
- Out of context: DMA engine 88.22, 85.15 and 85.41 MHz on seeds 1 to 3
  against the 83.33 MHz aim (commit 23d9710, `runs/dma-area.rst`) and
  90.79 MHz on seed 2 of 75b31fe; memory
  system clk_mem 144.05 to 149.59 MHz (2ac17cf, `runs/mem-ooc.rst`); SDRAM
  controller 173.19 to 201.49 MHz against 167 (speed grade 8, 9f8835d); USB
  port 185.43 to 194.97 MHz (`runs/usb-rate.rst`); median select
  107.84 MHz against 67 and the whole refinement core 91.35 to 95.94 MHz
  (`runs/median-ooc.rst`, `runs/core-ooc.rst`).
- Place and route of the whole design on the committed seed and three others
  (`make pnr` on 5623497, pnr J, `runs/pnr-top.rst`): 71,055 LUT positions
  (85%), 56,078 flip-flops, 151 EBR, 76 multipliers. All four seeds route
  (76 to 128 minutes) and meet clk_sys (67.81 to 77.07 MHz against 62.5),
  clk_core (55.41 to 79.96 against 50), clk_pix (138.91 to 158.86 against
  71) and clk_usb (76.10 to 87.73 against 60); nextpnr reports no hold
  violation; the half-cycle TXE_N paths take at most 7.15 ns of 8.33. The
  routed crossing report of every seed finds 97 crossing registers (1,123
  bits), 89 within their bounds and 8 listed as asynchronous, the tightest
  11.72 ns of 16.00. ecppack, run by hand on each seed's configuration,
  packs the whole design without an error. clk_mem misses on every seed
  (known issues).
- Router congestion was read from router2 heatmaps (c4eca2d): the
  per-channel DMA held 36% of the overuse in 15% of the tiles, which the
  shared processor removed (`runs/pnr-top.rst`).
- Every port has its pin, LVCMOS33 and, where it uses one, an I/O cell that
  its tile supports, and every SDRAM output drives 12 mA with fast slew
  (`flow/pin_plan.py --check`); a small design with every I/O cell of the
  plan routes and packs with ecppack in `make synth` (`runs/io-pack.rst`).
- Interface timing budgets with their assumed figures marked: SDRAM
  (`doc/memory.rst`, arithmetic checked by `flow/sdram_budget.py` in
  `make synth`, smallest margin 0.57 ns), USB (`doc/host.rst`), video output
  (`doc/display.rst`), clock and reset inputs (`doc/clocks_resets.rst`).
- Line coverage 95.6% (3,535 of 3,696 lines), the netlist smoke test and the
  four-state run pass on a clean clone of d46feba, whose RTL is that of
  5623497 (`make coverage netlist-smoke four-state top-full`).
- The crossing report names the registers of every handshake row, and the
  crossing plant (a raw sys-to-pix level in the display and a raw sys-to-core
  level in the core control) makes it fail in the netlist mode, both
  planted levels reported unlisted (`tests/crossings/plant.sh`,
  `doc/crossings.rst`).
  The routed mode rejects both as well on seed 3 of the planted copy of
  5623497 (commit 564bd4f, `runs/pnr-top.rst`).

What is open is listed below.

## Known issues

| Item | State and cause |
|---|---|
| clk_mem in the routed design | Every seed of 5623497 misses clk_mem (119.49, 115.98, 105.61 and 110.46 MHz on seeds 3, 1, 2 and 4 against 125, pnr J). On seeds 3, 4 and 2 the worst path is the controller's write-room compare, the burst length read from the command FIFO's LUT RAM compared with the level of the write-data FIFO (8.37 to 9.47 ns, 2.66 ns of logic, 5.71 to 6.81 ns of routing); on seed 1 it runs from the mem domain's reset register into the controller's command choice (8.62 ns, 6.97 ns of routing), the path that pnr I found. Neither has a fix yet; the memory chapter notes that removing the write-room flag changes the command schedule. Earlier attempts: pnr F (91.77 MHz, the read FIFO level into the RAM write enable, fixed in e9aefec and 868c2c5), pnr G and H (106.26 and 104.19 MHz, the read pointer decode, fixed in 4e44238), pnr I (112.31 MHz) (`runs/pnr-top.rst`). |
| Four-seed table and bitstream | `make pnr` on 5623497 made the table of the committed seed and three others, and it fails because no seed meets clk_mem. No release seed exists, so `make bitstream` (listed miss `bitstream-pack`) and `make crossings` fail; the routed crossing reports were made with `--seed` on every seed, and ecppack packs each configuration by hand. |
| Hand-off floorplan | Seed 13 with each median network in its own quarter (`flow/floorplan_networks.py`) routed in a third of the time of the seeds without it, one sample on each side. The release flow still places without a floorplan by default (`doc/pins.rst`, Floorplan). |
| Release runs on the final commit | `make release` has not run whole from one clean checkout. Its simulation runs (coverage, netlist smoke, four-state, full size) ran on a clean clone of d46feba and its place and route on 5623497, which have the same RTL; the occlusion figures (add02a6) and the out-of-context runs (23d9710, 75b31fe and earlier) were not repeated. |
| LUT estimates | Measured against the requirement's estimates: the two sorter units take about 43,500 LUT positions against 26,000 (153 cells of 62 LUT positions per network, `doc/median.rst`; listed out-of-context miss `ooc-median-luts`); the DMA 7,649 against 7,200 with 20 EBRs against 12 (synthesized alone, commit 83593e4); the two weight generators about 4,360 against 4,000 (`doc/core.rst`); the trace 3,029 against 2,000 (fc56591, `doc/trace.rst`). The estimates are not changed. The whole design packs into 71,055 of 83,640 LUT positions (85%, 5623497) against the 83% aimed at. |
| DMA timing margin and checks | Out of context the DMA meets 83.33 MHz with 0.26 ns to spare on seed 2 of 23d9710 and 0.99 ns on seed 2 of 75b31fe, which includes the completion generation fixes (d179f67, 295e9fc), the register-turn fix (c177d16) and the stop mend; seeds 1 and 3 have not been run since 23d9710. No property check proves the register access bound (21 cycles, 44 after a sys reset); the DMA unit testbench checks it on every access it makes and the register bus test on channel 7. |
| DMA stop and halt details | The next-written bit, which keeps a DMA_NEXT written during a drain, and the rewind's clearing of the dropped and halt pending bits are exercised by no test: with the bit removed all 1,150 DMA unit checks still pass (seeds 1 to 4, FPGA view), and the Murphi configuration that could show it (channel 7 ring of two with stops) ran 49.2 million states without an end at its 1,500 s time-out. Found by reading the RTL and not tested: a CLEAR_ERROR write while a halt drains clears halt pending and the halt abort, so no halt final runs; after END_OF_CHAIN, DMA_NEXT keeps naming the last descriptor, which has run, and the documents do not state DMA_NEXT there. |
| Crossing report matching | A handshake register is found by the `always_ff` block that assigns it, so any other register of that block passes as the named one, for capture and for launch (the largest such blocks are in `core_control.sv`, 81 flops, and `core_registers.sv`, 113). In the routed mode the delay shown for an unlisted path from a wrong launching register is the worst from that domain, not from that register (`doc/crossings.rst`, Handshake registers). |
| Random initial values | Under `+verilator+rand+reset+2`, seeds 10, 11 and 18 of the DMA stop sequence and seed 10 of the control sequence stop at time 0 in the pop-from-empty assertion of `core_fifo`, whose check is not gated by the reset (read in the RTL; the cause at time 0 was not traced further). The top-level runs use seed 1 (`doc/verification.rst`, DMA stop sequence). |
| Model checking limits | The pipeline model runs rings on one channel at a time with two queue slots and one core reset a run, and leaves out the ring of three with three one-descriptor frames, display mode, pushed descriptors, check codes, failed fetches, the count table, channel 7's direction switch and the sys reset. Its lead-ins take 200 s and 229 s against the five-minute limit (`runs/murphi.rst`). |
| Interface timing figures | The ECP5 I/O register and pad figures, the FT232H-class device figures, the -75 grade SDRAM figures, the video receiver's setup and hold, the clock skews and board traces, the oscillator and the PLL limits are assumed and marked as such in the chapters, and so are the SDRAM outputs' drive and slew adder, edge and output resistance and the board load they drive. Simultaneous switching and overshoot of the 58 SDRAM outputs at 12 mA with fast slew have not been analyzed (`doc/memory.rst`). TXE_N has 0.18 ns of setup to the falling edge and WR_N 0 ns of output hold on those figures (`doc/host.rst`). |
| Underrun color after a pix reset | The pix copy of UNDERRUN_COLOR returns to 0x40_4040 on a pix reset and is taken again only when the crossing's request toggle is 1, so after an even number of transfers since the sys reset underrun lines show 0x40_4040 while the register reads the written value (found by reading the RTL, not by a test, `doc/interface.rst`). |
| Occlusion margins | Every held-out row meets both bars, but the visible bar of vertical_reach holds by 0.12 points (4.88%), because pixels at or beyond the eight-row reach, static pixels at the frame edge and outliers take 4.4 points that the threshold hardly moves (`runs/occlusion.rst`). |
| Full-size test data path | At full size only the rate run loads a pair over USB (4,096,000 bytes), before the pairs start and without USB stalls; the rest is placed by backdoor (`runs/rates.rst`). |
| Top-level test gaps | The display and reset sequences run on seed 1 only; each reset runs once; the display sequence checks no stall events and does not check the frame after its black one; no top-level run cuts a display burst by a mem restart, and a restart held longer than the line buffer covers underruns the display. |
| Trace losses | Stall events are recorded only past STALL_MINIMUM (reset 32), so a frame pair at the reset settings loses no event, but level samples still cost events (7 in the pairs recording of the short run, fc56591), and a STALL_END can be lost when its start waits in the queue. LOST_EVENTS counts every loss, as the trace chapter specifies. |
| Core control crossing | CORE_RUN and CORE_STOP follow the core clock enable through a level synchronizer, which sees every enable phase only because each lasts at least 20 ns against the 16 ns sys period (`doc/crossings.rst`). |
