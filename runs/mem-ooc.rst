SDRAM controller out of context
===============================

The SDRAM controller was synthesized with ``synth_ecp5 -nowidelut`` and
placed and routed alone with ``nextpnr-ecp5 --85k --package CABGA381
--out-of-context --placer static`` at 167 MHz, a third above its 125 MHz
clock, by ``tests/unit/mem_smoke/ooc.sh``. The phy could not take part,
because nextpnr refuses DELAYG and I/O registers without pads in this mode
(``DELAYG 'phy.gen_dq[9].input_delay' must be connected directly to top level
input or output``). Its packing was shown separately on a two-pin design with
pads, where ODDRX1F, OFS1P3BX (as TSREG with REGSET SET), DELAYG and
IFS1P3DX of one DQ pin packed into a single IOLOGIC and left two fabric
flops.

The first run reached 105.5 MHz, below even the 125 MHz clock. The critical
path ran from the outstanding-read counter through two carry chains (the read
credit sum and its compare with the FIFO room) into the column decision and
on to the clock enable of the lookahead register::

  Info: Max frequency for clock 'clk_mem': 105.49 MHz (FAIL at 167.00 MHz)
  Info:   clk-to-q  0.52  0.52 Source rdata_valid_CCU2C_B0_A1_CCU2C_S1_B1_TRELLIS_FF_Q.Q
  Info:                          Sink wdata_flush_LUT4_B_Z_TRELLIS_FF_CE.CE

The readiness of the lookahead burst was then moved into registers one cycle
ahead: read room, write data room, write-done room, row hit and open bank,
and the tRCD, tRAS and tRP checks of its bank. Each flag errs on the safe
side by the cycle it lags (read room for three bursts, one extra write word
while a write burst may pop). The outstanding-read count now follows the
capture pipeline instead of the issue decision, and the data-slot flag and
the forced-refresh flag became registers. The last step selected the bank and
length for these flags with the registered ``next_valid`` instead of the
FIFO handshake, which removed the deepest path. The smoke test passed after
every step with the same efficiency (90.9 %).

.. list-table:: Results at 167 MHz
   :header-rows: 1

   * - Version
     - Seed
     - Fmax (MHz)
     - LUT4 + carry positions
     - FF
   * - first version
     - 1
     - 105.5
     - 368 + 120
     - 514
   * - read room, write room, write-done room and row hit in registers
     - 1
     - 117.4
     - 400 + 128
     - 519
   * - write room without the same-cycle pop
     - 1
     - 119.4
     -
     -
   * - outstanding reads from the capture pipeline, tRCD flag
     - 1
     - 121.4
     -
     -
   * - tRAS, tRP, data-slot and forced-refresh flags
     - 1
     - 119.3
     -
     - 524
   * - flags selected by ``next_valid``
     - 1
     - 153.3
     - 388 + 114
     - 524
   * - same
     - 2
     - 151.5
     -
     - 524
   * - same
     - 3
     - 157.4
     -
     - 524
   * - same
     - 4
     - 156.2
     -
     - 524

The remaining critical path has five LUT levels from the state register
through the lookahead handshake and the ACTIVE decision to the clock enable
of the bank row registers, 1.71 ns of logic and 4.82 ns of routing::

  ERROR: Max frequency for clock 'clk_mem': 153.30 MHz (FAIL at 167.00 MHz)
  Info: 1.71 ns logic, 4.82 ns routing

The 167 MHz target is missed on all four seeds, with a best of 157.4 MHz.
The 125 MHz clock is met with at least 21 % to spare. Closing the last 6 %
needs the command decision split over two cycles, which was not done. The
phy and the fabric-to-I/O paths were not timed here, and the full design's
place and route was not run.

Command decision over two cycles
--------------------------------

The decision was then split. Candidates for ACTIVE, PRECHARGE at the end
slot, PRECHARGE during a burst, READ and WRITE were registered one cycle
ahead, each on the assumption that no ACTIVE, PRECHARGE or column command
goes out in the current cycle, and a registered ``issued_last`` vetoed them
otherwise. This is exact because each of those commands blocks the lookahead
for the next cycle anyway (tRRD of two cycles, tRP, tRCD, or no lookahead
left). The smoke test gained a ``+command_log`` option, and every version
below wrote the same 31,928 commands as the version before the split, with
the same efficiency (90.9 %).

.. list-table:: Split decision at 167 MHz
   :header-rows: 1

   * - Version
     - Seed
     - Fmax (MHz)
     - LUT4 + carry positions
     - FF
   * - candidates with the room compares inside
     - 1, 2
     - 131.8, 134.8
     - 371 + 114
     - 523
   * - room compares in registers of their own
     - 1, 2
     - 147.7, 143.7
     - 376 + 114
     - 525
   * - loaded and held copies of every candidate
     - 1, 2
     - 150.4, 142.2
     -
     -
   * - row state left to next_open and next_hit
     - 1 to 4
     - 151.6, 149.3, 147.1, 148.9
     -
     -

None of these beat the version before the split (151.5 to 157.4 MHz), so the
controller was left as it was. The candidates need the load handshake, the
bank timers and the burst state of the same cycle, and the final decision
still combines about 14 registered bits before the clock enables of the
burst and bank registers. Both ends reach five or six LUT levels::

  Info: 1.94 ns logic, 4.76 ns routing
  ERROR: Max frequency for clock 'clk_mem': 149.32 MHz (FAIL at 167.00 MHz)

ABC also places the outputs of the room compares' carry chains deep in the
LUT tree, since it sees them as early inputs. The 167 MHz target is therefore
still missed, with a best of 157.4 MHz on seed 3, and 125 MHz is met on every
seed. A further attempt would load the lookahead one cycle after it leaves
the command FIFO, so that its row and timer flags come from registers. That
delays a burst arriving at an idle controller by one cycle and changes the
schedule, which is why it was not taken here.

``tests/unit/mem/run.sh`` fails on the unchanged design with 12 passed and 3
failed: read data mismatches in the drain and efficiency checks, and DQ
driven by the FPGA while the SDRAM drives read data, reported by the SDRAM
model at mem edges 532907 and 535729. The cause was not found.

Memory system with the registered grant
---------------------------------------

In the whole-design placement of 16b95a3 the clk_sys path ran from a DMA
channel's command valid through the arbiter's grant and back into the
channel's ready in one cycle, and the clk_mem path ran from the level of the
read-data FIFO into its block RAM write enable (``pnr-top.rst``). The arbiter
now registers its grant with the command, and the bridge FIFO forms its write
ready from the level of the cycle before (chapter Memory system, Arbiter and
Speed bridge).

The whole memory system was then timed alone by
``tests/unit/mem_smoke/system_ooc.sh`` at a third above both clocks (83.33
and 166.67 MHz), speed grade 8. A stand-in with fabric flops
(``sdram_phy_fabric.sv``) replaces the phy, whose I/O registers need pads.
The same script was run on the RTL before the change.

.. list-table:: Memory system out of context, MHz
   :header-rows: 1

   * - Seed
     - clk_sys before
     - clk_sys after
     - clk_mem before
     - clk_mem after
   * - 1
     - 84.65
     - 129.95
     - 107.86
     - 121.77
   * - 2
     - 90.29
     - 130.16
     - 99.58
     - 134.79
   * - 3
     - 88.45
     - 127.36
     - 99.55
     - 128.39

::

  clock clk_mem: 121.77 MHz achieved, 166.69 MHz constraint
  clock clk_sys: 129.95 MHz achieved, 83.33 MHz constraint
  LUT4 1447, CCU2C 190 (380 LUT positions), LUT total 1827, FF 1351

Both targeted paths are gone. clk_sys now has half again its margin. clk_mem
gained 14 to 35 MHz but stays below the 166.67 MHz margin target on every
seed and below 125 MHz on seed 1. Its worst path now runs from the write
pointer of the write-data FIFO through the read-side level and the
controller's write-room compare, two carry chains in one cycle, which this
change does not touch. The figures are not comparable with the controller
alone above, which was run at nextpnr's default speed grade.

Write data level into the write-room flag
-----------------------------------------

The worst clk_mem path of the run above starts at the synchronized gray write
pointer of the write data FIFO. It passes four LUT levels of gray decode, the
subtraction that forms ``rd_level`` and the controller's compare with the
burst length before it reaches the write-room flag::

  ERROR: Max frequency for clock 'clk_mem': 121.77 MHz (FAIL at 166.69 MHz)
  Info:                               rtl/mem/sdram_controller.sv:216.50-216.85
  Info: 3.05 ns logic, 5.16 ns routing

The read side of ``bridge_fifo`` now decodes the write pointer into a register
and forms ``rd_level`` from that register and its own pop pointer, so the
level leaves out at most the words of the last cycle. The fetch compares the
gray pointer with a gray copy of the fetch pointer and delivers data in the
same cycle as before. Only the level of the write data FIFO is used. A
simulation check that the level never falls below the words in the output
buffer stopped the mem smoke test when a fault subtracting those words was
planted.

With this change alone clk_mem reached 128.60, 135.89 and 139.51 MHz on
seeds 1 to 3. The worst paths then ran from the command decision through the
half select of the write data register, and on seed 3 from the write-done
FIFO's level into its room flag. The half select now follows ``burst_word``
alone, which is even in every slot where a column command can start, and the
write-done level passes a register in the bridge (chapter Memory system,
Speed bridge).

.. list-table:: Memory system out of context, MHz
   :header-rows: 1

   * - Seed
     - clk_sys before
     - clk_sys after
     - clk_mem before
     - clk_mem, level register only
     - clk_mem after
   * - 1
     - 129.95
     - 138.52
     - 121.77
     - 128.60
     - 156.30
   * - 2
     - 130.16
     - 142.67
     - 134.79
     - 135.89
     - 142.80
   * - 3
     - 127.36
     - 126.58
     - 128.39
     - 139.51
     - 144.86

::

  clock clk_mem: 142.80 MHz achieved, 166.69 MHz constraint
  clock clk_sys: 142.67 MHz achieved, 83.33 MHz constraint
  LUT4 1433, CCU2C 190 (380 LUT positions), LUT total 1813, FF 1387

clk_mem now meets 125 MHz on every seed and still misses 166.67 MHz. On
seeds 1 and 3 the worst path runs from the read pointer of the command FIFO
through its storage, the choice of burst length and the length plus one into
the write-room compare (6.40 and 6.90 ns). On seed 2 it runs from the
synchronized write pointer of the command FIFO through its valid and the load
handshake into the registered flags of the lookahead burst, eight LUT levels
in 7.00 ns.

The mem smoke test keeps 91.7 % bus efficiency. Its command log has the same
READ, WRITE, ACTIVE, PRECHARGE and REFRESH commands as before, some WRITE
commands one cycle later and one BURST TERMINATE more. The half select and
the write-done register leave that log unchanged.
``tests/unit/mem/run.sh`` reports the same efficiency figures (98.9, 94.1 and
91.4 %) and catches all seven plants. The top-level run of both views passes
1,965 checks with the one listed miss of the control sequence, and
FRAME_CYCLES and STALL_CYCLES drop by 8 core cycles in each view (4,171 to
4,163 and 1,931 to 1,923). The crossing report of the synthesized netlist
(``make synth``) lists 1,028 crossing bits, every one of them in a listed
structure, as many as on the unchanged RTL. Only the grouping of the bits
into named registers differs (95 against 97). The whole design was not placed
and routed.

Resumable warm restart
----------------------

A warm restart used to cut the burst on the bus and count out its missing
slots with the error flag set, so the DMA ended that descriptor with code 4
and halted the channel. The controller now cuts only in an even data slot,
keeps the cut burst's position, and runs the remainder after the restart from
the lookahead register while the waiting burst sits in a holding register
(chapter Memory system, Warm restart). The remainder is formed in the idle
cycles of the restart, so the column, address and command selects are
unchanged. The read error pipeline of the capture path is gone.

Both scripts were run on seeds 1 to 3, one nextpnr per core, on 9f8835d
before the change, on 845543a with the first version, and on the RTL of
2ac17cf. On 845543a the memory system lost about 10 MHz of clk_mem on every
seed. Its worst path ran from the read pointer of the command FIFO through
its storage and the burst length into the write-room compare, where the
length select had gained the held burst::

  clock clk_mem: 134.39 MHz achieved, 166.69 MHz constraint
  Info: 2.67 ns logic, 4.77 ns routing

The held burst returns with its row hit clear, so no WRITE can use the
write-room flag before the held burst's ACTIVE, and 2ac17cf takes the length
from the lookahead or the command FIFO only, as before.

.. list-table:: Out of context at a third above each clock, MHz
   :header-rows: 1

   * - Run
     - Seed 1
     - Seed 2
     - Seed 3
     - LUT positions
     - FF
   * - controller, 9f8835d
     - 139.28
     - 143.68
     - 144.28
     - 506
     - 533
   * - controller, 845543a
     - 135.03
     - 140.51
     - 149.08
     - 606
     - 593
   * - controller, 2ac17cf
     - 155.18
     - 146.89
     - 150.58
     - 603
     - 593
   * - memory system clk_mem, 9f8835d
     - 144.45
     - 147.41
     - 150.97
     - 1,841
     - 1,387
   * - memory system clk_mem, 845543a
     - 134.39
     - 138.22
     - 139.55
     - 1,953
     - 1,447
   * - memory system clk_mem, 2ac17cf
     - 145.05
     - 144.05
     - 149.59
     - 1,937
     - 1,447
   * - memory system clk_sys, 9f8835d
     - 138.10
     - 135.76
     - 133.74
     -
     -
   * - memory system clk_sys, 2ac17cf
     - 135.87
     - 129.10
     - 131.86
     -
     -

The controller alone (``tests/unit/mem_smoke/ooc.sh``, nextpnr's default
speed grade) gained on every seed, and the memory system
(``tests/unit/mem_smoke/system_ooc.sh``, speed grade 8) is within 3.4 MHz of
9f8835d on each seed, 146.2 against 147.6 MHz on average. No restart register
is on a worst path of 2ac17cf. Those run from the command FIFO's pointers
through its valid or storage into the load of the lookahead register and the
write-room flag, and on seed 1 into the read-stall flag of the trace::

  clock clk_mem: 145.05 MHz achieved, 166.69 MHz constraint
  Info: 2.36 ns logic, 4.53 ns routing

clk_sys lost 1.9 to 6.7 MHz, where the only change is the reset of three
synchronizers, and keeps more than twice its 62.5 MHz. The load of the
lookahead register now also waits for the holding register
and a pending remainder, which adds two inputs to the command FIFO handshake.
The 166.67 MHz aim is missed as before, and 125 MHz is met on every seed with
at least 15 % to spare. The figures of the controller alone differ from the
record above on the same script (151.5 to 157.4 MHz), because the controller
has changed since. The whole design was not placed and routed.
