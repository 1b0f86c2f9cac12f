I/O pack
========

ecppack aborted on the routed configuration of pnr F (seed 3 of 9c0ce0e)
with ``no word named 'IOLOGICA.DELAY.DEL_VALUE'``. The word belongs to tile
MIB_R95C18:SPICB0, the tile of pin T3 (WRITEN), which carried usb_wr_n with
its output register in the I/O cell. SPICB0 has only the pad words in the
Trellis database. Because ecppack stops at its first error, the other pins
had not been shown to pack.

Cause
-----

Every one of the 13 USB FIFO signals is registered in its I/O cell, and
bank 8 has 13 pins of which 12 have I/O cell words (tiles PICB0, PICB1 and
the four EFB tiles at x 4 to 16). The plan put all 13 signals in bank 8, so
one register had to land on T3. The new ``flow/pin_plan.py --netlist`` check
on the packed whole design of the previous plan reports this pin and no
other among the 99 I/O cells::

  pin_plan: usb_wr_n on T3 has an I/O cell, but tile MIB_R95C18:SPICB0 has no
  IOLOGICA.SRMODE=ASYNC, IOLOGICA.OUTREG.REGSET=SET, ... IOLOGICA.MODE=IREG_OREG

Fix
---

WR_N moves to P1 (x 0, y 92, PIO A, tile MIB_R92C0:PICL0), a free pin of
bank 6 at the bottom of the left edge, two balls from CLKOUT on P3 and next
to R1 of bank 8. Its register is a full IOLOGIC there. T3 stays unused. The
I/O standard, the drive and the SYSCONFIG setting are unchanged, and the
configuration rules of bank 8 hold for the 12 pins that remain.

.. list-table:: Before and after
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - previous plan (6c4abae)
     - new plan (93da5a6)
   * - usb_wr_n
     - T3, bank 8, SIOLOGIC in SPICB0
     - P1, bank 6, IOLOGIC in PICL0
   * - I/O cells on tiles without their words
     - 1 (usb_wr_n)
     - 0
   * - packed I/O registers, whole design (make synth)
     - 86 IOLOGIC, 13 SIOLOGIC
     - 87 IOLOGIC, 12 SIOLOGIC
   * - ecppack of the I/O pack design
     - aborts, no word named 'IOLOGICA.DELAY.DEL_VALUE'
     - packs, 1,927,725 bytes
   * - USB port alone at its pins, 80 MHz, worst half-cycle path, seeds 1 to 3
     - 3.468 to 3.574 ns (9be0bd4)
     - 3.374 to 3.398 ns, slack 2.852 to 2.876 ns

What was packed
---------------

The whole design cannot be packed without a routed run that meets every
clock, and none was made here. ``flow/io_pack.sh`` (``make synth``, commit
93da5a6) instead places and routes the design's own ``flowref_top``,
``sdram_phy`` and ``usb_fifo_port`` with ``tests/io_pack/flowref_system.sv``
behind them on ``constraints/flowref.lpf``, and packs it. The design holds 3
PLLs, 107 pads, 87 IOLOGIC and 12 SIOLOGIC, 173 TRELLIS_COMB and 192 flops,
and every clock meets its LPF target (clk_mem 220.36 MHz, clk_usb 199.36 MHz,
clk_pix 442.87 MHz, clk_sys 458.30 MHz, clk_core 502.26 MHz). The list of
its 206 pads and I/O cells with every packer parameter equals that of the
packed whole design line for line, so every I/O cell configuration of the
whole design was packed::

  pin_plan: 99 I/O cells in routed.json, each as planned and on a tile that has
  every word it sets, tiles as written by nextpnr
  io_pack: ecppack
  io_pack: I/O cells equal to the whole design's, 206 lines
  io_pack: .../io_pack.bit packs 107 pads and 99 I/O cells on the pins of flowref.lpf

ecpunpack of the bitstream reads back the output register of WR_N in
MIB_R92C0:PICL0 (``IOLOGICA.MODE IREG_OREG``, ``IOLOGICA.OUTREG.REGSET
SET``, ``PIOA.DATAMUX_OREG IOLDO``) and the falling-edge TXE_N register in
MIB_R95C6:EFB2_PICB0 (``IOLOGICA.CLKIMUX INV``).

Checks seen to fail
-------------------

* ``flow/pin_plan.py --check`` with usb_wr_n on WRITEN reports usb_wr_n on
  T3 against tile MIB_R95C18:SPICB0 (no IOLOGICA.DELAY.DEL_VALUE,
  IOLOGICA.MODE, IOLOGICA.OUTREG.OUTREGMODE, PIOA.DATAMUX_OREG).
* ``flow/io_pack.sh`` with the previous LPF stops at the same pin, and
  ecppack on its configuration aborts with the error of pnr F.
* A tile rule planted with the A and B cells of the left and right edges one
  row down fails on 92 tiles that nextpnr wrote and the rule did not expect.
* ``flow/io_pack.sh`` given the cell list of the previous plan fails on the
  two lines of usb_wr_n.

Not checked
-----------

No bitstream of the whole design exists, so ``bitstream-pack`` stays in
``tests/known_misses.txt``. Routing arcs, block RAM, multiplier and slice
words of the whole design were not packed, only its I/O cells and PLLs. The
skew of the primary clock between the left and bottom edges at the USB
registers is not modelled by nextpnr and is assumed (chapter Host bridge,
section Timing budget). Nothing was run on a board.

SDRAM drive and slew
--------------------

The SDRAM budget took the Trellis PADDO-to-PAD figure for every output at
the LPF default of 8 mA and slow slew, with no term for the edge or for the
load of the board. The address, command and CKE lines each carry both
devices. The pin plan now gives all 58 SDRAM outputs ``DRIVE=12
SLEWRATE=FAST`` (568f19f), the budget gains the setting, edge and load
adders, and the clock phase and the DELAYG are balanced again on the new
windows (5f8299a, d9f3f2e, chapter Memory system, section Interface timing).

``make synth`` on d9f3f2e passes. The pack, the I/O pack and ecppack take
the new setting, and ecpunpack of ``io_pack.bit`` (1,927,725 bytes) reads
back 58 pads at ``DRIVE 12`` with ``SLEWRATE FAST`` and 44 at ``DRIVE 8``
with the default slow slew. PLL A has ``CLKOS_FPHASE 011`` and every SDRAM
DQ cell ``DELAY.DEL_VALUE`` 80::

  sdram_budget: 21 figures, 3 loads and 8 windows as in the memory chapter,
  smallest margin 0.57 ns; DRIVE=12 SLEWRATE=FAST, 3 phase steps and 80
  DELAYG taps as in the tree
  pin_plan: 99 I/O cells in packed.json, each as planned and on a tile that
  has every word it sets; 58 pads with DRIVE 12 and SLEWRATE FAST as planned
  io_pack: I/O cells equal to the whole design's, 206 lines

.. list-table:: Before and after (margins in ns)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 406408a
     - d9f3f2e
   * - SDRAM outputs
     - 8 mA, slow slew (default)
     - 12 mA, fast slew
   * - CLKOS phase, DELAYG
     - 1 step (0.25 ns), 110 steps
     - 3 steps (0.75 ns), 80 steps
   * - command setup, hold
     - 1.67, 1.87 (no edge or load term)
     - 0.76, 0.57
   * - write data setup, hold
     - 1.67, 1.87 (no edge or load term)
     - 0.83, 0.57
   * - read setup, hold at edge E + 5
     - 1.20, 1.15 (no edge or load term)
     - 0.69, 0.67
   * - smallest margin on the new figures
     - 0.26 (command setup at 1 step and 110 steps)
     - 0.57 (command and write data hold)

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

* ``flow/pin_plan.py --check`` on the LPF of 406408a reports 116 missing
  words, DRIVE and SLEWRATE for each of the 58 SDRAM outputs.
* ``flow/io_pack.sh`` on that LPF fails on 58 pads whose netlist attributes
  differ from the plan and on 116 PIO words that nextpnr did not write. With
  ``sdram_ras_n`` left bare and ``sdram_dq[7]`` at ``DRIVE=8`` it fails on
  exactly those two pads.
* ``flow/sdram_budget.py --check`` on the tree of 406408a fails with 91
  messages, with 110 DELAYG steps at 3 phase steps on the read setup miss of
  0.13 ns that is not listed, and with one figure of the chapter edited.

Not checked
~~~~~~~~~~~

Every new figure of the budget is assumed, and none comes from the device
or SDRAM data sheet or from a board. Simultaneous switching and overshoot at
12 mA with fast edges were not analyzed. The routed whole design with the
new setting waits for its place and route run. The memory unit tests
(``tests/unit/mem/run.sh``, 27 checks in each view, and
``tests/unit/mem_smoke/run.sh``) pass with the new parameters, but they do
not model pad or DELAYG delays.
