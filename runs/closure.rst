Closure of the clock-gated design (runs cts-5 to route-12, signoff-5 and signoff-6)
=====================================================================================

The RTL was reopened to gate each unit's clock (RV-1 in the design review),
and the layout was then closed again with more hold margin, fewer hold cells
and a clock-path slew limit. All runs used 6 or 8 threads; the ones from
route-9 on restart from the placement of route-8, whose synthesis and
placement did not change after it.

Clock gating and insertion delay
--------------------------------

With the engine's delay-line gate below its unit gate, the delay lines sat
three gates deep (trunk, matching stage, unit gate, delay-line gate, then a
four-level tree for 19,031 registers), and the core insertion delay at the
tree came to 363.8-383.4 ps at SS (cts-5), over the limit of 380 ps. Letting
the tree builder copy the gates to their sinks (cts-6) changed nothing in
latency (366.9-384.4 ps) and left capture's gate enable 142 ps late. Moving
the delay-line gate beside the unit gate, which its enable implies, gave
318.7-342.5 ps (cts-7).

The routed netlist of route-12 has 478 clock gates: the three divider gates,
the delay-line gate, 15 unit gates and 459 that synthesis inferred for
enabled banks. Of 28,361 registers, 28,245 (99.6%) sit behind a functional
gate (``make gating``). The other 116 are synchronizer stages, the phase and
quarter-edge counters, the reset registers and the registers that form the
gate enables. The equivalence check proved the routed netlist of route-8
equal to the RTL (EQUIVALENT in 160 s), with ``scan_en`` and ``test_mode``
held low.

Hold cells
----------

Route-7 had 12,704 hold cells. The classes, by the cells that drive and
take each buffered path, were 7,503 scan paths (a flop's output into the
next flop's scan input), 5,032 delay-line paths (output into the next
flop's data input) and about 900 others, mostly into macros. Such a path
between neighbours on different clock leaves reads about +5 to +6 ps at FF
with no cell, because the 5% derate acts on the leaves that the two flops do
not share; the repair margin of 10 ps then gave nearly every such path a
cell. Freeing the kit's delay cells alone cut the cells after the tree from
11,533 to 10,071 (hold-1), larger leaf clusters to 9,970 (hold-2), and a
margin of 5 ps to 3,868 (hold-3), all on route-7's placement.

Three changes followed:

* The scan chains are put in order leaf by leaf after the tree, each chain
  keeping its flops, its first and its last flop (flow/scan_reorder.tcl).
  Leaf changes along the chains fell from 10,165 to 1,524.
* The repairs after the tree and after global routing keep 5 ps, and repair
  only ends that miss it. The router's default also padded ends that already
  met the margin: at route-9 that added 3,457 cells where 123 ends missed.
* A last repair runs on the routed layout at FF with extracted wires
  (flow/eco_hold.tcl), keeping 8 ps, in up to three rounds of repair, place
  and route, because rerouting could take back up to 6 ps at a macro pin.

.. list-table::
   :header-rows: 1
   :widths: 14 34 12 12 12 16

   * - Run
     - Change
     - After tree
     - Global route
     - Routed
     - Hold cells
   * - route-7
     - margin 10 ps, no routed repair
     - 11,533
     - 1,171
     - none
     - 12,704
   * - route-8
     - gated RTL, margins 5 and 8 ps
     - 5,464
     - 2,787
     - 3,944
     - 12,195
   * - route-9
     - chains by leaf
     - 3,660
     - 1,587
     - 3,457
     - 8,704
   * - route-10
     - no padding of ends that meet the margin
     - 2,629
     - 587
     - 935
     - 4,151
   * - route-12
     - as route-10, with the clock-slew fixes
     - 2,620
     - 502
     - 982
     - 4,104

Sign-off read hold 1.3 ps below the routed repair's extraction at route-8
(+6.8 against +8.1 ps at FF, run slack-8), so the routed repair keeps 8 ps
for a sign-off figure of at least 5 ps.

Clock-path slew
---------------

The limit is 60 ps at every clock network pin, each corner and mode
(``make clock-slew``). Route-7 had 61 pins over at SS, worst 105.0 ps at the
``tap_clk`` port and 92.7 ps at its buffer's input. The forwarded clock now
runs through BUFx8 repeaters at most 40 um apart to a BUFx12f placed at the
port (route-8: 101.9 ps at the port, where a BUFx3 stood 98 um away;
route-10: 62.7 ps with the BUFx12f still away from the port; route-11:
the port met, but 7 pins of the tap buffer's gate at 68.9 ps). The tree
cells that drove only a macro clock pin, which the macro leaves replace,
are removed, and a buffer parent that took macro leaves becomes a BUFx24.

Sign-off of route-12 (signoff-6)
--------------------------------

``signoff run signoff/bpp.toml -j 10 --record`` on route-12 ended in SIGNOFF
PASS in 45 minutes: 28 checks passed, and frozen, antenna, rebuilt, levels,
faults and record had nothing to judge. The console report is in
``runs/signoff_report.txt`` and the figures in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - route-7 (signoff-4)
     - route-12 (signoff-6)
   * - Setup slack, SS (func / shift)
     - +17.5 / +147.1 ps
     - +12.6 / +22.4 ps
   * - Hold slack, FF (func / shift)
     - +1.2 / +1.9 ps
     - +4.2 / +4.2 ps
   * - Hold cells
     - 12,704
     - 4,104
   * - Placed cells (fill excluded)
     - 125,009
     - 105,817
   * - Clock gates, registers behind a functional gate
     - 4, 67.1%
     - 478, 99.6%
   * - Workload power (``power_mw``)
     - 180.1 mW
     - 58.4 mW
   * - Static IR drop, worst rail
     - 1.53%
     - 0.42%
   * - Clock slew at register pins, TT
     - 27.9 ps
     - 31.1 ps
   * - Lines and branches covered
     - 99.21% and 97.99%
     - 100% and 100%
   * - Mutants caught
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The worst setup and hold path of each mode and corner of signoff-6 stood
in a table that signoff-8's has replaced. The worst hold at FF, +4.2 ps, is at the
sample store's write enable into a macro; the hold paths into macro pins read
about 3 ps worse at sign-off than in the flow's routed repair, which kept
7.2 ps there. The aim of at least +5 ps at FF in both modes is therefore
missed by 0.8 ps. The cause turned out to be the extraction, not the
margin (see below).

The workload power fell by two thirds because the macros' clocks stop with
their units' gates (macro power 37.0 mW against 140.9 mW) and the delay lines
and the other units no longer clock between blocks. The power of an idle
interval was measured later (runs idle-1 to idle-4 and idle-5 to idle-6, see
below).

The project's own checks on route-12 all passed: layout checks in each mode
and corner (setup SS +9.2 ps, hold FF +6.6 ps, 0 router violations), clock
report (core insertion 331.9 to 360.0 ps at SS, crossing pairs within 18.2 ps,
limit 60), clock slew (0 pins over 60 ps), gating share 99.6%, floorplan
check, scan flush of all 17 chains in their new order, equivalence of the
routed netlist (EQUIVALENT, 148 s) and the four-state run. These ran as
their scripts on route-12, not through ``make``. Route-12 ran its stages from
the tree on at 6 threads, on the synthesis and placement of route-8 (8
threads).

Hold margin, slew and the clean build (runs eco-13 to signoff-8)
-----------------------------------------------------------------

The routed repair of route-12 left +7.2 ps at FF in its own timing, and
sign-off read +4.2 ps at the same SRAM write enable. Timing route-12's
netlist in one session under the same constraints, once with the repair's
SPEF and once with sign-off's, gave 7.24 and 4.19 ps, so the difference lies
in the parasitics. The repair extracted its wires with the router's own
extractor, which gave the median net 17% more capacitance than OpenROAD's
extraction that sign-off uses. The router's extraction of the DEF, read with
fresh LEFs, gave the same 7.2 ps, while OpenROAD's extraction of that DEF
gave exactly sign-off's SPEF. The repair now writes the DEF and extracts it
in OpenROAD (dbba79f). On route-12's routed layout (eco-13) it then found
-2.2 ps before repair and left +7.2 ps after one round of 1,318 cells, at
the same 8 ps margin.

A clean checkout of dbba79f built with ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` (route-13) passed every check of the project, but its
sign-off run signoff-7 failed electrical at SS::

    fail slew/func/SS: 2 pins over; worst hold15218/Y 0.3785 ns (at most 0.32), hold18482/Y 0.3755 ns (at most 0.32)

Both are HB1xp67 delay cells of the routed repair, each driving an SRAM data
pin. The repair times FF alone, where these pins read 160 ps, and the new
nets have no wires until the round is routed. A data slew limit of 130 ps in
the repair session (320 ps over the SS to FF slew ratio of 2.4) alone left
one such cell at 381.9 ps (eco-14), since the repair does not keep to the
limit on nets that are not yet routed. The repair now also buffers, after
each routed round, every delay cell over that limit with a BUFx2, and runs
another round (ba1967f). On route-13's routed layout (eco-15) that took two
rounds (1,320 cells, then one delay cell buffered and 19 cells), left hold at
+8.0 ps in the repair, and no pin over 320 ps at SS in a timing session of
its own. signoff-7 was stopped after the failure had been read.

The bump feed points were also regenerated for the present die (3545c24),
since they had been written from route-7's taller DEF. Only their y moved,
by 1.08 um.

A clean checkout of 3545c24 built with ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` (route-14) in 24 minutes to the sign-off run, passed
every check of the project and ended in SIGNOFF PASS after 55 minutes more
(signoff-8: 27 checks passed; lock was not applicable because the checkout
lay outside the project folder, and was compared in the release run). The
console report is in ``runs/signoff_report.txt`` and the worst paths in
``runs/worst_paths_signoff8.rst``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - route-12 (signoff-6)
     - route-14 (signoff-8)
   * - Setup slack, SS (func / shift)
     - +12.6 / +22.4 ps
     - +12.4 / +21.5 ps
   * - Hold slack, FF (func / shift)
     - +4.2 / +4.2 ps
     - +8.0 / +8.0 ps
   * - Hold slack, TT and SS
     - +9.7 and +10.6 ps
     - +9.8 and +10.8 ps
   * - Hold cells (after the tree, global route, routed repair)
     - 2,620, 502, 982: 4,104
     - 2,620, 502, 1,339: 4,461
   * - Placed cells
     - 105,817
     - 106,175
   * - Workload power, IR drop
     - 58.4 mW, 0.42%
     - 58.4 mW, 0.42%
   * - Core insertion at SS, crossing pair skew
     - 331.9 to 360.0 ps, 18.2 ps
     - 331.9 to 360.0 ps, 18.2 ps

The worst hold at FF is now at the sample store's write data from capture
(1 cell), and the macro inputs that set the old figure read more. The own
checks of route-14 all passed in the same ``make signoff``: floorplan (74.0%
utilization, 78.5% density, 12.8% SLVT), layout checks, clock report, clock
slew (no pin over 60 ps), gating (99.6%), four-state run, random-start
resets (20 of 20), idle gates, scan flush (17 of 17 chains) and equivalence
of the routed netlist (EQUIVALENT, 136 s).

Idle power
----------

The bench's idle run (+test=idle) holds the block enabled and quiet for 2,500
core cycles before and after one burst. ``make idle-power`` measures each
interval with sign-off's power check on a scratch configuration whose
workload is that run and whose window is that interval.

.. list-table::
   :header-rows: 1
   :widths: 22 18 15 15 15 15

   * - Layout
     - Interval
     - Total
     - Macros
     - Clock
     - Leakage
   * - route-7 (idle-1, idle-2)
     - before, after
     - 161.1 mW
     - 140.7 mW
     - 6.9 mW
     - 3.7 mW
   * - route-13 (idle-3, idle-4)
     - before, after
     - 18.3 mW
     - 17.1 mW
     - 0.7 mW
     - 3.8 mW
   * - route-14 (idle-5, idle-6)
     - before, after
     - 18.3 mW
     - 17.1 mW
     - 0.7 mW
     - 3.8 mW

Before the gating, an idle block drew 89% of its workload power, nearly all
of it in the SRAM macros, whose clocks ran on. With the gates closed the
macros draw only their leakage and the 1.05 mW that the configuration adds
to each fakeram (13.65 mW of the 17.1 mW). Route-7's run used the present
testbench and constraints on route-7's netlist.

Surviving mutants and random starts
-----------------------------------

Each of the two survivors was applied to a scratch copy of the RTL and run
in lockstep with the original over all 12 bench runs, from all ones and four
random start states, comparing every port at every core and hclk edge: 120 of
120 comparisons gave identical traces. The reset-value mutant of the
correlator's ``stage_valid`` keeps element 7 through reset, which lets a held
bit run through stages 8 to 11 with every write gated off at one bin lane; it
keeps ``corr_busy`` high for 5 cycles after release, and the first register
read that could show it through STATUS arrives at least 10 cycles later. At
two bin lanes the argument does not hold. The ``last_block`` mutant lets
``diag_q`` load in blocks 0 to 5, but every read of it follows a load from the
same value, because a run starts only while the correlator is empty.
