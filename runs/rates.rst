Full-length rate run
====================

The rates sequence of the top-level testbench (verification chapter, section
Rates sequence) ran from a clean export of commit f159001 with
``tests/top/run.sh --view both --full-size``, the run that ``make top-full``
makes. It processes pairs 21, 22 and 23 of a 24-pair clip laid out as the
specification's clip layout gives, back to back, while the display scans out
1280x800 at 71 MHz. Pair 23, the top of the layout, was loaded through the
USB FIFO port, and the rest of the clip through the backdoor.

Results
-------

.. list-table:: Rates sequence, both views, clean export of f159001
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Measured
     - Required
   * - time per frame pair (pairs 21, 22, 23)
     - 15.22, 15.14 and 15.14 ms
     - at most 33.3 ms
   * - FRAME_CYCLES of the last pair
     - 757,056 core cycles (15.14 ms)
     -
   * - display frames during the pairs
     - 5 whole frames one refresh apart, fields of pairs 20, 20, 21, 22, 23,
       every pixel as coded by the model
     - 1280x800 at 59.91 Hz throughout
   * - display underruns
     - UNDERRUN_COUNT 0, no sync or blanking fault
     - 0
   * - SDRAM over the 45.5 ms of the three pairs
     - 466.9 MB/s, busy in 100.0% and carrying data in 93.4% of 5,687,367
       mem cycles
     - at least 70% of busy cycles with data
   * - SDRAM load at 30 pairs per second and 59.91 Hz
     - 245.9 MB/s (49.2% of 500 MB/s), busy 52.6% of the time
     - 240 MB/s, at most 350 MB/s
   * - top pair over USB (two guides and both flow fields)
     - 4,096,000 bytes in 68.3 ms, 60.0 MB/s, read back intact
     - one pair at full size
   * - refined fields of pairs 21 to 23
     - bit-exact with the model, every descriptor done
     - bit-exact

::

  pair 21 done 15221.8 us after the start, 15221.8 us after the pair before
  pair 22 done 30362.3 us after the start, 15140.5 us after the pair before
  pair 23 done 45498.9 us after the start, 15136.7 us after the pair before
  display: 5 whole frames one refresh apart, fields of pairs 20,20,21,22,23
  sdram over 45498.9 us: 3774984 words read and 1536066 written, 466.9 MB/s,
    busy in 100.0% and carrying data in 93.4% of 5687367 mem cycles
  96 passed, 0 failed

The whole ``run.sh --view both --full-size`` passed 1,986 checks with the
listed trace miss of the control sequence, in 36 minutes on a machine shared
with five place and route runs. The rates sequence took about 14 minutes of
it per view for 153.4 ms of simulated time, of which the USB load is 68.3 ms.

The two views gave identical figures, and the view comparison of the rates
results passed (17 entries, among them the output checksum, the shown fields, FRAME_CYCLES and the data words of the window).

SDRAM load
----------

While the pairs run back to back the controller always has work, so the
window shows the SDRAM's own rate: 93.4% of the mem cycles carry a data word
(466.9 MB/s of 500). A pair moves 6,150,986 bytes at the pins besides the
display, which is the 4,096,000 read and 2,048,000 written by channels 0 to 5
plus 6,986 bytes of descriptor fetch and write-back. With one display frame
of 1,024,000 bytes per refresh, 30 pairs per second load the SDRAM with
245.9 MB/s, 49.2% of its peak. The requirements give 240 MB/s, rounded from
the same traffic, against the 350 MB/s that the SDRAM gives at 70%. At the
measured efficiency that load keeps the SDRAM busy 52.6% of the time.

A planted run with the core clock at 7 MHz (26.6 pairs per second, below)
measured the load at about the required rate directly: the controller was
busy in 53.3% of the mem cycles and 84.4% of its busy cycles carried data.

Planted faults
--------------

Each check was run once on a copy of the tree with one fault, in the FPGA
view, and failed. The plants are not part of the repository.

.. list-table::
   :header-rows: 1
   :widths: 36 22 42

   * - Fault
     - Check that failed
     - Figures
   * - refined backward fields moved up by 7 slots, so the top pair overlaps
       the lists
     - clip layout
     - 8 overlapping regions
   * - one byte toward the FPGA flipped by the USB device model
     - top pair over usb
     - 1 word differs
   * - core clock at 7 MHz instead of 50
     - time per frame pair
     - 37.59, 37.58 and 37.58 ms per pair
   * - channel 6 stopped for 3 ms after the first pair
     - display under load
     - UNDERRUN_COUNT 46, four frames wrong, the top pair never shown
   * - one refined forward word of pair 22 changed after the pair
     - display under load, refined fields
     - one frame wrong, one word differs
   * - REFRESH_INTERVAL 20 instead of 975 in ``mem_system``
     - sdram load, display under load
     - 50.4% of busy cycles with data, 27.4 to 28.5 ms per pair, 2,371 underrun
       lines
   * - read words counted twice at the SDRAM model's pins
     - sdram load
     - 396.9 MB/s at 30 pairs per second

The starved display never showed the top pair, and the first version of the
run then waited for it until its 400 ms time-out. The run now ends three
refreshes after the last pair instead. The other plants ran before that
change and showed the top pair, so they did not reach it.

Not covered
-----------

The run has no USB stalls, no clock drift and no trace recording, and the
USB load of the top pair runs before the pairs, not beside them. The busy
share comes from four signals of the controller read in the Verilated model,
and the display's share of the window is taken from the refresh rate, not
counted. No netlist or routed design was simulated, and no pair was run at
exactly 30 per second with the core at its own clock.
