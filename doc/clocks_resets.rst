Clocks and resets
=================

Three PLLs make every fabric clock. PLL A and PLL B take the 25 MHz board
oscillator, and PLL C regenerates the 60 MHz CLKOUT of the USB FIFO device.
No fabric clock is gated or divided. The core clock is stopped and stepped
through a clock enable, and the register clock of the core is the core clock
with a phase enable. Every domain has its own reset, asserted asynchronously
by power-up, the button or loss of lock and released through ``reset_sync``.
Host-requested resets are asserted synchronously inside the target domain.

Clocks
------

.. list-table:: Clock domains
   :header-rows: 1
   :widths: 12 12 26 50

   * - Domain
     - Frequency
     - Source
     - Contents
   * - ref
     - 25 MHz
     - oscillator on B11 (PCLKT0_0)
     - PLL A and PLL B references only
   * - mem
     - 125 MHz
     - PLL A CLKOP
     - SDRAM controller and every SDRAM I/O register
   * - mem_out
     - 125 MHz
     - PLL A CLKOS
     - the two ODDRX1F that forward the SDRAM clocks
   * - sys
     - 62.5 MHz
     - PLL A CLKOS2
     - DMA, arbiter, speed bridge sys side, register bus, system registers,
       core control, display line writer and color coder, trace buffer
   * - core
     - 50 MHz
     - PLL A CLKOS3
     - refinement core, its register file on the phase enable
   * - pix
     - 71.000 MHz
     - PLL B CLKOS
     - display scan-out, video output registers and the forwarded video
       clock
   * - usb
     - 60 MHz
     - PLL C CLKOS, from CLKOUT on P3
     - USB FIFO port and its I/O registers

Every output uses feedback from CLKOP and a zero-phase setting of
CPHASE = DIV - 1. A phase shift adds whole VCO periods to CPHASE and eighths
of a VCO period in FPHASE.

.. list-table:: PLL settings
   :header-rows: 1
   :widths: 10 10 10 10 14 46

   * - PLL
     - CLKI_DIV
     - CLKFB_DIV
     - VCO
     - Output
     - Divider and phase
   * - A
     - 1
     - 5
     - 500 MHz
     - CLKOP
     - DIV 4, CPHASE 3 (mem, also the feedback)
   * -
     -
     -
     -
     - CLKOS
     - DIV 4, CPHASE 3 + s / 8, FPHASE s mod 8 (mem_out)
   * -
     -
     -
     -
     - CLKOS2
     - DIV 8, CPHASE 7 (sys)
   * -
     -
     -
     -
     - CLKOS3
     - DIV 10, CPHASE 9 (core)
   * - B
     - 5
     - 2
     - 710 MHz
     - CLKOP
     - DIV 71, CPHASE 70 (10 MHz feedback only)
   * -
     -
     -
     -
     - CLKOS
     - DIV 10, CPHASE 9 (pix)
   * - C
     - 1
     - 1
     - 600 MHz
     - CLKOP
     - DIV 10, CPHASE 9 (feedback only)
   * -
     -
     -
     -
     - CLKOS
     - DIV 10, CPHASE 9 + u / 8, FPHASE u mod 8 (usb)

The mem_out phase is the parameter ``MEM_OUT_PHASE_STEPS`` of
``flowref_top`` and the usb phase is ``USB_PHASE_STEPS``, both counted in
eighths of a VCO period, which is 11.25 degrees of mem_out and 4.5 degrees of
usb. In the table s is MEM_OUT_PHASE_STEPS and u is USB_PHASE_STEPS. The
memory chapter sets s = 3 from the SDRAM interface budget (CLKOS 0.75 ns
after CLKOP). The host bridge budget takes its input hold from a DELAYG
instead of a clock phase, so u is 0.

The SDRAM clocks leave through ODDRX1F with D0 = 1 and D1 = 0 on mem_out. The
video clock leaves through ODDRX1F with D0 = 0 and D1 = 1 on pix, which
inverts it, so the sink samples each pixel half-way between the edges of
the OFS1P3DX video output registers. All three clock outputs and every SDRAM,
USB and video signal use I/O cell registers, so their pad timing does not
depend on placement. The budgets of these outputs are in the chapters Memory
system (Interface timing), Host bridge (Timing budget) and Display (Output
timing).

The LPF constrains clk_ref at 25 MHz and usb_clkout at 60 MHz, and repeats
the PLL outputs at the frequencies that nextpnr derives from them, so that a
changed divider shows up as a disagreement in the log. mem_out drives no
fabric flop and has no Fmax of its own.

Clock and reset inputs
----------------------

No register samples a clock or reset input against another clock, so their
budgets are limits on the source rather than setup and hold windows. The
oscillator and reset circuit are not chosen, and the ECP5 PLL limits could
not be read from the public material available, so every figure below is
assumed. The PLL limits must be confirmed in ECP5 and ECP5-5G Family Data
Sheet, section sysCLOCK PLL Timing.

.. list-table:: Input budgets
   :header-rows: 1
   :widths: 16 44 40

   * - Input
     - Requirement on the source
     - Design side
   * - clk_ref (B11)
     - 25 MHz within +-100 ppm, LVCMOS33, with jitter inside the PLL input
       limit (assumed). At +-100 ppm the frame rate stays within 59.90 to
       59.92 Hz and the refresh interval of 975 mem cycles below 7.801 us.
     - Primary clock pin to the CLKI of PLL A and PLL B. Phase detector
       25 MHz and VCO 500 MHz in PLL A, 5 MHz and 710 MHz in PLL B, inside
       the assumed limits of 3.125 MHz at least at the phase detector and
       400 to 800 MHz for the VCO.
   * - usb_clkout (P3)
     - 60 MHz from the USB FIFO device, whose edges the host bridge budget
       times (chapter Host bridge, section Timing budget).
     - Dedicated input of PLL C, phase detector 60 MHz, VCO 600 MHz. A loss
       of lock resets the usb domain alone.
   * - button_reset_n (A6)
     - Low for at least 1 us per press and free of bounce (assumed, a
       debounced board signal with a pull-up).
     - Asserts every domain reset asynchronously through the ``reset_sync``
       of each domain, which releases it on the third rising edge of the
       domain clock after the input rises. A pulse much shorter than a clock
       period can clear only part of a synchronizer and give a reset of one
       cycle, hence the minimum width.

Crossings
---------

nextpnr times every path between two clocks as unrelated, so every crossing
is safe by its structure and bounded in its routed delay. The crossings, their
structures and bounds are listed in the chapter Clock crossings.

Reset sources
-------------

.. list-table:: Reset signals
   :header-rows: 1
   :widths: 18 16 30 36

   * - Signal
     - Domain
     - Asserted by
     - Resets
   * - rst_control_n
     - sys
     - power-up, button, PLL A lock
     - reset control, system registers, core control, host bridge sys side,
       register interconnect, synchronizers of the SDRAM status and refresh
       figures
   * - rst_sys_n
     - sys
     - as rst_control_n, and host sys reset
     - DMA, memory system sys side, display sys side, trace buffer
   * - core_in_reset
     - sys
     - host core reset and host sys reset, as one flop
     - sys side of the core stream crossings, restart of DMA channels 0 to 5
   * - rst_mem_n
     - mem
     - power-up, button, PLL A lock
     - SDRAM controller with full initialization, mem side of the speed
       bridge, SDRAM I/O registers
   * - mem_restart
     - mem
     - host mem reset, as a synchronous level
     - warm restart of the SDRAM controller
   * - rst_core_n
     - core
     - power-up, button, PLL A lock, host core reset
     - refinement core and its register file, core side of the stream
       crossings, step counter
   * - rst_pix_n
     - pix
     - power-up, button, PLL B lock, host pix reset
     - display scan-out, pix side of the line crossing
   * - rst_usb_n
     - usb
     - power-up, button, PLL C lock, host usb reset
     - host bridge usb side and its I/O registers

The button input is combined with the lock signals without filtering, so the
board must debounce it. A bounce only repeats the reset. The host bridge and
the register interconnect stay on rst_control_n, so that the reply to the
write that requests a sys reset still reaches the host and the host can read
RESET_STATUS while the sys datapath is in reset.

Host-requested resets
---------------------

RESET_PULSE and RESET_HOLD in the system registers request resets. For every
domain a request level runs from the sys domain to the target domain through
a four-phase handshake. The request rises only while the domain is seen out
of reset, and it falls only once the domain is seen in reset and its hold bit
is clear. The target domain detects the rising request, counts 64 of its own
cycles and keeps its reset asserted for those cycles and for as long as the
request stays high. The reset is a flop output that changes on the domain
clock, so every flop of the domain sees the same edge. RESET_STATUS of a
domain is 1 from the write that requests the reset until the domain is seen
out of reset again, so it covers the whole reset.

A pulse reset lasts exactly 64 domain cycles, because the handshake returns
in fewer than 20 cycles of the target clock in every domain. A hold lasts for
at least 64 cycles and ends when RESET_HOLD is cleared and the clear has
crossed. A pulse requested while the same domain is already seen in a host
reset merges with it. A pulse requested after the domain has left reset but
before RESET_STATUS has cleared starts a second reset.

For mem the request is not a reset. It drives mem_restart, a level in the
mem domain, and the SDRAM controller performs its warm restart, so the I/O
registers that drive the SDRAM are never reset by the host.

core_in_reset is a single sys flop, high while RESET_STATUS bit 2 is set and
while the sys datapath is in a host reset. It rises before the core enters
reset and falls only after the core has been seen out of reset. The DMA input
of the same name and the sys side of the six core stream crossings use this
one signal. The core register toggles in core control are cleared only once
the core is seen in reset, so the core never takes the clearing edge for a new
request.

Single-domain resets
--------------------

.. list-table:: Outcome of a host reset of one domain
   :header-rows: 1
   :widths: 10 45 45

   * - Domain
     - Reset
     - Kept, and what the host sees
   * - mem
     - mem_restart for 64 mem cycles or while held. The controller cuts the
       burst on the bus at a 64-bit word boundary, precharges, issues each
       refresh as it falls due, and after the request drops issues the
       refreshes still owed, reloads the mode register and runs the rest of
       the cut burst before the burst that was waiting.
     - SDRAM contents, every bridge FIFO, the burst waiting in the
       controller, the DMA and every descriptor. Every word of a cut burst
       is transferred exactly once and without an error flag, so the DMA
       sees only a delay and every channel runs on. SDRAM_STATUS bit 1 is
       set. The 100 us initialization wait is not repeated.
   * - sys
     - rst_sys_n for 64 sys cycles. Every DMA channel and register, the
       arbiter, the SDRAM counters and all four bridge FIFOs, the display
       registers, line writer and token FIFO, and the trace buffer are
       cleared. Through core_in_reset the sys side of the six core stream
       crossings is flushed.
     - System registers, core control, the core with its registers, the host
       bridge, the interconnect and the SDRAM controller, which drops its
       waiting burst, ends a write that runs out of data and keeps
       refreshing. Every channel comes back with RUN clear, and descriptors
       that were queued stay owned in memory. The core keeps its frame in
       progress and sees its streams stop, so the host resets the core
       before it starts channels 0 to 5 again. ENABLE of the display is
       clear, so the display shows black with its syncs running until the
       host sets it. A trace recording is lost and ENTRY_COUNT reads 0.
   * - core
     - rst_core_n for 64 core cycles or while held. The core and its register
       file return to their reset values (ENABLE 0, WIDTH 640, HEIGHT 400,
       THRESHOLD 29, FAIL_FACTOR 2), a step in progress ends and the six
       stream crossings are flushed. While core_in_reset is high, channels 0
       to 5 stop at a burst boundary, write back the running descriptor with
       code 5 and drop the read data still returning. Channels 0 to 3 empty
       their stream FIFOs also when stopped. The running channels then
       rewind together to their frame heads.
     - CORE_RUN, so a running core runs again after the reset, and the range
       table. A core access in flight ends with an error, and core accesses
       are refused until CORE_STATUS bit 2 clears. The host writes the core
       registers and ENABLE again before the next frame.
   * - pix
     - rst_pix_n for 64 pix cycles or while held. The raster restarts at line
       0, column 0, with DE and HSYNC low, VSYNC high and black color during
       the reset. The token FIFO is flushed, the lines of the interrupted
       frame are dropped and the first frame after the release is black.
     - Display registers, UNDERRUN_COUNT and everything outside the display.
       The first falling edge of VSYNC comes 1,156,323 pix cycles after the
       release.
   * - usb
     - rst_usb_n for 64 usb cycles. All USB strobes go high, the data bus is
       released, and the bytes in both crossings and the staging buffer are
       dropped. The packet engine waits until the usb side has left reset.
     - The sys side of the bridge and every other block. A register access
       already issued completes, but the packet in progress and its reply
       are cut, including the reply to the RESET_PULSE write itself. The
       host recovers as given in the chapter Interface.

A loss of PLL A lock resets mem, sys and core together, including
rst_control_n and a full SDRAM initialization with its 100 us wait. A loss of
PLL B lock resets pix alone and a loss of PLL C lock usb alone. The button
resets every domain.

First cycle after a reset
-------------------------

No port accepts a transfer while the logic behind it is in reset. The table
gives what each port that another domain feeds does in the first cycle after
the reset or stop ends, which the reset sequence of the top-level testbench
counts in the design.

.. list-table:: Ports in the first cycle after a reset
   :header-rows: 1
   :widths: 14 30 56

   * - Reset
     - Port
     - First cycle
   * - sys
     - register windows of the DMA, SDRAM controller, display and trace
       buffer
     - An access that the interconnect held through the reset is presented
       and taken. The SDRAM, display and trace registers end it in the next
       cycle. The DMA ends it within 44 cycles, because its descriptor
       processor first runs a clearing pass of 32 cycles and then serves the
       access in the visit of its channel (chapter DMA engine, section
       Register port).
   * - sys
     - SDRAM registers
     - SDRAM_STATUS, SDRAM_REFRESH_COUNT and SDRAM_REFRESH_OWED_MAX read the
       controller's state, because their synchronizers are cleared only by
       rst_control_n and keep sampling through a host sys reset.
   * - core
     - core window of core control
     - Open from the first cycle after RESET_STATUS bit 2 clears.
   * - core
     - core stream ports
     - Closed in the first enabled cycle after rst_core_n rises and open from
       the second, because the ports open on a flop set by the first enabled
       cycle. Nothing can be waiting, because the crossings are flushed and
       their sys side stays closed until core_in_reset falls.
   * - core stop or step
     - core stream ports
     - Open in the first cycle with core_clock_enable high. A word waiting at
       an input whose queue has room, and an output word whose crossing has
       room, move in that cycle.
   * - mem
     - burst waiting in the controller
     - The restart ends when the controller enters its run state after the
       mode register load. The burst in the lookahead register issues its
       first command in that cycle, one cycle before RESTARTING clears, and
       no command of it issues during the restart. After a cut this is the
       remainder of the cut burst, and the burst that was waiting follows
       it.
   * - pix
     - line crossing
     - Closed and empty, because a pix reset flushes it. The raster restarts
       at line 0, column 0, and the pins show that position three pix cycles
       after the release.
   * - usb
     - USB FIFO receive pins
     - A byte that the device offers through the reset is not read during it.
       After the release the receive crossing opens once its session
       handshake has completed, OE_N falls and RD_N follows one edge later.
       The handshake crosses to sys and back, so the first byte moves within
       16 usb cycles of the release.

Core control
------------

CORE_RUN, CORE_STEP and the core reset reach the core as core_clock_enable
and rst_core_n, which are flop outputs in the core domain. The core clock
itself always runs.

core_clock_enable is high while the synchronized run level is high or the
step counter is not zero. A write of N to CORE_STEP loads the counter in the
core domain, which counts down once per core cycle, so core_clock_enable is
high for exactly N core cycles. A step starts only after the run level has
been seen low, so it never overlaps the last cycles of a run. CORE_STEP is
accepted only while CORE_RUN is clear, the previous stop has been applied,
no step is in progress and the core is out of reset, and only for N from 1
to 2^24 - 1. Any other write to CORE_STEP ends with an error and changes
nothing.

The sys side follows core_clock_enable through a two-flop synchronizer, and
the trace takes CORE_RUN and CORE_STOP from that copy. A step of N cycles is
therefore traced as CORE_STEP, then CORE_RUN and CORE_STOP N core cycles
apart, and a core reset of a running core as CORE_RESET, CORE_STOP and,
after the release, CORE_RUN. CORE_STATUS bit 0 keeps the applied run level,
which a step leaves low. The register tells the host what it has asked for,
and the trace shows when the core was clocked.

Core register accesses (window 0x0010_0000) are issued to the core only while
CORE_RUN is set, the run level has been applied and the core is out of reset.
Any other access ends with an error response in the cycle after it arrives.
An address at or above 0x2000 in the window or not a multiple of four also
ends with an error. A stop is applied only when no core access is in flight.
The register bus carries one access at a time, so the stop write can only
arrive after the access in flight has ended. The core keeps its clock until
it has flipped the acknowledge toggle, so the toggles stay paired and the
next access is never answered with a stale acknowledge.

An issued access cannot be withdrawn, because the register file executes it
on the core side before the acknowledge returns. Its answer is bounded
instead. The request toggle is sampled at the next register tick, at most
two core cycles after it flips, and has passed the synchronizer one tick
later. The access executes at the tick after that, its read data settle for
two ticks, and the acknowledge toggle flips at the next one, at most 240 ns
after the issue. Two sys flops and the cfg_done cycle add up to 64 ns, so
cfg_done comes at most 19 sys cycles after the issue, a few more when the
access follows the start of a run so closely that the run level is still
crossing to the core. The short top-level run and its control sequence saw
at most 18 (FPGA view, seed 1, commit d233eb6). A core access therefore never reaches the
4096-cycle time-out of the interconnect. A simulation assertion in
``core_control`` stops the testbench when an access stays in flight for 64
sys cycles. Should the interconnect abandon a core access all the same, the
access would still complete on the core side with its answer dropped, and
the next access would wait for it.

A core reset ends a pending access with an error response at once and clears
both toggles, the request toggle in sys once the core is seen in reset and the
acknowledge toggle in the core with rst_core_n.

The step toggles are cleared in the same way. After an odd number of steps
both are set, and in a core reset the step acknowledge is cleared a few sys
cycles before the step toggle. The stepping flag (CORE_STATUS bit 1)
therefore compares the two toggles only while RESET_STATUS bit 2 is clear,
to avoid reporting and tracing a step that never starts. A step in progress
ends for the host when the reset is requested.
