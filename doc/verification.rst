Verification
============

The bit-exact model is tested against hand-computed values and a small
independent reference. Each RTL unit has a smoke testbench by its designer
and, for the median select, core, DMA, memory system and host bridge, a unit
testbench written from the specification by someone else. The stall event
former, the USB transmit rule and the register time-out also have tests
written from their chapters with only the port lists of the RTL read. The whole system
is tested by a self-checking Verilator testbench that drives
``flowref_system`` through its pins, loads a clip over the USB FIFO and
compares every refined word with the model. Release runs add full-size
frames, line coverage, a netlist run, a four-state run, place and route and
the crossing report. The descriptor protocol of the DMA is model-checked in
Murphi.

Every script exits non-zero on a failed check, a build error, a missing tool
and a run that ends without its result line. Scripts that count checks end
with a line ``N passed, N failed``.

Make targets
------------

.. list-table:: Targets of the Makefile
   :header-rows: 1
   :widths: 16 38 46

   * - Target
     - Runs
     - Part of
   * - lint
     - ``flow/lint.sh``
     - ``make test``
   * - model-tests
     - ``tests/model/run.sh``
     - ``make test``
   * - unit-tests
     - ``tests/unit/run_all.sh``
     - ``make test``
   * - top-tests
     - ``tests/top/run.sh --view both``
     - ``make test``
   * - synth
     - ``flow/synth_top.sh``, then ``flow/crossing_report.py --netlist`` on
       its netlist and ``flow/io_pack.sh`` on its I/O cells
     - ``make test``
   * - crossing-plant
     - ``tests/crossings/plant.sh``
     - ``make test``
   * - mutation
     - ``tests/mutation/run.py``
     - ``make test``
   * - model
     - ``murphi/run.sh``
     - outside CI
   * - occlusion
     - ``tests/cases/occlusion_figures.py``
     - ``make release``
   * - top-full
     - ``tests/top/run.sh --view both --full-size``
     - ``make release``
   * - ooc
     - ``flow/ooc_units.sh``
     - ``make release``
   * - pnr
     - ``flow/pnr_seeds.sh`` on seeds 3, 1, 2 and 4, seed 3 committed
     - ``make release``
   * - bitstream
     - ``flow/pack_bitstream.sh`` on the seed that pnr names
     - ``make release``
   * - coverage
     - ``tests/top/coverage.sh``
     - ``make release``
   * - netlist-smoke
     - ``tests/netlist/run.sh``
     - ``make release``
   * - four-state
     - ``tests/four_state/run.sh``
     - ``make release``
   * - crossings
     - ``flow/crossing_report.py`` on the seed that pnr names
     - ``make release``
   * - crossing-plant-routed
     - ``tests/crossings/plant.sh --routed 3``
     - ``make release``

Builds go to ``build/`` (``BUILD`` in the Makefile). Several unit scripts
write to fixed folders under ``build/``, so two runs of one script must not
share a working tree.

Model tests
-----------

``tests/model/run.sh`` builds the model library with ``make -C model``,
builds the tests against it and runs them. The tests use only the library
interface. Expected values are worked out by hand in the test or computed by
``tests/model/reference.cpp``, which is written from the arithmetic of the
specification and shares no code with the model. The reference median sorts
the candidates by value instead of running the network, which is valid
because equal keys carry equal values.

.. list-table:: Model test groups
   :header-rows: 1
   :widths: 28 72

   * - Group
     - Checked
   * - Eight-row limit
     - v = +8.0 and -8.0 pass, +8.0625 and -8.0625 fail with any threshold.
       The zero-weight row beyond the limit holds a vector that would fail.
   * - Frame edges
     - Targets on the last column and row with a zero fraction pass, one
       sixteenth further fails, and so do targets left of column 0 and above
       row 0.
   * - Single tap
     - A target on a pixel reads only that pixel. The three zero-weight
       neighbours hold large vectors.
   * - Interpolation rounding
     - Two taps at ax = 8 give +5.5 and -5.5, which round to +6 and -5. A
       four-tap case (ax 3, ay 5) gives -19 and 27, and -18 after one input
       changes by one.
   * - Threshold boundary
     - A distance equal to THRESHOLD passes and one above fails. Bits 1:0 of
       the input words are ignored.
   * - Check against reference
     - 14,782 vectors on 40 random fields, of which 7,079 pass.
   * - Candidate weight
     - Hand-computed weights for every spatial weight, color distances 3,
       441 and 765, guide bits 31:24 ignored, FAIL_FACTOR 0, 1, 7 and 15 and
       candidates outside the frame, and 20,000 random candidates against
       the reference.
   * - Sort network
     - Equal keys keep their lanes, a descending input ends ascending with
       its payload, tie patterns and 3,000 random sets match the reference
       network lane for lane, and 0x7FFF and 0x0000 sort below the padding.
   * - Weighted median
     - All weights zero returns the center, the half-sum rule at exactly
       half, one nonzero weight at each of the 25 positions, a zero-weight
       candidate below the rest, and 20,000 random sets against the
       reference.
   * - Refine
     - Twelve random clips against the reference, out-of-frame candidates,
       bit 1 carrying the center's check result, and a field in which every
       check fails passed through with FAIL_FACTOR 0.
   * - Settings and frame files
     - Defaults, comments, missing range entries and every error of the
       settings file, little-endian frames and a file of the wrong size.

The occlusion figures of the model on the synthetic scenes are produced by
``tests/cases/occlusion_figures.py``, described in the chapter Synthetic
scenes. It runs every scene on twelve held-out seeds and fails when any
scene, direction and seed flags fewer than 90% of the occluded pixels or 5%
or more of the visible ones, unless ``tests/known_misses.txt`` lists that row
with its cause.

Unit testbenches
----------------

``tests/unit/run_all.sh [unit...]`` runs each ``tests/unit/<unit>/run.sh``,
writes its log to ``build/tests/unit-<unit>.log`` and counts a unit as passed
only when the script exits with 0 and its log holds a line ``N passed, 0
failed`` or, for core_smoke, mem_smoke, host_smoke and sys_smoke, which
report by exit status, their ``PASS`` line. The testbenches and what each
leaves out are given in the unit chapters.

.. list-table:: Unit testbenches
   :header-rows: 1
   :widths: 16 50 34

   * - Unit
     - Checked
     - Not covered
   * - median
     - ``median_select`` against the model's weighted median with 30%
       stalls, 100,000 random sets and the exact half-sum and zero-total
       cases
     - the select inside the core
   * - carry_map
     - ``flow/ecp5_carry_map.v`` proved equal to the yosys ``$alu`` on 504
       cells (widths 5 to 24, 28, 32 and 33, both carry-in and inversion
       values, signed and unsigned operands narrower and wider than the sum)
       with each open chain-head carry in as a free input. Cells of four
       bits or less, or with a signal carry in or inversion, stay unmapped.
       ``flow/carry_trim.py`` held to its rule on 18 small netlists. Five
       small designs taken through synthesis and the trim, proved equal to
       their RTL, and packed with no feed slice beyond those a signal carry
       in or a carry out read by logic needs. ``PLANT=init`` and
       ``PLANT=trim`` must fail.
     - mixed-signedness adders (yosys makes none), chains longer than a
       row, whole-design netlists (see the netlist smoke test)
   * - color_distance
     - ``cell_color_distance`` in both views against the testbench's own
       reference: every pair of one channel at six corner settings of the
       others, 1,048,576 random inputs and the corners (2,228,356 vectors a
       view). SAT proofs over all 2^48 inputs of the ASIC view, the FPGA
       view with the yosys CCU2C model and its netlist after synthesis and
       the carry trim, with every open carry in free. ``PLANT=init``,
       ``PLANT=swap`` and ``PLANT=asic_swap`` must fail.
     - unknown values (Verilator is two-state)
   * - median_smoke
     - 200,000 windows against the model at ENABLE_COPIES 1 and 6, fixed
       latency of 13 advances
     - stalls
   * - core
     - ``refine_core`` in both views on random fields and the generator
       scenes at 64x24, bit-exact against the model, one step per cycle when
       not stalled, register reset values, refused accesses, core resets in
       mid-frame, and the register reads, cycle counts and outputs of the two
       views compared
     - full-size frames, the stream crossings and core control
   * - core_smoke
     - ``refine_core`` in both views on short frames, outputs against the
       model and the two views compared
     - resets, register errors
   * - dma
     - ``dma_engine`` in both views on seeds 1 to 10 against a memory
       responder with random latency and error injection: linear lists,
       channel 7 in both directions, rings, self-loops, pushed descriptors,
       descriptor and memory errors, burst credits under a stalled consumer,
       core resets in mid-frame and of stopped channels, a first-cycle access
       after a reset, completion rows of reused slots, and the cases of the
       review findings R21 to R29 and R33, withdrawn register requests,
       eight channels with a register access in one cycle and the Murphi
       pipeline model's counterexamples (chapter DMA engine, Verification).
       Monitors check the register answer bounds, one DMA trace event a
       cycle and every descriptor word written. ``--plants`` runs 11 faults
       planted in the testbench and 16 in copies of the RTL, placed by
       reading it.
     - the real arbiter and SDRAM, the real display, a recording of the
       trace unit
   * - dma_smoke
     - the three Murphi counterexample cases (lead-in ring on channel 7, a
       rewind onto a descriptor being released, a self-loop on channel 7)
       with an in-order responder. ``--plant`` corrupts one expected stream.
     - errors and core resets
   * - mem
     - ``mem_system`` against the SDRAM model of the top-level testbench
       with its timing checks: initialization, random traffic, a warm
       restart in mid-traffic, drain, the whole memory, efficiency and
       refresh
     - sys resets
   * - mem_smoke
     - random traffic on eight ports, a 64-cycle restart and a 40 us restart
       hold in mid-traffic, stream efficiency and registers, against a
       pin-level responder
     - the SDRAM model of the top level
   * - host
     - ``host_bridge`` and ``register_interconnect`` with the USB device
       model and host driver of the top level: register packets, refused
       and unmapped accesses, a silent slave, unknown opcodes, streams,
       streams toward the host with TXE_N high on every other edge and on
       independent edges, and usb and sys resets inside packets
     - the real DMA channel 7
   * - register_bus
     - ``register_interconnect`` with the real DMA, display and trace
       register ports. Each access is held from its block, by a sys reset
       or by withholding cfg_valid, until 48 cycles before to 3 cycles after
       the time-out: an error response must leave no effect, an answer after
       cfg_valid fell must be reported, the DMA must answer within its
       latency bound, and no block may raise cfg_done outside its request.
       ``--plants`` runs three planted faults.
     - the system, SDRAM and core ports
   * - host_smoke
     - ``async_fifo`` and ``sync_fifo`` with random resets of either side on
       seven clock pairs, and the bridge against a device model with
       single-edge refusals and a transmit rate of a byte per clock.
       ``plants.sh`` runs three planted faults.
     - the real register slaves
   * - sys_smoke
     - reset control, system registers, core control and the core stream
       crossings with a core stand-in: refused accesses while stopped, a stop
       during an access, a step of exactly N cycles, core resets with
       ``core_in_reset`` around them, an access in the first cycle after a
       reset, holds, the mem restart level, the other pulses and loss of
       lock. The core control trace events of ``core_events`` are checked
       for the step, a core reset after it and a core reset while running.
       A second testbench checks the PLL simulation model.
     - the real core
   * - display_smoke
     - ``display_unit`` in both views against a channel 6 model and a raster
       monitor: every pixel against the model's color coding, underrun,
       ENABLE, sys and pix resets. ``plants.sh`` runs eight planted faults.
     - the real channel 6
   * - trace_smoke
     - ``trace_unit`` in the FPGA view with a 32-bit timestamp and the ASIC
       view with a 16-bit one against a cycle model of the recording rules,
       nine cases. ``--plants`` runs five planted faults.
     - the event sources of the system
   * - trace_stalls
     - ``trace_stalls`` against a reference former in every cycle, alone
       with stall_served from the testbench and joined to ``trace_unit``
       with the source arbitration of the chapter Trace buffer: boundary
       lengths, late and merged requests, saturation, resets, ARM, lost
       events, wrap markers and random recordings, 16 cases and 1,167
       checks. ``--plants`` runs three planted faults.
     - CROSSINGS other than 12, a 32-bit timestamp, the arbitration inside
       ``flowref_system``
   * - usb_transmit
     - ``usb_fifo_port`` against a device model of the synchronous FIFO:
       every byte once and in order under 16 refusal, gap and read patterns
       on three seeds, a byte per clock with TXE_N low, 318 checks.
       ``--plants`` feeds TXE_N through a rising-edge register.
     - usb resets and flush, the ASIC view
   * - register_timeout
     - ``register_interconnect`` with scripted blocks answering in cycles 1
       to 4098, never, and 4099 to 4101, each request followed at once by
       another: response cycle and data, the cfg_valid window, and no effect
       under an error response, 2,743 checks. ``--plants`` makes the
       interconnect deaf once cfg_valid falls.
     - a reset during a request, the real blocks

Top-level testbench
-------------------

The testbench in ``tests/top`` is C++ around the Verilated ``flowref_system``.
It has no PLL and drives the five clocks as independent sources (mem 125 MHz,
sys 62.5 MHz, core 50 MHz, pix 71 MHz, usb 60 MHz), each with a random start
phase. With ``--drift PPM`` each clock has its own frequency error, which
moves by 0.5 ppm every 1024 of its cycles toward a target drawn within plus or
minus PPM. The PLL lock inputs rise at 1 us and ``button_reset_n`` at 2 us.
Flops start from random values seeded by ``--seed``, and the build keeps
initial edges so that a reset held from time zero reaches the gated flops of
the ASIC view.

SDRAM model
~~~~~~~~~~~

The model is two x16 512 Mbit devices side by side, seen as one 32-bit device
with four byte masks, acting on every rising edge of clk_mem. A byte address
maps to row (bits 26:14), bank (13:12) and column (11:2). Unwritten locations
read as a hash of their address. A READ seen at edge n returns word i for the
FPGA to capture on edge n + 4 + i, which is the fifth edge after the edge that
launched it, and the bus carries a changing pattern between words, so a
capture one edge early or late fails. Every violation below fails the test.

.. list-table:: SDRAM model checks
   :header-rows: 1
   :widths: 35 65

   * - Rule
     - Limit in clk_mem cycles
   * - tRCD, tRP, tRAS, tRC, tRFC
     - 3, 3, 6, 9, 9
   * - tWR, last written word to PRECHARGE
     - 2
   * - tMRD, LOAD MODE REGISTER to any command
     - 2
   * - refresh
     - at most eight intervals of 7.8125 us owed, from the end of
       initialization
   * - power-up
     - only NOP or inhibit during the first 100 us, then PRECHARGE ALL, two
       AUTO REFRESH and LOAD MODE REGISTER before the first ACTIVE
   * - mode register
     - CAS latency 3, sequential bursts, reserved bits and BA zero
   * - bank state
     - no ACTIVE to an open bank, no READ or WRITE to an idle one, all banks
       idle for AUTO REFRESH and LOAD MODE REGISTER
   * - data bus
     - write data on every unmasked byte, no FPGA drive in the cycle a read
       word arrives or the cycle after it

Auto precharge, interleaved bursts and CKE low after initialization are
reported as errors because the model does not implement them. tRRD is not
checked. ``tests/top/model_checks.cpp`` tests the model itself (39 checks).

USB device model and host driver
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The device model follows the synchronous FIFO mode on the rising edge of
clk_usb. D carries random data whenever the device does not drive it. With
``--stall SHARE`` it raises RXF_N and TXE_N in runs of up to 40 edges for
about that share of the time. A testbench can instead raise TXE_N on every
other edge or on independent edges with a given share. The FPGA driving D while OE_N is low, WR_N low
without D driven and a read with nothing queued are errors. The host driver
sends one packet at a time and checks every reply byte against the USB packet
protocol.

Display monitor
~~~~~~~~~~~~~~~

The monitor samples DE, HSYNC, VSYNC and RGB on every rising edge of clk_pix
and counts lines and columns at the pins, so the three-cycle pipeline of the
display needs no correction. It locks on the first falling edge of VSYNC as
line 803, column 0, and from then on every sample must match the raster of
the chapter Display: DE high exactly for columns 0 to 1279 of lines 0 to 799,
HSYNC high for columns 1328 to 1359, VSYNC low for lines 803 to 808, and RGB
zero wherever DE is low. It stays locked through every later reset except a
pix reset, before which the sequence unlocks it. It can capture the active
pixels of a band of display lines and count the lit pixels of a stretch.

A frame at 71 MHz costs about as much simulation as the rest of the control
sequence, so the testbench runs clk_pix 64 times faster while the display is
disabled and the monitor waits for line 770. Every other clock keeps its rate.
While the display is disabled the pix side only runs its raster, and a line
still lasts about 20 sys cycles at that rate, so every level that crosses to
sys is seen. The band is shown and checked at 71 MHz.

Testbench files
~~~~~~~~~~~~~~~

The harness is shared by every sequence. ``bench.cpp`` holds the options,
the clocks, the board resets and the pin-level models around the Verilated
``flowref_system``, and ``registers.hpp`` the register map.
``sequence.cpp`` holds the class ``Sequence`` with the steps that sequences
share: board reset and identification, SDRAM initialization, the clip and
its loading, the descriptor lists, core setup, resets of the datapath before
a new pair, the checks of a finished pair, trace readout and the display
band. Each sequence is one file in ``tests/top/sequences`` with a class
derived from ``Sequence`` and a ``RegisterSequence`` object that names it.
``tests/top/sources.sh`` lists the C++ sources, so ``run.sh``,
``coverage.sh`` and ``tests/netlist/run.sh`` build every file in that folder.
A sequence that watches the pins cycle by cycle sets the bench's
``pix_watcher`` (called after every rising edge of clk_pix with the video
pins) or ``sys_watcher`` (after every rising edge of clk_sys), and reaches
state that no pin shows through ``root()``, the Verilated model.

.. list-table:: Sequences
   :header-rows: 1
   :widths: 14 86

   * - Sequence
     - Content
   * - full
     - clip load and frame pairs under two trace recordings, every output
       against the model (section Sequence below)
   * - control
     - core run, step and resets in mid-traffic, channel 7 errors, the
       display and a sys reset, one pair at a time (section Control
       sequence)
   * - display
     - core control events, channel 6 entering a display list from a
       latched frame tag, an underrun, a held pix reset and the first VSYNC
       after it, the trace wrap marker and the rise of trace_trigger (section
       Display sequence)
   * - resets
     - each reset alone, the core clock stop and step, in mid-traffic with
       the display running, and the first cycle after each (section Reset
       sequence)
   * - dma_stop
     - channel 7 stopped while a dispatched descriptor waits for room for
       its first burst, then restarted (section DMA stop sequence)
   * - standin
     - identification, a stream loop and SDRAM bring-up against
       ``tests/top/standin/flowref_system.sv``
   * - rates
     - the last three pairs of a 24-pair clip back to back at 640x400 while
       the display runs, with the time per pair and the SDRAM load (section
       Rates sequence), full-size runs only

A sequence is added as follows.

1. Create ``tests/top/sequences/NAME.cpp`` with a class derived from
   ``Sequence`` that implements ``body()``. ``body()`` usually begins with
   ``prepare_clip()`` and ``start_up()`` and puts its checks in
   ``tally::run`` blocks whose names are unique within the sequence. NAME
   uses lower-case letters, digits and underscores.
2. Register it with a file-scope ``RegisterSequence`` object that gives
   NAME, the results keys that both views must hold and agree on (at least
   one for a sequence with a short or full-size run), and one options
   string per kind of run: ``short`` (``run.sh``, part of CI),
   ``full-size`` (``run.sh --full-size``), ``coverage`` (an extra run of
   ``coverage.sh``, which also runs every short run) and ``standin``. A
   sequence runs only in the kinds it names.
3. Write its results with ``results_.add`` and list its known misses in
   ``tests/known_misses.txt`` as ``top-NAME-`` followed by the check name
   with spaces as hyphens.
4. Describe it in this chapter with its checks and what it leaves out.

No other file changes. ``system_test --list KIND`` prints one line per
registered sequence with a run of that kind (name, compared keys, options),
and the scripts run exactly those lines. ``tests/top/known_misses.py``
settles the log of one run against ``tests/known_misses.txt`` for both
scripts.

Sequence
~~~~~~~~

The clip is made from ``--seed``: a textured background and a square object,
each with its own motion per pair, with noise of plus or minus 3/16 pixel and
1% outliers. Pair 1 moves the background by exactly +8.0 rows and the object
by -8.125 rows, without noise on the exact value, so the eight-row limit is
exercised in RTL. ``--scene DIR`` replaces pair 0 with generator frames.

1. SYS_ID, SYS_VERSION and SYS_SCRATCH are read and written, an unmapped read
   must end with status 1 and opcode 0x5A must be refused.
2. The SDRAM model must see initialization complete within 200 us.
3. The guides are loaded through pushed descriptors of channel 7 and
   stream-out packets. PUSH_STATUS must show no error and PUSH_ACTUAL the full
   length. The flow fields follow through a list of one descriptor per field
   on channel 7, fed by one stream-out packet, and every descriptor of the
   list must show DONE, its full length and OWNED clear. The clip load runs
   under the first trace recording below.
4. Descriptor lists for channels 0 to 5 are loaded the same way, one
   descriptor per band of ``--band-rows`` rows, ending on an unowned spare.
5. CORE_RUN is set, CORE_ID read, WIDTH, HEIGHT, THRESHOLD, FAIL_FACTOR and
   range entries 0 to 765 written and read back, and ENABLE set.
6. The second trace recording is armed, then channels 4 and 5, then 0 to 3
   are started. Until both output lists are
   complete the descriptors are read through the backdoor between register
   polls. A descriptor without OWNED must show DONE with its pair complete on
   both outputs, and no descriptor may show ERROR.
7. FRAME_COUNT must equal the number of pairs and FRAME_CYCLES must be at
   least (H + 11) * W. The core and DMA registers are recorded.
8. Every descriptor must read back with its fields unchanged, actual bytes
   equal to the length, DONE set and OWNED clear.
9. Both refined fields of every pair are compared bit for bit with
   ``refine()`` of the model through the backdoor and, for frames up to
   64 KB, through stream-in packets of channel 7.

``--results FILE`` writes one ``key value`` line per recorded register read,
FRAME_CYCLES, a checksum of all refined words, the entry count, status and a
checksum of every entry of each trace recording, and the simulated time. The
control sequence writes its own file with a checksum of the displayed band.
``tests/top/compare_views.py`` fails on any difference between the two views
other than the view name, on an unparsed line and on a file without one of
the keys named by ``--require KEY`` (repeatable, ``output_checksum`` when
none is given). ``run.sh`` requires the keys that each sequence registers:
``output_checksum``, ``trace_clip_checksum`` and ``trace_pairs_checksum`` of
the full sequence and ``display_checksum``, ``trace_errors_checksum`` and
``trace_default_checksum`` of the control sequence and
``dma_stop_checksum`` and ``trace_stop_checksum`` of the DMA stop sequence.
``tests/top/mem_bringup.cpp`` runs ``mem_system`` alone against the SDRAM
model first.

.. list-table:: Commands
   :header-rows: 1
   :widths: 45 55

   * - Command
     - Runs
   * - ``tests/top/run.sh``
     - SDRAM model checks, trace record checks, memory bring-up, the short
       test in the FPGA view (64x24, two pairs, 8-row bands, seed 1, 20% USB
       stalls, 100 ppm drift), the control and reset sequences on one
       pair of the same size, the display sequence on two pairs and the DMA
       stop sequence
   * - ``tests/top/run.sh --view both``
     - the same in both views, then the view comparison
   * - ``tests/top/run.sh --full-size``
     - 640x400, two pairs, whole-frame descriptors, clip and lists written
       through the backdoor, then the rates sequence
   * - ``tests/top/run.sh --standin``
     - the sequence against ``tests/top/standin/flowref_system.sv``, a small
       stand-in that checks the testbench itself
   * - ``tests/top/run.sh --build DIR``
     - any of the above with its builds and logs in DIR instead of
       ``build/tests``, so that two working trees can run it at once
   * - ``tests/top/run.sh --display-lines 800``
     - the control sequence with the whole active frame compared instead of
       the 400-line band (any count from 2 to 800)

Trace readout
~~~~~~~~~~~~~

The full sequence makes two trace recordings, reads each back through the
trace registers once it has ended and checks it against the traffic the
testbench drove and the refreshes the SDRAM model saw. A recording is read by
writing READ_INDEX with 0 and reading READ_DATA0, READ_DATA1 and READ_DATA2
for ENTRY_COUNT entries, 128 entries to a batch of read packets sent back to
back with the USB stalls turned off. READ_INDEX must then read ENTRY_COUNT
modulo 4,096. The ARM write is sent as raw bytes, and the sys edges at which
its last byte is taken and its reply arrives bound the cycle before timestamp 0.

.. list-table:: Trace recordings of the full sequence
   :header-rows: 1
   :widths: 12 44 44

   * - Recording
     - Settings
     - Traffic
   * - clip
     - MATCH_ENABLE clear, PRETRIGGER_DEPTH 512, SAMPLE_INTERVAL 128,
       TRIGGER_HOLD 200, armed before the clip load
     - guides through pushed descriptors, two FORCE writes, then the flow
       fields through the channel 7 list
   * - pairs
     - TRIGGER_CODE 0x0102 (DISPATCH of channel 1), TRIGGER_MASK 0xFFFF,
       PRETRIGGER_DEPTH 2048, SAMPLE_INTERVAL 64, TRIGGER_HOLD 0, ARM with
       MATCH_ENABLE just before the channels start
     - the frame pairs, then idle until the recording ends

.. list-table:: Trace checks
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Expected
   * - trace clip recording
     - configuration registers read back, a write of PRETRIGGER_DEPTH while
       ARMED refused and the register unchanged, TRACE_STATUS 0x0E after the
       hold, ENTRY_COUNT 4,096, TRIGGER_INDEX 512, exactly two host trigger
       entries with the first at index 512, trace_trigger high for exactly
       200 sys cycles with one rising edge, and the last entry later than the
       end of the channel 7 list
   * - trace pairs recording
     - TRACE_STATUS 0x16, TRIGGER_INDEX below 2,048 and ENTRY_COUNT equal to
       TRIGGER_INDEX + 2,048, the trigger entry the first entry of source 1
       and code 0x02, trace_trigger high from the end of the recording, then
       after CLEAR TRACE_STATUS 0x06, trace_trigger low and ENTRY_COUNT kept
   * - trace order
     - every source and code pair one of the trace chapter, DMA_ERROR
       payloads below 16, level payloads below 2^16, host trigger payloads
       zero, timestamps never decreasing
   * - trace dma events
     - per channel and code, the payloads in list order (descriptor address
       bits 26:3, for COMPLETE the length bits 26:3), every descriptor of a
       list that ran inside the window present, and each descriptor's
       DESCRIPTOR_FETCH, DISPATCH, COMPLETE and WRITE_BACK in that order. The
       clip recording must hold the four events of each descriptor of the
       channel 7 list and nothing from the pushed descriptors or channels 0
       to 6, and the pairs recording nothing from channels 6 and 7.
   * - trace stalls
     - per crossing, STALL_START and STALL_END alternate, STALL_START carries
       STALL_MINIMUM (read at configuration, exactly on crossings 0 to 5 and
       at least elsewhere), STALL_END carries more than STALL_MINIMUM, both
       give the same first cycle as timestamp minus payload (an end at
       0xFF_FFFF at least that far from it), and the first STALL_END of a
       recording from ARM without its start carries more than its own
       timestamp plus STALL_MINIMUM
   * - trace refresh
     - REFRESH entries (source 14, code 0x30) matched in order to the AUTO
       REFRESH commands of the SDRAM model with one common offset, each at
       most 16 sys cycles after the command, every command well inside the
       window recorded, and payloads from 1 to 8
   * - trace levels
     - at every multiple of SAMPLE_INTERVAL inside the window the eight level
       inputs in input order, no sample elsewhere, a FIFO half that the
       channel does not have at zero, each half at most 64 words, channels
       that carried no traffic at zero in every sample, and every channel that
       did (0 to 5 in the pairs, 7 in the clip load) above zero in at least
       one
   * - trace lost events
     - the events that the other checks find missing at most LOST_EVENTS

A recording can lose events, as the trace chapter allows, so the checks
count the fewest lost events that explain the record: one per descriptor
event skipped in list order or missing from a list inside the window, one per
repeated STALL_START or STALL_END, two per STALL_END whose first cycle lies at
least the payload of its STALL_START plus two cycles after that of the start
(room for a lost end and a lost start), one per missing level sample and one
per missing refresh. A first cycle that moves by less is a fault in any case.
The checks fail on any gap when LOST_EVENTS is zero, and trace lost events
fails when the count exceeds LOST_EVENTS. REFRESH entries are matched in
order, and a model refresh that is too early for the next entry is taken as
lost. The order of COMPLETE against the other codes of a descriptor is checked only
without losses, because the lengths of one list are equal and do not place a
completion by themselves.

The trace chapter leaves the following free, and the testbench takes them as
stated. A refresh reaches the unit a few sys cycles after it is issued, and
the testbench allows 16. A refresh that the model saw before the reply of the
ARM write or within 16 sys cycles of the last entry need not be recorded. The
owed count of a REFRESH payload is read as including the refresh issued, as
SDRAM_REFRESH_OWED_MAX of the memory chapter counts it. The ARM cycle is known
only between the two sys edges above, so refresh timestamps are compared with
that margin. That a channel with traffic shows a level above zero in some
sample is the testbench's own expectation, not a rule of the chapter.

The record checks live in ``tests/top/trace_checks.hpp``.
``tests/top/trace_checks_test.cpp`` runs them on a synthetic recording from
ARM, built by the rules of the trace chapter with level samples, a stall, two
descriptors and refreshes around both ends of the window, and on 21 changed
copies of it. Each copy has its own expected number of faults and of lost
events (42 checks).

.. list-table:: Trace recordings on commit fd85a39, seed 1, both views
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - clip
     - pairs
   * - TRACE_STATUS after the recording
     - 0x0E
     - 0x16
   * - ENTRY_COUNT and TRIGGER_INDEX
     - 4,096 and 512
     - 2,173 and 125
   * - LOST_EVENTS
     - 0
     - 2,119
   * - timestamp of the last entry
     - 81,920
     - 3,264
   * - descriptor events
     - 16 (channel 7 list)
     - 52
   * - STALL_START entries of crossings 0 to 3
     - none
     - 335, 216, 128 and 95
   * - level samples
     - 4,078
     - 411
   * - REFRESH entries, and model refreshes inside the window
     - 0 and 133
     - 0 and 1
   * - fewest lost events that explain the record
     - 133
     - 977

On that commit the trace checks pass in both views except trace refresh and
trace lost events, which are listed as known misses. Source 14 is not
connected, so no REFRESH entry is recorded, and the 133 refreshes missing
from the clip recording exceed its LOST_EVENTS of 0. The views agree on the
71 entries of the full results file, trace checksums included.

The two readouts and the wait for the end of each recording lengthen the
full sequence from 3.1 ms to 9.0 ms of simulated time. Run back to back on
a shared machine, the full sequence took 36.7 s in the FPGA view and 33.6 s
in the ASIC view, against 12.8 s in each on the RTL of commit 70ac171 before
the trace checks, and ``tests/top/run.sh --view both`` took 5 min 18 s
against 4 min 22 s.

Each trace check was seen to fail on a copy of the design with one change,
built in the FPGA view on the RTL of commit fd85a39 and run on the full
sequence alone, and the view comparison on changed results files.

.. list-table:: Planted faults of the trace checks
   :header-rows: 1
   :widths: 45 55

   * - Change
     - Result
   * - DMA event payloads plus one in ``flowref_system``
     - trace dma events fails, 20 faults in the clip recording and 52 in
       the pairs recording
   * - DMA event codes with bit 3 set in ``flowref_system``
     - trace order fails on the 16 channel 7 entries of the clip recording,
       trace dma events fails, and the pairs recording never triggers
   * - stall length counter started at 2 instead of 1
     - trace stalls fails, 455 lengths one cycle long in the pairs recording
   * - level inputs rotated by one channel
     - trace levels fails, idle channels moving and halves outside their
       FIFO (639 and 71 faults)
   * - post-trigger count of ``trace_unit`` one short
     - trace clip recording fails (TRIGGER_INDEX and the host trigger entry
       at 513) and trace pairs recording fails (ENTRY_COUNT 2,172 of 2,173)
   * - TRIGGER_HOLD loaded one high
     - trace clip recording fails (201 cycles high) and trace pairs
       recording fails (the output drops after one cycle)
   * - LOST_EVENTS blind to sources 8 to 15
     - trace lost events fails in both recordings
   * - trace_clip_checksum of one view changed, or trace_pairs_checksum
       missing from both
     - ``compare_views.py`` exits 1
   * - DMA event payloads plus one, control sequence
     - trace dma errors fails, every event of the failing descriptors
       outside them (10 faults)
   * - missing level samples not counted in ``trace_checks.hpp``
     - the synthetic sample missing and sample off the interval cases fail

Trace refresh fails on the design itself, because source 14 is not
connected, and the synthetic cases show it passing on refreshes presented
as the chapter describes and failing on a missing, a late and a zero-owed
refresh.

The full sequence was also run in the FPGA view on seeds 2 and 3, where the
same two checks fail. On seed 3 the clip recording loses one channel 7
event that is presented in the cycle after another while level samples are
queued ahead of it (LOST_EVENTS 1), so trace refresh counts its 134 missing
refreshes against LOST_EVENTS instead of failing, and trace lost events
fails on them.

With trace dma errors the control sequence passes 554 checks in each view,
and the views agree on the 14 entries of its results file, the checksum of
that recording included. ``tests/top/run.sh --view both`` passes 1,963 checks
with the two misses listed and took 5 min 20 s.

Each failing list descriptor of the control sequence raised DESCRIPTOR_FETCH,
COMPLETE with 0 actual bytes, WRITE_BACK and DMA_ERROR, in that order, and no
DISPATCH. The chapters do not say whether a descriptor without bursts raises
COMPLETE or DISPATCH, so the trace dma errors check accepts either.

The trace checks of the full and control sequences leave out
DISPLAY_UNDERRUN, the core control events of source 15, the wrap marker and
the cycle at which trace_trigger rises, which the display sequence checks.
Stalls of the
speed bridge, USB and display line crossings are held to the same rules as
those of the core, but no recording is made to provoke them. On commit
9d72fa3 only one of them stalled beyond STALL_MINIMUM in a checked
recording, a USB transmit stall of 42 cycles in the errors recording. The
rules of ``trace_stalls`` for shared sources (a late STALL_START, two stalls
merged across a waiting STALL_END) are therefore not exercised at the top
level. The unit testbench ``tests/unit/trace_stalls`` exercises them with an
arbitration of its own written from the chapter Trace buffer.
The full-size run pokes the flow fields through the backdoor, so its clip
recording holds no channel 7 list and too few entries to wrap the ring or to
fill the pre-trigger depth. There the clip recording is checked for the done
and triggered status bits, a wrap bit that agrees with ENTRY_COUNT, a trigger
index no deeper than PRETRIGGER_DEPTH and the host trigger entry at that
index. Its pairs recording ends before the core delivers its first output
rows, so the level inputs of channels 4 and 5 are not required to move
there. With these two rules the full-size run passes 1,795 checks in both
views (commit 24b21b0, RTL of 16b95a3). Without them it failed five checks per
view on the clip recording and the level inputs of channels 4 and 5.

With STALL_MINIMUM at its reset value (commit fc56591, ``make -j4 test``) the
short run passes 2,029 checks in both views with no listed miss, and the
views agree on 71 and 17 entries. The pair recorded at the reset settings in
the control sequence holds 142 entries (72 descriptor events, 14 REFRESH and
56 stall entries) with LOST_EVENTS 0, and the errors recording now also has
LOST_EVENTS 0, so ``top-control-trace-dma-errors`` left the list of known
misses. The lost events of every recording before and after the change are
tabled in the trace chapter (Verification). With ``stall_minimum`` of
``trace_stalls`` tied to 0 in a copy of the design (FPGA view), trace default
recording failed with LOST_EVENTS 2,895 and 3,225 faults, and trace stalls
failed in the full sequence. The stall rules applied to the errors recording
as well (commit 9d72fa3) raise the count to 2,031 checks, and with the same
plant they failed on its 213 stalls of the USB transmit crossing.
``tests/top/run.sh --view both`` took 5 min 56 s on 9d72fa3 and 5 min 36 s
on c4eca2d, both on a shared machine.

Control sequence
~~~~~~~~~~~~~~~~

``--sequence control`` loads the clip and programs the core as steps 1 to 5
above, on one pair, and then runs the checks in the table in this order. Every
pair after the first is prepared by a sys reset, a core reset, the core
registers and ENABLE written again, fresh lists and output buffers filled with
0xDEADBEEF. A pair is complete when the last descriptors of channels 4 and 5
show DONE. It then passes when every descriptor of channels 0 to 5 shows DONE,
its full length and OWNED clear, and both refined fields match the model bit
for bit. "Mid-traffic" means after the first descriptor of channel 4 has been
written back.

.. list-table:: Checks of the control sequence
   :header-rows: 1
   :widths: 20 40 40

   * - Check
     - Action
     - Expected
   * - run stop
     - CORE_RUN cleared mid-traffic
     - CORE_STATUS reads 0, core reads of CORE_ID and CORE_STATUS end with
       status 1 and zero data, the cycle counter flop holds for 30 us
   * - step
     - CORE_STEP written with 0, 2^24 and 1000 while stopped, then CORE_RUN
       set and CORE_STEP written with 10
     - 0 and 2^24 refused, 1000 accepted, CORE_STATUS bit 0 clear during the
       step, the counter flop advanced by exactly 1000, CORE_STATUS 1 after
       the run, CORE_ID served, CYCLE_COUNTER at least the stepped value,
       the step of 10 refused
   * - run stop pairs
     - the interrupted pair runs on
     - complete pair, FRAME_COUNT 1
   * - core reset
     - RESET_HOLD bit 2 mid-traffic for 1 ms, then cleared in the same batch
       of bytes as 40 core reads of CORE_ID, then RESET_PULSE bit 2 sent the
       same way
     - CORE_STATUS bit 2 and RESET_STATUS bit 2 set during the hold, a core
       read refused, in each batch the refused reads (status 1, zero data)
       all ahead of the served ones (CORE_ID) and at least one served, at
       least one refused after the pulse, WIDTH 640, the first descriptor of
       every channel still owned, then after the registers and ENABLE are
       written a complete pair and FRAME_COUNT 1
   * - mem reset
     - RESET_HOLD bit 0 mid-traffic for 50 us, then cleared
     - SDRAM_STATUS bit 1 set, at least five refreshes during the hold, no
       SDRAM model error, SDRAM_STATUS 1 after the release, every
       descriptor untouched, DONE or ended by code 4, a channel halted with
       code 4 exactly when one of its descriptors ended by code 4,
       SDRAM_ERROR_TOKENS not zero exactly when some descriptor did, guides
       and input fields unchanged in SDRAM
   * - mem reset clean pairs
     - a new pair after the mem reset, run under a trace recording armed
       with every trace register at its reset value
     - complete pair
   * - trace default recording
     - CLEAR after that pair, then the recording read back
     - the trace registers at their reset values before ARM (STALL_MINIMUM
       32), TRACE_STATUS 0, LOST_EVENTS 0, the checks trace order, trace dma
       events (lists of channels 0 to 5 whole), trace stalls and trace
       refresh without a fault or a missing event
   * - output stop clean pairs
     - RUN of channel 5 cleared mid-traffic, 100 us wait, then a new pair
     - channel 5 not BUSY, then a complete pair
   * - pix reset
     - RESET_PULSE bit 3 mid-traffic
     - RESET_STATUS bit 3 clears
   * - usb reset
     - RESET_PULSE bit 4 sent as a raw packet after the second channel 4
       write-back, 3 us wait, receive buffer purged
     - every byte taken by the FPGA, SYS_ID read with status 0, RESET_STATUS
       bit 4 clear, SYS_SCRATCH written and read back
   * - pix and usb reset pairs
     - the pair of the two resets runs on
     - complete pair
   * - push error
     - pushed read descriptors on channel 7 with length 0, and with an
       address 4 bytes off the frame and length 64
     - PUSH_STATUS 0x22 and 0x12 with BUSY clear, channel 7 not halted
   * - list error
     - the same two descriptors as a list on channel 7 started by RUN, then
       RUN cleared and CLEAR_ERROR written, then 64 words pushed and read
       back
     - HALTED with code 2 and then 1, DMA_NEXT at the failing descriptor,
       DMA_LAST_STATUS and the status word in memory 0x22 and 0x12, HALTED
       clear after CLEAR_ERROR, the words read back unchanged
   * - trace dma errors
     - a recording armed with FORCE (PRETRIGGER_DEPTH 0, no samples) before
       the push error check and ended by CLEAR after the list error check,
       then read back
     - TRACE_STATUS 0x02, TRIGGER_INDEX 0, LOST_EVENTS 0, the host trigger
       entry first at timestamp 0, the stall rules of trace stalls without a
       fault or a missing event, nothing from the pushed descriptors or
       channels 0 to 6, and for each failing list descriptor one
       DESCRIPTOR_FETCH and one WRITE_BACK with its address, one DMA_ERROR
       with its code and any DISPATCH with its address
   * - display
     - a new pair prepared, the display list loaded, COLOR_SCALE 0xC0,
       channel 6 started on the list by RUN, the trace armed, the raster
       moved on to line 770, ENABLE set
     - ENABLE set before line 790, display lines 0 to 399 of the next frame
       equal to ``flow_color`` of the words of their source lines in every
       pixel, no raster error, FRAME_REQUESTS 1, UNDERRUN_COUNT 0,
       DISPLAY_STATUS 2, FRAME_TAG 0, channel 6 not halted
   * - sys reset
     - the pair started with the display and the trace running, then in
       one batch without USB stalls RESET_PULSE bit 1 followed by writes of
       COLOR_SCALE and PUSH_LENGTH and reads of display, trace, DMA and
       SDRAM registers
     - the first held access taken within 0.8 us of the request, every
       reply status 0 with reset values and the two held writes read back,
       every register of the eight channels at its reset value, every
       descriptor of channels 0 to 5 unchanged and owned, clip and display
       list unchanged in SDRAM, SDRAM_STATUS 1, SDRAM_WRITE_BURSTS and
       SDRAM_ERROR_TOKENS 0, display registers at reset values, four black
       lines from the next line with the raster unchanged, ENTRY_COUNT and
       TRACE_STATUS 0, SYS_SCRATCH, CORE_RUN and the core registers kept,
       FRAME_ACTIVE of the core set, FRAME_COUNT unchanged, CYCLE_COUNTER
       advanced, two more refreshes in the model and in
       SDRAM_REFRESH_COUNT, at most eight owed
   * - sys reset recovery
     - RESET_PULSE bit 2, core registers and ENABLE written, output buffers
       refilled with 0xDEADBEEF, channels 0 to 5 started on the lists they
       held
     - complete pair, FRAME_COUNT 1
   * - display after sys reset
     - the display list loaded again, channel 6 started by RUN, the raster
       moved on to line 770, ENABLE set
     - display lines 0 to 7 as in the display check, DMA_FRAME_TAG of
       channel 4 and FRAME_TAG both the display list address,
       FRAME_REQUESTS 1, UNDERRUN_COUNT 0, DISPLAY_STATUS 2

The display list describes 400 source lines of 2,560 bytes. Source line n of
the first 200 is read from row n of the forward field of pair 0, so at 64x24
it runs on into the unwritten SDRAM beyond the field, and one descriptor
reads the other 200 lines from a filler buffer. Channel 4 names this list in its frame
tags. The frame shown is the one started by RUN, because the first line 0 at
the head of the line FIFO is shown from the next display line 0. The list is
loaded again before each band, because channel 6 clears OWNED in a list
started by RUN.

The sys reset request and the accesses behind it go out as one batch. The
accesses reach the bus while the 64-cycle reset is still running, so the
interconnect holds the first of them until the reset ends and it meets the
first cycle out of reset. A held write that a block had taken during its
reset would read back as the reset value.

The four checks were each seen to fail on a changed copy of the testbench,
built in the FPGA view and run on the control sequence alone.

.. list-table:: Planted faults of the display and sys reset checks
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Result
   * - expected colors coded with COLOR_SCALE 0x100 instead of 0xC0
     - display fails, 49,980 of 512,000 pixels differ, and display after
       sys reset fails
   * - HSYNC expected from column 1327
     - display and sys reset fail on 1,243 and 1,253 raster errors
   * - RESET_PULSE written with 0 instead of bit 1
     - sys reset fails 15 checks (registers, ownership, display, trace,
       core), sys reset recovery fails 4
   * - no core reset before the channels restart
     - sys reset recovery fails, 2,855 refined words differ
   * - channel 4 frame tags left at 0x400 plus the pair
     - display after sys reset fails, DMA_FRAME_TAG and FRAME_TAG read
       0x400
   * - one view's display checksum changed
     - ``compare_views.py --require display_checksum`` exits 1

The step is measured on the cycle counter flop of the core through the
Verilated model, because a core register access is refused while the core is
stopped and a run to read CYCLE_COUNTER adds cycles that depend on the clock
phases. A build without that flop (the netlist run) fails the step checks. The
usb reset is sent as raw bytes, because its own reply may be cut, and the
recovery follows the chapter Interface.

``run.sh`` counts every sequence in its closing line. A check listed in
``tests/known_misses.txt`` as ``top-`` and the sequence name (for example
``top-control-``) followed by the check name with spaces as hyphens is
printed as KNOWN MISS with its reason and its failures are not counted. A
listed check that passes fails the run of ``run.sh``. ``coverage.sh`` applies
the same list through the same script but does not fail on a listed check
that passes, because it also runs other seeds.

No check of the control sequence is listed as a known miss. The output stop
clean pairs check found that channels 4 and 5 kept taking stale output words
after a sys reset while the core was behind them, and the DMA now drops them
at the core reset (review row R20).

With the four display and sys reset checks the control sequence passes 529
checks in each view on commit 4786bdb, and the views agree on the 11 entries
of its results file. The first held access is taken 0.150 us
after the reset request. The checks lengthened ``tests/top/run.sh --view
both`` from 2 min 28 s to 4 min 38 s on a shared machine. In the FPGA view
the control sequence passed on seed 3 (529 checks) and on seed 4 before the
display after sys reset check was added (513 checks). With
``--display-lines 800`` the ASIC view compares the whole active frame and
passes 529 checks, and its control sequence takes 131 s instead of about
90 s. On seeds 2 and 5 the FPGA view stops at time
zero, before any reset is released, on the simulation assertion of
``flow_store`` that a write and a center read meet in one bank, and the ASIC
view of the short test passes on seed 2.

Which burst a warm restart cuts depends on the clock phases. A cut burst
finishes after the restart without an error, so no channel halts and the mem
reset clean pairs check does not depend on which channel was cut.

The control sequence does not cover channel 6 entering a display list from
a latched frame tag (the band ends before the frame started by RUN does), which the
display sequence covers with underruns, RESET_HOLD of pix and the first
falling edge of VSYNC after a pix reset. It
checks that core reads around the end of a core reset are refused and then
served in order, and shows the held accesses of the sys reset arriving inside
the reset by the time their bytes are taken at the USB pins. The reset
sequence below counts the first cycle after each reset inside the design and
adds the held pix reset and the first falling edge of VSYNC after a pix
reset. The full-size run writes the clip through the backdoor, so it does not
exercise the channel 7 load path.

Reset sequence
~~~~~~~~~~~~~~

``--sequence resets`` applies each reset alone, and the core clock stop and
gated step, in mid-traffic of a pair while the display runs, and checks the
outcome that the chapter Clocks and resets (Single-domain resets and First
cycle after a reset) gives for it. It loads the clip and programs the core as
steps 1 to 5 of the full sequence, on one pair. The display is started once:
channel 6 runs the display list from RUN, the raster is moved on at 64 times
its rate to ten lines before line 0, ENABLE is set and display lines 0 to 3
are compared with the color coding of their source words. It then runs at
71 MHz and shows the same list at every refresh, so channel 6 streams
through every check up to the sys reset. Each pair is prepared without a sys
reset: RUN of channels 0 to 5 cleared, a core reset, the core registers and
ENABLE written, fresh lists and output buffers filled with 0xDEADBEEF.

Every check watches the system from the first channel 4 write-back of its pair
until the pair is complete, and for at least 100 us.

.. list-table:: Watch over every reset check
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Expected
   * - display sync
     - no raster error of the display monitor, so DE, HSYNC and VSYNC stay on
       the raster of the chapter Display through the reset
   * - underruns
     - no active pixel in UNDERRUN_COLOR (0x40_4040) at the pins,
       UNDERRUN_COUNT 0 and DISPLAY_STATUS bit 0 clear
   * - display traffic
     - where the display is shown, lit pixels, DMA_DESC_COUNT of channel 6
       advanced and channel 6 not halted
   * - refresh
     - at least the refreshes due in the window less eight, and no gap
       between AUTO REFRESH commands of the SDRAM model longer than nine
       intervals of 7.8125 us, the most that eight postponed refreshes allow
   * - DMA
     - the pair complete (every descriptor of channels 0 to 5 DONE with its
       length and OWNED clear) and both refined fields equal to the model

The first cycle after each reset is counted inside the design by
``tests/top/reset_ports.sv``, which ``run.sh`` and ``coverage.sh`` add to the
RTL builds. It binds a checker to one port of each domain. For every release
of the reset or stop it records whether the port was open in the first cycle,
whether a transfer was waiting there, after how many cycles the waiting
transfer was taken, and how many transfers the port took while the reset was
asserted, and passes the record to the testbench through DPI. A release is the
first cycle in which the condition in the table is low after a cycle in which
it was high.

.. list-table:: Ports counted in the first cycle
   :header-rows: 1
   :widths: 16 28 26 30

   * - Port
     - Released when low
     - Waiting, and taken
     - Expected in the first cycle
   * - dma registers, sdram registers, display registers, trace registers
     - ``!rst_sys_n``
     - ``*_cfg_valid``, ``*_cfg_done``
     - the access held by the interconnect waiting, ended within 44 cycles
       by the DMA and 1 cycle later by the others
   * - core registers (``core_control``)
     - RESET_STATUS bit 2
     - a new core window access, issued to the core
     - open (``access_allowed``)
   * - core inputs, core outputs (``refine_core``)
     - ``!(core_clock_enable && rst_core_n)``
     - a word at an input with room in its queue, or an output word with room
       in its crossing, moved
     - after a stop or step, open and a waiting word taken in that cycle.
       After a core reset, closed and nothing waiting.
   * - waiting burst (``sdram_controller``)
     - ``restart_pending || mem_restart``
     - the lookahead burst, its ACTIVE, PRECHARGE, READ or WRITE issued
     - open (run state) and the burst taken in that cycle
   * - line tokens (``display_unit``)
     - ``!rst_pix_n``
     - a line token, released by the pix side
     - closed and nothing waiting, because the crossing is flushed
   * - usb receive (``usb_fifo_port``)
     - ``!rst_usb_n``
     - RXF_N low, a byte moved at the pins
     - a byte waiting and taken after 2 to 16 cycles, as the receive crossing
       opens after its session handshake and OE_N leads RD_N by one edge

.. list-table:: Checks of the reset sequence
   :header-rows: 1
   :widths: 18 36 46

   * - Check
     - Action
     - Expected
   * - display start
     - the display started as above
     - display lines 0 to 3 equal to ``flow_color`` of their source words,
       DISPLAY_STATUS FRAME_ACTIVE set
   * - core stop
     - CORE_RUN cleared mid-traffic, 40 us stopped
     - the counter flop of the core holds, no stream port releases
   * - core step
     - CORE_STEP 500 while stopped
     - the counter flop advanced by exactly 500, stream ports open in the
       first enabled cycle with nothing taken while gated
   * - core run
     - CORE_RUN set again
     - stream ports open in the first enabled cycle, then the watch
   * - core reset
     - RESET_PULSE bit 2 mid-traffic
     - WIDTH 640 and ENABLE clear, the first descriptor of every channel
       still owned, the core window open in the first cycle after RESET_STATUS
       bit 2 clears, stream ports closed in the first enabled cycle with
       nothing waiting, then after the registers are written the watch
   * - mem reset
     - RESET_PULSE bit 0 mid-traffic
     - the waiting burst taken in the first run-state cycle and none issued
       during the restart, SDRAM_STATUS 1 afterwards, SDRAM_ERROR_TOKENS 0
       and no channel halted, then the watch without the DMA figure
   * - mem reset resume
     - the pair of the mem reset runs on
     - no channel halted and the pair complete
   * - usb reset
     - RESET_PULSE bit 4 as a raw packet without USB stalls, then a read of
       SYS_ID held in the device (RXF_N high) until the usb domain enters
       reset
     - the read packet parsed from its first byte (reply 0x82, 0,
       0x464C_5250), its first byte waiting at the release and taken as above
       with nothing taken during the reset, RESET_STATUS bit 4 clear, then
       the watch
   * - sys reset
     - RESET_PULSE bit 1 and a write of PUSH_LENGTH of channel 7 in one batch
       mid-traffic, then a core reset, the core registers and ENABLE
       written, output buffers refilled and channels 0 to 5 started on the
       lists they held
     - the DMA write waiting in the first cycle and ended within 44 cycles,
       nothing waiting at the other three blocks, DMA registers at their
       reset values except PUSH_LENGTH, every descriptor unchanged and owned,
       DISPLAY_CONTROL 0, ENTRY_COUNT 0, SDRAM_STATUS 1, no lit pixel after
       the reset, then the watch with the display black
   * - sys reset first sdram access
     - RESET_PULSE bit 1 and a read of SDRAM_STATUS in one batch
     - the read waiting in the first cycle, ended one cycle later, status 0
       and value 1
   * - sys reset first access
     - the same with a read of ENTRY_COUNT, then with a write of COLOR_SCALE
     - each waiting in the first cycle and ended one cycle later with
       status 0, ENTRY_COUNT 0, COLOR_SCALE read back
   * - display after sys reset
     - the display started again
     - as display start
   * - pix reset
     - RESET_PULSE bit 3 mid-traffic, then the raster moved on at 64 times
       its rate to line 810
     - at least 64 idle pix cycles at the pins (DE and HSYNC low, VSYNC high,
       black) before the release, the line crossing closed and empty, the
       raster restarting at line 0, column 0 three edges after the release,
       so that the first falling edge of VSYNC comes 1,156,323 edges after
       it, and no lit pixel in that frame, then the watch with the display
       black
   * - pix reset hold
     - RESET_HOLD bit 3 for 20 us, then cleared, raster to line 20
     - RESET_STATUS bit 3 set during the hold, at least 1,420 idle pix
       cycles, then as pix reset
   * - pair restart
     - a pair started, and in mid-traffic channels 0 to 5 stopped, the core
       reset, the core registers, lists and output buffers written again and
       the channels started
     - the new pair complete, every descriptor done, both refined fields
       bit-exact

The display monitor stops checking the raster when a pix reset is requested,
counts the idle samples, and relocks when the checker of the line tokens
reports the release, one pix edge after ``rst_pix_n`` rises. Its raster
checks from then on hold the design to the restart position of the chapter
Display.

The results file holds ``resets_checksum``, a checksum of every first-cycle
record in check order, which both views must agree on.

.. list-table:: First-cycle records and watches of the reset sequence, commit c3ca593, seed 1, both views
   :header-rows: 1
   :widths: 34 66

   * - Release
     - Record
   * - core step, core run
     - stream ports open, an input word taken in the first enabled cycle,
       an output word also at the run
   * - core reset
     - core window open in the first cycle, stream ports closed with
       nothing waiting
   * - mem reset
     - the waiting burst taken in the first run-state cycle, nothing during
       the restart. The restart cut a read burst of channel 1, which halted
       with code 4 and one error token.
   * - usb reset
     - a byte waiting at the release, OE_N high, the byte taken 12 cycles
       later, nothing during the reset
   * - sys reset
     - the held DMA write ended 9 cycles after the first cycle, the reads of
       SDRAM_STATUS and ENTRY_COUNT and the write of COLOR_SCALE 1 cycle
       after it, SDRAM_STATUS read as 0
   * - pix reset, pix reset hold
     - 65 and 1,577 idle pix cycles before the release, the line crossing
       closed and empty, no raster error after the relock
   * - every watch
     - no raster error and no underrun pixel, at least as many refreshes as
       due, the longest gap between refreshes 62.0 us (sys reset)

The two views print the same records and agree on ``resets_checksum``. On
that commit the reset sequence passes 523 checks and fails two in each view,
mem reset resume and sys reset first sdram access, which are listed in
``tests/known_misses.txt`` and described in the README. ``tests/top/run.sh
--view both`` then passes 3,012 checks and took 8 min 55 s from clean
builds on a shared machine, against 6 min 28 s on commit 155df94, before the
sequence was added, and 5 min 45 s on commit c4eca2d. The sequence alone took
40 s in the ASIC view and 65 s in the FPGA view.

With the resumable warm restart and the SDRAM status synchronizers on
rst_control_n (chapter Memory system), the reset sequence passes 529 checks
in each view on commit 4acdbf6 with no listed miss, and the views agree on
``resets_checksum``. The mem reset check now requires SDRAM_ERROR_TOKENS 0
and no halted channel, which the run on c3ca593 above fails. The restart cut
a write burst of channel 4 in data slot 10 of 64, which finished after the
restart, and the pair ran on. The read of SDRAM_STATUS held through the sys
reset returns 1. A copy of the tree that printed every cut showed that cut in
the ASIC view, and a read burst of channel 0 cut in slot 6 by the 50 us hold
of the control sequence. ``tests/top/run.sh --view both`` passes 3,729
checks in 13 min 54 s on a machine shared with place and route runs.

Once the USB transmit at a byte per clock was merged, the replies came
sooner and the warm restart of mem reset cut a write burst of channel 4
instead (commit 9f8835d, seed 1, both views). Channel 4 halted and the core
stalled, so channels 2 and 3 still held 58 words each in their stream FIFOs
when usb reset stopped the channels and reset the core. Those FIFOs were
emptied by a core reset only on a running channel, and the words reached the
core ahead of the next pair, which differed from the model on 1,081 pixels
in both fields. The usb reset itself drew no register access. On the per-channel DMA of commit 8a3b8a4 a core reset was made to empty the
FIFO of a stopped channel as well, and the pair restart check provokes the
case without a halt. On that commit the reset sequence passes 589 checks in each view with the same
two listed misses and the same ``resets_checksum`` in both views, and
``make -j4 test`` passes, with 3,851 checks of ``tests/top/run.sh --view
both``.

The shared descriptor processor that replaced the per-channel DMA emptied
the FIFO only of a running channel again, and commit 23d9710 gives the rule
back to the masters of channels 0 to 3 (DMA engine chapter, Core reset). The
reset sequence does not tell the two apart: on fe2ea12 (FPGA view) and on
2cb140d (both views) it passes 593 checks with its pair restart and usb
reset steps, and fails mem reset resume (two descriptors unfinished) and sys
reset (delay 44 against 9 for the DMA registers). The display sequence fails
display list from the latched tag on both commits. The two DMA unit cases
of stopped channels catch the fault.

The mem reset resume failure came from the DMA, not from the warm restart.
The core reset step ends a dispatched descriptor of channels 2 and 3 before
its first burst, and the next use of that slot added its bytes to the
completion row of the descriptor before (DMA engine chapter, Completion
tables). The sys reset check now takes the DMA chapter's bound of 44 cycles,
and display list from the latched tag expects list T1, the frame that the
second pulse starts under the display pulse rule of the shared processor.
On commit 734a244 ``make -j4 test`` passes, with 3,867 checks of
``tests/top/run.sh --view both``, 595 of the reset sequence and 323 of the
display sequence in each view, and no difference between the views.

Each check of the reset sequence was seen to fail on a copy of the tree with
one change, built in the FPGA view and run on the reset sequence alone, on
commit c3ca593. Its two checks then listed as misses, mem reset resume and
sys reset first sdram access, failed in every run and are left out of the
table. Both fail on the controller and registers of that commit.

.. list-table:: Planted faults of the reset sequence
   :header-rows: 1
   :widths: 44 56

   * - Change
     - Result
   * - ``access_allowed`` of core control also waits for a flop of
       RESET_STATUS bit 2
     - core reset fails, the core window closed in its first cycle
   * - ``core_awake`` of the core follows the clock enable
     - core step and core run fail, the stream ports closed and the waiting
       word taken one cycle late
   * - the controller clears its restart flag only in the run state
     - mem reset fails, the waiting burst issued during the restart and two
       cycles late by the record
   * - the USB read starts without room in the receive crossing
     - usb reset fails, the read packet lost
   * - the DMA clears its count store in seven cycles
     - sys reset fails, the held access ended after 8 cycles and a register
       not at its reset value
   * - the display registers end the first access after a sys reset one
       cycle late
     - sys reset first access fails, the write ended after 2 cycles
   * - the raster restarts at column 1
     - pix reset and pix reset hold fail on 3,223 and 93 raster errors
   * - domain resets of 62 cycles instead of 64
     - pix reset fails on the idle run before the release
   * - display line 12 decided as an underrun
     - core run fails on 1,280 underrun pixels, and the later watches on
       UNDERRUN_COUNT 1 and DISPLAY_STATUS bit 0
   * - the first color of the hue wheel with red and blue swapped
     - display start and display after sys reset fail, 8 pixels differ
   * - the core clock enable held high
     - core stop, core step and core run fail, the counter moving while
       stopped and no release recorded
   * - every other AUTO REFRESH left out of the testbench record
     - sys reset and pix reset fail on the count of refreshes
   * - channels 0 to 3 empty their stream FIFOs on a core reset only while
       RUN is set (``dma_channel.sv`` before commit 8a3b8a4)
     - pair restart fails, the pair unfinished with 18 descriptors open and
       2,847 pixels wrong. On that design usb reset also fails (1,081
       pixels), see below

Display sequence
~~~~~~~~~~~~~~~~

``--sequence display`` runs two pairs of the short-run size after the clip
load and core setup of the shared steps. Channel 6 shows frames of 400
source lines of 2,560 bytes, coded with COLOR_SCALE 0xC0, from three display
lists. The run list R, started by RUN, reads its first 200 source lines from
rows of the forward field of pair 0 and the other 200 from a filler buffer,
like the display list of the control sequence. The tag lists T0 and T1 read
their first four source lines from rows of the refined forward field of
pair 0 and of pair 1 and the rest from their own filler buffers. The
END_OF_FRAME descriptors of channel 4 carry the address of T0 for pair 0 and
of T1 for pair 1. The checks run in the order of the table.

.. list-table:: Checks of the display sequence
   :header-rows: 1
   :widths: 20 40 40

   * - Check
     - Action
     - Expected
   * - trace core stop
     - a recording from ARM to CLEAR around CORE_RUN cleared, with the core
       idle
     - exactly one CORE_STOP from source 15 with payload 0
   * - trace core step
     - the same around CORE_STEP written with 1,000
     - CORE_STEP with payload 1,000, then CORE_RUN and CORE_STOP 1,000 core
       cycles apart (within 3), and no other code from 0x38 to 0x3B
   * - trace core reset
     - the same around RESET_PULSE bit 2
     - exactly one CORE_RESET with payload 0
   * - trace core run
     - the same around CORE_RUN set, then the core registers written again
     - exactly one CORE_RUN with payload 0
   * - pair with a display tag
     - both pairs started, CORE_RUN cleared once channel 4 has written back
       the END_OF_FRAME descriptor of pair 0
     - DMA_FRAME_TAG of channel 4 is T0, and pair 1 is not complete
   * - display underrun
     - a recording armed and its timestamp set 2,048 cycles before the
       wrap; channel 6 started on R by RUN, the raster moved to line 770 and
       ENABLE set; RESET_HOLD bit 0 (a warm restart of the SDRAM controller)
       from display line 796 to line 16 of the next frame; the recording
       ended by CLEAR at line 64; CORE_RUN set again, so that pair 1
       completes while that frame is shown
     - SDRAM_STATUS bit 1 during the hold; FRAME_TAG T0 and FRAME_REQUESTS
       1 after the first pulse; DMA_FRAME_TAG T1 before line 790 and both
       pairs complete and bit-exact; every display line of the frame equal
       to ``flow_color`` of its source line in R or wholly in UNDERRUN_COLOR
       (0x40_4040), at least one such line and none before line 4;
       UNDERRUN_COUNT equal to their number; DISPLAY_STATUS 3, then 2 after
       a write of 1; SDRAM_ERROR_TOKENS 0; no raster error
   * - display list from the latched tag
     - lines 0 to 7 of the next frame captured
     - FRAME_TAG T1 and FRAME_REQUESTS 2 in the blanking before it; every
       pixel equal to ``flow_color`` of its source line in T1, the list
       named by the tag of the pulse that started the frame, where the
       colors expected from R and from T0 differ; UNDERRUN_COUNT unchanged;
       channel 6 not halted
   * - pix reset held
     - RESET_HOLD bit 3 for 300 us with the display running, then cleared,
       and the raster run at 64 times its rate up to the first VSYNC
     - RESET_HOLD 8 and RESET_STATUS bit 3 set during the hold and clear
       after it; DE and HSYNC low, VSYNC high and black in every pix cycle
       in reset; UNDERRUN_COUNT unchanged; no raster error once the monitor
       has locked again
   * - first vsync after pix reset
     - the pix cycles counted from the first one with ``rst_pix_n`` high
     - VSYNC low first after 1,156,323 cycles, DE high first after 3 and
       HSYNC after 1,331, DE high in 1,024,000 cycles before that VSYNC and
       no lit pixel among them (the black first frame)
   * - trace underrun events
     - the recording of the display underrun check, read once the display
       is disabled
     - one DISPLAY_UNDERRUN entry from source 15 for each underrun line at
       the pins, in display order, with the line in its payload; entries n
       lines apart are n x 1,267.6 sys cycles apart within 4; missing
       entries at most LOST_EVENTS; no underrun line after the CLEAR
   * - trace wrap marker
     - the same recording
     - exactly one entry from source 0xFF, with code 0xF0, payload 1 and
       timestamp 0; with 2^32 added to every entry after it, timestamps
       never decrease; at least one entry in the 2,048 cycles before it
   * - trace trigger rise
     - a recording with PRETRIGGER_DEPTH 4,095 and TRIGGER_HOLD 0 armed
       with FORCE, which stops at its host trigger entry and leaves
       trace_trigger high, then a second one armed the same way
     - TRACE_STATUS 0x16 after each; the second recording ends at its host
       trigger entry, with timestamp 0; trace_trigger low for exactly
       w + 1 sys cycles, where w is the cycle in which the last entry was
       written, each entry being written at least three cycles after its
       timestamp and one cycle after the entry before

The checks take the following from the chapters. The first vertical
blanking pulse after ENABLE comes while channel 6 is still inside R. By the
chapter DMA engine (Display channel) and the chapter Interface (display list
switch while channel 6 fetches), channel 6 keeps that pulse and enters the
list latched with it, T0, at the END_OF_FRAME of R, so T0 is the second
frame shown. By then the second pulse has latched T1, and FRAME_TAG, which
the chapter Display defines as ``display_frame_tag`` latched with the last
pulse, reads T1. The same register description also calls FRAME_TAG the tag
of the frame shown after that blanking interval, which does not hold after a
start from RUN, where every frame is shown one pulse after its tag was
latched. The check follows the DMA and Interface chapters, and the sentence
of the Display chapter remains open.

The warm restart starts in the vertical blanking, when the line buffer and
the FIFO of channel 6 are full and channel 6 has no burst on the SDRAM bus
that the restart could cut. SDRAM_ERROR_TOKENS 0 confirms this. The step
check takes CORE_RUN and CORE_STOP from the core clock enable as the chapter
Clocks and resets (Core control) defines it, high for the N cycles of a
step. The trigger check takes timestamp 0 from the pin: ARM lowers
trace_trigger in the cycle after its cfg_done, which is the cycle of
timestamp 0.

Two values are reached through the Verilated model. The timestamp flop of
the trace unit is set to 2^32 - 2,048 right after ARM, because the wrap
otherwise comes 68.7 s after it. The release of ``rst_pix_n`` is read from
the output flop of the pix domain reset in ``reset_control``, under a name
that Verilator generates. A build without these members, such as the
netlist, compiles and fails the two checks. After the pix reset the raster
runs at 64 times its rate with the display enabled, which leaves the black
first frame as it is but is not the rate of the specification, so nothing
after that frame is checked.

Stall events are not checked here, and the display sequence runs on seed 1
only.

On commit 53c864f the trace core step and trace core reset checks failed
and were listed as known misses. The step was recorded as CORE_STEP alone,
because the run-state events followed the applied run level of CORE_STATUS
bit 0, and the core reset after it was followed six cycles later by a second
CORE_STEP with the old count, because the stepping flag compared a cleared
acknowledge toggle with a step toggle not yet cleared. Commit 15c7864 takes
the run-state events from the core clock enable and compares the step
toggles only outside a core reset (Clocks and resets chapter, Core control),
and the two checks leave the list.

On commit 15c7864 (``tests/top/run.sh --view both``) the display sequence
passes 323 checks in each view with no listed miss, and the views agree on
the 32 entries of its results file. The step is recorded as CORE_STEP at
timestamp 31, CORE_RUN at 35 and CORE_STOP at 1,285, which is 1,000.0 core
cycles of clock enable, and the core reset after it as CORE_RESET alone.
17 display lines (4 to 20) are shown in the underrun color and each has its
DISPLAY_UNDERRUN entry, the first VSYNC comes 1,156,323 pix cycles after the
release, trace_trigger is low for 4 sys cycles around a recording of one
entry, and the marker is entry 9 of 565. The sequence simulates 21.6 ms, of
which one frame at 71 MHz takes 16.7 ms. Its run times are those of
commit 53c864f. On a machine shared with place and route runs it took
3.1 min in the ASIC view and 2.0 min in the FPGA view, and
``tests/top/run.sh --view both`` took 15.4 min.

.. list-table:: Planted faults of the display sequence (FPGA view, seed 1)
   :header-rows: 1
   :widths: 45 55

   * - Change
     - Result
   * - UNDERRUN_COUNT advanced by two per underrun line
     - display underrun fails (34 counted for 17 lines)
   * - channel 6 entering the original DMA_NEXT at every pulse
     - display list from the latched tag fails, 9,664 pixels of list R
   * - channel 6 entering its list head at every pulse (shared-processor
       DMA, commit 5f45e68)
     - display list from the latched tag fails, all 10,240 pixels wrong
   * - the raster counters leaving a pix reset at column 1
     - first vsync after pix reset fails (VSYNC after 1,156,322 cycles,
       HSYNC after 1,330)
   * - VSYNC low during a pix reset
     - pix reset held fails (21,572 cycles not idle), and the raster checks
       fail from start-up on
   * - the display line in the DISPLAY_UNDERRUN payload plus one
     - trace underrun events fails
   * - the wrap marker payload plus one
     - trace wrap marker fails (payload 2)
   * - trace_trigger rising one cycle after the recording stops
     - trace trigger rise fails (low for 5 cycles, expected 4)
   * - CORE_RUN and CORE_STOP swapped in the source 15 events
     - trace core stop and trace core run fail
   * - the run-state events taken from the run level, and the step toggles
       compared during a core reset (the design of commit cd521d7)
     - trace core step fails (CORE_STEP alone) and trace core reset fails
       (CORE_RESET, then CORE_STEP with payload 1,000)
   * - the frame tags of channel 4 left at the address of R
     - pair with a display tag fails (DMA_FRAME_TAG reads R), and the two
       display checks after it

DMA stop sequence
~~~~~~~~~~~~~~~~~

``--sequence dma_stop`` runs after the shared start-up and loads no clip.
Channel 7 gets a list D0, D1, D2, D3 of memory-to-stream descriptors, all
owned, D3 with END_OF_CHAIN. D0 is 512 bytes, the 64 words of the stream
FIFO toward the host, and D1 to D3 are 64 to 1,024 bytes drawn from
``--seed``. Every buffer starts at a random word offset in its own megabyte
from 112 MB, and the data are random words loaded over USB with the list.
A trace recording runs from before RUN to the end.

1. DMA_NEXT is written with D0 and DMA_CONTROL with 1. The host reads no
   stream data, so D0 completes into the FIFO and D1 is dispatched and
   waits for room for its first burst.
2. 8 to 25 us after the reply to the RUN write (drawn from ``--seed``), D0
   is checked through the backdoor and DMA_CONTROL is written with 0.
3. A stream-in packet takes 64 words, and DMA_STATUS is polled until BUSY
   is clear.
4. DMA_CONTROL is written with 1, and a stream-in packet takes the words of
   the descriptors from the one that DMA_NEXT named after the stop to D3.
   A channel that skips a descriptor therefore delivers a wrong stream
   rather than a packet that never ends.

.. list-table:: Checks of the DMA stop sequence
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Passes when
   * - stop before the first burst
     - D0 shows status 0x1 and 512 bytes before the stop, the stop is
       written 8 to 30 us after RUN was set, the 64 words equal D0's data,
       and after the drain HALTED and the error code are clear, D0 is
       returned, D2 and D3 show status 0 and are owned, DMA_DESC_COUNT and
       DMA_BYTE_COUNT have grown by D0 and by any write-back of D1, and
       either D1 is owned with status 0 and DMA_NEXT names it, or D1 shows
       status 0x52 with 0 bytes, is returned and DMA_NEXT names D2
   * - resume after the stop
     - the words equal the data of every descriptor from the first one not
       run to D3, each of these shows status 0x1, its length and OWNED
       clear, and the counts have grown by exactly these descriptors
   * - stop trace
     - no event was lost, and before the stop packet was sent channel 7
       had written back D0, dispatched D1 and raised one COMPLETE event,
       for D0's 512 bytes

On commit 406408a the first two checks fail in both views on the 21 of seeds
1 to 24 that run (D1 is retired without a write-back, stays owned with
status 0, DMA_NEXT names D2 and RUN streams D2 and D3), and the third
passes. From commit 75b31fe all three pass in both views (seed 1: DMA_NEXT
names D1 after the drain and RUN streams D1 to D3). Seeds 10, 11 and 18 stop at time 0 in an
assertion of ``refine_core`` or its ``core_fifo`` under the initial values
that ``+verilator+rand+reset+2`` gives them, and the control sequence stops
in the same way on seed 10. A stop written 0.3 us after RUN fails the checks
of D0, the stream and the trace, and one changed word of D0's expected data
fails the stream check. The sequence does not cover a stop on channels 0 to
6, a stop in the middle of a descriptor or a stop while D1 is being fetched.

Rates sequence
~~~~~~~~~~~~~~

``--sequence rates`` shows the rates of the requirements at full size. The
clip has 24 pairs placed as the specification gives (section Clip layout),
and the last ``--pairs`` pairs (three in its full-size run) are processed,
so the top pair of the layout is among them. The refined forward field of the
pair before the first is placed by backdoor as the result of an earlier pair.

1. The layout is checked: every frame and list region lies inside the
   128 MB, starts on a row and overlaps no other, the highest frame is the
   refined backward field of the top pair, and the top pair is processed.
2. Every frame of the clip except those of the top pair is written through
   the backdoor. The top pair's two guides and two flow fields (4,096,000
   bytes) go through the USB FIFO port in stream-out packets to pushed
   descriptors of channel 7, without USB stalls, and are read back through
   the backdoor.
3. The lists of channels 0 to 5 (one descriptor per frame) and the display
   lists (one descriptor per refined forward field, linked to itself) are
   written over USB, and the core is programmed as in step 5 of Sequence.
4. Channel 6 is started on the earlier field, and the display is enabled at
   display line 770. From then on the pix clock runs at 71 MHz.
5. Channels 4, 5, 0, 1, 2 and 3 are started on their lists. A pair is done
   when the descriptors of both its outputs show DONE. The display monitor
   captures every frame from line 0, and each is compared pixel by pixel
   with the color coding of every refined forward field that may be on
   screen (the model's fields, and the earlier field). The run ends when
   the top pair's field has been shown whole.
6. The checks below are made, and both refined fields of every processed
   pair are compared with the model.

.. list-table:: Checks of the rates sequence
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Passes when
   * - clip layout
     - step 1 holds
   * - top pair over usb
     - every word of the four frames reads back as sent
   * - time per frame pair
     - each pair is done at most 33.3 ms after the one before, the first
       after the start of the channels
   * - display under load
     - every captured frame equals one refined forward field in every
       pixel, frames follow one refresh (16,692 us) apart in pair order, at
       least one more frame than pairs is shown and the last is the top
       pair's, UNDERRUN_COUNT and the UNDERRUN flag stay 0, and the monitor
       finds no sync or blanking fault
   * - sdram load
     - the load at 30 pairs per second and 59.91 Hz is at most 350 MB/s, and
       at least 70% of the busy mem cycles carry a data word
   * - refined fields
     - both fields of every processed pair match the model, and every
       descriptor of channels 0 to 5 shows DONE, its full length and OWNED
       clear

The SDRAM figures are taken from the start of the channels to the end of the
last pair. Data words are counted at the SDRAM model's pins. A mem cycle is
busy when the controller holds a burst or a lookahead burst, or runs refresh
or precharge maintenance (its ``burst_open``, ``next_valid``, ``state`` and
``maintenance_wait``, read from the Verilated model). A build without these
signals fails the check. The display takes one frame of 1,024,000 bytes per
refresh, so its share of the window is the window times 59.91 frames per
second, and each pair accounts for an equal part of the rest. The load at 30
pairs per second is then 30 times the bytes of a pair plus 59.91 frames of
the display. The busy share at that load is the load divided by the data
rate of the busy cycles.

The views must agree on ``output_checksum``, the shown sequence of fields
(``display_sequence``), ``frame_cycles`` and the number of data words in the
window (``sdram_words``). The sequence has no short run, because a pair at
640x400 with the display running takes about 15 ms of simulated time. It
does not cover USB stalls, clock drift, the trace buffer, or a pair loaded
over USB while others run.

Release runs
------------

.. list-table:: Release scripts
   :header-rows: 1
   :widths: 24 76

   * - Script
     - Checked
   * - ``flow/ooc_units.sh``
     - LUTs and Fmax of the median select, the check with its bank stores,
       the SDRAM controller and the USB FIFO port, each placed and routed
       alone, against fixed targets. A missed bar passes only while
       ``tests/known_misses.txt`` lists it as ``ooc-<unit>-luts`` or
       ``ooc-<unit>-fmax`` (unit median, check, sdram or usb), and a listed
       bar that is met fails.
   * - ``flow/pnr_seeds.sh``
     - synthesis once, then place and route of ``flowref_top`` on the
       committed seed and three others. It fails unless the committed seed
       and at least one other meet every clock of the LPF with no hold
       violation, and names the seed to pack.
   * - ``flow/pack_bitstream.sh``
     - ecppack of the named seed, which fails when no seed meets every clock
   * - ``tests/top/coverage.sh``
     - line coverage of ``rtl/`` by the short test in both views on seeds 1
       and 2, against a bar of 90% of the lines with a coverage point
   * - ``tests/netlist/run.sh``
     - the short test on the synthesized netlist of ``flowref_system`` with
       yosys cell models and the project's RAM, I/O and multiplier models
   * - ``tests/four_state/run.sh``
     - the ASIC view elaborated by yosys and simulated in Icarus with flops
       and memories starting at X. Every control output must be known on
       every edge after the button release, and the SDRAM power-up sequence
       is checked. ``--plant`` removes the reset of the SDRAM controller
       state and must fail.
   * - ``flow/crossing_report.py``
     - every crossing path of the routed design classified by its capturing
       cell and bounded as the chapter Clock crossings gives. ``--netlist``
       classifies the synthesized netlist without delays.

``murphi/run.sh`` builds both Murphi models of the descriptor protocol with
rumur, compiles them with ``-O2 -mcx16`` and runs each for at most five
minutes. ``--planted`` runs each planted bug and fails unless every one is
caught. The models and what they leave out are described in the chapter DMA
engine.

``tests/mutation/run.py`` applies each row of ``tests/mutation/table.csv`` to a
copy of the tracked files and runs the row's check, which must fail. A row
whose line is no longer found, a check that passes and a check that runs past
its time-out all count as failures. ``tests/mutation/draw.py`` adds rows,
drawing a line and its fault by seed from a fixed list of operators, two of
them for the constraint file.

.. list-table:: Mutation table
   :header-rows: 1
   :widths: 8 34 24 34

   * - Row
     - Fault
     - Operator
     - Check
   * - M1
     - LOCATE of sdram_a[12] dropped from ``constraints/flowref.lpf``
     - lpf-drop-locate
     - ``flow/pin_plan.py --check``
   * - M2
     - tap row loop of ``round_trip_check`` starts at 1
     - constant-plus-one
     - ``tests/unit/core/run.sh --view fpga``
   * - M3
     - cell direction test of ``median_component`` compares with 1
     - constant-plus-one
     - ``tests/unit/median/run.sh``
   * - M4
     - tRCD tracking of the next burst in ``sdram_controller`` inverted
     - condition-invert
     - ``tests/unit/mem/run.sh``
   * - M5
     - display window decode of ``register_interconnect`` inverted
     - equality-negate
     - ``tests/unit/host/run.sh``

Crossing plant
--------------

``tests/crossings/plant.sh`` checks that ``flow/crossing_report.py`` rejects a
raw crossing inside an instance that has rows in the handshake register table
of the chapter Clock crossings. It copies the working tree, without
``build/`` and ``.git``, into its build folder and applies ``tests/crossings/raw_levels.patch`` to the copy with
``patch --fuzz=0``, and it fails when a hunk does not apply. The plant adds a
single-bit level to each of two modules, sampled on the destination clock by
one flop without a synchronizer.

.. list-table:: Planted levels
   :header-rows: 1
   :widths: 18 32 14 36

   * - Module
     - ``planted_level``
     - ``planted_capture``
     - Output reached
   * - ``display_unit``
     - clk_sys, toggled by every accepted stream word
     - clk_pix
     - XOR into the ``enable`` input of ``u_scanout``, and from there the
       video outputs
   * - ``core_control``
     - clk_sys, toggled by every issued core register access
     - clk_core
     - XOR into ``core_clock_enable``

The copy is synthesized by its own ``flow/synth_top.sh``. The report and the
crossing chapter of the working tree are then copied into it and run there,
because the report reads the RTL sources that the netlist was made from. In the netlist mode the report runs with
``--netlist``. With ``--routed SEED`` the copy is also placed and routed by
``flow/pnr_top.sh`` on that seed and the report runs with ``--seed SEED``. A
routed run that misses a clock is still reported, because its routed netlist
and SDF are written, but a run that stops before routing fails the check.

The check passes only when the report reaches its summary line, exits with 1
and fails on nothing but the two planted crossings, each as an unlisted path
from sys to pix or core whose launching register is ``planted_level`` or
whose capture flop is ``planted_capture`` of the same instance. The flops are
matched by their full names, because synthesis can name a neighbouring flop
after a planted net. A failed synthesis or place and route, a report that
stops before its summary, a planted crossing accepted as any structure and
any other FAIL line all fail the check. ``REPORT_ONLY=1`` judges a finished
build again without synthesis or routing. A miss passes only while
``tests/known_misses.txt`` lists it as ``crossing-plant-netlist`` or
``crossing-plant-routed``, and a listed miss that is met fails.

The netlist mode took 5.5 minutes alone on commit c92e468 at a machine load
of about 4, almost all of it synthesis and pack, so it runs in ``make test``.
The routed mode adds one place and route of the whole design on one core to
``make release``.

With the report of 406408a, whose rows are instance paths, the netlist mode
fails: both planted captures are accepted as handshake registers. With the
rows that name their registers (from a510e51) it passes, both planted levels
reported unlisted (5 min 36 s on 564bd4f, and in CI on c2a190f).
The routed mode on seed 3 of 564bd4f passes, both planted levels reported
unlisted beside 89 bounded and 8 listed crossings (run record Whole-design
place and route).

Results
-------

.. list-table:: Latest recorded results
   :header-rows: 1
   :widths: 36 64

   * - Check
     - Result
   * - ``make test`` on a clean clone of 4b8e0c1 (``.ci/run``)
     - passes in 6.3 minutes
   * - ``flow/lint.sh``, same run
     - clean in both views, Verilator ``-Wall`` and yosys ``read_slang``
   * - ``tests/model/run.sh``, same run
     - 132 passed, 0 failed
   * - unit testbenches, same run
     - median 285,882 passed, core 43,627, dma 433, mem 15, host 492,
       carry_map 1,074, color_distance 7, median_smoke 200,000, dma_smoke
       44, display_smoke 1,016, trace_smoke 188, and core_smoke, mem_smoke,
       host_smoke and sys_smoke pass
   * - ``tests/top/run.sh --view both``, same run
     - 1,965 passed, 0 failed, with the listed miss
       ``top-control-trace-dma-errors`` in the control sequence of both
       views. The views agree on 71 and 14 compared entries.
   * - ``tests/mutation/run.py``, same run
     - 5 passed, 0 failed
   * - ``tests/unit/dma/run.sh`` on commit 75b31fe, both views, seeds 1
       to 10
     - 1,150 checks pass in each of the 20 runs (23,000 in all, 32 s).
       ``--plants`` on seed 1 catches all 30 planted faults: 11 in the
       testbench and 16 copies of the RTL judged on 19 cases.
   * - ``tests/unit/trace_stalls``, ``usb_transmit`` and
       ``register_timeout``, commit a53e1a0, seeds 1 to 3
     - 1,167, 318 and 2,743 passed, 0 failed. ``--plants`` catches 3, 1
       and 1 planted faults.
   * - whole-design synthesis and pack, same run
     - 74,559 of 83,640 LUT positions (89%)
   * - ``flow/crossing_report.py --netlist``, same run
     - 94 crossing registers, 1,028 bits, all listed
   * - ``make -j4 test`` on commit 655a797, in the working tree
     - passes in 11.8 minutes on a shared machine
   * - ``tests/top/run.sh --view both`` on commit c3ca593, with the reset
       sequence
     - 3,012 passed, 0 failed, with the listed misses
       ``top-resets-mem-reset-resume`` and
       ``top-resets-sys-reset-first-sdram-access`` in both views. The views
       agree on 71, 14 and 11 compared entries.
   * - ``tests/cases/occlusion_figures.py`` on commit add02a6
     - all 144 rows of the twelve held-out seeds meet both bars. The lowest
       occluded share is 92.23% (opposite_motion forward) and the highest
       visible share 4.88% (vertical_reach forward).
   * - ``tests/top/run.sh --view both --full-size``, clean clone of 085e91a
     - 1,793 checks pass, both refined fields bit-exact in both views, with
       the listed miss ``top-control-trace-dma-errors`` in the control
       sequence
   * - ``murphi/run.sh`` and ``--planted``, commit cb2cca4
     - 15 configurations pass, 16 planted bugs caught
   * - ``tests/four_state/run.sh`` and ``--plant``, clean clone of 085e91a
     - passes (135,794 output samples, none unknown), and fails with the
       planted controller state
   * - ``tests/netlist/run.sh``, clean clone of 085e91a
     - 207 checks pass
   * - ``tests/top/coverage.sh``, clean clone of 085e91a
     - 95.2% of the lines in both views (3,172 of 3,331), above the 90% bar
   * - ``tests/top/coverage.sh`` on commit d6e77a3, in the working tree,
       with the reset sequence and its bound checkers
     - 95.2% of the lines in both views (3,179 of 3,338), above the 90% bar

Not run
-------

The place and route of the whole design and the routed crossing report are
recorded in the whole-design place and route record, and every I/O timing
budget is checked against assumed device figures only.

The DMA unit cases run the engine against a memory responder and stand-ins
for the display and the core. Channel 6 is not run against the real
display, and the trace events are checked at the engine's outputs, not in a
recording of the trace unit. The full-load case takes the 300-cycle round
trip of descriptor commands from the DMA chapter (Rates) as a fixed wait at
the arbiter rather than from a model of the SDRAM.
