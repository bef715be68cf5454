================================
Bauchite-BPP integration guide
================================

The line terminal carries eight copies of the block ``bpp``, one for each
upstream port. Each copy is a hardened macro of 255.150 x 170.100 um in
ASAP7 with 27 SRAM macros inside, and it runs at 1.35 GHz at the slow corner
(SS, 0.63 V, 100 C). The ports and their protocols are described in the
Bauchite-BPP interface guide, and the function in the Bauchite-BPP
specification.

Release 1.1 is release 1.0 with functional ECO 1 on its routed layout. The
ECO changes what you see at three points, given in `Changes in release 1.1`_,
and the compact layout of release 2.0 changes the outline and the pin places,
given in `Changes in release 2.0 (compact layout)`_. Release 2.1 is release
2.0 with functional ECO 2, given in `Changes in release 2.1`_.
The outline, rows and pins below are those of the compact layout (run
compact-3, which ECO 2 keeps). The other figures below are of release 1.0,
the routed layout of run route-14 (commit 3545c24), taken from its sign-off
run signoff-8, its clock report or the hand-off views of run handoff-2, as
named. The later releases' timing figures are in their run records in
``runs/``.

Changes in release 1.1
======================

* Test enables. The unit gates, the engine's delay-line gate and the gates
  that synthesis infers take ``scan_en`` as their test enable, and the
  divider and ``tap_clk`` gates keep ``test_mode``. In shift nothing changes.
  In capture (``scan_en`` low, ``test_mode`` high) each unit and inferred gate
  follows its functional enable, so your pattern generator must model those
  gates as enables, some of which read the loaded phase counter. Release 1.0
  held them open.
* ``tap_clk`` in reset. The gate's reset term is now a core register, so
  ``tap_clk`` can give one more whole pulse on the first or second core edge
  after ``core_rst_n`` falls, and the equalizer may take the word that was on
  the bus on it. At power-up, and when ``test_mode`` falls after a scan load,
  one pulse with undefined tap bus contents can come on the first core edge
  while ``core_rst_n`` is low. Hold the equalizer's tap receivers in reset
  until this block's ``core_rst_n`` is released. The first ``tap_clk`` pulse
  after the release is on core edge 46 (47 if the release meets the first
  edge inside the synchronizer's setup window), as in release 1.0.
* Scan chain 0 holds one more flop, ``u_clocks.tap_run``, and now has 1,766
  flops like chains 1 to 15 (see `Scan`_).

The tap buffer reads each word once per pass in release 1.1, which changes
no port.

Changes in release 2.0 (compact layout)
=======================================

Release 2.0 carries release 1.1's function on a smaller die. Its figures
here are of the compact layout, run compact-3, signed off in runs signoff-15
and signoff-16 and in the release run release-3; its views are those of run
handoff-5. The ports, their protocols, the clocks, the port budgets and
the scan chains do not change. What changes for you is the macro itself:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Releases 1.0 and 1.1
     - Release 2.0
   * - Outline
     - 261.846 x 174.690 um (45,742 um²)
     - 255.150 x 170.100 um (43,401 um²)
   * - Rows
     - 631, local y 2.160 to 172.260 um
     - 614, local y 2.160 to 167.940 um
   * - West and east pins (M4)
     - y 45.324 to 129.324 um
     - y 45.324 to 124.764 um, pitches 0.288 and 0.336 um
   * - North pins (M5)
     - x 80.508 to 106.716 um
     - x 79.932 to 106.140 um
   * - South pins (M5)
     - x 55.884 to 206.076 um
     - x 54.492 to 200.796 um

A copy in MX or R180 now has an N row lowest, where release 1.0's had an FS
row (see `Placement`_). Your front end's sample bus pins must follow the west pins above, since the block abuts it. The supply
straps keep their width and pitch, and the bump points of the compact
layout are in ``signoff/bpp_compact.toml`` and ``signoff/bpp_eco2.toml``.

Changes in release 2.1
======================

Release 2.1 is release 2.0 with functional ECO 2 on its routed layout. The
outline, the pins, the port budgets and the timing models' arcs do not
change. ``make handoff`` builds the views of release 2.1 by default.

* Clocks and resets. Keep ``core_clk`` running while ``hresetn`` is low, as
  well as while ``core_rst_n`` is low, and ``hclk`` for 3 edges after
  ``hresetn`` rises. You may then stop ``hclk`` whenever no transfer to the
  block is in its data phase, also through a core reset, and the accesses
  after the restart are answered correctly. Release 2.0 could complete the
  first of them with the response of an access from before the reset. The
  ``hclk`` period must be 2.5 ns or more, and with a period over 5 ns hold
  ``core_rst_n`` low for 6 hclk cycles as well as 4 core cycles. These
  limits held in every release, and are stated from release 2.1 on.
* STATUS. A read returns every field from one core cycle, the cycle before
  the read samples the register, so it never shows idle beside a filling
  bank. Bits [7:1] read one core cycle later than in release 2.0, and idle
  as before.
* Test controls. ``test_mode`` and ``scan_en`` are not timed in any mode,
  and the port budget table says so (see `What the views leave out`_).
* Scan. Chains 0, 2, 4, 6, 8, 10 and 12 hold one more flop, 1,767, and now
  deliver their data inverted (see `Scan`_).

Views
=====

``make handoff`` writes the views into ``build/handoff/``, and
``build/handoff/MANIFEST.txt`` lists them with their checksums, the layout
that they were made from and the commit. ``make handoff-checks`` checks them
(see the hand-off record in ``runs/``).

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``gds/bpp.gds``
     - Merged and filled layout, as sign-off reads it
   * - ``lef/bpp.lef``
     - Abstract: outline, pins, obstructions on M1 to M7, and the supply
       pins with their M8 and M9 straps
   * - ``netlist/bpp.v``
     - Routed netlist without fill, decap and tap cells, for timing
   * - ``netlist/bpp_physical.v``
     - Routed netlist with every cell, for LVS
   * - ``spef/bpp_SS.spef`` (and ``_TT``, ``_FF``)
     - Extracted parasitics. The kit has one set of extraction rules, so the
       three files hold the same extraction.
   * - ``liberty/bpp_MODE_CORNER.lib``
     - Timing model of mode ``func`` or ``shift`` at SS, TT or FF, each
       written in a timing session of its own
   * - ``sdc/bpp_MODE_CORNER.sdc``
     - Stand-alone constraints of each mode, one file a corner, since the
       port budgets hold the block's clock insertion at that corner
   * - ``crossing/``
     - Crossing report: setup and hold of every core, half and quarter
       endpoint in each mode at SS and FF, and the skew of every crossing
       register pair
   * - ``doc/``
     - The specification and the interface guide

Use the netlist with its SPEF and the stand-alone constraints when you time
a copy flat, and the timing models when you time the chip with the copies
as cells. The two agree at the ports within the bounds given in `Timing with
the model`_.

Placement
=========

The block has 614 rows of 0.270 um on the 0.054 um site grid, from a local y
of 2.160 um to 167.940 um, and its lowest row has orientation N. The die is
630 rows high, an even number, so a copy in any orientation has an N row
lowest. Place every copy so that its lowest row falls on one of your N rows.
Keep x on the site grid.
The pins sit on the M4 and M5 tracks of the block's own grid, so a copy
whose origin is a multiple of 0.432 um in x and 2.160 um in y keeps them on
the same tracks as the top (derived from the 48 nm pitch of M4 and M5 and the
row height, not checked against your track script).

R0 is the orientation that was routed and signed off, and the views hold for
it. MY swaps the west and east pin edges, and MX swaps north and south. The
bump points in `Power`_ are local coordinates of an R0 copy and mirror with
it. Choose the orientation by where the front end, the equalizer, the AHB
fabric and the clock come from.

The LEF blocks M1 to M7 over the whole outline, and the block uses M8 and M9
for its supply straps only. Route nothing of the top across a copy. The block
keeps a margin of 2.16 um inside its die edge in which it places no cells, so
your cells may abut the outline. In front of the west and east pin edges,
keep a channel of at least 5 um free of your cells for the pin wires, since
266 and 254 pins leave there at pitches down to 0.288 um on M4.

Pins
====

Every signal pin is a 0.024 x 0.096 um rectangle that touches the outline.

.. list-table::
   :header-rows: 1
   :widths: 10 38 8 8 18 18

   * - Edge
     - Ports
     - Pins
     - Layer
     - Span (local)
     - Pitch
   * - West
     - ``rx_valid``, ``rx_data``, ``rx_burst_id``, ``burst_window``
     - 266
     - M4
     - y 45.324 to 124.764 um
     - 0.288 and 0.336 um
   * - East
     - timing result and tap port, ``tap_clk`` included
     - 254
     - M4
     - y 45.324 to 124.764 um
     - 0.288 and 0.336 um
   * - North
     - AHB-Lite slave, ``hclk`` and ``hresetn`` included
     - 92
     - M5
     - x 79.932 to 106.140 um
     - 0.288 um
   * - South
     - ``core_clk``, ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - 38
     - M5
     - x 54.492 to 200.796 um
     - 0.672 um and more

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, 2.0 um wide,
one of each net every 6.48 um, running north to south across the core
(local y 2.151 to 167.949 um). The M8 straps (2.0 um, every 6.48 um, west to
east) are part of the same pins. The LEF check holds all of these to the
routed DEF.

Clocks
======

``core_clk`` (740.7 ps) is the root of the core, half and quarter clocks,
which the block makes with its own clock gates, and of the forwarded
``tap_clk``. ``hclk`` (4.0 ns) clocks the AHB slave and has no required
relation to ``core_clk`` beyond a period of 2.5 ns or more. Keep
``core_clk`` running while ``core_rst_n`` or ``hresetn`` is low, and ``hclk``
while ``hresetn`` is low and for 3 edges after it rises, because the
registers take their reset on clock edges and the bridge must see every
reset of the other side. You may stop ``hclk`` whenever no transfer to the
block is in its data phase and 3 edges have passed since ``hresetn`` rose,
also through a core reset. The tree inside the
block is finished, so drive each copy's ``core_clk`` pin from a balanced
leaf of your tree with a slew no slower than a BUFx4_ASAP7_75t_L gives it,
as the budgets assume.

The port budgets count from the clock arrival at a reference register
inside the block, so balance your tree to the insertion delays below. They
count from an ideal edge at the copy's clock pin through the budgets' BUFx4
driver, as sign-off times the block.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Insertion delay
     - SS
     - TT
     - FF
   * - core, mean over every register (clock report)
     - 341.9 ps
     - not measured
     - 215.5 ps
   * - core, at the budgets' reference register, late and early
     - 363.8 and 310.2 ps
     - 275.7 and 235.5 ps
     - 225.8 and 194.2 ps
   * - ``tap_clk`` pin, from the ``core_clk`` pin
     - about 386 ps
     - about 286 ps
     - about 229 ps
   * - hclk, mean over every register (clock report)
     - 160.9 ps
     - not measured
     - 93.6 ps
   * - hclk, at the budgets' reference register, late and early
     - 172.2 and 146.8 ps
     - 125.8 and 107.5 ps
     - 99.3 and 85.1 ps

The ``tap_clk`` row is the model's arc from ``core_clk`` to ``tap_clk`` at
20 ps of input slew and the budgets' 10 fF. The stand-alone constraints add
the late reference arrival to each input's maximum delay and the early one
to its minimum delay, and take them off the output delays (early from the
maximum, late from the minimum). Inside the block, core insertion is 331.9
to 360.0 ps at SS (limit 380 ps), half and quarter insertion at most 354.9
ps (limit 450 ps), skew at most 28.1 ps on core, and at most 18.2 ps at any
crossing register pair (limit 60 ps).

Hold inside the block is at least +8.0 ps at FF in both modes at
sign-off. The block keeps at least 5 ps for flat timing at the chip, which
can read hold inside a copy a few ps worse than the block alone.

Tap port
========

The equalizer has only the core clock, so the block forwards its quarter
clock as ``tap_clk``, a clock of 2,962.8 ps that rises with every fourth
rising edge of ``core_clk`` and stays high for half a core period. Use only its
rising edges. Clock the equalizer's tap registers from ``tap_clk`` at the
copy's pin and time the port against it there, with 1.48 ns of budget in and
out and no insertion added, since ``tap_clk`` reaches no register inside the
block. Paths between your ``core_clk`` registers and your ``tap_clk``
registers see the ``tap_clk`` latency above on top of your own tree.

In the stand-alone constraints, and in any SDC for a flat copy, ``tap_clk``
is a generated clock on the port with ``-edges {1 2 9}`` against ``core``.
The timing model has no internal clock gates, so define ``tap_clk`` from the
model's clock pin and move the tap paths onto the quarter edges, because the
model launches the tap outputs and captures ``tap_ready`` on ``core_clk``
edges. For a copy ``u_bpp`` in ``func``::

    create_generated_clock -name tap_clk -master_clock core -edges {1 2 9} \
      -source [get_pins u_bpp/core_clk] [get_pins u_bpp/tap_clk]
    set_multicycle_path -setup -start 4 -from [get_clocks core] -to [get_clocks tap_clk]
    set_multicycle_path -hold -start 3 -from [get_clocks core] -to [get_clocks tap_clk]
    set_multicycle_path -setup -end 4 -from [get_clocks tap_clk] -to [get_clocks core]
    set_multicycle_path -hold -end 3 -from [get_clocks tap_clk] -to [get_clocks core]

In ``shift``, ``tap_clk`` carries ``core_clk`` itself (``-divide_by 1``) and
needs no multicycle path. In ``func`` the model reads the tap port up to
26.7 ps worse than the block does at SS, because inside the block the
launch and ``tap_clk`` share the clock trunk.

Port budgets
============

Every input is driven by a BUFx4_ASAP7_75t_L in the budgets, and every output
sees 4 fF (10 fF on the tap port, ``tap_clk`` included). Keep your drivers at
least that strong and your loads at most that large, or time the copy with
your own. Each budget is the share of the clock period that the block's side
takes, counted as in `Clocks`_. Every input and output also has a minimum
delay of 0, so hold across the boundary is yours to meet with your own path
delay.

.. list-table::
   :header-rows: 1
   :widths: 36 14 16 34

   * - Ports
     - Clock
     - Budget (func)
     - Kind
   * - ``rx_valid``, ``rx_data``, ``rx_burst_id``
     - core
     - 300 ps
     - input delay
   * - ``burst_window``
     - core
     - 330 ps
     - input delay
   * - ``timing_*``
     - core
     - 330 ps
     - output delay
   * - ``tap_ready``
     - ``tap_clk``
     - 1.48 ns
     - input delay
   * - ``tap_valid``, ``tap_addr``, ``tap_data``, ``tap_timing``,
       ``tap_burst_id``
     - ``tap_clk``
     - 1.48 ns
     - output delay
   * - AHB inputs, ``hresetn``
     - hclk
     - 2.2 ns
     - input delay
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - hclk
     - 2.2 ns
     - output delay
   * - ``scan_in``, ``scan_out``
     - core (chain 16 on hclk)
     - 300 ps
     - input or output delay
   * - ``test_mode``, ``scan_en``
     - none
     - not timed
     - held by case analysis in every mode
   * - ``core_rst_n``
     - core
     - 300 ps, within 740.7 ps to the synchronizers
     - input delay and maximum delay, no hold

In ``shift`` every port has the scan ports' budget of 300 ps against its
shift clock. ``core_rst_n`` gets 300 ps of input delay like the data inputs,
and its path from the pin to the reset synchronizers is bounded to one core
period, so your reset tree may take up to 300 ps after your ``core_clk``
edge.

Resets
======

The two resets are independent, and either may be asserted alone at any
time. Both assert asynchronously.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Reset
     - Minimum low
     - What it does alone
   * - ``core_rst_n``
     - 4 core cycles, and 6 hclk cycles for an hclk period over 5 ns
     - Resets the core, half and quarter logic. Bursts in flight are lost,
       registers and counters return to reset, the tables keep their
       contents, ``tap_clk`` stops low within two core edges (at most one
       more whole pulse, see `Changes in release 1.1`_), and
       ``rx_*``, ``burst_window`` and ``tap_ready`` are ignored. The AHB side
       answers accesses that need the core with ERROR, except one already
       under way at the fall, which may still complete within 4 hclk edges.
       The core is out of reset at most 43 core cycles after the rise, with
       CTRL.enable at 0, and accesses are served again from 44 ns after the
       rise at the latest with a 4 ns ``hclk``.
   * - ``hresetn``
     - 2 hclk cycles
     - Resets the AHB slave and the hclk side of the bridge. Registers,
       tables and bursts are kept. While it is low, drive IDLE on the bus;
       ``hreadyout`` stays high and ``hresp`` OKAY.

Release ``core_rst_n`` at any time within its budget: it enters only through
the block's reset synchronizers. Release ``hresetn`` just after a rising edge
of ``hclk``, as AHB requires, because the slave samples it as an hclk input.
No order between the two is needed. The minimum lengths count cycles of the
running clock.

Scan
====

Connect ``scan_in[15:0]`` and ``scan_out[15:0]`` to chains shifted on
``core_clk``, and ``scan_in[16]`` and ``scan_out[16]`` to the chain shifted
on ``hclk``. Shift at 100 MHz on both clocks with ``scan_en`` at 1,
``test_mode`` at 1, and ``core_rst_n`` and ``hresetn`` held high.
``scan_en`` opens the unit and inferred clock gates and ``test_mode`` the
divider and ``tap_clk`` gates, so every core, half and quarter register
shifts on ``core_clk``, and ``tap_clk`` follows ``core_clk`` while
``test_mode`` is high. In capture the unit and inferred gates follow their
enables. Tie ``test_mode`` and ``scan_en`` to 0 in functional operation.

.. list-table::
   :header-rows: 1
   :widths: 16 16 18 50

   * - Chains
     - Clock
     - Flops
     - Output
   * - 0, 2, 4, 6, 8, 10, 12
     - ``core_clk``
     - 1,767 each
     - inverted
   * - 1, 3, 5, 7, 9, 11, 13 to 15
     - ``core_clk``
     - 1,766 each
     - not inverted
   * - 16
     - ``hclk``
     - 97
     - inverted

Each scan flop drives the next one's scan input from its inverted output, so
a chain with an odd number of flops delivers its data inverted. The chain
order and lengths are those of the release 2.1 layout, which the scan flush
passed in full. The order itself is not among the views (see `What the
views leave out`_). The reset synchronizers, the quarter-edge counter and the
flops with an asynchronous clear are not on a chain.

Power
=====

The block has one supply, ``VDD`` and ``VSS``, at 0.7 V typical. Its grid
runs M1 and M2 rails, M5 straps every 5.4 um (every 2.16 um over the SRAM
macros), M6 straps every 5.4 um, M7 straps every 10.8 um, and M8 and M9
straps of 2.0 um every 6.48 um. The supply pins are on M9, and the M8 straps
belong to the same pins.

The drop figures rest on a bump plan that the package has yet to confirm:
bumps on a 36 um checkerboard of VDD and VSS over the block, 18 VDD and 17
VSS on each copy, each bump's 16 um pad feeding the M9 strap beneath it at
four points. The points are listed, in the local coordinates of an R0 copy,
in the sign-off configuration under ``[power]``. Put your bumps there, or on
a denser plan, over each copy.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Value
     - Run
   * - Power in the workload, typical corner
     - 58.4 mW
     - signoff-8
   * - of which SRAM macros
     - 37.0 mW
     - signoff-8
   * - Power in an idle interval between bursts
     - 18.3 mW
     - idle-5, idle-6
   * - Static drop, worst rail
     - 0.42%
     - signoff-8

The specification holds the drop within 2% on each rail and gives the whole
2% to the block, which was signed off as one level. Drops of the levels add,
so the chip's budget must set the block's share afresh. The block itself
takes 0.42% at its bumps, so allot it at least that, and give the rest of
the chip's limit to the package and the top grid up to the bumps. Eight
copies draw about 0.47 W in the workload.

The SRAM power rests on estimates. For the drop, each single-port macro
(fakeram_256x64, 13 a copy) is counted at 3 mW and each two-port macro
(fakeregfile_128x64, 14 a copy) at 4 mW, as the specification states. Their
own Liberty power already counts in the workload, so sign-off adds 1.05 mW
to each fakeram and nothing to the fakeregfiles, whose own power is above
4 mW. The same 1.05 mW stays in the idle figure, in which the macros are
clock-gated.

Timing with the model
=====================

A model holds one mode at one corner, without port drivers, since a driver
on the clock port would be counted into every arc. Give it your own drivers
and keep the derates of the stand-alone constraints (``-early 0.95``,
``-late 1.05``), which the model's delay arcs do not contain. The SRAM
derates are inside the model already. Hold at the inputs relies on the
driver's delay, because every minimum input delay is 0. Without any driver
the block's worst hold is +0.4 ps at FF in ``func``, so a driver no faster
than the budgets' BUFx4 keeps it positive.

The model check times each model in a wrapper with the stand-alone
constraints' clocks and port delays, and holds its port slacks to the
block's own, from the netlist and SPEF, within 1.0 ps, and the tap port
within 20 ps. Run handoff-2 met that with at most 0.27 ps better and
1.0 ps worse, apart from the tap port.

``test_mode`` and ``scan_en`` have no arcs in a model, because each mode
holds them constant. ``core_rst_n`` is timed in the model by its recovery
arcs against ``core_clk``, which hold the clock insertion, so the block's
bound of one core period from the pin does not carry over. The model also
leaves out the block's exceptions with ``-to``, which are the bounds of the
bridge's crossings between hclk and core inside the block.

What the views leave out
========================

* The SRAM macros have typical Liberty views only, and their paths carry a
  derate of 10% instead of corner data. Every slack through them, the power
  and the drop are estimates.
* The GDS holds the SRAM macros as empty cells, since the kit's macros have
  no layout. Replace them with the memories' own layouts before the chip's
  DRC and LVS.
* The LEF has no antenna figures for the pins.
* The SPEF of the three corners is one extraction, and no coupling is timed
  (no crosstalk analysis).
* The stand-alone constraints give output ports no credit for the clock
  path that the launching register shares with the budget's reference
  register, so their output slacks read up to 37 ps worse than
  sign-off's.
* The models hold timing arcs only, no power.
* No mode times the capture cycle of scan test: ``func`` holds ``test_mode``
  at 0 and ``shift`` holds ``scan_en`` at 1.
* No mode times ``test_mode`` or ``scan_en`` themselves, since both modes
  hold both by case analysis, and their input delays in the constraints
  time no path. The ``scan_en`` tree reaches every scan flop and the unit
  and inferred clock gates, and ``test_mode`` the divider and ``tap_clk``
  gates. Change either only with the clocks stopped, or leave your test
  program's own margin before the next clock edge, since the block gives no
  figure for these paths.
* The chain order is not handed over as a scan DEF or list. It is written
  beside the flow's results as ``scan_chains.txt``.
* There is no power intent (UPF), since the block has one supply and no
  power gating.
* Sign-off's DRC judged 196 of the die's 486 windows in three draws, with
  no fault. The other windows were not checked.
