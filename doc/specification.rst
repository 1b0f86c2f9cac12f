Flow refinement unit specification
==================================

The flow refinement unit takes a forward flow field, a backward flow field and
the two guide images of a frame pair, checks every vector of both fields for
round-trip consistency and replaces each field by the weighted median of its
5x5 window. Both directions are processed side by side at one pixel per clock
each. This chapter defines the data formats, the arithmetic to the bit, the
cycle behaviour of the core and the internal interfaces of the prototype. The
bit-exact model implements the arithmetic sections exactly, and every RTL
result is compared with it.

Data formats
------------

.. list-table:: Word formats
   :header-rows: 1
   :widths: 15 85

   * - Word
     - Layout
   * - Flow word
     - 32 bits. The horizontal component u is in bits 31:17 and the vertical
       component v in bits 16:2. Each is a 15-bit two's complement value in
       units of 1/16 pixel (-1024.0 to +1023.9375 pixels). Bit 1 is the check
       result on output (1 when the check passed) and is ignored on input.
       Bit 0 is written as zero and ignored on input.
   * - Guide word
     - 32 bits. R in bits 23:16, G in 15:8 and B in 7:0. Bits 31:24 are
       written as zero and ignored on input.

A frame is stored row-major with one word per pixel at a programmable base
address. Two 32-bit pixels share a 64-bit memory word, the pixel at the lower
address in bits 31:0. The frame width W and height H are core registers.
W must be even and between 16 and 640, and H between 8 and 400. The full size
is 640x400, so a frame occupies 1,024,000 bytes.

Throughout this chapter x is the column (0 to W-1), y the row (0 to H-1),
``>>`` is an arithmetic shift right (floor division by a power of two) and
``&`` a bitwise AND on the two's complement value.

Round-trip check
----------------

The forward check tests each vector of the forward field F against the
backward field B. The backward check is the same with the roles of F and B
exchanged. The description below is for the forward check.

For the pixel (x, y) with forward vector (fu, fv), the target in 1/16 pixel
is

.. code-block:: text

   tx = 16*x + fu        x0 = tx >> 4        ax = tx & 15
   ty = 16*y + fv        y0 = ty >> 4        ay = ty & 15

The four interpolation taps and their weights (0 to 256) are:

.. list-table::
   :header-rows: 1

   * - Tap
     - Position
     - Weight
   * - 00
     - (x0, y0)
     - (16 - ax) * (16 - ay)
   * - 10
     - (x0 + 1, y0)
     - ax * (16 - ay)
   * - 01
     - (x0, y0 + 1)
     - (16 - ax) * ay
   * - 11
     - (x0 + 1, y0 + 1)
     - ax * ay

A tap is used when its weight is not zero. A tap whose weight is zero is
neither read nor tested, so a target exactly on a pixel uses one tap and a
target on a pixel row or column uses two. A used tap at (xt, yt) is valid
when 0 <= xt < W, 0 <= yt < H and -8 <= yt - y <= 8. The check fails when any
used tap is not valid. Otherwise the interpolated backward vector and the
residual are

.. code-block:: text

   su = sum over used taps of weight * Bu(tap)       (signed, 24 bits)
   sv = sum over used taps of weight * Bv(tap)
   iu = (su + 128) >> 8                              (half rounds up)
   iv = (sv + 128) >> 8
   ru = fu + iu                                      (signed, 17 bits)
   rv = fv + iv
   distance = |ru| + |rv|                            (unsigned, 18 bits)

and the check passes when distance <= THRESHOLD, the 16-bit check threshold
register in 1/16 pixel. Examples: v = +8.0 (fv = 128) puts the target on row
y + 8 with ay = 0, so only row y + 8 is used and the check can pass, exactly
as for v = -8.0. v = +8.0625 uses row y + 9 and v = -8.0625 uses row y - 9,
so both fail. A target on the last column with ax = 0 does not use column W.

Candidate weights
-----------------

The window of the pixel (x, y) holds the 25 candidates at (x + dx, y + dy)
with dx and dy from -2 to +2. Candidate c = 5*(dy + 2) + (dx + 2) runs from 0
(top left) to 24 (bottom right), and candidate 12 is the center. A candidate
is in the frame when 0 <= x + dx < W and 0 <= y + dy < H. Each candidate
carries its flow vector, its own check result and its guide color, taken from
the guide image of the same frame as the field (guide t for the forward
field, guide t+1 for the backward field).

.. list-table:: Spatial weight S by squared offset dx*dx + dy*dy
   :header-rows: 1

   * - 0
     - 1
     - 2
     - 4
     - 5
     - 8
   * - 15
     - 13
     - 11
     - 7
     - 6
     - 3

The color distance D of a candidate is |R - Rc| + |G - Gc| + |B - Bc|, taken
against the center's guide color (0 to 765). The range table RANGE holds 1024
entries of 8 bits written by the host, of which entries 0 to 765 are read.
The weight of a candidate is

.. code-block:: text

   w0 = (S * RANGE[D]) >> 4                          (8 bits, at most 239)
   w  = w0                     when the candidate's own check passed
   w  = (w0 * FAIL_FACTOR) >> 4  when it failed      (FAIL_FACTOR 0 to 15)
   w  = 0                      when the candidate is outside the frame

A candidate outside the frame carries the vector (0, 0) and a failed check.
Its weight is zero, so it never wins.

Weighted median
---------------

The u components and the v components are sorted separately, each with the
same 25 weights, in a 32-lane bitonic network. The sort key is 16 bits: a
padding flag in bit 15 above the component in offset binary (the component
with its sign bit inverted) in bits 14:0, so that unsigned key order is
signed component order. The payload is the 8-bit weight.

The seven padding lanes 0, 4, 8, 12, 16, 20 and 24 carry the key 0x8000 and
weight 0. Candidates 0 to 24 enter lanes 1, 2, 3, 5, 6, 7, 9, 10, 11, 13, 14,
15, 17, 18, 19, 21, 22, 23, 25, 26, 27, 28, 29, 30 and 31, in that order.

The network is the standard bitonic sorter of 15 stages:

.. code-block:: text

   for k in 2, 4, 8, 16, 32
     for j in k/2, k/4, ..., 1                     (one stage each)
       for every lane i with l = i xor j greater than i
         ascending cell when (i and k) = 0, else descending cell
         ascending:  swap lanes i and l when key[i] > key[l]
         descending: swap lanes i and l when key[l] > key[i]

A cell swaps only on a strictly greater key, so equal keys keep their lanes.
After the last stage the keys ascend from lane 0, and the padding lanes end in
lanes 25 to 31. The prefix sum P[i] is the sum of the sorted weights of lanes
0 to i and the total is P[31] (13 bits, at most 5975). The winner is the lowest lane i with
2 * P[i] >= total, and the refined component is the key of that lane with bit
14 inverted. When the total is zero the center's component is passed through.
Because every candidate with an equal key has the same value, the result does
not depend on the order of ties. A zero-weight candidate never wins while the
total is above zero.

The output word carries the refined u and v and, in bit 1, the center's own
check result.

Core streams and cycle behaviour
--------------------------------

The core has four input streams (forward flow, backward flow, guide t and
guide t+1) and two output streams (refined forward and refined backward), each
32 bits wide with valid and ready. Every stream carries the pixels of a frame
in row-major order, W*H words per frame, with no frame markers. Frames follow
one another. W, H, THRESHOLD and FAIL_FACTOR are latched when a frame starts.

The core works in steps. A frame takes (H + 11) * W steps, numbered by a step
row r from 0 to H + 10 and a column x. The step (r, x) takes flow word (r, x)
of both flow streams when r < H, takes guide word (r - 9, x) of both guide
streams when 0 <= r - 9 < H, and delivers output word (r - 11, x) of both
output streams when 0 <= r - 11 < H. The check of row r - 9 runs in step row
r, and the 5x5 window of output row r - 11 is complete after step row r. A
step is taken in a cycle when every word it needs has arrived and both output
streams have room. Without stalls the core therefore takes exactly one pixel
per clock per direction on every input it reads. The exact pipeline latency
and the cycle count of an unstalled frame are given in the cycle behaviour
section of the core.

Internal interfaces
-------------------

Streams
~~~~~~~

A stream has ``valid``, ``ready`` and ``data``. A word moves in a cycle in
which both valid and ready are high. Once valid is high it stays high, with
the same data, until the word moves. Ready may depend on valid. Inside the
sys domain the DMA streams are 64 bits wide and carry two pixels, the earlier
pixel in bits 31:0.

Register bus
~~~~~~~~~~~~

The register bus runs in the sys domain. It has one master, the USB packet
engine, and carries one access at a time. Addresses are byte addresses of
32-bit registers and must be multiples of four.

.. list-table:: Register bus signals
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - rb_req_valid
     - 1
     - master to slave
     - request present
   * - rb_req_ready
     - 1
     - slave to master
     - request taken
   * - rb_req_write
     - 1
     - master to slave
     - 1 for a write
   * - rb_req_addr
     - 32
     - master to slave
     - byte address
   * - rb_req_wdata
     - 32
     - master to slave
     - write data
   * - rb_rsp_valid
     - 1
     - slave to master
     - one-cycle response pulse
   * - rb_rsp_rdata
     - 32
     - slave to master
     - read data, zero for writes and errors
   * - rb_rsp_error
     - 1
     - slave to master
     - access refused

Every request gets exactly one response. An unmapped address, a write to a
read-only register, an access to the core window while the core is stopped
or in reset, and an access that its block has not answered within 4096 sys
cycles or the two cycles after them end with an error response. An access
that ends with an error has no effect. The interconnect stays out of a host
sys reset, so an access to a sys-domain block in reset waits and is served
after the reset, unless the time-out ends it first.

.. list-table:: Address map
   :header-rows: 1

   * - Base
     - Size
     - Block
   * - 0x0000_0000
     - 0x100
     - system: identification, clock and reset control, core control
   * - 0x0001_0000
     - 0x800
     - DMA, channel n at 0x0001_0000 + 0x100 * n
   * - 0x0002_0000
     - 0x100
     - SDRAM controller
   * - 0x0003_0000
     - 0x100
     - display
   * - 0x0004_0000
     - 0x10000
     - trace buffer
   * - 0x0010_0000
     - 0x2000
     - core register file and range table

Memory port
~~~~~~~~~~~

Each DMA channel has one memory port in the sys domain, and the arbiter joins
them into one port of the speed bridge, which adds a 3-bit requester id to
commands, read data and write-done tokens.

.. list-table:: Memory port signals
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - mp_cmd_valid, mp_cmd_ready
     - 1
     -
     - command handshake
   * - mp_cmd_write
     - 1
     - requester to memory
     - 1 for a write burst
   * - mp_cmd_addr
     - 24
     - requester to memory
     - address of the first 64-bit word (byte address bits 26:3)
   * - mp_cmd_len
     - 5
     - requester to memory
     - burst length in 64-bit words minus one (1 to 32 words)
   * - mp_wr_valid, mp_wr_ready
     - 1
     -
     - write data handshake
   * - mp_wr_data
     - 64
     - requester to memory
     - write data, in address order
   * - mp_rd_valid
     - 1
     - memory to requester
     - read data word; never stalled
   * - mp_rd_data
     - 64
     - memory to requester
     - read data, in address order
   * - mp_rd_last
     - 1
     - memory to requester
     - last word of a read burst
   * - mp_rd_error
     - 1
     - memory to requester
     - the word was not read correctly (never set by the present memory
       system)
   * - mp_wd_valid
     - 1
     - memory to requester
     - write-done token, one per write burst
   * - mp_wd_error
     - 1
     - memory to requester
     - the write burst ran out of data in a sys reset and was masked

A burst never crosses a 4 KB boundary. A requester issues a read only when it
can take the whole burst and every burst it has in flight without stalling,
and a write only when it holds the whole burst, so it then supplies one write
word per cycle. Read bursts return in the order of their commands. Write
data follows the order of the write commands.

Core register port
~~~~~~~~~~~~~~~~~~

The core register file runs on the core clock divided by two. Register bus
accesses to 0x0010_0000 to 0x0010_1FFF cross to it through a request and
acknowledge handshake and return an error response while the core is stopped
or in reset.

.. list-table:: Core registers (offsets from 0x0010_0000)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Meaning
   * - 0x000
     - CORE_ID
     - R
     - 0x464C_5752
   * - 0x004
     - CORE_CONTROL
     - RW
     - bit 0 ENABLE: frames are started while set
   * - 0x008
     - CORE_STATUS
     - R
     - bit 0 FRAME_ACTIVE, bit 1 INPUT_STALL, bit 2 OUTPUT_STALL
   * - 0x00C
     - WIDTH
     - RW
     - frame width, even, 16 to 640 (reset 640)
   * - 0x010
     - HEIGHT
     - RW
     - frame height, 8 to 400 (reset 400)
   * - 0x014
     - THRESHOLD
     - RW
     - check threshold, 16 bits, 1/16 pixel (reset 29)
   * - 0x018
     - FAIL_FACTOR
     - RW
     - bits 3:0, weight factor in 1/16 for a failed candidate (reset 2)
   * - 0x01C
     - FRAME_COUNT
     - R
     - frames completed since reset
   * - 0x020
     - FRAME_CYCLES
     - R
     - core cycles from the first step to the last output word of the last
       completed frame
   * - 0x024
     - CYCLE_COUNTER
     - R
     - free-running count of core cycles since reset
   * - 0x028
     - STALL_CYCLES
     - R
     - cycles of the last completed frame in which no step was taken
   * - 0x1000 + 4*i
     - RANGE[i]
     - RW
     - range table entry i (0 to 1023), bits 7:0. The table has no reset
       value and must be written before the first frame.

A write of an odd or out-of-range WIDTH, or of an out-of-range HEIGHT, ends
with an error response and leaves the register unchanged. A write to the
range table while a frame is active ends with an error
response and changes nothing, because the twelve table copies of each
direction are read on every step.

Descriptors
~~~~~~~~~~~

A descriptor is 32 bytes, 32-byte aligned. Data addresses and lengths are
multiples of 8 bytes, and every address lies in the 128 MB of SDRAM (bits
31:27 zero).

.. list-table:: Descriptor layout
   :header-rows: 1

   * - Offset
     - Field
   * - 0x00
     - read address (memory to stream)
   * - 0x04
     - write address (stream to memory)
   * - 0x08
     - length in bytes
   * - 0x0C
     - next descriptor pointer
   * - 0x10
     - actual bytes transferred, written back
   * - 0x14
     - status, written back: bit 0 DONE, bit 1 ERROR, bits 7:4 error code
       (1 bad address, 2 zero length, 3 bad next pointer, 4 memory error,
       5 aborted)
   * - 0x18
     - frame tag
   * - 0x1C
     - control: bit 0 OWNED (by hardware), bit 1 START_OF_FRAME, bit 2
       END_OF_FRAME, bit 3 INTERRUPT, bit 4 END_OF_CHAIN, bit 5 TO_MEMORY
       (channel 7 only: 1 for stream to memory)

A pushed descriptor of channel 7 runs whether or not RUN is set, after the
descriptor in progress, and is not written back to memory. The next pointer
of a descriptor with END_OF_CHAIN set is neither followed nor checked.

Write-back writes the 64-bit word at offset 0x10 (actual bytes and status).
Ownership is cleared by writing the 64-bit word at offset 0x18 (frame tag and
control with OWNED clear).

.. list-table:: DMA channel registers (offsets from 0x0001_0000 + 0x100 * n)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Meaning
   * - 0x00
     - DMA_CONTROL
     - RW
     - bit 0 RUN: the channel follows its list while set. bit 1
       CLEAR_ERROR: writing 1 leaves the error halt
   * - 0x04
     - DMA_STATUS
     - R
     - bit 0 BUSY, bit 1 HALTED on error, bit 2 WAITING at a descriptor it
       does not own or at the end of a chain, bits 11:8 last error code
   * - 0x08
     - DMA_NEXT
     - RW
     - address of the next descriptor to fetch. A write while RUN is set
       ends with an error response and changes nothing
   * - 0x0C
     - DMA_FRAME_HEAD
     - R
     - frame-head descriptor (channels 0 to 5)
   * - 0x10
     - DMA_DESC_COUNT
     - R
     - descriptors completed since reset
   * - 0x14
     - DMA_BYTE_COUNT
     - R
     - bytes moved since reset
   * - 0x18
     - DMA_LAST_STATUS
     - R
     - status word of the last completed descriptor
   * - 0x1C
     - DMA_FRAME_TAG
     - R
     - frame tag of the last completed end-of-frame descriptor
   * - 0x20
     - PUSH_READ_ADDRESS
     - RW
     - channel 7 pushed descriptor
   * - 0x24
     - PUSH_WRITE_ADDRESS
     - RW
     - channel 7 pushed descriptor
   * - 0x28
     - PUSH_LENGTH
     - RW
     - channel 7 pushed descriptor
   * - 0x2C
     - PUSH_CONTROL
     - W
     - channel 7: a write queues the pushed descriptor; bit 5 TO_MEMORY
   * - 0x30
     - PUSH_STATUS
     - R
     - channel 7: bits 7:0 the status word of the last completed pushed
       descriptor, bit 16 BUSY while a pushed descriptor is queued or
       running
   * - 0x34
     - PUSH_ACTUAL
     - R
     - channel 7: actual bytes of the last completed pushed descriptor

System registers
~~~~~~~~~~~~~~~~

.. list-table:: System registers (offsets from 0x0000_0000)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Meaning
   * - 0x00
     - SYS_ID
     - R
     - 0x464C_5250
   * - 0x04
     - SYS_VERSION
     - R
     - 0x0001_0000
   * - 0x08
     - SYS_SCRATCH
     - RW
     - no effect
   * - 0x0C
     - CLOCK_STATUS
     - R
     - bit 0 PLL A locked, bit 1 PLL B locked, bit 2 PLL C locked
   * - 0x10
     - RESET_PULSE
     - W
     - writing 1 to a bit resets that domain for 64 of its cycles: bit 0
       mem, bit 1 sys, bit 2 core, bit 3 pix, bit 4 usb
   * - 0x14
     - RESET_HOLD
     - RW
     - bit 0 mem, bit 2 core, bit 3 pix: the domain is held in reset while
       the bit is set
   * - 0x18
     - RESET_STATUS
     - R
     - same bits, 1 while the domain is in reset
   * - 0x20
     - CORE_RUN
     - RW
     - bit 0: the core clock runs while set
   * - 0x24
     - CORE_STEP
     - W
     - with CORE_RUN clear, writing N (1 to 2^24 - 1) runs the core clock
       for exactly N cycles
   * - 0x28
     - CORE_STATUS
     - R
     - bit 0 running, bit 1 stepping, bit 2 in reset
   * - 0x30
     - LEDS
     - RW
     - bits 3:0 drive the LEDs

USB packet protocol
~~~~~~~~~~~~~~~~~~~

The host sends packets through the USB FIFO. Multi-byte fields are little
endian. Packets are executed one at a time in order, and every packet gets
its reply before the next one is read.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Request after the opcode
     - Reply
   * - 0x01 register write
     - address (4 bytes), data (4 bytes)
     - 0x81, status (1 byte)
   * - 0x02 register read
     - address (4 bytes)
     - 0x82, status (1 byte), data (4 bytes)
   * - 0x03 stream out
     - count N of 64-bit words (4 bytes), then 8*N data bytes for channel 7
     - 0x83, status (1 byte) after the last word is taken
   * - 0x04 stream in
     - count N of 64-bit words (4 bytes)
     - 0x84, then 8*N data bytes from channel 7
   * - other
     - none
     - 0xFF, the opcode (1 byte)

Status 0 is success and status 1 an error response on the register bus.
Stream data are byte-serialised least significant byte first. A stream waits,
with back-pressure, until channel 7 takes or gives its words.

USB FIFO pins
~~~~~~~~~~~~~

The bridge follows the synchronous FIFO mode of FT232H-class devices. Every
signal is sampled on the rising edge of CLKOUT (60 MHz). A byte moves from
the device to the FPGA on an edge where RXF_N, OE_N and RD_N are all low; the
device drives D while OE_N has been low since the previous edge. A byte moves
from the FPGA to the device on an edge where TXE_N and WR_N are low. RXF_N
and TXE_N can go high after any edge.

SDRAM figures
~~~~~~~~~~~~~

Until a part is chosen, the figures of a typical 512 Mbit x16 -75 grade SDR
SDRAM are assumed: tRCD 20 ns, tRP 20 ns, tRAS 44 ns minimum, tRC 66 ns, tRFC
66 ns, tWR 15 ns, tMRD 2 cycles, CAS latency 3, 8192 refreshes every 64 ms
(7.8 us on average, at most eight postponed), and a 100 us wait after power
and clocks are stable. tRRD is 15 ns. The byte address maps to the SDRAM as row in bits 26:14,
bank in bits 13:12 and column in bits 11:2, and bits 1:0 select the byte in
the 32-bit word of both devices. At 125 MHz (8 ns) the controller uses tRCD 3, tRP 3,
tRAS 6, tRC 9, tRFC 9, tWR 2 and tRRD 2 cycles. The FPGA's DQ input register
captures the first word of a read burst on the fifth mem clock edge after
the edge that launched the READ command from the output register, and word
i on edge 5 + i.

Clip layout
~~~~~~~~~~~

The host places a clip of up to 24 frame pairs in SDRAM in slots of 1 MB, one
frame per slot, so every frame starts on a row boundary and leaves 24,576
bytes of its slot unused. Pair p takes guides p and p + 1, forward and
backward flow p, and writes refined forward and backward flow p. The hardware
does not depend on this layout, but the full-length runs use it and the rate
figures are measured on it.

.. list-table:: Clip layout in SDRAM
   :header-rows: 1
   :widths: 24 20 56

   * - Addresses
     - Slots
     - Contents
   * - 0x0000_0000 to 0x018F_FFFF
     - 0 to 24
     - guide g in slot g
   * - 0x0190_0000 to 0x030F_FFFF
     - 25 to 48
     - forward flow p in slot 25 + p
   * - 0x0310_0000 to 0x048F_FFFF
     - 49 to 72
     - backward flow p in slot 49 + p
   * - 0x0490_0000 to 0x060F_FFFF
     - 73 to 96
     - refined forward flow p in slot 73 + p
   * - 0x0610_0000 to 0x078F_FFFF
     - 97 to 120
     - refined backward flow p in slot 97 + p
   * - 0x0790_0000 to 0x07EF_FFFF
     - 121 to 126
     - free
   * - 0x07F0_0000 to 0x07FF_FFFF
     - 127
     - descriptor lists, 128 KB for channel c from 0x07F0_0000 + 0x2_0000 * c.
       The display list of refined forward flow p is one descriptor at
       0x07FC_0000 + 32 * p, which channel 4 names as the frame tag of that
       frame.

System module
~~~~~~~~~~~~~

``flowref_system`` holds everything below the PLLs and pads, and the
top-level testbench drives it directly.

.. code-block:: systemverilog

   module flowref_system (
     input  logic        clk_mem, clk_sys, clk_core, clk_pix, clk_usb,
     input  logic        pll_a_locked, pll_b_locked, pll_c_locked,
     input  logic        button_reset_n,
     output logic        sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n,
     output logic        sdram_we_n,
     output logic [1:0]  sdram_ba,
     output logic [12:0] sdram_a,
     output logic [3:0]  sdram_dqm,
     output logic [31:0] sdram_dq_out,
     output logic [31:0] sdram_dq_oe,
     input  logic [31:0] sdram_dq_in,
     output logic [7:0]  usb_d_out,
     output logic [7:0]  usb_d_oe,
     input  logic [7:0]  usb_d_in,
     input  logic        usb_rxf_n, usb_txe_n,
     output logic        usb_rd_n, usb_wr_n, usb_oe_n,
     output logic [7:0]  video_r, video_g, video_b,
     output logic        video_hsync, video_vsync, video_de,
     output logic [3:0]  led,
     output logic        trace_trigger
   );

Every SDRAM and USB output and input above is driven or captured by an I/O
cell register in the mem or usb domain. ``flowref_top`` adds the PLLs, the
forwarded clocks and the pad buffers.
