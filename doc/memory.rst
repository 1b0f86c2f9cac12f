Memory system
=============

The memory system joins the eight DMA memory ports to the two 512 Mbit x16
SDR SDRAMs, which run side by side as one 32-bit port of 128 MB at 125 MHz.
An arbiter in the sys domain grants one burst at a time and tags it with the
requester id. A speed bridge carries commands, write data, read data and
write-done tokens between the 64-bit sys side at 62.5 MHz and the 32-bit mem
side at 125 MHz. The SDRAM controller in the mem domain keeps rows open,
executes bursts in order and prepares the next burst's bank while the current
one transfers. Every SDRAM pin is driven or captured by an I/O cell register
on ``clk_mem``.

.. list-table:: Modules
   :header-rows: 1

   * - Module
     - Clock
     - Contents
   * - ``mem_system``
     - sys, mem
     - the blocks below
   * - ``mem_arbiter``
     - sys
     - grant, write data steering, return routing
   * - ``speed_bridge``
     - sys, mem
     - two ``async_fifo`` and two ``bridge_fifo`` crossings
   * - ``bridge_fifo``
     - sys, mem
     - gray-pointer FIFO of 1024 words on two ``cell_ram_tdp_1024x36``
   * - ``sdram_controller``
     - mem
     - command scheduling, refresh, initialization, warm restart
   * - ``sdram_phy``
     - mem
     - I/O cell registers and input delays
   * - ``mem_registers``
     - sys
     - register slave at 0x0002_0000

Ports
-----

``mem_system`` has the parameters ``INIT_CYCLES`` (12500, the 100 us
power-up wait), ``REFRESH_INTERVAL`` (975 cycles) and ``INPUT_DELAY_TAPS``
(80). Testbenches may shorten the first two.

.. list-table:: mem_system ports
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Meaning
   * - ``clk_sys``, ``rst_sys_n``
     - in
     - sys
     - sys clock and reset, asynchronous assertion
   * - ``rst_control_n``
     - in
     - sys
     - sys reset of power-up, button and PLL A lock, without the host sys
       reset
   * - ``clk_mem``, ``rst_mem_n``
     - in
     - mem
     - mem clock and power-up reset (PLL lock and button)
   * - ``mem_restart``
     - in
     - mem
     - warm restart request, a synchronous level
   * - ``cfg_*``
     - in, out
     - sys
     - register slave port
   * - ``mp_*``
     - in, out
     - sys
     - memory ports 0 to 7 as packed arrays indexed by channel
   * - ``sdram_cke`` to ``sdram_dqm``
     - out
     - mem
     - command, address and mask pins from ODDRX1F cells
   * - ``sdram_dq_out``
     - out
     - mem
     - write data from ODDRX1F cells
   * - ``sdram_dq_oe``
     - out
     - mem
     - drive enable, 1 drives, from OFS1P3BX cells
   * - ``sdram_dq_in``
     - in
     - mem
     - read data into DELAYG and IFS1P3DX cells

``mp_rd_data``, ``mp_rd_last``, ``mp_rd_error`` and ``mp_wd_error`` carry the
same value to every port, and only the ``mp_rd_valid`` or ``mp_wd_valid`` bit
of the owning port is set. The controller never sets ``mp_rd_error``, because
no reset of its own domain loses read data. The flag is kept in the port and
in the read data FIFO for the requesters, which treat it as a failed
transfer.

Arbiter
-------

Port 6 (display) has priority, and the other seven ports are served round
robin, starting after the last port granted. The grant is decided one cycle
ahead and registered together with the command, so ``mp_cmd_ready`` and the
command to the bridge both come from flops and no path runs from a
requester's valid to any requester's ready. A granted command is taken in the
cycle after the decision, with ``mp_cmd_ready`` high, and enters the command
FIFO of the bridge in that same cycle. A command is therefore taken at the
earliest one cycle after its valid rises. A requester must hold
``mp_cmd_valid`` and its command unchanged until ``mp_cmd_ready`` is high.
The port whose command is being taken is left out of the decision in that
cycle, because its valid is still high.

No other port is taken in a cycle in which the display valid is high and was
already high in the cycle before. To keep this rule for a display command
that follows the previous one at once, no grant is decided in the cycle in
which a display command is taken. Compared with a grant in the cycle of the
request, every display command waits one sys cycle longer. A 320-word display
line takes ten or eleven bursts of up to 32 words, so the display loses about
a dozen sys cycles per line, plus one per descriptor fetch, against the 1,980
by which channel 6 may fall behind (chapter Display, Line selection).

No grant is decided while the command FIFO lacks room (see Speed bridge) or
while a write burst holds the write data path in the next cycle. After a write
command is taken, the arbiter takes the write data from that port from the
next cycle on, one word per cycle while the bridge accepts it, and the next
grant can be decided in the cycle in which the last word moves. Read commands
of different ports can be taken in consecutive cycles. Read data, last and
error flags and write-done tokens come back with their requester id and are
passed to that port one cycle after they leave the bridge, in command order.
The return path is never stalled.

Speed bridge
------------

.. list-table:: Crossings
   :header-rows: 1

   * - FIFO
     - Direction
     - Width
     - Depth
     - Storage
   * - command
     - sys to mem
     - 33 (write, address, length, id)
     - 16
     - ``async_fifo``, flops
   * - write data
     - sys to mem
     - 64
     - 1024
     - ``bridge_fifo``, 2 EBR
   * - read data
     - mem to sys
     - 69 (error, last, id, data)
     - 1024
     - ``bridge_fifo``, 2 EBR
   * - write-done
     - mem to sys
     - 4 (error, id)
     - 16
     - ``async_fifo``, flops

``bridge_fifo`` passes gray-coded pointers through ``sync_level``. Its read
side fetches ahead into a four-word output buffer so that it delivers one
word per cycle despite the two-cycle RAM latency, and it releases a RAM word
to the writer only after the word has left the RAM. Both sides are reset
together through ``reset_sync`` when either reset is asserted.

On the write side, ``wr_ready`` and ``wr_free`` are registered from the level
of the cycle before, which keeps the level's carry chains away from the RAM
write enable. A word written in that cycle is not yet counted, so both keep
one word in reserve. ``wr_ready`` is low in the cycle after the level has
reached 1,023 words, and ``wr_free`` reads 1,023 minus that level, one word
less than is free. Words written in consecutive cycles still fill all 1,024
words.

On the read side, a word is fetched as soon as the synchronized gray write
pointer differs from a gray copy of the fetch pointer, so no decode lies on
the way to ``rd_valid``. ``rd_level`` is formed from a register that holds
the write pointer decoded in the cycle before, which keeps the gray decode out
of the level's carry chain. The level can therefore leave out the words that
arrived in the last cycle, but it never counts a word that the read side
cannot deliver. Simulation checks that it never falls below the words held
in the output buffer. Only the level of the write data FIFO is used, and the
SDRAM controller sees a new write word one mem cycle after the fetch logic
does.

The arbiter does not use the ready of the command FIFO. It decides a grant
only while a registered room flag is set, which holds when the write level of
the command FIFO was at most 13 of 16 in the cycle before. Three commands can
enter after that level was read and before it counts them: the one entering
in that cycle, the one entering in the cycle the flag is used, and the one
granted then. 13 is therefore the highest level at which the FIFO cannot
overflow. While the FIFO is closed by a reset its level reads 16 and the flag
stays clear. The stall of the command crossing reported to the trace buffer
is a registered flag, set in the cycle after a grant was held back for lack of
room.

The bridge never drops a word. The controller issues a read only while the
read data FIFO has room for three full bursts beyond the words still owed, so
the never-stalled sys side cannot be overrun. It issues a write only when the
write data FIFO already holds the whole burst, and only while the write-done
FIFO held fewer than 13 tokens two cycles before. Every other limit shows up
as back-pressure on ``mp_cmd_ready`` or ``mp_wr_ready``.

The write-done level passes a register in the bridge before the controller
forms its room flag from it, so a write is issued on a level two cycles old.
Tokens are at least two cycles apart, so that level misses at most three
tokens: one pushed in those two cycles, the token of the burst still on the
bus and that of the burst being issued. At most 15 of the 16 entries are then
in use.

SDRAM controller
----------------

Address map and mode
~~~~~~~~~~~~~~~~~~~~

.. list-table:: Byte address bits
   :header-rows: 1

   * - Bits
     - Use
   * - 26:14
     - row (8192)
   * - 13:12
     - bank (4)
   * - 11:2
     - column of 32-bit words (1024)
   * - 1:0
     - byte within the word, always 0

The mode register is loaded with 0x037: full-page bursts, sequential order,
CAS latency 3. A burst of ``len + 1`` 64-bit words is ``N = 2 (len + 1)``
column slots (2 to 64) in one row. The READ or WRITE is issued once, and the
full-page burst is ended in slot ``N`` after it by one of three commands: the
next burst's READ or WRITE (a seamless continuation), a PRECHARGE of the same
bank (reads only), or BURST TERMINATE. The low half of each 64-bit word goes
first. DQM stays low except during initialization, in the BURST TERMINATE
slot of a write cut by a warm restart and in the slots of a write that runs
out of data.

Timing
~~~~~~

.. list-table:: Command spacing in mem cycles (8 ns)
   :header-rows: 1

   * - Rule
     - Cycles
     - Source
   * - tRCD, ACTIVE to READ or WRITE
     - 3
     - specification
   * - tRP, PRECHARGE to ACTIVE or REFRESH
     - 3
     - specification
   * - tRAS, ACTIVE to PRECHARGE
     - 6
     - specification
   * - tRC, ACTIVE to ACTIVE in one bank
     - 9
     - specification, met through tRAS and tRP
   * - tRFC, REFRESH to any command
     - 9
     - specification
   * - tWR, last write word to PRECHARGE
     - 2
     - specification
   * - tMRD, LOAD MODE REGISTER to any command
     - 2
     - specification
   * - tRRD, ACTIVE to ACTIVE in another bank
     - 2
     - assumed (15 ns), not in the specification
   * - read burst end to WRITE
     - 5
     - bus turnaround, derived below

Scheduling
~~~~~~~~~~

Commands leave the command FIFO in order into a one-deep lookahead register.
While the current burst transfers, the lookahead burst's bank is prepared on
the free command slots: a PRECHARGE if another row is open there and tRAS has
passed, then an ACTIVE once tRP and tRRD allow. A lookahead burst in the bank
of the current burst cannot be prepared, so its row change waits for the
end of the current burst (a PRECHARGE ends a read directly, a write ends with
BURST TERMINATE and is precharged one slot later). At the end slot the
lookahead burst continues seamlessly when its row is open, tRCD has passed,
its data or read room is there and no write follows a read. A write after a
read waits until five slots after the read burst ended.

Refresh
~~~~~~~

A refresh falls due every 975 cycles (7.8 us) from the end of
initialization. Due refreshes are counted as owed. When no command is waiting
and one or more are owed, the controller precharges all banks and issues all
of them. Under traffic they are postponed until eight are owed, and then the
controller ends the burst in progress, starts no other, and issues all eight.
No two refreshes are therefore more than about eight intervals plus one burst
apart.

Initialization
~~~~~~~~~~~~~~

While ``rst_mem_n`` is low, CKE is low and the pins show COMMAND INHIBIT
with DQM high and DQ released, from the first rising edge of ``clk_mem`` on.
The controller's command flops and the phy's holding registers are cleared
asynchronously, so the value that either held at power-up never reaches the
pins. Before that first edge the ODDRX1F cells still hold their
configuration value 0, which keeps CKE low, and the OFS1P3BX drive enable
starts released. After ``rst_mem_n`` is released, CKE goes high and the pins show COMMAND
INHIBIT with DQM high for ``INIT_CYCLES`` cycles (100 us). The controller
then issues PRECHARGE ALL, eight AUTO REFRESH commands tRFC apart and LOAD
MODE REGISTER, sets ``INITIALIZED`` and starts the refresh timer. No command
is taken before then.

Warm restart
~~~~~~~~~~~~

``mem_restart`` restarts the controller alone. The I/O registers, the bridge
FIFOs, the lookahead register and the refresh counters keep their state. A
restart loses no transfer and reports none with an error, so a requester only
sees its burst finish later.

Data slots are numbered from 0, the slot of the READ or WRITE command, to
``N - 1``. From the cycle after the request is seen, a burst that still has data
slots left on the bus is cut with BURST TERMINATE in its first remaining slot
with an even number, so every 64-bit word has either gone over the bus whole
or not at all. In a write, the slot of the BURST TERMINATE carries DQM high. A
burst whose last data slot comes first ends as usual and is not cut, so a
burst of one word is never cut. The words before the cut have been read or
written exactly once. A cut read returns them without an error flag and
without the last flag. A cut write has taken only those words from the write
data FIFO and returns no write-done token yet.

The remainder of a cut burst keeps the burst's direction, id, bank and row,
and starts at the column of the cut slot with the words that are left. It runs
after the restart as a burst of its own, ahead of the burst waiting in the
lookahead register. A read remainder returns the rest of the words in order,
with the last flag on the final word. A write remainder takes the rest of the
words from the write data FIFO and returns the burst's only write-done token.
Neither carries an error flag.

Once the bus is free the controller issues PRECHARGE ALL and stays idle while
``mem_restart`` is high, issuing each refresh as it falls due. While idle, it
moves the waiting burst into a holding register and loads the remainder into
the lookahead register. From the cut until the remainder has issued its READ
or WRITE and the waiting burst, if there is one, is back in the lookahead
register, no command is taken from the command FIFO. When the request drops
the controller issues every refresh still owed, reloads the mode register and
resumes. The remainder then gets its ACTIVE and its READ or WRITE like any
other burst, and the waiting burst returns to the lookahead register in the
cycle after that READ or WRITE. Should the remainder have opened the waiting
burst's row, that row is precharged and activated again, which costs about six
slots once per restart. A burst that was only waiting is never cut. A restart
never changes a pin in the middle of a command, because the I/O registers have
no reset path from it. During the power-up sequence a restart only delays LOAD
MODE REGISTER until the request drops.

.. list-table:: Reset outcomes
   :header-rows: 1

   * - Reset
     - Outcome
   * - ``rst_mem_n``
     - Controller, phy holding registers and both sides of every bridge FIFO
       are cleared. Bursts queued in the bridge are lost. The full power-up
       sequence follows, 100 us wait included.
   * - ``mem_restart``
     - Warm restart as above. SDRAM contents, queued bursts and the refresh
       schedule are kept. A burst cut on the bus finishes after the restart,
       and no burst ends with an error.
   * - ``rst_sys_n``
     - Arbiter, traffic counters and all four bridge FIFOs are cleared. The
       controller drops its lookahead burst, and during a warm restart also
       the remainder of a cut burst and the held burst, when it sees the
       write data FIFO flushed. A write burst that runs out of data is masked
       to its end and returns its token with ``mp_wd_error``. Read data of a
       burst in flight is dropped at the FIFO. SDRAM_STATUS and the refresh
       figures keep their values.

Registers
---------

The register slave answers one cycle after ``cfg_valid`` rises. Every
register is read-only. Writes and reads of other offsets end with
``cfg_error``.

.. list-table:: SDRAM controller registers (offsets from 0x0002_0000)
   :header-rows: 1

   * - Offset
     - Name
     - Reset
     - Meaning
   * - 0x00
     - SDRAM_STATUS
     - 0
     - bit 0 INITIALIZED (power-up sequence done), bit 1 RESTARTING (warm
       restart requested or in progress)
   * - 0x04
     - SDRAM_REFRESH_COUNT
     - 0
     - AUTO REFRESH commands since ``rst_mem_n``, the eight of
       initialization included
   * - 0x08
     - SDRAM_REFRESH_OWED_MAX
     - 0
     - bits 3:0, most refreshes owed at once since ``rst_mem_n`` (1 when
       none was ever postponed, at most 8)
   * - 0x0C
     - SDRAM_READ_BURSTS
     - 0
     - read bursts granted since ``rst_sys_n``
   * - 0x10
     - SDRAM_WRITE_BURSTS
     - 0
     - write bursts granted since ``rst_sys_n``
   * - 0x14
     - SDRAM_ERROR_TOKENS
     - 0
     - bursts returned with an error since ``rst_sys_n`` (read bursts
       counted at their last word). Only a write that runs out of data
       through a sys reset returns one.

The status bits cross to sys through ``sync_level``. The two refresh figures
are gray-coded in the mem domain and converted back after ``sync_level``,
which is safe because each changes by at most one per mem cycle. These three
synchronizers are cleared by ``rst_control_n``, the sys reset of power-up,
the button and PLL A lock, which also asserts ``rst_mem_n``. A host sys
reset leaves them sampling, so the first access after it reads the
controller's state. The reset value 0 of the first three registers is
therefore seen only after power-up, the button or a loss of lock.

Interface timing
----------------

The phy launches every output on the falling edge of ``clk_mem`` through an
ODDRX1F whose first half repeats the previous value, so each command, address
and write data word is on the pins from half a cycle after its launch edge E
to half a cycle after the next one. The SDRAM clocks come from PLL A CLKOS
through ODDRX1F cells and lag CLKOP by 0.75 ns (33.75 degrees, three fine
phase steps at a VCO of 500 MHz). The drive enable is an OFS1P3BX holding the
inverted enable, stretched by one cycle so that the last write word keeps its
hold time. Read data passes a DELAYG of 80 steps into an IFS1P3DX, which
captures word i of a read at edge E + 5 + i as the specification requires.
All of these registers sit in the I/O cells on ``clk_mem``.

Every SDRAM output, the two clocks included, drives 12 mA with fast slew
(``DRIVE=12 SLEWRATE=FAST`` in the LPF). One setting on clock and data lines
keeps the delay that the setting adds to the buffer common to both, so it
cancels in the command and write windows and enters only the read window.
The fast edge keeps the transition at the SDRAM inputs short. The drive is
matched to the heaviest load, the two device inputs on every address and
command line. On the figures below the smallest margin is 0.57 ns at 12 mA,
0.71 ns at 16 mA and 0.16 ns at 8 mA, each at its best phase and DELAYG
setting. At 8 mA with slow slew, its edge taken as 3 ns, the hold windows
miss by 0.37 ns. 16 mA would gain 0.14 ns for a third more switching
current. The cost of
12 mA with fast edges is switching noise and overshoot. When the 32 DQ and
24 command, address and mask outputs switch together, banks 6 and 7 see more
ground bounce than at the default setting, and the unterminated SDRAM inputs
see overshoot. Series resistors at the FPGA pins on the board reduce both.
Neither has been analyzed.

The timing database of Project Trellis gives one output buffer figure per
I/O type, which does not change with drive or slew rate. It is taken as the
buffer into the reference load of a short connection, and a setting adder
covers the chosen drive and slew against it. The board load is lumped at the
pin: the SDRAM inputs on the line, the line's own capacitance and its vias.
Through the output resistance R it delays the 1.5 V crossing of a falling
edge by ln(3.3 / 1.5) RC (load adder, 0.026 ns per pF at 33 ohm). These
edges take longer than 1 ns, so the SDRAM's input timing is taken at its
input levels rather than at 1.5 V. A falling edge, the slower one, must then
reach 0.8 V, which takes a further ln(1.5 / 0.8) RC (0.021 ns per pF) plus
0.7 V of the edge itself (0.265 ns at 1.0 ns from 10 to 90 %). These make
the rise-time adder. Only late edges take the adders. An early edge is
taken at the buffer figure less the same 0.7 V of the unloaded edge, because
a rising edge leaves the low level that much before it reaches 1.5 V, and
its load is not credited. Lumping the line is pessimistic,
because its flight time is counted as well. The SDRAM clocks are sampled at
1.5 V and take the load adder only.

.. list-table:: Figures used (ns)
   :header-rows: 1

   * - Item
     - Min
     - Max
     - Source
   * - ODDRX1F clock to output
     - 0.739
     - 0.743
     - Project Trellis ECP5 timing database, speed grade 8, IOLOGIC
       MODE=ODDRX1F
   * - TSREG clock to output
     - 0.763
     - 0.763
     - same, IOLOGIC MODE=TSREG
   * - IREG setup, hold
     - 0.317
     - 0.258
     - same, IOLOGIC MODE=IREG
   * - LVCMOS33 output buffer into the reference load
     - 1.819
     - 2.193
     - same, PIO IOTYPE=LVCMOS33, PADDO to PAD; assumed to hold for a short
       connection at any drive and slew
   * - DRIVE=12 SLEWRATE=FAST against that figure
     - -0.3
     - 0.3
     - assumed, one setting on every SDRAM output
   * - LVCMOS33 tristate enable
     - 2.113
     - 2.542
     - Project Trellis, PADDT to PAD
   * - LVCMOS33 input buffer
     - 0.921
     - 0.97
     - Project Trellis, PAD to PADDI
   * - output edge, 10 to 90 %, DRIVE=12 SLEWRATE=FAST, reference load
     -
     - 1
     - assumed
   * - output resistance at 12 mA (ohm)
     -
     - 33
     - assumed, 0.4 V low level at the rated 12 mA
   * - DELAYG step
     - 0.0225
     - 0.0275
     - assumed, 25 ps and a 10 % spread
   * - board trace, one way
     - 0.4
     - 0.8
     - assumed
   * - trace capacitance (pF)
     - 8
     - 16
     - assumed, 50 ohm line of the trace delay above
   * - vias and pads per line (pF)
     - 1
     - 1
     - assumed
   * - SDRAM input capacitance, address, command, CKE (pF)
     - 2.5
     - 3.8
     - assumed, typical 512 Mbit x16 SDR SDRAM
   * - SDRAM input capacitance, CLK (pF)
     - 2.5
     - 3.5
     - assumed, as above
   * - SDRAM input capacitance, DQ, DQM (pF)
     - 4
     - 6
     - assumed, as above
   * - SDRAM input low and high levels (V)
     - 0.8
     - 2
     - assumed, LVTTL levels
   * - CLKOP to CLKOS skew at the I/O cells, phase error included
     - -0.3
     - 0.3
     - assumed
   * - SDRAM tIS = tDS, tIH = tDH
     - 1.5
     - 0.8
     - assumed, typical -75 grade part
   * - SDRAM tAC (CL 3), tOH
     - 5.4
     - 2.7
     - assumed, typical -75 grade part, at the board load
   * - SDRAM tHZ, tLZ
     - 5.4
     - 1
     - assumed, typical -75 grade part

The published sources for the assumed device figures are the ECP5 and
ECP5-5G Family Data Sheet (sysIO single-ended DC characteristics for the low
level at the rated current, and the sysIO timing adders for drive and slew)
and the data sheet of the SDRAM part (input capacitance, AC timing and its
output load). Neither was read for this budget, and the board has not been
laid out.

.. list-table:: Output loads
   :header-rows: 1

   * - Line
     - Load (pF)
     - Load adder (ns)
     - Rise-time adder (ns)
   * - address, bank, command, CKE
     - 14.0 to 24.6
     - 0.64
     - 0.78
   * - DQ, DQM
     - 13.0 to 23.0
     - 0.60
     - 0.74
   * - CLK
     - 11.5 to 20.5
     - 0.53
     - none

Address, bank, command and CKE lines each carry the inputs of both devices,
and every other line one. Times below are measured from the launch edge E of
a command at the I/O cells. A command reaches the SDRAM inputs between
6.693 ns and 9.152 ns (half a cycle, clock to output, buffer, adders and
trace), and a write word between 6.693 ns and 9.077 ns. The SDRAM clock edge
that samples them arrives between 11.408 ns and 13.319 ns (8 ns plus the
0.75 ns phase, clock to output, buffer, the clock's load adder, trace and
skew). A read word is valid at the DELAYG input from 36.789 ns (the latest
clock with the setting adder, 16 ns, tAC, trace and input buffer) to
39.129 ns (the earliest clock with the setting adder, 24 ns, tOH, trace and
input buffer). The setting adder enters the read window in full, because the
read data return on the SDRAM's own drivers.

.. list-table:: Windows and margins (ns)
   :header-rows: 1

   * - Window
     - Requirement
     - Margin
   * - command and address setup
     - 11.408 - 9.152 >= 1.5
     - 0.76
   * - command and address hold
     - 8 + 6.693 - 13.319 >= 0.8
     - 0.57
   * - write data setup
     - 11.408 - 9.077 >= 1.5
     - 0.83
   * - write data hold
     - 8 + 6.693 - 13.319 >= 0.8
     - 0.57
   * - read setup at edge E + 5 (40 ns)
     - 36.789 + 2.200 <= 40 - 0.317
     - 0.69
   * - read hold at edge E + 5
     - 39.129 + 1.800 >= 40 + 0.258
     - 0.67
   * - read to write turnaround at the FPGA pins
     - SDRAM off by 8N + 35.82, FPGA on from 8N + 42.58
     - 6.76
   * - write to read turnaround at the SDRAM pins
     - FPGA off by 8N + 12.41, SDRAM on from 8N + 28.11
     - 15.70

The read window has the same width at any phase, so the phase is set to
balance the command window, and the DELAYG then centres the capture edge in
the read window. Without the delay the read hold margin would be -1.13 ns.
Commands launched on the rising edge by OFS1P3DX would move the read window
4 ns earlier, where no capture edge can be reached with the 127 steps of the
DELAYG. With a WRITE four slots after a read burst ends the driver would
come on 1.24 ns before the SDRAM releases the bus at the FPGA pins, so five
slots are used.

``flow/sdram_budget.py`` derives the loads and windows above from the
figures, and ``make synth`` runs it with ``--check``. The check fails when a
figure, load or window of this section differs from its arithmetic, when a
margin is negative and not listed in ``tests/known_misses.txt``, and when
the LPF's drive and slew, ``MEM_OUT_PHASE_STEPS`` or ``INPUT_DELAY_TAPS``
differ from the settings the budget is made for.

Efficiency
----------

A 256-byte burst is 64 data slots. Consecutive bursts in the same direction
whose rows are open or prepared in other banks need no extra slot. A write
after a read costs 5 slots and a read after a write none. A row change in the
bank of the previous burst costs 6 slots after a read (PRECHARGE, tRP, tRCD)
and 7 after a write (tWR first). A refresh costs about 18 slots every 975
cycles (1.8 %) when issued singly and about 10 slots per refresh when eight
are issued together. The worst case, every burst changing direction and row in
the same bank, gives 64 / 71 x 0.982 = 88.5 %. The smoke test measures
91.7 % at the SDRAM pins with six read streams and two write streams of
256-byte bursts, which includes arbitration and crossing effects. The target
is about 85 %.

Verification status
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``tests/unit/mem_smoke/run.sh``: random traffic on eight ports, a
       64-cycle restart and a 40 us restart hold in mid-traffic, stream
       efficiency, registers, against a pin-level responder with command
       timing, refresh interval, contention and mode checks. As in the
       SDRAM, a READ that continues a read burst lets that burst finish its
       last three 32-bit words on the bus.
     - pass; 441 read and 172 write bursts, 8638 words checked, 1 burst
       cut by a restart and none reported with an error, at most 8
       refreshes owed, 91.8 % efficiency (commit 2ac17cf)
   * - the same testbench with the capture latency one cycle short, and with
       the read-to-write turnaround check removed
     - both fail (7 data mismatches, 249 contention errors)
   * - controller out of context at 167 MHz, seeds 1 to 4
     - 188.93, 192.98, 201.49 and 173.19 MHz at speed grade 8 on the
       controller of 9f8835d. The earlier figures (151.5 to 157.4 MHz, and
       146.9 to 155.2 MHz on commit 2ac17cf) were made at speed grade 6,
       nextpnr's default, because the script passed no speed grade (see the
       run record); 125 MHz met on every seed. A decision split over two
       cycles with the same command schedule reached 147.1 to 151.6 MHz at
       grade 6 and was not kept
   * - memory system out of context, clk_mem at 166.67 MHz, seeds 1 to 3
     - 145.1, 144.1 and 149.6 MHz on commit 2ac17cf, against 144.5, 147.4
       and 151.0 MHz before the resumable restart (commit 9f8835d), speed
       grade 8
   * - ``tests/unit/mem/run.sh``, independent unit testbench
     - pass, 27 checks on each of seeds 1 to 10 in both views, and all seven
       planted faults caught (commit 2ac17cf). The testbench checks the pins
       in both halves of every clk_mem cycle of the power-up reset
   * - restart at every burst slot of the same testbench: a 32-word read and
       a 32-word write, each with a restart started on every mem edge from
       before its READ or WRITE to past its last data slot, checked word by
       word against the SDRAM model, one write-done token, no error flag and
       64 unmasked words on the bus
     - pass on seeds 1 to 10 in both views, the cut in every even slot from
       2 to 62 and the remainder at the cut column (commit 2ac17cf). On the
       controller of commit 9f8835d it fails with 251 and 259 faults. It also
       fails with the remainder at the burst's first column (124 faults), and
       with a cut allowed in an odd slot, on the controller's assertion
       against a column command in an odd slot
   * - the same testbench on commit c4eca2d, before the holding registers
       were reset and before the testbench started its clocks low with
       initial edges kept
     - seed 3 failed with a WRITE on the pins at mem edge 3 (0.017 us) while
       the reset was held, seed 7 with an AUTO REFRESH there, and seed 6
       with read words and write-done tokens on every port in the first sys
       cycle, whose edge the random initial level of clk_sys had hidden. With the testbench fixed and the old phy,
       the reset pin check failed on all ten seeds in both views (the
       holding registers' power-up value on the pins in the first half
       cycle, CKE high and DQ driven among them)
   * - packing of ODDRX1F, OFS1P3BX as TSREG, DELAYG and IFS1P3DX into one
       IOLOGIC per DQ pin, with the pad buffer's T driven through two
       inversions
     - shown on a two-pin place and route; the full pin set is checked only
       in the top-level place and route
   * - memory bring-up of ``tests/top/run.sh``, the memory system alone
       against the SDRAM model with timing checks
     - pass, 187 checks in each view
   * - ``flow/sdram_budget.py --check`` in ``make synth``: the figures,
       loads and windows of section Interface timing, the drive and slew
       of the SDRAM outputs in the LPF, the clock phase and the DELAYG steps
     - pass, smallest margin 0.57 ns (command and write data hold). It
       fails on the tree before the drive and slew were set (58 outputs
       without them, 1 phase step, 110 DELAYG steps, tables without loads),
       and with 110 DELAYG steps at 3 phase steps, where the read setup
       misses by 0.13 ns and is not listed
