Clock crossings
===============

Every signal that leaves one clock domain for another passes through one of
the structures below. nextpnr does not relate two clocks, so the safety of a
crossing rests on its structure, and its routed delay must stay below the
bound that this chapter gives. ``flow/crossing_report.py`` finds every
crossing path in the routed design, classifies it by the cell that captures
it and fails on a path that matches no structure or exceeds its bound.

.. list-table:: Clock periods
   :header-rows: 1

   * - Domain
     - mem
     - sys
     - core
     - pix
     - usb
   * - Period (ns)
     - 8.00
     - 16.00
     - 20.00
     - 14.08
     - 16.67

Structures
----------

.. list-table:: Crossing structures
   :header-rows: 1
   :widths: 20 50 30

   * - Structure
     - Rule
     - Bound on the routed delay
   * - ``sync_level``
     - Two flops, ``capture`` and ``settled``, on the destination clock.
       It carries single-bit levels and gray-coded values that change at
       most once per source cycle, and each bit is synchronized on its own.
       A wider value may pass beside a toggle when it is loaded with the
       toggle, held for at least three destination cycles and read one
       cycle after the toggle edge.
     - into ``capture``, the shorter of the two periods
   * - ``reset_sync``
     - Asserts its output asynchronously and releases it after three flops
       of the destination clock. A reset from another domain that it
       carries is sampled again only through a ``sync_level``.
     - into the reset of its flops, the destination period
   * - ``async_fifo``
     - Binary and gray pointers on each side, gray pointers and session
       levels through ``sync_level``. Storage is written on the write clock
       and read asynchronously on the read clock, at least two read cycles
       after the pointer that exposes the word was written.
     - storage to read-side logic, two destination periods
   * - ``bridge_fifo``
     - Gray pointers of 11 bits through ``sync_level``, storage in a
       dual-clock EBR pair written on one clock and read on the other, a
       word released to the writer only after it has left the RAM.
     - pointers as ``sync_level``. The EBR has no timing arc from one port
       to the other.
   * - toggle handshake
     - A request toggle crosses through two flops and its acknowledge toggle
       returns through ``sync_level``. The payload is loaded no later than
       the toggle and held until the acknowledge returns, so it is stable
       for at least two destination cycles before it is sampled.
     - payload into its capturing register, the shorter of the two periods
   * - dual-clock line buffer
     - An EBR half is written only while its token is absent from the token
       FIFO and read only while the token is present.
     - none, the EBR has no timing arc from one port to the other

Asynchronous FIFO resets
~~~~~~~~~~~~~~~~~~~~~~~~

The pointers of an ``async_fifo``, their synchronizers and the write-side
session state are cleared only while both sides are in reset at once
(``wr_rst_n | rd_rst_n`` through a ``reset_sync`` on each side). A reset of
one side alone is handled by a session handshake that moves only levels:

* ``write_request`` (write to read) rises when a session starts and falls
  when the write side is reset or sees the read side restart. A raised
  request falls only after it has been acknowledged, so no stale
  acknowledge can still be in flight.
* ``read_ack`` (read to write) follows the request, and ``read_restart``
  (read to write) is set by a read-side reset and held until the request
  has been seen low.
* While the request is low the read side takes over the synchronized write
  pointer, which is frozen, so every word in the FIFO is dropped and no gray
  pointer jumps under a running synchronizer.

The write port opens only once the acknowledge of the current request has
been seen, and the read port only while the request and its acknowledge are
both up. A side therefore stays closed until both have left reset, and no
port accepts a word while the logic behind the other side is in reset. A
word accepted within about three cycles of each clock after the other side
enters reset is dropped with the FIFO contents. While a port is closed
``wr_level`` reads the full depth and ``rd_level`` reads zero.

A ``bridge_fifo`` is reset as a whole by either of its resets
(``wr_rst_n & rd_rst_n`` through a ``reset_sync`` on each side), and the mem
side reports the flush of the write data FIFO to the SDRAM controller as
``rd_side_reset``.

Crossings
---------

In the tables, T is the period of the destination clock and Tmin the shorter
of the two periods of the crossing.

.. list-table:: Reset control (``u_reset_control``)
   :header-rows: 1
   :widths: 34 9 9 28 20

   * - Signal (instance)
     - From
     - To
     - Method
     - Bound
   * - button and PLL lock into each domain reset,
       ``g_domain[d].u_reset.u_power``
     - async
     - each
     - ``reset_sync``
     - none, asynchronous source
   * - host reset request of each domain,
       ``g_domain[d].u_reset.u_request``
     - sys
     - mem, core, pix, usb
     - ``sync_level``, four-phase with the status below
     - Tmin
   * - domain out of reset, five bits, ``u_out_of_reset``
     - each
     - sys
     - ``sync_level``
     - Tmin
   * - PLL lock, three bits, ``u_locked``
     - async
     - sys
     - ``sync_level``
     - none, asynchronous source

The request of the sys domain runs inside the sys domain. The resulting
resets are flop outputs on their own clocks (``rst_mem_n`` and
``mem_restart`` on mem, ``rst_sys_n`` and ``core_in_reset`` on sys,
``rst_core_n``, ``rst_pix_n``, ``rst_usb_n``), so every flop of a domain
sees the same edge.

.. list-table:: Core control (``u_core_control``) and core register port
   :header-rows: 1
   :widths: 34 9 9 28 20

   * - Signal (instance)
     - From
     - To
     - Method
     - Bound
   * - run level ``run_applied`` and step toggle ``step_toggle``,
       ``u_core_sync``
     - sys
     - core
     - ``sync_level``
     - Tmin (16.0 ns)
   * - step count ``step_cycles``, 24 bits, into ``step_count``,
       ``core_clock_enable`` and ``step_ack_core``
     - sys
     - core
     - toggle handshake, held from the write of CORE_STEP until the step
       has ended
     - Tmin (16.0 ns)
   * - step acknowledge ``step_ack_core`` and register acknowledge
       ``reg_ack_toggle``, ``u_ack_sync``
     - core
     - sys
     - ``sync_level``
     - Tmin (16.0 ns)
   * - clock enable ``core_clock_enable`` into ``enabled``, for the trace,
       ``u_enable_sync``
     - core
     - sys
     - ``sync_level``
     - Tmin (16.0 ns)
   * - register request toggle ``reg_req_toggle`` into
       ``u_refine_core.registers.request_meta``
     - sys
     - core
     - two register-clock flops (``request_meta``, ``request_seen``)
       enabled by the divider phase
     - Tmin (16.0 ns)
   * - register payload ``reg_req_write``, ``reg_req_addr``,
       ``reg_req_wdata`` into the register file, the range copies and the
       read-back copy
     - sys
     - core
     - toggle handshake, loaded with the toggle and held until the
       acknowledge
     - Tmin (16.0 ns)
   * - register response ``reg_ack_rdata``, ``reg_ack_error`` into
       ``cfg_rdata`` and ``cfg_error``
     - core
     - sys
     - toggle handshake, loaded one register cycle before the acknowledge
       toggle and held until the next request
     - Tmin (16.0 ns)

``core_clock_enable`` is a flop on the core clock, high while the
synchronized run level is high or the step counter is not zero. The core
clock itself always runs. Its copy in sys is a level whose high and low
phases each last at least one core cycle (20 ns), longer than a sys cycle,
so the trace sees every phase. Only a power-up, button or PLL A reset could
cut a phase short, and it resets the sys side as well.

.. list-table:: Core streams (``u_core_stream_crossings``)
   :header-rows: 1
   :widths: 34 9 9 28 20

   * - Signal (instance)
     - From
     - To
     - Method
     - Bound
   * - forward flow, backward flow, guide t, guide t+1,
       ``g_input[0..3].u_fifo``
     - sys
     - core
     - ``async_fifo``, 32 bits, 16 words
     - pointers Tmin (16.0 ns), storage 2T (40.0 ns)
   * - refined forward and backward flow, ``g_output[0..1].u_fifo``
     - core
     - sys
     - ``async_fifo``, 32 bits, 16 words
     - pointers Tmin (16.0 ns), storage 2T (32.0 ns)

The sys side of the six FIFOs is reset by ``core_in_reset`` and the core side
by ``rst_core_n``. Each 64-bit DMA word is split on the sys side, the pixel in
bits 31:0 first, and output pixels are paired on the sys side again. One
pixel per sys cycle gives 62.5 Mpixel/s against the 50 Mpixel/s that the core
takes, so the crossing never limits the core.

.. list-table:: Speed bridge and SDRAM status (``u_mem_system``)
   :header-rows: 1
   :widths: 34 9 9 28 20

   * - Signal (instance)
     - From
     - To
     - Method
     - Bound
   * - burst commands, ``bridge.command_fifo``
     - sys
     - mem
     - ``async_fifo``, 33 bits, 16 entries
     - pointers 8.0 ns, storage 16.0 ns
   * - write data, ``bridge.write_fifo``
     - sys
     - mem
     - ``bridge_fifo``, 64 bits, 1024 words
     - pointers 8.0 ns
   * - read data with id, last and error, ``bridge.read_fifo``
     - mem
     - sys
     - ``bridge_fifo``, 69 bits, 1024 words
     - pointers 8.0 ns
   * - write-done tokens, ``bridge.done_fifo``
     - mem
     - sys
     - ``async_fifo``, 4 bits, 16 entries
     - pointers 8.0 ns, storage 32.0 ns
   * - INITIALIZED and RESTARTING, ``registers.status_sync``
     - mem
     - sys
     - ``sync_level``
     - 8.0 ns
   * - refresh count, 32 bits, ``registers.refresh_sync``
     - mem
     - sys
     - ``sync_level`` of a gray code that changes at most once per mem cycle
     - 8.0 ns
   * - most refreshes owed, 4 bits, ``registers.owed_sync``
     - mem
     - sys
     - ``sync_level`` of a gray code
     - 8.0 ns
   * - refresh toggle, read data stall level and refreshes owed at a
       refresh (two 4-bit halves), ``trace_sync``
     - mem
     - sys
     - ``sync_level``. The toggle flips once per AUTO REFRESH, at most
       once per T_RFC (9 mem cycles, 72 ns, 4.5 sys cycles). The half
       named by the new toggle value is loaded with the toggle, not written
       again for 144 ns, and read one sys cycle after the toggle edge.
     - 8.0 ns

The sys side of the bridge is reset by ``rst_sys_n`` and the mem side by
``rst_mem_n`` only, so a warm restart of the controller leaves every bridge
FIFO intact. The read data and write-done FIFOs are never stalled on the sys
side. The controller issues a read only while the read data FIFO has room for
three full bursts beyond the words owed, and a write only while the write-done
FIFO held fewer than 13 tokens two cycles before (chapter Memory system,
Speed bridge).

.. list-table:: Host bridge (``u_host_bridge``)
   :header-rows: 1
   :widths: 34 9 9 28 20

   * - Signal (instance)
     - From
     - To
     - Method
     - Bound
   * - received bytes, ``u_receive_crossing``
     - usb
     - sys
     - ``async_fifo``, 8 bits, 32 entries
     - pointers 16.0 ns, storage 32.0 ns
   * - reply bytes, ``u_transmit_crossing``
     - sys
     - usb
     - ``async_fifo``, 8 bits, 32 entries
     - pointers 16.0 ns, storage 33.3 ns
   * - usb side in reset, ``u_usb_reset_hold`` then ``u_usb_reset_to_sys``
     - usb
     - sys
     - ``reset_sync`` on the sys clock, then ``sync_level``
     - 16.0 ns
   * - sys side in reset, ``u_sys_reset_hold`` then ``u_sys_reset_to_usb``
     - sys
     - usb
     - ``reset_sync`` on the usb clock, then ``sync_level``
     - 16.0 ns
   * - receive stall level for the trace, ``u_receive_stall_sync``
     - usb
     - sys
     - ``sync_level`` of a usb flop. The level is sampled, so a stall or a
       gap shorter than one sys cycle can be missed.
     - 16.0 ns

The sys side of the host bridge is reset by ``rst_control_n``, so only a usb
reset and a loss of PLL A lock restart these crossings.

.. list-table:: Display (``u_display``)
   :header-rows: 1
   :widths: 34 9 9 28 20

   * - Signal (instance)
     - From
     - To
     - Method
     - Bound
   * - line tokens, buffer half and source line, ``u_line_crossing``
     - sys
     - pix
     - ``async_fifo``, 10 bits, 2 entries, which is the line handshake. A
       token is pushed one cycle after the last buffer write of its line.
     - pointers 14.08 ns, storage 28.2 ns
   * - two source lines of color, ``u_line_buffer``
     - sys
     - pix
     - dual-clock line buffer (``cell_ram_sdp_512x72``) under the line
       tokens
     - none
   * - ENABLE, ``u_enable_sync``
     - sys
     - pix
     - ``sync_level``
     - 14.08 ns
   * - UNDERRUN_COLOR, ``color_transfer`` into ``underrun_color_pix``
     - sys
     - pix
     - toggle handshake (``u_color_request_sync``, ``u_color_ack_sync``).
       The transfer register changes one cycle before its toggle and only
       while no request is open.
     - 14.08 ns
   * - vertical blanking, frame active, pix out of reset and the underrun
       toggle, ``u_status_sync``
     - pix
     - sys
     - ``sync_level``. The underrun toggle changes at most once per display
       line and passes one sys flop more than the reset level.
     - 14.08 ns
   * - display line of an underrun, 10 bits, into ``underrun_line``
     - pix
     - sys
     - held payload. It is loaded with the underrun toggle, held for at
       least one display line (1,440 pix cycles, 20.3 us) and captured when
       the toggle edge is counted, three sys cycles after the toggle leaves
       ``u_status_sync``.
     - 14.08 ns

Results
-------

``flow/crossing_report.py --netlist`` classifies the crossings of a
synthesized netlist without delays, and ``make test`` runs it on the netlist
of its own synthesis. On commit 7916fe4 it finds 99 crossing registers with
1,031 bits, and every one of them matches a structure of this chapter, 20 of
them with 290 bits as handshake registers. On commit c2a190f it finds 97
registers with the same 1,031 bits. The count of registers moves
between commits because synthesis groups some capture flops under other
names. A register without a net name of its own is reported by its source
file and line. The routed delays are reported with the release runs. On
the four routed seeds of commit 5623497 the report finds 97 crossing
registers with 1,123 bits, 89 within their bound and 8 listed asynchronous
inputs, the tightest the range table's zero flag at 8.30 to 11.72 ns against
16.00 ns (run record Whole-design place and route).

With ``u_display.u_registers.underrun_color`` as the launching register of
the sys to pix row of ``u_display``, the 24 bits of the underrun color
capture are unlisted and the report fails. It also fails with a capturing
register that ``display_unit`` does not assign, with a launching register
that launches none of the crossings of its row, with a row that lacks its
launching registers and with the pix to sys row given the capturing domain
core.

Handshake registers
-------------------

``flow/crossing_report.py`` reads this table, which must stay the last
section of the chapter. Each row gives an instance path relative to
``flowref_system``, the launching and the capturing domain (mem, sys, core,
pix or usb), the registers of that instance that capture the held payload or
the request toggle, and the registers that launch it, named from
``flowref_system``. Names are set in double back quotes and separated by
commas. A crossing path between the two domains of a row is a handshake
register when its capturing cell is one of the capturing registers and every
register of the launching domain in its input cone is one of the launching
registers. Its bound is the shorter of the two periods.

Synthesis names a flop after any net of its cone, so a capture flop of one
module can carry the name of another (the acknowledge capture of
``core_control`` has been named after nets of ``u_system_registers``,
``u_reset_control`` and ``u_refine_core`` in successive runs). A register is
therefore found by the ``always_ff`` block of its module that assigns it,
because yosys gives every flop of that block the block's first line as its
``src`` attribute. Every other register that the block assigns is taken with
it. An instantiated cell such as ``shadow.ram`` is found by its own name.
Every module on the path of a register must have a single instance in the
design, because a source line cannot tell two instances apart.

The report fails when a row is in another form, when a name is neither a
cell of the netlist nor a register whose block has flops in it, and when a
named register captures or launches none of the crossings of its row.

.. list-table:: Registers that capture a held payload or a request toggle
   :header-rows: 1
   :widths: 20 7 7 36 30

   * - Instance path
     - From
     - To
     - Capturing registers
     - Launching registers
   * - ``u_core_control``
     - sys
     - core
     - ``step_count``, ``core_clock_enable``, ``step_ack_core``
     - ``u_system_registers.step_cycles``
   * - ``u_core_control``
     - core
     - sys
     - ``cfg_rdata``, ``cfg_error``
     - ``u_refine_core.registers.reg_ack_rdata``,
       ``u_refine_core.registers.reg_ack_error``
   * - ``u_refine_core.registers``
     - sys
     - core
     - ``request_meta``
     - ``u_core_control.reg_req_toggle``
   * - ``u_refine_core.registers``
     - sys
     - core
     - ``read_range``, ``held_value``, ``held_error``, ``frame_enable``,
       ``width``, ``height``, ``threshold``, ``fail_factor``,
       ``range_write``, ``range_index``, ``range_value``, ``range_zero``,
       ``shadow.ram``
     - ``u_core_control.reg_req_write``, ``u_core_control.reg_req_addr``,
       ``u_core_control.reg_req_wdata``
   * - ``u_display``
     - sys
     - pix
     - ``underrun_color_pix``
     - ``u_display.color_transfer``
   * - ``u_display``
     - pix
     - sys
     - ``underrun_line``
     - ``u_display.u_scanout.underrun_line``
