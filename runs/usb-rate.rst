USB bridge transmit rate and input budget
=========================================

The host-bound direction ran at a byte every two clocks (30 MB/s). TXE_N
came in through an input register, so its value at edge k was known only
after the output registers for edge k + 1 had been loaded. TXE_N may refuse a
single edge, and a byte presented at edge k + 1 on the assumption that edge k
took its byte would then move ahead of the refused one. The port therefore
never had two different bytes in flight. A replay buffer indexed by edge does
not help, because the device has already taken the out-of-order byte by the
time the refusal is known.

TXE_N now bypasses the input register and reaches the fabric through a
DELAYG. The port decides in the cycle before each edge whether the byte under
WR_N moves at that edge, advances its commit pointer, and loads either the
same byte or the next one. The smoke test gained a transmit phase of 18
streams per seed with refusal patterns drawn from independent edges (5 to
70 %), one edge in every two to six, and runs of one to three edges, and
compares every reply byte in order. Its stream-in rate limit was tightened
from a byte every two clocks to a byte per clock.

.. list-table:: Rates, tests/unit/host_smoke/run.sh, seeds 1 to 4
   :header-rows: 1

   * - Version
     - Stream in, 512 words
     - Stream out, 512 words
     - Refusal patterns
   * - one byte in flight
     - 4097 bytes in 8193 cycles
     - 4101 bytes in 4119 cycles
     - not run
   * - TXE_N decided before its edge
     - 4097 bytes in 4097 cycles
     - 4101 bytes in 4118 cycles
     - all bytes in order, 709 to 1035 single-edge refusals per seed

``tests/unit/host_smoke/plants.sh`` changes a copy of the port twice. A
refused byte replayed one byte late gives ``reply byte 13 is 82, expected
00``, and the refusal taken from the registered TXE_N gives ``reply byte 1 is
82, expected 01``. Both make run.sh fail. ``tests/unit/host/run.sh`` passes
(492 passed, 0 failed).

D and RXF_N now pass a DELAYG of 127 steps, which turns the input hold from
-2.70 ns into +0.16 ns on the assumed figures and leaves 5.03 ns of setup. The
TXE_N path was placed and routed with the port alone at its pins (delay
removed so that nextpnr times it, data enable register moved to the fabric so
that the design packs)::

  seed 1  Max delay <async> -> posedge usb_clkout: 5.56 ns
  seed 2  Max delay <async> -> posedge usb_clkout: 5.74 ns
  seed 3  Max delay <async> -> posedge usb_clkout: 5.26 ns

With the delay and the input buffer this leaves -1.68 ns of setup, so the
TXE_N setup is a miss. The path has four LUT levels, because synthesis folds
the choice between the two candidate bytes into the read address of the
staging memory. Forcing the memory into flops made it longer (6.10 to
6.57 ns). The path was not timed in the full design, where nextpnr cannot
time a path through DELAYG. The single data enable register does not pack
into the eight data pads, which was found in the same run and needs an
eight-bit usb_d_oe at ``flowref_system``.

Decision
--------

The byte-per-clock port was taken out again, because its TXE_N setup miss
cannot be closed without restructuring the path and the host-bound rate has
no target of its own. The registered port is back, with three changes: every
input (D, RXF_N and TXE_N) passes the 127-step DELAYG ahead of its input
register, each data pad has its own enable register (usb_d_oe is eight bits),
and a refused byte is retried after a gap of one or two clocks from a
three-bit LFSR. The refusal patterns of the smoke test found the need for the
last change: with a fixed gap, a refusal of one edge in every three refused
every retry, and the reply stream stopped (``0 of 137 reply bytes after
100000 cycles``).

.. list-table:: Registered port with the retry gap, tests/unit/host_smoke/run.sh, seeds 1 to 4
   :header-rows: 1

   * - Stream in, 512 words
     - Stream out, 512 words
     - Refusal patterns
   * - 4097 bytes in 8193 cycles
     - 4101 bytes in 4118 to 4119 cycles
     - all bytes in order, 469 to 818 single-edge refusals per seed

plants.sh now plants two bytes in flight, a receive room of one byte and
retries without the gap, and each is caught. ``tests/unit/host/run.sh``
passes (492 passed, 0 failed). ecppack cannot write a DELAYG on pin T3, which
carries WR_N, an output, so the input delays are unaffected.

TXE_N on the falling edge
-------------------------

The registered port was limited by when TXE_N became known, not by the
register itself. The device drives TXE_N at most 7.15 ns after a rising edge
of CLKOUT, so it is stable before the falling edge in between. TXE_N is now
captured there, in the input register of its I/O cell with the clock
inverted (CLKIMUX INV) and without a DELAYG. At every rising edge the port
then knows whether the byte under WR_N moves at that edge, and loads either
the same byte or the next one into the output registers, so a refused byte
stays under WR_N and a taken one is followed at once. The setup of TXE_N to
the falling edge is 0.18 ns on the assumed figures of ``doc/host.rst``.

nextpnr times an I/O register on the rising edge whatever its CLKIMUX, which
would give the path from TXE_N to the output registers a full cycle instead
of half of one. ``flow/half_cycle_check.py`` sums the routed delays of these
paths after routing. The first version of the port folded the choice of byte
into the read address of the staging ring and had four LUT levels after
TXE_N::

  worst path: 9.024 ns from usb_txe_n$tr_io$IOL to usb_wr_n$tr_io$IOL.TXDATA0
  FAIL: half-cycle path misses by 2.774 ns

Both outcomes are now prepared a cycle ahead, the ring is held twice so that
its two reads stay apart, and the fabric copy of WR_N takes the same LUT as
the pin, which leaves one LUT level. ``flow/usb_port_ooc.sh`` places the
port alone at its pins with the clock taken from the CLKOUT pin, at 80 MHz,
a third above the usb clock (commit 9be0bd4)::

  seed 1  Fmax 185.43 MHz  worst path: 3.468 ns ... g_usb_d[5].u_pad$IOL.TXDATA0  slack 2.782 ns
  seed 2  Fmax 194.97 MHz  worst path: 3.574 ns ... g_usb_d[0].u_pad$IOL.TXDATA0  slack 2.676 ns
  seed 3  Fmax 191.72 MHz  worst path: 3.572 ns ... usb_wr_n$tr_io$IOL.TXDATA0    slack 2.678 ns

The check failed on a copy whose ring is read twice from one copy (9.968 ns,
3.718 ns over at 80 MHz, seed 1) and on the registered port (no falling-edge
register).

.. list-table:: Transmit rate and port timing, registered port (c4eca2d) and falling-edge TXE_N (tests at 932fb7c, port alone at 9be0bd4, same port RTL)
   :header-rows: 1

   * - Figure
     - registered
     - falling edge
   * - stream in, 512 words, TXE_N low (``tests/unit/host_smoke/run.sh``, seeds 1 to 4)
     - 4097 bytes in 8193 cycles, 0.50 byte per clock
     - 4097 bytes in 4097 cycles, 1.00 byte per clock
   * - stream in, TXE_N high on every other edge (``tests/unit/host/run.sh``, 300 words)
     - not run
     - 2401 bytes taken, 2401 presented and refused, 0.50 byte per clock
   * - refusal patterns of the smoke test, seeds 1 to 4
     - every byte in order, 469 to 818 single-edge refusals per seed
     - every byte in order, 813 to 1235 single-edge refusals per seed
   * - port alone at its pins, 80 MHz, seed 1
     - 96.02 MHz, 90 LUT positions, 97 flip-flops
     - 185.43 MHz, 91 LUT positions, 93 flip-flops
   * - half-cycle paths, 80 MHz, seeds 1 to 3
     - none
     - 3.468 to 3.574 ns against 6.25 ns

The retry gap of the registered port is gone, since a refused byte is simply
presented again at the next edge and no pattern of TXE_N can lock onto it.
The smoke test rate check now requires a byte per clock, which the
registered port fails (``stream in below a byte per clock``).

Not checked: the half-cycle paths in a routed whole design, where nextpnr
places them without knowing that they have half a cycle (``make pnr`` now
runs the check at 60 MHz, but no whole-design run of 9be0bd4 has been made),
the 50 % duty cycle of the usb clock at the I/O cells, and the TXE_N setup
with confirmed device and I/O figures.
