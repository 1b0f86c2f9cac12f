Trace buffer
============

The trace buffer ``trace_unit`` records events raised by the rest of the
design and periodic samples of FIFO levels, triggers on a chosen event or a
host command, and stops once it holds a programmed number of entries on each
side of the trigger. It runs entirely in the sys domain (62.5 MHz) and is reset
by ``rst_sys_n``. The buffer holds 4,096 entries of 72 bits in eight
``cell_ram_sdp_512x72`` cells, which are 16 EBRs in the FPGA view. The host
configures the unit and reads the buffer through the register window at
0x0004_0000. The trace never stalls its sources. An event that cannot be
queued is counted and dropped.

.. list-table:: trace_unit ports
   :header-rows: 1
   :widths: 24 10 8 58

   * - Signal
     - Width
     - Dir
     - Use
   * - clk_sys, rst_sys_n
     - 1
     - in
     - clock, and reset asserted asynchronously and released synchronously
   * - cfg_valid, cfg_write, cfg_addr, cfg_wdata
     - 1, 1, 16, 32
     - in
     - register slave port, request
   * - cfg_done, cfg_rdata, cfg_error
     - 1, 32, 1
     - out
     - register slave port, response
   * - event_valid
     - SOURCES
     - in
     - one event per source in a cycle where the bit is high
   * - event_code
     - SOURCES x 8
     - in
     - event code of each source
   * - event_payload
     - SOURCES x 24
     - in
     - event payload of each source
   * - level_value
     - LEVELS x 16
     - in
     - levels sampled at SAMPLE_INTERVAL
   * - trace_trigger
     - 1
     - out
     - high from the end of a recording until the hold time ends, CLEAR or
       ARM, driven from a flop

.. list-table:: Parameters
   :header-rows: 1
   :widths: 24 10 66

   * - Parameter
     - Default
     - Meaning
   * - SOURCES
     - 16
     - event inputs, at most 128
   * - LEVELS
     - 8
     - level inputs, at most 127
   * - TIMESTAMP_BITS
     - 32
     - width of the timestamp counter. Smaller values are used only by the
       testbench to reach the wrap marker quickly.

Every input is sampled on ``clk_sys``. A source in another clock domain must
be brought into the sys domain before it is connected, for example as a
toggle through ``sync_level``, and a FIFO level as its sys-side level.

Entries
-------

.. list-table:: Entry layout
   :header-rows: 1
   :widths: 14 18 68

   * - Bits
     - Field
     - Content
   * - 71:64
     - SOURCE
     - event input number (0 to SOURCES - 1), 0x80 + j for level input j,
       0xFF for entries the unit writes itself
   * - 63:32
     - TIMESTAMP
     - sys cycles since the recording was armed, taken in the cycle the event
       was presented
   * - 31:24
     - CODE
     - event code
   * - 23:0
     - PAYLOAD
     - event payload

The timestamp is 32 bits wide and wraps 68.7 s after ARM at 62.5 MHz. In the
cycle it returns to zero the unit records a wrap marker (source 0xFF, code
0xF0) whose payload counts the wraps since ARM. A reader adds 2^32 cycles per
marker passed, so recordings of any length keep an exact time base at the cost
of one entry per 68.7 s.

Recording
---------

Writing ARM to TRACE_CONTROL starts a recording. It clears the entries, the
queue, LOST_EVENTS and the TRIGGERED, DONE and WRAPPED flags, and the cycle
after cfg_done of that write has timestamp 0 and is the first cycle whose
events are recorded.

Each event input, each level input and each of the two marker sources has a
pending slot of one entry. An event presented while its slot is free is
placed in the slot and queued. The queue writes one entry to the buffer per
cycle in the order the events were presented. Events presented in one cycle
are written in order of event input, then level input, then the wrap marker
and the host trigger entry. A slot becomes free in the cycle its entry is
taken for writing and accepts a new event in that same cycle. One source
alone can therefore present an event in every cycle without loss. An event is
lost when, in the cycle after it is presented, its slot still holds an entry
that is not taken in that cycle. Lost events are counted in LOST_EVENTS. The first entry reaches the buffer three
cycles after it is presented when the queue is empty.

With SAMPLE_INTERVAL set to N above zero, every level input is sampled in
each cycle whose timestamp is a multiple of N, starting at 0. Each sample is
an entry of its own with source 0x80 + j, code 0x40 and the level in payload
bits 15:0. A sample whose slot is still occupied is lost like an event.

The buffer is written as a ring from address 0 after ARM. ENTRY_COUNT counts
the entries written since ARM up to 4,096, and WRAPPED is set by the first
entry that overwrites one of the same recording.

Trigger and stop
----------------

Every entry is tested as it is written. The first entry that meets either
condition below while no trigger has been seen becomes the trigger entry:

* MATCH_ENABLE is set and ((SOURCE, CODE) xor TRIGGER_CODE) and
  TRIGGER_MASK is zero, where (SOURCE, CODE) is the 16-bit value with SOURCE
  in bits 15:8. A mask bit of 1 compares the bit. A mask of zero matches any
  entry.
* the entry is a host trigger entry (source 0xFF, code 0xF1). A write of
  FORCE to TRACE_CONTROL during a recording presents one in the cycle after
  cfg_done. It is recorded like an event, so it follows every event presented
  before it. A FORCE after the trigger adds an entry that is not a trigger.

With P in PRETRIGGER_DEPTH, the recording stops after the trigger entry and
the 4,095 - P entries that follow it have been written. At most P entries
before the trigger are kept, and fewer when fewer were recorded. When the
recording stops, DONE is set, the unit stops taking events and trace_trigger
rises in the next cycle. Entries still queued at that moment are dropped and
are not counted as lost.

trace_trigger stays high for TRIGGER_HOLD sys cycles. With TRIGGER_HOLD zero it
stays high until a write of CLEAR or ARM. Either write lowers it in the cycle
after its cfg_done.

CLEAR ends a recording early. The entries written so far stay readable,
TRIGGERED and DONE keep their values, and no entry is written after the
cycle in which cfg_done of the CLEAR write is high.

Readout
-------

Entries are addressed by a logical index, where 0 is the oldest valid entry
and ENTRY_COUNT - 1 the newest. TRIGGER_INDEX gives the logical index of the
trigger entry. A complete recording with at least P entries before the
trigger has ENTRY_COUNT 4,096 and TRIGGER_INDEX P.

A read of READ_DATA0 fetches the entry at READ_INDEX from the buffer and
returns bits 31:0. It ends four cycles after it arrives. READ_DATA1 and
READ_DATA2 return bits 63:32 and 71:64 of the entry last fetched, and a read
of READ_DATA2 advances READ_INDEX by one, modulo 4,096. An entry is read as
READ_DATA0, READ_DATA1 and READ_DATA2 in that order, and a recording is read
by writing READ_INDEX once and reading ENTRY_COUNT entries. Readout is exact
only while no recording runs, because the ring moves under the index.

Registers
---------

Offsets are from 0x0004_0000. Every access other than a read of READ_DATA0
ends in the cycle after it arrives. An access to an offset not listed, a
write to a read-only register and a refused write end with an error and change
nothing. Bits not listed read as zero and are ignored on write.

.. list-table:: Trace registers
   :header-rows: 1
   :widths: 9 20 7 7 57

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
       reads 0), bit 8 MATCH_ENABLE. ARM in the same write as CLEAR wins.
       ARM with FORCE arms and records a host trigger entry at timestamp 0.
       Every write of TRACE_CONTROL also writes MATCH_ENABLE.
   * - 0x04
     - TRACE_STATUS
     - R
     - 0
     - bit 0 ARMED (recording), bit 1 TRIGGERED, bit 2 DONE, bit 3 WRAPPED,
       bit 4 the level of trace_trigger
   * - 0x08
     - TRIGGER_CODE
     - RW
     - 0
     - bits 7:0 code, bits 15:8 source
   * - 0x0C
     - TRIGGER_MASK
     - RW
     - 0
     - bits 7:0 code mask, bits 15:8 source mask
   * - 0x10
     - PRETRIGGER_DEPTH
     - RW
     - 0
     - bits 11:0, entries kept before the trigger (0 to 4,095). Refused
       while ARMED.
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
     - bits 23:0, sys cycles trace_trigger stays high, 0 for until CLEAR or
       ARM. Refused while ARMED.
   * - 0x1C
     - LOST_EVENTS
     - R
     - 0
     - events, samples and markers lost since ARM, saturating at
       0xFFFF_FFFF. The count lags a loss by three cycles.
   * - 0x20
     - ENTRY_COUNT
     - R
     - 0
     - bits 12:0, valid entries (0 to 4,096)
   * - 0x24
     - TRIGGER_INDEX
     - R
     - 0
     - bits 11:0, logical index of the trigger entry, 0 before a trigger
   * - 0x28
     - READ_INDEX
     - RW
     - 0
     - bits 11:0, logical index of the next entry to fetch
   * - 0x2C
     - READ_DATA0
     - R
     - 0
     - fetches the entry at READ_INDEX, returns CODE and PAYLOAD
   * - 0x30
     - READ_DATA1
     - R
     - 0
     - TIMESTAMP of the fetched entry
   * - 0x34
     - READ_DATA2
     - R
     - 0
     - bits 7:0 SOURCE of the fetched entry, then READ_INDEX advances

TRIGGER_CODE, TRIGGER_MASK and MATCH_ENABLE are applied to entries as they
are written, so a change during a recording affects the entries written from
the cycle in which cfg_done is high.

Event codes
-----------

The codes below are the plan for the design's events, and ``trace_pkg``
holds them as constants. The unit records any code it is given, and it
writes codes 0x40, 0xF0 and 0xF1 itself.

.. list-table:: Event codes
   :header-rows: 1
   :widths: 12 22 66

   * - Code
     - Name
     - Event and payload
   * - 0x01
     - DESCRIPTOR_FETCH
     - the prefetcher queues a descriptor that it owns. Descriptor address
       bits 26:3.
   * - 0x02
     - DISPATCH
     - the dispatcher starts the data bursts of a descriptor. Descriptor
       address bits 26:3.
   * - 0x03
     - COMPLETE
     - every burst of the descriptor in the retire stage has completed.
       Actual bytes bits 26:3.
   * - 0x04
     - WRITE_BACK
     - the write-back command of a descriptor is issued. Descriptor address
       bits 26:3.
   * - 0x05
     - DMA_ERROR
     - the channel records an error code in DMA_STATUS. Error code in bits
       3:0.
   * - 0x10 + c
     - STALL_START
     - crossing c starts to stall, 0 in the payload
   * - 0x20 + c
     - STALL_END
     - crossing c stops stalling. Sys cycles since the STALL_START entry of
       crossing c, saturating at 0xFF_FFFF.
   * - 0x30
     - REFRESH
     - the SDRAM controller issues an AUTO REFRESH. Refreshes owed in the
       cycle it is issued, in bits 3:0.
   * - 0x31
     - DISPLAY_UNDERRUN
     - a display line is shown in the underrun color. Display line (0 to
       799) in bits 9:0.
   * - 0x38
     - CORE_RUN
     - the core clock enable is applied high, 0 in the payload
   * - 0x39
     - CORE_STOP
     - the core clock enable is applied low, 0 in the payload
   * - 0x3A
     - CORE_STEP
     - a step starts. Step count in bits 23:0.
   * - 0x3B
     - CORE_RESET
     - the core enters a reset, 0 in the payload
   * - 0x40
     - LEVEL_SAMPLE
     - written by the unit. Level in bits 15:0.
   * - 0xF0
     - TIMESTAMP_WRAP
     - written by the unit. Wraps since ARM.
   * - 0xF1
     - HOST_TRIGGER
     - written by the unit on FORCE, 0 in the payload

Connections
-----------

A crossing stalls while its writing side presents a word that is not taken.
Two crossings never refuse a word in normal operation, so their stall is
taken where they hold the writer back instead. The USB receive crossing
stalls while the port leaves a byte that the device offers (RXF_N low)
because the crossing has no room for it. The display line handshake stalls
while the enabled line writer waits for a free buffer half, or holds a line
token that the crossing does not take. Crossings are numbered as below, and
the number is the low nibble of the stall codes.

.. list-table:: Crossings and sources
   :header-rows: 1
   :widths: 10 42 10 10 28

   * - Crossing
     - Crossing
     - Stall seen in
     - Source
     - Other events of the source
   * - 0 to 3
     - core stream inputs: forward flow, backward flow, guide t, guide t+1
     - sys
     - 8 to 11
     -
   * - 4, 5
     - core stream outputs: refined forward, refined backward
     - sys
     - 12, 13
     -
   * - 6, 7
     - speed bridge command and write data
     - sys
     - 14
     - REFRESH (mem)
   * - 8
     - speed bridge read data
     - mem
     - 14
     -
   * - 9
     - USB receive
     - usb
     - 15
     - DISPLAY_UNDERRUN (pix), core control (sys)
   * - 10
     - USB transmit
     - sys
     - 15
     -
   * - 11
     - display line handshake
     - sys
     - 15
     -

Sources 0 to 7 are DMA channels 0 to 7 with codes 0x01 to 0x05. A
descriptor pushed through the registers of channel 7 raises no event. Level
input j is the stream FIFO level of DMA channel j in 64-bit words, with the
memory-to-stream FIFO in bits 7:0 and the stream-to-memory FIFO in bits
15:8. Only channel 7 has both FIFOs, and the half of a missing FIFO reads
zero.

A source carries at most one event per cycle. Events that a block raises on
one source in the same cycle are held and presented in the following cycles,
one per cycle, in this order:

* DMA channel: DESCRIPTOR_FETCH, DISPATCH, COMPLETE, WRITE_BACK, DMA_ERROR.
  Each event is raised by one action of the shared descriptor processor and
  presented in S5 of that action (DMA engine, Actions), so events of one
  channel are at least eight cycles apart and no two DMA sources present an
  event in the same cycle.

* Sources 8 to 15: stalls in order of crossing number, then REFRESH or
  DISPLAY_UNDERRUN, then CORE_RESET, CORE_STEP, and CORE_RUN or CORE_STOP.

A stall, and the run state of the core, is presented as it stands when its
turn comes. A stall that starts and ends while other events of its source
wait is therefore not recorded, and STALL_START and STALL_END of one crossing
always alternate, starting with STALL_START.

An event of the mem, pix or usb domain reaches the unit through
``sync_level``, a few sys cycles after it occurs. REFRESH and
DISPLAY_UNDERRUN each flip a toggle that carries every event, because they
come at most once per 72 ns and once per display line. A stall level of
crossing 8 or 9 is sampled, so a stall or a gap between stalls shorter than
one sys cycle can be missed, and the stall length is exact to one sys cycle.
The Clock crossings chapter gives the structures and their rates.

Sizes
-----

The unit has SLOTS = SOURCES + LEVELS + 2 = 26 pending slots. The queue keeps
the arrival order as a list of per-cycle bundles, each a 26-bit slot mask and
a timestamp, in 32 entries of distributed RAM. Every queued bundle holds at
least one slot that is still occupied, so at most 25 bundles wait behind the
one being written and the queue cannot overflow. The slot contents and the
bundle at the head are in flops.

.. list-table:: Out-of-context resources (FPGA view, seed 1)
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Figure
   * - LUT4 and carry positions
     - 2,041 and 292 (2,333, against 2,000 estimated)
   * - Flops
     - 2,027
   * - EBR
     - 16 PDPW16KD
   * - Distributed RAM
     - 30 TRELLIS_DPR16X4

Reset
-----

``rst_sys_n`` clears every register, the queue and the trigger output. The
buffer RAM keeps its contents but ENTRY_COUNT reads 0, so nothing old can be
read back. A register access held by the interconnect during the reset is
served normally once the reset ends, with cfg_done high in the second cycle
out of reset.

Verification
------------

``tests/unit/trace_smoke/run.sh`` builds the unit with Verilator twice, in
the FPGA view with a 32-bit timestamp and in the ASIC view with a 16-bit one,
and runs the same testbench on each. The testbench drives random events,
samples and register accesses, keeps a cycle model of the recording rules
built around one queue in arrival order, checks trace_trigger in every cycle
and compares TRACE_STATUS, ENTRY_COUNT, TRIGGER_INDEX, LOST_EVENTS and every
entry with it after each recording. ``run.sh --plants`` also builds five
copies of the unit with one planted fault each and requires each to fail.

.. list-table:: Smoke test cases
   :header-rows: 1
   :widths: 24 76

   * - Case
     - Content
   * - match trigger
     - 16 sources at 4 % each, levels every 97 cycles, trigger on source 5
       code 0x03 after 6,000 cycles, P = 1,000, hold 40 cycles
   * - command trigger
     - 10 % per source, FORCE after 5,000 cycles, P = 4,095, hold until
       CLEAR
   * - early trigger
     - any STALL_START (code mask 0xF0) soon after ARM with P = 2,000, so
       fewer than 4,096 entries are valid
   * - immediate trigger
     - ARM with FORCE, P = 0, 15 % per source and levels every 13 cycles
   * - lost burst
     - all 16 sources in 40 consecutive cycles with levels every 3 cycles,
       then FORCE with P = 2,048
   * - single source
     - one source in every cycle for 1,001 entries, no loss allowed
   * - long sparse
     - 0.04 % per source for 150,000 cycles, levels every 4,001 cycles, two
       wrap markers in the 16-bit build
   * - clear and refusals
     - configuration writes while ARMED, writes to read-only registers,
       unmapped offsets, CLEAR in mid-recording
   * - reset in recording
     - sys reset 3,000 cycles into a recording with a status read held
       across it, a read in the first cycle after a reset, then a full
       recording

.. list-table:: Results
   :header-rows: 1
   :widths: 50 50

   * - Run
     - Result
   * - smoke test, seeds 1 to 3
     - 188 passed, 0 failed on each seed (94 checks per view)
   * - planted faults: slot not reused in its serving cycle, post-trigger
       count one short, sample interval one long, buffer read a cycle
       early, queue head taken from the newest bundle
     - all five caught
   * - verilator --lint-only -Wall, both views
     - clean
   * - yosys read_slang and hierarchy -check
     - clean
   * - ``flow/ooc.sh`` on the FPGA view at 83 MHz, seeds 1 to 4
     - 88.75, 91.44, 91.01 and 95.20 MHz, met on every seed. With the
       queue RAM written in the push cycle, seed 1 reached 83.13 MHz, the
       path running from the head mask through the slot arbitration into
       the RAM write enables.
   * - ``flow/synth_top.sh``, whole design with every source and level
       connected
     - 82,850 of 83,640 LUT positions and 55,202 flops, against 80,419 and
       53,202 with only sources 8 to 14 connected
   * - ``flow/crossing_report.py --netlist`` on that synthesis
     - 97 crossing registers, 1,028 bits. The 2 bits of the register
       request capture of ``u_core_control`` are named under
       ``u_refine_core`` and fail as unlisted, as on 5ba2c49.

The connection was checked by the full-design lint, the unit tests of the
blocks that raise events and the top-level testbench. The testbench with its
trace readout (commit 7b4b7f3) passes 1,883 checks across both views on this
connection. Its descriptor event, stall, level and view comparison checks
pass, the refresh and lost event checks fail as listed misses because source
14 is not connected, and the run fails on the three listed misses that now
pass (pairs recording, DMA events and levels). In the pairs recording of
seed 1, LOST_EVENTS reaches 2,119, most of them stalls of the core input
crossings, which start and end at the word rate of the core. The DMA channel
assertion on a lost event kind did not fire in any run.

In the system, every source and level input of this chapter is connected.
