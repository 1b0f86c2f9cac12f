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
| `make test` | the CI set: lint in both views, model tests, unit testbenches, the short-frame top-level test in both views with the view comparison, whole-design synthesis and pack with the crossing report of its netlist, the planted-fault check | 6.3 minutes with `-j6` on 15 cores while six place and route runs shared the machine (clean clone of 4b8e0c1) |
| `make release` | every full-size run: occlusion figures, 640x400 frame pairs in both views, out-of-context timing, place and route on four seeds, line coverage, netlist smoke test, four-state run, crossing report | several hours; one place and route seed routes in about 3 hours (placement 22 minutes, routing 2 h 34 min on 9c0ce0e), and the seed table fails while clk_mem and clk_sys miss (`runs/pnr-top.rst`) |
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

## Status

What is met, with the commit or run record each figure comes from:

- The bit-exact model passes its 132 tests (`tests/model`), written from the
  specification against an independent reference.
- Occlusion figures at 640x400 on six scenes with the default threshold of 27
  (1/16 pixel): at least 90.88% of true occlusions and at most 4.94% of
  visible pixels flagged in every scene and direction (`runs/occlusion.rst`).
- Top-level testbench, short frames (64x24, two frame pairs, 20% USB stalls,
  100 ppm clock drift), both views: registers and descriptors written over
  USB, clip loaded through channel 7, both refined fields bit-exact with the
  model, two trace recordings read back and checked, and a control sequence
  with core stop and exact step, a 1 ms core reset with rewind, a mem warm
  restart, pix and usb resets, channel 7 errors, a sys reset alone in
  mid-traffic with every kept and cleared outcome, a recovered bit-exact pair
  and channel 6 with the display (400 lines compared at the pins with the
  model's color coding). 1,965 checks pass with one listed miss (a trace
  event lost in the control sequence, below), and the views agree on
  outputs, cycle counts per frame, register reads including the free-running
  core counter, display and trace checksums (71 and 14 compared entries, CI
  on a clean clone of 4b8e0c1).
- Top-level testbench at full size (640x400, two frame pairs, frames loaded by
  backdoor into the SDRAM model, registers and descriptors over USB): both
  refined fields bit-exact in both views, views agree, 1,793 checks with the
  same listed trace miss in its control sequence (clean clone of 085e91a, 9
  minutes). A frame pair takes 13.2 ms of simulated time (75
  frame pairs per second of capacity against the 30 required, display idle).
- Unit testbenches written from the specification by engineers other than the
  designers pass: median select (285,882 checks), core in both views (43,627),
  DMA (433 on seeds 1 to 10 and the ASIC view, with the two counterexample
  tests of the pipeline model), memory system (15), host bridge (492),
  display (1,016), trace (188); smoke tests of every unit pass. The carry
  mapping of synthesis is proved equal to the adders it replaces (1,074
  checks with 509 SAT proofs) and the color distance cell's FPGA view to its
  ASIC view (7 checks with three SAT proofs, CI on 4b8e0c1).
- `make model` passes 29 Murphi configurations, 10 of the message model and
  19 of the pipeline model of the shared descriptor processor, with the fixes
  proposed for the three faults that the pipeline model finds in the DMA plan
  (commit 8a722f6). Its planted run catches 19 bugs: 9 in the message model,
  the three plan faults one at a time and 7 in the pipeline (commit 81da4c7,
  `runs/murphi.rst`).
- The five planted faults of `tests/mutation/table.csv` are all caught.
- Out of context: median select 77.5 to 88.8 MHz (three seeds, speed grade 6)
  and 107.5 MHz (speed grade 8) against 67 MHz (`runs/median-ooc.rst`); stores
  and checks 91.1 MHz against 67 MHz (`runs/check-ooc.rst`); the whole
  refinement core placed alone at 73% of the device, 95.94, 91.35 and
  95.41 MHz on seeds 1 to 3 against 67 MHz (commit 92259d3,
  `runs/core-ooc.rst`).
- The four-state run (Icarus) shows no unknown output after reset (135,794
  output samples, clean clone of 085e91a), and fails with its planted
  controller state (186,225 unknown of 395,744 samples, same clone).
- The netlist smoke test passes on the synthesized and carry-trimmed
  netlist (207 checks, all 71 compared entries agree with the RTL, clean
  clone of 085e91a, `doc/release.rst`).
- Line coverage of `rtl/` by the top-level testbench is 95.2% in both views
  against the 90% bar (3,172 of 3,331 lines, short frames on two seeds and
  the control sequence, clean clone of 085e91a, `doc/release.rst`).
- The crossing report on the synthesized netlist lists every crossing (94
  registers, 1,028 bits, CI on 4b8e0c1) and runs in `make test`.
- Every port has its pin and LVCMOS33 (`flow/pin_plan.py --check`).
- The whole design packs into 74,559 of 83,640 LUT positions (89%, CI on
  4b8e0c1), after carry chains without feed slices and the color distance
  wrapper cell (`doc/release.rst`, `doc/core.rst`), and places on every seed
  tried with the static placer (`runs/pnr-top.rst`).
- The whole design is placed and routed on seed 3 of commit 9c0ce0e
  (`runs/pnr-top.rst`): 74,723 LUT positions (89%), 55,198 flip-flops (65%),
  151 EBR, 76 multipliers, 107 I/O pins, 86 I/O registers and 3 PLLs. clk_core
  reaches 83.73 MHz (50 required), clk_pix 145.10 MHz (71) and clk_usb
  87.46 MHz (60); nextpnr reports no hold violation; the routed crossing
  report finds all 95 crossing registers (1,114 bits) within their bounds or
  listed as asynchronous. clk_mem and clk_sys miss (known issues).
- The memory system out of context (`runs/mem-ooc.rst`): with the registered
  arbiter grant, the early bridge write ready and the registered FIFO levels,
  clk_sys reaches 126.58 to 142.67 MHz against 83.33 (a third above 62.5) and
  clk_mem 142.80 to 156.30 MHz against 125 on seeds 1 to 3 (commit 868c2c5).

What is open is listed below.

## Known issues

| Item | State and cause |
|---|---|
| Place and route | One seed has routed: seed 3 of 9c0ce0e, at 89% of the LUT positions, in 2 h 34 min of routing. No other seed or commit finished: the last runs of 9c0ce0e, e9aefec and 868c2c5 were stopped with 15,000 to 37,000 arcs left after two to four hours of routing, so the seed table of four seeds is not made, no bitstream is packed and no routed figure exists for the memory and DMA fixes. nextpnr reports no hold slack figure when no hold path fails. The three netlists at 96% to 99.99% (bd10efd, 7ebd050, 16b95a3) never finished routing (`runs/pnr-top.rst`). |
| Routed clock misses | On the routed seed, clk_mem reaches 91.77 MHz against 125 and clk_sys 58.19 MHz against 62.5. The clk_mem path is the level of the bridge read FIFO driving its block RAM write enable, removed in e9aefec and 868c2c5, whose memory system alone reaches 142.80 to 156.30 MHz on clk_mem; no routed whole-design run of those commits has finished. The clk_sys path runs from a register bus write address through the DMA's register decode and the channel selects of the descriptor table into the frame-start write, 14.47 of its 17.18 ns in routing across x 28 to 67. The DMA now registers its register request at the port (7b8cb55), which ends that path at a flop; its effect on the routed clk_sys is not measured, because no whole-design run of that commit has been made (`runs/pnr-top.rst`, `runs/dma-area.rst`). |
| Device fill | 70,797 of 83,640 LUT positions (85%, packed at 83593e4 with the shared DMA processor; 74,559, 89%, at c4eca2d). The four median networks take about 43,500, more than half of the device. |
| LUT estimates | Measured against the requirement's estimates: the two sorter units take about 43,500 LUT positions against 26,000 (153 cells of 62 LUT positions per network, `doc/median.rst`); the DMA 7,649 against 7,200, with 20 EBRs against 12, after three reductions and the shared descriptor processor (synthesized alone, commit 83593e4; 11,715 for the per-channel design at c4eca2d), and 7,706 in the out-of-context runs of 83593e4 (`runs/dma-area.rst`); the two weight generators about 4,360 against 4,000 (2,181 for one out of context, commit 56799c1, `doc/core.rst`); the trace 2,333 against 2,000. The estimates are not changed. |
| DMA margin | Met out of context since the shared descriptor processor: the DMA alone reaches 86.92, 84.27 and 87.11 MHz on seeds 1 to 3 against the 83.33 MHz margin target (commit 83593e4), against 75.27 to 77.37 MHz for the per-channel design (c4eca2d). The worst path of every seed runs from the processor's S1 flops through the action choice into the table address flop, 8.6 to 9.0 ns of its 11.5 to 11.9 ns in routing, so the margin is under 0.5 ns on seed 2. The whole design has not been routed with it (`runs/dma-area.rst`). |
| Abandoned register access | Fixed in the DMA at 83593e4: a register action commits only while cfg_valid is still high, with every effect at the edge that raises cfg_done, so a request that the interconnect abandons at its time-out never takes effect, and an access ends 6 to 21 cycles after it arrives (44 after a sys reset). The DMA unit and smoke testbenches do not abandon a request, and no property check proves the bound (`doc/dma.rst`, Register port). |
| SDRAM controller margin | Out of context the controller alone reaches 151 to 157 MHz against the 167 MHz margin target (a third above 125 MHz), and the whole memory system 142.80 to 156.30 MHz on clk_mem (seeds 1 to 3, commit 868c2c5, `runs/mem-ooc.rst`). Its worst paths now run from the command FIFO through the burst length into the controller's write-room compare, and from the command FIFO's valid through the load handshake into a row flag; removing them would change the command schedule. Two attempts on the controller and two on the memory system are recorded. |
| Trace loss in the control sequence | The errors recording of the top-level control sequence loses one event (LOST_EVENTS 1) in both views since the registered memory grant (listed miss `top-control-trace-dma-errors`). A USB transmit stall that starts and ends in alternate cycles meets a REFRESH event written first, as the trace chapter allows. The design before the change lost one event in the same way on seeds 2 and 3. |
| Memory unit test, seed 3 | `tests/unit/mem/run.sh` passes on seeds 1 and 2 and in the ASIC view, but on seed 3 its SDRAM model reports a WRITE on the pins at mem edge 3, while the reset is held. The design before the registered grant fails the same way. The cause is not found. |
| Interface timing figures | The ECP5 I/O register and pad figures, the FT232H-class device figures and the -75 grade SDRAM figures are assumed and marked as such in `doc/memory.rst` and `doc/host.rst`; the budgets rest on them. |
| USB host-bound rate | A byte every two clocks (30 MB/s) toward the host, because TXE_N comes through an input register (`runs/usb-rate.rst`). Host to FPGA runs at a byte per clock. |
| Occlusion margins | The bars are met with less than one point of margin. With the scene seeds offset by 2, one scene misses the occluded bar (89.27%) at every threshold (`runs/occlusion.rst`). |
| Full-size test data path | The full-size run loads frames by backdoor; clip loading through USB is covered by the short-frame run. |
| Top-level test gaps | Not covered at the top level: channel 6 entering a list from a latched frame tag, display underruns, a held pix reset, the first VSYNC after a pix reset, the trace's underrun and core control events, its wrap marker and the cycle at which trace_trigger rises. The first cycle after the sys reset is reached by USB pin timing, not counted inside the design. |
| Trace losses | During a frame pair the core input crossings start and stop stalling at the core's word rate, which floods the trace queue (2,119 lost events counted in one recording of the short run). The unit counts every loss in LOST_EVENTS, as its chapter specifies. |
| Murphi run time | The lead-ins of the pipeline model take 200 s (channel 4) and 229 s (channel 0) with generation and compilation at a machine load of about 10, against the five-minute limit. To stay within it the pipeline model runs rings on one channel at a time, two queue slots, one core reset a run, and leaves out the ring of three with three one-descriptor frames (`runs/murphi.rst`, chapter DMA engine, Model checking). |
| DMA plan faults from the pipeline model | Three faults of the shared descriptor processor's plan are open: a slot dispatched and stopped before its first burst revives the completion count of the descriptor before it, the chapter's single descriptor word register can be reloaded while its write waits, and a squashed action keeps the last-register bit, so a register access can take 22 cycles against the stated 21. Each has a proposed fix and a test case written down but not yet written (chapter DMA engine, Model checking). By reading, the RTL of the dma branch has the first and the third, not the second; no simulation was run. |
