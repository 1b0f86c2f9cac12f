Design review
=============

The architecture was reviewed against the requirements before design work
started, by working concrete cases through it: rates, buffer depths, clock
crossings, resources and pins. A second reading of the plan added the cases
R13 to R17, and the changes made later to fit the device are reviewed as R18
and R19. R20 was found by the top-level control sequence. The shared descriptor
processor of the DMA engine was reviewed from the requirements and its plan
alone, which gave R21 to R33. Every finding that
showed a fault is a row below, with the fix now in the design and the test or
run that covers it. Severity is high when
the fault breaks a stated rate, corrupts data or hangs the system, and medium
when it breaks a target or a test without losing data.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 512x36 bank slot has one read port. A backward vector (-3.5, +0.25)
       at (100, 50) reads forward slot 50 at column 48 in the cycle in which
       the forward check reads its center at column 50, so every pixel with
       vertical motion under one pixel takes two clocks.
     - high
     - Each bank is three true dual-port 1024x36 pairs holding three row
       slots each (24 EBRs per field). The write and the center read fall in
       banks of opposite row parity, so no bank port sees two accesses.
     - tests/unit/core jobs "static 32x12" and "random" with the
       one-step-per-cycle check; the bank-port assertion in flow_store.
   * - R2
     - Two range-table EBRs give four lookups per clock where 24 are needed,
       so a pixel takes six clocks.
     - high
     - Twelve identical dual-port copies per direction, written only while
       no frame is active. A write during a frame ends with an error
       response.
     - tests/unit/core one-step-per-cycle check and its "range write while
       active" case (error response, table unchanged).
   * - R3
     - At frame start the core takes no guide word until flow row 9, so a
       guide FIFO fills, its next read burst cannot be returned, and the
       in-order SDR return path stops every channel, the display included.
     - high
     - Burst credits: a read master asks only when its FIFO has room for the
       burst and every burst in flight, a write master only when it holds the
       whole burst.
     - tests/unit/dma "stalled consumer and burst credits"; tests/top
       "frame pairs" (guide channels held for nine rows). The display
       channel is not yet run in the top-level test.
   * - R4
     - A core reset at row 200 rewinds channel 0 to a descriptor whose
       ownership was already cleared, the prefetcher stops and channels 4
       and 5 wait forever.
     - high
     - Channels 0 to 5 write back actual bytes and status per descriptor but
       clear ownership of a frame pair only when the frame head moves past
       it.
     - murphi/run.sh (dma_messages); tests/unit/dma "core reset in
       mid-frame". A top-level core reset is not yet in tests/top.
   * - R5
     - A burst of channel 0 in flight during a long core reset cannot enter
       its FIFO, the shared read path stops for the whole reset, and the 32
       stale words later shift the next frame by 64 pixels.
     - high
     - Read data returned for a requester that was reset is accepted and
       dropped.
     - tests/unit/dma "core reset in mid-frame" (read data of a reset
       requester dropped, stream identical after the rewind). A top-level
       run with a 1 ms reset is not yet in tests/top.
   * - R6
     - A mem reset that clears the speed bridge loses a queued write (no
       write-done token, no write-back) and a display read, and leaves the
       SDRAM about 170 us without refresh.
     - high
     - A host mem reset is a warm restart of the controller alone: queued
       commands stay, a burst cut on the bus finishes after the restart,
       owed refreshes go first, and only power-up waits the full delay.
     - tests/unit/mem "warm restart in mid-traffic", "restart at every burst
       slot", "whole memory" and "refresh" with the SDRAM model's timing
       checks.
   * - R7
     - A target at exactly +8.0 rows fails while -8.0 passes, because the
       zero-weight tap row y + 9 is counted. The same happens on the last
       column and row, where the unused tap also reads an unknown value.
     - medium
     - A tap whose weight is zero is neither read nor tested.
     - tests/model check cases at v = +8.0, -8.0, +8.0625, -8.0625 and on
       the last column and row; tests/unit/core jobs "vertical reach" and
       "frame edges"; scene vertical_reach.
   * - R8
     - With the padding key equal to a legal key, strict compares keep 20 to
       40 extra cells per network, and the budget omitted the prefix sums and
       selects.
     - medium
     - A 16-bit key with a padding flag above the component, padding in
       lanes 0, 4, ... 24, and the budget restated at about 69,500 LUTs.
     - runs/median-ooc.rst (153 cells per network in the netlist, LUTs and
       Fmax); runs/synth-fit-2.rst. Full place and route not yet run.
   * - R9
     - DQ capture on a phase-shifted clock with launch on mem cannot pack,
       because an ECP5 I/O cell has one clock and one reset.
     - high
     - Every DQ register runs on mem, and capture is set by the forwarded
       clock phase and input delay cells.
     - flow/synth_top.sh pack report (86 I/O registers); the budget in
       doc/memory.rst. Full place and route not yet run.
   * - R10
     - Two display lines of 24-bit color do not fit two EBRs in any native
       shape.
     - medium
     - Three pixels in a 72-bit word across two 512x36 blocks, or a third
       EBR.
     - tests/unit/display_smoke (every displayed pixel against the model's
       color coding); the buffer is one 512x72 cell of two EBRs.
   * - R11
     - A divider flop's output used as a clock changes one delta after the
       core flops, so the ASIC view's register file captures next-cycle
       values and register reads differ between the views.
     - high
     - The ASIC register clock is a clock-gate cell on the core clock enabled
       by the divider phase, and the FPGA view uses the phase as an enable.
     - tests/top/run.sh --view both with compare_views.py (CYCLE_COUNTER,
       FRAME_CYCLES, outputs); tests/unit/core view comparison.
   * - R12
     - Bank 8 is the configuration bank, and all 13 of its pins carry the
       USB FIFO, including the SPI configuration pins.
     - medium
     - SYSCONFIG settings release the pins, and the board holds the USB FIFO
       off the bus during configuration with pull-ups on OE_N and RD_N.
     - flow/pin_plan.py --check and flow/pnr_top.sh, which reads the
       SYSCONFIG setting back from the bitstream configuration. Not yet run
       on the whole design.
   * - R13
     - The write of row y + 10 overwrites the slot of row y - 8 while late
       tap reads of the last pixels of row y still need it (x = 639, vector
       (-639, -8)).
     - high
     - The store write is delayed by the center-to-tap latency, which is
       odd, so with even widths the taps stay clear of the write and the
       center read never shares the write's bank.
     - tests/unit/core job "oldest row tap" with the vector (-(W - 1), -8)
       on the last column; the slot assertion in flow_store.
   * - R14
     - A ring of two one-frame descriptors fills the four-entry queue with
       A, B, A, B, and the stale copy of A runs after A was returned to the
       host.
     - high
     - The prefetcher stops when the next pointer equals the oldest
       descriptor it has fetched but not released, and fetches it again only
       after its ownership write-back.
     - murphi/run.sh (ring cases); tests/unit/dma "ring of two frames and
       rewind to stale copies".
   * - R15
     - An asynchronous host mem reset reaches the SDRAM I/O registers at
       different times near the clock edge and turns a WRITE into a write at
       another column.
     - high
     - Host-requested resets are asserted synchronously in the target
       domain. The mem restart ends at a command boundary and never resets
       the SDRAM I/O registers. Asynchronous assertion is kept for power-up
       and loss of lock.
     - tests/unit/sys_smoke (mem restart keeps rst_mem_n high);
       tests/unit/mem "warm restart in mid-traffic" and "whole memory".
   * - R16
     - Channel 6 clears ownership at the first refresh, so it cannot show
       the same frame twice while the core is stopped, and nothing selects
       the list of the last completed frame.
     - high
     - At each vertical blanking channel 6 runs a host-built list selected by
       the frame tag latched from channel 4, and neither tests nor clears
       ownership in it.
     - murphi/run.sh (display lists); tests/unit/dma_smoke display-frame
       cases (frame on the vertical blanking pulse, latched tag).
   * - R17
     - A core reset during a channel 4 write burst flushes the crossing FIFO
       with 22 of 32 words missing, and the in-order controller waits for
       them forever.
     - high
     - A write burst is requested only when a sys-side buffer holds all of
       it, so a core reset can flush the crossing at once. A requested burst
       always completes, and a core reset drops only the buffered words of
       no requested burst (R20).
     - tests/unit/dma "core reset in mid-frame". A top-level core reset
       while channel 4 writes is not yet in tests/top.
   * - R18
     - Four networks with a 12-bit weight payload cost 70 LUT positions a
       cell, and the whole design packed to 97,497 LUT positions against
       83,640 (first whole-design synthesis).
     - high
     - The candidate weight is 8 bits, (S * RANGE) >> 4, and the networks
       keep a register after every second stage only. A cell costs 62 LUT
       positions, and the sum of 25 weights fits 13 bits. This departs from
       the architecture's weight width (Refinement core section of the
       architecture).
     - tests/model (weight cases at 239 and 255), tests/unit/median,
       runs/median-ooc.rst, runs/synth-fit-2.rst.
   * - R19
     - The DMA held its descriptor queues in flip-flops and its stream FIFOs
       in distributed RAM, 22,151 LUT positions against the 7,200 estimated,
       with no EBR.
     - high
     - Stream FIFOs in EBR, one shared descriptor table, counters in one
       row store. It uses 20 EBRs against the architecture's 12 and is still
       about twice its LUT estimate.
     - tests/unit/dma on ten seeds with its planted faults, runs/dma-area.rst.
   * - R20
     - Channel 5 is stopped in mid-pair with the core behind it, then a sys
       reset and a core reset restart the pair. Between the two resets the
       stopped channels 4 and 5 take the rest of the old pair from the core
       crossings into their sys-side buffers, and the next pair is written 4
       and 8 words late.
     - high
     - At every core reset channels 4 and 5 empty their sys-side buffers,
       running or not, except for bursts already requested, and take no
       stream word until the buffer is empty.
     - tests/top control sequence check "output stop clean pairs".
   * - R21
     - Channel 0 ran X in slot 1, whose completion row ends at generation 1
       with 320 words. Y is queued in slot 1 (generation flipped to 0) and
       dropped by a core abort, which leaves the bit. H queued in slot 1
       after the rewind flips it back to 1, and its bursts add to X's words,
       so H is written back with 5,120 bytes for 2,560.
     - high
     - The generation flips at dispatch, since only a dispatched descriptor
       writes the row. The completion unit replaces a row of another
       generation instead of adding to it, and a dispatched descriptor that
       issued no burst retires without a write-back (DMA engine, Completion
       tables).
     - tests/unit/dma ``dropped_slot_reused_after_core_reset``,
       ``unstarted_descriptor_after_stop`` and "slot reused after a stop
       before the first burst"; the Murphi pipeline model (plant 7).
   * - R22
     - The restart level rises at L and falls again as channel 1's fetch
       clears its drained bit. Channel 0's rewind visit at L + 8 is taken by
       a DMA_STATUS read, so at L + 16 the level is low, channel 0 stays
       core-aborted, the core stalls on it and channels 1 to 5 never drain
       again.
     - high
     - Six restart grants set together at the rise and cleared by each
       rewind, or all at once by a new core reset. The rewind needs
       ``core_in_reset`` low. The one-sided frame counts are cleared once
       per restart.
     - tests/unit/dma ``register_access_takes_rewind_visit``; the grants
       are part of the Murphi pipeline model.
   * - R23
     - A core reset while channels 4 and 5 both run the END_OF_FRAME row of
       F1 writes both back with code 5. Counting them completes the pair
       F1, the frame heads move to F2, and the rewind never redoes F1's
       last rows.
     - high
     - Only END_OF_FRAME write-backs with status 0x1 count toward a frame
       pair or store a frame tag.
     - tests/unit/dma ``core_reset_in_end_of_frame_rows``.
   * - R24
     - The display holds line 0 of the list L started by RUN until display
       line 0, so pulse P1 falls inside L and is kept. D(P1) is entered at
       L's end and shown after P2, and from then on every frame is shown one
       refresh after the pulse whose tag selected it, so the display's
       FRAME_TAG names the wrong frame.
     - medium
     - A pulse starts a frame only when channel 6 waits at a frame boundary
       with every slot retired, and is dropped otherwise. The frame shown
       after a pulse is then the one its tag names, with about 2,500 sys
       cycles of margin for the last write-back.
     - ``display_frames_on_vblank`` (smoke) retimed to this rule;
       tests/unit/dma ``display_frames_against_line_zero_hold`` against a
       display model that holds line 0. Channel 6 against the real display
       is not run.
   * - R25
     - At 40-byte descriptors channel 0 needs one every 72 cycles, but its
       walk alone takes three visits and two memory round trips of 100 to
       500 cycles each, so the frame ring fills and fetch stops.
     - medium
     - The minimum length comes from the slowest serial chain at a 300-cycle
       round trip and from the descriptor traffic: 1,024 bytes on channels
       0 to 6, a list rule for the host.
     - tests/unit/dma ``minimum_length_descriptors_at_full_load``, with the
       300-cycle round trip of descriptor commands that the DMA chapter
       assumes.
   * - R26
     - After a rewind the ring count already includes the head H. If H's
       fetch return appended it again, the ring would hold H twice, the
       second pair would walk H's frame a second time and DMA_FRAME_HEAD
       would lag one frame.
     - medium
     - The fetch return of the refetched head neither appends to the ring
       nor rewrites its held entry, and refetch head and frame start next
       are stated for the rewind.
     - tests/unit/dma ``frame_pairs_after_rewind``.
   * - R27
     - RUN = 0, DMA_NEXT = X and RUN = 1 in one transfer reach the channel
       long before its stop drains. A stop final that writes the fetch
       pointer and state overwrites X and READY, and a stop leaves DMA_NEXT
       past the dropped descriptors.
     - medium
     - Stop final changes neither RUN nor the fetch state, and sets DMA_NEXT
       to the first dropped descriptor only while DMA_NEXT has not been
       written since. A fetch error halts like a stop, with the same rule.
     - tests/unit/dma ``quick_restart_after_stop``, ``dma_next_after_stop``
       and ``dma_next_after_fetch_error``, with the ring on channel 7 and
       every ``start`` of the unit testbench, and
       ``resume_after_stop_before_first_burst`` for a stop before the first
       burst of the running descriptor.
   * - R28
     - Channel 2 is in its halt abort when the core is reset, so it records
       no core abort and is never rewound. After CLEAR_ERROR it resumes
       mid-frame while the other channels restart F1.
     - medium
     - A core reset is recorded beside a halt or stop. The rewind waits for
       halt final and then moves DMA_NEXT to the frame head, keeping HALTED.
     - tests/unit/dma ``core_reset_on_halting_channel`` and
       ``core_reset_on_halted_channel``.
   * - R29
     - The plan's timing table leaves out the 8:1 status select from the
       masters into S0, the live halt into 79 RAM write enables in S3 and
       the S4 delivery across the die, about 11.5 to 13 ns against 12.0 ns.
     - medium
     - A sample register one cycle before S0, the table address from a flop
       with the action executed in S4, the masters loading from the S4
       output flops, and a master that refuses a dispatch while halted, so
       no live halt is tested. The boundary gap grows to 25 cycles.
     - runs/dma-area.rst, out of context on seeds 1 to 3; the refused
       dispatch by tests/unit/dma ``dispatch_to_locally_halted_master``.
   * - R30
     - The EBR miss assumed that two FIFOs sharing a pair need alternating
       memory-side access, but all returns share one path and one write
       burst supplies data at a time.
     - low
     - The arithmetic is corrected (about 400 LUT positions for 12 EBR).
       The sharing is not done in this step, and the miss stays listed.
     - runs/dma-area.rst (EBR count).
   * - R31
     - The whole-design estimate left out the 280 ``TRELLIS_COMB`` that the
       plan derived, 69,200 instead of 69,431.
     - low
     - 74,559 - 10,918 + 5,510 + 280 = 69,431 (68,821 to 70,021).
     - flow/synth_top.sh on the built design.
   * - R32
     - The bandwidth check used the memory chapter's 88.5% instead of the
       requirement's 350 MB/s.
     - low
     - 350 - 61.35 = 288.65 MB/s, so 6.144 MB takes 21.3 ms of 33.3 ms.
     - arithmetic only
   * - R33
     - The sys reset case claimed that the flush keeps late core output out
       of a frame, but the FIFO is empty after the reset, so the flush ends
       at once. It also claimed that a slot is held until ownership returns,
       which is false on channels 0 to 5.
     - low
     - Only the core reset that the host must send after a sys reset keeps
       the output out, and the hold rule is restated per channel.
     - tests/top control sequence ("sys reset recovery"); tests/unit/dma
       ``sys_reset_then_core_reset_flush``.
