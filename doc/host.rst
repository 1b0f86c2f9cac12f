Host bridge
===========

The host bridge joins the FT232H-class synchronous USB FIFO to the register
bus and to channel 7 of the DMA. It has three parts. The USB FIFO port runs on
the usb clock (60 MHz, CLKOUT through PLL C) and drives and samples every pin
through an I/O cell register. Two byte-wide ``async_fifo`` crossings of 32
entries carry received bytes to the sys domain and reply bytes back. The
packet engine runs on the sys clock (62.5 MHz), executes the packets of the
USB packet protocol one at a time, acts as the single master of the register
bus and moves channel 7 words. ``register_interconnect`` decodes the address
map and holds each request toward one slave port.

Ports
-----

.. list-table:: host_bridge ports
   :header-rows: 1
   :widths: 22 8 10 10 50

   * - Signal
     - Width
     - Direction
     - Domain
     - Use
   * - clk_usb, rst_usb_n
     - 1
     - in
     - usb
     - clock and reset, reset released synchronously
   * - clk_sys, rst_sys_n
     - 1
     - in
     - sys
     - clock and reset, reset released synchronously
   * - usb_d_out, usb_d_oe
     - 8, 1
     - out
     - usb
     - data bus toward the device and its enable
   * - usb_d_in
     - 8
     - in
     - usb
     - data bus from the device
   * - usb_rxf_n, usb_txe_n
     - 1
     - in
     - usb
     - device has a byte, device has room
   * - usb_rd_n, usb_wr_n, usb_oe_n
     - 1
     - out
     - usb
     - read strobe, write strobe, device output enable
   * - rb_req_*, rb_rsp_*
     -
     -
     - sys
     - register bus master
   * - host_wr_valid, host_wr_ready, host_wr_data
     - 1, 1, 64
     - out, in, out
     - sys
     - channel 7, host to memory
   * - host_rd_valid, host_rd_ready, host_rd_data
     - 1, 1, 64
     - in, out, in
     - sys
     - channel 7, memory to host

Every output pin comes from an ``OFS1P3BX`` that presets to the idle level
(strobes high, bus released) while rst_usb_n is low. D and RXF_N pass a
``DELAYG`` of 127 steps into an ``IFS1P3DX``. TXE_N has no delay and is
captured on the falling edge of clk_usb by the input register of its I/O
cell (CLKIMUX inverted), which presets to high while rst_usb_n is low. Each
data pad has its own enable register (usb_d_oe is eight bits wide), which
holds the inverted enable, so that the pad's T input sees it through two
cancelling inversions.

USB FIFO port
-------------

The port works in read bursts and write bursts with a turnaround between
them. Because every strobe leaves from an output register and RXF_N arrives
through an input register, the port learns of a receive-side pin change two
edges after it happens. It keeps a copy of each strobe as the device saw it at
the last edge and counts a byte exactly where the specification moves one.

.. list-table:: Port modes
   :header-rows: 1
   :widths: 18 82

   * - Mode
     - Behaviour
   * - Idle
     - All strobes high and the bus released. A read starts when RXF_N was
       low at the last edge and the receive crossing has room, otherwise a
       write starts when a reply byte is waiting and TXE_N was low.
   * - Read open
     - OE_N is lowered one edge before the first RD_N, so that the device
       drives D on the edge that moves the byte.
   * - Read
     - RD_N is low for the next edge when RXF_N was low at the last edge and
       the receive crossing has room for three more bytes. The burst ends
       when a reply byte is waiting and either no read is possible or 64
       bytes have been read.
   * - Turn
     - OE_N and RD_N are raised together. The bus stays released for one
       full cycle before the bridge drives it.
   * - Write
     - The bus is driven, and WR_N is low on every edge for which a byte is
       staged (see Transmit rule). The burst ends when the staging buffer is
       empty, or when a read is waiting and either TXE_N was high at the last
       edge or WR_N has been low on 64 edges. The port leaves at an edge at
       which WR_N is already high and no byte is staged or the burst has
       ended.
   * - Write end
     - The bus stays driven for one more cycle with WR_N high, then the port
       returns to idle, which releases the bus one cycle before OE_N can fall.

The room rule counts every byte that can still arrive after the decision: the
byte sampled at the last edge, the byte under the strobe already loaded, and
the byte that the decision itself admits. A byte therefore never arrives at a
full crossing. The smoke test fails when the rule is relaxed to two bytes.

Transmit rule
~~~~~~~~~~~~~

Reply bytes pass from the transmit crossing into an eight-entry staging
buffer with a commit pointer at the first byte that the device has not
taken. While WR_N is low, the byte under it is always the byte at the commit
pointer. The device drives TXE_N after each rising edge of CLKOUT for the
next one, and the port captures it on the falling edge in between, so at
each rising edge the port knows whether the device takes the byte under
WR_N at that edge. The rule at a rising edge with WR_N low is as follows.

.. list-table:: Transmit rule at a rising edge with WR_N low and byte n under it
   :header-rows: 1
   :widths: 20 40 40

   * - TXE_N
     - Device
     - Port, for the next edge
   * - low
     - takes byte n
     - advances the commit pointer and presents byte n + 1 if it is staged
       and the burst goes on, otherwise raises WR_N
   * - high
     - refuses byte n
     - keeps byte n under WR_N, unless the burst ends, in which case byte
       n waits at the commit pointer for the next burst

The device thus takes every byte exactly once and in order for any pattern
of TXE_N, including refusals of single edges and of every other edge, and
while TXE_N stays low a burst moves a byte per clock (60 MB/s) in both
directions.

A rising-edge input register for TXE_N cannot give this rate. The byte for
edge k + 1 is then loaded into the output registers before the outcome of
edge k is known. When the device refuses edge k and takes edge k + 1, it
receives byte n + 1 ahead of byte n if the port presented n + 1, or byte n
twice if it presented n again after a taken edge k, so only one byte may be
in flight and the rate is a byte every two clocks. Taking TXE_N into the
fabric without an input register misses its setup (``runs/usb-rate.rst``).

The path from the falling-edge TXE_N register to the output registers of D
and WR_N, the commit pointer and two fabric copies has half a cycle. Both
outcomes of each edge are prepared a cycle ahead, and TXE_N selects between
them in the last LUT level. The staging buffer is held twice, one copy read
at the commit pointer and one at the byte after it, because synthesis merges
two reads of one copy into a single read whose address depends on TXE_N.
nextpnr times an I/O register on the rising edge whatever its clock
polarity, so it gives this path a full cycle. ``flow/half_cycle_check.py``
times it instead, after routing, from the routed net delays with bounds for
the cells (clock to output 0.5 ns, each LUT 0.5 ns, setup 0.3 ns), and
fails when any path from a falling-edge input register exceeds half the
period. ``flow/usb_port_ooc.sh`` places and routes the port alone at its
pins and runs it at 80 MHz, a third above the usb clock.

Timing budget
-------------

The usb clock is CLKOUT regenerated by PLL C with its feedback compensating
the clock input path, so the clock at the I/O registers is taken to be
aligned with CLKOUT at the pin within the PLL phase error. The budget is for
one 16.67 ns cycle in both directions. The device figures are those of an
FT232H-class device in synchronous FIFO mode and are assumed until a part is
chosen. The ECP5 I/O register figures are for speed grade 8 with LVCMOS33 and
must be confirmed in ECP5 and ECP5-5G Family Data Sheet, section External
Switching Characteristics. They could not be read from the public material
available while this chapter was written, so they are assumed as well.

.. list-table:: Figures used
   :header-rows: 1
   :widths: 50 15 35

   * - Figure
     - Value
     - Source
   * - Device clock to RXF_N, TXE_N and D valid
     - 1.0 to 7.15 ns
     - assumed, FT232H-class
   * - Device setup of RD_N, OE_N, WR_N and D
     - 8.0 ns
     - assumed, FT232H-class
   * - Device hold of the same
     - 0 ns
     - assumed, FT232H-class
   * - ECP5 output register clock to pad
     - at most 5.4 ns, at least 1.0 ns
     - assumed, to be confirmed
   * - ECP5 input register setup and hold at the pad, no input delay
     - 0 ns and 2.7 ns
     - assumed, to be confirmed
   * - DELAYG, 127 steps of 25 ps
     - 2.858 to 3.493 ns
     - assumed, step size and a 10 % spread
   * - LVCMOS33 input buffer
     - 0.921 to 0.970 ns
     - Project Trellis ECP5 timing database, speed grade 8
   * - PLL phase error and board skew, each
     - 0.5 ns
     - assumed
   * - falling edge of clk_usb after its rising edge
     - 8.33 ns
     - assumed, PLL C output of even divider with 50 % duty cycle, error
       within the phase error

.. list-table:: Budget at 60 MHz
   :header-rows: 1
   :widths: 40 45 15

   * - Path
     - Arithmetic
     - Slack
   * - D and RXF_N to FPGA, setup
     - 16.67 - 7.15 - 0.5 - 0.5 - 0 - 3.493
     - 5.03 ns
   * - D and RXF_N to FPGA, hold
     - 1.0 - 0.5 - 0.5 + 2.858 - 2.7
     - 0.16 ns
   * - TXE_N to FPGA, setup at the falling edge
     - 8.33 - 7.15 - 0.5 - 0.5 - 0
     - 0.18 ns
   * - TXE_N to FPGA, hold at the falling edge
     - 8.33 + 1.0 - 0.5 - 0.5 - 2.7
     - 5.63 ns
   * - FPGA to device, setup
     - 16.67 - 5.4 - 0.5 - 0.5 - 8.0
     - 2.27 ns
   * - FPGA to device, hold
     - 1.0 - 0.5 - 0.5 - 0
     - 0 ns

DELAYG is set to its largest value, which is only just enough for the input
hold on these figures. TXE_N has the smallest setup margin of the budget,
because the device may drive it as late as 7.15 ns and the falling edge comes
at 8.33 ns. A later usb clock phase would widen it but take the same amount
from the hold of D and RXF_N, which the delay cannot extend further. The
output hold rests on the assumed minimum clock to pad.

WR_N leaves from the I/O cell of P1 in bank 6, because the tile of T3, the
last pin of bank 8, has no I/O cell words (chapter Pins and banks, section
I/O cell words). The other USB pins are in bank 8. Both banks run LVCMOS33 at
3.3 V, and the Project Trellis timing database has one set of I/O register
and LVCMOS33 buffer figures for every edge of the die, so the rows above hold
for WR_N unchanged. The budget takes the clock at every I/O register of the
port to be aligned with CLKOUT within the PLL phase error, and this now
spans a register on the left edge as well as those on the bottom edge. The
skew of the primary clock between the two edges is not in the database,
and nextpnr gives global clock nets no delay, so it is part of the assumed
0.5 ns phase error and must be confirmed with the other ECP5 figures. The
half-cycle path from the TXE_N register to the WR_N register is short
(U1 at x 6, y 95 to P1 at x 0, y 92) and is checked with the port at these
pins by ``flow/usb_port_ooc.sh``.

Packet engine
-------------

The engine takes one byte per sys cycle from the receive crossing and puts
one byte per sys cycle into the transmit crossing, which exceeds the rate of
the pins in both directions. Stream data are assembled into 64-bit words least significant
byte first, and the next word is assembled while channel 7 has not yet taken
the last one, so a stream out sustains a byte per usb clock.

.. list-table:: Packet engine states
   :header-rows: 1
   :widths: 22 78

   * - State
     - Behaviour
   * - Opcode
     - Takes the opcode. An unknown opcode goes straight to the reply 0xFF
       and the opcode.
   * - Arguments
     - Takes eight bytes for a register write and four for the other
       opcodes, least significant byte first.
   * - Bus request
     - Holds rb_req_valid with the address and data until rb_req_ready.
   * - Bus response
     - Waits for rb_rsp_valid and forms the reply with status 1 when
       rb_rsp_error is set.
   * - Stream out
     - Takes 8 N bytes and hands N words to channel 7. A count of zero
       replies at once.
   * - Stream out drain
     - Waits until channel 7 has taken the last word, then replies.
   * - Stream in
     - After the reply byte 0x84, takes N words from channel 7 and sends
       each as eight bytes. A count of zero ends the packet after 0x84.
   * - Reply
     - Sends the reply bytes, then returns to Opcode.
   * - Resync
     - Entered when the usb side is reset. Waits until the usb side has left
       reset, then returns to Opcode.

Register interconnect
---------------------

The interconnect takes a request when it has no request open and no response
pending. It decodes the address map of the specification by comparing the
address bits above each window size. An address outside every window or not
a multiple of four gets an error response in the next cycle and never
reaches a slave. A mapped request raises cfg_valid of its block and holds
cfg_write, cfg_addr (the offset in the window) and cfg_wdata until the block
pulses cfg_done. The response carries cfg_error and, for a read without
error, cfg_rdata. Read data are zero for writes and errors.

When cfg_done has not come in the 4096 sys cycles with cfg_valid high, the
interconnect lowers cfg_valid, which abandons the request, and keeps
listening to cfg_done of that block for two more cycles. A cfg_done in
either of them is the response, with the block's cfg_error and cfg_rdata,
because the block executed the request. Otherwise the response is an error
in the third cycle after cfg_valid fell, and the block must leave no effect
of the request and never answer it. When an answer and the abandon meet,
the answer therefore wins and the host sees what the block did. The chapter
Interface (section Register slave port) gives the rule that every block
follows and how each block meets it. Every request gets exactly one
response, and rb_req_ready is low while rst_sys_n is low.

Resets
------

Each side of the bridge sees the reset of the other through a reset
synchronizer on its own clock followed by a level synchronizer. Both byte
crossings are reset as a whole by either reset.

.. list-table:: Single-domain resets
   :header-rows: 1
   :widths: 14 30 30 26

   * - Reset
     - What the host sees
     - What is dropped
     - Resynchronization
   * - usb alone
     - All strobes go high and the bus is released at once. Bytes that the
       device had taken from the host stay in the device, and the reply of
       the packet in progress is cut.
     - Bytes in both crossings and in the staging buffer, the word being
       assembled, the reply. A register access already issued completes on
       the bus first, and a word already offered to channel 7 is still
       delivered.
     - The engine returns to Opcode when the usb side leaves reset. Words
       of an interrupted stream that were not moved stay with channel 7.
   * - sys alone
     - Reading stops, because the receive crossing reports no room, and the
       reply in progress is cut after the staged bytes.
     - Bytes in both crossings and in the staging buffer, the packet in
       progress and its channel 7 stream.
     - The engine starts at Opcode with the first byte read after the reset.

The protocol carries no framing, so after a usb reset alone the host must
stop sending, purge the device buffers through its driver and then start with
a new packet. After a loss of PLL C lock this recovers the bridge only when
the device holds no byte from before the loss once CLKOUT returns, for
example when the host purges it before it sets the synchronous FIFO mode
again. Otherwise the remaining bytes are executed as packets, and the board
reset is needed. After a reset that it requested through
RESET_PULSE, the host sends nothing more until the reset is over, and it
discards the reply to that write, which can be lost.

Verification
------------

``tests/unit/host_smoke/run.sh`` builds two Verilator testbenches and runs
them. ``fifo_check`` drives ``async_fifo`` and ``sync_fifo`` with random
traffic and 30 random resets of one or both sides on seven clock period pairs
and three seeds. It fails on a duplicated, reordered or unknown word, on a
word lost without a reset before it, on a word from before a reset delivered
after the notice time, and on a port open while the other side is held in
reset. ``host_check`` connects ``host_bridge`` and ``register_interconnect``
to a model of the device, six register slaves and channel 7, and compares
every reply byte and stream word with values computed from the packets. It
also checks the pin rules above, bus contention, the idle cycle before the
bridge drives, the 4096-cycle time-out, that no slave sees its request
change while it is open, and a transmit rate of a byte per clock.

.. list-table:: Results of run.sh (commit 932fb7c)
   :header-rows: 1
   :widths: 50 50

   * - Check
     - Result
   * - fifo_check, 21 runs
     - all pass, 0 errors
   * - host_check, seeds 1 to 4
     - all pass, 0 errors
   * - stream out, 512 words, full rate
     - 4101 bytes in 4117 to 4118 usb cycles
   * - stream in, 512 words, full rate
     - 4097 bytes in 4097 usb cycles
   * - stream in under 18 refusal patterns per seed (independent edges,
       every other edge, one edge in every two to six, runs of one to
       three edges)
     - every byte in order, 813 to 1235 single-edge refusals per seed
   * - time-out
     - cfg_valid high for 4096 cycles

The independent testbench in ``tests/unit/host`` passes (512 checks, commit
932fb7c). It also streams 300 words toward the host while the device model
raises TXE_N on every other edge (2401 bytes taken, 2401 presented and
refused) and on independent edges with a share of 10 %, 50 % and 90 %, and
checks that every byte arrives once and in order. That test fails when the
port decides from the TXE_N of the edge before.
``tests/unit/host_smoke/plants.sh`` runs the smoke test on three changed
copies of the port and fails unless each is caught: TXE_N of the edge before
(reply bytes repeated and lost), a receive room rule that ignores the bytes
under the strobe (lost bytes), and a refused byte counted as taken (lost
bytes). The registered port before commit d233eb6 fails the rate check.

``tests/unit/register_bus/run.sh`` connects ``register_interconnect`` to the
DMA, display and trace register ports and holds each access from its block,
by a sys reset of the block or by withholding cfg_valid, until 48 cycles
before to 3 cycles after the time-out. The start of each access moves
through the eight phases of the DMA rotation, so that a DMA request can
commit in the last cycle of cfg_valid. Every error response must leave no
effect (DMA_NEXT and COLOR_SCALE unchanged, no pushed descriptor and no
change of DMA_DESC_COUNT, READ_INDEX unchanged), every response without an
error must have one, some answers must come after cfg_valid fell, and no
block may raise cfg_done outside its request. A DMA request given to the
engine with 21 cycles left before the time-out (44 after a sys reset) must be
answered. It passes with 2114 checks in both views (commit b68b817). On the interconnect before commit d233eb6 the DMA, display
and trace writes took effect under an error response, and ``--plants``
catches an interconnect that does not listen after the time-out and a trace
fetch that outlives its request.

``tests/unit/usb_transmit/run.sh`` checks the transmit rule on
``usb_fifo_port`` alone (FPGA view) against a device model written from the
section Transmit rule, with only the port list of the RTL read. The device
takes D at a rising edge at which WR_N and TXE_N are both low, moves a byte
to the port at one at which RD_N and RXF_N are both low, and drives TXE_N,
RXF_N and D after each rising edge for the next one. It is taken to drive D
while OE_N is low and in the cycle after an edge at which OE_N was low, which
covers a device that drives from the pin and one that drives from the edge.
The transmit source holds each byte until it is taken, and the receive
crossing is modelled with 32 entries and a level seen three usb cycles late.

Each run has three device seeds of 16 phases: no refusals, every other edge
refused (in both phases), one edge in 3, 4, 5 and 7, independent refusals at
10, 50 and 90 %, runs of one to three refused edges, gaps in the source under
two of these patterns, and reads interleaved with the writes, which end the
bursts while a byte waits at the commit pointer. Every byte must reach the
device once and in order, every received byte must reach the crossing in
order and never into a full one, D must be driven by the port alone under
WR_N and never by both sides, and RD_N and WR_N must never be low together.
With a continuous source and no reads, WR_N must be low on every edge from
the first byte taken to the last, and without refusals N bytes take N edges.

.. list-table:: Results of the transmit check (commit a53e1a0, seed 1)
   :header-rows: 1
   :widths: 50 50

   * - Phase
     - Result
   * - all phases, seeds 1 to 3
     - 318 passed, 0 failed on each seed
   * - no refusals, 4,096 bytes
     - 4,096 edges from the first byte to the last, WR_N low on all of them
   * - every other edge, 3,000 bytes
     - 5,999 edges, 3,000 refusals under WR_N
   * - independent refusals at 90 %, 1,500 bytes
     - 15,092 edges, 13,610 refusals under WR_N
   * - reads with independent refusals at 30 %, 3,000 bytes each way
     - 5,820 of 10,167 edges without WR_N, every byte in order
   * - port fed TXE_N through a rising-edge register (``--plants``)
     - caught, 120 failed checks. From the first refusal phase on, bytes
       arrive repeated and lost.

The check leaves out usb resets and flush during a transmit, the limit of 64
edges per burst, the receive room rule at its bound and the ASIC view.

``tests/unit/register_timeout/run.sh`` tests ``register_interconnect`` alone,
written from the chapter Interface (section Register slave port) with only
its port list read. A scripted block on each of the six ports raises
cfg_done in a chosen cycle of the request whether cfg_valid is high or not,
takes effect at that edge unless it answers with cfg_error, and drives random
cfg_rdata and cfg_error in every other cycle. Every block answers in cycles
1, 2, 3, 100, 4094, 4095, 4096, 4097 and 4098 and never, for a read and a
write with and without error, and each of these requests is followed by one
to the same block that answers within three cycles, presented in the
response cycle or the cycle after it. Blocks that break rule 3 and answer in
cycle 4099, 4100 or 4101 are followed at once by a request to another block.
Unmapped and misaligned addresses are mixed in.

The test checks the response cycle, its error and its read data (zero for
writes and errors), that cfg_valid is high on the addressed port alone from
the cycle after the request is taken to the answer or cycle 4096 with the
request unchanged, that every access gets exactly one response and no
response comes without one, that rb_req_ready is low in reset and while a
request is open, and that the next request is taken no later than the cycle
after the response. For every block that keeps the rules, an error response
must mean that it did not execute the request and every other response that
it did.

.. list-table:: Results of the time-out test (commit a53e1a0)
   :header-rows: 1
   :widths: 50 50

   * - Run
     - Result
   * - ``run.sh``, seeds 1 to 3
     - 2,743 passed, 0 failed on each seed
   * - answer in cycle 1 to 4096, 4097 or 4098
     - the block's answer in the next cycle
   * - no answer, or an answer in cycle 4099 to 4101
     - error with zero read data in cycle 4099, and the late answer taken
       for no other request
   * - request after a response
     - taken in the cycle after the response
   * - interconnect that hears cfg_done only with cfg_valid high
       (``--plants``)
     - caught, 84 failed checks. Answers in cycles 4097 and 4098 get an
       error in cycle 4099 although the block executed the request.

The test leaves out a reset of the interconnect during a request and a block
that raises cfg_done twice or outside a request.

Each check was seen to fail on a changed copy of the design: receive room of
one or two bytes (wrong reply bytes), no turn cycle (no idle cycle before the
bridge drives), a time-out of 4095 cycles, an earlier transmit path that sent
a byte per clock and replayed after a refusal (reordered reply bytes), a read
side that leaves its restart without seeing the request low, no flush while
the request is down, and a ``sync_fifo`` whose wr_ready ignores the level. A
write side that withdraws an unacknowledged request failed one of six runs at
a clock ratio of 7 to 30.

Not verified: the I/O timing budget with confirmed figures and routed delays
in the full design, the half-cycle paths from TXE_N in a routed whole design
(``make pnr`` checks them, but no whole-design run of commit 9be0bd4 or later
has been made), the crossing bounds in a routed design, the device model
against a real FT232H, and the bridge inside the full system testbench. The
register bus testbench leaves out the system, SDRAM and core ports, which
answer within a bound and are never held to the time-out.
