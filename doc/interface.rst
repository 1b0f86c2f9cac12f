Interface
=========

The prototype is seen through the pins of ``flowref_top`` and through the
register bus that the host reaches with the USB packet protocol of the
specification. Pin locations and I/O standards are in the chapter Pins and
banks, and the clocks and resets in the chapter Clocks and resets.

Ports
-----

Every port is LVCMOS33. The register column names the cell that launches or
captures the signal in its I/O cell. A signal without one comes from or goes
to fabric logic.

.. list-table:: Ports of flowref_top
   :header-rows: 1
   :widths: 24 6 6 8 18 38

   * - Port
     - Width
     - Dir
     - Clock
     - Register
     - Meaning
   * - clk_ref
     - 1
     - in
     - ref
     -
     - 25 MHz oscillator, reference of PLL A and PLL B
   * - button_reset_n
     - 1
     - in
     -
     -
     - board reset, low resets every domain
   * - led
     - 4
     - out
     - sys
     -
     - LEDS register bits 3:0, high lights
   * - trace_trigger
     - 1
     - out
     - sys
     -
     - trace trigger output, high from the end of a recording for
       TRIGGER_HOLD cycles
   * - sdram_clk
     - 2
     - out
     - mem_out
     - ODDRX1F
     - one forwarded clock per SDRAM device
   * - sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n
     - 1 each
     - out
     - mem
     - ODDRX1F
     - SDRAM command, launched on the falling edge
   * - sdram_ba
     - 2
     - out
     - mem
     - ODDRX1F
     - bank address
   * - sdram_a
     - 13
     - out
     - mem
     - ODDRX1F
     - row and column address
   * - sdram_dqm
     - 4
     - out
     - mem
     - ODDRX1F
     - byte masks, bits 1:0 for device 0 and 3:2 for device 1
   * - sdram_dq
     - 32
     - inout
     - mem
     - ODDRX1F, OFS1P3BX, DELAYG and IFS1P3DX
     - data, with a tristate register per pin and 80 input delay steps
   * - video_clk
     - 1
     - out
     - pix
     - ODDRX1F
     - pixel clock, inverted against the data
   * - video_r, video_g, video_b
     - 8 each
     - out
     - pix
     - OFS1P3DX
     - pixel color, zero outside the active area
   * - video_hsync
     - 1
     - out
     - pix
     - OFS1P3DX
     - horizontal sync, active high
   * - video_vsync
     - 1
     - out
     - pix
     - OFS1P3DX
     - vertical sync, active low
   * - video_de
     - 1
     - out
     - pix
     - OFS1P3DX
     - data enable
   * - usb_clkout
     - 1
     - in
     - usb
     -
     - 60 MHz CLKOUT of the USB FIFO device, reference of PLL C
   * - usb_d
     - 8
     - inout
     - usb
     - OFS1P3BX, DELAYG and IFS1P3DX
     - FIFO data, with a tristate register per pin and 127 input delay steps
   * - usb_rxf_n
     - 1
     - in
     - usb
     - DELAYG and IFS1P3DX
     - receive data available
   * - usb_txe_n
     - 1
     - in
     - usb
     - input register on the falling edge
     - transmit space available, captured half a cycle after the device
       drives it
   * - usb_rd_n, usb_wr_n, usb_oe_n
     - 1 each
     - out
     - usb
     - OFS1P3BX
     - read strobe, write strobe, data output enable of the device, preset
       high while the usb domain is in reset

``flowref_system`` has the ports of the specification section System module.
``flowref_top`` adds the three PLLs, the ODDRX1F clock outputs, the BB pad
buffers of sdram_dq and usb_d and the OFS1P3DX video output registers, which
delay every video signal by one pix cycle. The video timing is given in the
chapter Display.

Every interface that is timed against a clock has a budget with its assumed
figures marked: the SDRAM in the chapter Memory system (Interface timing),
the USB FIFO in the chapter Host bridge (Timing budget), the video output in
the chapter Display (Output timing), and clk_ref, usb_clkout and
button_reset_n in the chapter Clocks and resets (Clock and reset inputs).
led and trace_trigger leave from fabric flops on sys without an I/O register.
They are for lamps and an oscilloscope, so their pad delay is not budgeted and
can change with placement.

Address map
-----------

.. list-table:: Register windows
   :header-rows: 1
   :widths: 16 10 30 44

   * - Base
     - Size
     - Block
     - Cleared by
   * - 0x0000_0000
     - 0x100
     - system registers
     - power-up, button, loss of PLL A lock
   * - 0x0001_0000
     - 0x800
     - DMA, channel n at 0x0001_0000 + 0x100 * n
     - sys reset
   * - 0x0002_0000
     - 0x100
     - SDRAM controller
     - sys reset, and rst_mem_n for the refresh figures
   * - 0x0003_0000
     - 0x100
     - display
     - sys reset
   * - 0x0004_0000
     - 0x10000
     - trace buffer
     - sys reset
   * - 0x0010_0000
     - 0x2000
     - core register file and range table
     - core reset, except the range table

The register bus carries one access at a time and every access gets exactly
one response. An error response has zero read data, and a refused write
changes nothing. An access ends with an error when its address lies outside
every window or is not a multiple of four, when its offset is unmapped in its
window, when it writes a read-only register, when its block is abandoned
after the time-out (see Register slave port), and in the cases that each
table below gives. A read of a write-only register returns zero without an
error.

Register slave port
-------------------

``register_interconnect`` reaches each block through one slave port. All
signals are in the sys domain. cfg_write, cfg_addr and cfg_wdata are shared
by the six ports, and only the port of the addressed block sees cfg_valid.

.. list-table:: Slave port signals
   :header-rows: 1
   :widths: 18 8 14 60

   * - Signal
     - Width
     - Direction
     - Meaning
   * - cfg_valid
     - 1
     - to block
     - request open, from the cycle after the interconnect takes it
   * - cfg_write
     - 1
     - to block
     - write when high, read when low
   * - cfg_addr
     - 16
     - to block
     - byte offset in the window, a multiple of four
   * - cfg_wdata
     - 32
     - to block
     - write data
   * - cfg_done
     - 1
     - from block
     - the request has been executed, high for one cycle
   * - cfg_error
     - 1
     - from block
     - the request was refused, valid with cfg_done
   * - cfg_rdata
     - 32
     - from block
     - read data, valid with cfg_done

Cycle 1 is the first cycle of a request with cfg_valid high. The port obeys
the following rules.

1. cfg_valid stays high, with cfg_write, cfg_addr and cfg_wdata unchanged,
   up to and including the cycle in which cfg_done is high, or up to and
   including cycle 4096 when cfg_done has not come by then. It is low in
   the cycle after either.
2. A block raises cfg_done for exactly one cycle per request. Every effect
   of the request on the block (a register or count written, a command
   pulsed, a descriptor queued, a read that moves an index or latches an
   entry) takes place at the clock edge that raises cfg_done, and at no
   other edge.
3. A block that sees cfg_valid fall without having raised cfg_done has been
   abandoned. It may still raise cfg_done in cycle 4097 or 4098, because it
   may execute a request in the cycle after cfg_valid falls. From cycle 4099
   on it must not raise cfg_done for the request, and the request must have
   had no effect.
4. A block whose effects take place at an edge other than that of cfg_done,
   such as the core register file behind its crossing, must raise cfg_done
   within a bound well below 4096 cycles, so that it is never abandoned.

The interconnect takes the first cfg_done of the addressed block in cycles 1
to 4098 as the response, and answers with an error in cycle 4099 when none
has come. A block that meets the rules therefore never executes a request
whose response is an error, and a response without an error always means
that the request took effect.

.. list-table:: Where the time-out and an answer meet
   :header-rows: 1
   :widths: 30 70

   * - cfg_done of the block
     - Response on the register bus
   * - in cycle 1 to 4096
     - the block's cfg_error and cfg_rdata, in the cycle after cfg_done
   * - in cycle 4097 or 4098, after cfg_valid fell
     - the block's cfg_error and cfg_rdata, in the cycle after cfg_done.
       The answer wins over the time-out.
   * - none by cycle 4098
     - error with zero read data in cycle 4099, and the request has no
       effect
   * - for an abandoned request in cycle 4099 or later
     - not allowed. It would be taken as the answer to a later request to
       the same block.

.. list-table:: How each block meets the rules
   :header-rows: 1
   :widths: 18 82

   * - Block
     - Execution and answer
   * - system registers
     - executes in cycle 1 and answers in cycle 2. It shares the control
       reset with the interconnect, so it is never held.
   * - DMA
     - registers the request at its port and executes it in the visit of
       its channel, only in a cycle in which cfg_valid is still high. It
       answers in the cycle after execution, 6 to 21 cycles after cfg_valid
       rises and at most 44 cycles after a sys reset, so in cycle 4097 at the
       latest, and never executes an abandoned request (chapter DMA engine,
       section Register port).
   * - SDRAM controller
     - answers in the cycle after cfg_valid rises and has no effects,
       since every register is read-only.
   * - display
     - executes in the first cycle of cfg_valid in which it is out of reset
       and answers in the next.
   * - trace buffer
     - like the display, except for a read of READ_DATA0, which fetches the
       entry for three cycles and latches it with cfg_done. The fetch stops
       without an answer or a latched entry when cfg_valid falls.
   * - core
     - rule 4. An access that is refused answers in cycle 2. An issued one
       crosses to the core register file, which executes it on its own
       clock, and the answer returns about 20 sys cycles later (chapter
       Clocks and resets, section Core control). A simulation assertion in
       ``core_control`` stops the testbench when an access stays in flight
       for 64 cycles.

A block of the DMA, SDRAM, display or trace window in a sys reset does not
answer, and the request is served after the reset or abandoned as above.

System registers
----------------

Every access ends in the cycle after it arrives.

.. list-table:: System registers (offsets from 0x0000_0000)
   :header-rows: 1
   :widths: 8 16 7 12 57

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - SYS_ID
     - R
     - 0x464C_5250
     - identification
   * - 0x04
     - SYS_VERSION
     - R
     - 0x0001_0000
     - version
   * - 0x08
     - SYS_SCRATCH
     - RW
     - 0
     - no effect
   * - 0x0C
     - CLOCK_STATUS
     - R
     -
     - bit 0 PLL A locked, bit 1 PLL B locked, bit 2 PLL C locked, two sys
       cycles after the lock output
   * - 0x10
     - RESET_PULSE
     - W
     -
     - writing 1 to a bit resets that domain for 64 of its cycles. Bit 0 mem
       (a warm restart of the SDRAM controller), bit 1 sys datapath, bit 2
       core, bit 3 pix, bit 4 usb. Bits 31:5 are ignored.
   * - 0x14
     - RESET_HOLD
     - RW
     - 0
     - bit 0 mem, bit 2 core, bit 3 pix. The domain is held in reset while
       the bit is set. The other bits read 0 and are ignored on write.
   * - 0x18
     - RESET_STATUS
     - R
     - 0
     - bits as in RESET_PULSE, 1 from the request until the domain is seen
       out of reset again
   * - 0x20
     - CORE_RUN
     - RW
     - 0
     - bit 0, the core clock enable is high while set
   * - 0x24
     - CORE_STEP
     - W
     -
     - writing N from 1 to 2^24 - 1 runs the core for exactly N core
       cycles. Refused while CORE_RUN is set, while the last stop has not
       been applied, while a step is in progress, while the core is in
       reset, and for any other N.
   * - 0x28
     - CORE_STATUS
     - R
     - 0
     - bit 0 running (the run level applied), bit 1 stepping (clear while
       bit 2 is set), bit 2 in reset (RESET_STATUS bit 2)
   * - 0x30
     - LEDS
     - RW
     - 0
     - bits 3:0 drive led

The system registers, core control, the register interconnect and the sys
side of the host bridge are outside the sys datapath reset. A RESET_PULSE
write to bit 1 is therefore answered, and RESET_STATUS can be read while the
datapath is in reset. A RESET_PULSE write to bit 4 resets the usb side of the
host bridge and can lose its own reply.

DMA registers
-------------

Channel n occupies 0x100 bytes at 0x0001_0000 + 0x100 * n. An access ends 6
to 21 cycles after it arrives, 44 after a sys reset, and a request abandoned
before it commits is never executed, as the chapter DMA engine (section
Register port) describes. The descriptor layout is in
the specification section Descriptors and the channel behaviour in the
chapter DMA engine.

.. list-table:: DMA channel registers (offsets from 0x0001_0000 + 0x100 * n)
   :header-rows: 1
   :widths: 8 20 7 7 58

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - DMA_CONTROL
     - RW
     - 0
     - bit 0 RUN, bit 1 CLEAR_ERROR (reads 0). Setting RUN starts the list at
       DMA_NEXT. Writing RUN while it is set makes a waiting channel fetch
       again at once. Clearing RUN stops the channel at the next burst
       boundary. CLEAR_ERROR leaves the error halt.
   * - 0x04
     - DMA_STATUS
     - R
     - 0
     - bit 0 BUSY, bit 1 HALTED, bit 2 WAITING, bits 11:8 last error code
   * - 0x08
     - DMA_NEXT
     - RW
     - 0
     - next descriptor to fetch, bits 26:5. Refused while RUN is set. A
       pointer that is not 32-byte aligned or lies beyond 128 MB is taken
       and halts the channel with code 3 when RUN is set.
   * - 0x0C
     - DMA_FRAME_HEAD
     - R
     - 0
     - rewind target of channels 0 to 5, 0 on channels 6 and 7
   * - 0x10
     - DMA_DESC_COUNT
     - R
     - 0
     - descriptors written back, pushed descriptors included
   * - 0x14
     - DMA_BYTE_COUNT
     - R
     - 0
     - sum of the actual bytes of those descriptors
   * - 0x18
     - DMA_LAST_STATUS
     - R
     - 0
     - status word of the last descriptor written back
   * - 0x1C
     - DMA_FRAME_TAG
     - R
     - 0
     - frame tag of the last END_OF_FRAME descriptor written back without
       error
   * - 0x20
     - PUSH_READ_ADDRESS
     - RW
     - 0
     - channel 7, read address of the pushed descriptor
   * - 0x24
     - PUSH_WRITE_ADDRESS
     - RW
     - 0
     - channel 7, write address of the pushed descriptor
   * - 0x28
     - PUSH_LENGTH
     - RW
     - 0
     - channel 7, length of the pushed descriptor
   * - 0x2C
     - PUSH_CONTROL
     - W
     -
     - channel 7, a write queues the pushed descriptor with bit 5 as
       TO_MEMORY. Refused while bit 16 of PUSH_STATUS is set, and refused
       on read.
   * - 0x30
     - PUSH_STATUS
     - R
     - 0
     - channel 7, bits 7:0 status of the last pushed descriptor, bit 16 BUSY
       while a pushed descriptor is queued or running
   * - 0x34
     - PUSH_ACTUAL
     - R
     - 0
     - channel 7, actual bytes of the last pushed descriptor

Offsets 0x20 to 0x34 on channels 0 to 6 and offsets 0x38 to 0xFC on every
channel end with an error.

SDRAM controller registers
--------------------------

Every register is read-only and every access ends in the cycle after it
arrives. The status bits cross from the mem domain through a two-flop
synchronizer and the refresh figures as gray codes. A host sys reset clears
the three traffic counters only, so SDRAM_STATUS, SDRAM_REFRESH_COUNT and
SDRAM_REFRESH_OWED_MAX show the controller's state in the first cycle after
it.

.. list-table:: SDRAM controller registers (offsets from 0x0002_0000)
   :header-rows: 1
   :widths: 8 26 8 58

   * - Offset
     - Name
     - Reset
     - Meaning
   * - 0x00
     - SDRAM_STATUS
     - 0
     - bit 0 INITIALIZED, bit 1 RESTARTING (warm restart requested or in
       progress)
   * - 0x04
     - SDRAM_REFRESH_COUNT
     - 0
     - AUTO REFRESH commands since rst_mem_n, the eight of initialization
       included
   * - 0x08
     - SDRAM_REFRESH_OWED_MAX
     - 0
     - bits 3:0, most refreshes owed at once since rst_mem_n (1 to 8)
   * - 0x0C
     - SDRAM_READ_BURSTS
     - 0
     - read bursts granted since the sys reset
   * - 0x10
     - SDRAM_WRITE_BURSTS
     - 0
     - write bursts granted since the sys reset
   * - 0x14
     - SDRAM_ERROR_TOKENS
     - 0
     - bursts returned with an error, read bursts counted at their last
       word. Only a write burst that runs out of data through a sys reset
       returns one.

Display registers
-----------------

Every access ends in the cycle after it arrives.

.. list-table:: Display registers (offsets from 0x0003_0000)
   :header-rows: 1
   :widths: 8 18 7 11 56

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
     - bit 0 UNDERRUN, sticky, cleared by writing 1. Bit 1 FRAME_ACTIVE,
       read-only, set while the frame on screen started with source line 0
   * - 0x08
     - UNDERRUN_COUNT
     - R
     - 0
     - display lines shown in UNDERRUN_COLOR
   * - 0x0C
     - FRAME_TAG
     - R
     - 0
     - frame tag of channel 4 latched at the last vertical blanking pulse
   * - 0x10
     - COLOR_SCALE
     - RW
     - 0x100
     - bits 15:0, magnitude scale s of the color coder
   * - 0x14
     - UNDERRUN_COLOR
     - RW
     - 0x40_4040
     - bits 23:0, R in 23:16, G in 15:8, B in 7:0
   * - 0x18
     - FRAME_REQUESTS
     - R
     - 0
     - vertical blanking pulses issued while ENABLE is set

Trace registers
---------------

A read of READ_DATA0 ends four cycles after it arrives and every other access
in the cycle after it arrives. Configuration writes marked below are refused
while a recording runs (TRACE_STATUS bit 0).

.. list-table:: Trace registers (offsets from 0x0004_0000)
   :header-rows: 1
   :widths: 8 20 7 7 58

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - TRACE_CONTROL
     - RW
     - 0
     - bit 0 ARM, bit 1 FORCE, bit 2 CLEAR (each acts when written as 1 and
       reads 0), bit 8 MATCH_ENABLE. ARM wins over CLEAR in one write.
   * - 0x04
     - TRACE_STATUS
     - R
     - 0
     - bit 0 ARMED, bit 1 TRIGGERED, bit 2 DONE, bit 3 WRAPPED, bit 4 the
       level of trace_trigger
   * - 0x08
     - TRIGGER_CODE
     - RW
     - 0
     - bits 7:0 code, bits 15:8 source
   * - 0x0C
     - TRIGGER_MASK
     - RW
     - 0
     - bits 7:0 code mask, bits 15:8 source mask, 1 compares the bit
   * - 0x10
     - PRETRIGGER_DEPTH
     - RW
     - 0
     - bits 11:0, entries kept before the trigger. Refused while ARMED.
   * - 0x14
     - SAMPLE_INTERVAL
     - RW
     - 0
     - bits 23:0, level sample interval in sys cycles, 0 for none. Refused
       while ARMED.
   * - 0x18
     - TRIGGER_HOLD
     - RW
     - 0
     - bits 23:0, sys cycles that trace_trigger stays high, 0 for until
       CLEAR or ARM. Refused while ARMED.
   * - 0x1C
     - LOST_EVENTS
     - R
     - 0
     - events lost since ARM, saturating
   * - 0x20
     - ENTRY_COUNT
     - R
     - 0
     - bits 12:0, valid entries (0 to 4096)
   * - 0x24
     - TRIGGER_INDEX
     - R
     - 0
     - bits 11:0, logical index of the trigger entry
   * - 0x28
     - READ_INDEX
     - RW
     - 0
     - bits 11:0, logical index of the next entry to fetch
   * - 0x2C
     - READ_DATA0
     - R
     - 0
     - fetches the entry at READ_INDEX and returns its bits 31:0 (code and
       payload)
   * - 0x30
     - READ_DATA1
     - R
     - 0
     - bits 63:32 of the fetched entry (timestamp)
   * - 0x34
     - READ_DATA2
     - R
     - 0
     - bits 71:64 of the fetched entry (source), then READ_INDEX advances
   * - 0x38
     - STALL_MINIMUM
     - RW
     - 0x20
     - bits 15:0, a stall is recorded only once it has lasted longer than
       this many sys cycles. Refused while ARMED.

The entry layout, the trigger rule and the stop rule are in the chapter Trace
buffer, whose table Crossings and sources also gives the domain in which each
stall is seen and the order in which events of one source are presented. Its
section Stall events gives the cycle in which a stall event is presented and
its payload.

.. list-table:: Trace sources of flowref_system
   :header-rows: 1
   :widths: 12 30 58

   * - Source
     - Event
     - Codes and payload
   * - 0 to 7
     - DMA channel 0 to 7 fetches, dispatches, completes or writes back a
       descriptor of a list, or ends one with an error
     - 0x01 fetch, 0x02 dispatch and 0x04 write-back with the descriptor
       address bits 26:3, 0x03 complete with the actual bytes bits 26:3,
       0x05 error with the error code in bits 3:0. A descriptor pushed
       through the registers of channel 7 raises no event.
   * - 8 to 13
     - sys side of the core stream crossings 0 to 5 starts or stops stalling
     - 0x10 + c once the stall has lasted longer than STALL_MINIMUM, 0x20 +
       c when it ends, each with the sys cycles since the first cycle of the
       stall, at most 0xFF_FFFF
   * - 14
     - speed bridge crossings 6 to 8 stall, or the SDRAM controller issues
       an AUTO REFRESH
     - stalls as above, REFRESH (0x30) with the refreshes owed in bits 3:0
   * - 15
     - USB crossings 9 and 10 and the display line handshake 11 stall, the
       display underruns, or core control changes state
     - stalls as above, DISPLAY_UNDERRUN (0x31) with the display line, 0x3B reset,
       0x3A step with the step count, 0x38 and 0x39 run and stop with
       payload 0
   * - level j
     - stream FIFO level of DMA channel j, sampled at the programmed interval
     - memory-to-stream FIFO in bits 7:0, stream-to-memory FIFO in bits 15:8

Core registers
--------------

Core accesses cross to the core register file, which runs on the core clock
divided by two. They are issued only while CORE_RUN is set and applied and the
core is out of reset, and they then end within about 20 sys cycles.
Otherwise they end with an error in the cycle after they arrive.

.. list-table:: Core registers (offsets from 0x0010_0000)
   :header-rows: 1
   :widths: 12 16 7 12 53

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - CORE_ID
     - R
     - 0x464C_5752
     - identification
   * - 0x004
     - CORE_CONTROL
     - RW
     - 0
     - bit 0 ENABLE, frames are started while set
   * - 0x008
     - CORE_STATUS
     - R
     - 0
     - bit 0 FRAME_ACTIVE, bit 1 INPUT_STALL, bit 2 OUTPUT_STALL
   * - 0x00C
     - WIDTH
     - RW
     - 640
     - frame width, even, 16 to 640. Any other value is refused.
   * - 0x010
     - HEIGHT
     - RW
     - 400
     - frame height, 8 to 400. Any other value is refused.
   * - 0x014
     - THRESHOLD
     - RW
     - 29
     - bits 15:0, check threshold in 1/16 pixel
   * - 0x018
     - FAIL_FACTOR
     - RW
     - 2
     - bits 3:0, weight factor in 1/16 for a failed candidate
   * - 0x01C
     - FRAME_COUNT
     - R
     - 0
     - frames completed since reset
   * - 0x020
     - FRAME_CYCLES
     - R
     - 0
     - core cycles from the first step to the last output word of the last
       completed frame
   * - 0x024
     - CYCLE_COUNTER
     - R
     - 0
     - core cycles with the clock enabled since reset
   * - 0x028
     - STALL_CYCLES
     - R
     - 0
     - cycles of the last completed frame in which no step was taken
   * - 0x1000 + 4 * i
     - RANGE[i]
     - RW
     - none
     - range table entry i (0 to 1023), bits 7:0. Refused on write while
       FRAME_ACTIVE is set. Not cleared by reset.

Bits outside a field read 0 and are ignored on write. Offsets 0x02C to
0xFFC end with an error.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or
resource. The host writes and reads SDRAM only through channel 7, so every
host access to a descriptor or frame is a channel 7 burst. The arbiter grants
one burst at a time and the controller executes bursts in grant order, so a
burst of one channel is never interleaved with a burst of another at the
SDRAM. A 32-byte aligned descriptor always lies inside one 256-byte burst
block.

.. list-table:: Requests on one address or resource
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - Received and transmitted bytes on the USB FIFO data bus
     - A read starts first from idle. While a reply byte waits, a read
       burst ends after 64 bytes or when no read is possible, and while a
       read waits, a write burst ends after 64 bytes or when TXE_N is high.
       Neither direction waits for more than 64 bytes and a turnaround, and
       the bytes of each direction keep their order (chapter Host bridge,
       section USB FIFO port).
   * - Host write to a descriptor that a prefetcher is reading
     - The order is free. The 4-word fetch sees each host burst entirely or
       not at all, so a descriptor written by one pushed descriptor whose
       buffer covers all 32 bytes is seen whole, old or new. A fetch that
       finds OWNED clear polls again every 256 sys cycles, or at once after
       a write of RUN while RUN is set.
   * - Host write to a descriptor that hardware owns
     - Not allowed. The channel may write back actual bytes and status, or
       clear OWNED, at any time after the fetch, and the host write can be
       overwritten.
   * - Write-back of a descriptor and a host read of it
     - The order is free per 64-bit word. Actual bytes and status are one
       word. OWNED is cleared by a later write of the word at 0x18 (on
       channels 0 to 5 only when the frame head moves past the frame pair),
       so a host that sees OWNED clear also sees the final status.
   * - DMA_NEXT write while RUN is set
     - Ends with an error and changes nothing.
   * - PUSH_CONTROL write while a pushed descriptor is busy
     - Ends with an error and changes nothing. PUSH_READ_ADDRESS,
       PUSH_WRITE_ADDRESS and PUSH_LENGTH can be written at any time and
       apply to the next PUSH_CONTROL write.
   * - Pushed descriptor and a list on channel 7
     - The pushed descriptor runs at the next descriptor boundary, ahead of
       queued list descriptors, whether or not RUN is set. It also runs
       while the channel is halted. A descriptor whose
       direction differs from the previous one starts only after every data
       burst of the channel has completed.
   * - RUN cleared while a descriptor runs
     - The channel stops at the next burst boundary. The running descriptor
       is written back with code 5 after its issued bursts complete. A
       descriptor whose last burst has been issued completes normally. If
       the running descriptor has issued no burst, it is dropped with the
       queued descriptors, and dropped descriptors stay owned in memory.
       Once the channel has drained, DMA_NEXT names the first descriptor
       that was not run,
       unless DMA_NEXT was written in the meantime. DMA_NEXT and RUN can be
       written while the stop drains, and a channel restarted then fetches
       from DMA_NEXT once it has drained.
   * - Several channels requesting SDRAM bursts
     - The arbiter grants one burst at a time, channel 6 first and the
       others round robin from the one after the last granted. A burst is
       never interleaved with another, and the data of each is unaffected.
   * - A refresh falling due while bursts wait
     - Refreshes are owed and issued when no command waits, or all eight at
       once when eight are owed, after the burst in progress ends. Bursts
       only wait, and their data are unaffected.
   * - Two channels on one SDRAM bank
     - Served one burst at a time in grant order, each opening its row. The
       controller prepares the next burst only in another bank, so a row
       change in the same bank costs 6 mem cycles after a read and 7 after a
       write. The data of each burst is unaffected.
   * - Two channels on one SDRAM address
     - A read granted after a write to the same words returns the written
       data, and one granted before returns the old data. The display
       channel is granted first and the others round robin, so the order is
       free as seen by the host.
   * - Display list switch while channel 6 fetches
     - The frame in progress is fetched to its END_OF_FRAME descriptor from
       its own list and written back. A vertical blanking pulse that comes
       before that is dropped. The first pulse that finds channel 6 waiting
       at the frame boundary starts the next frame, at the frame tag of
       channel 4 latched with that pulse, and that frame is shown from the
       next display line 0. A frame completed by channel 4 while channel 6
       fetches changes only a later frame.

   * - A vertical blanking pulse and a frame completed by channel 4 in the
       same sys cycle
     - FRAME_TAG and channel 6 both take the tag as it stood before the
       completion, so the completed frame is chosen at the next pulse.
   * - Channel 4 writing a buffer that channel 6 shows
     - Not prevented. Channel 4 starts the next frame as soon as the last
       one is complete, while channel 6 may still read the previous buffer
       for one refresh. The refined forward fields need three buffers in
       rotation for the display to be free of tearing.
   * - Range table write while a frame is active
     - Ends with an error and changes nothing. A write taken while no frame
       is active reaches every table copy before the first lookup of the
       next frame.
   * - WIDTH, HEIGHT, THRESHOLD or FAIL_FACTOR write during a frame
     - Taken at once and read back at once. The frame in progress keeps the
       values latched at its first step, and the next frame uses the new
       ones.
   * - CORE_CONTROL ENABLE cleared during a frame
     - The frame runs to its last output word. No further frame starts.
   * - Core register access while the core is stopped, stepping or in reset
     - Ends with an error in the cycle after it arrives. The core is not
       touched.
   * - Core register access in flight and a core reset
     - Ends with an error once RESET_STATUS bit 2 is set. A write may or may
       not have reached the register file, which the reset then clears. An
       access after RESET_STATUS bit 2 has cleared is served normally.
   * - CORE_RUN cleared while a core access is in flight
     - The core keeps its clock until the access has been acknowledged, so
       the access completes and the stop follows.
   * - CORE_STEP and CORE_RUN
     - A step is refused while CORE_RUN is set or its stop is not yet
       applied. Setting CORE_RUN during a step runs the core on, and the step
       still ends with its count.
   * - RESET_PULSE for a domain already in a host reset
     - Merges with it when the domain is seen in reset at the write,
       otherwise a second reset follows the first.
   * - Several bits in one RESET_PULSE write
     - Each domain is reset through its own handshake. The resets overlap,
       start in no fixed order and each has the outcome of that domain reset
       alone (chapter Clocks and resets).
   * - RESET_HOLD set for a domain in a pulse reset
     - The reset is held while the bit is set, or, when the pulse had
       already been released, a second reset follows once the domain is seen
       out of reset. RESET_STATUS stays 1 throughout.
   * - RESET_HOLD cleared before the reset has begun
     - The domain still gets a reset of 64 cycles and RESET_STATUS stays set
       until it ends.
   * - Register access to the DMA, SDRAM, display or trace window during a
       sys reset
     - Held by the interconnect and served in the cycles after the reset
       ends, because the 64-cycle reset is shorter than the time-out. A write
       taken in the cycle before the reset is applied again after it. A
       reset held longer by RESET_HOLD ends the access with an error and no
       effect, unless the block executes it by cycle 4097 (see Register
       slave port).
   * - Warm restart and a burst on the SDRAM bus
     - The burst is cut at a 64-bit word boundary and its remainder runs
       after the restart, ahead of the burst still waiting in the
       controller. A read returns every word once, in order and without
       mp_rd_error, and a write writes every word once and returns one token
       without mp_wd_error, so the descriptor completes as without the
       restart.
   * - Core reset and a channel 0 to 5 burst in flight
     - Read data returned for the reset channels is accepted and dropped. A
       write burst leaves only from a sys-side FIFO that holds all of it, so
       a core reset never cuts it. Channels 0 to 5 rewind together to their
       frame heads.
   * - Trace readout during a recording
     - Allowed. Each READ_DATA0 fetches the entry at the position the index
       has at that moment, while new entries move the ring under it, so the
       readout is exact only once DONE is set or after CLEAR.
   * - Trace events of several sources in one cycle
     - Every event whose slot is free is kept and written one per cycle, in
       the order given in the chapter Trace buffer (Recording). An event
       whose slot is still full is lost and counted in LOST_EVENTS.
   * - TRIGGER_CODE, TRIGGER_MASK or MATCH_ENABLE written during a recording
     - Applies to entries written from the cycle in which the write ends.
   * - COLOR_SCALE written during a frame
     - Applies to pixels from the one being coded, so a frame can show two
       scales. A write just after a vertical blanking pulse avoids that.
   * - UNDERRUN_COLOR written while the display runs
     - Crosses to the pix domain under a request and acknowledge. A second
       write waits until the first has crossed, and the last value written
       is always applied.
   * - DISPLAY_STATUS write of 1 to UNDERRUN in the cycle of a new
       underrun
     - The underrun wins. UNDERRUN stays set and UNDERRUN_COUNT counts the
       line.
   * - UNDERRUN_COLOR and a pix reset
     - The pix side returns to 0x40_4040 and takes the transfer register
       again only when the request toggle is 1, that is after an odd number
       of transfers since the sys reset. After an even number the lines of
       an underrun show 0x40_4040 while the register reads the written value,
       until a write of a different value. This is a known weakness of the
       crossing.
   * - DISPLAY_CONTROL ENABLE cleared during a line
     - The rest of that line and every later line are black with the syncs
       running. No word is taken from channel 6 while ENABLE is clear.

After a usb reset alone
-----------------------

A usb reset cuts the packet in progress and drops every byte in the bridge,
and the protocol carries no framing. A register access already issued
completes on the bus, but its reply is lost. The host recovers as follows.

1. Stop sending and wait at least 2 us, which covers the 64 usb cycles of the
   reset and its synchronization.
2. Purge the receive and transmit buffers of the USB FIFO device through its
   driver.
3. Start with a new packet, for example a read of SYS_ID, and check the reply
   byte, the status and the value.
4. Repeat the last register write if its reply was not received. A register
   read can be repeated freely.
5. When a stream packet was cut, PUSH_STATUS bit 16 stays set because channel
   7 still waits for the words that were dropped. Clear channel 7 with a sys
   reset (RESET_PULSE bit 1) and repeat the transfer. The sys reset also
   stops every other channel, with the outcome given in the chapter Clocks
   and resets.

The same steps apply after a RESET_PULSE write to bit 4, whose reply can be
lost. After a loss of PLL C lock the steps recover the bridge only when the
device holds no byte from before the loss once CLKOUT returns, for example
when the host purges it before it sets the synchronous FIFO mode again.
Otherwise the remaining bytes are executed as packets, and the board reset is
needed.
