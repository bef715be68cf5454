======================
Bauchite-BPP interface
======================

This guide gives everything that the Bauchite-BPP block shows at its ports
and registers: the ports and their timing, the data formats, the protocols of
the sample bus, the timing result, the tap port and the AHB-Lite slave, the
register map, and what happens where two requests meet. The function and
arithmetic behind the ports are in the Bauchite-BPP specification.

Ports
=====

Input budgets give the delay outside the block after the clock edge, and
output budgets the time that the receiver needs before the next edge. Both
count from the mean clock arrival at the block's port registers, and the tap
port counts from ``tap_clk`` at its pin. Every data and strobe input is
registered at the pin, and every output except ``tap_clk`` is driven straight
from a register. The handshake inputs ``tap_ready``, ``hsel``, ``htrans`` and
``hready`` reach the registers they control in the same cycle, because a
registered ready would act one transfer late.

.. list-table::
   :header-rows: 1
   :widths: 17 6 7 11 14 45

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - 740.7 ps period
     - Core clock from the chip PLL, 1.35 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - none
     - Core reset, active low, asserted asynchronously
   * - ``rx_valid``
     - in
     - 1
     - core
     - input 300 ps
     - Qualifies a beat of ``rx_data``
   * - ``rx_data``
     - in
     - 256
     - core
     - input 300 ps
     - 16 complex samples, 8 of X then 8 of Y
   * - ``rx_burst_id``
     - in
     - 8
     - core
     - input 300 ps
     - Burst id, taken in the first cycle of a window
   * - ``burst_window``
     - in
     - 1
     - core
     - input 330 ps
     - Frames the preamble of a burst
   * - ``timing_valid``
     - out
     - 1
     - core
     - output 330 ps
     - One-cycle pulse per processed burst
   * - ``timing_offset``
     - out
     - 9
     - core
     - output 330 ps
     - Burst timing in samples, 0 to 511
   * - ``timing_metric``
     - out
     - 16
     - core
     - output 330 ps
     - Peak magnitude
   * - ``timing_burst_id``
     - out
     - 8
     - core
     - output 330 ps
     - Burst id of the result
   * - ``tap_clk``
     - out
     - 1
     - quarter
     -
     - Forwarded quarter clock, 337.5 MHz
   * - ``tap_valid``
     - out
     - 1
     - ``tap_clk``
     - output 1.48 ns
     - A tap word is offered
   * - ``tap_addr``
     - out
     - 8
     - ``tap_clk``
     - output 1.48 ns
     - Word index, 0 to 255
   * - ``tap_data``
     - out
     - 192
     - ``tap_clk``
     - output 1.48 ns
     - Taps of two bins
   * - ``tap_timing``
     - out
     - 9
     - ``tap_clk``
     - output 1.48 ns
     - ``timing_offset`` of the burst
   * - ``tap_burst_id``
     - out
     - 8
     - ``tap_clk``
     - output 1.48 ns
     - Burst id of the taps
   * - ``tap_ready``
     - in
     - 1
     - ``tap_clk``
     - input 1.48 ns
     - The equalizer takes the word offered
   * - ``hclk``
     - in
     - 1
     -
     - 4.0 ns period
     - AHB clock, 250 MHz, asynchronous to ``core_clk``
   * - ``hresetn``
     - in
     - 1
     - async
     - input 2.2 ns
     - AHB reset, active low, asserted asynchronously, released on an ``hclk`` edge
   * - ``hsel``
     - in
     - 1
     - hclk
     - input 2.2 ns
     - Slave select
   * - ``haddr``
     - in
     - 16
     - hclk
     - input 2.2 ns
     - Byte address, all bits decoded
   * - ``htrans``
     - in
     - 2
     - hclk
     - input 2.2 ns
     - Transfer type
   * - ``hwrite``
     - in
     - 1
     - hclk
     - input 2.2 ns
     - Write when high
   * - ``hsize``
     - in
     - 3
     - hclk
     - input 2.2 ns
     - Must be 2 (32 bits)
   * - ``hwdata``
     - in
     - 32
     - hclk
     - input 2.2 ns
     - Write data
   * - ``hready``
     - in
     - 1
     - hclk
     - input 2.2 ns
     - The bus's ready, which closes the previous data phase
   * - ``hreadyout``
     - out
     - 1
     - hclk
     - output 2.2 ns
     - Low for wait states
   * - ``hresp``
     - out
     - 1
     - hclk
     - output 2.2 ns
     - 0 OKAY, 1 ERROR
   * - ``hrdata``
     - out
     - 32
     - hclk
     - output 2.2 ns
     - Read data
   * - ``test_mode``
     - in
     - 1
     -
     - static
     - Forces the divider and ``tap_clk`` gates on. ``scan_en`` opens the
       unit and inferred gates in shift.
   * - ``scan_en``
     - in
     - 1
     -
     - shift only
     - Selects scan shift
   * - ``scan_in``
     - in
     - 17
     - core, hclk
     - shift only
     - Chain inputs, 0 to 15 on ``core_clk``, 16 on ``hclk``
   * - ``scan_out``
     - out
     - 17
     - core, hclk
     - shift only
     - Chain outputs, numbered as ``scan_in``

Only the AHB ports begin with ``h``.

Sample bus and burst window
===========================

A beat is a core cycle with ``rx_valid`` high. Beat b (0 to 255) of a burst
carries samples 8b to 8b + 7 of each polarization. Each sample is a signed
8-bit I and Q pair:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits of ``rx_data``
     - Content
   * - ``[16s + 7 : 16s]``
     - I of slot s (s = 0 to 15)
   * - ``[16s + 15 : 16s + 8]``
     - Q of slot s
   * - slots 0 to 7
     - X samples 8b to 8b + 7, in time order
   * - slots 8 to 15
     - Y samples 8b to 8b + 7, in time order

Raise ``burst_window`` to start a burst, with ``rx_burst_id`` valid in the
first cycle in which ``burst_window`` is high. The preamble is the first 256
beats from that cycle on, the first cycle included. Keep ``burst_window`` high
until the 256th beat has been given. A cycle with ``burst_window`` low before
then ends the burst as short, and it is dropped. Beats after the 256th, and
beats outside a window, are ignored. The block takes a burst only on a rise
that it has seen while CTRL.enable is 1.

Timing result
=============

``timing_valid`` is high for one core cycle per processed burst. In that
cycle ``timing_offset``, ``timing_metric`` and ``timing_burst_id`` take the
burst's values, and they hold them until the next pulse. A core reset sets
them to 0 from the first core edge, as it does ``timing_valid``. Results come out in the order in which the bursts were captured,
and a burst's result always comes before its first tap word.

Tap port
========

The tap port runs on ``tap_clk``, which is the block's quarter clock forwarded
to the equalizer. ``tap_clk`` rises with every fourth rising edge of
``core_clk`` and stays high for half a core period. Use only its rising edges.
Clock the equalizer's tap registers from ``tap_clk``.

* All tap outputs change just after a rising edge of ``tap_clk``.
* A word moves at a rising edge of ``tap_clk`` at which ``tap_valid`` and
  ``tap_ready`` are both 1.
* Once ``tap_valid`` is 1, it and the other tap outputs hold until the word
  moves.
* A burst sends words 0 to 255 in order of ``tap_addr``. ``tap_timing`` and
  ``tap_burst_id`` are constant over the 256 words.
* ``tap_ready`` may change at any edge and may be high while ``tap_valid`` is
  low. The block acts on it at the same edge, so it can stop the port on any
  word.
* After word 255, ``tap_valid`` stays low until word 0 of the next burst.

Word w carries the taps of bins 2w and 2w + 1. Each tap is a complex value
with signed 12-bit components.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits of ``tap_data``
     - Content
   * - ``[95:0]``
     - Bin 2w
   * - ``[191:96]``
     - Bin 2w + 1
   * - ``[24t + 23 : 24t]`` of a bin
     - Tap t: 0 xx, 1 xy, 2 yx, 3 yy
   * - ``[11:0]``, ``[23:12]`` of a tap
     - re, im

The taps form ``T = [[xx, xy], [yx, yy]]``, applied as
``(x_out, y_out) = T (x_in, y_in)``.

``tap_ready`` held low stalls the port for as long as it is low. The block
then stops taking new bursts once both sample banks are full, and counts every
burst that finds no free bank. ``tap_timing`` never changes within a burst,
however long the stall.

AHB-Lite slave
==============

The slave takes a transfer at a rising edge of ``hclk`` with ``hsel``,
``htrans[1]`` and ``hready`` high. IDLE and BUSY transfers get OKAY with no
wait state. Only 32-bit accesses (``hsize`` = 2) with ``haddr[1:0]`` = 0 are
supported, and bursts are taken as single transfers.

Every access that the slave does not reject itself (see Error responses)
crosses into the core domain and back, and the slave holds ``hreadyout`` low
meanwhile. A register access takes about 11 hclk cycles and a table access a
few more (estimate). Do not depend on that count. The slave takes exactly one
access at a time, so accesses act in bus order. ``hrdata`` is valid in the
last cycle of an OKAY read and not defined otherwise. Outside its own data
phases the slave keeps ``hreadyout`` high and ``hresp`` OKAY.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 18 14 10 16 42

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x4250_5001
     - 0x4250_5000 plus ``BIN_LANES``, which is 1
   * - 0x0004
     - CTRL
     - RW
     - 0
     - [0] enable
   * - 0x0008
     - STATUS
     - RO
     - 0x0000_0001
     - Block state, see below
   * - 0x000C
     - TAP_GAIN
     - RW
     - 24
     - [4:0] G, the tap gain exponent
   * - 0x0010
     - BURSTS
     - RO
     - 0
     - [15:0] timing results given
   * - 0x0014
     - DROPS
     - RO
     - 0
     - [15:0] bursts that found no free bank, [31:16] short bursts
   * - 0x4000 to 0x47FC
     - PREAMBLE
     - RW
     - not cleared
     - 512 entries, see below
   * - 0x8000 to 0x87FC
     - PHASOR
     - RW
     - not cleared
     - 512 entries, see below

Bits not listed read 0, and writes to them are ignored. The counters wrap.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - STATUS bits
     - Meaning
   * - [0] idle
     - No bank is filling or full, the estimate store, tap buffer and hand-off
       register are free, and no pipeline holds data. After the last burst
       it reads 1 in a read that samples STATUS 3 core cycles or more after
       the ``tap_clk`` edge that takes word 255, or after the first core edge
       that samples the fall of a short burst (run probe-1).
   * - [2:1]
     - Sample bank 0: 0 free, 1 filling, 2 full
   * - [4:3]
     - Sample bank 1, coded as bank 0
   * - [5]
     - Estimate store not free
   * - [6]
     - Tap buffer full
   * - [7]
     - Timing hand-off register full

A STATUS read is one snapshot: every field shows the block's state in the
same core cycle, the cycle before the read samples the register.

Clearing CTRL.enable stops the block from taking new bursts. Bursts in flight
finish, and STATUS.idle goes high when they have. Each inverter pass latches
TAP_GAIN when it starts and keeps that value to its end, so a write to
TAP_GAIN takes effect from the next pass.

Tables
------

The tables are accessed one 32-bit entry at a time. Entry i (0 to 511) is at
``base + 4i`` and is half i mod 2 of macro word i / 2, rounded down: the low
half [31:0] for even i, the high half [63:32] for odd i.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Table
     - Entry i holds bin
     - Entry fields
   * - PREAMBLE
     - ``bitrev8(i / 2)`` for even i, ``bitrev8(i / 2) + 256`` for odd i
     - [7:0] Px.re, [15:8] Px.im, [23:16] Py.re, [31:24] Py.im, each signed
       8-bit
   * - PHASOR
     - i
     - [15:0] re, [31:16] im, each signed 16-bit, 16384 standing for 1.0

bitrev8 reverses the 8 bits of its argument, so PREAMBLE word w holds bins
``bitrev8(w)`` and ``bitrev8(w) + 256``, and PHASOR word w holds bins 2w and
2w + 1. Px and Py are the spectra of one 512-sample preamble period of each
polarization, scaled to 8 bits. The phasor of bin k is the dispersion
correction applied to that bin's taps.

The table macros have no write mask, so a word is written whole. Write the
even entry (low half) of a word first and its odd entry (high half) right
after it:

* A low-half write stores ``hwdata`` in a holding register, which serves both
  tables, and leaves the macro unchanged.
* A high-half write stores ``{hwdata, holding register}`` as the whole word.
* A read returns the addressed half from the macro. The holding register is
  not read.

A high-half write therefore pairs with the last low-half write to either
table. After a core reset the holding register is undefined until the next
low-half write.

Error responses
---------------

ERROR is the usual two-cycle response. An access that gets ERROR has no
effect, except as noted for resets.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Access
     - Response
   * - Address outside the map
     - ERROR
   * - ``hsize`` other than 2, or ``haddr[1:0]`` other than 0
     - ERROR
   * - Write to ID, STATUS, BURSTS or DROPS
     - ERROR
   * - Table read or write while CTRL.enable is 1 or STATUS.idle is 0
     - ERROR
   * - Any access while the core domain is in reset
     - ERROR
   * - Access under way when ``core_rst_n`` asserts
     - OKAY within 4 hclk edges, or ERROR (see below)
   * - Access under way when ``hresetn`` asserts
     - None. The access may or may not take effect.

An access under way when ``core_rst_n`` falls may or may not have been
carried out. OKAY only ever follows a completed access. The OKAY can still
be driven at the 4th hclk edge after the fall, so the master takes it at the
5th at the latest. After that the access gets ERROR. A register write that completed is then undone by the reset, but a
completed table write stays in the table.

Shared resources
================

Where two requests can meet on one address or resource, the outcome is as
follows.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Resource
     - Requests
     - Outcome
   * - Preamble table
     - AHB read or write, correlator reads
     - Never at once. The AHB access is accepted only while the block is
       disabled and idle, when no pass can run, and gets ERROR otherwise.
   * - Phasor table
     - AHB read or write, inverter reads
     - As for the preamble table
   * - Table holding register
     - Low-half and high-half writes to either table
     - Written in bus order. A high half pairs with the last low half.
   * - CTRL.enable
     - Write of 0, window rise on the sample bus
     - A rise seen before the write reaches the core is taken and the burst
       completes. Wait for STATUS.idle before touching the tables.
   * - TAP_GAIN
     - Write, inverter pass
     - The pass uses the value that it latched when it started.
   * - Counters, STATUS
     - Read, update in the same cycle
     - Order is free. The read returns the value before or after the update.
       BURSTS counts a result on the core edge that samples ``timing_valid``
       high. DROPS[15:0] counts 2 core edges after the first core edge that
       samples the rise of ``burst_window``, and DROPS[31:16] 2 core edges
       after the first one that samples the fall of a short burst. Each
       STATUS field changes one core edge after the state that it shows:
       the bank fields and idle 2 core edges after the first edge that
       samples a rise or a short burst's fall, and idle and bits [7:6] 2 core
       edges after the ``tap_clk`` edge that takes word 255. A read sees an
       update made at least one core edge before it samples the register.
   * - Sample banks
     - Capture writes, forward pass reads
     - Never on one bank. Capture claims only a free bank and the pass reads
       only a full one. With both banks free capture takes bank 0, and with
       both full the pass takes the older.
   * - Estimate store
     - Correlator read and write of one bin pair
     - The read for block j comes a fixed lag before that block's write, and
       the pair is not read again until the next accumulated block, at least
       512 cycles later. Never at once.
   * - Estimate store
     - Correlator writes, inverter reads
     - Never at once. The correlator writes only a store that is free or
       accumulating, the inverter reads only a full one.
   * - Spectra store
     - Engine writes, correlator and inverse-pass reads
     - Never on one pair at once. Each pair of Xj is read before X(j+1)
       overwrites it, and the inverse pass starts after the last diagonal sum
       is written.
   * - Tap buffer
     - Inverter writes, tap port reads
     - Never at once. The inverter writes only a free buffer, the tap port
       reads only a full one.
   * - Timing hand-off register
     - Peak result, tap port
     - The inverse pass waits while the register is full, so a result never
       overwrites one that is still being sent.

Reset at the ports
==================

The two resets are independent. Hold each low for at least its minimum
length:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Reset
     - Minimum low
   * - ``core_rst_n``
     - 4 core cycles, and 6 hclk cycles for an hclk period over 5 ns
   * - ``hresetn``
     - 2 hclk cycles

The specification derives both lengths and gives the internal sequence, in
its section Resets.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Ports
     - While ``core_rst_n`` is low and until the core leaves reset
     - While ``hresetn`` is low and until the AHB side leaves reset
   * - ``rx_*``, ``burst_window``
     - Ignored
     - Not affected
   * - ``timing_valid``
     - Low from the first core edge
     - Not affected
   * - ``tap_clk``
     - Stops within two core edges of the fall of ``core_rst_n``, after at
       most one whole pulse on one of them. At power-up one pulse can come
       on the first core edge with ``core_rst_n`` low.
     - Not affected
   * - ``tap_valid``
     - At the one pulse after the fall it may still offer the word that was
       on the bus, which the equalizer may take. At power-up that pulse has
       undefined contents, so hold the equalizer's tap receivers in reset
       until ``core_rst_n`` is released. Low at every later rising edge of
       ``tap_clk`` until the first word of a new burst. While ``tap_clk`` is
       stopped it may keep its last value.
     - Not affected
   * - ``tap_ready``
     - Ignored
     - Not affected
   * - AHB
     - Every access that needs the core gets ERROR, except one under way at
       the fall (see Error responses)
     - The master must drive IDLE while ``hresetn`` is low, and
       ``hreadyout`` is high with ``hresp`` OKAY. A transfer started after
       the rise waits (see below).

After a core reset, CTRL.enable is 0, so the block takes no burst until you
set it, and a window that is already high then is not taken. The core side is
out of reset at most 43 core cycles after ``core_rst_n`` rises, and the AHB
side sees it within 3 more hclk cycles, so accesses are served again from
44 ns after the rise at the latest with a 4 ns ``hclk``. ``tap_clk`` runs again from the core's
release, and the first tap word of a new burst follows after a full pass.

You must release ``hresetn`` on a rising edge of ``hclk``, as AHB requires,
because the slave samples it at each edge as a synchronous input. The slave
then accepts a transfer in the first cycle after the release. The hclk side
of the bridge leaves reset through its synchronizer on the second edge after
the release, in time for that transfer. A transfer on the bus at the first
``hclk`` edge of a reset is dropped without a response, as the master is then
in reset too. While ``hresetn`` is low, ``hreadyout`` is high and ``hresp``
is OKAY from the first edge of the reset on.

Integration notes
=================

Clocks
------

``core_clk`` must run while ``core_rst_n`` or ``hresetn`` is low, and
``hclk`` while ``hresetn`` is low and for 3 edges after it rises, because the
registers take their reset on clock edges and the bridge must see every
reset of the other side. The ``hclk`` period must be 2.5 ns or more, and
over 5 ns ``core_rst_n`` takes a longer minimum (see Reset at the ports).
``hclk`` has no other required relation to ``core_clk``. You may stop
``hclk`` whenever no transfer to the block is in its data phase and 3 edges
have passed since ``hresetn`` rose, also through a core reset. ``tap_clk`` is a generated clock on the output port, and the
tap port's budgets are measured against it at the pin, so the chip's
constraints for the equalizer should time its tap registers from the same
clock.

Resets
------

Hold each reset low for at least its minimum length (see Reset at the
ports). Either may be asserted at any time, alone or with the other, and both are released through synchronizers inside the block. Release
``hresetn`` just after a rising edge of ``hclk``, as AHB requires, so that
the block's synchronizer and the bus master leave reset on the same edges.

Scan
----

Connect ``scan_in[15:0]`` and ``scan_out[15:0]`` to chains shifted on
``core_clk``, and ``scan_in[16]`` and ``scan_out[16]`` to a chain shifted on
``hclk``. Shift runs at 100 MHz. During scan test set ``test_mode`` to 1 and
hold ``core_rst_n`` and ``hresetn`` high. ``tap_clk`` then follows
``core_clk``. In functional operation tie ``test_mode`` and ``scan_en`` to 0.
