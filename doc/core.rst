Refinement core
===============

The refinement core (``refine_core``) checks and filters the forward and
backward flow fields side by side at one pixel per clock in each direction.
It runs on the core clock and keeps its register file on the core clock
divided by two. Every pipeline flop belongs to a section that sits under a
clock-gate cell, and every memory is a wrapper cell, so the same RTL builds
as the ASIC view and as the FPGA view.

The core follows the step schedule and the arithmetic of the specification
exactly.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - Port
     - Width
     - Function
   * - clk_core
     - 1
     - core clock
   * - rst_core_n
     - 1
     - reset, asserted asynchronously and released synchronously outside
   * - core_clock_enable
     - 1
     - the core clock runs while high (root clock gate in the ASIC view)
   * - fwd_in, bwd_in
     - 32
     - flow streams (valid, ready, data), bits 1:0 ignored
   * - guide0_in, guide1_in
     - 32
     - guide streams of frames t and t+1, bits 31:24 ignored
   * - fwd_out, bwd_out
     - 32
     - refined streams, check result of the center in bit 1
   * - reg_req_toggle, reg_req_write, reg_req_addr[12:2], reg_req_wdata
     - 1, 1, 11, 32
     - register request from the sys domain, payload stable while open
   * - reg_ack_toggle, reg_ack_rdata, reg_ack_error
     - 1, 32, 1
     - register response, driven by register-clock flops
   * - frame_active
     - 1
     - a frame is in progress or its last words are still in the pipeline

Every ready and valid output is low while core_clock_enable is low, while
rst_core_n is asserted and in the first running cycle after its release.

Cycle behaviour
---------------

The core takes one step in every cycle in which the words the step needs are
queued and both output queues have room (the step schedule is in the
specification). Each stream has a queue of four words. The decision to
advance is made one cycle ahead from the queue levels as they will be after
the current cycle, then registered, so the core takes exactly one step per
cycle whenever its streams are not stalled. An input word can be taken in the
cycle after it is offered at the earliest.

The registered decision feeds the next decision through the queue levels,
which makes a loop of one cycle. The decision is therefore registered in
several copies, each read by one group of logic, and the decision logic reads
only flops of its own. These are loaded with the same values as the
originals in every cycle, so they change no cycle of the core. A simulation
assertion compares every copy with its original.

.. list-table:: Decision copies
   :header-rows: 1
   :widths: 20 40 40

   * - Copy
     - Flops
     - Read by
   * - loop
     - step and advance, with own copies of started, at_row_end,
       at_last_row, the write and check flags of the current and next row,
       the six queue levels, the drain flag and the output and last flags of
       the last token stage
     - the decision logic only
   * - queues
     - step and advance
     - queue pops and output pushes
   * - statistics
     - step and advance, drain flag
     - frame accounting, frame_active
   * - position
     - step
     - step sequencer and the frame copies of the registers
   * - tokens
     - step
     - the new token and the center reads of the stores
   * - sections
     - advance, 13 copies
     - clock-gate enables (see Sections and clock gates)

Without the copies one decision flop drives several hundred enables, and the
placer can pull its logic far from the queue levels that close the loop.

The pipeline advances as a whole. A step is followed through the sections by
the number of advances since it was taken.

.. list-table:: Pipeline positions, in advances after the step
   :header-rows: 1
   :widths: 15 85

   * - Advance
     - Event
   * - 0
     - step taken, input words leave their queues, center address formed
   * - 1
     - center read of row r - 9 from the own store
   * - 4
     - center vector available, target and tap validity computed
   * - 6
     - four tap reads in the other store, store write of row r
   * - 9
     - tap data available, selected by bank parity
   * - 10 to 13
     - products, interpolation, residual, comparison with THRESHOLD
   * - 14
     - check result and guide word enter the window buffers
   * - 15
     - window of the pixel of step s - 2 complete
   * - 16 to 20
     - color distance, range lookups and weights of that pixel
   * - 20 + MEDIAN_LATENCY
     - median select result of that pixel, written to the output queue

The output word of step s is therefore written D = 22 + MEDIAN_LATENCY
advances after the step (``TOKEN_DEPTH`` in ``refine_core``), and it can leave
the core in the following cycle. With MEDIAN_LATENCY at 13, D is 35.

An unstalled frame takes (H + 11) * W steps and its last output word is
written D cycles after its last step, so

.. code-block:: text

   FRAME_CYCLES = (H + 11) * W + D           (unstalled frame)

FRAME_CYCLES counts from the cycle of the first step to the cycle in which the
last output word is written into the output queue, both included. STALL_CYCLES counts the cycles of that span
in which no step is taken, including the drain. An isolated unstalled frame
reads STALL_CYCLES = D, and a frame followed at once by the next reads 0.
Cycles in which core_clock_enable is low are not core cycles and are not
counted anywhere, including CYCLE_COUNTER.

When the last step of a frame has been taken and the next frame cannot start,
the pipeline advances without steps (bubbles) while the output queues have
room, until the last output word has been written. Bubbles occur only
between frames, never inside one. A new frame starts when CORE_CONTROL.ENABLE
is set and its first flow words are queued, and WIDTH, HEIGHT, THRESHOLD and
FAIL_FACTOR are latched at its first step. frame_active (and
CORE_STATUS.FRAME_ACTIVE) is set from the first step until the last output
word of the frame has been written.

Flow stores
-----------

Each field has a store of 18 row slots. Row r is kept in slot r mod 18,
counted from the first row of the frame. The slots are split into four banks
by row and column parity, so the 2x2 footprint of an interpolation hits each
bank once. A bank has nine slots in three ``cell_ram_tdp_1024x36`` cells of
three slots each.

.. code-block:: text

   pair    = slot / 2                           (0 to 8)
   cell    = pair / 3
   address = (pair mod 3) * 320 + column / 2

A store therefore uses 12 cells and 24 EBRs. In one cycle it sees these
accesses:

.. list-table:: Store accesses in the cycle of tap reads for step s (row r)
   :header-rows: 1
   :widths: 25 20 55

   * - Access
     - Port
     - Rows
   * - write of step s
     - A
     - row r, slot r mod 18
   * - center read of step s + 5
     - A
     - row r' - 9 of that step, in the bank of the other column parity
   * - tap reads of step s by the other direction
     - B
     - rows r - 17 to r - 1, one per bank

The tap reads of a pixel follow its center read by L = 5 advances. If the
store write were made at the step itself, the write of row y + 10 at column 0
would land in the slot of row y - 8 while the tap reads of the last pixels of
row y still need it (x = 639 with vector (-639, -8)). The write is therefore
delayed to the tap stage, so the write and the taps of one step share a cycle
and the taps only reach rows r - 17 to r - 1. L is odd and W is even, so the
center read of step s + 5 always falls in a bank of the other column parity
from the write of step s. No port sees two accesses, and port A of a cell
takes the write when the write falls in it and the center read otherwise.

A tap with weight zero is neither read nor tested, and no tap of a check that
fails its validity test is read. The port of such a tap is pointed at column 0
of the center row or the row below, which never holds the slot being
written, and its data are forced to zero. The store asserts in simulation
that no bank port sees the write and a center read together and that no tap
read meets the slot being written.

Windows and weights
-------------------

Each direction has a window buffer for check results and vectors (31 bits)
and one for its guide image (24 bits). A buffer keeps four rows in four
``cell_ram_tdp_1024x36`` cells used in rotation, row y in cell y mod 4. The
four stored rows of a column are read two advances before the new word
arrives, and the new word is written one advance after it has entered the
window, into the cell that held the row four above. The 5x5 window is a
shift register. Candidates outside the frame get weight zero and the vector
(0, 0).

The 24 candidates other than the center need a range lookup each in every
cycle. Each direction holds twelve identical ``cell_ram_tdp_1024x18`` copies
of the range table, with two lookups per copy. The center always has color
distance 0 and takes RANGE[0] from a register copy. A host write goes to the
24 copies, to the register copy when the index is 0, and to a 25th copy that
serves register reads, so that the range table can be read back while a frame
runs. A range table write while frame_active is set ends with an error and
changes nothing. The range table is not cleared by reset.

The color distance D of each of the 24 outer candidates is formed by a
``cell_color_distance`` against the center color and registered one advance
before its range lookup. The ASIC view of the cell is behavioural. The FPGA
view is one chain of 28 CCU2C (56 LUT positions, no LUT4), against about 100
positions for the behavioural form, in which each channel's subtraction,
negation and sum become separate adders. The chain is described under Cells.
One weight generator placed out of context takes 2,199 LUT positions and
reaches 121.2 MHz.

The weight generator forms the 8-bit base weight w0 = (S * RANGE[D]) >> 4 of
every candidate with shifts and adds, so the spatial factor needs no
multiplier. A candidate whose own check failed takes (w0 * FAIL_FACTOR) >> 4
instead. That
product comes from a MULT18X18D for each of the 24 outer candidates and from
logic for the center. The weights, the candidate vectors and the center's
check result leave the generator five advances after the window is complete
and enter the median select (``median_pkg::WEIGHT_BITS`` wide), which adds
MEDIAN_LATENCY advances.

Register file
-------------

The register map is the one of the specification. The register file runs on
the register clock, which is the core clock gated by the divider phase in the
ASIC view and the core clock with the phase as enable in the FPGA view. It
counts only running core cycles, so it stops with the core clock.

A request is taken when the synchronized request toggle differs from the
last one served (two register-clock flops, four core cycles). Writes take
effect and read values are sampled in that register cycle. The response data
and error are updated two register cycles later and the acknowledge toggle
flips one register cycle after that. A request left open while the core
clock is stopped is served when it runs again.

.. list-table:: Error responses and reset values
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Response
   * - write to CORE_ID, CORE_STATUS or a counter
     - error, nothing changes
   * - offsets 0x02C to 0xFFC
     - error
   * - WIDTH outside 16 to 640 or odd, HEIGHT outside 8 to 400
     - error, the register keeps its value
   * - RANGE[i] write while a frame is active
     - error, the table keeps its value
   * - reset values
     - ENABLE 0, WIDTH 640, HEIGHT 400, THRESHOLD 29, FAIL_FACTOR 2

Read data are zero for writes and for errors.

Sections and clock gates
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Section
     - Gate enable
     - Contents
   * - control
     - core_clock_enable
     - queues, step sequencer, decision, counters
   * - token pipe
     - advance copy 0
     - step descriptors and delayed stream words
   * - check, one per direction
     - advance copy 1, 2
     - flow store and round-trip check
   * - window, one per direction
     - advance copy 3, 4
     - window buffers and weight generator
   * - range tables, one per direction
     - advance copy 3, 4 or a range write
     - range table copies
   * - median, one per direction
     - advance copies 5 to 8, 9 to 12
     - median select, four enable copies each
   * - register file
     - divider phase
     - core registers and the read-back copy

Each gate enable is core_clock_enable and a registered copy of the decision,
and every flop below a gate is written with the same enable. The copies carry
a keep attribute on each process so that synthesis does not merge them.

Cells
-----

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Cell
     - ASIC view
     - FPGA view
   * - cell_clock_gate
     - latch open while clk is low, gclk = clk and the latched enable
     - gclk = clk
   * - cell_clock_divider
     - phase flop, reg_clk from a cell_clock_gate enabled by the phase
     - phase flop, reg_clk = clk
   * - cell_ram_tdp_1024x36
     - behavioural, two enabled cycles of read latency
     - two cell_ram_tdp_1024x18, bits 17:0 and 35:18
   * - cell_ram_tdp_1024x18
     - behavioural, as above
     - one DP16KD, 1024x18, output register
   * - cell_ram_sdp_512x72
     - behavioural, as above
     - two PDPW16KD, 512x36, output register
   * - cell_color_distance
     - behavioural, combinational
     - one chain of 28 CCU2C, combinational

The gated clock of the ASIC view is a continuous assignment, so gated flops
trigger in the same time step as ungated ones and sample the same values. The
ASIC RAM views return X for a read by a port that writes in the same cycle
and for a read of an address that the other port writes in the same cycle.
The FPGA view holds port and parameter lists of DP16KD, PDPW16KD and CCU2C
for synthesis (under ``SYNTHESIS``), so synthesis maps them onto the library
primitives. Simulation of the FPGA view uses the behavioural models in
``sim/ecp5_ram_models.sv`` and the CCU2C model in ``rtl/cells/fpga/CCU2C.sv``,
which stop with $fatal on any parameter value they do not model. The CCU2C
model covers INJECT1_0 and INJECT1_1 set to NO only.

``cell_color_distance`` computes D = |dR| + |dG| + |dB| of its two 24-bit
colors (``color_a`` and ``color_b``, channel c in bits 8c + 7 to 8c) as the
10-bit ``distance`` (0 to 765). For each channel the FPGA view forms t = a +
~b with carry out p, which is 1 when a > b, so that |a - b| = x + p with x = t
xor {8{~p}}. The pair of channels 0 and 1 is added as r = y0 + y1 + ~p0 over
nine bits with y = t xor {8{p}}, so that ~r = x0 + x1 + p0. A half with four
data inputs takes its generate LUT2 from INIT[3:0], which is also the quarter
of its LUT4 where C and D are low, and only y makes the propagate A xor B xor
C xor D correct there.

.. list-table:: Halves of the cell_color_distance chain
   :header-rows: 1
   :widths: 20 80

   * - Halves
     - Function
   * - 0
     - chain head, carry 0
   * - 1-8, 10-17, 19-26
     - t of channels 0, 1 and 2, bits 0 to 7
   * - 9, 18, 27
     - sum p0, p1 and p2, carry out 0, 0 and ~p0
   * - 28-35
     - r, bits 0 to 7
   * - 36
     - sum r[8], carry out t2[0] and p2, which is the carry out of bit 0 of
       x2 + p2
   * - 37-43
     - x2 + p2, bits 1 to 7
   * - 44
     - carry out p1
   * - 45-53
     - D = ~r + (x2 + p2) + p1, bits 0 to 8, where bit 0 of x2 + p2 is
       ~t2[0]
   * - 54
     - sum D[9]
   * - 55
     - unused

Halves 0, 9, 18, 27, 36, 44 and 54 have a zero LUT4 (C and D high), so each
passes its carry in as its sum and starts the next adder with its LUT2 alone,
ignoring the carry from below. The head of the chain has CIN tied low, which
``flow/carry_trim.py`` opens before nextpnr.

Assertions
----------

Simulation of the core checks, in every running cycle, that a step is taken
exactly when every word it needs is queued, both output queues have room and,
at a frame start, ENABLE was set. A testbench that keeps every input offered
and every output ready therefore sees one step per cycle or an error. The
queues assert against overflow and underflow, and the stores assert the bank
rules above.

Resources
---------

.. list-table:: Measured with yosys synth_ecp5 and nextpnr-ecp5 (85k, CABGA381)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Part
     - LUTs
     - EBR
     - Multipliers
     - Fmax (MHz)
   * - both stores and both checks, placed out of context
     - 3,386
     - 48
     - 24
     - 91.1
   * - whole core, synthesis only (commit 9c0ce0e)
     - 53,499
     - 105
     - 72
     - not placed

LUTs count a carry cell as two. The whole core also holds 44,303 flops, of
which 28,060 are in the two median selects. The EBRs of the whole core are 48
for the stores, 32 for the window and guide buffers, 24 for the range table
copies and one for the read-back copy. The multipliers are 12 in each check
and 24 in each weight generator. The runs and their causes are recorded in the
check timing record.
