==========================
Bauchite-BPP specification
==========================

Bauchite-BPP is the burst preamble processor of a coherent PON upstream line
terminal. The line-terminal chip has eight upstream ports, and each has its
own copy of the block. For every upstream burst the block takes the preamble
from the front end, transforms it, finds the burst timing, estimates the 2x2
polarization channel of every frequency bin, and sends the inverted channel,
rotated by a dispersion phasor, to the payload equalizer as taps. A host loads
the reference tables and reads status over an AHB-Lite slave.

The block is one flat level, ``bpp``, in ASAP7 at 1.35 GHz at the slow corner
(SS, 0.63 V, 100 C), with 27 SRAM macros. Its ports, registers and table
formats are given in the Bauchite-BPP interface guide. This document gives the
function, the arithmetic, the schedule and the physical plan. You need both to
write a model of the block.

Sizing
======

The sizing parameter ``BIN_LANES`` (B) in ``bpp_pkg`` sets the number of
frequency bins that the correlator and the inverter handle per cycle. The
requirement allows B = 1 or 2. The block is built and signed off with B = 1.

The first synthesis at B = 2 (740.7 ps, synthesis's own area estimate, runs/)
gave 138,991 cells, 31,516 registers and 34,622 um² of cells and macros. That
is far above the planned size of about 80,000 placed cells and above the
roughly 110,000 synthesized cells that the sign-off machine holds in one flat
level. The units scale with B as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Synthesized cells
     - B = 2
     - B = 1
   * - Engine
     - about 43,000
     - about 43,000
   * - Correlator (area-only synthesis of the unit)
     - about 19,600
     - about 11,300
   * - Inverter lanes
     - about 51,000
     - about 25,500 (one lane)
   * - Whole block
     - 138,991
     - about 105,000 (estimate)

The B = 1 total is the first synthesis less the correlator's saving and one
inverter lane. The engine does not shrink, because a single-path 512-point
engine needs the same delay lines and the same seven twiddle multipliers as
the two-path one. It therefore keeps its two paths at both values of B.

B = 1 is the value nearest the planned size and within the machine's limit.
The planned size is corrected to the B = 1 figure, and no function is added or
removed. The first cell count at B = 1, with the one-lane inverter, is
recorded in runs/, and the floorplan is sized from it.

Units
=====

The units are listed in data-flow order, which is also their west-to-east
order in the floorplan. Each is one module, ``bpp_<unit>``.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Unit
     - Clock
     - Function
   * - ``capture``
     - core
     - Pin registers for the sample bus and strobe, bank claim and beat count
   * - ``sample_store``
     - core
     - Two banks of four single-port macros, one preamble per bank
   * - ``fft``
     - core
     - Shared streaming 512-point FFT and IFFT, two bins per cycle
   * - ``spectra_store``
     - core
     - X and Y spectra of the current block pair, and the diagonal sums
   * - ``correlator``
     - core, half
     - Reference products and accumulation of the channel estimate, B bins
       per cycle
   * - ``estimate_store``
     - core write, half read
     - Per-bin 2x2 channel estimate
   * - ``peak``
     - core
     - Magnitude and running maximum of the IFFT output, timing result
   * - ``inverter``
     - half
     - B lanes of 2x2 inversion times the dispersion phasor, one bin per lane
       and half cycle
   * - ``tap_buffer``
     - half
     - 256 tap words of one burst
   * - ``tap_port``
     - quarter
     - Sends the tap words under ``tap_ready``
   * - ``ahb``, ``bridge``
     - hclk, core
     - AHB-Lite slave and its crossing into the core domain
   * - ``control``
     - core
     - Burst schedule, interlocks, registers, table loader and counters
   * - ``clocks``, ``resets``
     - core, hclk
     - Phase counter and clock gates, reset synchronizers

Every macro, clock gate and synchronizer is instantiated through one of four
wrappers: ``bpp_sram_sp_256x64``, ``bpp_sram_tp_128x64``, ``bpp_clock_gate``
and ``bpp_sync``. No other RTL file names a cell or a macro.

Operation
=========

Capture
-------

A burst starts on a rise of ``burst_window`` that capture has seen itself.
The strobe's previous-value register resets to 1 and is held at 1 while
CTRL.enable is 0, so a window that is already high at reset release or at
enable is never taken. Clearing CTRL.enable stops capture from taking new
bursts. A bank that is already filling goes on filling.

On a rise, capture claims a free sample bank (bank 0 if both are free) and
records ``rx_burst_id`` from the same cycle. While the bank is filling,
every cycle in which the registered ``burst_window`` and ``rx_valid`` are both
high is a beat, the rise cycle included. Beat n is written to address n of
the bank. After 256 beats the bank is full and holds 2,048 samples of each
polarization. Capture then ignores the bus until the window falls and rises
again.

A burst is dropped and counted in DROPS in two cases:

* No bank is free at the rise. The bank states do not change.
* The window falls before the 256th beat. The bank is free again for a rise
  in the next cycle.

The burst id travels with the burst to the timing port and the tap port, so
that the equalizer can pair taps with the right burst after a dropped one
(design review, case R2-2).

Forward transform
-----------------

A forward pass starts on a full bank (the older one if both are full) and a
free estimate store. The engine reads seven 512-sample blocks per
polarization with 50% overlap and transforms them in the order X0 Y0 X1 Y1
... X6 Y6. Block j covers samples 256j to 256j+511. Each block enters the
engine in 256 consecutive cycles, two samples per cycle. At B = 2 the blocks
follow each other without a gap. At B = 1 the sample store paces each block
pair Xj, Yj to 768 cycles: 256 for Xj, 256 for Yj and 256 idle, because the
correlator then takes 512 cycles per Y block (see Spectra store). The
engine's delay lines are clocked while any block is in flight, not while
input is valid, so the last block of a pass is pushed out with bubbles. The
bank is freed once block Y6 has been read.

Spectrum Xj is written to the X store while block Xj leaves the engine, and Yj
to the Y store while block Yj leaves it.

Correlation and channel estimate
--------------------------------

While Yj is being stored, the correlator reads Xj and Yj of the same bin pair
a few cycles behind the Y write, reads the preamble table, and adds the four
reference products of every bin into the estimate store. Block j = 3 is not
accumulated, so six blocks contribute.

At B = 2 the correlator takes both bins of a pair in one cycle and keeps pace
with the write. At B = 1 one bin datapath takes bin A and then bin B of each
pair, so a Y block takes 512 cycles. The X, Y and preamble words and the
estimate pair are still read once per pair, and the whole 320-bit estimate
word of the pair is written after bin B, so the estimate store needs no write
mask.

The preamble of every burst must follow this rule, which the upstream
transmitters keep:

* On X, the preamble repeats every 512 samples.
* On Y, it repeats every 512 samples, with its sign inverted for samples
  1,024 to 2,047.

With that rule the cross terms between the polarizations cancel over the six
accumulated blocks, and the estimate of bin k is proportional to
H(k) diag(\|Px(k)\|², \|Py(k)\|²), where H is the channel. Block 3 straddles
the sign change, which is why it is left out. A single preamble pair used
for every block would make each estimate singular (design review, case R2-1).

During the last accumulated block (j = 6) the correlator also forms the
diagonal sum of every bin and writes it into the X store at the pair it has
just read. When the last diagonal sum is written, the estimate store is full.

Timing
------

The inverse pass starts when the last diagonal sum is written and the timing
hand-off register is free. The engine reads the diagonal sums from the X store
in natural bin order and runs one inverse block. The peak search takes the
magnitude of every output sample and keeps the running maximum, whose
compare-and-select loop closes in one core cycle. At the end it pulses
``timing_valid``, counts the burst in BURSTS, and loads the timing hand-off
register with the offset and the burst id. The hand-off register stays full
until the tap port has sent word 255 of the same burst. The result is the
circular lag, in samples, at which the received preamble best matches the
reference.

Inversion and taps
------------------

An inverter pass starts when the estimate store is full and the tap buffer is
free, and it latches TAP_GAIN at its start. A pass keeps that value to its end,
whatever is written to TAP_GAIN meanwhile. B lanes each take one bin per half
cycle, form the 2x2 inverse of the estimate (determinant, reciprocal and
adjugate), multiply it by the bin's dispersion phasor, and write four 24-bit
complex taps. From the estimate read to the tap write takes at most 18 half
cycles. The estimate store becomes free once every address has been read. The
tap buffer becomes full once word 255 is written.

The tap port starts when the tap buffer and the timing hand-off register are
both full. It sends the 256 words in order, with the burst's offset and id
constant over all of them, and then frees both. The timing result of a burst
therefore always leaves before its first tap word.

Interlocks
----------

Every resource that is reused from one burst to the next has an explicit
state. Its first writer claims it and its last reader frees it, and no safety
rests on a cycle count.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Resource
     - States
     - Transitions
   * - Sample bank (each)
     - free, filling, full
     - Capture claims a free bank at a rise and fills it. A short burst returns
       it to free. The forward pass frees it after reading block Y6.
   * - Estimate store
     - free, accumulating, full
     - The forward pass takes a free store. The last accumulation makes it
       full. The inverter frees it after reading every address.
   * - Tap buffer
     - free, full
     - The inverter writes a free buffer and makes it full with word 255. The
       tap port frees it after word 255 is taken.
   * - Timing hand-off
     - free, full
     - The peak search fills it. The tap port frees it after word 255 is
       taken. The inverse pass waits while it is full.

A back-pressured tap port therefore stalls the inverter, then the forward
passes, and finally capture, which drops and counts the bursts that find no
free bank.

The block is idle when no bank is filling or full, the estimate store, tap
buffer and hand-off register are free, and the engine, correlator, inverter
and tap port have nothing in their pipelines. STATUS.idle reports this. Table
accesses are accepted only while CTRL.enable is 0 and the block is idle. A
finished estimate that still waits for the inverter keeps the block busy
(design review, case R2-5).

Arithmetic
==========

This section defines every value that leaves the block, bit for bit. The bit
layouts of the samples, table entries and taps are those of the interface
guide.

Notation
--------

All values are two's complement integers, and a complex value is a pair
(re, im). Products and sums are exact unless a step narrows them.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Notation
     - Meaning
   * - ``x >> n``
     - Arithmetic shift right (floor division by 2^n)
   * - ``x >>r n``
     - Round half up, then shift: ``(x + 2^(n-1)) >> n`` for n >= 1, and x
       for n = 0
   * - ``sat_w(x)``
     - Clamp to [-2^(w-1), 2^(w-1) - 1]
   * - ``usat_w(x)``
     - Clamp to [0, 2^w - 1]
   * - ``wrap16(x)``
     - Reduce modulo 2^16 into [-2^15, 2^15 - 1]
   * - ``conj(a)``
     - (a.re, -a.im)
   * - ``cmul14(a, w)``
     - ((a.re w.re - a.im w.im) >>r 14, (a.re w.im + a.im w.re) >>r 14)
   * - ``bitrev8(p)``, ``bitrev9(k)``
     - p or k with its 8 or 9 bits in reverse order

Operations on a complex value apply to each component.

Transform
---------

Sample n (0 to 2,047) of polarization X or Y, with 8-bit components I and Q,
enters the engine as ``x(n) = (128 I, 128 Q)``. Forward block j of a
polarization is ``a[i] = x(256j + i)`` for i = 0 to 511. The engine computes
a 512-point radix-2 decimation-in-frequency transform in nine stages, with
the butterflies of each stage working on the values of the stage before::

    for s = 0 to 8:
        h = 256 >> s
        for every i with (i mod 2h) < h:
            m = i mod 2h
            u = a[i] + a[i+h]
            v = a[i] - a[i+h]
            a[i]   = u >>r 1
            a[i+h] = wrap16(cmul14(v >>r 1, W(m, h)))

    W(m, h) = (round(16384 cos(pi m / h)), round(-16384 sin(pi m / h)))

    F(k) = a[bitrev9(k)]        for k = 0 to 511

The twiddle rounding is to the nearest integer, and no twiddle value falls
exactly halfway. The result is the DFT scaled by 1/512. For m = 0 the
multiplication returns its input b unchanged, and for m = h/2 it returns
(b.im, -b.re), so the hardware may special-case both. Inputs of magnitude up
to 16384 sqrt(2) never reach the 16-bit limit, but the hardware wraps the
multiplier output to 16 bits, and a model should do the same.

The inverse transform of a 512-value input b is
``wrap16(conj(F'))``, where F' is the forward transform above applied to
``conj(b)``. Both negations of the imaginary part are taken modulo 2^16.

Channel estimate
----------------

Xj(k) and Yj(k) are the forward transforms of block j of X and of Y. Px(k)
and Py(k) are the preamble table's entries for bin k (signed 8-bit). For the
accumulated blocks j in {0, 1, 2, 4, 5, 6}::

    s_j(k)   = (-1)^(j k)                   overlap shift of block j
    sigma_j  = +1 for j < 3, -1 for j > 3   sign of the Y preamble

    Rx = s_j(k) Px(k)
    Ry = s_j(k) sigma_j Py(k)

    c_xx = (Xj(k) conj(Rx)) >>r 4
    c_xy = (Xj(k) conj(Ry)) >>r 4
    c_yx = (Yj(k) conj(Rx)) >>r 4
    c_yy = (Yj(k) conj(Ry)) >>r 4

    E_e(k) = sat20(E_e(k) + c_e)            for each entry e in xx, xy, yx, yy

Every E starts at 0 for block 0 of a burst, and blocks are added in the order
0, 1, 2, 4, 5, 6. The products are exact (the negation of -128 gives 128) and
fit 21 bits after the shift.

After block 6 the diagonal sum of each bin is::

    D(k)  = E_xx(k) + E_yy(k)               exact, 21 bits
    Dq(k) = sat15(D(k) >>r 4)

Timing result
-------------

The inverse transform of Dq gives d(t) for t = 0 to 511. Then::

    mag(t)        = d(t).re^2 + d(t).im^2           exact, below 2^31
    timing_offset = the smallest t with the largest mag(t)
    timing_metric = usat16(mag(timing_offset) >> 8)

Ties go to the smallest t, whatever order the samples leave the engine in.

Inversion
---------

For each bin k, with the final estimate E and the gain G (0 to 31) that the
pass latched from TAP_GAIN::

    det = E_xx E_yy - E_xy E_yx                     exact, 42 bits
    r   = the smallest r >= 0 with both components of (det >> r)
          in [-2^15, 2^15 - 1]
    dn  = det >> r
    q   = dn.re^2 + dn.im^2                         at most 2^31
    u   = 0 if q = 0, else min(floor(2^45 / q), 2^17 - 1)
    w1  = sat18((conj(dn) u) >>r 15)
    w2  = sat18(cmul14(phi(k), w1))

    adj = (E_yy, -E_xy, -E_yx, E_xx)                for taps xx, xy, yx, yy
    T_e = sat12((adj_e w2) >>r (31 + r - G))        for each tap e

phi(k) is the phasor table's entry for bin k, with 16384 standing for 1.0.
The products ``adj_e w2`` are exact complex products, and the negations in
adj are exact. The shift 31 + r - G is never negative. A singular estimate
(det = 0) gives u = 0 and all taps 0.

For a well-conditioned bin, with |det| at least 2^14 and every tap within
12 bits, the taps approximate ``T(k) = 2^(G-1) (phi(k) / 16384) E(k)^-1``.
The equalizer applies them as ``(x_out, y_out) = T (x_in, y_in)``, with taps
xx and xy in the first row and yx and yy in the second.

Schedule and throughput
=======================

At B = 1 the block must accept a preamble of 2,048 samples per polarization
every 12,800 core cycles, and at B = 2 every 6,400. The forward blocks, the
correlator's flush and the inverter's reads of the estimate store follow one
another and set the interval between forward passes. Capture, the inverse
pass, the inverter's writes and the tap port run beside them.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Step of one burst, core cycles
     - B = 1
     - B = 2
     - Note
   * - Forward blocks into the engine, with the sample store's read pipeline
       (six pairs of 768 and one of 512 at B = 1, 14 x 256 at B = 2)
     - 5,129
     - 3,593
     - in series
   * - Flush of block Y6 through the engine and the correlator, to the last
       estimate write
     - 535
     - 279
     - in series
   * - Inverter reads of the whole estimate, which free the store
     - about 1,040
     - 542
     - in series
   * - Interval between forward passes
     - 6,718 (test=throughput)
     - 4,414
     - limit 12,800 or 6,400
   * - Inverse block and peak search, from the last estimate write to the
       timing result
     - 539
     - 539
     - in parallel
   * - Inverter pass, 512 or 256 half cycles of reads plus the lane latency
     - about 1,060
     - 548
     - in parallel
   * - Capture, 256 beats into the other bank
     - 256
     - 256
     - in parallel
   * - Tap port, 256 words at the quarter rate with ``tap_ready`` high
     - 1,024
     - 1,024
     - in parallel

Figures without "about" were measured from the start of a forward pass in the
simulation of test=workload, at each lane count. A forward pass starts 2 core
cycles after the core edge that samples the burst's 256th beat, once the
engine and the estimate store are free (run probe-1). The figures marked "about"
are estimates for the one-lane inverter, whose estimate reads take about
1,024 core cycles.

The next forward pass needs both the engine and a free estimate store. The
engine is free once the inverse block has been fed, 265 cycles after the last
estimate write (5,929 cycles into the pass at B = 1, 4,137 at B = 2). The
estimate store is free only after the inverter's reads, so the store sets the
interval. That leaves a margin of about 6,100 cycles (48%) at B = 1 and about
2,000 cycles (31%) at B = 2.

The tap buffer holds one burst. Each burst holds it for the inverter's
writes (1,060 core cycles at B = 1 and 548 at B = 2, run probe-1), then
until the equalizer has taken its 256 words, and up to 7 core cycles more
while the tap port and the inverter hand it over. A preamble every
12,800 / B core cycles is therefore taken without a drop as long as the
equalizer takes a burst's 256 words, from the first word offered to the
last taken, within 11,730 core cycles at B = 1 and 5,840 at B = 2, about 45
and 22 core cycles a word. The bound is derived from the schedule and was
not simulated at that rate.

The sustained-workload run (test=workload) sends one preamble every
12,800 / B core cycles. The ``preamble_cycles`` figure that it prints is
therefore the input interval (12,800 at B = 1), and the run shows that the
goal ``preamble_cycles`` x ``bin_lanes`` <= 12,800 is met at that rate with no
burst dropped. The block's measured capacity is the interval between forward
passes in the table above.

Memories
========

The block has 27 macros: 13 single-port ``fakeram_256x64`` (702.2 um²) and 14
two-port ``fakeregfile_128x64`` (280.9 um²). The single-port macros have no
write mask, so every write to them is a whole word.

.. list-table::
   :header-rows: 1
   :widths: 18 8 22 14 38

   * - Store
     - Macros
     - Type
     - Clock
     - Organization
   * - Sample store
     - 8
     - fakeram_256x64
     - core
     - Two banks of four. One word of a bank is one beat.
   * - Spectra store
     - 4
     - fakeregfile_128x64
     - core
     - X and Y, two macros each, 256 bin pairs of 16-bit I and Q
   * - Preamble table
     - 1
     - fakeram_256x64
     - core
     - 256 words of two 32-bit entries
   * - Estimate store
     - 10
     - fakeregfile_128x64
     - core write, half read
     - Two sets of five, 512 bins of four 40-bit entries
   * - Phasor table
     - 1
     - fakeram_256x64
     - half
     - 256 words of two 32-bit entries
   * - Tap buffer
     - 3
     - fakeram_256x64
     - half
     - 256 tap words of 192 bits

Sample store
------------

Bank b consists of four macros. Macro 0 holds rx_data bits [63:0] (X samples
0 to 3 of the beat), macro 1 bits [127:64] (X 4 to 7), macro 2 bits
[191:128] (Y 0 to 3) and macro 3 bits [255:192] (Y 4 to 7). Sample n of a
polarization is in word n/8, slot n mod 8. One register stage sits between the
pin registers and each bank, because the 256-bit bus fans out to eight macros
in two rows.

Spectra store
-------------

The engine emits bin pair p (0 to 255) in one cycle, with bin bitrev8(p) on
path A and bin bitrev8(p) + 256 on path B. Pair p is stored in macro p[0] of
its store at address p[7:1]. A word holds A.re in [15:0], A.im in [31:16],
B.re in [47:32] and B.im in [63:48]. The diagonal sums Dq use the same layout
in the X store. For the inverse block, cycle n (0 to 255) reads pair
bitrev8(n), which holds Dq(n) and Dq(n + 256), the two inputs of that cycle.

The engine writes X(j+1), one pair per cycle, while the correlator may still
read Xj. At B = 2, X(j+1) starts 256 cycles after Yj, and the correlator reads
each pair a few cycles after its Y write, long before X(j+1) overwrites it.

At B = 1, X(j+1) starts 512 cycles after Yj, and the correlator reads one
pair every two cycles. It stays ahead of the X(j+1) write of every pair if it
has reached pair 128 when X(j+1) starts, and the 768-cycle pacing of the
sample store puts it at pair 254 or 255 then. An assertion in the correlator
checks the bound of 128 at the start of every X block. The correlator has
drained 526 cycles after Yj began, 242 cycles before Y(j+1) starts.

Estimate store
--------------

Bin pair p goes to set ``p[0] xor p[7]`` at address p[7:1], and each set has
its own read address. A set word is 320 bits: bin bitrev8(p) in [159:0] and
bin bitrev8(p) + 256 in [319:160]. Within a bin, entries xx, xy, yx and yy
are at [40e +: 40] for e = 0 to 3, each with re in [19:0] and im in [39:20].
Macro m of a set holds bits [64m +: 64].

The correlator writes whole 320-bit words, one pair per core cycle at B = 2
and one pair every two cycles at B = 1. Pairs p and p + 1 (p even) lie in
different sets at the same address. At B = 2 its accumulation read takes both
on one half edge, and at B = 1 it reads each pair once.

The inverter's step m (0 to 127) reads pair bitrev8(2m), with bins 2m and
2m + 256, and pair bitrev8(2m) + 128, with bins 2m + 1 and 2m + 257. These two
pairs differ in p[7] and agree in p[0], so they lie in different sets, at
different addresses. The plain mapping p mod 2 would put them in one set and
halve the inverter's rate (design review, case R2-6). At B = 2 the two lanes
read both sets on every half cycle, once for the determinant and once for the
adjugate of each step, and reading the whole estimate takes about 270 half
cycles. At B = 1 the one lane reads both sets once per four half cycles, so
reading the whole estimate takes 512 half cycles, about 1,024 core cycles.

Tap buffer
----------

Macro i holds bits [64i +: 64] of a tap word. At B = 2 inverter step m
writes tap word m (bins 2m and 2m + 1) in one half cycle and word m + 128
(bins 2m + 256 and 2m + 257) in the next, reading phasor word m and then word
m + 128. At B = 1 the one lane takes bins 2m, 2m + 1, 2m + 256 and 2m + 257 in
four half cycles. It holds each even bin in a register, so that tap words m
and m + 128 are still written whole.

The tap port reads each word of the buffer once per pass. Its read enable
``tb_re`` is high for the one quarter cycle after each quarter edge at which
the port's output register loads a word (the bus took a word, or the register
was empty) while words remain. The buffer takes the read only at the half
edge in the middle of that quarter cycle, where the phase goes from 1 to 2 and
``tb_raddr`` has been stable for two core cycles, and not at the half edge
that is also the next quarter edge. The macros hold their read data until
their next access, and no other access reaches them while the port owns the
buffer, so the word waits on ``tb_rdata`` for as long as ``tap_ready`` stalls
the bus. Release 1.0 read every word at both half edges of its quarter cycle
and again in every stalled quarter cycle (design review, RV1-R7).

Clocks and crossings
====================

.. list-table::
   :header-rows: 1
   :widths: 14 20 18 48

   * - Clock
     - Source
     - Period
     - Relation
   * - core
     - ``core_clk`` (chip PLL)
     - 740.7 ps
     - Reference
   * - half
     - Gate on core
     - 1,481.5 ps
     - Synchronous, rising edges aligned, high for half a core period
   * - quarter
     - Gate on core
     - 2,963.0 ps
     - Synchronous, rising edges aligned, high for half a core period
   * - ``tap_clk``
     - Own gate on core
     - 2,963.0 ps
     - Copy of quarter, forwarded to the equalizer, stopped in reset
   * - hclk
     - ``hclk`` (fabric)
     - 4.0 ns
     - Asynchronous to the others

A 2-bit phase counter in the core domain counts 0, 1, 2, 3, 0. A core edge at
which the phase becomes even is a half edge, and one at which it becomes 0 is
a quarter edge. The gate enables are:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Gate
     - Enable
   * - half
     - phase[0]
   * - quarter
     - phase = 3
   * - ``tap_clk``
     - phase = 3 and ``tap_run``

``tap_run`` is a core register on the free core clock, without asynchronous
clear or set, that takes ``reset_block_n`` at every core edge. Every input of
the three enables is therefore a register on the core clock, so an enable
changes only just after a core edge and the gate's setup check times it.
Release 1.0 formed the ``tap_clk`` term from ``reset_block_n`` itself, which
``core_rst_n`` clears asynchronously, so that enable could change inside the
gate latch's setup window and cut a runt pulse (design review, RV1-R5).

The gates are integrated clock gates, and ``test_mode`` is their test enable.
While the phase counter is held in reset (phase = 0) all three are closed. The
divided clocks are generated clocks on the gate outputs, with the core clock
as master. ``tap_clk`` is a generated clock on its output port, and the tap
port is timed against it there, because the equalizer has only the core clock
and could not otherwise tell which core edge carries a word (design review,
DR-03).

Crossings among core, half and quarter are timed as synchronous logic with
single-cycle paths, as for the 2:1 bus bridge with aligned rising edges in
"A Comparison of Three Verification Techniques: Directed Testing,
Pseudo-Random Testing and Property Checking", section 2.1. No multicycle path
is planned. Any that is added needs a phase enable in the RTL and an assertion
in the testbench. The core signals ``half_next`` (phase[0]), ``quarter_next``
(phase = 3), ``half_now`` (not phase[0]) and ``quarter_now`` (phase = 0)
carry these rules:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Direction
     - Rule
   * - Core to half
     - An event is a core register asserted for exactly one core cycle with
       ``half_next`` high, so exactly one half edge sees it. Levels are held
       stable over the half edge.
   * - Half to core
     - A half register holds for two core cycles. The core acts on it only
       in a cycle with ``half_now`` high, so it counts once.
   * - Core to quarter
     - As for half, with ``quarter_next``
   * - Quarter to core
     - As for half, with ``quarter_now``

The crossing registers are:

* the estimate store's read data into the correlator (half to core),
* the estimate store's write against its read (core against half),
* the phasor table write by the table loader (core to half),
* the tap buffer's read by the tap port (half to quarter),
* the timing hand-off register into ``tap_timing`` and ``tap_burst_id``
  (core to quarter),
* the control events ``inv_start`` (core to half), ``inv_est_done`` and
  ``inv_done`` (half to core) and ``tap_sent`` (quarter to core).

hclk meets the core domain only in the bridge. Two toggles, each through a
4-stage synchronizer, carry request and acknowledge, and the address, data and
response are held stable while a toggle crosses. Each side also sees the
other's reset through a 2-stage synchronizer. Because the indication is
shorter than the toggle, a side always learns of the other's reset before it
sees the toggle that the reset causes (design review, case R2-4).

Clock gating
------------

Each unit takes its clock through a gate of its own, ``u_unit_gate``, an
integrated clock gate that opens while the unit has work and closes while it
is idle between bursts. The gate samples its enable, ``unit_clock_enable``,
while its clock is low, so the enable for an edge is formed in the cycle
before it, from registers on the free clock and from ports. Every gate also
opens in reset, so that the synchronous resets take effect. A register that
is read only together with its valid loads only with it, so that the gate
need not open for it otherwise (the sample and burst id registers of capture,
the read address of the estimate store, the phasor table address and phasor
register of the inverter, and the pair counter of the peak search).

.. list-table::
   :header-rows: 1
   :widths: 17 9 46 28

   * - Unit
     - Clock
     - Gate opens for
     - Gate closed
   * - ``capture``
     - core
     - ``burst_window``, a window rise, a filling bank, a bank taken or
       released
     - between windows, no bank filling
   * - ``sample_store``
     - core
     - ``pass_start``, a forward pass and its sample stream, a bank write and
       the edge after it
     - no pass and no write
   * - ``fft``
     - core
     - an input beat, a block in flight (the enable of the delay-line gate)
     - no block in flight
   * - ``spectra_store``
     - core
     - engine output, a diagonal write, a spectra read, one edge after a
       request and two after a read
     - no access
   * - ``correlator``
     - core
     - a Y block, its pending and running read run until the pipeline has
       drained, the inverse input, a preamble table access and the two edges
       after it
     - no run, no inverse block, no table access
   * - ``estimate_store``, write
     - core
     - a correlator write and the edge after it
     - no write
   * - ``estimate_store``, read (``u_unit_gate_half``)
     - half
     - a read by the owner of the store, correlator or inverter, and the edge
       after it
     - no read
   * - ``peak``
     - core
     - an inverse beat until the pipeline has drained, the result, the
       release of the hand-off register
     - no inverse block, hand-off unchanged
   * - ``control``
     - core
     - a pass start, a sequencer state other than idle, ``diag_done``,
       ``peak_done``, the engine feed and the edge after it, an inverter
       start
     - block idle, no event
   * - ``inverter``
     - half
     - ``inv_start``, a pass and the 16 half edges after it, in which the
       lanes settle, a phasor table access and the edge after it
     - no pass and no table access
   * - ``tap_buffer``
     - half
     - the macros' chip enable, a write by the inverter or a read by the tap
       port
     - no access
   * - ``tap_port``
     - quarter
     - tap buffer and hand-off register both full, a port state other than
       idle
     - port idle, not both full
   * - ``ahb``
     - hclk
     - an address phase, a transfer until its response, an ERROR response
     - between transfers
   * - ``bridge``, core side
     - core
     - a request waiting at the synchronizer, a request being served
     - no request

Below the unit gates, synthesis infers a gate for every register bank of at
least 4 bits that is written with an enable (``if (load) q <= d``). The
width follows from the cells. A gate (``ICGx1``, 0.262 um2) replaces one hold
multiplexer per bit (an ``AO22x1``, 0.131 um2), so it pays for its area from
2 bits on. Twice that covers its place in the clock tree and the delay cell
that its enable may need for hold. In clock power a gate breaks even sooner,
because a bank that is written rarely then stops taking every edge.

Each macro takes its clock from the gate of the registers that drive its
inputs, so it sits at their depth in the tree. The estimate store's read clock
serves the correlator and the inverter, so it has a gate of its own that opens
for a read of either. The tap buffer has no registers, but its macros are
written by the inverter and read by the tap port, so they get a gate that opens
with their chip enable.

These registers stay on the free clocks:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Registers
     - Reason
   * - Synchronizers of the bridge and of the resets
     - They must sample every edge.
   * - Phase counter and the quarter-edge counter
     - They make the divided clocks and release the resets.
   * - Register file, table loader and counters (``bpp_control_registers``)
     - They are written with enables, so synthesis gates their banks.
   * - Pin registers ``rx_valid_q`` and ``burst_window_q``, and the window's
       previous value
     - They take the ports in every cycle.
   * - The registers that form the enables: the run, pass and sequencer
       states, stage valids, drain counters and the flags that hold a gate
       open for an edge after a request, from 2 to 34 in a unit
     - A gate must not hold the registers that open it.
   * - The bridge's hclk side: ``pending``, ``req_toggle``, ``acc_done``,
       ``acc_error`` and ``last_ack``
     - Five registers, of which a gate would take two.

A synthesis of this RTL has 28,361 registers. Of these, 27,944 (98.5%) sit
behind a unit gate, 19,031 of them also behind the engine's delay-line gate,
301 sit behind gates that synthesis infers alone, and 116 take a free clock.

The unit gates, the engine's delay-line gate and the gates that synthesis
infers take ``scan_en`` as their test enable, so they are forced open in shift
only. In capture each follows its functional enable, and a stuck-at fault on
an enable changes which registers capture (design review, RV1-R3). The
divider gates and the ``tap_clk`` gate take ``test_mode`` (see Test).

Resets
======

``core_rst_n`` resets the core, half and quarter domains. ``hresetn`` resets
the AHB side alone. Both assert asynchronously and are released through
synchronizers. Every other register that needs a reset takes it
synchronously, because the ASAP7 scan flops have no asynchronous one.

Core reset
----------

``core_rst_n`` clears a 2-flop synchronizer whose output, ``reset_phase_n``,
resets the phase counter. It also clears ``reset_block_n``, which resets all
core, half and quarter logic synchronously and closes the ``tap_clk`` gate at
once. After ``core_rst_n`` rises, the synchronizer releases the phase counter
on the second core edge, and the divided clocks start. They run at their own
rates while the rest of the block is still held, so the half and quarter
registers get clock edges to take their reset on. A counter of quarter edges
then releases ``reset_block_n`` on the tenth quarter edge, 42 core edges after
``core_rst_n`` rises, so the block leaves reset on a core edge that is also a
half and a quarter edge. Meanwhile the half registers see 20 edges and the
quarter registers 10 edges of reset.

A core reset alone does the following:

* Every burst in flight is lost, with no timing result or taps. CTRL,
  TAP_GAIN, the counters and all states return to their reset values.
* The table macros are not cleared. Their contents are kept, except a table
  word whose write was under way when the reset asserted.
* The AHB side sees the reset within four hclk edges and from then on answers
  every access that needs the core with ERROR, until it sees the release. The
  interface guide gives the outcome of an access under way. With ``hclk``
  stopped it sees the reset only when ``hclk`` restarts, and misses one that
  has ended by then. Accesses after the restart are answered correctly in
  either case, because the acknowledge toggle keeps its value.
* ``tap_clk`` stops within two core edges and restarts only after quarter
  edges have cleared ``tap_valid``, as the next paragraphs give. It never
  shows the core rate while the phase counter is held (design review, case
  R2-3).

``tap_clk`` on reset entry: let edge k be the first core edge after
``core_rst_n`` falls. A pulse at edge k is whole, because its enable comes
from registers that changed at edge k - 1. If edge k samples the reset,
``tap_run`` and the phase counter clear there and the gate stays closed from
edge k + 1 on. If the fall comes too close to edge k for their setup, those
registers may take their functional values once more, and a pulse at edge
k + 1 is possible, again whole. Edges k and k + 1 cannot both be quarter
edges, so ``tap_clk`` gives at most one pulse after ``core_rst_n`` falls, on
one of the first two core edges, and none from edge k + 2 on. That pulse is a
quarter edge for the tap port as well. The port's registers take their
synchronous reset on it, and the equalizer may take the word that was on the
bus before the fall. A reset in mid-drain leaves the equalizer with an
incomplete burst in either release. Release 1.0 closed the gate at once, from
the asynchronous ``reset_block_n``.

At power-up, and when ``test_mode`` falls after a scan load, the phase
counter and ``tap_run`` hold no defined value until the first core edge with
``core_rst_n`` low. ``tap_clk`` can then give one pulse, with undefined tap
bus contents, on that first edge, and none after it. The equalizer's tap
receivers must therefore be held in reset until the block's reset is
released.

``tap_clk`` on reset exit: ``reset_block_n`` rises on a quarter edge, 42 core
edges after ``core_rst_n`` rises, and ``tap_run`` one core edge later. The
first ``tap_clk`` pulse is on the next quarter edge, core edge 46, as in
release 1.0. If the rise of ``core_rst_n`` meets the first core edge inside
the synchronizer's setup window, every edge of the sequence comes one core
edge later (47). The tap port's quarter registers have taken ten quarter
edges of reset before the equalizer sees an edge.

A flop that samples the reset inside its setup window can go metastable.
The gate latch takes the enable while the core clock is low, so a metastable
``tap_run`` or phase bit has about one core period, less the enable logic and
the latch setup, to resolve before it could cut a pulse. The phase counter has
sampled the asynchronous ``reset_phase_n`` in the same way since release 1.0.

Bridge and AHB reset
--------------------

The hclk side of the bridge holds its request toggle, which ``hreset_n``
resets, and the address, data and write flag. The core side holds its
acknowledge toggle and the response. ``reset_block_n`` crosses to hclk as
``core_up``, and ``hreset_n`` crosses to the core as ``bus_up``, each through
a 2-stage synchronizer.

A core reset alone keeps the acknowledge toggle. ``hclk`` may be stopped
through a core reset, and the hclk side then never sees ``core_up`` fall, so
a cleared toggle would complete its next access on a stale response. The
toggle is cleared only at a core edge at which ``reset_block_n`` and
``bus_up`` are both low, when the hclk side is in reset as well. The request
toggle is still cleared by ``hreset_n`` alone, which is safe because
``core_clk`` must run while ``hresetn`` is low (interface guide, Clocks), so
the core side always sees ``bus_up`` fall first. ``hclk`` must also run for
3 edges after ``hresetn`` rises, as the interface guide's Clocks section says
(``hreset_n`` is released on the second). Stopped earlier, it leaves
``bus_up`` low at the core, where a core reset
would then clear the toggle unseen (design review, ECO2-R1). At power-up both resets are
low together, which gives the acknowledge toggle its first value. Any start
value works in the block, since the hclk side follows the toggle while no
request is out, but a four-state simulation shows it unknown until both
resets have overlapped.

* A request is seen when the synchronized request differs from the core
  side's last-seen value, and an acknowledge when the synchronized acknowledge
  differs from the hclk side's last-seen value.
* The hclk side copies the synchronized acknowledge into its last-seen value
  whenever no request is out. While ``core_up`` is low it ends a waiting or
  new core access with ERROR without toggling the request.
* The core side copies the synchronized request into its last-seen value
  while it is in reset, idle, or sees ``bus_up`` low, and acts on no request
  while ``bus_up`` is low.
* The core side acknowledges an access only if ``bus_up`` has stayed high
  since the request.
* The AHB slave samples ``hresetn`` at each edge as a synchronous input, so
  it takes a transfer in the first cycle after the release. It passes the
  transfer to the bridge on the next edge, when ``hreset_n`` has risen, so
  after a reset of the minimum length the first request toggles no earlier
  than the sixth hclk edge after the reset asserts.

An ``hresetn`` alone resets the AHB slave and the hclk side of the bridge and
leaves the registers, tables and bursts alone. An access under way when it
asserts may or may not take effect in the core.

Minimum lengths
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Input
     - Minimum low
     - Set by
   * - ``core_rst_n``
     - 4 core cycles, and 6 hclk cycles for an hclk period over 5 ns
     - A margin over the asynchronous clears of the reset synchronizer and the
       quarter-edge counter. ``reset_block_n`` then stays low for the pulse and
       42 core cycles (31 ns) after it. The bridge needs it low for 6 hclk
       periods, which those 42 cycles cover up to an hclk period of 5 ns
       (design review, ECO2-R2).
   * - ``hresetn``
     - 2 hclk cycles
     - A bus reset can leave one acknowledge in flight, which reaches the hclk
       side by the fifth hclk edge after the reset asserts. With 2 cycles the
       first new request cannot toggle before the sixth edge, so the stale
       acknowledge is absorbed first. With 1 cycle the bridge unit bench fails
       when its synchronizers resolve at random.

The figures are derived as follows. Times use 740.7 ps per core cycle and
4.0 ns per hclk cycle, and the rows hold for any hclk period from 2.5 ns up.
A synchronizer of depth d takes up to d + 1 edges of its clock, counting the
edge that may miss the change.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - What the reset must cover
     - Needs
     - Gets
   * - Core reset, any hclk period: the hclk side sees ``core_up`` fall
       within 3 hclk edges and keeps it low for 2 edges after
       ``reset_block_n`` rises. A request toggled before the fall reaches
       the core within 5 core edges, while it is still in reset, and a
       toggle cleared at the reset's start settles within 6 hclk edges,
       before ``core_up`` rises again
     - ``reset_block_n`` low for about 4 hclk periods and 5 core cycles,
       taken as 6 hclk periods (24 ns)
     - 46 core cycles (34 ns), and 6 hclk periods by the minimum above
   * - Half pipeline (inverter, 18 half cycles)
     - 18 half edges
     - 20 half edges
   * - Quarter registers (tap port) cleared before ``tap_clk`` opens
     - 1 quarter edge
     - 10 quarter edges
   * - Both resets: a core reset that asserts while ``bus_up`` is low
       clears the acknowledge toggle on its first core edge, and the change
       settles through 4 hclk stages while the hclk side sees ``core_up``
       low
     - 5 hclk edges and 1 core cycle, about 21 ns, 28 core cycles
     - ``reset_block_n`` low for 46 core cycles, 34 ns
   * - Both resets: a bus reset that asserts during a core reset clears the
       acknowledge toggle when the core side sees ``bus_up`` fall (3 core
       edges), and the change reaches the hclk side by the fifth hclk edge
     - first request on the sixth hclk edge or later
     - the sixth edge at the earliest
   * - Bus reset: the core side sees ``bus_up`` fall and copies the request
       toggle that the reset clears (one hclk edge), which settles through
       4 core stages
     - 4 ns + 6 core cycles, 8.4 ns
     - ``hreset_n`` low for at least 12 ns
   * - Bus reset: an access that the core finishes before it sees ``bus_up``
       fall (3 core edges) is still acknowledged, and that toggle reaches the
       hclk side by the fifth hclk edge
     - first request on the sixth hclk edge or later
     - the sixth edge at the earliest

``hreset_n`` stays low for at least one hclk period after ``hresetn`` rises, so
2 hclk cycles at the port keep it low for at least 12 ns. The rows that count
3 core edges within one hclk period need an hclk period of at least 2.3 ns,
and 2.5 ns is taken as the limit.

Test
====

The block has full scan with muxed scan flops. ``scan_en`` opens the unit
gates, the engine's delay-line gate and the gates that synthesis infers in
shift, and ``test_mode`` opens the divider gates and the ``tap_clk`` gate in
shift and capture. In shift, all core, half and quarter registers therefore
shift on ``core_clk`` and the AHB registers on ``hclk``. Shift runs at 100 MHz
on ``core_clk`` and ``hclk``. In the shift mode the divided clocks are not
defined, because their gates are forced on.

In capture (``scan_en`` low, ``test_mode`` high) the half and quarter clocks
pulse with every capture pulse, so the three domains capture on the same
pulse. Below them, each unit and inferred gate follows its functional
enable. A pattern must therefore model those enables, some of which read the
loaded phase counter (``half_next`` and ``quarter_next``), and the registers
behind a closed gate keep their loaded values. A stuck-at fault on an enable
is seen in the unloaded data, where release 1.0, whose gates all took
``test_mode``, could not see it (design review, RV1-R3).

The ``tap_clk`` gate follows the quarter gate, so that the equalizer's tap
receivers get a pulse on every capture pulse. A stuck-at fault on the branch
of ``tap_run``'s output into the gate's enable, on the enable's AND term or on
the gate's enable pin is therefore not detectable by scan. So is a stuck-at 0
on the tap buffer's read-phase term, which only withholds reads. A fault on
``tap_run``'s output itself breaks chain 0 and is found by the chain test.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Clock
     - Contents
   * - 0 to 15
     - ``core_clk``
     - Core, half and quarter registers, the phase counter included
   * - 16
     - ``hclk``
     - AHB slave and the hclk side of the bridge

No chain has more than 2,000 flops or mixes clocks, and no chain ends on the
first stage of a synchronizer. Chains 0, 2, 4, 6, 8, 10 and 12 hold 1,767
flops, each with one of the seven STATUS registers, and the other core
chains 1,766. The only unscanned flops are those of the reset
synchronizers and the quarter-edge counter, which need an asynchronous clear. The
flow stitches the chains, so ``scan_out`` is tied to 0 in the RTL.

The chains are first stitched by location after a first placement. Once the
clock tree is built, the flops of each chain are put in order leaf by leaf,
nearest first, with the first and last flop of each chain kept. Shift paths
then mostly join flops on one leaf, which need no hold cell (1,524 leaf
changes along the chains instead of 10,165, run route-10).

The flow reads one set of constraints in which ``test_mode`` and ``scan_en``
are left free and ``half`` and ``quarter`` are defined. Shift paths between
gated branches are then timed and get hold repair. Only the sign-off modes
apply the case analysis (design review, DR-09).

Floorplan
=========

Die
---

The outline is a 3:2 rectangle, longer west to east, sized for 66%
utilization, which counts standard cells, taps and macros over the core. The
figures below use the plan's 15,000 um² of cells (estimate), made before the
first synthesis. The floorplan script takes the cell area of the synthesized
netlist at B = 1 and derives the same figures from it, and runs/ records them.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Macros, 13 x 702.2 + 14 x 280.9 um²
     - 13,062 um²
   * - Core area, (15,000 + 13,062) / 0.66
     - 42,520 um² (estimate)
   * - Core, 3:2
     - 252.5 x 168.4 um (estimate)

On the synthesis of the clock-gated RTL the script gives a core of 257.526 x
170.370 um and a die of 261.846 x 174.690 um (45,742 um², runs route-12 to route-14).
The hold multiplexers of enabled banks left with the gates, so the die is
2% smaller than on the RTL before them.

Macro rows
----------

The macros stand in two rows, flush with the north and south core edges, and
are never turned on their side. Their pins are on one vertical side, on M4.
Mirrored pairs (MY beside R0) face their pins into a shared channel, and a
macro without a partner faces its own channel. The channels are routing only,
under a hard placement blockage.

The clock pin is the top pin of each macro's pin column. The north row is
therefore mirrored about the x axis (MX beside R180), so that its clock pins
face the middle band, where their leaf cells stand. Upright, the north clock
pins sat 42 um up a blocked channel and saw 82 to 98 ps of slew at the slow
corner (run cts-3 in runs/).

Every pin's wire leaves its channel lengthwise on a vertical layer. M3, M5 and
M7 (pitches 36, 48 and 64 nm) give 64.2 tracks per micron of channel width.
Half of them are planned for the pins, and the rest are left for vias, pin
access and the M5 straps, so a channel is ``pins / 32.1`` um wide.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Channel
     - Signal pins
     - Width
   * - fakeram pair
     - 278
     - 8.7 um
   * - fakeregfile pair
     - 420
     - 13.1 um
   * - fakeregfile alone
     - 210
     - 6.5 um
   * - fakeram alone
     - 139
     - 4.3 um

.. list-table::
   :header-rows: 1
   :widths: 10 42 16 16 16

   * - Row
     - Groups, west to east
     - Macros
     - Channels
     - Length
   * - South
     - sample bank 0 (4), spectra store (4), estimate set 0 (5), tap buffer
       bits 128 to 191 (1)
     - 158.8 um
     - 80.5 um
     - 239.3 um
   * - North
     - sample bank 1 (4), estimate set 1 (5), preamble and phasor tables as a
       pair (2), tap buffer bits 0 to 127 (2)
     - 175.6 um
     - 67.3 um
     - 242.9 um

Both rows fit the 252.5 um core, with 13.2 um and 9.6 um to spare. The
floorplan script derives each channel from its pin count, checks each row
against the core width of the synthesized size, and fails if one does not fit
(design review, DR-10). If a row does not fit, the two-port macros are stacked
two high.

Middle band and density
-----------------------

The rows leave a middle band of 168.4 - 2 x 42.0 = 84.4 um. Cells can be
placed in the band (21,300 um²) and in the 8.4 um strips between the
two-port macros and the band (1,000 um²), about 22,300 um² in all (estimate).
Row segments shorter than 14 um, such as the ends of the macro rows, get no
taps and are blocked. The 15,000 um² of cells
fill 67% of the placeable area, and taps, the clock tree, hold cells and
timing repair bring it to about 70 to 74% (estimate). The floorplan script
reports this placeable density, and runs/ records it (design review, DR-11).
If placement or global routing shows that the band cannot close, the die grows
in small steps, each recorded in runs/ with its reason.

The logic in the band follows the data flow, west to east: capture at the west
edge, the engine, the correlator between the two estimate sets, the peak
search, the inverter, and the tap port and timing registers at the east edge.
The AHB slave and the bridge sit at the north edge, between sample bank 1 and
estimate set 1.

.. list-table::
   :header-rows: 1
   :widths: 14 50 14 22

   * - Edge
     - Ports
     - Pins
     - Place
   * - West
     - ``rx_valid``, ``rx_data``, ``rx_burst_id``, ``burst_window``
     - 266
     - Middle 84 um, between the rows
   * - East
     - Timing port and tap port
     - 254
     - Between the rows
   * - North
     - AHB-Lite slave
     - 92
     - Above the AHB logic
   * - South
     - ``core_clk``, ``core_rst_n``, test and scan
     - 38
     - Near the middle

Signals route on M2 to M7. M1 carries cell pins and rails, and M8 and M9
carry power only.

Compact outline
---------------

Release 2.0 builds release 1.1's function on a smaller 3:2 die, at most
43,455 um² (5% below the 45,742 um² die above). The arrangement stays as it
is: two macro rows flush with the north and south core edges, pin channels
under hard blockages, the logic in the middle band and the pins on the same
edges. The macros and their channels need the same room in any die, so every
square micron given up comes out of the rows where cells are placed. The
outline is therefore set by the placeable density that the logic can take,
and the routing demand is checked against it.

You get the area of a layout by class with ``scripts/area_classes.py``. On
release 1.1's layout (run eco1-3, core 43,875 um²) it gives:

.. list-table::
   :header-rows: 1
   :widths: 52 14 17 17

   * - Class
     - Cells
     - um²
     - Core
   * - Macros
     - 27
     - 13,061.7
     - 29.8%
   * - Pin channels, macro halos and short row ends
     - 15
     - 6,092.3
     - 13.9%
   * - Registers (scan flops and reset synchronizers)
     - 28,362
     - 10,411.0
     - 23.7%
   * - Clock gates and clock tree buffers
     - 1,444
     - 536.1
     - 1.2%
   * - Logic (inverter 3,486, engine 2,513, correlator 984, peak search 226,
       other units 386 um²)
     - 65,085
     - 7,595.0
     - 17.3%
   * - Repair buffers
     - 6,831
     - 479.3
     - 1.1%
   * - Hold cells
     - 4,465
     - 295.4
     - 0.7%
   * - Taps
     - 3,086
     - 90.0
     - 0.2%
   * - Fillers and decaps (white space)
     - 73,100
     - 5,314.1
     - 12.1%

Cells and taps take 19,407 um² of 24,721 um² of free rows, a placeable
density of 78.5%. Registers, logic and the clock tree are set by the RTL, and
the hold cells by the skew at the macros and crossings (a hold margin of 0 ps
instead of 5 ps removed only 34 of 3,868 cells in runs hold-3 and hold-4).
Only the white space and the channels can give up room.

The channels can, because they carry fewer wires than planned. On release
1.0's global route (``scripts/congestion_regions.tcl``, run route-15) the
wires take at most 42.2% of a channel's tracks, at the mouth of the first
channel of estimate set 0, against the 50% that the channel width above
plans. The compact floorplan plans 60%, so a channel is ``pins / 38.5`` um
wide (7.24 um for a fakeram pair, 10.91 um for a register file pair, 5,462.7
down to 4,541 um² in all). The busiest mouth then carries its 356 wires on
51% of its tracks, and the channel share stands only if the detailed route
leaves no fault in a channel or above its mouth (design review, CR-4).

The band is busiest in the inverter region, where the wires take 46% to 51%
of the free tracks on M3 to M7 and 4 to 5% of the gcells on M4 and M6 are
full. Routing release 1.0's placement again with tracks held back to mimic
more demand showed the overflow count growing slowly up to about 8% more
demand and steeply beyond 10%. Release 1.1's local density over 10 um bins
reaches 90.3% at the 99th percentile and 95.1% at the densest bin, all of
which routed. Keeping the densest 1% of bins within that gives a bar on the
placeable density of 78.5 + (95.1 - 90.3) = 83.3%. A band 6% denser than
release 1.1's raises its routing demand by 3 to 8% (estimate), within the
margin, so the density bar binds before global routing does.

Four rules set the outline:

#. The core is at least as wide as the longer macro row.
#. A row gap narrower than 14 um gets no taps and goes to the channels.
#. The middle band is the core height less the two 42.0 um macro rows.
#. The free rows hold the 19,403 um² of cells and taps at 83.3% at most, so
   they must be at least 23,293 um².

The floorplan script sizes the die from the area that you give it, as a 3:2
rectangle snapped to the site (0.054 um) and row (0.27 um) grids with the
2.16 um margin, and reports the free rows. Trial floorplans (not placed) gave:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Figure
     - Release 1.1
     - Share 0.5
     - Share 0.6
     - Share 0.6, one row lower
     - Share 0.5, smallest at the bar
   * - Die (um)
     - 261.846 x 174.690
     - 255.420 x 170.100
     - 255.420 x 170.100
     - 254.718 x 169.830
     - 258.768 x 172.530
   * - Die area (um²)
     - 45,742
     - 43,447
     - 43,447
     - 43,259
     - 44,645
   * - Row gaps, south and north (um)
     - 17.9, 14.4
     - none
     - 25.1, 19.3
     - 24.4, 18.6
     - 14.8, none
   * - Middle band (um)
     - 86.3
     - 81.8
     - 81.8
     - 81.5
     - 84.2
   * - Free rows (um²)
     - 24,721
     - 21,906
     - 23,399
     - 23,215
     - 23,291
   * - Placeable density
     - 78.5%
     - 88.5%
     - 82.9%
     - 83.6%
     - 83.3%

The compact die is 255.420 x 170.100 um (43,447 um²) with a core of 251.100 x
165.780 um and channels at a share of 0.6. It is both the smallest die that
meets the bar and the largest within the limit, at a utilization of 78.0% and
a placeable density of 82.9% (estimates from release 1.1's cells). If the
busiest channel mouth does not route at 0.6, the fallback is the same die at a
share of 0.55 (84.4%), which needs a placement trial before it is taken.

The west and east pins keep the band between the rows, now about 80 um, so
their pitch falls from 0.32 to 0.30 um, still more than six M4 tracks. The
AHB pins keep their place over the north gap, and the south pins keep the
middle of the south edge. The power grid keeps its straps and pitches. The
same power on a 5% smaller die draws about 5% more current per square micron,
and release 1.1 dropped 0.42% of the 2% allowed (run signoff-11). The bumps
keep their 36 um checkerboard, which ``scripts/bump_sources.py`` lays over
the compact die's M9 straps.

Clock tree
==========

The tree must meet these limits at the slow and the fast corner:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Limit
     - Value
   * - Insertion delay, core
     - at most 380 ps
   * - Insertion delay, half, quarter and ``tap_clk``
     - at most 450 ps
   * - Skew within each clock, and across core, half and quarter at every
       crossing register pair
     - at most 60 ps
   * - Setup and hold uncertainty
     - 22 ps and 10 ps
   * - Slew at every pin of the clock network, each mode and corner
     - at most 60 ps

The insertion delay limits hold the nominal arrival, midway between the early
and the late arrival that the 5% on-chip variation derates give. The derate is
a margin of timing analysis, and the top level applies it again to every path
that it times through this block's clock, so holding the late arrival to the
limit as well would count it twice. The late arrival is reported beside the
nominal one (run route-14, core at SS: 360.0 ps nominal, 388.6 ps late).

The slew limit is that of sign-off at the register clock pins, held at the
slow corner, where edges are slowest, and at every pin of the tree, gates and
the ``tap_clk`` port included, because a slow edge inside the tree widens the
spread of arrivals at both corners. The constraints set it with
``set_max_transition -clock_path``. The tree builder aims at 40 ps at the
register pins, which leaves a third for routing and the slow corner.

The tree is a trunk from ``core_clk`` on the south edge to the centre of the
middle band. The half, quarter and ``tap_clk`` gates sit at the end of the
trunk. Core branches take one matching stage there, so that both families
leave the trunk at the same depth. The unit gates sit below that, those of
core units below the matching stage and those of half and quarter units below
the half and quarter gates. The engine's delay-line gate sits beside the
engine's unit gate, below the matching stage, and its enable implies the
unit's. With it below the unit gate, the core insertion delay at the tree
reached 383 ps (run cts-5), over the limit. The gates that synthesis infers
sit below the unit gate of their unit. The crossing registers sit in the east
half of the middle band, where the divided clocks must arrive within
60 ps of core. The registers of each port interface get balanced leaves,
because the port budgets count from their mean clock arrival.

The macros get no clock offset. Several of them are crossing registers, and
an offset large enough for their 50 ps hold would take 45 to 55 ps at the slow
corner, nearly the whole 60 ps skew limit (design review, DR-12). Instead,
each macro clock pin gets a leaf of its own, a copy of the leaf cell that
clocks the registers around it, driven from the same parent and placed beside
the pin. Where that parent's driver lies more than 30 um away, the copy sits
halfway instead, so that neither wire slows the edge past the slew limit. The
macro then sits at the depth and latency of its input registers.
That leaves about 20 ps of hold per input, which one delay cell covers, and
3,000 to 6,000 such cells (estimate) are budgeted in the area.

The ``tap_clk`` gate sits at the trunk end, about 130 um from the ``tap_clk``
port on the east edge. Its output reaches a BUFx12f at the port through
repeaters at most 40 um apart, because one wire over that distance gave
94 ps of slew at the slow corner (run route-7). A tree cell that drove only
a macro clock pin is removed once the macro leaf replaces it, and a buffer
that gains macro leaves as loads becomes a BUFx24.

Hold is repaired three times. After the tree and after global routing, the
repair keeps 5 ps in hand at the ends that miss it, with the kit's delay
cells (``HB1xp67`` to ``HB4xp67``) allowed. On the routed layout, a last
repair at the fast corner keeps 8 ps in hand, in up to three rounds of
repair, placement and routing. Its wires are extracted from the DEF in
OpenROAD, as sign-off extracts them, so that sign-off keeps at least 5 ps.
The block is placed eight times on the chip, and flat timing at the top can
read hold inside a block a few ps worse than the block alone, so these 5 ps
are the block's allowance for that.

That last repair times the fast corner alone, where a delay cell's output
slew is about 0.42 of its slew at the slow corner. It therefore holds data
slew to 130 ps (0.42 of the kit's 320 ps), and once a round is routed it
puts a BUFx2 behind every delay cell over that limit, which keeps the delay
and frees the cell of its load. A margin of 10 ps after the tree buffered some 13,000
register pairs of the delay lines and the scan chains, most of which need no
cell at sign-off. Neighbours on one clock leaf share their whole clock path,
so the 5% derate does not split them, and the scan chains are therefore put
in order leaf by leaf once the tree is built (see "Test").

Hanging each macro directly on the leaf net of its input registers was tried
first and failed: the ten estimate macros share their read-address registers,
so one leaf drove ten clock pins across the die, with 720 ps of latency at the
read clock (run cts-1 in runs/).

LVT is the main cell flavour, for flops, the clock tree and the port drivers.
SLVT is used only on critical paths, for at most 35% of cells, and RVT may take
non-critical logic to save leakage.

Power grid
==========

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Layer
     - Use
   * - M1, M2
     - Standard-cell rails, with M2 doubling M1 along every row
   * - M5
     - Vertical straps of 0.216 um every 5.4 um over the core. Over the macros,
       straps of the same width every 2.16 um pick up each macro's M4 supply
       stripes, which forms the macro grids.
   * - M6
     - Horizontal straps of 0.544 um every 5.4 um
   * - M7
     - Vertical straps of 0.544 um every 10.8 um
   * - M8, M9
     - Power only, straps of 2.0 um every 6.48 um, horizontal and vertical.
       The block's supply pins are on M9.

Each layer meets the next one up at every crossing of like straps, with cut
pitches of 0.078 um from M6 to M8 and 0.114 um from M8 to M9 to keep the
kit's cut spacing.

Power enters at the bumps, which stand on a 36 um checkerboard of VDD and
VSS (an estimate of the package). Each bump's 16 um pad takes the current at
four points on the M9 strap beneath it. ``scripts/bump_sources.py`` writes
these points into the sign-off configuration from the layout's DEF.

Static IR drop must stay within 2% on each rail, which is 14 mV on VDD and on
VSS at the typical corner's 0.7 V, where the IR run is made. The block is one
level, so the whole 2% is its own. For the analysis each single-port macro
draws 3 mW and each two-port macro 4 mW (estimates), 95 mW in all on
13,062 um², which makes the macro rows the densest load of the block.

The power analysis already counts each macro's own Liberty power in the
workload, and a free-running fakeram shows about 3.6 mW at the core rate. So
the project adds ``macro_mw`` per macro type only up to the figure above, and
never a negative amount (design review, DR-13). Each type takes the lowest own
power among its instances, so that no instance falls below its figure.

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 28 28

   * - Macro type
     - Count
     - Figure
     - ``macro_mw``
     - Power in the IR run
   * - fakeram_256x64
     - 13
     - 3 mW
     - 3 mW less the lowest own power, at least 0
     - at least 39 mW
   * - fakeregfile_128x64
     - 14
     - 4 mW
     - 4 mW less the lowest own power, at least 0
     - at least 56 mW

The own powers come from the workload run on the final netlist. In the first
whole sign-off run the single-port macros drew 1.95 to 3.77 mW each and the
two-port macros 5.59 to 7.40 mW. The single-port type therefore takes
``macro_mw`` = 1.05 mW, and the two-port type none, since every instance is
already over its 4 mW. runs/ records the IR runs.
