Functional ECO 1 (runs route-15, eco1-1 to eco1-3, signoff-12)
================================================================

Functional ECO 1 carries three fixes of the gating review into release 1.0's
routed layout: the test enable of the unit and inferred clock gates moves
from ``test_mode`` to ``scan_en`` (RV1-R3), the ``tap_clk`` gate's reset term
comes from a core register without asynchronous clear (RV1-R5), and the tap
buffer reads each word once per pass (RV1-R7). The change was reviewed from
the requirements and the changed sections of the specification before the
patch was written (design review, ECO1-R1 to ECO1-R5).

Release 1.0's RTL, tests and scripts are unchanged. ``eco/eco1_rtl.patch``
and ``eco/eco1_tests.patch`` are applied to a copy in ``build/eco1/src``,
and ``make eco1`` runs the ECO on release 1.0's routed database.

How the ECO is made
-------------------

Run route-15 rebuilt release 1.0 with ``make final THREADS=8`` at this
session's start (11 minutes). Its routed hold repair ended at +8.04 ps in
the flow's own timing, as route-14's did. Run eco1-3, the layout of release
1.1, is ``make eco1 THREADS=8`` on it (7 minutes), in these steps:

#. The patched RTL is synthesized with release 1.0's synthesis script.
#. ``scripts/eco_cones.py`` finds the inputs whose logic changed. Gate names
   differ between two syntheses and synthesis restructures logic freely, so
   a structural comparison flagged 9,009 inputs. The script instead
   simulates both netlists on 512 random values of every register output,
   port and macro output, which carry the same names in both, and compares
   the values at every register, gate and macro input. It found exactly the
   six inputs that the patch changes and the one register that it adds:

   ========================================  =====  ==============================
   Input                                     Pin    Change
   ========================================  =====  ==============================
   ``u_clocks.u_tap_gate.u_cell``            ENA    reset term from ``tap_run``
   ``u_tap_buffer.g_macro[0..2]...u_macro``  ce_in  read only at the middle edge
   ``u_tap_buffer.u_unit_gate.u_cell``       ENA    follows the chip enable
   ``u_tap_port.tb_re``                      D      one quarter cycle per word
   ``u_clocks.tap_run`` (new register)       D      takes ``reset_block_n``
   ========================================  =====  ==============================

   Their cones, 37 cells without buffers, are copied from the patched
   netlist (``build/eco1/edits.tcl``).
#. ``flow/eco1.tcl`` edits release 1.0's routed database: the 475 unit and
   inferred gates take their test enable from the ``scan_en`` net of their
   nearest scan flop (the three gates of ``u_clocks`` keep ``test_mode``),
   the cones are added and wired to the registers of the same names, and
   the cells that no longer drive anything are swept: 11 cells of the old
   cones and 22 of the 32 buffers of the ``test_mode`` tree. ``tap_run``
   becomes a scan flop in chain 0, which was one flop shorter than the
   others. The new cells are placed beside the cells they connect to and
   legalized with every other cell locked. Only the touched nets may be
   buffered (repair_design added 3 cells), and the touched nets are routed
   again.
#. The routed hold repair of release 1.0 (``flow/eco_hold.tcl``) runs on the
   result and adds 4 delay cells (worst hold +7.48 ps in its own timing).
#. ``flow/eco_fill_names.tcl`` gives every filler that stands where release
   1.0 had one of the same cell its old name (72,999 of 73,100), and the
   flow's final report and GDS merge follow.

Two earlier layouts did not stand. Run eco1-1 let the router's setup repair
run on the touched nets. On placement estimates it saw a recovery miss at
the reset synchronizer (-7.6 ps) that the extracted layout does not have, and
removed two buffers of the reset tree to mend it; the ECO now leaves setup to
the extracted timing. Run eco1-2 wired the new read-enable cone to the
``tap_ready`` port net itself, because the port's input buffer there is a
delay cell (``HB1xp67``) that the script did not take for one. Sign-off's
electrical check failed it (signoff-10)::

    FAIL  electrical   12 of 13 items passed, 1136 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: tap_ready

The script now takes the output of the single buffer or delay cell on a port
net. Run signoff-9, on eco1-2, had failed earlier on the bench: the first
read count of the tap buffer was bound into the macro model from the
top-level bench, which sign-off's design check does not allow (``bench/inside:
... bind fakeram_256x64``); the count moved to the tap port's unit bench,
which holds the buffer. Both runs were stopped once their failure was read.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - From
   * - Cells added
     - 45
     - sign-off's frozen check
   * - Cells removed
     - 33
     - the same, all listed in ``[frozen]`` of the configuration
   * - Cells moved or resized
     - 0 and 0
     - the same
   * - Nets rerouted
     - 431
     - the same
   * - Fillers given way
     - 111 removed or moved, 101 new
     - ``scripts/eco_frozen.py``, ``flow/eco_fill_names.tcl``

The two counts of rerouted nets measure different things. The ECO script's
log (``eco: 41 cells added, 33 removed, 350 nets rerouted`` in
``6_0_eco.log`` of eco1-3, and the same in the clean-checkout rebuild) counts
the nets whose wires the script itself destroyed and routed again: 309 nets
of release 1.0 and the 41 new nets of its added cells. Sign-off's frozen
check (431) counts every net whose wiring differs from release 1.0's routed
DEF, new and removed nets included. Comparing the two DEFs net by net
(eco1-3 against route-15) gives 353 nets with changed wiring, 45 new and 33
removed, 431 in all. Of the 353, 309 are the script's; 4 are the nets that
drive the 4 delay cells of the routed hold repair (``flow/eco_hold.tcl``,
which also makes 4 of the 45 new nets), and 40 are neighbouring nets whose
wires the detailed router moved to make room, which no script touched. The
33 removed nets each held one of the 33 removed cells and went with it.

The frozen check holds ports, pins, pin order, outline and placement against
release 1.0's routed DEF. ``scripts/eco_frozen.py`` writes the table and
fails if any start cell that is gone or moved is neither a filler nor a cell
that the ECO script removed.

Checks on the ECO's layout
--------------------------

``make eco1-checks`` ran every check of the project on the ECO's layout, as
on release 1.0's, and all passed:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - Equivalence with the patched RTL
     - EQUIVALENT (the equivalence check, ``make eco1-equivalence``)
   * - Floorplan and scan targets
     - pass; 17 chains of 97 to 1,766 flops
   * - Layout checks, 2 modes x 2 corners
     - pass; worst setup in the flow's timing +9.1 ps (func, SS), worst hold
       +6.6 ps (func, FF)
   * - Clock report
     - core insertion at SS 359.8 ps nominal, 388.4 ps late (route-14: 360.0
       and 388.6); skew 27.9 ps; crossing pairs at most 18.2 ps
   * - Clock-path slew
     - 31,296 pins, none over 60 ps; worst 56.3 ps (SS), 40.0 ps (FF)
   * - Gating share
     - 28,245 of 28,362 registers (99.6%) behind a functional gate
   * - Four-state run, random-start resets, idle gates
     - pass; random-start resets 20 of 20, and 9 of 20 fail on the broken
       bridge; idle gates pass and fail on the gate held open
   * - Scan flush
     - 17 of 17 chains
   * - Unit benches of the patched copy
     - pass, the tap port's with the read count
   * - Gate enables
     - pass on the ECO (every start point a core-clock register without
       asynchronous pins); fails on release 1.0 at ``reset_block_n``
   * - Scan capture
     - 28,353 flops compared, no mismatch; 4,719 gated flops held and
       23,443 captured, 10 units with both; stuck-at 0 on
       ``u_capture.u_unit_gate``'s enable seen (6 bits differ); the same
       fault unseen on release 1.0, where every gate is open in capture
   * - ``tap_clk`` across resets
     - 85 of 85 trials pass; release 1.0 fails 6

Timing before and after
-----------------------

Worst slack of each mode and corner at sign-off, with extracted wires and
5% on-chip variation, one mode and corner a session. Before is release 1.0's
route-14 (signoff-8), after is the ECO's layout (signoff-11), both from
``make worst-paths``.

======  ======  ========================  ============  ============
Mode    Corner  Check                     route-14      ECO 1
======  ======  ========================  ============  ============
func    SS      setup                     +12.4 ps      +12.8 ps
func    SS      hold                      +10.8 ps      +10.6 ps
func    TT      hold                      +9.8 ps       +9.8 ps
func    FF      hold                      +8.0 ps       +7.5 ps
shift   SS      setup, max delay          +21.5 ps      +21.5 ps
shift   SS      hold                      +10.8 ps      +10.6 ps
shift   TT      hold                      +9.8 ps       +9.8 ps
shift   FF      hold                      +8.0 ps       +7.5 ps
======  ======  ========================  ============  ============

The ECO gives back no setup: the worst path is the same engine rotator path
in both (``middle_1[0]`` to ``product_1[29]`` of stage 4), 0.4 ps better.
Hold at FF gives back 0.5 ps on the same kind of path, from the capture
registers to the sample store's write data (``rx_data_q[121]`` to
``bank_wdata[0][121]``, against ``bank_wdata[1][121]`` in route-14), which
the ECO did not touch. Route-15, the rebuilt start layout, timed alone
(``signoff run signoff/bpp.toml --only slack``, run slack-15) gives route-14's
figures exactly (+12.4 ps setup, +8.0 ps hold), so the difference comes from
the ECO. The router's detailed routing of the touched nets also reroutes
wires around them, clock wires among them, and the frozen check does not
hold wires; the clock arrivals at these registers moved by fractions of a
picosecond. The new cones are not among the worst paths in any mode or
corner, and the hold aim of +5 ps holds in both modes.

Power before and after
----------------------

Sign-off's power check on the workload run (test=workload, 44.4 to 78.8 us)
and ``make eco1-idle-power`` on the idle run's intervals before and after
one burst:

==========================  ======================  ======================
Figure                      route-14                ECO 1
==========================  ======================  ======================
Workload power              58.4 mW (signoff-8)     58.3 mW (signoff-11)
Idle interval, before       18.3 mW (idle-5)        18.35 mW (idle-7)
Idle interval, after        18.3 mW (idle-6)        18.35 mW (idle-8)
==========================  ======================  ======================

The workload power falls by 0.1 mW (0.2%). Release 1.0 read each tap word
at least twice and the ECO reads it once (the unit bench counts 512 reads a
pass without stalls in release 1.0 and 256 in the ECO), but the power run
was not taken apart by macro, so how much of the 0.1 mW the reads make is
not measured. The idle intervals hold no tap pass, and 13.65 mW of them is
the configuration's fixed addition for the 13 fakeram macros, as in release
1.0.

Sign-off
--------

Run signoff-11 is ``signoff run signoff/bpp_eco1.toml -j 8 --record`` on
eco1-3, from the project folder at commit fecadf2 with the figures not yet
recorded. It took 73 minutes beside other runs and ended in SIGNOFF PASS::

    PASS  electrical   13 of 13 items passed, 824 s
    PASS  equiv        6 of 6 items passed, 826 s
    PASS  slack        48 of 48 items passed, 859 s
    PASS  frozen       6 of 6 items passed, 886 s
    PASS  bench        16 of 16 items passed, 898 s
    PASS  power        4 of 4 items passed, 2353 s
    PASS  ir           2 of 2 items passed, 2901 s
    PASS  rtl          7 of 7 items passed, 2993 s
    PASS  drc          3 of 3 items passed, 4336 s
    PASS  mutants      2 of 2 items passed, 4392 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS bpp_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record was N/A because ``runs/signoff.csv`` had no rows of
``bpp_eco1`` yet; the run wrote them. The project's checks of the same
layout passed in ``make eco1-checks`` (above).

The release run ``signoff run signoff/bpp_eco1.toml --release -j 10``
(release-2) ran from the project folder at commit 01fc915, which adds the
recorded figures of signoff-11. It took 59 minutes and ended in SIGNOFF PASS
with 30 checks passed: the locked limits were compared (lock), the 21
recorded figures lay within 2% of signoff-11's (record), the frozen check and
the ECO's eight goals passed, and nothing was open. Its console lines are in
``runs/signoff_report.txt``.

Clean-checkout build (run signoff-12)
-------------------------------------

Run signoff-12 is ``make signoff THREADS=8`` in a fresh clone of commit
624a16e (release 1.1's design; since fecadf2 only records and the
locked limits of the compact outline were added), with
an empty build folder and an empty home folder. It rebuilt release 1.0,
made the ECO, ran every check of ``make eco1-checks`` and ended in SIGNOFF
PASS on ``signoff/bpp_eco1.toml``, in 78 minutes beside two DRC draws, DRC
seed surveys and the layout picture (load about 15 on 15 cores)::

    PASS  frozen       6 of 6 items passed, 662 s
    PASS  equiv        6 of 6 items passed, 678 s
    PASS  drc          3 of 3 items passed, 2836 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bpp_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock check is N/A there because the clone stands outside the project's
folder; the record check compared all 21 recorded figures. The figures equal
signoff-11's: setup +12.8 ps, hold +7.5 ps, 58.3 mW, 19,317 um² of cells.

======================================  ============  ============
Stage                                   Ended         Minutes
======================================  ============  ============
Synthesis of release 1.0                08:10         1
Release 1.0 to the routed GDS           08:21         10
ECO (synthesis, edits, hold, GDS)       08:27         6
``make eco1-checks``                    08:40         13
Sign-off run                            09:27         47
======================================  ============  ============

The ECO script's log in this build reads ``eco: 41 cells added, 33 removed,
350 nets rerouted``, as in eco1-3. Its DEF is byte for byte the one that
release-2 judged (sha256 ``ba95da7b...`` in both, release-2's from its
report's list of inputs). Its GDS differs from release-2's only in the dates
that a GDS stream carries in its library and cell headers. A byte comparison
of the two files, made while release-2's was still in the build folder, found
1,614 differing bytes, all in the date fields of the 269 library and cell
headers (six bytes each). ``make eco1-picture`` then rebuilt release 1.0 and
the ECO in the project's own build folder, whose sources had new dates after
the checkout was laid anew, and that rebuild replaced release-2's GDS. The
digest of ``scripts/gds_digest.py``, which leaves the dates out and changes
when one edge moves (its cases), is the same for the clean build and the
rebuild:

=================================  ==================================================================
GDS                                sha256
=================================  ==================================================================
eco1-3, judged by release-2        dbf718f59209910fd2b25149895e064943c8346ed47ead15fbabb25f16703419
signoff-12, the clean build        c13b79862831cf0fea9d9adfed2420cd2c961cd5dcd713d67dbe03451fc7fa6a
Rebuild for the picture            e8435ac4779b03cc5073cb34e39ca1673aa90c3b17c785706cf81911eda9c4f8
The last two, dates left out       4b50ca08d50cf770b128dc96c3006a2ef65d31351b07ef524c6b8b403992af07
=================================  ==================================================================

The README picture is drawn from the rebuild, whose DEF is eco1-3's byte for
byte. The DRC draws of this session (``runs/drc_seeds.rst``) ran on the clean
build's GDS.

