Clock tree, routing and the first GDS
=====================================

These runs took the one-lane RTL (138d0ad) from synthesis to a routed GDS
with the planned clock tree. Each run rebuilt the stages that its change
touched. Timing figures are the flow's own, at the slow corner unless named,
with parasitics estimated from placement (tree), global routes (grt) or
extraction (route).

Tree
----

The first tree (cts-1) took the macros off the tree and hung each clock pin
on the leaf net of the registers that drive its inputs. The ten estimate
macros share their read-address registers, so one leaf drove ten clock pins
across the die::

    Clock half
     720.52 source latency u_estimate_store.g_set[1].g_macro[0].u_sram.u_macro/rclk ^
    -270.10 target latency u_inverter.g_lane[0].u_lane.adjugate_q[1]$_DFFE_PP_/CLK ^

Setup then missed by 97 ps and hold repair needed 20,727 buffers. In cts-2 the
macros stayed on the tree as sinks. Timing closed, but the macros' clock pins
saw up to 111 ps of slew, and the tree builder had used RVT buffers, with 341
to 358 ps of core insertion. A clock-path slew limit of 60 ps in the
constraints (cts-2b) only made the tree deeper (391 to 400 ps) and left the
macros as they were, so it was taken out again.

In cts-3 each macro clock pin got its own leaf, a copy of the leaf cell beside
the pin, driven from the same parent as the register leaves. The south macros
were then clean, but the north ones still saw 82 to 98 ps. Their clock pin is
the top pin of the pin column, 42 um up a channel that is blocked for
placement, so their leaf cells stood in the middle band with 42 um of wire to
the pin. Mirroring the north row about x puts those pins at the band's edge,
and LVT clock buffers, as the specification plans, shortened the tree
(cts-4).

Routing
-------

Global routing of cts-4 left no edge short of tracks. Detailed routing
(route-4) then stopped with 2,384 violations, all on M4 and all at the pin
edges of the fakeregfile macros::

    Violations left: 1098 Metal Spacing on M4, 344 Lef58SpacingEndOfLine on M4,
    308 Lef58EolKeepOut on M4, 255 Short on M4, 150 Corner Spacing on M4, ...
    30 at ( 124.53 8.68 ) - ( 124.63 10.01 ): pins or wires hemmed in by
    obstructions or supply wires

The fakeregfile view obstructs M4 only from 0.1 um inside its pin edge, while
its M4 supply stripes start at 0.048 um, so the router ran wires in that strip
against the stripe ends. The fakeram view obstructs the whole macro on M4 and
showed no fault. The flow now reads a run-time copy of the fakeregfile view
with the whole macro obstructed on M4. Sign-off still reads the kit's view,
which only frees more room than the flow used. Run route-5, from a clean
synthesis, routed with no violation.

The final report then stopped on the grid's drop analysis, because the
platform gives M8 and M9 no resistance. A hook now gives them the extraction
rules' values before the report.

=========  ===========  =========  ==========  ===========  ========  ========
Run        core insert  tree skew  macro slew  setup core   hold buf  result
=========  ===========  =========  ==========  ===========  ========  ========
cts-1      300-310 ps   10 ps      n/a         -97.1 ps     20,727    dropped
cts-2      341-358 ps   17 ps      111 ps      +12.7 ps     13,011    slew
cts-2b     391-400 ps   9 ps       111 ps                             deeper
cts-3      341-358 ps   17 ps      98 ps       +12.5 ps     13,698    slew
cts-4      250-269 ps   19 ps      39 ps       +17.4 ps     11,076    routed
route-5    248-273 ps   25 ps      46 ps       +9.8 ps      12,278    GDS
=========  ===========  =========  ==========  ===========  ========  ========

Insertion and skew above are the tree builder's own figures after the tree,
at the slow corner with placement parasitics. Macro slew is the worst clock
pin slew of any sink at the slow corner. The project's clock report gives the
extracted figures of the final layout.

Route-5 in numbers
------------------

========================================  ===================
Figure                                    Value
========================================  ===================
Cells, fill excluded                      124,568
of which hold buffers                     12,278
Utilization at the end                    74%
Global route                              8 edges over the adjusted capacity, all with free tracks
Router violations                         0
Wire length                               797,281 um
Setup, func, slow / fast                  +9.8 ps / +263.9 ps
Hold, func, slow / fast                   +19.2 ps / +5.6 ps
Setup, shift, slow / fast                 +131.8 ps / +261.1 ps
Hold, shift, slow / fast                  +19.1 ps / +7.8 ps
========================================  ===================

The slack rows come from the project's layout checks (flow/layout_checks.tcl)
on the extracted final layout, one mode and corner a session. They found two
unconstrained endpoints in every mode: ``htrans[0]``, which the AHB slave
does not read, and the forwarded ``tap_clk`` port. The flow took about 11
minutes from synthesis to GDS on 8 threads.
