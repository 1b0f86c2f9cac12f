Display
=======

The display unit shows the refined forward flow, color-coded, on a 1280x800
parallel RGB output at 71.000 MHz. Channel 6 delivers each 640x400 source
frame as a stream of flow words in the sys domain. The unit codes every pixel
into a 24-bit color in the sys domain and writes each source line into a
two-line buffer. The pix domain reads every buffered line twice and every
pixel twice, so each source pixel covers 2x2 display pixels. Lines pass from
sys to pix under a two-entry token FIFO, which carries the buffer half and the
source line number of each written line.

.. list-table:: Modules
   :header-rows: 1
   :widths: 24 12 64

   * - Module
     - Clock
     - Contents
   * - ``display_unit``
     - sys, pix
     - stream split, line writer, line buffer, line token FIFO and the
       crossings of settings and status
   * - ``flow_color_coder``
     - sys
     - nine-stage color pipeline, one pixel per cycle, four multipliers
   * - ``display_scanout``
     - pix
     - raster counters, line selection, buffer read and output registers
   * - ``display_registers``
     - sys
     - register slave at 0x0003_0000

Ports
-----

.. list-table:: display_unit ports
   :header-rows: 1
   :widths: 30 10 10 50

   * - Port
     - Direction
     - Clock
     - Meaning
   * - ``clk_sys``, ``rst_sys_n``
     - in
     - sys
     - sys clock and reset, asynchronous assertion
   * - ``clk_pix``, ``rst_pix_n``
     - in
     - pix
     - pix clock and reset, asynchronous assertion
   * - ``cfg_*``
     - in, out
     - sys
     - register slave port
   * - ``display_valid``, ``display_ready``, ``display_data[63:0]``
     - in, out, in
     - sys
     - channel 6 stream, two pixels per word, the earlier in bits 31:0
   * - ``display_frame_tag[31:0]``
     - in
     - sys
     - frame tag of the last frame completed by channel 4
   * - ``display_vblank``
     - out
     - sys
     - one-cycle pulse at the start of each vertical blanking interval,
       which starts the fetch of the next frame by channel 6 when channel 6
       waits at a frame boundary
   * - ``video_r``, ``video_g``, ``video_b``
     - out
     - pix
     - pixel color, 8 bits each, zero outside the active area
   * - ``video_hsync``, ``video_vsync``, ``video_de``
     - out
     - pix
     - syncs and data enable

Every video output comes from a register on ``clk_pix``. ``flowref_top``
adds the OFS1P3DX output registers, and the forwarded pixel clock is made
there too.

Video timing
------------

The raster follows CVT reduced blanking for 1280x800. A frame has 1440 x 823
pix cycles, which gives 49.31 kHz and 59.91 Hz.

.. list-table:: Raster
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Direction
     - Active
     - Front porch
     - Sync
     - Back porch
     - Polarity
   * - horizontal (pix cycles)
     - 1280
     - 48
     - 32
     - 80
     - positive
   * - vertical (lines)
     - 800
     - 3
     - 6
     - 14
     - negative

The counters run h from 0 to 1439 and v from 0 to 822. The active area is
h < 1280 and v < 800, HSYNC is high for 1328 <= h < 1360, and VSYNC is low
for the whole of lines 803 to 808, changing at h = 0. The outputs of
``display_unit`` follow the counters by three pix cycles (two for the buffer
read, one for the output register). A pix reset sets the counters to line 0,
column 0, so the first falling edge of VSYNC after the release of
``rst_pix_n`` comes 803 x 1440 + 3 = 1,156,323 pix cycles later.

Line buffer
-----------

Two source lines of 24-bit color take 30,720 bits. The buffer is one
``cell_ram_sdp_512x72`` (two 512x36 EBRs), written on ``clk_sys`` and read on
``clk_pix``. Each 72-bit word holds three pixels, so a line takes 214 words
and both lines fit in 428 of the 512 addresses.

.. list-table:: Buffer layout
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Value
   * - address
     - buffer half in bit 8, word floor(x / 3) in bits 7:0
   * - pixel x
     - bits 24 * (x mod 3) + 23 to 24 * (x mod 3) of its word
   * - last word
     - word 213 holds pixel 639 in bits 23:0 and zero above

Writer
~~~~~~

The writer starts a line when the token FIFO has room, which means that one
buffer half is free. It takes one pixel per sys cycle from the held stream
word, so ``display_ready`` is high at most every second cycle. After the last
pixel of the line has left the coder and been written, the writer pushes the
token (buffer half, source line) and moves to the other half and the next
source line. Source lines count from 0 to 399 and then wrap. The unit has no
frame marker other than this count, so channel 6 must deliver exactly 128,000
words (400 lines of 320 words) for each frame it is asked for.

Line selection
~~~~~~~~~~~~~~

The pix side keeps the number of the source line that it needs next. At
h = 1408, in the back porch, it decides the next display line y from the
token at the head of the FIFO.

.. list-table:: Decision for display line y
   :header-rows: 1
   :widths: 40 60

   * - Condition
     - Line shows
   * - ENABLE clear, as seen in pix
     - black, and the frame is no longer active
   * - y = 0 and the head is source line 0
     - source line 0, and the frame becomes active
   * - y = 0 and the head is not source line 0
     - black, and the frame stays inactive until the next line 0
   * - 0 < y < 800 in an active frame, head is source line y / 2
     - that line from the buffer
   * - 0 < y < 800 in an active frame, head is another line or absent
     - UNDERRUN_COLOR, with one count in UNDERRUN_COUNT
   * - 0 < y < 800 in an inactive frame
     - black

At h = 1280 of every odd display line of an active frame the needed line
advances to (y + 1) / 2, or to 0 after line 799. A head token that is not the
needed line is released at once, so each shown line is handed back right
after its second display line, and a line that arrives too late is dropped.
An inactive frame needs line 0 throughout, so it drops every other line and
keeps line 0 of the next frame once it arrives. The decision for each display
line is independent, so a source line that arrives during its first display
line is still shown on its second.

A freed half must hold its next line before the decision two display lines
later, a window of 2 x 1440 + 128 = 3,008 pix cycles (42.4 us, or 2,648 sys
cycles). Coding and writing a line with the stream at full rate take about
660 sys cycles, so channel 6 can fall behind by about 1,980 sys cycles
(31.7 us) on any line without an underrun.

Disabled display
~~~~~~~~~~~~~~~~

While ENABLE is clear, ``display_ready`` and ``display_vblank`` stay low and
every display line is black with the syncs running. When ENABLE is cleared
during a line, the rest of that line is black. After ENABLE is set, every
``display_vblank`` requests a frame. Channel 6 takes the request only while it
waits at a frame boundary with its previous frame written back, and the frame
is then shown from the next display line 0. A request that comes while
channel 6 still fetches a frame, such as the frame of a list started by RUN,
is dropped (chapter DMA engine, section Display channel). Before a frame has
been delivered the display stays black and no underrun is counted.

Color coding
------------

Hue gives the direction and saturation the magnitude of each vector, on the
usual HSV wheel. Flow points right in red, down in chartreuse, left in cyan
and up in violet, and a zero vector is white. A failed check halves every
channel. For a flow word with components u and v (1/16 pixel) and check bit
p, and the 16-bit COLOR_SCALE value s, the color is computed as below, with
integer division rounding down.

.. code-block:: text

   a = |u|      b = |v|      big = max(a, b)      small = min(a, b)
   magnitude  = big + ((3 * small) >> 3)
   saturation = min(256, (magnitude * s) >> 8)
   ratio = (32 * small) / max(big, 1)                      (0 to 32)
   angle = ANGLE[ratio]
   q = angle when a >= b, else 64 - angle
   hue = q          when u >= 0 and v >= 0
         256 - q    when u >= 0 and v <  0
         128 - q    when u <  0 and v >= 0
         128 + q    when u <  0 and v <  0                 (mod 256)
   position = 6 * hue      sector = position >> 8      f = position & 255

.. list-table:: Wheel color (R, G, B) by sector
   :header-rows: 1

   * - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - 255, f, 0
     - 255 - f, 255, 0
     - 0, 255, f
     - 0, 255 - f, 255
     - f, 0, 255
     - 255, 0, 255 - f

Each wheel channel w becomes ``255 - ((saturation * (255 - w)) >> 8)``, and
when p is 0 every channel is then shifted right by one. ANGLE[t] is
round(128 / pi * atan(t / 32)) for t = 0 to 32:

.. code-block:: text

   0 1 3 4 5 6 8 9 10 11 12 13 15 16 17 18 19 20 21 22 23 24 25 25 26 27 28 29 29 30 31 31 32

A vector of magnitude 255 * 256 / s reaches full saturation, so the reset
value s = 256 saturates at 16 pixels. Every passed pixel has a largest channel
of exactly 255 and every failed pixel one of exactly 127, and the reset
UNDERRUN_COLOR (0x40_4040) is neither, so an underrun line cannot be taken for
flow. The bit-exact model has the same function as ``flowref::flow_color`` in
``model/src/color.cpp``. In hardware the ratio comes from a restoring division
of two quotient bits per stage, and the four multipliers are the saturation
product and the three channel products.

Registers
---------

The registers are reset by ``rst_sys_n``. Every access ends in the cycle after
it arrives. Unmapped offsets and writes to read-only registers end with an
error.

.. list-table:: Display registers (offsets from 0x0003_0000)
   :header-rows: 1
   :widths: 9 18 8 12 53

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - DISPLAY_CONTROL
     - RW
     - 0
     - bit 0 ENABLE
   * - 0x04
     - DISPLAY_STATUS
     - RW
     - 0
     - bit 0 UNDERRUN, sticky, cleared by writing 1. bit 1 FRAME_ACTIVE
       (read-only), 1 while the current frame started with source line 0
   * - 0x08
     - UNDERRUN_COUNT
     - R
     - 0
     - display lines shown in UNDERRUN_COLOR
   * - 0x0C
     - FRAME_TAG
     - R
     - 0
     - ``display_frame_tag`` latched with the last ``display_vblank``. It
       names the frame shown after that blanking interval when channel 6 took
       the request, and a frame that is not shown when channel 6 dropped it
   * - 0x10
     - COLOR_SCALE
     - RW
     - 0x100
     - bits 15:0, magnitude scale s. It applies to pixels as they are coded,
       so it is best written just after a ``display_vblank``
   * - 0x14
     - UNDERRUN_COLOR
     - RW
     - 0x40_4040
     - bits 23:0, R in 23:16, G in 15:8, B in 7:0
   * - 0x18
     - FRAME_REQUESTS
     - R
     - 0
     - ``display_vblank`` pulses issued

Clock crossings
---------------

Every crossing uses a structure from the chapter Clock crossings. The routed
delay of each path must be below one period of the sampling clock (14.08 ns
for pix, 16.0 ns for sys).

.. list-table:: Crossings of the display
   :header-rows: 1
   :widths: 30 9 9 52

   * - Signal (instance)
     - From
     - To
     - Structure
   * - line tokens, ``u_line_crossing``
     - sys
     - pix
     - ``async_fifo``, 10 bits, 2 entries. A token is pushed one cycle after
       the last buffer write of its line, so the buffer word is stable before
       it can be read.
   * - line buffer, ``u_line_buffer``
     - sys
     - pix
     - dual-clock EBR. A half is read only while its token is in the FIFO and
       written only while it is not.
   * - ENABLE, ``u_enable_sync``
     - sys
     - pix
     - ``sync_level``
   * - UNDERRUN_COLOR, ``u_color_request_sync`` and ``u_color_ack_sync``
     - sys
     - pix
     - toggle request and acknowledge. The 24-bit transfer register changes
       one cycle before the request toggles and only while no request is
       open.
   * - vertical blanking, frame active, pix out of reset and underrun
       toggle, ``u_status_sync``
     - pix
     - sys
     - ``sync_level``. The underrun toggle changes at most once per display
       line and passes one sys flop more than the reset level.

Resets
------

.. list-table:: Reset of one domain
   :header-rows: 1
   :widths: 12 44 44

   * - Reset
     - Effect
     - Kept
   * - sys
     - Registers return to their reset values, so ENABLE is clear and the
       pix side blanks within three pix cycles, cutting the line in
       progress. The writer, the coder and the token FIFO are cleared and
       ``display_ready`` is low during the reset. The host sets ENABLE again,
       and the frame requested by the next ``display_vblank`` that channel 6
       takes is shown.
     - Raster timing and sync. A sys reset never changes the syncs.
   * - pix
     - The raster restarts at line 0, column 0. During the reset DE and
       HSYNC are low, VSYNC is high and the color is black. The token FIFO
       is flushed and the first frame after the release is black. The
       writer finishes the interrupted frame, whose lines are dropped, and
       the next frame is shown.
     - Registers, the writer position in the stream and UNDERRUN_COUNT. The
       clearing of the underrun toggle is not counted.

Output timing
-------------

The 27 video signals (R, G, B, HSYNC, VSYNC and DE) leave through OFS1P3DX
registers on ``clk_pix`` in the I/O cells of bank 2, so they change together
on the rising edge of the pixel clock, whatever the placement. The forwarded
clock ``video_clk`` comes from an ODDRX1F on ``clk_pix`` with D0 = 0 and
D1 = 1. It falls with the data change and rises half a pix period later, and
the receiver samples on that rising edge. Every video pin is LVCMOS33. The
LPF sets no DRIVE or SLEWRATE for these pins, so the outputs use the defaults
of 8 mA and slow slew, which ecpunpack reads back from a bitstream packed with
these pins. All 28 registers pack into IOLOGIC cells: the routed run pnr F
(9c0ce0e, seed 3) has 86 IOLOGIC, which are the 58 of the SDRAM and these 28,
and the USB registers of bank 8 sit in SIOLOGIC cells.

The timing database of Project Trellis gives one figure per I/O type, which
does not change with drive or slew rate. The budget below therefore holds
for a short connection to a receiver on the carrier board, such as a DVI
transmitter. A panel on a cable needs its own budget with the rise times at
its load.

.. list-table:: Figures used (ns)
   :header-rows: 1
   :widths: 44 10 10 36

   * - Item
     - Min
     - Max
     - Source
   * - OFS1P3DX clock to output
     - 1.018
     - 1.018
     - Project Trellis ECP5 timing database, speed grade 8, IOLOGIC
       MODE=OREG
   * - ODDRX1F clock to output
     - 0.739
     - 0.743
     - same, IOLOGIC MODE=ODDRX1F
   * - LVCMOS33 output buffer
     - 1.819
     - 2.193
     - same, PIO IOTYPE=LVCMOS33, PADDO to PAD
   * - half period of ``clk_pix`` at the I/O cells, duty-cycle error and
       jitter
     - 6.742
     - 7.342
     - assumed, 7.042 +- 0.3
   * - period jitter of ``clk_pix``
     - -0.15
     - 0.15
     - assumed
   * - ``clk_pix`` skew between the I/O cells of bank 2
     - -0.2
     - 0.2
     - assumed
   * - board trace to the receiver, any signal
     - 0.4
     - 0.8
     - assumed
   * - receiver setup and hold at the rising clock edge
     - 2.0
     - 2.0
     - assumed, no receiver part chosen

Times are measured from the rising edge of ``clk_pix`` at the I/O cells that
launches a pixel. The data reach the receiver between 3.237 ns and
4.011 ns (clock to output, buffer and trace). The rising edge of
``video_clk`` that samples them arrives between 9.500 ns and 11.278 ns (the
half period with its error, the skew, the ODDRX1F, the buffer and the trace),
so at the connector the clock edge follows the data change by 5.49 to
8.04 ns, against half a period of 7.04 ns. The next pixel arrives from
14.085 - 0.15 + 3.237 = 17.172 ns on.

.. list-table:: Windows and margins at 71.000 MHz (ns)
   :header-rows: 1
   :widths: 22 48 15 15

   * - Window
     - Arithmetic
     - Available
     - Margin
   * - setup
     - 9.500 - 4.011
     - 5.49
     - 3.49
   * - hold
     - 17.172 - 11.278
     - 5.89
     - 3.89

A receiver that needs no more than 5.49 ns of setup and 5.89 ns of hold
works on these figures. DE and both syncs follow the same path as the color,
so the receiver sees them in the same pixel as the data that they frame.

Resources and timing
--------------------

An out-of-context run of ``flow/ooc.sh`` at 95 MHz on both clocks, a third
above 71 MHz, gave the figures below. The worst sys path runs from the pixel
select through the absolute values to the compare in the first coder stage.

.. list-table:: Out-of-context results, 95 MHz target
   :header-rows: 1

   * - Seed
     - pix Fmax
     - sys Fmax
     - LUTs
     - FFs
     - EBR
     - Multipliers
   * - 1
     - 124.1 MHz
     - 98.6 MHz
     - 1,158
     - 844
     - 2
     - 4
   * - 2
     - 128.6 MHz
     - 104.4 MHz
     - 1,158
     - 844
     - 2
     - 4
   * - 3
     - 121.8 MHz
     - 95.8 MHz
     - 1,158
     - 844
     - 2
     - 4

LUTs count a CCU2C as two. The token FIFO storage takes three distributed RAM
cells.

Verification
------------

``tests/unit/display_smoke/run.sh`` builds the unit in both wrapper views with
Verilator and runs a C++ testbench with sys at 16.0 ns and pix at 14.08 ns.
A channel 6 model starts a frame 64 sys cycles after each ``display_vblank``
and stalls at random. A monitor checks DE, HSYNC and VSYNC on every pix cycle
against the raster above, checks that the color is zero outside the active
area, and classifies every active line as black, underrun color, or a source
line. A source line must match ``flow_color`` of the source frame at
(x / 2, y / 2) in every pixel. The second line of each pair must equal the
first, every shown line of a frame must come from one source frame, a frame
once blanked must stay black, and line 0 must never underrun.

.. list-table:: Results of run.sh (each view)
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Result
   * - model spot values
     - 11 hand-computed colors match
   * - power-up, registers, disabled display
     - reset values, six refused accesses, an access in the first cycle
       after reset, no word taken and no pulse, first VSYNC 1,156,323 cycles
       after the release
   * - frames with 30% random stalls
     - every frame after the first request shows all 800 lines, no underrun,
       FRAME_TAG and FRAME_REQUESTS match, each pulse 7.9 to 18.9 ns after
       the start of blanking at the outputs
   * - color scale 40, 0xFFFF and 0
     - every pixel matches
   * - channel 6 held for 7,500 sys cycles at source line 200
     - 5 underrun lines (display lines 400 to 404), UNDERRUN_COUNT 5, sticky
       flag set and cleared, the following frame clean
   * - ENABLE cleared at line 300 and set again
     - one cut line, then black, no word taken and no pulse while disabled,
       full frames after
   * - sys reset of 64 cycles at display line 500
     - sync unchanged, one cut line, reset values read in the first cycle
       after the reset, full frames after ENABLE is set again
   * - pix reset of 64 cycles at display line 333
     - idle outputs during the reset, first VSYNC 1,156,323 cycles after the
       release, one black frame, full frames after, no underrun counted with
       the toggle at 1
   * - totals
     - 508 checks pass in each view (1016 passed, 0 failed), 24,998,400
       pixels compared, 9,763 line pairs, 27 pulses, identical output in
       both views

``tests/unit/display_smoke/plants.sh`` runs the test on changed copies of the
unit and fails unless each change is caught: HSYNC one cycle short, VSYNC low
after a pix reset, the hue mirrored in one quadrant, the source pixel advanced
on every display pixel, the line handed back after its first display line, an
underrun shown but not counted, the clearing edge of a pix reset counted, and
the first toggle value after a sys reset counted.

The top-level testbench runs the unit inside ``flowref_system`` with the
real channel 6 (the verification chapter gives its checks), including an
underrun, a held pix reset and the entry of channel 6 into a list from a
latched frame tag. Not verified: the crossing bounds in a routed full design,
the output timing budget with a chosen receiver and routed clock skew, and a
real display.
