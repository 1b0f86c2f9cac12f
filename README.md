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
| `make test` | the CI set: lint in both views, model tests, unit testbenches, the short-frame top-level test in both views with the view comparison, whole-design synthesis and pack, the planted-fault check | 6 minutes with `-j6` on 15 cores (clean clone of de024ff) |
| `make release` | every full-size run: occlusion figures, 640x400 frame pairs in both views, out-of-context timing, place and route on four seeds, line coverage, netlist smoke test, four-state run, crossing report | over an hour |
| `make model` | the Murphi models of the descriptor protocol (rumur) | 5 minutes (commit de024ff) |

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

## Status

What is met, with the commit or run record each figure comes from:

- The bit-exact model passes its 132 tests (`tests/model`), written from the
  specification against an independent reference.
- Occlusion figures at 640x400 on six scenes with the default threshold of 27
  (1/16 pixel): at least 90.88% of true occlusions and at most 4.94% of
  visible pixels flagged in every scene and direction (`runs/occlusion.rst`).
- Top-level testbench, short frames (64x24, two frame pairs, 20% USB stalls,
  100 ppm clock drift): registers and descriptors written over USB, clip loaded
  through channel 7, both refined fields bit-exact with the model in both
  views, and the views agree on outputs, cycle counts per frame and register
  reads including the free-running core counter (666 checks, commit ab6a8c6).
- Top-level testbench at full size (640x400, two frame pairs, frames loaded by
  backdoor into the SDRAM model, registers and descriptors over USB): both
  refined fields bit-exact in both views, views agree (488 checks, clean
  clone of commit 83060cc, 6.5 minutes). A frame pair took 13.2 ms of
  simulated time (75 frame pairs per second of capacity against the 30
  required, display idle).
- Unit testbenches written from the specification by engineers other than the
  designers pass: median select (285,882 checks), core in both views (43,627),
  DMA (378), memory system (15), host bridge (492); smoke tests of every unit
  pass.
- Murphi models of the descriptor protocol pass 11 configurations and catch
  11 planted protocol bugs (`runs/murphi.rst`).
- The five planted faults of `tests/mutation/table.csv` are all caught.
- Out of context: median select 77.5 to 88.8 MHz (three seeds, speed grade 6)
  and 107.5 MHz (speed grade 8) against 67 MHz (`runs/median-ooc.rst`); stores
  and checks 91.1 MHz against 67 MHz (`runs/check-ooc.rst`); the whole
  refinement core placed alone at 73% of the device, 95.94, 91.35 and
  95.41 MHz on seeds 1 to 3 against 67 MHz after the step decision loop got
  its own flop copies (commit 92259d3, `runs/core-ooc.rst`).
- Top-level control sequence, both views (commit 0c40d6e): core stop and exact
  step, 1 ms core reset with rewind, mem warm restart, pix and usb resets,
  channel 7 errors, a sys reset alone in mid-traffic with accesses held across
  its end and every kept and cleared outcome checked, a recovered bit-exact
  pair, and channel 6 with the display (400 lines compared at the pins with
  the model's color coding, raster timing checked on every pix cycle). 529
  checks per view pass and the views agree.
- The four-state run (Icarus) shows no unknown output after reset (135,794
  output samples, commit 89c5083), and fails with its planted controller
  state (186,225 unknown).
- Line coverage of `rtl/` by the top-level testbench is 94.5% in both views
  against the 90% bar (short frames on two seeds and the control sequence,
  RTL of commit 3e5f14b, `doc/release.rst`).
- The crossing report on the synthesized netlist lists every crossing (91
  registers, 997 bits, commit bd10efd) and runs in `make test`.
- `make model` passes: 11 Murphi configurations (commit de024ff).
- The netlist smoke test passes on the synthesized netlist and agrees with the
  RTL in all 65 compared entries (`doc/release.rst`, commit 3f0670a).

What is open is listed below.

## Known issues

| Item | State and cause |
|---|---|
| Device fit | The whole design packs to 83,630 LUT positions of 83,640 (CI run on a clean clone of commit 31f6558), which is too full to place and route, so no place and route of the top level has run yet. The refinement core takes about 55,600 and the DMA about 14,200. Three reductions are recorded (12-bit to 8-bit weights with a lighter sorter pipeline, DMA FIFOs and descriptor table in EBR, shared DMA count and frame-start stores, `runs/synth-fit-2.rst`); the next is a shared DMA descriptor processor, estimated at about 4,500 LUTs. |
| Place and route, all clocks and hold, seeds | Not run, because the design does not fit yet. |
| LUT estimates | Measured against the requirement's estimates: the two sorter units take about 43,500 LUT positions against 26,000 (153 cells of 62 LUT positions per network, `doc/median.rst`); the DMA 14,183 against 7,200, with 20 EBRs against 12 (`runs/dma-area.rst`); the trace 2,333 against 2,000. The estimates are not changed. |
| DMA margin | The DMA alone reaches 71.33 MHz out of context against the 83 MHz margin target (seed 1, `runs/dma-area.rst`). |
| SDRAM controller margin | Out of context it reaches 151 to 157 MHz against the 167 MHz margin target (a third above 125 MHz). Two attempts are recorded in `runs/mem-ooc.rst`; it meets 125 MHz. |
| Interface timing figures | The ECP5 I/O register and pad figures, the FT232H-class device figures and the -75 grade SDRAM figures are assumed and marked as such in `doc/memory.rst` and `doc/host.rst`; the budgets rest on them. |
| USB host-bound rate | A byte every two clocks (30 MB/s) toward the host, because TXE_N comes through an input register (`runs/usb-rate.rst`). Host to FPGA runs at a byte per clock. |
| Occlusion margins | The bars are met with less than one point of margin. With the scene seeds offset by 2, one scene misses the occluded bar (89.27%) at every threshold (`runs/occlusion.rst`). |
| Full-size test data path | The full-size run loads frames by backdoor; clip loading through USB is covered by the short-frame run. |
| Top-level test gaps | Not covered at the top level: channel 6 entering a list from a latched frame tag, display underruns, a held pix reset, the first VSYNC after a pix reset and a trace readout. The first cycle after the sys reset is reached by USB pin timing, not counted inside the design. |
| Trace sources | DMA descriptor events, refresh, display underrun and FIFO levels are not yet connected to the trace unit; crossing stalls and core control events are. |
| Release runs | The routed crossing report has not passed on the whole design yet, and the seed table needs a design that meets its clocks. |
| Murphi coverage of the latest DMA | The models were not rerun against the DMA's turn-based frame-start checks and rewinds spread over six cycles; the counterexample test `core_reset_while_frame_pair_completes` named in `doc/dma.rst` is not written. |
