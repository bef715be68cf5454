Functional ECO 2 (runs eco2-1 to eco2-3, signoff-17, release-4)
=================================================================

Functional ECO 2 mends two faults of release 2.0 on its routed layout
(compact-3) and states that the test controls are not timed.

* The bridge's acknowledge toggle was cleared by the core reset. With
  ``hclk`` stopped through a core reset, the hclk side never saw ``core_up``
  fall, so after the restart the cleared toggle completed the next access
  that the core answered slowly, with the response from before the reset.
  The toggle is now cleared only while the hclk side is in reset as well
  (specification, Bridge and AHB reset). The request toggle keeps its reset,
  and the interface guide now requires ``core_clk`` to run while ``hresetn``
  is low, which the bridge has always needed.
* STATUS read its ``idle`` bit, registered one core cycle earlier, beside the
  present cycle's bank, store and buffer states, so a read could give 0x03
  (idle with bank 0 filling) or 0x00. The six other fields are now
  registered in the same cycle as ``idle``.
* ``test_mode`` and ``scan_en`` are held by case analysis in both sign-off
  modes, so no mode times them. The flow constraints' comment that said
  otherwise is corrected, and the integration guide lists both ports as not
  timed.

Release 2.0's RTL, tests and scripts are unchanged. ``eco/eco2_rtl.patch``
and ``eco/eco2_tests.patch`` are applied to a copy of release 2.0's patched
sources in ``build/eco2/src``, ``eco/eco2_bench.txt`` adds the new bench
runs to its design description, and ``make eco2`` runs the ECO on
compact-3's routed database (``flow/eco2.mk``).

Tests
-----

Two bench cases are added to the top-level testbench, at the end of two of
its twelve runs, the most that sign-off's bench takes, and each can also run
alone.
Each failed on release 2.0's RTL and passes on the patched RTL, in Verilator
and in the simulator.

===========================  ======================  ==================================================
Case                         In run                  What it checks
===========================  ======================  ==================================================
``+test=hclk_stop``          ``+test=core_reset``    Both resets, then an odd or an even number of
                                                     accesses, ``hclk`` stopped low with the bus idle,
                                                     ``core_rst_n`` low for 6 core cycles 50 cycles
                                                     later, and 200 cycles after the rise four
                                                     back-to-back accesses as ``hclk`` restarts (reads
                                                     first, or a TAP_GAIN write first); every answer's
                                                     response and data are checked.
``+test=status_snapshot``    ``+test=ahb``           With CTRL.enable 1, the rise of ``burst_window``
                                                     and then a short burst's fall are stepped one core
                                                     cycle at a time over 48 offsets across one STATUS
                                                     read; any value other than the one before or
                                                     after the change fails.
===========================  ======================  ==================================================

On release 2.0 the runs failed in the simulator with::

    BENCH FAIL at 36219.747 ns: read of 0x8000 (hsize 2) returned 0x00000005, expected 0x11111111 under mask 0xffffffff
    BENCH FAIL at 104854.670 ns: STATUS read 0x00000003 with the window rise 21 core cycles after the read, expected 0x00000001 before the rise or 0x00000002 after it
    BENCH FAIL at 111937.950 ns: STATUS read 0x00000000 with the window fall 21 core cycles after the read, expected 0x00000002 before the fall or 0x00000001 after it

The even-parity cases pass on release 2.0 too, since a cleared toggle equals
the old one there. Seeds 1 to 7, which move the phase of ``hclk``, gave the
same result. The bench builds the block with one bin lane only, because the
lane count is a package parameter that the sign-off bench may not override.
With a copy of the package at two lanes both cases also failed on release
2.0 and passed on the ECO (run by hand, not in CI). Every other bench run,
the unit benches, the four-state run and the random-start reset runs pass on
the patched copy.

How the ECO is made
-------------------

``make eco2 THREADS=8`` on compact-3 (rebuilt in this checkout, its routed
DEF byte for byte the recorded one, sha256 65d0333c...) takes about five
minutes, in these steps:

#. The patched RTL is synthesized with release 2.0's synthesis script.
#. ``scripts/eco_cones.py`` compares both syntheses and finds 8 changed
   inputs and 7 new registers: the D input of ``u_bridge.ack_toggle``, the D
   inputs of ``u_control.u_registers.reg_rdata[1]`` to ``[7]`` (the STATUS
   read) and the seven STATUS registers of ``u_control``. Their cones, 91
   cells, are copied from the patched netlist.
#. ``flow/eco_edits.tcl`` (the ECO 1 script, renamed and made general)
   edits the routed database: the cones are added, each new register
   becomes a scan flop beside ``u_control.u_registers.load_state[0]`` and
   joins one of chains 0, 2, 4, 6, 8, 10 and 12 after its nearest flop, the
   cells that no longer drive anything are swept (37), and the new cells
   are placed beside the cells they connect to and legalized with every
   other cell locked. A new input that reads a register output driving a
   buffer tree takes the signal from the nearest net of that tree with 150
   ps of setup slack or more (12 inputs, among them the core reset
   ``reset_block_n``). Only the touched nets may be buffered (8 cells), and
   the touched nets are routed again (207 nets).
#. The routed hold repair (``flow/eco_hold.tcl``) adds 3 delay cells.
#. ``flow/eco_fill_names.tcl`` gives the fillers their start names where
   they stand as before (62,600 of 62,744), and the flow's final report and
   GDS merge follow.
#. ``make eco2-frozen`` writes the ``[frozen]`` table of
   ``signoff/bpp_eco2.toml`` from both DEFs, and ``make eco2-check-final``
   checks it again.

Runs that did not stand
-----------------------

The first comparison of the two syntheses found only the acknowledge
toggle. The script simulates both netlists on 512 random values, and the
STATUS fields reach ``reg_rdata`` only when the address is 0x0008, which
512 random 16-bit addresses are unlikely to hit. A cone that reads a
register that the patch adds now counts as changed as well, which found the
seven ``reg_rdata`` inputs. Without them the edits would have left the old
STATUS read in the layout.

Run eco2-1 connected every new reset term to the reset register's own
output net. That net drove one buffer in compact-3 and four more loads
after the ECO, so its slew rose from 30 to 200 ps and the whole reset tree
came later. The flow's layout check failed it at SS::

    u_correlator.u_unit_gate.u_cell/ENA (ICGx8DC_ASAP7_75t_L)  826.75  848.91  -22.16 (VIOLATED)
    u_control.u_unit_gate.u_cell/ENA (ICGx8DC_ASAP7_75t_L)  872.97  891.41  -18.44 (VIOLATED)

The tree taps above mend it. Run eco2-2 tried them by hand at 4 threads
(+8.3 ps at SS in the flow's check), and eco2-3 is ``make eco2 THREADS=8``.
The same make, run before the tree taps were switched on for ECO 2, had
repeated eco2-1.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - From
   * - Cells added
     - 109
     - sign-off's frozen check (signoff-17)
   * - Cells removed
     - 37
     - the same, all listed in ``[frozen]`` of the configuration
   * - Cells moved
     - 0 (and 0 resized)
     - the same
   * - Nets rerouted
     - 308
     - the same
   * - Fillers given way
     - 202 removed or moved, 144 new
     - ``scripts/eco_frozen.py``, ``flow/eco_fill_names.tcl``
   * - Scan chains
     - 0, 2, 4, 6, 8, 10, 12: 1,767 flops, inverted output
     - ``make eco2-scan-flush``, every chain flushed

Sign-off's frozen check passed its 6 items in signoff-17 and release-4:
ports, pins, pin order, outline and placement show no change against
compact-3's routed DEF beyond the 37 cells that ``[frozen]`` lists, and
every listed name matches a removed cell.

The ECO script's own log gives 106 cells added (98 by the edits and 8 by
the repair on the touched nets), 37 removed and 207 nets rerouted, and the
routed hold repair adds 3 delay cells, 109 in all. Sign-off's count of
rerouted nets (308) is larger, as in ECO 1, because it counts every net
whose wiring differs from compact-3's DEF, the nets that the detailed router
moved to make room and the new and removed nets included. Every goal of
``signoff/bpp_eco2.toml`` passed in signoff-17: no cell moved, 37 removed
(at most 120), 109 added (at most 200), 308 nets rerouted (at most 1,000),
setup +12.7 ps (at least +10.1) and hold +7.5 ps (at least +5).

Timing
------

Sign-off's worst slack of each mode and corner, compact-3 (signoff-16)
against the ECO (signoff-17), in ps. Setup counts recovery and maximum
delays too, as the README's table does.

==========  ======  ===========  ==========  ===========  ==========
Mode        Corner  Setup, 2.0   Setup, 2.1  Hold, 2.0    Hold, 2.1
==========  ======  ===========  ==========  ===========  ==========
func        SS      +13.1        +12.7       +17.0        +17.1
func        FF      +199.5       +200.0      +7.5         +7.5
shift       SS      +51.2        +51.6       +17.0        +17.1
shift       FF      +200.9       +200.9      +7.5         +7.5
==========  ======  ===========  ==========  ===========  ==========

The ECO gives back 0.35 ps of setup at SS in func, on the same path as
compact-3 (the FFT's third-stage rotator, ``x_re[8]`` to ``middle_3[20]``).
Its data path is unchanged to the picosecond. The launch clock arrives
0.33 ps later through clock buffers whose own wires are unchanged. Two of
them see about 0.25 fF more load in the extraction, which comes from
rerouted neighbouring nets. The flow's own layout check
reads the same path at +7.7 ps against +8.0 ps. Hold at FF stays at +7.5 ps
in both modes, on the sample store's macro input as before.

The tree taps keep the core reset's root as it was: the register
``reset_block_n`` still drives one buffer, and the 12 new inputs that read a
buffered register output take it from a net of its tree with 150 ps of
setup slack or more.

Sign-off
--------

Run signoff-17 is ``make signoff THREADS=8 SIGNOFF_JOBS=8`` in a fresh clone
of commit 930888b with empty build and home folders, beside CI (ci-eco2-1)
and other runs. It built compact-3 again (its routed DEF byte for byte the
recorded one), made the ECO (its routed DEF byte for byte eco2-3's, sha256
ff627d5b...), passed every check of ``make eco2-checks`` and ended in::

    SIGNOFF PASS bpp_eco2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

in 54 minutes, 33 of them the sign-off command. The lock is not compared
outside the project folder, and its 19 recorded figures went to
``runs/signoff.csv``. The power of the workload is 58.36 mW (58.34 mW on
compact-3), the IR drop 0.52% and the sign-off DRC draw found no fault.
The idle intervals take 18.43 mW before and after the burst (runs idle-11
and idle-12, ``make eco2-idle-power``), against 18.41 and 18.42 mW on
compact-3.

Run release-4 is ``signoff run signoff/bpp_eco2.toml --release -j 8 --out
build/signoff/bpp_eco2`` in the project folder at commit 3c2ab7f, which
holds signoff-17's recorded figures. It ended in::

    SIGNOFF PASS bpp_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

in 34 minutes, with the lock (3 of 3), the frozen table (6 of 6), the
ECO's goals (8 of 8) and the 21 recorded figures compared, and
``signoff/pending`` empty. Its console lines are in
``runs/signoff_report_eco2.txt``.

CI passed in a clean clone with an empty home twice: at 9cfa8f1 in 724 s
beside signoff-17 (ci-eco2-1), and at 22d7ad5, whose later commits change
documents and records only, in 680 s (ci-eco2-2).

Not checked
-----------

* The bench runs at one bin lane. The two-lane cases were run by hand on a
  copy of the package, not in CI or sign-off.
* An access in its data phase when ``hclk`` stops, with a core reset
  before the core takes the request, can wait for ever: in a trial outside
  the bench, with ``hclk`` stopped two edges after the slave took a read and
  the reset 0 to 2 core cycles later, 3 of 56 trials got no answer. The
  interface guide allows ``hclk`` to stop only outside a data phase, so the
  case is outside the rules. Release 2.0 answered it with a stale OKAY.
* The bench's check of a late OKAY after a core reset counts elapsed time,
  not ``hclk`` edges, so a future case that stops ``hclk`` under an access
  would flag a legal answer. The two new cases post every access after the
  reset.
* The review of the ECO (design review, ECO2-R1 to R3) found two rules
  that the bridge needs in every release, ``hclk`` running for 3 edges
  after ``hresetn`` rises, and an ``hclk`` period of 2.5 ns or more with a
  longer core reset over 5 ns, and one wrong sentence of the integration
  guide. The documents now give them. The faults were shown in the
  review's own simulations; the bench runs ``hclk`` at 4 ns and has no case
  for them.
* Sign-off's DRC judged the windows of its own draw on the ECO's GDS
  (release-4); the seeded draws of release 2.0 were not repeated.
