Whole sign-off run on the routed layout
=======================================

Run signoff-3 was a whole ``signoff run signoff/bpp.toml -j 10`` on the
routed GDS and DEF of route-7 (RTL 4d4d375, configuration of commit
cf2f494 and later, which changed no input of the run). It took 57 minutes.
Both modes (``func``, ``shift``) were timed at SS, TT and FF. Every judged
check passed; the verdict was FAIL only because ``runs/signoff.csv`` had no
row yet::

    PASS  placement, size, design, structure, grid, crossings, bench,
          coverage, macros, equiv, electrical, parasitics, slack, corners,
          lvs, routing, gatesim, exceptions, clocks, constrained, sdc, drc,
          mutants, power, rtl, ir, goals, lock
    N/A   frozen, antenna, rebuilt, levels, faults
    ERROR record  runs/signoff.csv has no row for bpp: run once with --record
    SIGNOFF FAIL bpp (not signed off): 28 passed; failed: record

Run signoff-4 repeated the whole run with ``--record`` on the same inputs
(41 minutes). Its figures equal signoff-3's, it wrote the 19 main figures to
``runs/signoff.csv``, and its verdict was::

    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bpp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A later whole run compares its main figures with that file, within 2% (2% of
the period for a slack).

Figures
-------

=======================================  ======================
Figure                                   signoff-3 and -4
=======================================  ======================
Setup slack, func, SS / TT / FF          +17.5 / +209.5 / +257.6 ps
Hold slack, func, SS / TT / FF           +17.6 / +6.5 / +1.2 ps
Setup slack, shift, SS / TT / FF         +147.1 / +224.6 / +267.9 ps
Hold slack, shift, SS / TT / FF          +17.6 / +6.4 / +1.9 ps
Clock latency (quarter, SS), skew        248.3 ps, 17.4 ps
Clock-pin slew at TT                     27.9 ps (at most 60)
Port-register spread                     9.1 ps (core at SS, at most 37 ps)
Static drop, worst rail                  1.534% (10.7 mV)
Power in the workload                    180.1 mW, 140.9 mW in macros
Router violations, DRC violations        0, 0
Lines and branches covered               99.21%, 97.99%
Mutants caught, all and control          29 of 30, 19 of 20
Placed cells, cell area, utilization     121,840, 20,336 um2, 74.5%
Die                                      264.978 x 176.850 um
Wire length, vias                        799,878 um, 1,206,639
Crossings found and listed               88
Timed endpoints, excepted                118,160, 352
=======================================  ======================

What the checks left out or estimated, in their own notes:

- drc ran its deck on 98 of the die's 486 windows (a seeded draw), and left
  130,057 markers in 16 rules that the kit's stock blocks break too
  unjudged. Most of them are the via-width rules (``V7.M8.AUX.2``,
  ``V5.M6.AUX.2``, ``V2.M3.AUX.2``, ``V6.M7.AUX.2``) at vias on wide straps
  and wires, and cell-level rules (``LIG.S.4-5``, ``GATE.S.1``).
- rtl proved 86,246 of 88,349 compare points; 2,103 points in the correlator
  bin's products rest on 20,000 random cycles.
- equiv, rtl and gatesim compared function with ``scan_en`` = 0 only; the
  scan chains are covered by the project's own scan flush.
- slack, power and ir treat the SRAM macros by their typical-only views, so
  paths through them and the drop are estimates.
- power left glitch power out (activity from a run without cell delays).
- crossings did not search the shift mode.

Hold at FF is thin in both modes (+1.2 ps func, +1.9 ps shift), within the
10 ps of hold uncertainty that the constraints already take.
