Placement: scan enable and synthesis margin
===========================================

Placed timing is read at the slow corner alone, with the scan flops, the
clock gates, 5% derates and 22 ps of setup uncertainty, on estimated wires
and ideal clocks (``make place`` writes ``3_timing_slow.rpt``). The target
is a worst slack within 5% of each period: -37 ps for core, -74 ps for half.

Scan enable at the core rate
----------------------------

The first placement missed the core clock by 72 ps, and every path in the
worst group ended on a scan enable pin:

.. code-block:: text

   u_fft.g_stage[4].u_stage.g_commutator.u_delay_b.g_shift.line[253]$_DFF_P_/SE
                                          661.55  734.00  -72.46 (VIOLATED)

The flow's constraints leave ``scan_en`` and ``test_mode`` free, so that hold
repair sees the shift paths, and the 300 ps input delay plus the tree to
31,000 scan flops was then timed as a core-rate path. Neither control changes
at the core rate, and the shift mode times their setup at 100 MHz, so the
flow's constraints now take their setup out with a false path and keep their
hold. The worst core slack became -49.8 ps.

Synthesis margin
----------------

The remaining paths were multiply-accumulate cones in the correlator bins
and the peak search, built with RVT full adders that synthesis had judged
fast enough. Synthesis now runs at high effort with its late derate 5% above
the layout's (10% in all), which leaves room for the wires of placement.

=======================  =========  =========  =========  =========  =========
Worst setup slack (ps)   trial-1    trial-2    place-3    place-4    place-5
=======================  =========  =========  =========  =========  =========
core                     -49.8      +14.6      -15.4      +2.7       -15.0
half                     +7.2       +25.8      -40.0      -72.3      -29.2
quarter                  +96.4      +221.2     +136.9     +222.1     +236.7
hclk                     +1151.7    +1150.7    +1156.8    +1166.9    +1124.1
tap_clk                  +1056.4    +987.8     +1032.1    +1085.5    +1021.3
=======================  =========  =========  =========  =========  =========

Trial-1 is shown after the scan enable change. Place-3 ran on the complete
RTL at BIN_LANES = 2, place-4 on commit 206a654 at BIN_LANES = 1, and place-5
on commit 138d0ad, which changed only the bus slave's reset. All three meet
the targets. Between place-4 and place-5 the worst half path moved from one
inverter cone to another, with 43 ps between them, so a few tens of ps on the
half clock are within the spread of synthesis. Place-5 has a TNS of -235 ps
over all clocks, a worst hold slack of +11.0 ps on ideal clocks, and a
global-route overflow of 7.

Paths left for the RTL
----------------------

These paths are too long for their clock and are to be shortened in the
RTL, each with its worst slack:

- ``bpp_inverter_lane.sv``, -72.3 ps on half (place-4): from
  ``u_divider.g_stage[5].quotient_q`` to ``w1_im_q`` and ``w1_re_q``, where the
  last quotient bits, the product with ``dn``, the rounding and the
  saturation share one half cycle.
- ``bpp_inverter_lane.sv``, -40.0 ps (place-3) and -29.2 ps (place-5) on
  half: from ``w2_im_q`` to ``product_re_q[2]`` and ``product_im_q[1]``, a
  complex product and its sum in one half cycle.
- ``bpp_peak.sv``, -15.4 ps (place-3) and -15.0 ps (place-5) on core: from
  ``component_copy`` to ``high_low`` and ``high_high``, a square and an add
  in one core cycle.
- ``bpp_correlator_bin.sv``, -13.6 ps (place-3) and -14.5 ps (place-5) on
  core: the 16x8 products and their sums into ``rr_low``, ``ri_high`` and
  ``ii_high`` in one core cycle.

Not checked: timing with a built clock tree, and hold, which the tree and
its repair decide.
