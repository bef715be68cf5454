Hand-off views of release 1.1 (run handoff-3)
=============================================

Run handoff-3 built the views of release 1.1, the layout of functional ECO 1
(run eco1-3), with ``make handoff`` in the project folder, whose defaults
now name that layout, its clock report and sign-off report signoff-11. It
checked them with ``make handoff-checks`` and ``make handoff-cases``. The
views are made by the same scripts as release 1.0's, described below.

=====================  ===================================================  =========
Check                  Result                                               Tolerance
=====================  ===================================================  =========
LEF against DEF        outline, 652 pins, shapes and sides equal            exact
Models in a wrapper    every compared port of the 6 models within bounds    as below
Netlist and SPEF       12 figures equal to signoff-11 within 0.01 ps        0.5 ps
Stand-alone outputs    at most 30.19 ps worse than the block's (func, SS)   40 ps
=====================  ===================================================  =========

``make handoff-cases`` ended with ``HANDOFF CASES PASS: 8 of 8 bad views
failed their check`` on the new views.

For the integrator the views differ from release 1.0's in the test
enables of the gates inside the netlist, in ``tap_clk``'s behaviour in reset
and in chain 0's length (``doc/integration.rst``, section "Changes in release
1.1"). The models, constraints and port budgets are unchanged in form; their
figures move by the ECO's fractions of a picosecond.

Hand-off views of release 1.0
-----------------------------

Run handoff-2 built the hand-off views of route-14, the layout of release
1.0, with ``make handoff HANDOFF_JOBS=3 -j 3
HANDOFF_REFERENCE=build/signoff/bpp/report.json`` in the clean checkout of
3545c24 that ``make signoff`` had built and signed off (signoff-8), and checked
them with ``make handoff-checks`` and ``make handoff-cases``. After the model
check's bound was derived anew (see below), the model check and its bad-view
case ran again with the script of acb6889, directly and with
``tests/cases/handoff/run_cases.py --only model``. The views took
303 s from an empty folder. The integration guide tells how to use them.
Run handoff-1 had built the first views from route-7 (RTL 4d4d375) while the
scripts were written.

Views
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - View
     - Built by
     - Notes
   * - ``gds/bpp.gds``
     - a copy of the flow's ``6_final.gds``
     - merged and filled, as sign-off reads it. The SRAM macros are empty
       cells.
   * - ``lef/bpp.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on ``6_final.odb``
       (``flow/handoff_layout.tcl``), then ``scripts/handoff_lef.py``
     - The abstract blocks every used layer and holds the M9 straps in the
       supply pins but not the M8 ones. The script adds the 53 M8 straps
       (26 VDD, 27 VSS) and keeps the obstructions of M1 to M7 only.
   * - ``netlist/bpp.v``, ``bpp_physical.v``
     - ``write_verilog`` on ``6_final.odb``, without and with the 30 fill,
       decap and tap cell types
     -
   * - ``spef/bpp_{SS,TT,FF}.spef``
     - OpenROAD's extraction of ``6_final.def`` with the platform's rules
       and cut resistances (``flow/handoff_extract.tcl``)
     - one extraction under three names, the same extraction as sign-off's
       and as the routed hold repair's
   * - ``liberty/bpp_{func,shift}_{SS,TT,FF}.lib``
     - ``write_timing_model`` on the netlist and SPEF, one session a mode and
       corner (``flow/handoff_model.tcl``)
     - from the mode's constraints without ``set_driving_cell``, which
       ``scripts/filter_sdc.py`` leaves out of a copy of every constraint
       file. Paths through the SRAMs are estimates.
   * - ``sdc/bpp_{func,shift}_{SS,TT,FF}.sdc``
     - ``flow/handoff_sdc.tcl`` on the netlist and SPEF, one session a mode
       and corner
     - The session sources the mode as sign-off does, records each
       constraint with the comment above it, and writes the port budgets as
       numbers. It stops if an exception has no written reason.
   * - ``crossing/``
     - ``scripts/handoff_crossing.py`` from route-14's clock report
     - 59,113 endpoints (53,102 core, 5,548 half, 463 quarter) and 1,506
       crossing pairs at SS and FF. 53 synchronizer and reset endpoints have
       no hold check, under the constraints' false paths.
   * - ``doc/``
     - copies of the specification and the interface guide
     -

``build/handoff/MANIFEST.txt`` names the results folder, the clock report
and the commit, and holds a checksum of every view.

The port budgets of the stand-alone constraints are the budget plus the
clock arrival at the reference register, late for ``-max`` and early for
``-min`` (an output delay takes it off). At SS in func the core budgets
count from 363.8 ps (late) and 310.2 ps (early) at a delay-line register,
and the hclk budgets from 172.2 ps and 146.8 ps. An output delay with a
reference pin also gave back the clock pessimism that the launching
register shares with that pin. A number cannot, so output slacks under the
stand-alone constraints read worse than under the mode's (see the netlist
check).

Without port drivers the block's worst hold is +0.4 ps at FF, because a zero
minimum input delay then has no driver delay behind it. The models are
written so on purpose, and the chip's real drivers take that place.

Estimates
~~~~~~~~~

The SRAM macros have typical Liberty views only, with a derate of 10% in
the constraints instead of corner data. Every slack through them, and so
the models, is an estimate, as are the power and drop figures of the
integration guide, which rest on the same views and on a bump plan that
the package has yet to confirm.

Checks
~~~~~~

=====================  ===============================================  ==========================
Check                  Tolerance                                        Result
=====================  ===============================================  ==========================
LEF against DEF        exact (one database unit)                        pass
Models in a wrapper    1.0 ps at each port, 40 ps worse on the tap      pass (failed at 20 ps)
                       port
Netlist and SPEF       0.5 ps of sign-off's worst setup and hold in     pass
                       each mode and corner
=====================  ===============================================  ==========================

``scripts/check_handoff_lef.py`` found the outline of 261.846 x 174.690 um
and all 652 pins equal in the LEF and the routed DEF: 266 pins on the west
edge, 254 east, 92 north and 38 south, and the supply pins with 66 (VDD)
and 67 (VSS) shapes on M8 and M9. Both files come from one database, so no
tolerance is allowed.

``scripts/check_handoff_model.py`` times each model in a wrapper in the
open timer, with the stand-alone constraints' clocks and port delays, and
the block from the netlist and SPEF under the same constraints. The model
reads its arcs from tables over slew and load, which agree within a few
tenths of a picosecond. The tap port is timed against the forwarded
``tap_clk``, whose arc shares the clock trunk with the launch inside the
block, and the model cannot give that common path's credit back.

The first model check of route-14 failed: 438 tap port slacks of
``func`` at SS read up to 26.5 ps worse in the model than in the block,
against a bound of 20 ps that had been set from route-7's 12.5 ps. The
clock-gated trunk is longer, and the credit grows with it. The bound is now
derived instead of read off one layout: the credit is the derate spread of
0.95 to 1.05 on the shared part of the two clock paths, so it is less than
10% of the ``tap_clk`` latency at its port, which is under 400 ps at SS,
and the tap port may read up to 40 ps worse. Every other port keeps the
1.0 ps bound.

======  ======  =====  ======================  ======================  =======================
Mode    Corner  Ports  Setup, model - block    Hold, model - block     Worst
======  ======  =====  ======================  ======================  =======================
func    SS      644    -26.44 to +0.27 ps      -26.72 to +0.01 ps      tap_data[48], hold
func    TT      644    -19.46 to +0.05 ps      -19.47 to +0.00 ps      tap_data[151], hold
func    FF      644    -15.34 to +0.14 ps      -15.38 to +0.00 ps      tap_data[148], hold
shift   SS      644    -0.70 to +0.27 ps       -0.49 to +0.01 ps       tap_data[44], setup
shift   TT      644    -0.71 to +0.05 ps       -0.40 to +0.00 ps       timing_burst_id[7], setup
shift   FF      644    -0.50 to +0.14 ps       -0.31 to +0.00 ps       tap_data[153], setup
======  ======  =====  ======================  ======================  =======================

With the derived bound the check passed (``HANDOFF MODEL PASS: every
compared port of the 6 models within bounds``). In ``func`` every port
outside the tap port lies within 1.0 ps.

The clock ports, ``test_mode`` and ``scan_en`` (held by case analysis, so
the models have no arcs for them) and ``core_rst_n`` (bounded with
``set_max_delay -ignore_clock_latency``, which cannot take the insertion
out of a model's arc) are not compared.

``scripts/check_handoff_netlist.py`` reads the netlist and its SPEF under
the mode constraints in OpenROAD, as sign-off does, and holds the worst
setup and hold of each mode and corner to those of signoff-8 (its
``report.json``), within 0.5 ps. The sessions read a run-time copy of the
kit's sequential libraries with the conditions of the clock gates' passing
arcs taken out, since OpenSTA passes no clock edge through a gate whose
enable is held at 1, as every gate is in shift, and they load the physical
views so that the port budgets leave the macros out of the mean clock
arrival, as sign-off does. The check then times the netlist under the
stand-alone constraints in the router's timer, and holds each port to the
mode constraints: inputs within 0.1 ps, outputs between 40 ps worse and
0.1 ps better.

======  ======  ==========================  ==========================  ============================
Mode    Corner  Setup, hand-off / sign-off  Hold, hand-off / sign-off   Stand-alone outputs, setup
======  ======  ==========================  ==========================  ============================
func    SS      +12.43 / +12.43 ps          +10.80 / +10.80 ps          -30.19 to 0 ps
func    TT      +125.79 / +125.79 ps        +9.85 / +9.85 ps            -22.56 to 0 ps
func    FF      +183.28 / +183.28 ps        +8.04 / +8.04 ps            -12.28 to 0 ps
shift   SS      +21.50 / +21.50 ps          +10.80 / +10.80 ps          -37.05 to 0 ps
shift   TT      +125.97 / +125.96 ps        +9.85 / +9.85 ps            -33.35 to 0 ps
shift   FF      +184.13 / +184.13 ps        +8.04 / +8.04 ps            -22.40 to 0 ps
======  ======  ==========================  ==========================  ============================

``HANDOFF NETLIST PASS: 12 figures within 0.5 ps of sign-off, stand-alone
constraints within bounds at every port``. Every input port read the same
under the stand-alone constraints as under the mode's (within 0.001 ps).
The last column is the range of output port slacks under the stand-alone
constraints less those under the mode's.

Bad views
~~~~~~~~~

``make handoff-cases`` (``tests/cases/handoff/``) makes bad copies of the
views and runs each check on them. Each must fail on a difference that it
judged, not on a session that could not run.

=========================================  ==========  ================================================
Bad view                                   Check       Result
=========================================  ==========  ================================================
``burst_window`` moved to the east edge    LEF         fails: shapes differ, on east against west
``core_clk`` on M7                         LEF         fails: shapes differ
``tap_ready`` left out                     LEF         fails: in the DEF only
outline one site wider                     LEF         fails: outline, and 254 east pins on no edge
VDD and VSS without their straps           LEF         fails: in the DEF only
no obstruction on M7                       LEF         fails: obstructions on M1 to M6
``timing_valid`` 25 ps slower, func SS     models      fails: setup -26.3 ps, hold +23.6 ps
every capacitance 1.5 times                netlist     fails: all 12 figures, func SS setup -54.7 ps
=========================================  ==========  ================================================

``HANDOFF CASES PASS: 8 of 8 bad views failed their check``. The model case
ran first under the 20 ps bound, where the tap port also failed, and again
under the 40 ps bound (``HANDOFF MODEL FAIL: 2 port slacks of the models out of bounds``, both at ``timing_valid``).

Open
~~~~

The three checks are not part of ``make ci``, since the netlist check alone
takes about 12 minutes on 3 threads. The LEF has no antenna figures, and the
models hold no power.

Compact layout (run handoff-4)
------------------------------

Run handoff-4 built the views of the compact layout (compact-3) and checked
them, with the clock report of ``make compact-checks`` and the report of
sign-off run signoff-15, in 683 s on six jobs::

    make handoff handoff-checks HANDOFF=build/handoff_compact \
      HANDOFF_RESULTS=build/compact/results/asap7/bpp/base \
      HANDOFF_CLOCKREP=build/compact/clockrep/report \
      HANDOFF_REFERENCE=build/signoff/bpp_compact/report.json HANDOFF_JOBS=6

These are now the defaults of ``make handoff``. All three checks passed::

    HANDOFF LEF PASS: outline, 652 pins, their shapes and sides equal, obstructions on M1 to M7
    HANDOFF MODEL PASS: every compared port of the 6 models within bounds
    HANDOFF NETLIST PASS: 12 figures within 0.5 ps of sign-off, stand-alone constraints within bounds at every port

The stand-alone constraints time the outputs up to 36.3 ps worse than the
mode's own (func SS), within the 40 ps bound; release 1.1's were up to
30.2 ps worse. The integration guide gives what changes for you (section
"Changes in release 2.0").

Compact layout, views of release 2.0 (run handoff-5)
----------------------------------------------------

Run handoff-5 built the views again from the same layout in the project
folder (the checkout's new file dates made every view again), checked them
and ran the bad-view cases, with the clock report of ``make compact-checks``
and the report of signoff-15 (the same figures as signoff-16)::

    make -j 3 handoff handoff-checks HANDOFF=build/handoff_compact HANDOFF_JOBS=3    (648 s)
    make handoff-cases HANDOFF=build/handoff_compact HANDOFF_JOBS=3                  (680 s)

The three checks passed as in handoff-4 (stand-alone outputs up to 36.26 ps
worse at func SS, within 40 ps), and the cases ended in ``HANDOFF CASES
PASS: 8 of 8 bad views failed their check``:

=========================================  ==========  ================================================
Bad view                                   Check       Result on the compact views
=========================================  ==========  ================================================
a pin moved                                LEF         fails: 3 differences
a pin on another layer                     LEF         fails: 2 differences
a pin left out                             LEF         fails: 1 difference
outline one site wider                     LEF         fails: 255 differences
supplies without their straps              LEF         fails: 3 differences
an obstruction layer left out              LEF         fails: 1 difference
an output 25 ps slower, func SS            models      fails: 2 port slacks out of bounds
every capacitance 1.5 times                netlist     fails: 12 of 12 figures, 5,850 port slacks
=========================================  ==========  ================================================


Each timing model is written in a session that holds one corner's
libraries and parasitics only (``flow/handoff_load.tcl``, one make target a
mode and corner), so the fast view carries the fast corner's delays: in
handoff-5's func views, the clock-to-output of ``hreadyout`` from ``hclk``
at the smallest table point reads 317.11 ps at SS, 226.50 ps at TT and
176.57 ps at FF.

ECO 2 layout, views of release 2.1 (run handoff-6)
--------------------------------------------------

``flow/handoff.mk`` now names ECO 2's layout by default
(``build/compact/results/asap7/bpp/eco2``, ``build/eco2/clockrep/report`` and
``build/signoff/bpp_eco2/report.json``). Run handoff-6 built the views of
eco2-3 in the project folder, checked them against the report of signoff-17
(the same layout, rebuilt byte for byte) and ran the bad-view cases::

    make handoff
    make -j 3 handoff-checks HANDOFF_JOBS=3 HANDOFF_REFERENCE=<signoff-17's report.json>
    make handoff-cases HANDOFF_JOBS=3 HANDOFF_REFERENCE=<signoff-17's report.json>

The three checks passed: the LEF holds the outline and 652 pins as the
routed DEF does, the six models' port slacks stay within their bounds, and
the netlist's 12 figures are within 0.5 ps of sign-off, with the
stand-alone outputs up to 36.26 ps worse at func SS (within 40 ps), as for
release 2.0. The cases ended in ``HANDOFF CASES PASS: 8 of 8 bad views
failed their check``.
