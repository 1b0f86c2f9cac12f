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
queued is counted and dropped. Stall events are formed outside the unit by
``trace_stalls``, which records a stall only once it has lasted longer than
the STALL_MINIMUM register of the unit.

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
   * - stall_minimum
     - 16
     - out
     - the STALL_MINIMUM register, for ``trace_stalls``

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
returns bits 31:0. It ends four cycles after it arrives, and the entry is
latched for READ_DATA1 and READ_DATA2 in the cycle that ends it. A fetch
whose request is withdrawn (cfg_valid low) stops without an answer and
latches nothing, as the chapter Interface (section Register slave port)
requires of an abandoned request. READ_DATA1 and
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
   * - 0x38
     - STALL_MINIMUM
     - RW
     - 0x20
     - bits 15:0, sys cycles a stall must exceed to be recorded (Stall
       events). Refused while ARMED.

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
       address bits 26:3. Not raised for a descriptor that fails its check.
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
     - crossing c has stalled for more than STALL_MINIMUM sys cycles. Sys
       cycles since the first cycle of the stall.
   * - 0x20 + c
     - STALL_END
     - crossing c stops stalling after a STALL_START. Sys cycles since the
       first cycle of the stall, saturating at 0xFF_FFFF.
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
     - the core clock enable is seen high, by a run or a step, 0 in the
       payload
   * - 0x39
     - CORE_STOP
     - the core clock enable is seen low, by a stop, the end of a step or a
       core reset, 0 in the payload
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

A stall request and the run state of the core are presented as they stand
when their turn comes. STALL_START and STALL_END of one crossing therefore
always alternate, starting with STALL_START, and so do CORE_RUN and
CORE_STOP.

The run state is core_clock_enable as the sys domain sees it, not the run
level of CORE_STATUS bit 0, because a reader takes CORE_RUN and CORE_STOP as
the times at which the core was clocked. CORE_STEP is raised when the write
to CORE_STEP is accepted, and the CORE_RUN and CORE_STOP of the step follow
it N core cycles apart, to within one sys cycle. A core reset of a
running core is recorded as CORE_RESET, CORE_STOP and, once the core runs
again, CORE_RUN. A core reset never raises CORE_STEP.

An event of the mem, pix or usb domain reaches the unit through
``sync_level``, a few sys cycles after it occurs. REFRESH and
DISPLAY_UNDERRUN each flip a toggle that carries every event, because they
come at most once per 72 ns and once per display line. A stall level of
crossing 8 or 9 is sampled, so a stall or a gap between stalls shorter than
one sys cycle can be missed, and the stall length is exact to one sys cycle.
The Clock crossings chapter gives the structures and their rates.

Stall events
------------

Short stalls are the normal flow control of most crossings. A core input, for
example, stalls in the first sys cycle of every 64-bit word because the word
is split into two pixels. ``trace_stalls`` therefore turns the stall level of
a crossing into events only for a stall that lasts longer than M sys cycles,
where M is the value of STALL_MINIMUM.

For each crossing the former keeps a length count and an OPEN flag. The
length count of a cycle is the number of sys cycles since the first cycle of
the current stall, so it is 0 in that first cycle. OPEN is set while a
STALL_START of the crossing has been presented and its STALL_END has not. In
every sys cycle the following rules apply:

* With OPEN clear, the crossing requests a STALL_START when it stalls in the
  cycle and its length count is M or more.
* With OPEN set, the crossing requests a STALL_END when it does not stall in
  the cycle.
* Either event carries the length count of the cycle in which it is
  presented, which saturates at 0xFF_FFFF.
* A request is presented when its turn on the source comes (Connections). A
  presented STALL_START sets OPEN and a presented STALL_END clears it.
* The length count is cleared for the next cycle when OPEN is clear and the
  crossing does not stall, and when a STALL_END is presented. Otherwise it
  counts up by one, also while a STALL_END waits for its turn.

A crossing with a source of its own (crossings 0 to 5) never waits for its
turn. A stall of L cycles whose first cycle has timestamp T is then recorded
when L is larger than M, as a STALL_START with timestamp T + M and payload M
and a STALL_END with timestamp T + L and payload L. With an empty queue each
entry is written to the buffer three cycles after it is presented. A stall of
M cycles or fewer raises no event, and nothing is counted in LOST_EVENTS for
it. With M = 0 every stall is recorded from its first cycle.

On a shared source (crossings 6 to 11) a request can wait behind other events.
A STALL_START presented late carries the larger count of its own cycle. A
STALL_END that waits while the crossing stalls again is not presented, and
the two stalls and the gap between them are recorded as one stall. A stall
that ends before its STALL_START is presented raises no event. In every case
the timestamp of a stall entry minus its payload is the first cycle of the
stall, unless the payload has saturated.

The former does not learn whether the unit records an event. A presented
event that the unit loses is counted in LOST_EVENTS and OPEN follows it all
the same, so a lost STALL_START leaves its STALL_END alone in the buffer.
Events presented while no recording runs are neither recorded nor counted,
so a recording can begin with the STALL_END of a stall that began before ARM,
with a payload larger than its timestamp plus M.

The length count is independent of the timestamp. A stall that spans a wrap
marker ends with a STALL_END whose payload is larger than its timestamp, and
the reader adds 2^32 cycles per marker as for every other entry.

STALL_MINIMUM is refused while a recording runs. A written value applies from
the cycle in which cfg_done of the write is high, also to a stall in progress.
``rst_sys_n`` clears every OPEN flag. The length counts have no reset, so
that their clear and enable fit the flops (264 LUT positions fewer for the
12 crossings). With OPEN clear, a count is cleared by the first cycle in
which its crossing does not stall. A count is therefore undefined after
power-up until that cycle, and a stall that lasts through a reset is measured
from its own first cycle.

.. list-table:: trace_stalls ports
   :header-rows: 1
   :widths: 24 16 8 52

   * - Signal
     - Width
     - Dir
     - Use
   * - clk_sys, rst_sys_n
     - 1
     - in
     - clock, and reset asserted asynchronously and released synchronously
   * - stall_level
     - CROSSINGS
     - in
     - the crossing stalls in this cycle
   * - stall_minimum
     - 16
     - in
     - M, from ``trace_unit``
   * - stall_served
     - CROSSINGS
     - in
     - the request of the crossing is presented in this cycle. High only
       with stall_request.
   * - stall_request
     - CROSSINGS
     - out
     - the crossing has a STALL_START or STALL_END to present
   * - stall_code
     - CROSSINGS x 8
     - out
     - 0x10 + c for a STALL_START, 0x20 + c for a STALL_END
   * - stall_payload
     - CROSSINGS x 24
     - out
     - the length count of the cycle

The parameter CROSSINGS is at most 16. In ``flowref_system`` it is 12, and
stall_served is high when stall_request is high and no earlier event of the
source is presented in the cycle.

The reset value of STALL_MINIMUM is 32, set by two bounds. First, it lies
above the stalls of normal flow control. A core input stalls in the first
cycle of every word and, while its FIFO is full, until the pointer
synchronizer shows room, which it does in four of five sys cycles (50 against
62.5 MHz). In the short top-level run of commit c4eca2d, measured with a
monitor on the stall levels that was not kept, 6,018 of the 6,132 stalls of
the core inputs during the frame pairs lasted 5 cycles or less, 55 lasted 6
to 32 cycles and 59 longer. In the same run the USB transmit crossing stalled
for 1 or 2 cycles per byte apart from the stalls of the USB device, and the
USB receive crossing for 8 to 10 cycles at a time while the host sent
commands faster than the bridge executed them.

Second, M is at least SLOTS - 1 = 25. At most 25 entries of other slots can
be queued ahead of an entry and the queue writes one per cycle, so an event
presented 26 or more cycles after the previous event of its source always
finds its slot free. The STALL_START of a stall is presented at least M + 1
cycles after the STALL_END of the previous stall of the same crossing, so a
crossing with its own source never loses a STALL_START. Its STALL_END follows
the STALL_START by L - M cycles and can still be lost when L - M is 25 or
less and the STALL_START waits behind other entries. 32 is the power of two
above both bounds.

Sizes
-----

The unit has SLOTS = SOURCES + LEVELS + 2 = 26 pending slots. The queue keeps
the arrival order as a list of per-cycle bundles, each a 26-bit slot mask and
a timestamp, in 32 entries of distributed RAM. Every queued bundle holds at
least one slot that is still occupied, so at most 25 bundles wait behind the
one being written and the queue cannot overflow. The slot contents and the
bundle at the head are in flops.

.. list-table:: Out-of-context resources (FPGA view, ``flow/ooc.sh`` at 83 MHz, seed 1, commit fc56591)
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - trace_unit
     - trace_stalls (12 crossings)
   * - LUT4 and carry positions
     - 2,064 and 292 (2,356)
     - 193 and 480 (673)
   * - Flops
     - 2,043
     - 300
   * - EBR
     - 16 PDPW16KD
     - none
   * - Distributed RAM
     - 30 TRELLIS_DPR16X4
     - none
   * - Fmax
     - 115.67 MHz
     - 263.64 MHz

Together the two take 3,029 LUT positions against the 2,000 estimated for
trace capture and trigger. On commit c4eca2d, before STALL_MINIMUM,
``trace_unit`` took 2,325 LUT positions and 2,027 flops (120.16 MHz), and the
stall logic then inside ``flowref_system``, synthesized alone in the same way,
997 LUT positions and 300 flops. The earlier estimate of 2,333 counted
``trace_unit`` alone.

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
entry with it after each recording. It also checks STALL_MINIMUM, its
refusal while ARMED, its reset value and the stall_minimum output in every
cycle. ``run.sh --plants`` also builds six copies of the unit with one
planted fault each and requires each to fail.

``tests/unit/trace_stalls/run.sh`` tests ``trace_stalls`` with 12 crossings
against a reference former written from the section Stall events, with only
the port lists of the RTL read. The testbench runs in two modes. With the
former alone, stall_served comes from the testbench, so any crossing can be
made to wait, and the request, code and payload of every crossing are
compared with the reference in every cycle. With the former joined to
``trace_unit`` (FPGA view, 16-bit timestamp), the testbench arbitrates the
sources as in the table Crossings and sources: crossings 0 to 5 on sources 8
to 13, and on sources 14 and 15 the stalls in crossing order ahead of a
REFRESH or DISPLAY_UNDERRUN. The recordings are then read back through the
registers.

Every presented stall event is also held to rules that need no reference.
Its cycle minus its payload is the first cycle of a stall unless the payload
is 0xFF_FFFF, STALL_START and STALL_END of a crossing alternate, a
STALL_START comes only during a stall with a count of M or more and a
STALL_END only outside one. In the system a crossing with its own source
presents its STALL_START at a payload of exactly M and its STALL_END in the
first cycle without a stall. Every recording must hold the presented
events (stalls, DMA events, the other events of sources 14 and 15, level
samples and wrap markers) in their order, less exactly LOST_EVENTS of them.

.. list-table:: Stall former test cases
   :header-rows: 1
   :widths: 24 76

   * - Case
     - Content
   * - unit random own
     - random stalls on all crossings, 30 % of them of M - 1, M or M + 1
       cycles, every request served at once, M changed among 0, 1, 2, 3, 7,
       25, 32 and 100 every 2,000 to 8,000 cycles
   * - unit random waits
     - the same with each crossing served with a chance of 100, 90, 50, 10 or
       2 % per cycle, changed every 1,000 to 6,000 cycles
   * - unit boundaries
     - stalls of M - 1, M and M + 1 cycles on every crossing for M of 0, 1, 2,
       7, 32, 1,000 and 65,535, with the cycle and payload of each event
   * - unit merge and late
     - a STALL_END held over a gap of 3 cycles and a second stall (one
       STALL_END, payload 19), a STALL_START held 7 cycles (payload 11) and
       one held past the end of its stall (no event)
   * - unit minimum change
     - M lowered from 100 to 30 at a count of 40 (STALL_START at once,
       payload 40), and raised above the count of a waiting STALL_START (no
       event)
   * - unit saturation
     - a stall of 2^24 + 40 cycles served at once (STALL_END 0xFF_FFFF), one
       whose STALL_START is held 2^24 + 28 cycles (both payloads 0xFF_FFFF),
       then a stall of 50 cycles measured from zero
   * - unit reset
     - 200 sys resets of 1 to 20 cycles with the crossings in every state,
       then a stall of 40 cycles through a reset of 6 (a second STALL_START
       after the reset, counted from the first cycle of the stall)
   * - unit power up
     - every crossing stalling from power-up through the reset, then random
       stalls. Each crossing is checked from its first cycle without a stall.
   * - system boundaries
     - STALL_MINIMUM read back as 32, then M of 32 and 0 with stalls of
       M - 1, M and M + 1 cycles on every crossing, every entry compared
   * - system arm
     - a STALL_START in the cfg_done cycle of ARM (not recorded, not lost),
       one in the next cycle (timestamp 0) and the STALL_END of a stall
       begun before ARM (payload larger than its timestamp plus M)
   * - system shared
     - M of 0 with crossings 6 and 9 holding their sources for 58 cycles: a
       late STALL_START of crossing 7 (payload 55), a STALL_END of crossing
       10 held over a second stall (one stall of 63 cycles), and stalls of
       crossings 8 and 11 that end before their turn (no event)
   * - system loss
     - six own sources with stalls of M + 1 in the same cycles (five
       STALL_ENDs lost, LOST_EVENTS 5, the following stalls recorded whole),
       then M of 0 and stalls of one cycle on six sources, which leaves
       STALL_ENDs without their STALL_STARTs
   * - system random
     - six recordings of 8,000 to 150,000 cycles with M of 32, 25, 64, 3, 0
       and 7, random stalls, DMA events, other events and level samples. No
       STALL_START of an own source may be lost while M is 25 or more.
   * - system wrap
     - a stall of 3,000 cycles across the third wrap marker (payload 3,000 at
       timestamp 2,000) and markers with payloads 1 to 3
   * - system minimum write
     - STALL_MINIMUM lowered from 1,000 to 150 during stalls of an own and a
       shared source (both STALL_STARTs in the cfg_done cycle of the write)
   * - system reset
     - a sys reset of 3 cycles after the STALL_STARTs of stalls on all
       crossings, then M of 100 (each STALL_START again, 100 cycles after the
       first cycle of its stall)

.. list-table:: Results of the stall former test (commit a53e1a0)
   :header-rows: 1
   :widths: 50 50

   * - Run
     - Result
   * - ``run.sh``, seeds 1 to 3
     - 1,167 passed, 0 failed on each seed, in 22 s with a fresh build
   * - ``run.sh --plants``, seed 1. The former sees M - 1, the stall level a
       cycle late, or M a cycle late.
     - all three caught, with 295, 286 and 32 failed checks

The test does not cover CROSSINGS other than 12, a 32-bit timestamp, the ASIC
view of ``trace_unit`` or the arbitration inside ``flowref_system``, which is
checked only at the top level. Saturation is checked at the outputs of the
former and not in a recording.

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
   * - smoke test, seeds 1 to 3, commit fc56591
     - 196 passed, 0 failed on each seed (98 checks per view)
   * - planted faults: slot not reused in its serving cycle, post-trigger
       count one short, sample interval one long, buffer read a cycle
       early, queue head taken from the newest bundle, STALL_MINIMUM reset
       to 0
     - all six caught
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
   * - ``make synth`` on commit fc56591, with ``trace_stalls`` and
       STALL_MINIMUM
     - 74,721 of 83,640 LUT positions, 55,357 flops and 151 EBR, against
       74,559, 55,341 and 151 on c4eca2d. The crossing report lists all 97
       crossing registers (1,028 bits).

The connection was checked by the full-design lint, the unit tests of the
blocks that raise events and the top-level testbench. The testbench with its
trace readout (commit 7b4b7f3) passes 1,883 checks across both views on this
connection. Its descriptor event, stall, level and view comparison checks
pass, the refresh and lost event checks fail as listed misses because source
14 is not connected, and the run fails on the three listed misses that now
pass (pairs recording, DMA events and levels). The DMA channel
assertion on a lost event kind did not fire in any run.

Before STALL_MINIMUM every stall was recorded, and the core inputs, which
stall in the first cycle of every word, flooded the queue. The figures below
are from the short top-level run (seed 1), the same in both views.

.. list-table:: Lost events in the short top-level run
   :header-rows: 1
   :widths: 40 20 20 20

   * - Recording
     - c4eca2d
     - fc56591
     - fc56591, minimum forced to 0
   * - pairs (SAMPLE_INTERVAL 64)
     - 2,145
     - 7
     - 2,064
   * - clip (SAMPLE_INTERVAL 128)
     - 0
     - 1
     - 1
   * - control sequence, errors recording
     - 1
     - 0
     - 1
   * - control sequence, one pair at the reset settings
     - not made
     - 0
     - 2,895

With the minimum at its reset value the pairs recording holds 122 stall
entries instead of 1,696 and runs to its stop after the pairs, at timestamp
14,784 instead of 3,284. Its remaining 7 losses (5 descriptor events and 2
REFRESH) and the one of the clip recording come from level samples. The eight
samples of a sample cycle occupy the queue for eight cycles, and a source
that presents two events in consecutive cycles behind them loses the second.
The same pairs recording without samples lost none (a run with
SAMPLE_INTERVAL 0, not kept). The loss of the clip recording is of the
same kind. Its traffic meets the sample cycles differently than on c4eca2d,
because the testbench now reads STALL_MINIMUM before each ARM. The minimum forced to 0 was a copy with
``stall_minimum`` of ``trace_stalls`` tied to 0, FPGA view only.

In the system, every source and level input of this chapter is connected.
The display sequence of the top-level testbench checks DISPLAY_UNDERRUN, the
core control events, a wrap marker and the cycle at which trace_trigger
rises. The unit testbench ``sys_smoke`` checks the core control events of a
step, of a core reset after it and of a core reset of a running core.
