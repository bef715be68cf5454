Clean-checkout CI to GDS
========================

``.ci/run`` ran with an empty HOME on a fresh clone of commit 0cfeeba and
passed in 30 min 51 s on 8 threads. ``make ci`` now takes the flow at full
size through the clock tree, routing, fill and the GDS merge, and runs the
project's checks on the result.

====================================  =================================================
Step                                  Result
====================================  =================================================
Sign-off on RTL and bench             design 14 of 14, bench 15 of 15, mutants 2 of 2
Reference model self-test             pass
Floorplan check, placed and routed    PASS, PASS
signoff --early on the placed DEF     PARTIAL, no failure
Layout checks, 2 modes x 2 corners    PASS, with the two unconstrained port endpoints
                                      open under signoff/pending
Own check cases                       layout 10, floorplan 3, clock report 13, all
                                      failing where they must
Clock report                          CLOCK CHECK PASS: 0 misses
Four-state reset run                  PASS, and fails on each output driven unknown
Scan flush of the routed netlist      17 passed, 0 failed
Equivalence, routed netlist to RTL    EQUIVALENT
====================================  =================================================

The clean build's final DEF is byte for byte the one of run route-7 (the
same MD5 sum), so route-7's figures are those of the committed flow. The
layout checks read +9.4 ps of setup at SS and +1.8 ps of shift hold at FF,
as in route-7. The equivalence check's failing case (about 20 minutes) is not
part of CI; it was run once by hand on the routed netlist of route-5.
