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
| `make release` | every full-size run: occlusion figures, 640x400 frame pairs in both views with the full-length rate run, out-of-context timing, place and route on four seeds, line coverage, netlist smoke test, four-state run, then the bitstream and the routed crossing report of the seed that meets every clock; the full-length rate runs have no target yet | several hours; one place and route seed routes in about 3 hours (placement 22 minutes, routing 2 h 34 min on 9c0ce0e), and the seed table fails while clk_mem and clk_sys miss (`runs/pnr-top.rst`) |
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
- Occlusion figures at 640x400 on six scenes with the default threshold of 29
  (1/16 pixel), on twelve held-out seeds that had no part in choosing the
  noise model or the threshold: at least 92.23% of true occlusions and at most
  4.88% of visible pixels flagged in every scene, direction and seed (commit
  add02a6, `runs/occlusion.rst`).
- Top-level testbench, short frames (64x24, two frame pairs, 20% USB stalls,
  100 ppm clock drift), both views: registers and descriptors written over
  USB, clip loaded through channel 7, both refined fields bit-exact with the
  model, two trace recordings read back and checked, and a control sequence
  with core stop and exact step, a 1 ms core reset with rewind, a mem warm
  restart, a frame pair traced at the reset settings without a lost event,
  pix and usb resets, channel 7 errors, a sys reset alone in
  mid-traffic with every kept and cleared outcome, a recovered bit-exact pair
  and channel 6 with the display (400 lines compared at the pins with the
  model's color coding). 2,031 checks pass with no listed miss, and the views
  agree on outputs, cycle counts per frame, register reads including the
  free-running core counter, display and trace checksums (71 and 17 compared
  entries, `tests/top/run.sh --view both` on 9d72fa3; `make -j4 test` passed
  on fc56591 with 2,029 of them).
- The top-level display sequence (commit 15c7864, both views): channel 6
  enters the list named by channel 4's latched frame tag while pairs
  complete, a warm restart held across the start of a frame starves the
  display (17 lines in the underrun color, each counted and traced), a
  300 us pix reset leaves idle pins and a black frame with the first VSYNC
  1,156,323 pix cycles after the release, and the trace records core control
  events, a wrap marker and raises trace_trigger in the specified cycle. A
  step of 1,000 is traced as CORE_STEP, then CORE_RUN and CORE_STOP 1,000.0
  core cycles apart, and a core reset after it as CORE_RESET alone. 323
  checks pass per view with no listed miss, and the views agree on 32
  entries. On commit 53c864f `tests/top/run.sh --view both` took 15.4
  minutes with it on a machine shared with place and route runs.
- Top-level testbench at full size (640x400, two frame pairs, frames loaded by
  backdoor into the SDRAM model, registers and descriptors over USB): both
  refined fields bit-exact in both views, views agree, 1,793 checks with the
  same listed trace miss in its control sequence (clean clone of 085e91a, 9
  minutes). A frame pair takes 13.2 ms of simulated time (75
  frame pairs per second of capacity against the 30 required, display idle).
- Full-length rate run in both views (clean export of f159001,
  `runs/rates.rst`): pairs 21 to 23 of a 24-pair clip in the specification's
  clip layout run back to back while the display scans out 1280x800 at 71 MHz.
  Each pair takes 15.1 to 15.2 ms (33.3 ms allowed), the display shows five
  whole frames one refresh apart with no underrun, the top pair is loaded
  over USB at full size (60.0 MB/s), and both refined fields are bit-exact.
  The SDRAM carries data in 93.4% of its cycles while the pairs run, and 30
  pairs per second with the display load it with 245.9 MB/s (busy 52.6% of
  the time) against the requirements' 240 MB/s of 350 MB/s.
- Unit testbenches written from the specification by engineers other than the
  designers pass: median select (285,882 checks), core in both views (43,627),
  DMA (433 on seeds 1 to 10 and the ASIC view, with the two counterexample
  tests of the pipeline model), memory system (27 on seeds 1 to 10 in both
  views, commit 2ac17cf, with the SDRAM pins checked through the power-up
  reset; its check of a restart at every burst slot was added with the
  resumable restart), host bridge (492),
  display (1,016), trace (196); smoke tests of every unit pass. The carry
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
- Every port has its pin and LVCMOS33, and every port registered in its I/O
  cell sits on a pin whose tile has that cell's configuration words
  (`flow/pin_plan.py --check`, and on the packed design in `make synth`). A
  design of the real top and pad modules with all 99 I/O cells on the plan's
  pins packs with ecppack (commit 93da5a6, `runs/io-pack.rst`).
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
| Place and route | One seed has routed: seed 3 of 9c0ce0e, at 89% of the LUT positions, in 2 h 34 min of routing. No other seed or commit finished: the last runs of 9c0ce0e, e9aefec and 868c2c5 were stopped with 15,000 to 37,000 arcs left after two to four hours of routing, so the seed table of four seeds is not made and no routed figure exists for the memory and DMA fixes. nextpnr reports no hold slack figure when no hold path fails. The three netlists at 96% to 99.99% (bd10efd, 7ebd050, 16b95a3) never finished routing (`runs/pnr-top.rst`). |
| Routed clock misses | On the routed seed, clk_mem reaches 91.77 MHz against 125 and clk_sys 58.19 MHz against 62.5. The clk_mem path is the level of the bridge read FIFO driving its block RAM write enable, removed in e9aefec and 868c2c5, whose memory system alone reaches 142.80 to 156.30 MHz on clk_mem; no routed whole-design run of those commits has finished. The clk_sys path runs from a register bus write address through the DMA's register decode and the channel selects of the descriptor table into the frame-start write, 14.47 of its 17.18 ns in routing across x 28 to 67. The DMA now registers its register request at the port (7b8cb55), which ends that path at a flop; its effect on the routed clk_sys is not measured, because no whole-design run of that commit has been made (`runs/pnr-top.rst`, `runs/dma-area.rst`). |
| Bitstream pack | No routed whole design that meets every clock has been packed (listed miss `bitstream-pack`). ecppack aborted on the routed configuration of seed 3 of 9c0ce0e (`no word named 'IOLOGICA.DELAY.DEL_VALUE'`), because pin T3 carried usb_wr_n with its output register in the I/O cell and the Trellis database has no I/O cell words for that tile. WR_N is now on P1 in bank 6 and T3 is unused (93da5a6); `make synth` packs the design's own top and pad modules with all 107 pads and 99 I/O cells on the plan's pins, configured exactly as in the whole design (`runs/io-pack.rst`). The primary clock skew between the left and bottom edges at the USB registers is assumed (`doc/host.rst`). |
| Device fill | 70,797 of 83,640 LUT positions (85%, packed at 83593e4 with the shared DMA processor; 74,559, 89%, at c4eca2d). The four median networks take about 43,500, more than half of the device. |
| LUT estimates | Measured against the requirement's estimates: the two sorter units take about 43,500 LUT positions against 26,000 (153 cells of 62 LUT positions per network, `doc/median.rst`); the DMA 7,649 against 7,200, with 20 EBRs against 12, after three reductions and the shared descriptor processor (synthesized alone, commit 83593e4; 11,715 for the per-channel design at c4eca2d), and 7,706 in the out-of-context runs of 83593e4 (`runs/dma-area.rst`); the two weight generators about 4,360 against 4,000 (2,181 for one out of context, commit 56799c1, `doc/core.rst`); the trace 3,029 against 2,000 (2,356 for `trace_unit` and 673 for the stall event former `trace_stalls` out of context, commit fc56591, `doc/trace.rst`). The estimates are not changed, and `make ooc` reports the median select as the listed miss `ooc-median-luts`. |
| DMA margin | Met out of context since the shared descriptor processor: the DMA alone reaches 86.92, 84.27 and 87.11 MHz on seeds 1 to 3 against the 83.33 MHz margin target (commit 83593e4), against 75.27 to 77.37 MHz for the per-channel design (c4eca2d). The worst path of every seed runs from the processor's S1 flops through the action choice into the table address flop, 8.6 to 9.0 ns of its 11.5 to 11.9 ns in routing, so the margin is under 0.5 ns on seed 2. The whole design has not been routed with it (`runs/dma-area.rst`). |
| Abandoned register access | Fixed in d233eb6. After its 4096-cycle time-out the interconnect still takes cfg_done in the two cycles after cfg_valid falls as the response, and every slave port must leave no effect of a request that it has not answered by then (`doc/interface.rst`, section Register slave port). `tests/unit/register_bus` holds DMA, display and trace accesses to the time-out: on the previous interconnect DMA_NEXT and PUSH_CONTROL writes, and display and trace writes, took effect under an error response, and now an error response leaves no register written and no count changed (1094 checks, 932fb7c). The core port meets the rule only through its bounded answer (at most 18 sys cycles seen in the control sequence, asserted at 64 in simulation), and a rebuilt DMA register port must keep the rule. The shared descriptor processor (83593e4) commits a register action only while cfg_valid is still high, with every effect at the edge that raises cfg_done, and answers 6 to 21 cycles after a request arrives (44 after a sys reset); no DMA testbench abandons a request and no property check proves that bound (`doc/dma.rst`, Register port). |
| SDRAM controller margin | Out of context the controller alone reaches 173.19 to 201.49 MHz at speed grade 8 against the 167 MHz margin target (a third above 125 MHz) on seeds 1 to 4 (controller of 9f8835d, `doc/release.rst`); the earlier 151 to 157 MHz, and 146.89 to 155.18 MHz after the resumable restart (2ac17cf), were made at speed grade 6 because the script passed no speed grade. The whole memory system reaches 144.05 to 149.59 MHz on clk_mem at grade 8 (seeds 1 to 3, commit 2ac17cf, `runs/mem-ooc.rst`), short of the 166.67 MHz aim. |
| Interface timing figures | The ECP5 I/O register and pad figures, the FT232H-class device figures, the -75 grade SDRAM figures, the video receiver's setup and hold, the clock skews and board traces, the oscillator and the PLL limits are assumed and marked as such in `doc/memory.rst`, `doc/host.rst`, `doc/display.rst` and `doc/clocks_resets.rst`; the budgets rest on them. No video receiver is chosen, and the video budget holds only for a short connection on the carrier board. |
| Underrun color after a pix reset | The pix copy of UNDERRUN_COLOR returns to 0x40_4040 on a pix reset and is taken again only when the crossing's request toggle is 1. After an even number of transfers since the sys reset, underrun lines show 0x40_4040 while the register reads the written value, until a different value is written (`doc/interface.rst`, found by reading the RTL, not by a test). |
| USB host-bound rate | Fixed in d233eb6: TXE_N is captured on the falling edge, and toward the host the port moves a byte per clock (4097 bytes in 4097 cycles, 8193 before) with every byte once and in order under refusals of single edges and of every other edge (`runs/usb-rate.rst`). Left open: the TXE_N setup is 0.18 ns on the assumed figures, and the half-cycle paths after TXE_N, which nextpnr times as full-cycle paths, are checked out of context (3.47 to 3.57 ns against 6.25 ns at 80 MHz, seeds 1 to 3, 9be0bd4; 3.37 to 3.40 ns with WR_N on P1, 93da5a6) but not yet in a routed whole design. |
| Occlusion margins | Every held-out row meets both bars, but the visible bar of vertical_reach holds by 0.12 points (4.88%), because pixels beyond or at the eight-row reach, static pixels at the frame edge and outliers take 4.4 points that the threshold hardly moves. The narrowest occluded margin is 2.23 points (opposite_motion, whose pole moves 1.5 pixels relative to the background, below the 1.8125-pixel threshold). Twelve held-out seeds bound the chance of a miss on other seeds only roughly (`runs/occlusion.rst`). |
| Full-size test data path | The full sequence at full size loads frames by backdoor. At full size only the rate run loads a pair over USB (4,096,000 bytes), before the pairs start and without USB stalls; the rest of its clip is placed by backdoor (`runs/rates.rst`). |
| Top-level test gaps | The display and reset sequences run on seed 1 only. The display sequence checks no stall events and, after its pix reset, runs the raster at 64 times its rate, so the frame after the black one is not checked. The reset sequence checks that no underrun occurs but provokes none, and each reset runs once. |
| Trace losses | A stall is recorded only once it lasts longer than STALL_MINIMUM (reset value 32 sys cycles), so a frame pair of the short run recorded at the reset settings loses no event in either view (fc56591), where the pairs recording lost 2,145 events on c4eca2d. Level samples still cost events: the eight samples of a sample cycle hold the queue for eight cycles, and a source that presents two events in consecutive cycles behind them loses the second. The pairs recording of the short run (SAMPLE_INTERVAL 64) loses 7 events (5 descriptor events and 2 REFRESH) and the clip recording (SAMPLE_INTERVAL 128) one. A STALL_END can also be lost when its stall lasts 1 to 25 cycles beyond the minimum and its STALL_START waits behind other entries. The unit counts every loss in LOST_EVENTS, as its chapter specifies (`doc/trace.rst`). |
| Stall event former | `tests/unit/trace_stalls` holds `trace_stalls` to its rules, late STALL_STARTs and stalls merged across a waiting STALL_END included, with a source arbitration of its own written from the chapter (1,167 checks, a53e1a0). At the top level a shared source (speed bridge, USB, display line) stalled beyond STALL_MINIMUM once, a USB transmit stall in the errors recording, so the arbitration inside `flowref_system` is not exercised for late or merged requests (`doc/verification.rst`). |
| Display FRAME_TAG description | Resolved with the display pulse rule of the shared-processor DMA: a pulse starts a frame only when channel 6 waits at a frame boundary, and that frame is the one its FRAME_TAG names. The display chapter now says that a pulse dropped while channel 6 still fetches, such as the first one after a start from RUN, leaves FRAME_TAG naming a frame that is not shown. The display sequence checks that the frame after the second pulse is list T1, named by its tag (5f45e68). |
| Mem reset and the DMA | Fixed in 845543a: a warm restart cuts a burst on the SDRAM bus only at a 64-bit word boundary and runs its remainder after the restart, ahead of the waiting burst, so every word moves once without an error flag and the DMA sees only a delay (`doc/memory.rst`, Warm restart). The reset sequence passes with the mem reset resume check in both views (4acdbf6, a write burst of channel 4 cut in slot 10), and `tests/unit/mem` restarts a 32-word read and write at every slot on seeds 1 to 10 in both views. A restart held longer than the display line buffer lasts still underruns the display, as the display sequence shows, because no burst moves while the restart is held. On seed 1 the restarts of the top-level runs cut a read burst of channel 0 (control sequence) and a write burst of channel 4 (reset sequence), and no display burst. With the shared-processor DMA the mem reset resume check failed again (two descriptors with 4096 actual bytes of 2048), from a completion-row fault of the DMA after the core reset step, fixed in d179f67. It passes in both views on 734a244. |
| SDRAM status after a sys reset | Fixed in 845543a: the synchronizers of SDRAM_STATUS, SDRAM_REFRESH_COUNT and SDRAM_REFRESH_OWED_MAX are cleared by rst_control_n (power-up, button, PLL A lock) instead of rst_sys_n, so an access held through a host sys reset reads SDRAM_STATUS 1 in the first cycle after it (reset sequence, both views, 4acdbf6). The two refresh registers are not read in that cycle by any test. |
| Murphi run time | The lead-ins of the pipeline model take 200 s (channel 4) and 229 s (channel 0) with generation and compilation at a machine load of about 10, against the five-minute limit. To stay within it the pipeline model runs rings on one channel at a time, two queue slots, one core reset a run, and leaves out the ring of three with three one-descriptor frames (`runs/murphi.rst`, chapter DMA engine, Model checking). |
| DMA plan faults from the pipeline model | Three faults of the shared descriptor processor's plan are open: a slot dispatched and stopped before its first burst revives the completion count of the descriptor before it, the chapter's single descriptor word register can be reloaded while its write waits, and a squashed action keeps the last-register bit, so a register access can take 22 cycles against the stated 21. Each has a proposed fix and a test case written down but not yet written (chapter DMA engine, Model checking). By reading, the RTL of the dma branch has the first and the third, not the second; no simulation was run. |
