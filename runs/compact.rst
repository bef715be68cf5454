Compact outline (runs compact-1 to compact-3)
=============================================

Release 2.0 is to carry release 1.1's function, unchanged, on a die at most
43,455 um² (the compact limits, 5% below release 1.0's 45,742 um²). The
compact flow builds the ECO's patched copy from synthesis to GDS in a folder
of its own (``make compact``, ``flow/compact.mk``, results in
``build/compact``). It shares the flow's scripts and settings, and differs in
three places:

* ``flow/floorplan.py --die-area`` sizes an exact 3:2 die for the area given,
  cut down to whole rows and sites, and ``--channel-use`` sets the share of
  channel tracks planned for the macro pins (0.6 here, 0.5 in releases 1.0
  and 1.1).
* ``flow/scan_replace.tcl`` ties the inferred clock gates' test enable to
  ``scan_en`` (``SCAN_GATE_ENABLE``), as ECO 1 did, because the patched unit
  gates take ``scan_en``.
* The bump points of ``signoff/bpp_compact.toml`` come from the compact
  grid (``make compact-bumps``).

The derivation of the outline is in the specification's section "Compact
outline", and its review in the design review (CR-1 to CR-15).

Trials
------

compact-1 and compact-2 ran to global route with 6 threads; compact-3 ran to
the routed GDS with 4 threads (12 minutes), beside other runs.

=======================================  ===============  ===============  ===============  ===============
Figure                                   Release 1.0/1.1  compact-1        compact-2        compact-3
=======================================  ===============  ===============  ===============  ===============
Die (um)                                 261.846 x        255.258 x        255.258 x        255.150 x
                                         174.690          170.100          170.100          170.100
Die area (um²)                           45,742           43,419           43,419           43,401
Channel share                            0.5              0.5 (widened)    0.6              0.6
Row gaps, south and north (um)           17.85, 14.36     none             24.92, 19.16     24.81, 19.06
Free rows (um²)                          24,721           21,891           23,372           23,354
Placeable density, global route          78.2%            86.8% (fail)     81.5%            81.7%
Placeable density, routed                78.5%                                              82.0%
Edges over adjusted capacity, GRT        8                3                13               37
Edges short of tracks, GRT               0                0                0                0
Setup after the tree, core (ps)          +13.0            +1.9             +5.8             +9.5
Hold cells, routed                       4,465                                              4,732
Router's DRC faults                      0                                                  0
=======================================  ===============  ===============  ===============  ===============

compact-1 kept the flow's channels (``pins / 32.1`` um). The rows then left
11.3 and 7.8 um, under the 14 um that a row segment needs for taps, so the
floorplan script gave the room to the channels and the placeable density
passed the floorplan check's 85% after the tree::

    check_floorplan: FAIL placeable density 86.8%, 18995 um2 of cells on 21891 um2 of free rows (at most 85%)

The same check failed one scan chain there: chain 16 ended on
``u_bridge.u_core_up_sync.stage[0]``, a synchronizer's first stage, whose
source is ``u_resets.reset_block_n``, a flop with asynchronous clear and on
no chain. The stitching script took only scan flops as sources of the other
clock. It now takes any flop by its clock port. On release 1.0's and 1.1's
layouts the rule finds two more first stages (86 against 84), and no chain of
either ends on one, so their chains are unchanged.

compact-2 planned the channels at a share of 0.6 (``pins / 38.5`` um), which
keeps both row gaps, and passed the floorplan check at placement, after the
tree and at global route. The busiest channel mouth (the first pair of
estimate set 0) carried 307 wires on 67.6% of its free tracks. compact-3 is
compact-2 with the die made an exact 3:2 (the design review, CR-14) and the
stitching fix, routed. The router left no fault, and the routed hold repair
added 1,292 cells in two rounds and ended at +7.97 ps in its own extraction.

Area by class
-------------

``scripts/area_classes.py`` on the routed DEFs of eco1-3 (release 1.1) and
compact-3. The core shrinks by 2,292 um², of which the channels give 922 um²,
the fillers 1,105 um², and most of the rest the logic (240 um², which timing
repair sized less) and the repair buffers (65 um²). The hold cells grow by
267 cells (26 um²).

=========================================  ==================  ==================
Class                                      Release 1.1 (um²)   compact-3 (um²)
=========================================  ==================  ==================
Core                                       43,874.7            41,582.6
Macros                                     13,061.7            13,061.7
Pin channels                               5,462.7             4,541.0
Macro halos and other area without rows    629.6               626.2
Registers                                  10,411.0            10,424.7
Clock gates                                318.7               318.9
Clock tree buffers (966 and 880)           217.4               223.4
Logic, all units                           7,595.0             7,355.3
Repair buffers (6,831 and 5,665)           479.3               414.4
Hold cells (4,465 and 4,732)               295.4               321.4
Taps (3,086 and 2,953)                     90.0                86.1
Fillers and decaps (white space)           5,314.1             4,209.6
=========================================  ==================  ==================

The placeable density is 82.0% (19,144 um² of cells and taps on 23,354 um² of
free rows), under the 83.3% bar of the specification, and 81.8% in the middle
band alone (the design review, CR-3). Over 10 um bins it is 82.1% at the
median, 95.8% at the 99th percentile and 97.9% at the densest bin, against
90.3% and 95.1% in release 1.1. So the spread rose by more than the mean, as
CR-1 feared, yet the layout routed without a fault.

Sign-off
--------

Run signoff-15 is ``signoff run signoff/bpp_compact.toml -j 8 --record`` on
compact-3, from the project folder, in 57 minutes beside four DRC draws. It
ended in SIGNOFF PASS with 28 checks passed (frozen, antenna, rebuilt,
levels, faults and record N/A; the record had no rows of ``bpp_compact`` yet,
and the run wrote them)::

    PASS  slack        48 of 48 items passed, 949 s
    PASS  ir           2 of 2 items passed, 2994 s
    PASS  drc          3 of 3 items passed, 3337 s
            note: the deck ran on 94 of the die's 468 windows; --seed draws others
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS bpp_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Two earlier runs of the same command did not finish: signoff-13 stopped after
13 minutes when the disk filled with the window cuts of the DRC seed surveys,
and signoff-14 was stopped by hand a minute in, to add ``--record``.

Worst slack of each mode and corner (``runs/worst_paths_compact.rst``):

======  ======  ========================  ============  ============
Mode    Corner  Check                     Release 1.1   compact-3
======  ======  ========================  ============  ============
func    SS      setup                     +12.8 ps      +13.1 ps
func    SS      hold                      +10.6 ps      +17.0 ps
func    TT      hold                      +9.8 ps       +11.5 ps
func    FF      hold                      +7.5 ps       +7.5 ps
shift   SS      hold                      +10.6 ps      +17.0 ps
shift   FF      hold                      +7.5 ps       +7.5 ps
======  ======  ========================  ============  ============

The worst setup path is again an engine rotator path, and the worst hold path
at FF a sample store write into a macro. The flow's own layout check read
+0.5 ps of hold at FF on ``u_peak.sum_high_high[1][1]``, with the flow's
extraction after fill; sign-off's extraction gives +7.5 ps at the worst
path, so no further repair was made.

Runs hold-gap-1 to hold-gap-3 looked for the cause of that gap on the same
routed database, each a timing session of ``flow/layout_checks.tcl`` in func
mode at FF:

* hold-gap-1, with sign-off's own FF parasitics in place of the flow's:
  +0.51 ps on the same endpoint, so the extraction is not the cause.
* hold-gap-2, reading only the library versions that the flow reads: the
  check's file pattern had also read the platform's second RVT SIMPLE
  library at FF (dated 250407) after the flow's, and took its delays. The
  endpoint still reads +0.51 ps. The check now names each library file and
  stops if one is missing or doubled (seen to stop on a platform folder
  without libraries); layout-recheck-1 ran the four sessions of ``make
  compact-layout-checks`` again by hand with it, and every worst slack
  equals the earlier run's (setup 8.04, 203.89, 48.84 and 201.28 ps, hold
  16.56, 0.51, 16.56 and 5.50 ps for func SS, func FF, shift SS and shift
  FF), with the check passing. layout-recheck-2 ran the same four sessions
on release 1.1's routed database in this checkout: every worst slack
equals that of its earlier check logs (setup 9.14, 195.64, 27.94 and
186.71 ps, hold 10.65, 6.61, 10.65 and 7.67 ps).
* hold-gap-3, the full path: launch and capture share the clock tree down
  to the peak detector's unit gate (20.49 ps of reconvergence pessimism
  removed) and then part through two leaf gates; the data path is one
  register and a full adder (FAx1) whose B to SN arc reads -5.16 ps. The
  hold uncertainty is 10 ps.

Sign-off reads +16.3 ps on the same endpoint (``sum_high_high[1][1]``, func
FF), 15.8 ps more than the flow's timer, while at the sample store's macro
input that sign-off gives as its worst (+7.5 ps) the flow's timer reads
+9.5 ps. The cause of the difference on the adder path was not found; the
release judges hold by sign-off's figures.

===========================================  ==================  ==================
Figure                                       Release 1.1         compact-3
===========================================  ==================  ==================
Die area                                     45,742 um²          43,401 um²
Utilization after routing                    74.0%               77.5%
Placed cells                                 106,187             103,016
SLVT share of cells                          12.8%               15.7%
Workload power                               58.3 mW             58.3 mW
Static IR drop, worst rail                   0.42%               0.52%
Wire length                                  775,680 um          756,376 um
Core insertion, SS, nominal and late         359.8, 388.4 ps     356.3, 382.1 ps
Skew within core                             27.9 ps             28.0 ps
Skew at crossing register pairs              18.2 ps             21.1 ps
Clock-path slew, worst                       56.3 ps             56.4 ps
Registers behind a functional gate           99.6%               99.6%
===========================================  ==================  ==================

Routing demand by region
------------------------

Run congestion-1 is ``make compact-congestion``: ``scripts/congestion_regions.tcl``
on compact-3's global route (``5_1_grt.odb``), beside release 1.0's global
route (route-15), on which the specification's derivation was made. Use is
the route's wires over the tracks left free of blockages; Over counts the
gcells whose wires pass the adjusted capacity (the router's overflow before
it is repaired in detailed routing). The script stops on a database that
holds detailed routes, whose wires it would count as blockages: given
compact-3's routed ``6_final.odb`` it ended with ``congestion regions:
_000001_ has detailed routes, so give the database from global routing``.

=============================  ============================  ============================  ========  =========
Region                         Use on M3/M4/M5/M6/M7 (%),    Use on M3/M4/M5/M6/M7 (%),    Over,     Over,
                               route-15                      compact-3                     route-15  compact-3
                                                                                           M2-M7     M2-M7
=============================  ============================  ============================  ========  =========
West bus, band                 29.7/30.3/22.7/27.1/23.9      30.7/31.6/23.6/28.3/24.2      0         0
West bus, channels and gaps    19.9/3.9/20.6/7.9/21.6        21.6/5.1/25.6/7.2/25.1        0         0
Estimate reads, band           39.7/44.6/36.9/45.2/42.0      41.6/47.2/39.1/48.5/42.9      7         20
Estimate reads, channels+gaps  23.8/23.1/26.5/31.7/31.8      28.6/26.9/29.7/33.7/33.6      0         4
Inverter                       45.7/51.3/41.0/49.9/46.0      49.2/54.8/45.3/54.9/48.9      6         17
Core                           32.3/33.1/29.5/33.8/33.3      34.5/35.2/31.4/35.2/34.5      7         24
=============================  ============================  ============================  ========  =========

The inverter region, the busiest, rose by 3 to 5 points on each layer, and
its overflowing gcells from 6 to 17 (M2 to M4, on the south edge of the band
at x = 218 to 229 um). The west end (the 256-bit bus into the sample store,
design review CR-11) rose by at most 1.3 points in the band and 5 points on
M5 in its channels, with no gcell over.
The fullest channel mouth carries 300 wires on 66.4% of its free tracks (the
first pair of estimate set 0, x = 171.9 to 182.8 um), against 63.9% on
route-15. Detailed routing left no fault in any of these (the router's DRC
report of compact-3), so the extra demand of the compact outline stayed
within what global routing's repair and the detailed router absorb.

Idle-interval power
-------------------

Runs idle-9 and idle-10 are ``make compact-idle-power``: sign-off's power
check on the compact layout over the bench's idle run, in the intervals of
1,850 ns before and after its one burst, as ``make eco1-idle-power`` measured
release 1.1 (idle-7, idle-8).

==========================  ==================  ==================
Figure                      Release 1.1         compact-3
==========================  ==================  ==================
Idle, before the burst      18.35 mW (idle-7)   18.41 mW (idle-9)
Idle, after the burst       18.35 mW (idle-8)   18.42 mW (idle-10)
==========================  ==================  ==================

Sign-off's report of idle-9 and idle-10 also gives 17.13 mW for the macros,
0.73 mW for the clock network and 3.85 mW of leakage (figures that overlap,
not parts of a sum); the release 1.1 runs' reports of these were not kept.
The compact layout draws 0.3% more in its idle intervals; the cause was not
analysed, and the figures are estimates from the typical-only SRAM views.

Checks on the compact layout
----------------------------

``make compact-checks`` ran every check that ``make eco1-checks`` runs on
release 1.1, on compact-3, and all passed (11 minutes): equivalence of the
routed netlist with the patched RTL (EQUIVALENT); the floorplan check (3:2 at
1.500:1, 77.5%, 82.0%, 17 chains of 97 to 1,766 flops); the layout checks of
both modes at both corners; the clock report (no miss) and clock-path slew
(no pin over 60 ps); the gating share; the gate enables; the four-state run,
the random-start resets (20 of 20, and 9 of 20 fail on the broken bridge)
and the idle gates with its broken case; the scan flush of all 17 chains;
scan capture (28,353 flops, no mismatch) and the stuck-at fault on
``u_capture``'s gate enable seen in 11 unloaded bits; the unit benches of the
patched copy and the ``tap_clk`` reset trials (85 of 85).

CI builds the compact layout and runs these checks, with the sign-off items
on ``signoff/bpp_compact.toml``, since run ci-compact-1 (``runs/ci_time.rst``).

Clean build and release run
---------------------------

Run signoff-16 is ``make signoff THREADS=4 SIGNOFF_JOBS=8`` in a fresh clone
of commit 3acc9d8 with empty build and home folders, beside DRC draws. It
synthesized the patched copy, built the compact layout (its routed DEF is
byte for byte compact-3's, sha256 65d0333c...), passed every check of ``make
compact-checks`` (the checks above, the unit benches, the gate enables, scan
capture, the ``tap_clk`` reset trials, equivalence, the area table) and ended
in ``SIGNOFF PASS bpp_compact: 27 passed`` (lock not applicable outside the
project folder), 101 minutes in all. Its record of 19 figures equals the
one signoff-15 wrote, line for line.

Run release-3 is ``signoff run signoff/bpp_compact.toml --release -j 8 --out
build/signoff/release_compact`` in the project folder at commit ad3e6a2, on
compact-3, with ``signoff/pending`` empty. It ended in ``SIGNOFF PASS
bpp_compact: 29 passed`` in 58 minutes: the lock compared (3 of 3), the 21
recorded figures compared (21 of 21), the same slacks, power and drop as
signoff-15 and signoff-16, and the same default DRC draw (94 windows, no
judged fault). Its console lines are in ``runs/signoff_report_compact.txt``.

What is not done
----------------

* DRC: sign-off's draws reach a window over the macro rows seldom. The default draw and 50 seeded draws
  (drc-26 to drc-75) reached 445 of the 468 windows without a judged fault;
  the other 23 are unchecked (``runs/drc_seeds.rst``).
* The density spread (CR-1) and the flow's hold reading at FF stand as
  described above.
